#!/usr/bin/env python3
import argparse
import functools
import random
import sys
from dataclasses import dataclass, field

KEY_BITS = 60
KEY_MASK = (1 << KEY_BITS) - 1
LANES = 4
PART_BITS = 5
PARTITIONS = 1 << PART_BITS
LEVELS = 3

PROBE_PIPELINES = 2
WAYS = 4
SET_BITS = 7
SETS = 1 << SET_BITS
TABLE_SETS = PROBE_PIPELINES * SETS
SELECT_LSB = 15
SET_LSB = 16
SLICE_LSB = 23
SLICE_LEVELS = 9
CAPACITY_DEFAULT = 64 * PROBE_PIPELINES
CAPACITY_MASK = (1 << 11) - 1

SIDE_A = 0
SIDE_B = 1

JOB_NONE = 0
JOB_PARTITION = 1
JOB_SET = 2
JOB_NAMES = {JOB_NONE: "none", JOB_PARTITION: "partition", JOB_SET: "set"}

ERROR_RESERVED = 1 << 0
ERROR_KEEP = 1 << 1
ERROR_TUSER = 1 << 2
ERROR_START = 1 << 3
ERROR_UNRESOLVED = 1 << 4
ERROR_BIST = 1 << 5

ID_VALUE = 0x53494503

STATUS_BUSY = 1 << 0
STATUS_DONE = 1 << 2

BIST_BUSY = 1 << 0
BIST_DONE = 1 << 1
BIST_FAIL = 1 << 2

# register values after a core reset
RESET_VALUES = {
    "ID": ID_VALUE,
    "CTRL": 0,
    "STATUS": 0,
    "JOB": 0,
    "PASS_COUNT": 0,
    "CAPACITY": CAPACITY_DEFAULT,
    "ERROR": 0,
    "UNRESOLVED": 0,
    "KEYS_IN": 0,
    "SPILL_BEATS": 0,
    "RESULTS": 0,
    "LAST_PASS": 0,
    "BIST_CTRL": 0,
    "BIST_STATUS": 0,
    "BIST_FAIL": 0,
}

# memory test: March C- in each of seven backgrounds, three groups of files
BIST_WORDS = 128
BIST_GROUPS = 3
BIST_BACKGROUNDS = [0x0000000000000000, 0x5555555555555555, 0x3333333333333333,
                    0x0F0F0F0F0F0F0F0F, 0x00FF00FF00FF00FF, 0x0000FFFF0000FFFF,
                    0x00000000FFFFFFFF]
BIST_ELEMENTS = [("rising", "w0"), ("rising", "r0 w1"), ("rising", "r1 w0"),
                 ("falling", "r0 w1"), ("falling", "r1 w0"), ("falling", "r0")]

CRC32C_POLYNOMIAL = 0x82F63B78


# hash

def crc_table(polynomial):
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ polynomial
            else:
                crc >>= 1
        table.append(crc)
    return table


CRC_TABLE = crc_table(CRC32C_POLYNOMIAL)


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = CRC_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


@functools.lru_cache(maxsize=1 << 21)
def key_hash(key):
    return crc32c((key & KEY_MASK).to_bytes(8, "little"))


def partition(hash_value, level):
    return (hash_value >> (PART_BITS * level)) & (PARTITIONS - 1)


def path_of(hash_value, level):
    return hash_value & ((1 << (PART_BITS * level)) - 1)


def pipeline_select(hash_value):
    return (hash_value >> SELECT_LSB) & (PROBE_PIPELINES - 1)


def set_index(hash_value):
    return (hash_value >> SET_LSB) & (SETS - 1)


def table_set(hash_value):
    return pipeline_select(hash_value) * SETS + set_index(hash_value)


def slice_value(hash_value, bits):
    return (hash_value >> SLICE_LSB) & ((1 << bits) - 1)


def tuser(side, level, path):
    return side | level << 1 | path << 3


# crafted keys

def hash_columns(key_bits=KEY_BITS):
    base = key_hash(0)
    return [key_hash(1 << bit) ^ base for bit in range(key_bits)]


def keys_sharing_hash_bits(base_key, hash_mask, count, key_bits=KEY_BITS):
    # the hash is affine in the key, so base_key ^ d keeps the masked hash
    # bits whenever the linear part maps d to zero on those bits
    basis = {}
    kernel = []
    for bit, column in enumerate(hash_columns(key_bits)):
        vector = column & hash_mask
        combination = 1 << bit
        while vector:
            top = vector.bit_length() - 1
            if top not in basis:
                basis[top] = (vector, combination)
                break
            pivot_vector, pivot_combination = basis[top]
            vector ^= pivot_vector
            combination ^= pivot_combination
        if vector == 0:
            kernel.append(combination)
    if (1 << len(kernel)) < count:
        raise ValueError("too few keys share those hash bits")
    keys = []
    for choice in range(count):
        offset = 0
        for position, vector in enumerate(kernel):
            if choice >> position & 1:
                offset ^= vector
        keys.append(base_key ^ offset)
    return keys


# jobs

@dataclass(frozen=True)
class Job:
    kind: int
    level: int
    path: int = 0
    slice_bits: int = 0
    slice_value: int = 0

    def encode(self):
        return (self.kind | self.level << 2 | self.path << 4
                | self.slice_bits << 19 | self.slice_value << 23)

    @classmethod
    def decode(cls, word):
        return cls(word & 3, word >> 2 & 3, word >> 4 & 0x7FFF,
                   word >> 19 & 0xF, word >> 23 & 0x1FF)

    def in_slice(self, hash_value):
        return slice_value(hash_value, self.slice_bits) == self.slice_value

    def __str__(self):
        text = f"{JOB_NAMES[self.kind]} level {self.level} path 0x{self.path:04x}"
        if self.slice_bits:
            text += f" slice {self.slice_value:0{self.slice_bits}b}"
        return text


# input lanes

def beat_keys(tdata, tkeep):
    keys = []
    errors = 0
    for lane in range(LANES):
        keep = tkeep >> (8 * lane) & 0xFF
        word = tdata >> (64 * lane) & ((1 << 64) - 1)
        if keep == 0:
            continue
        if keep != 0xFF:
            errors |= ERROR_KEEP
            continue
        if word >> KEY_BITS:
            errors |= ERROR_RESERVED
        keys.append(word & KEY_MASK)
    return keys, errors


# partition pass

@dataclass
class PartitionOutcome:
    spilled: dict
    count_a: list
    count_b: list

    def keys(self, side, number):
        return self.spilled.get((side, number), [])


def partition_pass(level, side_a, side_b):
    spilled = {}
    counts = ([0] * PARTITIONS, [0] * PARTITIONS)
    for side, keys in ((SIDE_A, side_a), (SIDE_B, side_b)):
        for key in keys:
            key &= KEY_MASK
            number = partition(key_hash(key), level)
            spilled.setdefault((side, number), []).append(key)
            counts[side][number] += 1
    return PartitionOutcome(spilled, counts[SIDE_A], counts[SIDE_B])


def spill_key_beats(level, beats):
    # groups form per stager lane, so the beat count of one side follows
    # from the lane that each key arrived on
    staged = {}
    for beat in beats:
        for lane, key in enumerate(beat):
            if key is None:
                continue
            number = partition(key_hash(key & KEY_MASK), level)
            staged[lane, number] = staged.get((lane, number), 0) + 1
    return sum((count + LANES - 1) // LANES for count in staged.values())


def decide(pair_level, count_a, count_b, capacity=CAPACITY_DEFAULT):
    if count_a == 0 or count_b == 0:
        return JOB_NONE
    if pair_level == LEVELS or count_a <= capacity:
        return JOB_SET
    return JOB_PARTITION


# set pass

@dataclass
class SetOutcome:
    overflow: bool
    results: list


def set_pass(job, side_a, side_b):
    table = {}
    overflow = False
    for key in side_a:
        key &= KEY_MASK
        hash_value = key_hash(key)
        if not job.in_slice(hash_value):
            continue
        entries = table.setdefault(table_set(hash_value), {})
        if key in entries:
            continue
        if len(entries) == WAYS:
            overflow = True
            continue
        entries[key] = False
    results = []
    for key in side_b:
        key &= KEY_MASK
        hash_value = key_hash(key)
        if not job.in_slice(hash_value):
            continue
        entries = table.get(table_set(hash_value), {})
        if entries.get(key) is False:
            entries[key] = True
            results.append(key)
    if overflow:
        return SetOutcome(True, [])
    return SetOutcome(False, results)


# STATUS between passes, as reads see it

@dataclass
class Status:
    busy: bool = False
    done: bool = False

    def start(self, testing=False):
        # a START while busy or during a memory test is ignored and leaves DONE as it is
        if self.busy or testing:
            return False
        self.busy = True
        self.done = False
        return True

    def end(self):
        self.busy = False
        self.done = True

    def core_reset(self):
        self.busy = False
        self.done = False

    def word(self):
        return (STATUS_BUSY if self.busy else 0) | (STATUS_DONE if self.done else 0)


# memory test timing and interlocks

def bist_schedule():
    """The accesses of one background, edge by edge: None or (operation, word,
    value), where value is 0 for the background word and 1 for its complement. An
    element that reads and writes reads word k at its edge 2k and writes it at
    2k + 1; the last element's extra edge holds only the compare of its last read."""
    edges = []
    for order, operations in BIST_ELEMENTS:
        words = range(BIST_WORDS) if order == "rising" else range(BIST_WORDS - 1, -1, -1)
        steps = operations.split()
        for word in words:
            for step in steps:
                edges.append((step[0], word, int(step[1])))
        if steps[-1][0] == "r":
            edges.append(None)
    return edges


def bist_edges():
    """Edges of a background, a group and the whole test."""
    background = len(bist_schedule())
    group = background * len(BIST_BACKGROUNDS)
    return background, group, group * BIST_GROUPS


def bist_busy_edges():
    """Edges from the one at which BUSY sets to the one at which it clears, the
    last compare's edge included."""
    return bist_edges()[2] + 1


def bist_recorded(failures):
    """The file and bit that BIST_FAIL records of one compare, from a dict of each
    failing file's differing bits."""
    file = min(failures)
    difference = failures[file]
    return file, (difference & -difference).bit_length() - 1


@dataclass
class MemoryTest:
    busy: bool = False
    done: bool = False
    fail: bool = False
    failed: int = 0
    first_fail: int = 0

    def start(self, list_busy):
        """The ERROR bits that a BIST_CTRL.START sets."""
        if list_busy or self.busy:
            return ERROR_BIST
        self.busy = True
        self.done = False
        self.fail = False
        self.failed = 0
        self.first_fail = 0
        return 0

    def end(self):
        self.busy = False
        self.done = True

    def core_reset(self):
        self.busy = False
        self.done = False
        self.fail = False
        self.failed = 0
        self.first_fail = 0

    def word(self):
        return ((BIST_BUSY if self.busy else 0) | (BIST_DONE if self.done else 0) |
                (BIST_FAIL if self.fail else 0) | self.failed << 16)


# job list

@dataclass
class Pass:
    job: Job
    keys_in: int
    outcome: object


@dataclass
class JobList:
    capacity: int
    passes: list = field(default_factory=list)
    results: list = field(default_factory=list)
    unresolved: list = field(default_factory=list)

    def registers(self):
        last_partition = None
        for record in self.passes:
            if record.job.kind == JOB_PARTITION:
                last_partition = record.outcome
        last = self.passes[-1]
        last_pass = 0
        if last.job.kind == JOB_SET:
            last_pass = 1 | int(last.outcome.overflow) << 1
        return {
            "ID": ID_VALUE,
            "STATUS": STATUS_DONE,
            "JOB": 0,
            "PASS_COUNT": len(self.passes),
            "CAPACITY": self.capacity,
            "ERROR": ERROR_UNRESOLVED if self.unresolved else 0,
            "UNRESOLVED": self.unresolved[-1].encode() if self.unresolved else 0,
            "KEYS_IN": sum(record.keys_in for record in self.passes) & 0xFFFFFFFF,
            "RESULTS": len(self.results) & 0xFFFFFFFF,
            "LAST_PASS": last_pass,
            "COUNT_A": list(last_partition.count_a),
            "COUNT_B": list(last_partition.count_b),
        }


def run_job_list(side_a, side_b, capacity=CAPACITY_DEFAULT):
    record = JobList(capacity & CAPACITY_MASK)

    def partition_job(job, keys_a, keys_b):
        outcome = partition_pass(job.level, keys_a, keys_b)
        record.passes.append(Pass(job, len(keys_a) + len(keys_b), outcome))
        pair_level = job.level + 1
        for number in range(PARTITIONS):
            path = job.path | number << (PART_BITS * job.level)
            kind = decide(pair_level, outcome.count_a[number], outcome.count_b[number],
                          record.capacity)
            pair_a = outcome.keys(SIDE_A, number)
            pair_b = outcome.keys(SIDE_B, number)
            if kind == JOB_SET:
                set_job(Job(JOB_SET, pair_level, path), pair_a, pair_b)
            elif kind == JOB_PARTITION:
                partition_job(Job(JOB_PARTITION, pair_level, path), pair_a, pair_b)

    def set_job(job, keys_a, keys_b):
        outcome = set_pass(job, keys_a, keys_b)
        record.passes.append(Pass(job, len(keys_a) + len(keys_b), outcome))
        record.results.extend(outcome.results)
        if not outcome.overflow:
            return
        if job.level < LEVELS:
            partition_job(Job(JOB_PARTITION, job.level, job.path), keys_a, keys_b)
        elif job.slice_bits < SLICE_LEVELS:
            for bit in (0, 1):
                value = job.slice_value | bit << job.slice_bits
                set_job(Job(JOB_SET, job.level, job.path, job.slice_bits + 1, value),
                        keys_a, keys_b)
        else:
            record.unresolved.append(job)

    partition_job(Job(JOB_PARTITION, 0, 0), list(side_a), list(side_b))
    return record


def summarize(job_list):
    summary = {}
    for record in job_list.passes:
        job = record.job
        if job.kind == JOB_PARTITION:
            name = ("partition", job.level)
        else:
            name = ("set", job.level, job.slice_bits)
            if record.outcome.overflow:
                overflow = ("overflow", job.level, job.slice_bits)
                summary[overflow] = summary.get(overflow, 0) + 1
        summary[name] = summary.get(name, 0) + 1
    summary["unresolved"] = len(job_list.unresolved)
    return summary


def intersection(side_a, side_b):
    return {key & KEY_MASK for key in side_a} & {key & KEY_MASK for key in side_b}


# self test

def selftest(broken):
    failures = []

    def check(name, value, expected):
        if name == broken:
            expected = corrupt(expected)
        passed = value == expected
        print(f"  {'pass' if passed else 'FAIL'}  {name}")
        if not passed:
            failures.append(name)

    def corrupt(value):
        if isinstance(value, int):
            return value ^ 1
        if isinstance(value, (set, frozenset)):
            return set(sorted(value)[1:])
        if isinstance(value, (list, tuple)):
            return list(value[1:])
        if isinstance(value, dict):
            return dict(list(value.items())[1:])
        return None

    # iSCSI test vectors (RFC 3720, appendix B.4) and the common check value
    check("crc-check-value", crc32c(b"123456789"), 0xE3069283)
    check("crc-zeros", crc32c(bytes(32)), 0x8A9136AA)
    check("crc-ones", crc32c(b"\xff" * 32), 0x62A8AB43)
    check("crc-ascending", crc32c(bytes(range(32))), 0x46DD794E)
    check("crc-descending", crc32c(bytes(range(31, -1, -1))), 0x113FDB5C)
    check("key-zero", key_hash(0), 0x8C28B28A)

    hash_zero = key_hash(0)
    fields = [partition(hash_zero, level) for level in range(LEVELS)]
    fields += [pipeline_select(hash_zero), set_index(hash_zero), slice_value(hash_zero, 3)]
    check("key-fields", fields, [10, 20, 12, 1, 40, 0])

    check("job-encode", Job(JOB_SET, 3, 0x1234, 2, 3).encode(), 0x0191234E)
    check("job-decode", Job.decode(0x0191234E).encode(), 0x0191234E)

    lanes = (5 | 0x3 << 64 | 7 << 192 | 0x9 << 252)
    keep = 0xFF | 0x0F << 16 | 0xFF << 24
    keys, errors = beat_keys(lanes, keep)
    check("beat-decode", keys, [5, 7])
    check("beat-errors", errors, ERROR_KEEP | ERROR_RESERVED)
    check("reserved-hash", key_hash(0xF << KEY_BITS | 12345), key_hash(12345))

    # spill beats form per lane
    same = keys_sharing_hash_bits(0, PARTITIONS - 1, 8)
    beats = [[same[row], same[5 + row] if row < 3 else None, None, None] for row in range(5)]
    check("spill-beats", spill_key_beats(0, beats), 3)

    # random columns with copies and an overlap
    generator = random.Random(1)
    common = [generator.getrandbits(KEY_BITS) for _ in range(1500)]
    side_a = common + [generator.getrandbits(KEY_BITS) for _ in range(1500)]
    side_b = common + [generator.getrandbits(KEY_BITS) for _ in range(1500)]
    side_a += side_a[:300]
    side_b += side_b[:300]
    generator.shuffle(side_a)
    generator.shuffle(side_b)
    job_list = run_job_list(side_a, side_b)
    check("random-result", set(job_list.results), intersection(side_a, side_b))
    check("random-once", len(job_list.results), len(set(job_list.results)))

    # one key many times on both sides is a single entry
    copies = [0x123456789] * 1000
    job_list = run_job_list(copies + side_a[:50], copies + side_b[:50])
    check("copies-result", set(job_list.results), intersection(copies + side_a[:50],
                                                               copies + side_b[:50]))
    check("copies-once", job_list.results.count(0x123456789), 1)

    # five keys with one hash overflow at every level and in every slice
    crowd = keys_sharing_hash_bits(0x100403, (1 << 32) - 1, 5)
    others = [generator.getrandbits(KEY_BITS) for _ in range(400)]
    job_list = run_job_list(crowd + others, crowd + others[:200])
    crowd_hash = key_hash(crowd[0])
    crowd_slice = slice_value(crowd_hash, SLICE_LEVELS)
    check("unresolved-result", set(job_list.results), set(others[:200]))
    check("unresolved-status", job_list.registers()["STATUS"], STATUS_DONE)
    check("unresolved-register", job_list.registers()["UNRESOLVED"],
          Job(JOB_SET, 3, path_of(crowd_hash, 3), SLICE_LEVELS, crowd_slice).encode())
    trail = []
    for record in job_list.passes:
        if path_of(crowd_hash, record.job.level) == record.job.path and record.job.level:
            trail.append((record.job.kind, record.job.level, record.job.slice_bits,
                          record.job.slice_value))
    expected = [(JOB_SET, 1, 0, 0), (JOB_PARTITION, 1, 0, 0),
                (JOB_SET, 2, 0, 0), (JOB_PARTITION, 2, 0, 0), (JOB_SET, 3, 0, 0)]
    for bits in range(1, SLICE_LEVELS + 1):
        crowd_part = crowd_slice & ((1 << bits) - 1)
        sibling = crowd_part ^ 1 << (bits - 1)
        expected.append((JOB_SET, 3, bits, min(crowd_part, sibling)))
        if crowd_part > sibling:
            expected.append((JOB_SET, 3, bits, crowd_part))
    # after the unresolved slice the walk returns to the siblings left on the way down
    for bits in range(SLICE_LEVELS, 0, -1):
        crowd_part = crowd_slice & ((1 << bits) - 1)
        sibling = crowd_part ^ 1 << (bits - 1)
        if sibling > crowd_part:
            expected.append((JOB_SET, 3, bits, sibling))
    check("overflow-trail", trail, expected)

    # DONE from a job list's end to the next START taken or core reset; CLEAR,
    # an AHB reset and reads do not reach this register
    status = Status()
    words = [status.word()]
    status.start()
    words.append(status.word())
    check("status-start-busy", status.start(), False)
    status.end()
    words.append(status.word())
    status.start()
    words.append(status.word())
    status.core_reset()
    words.append(status.word())
    status.start()
    status.end()
    status.core_reset()
    words.append(status.word())
    check("status-done", words, [0, STATUS_BUSY, STATUS_DONE, STATUS_BUSY, 0, 0])

    # memory test: edge counts, reset values and the meetings with a job list
    check("bist-edges", [bist_edges(), bist_busy_edges()], [(1281, 8967, 26901), 26902])
    schedule = bist_schedule()
    reads = [edge for edge, access in enumerate(schedule) if access and access[0] == "r"]
    writes = {edge for edge, access in enumerate(schedule) if access and access[0] == "w"}
    check("bist-no-shared-edge", [len(reads), len(writes), any(edge in writes for edge in reads)],
          [5 * BIST_WORDS, 5 * BIST_WORDS, False])
    check("bist-order", [schedule[128], schedule[129], schedule[130], schedule[640], schedule[1279], schedule[1280]],
          [("r", 0, 0), ("w", 0, 1), ("r", 1, 0), ("r", 127, 0), ("r", 0, 0), None])
    check("bist-recorded", [bist_recorded({6: 1 << 40, 5: 1 << 52 | 1 << 60}), bist_recorded({9: 0b1100})],
          [(5, 52), (9, 2)])
    check("reset-values", [RESET_VALUES[name] for name in ("ID", "CAPACITY", "BIST_STATUS", "BIST_FAIL")],
          [0x53494503, 128, 0, 0])
    status = Status()
    test = MemoryTest()
    errors = [test.start(status.busy), test.start(status.busy), int(status.start(test.busy))]
    test.end()
    errors += [int(status.start(test.busy)), test.start(status.busy)]
    check("bist-interlocks", errors, [0, ERROR_BIST, 0, 1, ERROR_BIST])
    check("bist-status", test.word(), BIST_DONE)
    test.core_reset()
    check("bist-reset", test.word(), 0)

    check("decisions", [decide(1, 128, 1), decide(1, 129, 1), decide(2, 129, 1),
                        decide(3, 5000, 1), decide(2, 0, 5), decide(3, 5, 0)],
          [JOB_SET, JOB_PARTITION, JOB_PARTITION, JOB_SET, JOB_NONE, JOB_NONE])

    # vectorized job list of the analyses
    try:
        import sie_odds
        check("crc-vectorized", sie_odds.vector_check(2000, seed=2), 0)
        summary_random = sie_odds.reference_check(100_000, capacity=100, seed=3)
        check("summary-random", summary_random[0], summary_random[1])
        summary_crowd = sie_odds.summary_of_keys(crowd + others, crowd + others[:200], 128)
        check("summary-crowd", summary_crowd, summarize(job_list))
    except ImportError as error:
        print(f"  FAIL  vectorized model not available ({error})")
        failures.append("import")

    if failures:
        print(f"selftest FAIL: {', '.join(failures)}")
        return 1
    print("selftest PASS")
    return 0


# command line

def read_keys(path):
    keys = []
    with open(path) as stream:
        for line in stream:
            text = line.split("#")[0].strip()
            if text:
                keys.append(int(text, 0))
    return keys


def command_hash(arguments):
    print("key                 hash        L0  L1  L2  pipe  set  bits 31:23")
    for text in arguments.keys:
        key = int(text, 0)
        hash_value = key_hash(key)
        parts = "  ".join(f"{partition(hash_value, level):2d}" for level in range(LEVELS))
        print(f"0x{key & KEY_MASK:015x}  0x{hash_value:08x}  {parts}  "
              f"{pipeline_select(hash_value):4d}  {set_index(hash_value):3d}  "
              f"{slice_value(hash_value, SLICE_LEVELS):09b}")
    return 0


def command_jobs(arguments):
    side_a = read_keys(arguments.side_a)
    side_b = read_keys(arguments.side_b)
    job_list = run_job_list(side_a, side_b, arguments.capacity)
    print("pass  JOB       job                                   keys   outcome")
    for number, record in enumerate(job_list.passes):
        outcome = record.outcome
        if record.job.kind == JOB_PARTITION:
            text = f"side A in {sum(1 for count in outcome.count_a if count)} partitions"
        elif outcome.overflow:
            text = "overflow"
        else:
            text = f"{len(outcome.results)} results"
        print(f"{number:4d}  0x{record.job.encode():06x}  {str(record.job):36s}  "
              f"{record.keys_in:5d}  {text}")
    registers = job_list.registers()
    print(f"results {len(job_list.results)}, unresolved slices {len(job_list.unresolved)}, "
          f"ERROR 0x{registers['ERROR']:02x}, UNRESOLVED 0x{registers['UNRESOLVED']:06x}")
    if arguments.results:
        with open(arguments.results, "w") as stream:
            for key in job_list.results:
                stream.write(f"0x{key:015x}\n")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="sie_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    parser_selftest = commands.add_parser("selftest", help="known values and small job lists")
    parser_selftest.add_argument("--break", dest="broken", metavar="CHECK",
                                 help="corrupt the expected value of one check")

    parser_hash = commands.add_parser("hash", help="hash and fields of keys")
    parser_hash.add_argument("keys", nargs="+")

    parser_jobs = commands.add_parser("jobs", help="job list of two key files")
    parser_jobs.add_argument("side_a")
    parser_jobs.add_argument("side_b")
    parser_jobs.add_argument("--capacity", type=int, default=CAPACITY_DEFAULT)
    parser_jobs.add_argument("--results", metavar="FILE")

    parser_overflow = commands.add_parser("overflow", help="set overflow odds and job size")
    parser_overflow.add_argument("--seed", type=int, default=1)
    parser_overflow.add_argument("--trials", type=int, default=20000)
    parser_overflow.add_argument("--job-trials", type=int, default=40)
    parser_overflow.add_argument("--keys", type=int, default=CAPACITY_DEFAULT * PARTITIONS ** LEVELS)

    parser_bits = commands.add_parser("bits", help="independence of the hash fields")
    parser_bits.add_argument("--select-bit", type=int, default=SELECT_LSB)
    parser_bits.add_argument("--set-lsb", type=int, default=SET_LSB)

    parser_stager = commands.add_parser("stager", help="partition pass cycle model")
    parser_stager.add_argument("--seed", type=int, default=1)
    parser_stager.add_argument("--trials", type=int, default=20)
    parser_stager.add_argument("--keys", type=int, default=20000)
    parser_stager.add_argument("--words", type=int, default=128)
    parser_stager.add_argument("--queue-depth", type=int, default=16)

    parser_dispatch = commands.add_parser("dispatch", help="set pass admission cycle model")
    parser_dispatch.add_argument("--seed", type=int, default=1)
    parser_dispatch.add_argument("--keys", type=int, default=1024)
    parser_dispatch.add_argument("--max-wait", type=int, default=3)

    arguments = parser.parse_args(argv)
    if arguments.command == "selftest":
        return selftest(arguments.broken)
    if arguments.command == "hash":
        return command_hash(arguments)
    if arguments.command == "jobs":
        return command_jobs(arguments)
    if arguments.command == "overflow":
        import sie_odds
        return sie_odds.main(arguments)
    if arguments.command == "bits":
        import sie_bits
        return sie_bits.main(arguments)
    if arguments.command == "stager":
        import sie_stager
        return sie_stager.main(arguments)
    import sie_dispatch
    return sie_dispatch.main(arguments)


if __name__ == "__main__":
    sys.exit(main())
