"""Stands in for the scheduler of one engine and writes the per-cycle vectors of tb_engine.sv.

Every unit of every pass is issued in order with random stalls, under the ordering rules
of Microarchitecture (one completion in two cycles, the barrier between passes, slot
reuse), and the expected write-back words and block exponents are placed at their cycles.
"""
import argparse
import math
import random

from golden import transform, input_shift, equalize, read_steps, write_steps

# wb_check: 1 compares the write-back words, 0 requires them to hold, 2 leaves them free.
FIELDS = ['rst_n', 'c_valid', 'c_slot', 'c_unit', 'c_step', 'c_bypass', 'c_shift', 'c_word0',
          'c_word1', 'est_word0', 'est_word1', 'weight_f', 'weights_valid', 'm_valid', 'm_pass',
          'm_slot', 'm_unit', 'm_step', 'm_bypass', 'm_word0', 'm_word1', 'wb_check', 'wb_word0',
          'wb_word1', 'exp_check', 'exp0', 'exp1']


def make_block(kind, rng):
    if kind == 'full':
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(256)]
    if kind == 'min':
        return [(-32768, -32768)] * 256
    if kind == 'max':
        return [(32767, 32767)] * 256
    if kind == 'impulse':
        x = [(0, 0)] * 256
        x[rng.randrange(256)] = (-32768, 32767)
        return x
    if kind == 'tone':
        f = rng.randrange(256)
        return [(round(32767 * math.cos(2 * math.pi * f * n / 256)),
                 round(32767 * math.sin(2 * math.pi * f * n / 256))) for n in range(256)]
    if kind == 'alternate':
        return [((-32768 if n % 2 else 32767), (32767 if n % 4 < 2 else -32768)) for n in range(256)]
    level = int(kind)
    return [(rng.randint(-level, level), rng.randint(-level, level)) for _ in range(256)]


def build(inverse, blocks, stall, seed, reset_cycles=6, garbage=False):
    rng = random.Random(seed)
    # write step 0 after the data cycle of the last step, through the equalizer for the inverse pass 0
    latency = 13 if inverse else 9

    # golden words of every unit
    jobs = []
    for j, blk in enumerate(blocks):
        slot = j % 2
        if inverse:
            y, w, F, valid = blk['y'], blk['w'], blk['F'], blk['valid']
            z = [equalize(w[f], y[f], F, valid) for f in range(256)]
            outs, shifts, exp = transform(z, 0, negate_q=True)
            src0 = {f: y[f] for f in range(256)}
            wsrc = {f: w[f] for f in range(256)}
        else:
            x = blk['x']
            outs, shifts, exp = transform(x, blk['sh0'], bypass=blk['bypass'])
            src0 = {i: x[i] for i in range(256)}
        passes = []
        for p in range(4):
            src = src0 if p == 0 else {i: outs[p - 1][i] for i in range(256)}
            dst = {i: outs[p][i] for i in range(256)}
            units = []
            for u in range(32):
                rs = read_steps(p, inverse, u, slot, src)
                ws = write_steps(p, inverse, u, slot, dst)
                est = read_steps(0, True, u, slot, wsrc) if (inverse and p == 0) else None
                units.append((rs, ws, est))
            passes.append(units)
        jobs.append(dict(slot=slot, passes=passes, exp=exp, shifts=shifts, blk=blk))

    # idle cycles carry random words and tags
    cycles = {}

    def line(t):
        if t not in cycles:
            cycles[t] = {f: 0 for f in FIELDS}
            cycles[t]['rst_n'] = 1
            for f in ('c_word0', 'c_word1', 'est_word0', 'est_word1', 'm_word0', 'm_word1'):
                cycles[t][f] = rng.getrandbits(64)
            cycles[t]['c_unit'] = rng.getrandbits(5)
            cycles[t]['c_shift'] = rng.getrandbits(3)
            cycles[t]['m_unit'] = rng.getrandbits(5)
        return cycles[t]

    for t in range(reset_cycles):
        line(t)['rst_n'] = 0
    if garbage:
        # valid steps while the engine is in reset must be dropped
        for t in range(reset_cycles + 1):
            line(t).update(c_valid=1, c_unit=rng.randrange(32), c_step=1 if inverse else 3, m_valid=1, m_pass=3,
                           m_unit=31, m_step=1, c_slot=rng.randrange(2), m_slot=rng.randrange(2))

    # the first step comes in the first cycle after the engine's own reset stage lets go
    t = reset_cycles + 1
    completions = set()
    wb = {}
    exp_events = []
    c_queue = list(range(len(jobs)))
    m_queue = [(j, p) for j in range(len(jobs)) for p in (1, 2, 3)]
    c_pos = None      # (block, unit, step)
    m_pos = None
    pass_end = {}     # (block, pass) -> data cycle of last step
    last_read = {}    # (block, pass) -> data cycle of last read step
    c_steps = 2 if inverse else 4
    while c_queue or m_queue or c_pos or m_pos:
        if t > 200000:
            raise SystemExit("schedule stuck")
        completed_now = False
        # pass-0 lane
        if c_pos is None and c_queue:
            j = c_queue[0]
            ok = (j == 0 or (j - 1, 0) in pass_end) and (j < 2 or (j - 2, 3) in last_read and last_read[(j - 2, 3)] < t)
            if ok:
                c_pos = (j, 0, 0)
                c_queue.pop(0)
        if c_pos is not None and rng.random() >= stall:
            j, u, s = c_pos
            is_last = s == c_steps - 1
            if not (is_last and (t - 1) in completions):
                job = jobs[j]
                rs, ws, est = job['passes'][0][u]
                ln = line(t)
                ln.update(c_valid=1, c_slot=job['slot'], c_unit=u, c_step=s, c_bypass=int(job['blk'].get('bypass', False)))
                if u == 0 and s == 0:
                    ln['c_shift'] = 0 if inverse else job['blk']['sh0']
                ln['c_word0'] = rs[s][0]
                if inverse:
                    ln['c_word1'] = rs[s][1]
                    ln['est_word0'] = est[s][0]
                    ln['est_word1'] = est[s][1]
                    ln['weight_f'] = job['blk']['F']
                    ln['weights_valid'] = int(job['blk']['valid'])
                if is_last:
                    completions.add(t)
                    completed_now = True
                    wb[t + latency] = ws[0]
                    wb[t + latency + 1] = ws[1]
                    if u == 31:
                        pass_end[(j, 0)] = t + latency + 1
                        c_pos = None
                    else:
                        c_pos = (j, u + 1, 0)
                else:
                    c_pos = (j, u, s + 1)
        # passes 1 to 3
        if m_pos is None and m_queue:
            j, p = m_queue[0]
            if (j, p - 1) in pass_end and t >= pass_end[(j, p - 1)] + 4:
                m_pos = (j, p, 0, 0)
                m_queue.pop(0)
        if m_pos is not None and rng.random() >= stall:
            j, p, u, s = m_pos
            is_last = s == 1
            if not (is_last and ((t - 1) in completions or completed_now)):
                job = jobs[j]
                rs, ws, _ = job['passes'][p][u]
                ln = line(t)
                ln.update(m_valid=1, m_pass=p, m_slot=job['slot'], m_unit=u, m_step=s,
                          m_bypass=int(job['blk'].get('bypass', False)), m_word0=rs[s][0], m_word1=rs[s][1])
                if is_last:
                    completions.add(t)
                    wb[t + latency] = ws[0]
                    wb[t + latency + 1] = ws[1]
                    if u == 31:
                        pass_end[(j, p)] = t + latency + 1
                        last_read[(j, p)] = t
                        if p == 3:
                            exp_events.append((t + latency + 1, job['slot'], job['exp']))
                        m_pos = None
                    else:
                        m_pos = (j, p, u + 1, 0)
                else:
                    m_pos = (j, p, u, s + 1)
        t += 1
    end = max(list(wb) + [t]) + 30

    # expected write-backs and exponents
    for c in range(end):
        line(c)
    for c, ws in wb.items():
        ln = line(c)
        ln.update(wb_check=1, wb_word0=ws[0], wb_word1=ws[1])
    expected = [0, 0]
    events = sorted(exp_events)
    for c in range(reset_cycles + 1, end):
        while events and events[0][0] <= c:
            _, slot, e = events.pop(0)
            expected[slot] = e
        ln = line(c)
        ln.update(exp_check=1, exp0=expected[0], exp1=expected[1])
    return [cycles[c] for c in range(end)], jobs


def forward_blocks(rng):
    kinds = ['1000', 'full', 'min', '4095', '4096', '8191', 'impulse', 'tone', '30000',
             'max', 'alternate', '127', '0', '20000', '2047', 'full', 'full', '0', '1', '3']
    blocks = []
    for n, kind in enumerate(kinds):
        x = make_block(kind, rng)
        blocks.append(dict(x=x, sh0=input_shift(x), bypass=False, kind=kind))
        if n == 4:
            x = make_block('full', rng)
            blocks.append(dict(x=x, sh0=input_shift(x), bypass=True, kind='bypass'))
        if n == 8:
            x = make_block('full', rng)
            blocks.append(dict(x=x, sh0=0, bypass=False, kind='full, shift 0'))
    return blocks


def inverse_blocks(rng):
    blocks = []
    specs = [(16000, 4000, 14, True), (32767, 32767, 26, True), (32767, 32767, 10, True),
             (2000, 16000, 18, True), (32767, 32767, 12, False), (500, 32767, 20, True),
             (32767, 1000, 31, True), (32767, 32767, 8, True)]
    # exact limits of sat13 and the rounding bit, with W = 1 or j
    edges = [4093, 4094, 4095, 4096, 4097, -4095, -4096, -4097, -4098, 0, 1, -1]
    for F, unit_weight in ((10, (1, 0)), (8, (0, 1)), (9, (1, 0))):
        k = F - 8
        y = []
        for f in range(256):
            v = edges[f % len(edges)]
            r = (f // len(edges)) % (1 << k) if k else 0
            y.append((max(-32768, min(32767, (v << k) + r)), max(-32768, min(32767, -(v << k) - r))))
        blocks.append(dict(y=y, w=[unit_weight] * 256, F=F, valid=True, kind=f'edges F{F} w{unit_weight}'))
    for ylev, wlev, F, valid in specs:
        y = [(rng.randint(-ylev - 1, ylev), rng.randint(-ylev - 1, ylev)) for _ in range(256)]
        w = [(rng.randint(-wlev - 1, wlev), rng.randint(-wlev - 1, wlev)) for _ in range(256)]
        blocks.append(dict(y=y, w=w, F=F, valid=valid, kind=f'y{ylev} w{wlev} F{F} valid{int(valid)}'))
    return blocks


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--inverse', action='store_true')
    ap.add_argument('--stall', type=float, default=0.2)
    ap.add_argument('--seed', type=int, default=1)
    ap.add_argument('--out', required=True)
    ap.add_argument('--reset-at', type=int, default=0)
    a = ap.parse_args()
    rng = random.Random(a.seed)
    blocks = inverse_blocks(rng) if a.inverse else forward_blocks(rng)
    lines, jobs = build(a.inverse, blocks, a.stall, a.seed)
    if a.reset_at:
        # cut the run, reset for the minimum two cycles, and start again with fresh blocks
        more = inverse_blocks(rng) if a.inverse else forward_blocks(rng)
        again, jobs2 = build(a.inverse, more[:6], a.stall, a.seed + 100, reset_cycles=2, garbage=True)
        lines = lines[:a.reset_at] + again
        # units caught in flight may still write back until the reset reaches the engine
        for c in range(a.reset_at, a.reset_at + 3):
            lines[c]['wb_check'] = 2
        jobs = jobs + jobs2
    with open(a.out, 'w') as f:
        for ln in lines:
            f.write(' '.join(f'{ln[k]:x}' for k in FIELDS) + '\n')
    for j, job in enumerate(jobs):
        print(f"block {j} slot {job['slot']} {job['blk']['kind']}: shifts {job['shifts']} exponent {job['exp']}")
    print(f"cycles {len(lines)}")


if __name__ == '__main__':
    main()
