import random

import sie_model as model

FIRST_ISSUE = 3
DECIDE = 1
SAMPLE = 3
LATENCY_LIMIT = 9
TARGET = 1900


def issue_edges(last_issue, accept_edge, pipelines):
    issued = []
    for pipeline in pipelines:
        edge = max(accept_edge + FIRST_ISSUE, last_issue[pipeline] + 1)
        last_issue[pipeline] = edge
        issued.append(edge)
    return issued


def admissible(last_issue, accept_edges, max_wait):
    # unknown beats count as four keys on every pipeline
    trial = list(last_issue)
    worst = [pipeline for pipeline in range(model.PROBE_PIPELINES) for _ in range(model.LANES)]
    for accept_edge in accept_edges:
        for edge in issue_edges(trial, accept_edge, worst):
            if edge - accept_edge - FIRST_ISSUE > max_wait:
                return False
    return True


def simulate(side_a, side_b, max_wait):
    beats = [(model.SIDE_A, beat) for beat in side_a] + [(model.SIDE_B, beat) for beat in side_b]
    last_issue = [-1 << 20] * model.PROBE_PIPELINES
    last_issue_a = -1 << 20
    last_issue_b = -1 << 20
    latencies = []
    first_accept = None
    side_a_known = False
    ready = True
    index = 0
    edge = 0
    while index < len(beats):

        # the beat at the port is accepted at this edge when the flop was set
        accept = ready
        if accept and first_accept is None:
            first_accept = edge

        # the flop's input for the next edge, before this beat's split is known
        candidate = index + 1 if accept else index
        unknown = [edge] if accept else []
        ready = candidate < len(beats) and admissible(last_issue, unknown + [edge + 1], max_wait)
        if candidate == len(side_a):
            ready = ready and side_a_known and last_issue_a + DECIDE <= edge - 1

        # the split of the accepted beat is known from the input register onwards
        if accept:
            side, pipelines = beats[index]
            issued = issue_edges(last_issue, edge, [pipeline for pipeline in pipelines
                                                    if pipeline is not None])
            latencies += [issue + SAMPLE - edge for issue in issued]
            if side == model.SIDE_A:
                last_issue_a = max([last_issue_a] + issued)
                side_a_known = index == len(side_a) - 1
            else:
                last_issue_b = max([last_issue_b] + issued)
            index += 1
        edge += 1

    end_beat = last_issue_b + SAMPLE + 1
    keys = sum(1 for _, beat in beats for pipeline in beat if pipeline is not None)
    return 1000 * keys / (end_beat - first_accept + 1), max(latencies), keys


def keys_by_pipeline(generator, count):
    buckets = [[] for _ in range(model.PROBE_PIPELINES)]
    while min(len(bucket) for bucket in buckets) < count:
        key = generator.getrandbits(model.KEY_BITS)
        buckets[model.pipeline_select(model.key_hash(key))].append(key)
    return buckets


def beats_of(keys):
    pipelines = [model.pipeline_select(model.key_hash(key)) for key in keys]
    return [pipelines[start:start + model.LANES] for start in range(0, len(pipelines), model.LANES)]


def workloads(generator, keys_per_side):
    per_beat = model.LANES // model.PROBE_PIPELINES

    def even():
        buckets = keys_by_pipeline(generator, keys_per_side // model.PROBE_PIPELINES)
        keys = []
        for start in range(0, keys_per_side // model.PROBE_PIPELINES, per_beat):
            for bucket in buckets:
                keys += bucket[start:start + per_beat]
        return beats_of(keys)

    def uniform():
        return beats_of([generator.getrandbits(model.KEY_BITS) for _ in range(keys_per_side)])

    def crowded():
        return beats_of(keys_by_pipeline(generator, keys_per_side)[0][:keys_per_side])

    return (("two keys for each pipeline", even(), even()),
            ("random keys", uniform(), uniform()),
            ("every key on one pipeline", crowded(), crowded()))


def main(arguments):
    generator = random.Random(arguments.seed)
    print(f"set pass admission, {model.PROBE_PIPELINES} pipelines, {arguments.keys} keys per side, "
          f"queue wait at most {arguments.max_wait}, seed {arguments.seed}")
    print("beats                          keys   keys per 1000 cycles   latency max")
    failures = []
    for number, (name, side_a, side_b) in enumerate(workloads(generator, arguments.keys)):
        rate, latency, keys = simulate(side_a, side_b, arguments.max_wait)
        print(f"{name:28s}  {keys:5d}   {rate:20.1f}   {latency:11d}")
        if number == 0 and rate < TARGET:
            failures.append(f"{rate:.1f} keys per 1000 cycles, below {TARGET}")
        if latency > LATENCY_LIMIT:
            failures.append(f"latency {latency} on {name}")
    if failures:
        print("dispatch FAIL: " + "; ".join(failures))
        return 1
    print("dispatch PASS")
    return 0
