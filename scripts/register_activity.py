#!/usr/bin/env python3
import argparse
import re
import sys
import time

CLOCK_PORTS = ("clk", "hclk")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^INV")
GATE_CELL = re.compile(r"^ICG")
TIE_CELL = re.compile(r"^TIE")
FLOP_CELL = re.compile(r"DFF")
ASYNC_PINS = ("RESETN", "SETN", "RN", "SN")

# stage of the detector tag that describes the data loaded by each gated clock
# (lane stage s holds the RE whose tag is in tag[s]; the output register is stage 14)
DETECTOR_STAGES = [
    (re.compile(r"^u_detector\.g_lane\[\d+\]\.u_lane\.g_stage_gate\[(\d+)\]\.u_stage_gate$"), None),
    (re.compile(r"^u_detector\.g_lane\[\d+\]\.u_lane\.u_(hold|sideband)_gate$"), 3),
    (re.compile(r"^u_detector\.g_lane\[\d+\]\.u_lane\.u_mapper\.u_(sideband|stage_a)_gate$"), 3),
    (re.compile(r"^u_detector\.g_lane\[\d+\]\.u_lane\.u_mapper\.u_stage_b_gate$"), 4),
    (re.compile(r"^u_detector\.u_exchange\.u_\w+_gate$"), 5),
    (re.compile(r"^u_detector\.u_sideband_gate$"), 3),
    (re.compile(r"^u_detector\.u_(tag|first|second)_gate$"), 14),
]
TAG_STAGES = range(3, 15)
LANE_SCOPE = "u_detector.g_lane[0].u_lane"
PASS_CONTROL = "u_pass_control.pass"

# edges as the simulator takes them, so that loads on an unknown clock during reset count as edges
RISING = {("0", "1"), ("0", "x"), ("0", "z"), ("x", "1"), ("z", "1")}
FALLING = {("1", "0"), ("1", "x"), ("1", "z"), ("x", "0"), ("z", "0")}

LEAF = re.compile(r"^(.*?)((?:\[\d+\])*)$")
INDEX = re.compile(r"\[(\d+)\]")
RANGE = re.compile(r"^\[(-?\d+)(?::(-?\d+))?\]$")


def fail(message):
    print(f"register_activity: error: {message}", file=sys.stderr)
    sys.exit(1)


def warn(message):
    print(f"register_activity: warning: {message}", file=sys.stderr)


def clean_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_register(name):
    base = name.rsplit("$", 1)[0] if "$" in name else name
    scope, dot, leaf = base.rpartition(".")
    match = LEAF.match(leaf)
    register = (scope + dot + match.group(1))
    indices = [int(index) for index in INDEX.findall(match.group(2))]
    return register, indices


# netlist

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    inputs = set()
    instances = []
    instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "input":
            for name in " ".join(words[1:]).split(","):
                name = name.strip()
                name = re.sub(r"^\[[^\]]*\]\s*", "", name)
                inputs.add(clean_name(name))
            continue
        if words[0] in ("output", "inout", "wire", "module", "endmodule", "assign", "reg"):
            if words[0] == "assign":
                fail(f"netlist {path}: assign statements are not followed: {statement.strip()[:80]}")
            continue
        match = instance_pattern.match(statement)
        if not match:
            continue
        cell, instance, body = match.groups()
        pins = {pin: clean_name(net) for pin, net in pin_pattern.findall(body)}
        instances.append((cell, clean_name(instance), pins))
    return inputs, instances


def output_pin(cell):
    if GATE_CELL.match(cell):
        return "GCLK"
    if TIE_CELL.match(cell):
        return "H" if "HI" in cell else "L"
    if BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
        return "Y"
    return None


def trace_clock(net, drivers, inputs, flop):
    inverted = False
    seen = set()
    while True:
        bare = net.split("[")[0]
        if net in inputs or bare in inputs:
            if net not in CLOCK_PORTS:
                fail(f"clock of {flop} comes from the port {net}, which is not {' or '.join(CLOCK_PORTS)}")
            return net, inverted
        if net in seen or net not in drivers:
            fail(f"clock net {net} of {flop} has no buffer, inverter, clock gate or clock port behind it")
        seen.add(net)
        cell, instance, pins = drivers[net]
        if GATE_CELL.match(cell):
            if inverted:
                fail(f"clock of {flop} passes an inverter after the gate {instance}")
            return instance, False
        if INVERTER_CELL.match(cell):
            inverted = not inverted
        elif not BUFFER_CELL.match(cell):
            fail(f"clock net {net} of {flop} is driven by {cell} {instance}, which the trace does not follow")
        net = pins["A"]


def netlist_groups(path):
    inputs, instances = read_netlist(path)

    drivers = {}
    for cell, instance, pins in instances:
        pin = output_pin(cell)
        if pin and pin in pins:
            drivers[pins[pin]] = (cell, instance, pins)

    groups = {}
    for cell, instance, pins in instances:
        if not FLOP_CELL.search(cell):
            continue
        if "CLK" not in pins:
            fail(f"flip-flop {instance} ({cell}) has no CLK pin")
        clock, inverted = trace_clock(pins["CLK"], drivers, inputs, instance)
        register, indices = split_register(instance)
        asynchronous = any(pin in pins and not (pins[pin] in drivers and TIE_CELL.match(drivers[pins[pin]][0]))
                           for pin in ASYNC_PINS)
        group = groups.setdefault(register, {"bits": [], "clocks": set(), "async": False})
        group["bits"].append(indices)
        group["clocks"].add((clock, inverted))
        group["async"] |= asynchronous

    for register, group in groups.items():
        if len(group["clocks"]) != 1:
            names = ", ".join(sorted(f"{'~' if inverted else ''}{clock}" for clock, inverted in group["clocks"]))
            fail(f"register {register} has flip-flops on more than one clock ({names})")
    return groups


# vcd header

def read_header(handle, path):
    variables = {}
    identifiers = set()
    scopes = []
    tokens = []
    line_number = 0
    for line in handle:
        line_number += 1
        tokens.extend(line.split())
        if not tokens or tokens[-1] != "$end":
            continue
        keyword = tokens[0]
        if keyword == "$scope":
            scopes.append(tokens[2])
        elif keyword == "$upscope":
            if not scopes:
                fail(f"{path}:{line_number}: $upscope outside any scope")
            scopes.pop()
        elif keyword == "$var":
            if len(tokens) < 6:
                fail(f"{path}:{line_number}: cannot parse: {' '.join(tokens)}")
            width = int(tokens[2])
            identifier = tokens[3]
            reference = tokens[4]
            msb, lsb = width - 1, 0
            if len(tokens) == 7:
                match = RANGE.match(tokens[5])
                if not match:
                    fail(f"{path}:{line_number}: cannot parse the range in: {' '.join(tokens)}")
                msb = int(match.group(1))
                lsb = int(match.group(2)) if match.group(2) is not None else msb
            identifiers.add(identifier)
            variables.setdefault(".".join(scopes + [reference]), (identifier, width, msb, lsb))
        elif keyword == "$enddefinitions":
            return variables, identifiers, line_number
        elif not keyword.startswith("$"):
            fail(f"{path}:{line_number}: cannot parse: {' '.join(tokens)[:80]}")
        tokens = []
    fail(f"{path}: no $enddefinitions")


def position(variable, bit):
    identifier, width, msb, lsb = variable
    offset = msb - bit if msb >= lsb else bit - msb
    if not 0 <= offset < width:
        return None
    return offset


def find_bit(variables, scope, register, indices):
    if indices:
        name = f"{scope}.{register}" + "".join(f"[{index}]" for index in indices[:-1])
        variable = variables.get(name)
        if variable:
            offset = position(variable, indices[-1])
            if offset is not None:
                return variable, offset
        name = f"{scope}.{register}" + "".join(f"[{index}]" for index in indices)
    else:
        name = f"{scope}.{register}"
    variable = variables.get(name)
    if variable and variable[1] == 1:
        return variable, 0
    return None


# pass of each edge

def pass_bucket(value):
    if value is None or len(value) != 2 or value not in ("01", "10", "11"):
        return "unknown"
    return "first" if value == "01" else "later"


def clock_stage(clock):
    gate = clock[:-len(".u_icg")] if clock.endswith(".u_icg") else clock
    for pattern, stage in DETECTOR_STAGES:
        match = pattern.match(gate)
        if match:
            return int(match.group(1)) if stage is None else stage
    return None


def main():
    parser = argparse.ArgumentParser(description="Clock edges and word changes of every register group over one simulation.")
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist")
    parser.add_argument("--vcd", required=True, help="VCD of the RTL run, dumped with arrays")
    parser.add_argument("--scope", default="mdet_tb.dut", help="VCD scope of the design top")
    parser.add_argument("--output", help="table file (default: standard output)")
    arguments = parser.parse_args()
    started = time.time()

    groups = netlist_groups(arguments.netlist)

    with open(arguments.vcd) as handle:
        variables, identifiers, line_number = read_header(handle, arguments.vcd)
        scope = arguments.scope

        # clocks as vcd signals
        clock_signal = {}
        for group in groups.values():
            (clock, inverted), = group["clocks"]
            if clock in CLOCK_PORTS:
                name = f"{scope}.{clock}"
            else:
                name = f"{scope}.{clock.rsplit('.', 1)[0]}.gated_clk"
            if name not in variables:
                fail(f"clock {clock} has no signal {name} in {arguments.vcd}")
            clock_signal[(clock, inverted)] = variables[name][0]

        # pass sources
        tag_variables = {}
        for stage in TAG_STAGES:
            tag = variables.get(f"{scope}.u_detector.tag[{stage}]")
            valid = variables.get(f"{scope}.{LANE_SCOPE}.valid")
            half = variables.get(f"{scope}.{LANE_SCOPE}.side_{min(stage, 13)}")
            if tag and valid and half:
                tag_variables[stage] = (tag, valid, position(valid, min(stage, 13)), half, position(half, 0))
        use_tag = len(tag_variables) == len(TAG_STAGES)
        if not use_tag:
            warn("the VCD lacks u_detector.tag[3:14] (dump with +vcd_arrays), so every group takes the pass of u_pass_control")
        control = variables.get(f"{scope}.{PASS_CONTROL}")
        if not control:
            fail(f"{arguments.vcd} has no {PASS_CONTROL}")

        # groups to vcd bits
        names = sorted(groups)
        missing = []
        watch = {}
        for index, register in enumerate(names):
            group = groups[register]
            (clock, inverted), = group["clocks"]
            stage = clock_stage(clock) if use_tag else None
            group["source"] = f"tag[{stage}]" if stage is not None else "pass_control"
            group["clock_id"] = clock_signal[(clock, inverted)]
            group["inverted"] = inverted
            group["width"] = len(group["bits"])
            for indices in group["bits"]:
                found = find_bit(variables, scope, register, indices)
                if not found:
                    missing.append(register + "".join(f"[{index}]" for index in indices))
                    continue
                (identifier, width, msb, lsb), offset = found
                entry = watch.setdefault(identifier, {"width": width, "groups": {}})
                entry["groups"].setdefault(index, []).append(offset)
        if missing:
            shown = ", ".join(missing[:5])
            fail(f"{len(missing)} flip-flops of the netlist have no bit in {arguments.vcd}, such as {shown}")

        for entry in watch.values():
            width = entry["width"]
            entry["masks"] = [(index, offsets, sum(1 << (width - 1 - offset) for offset in offsets))
                              for index, offsets in entry["groups"].items()]

        needed = set(watch)
        clock_ids = {group["clock_id"] for group in groups.values()}
        needed |= clock_ids
        needed.add(control[0])
        for tag, valid, valid_offset, half, half_offset in tag_variables.values():
            needed |= {tag[0], valid[0], half[0]}
        widths = {variable[0]: variable[1] for variable in variables.values() if variable[0] in needed}

        # clock edges by pass source and bucket
        sources_of_clock = {}
        for group in groups.values():
            sources_of_clock.setdefault((group["clock_id"], group["inverted"]), set()).add(group["source"])
        buckets = ("first", "later", "unknown")
        edges = {key: {source: dict.fromkeys(buckets, 0) for source in sources}
                 for key, sources in sources_of_clock.items()}
        clock_changes = dict.fromkeys(sources_of_clock, 0)
        changed = [dict.fromkeys(buckets, 0) for _ in names]
        toggled = [dict.fromkeys(buckets, 0) for _ in names]
        off_edge = [0] * len(names)

        values = {identifier: "x" * width for identifier, width in widths.items()}
        held = dict.fromkeys(TAG_STAGES)
        core_clock = variables[f"{scope}.clk"][0]

        def extend(bits, width):
            if len(bits) >= width:
                return bits[-width:]
            fill = bits[0] if bits[0] in "xXzZ" else "0"
            return fill * (width - len(bits)) + bits

        def finish_step(starting):
            rose = set()
            for key in sources_of_clock:
                identifier, inverted = key
                if identifier in starting:
                    before, after = starting[identifier], values[identifier]
                    if before != after:
                        clock_changes[key] += 1
                    if (before, after) in (FALLING if inverted else RISING):
                        rose.add(key)

            # a valid first half entering stage s takes the pass of tag[s], and the second half keeps it.
            # The output register (stage 14) loads from stage 13, so it looks at stage 13 before the edge.
            if use_tag and core_clock in starting and starting[core_clock] == "0" and values[core_clock] == "1":
                for stage, (tag, valid, valid_offset, half, half_offset) in tag_variables.items():
                    if stage == 14:
                        valid_value = starting.get(valid[0], values.get(valid[0]))
                        half_value = starting.get(half[0], values.get(half[0]))
                    else:
                        valid_value = values.get(valid[0])
                        half_value = values.get(half[0])
                    if valid_value and half_value and valid_value[valid_offset] == "1" and half_value[half_offset] == "0":
                        held[stage] = values[tag[0]][-3:-1]

            # pass control before the edge
            control_value = starting.get(control[0], values.get(control[0]))
            bucket_of = {"pass_control": pass_bucket(control_value)}
            for stage in TAG_STAGES:
                bucket_of[f"tag[{stage}]"] = pass_bucket(held[stage])

            for key in rose:
                for source in sources_of_clock[key]:
                    edges[key][source][bucket_of[source]] += 1

            step_toggles = {}
            for identifier, before in starting.items():
                entry = watch.get(identifier)
                if entry is None:
                    continue
                after = values[identifier]
                if before == after:
                    continue
                plain = before.strip("01") == "" and after.strip("01") == ""
                difference = int(before, 2) ^ int(after, 2) if plain else 0
                for index, offsets, mask in entry["masks"]:
                    if plain:
                        count = (difference & mask).bit_count()
                    else:
                        count = sum(1 for offset in offsets if before[offset] != after[offset])
                    if count:
                        step_toggles[index] = step_toggles.get(index, 0) + count

            for index, count in step_toggles.items():
                group = groups[names[index]]
                if (group["clock_id"], group["inverted"]) in rose:
                    bucket = bucket_of[group["source"]]
                    changed[index][bucket] += 1
                    toggled[index][bucket] += count
                else:
                    off_edge[index] += 1

        # vcd body
        starting = {}
        in_dump = False
        in_comment = False
        stepped = False
        for line in handle:
            line_number += 1
            head = line[:1]
            if head == "#":
                if not line[1:].strip().isdigit():
                    fail(f"{arguments.vcd}:{line_number}: cannot parse: {line.strip()[:80]}")
                if stepped:
                    finish_step(starting)
                starting = {}
                stepped = True
                continue
            if head and head in "01xXzZ":
                identifier = line[1:].strip()
                if identifier not in identifiers:
                    fail(f"{arguments.vcd}:{line_number}: undeclared identifier in: {line.strip()[:80]}")
                if identifier in needed:
                    value = head.lower()
                    if widths[identifier] != 1:
                        value = extend(value, widths[identifier])
                    if not in_dump and identifier not in starting:
                        starting[identifier] = values[identifier]
                    values[identifier] = value
                continue
            if head in "bB":
                bits, space, identifier = line[1:].partition(" ")
                identifier = identifier.strip()
                if not space or not bits or bits.strip("01xXzZ") or identifier not in identifiers:
                    fail(f"{arguments.vcd}:{line_number}: cannot parse: {line.strip()[:80]}")
                if identifier in needed:
                    value = extend(bits.lower(), widths[identifier])
                    if not in_dump and identifier not in starting:
                        starting[identifier] = values[identifier]
                    values[identifier] = value
                continue
            if head in "rR":
                _, space, identifier = line[1:].partition(" ")
                if not space or identifier.strip() not in identifiers:
                    fail(f"{arguments.vcd}:{line_number}: cannot parse: {line.strip()[:80]}")
                continue
            words = line.split()
            if not words:
                continue
            if in_comment:
                in_comment = words[-1] != "$end"
                continue
            if words[0] in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff"):
                in_dump = words[0] in ("$dumpvars", "$dumpall")
                continue
            if words[0] == "$end":
                in_dump = False
                continue
            if words[0] == "$comment":
                in_comment = words[-1] != "$end"
                continue
            fail(f"{arguments.vcd}:{line_number}: cannot parse: {line.strip()[:80]}")
        if stepped:
            finish_step(starting)

    # checks
    for index, register in enumerate(names):
        group = groups[register]
        key = (group["clock_id"], group["inverted"])
        total = sum(edges[key][group["source"]].values())
        (clock, inverted), = group["clocks"]
        if total == 0 and clock_changes[key]:
            fail(f"register {register} sees no rising edge of {clock}, which toggles {clock_changes[key]} times")
        if total == 0 and off_edge[index]:
            fail(f"register {register} changes {off_edge[index]} times but its clock {clock} never rises")
        if off_edge[index] and not group["async"]:
            warn(f"register {register} changes {off_edge[index]} times away from an edge of its clock")

    # table
    def ratio(numerator, denominator, digits=3):
        return f"{numerator / denominator:.{digits}f}" if denominator else "-"

    rows = []
    clocked_total = 0
    unchanged_total = 0
    clocked_pass = {"first": 0, "later": 0}
    unchanged_pass = {"first": 0, "later": 0}
    unknown_edges = 0
    flops = 0
    for index, register in enumerate(names):
        group = groups[register]
        (clock, inverted), = group["clocks"]
        width = group["width"]
        counts = edges[(group["clock_id"], group["inverted"])][group["source"]]
        split = {}
        for name, members in (("all", buckets), ("first", ("first",)), ("later", ("later",))):
            edge_count = sum(counts[bucket] for bucket in members)
            changed_count = sum(changed[index][bucket] for bucket in members)
            toggled_count = sum(toggled[index][bucket] for bucket in members)
            split[name] = (edge_count, edge_count - changed_count, changed_count, toggled_count)
        edge_count, unchanged, changed_count, toggled_count = split["all"]
        unknown_edges += counts["unknown"] * width
        flops += width
        clocked_total += edge_count * width
        unchanged_total += unchanged * width
        gate = clock[:-len(".u_icg")] if clock.endswith(".u_icg") else clock
        row = [register, width, ("~" if inverted else "") + gate, edge_count, unchanged,
               ratio(unchanged, edge_count), ratio(width * changed_count - toggled_count, width * changed_count),
               ratio(toggled_count, edge_count, 2), group["source"]]
        for name in ("first", "later"):
            edge_count, unchanged, changed_count, toggled_count = split[name]
            clocked_pass[name] += edge_count * width
            unchanged_pass[name] += unchanged * width
            row += [edge_count, unchanged, ratio(unchanged, edge_count),
                    ratio(width * changed_count - toggled_count, width * changed_count)]
        row.append(off_edge[index])
        rows.append((split["all"][1] * width, register, row))
    rows.sort(key=lambda item: (-item[0], item[1]))

    header = ["group", "width", "clock gate or port", "E", "W", "W/E", "B share", "mean toggling bits", "pass source",
              "E pass 1", "W pass 1", "W/E pass 1", "B pass 1",
              "E pass 2-3", "W pass 2-3", "W/E pass 2-3", "B pass 2-3", "off-edge changes"]
    source = ("the detector tag (u_detector.tag[s] bits 2:1) for detector groups, u_pass_control.pass for the rest"
              if use_tag else "u_pass_control.pass for every group")
    summary = (f"# {flops} flip-flops in {len(names)} groups: {clocked_total} bit-edges clocked, "
               f"{unchanged_total} at unchanged words ({ratio(100 * unchanged_total, clocked_total, 1)}%); "
               f"pass 1 {clocked_pass['first']} clocked, {unchanged_pass['first']} unchanged; "
               f"passes 2-3 {clocked_pass['later']} clocked, {unchanged_pass['later']} unchanged; "
               f"pass from {source}; {unknown_edges} bit-edges of unknown pass; "
               f"{line_number} VCD lines in {time.time() - started:.1f} s")

    output = open(arguments.output, "w") if arguments.output else sys.stdout
    print("\t".join(header), file=output)
    for _, _, row in rows:
        print("\t".join(str(field) for field in row), file=output)
    print(summary, file=output)
    if arguments.output:
        output.close()
        print(summary)


if __name__ == "__main__":
    main()
