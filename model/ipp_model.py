"""Bit-exact reference model of the IPP pixel pipe."""

from dataclasses import dataclass, field

import numpy as np

LINE = 1536
WORDS_PER_LINE = LINE // 2
MAX_CHANNELS = 5
C1 = 5

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_FRAME_COUNT = 0x00C
ADDR_PARAM = 0x010
ADDR_FRAME_LINES = 0x014
ADDR_LAG_ALPHA = 0x018
ADDR_NORM = 0x01C
ADDR_RQ = 0x020
ADDR_RESCALE_N = 0x024
ADDR_RESCALE_L = 0x028
ADDR_B2N = 0x030
ADDR_B2L = 0x034
ADDR_CHANNEL = 0x100

CTRL_ENABLE = 1 << 0
CTRL_BYPASS = 1 << 1


def signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(values):
    values = np.asarray(values, dtype=np.int64) & 0xFFFFFFFF
    return np.where(values >= 1 << 31, values - (1 << 32), values)


def sat_s8(values):
    return np.clip(values, -128, 127)


def sat_s16(values):
    return np.clip(values, -32768, 32767)


def clip_u16(values):
    return np.clip(values, 0, 65535)


@dataclass
class Config:
    frame_lines: int = 3072
    bypass: bool = False
    lag_alpha: int = 0x1000
    norm_pix: int = 8
    norm_lag: int = 8
    rq_shift: int = 8
    rescale_n: int = 0
    rescale_l: int = 0
    b2n: int = 0
    b2l: int = 0
    channels: int = C1
    w1: list = field(default_factory=lambda: [[0] * 9 for _ in range(C1)])
    wl: list = field(default_factory=lambda: [0] * C1)
    w2n: list = field(default_factory=lambda: [0] * C1)
    w2l: list = field(default_factory=lambda: [0] * C1)
    b1: list = field(default_factory=lambda: [0] * C1)

    def registers(self):
        """Register writes that load this configuration, CTRL last with ENABLE clear."""
        def byte(value):
            return value & 0xFF

        writes = [
            (ADDR_FRAME_LINES, self.frame_lines & 0xFFF),
            (ADDR_LAG_ALPHA, self.lag_alpha & 0xFFFF),
            (ADDR_NORM, (self.norm_pix & 0xF) | (self.norm_lag & 0xF) << 8),
            (ADDR_RQ, self.rq_shift & 0x1F),
            (ADDR_RESCALE_N, self.rescale_n & 0xFFFF),
            (ADDR_RESCALE_L, self.rescale_l & 0xFFFF),
            (ADDR_B2N, self.b2n & 0xFFFFFFFF),
            (ADDR_B2L, self.b2l & 0xFFFFFFFF),
        ]
        for c in range(self.channels):
            w = self.w1[c]
            base = ADDR_CHANNEL + 16 * c
            writes.append((base + 0x0, sum(byte(w[t]) << 8 * t for t in range(4))))
            writes.append((base + 0x4, sum(byte(w[4 + t]) << 8 * t for t in range(4))))
            writes.append((base + 0x8, byte(w[8]) | byte(self.wl[c]) << 8
                           | byte(self.w2n[c]) << 16 | byte(self.w2l[c]) << 24))
            writes.append((base + 0xC, self.b1[c] & 0xFFFFFFFF))
        writes.append((ADDR_CTRL, CTRL_BYPASS if self.bypass else 0))
        return writes

    @classmethod
    def from_registers(cls, registers, channels=C1):
        """Decode register values the way the block reads its fields."""
        def reg(addr):
            return registers.get(addr, 0)

        cfg = cls(channels=channels)
        cfg.frame_lines = reg(ADDR_FRAME_LINES) & 0xFFF
        cfg.bypass = bool(reg(ADDR_CTRL) & CTRL_BYPASS)
        cfg.lag_alpha = reg(ADDR_LAG_ALPHA) & 0xFFFF
        cfg.norm_pix = reg(ADDR_NORM) & 0xF
        cfg.norm_lag = reg(ADDR_NORM) >> 8 & 0xF
        cfg.rq_shift = reg(ADDR_RQ) & 0x1F
        cfg.rescale_n = reg(ADDR_RESCALE_N) & 0xFFFF
        cfg.rescale_l = reg(ADDR_RESCALE_L) & 0xFFFF
        cfg.b2n = signed(reg(ADDR_B2N), 32)
        cfg.b2l = signed(reg(ADDR_B2L), 32)
        cfg.w1, cfg.wl, cfg.w2n, cfg.w2l, cfg.b1 = [], [], [], [], []
        for c in range(channels):
            base = ADDR_CHANNEL + 16 * c
            low, high, tail = reg(base), reg(base + 4), reg(base + 8)
            taps = [signed(low >> 8 * t, 8) for t in range(4)]
            taps += [signed(high >> 8 * t, 8) for t in range(4)]
            taps.append(signed(tail, 8))
            cfg.w1.append(taps)
            cfg.wl.append(signed(tail >> 8, 8))
            cfg.w2n.append(signed(tail >> 16, 8))
            cfg.w2l.append(signed(tail >> 24, 8))
            cfg.b1.append(signed(reg(base + 12), 32))
        return cfg


def correct(raw, cal):
    """Offset, gain and defect replacement of whole rows (lines x 1536)."""
    raw = np.asarray(raw, dtype=np.int64)
    cal = np.asarray(cal, dtype=np.int64)
    gain = cal & 0xFFFF
    offset = cal >> 16 & 0x7FFF
    defect = (cal >> 31 & 1).astype(bool)

    dark = np.maximum(raw - offset, 0)
    c = np.minimum((dark * gain + 8192) >> 14, 65535)

    neighbours = np.empty_like(c)
    neighbours[:, 1:-1] = (c[:, :-2] + c[:, 2:] + 1) >> 1
    neighbours[:, 0] = c[:, 1]
    neighbours[:, -1] = c[:, -2]
    return np.where(defect, neighbours, c)


def lag_update(cf, lag_in, alpha):
    """Updated lag state per pixel and the lag words written back."""
    words = np.asarray(lag_in, dtype=np.int64).reshape(cf.shape[0], WORDS_PER_LINE)
    state = np.empty_like(cf)
    state[:, 0::2] = words & 0xFFFF
    state[:, 1::2] = words >> 16 & 0xFFFF

    error = cf - state
    updated = clip_u16(state + ((error * alpha) >> 16))
    lag_out = updated[:, 0::2] | updated[:, 1::2] << 16
    return updated, lag_out.reshape(-1)


def windows(pn):
    """The nine taps of every pixel with border replication, tap 4 the centre."""
    lines = pn.shape[0]
    rows = np.clip(np.arange(lines)[:, None] + np.array([-1, 0, 1])[None, :], 0, lines - 1)
    cols = np.clip(np.arange(LINE)[:, None] + np.array([-1, 0, 1])[None, :], 0, LINE - 1)
    taps = []
    for i in range(3):
        for j in range(3):
            taps.append(pn[rows[:, i]][:, cols[:, j]])
    return np.stack(taps)


def network(cfg, pn, ln):
    """Both layers, giving the line noise and lag residuals per pixel."""
    taps = windows(pn)
    hidden = []
    for c in range(cfg.channels):
        acc = np.full(pn.shape, cfg.b1[c], dtype=np.int64)
        for t in range(9):
            acc += cfg.w1[c][t] * taps[t]
        acc = wrap32(acc + cfg.wl[c] * ln)
        hidden.append(np.minimum(np.maximum(acc, 0) >> cfg.rq_shift, 127))

    rn = np.full(pn.shape, cfg.b2n, dtype=np.int64)
    rl = np.full(pn.shape, cfg.b2l, dtype=np.int64)
    for c in range(cfg.channels):
        rn += cfg.w2n[c] * hidden[c]
        rl += cfg.w2l[c] * hidden[c]
    return wrap32(rn), wrap32(rl), hidden


def run_frame(cfg, raw, cal, lag_in):
    """Output pixels (lines x 1536) and lag_out words of one frame."""
    lines = cfg.frame_lines
    raw = np.asarray(raw, dtype=np.int64).reshape(lines, LINE)
    cal = np.asarray(cal, dtype=np.int64).reshape(lines, LINE)

    cf = correct(raw, cal)
    state, lag_out = lag_update(cf, lag_in, cfg.lag_alpha)
    if cfg.bypass:
        return cf, lag_out

    pn = sat_s8((cf >> cfg.norm_pix) - 128)
    ln = sat_s8((state >> cfg.norm_lag) - 128)
    rn, rl, _ = network(cfg, pn, ln)
    en = (sat_s16(rn) * cfg.rescale_n) >> 12
    el = (sat_s16(rl) * cfg.rescale_l) >> 12
    return clip_u16(cf - en - el), lag_out


def pixel_reference(cfg, raw, cal, lag_in, x, y):
    """Scalar form of one output pixel, used to cross-check run_frame."""
    lines = cfg.frame_lines

    def c_at(row, col):
        word = int(cal[row * LINE + col])
        gain, offset = word & 0xFFFF, word >> 16 & 0x7FFF
        dark = max(int(raw[row * LINE + col]) - offset, 0)
        return min((dark * gain + 8192) >> 14, 65535)

    def cf_at(row, col):
        if not cal[row * LINE + col] >> 31 & 1:
            return c_at(row, col)
        if col == 0:
            return c_at(row, 1)
        if col == LINE - 1:
            return c_at(row, LINE - 2)
        return (c_at(row, col - 1) + c_at(row, col + 1) + 1) >> 1

    def clamp(value, low, high):
        return max(low, min(high, value))

    def wrap(value):
        return signed(value, 32)

    word = int(lag_in[y * WORDS_PER_LINE + x // 2])
    s = word >> 16 * (x & 1) & 0xFFFF
    cf = cf_at(y, x)
    s_new = clamp(s + (((cf - s) * cfg.lag_alpha) >> 16), 0, 65535)
    if cfg.bypass:
        return cf

    ln = clamp((s_new >> cfg.norm_lag) - 128, -128, 127)
    pn = []
    for i in (-1, 0, 1):
        for j in (-1, 0, 1):
            row = clamp(y + i, 0, lines - 1)
            col = clamp(x + j, 0, LINE - 1)
            pn.append(clamp((cf_at(row, col) >> cfg.norm_pix) - 128, -128, 127))

    rn, rl = cfg.b2n, cfg.b2l
    for c in range(cfg.channels):
        acc = cfg.b1[c] + sum(cfg.w1[c][t] * pn[t] for t in range(9)) + cfg.wl[c] * ln
        h = min(max(wrap(acc), 0) >> cfg.rq_shift, 127)
        rn += cfg.w2n[c] * h
        rl += cfg.w2l[c] * h
    en = (clamp(wrap(rn), -32768, 32767) * cfg.rescale_n) >> 12
    el = (clamp(wrap(rl), -32768, 32767) * cfg.rescale_l) >> 12
    return clamp(cf - en - el, 0, 65535)
