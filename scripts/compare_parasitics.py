import re
import sys
import gzip
import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3}


def opened(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def unescape(name):
    return name.replace("\\", "")


# ROUTED WIRES FROM THE DEF
def read_def(path):
    nets = {}
    skipped = set()
    in_nets = False
    name = None
    layer = None
    unit = 1000.0
    with opened(path) as stream:
        for line in stream:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    unit = float(line.split()[3])
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "-":
                name = unescape(tokens[1])
                nets[name] = {"length": {}, "cuts": {}}
                continue
            if "NONDEFAULTRULE" in tokens or "USE" in tokens and "CLOCK" in tokens:
                skipped.add(name)
            if tokens[0] in ("+", "NEW") and len(tokens) > 1 and tokens[1] in ("ROUTED", "FIXED", "COVER"):
                tokens = tokens[2:]
            elif tokens[0] == "NEW":
                tokens = tokens[1:]
            else:
                continue
            layer = tokens[0]
            points = []
            position = 1
            record = nets[name]
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    x, y = tokens[position + 1], tokens[position + 2]
                    last = points[-1] if points else (None, None)
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    points.append((x, y))
                    position = tokens.index(")", position) + 1
                elif token == "RECT":
                    break
                elif token.upper().startswith("VIA"):
                    match = re.match(r"VIA(\d)(\d)(?:_(\d+)_(\d+))?", token.upper())
                    if match:
                        cut = "V" + match.group(1)
                        count = int(match.group(3) or 1) * int(match.group(4) or 1)
                        record["cuts"].setdefault(cut, []).append(count)
                    position += 1
                else:
                    position += 1
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                record["length"][layer] = record["length"].get(layer, 0.0) + (abs(x1 - x0) + abs(y1 - y0)) / unit
    return nets, skipped


# NET TOTALS FROM A SPEF
WATCHED = {"u_site_in/net39607", "g_rebuild[0].u_lane/net31900",
           "u_rotate/g_update[0].u_first.level[3].group[2].u_adders.sum_n[3]"}


def node_name(token, names):
    if ":" in token and token.startswith("*"):
        key, rest = token.split(":", 1)
        return unescape(names.get(key, key)) + ":" + rest
    return unescape(names.get(token, token))


def read_spef(path):
    names = {}
    totals = {}
    scale_c = 1.0
    scale_r = 1.0
    in_map = False
    net = None
    section = None
    with opened(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_r = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()[:3]
                net = unescape(names.get(key, key))
                totals[net] = {"total": float(total) * scale_c, "ground": 0.0, "coupling": 0.0, "res": 0.0,
                               "edges": [], "driver": None, "sinks": []}
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*END"):
                section = None
            elif in_map and line.startswith("*"):
                fields = line.split()
                if len(fields) >= 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
            elif section and net:
                fields = line.split()
                if section == "cap":
                    if len(fields) == 3:
                        totals[net]["ground"] += float(fields[2]) * scale_c
                    elif len(fields) == 4:
                        totals[net]["coupling"] += float(fields[3]) * scale_c
                elif section == "res" and len(fields) == 4:
                    totals[net]["res"] += float(fields[3]) * scale_r
                    if net in WATCHED:
                        totals[net]["edges"].append((node_name(fields[1], names), node_name(fields[2], names), float(fields[3]) * scale_r))
                elif section == "conn" and net in WATCHED and len(fields) >= 3 and fields[0] in ("*I", "*P"):
                    pin = node_name(fields[1], names)
                    if fields[2] == "O":
                        totals[net]["driver"] = pin
                    else:
                        totals[net]["sinks"].append(pin)
    return totals


# GLOBAL ROUTE LENGTHS FROM report_wire_length
def read_guides(path):
    nets = {}
    with open(path) as stream:
        header = stream.readline().split()
        for line in stream:
            fields = line.split()
            if len(fields) != len(header):
                continue
            row = dict(zip(header, fields))
            nets[unescape(row["net"])] = row
    return header, nets


def read_set_rc(path):
    values = {}
    for line in open(path):
        match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            values[match.group(1)] = (float(match.group(2)) * 1000.0, float(match.group(3)))
    return values


def fit(rows, targets):
    matrix = numpy.array(rows)
    vector = numpy.array(targets)
    solution, _, _, _ = numpy.linalg.lstsq(matrix, vector, rcond=None)
    residual = vector - matrix @ solution
    return solution, float(numpy.sqrt(numpy.mean(residual ** 2))), float(numpy.sqrt(numpy.mean(vector ** 2)))


def main():
    def_path, extracted_path, estimated_path, guide_path, set_rc_path, out = sys.argv[1:7]
    set_rc = read_set_rc(set_rc_path)
    routed, skipped = read_def(def_path)
    extracted = read_spef(extracted_path)
    estimated = read_spef(estimated_path)
    guide_header, guides = read_guides(guide_path)
    report = open(out + "/layers.txt", "w")

    def say(text=""):
        print(text)
        report.write(text + "\n")

    say(f"routed nets {len(routed)}, clock or NDR nets left out {len(skipped)}, extracted {len(extracted)}, estimated {len(estimated)}, guides {len(guides)}")
    say(f"guide columns: {guide_header}")

    # PER-LAYER FIT AGAINST ROUTED LENGTH
    names = [name for name in routed if name not in skipped and name in extracted and name in estimated
             and sum(routed[name]["length"].values()) > 2.0]
    rows_c, rows_r, target_c, target_r, target_ground = [], [], [], [], []
    for name in names:
        lengths = routed[name]["length"]
        cuts = routed[name]["cuts"]
        via_ohms = sum(CUTS.get(cut, 0.0) / count for cut, counts in cuts.items() for count in counts)
        rows_c.append([lengths.get(layer, 0.0) for layer in LAYERS] + [1.0])
        rows_r.append([lengths.get(layer, 0.0) for layer in LAYERS])
        target_c.append(extracted[name]["total"])
        target_ground.append(extracted[name]["ground"])
        target_r.append(extracted[name]["res"] - via_ohms)
    solution_c, rms_c, scale_c = fit(rows_c, target_c)
    solution_g, _, _ = fit(rows_c, target_ground)
    solution_r, rms_r, scale_r = fit(rows_r, target_r)
    say(f"\nfit over {len(names)} signal nets longer than 2 um, extracted total C and R (vias taken out) against routed length")
    say(f"C fit rms residual {rms_c:.3f} fF of rms {scale_c:.3f} fF, per-net intercept {solution_c[-1]:.3f} fF")
    say(f"R fit rms residual {rms_r:.1f} ohm of rms {scale_r:.1f} ohm")
    say(f"{'layer':6}{'length um':>12}{'C est':>9}{'C ext':>9}{'C gnd':>9}{'ratio':>8}{'R est':>9}{'R ext':>9}{'ratio':>8}")
    total_length = numpy.array(rows_r).sum(axis=0)
    for index, layer in enumerate(LAYERS):
        r_est, c_est = set_rc[layer]
        say(f"{layer:6}{total_length[index]:12.0f}{c_est:9.4f}{solution_c[index]:9.4f}{solution_g[index]:9.4f}"
            f"{solution_c[index] / c_est:8.3f}{r_est:9.2f}{solution_r[index]:9.2f}{solution_r[index] / r_est:8.3f}")

    # ROUTED AGAINST GLOBAL ROUTE LENGTH
    layer_columns = {layer: [column for column in guide_header if column == layer + "_wl"] for layer in LAYERS}
    say(f"\nguide layer columns {layer_columns}")
    common = [name for name in names if name in guides]
    rows_guide = []
    for name in common:
        row = []
        for layer in LAYERS:
            value = 0.0
            for column in layer_columns[layer]:
                try:
                    value += float(guides[name][column])
                except ValueError:
                    pass
            row.append(value)
        rows_guide.append(row)
    if common and any(layer_columns.values()):
        guide_total = numpy.array(rows_guide).sum(axis=0)
        routed_total = numpy.array([[routed[name]["length"].get(layer, 0.0) for layer in LAYERS] for name in common]).sum(axis=0)
        say(f"routed against global route length over {len(common)} nets")
        for index, layer in enumerate(LAYERS):
            say(f"{layer:6}{guide_total[index]:12.0f}{routed_total[index]:12.0f}{routed_total[index] / max(guide_total[index], 1):8.3f}")
        solution_e, rms_e, scale_e = fit([row + [1.0] for row in rows_guide], [extracted[name]["total"] for name in common])
        solution_er, _, _ = fit(rows_guide, [extracted[name]["res"] for name in common])
        say(f"\neffective values: extracted C and R (vias in) against global route length, rms residual {rms_e:.3f} of {scale_e:.3f} fF, intercept {solution_e[-1]:.3f} fF")
        for index, layer in enumerate(LAYERS):
            r_est, c_est = set_rc[layer]
            say(f"{layer:6}C {solution_e[index]:8.4f} ({solution_e[index] / c_est:6.3f} x)  R {solution_er[index]:8.2f} ({solution_er[index] / r_est:6.3f} x)")

    # NET TOTALS
    pairs = [(estimated[name], extracted[name]) for name in names]
    est_c = numpy.array([pair[0]["total"] for pair in pairs])
    ext_c = numpy.array([pair[1]["total"] for pair in pairs])
    est_r = numpy.array([pair[0]["res"] for pair in pairs])
    ext_r = numpy.array([pair[1]["res"] for pair in pairs])
    coupling = numpy.array([pair[1]["coupling"] for pair in pairs])
    say(f"\nnet totals over {len(pairs)} nets: sum C est {est_c.sum():.0f} fF, ext {ext_c.sum():.0f} fF (coupling {coupling.sum():.0f}), ratio {ext_c.sum() / est_c.sum():.3f}")
    say(f"sum R est {est_r.sum() / 1000:.0f} kohm, ext {ext_r.sum() / 1000:.0f} kohm, ratio {ext_r.sum() / est_r.sum():.3f}")
    ratio_c = ext_c / numpy.maximum(est_c, 1e-3)
    ratio_r = ext_r / numpy.maximum(est_r, 1e-3)
    for label, ratio in (("C", ratio_c), ("R", ratio_r)):
        quantiles = numpy.percentile(ratio, [10, 50, 90, 99])
        say(f"{label} ext/est per net: p10 {quantiles[0]:.3f} median {quantiles[1]:.3f} p90 {quantiles[2]:.3f} p99 {quantiles[3]:.3f}")
    length = numpy.array([sum(routed[name]["length"].values()) for name in names])
    for low, high in ((2, 10), (10, 30), (30, 100), (100, 1e9)):
        mask = (length >= low) & (length < high)
        if mask.any():
            say(f"  length {low:>4}-{high:<6g} um: {mask.sum():6d} nets, C ratio {ext_c[mask].sum() / est_c[mask].sum():.3f}, R ratio {ext_r[mask].sum() / est_r[mask].sum():.3f}")

    # CLOCK AND NDR NETS
    clocks = [name for name in skipped if name in extracted and name in estimated]
    c_est = sum(estimated[name]["total"] for name in clocks)
    c_ext = sum(extracted[name]["total"] for name in clocks)
    r_est = sum(estimated[name]["res"] for name in clocks)
    r_ext = sum(extracted[name]["res"] for name in clocks)
    say(f"\nclock and NDR nets ({len(clocks)}): sum C est {c_est:.0f} fF, ext {c_ext:.0f} fF, ratio {c_ext / c_est:.3f}; sum R est {r_est / 1000:.0f} kohm, ext {r_ext / 1000:.0f} kohm, ratio {r_ext / r_est:.3f}")

    # PATH RESISTANCE ON THE FAILING NETS
    say("\nresistance from driver to sinks on the failing nets (ohm)")
    for name in sorted(WATCHED):
        for label, source in (("est", estimated), ("ext", extracted)):
            record = source.get(name)
            if not record or not record["driver"]:
                say(f"{name} {label}: no driver")
                continue
            graph = {}
            for a, b, ohms in record["edges"]:
                graph.setdefault(a, []).append((b, ohms))
                graph.setdefault(b, []).append((a, ohms))
            distance = {record["driver"]: 0.0}
            stack = [record["driver"]]
            while stack:
                node = stack.pop()
                for other, ohms in graph.get(node, []):
                    if other not in distance:
                        distance[other] = distance[node] + ohms
                        stack.append(other)
            reach = sorted(distance.get(sink, float("nan")) for sink in record["sinks"])
            if reach:
                say(f"{name} {label}: C {record['total']:.2f} fF, R sum {record['res']:.0f}, sinks {len(reach)}, "
                    f"path R median {reach[len(reach) // 2]:.0f} max {max(reach):.0f}, {len(record['edges'])} resistors")

    with open(out + "/nets.tsv", "w") as table:
        table.write("net\tc_est\tc_ext\tc_coupling\tr_est\tr_ext\t" + "\t".join(LAYERS) + "\n")
        for name in names:
            table.write(f"{name}\t{estimated[name]['total']:.3f}\t{extracted[name]['total']:.3f}\t{extracted[name]['coupling']:.3f}\t"
                        f"{estimated[name]['res']:.1f}\t{extracted[name]['res']:.1f}\t"
                        + "\t".join(f"{routed[name]['length'].get(layer, 0.0):.2f}" for layer in LAYERS) + "\n")


main()
