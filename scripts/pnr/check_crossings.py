#!/usr/bin/env python3
# Routed delay of every listed clock crossing against its bound
#
# nextpnr ignores false paths, so each crossing is listed with a bound and read
# back from the routed design. With the routed netlist and its arc delays we
# time every path that starts at a register of one clock and ends at a register
# of another, through any logic between, and match the launching register and
# the capturing one. Without them we fall back on the detailed net timing of the
# report, which sees only direct nets: nextpnr writes one launch clock per net
# there, so a net that carries two clocks hides one of them.
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import worst_paths  # noqa: E402


class CrossingError(Exception):
    pass


class Pattern:
    """Patterns on a cell's name; one match is enough.

    Source-line patterns are refused, because any edit above the line breaks them.
    """

    def __init__(self, text):
        self.pattern = text
        self.names = []
        for part in text.split():
            if part.startswith("src:"):
                raise re.error(f"'{part}' names a source line, give a cell name pattern")
            self.names.append(re.compile(part))
        if not self.names:
            raise re.error("empty pattern")

    def search(self, name):
        return any(regex.search(name) for regex in self.names)


def read_crossings(path):
    crossings = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) not in (3, 4):
                raise CrossingError(f"{path}:{number}: expected source, destination and bound separated by tabs, "
                                    f"then an optional spread")
            source, destination, bound = fields[:3]
            try:
                limit = None if bound == "-" else float(bound)
                spread = float(fields[3]) if len(fields) == 4 else None
                crossings.append((number, Pattern(source), Pattern(destination), limit, spread))
            except re.error as problem:
                raise CrossingError(f"{path}:{number}: bad pattern ({problem})")
            except ValueError:
                raise CrossingError(f"{path}:{number}: bound '{bound}' is neither a number of ns nor '-'")
            if (limit is not None and limit <= 0) or (spread is not None and spread <= 0):
                raise CrossingError(f"{path}:{number}: bounds must be positive")
    if not crossings:
        raise CrossingError(f"{path}: no crossings listed")
    return crossings


def clock_of(event):
    return None if event in ("<async>", "") else event


def report_arcs(path):
    with open(path) as handle:
        report = json.load(handle)
    nets = report.get("detailed_net_timings")
    if not nets:
        raise CrossingError(f"{path}: no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
    arcs = []
    for net in nets:
        launch = clock_of(net.get("event", ""))
        for end in net.get("endpoints", []):
            capture = clock_of(end.get("event", ""))
            if launch and capture and launch != capture:
                arcs.append((net["driver"], end["cell"], end["port"], max(end["delay"]), launch, capture, "", ""))
    return arcs


def short_clock(net):
    return net.replace("$glbnet$", "").split(".")[-1] if net else None


def netlist_arcs(routed, delays):
    """Every register-to-register path between two clocks, with its routed delay.

    The launch clock of a LUT RAM output is its write clock and its own
    write-to-output delay is left out, since nextpnr has no figure for it.
    Clock cell controls (edge clock stop, divider reset) end at the clock they
    control.
    """
    try:
        cells, names, fanout = worst_paths.load_design(routed, delays)
    except worst_paths.PathError as problem:
        raise CrossingError(str(problem))

    def launch(name, cell, port):
        start = worst_paths.start_clock(cell, port)
        if start:
            return start[0], short_clock(worst_paths.clock_of(cell, start[1], names))
        if cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM" and port == "F":
            return 0.0, short_clock(worst_paths.clock_of(cell, "WCK", names))
        if cell["type"] == "TRELLIS_IO" and port == "O":
            return 0.0, "pad"
        if cell["type"] == "EHXPLLL" and port == "LOCK":
            return 0.0, "lock"
        return None

    # A gearbox reset acts in the edge clock, which is where its crossing ends
    controlled = {("ECLKSYNCB", "STOP"): "ECLKO", ("CLKDIVF", "RST"): "CDIVX", ("IOLOGIC", "LSR"): "ECLK"}

    def capture(cell, port):
        setup = worst_paths.endpoint_setup(cell, port)
        if setup and not (cell["type"] == "IOLOGIC" and port == "LSR"):
            return setup[0], short_clock(worst_paths.clock_of(cell, setup[1], names))
        out = controlled.get((cell["type"], port))
        if out:
            return 0.0, short_clock(worst_paths.clock_of(cell, out, names))
        if cell["type"] == "EHXPLLL" and port == "RST":
            return 0.0, "pll"
        return None

    # Launch clocks reaching every combinational output, in topological order
    outputs_of = collections.defaultdict(list)
    inputs_of = collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, out, delay in worst_paths.arcs_of(name, cell):
            outputs_of[(name, pin)].append((out, delay))
            inputs_of[(name, out)].append((pin, delay))
    driver_of = {}
    indegree = collections.Counter()
    for node, users in fanout.items():
        for user, user_port, delay, net in users:
            driver_of[(user, user_port)] = (node, delay, net)
            for out, _ in outputs_of.get((user, user_port), []):
                indegree[(user, out)] += 1
    starts, clocks = {}, collections.defaultdict(set)
    for node in fanout:
        began = launch(node[0], cells[node[0]], node[1])
        if began and began[1]:
            starts[node] = began
            clocks[node].add(began[1])
    ready = collections.deque(node for node in fanout if indegree[node] == 0)
    while ready:
        node = ready.popleft()
        for user, user_port, _, _ in fanout.get(node, []):
            clocks[(user, user_port)] |= clocks[node]
            for out, _ in outputs_of.get((user, user_port), []):
                if (user, out) not in starts:
                    clocks[(user, out)] |= clocks[node]
                indegree[(user, out)] -= 1
                if indegree[(user, out)] == 0:
                    ready.append((user, out))

    # Longest path from each foreign launching register to each crossing endpoint
    arcs = []
    for (user, user_port), (node, delay, net) in driver_of.items():
        ended = capture(cells[user], user_port)
        if not ended or not ended[1]:
            continue
        foreign = clocks[(user, user_port)] - {ended[1]}
        if not foreign:
            continue
        best = {}
        stack = [(node, delay + ended[0])]
        while stack:
            current, suffix = stack.pop()
            if foreign.isdisjoint(clocks[current]):
                continue
            if current in starts:
                offset, clock = starts[current]
                if clock in foreign:
                    total = offset + suffix
                    if total > best.get(current, (-1.0,))[0]:
                        best[current] = (total, clock)
                continue
            for pin, cell_delay in inputs_of.get(current, []):
                upstream = driver_of.get((current[0], pin))
                if upstream:
                    stack.append((upstream[0], suffix + cell_delay + upstream[1]))
        for (source, port), (total, clock) in best.items():
            arcs.append((source, user, user_port, total, clock, ended[1],
                         worst_paths.source_line(cells[source]), worst_paths.source_line(cells[user])))
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Check routed clock crossings against their bounds")
    parser.add_argument("--report", help="nextpnr report written with --detailed-timing-report")
    parser.add_argument("--routed", help="routed netlist, to time paths through logic")
    parser.add_argument("--delays", help="arc delays of the routed netlist, written by route_delays.py")
    parser.add_argument("--crossings", required=True)
    parser.add_argument("--allow-unlisted", action="store_true",
                        help="report crossings missing from the list without failing")
    arguments = parser.parse_args()
    try:
        crossings = read_crossings(arguments.crossings)
        if arguments.routed or arguments.delays:
            if not (arguments.routed and arguments.delays):
                raise CrossingError("--routed and --delays go together")
            arcs = netlist_arcs(arguments.routed, arguments.delays)
        elif arguments.report:
            arcs = report_arcs(arguments.report)
        else:
            raise CrossingError("give --routed and --delays, or --report")
    except (OSError, json.JSONDecodeError, CrossingError) as problem:
        print(f"crossings: FAIL, {problem}")
        return 1

    problems, lines = evaluate(crossings, arcs, arguments.crossings, arguments.allow_unlisted)
    print("\n".join(lines))
    for problem in problems:
        print(f"crossings: {problem}")
    if problems:
        print(f"crossings: FAIL, {len(problems)} problems")
        return 1
    print(f"crossings: PASS, {len(crossings)} crossings within their bounds, {len(arcs)} arcs all listed")
    return 0


def evaluate(crossings, arcs, table="the crossing list", allow_unlisted=False):
    """Problems of one crossing list against the arcs, and the lines of its table."""
    problems, claimed = [], set()
    lines = [f"{'line':>4} {'paths':>5} {'worst ns':>8} {'bound ns':>8}  result  source -> destination"]
    for number, source, destination, bound, spread in crossings:
        matched = [arc for arc in arcs if source.search(arc[0]) and destination.search(arc[1])]
        shown = "-" if bound is None else f"{bound:.3f}"
        if not matched:
            problems.append(f"line {number}: no routed crossing from '{source.pattern}' to '{destination.pattern}'")
            lines.append(f"{number:>4} {0:>5} {'-':>8} {shown:>8}  MISSING {source.pattern} -> {destination.pattern}")
            continue
        worst = max(matched, key=lambda arc: arc[3])
        claimed.update(matched)
        result = "LISTED" if bound is None else "PASS"
        if bound is not None and worst[3] > bound:
            result = "FAIL"
            problems.append(f"line {number}: {worst[0]} -> {worst[1]}.{worst[2]} routes in {worst[3]:.3f} ns, "
                            f"bound {bound:.3f} ns")
        if spread is not None:
            least = min(arc[3] for arc in matched)
            if worst[3] - least > spread:
                result = "FAIL"
                problems.append(f"line {number}: the paths differ by {worst[3] - least:.3f} ns, "
                                f"bound {spread:.3f} ns")
        lines.append(f"{number:>4} {len(matched):>5} {worst[3]:>8.3f} {shown:>8}  {result:<7} "
                     f"{source.pattern} -> {destination.pattern}")

    unlisted = [arc for arc in arcs if arc not in claimed]
    for arc in unlisted[:20]:
        lines.append(f"crossings: unlisted {arc[4]} -> {arc[5]}: {arc[0]} -> {arc[1]}.{arc[2]} ({arc[3]:.3f} ns) "
                     f"[{arc[6]} -> {arc[7]}]")
    if unlisted and not allow_unlisted:
        problems.append(f"{len(unlisted)} crossing arcs are not in {table}")
    return problems, lines


if __name__ == "__main__":
    sys.exit(main())
