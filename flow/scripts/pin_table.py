"""usage: pin_table.py grado_dpd.lef > grado_dpd_pins.rst"""
import re
import sys


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit("pin_table: no SIZE in %s" % path)
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            found = re.match(r"LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                shapes.append((layer, [float(value) for value in found.groups()]))
            elif line and not re.match(r"(DIRECTION|USE|PORT|END)\b", line):
                sys.exit("pin_table: unread line in pin %s: %s" % (name, line))
        if not direction or not use or not shapes:
            sys.exit("pin_table: pin %s lacks a direction, use or shape" % name)
        pins.append((name, direction.group(1), use.group(1), shapes))
    if not pins:
        sys.exit("pin_table: no pins in %s" % path)
    return width, height, pins


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    if x1 == 0:
        return "west", (y1 + y2) / 2
    if x2 == width:
        return "east", (y1 + y2) / 2
    if y1 == 0:
        return "south", (x1 + x2) / 2
    if y2 == height:
        return "north", (x1 + x2) / 2
    return None, None


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    width, height, pins = read_lef(sys.argv[1])
    groups = {}
    supplies = {}
    sizes = set()
    for name, direction, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            supplies[name] = (use, shapes)
            continue
        if len(shapes) != 1:
            sys.exit("pin_table: signal pin %s has %d shapes" % (name, len(shapes)))
        layer, box = shapes[0]
        edge, position = edge_of(box, width, height)
        if edge is None:
            sys.exit("pin_table: pin %s is on no edge" % name)
        found = re.match(r"(.*)\[(\d+)\]$", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        key = (edge, base)
        group = groups.setdefault(key, {"bits": [], "positions": [], "layers": set(), "directions": set()})
        sizes.add((round(box[2] - box[0], 3), round(box[3] - box[1], 3)))
        group["bits"].append(bit)
        group["positions"].append(position)
        group["layers"].add(layer)
        group["directions"].add(direction.lower())
    print("Outline %.3f x %.3f um, origin at the south-west corner, orientation R0. Signal pins: %s um."
          % (width, height, ", ".join("%g x %g" % size for size in sorted(sizes))))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("edge", "ports", "direction", "layer", "pin centres (um)"):
        print("   %s - %s" % ("*" if heading == "edge" else " ", heading))
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    for (edge, base), group in sorted(groups.items(), key=lambda item: (order[item[0][0]], min(item[1]["positions"]))):
        bits = [bit for bit in group["bits"] if bit is not None]
        label = "``%s[%d:%d]``" % (base, max(bits), min(bits)) if bits else "``%s``" % base
        along = "y" if edge in ("west", "east") else "x"
        low, high = min(group["positions"]), max(group["positions"])
        span = "%s %.3f" % (along, low) if low == high else "%s %.3f to %.3f" % (along, low, high)
        if len(bits) > 1:
            top = group["positions"][group["bits"].index(max(bits))]
            span += ", [%d] at %.3f" % (max(bits), top)
        print("   * - %s" % edge)
        print("     - %s" % label)
        print("     - %s" % ", ".join(sorted(group["directions"])))
        print("     - %s" % ", ".join(sorted(group["layers"])))
        print("     - %s" % span)
    print()
    for name, (use, shapes) in sorted(supplies.items()):
        layers = sorted({layer for layer, _ in shapes})
        boxes = sorted(box for _, box in shapes)
        widths = sorted({round(box[2] - box[0], 3) for box in boxes})
        lefts = [box[0] for box in boxes]
        pitches = sorted({round(b - a, 3) for a, b in zip(lefts, lefts[1:])})
        print("- ``%s`` (%s): %d straps on %s, %s um wide, at a pitch of %s um, x %.3f to %.3f, y %.3f to %.3f."
              % (name, use.lower(), len(boxes), ", ".join(layers), ", ".join("%g" % w for w in widths),
                 ", ".join("%g" % p for p in pitches), min(b[0] for b in boxes), max(b[2] for b in boxes),
                 min(b[1] for b in boxes), max(b[3] for b in boxes)))


main()
