import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

faults = []


def fault(text):
    faults.append(text)


def nm(value):
    return round(float(value) * 1000)


def read_lef(path, top):
    pins = {}
    size = None
    pin = None
    layer = None
    block = None
    with open(path) as handle:
        statements = []
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if line:
                statements.append((number, line.rstrip(";").split()))
    for number, words in statements:
        keyword = words[0]
        if block == "obs":
            if words == ["END"]:
                block = None
            elif keyword not in ("LAYER", "RECT", "POLYGON"):
                fault(f"LEF line {number}: unparsed in OBS: {' '.join(words)}")
        elif pin is not None:
            if keyword == "END" and len(words) == 2:
                if words[1] != pin["name"]:
                    fault(f"LEF line {number}: END {words[1]} closes pin {pin['name']}")
                pins[pin["name"]] = pin
                pin = None
            elif keyword == "END":
                layer = None
            elif keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = words[1]
            elif keyword == "PORT":
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer is not None and len(words) == 5:
                x0, y0, x1, y1 = (nm(word) for word in words[1:])
                pin["rects"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif keyword != "SHAPE":
                fault(f"LEF line {number}: unparsed in pin {pin['name']}: {' '.join(words)}")
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
        elif keyword == "OBS":
            block = "obs"
        elif keyword == "MACRO":
            if words[1] != top:
                fault(f"LEF line {number}: macro {words[1]}, not {top}")
        elif keyword == "SIZE":
            size = (nm(words[1]), nm(words[3]))
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS",
                         "ORIGIN", "SYMMETRY", "SITE") or (keyword == "END" and len(words) <= 2):
            pass
        else:
            fault(f"LEF line {number}: unparsed: {' '.join(words)}")
    if pin is not None:
        fault(f"LEF: pin {pin['name']} is not closed")
    if size is None:
        fault("LEF: no SIZE")
    return pins, size


def read_layer_map(path):
    with open(path) as handle:
        text = handle.read()
    pins = {}
    labels = {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", text):
        (pins if purpose == "PIN" else labels)[(int(layer), int(datatype))] = name
    if not pins or not labels:
        fault(f"layer map {path}: no pin or label layers")
    return pins, labels


def read_gds(path, pin_layers, label_layers):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fault(f"GDS: {len(tops)} top cells")
        return [], []
    top = tops[0]
    scale = layout.dbu * 1000
    shapes = []
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for shape in top.shapes(index).each():
            if key in pin_layers:
                box = shape.bbox()
                if not (shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())):
                    fault(f"GDS: a {pin_layers[key]} pin shape at {box} is not a rectangle")
                shapes.append((pin_layers[key], round(box.left * scale), round(box.bottom * scale),
                               round(box.right * scale), round(box.top * scale)))
            elif key in label_layers and shape.is_text():
                text = shape.text
                labels.append((text.string, label_layers[key], round(text.x * scale), round(text.y * scale)))
    return shapes, labels


def rtl_ports(top, files):
    with tempfile.TemporaryDirectory() as folder:
        listing = Path(folder) / "ports.txt"
        script = f"read_slang --ignore-assertions --top {top} {' '.join(files)}; tee -q -o {listing} portlist"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not listing.exists():
            fault(f"RTL: yosys could not list the ports of {top}: {result.stderr.strip()[-400:]}")
            return {}
        lines = listing.read_text().splitlines()
    ports = {}
    for line in lines[1:]:
        match = re.fullmatch(r"(input|output|inout) \[(\d+):(\d+)\] (\S+)", line.strip())
        if not match:
            fault(f"RTL: unparsed port line: {line}")
            continue
        direction, high, low, name = match.groups()
        high, low = int(high), int(low)
        if high == 0 and low == 0:
            ports[name] = direction.upper()
            continue
        for bit in range(min(high, low), max(high, low) + 1):
            ports[f"{name}[{bit}]"] = direction.upper()
    if not ports:
        fault(f"RTL: no ports of {top}")
    return ports


def check_pins(pins, ports, shapes, labels, supply_layer):
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    signals = {name: pin for name, pin in pins.items() if name not in supplies}
    for name in sorted(set(ports) - set(signals)):
        fault(f"pins: RTL port {name} has no LEF pin")
    for name in sorted(set(signals) - set(ports)):
        fault(f"pins: LEF pin {name} is no RTL port")
    for name in sorted(set(ports) & set(signals)):
        if signals[name]["direction"] != ports[name]:
            fault(f"pins: {name} is {signals[name]['direction']} in the LEF, {ports[name]} in the RTL")
    if sorted((pin["use"], name) for name, pin in supplies.items()) != [("GROUND", "VSS"), ("POWER", "VDD")]:
        fault(f"pins: supply pins {sorted(supplies)}, not VDD and VSS")
    for name, pin in pins.items():
        if not pin["rects"]:
            fault(f"pins: LEF pin {name} has no shape")
        if name in supplies and any(rect[0] != supply_layer for rect in pin["rects"]):
            fault(f"pins: supply pin {name} has shapes off {supply_layer}")

    lef_shapes = Counter(rect for pin in pins.values() for rect in pin["rects"])
    gds_shapes = Counter(shapes)
    for rect in sorted((lef_shapes - gds_shapes).elements()):
        owner = next(name for name, pin in pins.items() if rect in pin["rects"])
        fault(f"pins: LEF pin {owner} on {rect[0]} at {rect[1:]} nm has no GDS pin shape there")
    for rect in sorted((gds_shapes - lef_shapes).elements()):
        fault(f"pins: GDS pin shape on {rect[0]} at {rect[1:]} nm is on no LEF pin")

    labelled = set()
    for text, layer, x, y in labels:
        rects = pins.get(text, {"rects": []})["rects"]
        if not any(r[0] == layer and r[1] <= x <= r[3] and r[2] <= y <= r[4] for r in rects):
            fault(f"pins: GDS label {text} on {layer} at ({x}, {y}) nm is on no shape of LEF pin {text}")
        else:
            labelled.add(text)
    for name in sorted(set(pins) - labelled):
        fault(f"pins: LEF pin {name} has no GDS label")
    return len(pins), sum(lef_shapes.values())


def check_feedthrough(path, pins, size):
    if size is None:
        return 0
    north = {}
    south = {}
    for name, pin in pins.items():
        match = re.fullmatch(r"ft_(in|out)_(\w+\[\d+\])", name)
        if match and len(pin["rects"]) == 1:
            layer, x0, y0, x1, y1 = pin["rects"][0]
            edge = "north" if match.group(1) == "in" else "south"
            if not (y1 == size[1] if edge == "north" else y0 == 0):
                fault(f"feedthrough: LEF pin {name} is not on the {edge} edge")
            (north if match.group(1) == "in" else south)[match.group(2)] = (layer, (x0 + x1) / 2)
        elif match:
            fault(f"feedthrough: LEF pin {name} has {len(pin['rects'])} shapes")
    listed = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 5:
                fault(f"feedthrough line {number}: unparsed: {line.strip()}")
                continue
            bit, north_layer, north_x, south_layer, south_x = words
            try:
                north_x, south_x = nm(north_x), nm(south_x)
            except ValueError:
                fault(f"feedthrough line {number}: unparsed: {line.strip()}")
                continue
            if bit in listed:
                fault(f"feedthrough line {number}: {bit} listed twice")
            listed.add(bit)
            if (north_layer, north_x) != (south_layer, south_x):
                fault(f"feedthrough line {number}: {bit} on {north_layer} at {north_x} nm in the north, "
                      f"{south_layer} at {south_x} nm in the south")
            for edge, place, layer, x in (("north", north, north_layer, north_x),
                                          ("south", south, south_layer, south_x)):
                if bit not in place:
                    fault(f"feedthrough line {number}: {bit} has no {edge} pin in the LEF")
                elif place[bit] != (layer, x):
                    fault(f"feedthrough line {number}: {bit} {edge} {layer} at {x} nm, "
                          f"the LEF has {place[bit][0]} at {place[bit][1]:.0f} nm")
    for bit in sorted((set(north) | set(south)) - listed):
        fault(f"feedthrough: {bit} is not in the pin order")
    if not listed:
        fault(f"feedthrough: no bit in {path}")
    return len(listed)


def main():
    parser = argparse.ArgumentParser(description="LEF against GDS and RTL, feedthrough pin order against LEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--feedthrough", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--rtl", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        import klayout.db  # noqa: F401
    except ImportError:
        print("FAIL  views          no klayout module in this Python, run with PYTHON_EXE")
        return 1
    try:
        pins, size = read_lef(arguments.lef, arguments.top)
        pin_layers, label_layers = read_layer_map(arguments.layer_map)
        shapes, labels = read_gds(arguments.gds, pin_layers, label_layers)
        ports = rtl_ports(arguments.top, arguments.rtl)
    except (OSError, RuntimeError) as error:
        print(f"FAIL  views          {error}")
        return 1
    pin_count, shape_count = check_pins(pins, ports, shapes, labels, arguments.supply_layer)
    try:
        bits = check_feedthrough(arguments.feedthrough, pins, size)
    except OSError as error:
        fault(str(error))
        bits = 0

    for text in faults[:50]:
        print(f"fault: {text}")
    if len(faults) > 50:
        print(f"fault: {len(faults) - 50} more")
    verdict = "FAIL" if faults else "pass"
    print(f"{verdict}  views          {pin_count} LEF pins with {shape_count} shapes against {len(shapes)} GDS "
          f"pin shapes, {len(labels)} labels and {len(ports)} RTL port bits, {bits} feedthrough bits, "
          f"{len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
