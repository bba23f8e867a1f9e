#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# Both sides come from one timer on one corner, so they agree to the last
# printed digit; 1 ps allows for rounding and no more.
TOLERANCE_PS = 1.0

# Ports whose arcs are only required to exist. The scan ports carry data in
# shift mode, which this abstract does not model.
PRESENCE_ONLY = ("scan_",)

# Arcs that must be present for the abstract to be of use at the top
REQUIRED = [
    ("site_", "input", "setup"), ("site_", "input", "hold"),
    ("pos_ready", "input", "setup"), ("pos_ready", "input", "hold"),
    ("site_ready", "output", "clock_to_output"), ("pos_", "output", "clock_to_output"),
    ("apb_", "input", "setup"), ("apb_", "input", "hold"),
    ("apb_", "output", "clock_to_output"),
]

SETUP_CHECKS = ("library setup time", "library recovery time", "clock gating setup time")
HOLD_CHECKS = ("library hold time", "library removal time", "clock gating hold time")


# LIBERTY

class Group:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def find(self, name):
        return [group for group in self.groups if group.name == name]

    def walk(self, name):
        for group in self.groups:
            if group.name == name:
                yield group
            yield from group.walk(name)


TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]', re.S)


def parse_liberty(path):
    text = open(path).read().replace("\\\n", " ")
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*")]
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group.attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    position += 1
                    group.groups.append(child)
                else:
                    group.complex[name].append(values)
                    if tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after {name}")

    name = tokens[0]
    position = 1
    library = Group(name, arguments())
    position += 1
    body(library)
    return library


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", text.strip()) if value]


def table_value(table, load):
    values = numbers(table.complex["values"][0][0])
    if len(values) == 1:
        return values[0]
    index = numbers(table.complex["index_1"][0][0])
    at = 1
    while at < len(index) - 1 and load > index[at]:
        at += 1
    low, high = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)


def model_arcs(path):
    library = parse_liberty(path)
    if library.attributes.get("time_unit") != "1ps" or library.complex["capacitive_load_unit"] != [["1", "fF"]]:
        sys.exit(f"{path}: units are not ps and fF")
    cells = library.find("cell")
    if len(cells) != 1:
        sys.exit(f"{path}: {len(cells)} cells")
    pins = {}
    arcs = {}
    for pin in cells[0].walk("pin"):
        name = pin.args[0]
        pins[name] = "clock" if pin.attributes.get("clock") == "true" else pin.attributes.get("direction")
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "")
            clock = timing.attributes.get("related_pin")
            match = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
            if match:
                for edge in ("rise", "fall"):
                    for table in timing.find(f"{edge}_constraint"):
                        arcs[(name, match.group(1), clock, match.group(2), edge)] = ("check", table)
            elif kind in ("rising_edge", "falling_edge"):
                for edge in ("rise", "fall"):
                    for table in timing.find(f"cell_{edge}"):
                        arcs[(name, "clock_to_output", clock, kind.split("_")[0], edge)] = ("delay", table)
    return pins, arcs


# BLOCK TIMING

ROW = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+(?:([\^v])\s+)?(.*?)\s*$")


def read_path(lines):
    heading = lines[0] + (" " + lines[1].strip() if len(lines) > 1 and lines[1].lstrip().startswith("(") else "")
    start = re.match(r"Startpoint: (\S+) \((.*)\)", heading)
    rows = []
    for line in lines:
        match = ROW.match(line)
        if match and not line.lstrip().startswith(("Startpoint", "Endpoint")):
            delay, time, mark, text = match.groups()
            rows.append((float(delay) if delay else None, float(time), mark, text))
    arrival_at = next(i for i, row in enumerate(rows) if row[3] == "data arrival time")
    launch = re.match(r"clock (\S+) \((rise|fall) edge\)", rows[0][3])
    path = {"start": start.group(1), "start_kind": start.group(2), "arrival": rows[arrival_at][1],
            "launch_clock": launch.group(1) if launch else None,
            "launch_time": rows[0][1] if launch else None,
            "launch_edge": ("rising" if launch.group(2) == "rise" else "falling") if launch else None}
    port_rows = [row for row in rows[:arrival_at] if row[3].endswith(" (in)") and row[3][:-5] == path["start"]]
    path["port_time"] = port_rows[0][1] if port_rows else None
    target = rows[arrival_at + 1:]
    path["check"] = None
    if target:
        capture = re.match(r"clock (\S+) \((rise|fall) edge\)", target[0][3])
        if capture:
            path["capture_clock"] = capture.group(1)
            path["capture_edge"] = "rising" if capture.group(2) == "rise" else "falling"
            pins = [row for row in target if row[2]]
            checks = [row for row in target if row[3] in SETUP_CHECKS + HOLD_CHECKS]
            if pins and checks:
                path["latency"] = pins[-1][1] - target[0][1]
                path["check"] = checks[0][3]
                path["check_delay"] = checks[0][0]
    return path


def read_reference(path):
    ports = {}
    clocks = {}
    reports = defaultdict(list)
    loads = {}
    header = {}
    block = None
    lines = []
    ended = False

    def close():
        if block is None:
            return
        kind, key = block
        if kind == "report":
            paths = []
            current = []
            for line in lines:
                if line.startswith("Startpoint:"):
                    if current:
                        paths.append(read_path(current))
                    current = [line]
                elif current and not line.startswith("[WARNING"):
                    current.append(line)
            if current:
                paths.append(read_path(current))
            reports[key] = paths
        elif kind == "net":
            match = re.search(r"Total capacitance:\s*(-?[\d.]+)", "\n".join(lines))
            if match:
                loads[key] = float(match.group(1))

    for line in open(path):
        line = line.rstrip("\n")
        words = line.split()
        if words[:1] == ["report"] and len(words) == 4:
            close()
            block, lines = ("report", tuple(words[1:])), []
        elif words[:1] == ["net"] and len(words) == 2:
            close()
            block, lines = ("net", words[1]), []
        elif words[:1] == ["port"] and len(words) == 3:
            close()
            block = None
            ports[words[1]] = words[2]
        elif words[:1] == ["clock"] and len(words) >= 3 and block is None:
            clocks[words[1]] = words[2]
        elif words[:1] in (["corner"], ["units"]) and block is None:
            header[words[0]] = words[1:]
        elif words == ["end"]:
            close()
            block = None
            ended = True
        else:
            lines.append(line)
    if not ended:
        sys.exit(f"{path}: no end line, the port timing is incomplete")
    if header.get("units") != ["ps", "fF"]:
        sys.exit(f"{path}: units are not ps and fF")
    return header, ports, clocks, reports, loads


def block_arcs(reference_path):
    header, ports, clocks, reports, loads = read_reference(reference_path)
    expected = {}
    earliest = {}
    other = []
    incomplete = []
    for port, direction in ports.items():
        if direction == "clock":
            continue
        for edge in ("rise", "fall"):
            for delay in ("max", "min"):
                if (port, edge, delay) not in reports:
                    incomplete.append(f"{port} {edge} {delay}")
                    continue
                for path in reports[(port, edge, delay)]:
                    if direction == "input":
                        if path["check"] is None or path["port_time"] is None:
                            other.append(f"{port} {edge} {delay} to {path.get('capture_clock')}")
                            continue
                        data = path["arrival"] - path["port_time"]
                        if delay == "max":
                            kind, margin = "setup", data - path["latency"] - path["check_delay"]
                        else:
                            kind, margin = "hold", path["latency"] - data + path["check_delay"]
                        clock = clocks.get(path["capture_clock"], path["capture_clock"])
                        key = (port, kind, clock, path["capture_edge"], edge)
                        expected[key] = max(margin, expected.get(key, margin))
                    else:
                        if path["launch_clock"] is None or path["start_kind"].startswith("input port"):
                            other.append(f"{port} {edge} {delay} from {path['start']}")
                            continue
                        clock = clocks.get(path["launch_clock"], path["launch_clock"])
                        key = (port, "clock_to_output", clock, path["launch_edge"], edge)
                        value = path["arrival"] - path["launch_time"]
                        if delay == "max":
                            expected[key] = max(value, expected.get(key, value))
                        else:
                            earliest[key] = min(value, earliest.get(key, value))
        if direction == "output" and port not in loads:
            incomplete.append(f"{port} net load")
    return header, ports, expected, earliest, loads, other, incomplete


# COMPARISON

def group_of(port):
    for prefix in ("site_ready", "pos_ready", "site_", "pos_", "apb_", "scan_"):
        if port.startswith(prefix):
            return prefix
    return port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("ports", help="port timing written by scripts/views_timing.tcl")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    options = parser.parse_args()

    pins, model = model_arcs(options.liberty)
    header, ports, expected, earliest, loads, other, incomplete = block_arcs(options.ports)
    failures = [f"port timing incomplete: {item}" for item in incomplete]

    # PORTS
    for port, direction in sorted(ports.items()):
        if port not in pins:
            failures.append(f"port {port} missing from the abstract")
        elif pins[port] != direction:
            failures.append(f"port {port} is {pins[port]} in the abstract, {direction} in the block")

    # ARCS
    worst = defaultdict(lambda: [0, 0.0])
    for key in sorted(set(expected) | set(model)):
        port = key[0]
        if port.startswith(PRESENCE_ONLY) and key in model:
            continue
        if key not in model:
            failures.append(f"arc {' '.join(key)} missing from the abstract (block {expected[key]:.3f} ps)")
            continue
        form, table = model[key]
        value = table_value(table, loads.get(port, 0.0))
        if key not in expected:
            failures.append(f"arc {' '.join(key)} of the abstract ({value:.3f} ps) has no path in the block")
            continue
        difference = value - expected[key]
        label = (group_of(port), key[1])
        worst[label][0] += 1
        if abs(difference) > abs(worst[label][1]):
            worst[label][1] = difference
        if abs(difference) > options.tolerance:
            failures.append(f"arc {' '.join(key)}: abstract {value:.3f} ps, block {expected[key]:.3f} ps")
    for prefix, direction, kind in REQUIRED:
        if not any(port.startswith(prefix) and key_kind == kind and ports.get(port) == direction
                   for port, key_kind, *rest in expected):
            failures.append(f"no {kind} arc at {prefix}* in the block's timing")
    for port in sorted(ports):
        if port.startswith(PRESENCE_ONLY) and ports[port] != "clock" and port not in pins:
            failures.append(f"scan port {port} missing from the abstract")

    # SUMMARY
    corner = " ".join(header.get("corner", ["?"]))
    print(f"Abstract {options.liberty} against the block's timing at {corner}, tolerance {options.tolerance} ps")
    print(f"{'ports':12} {'arc':16} {'arcs':>6} {'worst difference ps':>20}")
    for (group, kind), (count, difference) in sorted(worst.items()):
        print(f"{group + '*':12} {kind:16} {count:6d} {difference:20.3f}")
    spread = [expected[key] - earliest[key] for key in earliest if key in expected]
    if spread:
        print(f"Clock to output: the earliest arrival in the block is up to {max(spread):.1f} ps below the abstract's"
              " single (latest) figure")
    if other:
        print(f"Not compared: {len(other)} paths that end at no library check, e.g. {other[0]}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
