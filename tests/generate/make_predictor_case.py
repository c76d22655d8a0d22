from acq_python_model import *

c = Case("predictor: init, updates with a Doppler rate, coast restore from two frames back, a failed search, re-init")
c.note("settings")
c.wr(0x0001, 0x0A00)
c.wr(0x0002, 0x00330210)
c.wr(0x0004, 0x0000FFD8)
c.wr(0x0005, 0x00080000)
for a, v in zip(range(6, 10), (0x000100, 0x002000, 0x000400, 0x000040)):
    c.wr(a, v)
for a, v in zip(range(10, 14), (0x020000, 0x100000, 0x300000, 0x000800)):
    c.wr(a, v)

L = 2560
T0 = 3000
jitter = [0, 37, -51, 12, -5]
phases = [0xABCDEF, 0x12D4A0, 0x9F0311, 0x40E2C7, 0xF1A0B3]
f0 = s32(0xFE123456)
df = 0x3000
for k in range(5):
    t = T0 + L * k
    c.note("frame %d" % k)
    c.zero_until(t + 700)
    c.rec(t * 256 + 128 + jitter[k], f0 + k * df + (k * k * 7), phases[k], 1)
    if k == 0:
        c.exp_event()
    c.exp_pred()
    c.exp_seed()
    for a in range(0x13, 0x17):
        c.exp_reg(a)
    c.exp_status()

c.note("fade: unlocked record, restore two frames back")
c.zero_until(T0 + 5 * L + 700)
c.rec(0, 0, 0, 0)
c.exp_event()
c.exp_pred(("x_p", "x_f", "x_r", "x_t", "p_p", "p_f", "p_r", "p_t", "frame", "count", "restore"))
c.exp_seed()
c.exp_status()
c.exp_reg(0x10)

c.note("window opens at the seed point")
arm = c.e.win['arm']
c.zero_until(arm)
c.exp_status()
c.exp_fail(0x1000)
c.zero(1)
c.exp_status()
c.exp_fail(0x1000)
c.exp_fail(0x0013)

c.note("empty window ends the only search")
c.zero_until(c.e.n + 509)
c.exp_status()
c.zero(1)
c.exp_event()
c.exp_status()
for a in (0x10, 0x11, 0x12, 0x1000, 0x17FF):
    c.exp_reg(a)
c.exp_fail(0x1000)

c.note("a record held in idle starts track again")
c.zero(100)
c.rec(c.e.n * 256 + 3000, 0x00400000, 0x000001, 1)
c.exp_event()
c.exp_pred()
c.exp_status()
c.exp_reg(0x10)
c.exp_empty()
c.write("tests/cases/predictor.txt", "make_predictor_case.py")
print(len(c.lines), "lines")
