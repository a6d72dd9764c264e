#!/usr/bin/env python3
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PORTS = ("clk", "hclk")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def threshold(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else "macro"


def is_flop(cell):
    return base_cell(cell).startswith(("SDF", "DFF", "ASYNC_DFF", "DHL", "DLL", "SDFH", "SDFL"))


def is_gate(cell):
    return base_cell(cell).startswith("ICG")


def is_macro(cell):
    return cell.startswith("fakeram")


def is_buffer(cell):
    return base_cell(cell).startswith(("BUF", "INV", "CKINV", "HB"))


def is_empty(cell):
    return base_cell(cell).startswith(("FILLER", "TAPCELL", "DECAP"))


def nets_of(expression):
    """The nets of one pin connection, which may be a concatenation."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [n for part in split_top(inner) for n in nets_of(part)]
    return [expression]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def read_netlist(path):
    text = open(path).read()
    body = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not body:
        fail(f"{path}: no module")
    instances = {}
    statements = body.group(2).split(";")
    for statement in statements:
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|assign)\b", statement):
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: cannot read the statement {statement[:80]!r}")
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin.group(1)] = nets_of(pin.group(2))
        instances[name] = (cell, pins)
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", body.group(2), re.M):
        outputs.add(match.group(2).lstrip("\\"))
    return instances, outputs


def bus_base(net):
    return re.sub(r"\[\d+\]$", "", net.lstrip("\\"))


def unit_of(name, depth):
    parts = re.split(r"\.(?![^\[]*\])", name)
    # a clock gate belongs to the module that instantiates its wrapper
    while len(parts) > 1 and re.match(r"^(u_icg|\w+_gate(\[\d+\])?)$", parts[-2]):
        parts.pop(-2)
    if len(parts) == 1:
        if name.startswith("spare_"):
            return "spares"
        return "top"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("instances")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--out")
    args = parser.parse_args()

    instances, output_ports = read_netlist(args.netlist)

    power = {}
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{args.instances}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{args.instances}:{number}: cannot read {line[:80]!r}")
            name, cell = fields[0], fields[1]
            try:
                values = [float(v) * 1e3 for v in fields[2:]]
            except ValueError:
                fail(f"{args.instances}:{number}: cannot read {line[:80]!r}")
            power[name] = (cell, values)

    # instances of the table and of the netlist must match (fillers and taps aside)
    listed = {n for n, (c, _) in power.items() if not is_empty(c)}
    netted = {n for n, (c, _) in instances.items() if not is_empty(c)}
    if listed != netted:
        missing = sorted(listed - netted)[:5], sorted(netted - listed)[:5]
        fail(f"the power table and the netlist differ: only in the table {missing[0]}, only in the netlist {missing[1]}")

    driver = {}
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    if net in driver:
                        fail(f"net {net} has two drivers, {driver[net][0]} and {name}")
                    driver[net] = (name, pin)
                else:
                    sinks[net].append((name, pin))

    # the clock network from each clock port
    clock_cells = set()
    gated_flops = set()
    ungated_flops = set()
    clocked_macros = set()
    below = {}
    frontier = [(port, False) for port in CLOCK_PORTS]
    seen_nets = set()
    tree_children = collections.defaultdict(list)
    while frontier:
        net, gated = frontier.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for name, pin in sinks.get(net, []):
            cell = instances[name][0]
            if is_flop(cell) and pin == "CLK":
                (gated_flops if gated else ungated_flops).add(name)
            elif is_macro(cell) and pin == "clk":
                clocked_macros.add(name)
            elif is_gate(cell) and pin == "CLK":
                clock_cells.add(name)
                for out in instances[name][1].get("GCLK", []):
                    frontier.append((out, True))
            elif is_buffer(cell):
                clock_cells.add(name)
                for out in instances[name][1].get("Y", []):
                    frontier.append((out, gated))

    def unit(name):
        return unit_of(name, args.depth)

    # units of the sinks below each clock cell
    def sink_units(name, memo={}):
        if name in memo:
            return memo[name]
        counts = collections.Counter()
        cell, pins = instances[name]
        outs = pins.get("GCLK" if is_gate(cell) else "Y", [])
        for net in outs:
            for child, pin in sinks.get(net, []):
                child_cell = instances[child][0]
                if child in clock_cells:
                    counts.update(sink_units(child))
                elif (is_flop(child_cell) and pin == "CLK") or (is_macro(child_cell) and pin == "clk"):
                    counts[unit(child)] += 1
        memo[name] = counts
        return counts

    sys.setrecursionlimit(100000)

    # combinational cells take the unit of the nearest register, SRAM or port they drive
    label = {}
    queue = collections.deque()
    for name, (cell, pins) in instances.items():
        if is_flop(cell) or is_macro(cell) or is_gate(cell):
            label[name] = unit(name)
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS or pin in ("CLK", "clk"):
                    continue
                for net in nets:
                    queue.append((net, unit(name)))
    for port in output_ports:
        queue.append((port, "ports"))
    seen_nets = set()
    while queue:
        net, owner = queue.popleft()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        if net not in driver:
            continue
        name, _ = driver[net]
        if name in label or name in clock_cells:
            continue
        cell, pins = instances[name]
        label[name] = owner
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                continue
            for input_net in nets:
                queue.append((input_net, owner))

    kinds = ["clock tree buffers", "clock gates", "flip-flops behind a gate", "flip-flops without a gate",
             "combinational cells", "SRAMs (views)", "ties, spares and undriven"]
    by_kind = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    leakage = collections.defaultdict(lambda: [0.0, 0])
    for name, (cell, values) in power.items():
        if is_empty(cell):
            continue
        if name in clock_cells and not is_gate(cell):
            kind = kinds[0]
        elif is_gate(cell):
            kind = kinds[1]
        elif name in gated_flops:
            kind = kinds[2]
        elif is_flop(cell) and name in ungated_flops:
            kind = kinds[3]
        elif is_macro(cell):
            kind = kinds[5]
        elif name in label and not name.startswith("spare_"):
            kind = kinds[4]
        else:
            kind = kinds[6]
        row = by_kind[kind]
        for index in range(4):
            row[index] += values[index]
        row[4] += 1
        if not is_macro(cell):
            leakage[threshold(cell)][0] += values[2]
            leakage[threshold(cell)][1] += 1
        if kind == kinds[0]:
            counts = sink_units(name)
            total = sum(counts.values())
            if total == 0:
                by_unit["clock tree, no sink"][kind] += values[3]
            for owner, count in counts.items():
                by_unit[owner][kind] += values[3] * count / total
        elif kind == kinds[6]:
            by_unit["spares" if name.startswith("spare_") else "other"][kind] += values[3]
        elif is_flop(cell) or is_gate(cell) or is_macro(cell):
            by_unit[unit(name)][kind] += values[3]
        else:
            by_unit[label[name]][kind] += values[3]

    lines = []
    total = sum(row[3] for row in by_kind.values())
    cells_total = sum(row[3] for kind, row in by_kind.items() if kind != kinds[5])
    lines.append("kind\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_of_cells")
    for kind in kinds:
        row = by_kind[kind]
        share = "" if kind == kinds[5] else f"{100 * row[3] / cells_total:.1f}%"
        lines.append(f"{kind}\t{row[4]}\t{row[0]:.3f}\t{row[1]:.3f}\t{row[2]:.4f}\t{row[3]:.3f}\t{share}")
    lines.append(f"all instances\t{sum(r[4] for r in by_kind.values())}\t\t\t\t{total:.3f}\t")
    lines.append(f"standard cells\t\t\t\t\t{cells_total:.3f}\t")
    lines.append("")
    lines.append("threshold\tcells\tleakage_mw")
    for vt in ("RVT", "LVT", "SLVT"):
        lines.append(f"{vt}\t{leakage[vt][1]}\t{leakage[vt][0]:.4f}")
    lines.append("")
    short = ["clock tree buffers", "clock gates", "flip-flops behind a gate", "flip-flops without a gate", "combinational cells"]
    lines.append("unit\t" + "\t".join(k.replace(" ", "_") for k in short) + "\tstandard_cells_mw")
    rows = []
    for owner, values in by_unit.items():
        cells = sum(values[k] for k in short)
        rows.append((cells, owner, values))
    for cells, owner, values in sorted(rows, reverse=True):
        if cells == 0 and not values.get(kinds[6]):
            continue
        lines.append(owner + "\t" + "\t".join(f"{values[k]:.3f}" for k in short) + f"\t{cells:.3f}")
    lines.append("")
    lines.append(f"flip-flops: {len(gated_flops)} behind a gate, {len(ungated_flops)} without; clock cells {len(clock_cells)}; "
                 f"SRAM clock pins {len(clocked_macros)}")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
