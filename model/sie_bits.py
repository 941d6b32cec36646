import sie_model as model

LOW_KEY_BITS = 20
DENSE_CODES = 20000


def rank(rows):
    basis = {}
    for row in rows:
        while row:
            top = row.bit_length() - 1
            if top not in basis:
                basis[top] = row
                break
            row ^= basis[top]
    return len(basis)


def hash_rows(bits, key_bits=LOW_KEY_BITS):
    columns = model.hash_columns(key_bits)
    rows = []
    for bit in bits:
        row = 0
        for column_bit, column in enumerate(columns):
            row |= (column >> bit & 1) << column_bit
        rows.append(row)
    return rows


def occupancy(keys, select_bit, set_lsb):
    counts = {}
    for key in keys:
        hash_value = model.key_hash(key)
        slot = (hash_value >> select_bit & 1, hash_value >> set_lsb & (model.SETS - 1))
        counts[slot] = counts.get(slot, 0) + 1
    return counts


def main(arguments):
    failures = []
    table_bits = [arguments.select_bit] + list(range(arguments.set_lsb,
                                                     arguments.set_lsb + model.SET_BITS))
    print(f"rank over key bits 0..{LOW_KEY_BITS - 1}, pipeline bit {arguments.select_bit}, "
          f"set bits {arguments.set_lsb}..{arguments.set_lsb + model.SET_BITS - 1}")
    print("pair level   partition bits   rows   rank   required")
    for level in range(1, model.LEVELS + 1):
        partition_bits = list(range(model.PART_BITS * level))
        rows = hash_rows(partition_bits + table_bits)
        found = rank(rows)
        required = min(len(rows), LOW_KEY_BITS)
        print(f"{level:10d}   0..{partition_bits[-1]:<12d}   {len(rows):4d}   {found:4d}   "
              f"{required:8d}")
        if found < required:
            failures.append(f"rank {found} at pair level {level}")

    print()
    print("key bits 0..k-1 over which the rows above fall short of full rank")
    for level in range(1, model.LEVELS + 1):
        rows_bits = list(range(model.PART_BITS * level)) + table_bits
        short = [width for width in range(model.PART_BITS, LOW_KEY_BITS + 1)
                 if rank(hash_rows(rows_bits, width)) < min(len(rows_bits), width)]
        print(f"  pair level {level}: {', '.join(map(str, short)) if short else 'none'}")

    print()
    print(f"dense codes 0..{DENSE_CODES - 1} on side A, by pair of one level, "
          f"capacity {model.CAPACITY_DEFAULT}")
    print("pair level   pairs   keys per pair   set pass   sets used   most in a set   "
          "over four")
    codes = range(DENSE_CODES)
    for level in range(1, model.LEVELS + 1):
        pairs = {}
        for code in codes:
            pairs.setdefault(model.path_of(model.key_hash(code), level), []).append(code)
        sizes = [len(keys) for keys in pairs.values()]
        tables = [occupancy(keys, arguments.select_bit, arguments.set_lsb)
                  for keys in pairs.values()]
        used = [len(counts) for counts in tables]
        busiest = [max(counts.values()) for counts in tables]
        over = sum(1 for count in busiest if count > model.WAYS)
        set_pass = level == model.LEVELS or max(sizes) <= model.CAPACITY_DEFAULT
        print(f"{level:10d}   {len(pairs):5d}   {min(sizes):5d} to {max(sizes):<5d}   "
              f"{'yes' if set_pass else 'no':>8s}   {min(used):3d} to {max(used):<3d}   "
              f"{max(busiest):13d}   {over:9d}")
        if over and set_pass:
            failures.append(f"{over} set passes of level {level} overflow")

    if (arguments.select_bit, arguments.set_lsb) == (model.SELECT_LSB, model.SET_LSB):
        side_a = list(codes)
        side_b = list(range(DENSE_CODES // 2, DENSE_CODES * 3 // 2))
        job_list = model.run_job_list(side_a, side_b)
        summary = model.summarize(job_list)
        set_passes = sum(count for name, count in summary.items() if name[0] == "set")
        overflows = sum(count for name, count in summary.items() if name[0] == "overflow")
        correct = set(job_list.results) == model.intersection(side_a, side_b)
        print()
        print(f"job list of codes 0..{DENSE_CODES - 1} against "
              f"{DENSE_CODES // 2}..{DENSE_CODES * 3 // 2 - 1} at capacity "
              f"{model.CAPACITY_DEFAULT}: {len(job_list.passes)} passes, {set_passes} set "
              f"passes, {overflows} overflows, {len(job_list.results)} results, "
              f"{'equal to' if correct else 'DIFFERENT FROM'} the intersection")
        if overflows or not correct:
            failures.append("dense job list")

    if failures:
        print("bits FAIL: " + "; ".join(failures))
        return 1
    print("bits PASS")
    return 0
