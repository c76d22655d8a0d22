import math

M24 = (1 << 24) - 1
M32 = (1 << 32) - 1
M48 = (1 << 48) - 1
HEADER = 0x3d9c2ee15afbd02461e44c4313c12036
SYMS = [(HEADER >> (2 * m)) & 3 for m in range(64)]


def s32(x):
    x &= M32
    return x - (1 << 32) if x >> 31 else x


def s24(x):
    x &= M24
    return x - (1 << 24) if x >> 23 else x


def s16(x):
    x &= 0xFFFF
    return x - (1 << 16) if x >> 15 else x


def s8(x):
    x &= 0xFF
    return x - 256 if x >> 7 else x


def rnd(v):
    return math.floor(v + 0.5) if v >= 0 else -math.floor(-v + 0.5)


COS = [rnd(127 * math.cos(2 * math.pi * k / 256)) for k in range(256)]
SIN = [rnd(127 * math.sin(2 * math.pi * k / 256)) for k in range(256)]


def at_or_after(n, p):
    return ((n - p) & M24) < (1 << 23)


def clamp(v):
    return max(-127, min(127, v))


def correlate(y):
    """y: list of 128 complex-int tuples, y[0] = hypothesis start"""
    S = []
    for k in range(8):
        re = im = 0
        for m in range(8 * k, 8 * k + 8):
            a, b = y[2 * m]
            c = SYMS[m]
            if c == 0:
                re += a; im += b
            elif c == 1:
                re += b; im -= a
            elif c == 2:
                re -= a; im -= b
            else:
                re -= b; im += a
        S.append((re, im))
    return S


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def mulmj(a):  # -j * a
    return (a[1], -a[0])


def mulj(a):
    return (-a[1], a[0])


def dft4(s0, s1, s2, s3):
    # inputs are S0,S2,S4,S6 (or odd)
    e0 = cadd(cadd(s0, s1), cadd(s2, s3))
    e2 = csub(cadd(s0, s2), cadd(s1, s3))
    d0 = csub(s0, s2)
    d1 = csub(s1, s3)
    e1 = cadd(d0, mulmj(d1))
    e3 = cadd(d0, mulj(d1))
    return [e0, e1, e2, e3]


def dft8(S):
    E = dft4(S[0], S[2], S[4], S[6])
    O = dft4(S[1], S[3], S[5], S[7])
    u = lambda o: ((o[0] + o[1]) * 181) >> 8
    v = lambda o: ((o[1] - o[0]) * 181) >> 8
    t1 = (u(O[1]), v(O[1]))
    t2 = (O[2][1], -O[2][0])
    t3 = (v(O[3]), -u(O[3]))
    X = [None] * 8
    X[0] = cadd(E[0], O[0]); X[4] = csub(E[0], O[0])
    X[1] = cadd(E[1], t1); X[5] = csub(E[1], t1)
    X[2] = cadd(E[2], t2); X[6] = csub(E[2], t2)
    X[3] = cadd(E[3], t3); X[7] = csub(E[3], t3)
    return X


def float_dft8(S):
    return [sum(complex(*S[k]) * complex(math.cos(-2 * math.pi * b * k / 8), math.sin(-2 * math.pi * b * k / 8)) for k in range(8)) for b in range(8)]


def energies(y128):
    X = dft8(correlate(y128))
    for c in X:
        assert -(1 << 14) <= c[0] < (1 << 14) and -(1 << 14) <= c[1] < (1 << 14)
    return [c[0] ** 2 + c[1] ** 2 for c in X]


def signed_bin(best, lanemax):
    if best < 4:
        return best
    if best > 4:
        return best - 8
    return 4 if lanemax[3] > lanemax[5] else -4


def gain(P, R):
    if P + R == 0:
        return 0
    return min((P << 24) // (P + R), (1 << 24) - 1)


class Regs:
    def __init__(self):
        self.frame_len = 4096 & 0xFFF
        self.search = 0x00C30410
        self.threshold = 0x00100000
        self.window_shift = 0
        self.p_init = 0x100000
        self.q = [0x1000] * 4
        self.r = [0x100000] * 4

    def L(self):
        return max(2048, self.frame_len & 0xFFF)

    def H(self):
        return (self.search & 3) + 1

    def limit(self):
        v = (self.search >> 4) & 15
        return v if v else 1

    def lookback(self):
        return (self.search >> 8) & 63

    def timeout(self):
        v = (self.search >> 16) & 15
        return v if v else 1

    def rate_shift(self):
        return (self.search >> 20) & 15

    def write(self, addr, data):
        if addr == 1: self.frame_len = data & 0xFFF
        elif addr == 2: self.search = data & 0x00FF3FF3
        elif addr == 3: self.threshold = data & M32
        elif addr == 4: self.window_shift = (data & 0x3FF) | (0xFC00 if data & 0x200 else 0)
        elif addr == 5: self.p_init = data & M24
        elif 6 <= addr <= 9: self.q[addr - 6] = data & M24
        elif 10 <= addr <= 13: self.r[addr - 10] = data & M24


class Predictor:
    """state as python ints; x_* unsigned 32, P 24-bit"""
    def __init__(self, regs):
        self.regs = regs
        self.x = [0, 0, 0, 0]  # p f r t
        self.P = [0, 0, 0, 0]
        self.F = 0
        self.snaps = {}
        self.count = 0
        self.wr = 0

    def extrap(self, D):
        xp, xf, xr, xt = self.x
        xr_s = s32(xr)
        D2 = (D * (D - 1)) >> 1
        assert (D * (D - 1)) % 2 == 0
        p = (xp + s32(xf) * D + ((xr_s * D2) >> 16)) & M32
        f = (xf + ((xr_s * D) >> 16)) & M32
        return p, f, xr

    def tint(self):
        return ((self.x[3] + 128) >> 8) & M24

    def predict(self):
        L = self.regs.L()
        p, f, r = self.extrap(L)
        self.x = [p, f, r, (self.x[3] + (L << 8)) & M32]
        self.P = [min(self.P[i] + self.regs.q[i], M24) for i in range(4)]
        self.F = (self.F + 1) & M32

    def seed(self, ws):
        sp = (self.tint() + s16(ws) - 256) & M24
        D = s24(sp - self.tint())
        p, f, r = self.extrap(D)
        return (p, f, r, sp)

    def snapshot(self):
        self.snaps[self.wr] = (list(self.x), list(self.P), self.F)
        self.wr = (self.wr + 1) % 64
        self.count = min(self.count + 1, 63)

    def init(self, rec):
        timing, freq, phase = rec >> 64 & M32, rec >> 32 & M32, rec >> 8 & M24
        self.x = [(phase << 8) & M32, freq, 0, timing]
        self.P = [self.regs.p_init] * 4
        self.F = 0
        self.count = 0
        self.snapshot()
        self.predict()

    def update(self, rec):
        timing, freq, phase = rec >> 64 & M32, rec >> 32 & M32, rec >> 8 & M24
        ep = s32((phase << 8) - self.x[0])
        ef = s32(freq - self.x[1])
        et = s32(timing - self.x[3])
        k = [gain(self.P[i], self.regs.r[i]) for i in range(4)]
        rs = self.regs.rate_shift()
        self.x[0] = (self.x[0] + ((k[0] * ep) >> 24)) & M32
        self.x[1] = (self.x[1] + ((k[1] * ef) >> 24)) & M32
        self.x[3] = (self.x[3] + ((k[3] * et) >> 24)) & M32
        self.x[2] = (self.x[2] + ((k[2] * ef) >> (8 + rs))) & M32
        self.P = [self.P[i] - ((k[i] * self.P[i]) >> 24) for i in range(4)]
        self.snapshot()
        self.predict()


class Engine:
    """sample-indexed reference written from the contract, independent of the SV model"""
    def __init__(self):
        self.regs = Regs()
        self.pred = Predictor(self.regs)
        self.n = 0           # absolute count of samples
        self.phase = 0; self.freq = 0; self.rate = 0
        self.pending = None  # (phase, freq, rate, sample)
        self.y = {}          # absolute index -> derotated
        self.raw = []
        self.state = 'idle'
        self.lost = False
        self.R = None
        self.post = False
        self.tcount = 0
        self.hold = 0
        self.acc = [[0] * 256 for _ in range(8)]
        self.events = []
        self.handoffs = []
        self.replays = []
        self.peak = (0, 0, 0, 0)  # offset, sbin, detected, energy
        self.searches = 0
        self.win = None
        self.finish_at = None
        self.cap_start = 0   # absolute index of first counted sample
        self.frozen_at = None
        self.freeze_idx = None
        self.window_open = False

    def idx(self, a):
        return a & M24

    # --- control ---
    def seed_nco(self, ws):
        self.pending = self.pred.seed(ws)

    def arm(self):
        c = (self.pred.tint() + s16(self.ws)) & M24
        self.win = dict(centre=c, arm=(c - 256) & M24, base=(c - 1) & M24, h=self.h, open=False)
        if self.h == self.Hs - 1:
            self.freeze_idx = (c + 254) & M24
            self.lanemax = [0] * 8
            self.laneoff = [0] * 8

    def latch(self):
        self.Hs = self.regs.H()
        self.thr = self.regs.threshold
        self.ws = self.regs.window_shift

    def coast(self, ne, ne_abs):
        self.state = 'coast'
        self.events.append(('coast', ne_abs))
        self.limit = self.regs.limit()
        self.searches = 0
        if not self.post:
            k = min(self.regs.lookback(), self.pred.count)
            self.R = None if k == 0 else (self.pred.wr - k) % 64
        self.post = False
        if self.R is not None:
            x, P, F = self.pred.snaps[self.R]
            self.pred.x = list(x); self.pred.P = list(P); self.pred.F = F
        self.latch()
        while s24(((self.pred.tint() + s16(self.ws)) - 256) - ne) < 2048:
            self.pred.predict()
        self.seed_nco(self.ws)
        self.cap_start = ne_abs + 1 if ne_abs < self.n else ne_abs  # restart: next written sample counted
        self.frozen_at = None
        self.h = 0
        self.arm()

    def record(self, rec):
        locked = rec & 1
        if self.state == 'idle':
            if locked:
                self.pred.init(rec)
                self.seed_nco(self.regs.window_shift)
                self.state = 'track'; self.lost = False; self.post = False; self.tcount = 0
                self.events.append(('track', self.n))
        elif self.state == 'track':
            if locked:
                if self.post:
                    self.pred.count = 0
                self.post = False
                self.pred.update(rec)
                self.seed_nco(self.regs.window_shift)
                self.tcount = 0
            elif not self.post:
                self.coast(self.idx(self.n), self.n)

    def sample(self, i, q):
        a = self.n
        n = self.idx(a)
        if self.pending is not None and at_or_after(n, self.pending[3]):
            self.phase, fr, self.rate, _ = self.pending
            self.freq = fr << 16
            self.pending = None
        th = self.phase >> 24
        c, s = COS[th], SIN[th]
        xi, xq = s8(i), s8(q)
        yi = clamp((xi * c + xq * s + 64) >> 7)
        yq = clamp((xq * c - xi * s + 64) >> 7)
        self.phase = (self.phase + (self.freq >> 16)) & M32
        self.freq = (self.freq + (s32(self.rate) & M48)) & M48
        self.y[a] = (yi, yq)
        self.y.pop(a - 200, None)
        self.raw.append(((i & 0xFF) << 8) | (q & 0xFF))
        if self.frozen_at is None and self.state == 'coast' and self.freeze_idx is not None and n == self.freeze_idx:
            self.frozen_at = a
        self.n = a + 1
        if self.state == 'coast':
            w = self.win
            if w is not None:
                if not w['open'] and at_or_after(n, w['arm']):
                    w['open'] = True
                if w['open']:
                    o = (n - w['base']) & M24
                    if o < 256:
                        s0 = a - 127
                        E = energies([self.y[s0 + j] for j in range(128)])
                        last = w['h'] == self.Hs - 1
                        for b in range(8):
                            self.acc[b][o] = E[b] if w['h'] == 0 else self.acc[b][o] + E[b]
                            if last and self.acc[b][o] > self.lanemax[b]:
                                self.lanemax[b] = self.acc[b][o]; self.laneoff[b] = o
                    if o == 255:
                        self.win = None
                        self.window_end(n, a)
            if self.finish_at is not None and at_or_after(n, self.finish_at[0]):
                self.finish(a)
        elif self.state == 'track':
            if self.hold:
                self.hold -= 1
            else:
                self.tcount += 1
                if self.tcount >= self.regs.timeout() * self.regs.L():
                    self.coast((n + 2) & M24, a)
                    # samples after a are counted after a timeout entry
                    self.cap_start = a + 1

    def window_end(self, n, a):
        if self.h < self.Hs - 1:
            self.h += 1
            self.pred.predict()
            self.seed_nco(self.ws)
            self.arm()
            return
        best = max(range(8), key=lambda b: (self.lanemax[b], -b))
        E = self.lanemax[best]
        sb = signed_bin(best, self.lanemax)
        det = E > self.thr
        self.peak = (self.laneoff[best], sb, int(det), E)
        self.searches += 1
        if det:
            self.handoff(n, a, best, sb)
        elif self.searches >= self.limit:
            self.lost = True
            self.state = 'idle'
            self.events.append(('lost', a))
        else:
            self.cap_start = a + 1
            self.frozen_at = None
            self.latch()
            self.pred.predict()
            self.seed_nco(self.ws)
            self.h = 0
            self.arm()

    def handoff(self, n, a, best, sb):
        pr = self.pred
        kf, kr, kt = (gain(pr.P[i], self.regs.r[i]) for i in (1, 2, 3))
        ef = sb * (1 << 25)
        c = self.lastcentre = (n - 254) & M24
        so = (c - 128 + self.peak[0]) & M24
        et = s32((so << 8) - pr.x[3])
        rs = self.regs.rate_shift()
        pr.x[1] = (pr.x[1] + ((kf * ef) >> 24)) & M32
        pr.x[2] = (pr.x[2] + ((kr * ef) >> (8 + rs))) & M32
        pr.x[3] = (pr.x[3] + ((kt * et) >> 24)) & M32
        ss = (n + 64) & M24
        D = s24(ss - pr.tint())
        p, f, r = pr.extrap(D)
        self.pending = (p, f, r, ss)
        rec = (p << 96) | (f << 64) | (ss << 40) | (self.peak[0] << 32) | ((sb & 15) << 28) | ((self.Hs - 1) << 2)
        self.handoffs.append((rec, a))
        start = max(self.cap_start, self.frozen_at - 2047)
        self.replays.append(self.raw[start:self.frozen_at + 1])
        self.finish_at = (ss, kf, kr, kt)

    def finish(self, a):
        _, kf, kr, kt = self.finish_at
        pr = self.pred
        for i, k in ((1, kf), (2, kr), (3, kt)):
            pr.P[i] -= (k * pr.P[i]) >> 24
        pr.predict()
        self.seed_nco(self.regs.window_shift)
        self.finish_at = None
        self.state = 'track'
        self.post = True
        self.tcount = 0
        self.hold = 4
        self.events.append(('handoff', a))

    def status(self):
        return (int(self.lost) << 3) | (int(self.win is not None and self.win['open']) << 2) | (int(self.state == 'coast') << 1) | int(self.state == 'track')


def fnv(beats):
    h = 0x811C9DC5
    for b in beats:
        h = ((h ^ b) * 0x01000193) & M32
    return h


def lcg_pairs(n, seed, amp):
    x = seed
    out = []
    for _ in range(n):
        x = (x * 1103515245 + 12345) & 0x7FFFFFFF
        i = ((x >> 16) % (2 * amp + 1)) - amp
        x = (x * 1103515245 + 12345) & 0x7FFFFFFF
        q = ((x >> 16) % (2 * amp + 1)) - amp
        out.append((i, q))
    return out


def read_reg(e, addr):
    r = e.regs
    if 0x1000 <= addr <= 0x17FF:
        return e.acc[(addr >> 8) & 7][addr & 0xFF] & M32
    table = {0: 0x6A1C0100, 1: r.frame_len, 2: r.search, 3: r.threshold, 4: r.window_shift, 5: r.p_init}
    for i in range(4):
        table[6 + i] = r.q[i]
        table[10 + i] = r.r[i]
    st = {'idle': 0, 'track': 1, 'coast': 2}[e.state]
    win = int(e.win is not None and e.win['open'])
    table[0x10] = st | (win << 2) | (int(e.lost) << 3) | ((e.searches & 255) << 8)
    off, sb, det, en = e.peak
    table[0x11] = off | ((sb & 15) << 8) | (det << 16)
    table[0x12] = en
    for i in range(4):
        table[0x13 + i] = e.pred.x[i]
    return table.get(addr, 0)


class Case:
    def __init__(self, title):
        self.e = Engine()
        self.lines = ["# " + title]

    def note(self, text):
        self.lines.append("")
        self.lines.append("# " + text)

    def wr(self, addr, data):
        self.e.regs.write(addr, data)
        self.lines.append("wr %04x %08x" % (addr, data))

    def s(self, i, q):
        self.e.sample(i & 0xFF, q & 0xFF)
        self.lines.append("s %d %d" % (i, q))

    def zero(self, n):
        for _ in range(n):
            self.e.sample(0, 0)
        self.lines.append("zero %d" % n)

    def zero_until(self, abs_index):
        n = abs_index - self.e.n
        assert n >= 0
        if n:
            self.zero(n)

    def noise(self, n, seed, amp):
        for i, q in lcg_pairs(n, seed, amp):
            self.e.sample(i & 0xFF, q & 0xFF)
        self.lines.append("noise %d %d %d" % (n, seed, amp))

    def rec(self, timing, freq, phase, locked):
        r = ((timing & M32) << 64) | ((freq & M32) << 32) | ((phase & M24) << 8) | (locked & 1)
        self.e.record(r)
        self.lines.append("rec %024x" % r)

    def exp_pred(self, fields=("x_p", "x_f", "x_r", "x_t", "p_p", "p_f", "p_r", "p_t", "frame", "count")):
        p = self.e.pred
        values = dict(x_p=p.x[0], x_f=p.x[1], x_r=p.x[2], x_t=p.x[3], p_p=p.P[0], p_f=p.P[1], p_r=p.P[2], p_t=p.P[3],
                      frame=p.F, count=p.count, wr_ptr=p.wr, restore=(self.e.R if self.e.R is not None else -1) & M32)
        for f in fields:
            self.lines.append("exp_pred %s %08x" % (f, values[f]))

    def exp_seed(self):
        ph, fr, ra, ss = self.e.pending
        self.lines.append("exp_seed %08x %08x %08x %06x" % (ph, fr, ra, ss))

    def exp_status(self):
        self.lines.append("exp_status %x" % self.e.status())

    def exp_reg(self, addr):
        self.lines.append("exp_reg %04x %08x" % (addr, read_reg(self.e, addr)))

    def exp_fail(self, addr):
        f = int(0x1000 <= addr <= 0x17FF and self.e.win is not None and self.e.win['open'])
        self.lines.append("exp_fail %04x %d" % (addr, f))

    def exp_event(self):
        k, a = self.e.events.pop(0)
        self.lines.append("exp_event %s %d" % (k, a))

    def exp_handoff(self):
        rec, a = self.e.handoffs.pop(0)
        self.lines.append("exp_handoff %032x %d" % (rec, a))
        return rec

    def exp_replay(self):
        beats = self.e.replays.pop(0)
        self.lines.append("exp_replay %d %08x" % (len(beats), fnv(beats)))

    def exp_empty(self):
        assert not self.e.events and not self.e.handoffs and not self.e.replays, (self.e.events, self.e.handoffs)
        self.lines.append("exp_empty")

    def write(self, path, generator):
        with open(path, "w") as f:
            f.write(f"# generated by tests/generate/{generator}\n")
            f.write("\n".join(self.lines) + "\n")
