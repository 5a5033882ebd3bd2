import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"use": None, "direction": None, "rects": []})
        elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["rects"].append((layer, *map(float, words[1:5])))
    return size, pins


def edge(rects, width, height):
    for _, x1, y1, x2, y2 in rects:
        if x1 == 0:
            return "west"
        if x2 == width:
            return "east"
        if y1 == 0:
            return "south"
        if y2 == height:
            return "north"
    return None


# Pins of the model's cell, each with its direction, clock flag and timing groups. A group is
# (related pin, timing type, early, first figure of its first table); the early groups carry sdf_cond.
def read_liberty(path):
    pins = {}
    pin = None
    group = None
    for line in path.read_text().splitlines():
        text = line.strip()
        if text.startswith("bus("):
            pin = None
        match = re.match(r'pin\("?([^")]+)"?\)', text)
        if match:
            pin = pins.setdefault(match.group(1), {"direction": None, "clock": False, "arcs": []})
            continue
        if pin is None:
            continue
        if text.startswith("direction :"):
            pin["direction"] = text.split(":")[1].strip(" ;")
        elif text.startswith("clock : true"):
            pin["clock"] = True
        elif text.startswith("timing()"):
            group = {"related": None, "type": None, "early": False, "figure": None}
            pin["arcs"].append(group)
        elif group is not None and text.startswith("related_pin"):
            group["related"] = text.split(":")[1].strip(' ";')
        elif group is not None and text.startswith("timing_type"):
            group["type"] = text.split(":")[1].strip(" ;")
        elif group is not None and text.startswith("sdf_cond"):
            group["early"] = True
        elif group is not None and group["figure"] is None and text.startswith("values("):
            group["figure"] = float(re.match(r'values\("\s*([-\d.eE+]+)', text).group(1))
    return pins


def figure(pin, kind, early):
    figures = [arc["figure"] for arc in pin["arcs"] if arc["type"] == kind and arc["early"] == early]
    return min(figures) if figures else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--supply-layers", nargs="+", default=["M8", "M9"])
    parser.add_argument("--cell", default="lepus_lap")
    args = parser.parse_args()
    faults = []

    # LEF ABSTRACT
    size, lef_pins = read_lef(args.views / f"{args.cell}.lef")
    width, height = size
    signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    edges = Counter()
    layers = defaultdict(Counter)
    for name, pin in signals.items():
        side = edge(pin["rects"], width, height)
        if side is None:
            faults.append(f"LEF pin {name} lies off the die edge")
        edges[side] += 1
        layers[side].update({rect[0] for rect in pin["rects"]})
    print(f"LEF: {width} x {height} um, {len(signals)} signal pins")
    for side in ("north", "south", "west", "east"):
        print(f"  {side:5} {edges[side]:4}  " + " ".join(f"{layer} {count}" for layer, count in sorted(layers[side].items())))
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(net)
        if pin is None:
            faults.append(f"LEF has no {net} pin")
            continue
        shapes = Counter(rect[0] for rect in pin["rects"])
        print(f"  {net} USE {pin['use']}: " + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(shapes.items())))
        if pin["use"] != use:
            faults.append(f"LEF pin {net} has USE {pin['use']}, not {use}")
        for layer in args.supply_layers:
            if layer not in shapes:
                faults.append(f"LEF pin {net} has no shape on {layer}")

    # TIMING MODELS
    models = {corner: read_liberty(args.views / f"{args.cell}_{corner}.lib") for corner in args.corners}
    for corner, pins in models.items():
        ports = {name for name, pin in pins.items() if pin["direction"] in ("input", "output", "inout")}
        if ports != set(signals):
            faults.append(f"{corner} model ports differ from the LEF pins: {sorted(ports ^ set(signals))[:5]}")
        clocks = sorted(name for name, pin in pins.items() if pin["clock"])
        inputs = [pin for name, pin in pins.items() if pin["direction"] == "input" and not pin["clock"]]
        outputs = [pin for pin in pins.values() if pin["direction"] == "output"]
        checks = Counter((figure(pin, "setup_rising", False) is not None, figure(pin, "hold_rising", False) is not None) for pin in inputs)
        driven = sum(1 for pin in outputs if figure(pin, "rising_edge", False) is not None)
        print(f"{corner}: clocks {' '.join(clocks)}; {len(inputs)} inputs, {checks[True, True]} with setup and hold, "
              f"{checks[True, False]} setup only, {checks[False, False]} none; "
              f"{len(outputs)} outputs, {driven} with clock-to-output")

    # CORNER ORDER
    # The earliest clock-to-output of every output falls from the slow to the fast model.
    for slow, fast in zip(args.corners, args.corners[1:]):
        for name, pin in models[slow].items():
            slow_figure = figure(pin, "rising_edge", True)
            fast_figure = figure(models[fast].get(name, {"arcs": []}), "rising_edge", True)
            if slow_figure is not None and (fast_figure is None or fast_figure >= slow_figure):
                faults.append(f"{name}: clock-to-output at {fast} ({fast_figure} ps) is not below {slow} ({slow_figure} ps)")

    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
