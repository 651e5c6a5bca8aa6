#!/usr/bin/env python3
# Pins of the LEF abstract against the routed DEF and the pin order file

import argparse
import re
import sys

EDGES = ("west", "east", "north", "south")


def fail(message):
    sys.exit(f"pin_check: {message}")


def read_pin_order(path):
    rows = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if not line[0].isspace():
                if len(words) != 4 or words[0] not in EDGES:
                    fail(f"{path}:{number}: expected 'edge layer first pitch', found '{text}'")
                rows.append({"edge": words[0], "layer": words[1], "first": float(words[2]),
                             "pitch": float(words[3]), "names": []})
                continue
            if not rows:
                fail(f"{path}:{number}: ports before the first row")
            for word in words:
                bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
                if bus:
                    first, last = int(bus.group(2)), int(bus.group(3))
                    step = 1 if last >= first else -1
                    rows[-1]["names"] += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
                elif re.fullmatch(r"\w+(\[\d+\])?", word):
                    rows[-1]["names"].append(word)
                else:
                    fail(f"{path}:{number}: '{word}' is not a port or a bus range")
    return rows


def transform(rect, x, y, orient):
    # Pin shapes relative to the pin's placement; the flow places every pin in N.
    if orient != "N":
        fail(f"pin orientation {orient} is not handled")
    x1, y1, x2, y2 = rect
    return (x1 + x, y1 + y, x2 + x, y2 + y)


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not units or not die or not section:
        fail(f"{path}: no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    die = tuple(int(value) for value in die.groups())
    pins = {}
    entries = [entry for entry in re.split(r"\n\s*- ", "\n" + section.group(2)) if entry.strip()]
    if len(entries) != int(section.group(1)):
        fail(f"{path}: PINS says {section.group(1)} pins, found {len(entries)}")
    for entry in entries:
        name = entry.split()[0].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not place or not layers or len(re.findall(r"\+ (?:PLACED|FIXED)", entry)) != 1:
            fail(f"{path}: pin {name} has no single placement with shapes")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        shapes = set()
        for layer, *corners in layers:
            shapes.add((layer,) + transform(tuple(int(value) for value in corners), x, y, orient))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return dbu, die, pins


def read_lef(path, top, dbu):
    text = open(path).read()
    macro = re.search(rf"\nMACRO {re.escape(top)}\s*\n(.*?)\nEND {re.escape(top)}\b", text, re.S)
    if not macro:
        fail(f"{path}: no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"\bSIZE ([\d.]+) BY ([\d.]+) ;", body)
    origin = re.search(r"\bORIGIN (-?[\d.]+) (-?[\d.]+) ;", body)
    if not size:
        fail(f"{path}: MACRO {top} has no SIZE")
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        fail(f"{path}: MACRO {top} has ORIGIN {origin.group(1)} {origin.group(2)}")

    def units(value):
        return round(float(value) * dbu)

    pins = {}
    for match in re.finditer(r"\n\s*PIN (\S+)\s*\n(.*?)\n\s*END \1(?=\s)", body, re.S):
        name = match.group(1).replace("\\", "")
        shapes = set()
        layer = None
        for statement in match.group(2).split(";"):
            words = statement.split()
            while words and words[0] in ("PORT", "END"):
                words = words[1:]
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    fail(f"{path}: pin {name}: RECT without a layer or with {len(words) - 1} values")
                x1, y1, x2, y2 = (units(value) for value in words[1:])
                shapes.add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] in ("POLYGON", "VIA"):
                fail(f"{path}: pin {name} has a {words[0]}, which this check does not compare")
        use = re.search(r"\bUSE (\w+)", match.group(2))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return (units(size.group(1)), units(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    dbu, die, def_pins = read_def(args.def_path)
    size, lef_pins = read_lef(args.lef, args.top, dbu)
    rows = read_pin_order(args.pin_order)
    misses = []

    # Size
    if die[0] != 0 or die[1] != 0 or size != (die[2], die[3]):
        misses.append(f"LEF size {size[0] / dbu} x {size[1] / dbu} um, DEF die {die}")

    # Shapes and layers of every port
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins:
            misses.append(f"{name}: in the DEF, not in the LEF")
        elif name not in def_pins:
            misses.append(f"{name}: in the LEF, not in the DEF")
        elif lef_pins[name]["shapes"] != def_pins[name]["shapes"]:
            only_lef = sorted(lef_pins[name]["shapes"] - def_pins[name]["shapes"])[:2]
            only_def = sorted(def_pins[name]["shapes"] - lef_pins[name]["shapes"])[:2]
            misses.append(f"{name}: LEF shapes {only_lef} differ from DEF shapes {only_def}")
        elif lef_pins[name]["use"] != def_pins[name]["use"]:
            misses.append(f"{name}: USE {lef_pins[name]['use']} in the LEF, {def_pins[name]['use']} in the DEF")

    # Edges and order
    # Every signal port stands in one row: on the row's edge and layer, with its centre at the
    # row's first position plus its place in the row times the pitch.
    width, height = die[2], die[3]
    ordered = set()
    for row in rows:
        for index, name in enumerate(row["names"]):
            if name in ordered:
                misses.append(f"{name}: listed twice in the pin order")
            ordered.add(name)
            if name not in def_pins:
                misses.append(f"{name}: in the pin order, not a port of the DEF")
                continue
            shapes = def_pins[name]["shapes"]
            if len(shapes) != 1:
                misses.append(f"{name}: {len(shapes)} shapes, expected one")
                continue
            layer, x1, y1, x2, y2 = next(iter(shapes))
            touches = {"west": x1 == 0, "east": x2 == width, "south": y1 == 0, "north": y2 == height}
            centre = (y1 + y2) / 2 if row["edge"] in ("west", "east") else (x1 + x2) / 2
            expected = round((row["first"] + index * row["pitch"]) * dbu)
            if not touches[row["edge"]]:
                misses.append(f"{name}: not on the {row['edge']} edge")
            if layer != row["layer"]:
                misses.append(f"{name}: on {layer}, the pin order says {row['layer']}")
            if abs(centre - expected) > 0.5:
                misses.append(f"{name}: centre at {centre / dbu:.3f} um, the pin order says {expected / dbu:.3f} um")
    signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(signals - ordered):
        misses.append(f"{name}: a port with no place in the pin order")

    # Chained partners
    # A west *_in_* pin and its east *_out_* partner share offset and layer.
    pairs = 0
    for name in sorted(signals):
        if "_in_" in name:
            partner = name.replace("_in_", "_out_", 1)
        elif "_out_" in name:
            partner = name.replace("_out_", "_in_", 1)
        else:
            continue
        if partner not in signals:
            misses.append(f"{name}: no partner {partner}")
            continue
        if "_out_" in name:
            continue
        west = next(iter(def_pins[name]["shapes"]))
        east = next(iter(def_pins[partner]["shapes"]))
        if west[1] != 0 or east[3] != width:
            misses.append(f"{name} / {partner}: not on the west and east edges")
        if west[0] != east[0] or (west[2], west[4]) != (east[2], east[4]):
            misses.append(f"{name} / {partner}: {west[0]} {west[2] / dbu:.3f}-{west[4] / dbu:.3f} against "
                          f"{east[0]} {east[2] / dbu:.3f}-{east[4] / dbu:.3f} um")
        pairs += 1

    supplies = len(def_pins) - len(signals)
    print(f"pin_check: {len(lef_pins)} LEF pins, {len(def_pins)} DEF pins ({supplies} supply), "
          f"{len(ordered)} in {len(rows)} pin order rows, {pairs} chained pairs, "
          f"size {size[0] / dbu} x {size[1] / dbu} um")
    for miss in misses[:40]:
        print(f"FAIL: {miss}")
    if len(misses) > 40:
        print(f"FAIL: {len(misses) - 40} more")
    if misses:
        print(f"pin_check: {len(misses)} misses")
        return 1
    print("pin_check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
