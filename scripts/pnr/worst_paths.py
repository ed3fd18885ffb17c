#!/usr/bin/env python3
# Worst setup paths of one clock, one per distinct pair of start and end source lines
#
# nextpnr reports one critical path per clock. To see the other causes we time
# the routed netlist again from the routed delay of every arc (written by
# route_delays.py) and a table of cell delays. The cell delays are those that
# nextpnr-ecp5 prints for speed grade 8 in its path reports, and arcs it never
# printed take the nearest kind. With --report the worst path of the clock is
# compared with nextpnr's own, which it has matched on every run so far.
import argparse
import collections
import json
import re
import sys

CLOCK_TO_Q = {"TRELLIS_FF": 0.395, "DP16KD": 4.26, "IOLOGIC": 0.395, "DPRAM": 0.395}
SETUP = {"DI": 0.0, "M": 0.0, "CE": 0.0, "LSR": 0.287}
LUT = 0.18
CARRY_IN_TO_OUT = {"COMB0": 0.056, "COMB1": 0.0}
CARRY_TO_SUM = 0.328
INPUT_TO_CARRY = 0.355
FF_INPUTS = ("DI", "M", "CE", "LSR")


class PathError(Exception):
    pass


def clock_nets(module):
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if bit not in names or len(name) < len(names[bit]):
                names[bit] = name
    return names


def clock_of(cell, port, names):
    bits = cell["connections"].get(port, [])
    return names.get(bits[0]) if bits else None


def source_line(cell):
    return cell.get("attributes", {}).get("src", "").split("|")[0] or "(no source)"


def arcs_of(name, cell):
    """Combinational arcs of a cell as (input, output, delay)."""
    kind = cell["type"]
    if kind == "TRELLIS_RAMW":
        return [(f"{pin}{half}", out, 0.0) for half in "01" for pin in "ABCD" for out in
                ("WDO0", "WDO1", "WDO2", "WDO3", "WADO0", "WADO1", "WADO2", "WADO3")]
    if kind != "TRELLIS_COMB":
        return []
    mode = cell["parameters"].get("MODE", "LOGIC")
    if mode == "CCU2":
        half = "COMB1" if name.endswith("$CCU2_COMB1") else "COMB0"
        arcs = [(pin, "F", CARRY_TO_SUM) for pin in "ABCD"]
        arcs += [(pin, "FCO", INPUT_TO_CARRY) for pin in "ABCD"]
        arcs += [("FCI", "F", CARRY_TO_SUM), ("FCI", "FCO", CARRY_IN_TO_OUT[half])]
        return arcs
    if mode == "RAMW_BLOCK":
        return []
    return [(pin, "F", LUT) for pin in "ABCD"]


def endpoint_setup(cell, port):
    kind = cell["type"]
    mode = cell.get("parameters", {}).get("MODE", "")
    if kind == "TRELLIS_FF" and port in FF_INPUTS:
        return SETUP[port], "CLK"
    if kind == "TRELLIS_COMB" and mode == "DPRAM" and (port in ("WD", "WRE") or port.startswith("WAD")):
        return 0.0, "WCK"
    if kind == "DP16KD" and re.match(r"(DI|AD|CE|OCE|WE|CS)[AB]", port):
        return 0.0, "CLK" + port[-1]
    if kind == "IOLOGIC" and port.startswith("TXDATA"):
        return 0.0, "CLK"
    return None


def start_clock(cell, port):
    kind = cell["type"]
    if kind == "TRELLIS_FF" and port == "Q":
        return CLOCK_TO_Q["TRELLIS_FF"], "CLK"
    if kind == "DP16KD" and port.startswith("DO"):
        return CLOCK_TO_Q["DP16KD"], "CLK" + port[2]
    if kind == "IOLOGIC" and port.startswith("RXDATA"):
        return CLOCK_TO_Q["IOLOGIC"], "CLK"
    return None


def load_design(routed, delays):
    """Cells, net names by bit and the routed fanout of every driver port."""
    try:
        with open(routed) as handle:
            module = json.load(handle)["modules"]["top"]
    except (OSError, json.JSONDecodeError, KeyError) as problem:
        raise PathError(f"{routed}: {problem}")
    cells = module["cells"]
    names = clock_nets(module)
    fanout = collections.defaultdict(list)
    arc_count = 0
    try:
        with open(delays) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise PathError(f"{delays}:{number} is not a delay row")
                driver, driver_port, user, user_port, delay, net = fields
                if driver not in cells or user not in cells:
                    raise PathError(f"{delays}:{number} names a cell that is not in {routed}")
                fanout[(driver, driver_port)].append((user, user_port, float(delay), net))
                arc_count += 1
    except (OSError, ValueError) as problem:
        raise PathError(f"{delays}: {problem}")
    if not arc_count:
        raise PathError(f"{delays} holds no arc")
    return cells, names, fanout


def main():
    parser = argparse.ArgumentParser(description="List the worst paths of a clock in a routed design")
    parser.add_argument("--routed", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--delays", required=True, help="arc delays written by route_delays.py")
    parser.add_argument("--clock", required=True, help="clock net, for example core_clk")
    parser.add_argument("--period", type=float, required=True, help="period in ns")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--report", help="nextpnr report, to compare our worst path with its own")
    parser.add_argument("--skip", help="leave out pairs whose start or end source line matches this pattern")
    arguments = parser.parse_args()

    try:
        cells, names, fanout = load_design(arguments.routed, arguments.delays)
    except PathError as problem:
        print(f"paths: FAIL, {problem}")
        return 1
    clock = re.compile(rf"(^|[.$]){re.escape(arguments.clock)}$")

    # Combinational graph, walked in topological order from every driver
    outputs_of = collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, out, delay in arcs_of(name, cell):
            outputs_of[(name, pin)].append((out, delay))
    indegree = collections.Counter()
    for users in fanout.values():
        for user, user_port, _, _ in users:
            for out, _ in outputs_of.get((user, user_port), []):
                indegree[(user, out)] += 1

    arrival, previous, seen_inputs = {}, {}, {}
    for name, cell in cells.items():
        for port in cell["port_directions"]:
            start = start_clock(cell, port)
            if start and clock.search(clock_of(cell, start[1], names) or ""):
                arrival[(name, port)] = start[0]
                previous[(name, port)] = None

    ready = collections.deque(node for node in fanout if indegree[node] == 0)
    endpoints, visited = [], 0
    while ready:
        node = ready.popleft()
        visited += 1
        time = arrival.get(node)
        for user, user_port, delay, net in fanout.get(node, []):
            key = (user, user_port)
            if time is not None:
                when = time + delay
                if when > seen_inputs.get(key, (-1.0,))[0]:
                    seen_inputs[key] = (when, node, net, delay)
                setup = endpoint_setup(cells[user], user_port)
                if setup and clock.search(clock_of(cells[user], setup[1], names) or ""):
                    endpoints.append((when + setup[0], user, user_port))
            for out, cell_delay in outputs_of.get(key, []):
                target = (user, out)
                if time is not None and time + delay + cell_delay > arrival.get(target, -1.0):
                    arrival[target] = time + delay + cell_delay
                    previous[target] = key
                indegree[target] -= 1
                if indegree[target] == 0:
                    ready.append(target)
    stuck = sum(1 for node, count in indegree.items() if count > 0)
    if stuck:
        print(f"paths: {stuck} combinational outputs sit on loops and were not timed")

    if not endpoints:
        print(f"paths: FAIL, no timed endpoint on a clock named {arguments.clock}")
        return 1

    def trace(user, user_port):
        steps = []
        key = (user, user_port)
        while key is not None:
            when, node, net, delay = seen_inputs[key]
            steps.append(("route", net, delay, node, key))
            key = previous.get(node)
            if key is not None:
                steps.append(("logic", node[0], arrival[node] - seen_inputs[key][0], key, node))
        steps.reverse()
        return steps

    worst = collections.OrderedDict()
    failing = collections.Counter()
    for total, user, user_port in sorted(endpoints, reverse=True):
        steps = trace(user, user_port)
        first = steps[0][3][0]
        signature = (source_line(cells[first]), source_line(cells[user]))
        if total > arguments.period:
            failing[signature] += 1
        if arguments.skip and any(re.search(arguments.skip, line) for line in signature):
            continue
        if signature not in worst:
            worst[signature] = (total, user, user_port, steps)

    over = sum(1 for total, _, _ in endpoints if total > arguments.period)
    print(f"paths: {arguments.clock}, {len(endpoints)} endpoints timed, {over} over {arguments.period:.2f} ns")
    if arguments.report:
        with open(arguments.report) as handle:
            report = json.load(handle)
        for path in report.get("critical_paths", []):
            if path["from"] == path["to"] and clock.search(path["from"].split()[-1]):
                print(f"paths: nextpnr's own worst {sum(s['delay'] for s in path['path']):.2f} ns, "
                      f"ours {max(endpoints)[0]:.2f} ns")
    for index, (signature, (total, user, user_port, steps)) in enumerate(worst.items()):
        if index == arguments.count:
            break
        logic = sum(step[2] for step in steps if step[0] == "logic")
        route = sum(step[2] for step in steps if step[0] == "route")
        start = steps[0][3]
        clock_to_q = arrival[start]
        levels = sum(1 for step in steps if step[0] == "logic")
        print(f"\n{index + 1}. {total:.2f} ns, {levels} cells between, logic {logic + clock_to_q:.2f} ns, "
              f"route {route:.2f} ns, {failing[signature]} endpoints of this pair fail")
        print(f"   from {start[0]}.{start[1]} [{signature[0]}]")
        for step in steps:
            if step[0] == "route" and step[2] >= 0.8:
                print(f"   route {step[2]:5.2f} ns  {step[1]}")
        print(f"   to   {user}.{user_port} [{signature[1]}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
