#!/usr/bin/env python3
import sys

FULL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M8"]
SIGNAL_LAYERS = {"M4", "M5", "M6"}
POWER_LAYER = "M9"

# The M7 obstruction may stand back from a stripe by no more than this
MARGIN = 0.1


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    use = None
    shapes = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            use = None
            shapes = []
        elif pin and keyword == "USE":
            use = words[1]
        elif keyword == "OBS":
            pin = None
            shapes = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            rect = tuple(float(word) for word in words[1:5])
            if shapes == "obs":
                obstructions.setdefault(layer, []).append(rect)
            elif pin:
                shapes.append((layer, rect))
        elif keyword in ("POLYGON", "PATH", "VIA") and (pin or shapes == "obs"):
            sys.exit(f"{path}:{number}: {keyword} is not read by this check")
        elif keyword == "END" and pin and len(words) > 1 and words[1] == pin:
            pins[pin] = (use, shapes)
            pin = None
        elif keyword == "END" and shapes == "obs" and len(words) == 1:
            shapes = None
    if size is None:
        sys.exit(f"{path}: no SIZE")
    return size, pins, obstructions


def read_stripes(path):
    stripes = [tuple(float(word) for word in line.split()[1:5])
               for line in open(path) if line.startswith("stripe ")]
    if not stripes:
        sys.exit(f"{path}: no stripe")
    return sorted(stripes)


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def merged(intervals):
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


def blocked_heights(rects, left, right):
    return merged([(rect[1], rect[3]) for rect in rects if min(rect[2], right) > max(rect[0], left)])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_check.py LEF STRIPES")
    lef, stripes_path = sys.argv[1:]
    (width, height), pins, obstructions = read_lef(lef)
    stripes = read_stripes(stripes_path)
    failures = []

    # STRIPES
    m7_shapes = obstructions.get("M7", []) + [rect for use, shapes in pins.values()
                                              for layer, rect in shapes if layer == "M7"]
    for left, bottom, right, top in stripes:
        label = f"stripe {left:.3f}-{right:.3f}"
        if bottom > 0 or top < height or left < 0 or right > width:
            failures.append(f"{label} does not span the block's height of {height}")
        for rect in m7_shapes:
            if overlap(rect, (left, 0, right, height)):
                failures.append(f"{label} overlapped by M7 shape {rect}")
        blocked = blocked_heights(m7_shapes, left, right)
        if blocked:
            failures.append(f"{label} closed over y {blocked}")
        else:
            print(f"{label}: M7 open from 0 to {height}")

    # M7 ELSEWHERE
    full = [(rect[0], rect[2]) for rect in obstructions.get("M7", []) if rect[1] <= 0 and rect[3] >= height]
    covered = merged(full)
    gaps = []
    position = 0.0
    for low, high in covered:
        if low > position:
            gaps.append((position, low))
        position = max(position, high)
    if position < width:
        gaps.append((position, width))
    for low, high in gaps:
        inside = [stripe for stripe in stripes if stripe[0] >= low and stripe[2] <= high]
        if len(inside) != 1:
            failures.append(f"M7 unobstructed from x {low} to {high} holds {len(inside)} stripes")
        elif inside[0][0] - low > MARGIN or high - inside[0][2] > MARGIN:
            failures.append(f"M7 unobstructed from x {low} to {high}, wider than its stripe by over {MARGIN} um")
    if len(gaps) != len(stripes):
        failures.append(f"{len(gaps)} M7 openings for {len(stripes)} stripes")

    # LOWER LAYERS AND M8
    for layer in FULL_LAYERS:
        spans = merged([(rect[0], rect[2]) for rect in obstructions.get(layer, [])
                        if rect[1] <= 0 and rect[3] >= height])
        if not spans or spans[0][0] > 0 or spans[0][1] < width:
            failures.append(f"{layer} not obstructed over the whole block")

    # PINS
    for name, (use, shapes) in sorted(pins.items()):
        if not shapes:
            failures.append(f"pin {name} has no shape")
        for layer, rect in shapes:
            if use in ("POWER", "GROUND"):
                if layer != POWER_LAYER:
                    failures.append(f"power pin {name} on {layer}")
            elif layer not in SIGNAL_LAYERS:
                failures.append(f"signal pin {name} on {layer}")
            elif not (rect[0] <= 0 or rect[1] <= 0 or rect[2] >= width or rect[3] >= height):
                failures.append(f"signal pin {name} off the block's edge at {rect}")
    if not any(use in ("POWER", "GROUND") for use, shapes in pins.values()):
        failures.append("no power pin")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{lef}: {len(stripes)} stripes, {len(pins)} pins, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
