import random
from collections import deque

import sie_model as model

GROUP = model.LANES
STAGES = 2
OUTPUT_DEPTH = 2
TARGET = 980


class FreeMapLane:
    reads = GROUP - 1

    def __init__(self, words, queue_depth):
        self.words = words
        self.free = words
        self.queue_depth = queue_depth
        self.staged = [0] * model.PARTITIONS
        self.groups = deque()
        self.reads_left = 0
        self.ready = 0
        self.freed = 0
        self.assembled = 0
        self.most_used = 0
        self.most_groups = 0

    def room(self):
        return min(self.free, self.queue_depth - len(self.groups))

    def can_take(self, number):
        if self.staged[number] == GROUP - 1:
            return len(self.groups) < self.queue_depth
        return self.free > 0

    def take(self, number):
        # the fourth key of a group is held in its queue entry and never written
        if self.staged[number] == GROUP - 1:
            self.staged[number] = 0
            self.groups.append(number)
            self.most_groups = max(self.most_groups, len(self.groups))
        else:
            self.staged[number] += 1
            self.free -= 1
            self.most_used = max(self.most_used, self.words - self.free)

    def read(self):
        if self.reads_left == 0 and self.groups and self.ready < OUTPUT_DEPTH:
            self.groups.popleft()
            self.reads_left = self.reads
        if self.reads_left:
            self.reads_left -= 1
            self.freed += 1
            if self.reads_left == 0:
                self.assembled += 1

    def end_cycle(self):
        self.free += self.freed
        self.freed = 0
        self.ready += self.assembled
        self.assembled = 0


class RingLane:
    def __init__(self):
        self.occupied = [[False] * GROUP for _ in range(model.PARTITIONS)]
        self.pointer = [0] * model.PARTITIONS
        self.groups = deque()
        self.reading = None
        self.slot = 0
        self.ready = 0
        self.freed = []
        self.assembled = 0
        self.most_used = 0
        self.most_groups = 0

    def can_take(self, number):
        return not self.occupied[number][self.pointer[number]]

    def take(self, number):
        self.occupied[number][self.pointer[number]] = True
        self.pointer[number] = (self.pointer[number] + 1) % GROUP
        if self.pointer[number] == 0:
            self.groups.append(number)
            self.most_groups = max(self.most_groups, len(self.groups))
        used = sum(sum(slots) for slots in self.occupied)
        self.most_used = max(self.most_used, used)

    def read(self):
        if self.reading is None and self.groups and self.ready < OUTPUT_DEPTH:
            self.reading = self.groups.popleft()
            self.slot = 0
        if self.reading is not None:
            self.freed.append((self.reading, self.slot))
            self.slot += 1
            if self.slot == GROUP:
                self.reading = None
                self.assembled += 1

    def end_cycle(self):
        for number, slot in self.freed:
            self.occupied[number][slot] = False
        self.freed = []
        self.ready += self.assembled
        self.assembled = 0


def simulate(beats, make_lane, registered):
    lanes = [make_lane() for _ in range(model.LANES)]
    in_flight = deque()
    ready = True
    grant = model.LANES - 1
    accepted = []
    cycle = 0
    index = 0
    while index < len(beats):
        if cycle > 4 * len(beats) + 1000:
            raise RuntimeError(f"no beat accepted since cycle {accepted[-1] if accepted else 0}")

        # spill port, round robin from the lane after the last grant
        for offset in range(1, model.LANES + 1):
            candidate = (grant + offset) % model.LANES
            if lanes[candidate].ready:
                lanes[candidate].ready -= 1
                grant = candidate
                break

        for lane in lanes:
            lane.read()

        # staging of the beat that reaches the hash register's output
        while in_flight and in_flight[0][0] == cycle:
            _, beat = in_flight.popleft()
            for lane, number in zip(lanes, beat):
                if not lane.can_take(number):
                    raise RuntimeError(f"cycle {cycle}: a reserved word is missing")
                lane.take(number)

        # input port
        beat = beats[index]
        if registered:
            if ready:
                accepted.append(cycle)
                in_flight.append((cycle + STAGES, beat))
                index += 1
            # every beat in flight may need a word or a queue entry in every lane
            ready = all(lane.room() > len(in_flight) for lane in lanes)
        elif all(lane.can_take(number) for lane, number in zip(lanes, beat)):
            for lane, number in zip(lanes, beat):
                lane.take(number)
            accepted.append(cycle)
            index += 1

        for lane in lanes:
            lane.end_cycle()
        cycle += 1

    most_used = max(lane.most_used for lane in lanes)
    most_groups = max(lane.most_groups for lane in lanes)
    return 1000 * len(beats) / (accepted[-1] - accepted[0] + 1), most_used, most_groups


def random_beats(generator, keys):
    chosen = set()
    while len(chosen) < keys:
        chosen.add(generator.getrandbits(model.KEY_BITS))
    numbers = [model.partition(model.key_hash(key), 0) for key in sorted(chosen)]
    generator.shuffle(numbers)
    return [numbers[start:start + model.LANES] for start in range(0, keys, model.LANES)]


def main(arguments):
    schemes = (
        ("free map, registered hold",
         lambda: FreeMapLane(arguments.words, arguments.queue_depth), True),
        ("free map, immediate hold",
         lambda: FreeMapLane(arguments.words, arguments.queue_depth), False),
        ("four-slot ring, immediate hold", RingLane, False),
    )
    runs = [random_beats(random.Random(arguments.seed + trial), arguments.keys)
            for trial in range(arguments.trials)]

    print(f"partition pass, one side of {arguments.keys} random distinct keys, "
          f"{arguments.words} words and {arguments.queue_depth} group entries per lane, "
          f"seeds {arguments.seed}..{arguments.seed + arguments.trials - 1}, "
          f"{arguments.trials} trials")
    print("stager                            beats per 1000 cycles   most in use")
    print("                                    mean      least       words   groups")
    figures = {}
    for name, make_lane, registered in schemes:
        try:
            results = [simulate(beats, make_lane, registered) for beats in runs]
        except RuntimeError as error:
            print(f"{name:32s}  stopped: {error}")
            figures[name] = 0.0
            continue
        rates = [rate for rate, _, _ in results]
        figures[name] = min(rates)
        print(f"{name:32s}  {sum(rates) / len(rates):7.1f}   {min(rates):7.1f}   "
              f"{max(result[1] for result in results):9d}   "
              f"{max(result[2] for result in results):6d}")

    least = figures[schemes[0][0]]
    if least < TARGET:
        print(f"stager FAIL: {least:.1f} beats per 1000 cycles, below {TARGET}")
        return 1
    print("stager PASS")
    return 0
