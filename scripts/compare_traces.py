#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import sys

STREAM_PORTS = ("in_valid", "in_ready", "in_data", "llr_valid", "llr_ready", "llr_data", "llr_last",
                "apr_valid", "apr_ready", "apr_data")
BUS_PORTS = ("hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata")
CLOCKS = ("clk", "hclk")
REVISION_ADDRESS = 0x014


class TraceError(Exception):
    pass


def normalize(value, width):
    value = value.lower()
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xz" else "0"
    return fill * (width - len(value)) + value


def show(value):
    if set(value) <= {"0", "1"}:
        return "0x%x" % int(value, 2)
    return "b" + value


def unknown_only(expected, got):
    return all(left in "xz" or right in "xz" for left, right in zip(expected, got) if left != right)


def read_header(stream, scope):
    path = []
    ports = {}
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and ".".join(path) == scope:
            ports[words[4]] = (words[3], int(words[2]))
        elif words[0] == "$enddefinitions":
            return ports
    raise TraceError("no end of definitions")


# Each clock edge samples the values held before the time step of the edge,
# as a flip-flop does, so changes driven at the edge itself are not seen.
def read_trace(file_name, scope):
    if not os.path.exists(file_name):
        raise TraceError("no dump")
    if os.path.getsize(file_name) == 0:
        raise TraceError("empty dump")
    with open(file_name, "r", errors="replace") as stream:
        ports = read_header(stream, scope)
        missing = [name for name in CLOCKS + STREAM_PORTS + BUS_PORTS if name not in ports]
        if missing:
            raise TraceError("no %s in scope %s" % (", ".join(missing), scope))

        names = {}
        widths = {}
        for name in CLOCKS + STREAM_PORTS + BUS_PORTS:
            code, width = ports[name]
            names.setdefault(code, []).append(name)
            widths[name] = width
        values = {name: "x" * widths[name] for name in widths}
        stream_samples = []
        bus_samples = []
        pending = []
        time = None

        def close_step():
            clock_rises = False
            bus_rises = False
            for name, value in pending:
                if name == "clk" and values["clk"] != "1" and value == "1":
                    clock_rises = True
                if name == "hclk" and values["hclk"] != "1" and value == "1":
                    bus_rises = True
            if clock_rises:
                stream_samples.append((time, tuple(values[name] for name in STREAM_PORTS)))
            if bus_rises:
                bus_samples.append((time, tuple(values[name] for name in BUS_PORTS)))
            for name, value in pending:
                values[name] = value
            pending.clear()

        for line in stream:
            head = line[:1]
            if head == "#":
                close_step()
                time = int(line[1:])
            elif head in ("b", "B"):
                value, code = line[1:].split()
                for name in names.get(code, ()):
                    pending.append((name, normalize(value, widths[name])))
            elif head and head in "01xXzZ":
                code = line[1:].strip()
                for name in names.get(code, ()):
                    pending.append((name, normalize(head, widths[name])))
        close_step()

    if not stream_samples or not bus_samples:
        raise TraceError("no rising edge of %s" % ("clk" if not stream_samples else "hclk"))
    return stream_samples, bus_samples


# The data phase of every transfer to REVISION of the given direction (hwrite
# "0" for reads, "1" for writes), from the cycle after its address phase up to
# the cycle in which hready is high again. hrdata is left out in the data
# phase of every read; hwdata may differ in the data phase of every write.
def revision_phases(bus_samples, hwrite="0"):
    index = {name: position for position, name in enumerate(BUS_PORTS)}
    exempt = set()
    reads = 0
    for cycle, (_, values) in enumerate(bus_samples):
        if values[index["hsel"]] != "1" or values[index["hready"]] != "1" or values[index["hwrite"]] != hwrite:
            continue
        if values[index["htrans"]][0] != "1" or values[index["hsize"]] != "010":
            continue
        if values[index["haddr"]] != format(REVISION_ADDRESS, "012b"):
            continue
        reads += 1
        data = cycle + 1
        while data < len(bus_samples):
            exempt.add(data)
            if bus_samples[data][1][index["hready"]] == "1":
                break
            data += 1
    return exempt, reads


def compare_samples(kind, ports, reference, candidate, exempt_port=None, exempt=(), stimulus=None,
                    stimulus_cycles_allowed=()):
    """stimulus: (port, reference value, candidate value) of a bench input that
    differs by design: such a difference, in a cycle of stimulus_cycles_allowed,
    is counted apart and fails nothing"""
    first = None
    cycles = 0
    counts = {}
    stimulus_cycles = 0
    for cycle in range(min(len(reference), len(candidate))):
        time, expected = reference[cycle]
        _, got = candidate[cycle]
        if expected == got:
            continue
        differing = [position for position in range(len(ports)) if expected[position] != got[position]]
        if cycle in exempt:
            differing = [position for position in differing if ports[position] != exempt_port]
        if stimulus is not None:
            port, reference_value, candidate_value = stimulus
            kept = [position for position in differing
                    if not (cycle in stimulus_cycles_allowed and ports[position] == port
                            and expected[position] == reference_value
                            and got[position] == candidate_value)]
            stimulus_cycles += len(kept) < len(differing)
            differing = kept
        if not differing:
            continue
        cycles += 1
        for position in differing:
            counts[ports[position]] = counts.get(ports[position], 0) + 1
        if first is None:
            position = differing[0]
            first = "%s cycle %d (%d ps) %s candidate %s reference %s" % (
                kind, cycle + 1, time, ports[position], show(got[position]), show(expected[position]))
            if unknown_only(expected[position], got[position]):
                first += " (unknown bits only)"
    if len(reference) != len(candidate):
        cycles += 1
        counts["%s cycles" % kind] = 1
        if first is None:
            first = "%s cycles candidate %d reference %d" % (kind, len(candidate), len(reference))
    ports_text = ", ".join("%s %d" % (name, count) for name, count in counts.items())
    return cycles, first, ports_text, stimulus_cycles


def compare_run(job):
    run, reference_file, candidate_file, scope, delay, revisions = job
    try:
        reference_stream, reference_bus = read_trace(reference_file, scope)
    except (TraceError, OSError, ValueError) as error:
        return False, "cannot read %s: %s" % (reference_file, error)
    try:
        candidate_stream, candidate_bus = read_trace(candidate_file, scope)
    except (TraceError, OSError, ValueError) as error:
        return False, "cannot read %s: %s" % (candidate_file, error)

    # a delayed candidate holds its first sample for the added cycles
    if delay > 0:
        candidate_stream = [candidate_stream[0]] * delay + candidate_stream

    exempt, reads = revision_phases(reference_bus)
    data = BUS_PORTS.index("hrdata")
    revision_differs = sum(1 for cycle in exempt if cycle < min(len(reference_bus), len(candidate_bus))
                           and reference_bus[cycle][1][data] != candidate_bus[cycle][1][data])
    stream_cycles, stream_first, stream_ports, _ = compare_samples("clk", STREAM_PORTS, reference_stream,
                                                                   candidate_stream)
    # the bench writes its expected REVISION to the read-only register, so
    # hwdata carries each release's own value in the data phase of that write
    stimulus = None
    writes = set()
    if revisions is not None:
        stimulus = ("hwdata",) + tuple(format(value, "032b") for value in revisions)
        writes, _ = revision_phases(reference_bus, "1")
    bus_cycles, bus_first, bus_ports, stimulus_cycles = compare_samples(
        "hclk", BUS_PORTS, reference_bus, candidate_bus, "hrdata", exempt, stimulus, writes)
    summary = "%d clk and %d hclk cycles, %d REVISION reads with hrdata different in %d" % (
        len(reference_stream), len(reference_bus), reads, revision_differs)
    if revisions is not None:
        summary += ", hwdata 0x%x against 0x%x in %d" % (revisions[1], revisions[0], stimulus_cycles)
    if stream_cycles == 0 and bus_cycles == 0:
        return True, "equal, " + summary
    details = []
    if stream_cycles:
        details.append("clk cycles differing %d (%s), first %s" % (stream_cycles, stream_ports, stream_first))
    if bus_cycles:
        details.append("hclk cycles differing %d (%s), first %s" % (bus_cycles, bus_ports, bus_first))
    return False, "DIFFER, %s; %s" % ("; ".join(details), summary)


def read_runs(file_name):
    runs = []
    with open(file_name) as stream:
        for line in stream:
            if line.strip():
                run, _, arguments = line.strip().partition(" ")
                runs.append((run, arguments))
    return runs


def main():
    parser = argparse.ArgumentParser(description="Compare the port traces of two releases run by run.")
    parser.add_argument("reference", help="folder of the reference dumps and runs.txt")
    parser.add_argument("candidate", help="folder of the candidate dumps and runs.txt")
    parser.add_argument("--scope", default="mdet_tb.dut", help="instance whose ports are compared")
    parser.add_argument("--delay-cycles", type=int, default=0, help="clk cycles added at the start of the candidate")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--revision-write", nargs=2, metavar=("REFERENCE", "CANDIDATE"),
                        type=lambda text: int(text, 0),
                        help="the REVISION values that each bench writes to the read-only register: hwdata "
                             "that differs by exactly these two values in the data phase of a write to "
                             "REVISION is counted apart")
    options = parser.parse_args()

    try:
        runs = read_runs(os.path.join(options.reference, "runs.txt"))
        candidate_runs = read_runs(os.path.join(options.candidate, "runs.txt"))
    except OSError as error:
        print("cannot read the list of runs: %s" % error)
        return 2
    if not runs:
        print("no runs listed in %s" % os.path.join(options.reference, "runs.txt"))
        return 2
    if runs != candidate_runs:
        print("the two folders list different runs or plusargs")
        return 1

    jobs = [(run, os.path.join(options.reference, run + ".vcd"), os.path.join(options.candidate, run + ".vcd"),
             options.scope, options.delay_cycles, options.revision_write) for run, _ in runs]
    with multiprocessing.Pool(max(1, options.jobs)) as pool:
        results = pool.map(compare_run, jobs)

    equal = 0
    for (run, arguments), (same, text) in zip(runs, results):
        equal += same
        print("%s %s: %s" % (run, arguments, text))
    print("%d equal, %d differ" % (equal, len(runs) - equal))
    print("traces: %s" % ("EQUAL" if equal == len(runs) else "DIFFER"))
    return 0 if equal == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main())
