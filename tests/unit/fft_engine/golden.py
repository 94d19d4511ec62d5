"""Bit-exact golden of the transform engines and the equalizer, kept independent of
the reference model: Microarchitecture, Numeric formats, Memory layouts and Units of work."""
import math

M16 = 0xFFFF


def rshift(v, k):
    if k > 0:
        return (v + (1 << (k - 1))) >> k
    return v << -k


def sat(v, n):
    lo, hi = -(1 << (n - 1)), (1 << (n - 1)) - 1
    return max(lo, min(hi, v))


def bitlen(m):
    return m.bit_length()


WR = [round(16384 * math.cos(2 * math.pi * m / 256)) for m in range(256)]
WI = [round(-16384 * math.sin(2 * math.pi * m / 256)) for m in range(256)]


def digitrev(i):
    d = [(i >> (2 * n)) & 3 for n in range(4)]
    return d[0] << 6 | d[1] << 4 | d[2] << 2 | d[3]


def shift_rule(M):
    return max(0, bitlen(M) - 12)


def fft_pass(x, p, sh, bypass):
    """x: list of 256 (re, im). Returns outputs and M over all outputs."""
    s = 64 >> (2 * p)
    out = [None] * 256
    M = 0
    for j in range(256):
        if (j // s) % 4:
            continue
        pos = [j + k * s for k in range(4)]
        if bypass:
            for q in pos:
                out[q] = x[q]
            continue
        a = [(rshift(x[q][0], sh), rshift(x[q][1], sh)) for q in pos]
        t0 = (a[0][0] + a[2][0], a[0][1] + a[2][1])
        t1 = (a[0][0] - a[2][0], a[0][1] - a[2][1])
        t2 = (a[1][0] + a[3][0], a[1][1] + a[3][1])
        t3 = (a[1][0] - a[3][0], a[1][1] - a[3][1])
        y = [(t0[0] + t2[0], t0[1] + t2[1]),
             (t1[0] + t3[1], t1[1] - t3[0]),
             (t0[0] - t2[0], t0[1] - t2[1]),
             (t1[0] - t3[1], t1[1] + t3[0])]
        for k in range(4):
            yr, yi = y[k]
            if k == 0:
                o = (sat(yr, 16), sat(yi, 16))
            else:
                m = (k * (j % s) * (64 // s)) % 256
                o = (sat(rshift(yr * WR[m] - yi * WI[m], 14), 16),
                     sat(rshift(yr * WI[m] + yi * WR[m], 14), 16))
            out[pos[k]] = o
            M = max(M, abs(o[0]), abs(o[1]))
    return out, M


def transform(x, sh0, bypass=False, negate_q=False):
    """Four passes. Returns list of pass outputs, list of shifts, exponent."""
    if negate_q:
        x = [(r, -i) for r, i in x]
    cur = x
    outs, shifts = [], []
    sh = sh0
    for p in range(4):
        sh = 0 if bypass else sh
        shifts.append(sh)
        cur, M = fft_pass(cur, p, sh, bypass)
        outs.append(cur)
        sh = shift_rule(M)
    return outs, shifts, sum(shifts)


def input_shift(x):
    return shift_rule(max(max(abs(r), abs(i)) for r, i in x))


def equalize(w, y, F, valid):
    if not valid:
        return (0, 0)
    wr, wi = w
    yr, yi = y
    pr = wr * yr - wi * yi
    pi = wr * yi + wi * yr
    return (sat(rshift(pr, F - 8), 13), sat(rshift(pi, F - 8), 13))


# Memory layouts: name -> (e bit, bank function, replaced bit b)
LAYOUT = {
    'CAP': (0, lambda i: (i >> 1) & 1, 1),
    'P1': (6, lambda i: (i & 1) ^ ((i >> 4) & 1), 0),
    'P2': (6, lambda i: ((i >> 4) & 1) ^ ((i >> 2) & 1), 4),
    'P3': (6, lambda i: ((i >> 2) & 1) ^ (i & 1), 2),
    'FOUT': (1, lambda i: (i >> 6) & 1, 6),
    'IOUT': (6, lambda i: (i & 1) ^ ((i >> 7) & 1), 0),
}


def place(layout, slot, i):
    """Position i -> (bank, address, half)."""
    e, bank_of, b = LAYOUT[layout]
    rest = [bit for bit in range(7, -1, -1) if bit not in (e, b)]
    addr = slot << 6
    for n, bit in enumerate(rest):
        addr |= ((i >> bit) & 1) << (5 - n)
    return bank_of(i), addr, (i >> e) & 1


def unit_position(p, u, pair, k):
    """Position of leg k of the unit's butterfly 'pair' in pass p."""
    khi, klo = 2 * (3 - p) + 1, 2 * (3 - p)
    pair_bit = 0 if p == 0 else 6
    free = [bit for bit in range(7, -1, -1) if bit not in (khi, klo, pair_bit)]
    i = ((k >> 1) & 1) << khi | (k & 1) << klo | pair << pair_bit
    for n, bit in enumerate(free):
        i |= ((u >> (4 - n)) & 1) << bit
    return i


def group_words(layout, slot, positions, values):
    """Group 4 positions into 2 words, one per bank. Returns {bank: (addr, (lo, hi))}."""
    words = {}
    for q in positions:
        bank, addr, half = place(layout, slot, q)
        words.setdefault((bank, addr), [None, None])
        assert words[(bank, addr)][half] is None
        words[(bank, addr)][half] = values[q]
    assert len(words) == 2, words
    banks = {}
    for (bank, addr), pair in words.items():
        assert None not in pair
        assert bank not in banks
        banks[bank] = (addr, tuple(pair))
    return banks


def pack(v):
    return (v[0] & M16) | (v[1] & M16) << 16


def word(pair):
    return pack(pair[0]) | pack(pair[1]) << 32


def read_steps(p, inverse, u, slot, src_values):
    """List of steps; each step is {bank: word}. src_values indexed by the pass's positions."""
    steps = []
    if p == 0 and not inverse:
        for s in range(4):
            qa, qb = unit_position(0, u, 0, s), unit_position(0, u, 1, s)
            bank, addr, half = place('CAP', slot, qa)
            bank_b, addr_b, half_b = place('CAP', slot, qb)
            assert (bank, addr) == (bank_b, addr_b) and half == 0 and half_b == 1 and bank == u % 2
            steps.append({0: word((src_values[qa], src_values[qb]))})
        return steps
    for s in range(2):
        if p == 0:
            legs = (s, s + 2)        # inverse pass 0: bin bit 6 is s
            positions = [unit_position(0, u, pair, k) for pair in (0, 1) for k in legs]
            # source is FOUT, held at forward position digitrev(f)
            fout = {digitrev(f): src_values[f] for f in positions}
            banks = group_words('FOUT', slot, list(fout.keys()), fout)
        else:
            legs = (2 * s, 2 * s + 1)
            positions = [unit_position(p, u, pair, k) for pair in (0, 1) for k in legs]
            src = {1: 'P1', 2: 'P2', 3: 'P3'}[p]
            banks = group_words(src, slot, positions, src_values)
        steps.append({b: word(banks[b][1]) for b in (0, 1)})
    return steps


def write_steps(p, inverse, u, slot, dst_values):
    split = {0: 7, 1: 5, 2: 3, 3: (1 if inverse else 0)}[p]
    dst = {0: 'P1', 1: 'P2', 2: 'P3', 3: ('IOUT' if inverse else 'FOUT')}[p]
    positions = [unit_position(p, u, pair, k) for pair in (0, 1) for k in range(4)]
    steps = []
    for s in range(2):
        chosen = [q for q in positions if (q >> split) & 1 == s]
        banks = group_words(dst, slot, chosen, dst_values)
        steps.append({b: word(banks[b][1]) for b in (0, 1)})
    return steps
