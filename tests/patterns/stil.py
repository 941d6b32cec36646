"""Reader for the STIL subset of the block's stuck-at patterns."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<annotation>Ann\s*\{\*.*?\*\})
  | (?P<name>"[^"]*")
  | (?P<expression>'[^']*')
  | (?P<punctuation>[{};=:])
  | (?P<word>[^\s{};=:"']+)
""", re.X | re.S)

CHAINS = 16
CLOCKS = ("clk_core", "hclk")
PERIOD = "10ns"


class StilError(Exception):
    pass


class Node:
    """A statement: its words up to ';' or '{', and the statements of its block."""

    def __init__(self, words, offsets, body, line):
        self.words = words
        self.offsets = offsets
        self.body = body
        self.line = line

    def keyword(self):
        words = self.words
        if len(words) >= 2 and words[1] == ":":
            words = words[2:]
        return words[0] if words else ""

    def label(self):
        if len(self.words) >= 2 and self.words[1] == ":":
            return unquote(self.words[0])
        return None

    def after_label(self):
        return self.words[2:] if self.label() is not None else self.words


def unquote(word):
    if len(word) >= 2 and word[0] == word[-1] and word[0] in "\"'":
        return word[1:-1]
    return word


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise StilError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "line_comment", "block_comment", "annotation"):
            tokens.append((match.group(0), line, position))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


def parse_block(tokens, index, closing):
    nodes = []
    words = []
    offsets = []
    start_line = None
    while index < len(tokens):
        token, line, offset = tokens[index]
        if start_line is None:
            start_line = line
        if token == ";":
            if words:
                nodes.append(Node(words, offsets, None, start_line))
            words = []
            offsets = []
            start_line = None
            index += 1
        elif token == "{":
            body, index = parse_block(tokens, index + 1, True)
            nodes.append(Node(words, offsets, body, start_line))
            words = []
            offsets = []
            start_line = None
        elif token == "}":
            if not closing:
                raise StilError(f"line {line}: unmatched '}}'")
            if words:
                raise StilError(f"line {line}: statement {' '.join(words)[:40]} has no ';'")
            return nodes, index + 1
        else:
            words.append(token)
            offsets.append(offset)
            index += 1
    if closing:
        raise StilError("end of file inside a block")
    if words:
        raise StilError(f"line {start_line}: statement {' '.join(words)[:40]} has no ';'")
    return nodes, index


def assignments(node):
    """Signal or group name to its data, for the statements of a V or Call block."""
    values = {}
    for statement in node.body or []:
        words = statement.words
        if statement.body is not None or len(words) < 3 or words[1] != "=":
            raise StilError(f"line {statement.line}: expected \"signal\"=data; in {node.keyword()}")
        data = "".join(words[2:])
        if not re.fullmatch(r"[01LHXPN#%]+", data):
            raise StilError(f"line {statement.line}: data {data[:40]} of {words[0]}")
        values[unquote(words[0])] = data
    return values


class Patterns:
    """The STIL's chains, timing, procedures and patterns, checked against the
    fixed test protocol."""

    def __init__(self, path, lengths):
        self.path = path
        self.lengths = lengths
        self.longest = max(lengths)
        nodes, _ = parse_block(tokenize(open(path).read()), 0, False)
        if not nodes or nodes[0].words[:2] != ["STIL", "1.0"]:
            raise StilError("the file does not begin with STIL 1.0;")
        blocks = {}
        for node in nodes[1:]:
            blocks.setdefault(node.keyword(), []).append(node)
        for name in ("Signals", "SignalGroups", "ScanStructures", "Timing", "Procedures", "Pattern"):
            if name not in blocks:
                raise StilError(f"no {name} block")
        self.read_signals(blocks["Signals"][0])
        self.read_groups(blocks["SignalGroups"][0])
        self.read_chains(blocks["ScanStructures"][0])
        self.read_timing(blocks["Timing"][0])
        self.read_procedures(blocks["Procedures"][0])
        if len(blocks["Pattern"]) != 1:
            raise StilError("expected exactly one Pattern block")
        self.read_patterns(blocks["Pattern"][0])

    def read_signals(self, block):
        self.signals = {}
        for statement in block.body:
            if len(statement.words) != 2:
                raise StilError(f"line {statement.line}: signal statement {' '.join(statement.words)}")
            self.signals[unquote(statement.words[0])] = statement.words[1]
        wanted = {clock: "In" for clock in CLOCKS}
        wanted.update({"rst_core_n": "In", "hresetn": "In", "scan_en": "In", "scan_mode": "In"})
        wanted.update({f"scan_in[{chain}]": "In" for chain in range(CHAINS)})
        wanted.update({f"scan_out[{chain}]": "Out" for chain in range(CHAINS)})
        if self.signals != wanted:
            extra = sorted(set(self.signals) - set(wanted))
            missing = sorted(set(wanted) - set(self.signals))
            raise StilError(f"signals differ from the tester pins: extra {extra}, missing {missing}")

    def read_groups(self, block):
        self.groups = {}
        for statement in block.body:
            words = statement.words
            if len(words) != 3 or words[1] != "=":
                raise StilError(f"line {statement.line}: group statement")
            members = [unquote(member.strip()) for member in unquote(words[2]).split("+")]
            self.groups[unquote(words[0])] = members
        for group, pin in (("si", "scan_in"), ("so", "scan_out")):
            if self.groups.get(group) != [f"{pin}[{chain}]" for chain in range(CHAINS)]:
                raise StilError(f"group {group} is not {pin}[0] to {pin}[{CHAINS - 1}] in order")

    def read_chains(self, block):
        found = {}
        for chain in block.body:
            if chain.keyword() != "ScanChain" or chain.body is None:
                raise StilError(f"line {chain.line}: expected ScanChain")
            fields = {statement.words[0]: unquote(statement.words[1]) for statement in chain.body}
            found[unquote(chain.words[1])] = fields
        if sorted(found) != sorted(f"chain_{chain}" for chain in range(CHAINS)):
            raise StilError(f"scan chains {sorted(found)}")
        for chain in range(CHAINS):
            fields = found[f"chain_{chain}"]
            wanted = {"ScanLength": str(self.lengths[chain]), "ScanIn": f"scan_in[{chain}]",
                      "ScanOut": f"scan_out[{chain}]", "ScanInversion": str(self.lengths[chain] % 2),
                      "ScanMasterClock": "hclk" if chain == CHAINS - 1 else "clk_core"}
            for key, value in wanted.items():
                if fields.get(key) != value:
                    raise StilError(f"chain_{chain}: {key} {fields.get(key)}, the netlist's chains give {value}")

    def read_timing(self, block):
        tables = [node for node in block.body if node.keyword() == "WaveformTable"]
        if len(tables) != 1:
            raise StilError("expected exactly one WaveformTable")
        table = tables[0]
        self.table = unquote(table.words[1])
        period = [node for node in table.body if node.keyword() == "Period"]
        if not period or unquote(period[0].words[1]) != PERIOD:
            raise StilError(f"waveform table period is not {PERIOD}")
        waveforms = {}
        for node in table.body:
            if node.keyword() == "Waveforms":
                for signal in node.body:
                    for form in signal.body:
                        events = [(unquote(event.words[0]), event.words[1]) for event in form.body]
                        waveforms.setdefault(unquote(signal.words[0]), {})[form.words[0]] = events
        # The pulse rises at 5 ns and falls at 8 ns, or with the next period
        # where the waveform gives no fall.
        pulses = {8: {"01P": [("0ns", "D/U/D"), ("5ns", "D/U/U"), ("8ns", "D/U/D")]},
                  10: {"01P": [("0ns", "D/U/D"), ("5ns", "D/U/U")]}}
        wanted_input = {"01": [("0ns", "D/U")]}
        wanted_output = {"LHX": [("0ns", "X"), ("4ns", "L/H/X")]}
        falls = {fall for signal in CLOCKS for fall, form in pulses.items() if waveforms.get(signal) == form}
        if len(falls) != 1 or any(waveforms.get(signal) not in pulses.values() for signal in CLOCKS):
            raise StilError("the clocks' waveforms are not one 5 ns rising edge in a 10 ns period")
        self.clock_fall = falls.pop()
        for signal, forms in waveforms.items():
            if signal in CLOCKS:
                continue
            members = self.groups.get(signal, [signal])
            if all(member.startswith("scan_out") for member in members):
                if forms != wanted_output:
                    raise StilError(f"waveform of {signal} is not a strobe at 4 ns")
            elif forms != wanted_input:
                raise StilError(f"waveform of {signal} does not drive at 0 ns")
        covered = {member for signal in waveforms for member in self.groups.get(signal, [signal])}
        if covered != set(self.signals):
            raise StilError(f"signals without a waveform: {sorted(set(self.signals) - covered)}")

    def vector(self, node):
        """The pins that one V statement sets, with groups expanded."""
        pins = {}
        for name, data in assignments(node).items():
            members = self.groups.get(name, [name])
            if len(data) != len(members):
                raise StilError(f"line {node.line}: {name} takes {len(members)} characters, not {data}")
            for member, value in zip(members, data):
                pins[member] = value
        return pins

    def read_procedures(self, block):
        procedures = {unquote(node.words[0]): node for node in block.body}
        load = procedures.get("load_unload")
        if load is None:
            raise StilError("no load_unload procedure")
        statements = [node for node in load.body if node.keyword() != "W"]
        if len(statements) != 2 or statements[0].keyword() != "V" or statements[1].keyword() != "Shift":
            raise StilError("load_unload is not one V and one Shift")
        start = self.vector(statements[0])
        wanted = {"clk_core": "0", "hclk": "0", "rst_core_n": "1", "hresetn": "1", "scan_mode": "1", "scan_en": "1"}
        if any(start.get(pin) != value for pin, value in wanted.items()):
            raise StilError(f"load_unload starts with {start}")
        shift = statements[1].body
        if len(shift) != 1 or shift[0].keyword() != "V":
            raise StilError("the Shift of load_unload is not one V")
        shift = self.vector(shift[0])
        wanted = {"clk_core": "P", "hclk": "P"}
        wanted.update({f"scan_in[{chain}]": "#" for chain in range(CHAINS)})
        wanted.update({f"scan_out[{chain}]": "#" for chain in range(CHAINS)})
        if shift != wanted:
            raise StilError("the shift vector does not pulse both clocks with every scan_in and scan_out")

        # capture procedures: clocks low and scan_in at 0, then one clock pulse, scan_en low throughout
        self.captures = {}
        for name, node in procedures.items():
            if name == "load_unload":
                continue
            vectors = [self.vector(statement) for statement in node.body if statement.keyword() != "W"]
            if len(vectors) != 2 or any(statement.keyword() not in ("W", "V") for statement in node.body):
                raise StilError(f"procedure {name} is not two vectors")
            first, second = vectors
            pulsed = [clock for clock in CLOCKS if second.get(clock) == "P"]
            if (first.get("clk_core") != "0" or first.get("hclk") != "0" or first.get("scan_en") != "0"
                    or second.get("scan_en", "0") != "0" or len(pulsed) != 1
                    or any(second.get(clock, "0") != "0" for clock in CLOCKS if clock not in pulsed)
                    or any(value not in "X" for pin, value in first.items() if pin.startswith("scan_out"))
                    or any(pin.startswith(("scan_in", "scan_out")) for pin in second)
                    or any(first.get(pin, "1") != "1" for pin in ("rst_core_n", "hresetn", "scan_mode"))
                    or any(first.get(f"scan_in[{chain}]") != "0" for chain in range(CHAINS))):
                raise StilError(f"procedure {name} is not a capture with exactly one clock pulse")
            self.captures[name] = pulsed[0]

    def call_data(self, node, pin):
        """The 16 strings of one pin group in a load_unload call, or None where the call gives none."""
        values = assignments(node)
        strings = [values.get(f"{pin}[{chain}]") for chain in range(CHAINS)]
        if all(text is None for text in strings):
            return None
        for chain, text in enumerate(strings):
            if text is None or len(text) != self.longest:
                raise StilError(f"line {node.line}: {pin}[{chain}] has "
                                f"{'no data' if text is None else len(text)} characters, not {self.longest}")
            if not set(text) <= set("01" if pin == "scan_in" else "LHX"):
                raise StilError(f"line {node.line}: {pin}[{chain}] holds {sorted(set(text))}")
        return strings

    def read_patterns(self, block):
        calls = []
        setup_seen = False
        label = None
        for node in block.body:
            keyword = node.keyword()
            words = node.after_label()
            if node.label() is not None:
                label = node.label()
            if keyword == "W":
                if unquote(words[1]) != self.table:
                    raise StilError(f"line {node.line}: waveform table {words[1]}")
            elif keyword == "V":
                pins = self.vector(node)
                if calls or setup_seen:
                    raise StilError(f"line {node.line}: a vector between the calls")
                if any(pins.get(pin) != "1" for pin in ("rst_core_n", "hresetn", "scan_mode")):
                    raise StilError(f"line {node.line}: set-up vector does not hold the resets and scan_mode at 1")
                setup_seen = True
                label = None
            elif keyword == "Call":
                name = unquote(words[1])
                if label is None:
                    raise StilError(f"line {node.line}: call ahead of the first pattern label")
                if name == "load_unload":
                    if node.body is None:
                        raise StilError(f"line {node.line}: load_unload without data")
                    loads = self.call_data(node, "scan_in")
                    if loads is None:
                        raise StilError(f"line {node.line}: load_unload without scan_in data")
                    calls.append({"kind": "load", "label": label, "load": loads,
                                  "unload": self.call_data(node, "scan_out"), "node": node})
                elif name in self.captures:
                    if node.body:
                        raise StilError(f"line {node.line}: capture call with data")
                    calls.append({"kind": "capture", "label": label, "clock": self.captures[name], "node": node})
                else:
                    raise StilError(f"line {node.line}: call of unknown procedure {name}")
            else:
                raise StilError(f"line {node.line}: statement {keyword} in the pattern block")

        # Each load of a pattern is a step, unloaded by the next load_unload
        # call. The chain test (pattern 0) may load more than once and has no
        # capture; every other pattern is one load and one capture.
        groups = []
        for call in calls:
            if not groups or groups[-1][0] != call["label"]:
                groups.append((call["label"], []))
            groups[-1][1].append(call)
        if len(groups) < 3 or groups[-1][0] != "end":
            raise StilError("expected the chain test, capture patterns and the final unload labelled end")
        if [call["kind"] for call in groups[-1][1]] != ["load"]:
            raise StilError("the final unload is not one load_unload call")
        first = calls[0]["unload"]
        if first is not None and any(set(text) - {"X"} for text in first):
            raise StilError(f"line {calls[0]['node'].line}: the first load_unload expects an unload "
                            "of the unknown start")
        loads = [call for call in calls if call["kind"] == "load"]
        self.patterns = []
        for number, (label, group) in enumerate(groups[:-1]):
            if label != f"pattern {number}":
                raise StilError(f"line {group[0]['node'].line}: label {label!r} where pattern {number} was expected")
            kinds = [call["kind"] for call in group]
            if number == 0 and set(kinds) != {"load"}:
                raise StilError("pattern 0 is not the chain test: it has a capture")
            if number > 0 and kinds != ["load", "capture"]:
                raise StilError(f"line {group[0]['node'].line}: pattern {number} is not one load and one capture")
            steps = []
            for index, call in enumerate(group):
                if call["kind"] != "load":
                    continue
                following = loads[loads.index(call) + 1]
                if following["unload"] is None:
                    raise StilError(f"line {following['node'].line}: load_unload without the unload "
                                    f"of pattern {number}")
                after = group[index + 1] if index + 1 < len(group) else {}
                clock = after.get("clock", "none")
                steps.append({"load": call["load"], "capture": clock, "unload": following["unload"],
                              "next": following["load"], "unload_call": following["node"]})
            self.patterns.append({"number": number, "steps": steps, "capture": steps[-1]["capture"],
                                  "unload": steps[-1]["unload"], "unload_call": steps[-1]["unload_call"]})

        # The unload positions past a chain's length show the next load's own
        # scan_in data. Only a chain test step may expect them.
        for pattern in self.patterns:
            for step in pattern["steps"]:
                step["through"] = any(set(text[self.lengths[chain]:]) - {"X"}
                                      for chain, text in enumerate(step["unload"]))
                if step["through"] and step["capture"] != "none":
                    raise StilError(f"pattern {pattern['number']}: a capture step expects values past a chain's flops")


def data_offsets(call, signal):
    """File offsets of the characters of one signal's data in a call, in order."""
    for statement in call.body:
        if unquote(statement.words[0]) == signal:
            offsets = []
            for word, offset in zip(statement.words[2:], statement.offsets[2:]):
                offsets.extend(range(offset, offset + len(word)))
            return offsets
    raise StilError(f"line {call.line}: no data for {signal}")
