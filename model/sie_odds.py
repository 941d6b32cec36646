import functools
import math
import random
from fractions import Fraction

import numpy as np

import sie_model as model

TABLE_SHIFT = model.SELECT_LSB
TABLE_MASK = model.TABLE_SETS - 1
PATH_BITS = model.PART_BITS * model.LEVELS
PAIRS_LAST = 1 << PATH_BITS
SIZES = (64, 96, 128, 160, 192, 256)


# vectorized hash and job list

def key_hashes(keys):
    table = np.array(model.CRC_TABLE, dtype=np.uint32)
    keys = np.asarray(keys, dtype=np.uint64) & np.uint64(model.KEY_MASK)
    crc = np.full(keys.shape, 0xFFFFFFFF, dtype=np.uint32)
    for byte in range(8):
        data = ((keys >> np.uint64(8 * byte)) & np.uint64(0xFF)).astype(np.uint32)
        crc = table[(crc ^ data) & np.uint32(0xFF)] ^ (crc >> np.uint32(8))
    return (crc ^ np.uint32(0xFFFFFFFF)).astype(np.int64)


def distinct(values):
    # sorting is several times faster than the hashed unique of recent numpy
    ordered = np.sort(values)
    keep = np.ones(ordered.size, dtype=bool)
    keep[1:] = ordered[1:] != ordered[:-1]
    return ordered[keep], np.diff(np.append(np.nonzero(keep)[0], ordered.size))


def random_keys(generator, count):
    keys = generator.integers(0, 1 << model.KEY_BITS, size=count, dtype=np.uint64)
    if distinct(keys)[0].size != count:
        raise RuntimeError("random keys repeat; choose another seed")
    return keys


def table_of(hashes):
    return (hashes >> TABLE_SHIFT) & TABLE_MASK


def overflowing(groups, tables, group_count=None):
    # groups whose busiest table set holds more than WAYS distinct keys
    combined = groups * model.TABLE_SETS + tables
    if group_count is not None:
        occupancy = np.bincount(combined, minlength=group_count * model.TABLE_SETS)
        return occupancy.reshape(group_count, model.TABLE_SETS).max(axis=1) > model.WAYS
    values, counts = distinct(combined)
    return distinct(values[counts > model.WAYS] // model.TABLE_SETS)[0]


def job_list_summary(keys_a, keys_b, capacity, retry=False):
    hash_a = key_hashes(keys_a)
    hash_b = key_hashes(keys_b)
    unique_a = key_hashes(distinct(np.asarray(keys_a, dtype=np.uint64)
                                   & np.uint64(model.KEY_MASK))[0])
    summary = {("partition", 0): 1}

    # levels 1 to 3
    partitioned = np.ones(1, dtype=bool)
    for level in range(1, model.LEVELS + 1):
        size = model.PARTITIONS ** level
        mask = size - 1
        reached = partitioned[np.arange(size) & (size // model.PARTITIONS - 1)]
        count_a = np.bincount(hash_a & mask, minlength=size)
        count_b = np.bincount(hash_b & mask, minlength=size)
        live = reached & (count_a > 0) & (count_b > 0)
        if level == model.LEVELS:
            set_pass = live
        else:
            set_pass = live & (count_a <= capacity)
        overflow = set_pass & overflowing(unique_a & mask, table_of(unique_a), size)
        summary[("set", level, 0)] = int(set_pass.sum())
        summary[("overflow", level, 0)] = int(overflow.sum())
        if level < model.LEVELS:
            partitioned = (live & ~set_pass) | overflow
            summary[("partition", level)] = int(partitioned.sum())

    # slices of the last level
    pair_mask = PAIRS_LAST - 1
    chosen = unique_a[overflow[unique_a & pair_mask]]
    if retry:
        second = (chosen >> model.SLICE_LSB) & TABLE_MASK
        summary["retry unresolved"] = int(overflowing(chosen & pair_mask, second).size)
    parents = np.nonzero(overflow)[0]
    for bits in range(1, model.SLICE_LEVELS + 1):
        slices = (chosen & pair_mask) | ((chosen >> model.SLICE_LSB) & ((1 << bits) - 1)) << PATH_BITS
        over = overflowing(slices, table_of(chosen))
        parent_of = over & ((1 << (PATH_BITS + bits - 1)) - 1)
        over = over[np.isin(parent_of, parents)]
        summary[("set", model.LEVELS, bits)] = 2 * int(parents.size)
        summary[("overflow", model.LEVELS, bits)] = int(over.size)
        parents = over
    summary["unresolved"] = int(parents.size)
    return {name: count for name, count in summary.items() if count or name == "unresolved"}


def summary_of_keys(side_a, side_b, capacity):
    return job_list_summary(np.array(side_a, dtype=np.uint64), np.array(side_b, dtype=np.uint64),
                            capacity)


def vector_check(count, seed):
    generator = random.Random(seed)
    keys = [generator.getrandbits(64) for _ in range(count)]
    vector = key_hashes(np.array(keys, dtype=np.uint64))
    return sum(int(value) != model.key_hash(key) for key, value in zip(keys, vector))


def reference_check(keys_per_side, capacity, seed):
    generator = random.Random(seed)
    side_a = [generator.getrandbits(model.KEY_BITS) for _ in range(keys_per_side)]
    side_b = side_a[: keys_per_side // 2]
    side_b += [generator.getrandbits(model.KEY_BITS) for _ in range(keys_per_side // 2)]
    reference = model.summarize(model.run_job_list(side_a, side_b, capacity))
    return summary_of_keys(side_a, side_b, capacity), reference


# exact odds

@functools.lru_cache(maxsize=None)
def no_overflow(max_keys, sets=model.TABLE_SETS, ways=model.WAYS):
    # n! [x^n] (sum over k <= ways of x^k / k!)^sets / sets^n, in integers
    # after scaling each factor by ways!
    factor = [math.factorial(ways) // math.factorial(k) for k in range(ways + 1)]

    def multiply(left, right):
        product = [0] * min(len(left) + len(right) - 1, max_keys + 1)
        for i, a in enumerate(left):
            if a == 0:
                continue
            for j, b in enumerate(right[: max_keys + 1 - i]):
                product[i + j] += a * b
        return product

    power = [1]
    base = factor
    exponent = sets
    while exponent:
        if exponent & 1:
            power = multiply(power, base)
        base = multiply(base, base)
        exponent >>= 1
    power += [0] * (max_keys + 1 - len(power))
    scale = math.factorial(ways) ** sets
    return tuple(Fraction(math.factorial(n) * power[n], scale * sets ** n)
                 for n in range(max_keys + 1))


def overflow_odds(keys):
    return float(1 - no_overflow(max(keys, 1))[keys])


def binomial(trials, probability, count):
    return math.exp(math.lgamma(trials + 1) - math.lgamma(count + 1)
                    - math.lgamma(trials - count + 1) + count * math.log(probability)
                    + (trials - count) * math.log1p(-probability))


def expected_over(trials, probability, weight):
    mean = trials * probability
    high = int(mean + 12 * math.sqrt(mean) + 20)
    table = no_overflow(high)
    return sum(binomial(trials, probability, count) * weight(float(1 - table[count]))
               for count in range(high + 1))


def job_expectation(keys_per_side):
    # every last-level pair is reached and holds both sides at these sizes
    expected = {}
    overflow = []
    for bits in range(model.SLICE_LEVELS + 1):
        groups = PAIRS_LAST << bits
        overflow.append(groups * expected_over(keys_per_side, 1 / groups, lambda odds: odds))
    expected["set passes"] = PAIRS_LAST + 2 * sum(overflow[:-1])
    expected["first overflow"] = overflow[0]
    expected["unresolved"] = overflow[-1]
    expected["retry unresolved"] = PAIRS_LAST * expected_over(
        keys_per_side, 1 / PAIRS_LAST, lambda odds: odds * odds)
    return expected


# report

def main(arguments):
    failures = []
    generator = np.random.default_rng(arguments.seed)

    print(f"set overflow odds, {model.TABLE_SETS} sets of {model.WAYS} ways, "
          f"seed {arguments.seed}, {arguments.trials} trials per size")
    print("side A keys   exact     sampled   z")
    for size in SIZES:
        exact = overflow_odds(size)
        hashes = key_hashes(random_keys(generator, arguments.trials * size))
        trial = np.repeat(np.arange(arguments.trials), size)
        sampled = float(overflowing(trial, table_of(hashes), arguments.trials).mean())
        sigma = math.sqrt(exact * (1 - exact) / arguments.trials)
        deviation = abs(sampled - exact) / sigma if sigma else 0.0
        print(f"{size:11d}   {exact:7.4f}   {sampled:7.4f}   {deviation:5.1f}")
        if deviation > 4:
            failures.append(f"sampled odds at {size} keys")

    print()
    print(f"expected per job of random distinct keys, capacity {model.CAPACITY_DEFAULT}, "
          f"slices up to {model.SLICE_LEVELS} bits")
    print("keys per side   mean pair   set passes   overflowing pairs   unresolved slices"
          "   single retry")
    sizes = sorted({arguments.keys // 2, arguments.keys, arguments.keys * 2})
    for keys in sizes:
        expected = job_expectation(keys)
        print(f"{keys:13d}   {keys / PAIRS_LAST:9.1f}   {expected['set passes']:10.0f}   "
              f"{expected['first overflow']:17.1f}   {expected['unresolved']:17.3f}   "
              f"{expected['retry unresolved']:12.1f}")
    expected = job_expectation(arguments.keys)
    if expected["unresolved"] >= 1:
        failures.append(f"{expected['unresolved']:.2f} unresolved slices expected")

    print()
    print(f"sampled jobs of {arguments.keys} random distinct keys per side, "
          f"seed {arguments.seed}, {arguments.job_trials} jobs")
    totals = {}
    for _ in range(arguments.job_trials):
        summary = job_list_summary(random_keys(generator, arguments.keys),
                                   random_keys(generator, arguments.keys),
                                   model.CAPACITY_DEFAULT, retry=True)
        for name, count in summary.items():
            totals[name] = totals.get(name, 0) + count
    jobs = arguments.job_trials
    set_passes = sum(count for name, count in totals.items() if name[0] == "set")
    print("                     per job   expected")
    rows = (("set passes", set_passes, expected["set passes"]),
            ("overflowing pairs", totals.get(("overflow", model.LEVELS, 0), 0),
             expected["first overflow"]),
            ("unresolved slices", totals["unresolved"], expected["unresolved"]),
            ("single retry", totals.get("retry unresolved", 0), expected["retry unresolved"]))
    for name, total, mean in rows:
        print(f"{name:18s}   {total / jobs:9.2f}   {mean:8.2f}")
        sigma = math.sqrt(mean / jobs) if mean else 0.0
        if sigma and abs(total / jobs - mean) > 4 * sigma + 0.5 / jobs:
            failures.append(f"sampled {name}")

    if failures:
        print("overflow FAIL: " + "; ".join(failures))
        return 1
    print("overflow PASS")
    return 0
