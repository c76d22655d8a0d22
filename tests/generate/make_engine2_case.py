import cmath
from acq_python_model import *

c = Case("engine with timeouts: a failed search before a found one, a timeout in the post-handoff interval that restores the same snapshot, a two-header search")
c.note("settings")
c.wr(0x0001, 0x08FC)
c.wr(0x0002, 0x00B20330)
c.wr(0x0004, 0x00000064)
c.wr(0x0003, 0x00200000)

L = 2300
T0 = 900
seed = 300


def push_noise(n):
    global seed
    if n:
        c.noise(n, seed, 5)
        seed += 1


def plan():
    ph, fr, ra, sp = c.e.pending
    return dict(phase=ph, freq=fr, rate=ra, sp=sp, centre=c.e.win['centre'])


def header(p, delay, resid, amp=80):
    start = (p['centre'] + delay) & M24
    push_noise(start - c.e.n)
    for n in range(128):
        d = start + n - p['sp']
        ph = p['phase'] / 2**32 + p['freq'] / 2**32 * d + s32(p['rate']) / 2**48 * d * (d - 1) / 2
        a = amp if n % 2 == 0 else amp // 2
        z = a * (1j ** SYMS[n // 2]) * cmath.exp(2j * math.pi * (ph + resid * n + 0.4))
        c.s(rnd(z.real), rnd(z.imag))


def finish_window(p):
    push_noise(((p['centre'] + 255) & M24) - c.e.n)


for k in range(3):
    t = T0 + L * k
    c.note("frame %d" % k)
    push_noise(t + 400 - c.e.n)
    c.rec(t * 256 + 77, 0x004C4B40 + k * 0x2710, 0x111111 * (k + 1), 1)
    if k == 0:
        c.exp_event()
        c.exp_status()

c.note("no records for two frame times")
push_noise(2 * L - 1)
c.exp_status()
push_noise(1)
c.exp_event()
c.exp_pred(("x_t", "frame", "count", "restore"))
c.exp_seed()

c.note("first search: nothing there")
p = plan()
finish_window(p)
c.exp_reg(0x0010)
c.exp_reg(0x0011)
c.exp_reg(0x0012)
c.exp_status()

c.note("second search: header five samples early, residual -2.2/128")
p = plan()
header(p, -5, -2.2 / 128)
finish_window(p)
c.exp_handoff()
c.exp_replay()
for a in (0x0010, 0x0011, 0x0012, 0x0014, 0x0015, 0x0016):
    c.exp_reg(a)
push_noise(64)
c.exp_event()
c.exp_pred(("x_p", "x_f", "x_r", "x_t", "p_p", "p_f", "p_r", "p_t", "frame", "count", "restore"))

c.note("only unlocked records after the handoff, then the timeout restores the same snapshot")
c.wr(0x0002, 0x00B20331)
push_noise(700)
c.rec(0, 0, 0, 0)
c.exp_status()
# the timeout counts from the fourth sample after the handoff seed
push_noise(2 * L - 701 + 4)
c.rec(0x12345678, 0, 0, 0)
c.exp_status()
push_noise(1)
c.exp_event()
c.exp_pred(("x_p", "x_f", "x_r", "x_t", "p_p", "p_f", "p_r", "p_t", "frame", "restore"))
c.exp_seed()

c.note("two-header search, the header in both frames")
p = plan()
header(p, 40, 0.4 / 128, 45)
finish_window(p)
c.exp_status()
c.exp_reg(0x1000 + 40 + 128)
p = plan()
header(p, 40, 0.5 / 128, 45)
finish_window(p)
c.exp_handoff()
c.exp_replay()
for a in (0x0010, 0x0011, 0x0012, 0x1000 + 168, 0x1000 + 169, 0x1100 + 168):
    c.exp_reg(a)
push_noise(64)
c.exp_event()
c.exp_status()
c.exp_pred(("x_p", "x_f", "x_r", "x_t", "p_p", "p_f", "p_r", "p_t", "frame"))

c.note("a locked record ends the interval, an unlocked one starts a coast from the new snapshot")
t = (c.e.pred.x[3] + 128) >> 8
push_noise(t + 400 - c.e.n)
c.rec(t * 256 - 30, c.e.pred.x[1] - 0x300, 0x0ABCDE, 1)
c.exp_pred(("count", "wr_ptr"))
push_noise(L)
c.rec(0, 0, 0, 0)
c.exp_event()
c.exp_pred(("x_p", "x_f", "x_r", "x_t", "frame", "restore"))
c.exp_seed()
c.exp_empty()
c.write("tests/cases/engine_timeout.txt", "make_engine2_case.py")
print(len(c.lines), "lines, samples", c.e.n)
