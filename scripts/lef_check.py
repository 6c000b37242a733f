#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

WIRE = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)")


def read_lef(path):
    """Size, pins and obstruction rectangles by layer of the one macro in an abstract LEF."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE":
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                pins[words[1]] = pin
            elif key == "OBS":
                in_obs = True
            elif key == "END" and len(words) > 1 and pin is not None and words[1] in pins:
                pin = None
            elif key == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
                if in_obs:
                    obstructions.setdefault(layer, [])
            elif key == "RECT" and pin is not None:
                box = tuple(round(float(value) * 1000) for value in words[1:5])
                pin["shapes"].add((layer,) + box)
            elif key == "RECT" and in_obs:
                obstructions[layer].append(tuple(round(float(value) * 1000) for value in words[1:5]))
            elif in_obs and key not in ("END",):
                raise SystemExit(f"{path}: obstruction line not read: {line.strip()}")
    if size is None:
        raise SystemExit(f"{path}: no SIZE")
    return size, pins, obstructions


def orient(box, orientation):
    x0, y0, x1, y1 = box
    corners = {
        "N": [(x0, y0), (x1, y1)],
        "S": [(-x0, -y0), (-x1, -y1)],
        "W": [(-y0, x0), (-y1, x1)],
        "E": [(y0, -x0), (y1, -x1)],
        "FN": [(-x0, y0), (-x1, y1)],
        "FS": [(x0, -y0), (x1, -y1)],
        "FW": [(y0, x0), (y1, x1)],
        "FE": [(-y0, -x0), (-y1, -x1)],
    }[orientation]
    xs = [point[0] for point in corners]
    ys = [point[1] for point in corners]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    """Die, pins and the layers that carry wires in NETS and SPECIALNETS."""
    die = None
    pins = {}
    wired = set()
    section = None
    text = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif re.match(r"^(PINS|NETS|SPECIALNETS)\s", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
            elif section == "PINS":
                text += " " + stripped
                if stripped.endswith(";"):
                    add_def_pin(text, pins)
                    text = ""
            elif section in ("NETS", "SPECIALNETS"):
                for match in WIRE.finditer(stripped):
                    wired.add(match.group(1))
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return die, pins, wired


def add_def_pin(text, pins):
    name = re.search(r"-\s+(\S+)", text).group(1)
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    use = re.search(r"\+ USE (\S+)", text)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    shapes = set()
    if place:
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            x0, y0, x1, y1 = orient(tuple(int(value) for value in box), orientation)
            shapes.add((layer, x + x0, y + y0, x + x1, y + y1))
    pins[name] = {
        "direction": direction.group(1) if direction else None,
        "use": use.group(1) if use else "SIGNAL",
        "shapes": shapes,
    }


def routing_layers(path):
    layers = []
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                name = words[1]
            elif len(words) >= 2 and words[0] == "TYPE" and words[1] == "ROUTING" and name and name not in layers:
                layers.append(name)
    return layers


def def_metal(def_path, lefs, metals):
    """Merged DEF metal by routing layer, with the cells and macros drawn from their LEFs."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    # Take every master from its LEF, so that macros get their pins and
    # obstructions rather than an empty cell waiting for a GDS.
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    if abs(layout.dbu - 0.001) > 1e-9:
        raise SystemExit(f"{def_path}: database unit {layout.dbu} um, expected 0.001")
    top = layout.top_cell()
    regions = {metal: db.Region() for metal in metals}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        base, _, purpose = info.name.partition(".")
        if base in regions and purpose in ("", "PIN", "OBS"):
            regions[base].insert(db.Region(top.begin_shapes_rec(index)))
    empty = [cell.name for cell in layout.each_cell() if cell.name != top.name and cell.bbox().empty()]
    if empty:
        raise SystemExit(f"{def_path}: masters without a LEF: {' '.join(sorted(empty)[:5])}")
    return {metal: region.merged() for metal, region in regions.items()}


def um2(area):
    return area / 1e6


def box_text(box):
    if box.empty():
        return "-"
    return f"({box.left / 1000:.3f} {box.bottom / 1000:.3f}) to ({box.right / 1000:.3f} {box.top / 1000:.3f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("tech_lef")
    parser.add_argument("--lefs", nargs="+", required=True, help="cell and macro LEFs of the DEF's masters")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    size, lef_pins, obstructions = read_lef(args.lef)
    die, def_pins, wired = read_def(args.def_file)
    metals = routing_layers(args.tech_lef)
    if not metals:
        raise SystemExit(f"{args.tech_lef}: no routing layers")

    failures = []
    lines = []

    # OUTLINE
    die_size = (die[2] - die[0], die[3] - die[1])
    if die[:2] != (0, 0) or die_size != size:
        failures.append(f"outline: LEF size {size}, DEF die {die}")
    lines.append(f"outline: LEF {size[0] / 1000} x {size[1] / 1000} um, DEF die {die_size[0] / 1000} x {die_size[1] / 1000} um")

    # PINS
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name}: in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name}: in the LEF, not in the DEF")
    shapes = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_pin = lef_pins[name]
        def_pin = def_pins[name]
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                failures.append(f"pin {name}: {key} {lef_pin[key]} in the LEF, {def_pin[key]} in the DEF")
        if not def_pin["shapes"]:
            failures.append(f"pin {name}: no placed shape in the DEF")
        if lef_pin["shapes"] != def_pin["shapes"]:
            only_lef = sorted(lef_pin["shapes"] - def_pin["shapes"])[:2]
            only_def = sorted(def_pin["shapes"] - lef_pin["shapes"])[:2]
            failures.append(f"pin {name}: shapes differ, LEF only {only_lef}, DEF only {only_def}")
        shapes += len(def_pin["shapes"])
    lines.append(f"pins: {len(lef_pins)} in the LEF, {len(def_pins)} in the DEF, {shapes} DEF shapes compared by layer and position")
    layer_count = {}
    for pin in def_pins.values():
        for shape in pin["shapes"]:
            layer_count[shape[0]] = layer_count.get(shape[0], 0) + 1
    lines.append("pin shapes by layer: " + " ".join(f"{layer}:{layer_count[layer]}" for layer in sorted(layer_count)))

    # OBSTRUCTIONS
    # Every metal that the DEF wires must be blocked in the LEF, and no other.
    wired_metals = {layer for layer in wired if layer in metals}
    unknown = sorted(wired - set(metals))
    if unknown:
        failures.append(f"DEF wires on layers that the technology does not route: {unknown}")
    obstructed_metals = {layer for layer in obstructions if layer in metals}
    for layer in sorted(wired_metals - obstructed_metals, key=metals.index):
        failures.append(f"obstruction: {layer} carries wires in the DEF and has no LEF obstruction")
    for layer in sorted(obstructed_metals - wired_metals, key=metals.index):
        failures.append(f"obstruction: {layer} is blocked in the LEF and carries no wire in the DEF")
    lines.append("metal wired in the DEF: " + " ".join(sorted(wired_metals, key=metals.index)))
    lines.append("metal blocked in the LEF: " + " ".join(sorted(obstructed_metals, key=metals.index)))
    others = sorted(set(obstructions) - set(metals))
    if others:
        lines.append("other LEF obstruction layers, not compared: " + " ".join(others))

    # OBSTRUCTION EXTENTS
    # The top's router may use whatever a layer's obstructions and pins leave
    # open, so every DEF shape (routing, special nets, vias, and the cells'
    # and macros' own LEF shapes) must lie under one of them.
    metal = def_metal(args.def_file, [args.tech_lef] + args.lefs, metals)
    die_area = um2((die[2] - die[0]) * (die[3] - die[1]))
    lines.append("")
    lines.append(f"{'layer':<6} {'DEF metal':>10} {'LEF blocked':>11} {'open':>6} {'blocked, no metal':>17} {'metal, not blocked':>18}  extent of the DEF metal, extent of the blockage")
    for layer in metals:
        blocked = db.Region([db.Box(*box) for box in obstructions.get(layer, [])])
        blocked.insert(db.Region([db.Box(*shape[1:]) for pin in lef_pins.values() for shape in pin["shapes"] if shape[0] == layer]))
        blocked.merge()
        exposed = metal[layer] - blocked
        spare = blocked - metal[layer]
        if metal[layer].is_empty() and blocked.is_empty():
            continue
        lines.append(f"{layer:<6} {um2(metal[layer].area()):>8.0f} um2 {um2(blocked.area()):>7.0f} um2 {100 * (1 - um2(blocked.area()) / die_area):>5.1f}% "
                     f"{um2(spare.area()):>13.1f} um2 {um2(exposed.area()):>14.3f} um2  {box_text(metal[layer].bbox())}, {box_text(blocked.bbox())}")
        if not exposed.is_empty():
            first = sorted((shape.bbox().left, shape.bbox().bottom) for shape in exposed.each())[0]
            failures.append(f"obstruction: {layer} has {exposed.count()} DEF shapes ({um2(exposed.area()):.3f} um2) that the LEF leaves open, "
                            f"the first at ({first[0] / 1000:.3f} {first[1] / 1000:.3f}) um")
    lines.append(f"Areas in um2 over a die of {die_area:.0f} um2. Open is the share of the die that neither an obstruction nor a pin covers.")

    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append(f"{'FAIL' if failures else 'PASS'} LEF against DEF: {len(failures)} differences")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines if len(lines) <= 40 else lines[:30] + ["..."] + lines[-5:]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
