# ============================================================================
# interp_check.py  Interpolator test vectors, reference and log checker
# ============================================================================

import argparse
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, ROOT)

if os.path.exists(os.path.join(ROOT, 'model', 'zclp_fp.py')):
    from model.zclp_fp import fma
    FP_SOURCE = 'model/zclp_fp.py'
else:
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from fp_standin import fma
    FP_SOURCE = 'stand-in fp_standin.py'

ONE        = 0x3F800000
MINUS_ONE  = 0xBF800000
MINUS_ZERO = 0x80000000

SPECIALS = [
    0x00000000, 0x80000000,             # zeros
    0x7F800000, 0xFF800000,             # infinities
    0x7FC00000, 0x7F800001, 0xFFC12345, # NaNs
    0x00000001, 0x007FFFFF, 0x80400000, # subnormals
    0x00800000, 0x80800000,             # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF,             # largest finite
    0x3F800000, 0xBF800000,
    0x7F000000, 0x01000000, 0x00C00000,
]

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------


def interpolate(a0, a1, a2, b1, b2):
    u = fma(b1, MINUS_ONE, ONE)
    b0 = fma(b2, MINUS_ONE, u)
    out = []
    for j in range(32):
        acc = fma(a0[j], b0, MINUS_ZERO)
        acc = fma(a1[j], b1, acc)
        out.append(fma(a2[j], b2, acc))
    return out


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------


def float_word(rng, low, high):
    sign = rng.getrandbits(1)
    exponent = rng.randint(low, high)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def attribute_word(rng, special_rate):
    pick = rng.random()
    if pick < special_rate:
        return rng.choice(SPECIALS)
    if pick < special_rate * 1.5:
        return rng.getrandbits(32)
    return float_word(rng, 110, 140)


def weight_word(rng, special_rate):
    pick = rng.random()
    if pick < special_rate:
        return rng.choice(SPECIALS)
    if pick < special_rate * 1.3:
        return float_word(rng, 1, 254)
    # Typical clip weights in (0, 1), a few of them negative
    return rng.getrandbits(23) | (rng.randint(100, 126) << 23) | (rng.random() < 0.05) << 31


def vertex_beats(rng, special_rate):
    return [attribute_word(rng, special_rate) for _ in range(32)]


def make_case(kind, seed):
    rng = random.Random(seed)
    special_rate = {'random': 0.08, 'special': 0.45}.get(kind, 0.03)
    ring = [vertex_beats(rng, special_rate) for _ in range(256)]
    jobs = []
    events = []
    slot = 0

    def add_job(idx, gap, weights=None):
        nonlocal slot
        b1, b2 = weights or (weight_word(rng, special_rate), weight_word(rng, special_rate))
        jobs.append({'slot': slot, 'idx': idx, 'b1': b1, 'b2': b2, 'gap': gap})
        slot = (slot + 1) % 64

    if kind in ('stream_distinct', 'stream_shared'):
        # Back-to-back jobs for the rate measurement
        per_triangle = 1 if kind == 'stream_distinct' else 2
        while len(jobs) < 60:
            idx = [(3 * len(jobs) + i) % 256 for i in range(3)]
            for _ in range(per_triangle):
                add_job(idx, 0)
        return ring, jobs, events

    if kind == 'burst':
        # Back-to-back jobs on unrelated vertices, so that every operand is
        # fetched while the store refuses and the clip store stalls
        while len(jobs) < 200:
            add_job([rng.randrange(256) for _ in range(3)], 0)
        return ring, jobs, events

    if kind == 'special':
        # Vertex weights at the corners and on special values
        corners = [0x00000000, 0x80000000, 0x3F800000, 0x3F000000, 0x00000001,
                   0x80400000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F7FFFFF]
        for b1 in corners:
            for b2 in corners:
                add_job([rng.randrange(256) for _ in range(3)], rng.choice([0, 0, 5]), (b1, b2))

    count = 400 if kind == 'random' else 260
    pool = list(range(256))
    while len(jobs) < count:
        shape = rng.random()
        if shape < 0.1:
            idx = [rng.choice(pool)] * 3
        elif shape < 0.2:
            first = rng.choice(pool)
            idx = [first, first, rng.choice(pool)]
        elif shape < 0.5 and jobs:
            # Fan triangle sharing a vertex with the previous one
            last = jobs[-1]['idx']
            idx = [last[0], last[2], rng.choice(pool)]
        else:
            idx = [rng.choice(pool) for _ in range(3)]
        new_vertices = rng.choice([1, 2, 2, 2, 3, 4, 6, 9])
        lead = rng.choice([0, 0, 0, 1, 3, 10, 40]) if rng.random() < 0.5 else 0

        # Rewrite ring entries after the jobs reading them are complete,
        # possibly while a few later jobs are still in the unit
        if jobs and rng.random() < 0.25:
            behind = rng.choice([0, 0, 1, 2])
            need = len(jobs) - behind
            live = set()
            for job in jobs[need:]:
                live.update(job['idx'])
            candidates = [i for i in set(idx) if i not in live]
            if rng.random() < 0.5:
                candidates += [i for i in rng.sample(pool, 3) if i not in live]
            for index in sorted(set(candidates)):
                data = vertex_beats(rng, special_rate)
                events.append({'job': len(jobs), 'need': need, 'index': index, 'data': data})
        for n in range(new_vertices):
            add_job(idx, lead if n == 0 else rng.choice([0, 0, 0, 1, 2]))
            if len(jobs) >= count:
                break
    return ring, jobs, events


def beats_hex(words):
    lines = []
    for k in range(4):
        value = 0
        for j in range(8):
            value |= words[8 * k + j] << (32 * j)
        lines.append('%064x' % value)
    return lines


def generate(kind, seed, directory):
    ring, jobs, events = make_case(kind, seed)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, 'ring.hex'), 'w') as handle:
        for words in ring:
            handle.write('\n'.join(beats_hex(words)) + '\n')
    with open(os.path.join(directory, 'jobs.hex'), 'w') as handle:
        for job in jobs:
            i0, i1, i2 = job['idx']
            value = ((job['slot'] << 104) | (i0 << 96) | (i1 << 88) | (i2 << 80)
                     | (job['b1'] << 48) | (job['b2'] << 16) | job['gap'])
            handle.write('%028x\n' % value)
    with open(os.path.join(directory, 'events.hex'), 'w') as handle:
        for event in events:
            handle.write('%010x\n' % ((event['job'] << 24) | (event['need'] << 8) | event['index']))
    with open(os.path.join(directory, 'event_data.hex'), 'w') as handle:
        for event in events:
            handle.write('\n'.join(beats_hex(event['data'])) + '\n')

    # Expected beats, with the ring as each job sees it
    current = [list(words) for words in ring]
    pending = list(events)
    operands = []
    weights = []
    results = []
    with open(os.path.join(directory, 'expect.txt'), 'w') as handle:
        for number, job in enumerate(jobs):
            while pending and pending[0]['job'] == number:
                current[pending[0]['index']] = list(pending[0]['data'])
                pending.pop(0)
            i0, i1, i2 = job['idx']
            out = interpolate(current[i0], current[i1], current[i2], job['b1'], job['b2'])
            operands += current[i0] + current[i1] + current[i2]
            weights += [job['b1'], job['b2']]
            results += out
            for k, line in enumerate(beats_hex(out)):
                handle.write('%d %d %d %s\n' % (number, job['slot'], k, line))
    with open(os.path.join(directory, 'case.txt'), 'w') as handle:
        handle.write('%d %d\n' % (len(jobs), len(events)))
    print('%s: %d jobs, %d ring rewrites, FP reference %s' % (kind, len(jobs), len(events), FP_SOURCE))
    print('  operands %s' % classes(operands))
    print('  weights  %s' % classes(weights))
    print('  results  %s' % classes(results))


def word_class(x):
    exponent = (x >> 23) & 0xFF
    if exponent == 0xFF:
        return 'nan' if x & 0x7FFFFF else ('+inf' if x >> 31 == 0 else '-inf')
    if exponent == 0:
        if x & 0x7FFFFF:
            return 'subnormal'
        return '+0' if x >> 31 == 0 else '-0'
    return 'normal'


def classes(words):
    counts = {}
    for word in words:
        name = word_class(word)
        counts[name] = counts.get(name, 0) + 1
    order = ['normal', '+0', '-0', 'subnormal', '+inf', '-inf', 'nan']
    return ', '.join('%s %d' % (name, counts.get(name, 0)) for name in order)


# ----------------------------------------------------------------------------
# Log check
# ----------------------------------------------------------------------------


def check(directory, log, lanes, rate):
    expected = {k: [] for k in range(4)}
    with open(os.path.join(directory, 'expect.txt')) as handle:
        for line in handle:
            number, slot, beat, data = line.split()
            expected[int(beat)].append((int(number), int(slot), data))
    written = {k: [] for k in range(4)}
    finish = []
    bench_errors = None
    grants = None
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == 'W':
                cycle, slot, beat, data = int(fields[1]), int(fields[2]), int(fields[3]), fields[4]
                written[beat].append((slot, data))
                if beat == 3:
                    finish.append(cycle)
            elif fields[0] == 'G':
                grants = int(fields[1])
            elif fields[0] == 'X':
                bench_errors = int(fields[1])

    failures = []
    if bench_errors is None:
        failures.append('log incomplete, the testbench did not finish')
    elif bench_errors:
        failures.append('%d testbench errors' % bench_errors)
    checked = 0
    for beat in range(4):
        want = expected[beat]
        got = written[beat]
        if len(got) != len(want):
            failures.append('beat %d: %d writes, expected %d' % (beat, len(got), len(want)))
        for position, ((number, slot, data), observed) in enumerate(zip(want, got)):
            if observed != (slot, data):
                failures.append('job %d beat %d: got slot %d data %s, expected slot %d data %s'
                                % (number, beat, observed[0], observed[1], slot, data))
            else:
                checked += 1
    jobs = len(expected[0])
    print('  beats checked bit-exact: %d of %d, operand beats fetched: %s (%.2f per job)'
          % (checked, 4 * jobs, grants, (grants or 0) / max(jobs, 1)))

    warm = 8
    if len(finish) > warm + 1:
        span = finish[-1] - finish[warm]
        vertices = len(finish) - 1 - warm
        steps = [b - a for a, b in zip(finish[warm:], finish[warm + 1:])]
        ideal = 96 / lanes
        print('  interval L=%d: %.2f cycles per vertex (min %d, max %d), 96/L = %.2f, ceil %d'
              % (lanes, span / vertices, min(steps), max(steps), ideal, math.ceil(ideal)))
        # No bubble between vertices, with one cycle of slack for the
        # quantization of the measured span
        if rate and span > ideal * vertices + 1:
            failures.append('interval %.2f above 96/L = %.2f cycles' % (span / vertices, ideal))

    for failure in failures[:12]:
        print('  FAIL ' + failure)
    if len(failures) > 12:
        print('  ... %d more failures' % (len(failures) - 12))
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('action', choices=['gen', 'check'])
    parser.add_argument('--kind', default='random')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--dir', required=True)
    parser.add_argument('--log')
    parser.add_argument('--lanes', type=int, default=4)
    parser.add_argument('--rate', action='store_true')
    args = parser.parse_args()
    if args.action == 'gen':
        generate(args.kind, args.seed, args.dir)
        return 0
    return 0 if check(args.dir, args.log or os.path.join(args.dir, 'log.txt'), args.lanes, args.rate) else 1


if __name__ == '__main__':
    sys.exit(main())
