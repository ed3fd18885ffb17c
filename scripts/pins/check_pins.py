#!/usr/bin/env python3
# Pin plan check against the LPF, the top level, the pin table and the chip database
import argparse
import json
import os
import re
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"
COMPLEMENT = {"A": "B", "C": "D"}
DIFFERENTIAL = {"LVDS"}
BANK_VOLTAGE_OF_TYPE = {"LVDS": "2.5", "LVCMOS33": "3.3", "LVCMOS25": "2.5"}


class PlanError(Exception):
    pass


def load_database(root):
    path = os.path.join(root, "ECP5", DEVICE, "iodb.json")
    if not os.path.isfile(path):
        raise PlanError(f"chip database {path} not found")
    with open(path) as handle:
        database = json.load(handle)
    if PACKAGE not in database.get("packages", {}):
        raise PlanError(f"package {PACKAGE} missing from {path}")
    balls = database["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    sites = {(s["row"], s["col"], s["pio"]): ball for ball, s in balls.items()}
    right_column = max(s["col"] for s in balls.values())
    return balls, metadata, sites, right_column


def read_lpf(paths):
    sites, iobufs, frequencies = {}, {}, {}
    statement = re.compile(r'^\s*(LOCATE|IOBUF|FREQUENCY|BLOCK|SYSCONFIG)\b(.*)$', re.I)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for number, raw in enumerate(text.split(";"), 1):
            line = re.sub(r"#[^\n]*", "", raw).strip()
            if not line:
                continue
            match = statement.match(line)
            if not match:
                raise PlanError(f"{path}: cannot parse statement '{line}'")
            verb, rest = match.group(1).upper(), match.group(2)
            if verb == "LOCATE":
                found = re.match(r'\s*COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*$', rest, re.I)
                if not found:
                    raise PlanError(f"{path}: cannot parse LOCATE '{line}'")
                port, ball = found.groups()
                sites.setdefault(port, []).append(ball)
            elif verb == "IOBUF":
                found = re.match(r'\s*PORT\s+"([^"]+)"((?:\s+\w+\s*=\s*[\w.]+)*)\s*$', rest, re.I)
                if not found:
                    raise PlanError(f"{path}: cannot parse IOBUF '{line}'")
                port, attributes = found.groups()
                entry = iobufs.setdefault(port, {})
                for key, value in re.findall(r"(\w+)\s*=\s*([\w.]+)", attributes):
                    entry[key.upper()] = value.upper()
            elif verb == "FREQUENCY":
                found = re.match(r'\s*(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ\s*$', rest, re.I)
                if not found:
                    raise PlanError(f"{path}: cannot parse FREQUENCY '{line}'")
                kind, name, value = found.groups()
                frequencies[(kind.upper(), name)] = float(value)
    return sites, iobufs, frequencies


def read_top(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    header = re.search(r"\bmodule\s+\w+\s*(?:import\s+[\w:*,\s]+;\s*)*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        raise PlanError(f"{path}: no module header found")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*$")
    for item in header.group(1).split(","):
        item = item.strip()
        if not item:
            continue
        match = declaration.match(item)
        if not match:
            raise PlanError(f"{path}: cannot parse port '{item}'")
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports[name] = direction
        else:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise PlanError(f"{path}: no ports found")
    return ports


def read_simple_tables(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    tables, index = [], 0
    while index < len(lines):
        if re.match(r"^=+( +=+)+\s*$", lines[index]):
            border = lines[index]
            spans = [(m.start(), m.end()) for m in re.finditer(r"=+", border)]
            rows, index = [], index + 1
            borders_seen = 1
            while index < len(lines) and borders_seen < 3:
                line = lines[index]
                if line.strip() == border.strip():
                    borders_seen += 1
                elif line.strip():
                    cells = []
                    for number, (start, end) in enumerate(spans):
                        stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
                        cells.append(line[start:stop].strip())
                    rows.append(cells)
                index += 1
            if rows:
                tables.append((rows[0], rows[1:]))
        else:
            index += 1
    return tables


def read_pinout(path):
    pins, banks = None, None
    for heading, rows in read_simple_tables(path):
        names = [cell.lower() for cell in heading]
        if names[:2] == ["port", "ball"]:
            if pins is not None:
                raise PlanError(f"{path}: more than one pin table")
            pins = {}
            for row in rows:
                entry = dict(zip(names, row))
                if entry["port"] in pins:
                    raise PlanError(f"{path}: port {entry['port']} listed twice")
                pins[entry["port"]] = entry
        elif names[:2] == ["bank", "vccio"]:
            banks = {int(row[0]): row[1].replace("V", "").strip() for row in rows}
    if pins is None:
        raise PlanError(f"{path}: no pin table (columns Port, Ball, ...) found")
    if banks is None:
        raise PlanError(f"{path}: no bank table (columns Bank, VCCIO) found")
    return pins, banks


def check(arguments):
    errors = []
    balls, metadata, sites_by_location, right_column = load_database(arguments.database)
    sites, iobufs, frequencies = read_lpf(arguments.lpf)
    tops = [read_top(path) for path in arguments.top]
    for path, ports in zip(arguments.top[1:], tops[1:]):
        if ports != tops[0]:
            errors.append(f"ports of {path} differ from {arguments.top[0]}")
    ports = tops[0]
    pinout, bank_voltage = read_pinout(arguments.pinout)

    used = {}
    bank_types = {}
    for port, direction in sorted(ports.items()):
        placed = sites.get(port)
        if not placed:
            errors.append(f"{port}: no LOCATE site")
            continue
        if len(placed) > 1:
            errors.append(f"{port}: located more than once ({', '.join(placed)})")
        ball = placed[-1]
        if ball not in balls:
            errors.append(f"{port}: ball {ball} is not a user I/O of {PACKAGE}")
            continue
        io_type = iobufs.get(port, {}).get("IO_TYPE")
        if not io_type:
            errors.append(f"{port}: no IO_TYPE")
            continue
        site = balls[ball]
        location = (site["row"], site["col"], site["pio"])
        info = metadata.get(location, {})
        bank = info.get("bank")
        on_side = site["col"] in (0, right_column)
        bank_types.setdefault(bank, set()).add(io_type)

        claimed = [ball]
        if io_type in DIFFERENTIAL:
            letter = site["pio"]
            if direction == "output" and not (on_side and letter == "A"):
                errors.append(f"{port}: LVDS output on {ball} ({letter} pin, column {site['col']}), "
                              f"only the A pin of a left or right A/B pair can drive LVDS")
            if direction == "input" and not (on_side and letter in COMPLEMENT):
                errors.append(f"{port}: LVDS input on {ball} ({letter} pin, column {site['col']}), "
                              f"only an A or C pin on the left or right side can receive LVDS")
            if direction == "inout":
                errors.append(f"{port}: LVDS on a bidirectional port")
            partner = sites_by_location.get((site["row"], site["col"], COMPLEMENT.get(letter, "?")))
            if partner is None:
                errors.append(f"{port}: ball {ball} has no bonded complement pin")
            else:
                claimed.append(partner)
        for claim in claimed:
            if claim in used:
                errors.append(f"{port}: ball {claim} already used by {used[claim]}")
            else:
                used[claim] = port

        if io_type == "LVCMOS33" and direction != "input" and "DRIVE" not in iobufs[port]:
            errors.append(f"{port}: LVCMOS33 output without DRIVE")

        required = BANK_VOLTAGE_OF_TYPE.get(io_type)
        if required is None:
            errors.append(f"{port}: IO_TYPE {io_type} is not one the plan uses")
        elif bank_voltage.get(bank) != required:
            errors.append(f"{port}: {io_type} needs a {required} V bank, bank {bank} is "
                          f"{bank_voltage.get(bank, 'not listed')} V in the pin table")

        if port.endswith("_clk") or re.search(r"_clk\[\d+\]$", port):
            if direction == "input" and ("PORT", port) not in frequencies:
                errors.append(f"{port}: clock input without FREQUENCY PORT")
            if direction == "input" and io_type in DIFFERENTIAL:
                function = info.get("function", "")
                if not re.match(r"^PCLKT\d_\d$", function):
                    errors.append(f"{port}: receive clock on {ball} ({function or 'no clock function'}), "
                                  f"it must enter on a PCLKT pin")

        row = pinout.get(port)
        if row is None:
            errors.append(f"{port}: missing from the pin table")
            continue
        letters = site["pio"] + ("/" + COMPLEMENT[site["pio"]] if io_type in DIFFERENTIAL else "")
        expected = {
            "ball": ball,
            "bank": str(bank),
            "pair": f"{site['row']} {letters}" if io_type in DIFFERENTIAL else "",
            "direction": {"input": "in", "output": "out", "inout": "inout"}[direction],
            "standard": io_type,
        }
        for column, value in expected.items():
            if column not in row:
                errors.append(f"pin table has no column {column}")
                continue
            listed = row[column].replace("-", "").strip() if column == "pair" else row[column]
            if listed != value:
                errors.append(f"{port}: pin table says {column} '{row[column]}', "
                              f"LPF and database give '{value}'")

    for port in sorted(set(pinout) - set(ports)):
        errors.append(f"{port}: in the pin table but not a top-level port")
    for port in sorted(set(sites) - set(ports)):
        errors.append(f"{port}: located in the LPF but not a top-level port")
    for bank, types in sorted(bank_types.items(), key=lambda item: str(item[0])):
        if "LVCMOS33" in types and types & DIFFERENTIAL:
            errors.append(f"bank {bank} mixes LVCMOS33 with LVDS")
    return errors, len(ports)


def main():
    parser = argparse.ArgumentParser(description="Check the pin plan")
    parser.add_argument("--lpf", action="append", required=True)
    parser.add_argument("--top", action="append", required=True)
    parser.add_argument("--pinout", required=True)
    parser.add_argument("--database", default=os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
    arguments = parser.parse_args()
    try:
        errors, count = check(arguments)
    except (PlanError, OSError, json.JSONDecodeError, KeyError) as problem:
        print(f"pins: FAIL, {problem}")
        return 1
    for error in errors:
        print(f"pins: {error}")
    if errors:
        print(f"pins: FAIL, {len(errors)} problems")
        return 1
    print(f"pins: PASS, {count} ports checked against {', '.join(arguments.top)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
