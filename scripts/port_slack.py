#!/usr/bin/env python3
"""Port slack tables for the integration notes.

Reads the timing tables (sta.tsv) that a sign-off run leaves under
TIMING_DIR/MODE/CORNER and writes doc/port_slack.rst: for each group of
ports, the worst setup and hold slack at SS, TT and FF in the functional
mode, with each group's input or output delays as the same tables record
the functional SDC, and the worst port slacks in the shift mode. A path
counts for a port
when the port is its startpoint (inputs) or its endpoint (outputs). Sign-off
keeps the worst path at each endpoint, so a port whose path is not the worst
at its endpoint is missing from a cell.

    python3 scripts/port_slack.py build/signoff/timing "RUN" doc/port_slack.rst

RUN names the run in the table's caption. Any missing table, unparsed line,
group without a slack or group whose ports have different delays stops the
script with an error.
"""
import re
import sys

CORNERS = ("SS", "TT", "FF")

# name, direction, port-name pattern
GROUPS = (
    ("``site_valid``, ``site_data``", "input", r"site_(valid|data)(\[\d+\])?"),
    ("``site_ready``", "output", r"site_ready"),
    ("``pos_valid``, ``pos_data``", "output", r"pos_(valid|data)(\[\d+\])?"),
    ("``pos_ready``", "input", r"pos_ready"),
    ("APB inputs and ``apb_rst_n``", "input", r"apb_(addr|wdata)\[\d+\]|apb_(sel|write|enable|rst_n)"),
    ("``apb_rdata``, ``apb_ready``, ``apb_slverr``", "output", r"apb_rdata\[\d+\]|apb_(ready|slverr)"),
    ("``rst_n``", "input", r"rst_n"),
)


def read_table(path):
    """Port directions, port delays (ps by port and side) and slack rows of
    one sta.tsv."""
    directions = {}
    delays = {}
    slacks = []
    with open(path) as handle:
        for line in handle:
            row = line.rstrip("\n").split("\t")
            if row == [""]:
                continue
            if row[0] == "port":
                directions[row[1]] = row[2]
            elif row[0] == "sdc" and row[1] in ("set_input_delay", "set_output_delay"):
                sides = [field[1:] for field in row if field in ("-max", "-min")]
                ports = [field[len("ports:"):] for field in row if field.startswith("ports:")]
                if len(sides) != 1 or len(ports) != 1:
                    sys.exit(f"{path}: unparsed delay line: {row}")
                for port in ports[0].split():
                    delays[(port, sides[0])] = float(row[2]) * 1000.0
            elif row[0] == "slack":
                if len(row) != 7:
                    sys.exit(f"{path}: unparsed slack line: {row}")
                side, _role, _is_port, slack, end, start = row[1:]
                slacks.append((side, float(slack) * 1000.0, end, start))
    if not directions or not slacks:
        sys.exit(f"{path}: no port or slack lines")
    return directions, delays, slacks


def port_slacks(directions, slacks):
    """Worst slack of each port on each side, in ps."""
    worst = {}
    for side, slack, end, start in slacks:
        for pin, direction in ((start, "input"), (end, "output")):
            if directions.get(pin) == direction:
                key = (pin, side)
                worst[key] = min(worst.get(key, slack), slack)
    return worst


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    timing, run, out = sys.argv[1:]
    cells = {}
    budgets = {}
    for corner in CORNERS:
        directions, delays, slacks = read_table(f"{timing}/func/{corner}/sta.tsv")
        worst = port_slacks(directions, slacks)
        for name, direction, pattern in GROUPS:
            ports = [p for p, d in directions.items() if d == direction and re.fullmatch(pattern, p)]
            if not ports:
                sys.exit(f"{corner}: no port matches {pattern}")
            for side in ("max", "min"):
                found = [worst[(p, side)] for p in ports if (p, side) in worst]
                if not found:
                    sys.exit(f"{corner}: no {side} slack for {name}")
                cells[(name, side, corner)] = min(found)
                values = {delays.get((p, side)) for p in ports}
                if len(values) != 1 or None in values:
                    sys.exit(f"{corner}: the {side} delays of {name} are {sorted(values, key=str)}")
                budget = values.pop()
                if budgets.setdefault((name, side), budget) != budget:
                    sys.exit(f"{corner}: the {side} delay of {name} differs between corners")
    shift = {}
    for corner in CORNERS:
        directions, _delays, slacks = read_table(f"{timing}/shift/{corner}/sta.tsv")
        worst = port_slacks(directions, slacks)
        for side in ("max", "min"):
            found = [s for (p, sd), s in worst.items() if sd == side]
            if not found:
                sys.exit(f"shift {corner}: no {side} port slack")
            shift[(side, corner)] = min(found)

    def triple(name, side):
        return " / ".join(f"{cells[(name, side, c)]:+.1f}" for c in CORNERS)

    lines = [
        f".. Generated by scripts/port_slack.py from the sign-off timing tables of {run}; do not edit.",
        "",
        f".. list-table:: Port slack in the functional mode, {run}",
        "   :header-rows: 1",
        "",
        "   * - ports",
        "     - budget (input delay or output delay)",
        "     - setup SS / TT / FF (ps)",
        "     - hold SS / TT / FF (ps)",
    ]
    for name, _direction, _pattern in GROUPS:
        budget = f"{budgets[(name, 'max')]:g} ps, min {budgets[(name, 'min')]:g} ps"
        lines += [f"   * - {name}", f"     - {budget}",
                  f"     - {triple(name, 'max')}", f"     - {triple(name, 'min')}"]
    lines += [
        "",
        "In the shift mode the worst port slack over all ports is, at SS / TT / FF,",
        "setup " + " / ".join(f"{shift[('max', c)]:+.1f}" for c in CORNERS) + " ps and hold "
        + " / ".join(f"{shift[('min', c)]:+.1f}" for c in CORNERS) + " ps.",
        "",
    ]
    with open(out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
