import cmath
from acq_python_model import *

c = Case("whole engine: four locked frames, a fade, one search that finds the header, track again, then a timeout and two failed searches")
c.note("settings")
c.wr(0x0001, 0x0800)
c.wr(0x0002, 0x00B30210)
c.wr(0x0004, 0x0000FFE8)
for a, v in zip(range(6, 10), (0x000200, 0x000800, 0x000100, 0x000080)):
    c.wr(a, v)
for a, v in zip(range(10, 14), (0x040000, 0x080000, 0x100000, 0x004000)):
    c.wr(a, v)
for a in (0x0001, 0x0002, 0x0003, 0x0004, 0x0005, 0x0009, 0x000D):
    c.exp_reg(a)

L = 2048
T0 = 1500
f0 = 0x00B3A2C1
df = 0x1F40
phase = [0x3C0A11, 0x7D31F0, 0xC2E905, 0x1088AB]
jitter = [40, -22, 9, 0]
seed = 100
for k in range(4):
    t = T0 + L * k
    c.note("frame %d" % k)
    c.noise(t + 600 - c.e.n, seed, 4)
    seed += 1
    c.rec(t * 256 + jitter[k], f0 + k * df, phase[k], 1)
    if k == 0:
        c.exp_event()
    c.exp_status()

c.note("fade")
c.noise(T0 + 4 * L + 600 - c.e.n, seed, 4)
seed += 1
c.rec(0, 0, 0, 0)
c.exp_event()
c.exp_status()
c.exp_pred(("x_p", "x_f", "x_r", "x_t", "frame", "restore"))
c.exp_seed()

sp_phase, sp_freq, sp_rate, sp = c.e.pending
centre = c.e.win['centre']
start = (centre + 3) & M24
print("window centre", centre, "header at", start)


def nco_phase(n):
    d = n - sp
    return (sp_phase / 2**32 + sp_freq / 2**32 * d + s32(sp_rate) / 2**48 * d * (d - 1) / 2) % 1.0


c.note("the searched frame: header three samples late, residual +1.1/128 turns per sample")
c.noise(start - c.e.n, seed, 4)
seed += 1
for n in range(128):
    m = n // 2
    amp = 85 if n % 2 == 0 else 42
    z = amp * (1j ** SYMS[m]) * cmath.exp(2j * math.pi * (nco_phase(start + n) + 1.1 / 128 * n + 0.15))
    c.s(rnd(z.real), rnd(z.imag))
last = (centre + 254) & M24
c.noise(last - c.e.n, seed, 4)
seed += 1
c.exp_status()
c.exp_fail(0x1000)
c.noise(1, seed, 4)
seed += 1
c.note("handoff")
rec = c.exp_handoff()
print("handoff %032x" % rec)
c.exp_replay()
c.exp_status()
for a in (0x0010, 0x0011, 0x0012, 0x0013, 0x0014, 0x0015, 0x0016):
    c.exp_reg(a)
off = c.e.peak[0]
for b in range(8):
    c.exp_reg(0x1000 + (b << 8) + off)
c.exp_fail(0x1000)
c.noise(63, seed, 4)
seed += 1
c.exp_status()
c.noise(1, seed, 4)
seed += 1
c.exp_event()
c.exp_status()
c.exp_pred(("x_p", "x_f", "x_r", "x_t", "p_p", "p_f", "p_r", "p_t", "frame"))
c.exp_seed()
c.lines.append("beat 2000")

c.note("after the handoff: an unlocked record is dropped, a locked one updates")
c.noise(300, seed, 4)
seed += 1
c.rec(0, 0, 0, 0)
c.exp_status()
t6 = ((c.e.pred.x[3] + 128) >> 8)
c.noise(t6 + 500 - c.e.n, seed, 4)
seed += 1
c.rec(t6 * 256 + 17, c.e.pred.x[1] + 0x500, 0x5A5A5A, 1)
c.exp_pred(("x_p", "x_f", "x_r", "x_t", "frame", "count"))
c.exp_status()

c.note("two headers per search, two searches, no signal: timeout, then lost")
c.wr(0x0002, 0x00B32221)
c.noise(3 * L - 1, seed, 4)
seed += 1
c.exp_status()
c.noise(1, seed, 4)
seed += 1
c.exp_event()
c.exp_status()
c.exp_pred(("x_t", "frame", "restore"))
for k in range(4):
    c.noise(c.e.win['arm'] - c.e.n + 1, seed, 4)
    seed += 1
    c.exp_status()
    c.exp_reg(0x0010)
    c.noise(510, seed, 4)
    seed += 1
    c.exp_reg(0x0010)
c.exp_event()
c.exp_status()
for a in (0x0010, 0x0011, 0x0012, 0x1000, 0x1455, 0x17FF):
    c.exp_reg(a)
c.exp_empty()
c.write("tests/cases/engine.txt", "make_engine_case.py")
print(len(c.lines), "lines, samples", c.e.n)
