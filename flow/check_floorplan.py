#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
HALO = 2.0
PIN_CHANNEL = 10.0
SCAN_CHAINS = 16
SITE = (0.054, 0.270)

SIDES = [
    (r"^(alloc_|br_|flush_)", "top"),
    (r"^(probe_req_|probe_rsp_|agu_|fwd_|train_)", "bottom"),
    (r"^(s_axi_|scan_|test_mode$|clk$|rst_n$|axi_clk$|axi_rst_n$)", "left"),
]
PIPE_FIELDS = {"agu_valid": 1, "agu_addr": 45, "agu_lqid": 7, "fwd_hit": 1, "fwd_data": 64}
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)")
SYNCHRONIZER = re.compile(r"reset_sync|rst_sync")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"ok   {message}")


# LEF
def read_lef(paths):
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, outputs


# DEF
def statements(path):
    """Yields (section, statement) for each ';'-ended statement of the DEF."""
    section, buffer = None, []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not buffer:
                match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|REGIONS|GROUPS)\b", stripped)
                if match:
                    section = match.group(1)
                    continue
                if stripped.startswith("END "):
                    section = None
                    continue
            buffer.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(buffer)
                buffer = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": []}
    for section, text in statements(path):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.match(r"^-?\d+$", w)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count * step))
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = words[1].replace("\\", ""), words[2]
            entry = {"master": master, "placed": False, "halo": None}
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM"):
                    entry.update(placed=True, x=float(words[i + 2]), y=float(words[i + 3]), orient=words[i + 5])
                elif word == "HALO":
                    entry["halo"] = [float(value) for value in words[i + 1:i + 5]]
            design["components"][name] = entry
        elif section == "PINS" and words[0] == "-":
            entry = {"net": None, "layer": None, "placed": False}
            for i, word in enumerate(words):
                if word == "NET":
                    entry["net"] = words[i + 1].replace("\\", "")
                elif word == "LAYER" and entry["layer"] is None:
                    entry["layer"] = words[i + 1]
                elif word in ("PLACED", "FIXED"):
                    entry.update(placed=True, x=float(words[i + 2]), y=float(words[i + 3]))
                elif word == "USE":
                    entry["use"] = words[i + 1]
            design["pins"][words[1].replace("\\", "")] = entry
        elif section == "NETS" and words[0] == "-":
            pins = []
            i = 2
            while i < len(words) and words[i] == "(":
                pins.append((words[i + 1].replace("\\", ""), words[i + 2]))
                i += 4
            design["nets"][words[1].replace("\\", "")] = pins
        elif section == "BLOCKAGES" and words[0] == "-":
            design["blockages"].append(text)
    return design


def layer_number(name):
    return int(name[1:]) if re.match(r"^M\d+$", name or "") else None


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_top_layer(path):
    for line in open(path):
        match = re.match(r'^\s*top_layer\s*=\s*"(\w+)"', line)
        if match:
            return match.group(1)
    return None


# FLOORPLAN
def check_outline(design, sizes):
    dbu = design["dbu"]
    if not design["rows"]:
        fail("the floorplan has no rows")
        return
    left = min(r[0] for r in design["rows"]) / dbu
    bottom = min(r[1] for r in design["rows"]) / dbu
    right = max(r[2] for r in design["rows"]) / dbu
    top = (max(r[1] for r in design["rows"]) / dbu) + SITE[1]
    width, height = right - left, top - bottom
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values()
               if c["master"] in sizes)
    utilization = area / (width * height)
    aspect = width / height
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization at the floorplan is {100 * utilization:.1f}%, not {100 * UTILIZATION:.0f}%")
    else:
        note(f"utilization at the floorplan {100 * utilization:.1f}%")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        fail(f"core aspect is {aspect:.3f}, not {ASPECT}")
    else:
        note(f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    for value, step, what in ((width, SITE[0], "width"), (height, SITE[1], "height"),
                              (left, SITE[0], "left edge"), (bottom, SITE[1], "bottom edge")):
        if abs(value / step - round(value / step)) > 1e-3:
            fail(f"core {what} {value:.3f} um is off the site grid")


# MACROS
def macro_roles(design):
    roles = {}
    for name, component in design["components"].items():
        master = component["master"]
        if master == "fakeram_256x64":
            match = re.match(r"^(lht|apt)\W+(\d+)\W.*u_macro$", name)
            if match:
                roles[name] = (match.group(1), int(match.group(2)))
        elif master == "fakeregfile_64x64":
            match = re.match(r"^vb\W+(\d+)\W.*u_(addr|data)_sram\W.*u_macro$", name)
            if match:
                roles[name] = ("vb", int(match.group(1)), match.group(2))
            elif re.search(r"u_checkpoint\W.*u_macro$", name):
                roles[name] = ("checkpoint",)
    return roles


def box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    x, y = component["x"] / dbu, component["y"] / dbu
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_macros(design, sizes):
    dbu = design["dbu"]
    roles = macro_roles(design)
    counts = defaultdict(int)
    for role in roles.values():
        counts[role[0]] += 1
    expected = {"lht": 8, "apt": 16, "vb": 8, "checkpoint": 1}
    if dict(counts) != expected:
        fail(f"macros found by name: {dict(counts)}, expected {expected}")
        return None
    boxes = {name: box(design["components"][name], sizes, dbu) for name in roles}
    by_role = {role: name for name, role in roles.items()}
    rows = design["rows"]
    core = (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[2] for r in rows) / dbu, max(r[1] for r in rows) / dbu + SITE[1])

    # Facing pairs: the left one mirrored, the right one upright, a pin channel between.
    pairs = [(("lht", 2 * i), ("lht", 2 * i + 1)) for i in range(4)]
    pairs += [(("apt", 2 * i), ("apt", 2 * i + 1)) for i in range(8)]
    pairs += [(("vb", p, "addr"), ("vb", p, "data")) for p in range(4)]
    bad = 0
    for left, right in pairs:
        a, b = by_role[left], by_role[right]
        orients = (design["components"][a]["orient"], design["components"][b]["orient"])
        gap = boxes[b][0] - boxes[a][2]
        if orients != ("FN", "N") or abs(gap - PIN_CHANNEL) > 0.1 or abs(boxes[a][1] - boxes[b][1]) > 0.01:
            label = " ".join(str(part) for part in left)
            fail(f"{label} and its partner are no facing pair: {orients[0]} and {orients[1]}, channel {gap:.2f} um")
            bad += 1
    if design["components"][by_role[("checkpoint",)]]["orient"] != "FN":
        fail("the checkpoint macro does not face the core")
        bad += 1
    if not bad:
        note("16 facing pairs with 10 um pin channels, checkpoint turned to the core")

    # Places: LHT row on the north edge, the checkpoint atop the west column, APT 0-3 west,
    # 4-7 east, 8-11 and 12-15 on the south edge at the two ends, the value buffer between.
    middle = (core[0] + core[2]) / 2
    rules = [
        (all(core[3] - boxes[by_role[("lht", b)]][3] < 1.0 for b in range(8)), "LHT row on the north edge"),
        (core[3] - boxes[by_role[("checkpoint",)]][3] < 1.0 and boxes[by_role[("checkpoint",)]][0] - core[0] < 1.0,
         "checkpoint at the top of the west column"),
        (all(boxes[by_role[("apt", b)]][0] - core[0] < 30.0 and boxes[by_role[("apt", b)]][1] > core[1] + 40.0
             for b in range(4)), "APT 0-3 in the west column"),
        (all(core[2] - boxes[by_role[("apt", b)]][2] < 30.0 and boxes[by_role[("apt", b)]][1] > core[1] + 40.0
             for b in range(4, 8)), "APT 4-7 in the east column"),
        (all(boxes[by_role[("apt", b)]][1] - core[1] < 1.0 and boxes[by_role[("apt", b)]][2] < middle
             for b in range(8, 12)), "APT 8-11 on the south edge, west"),
        (all(boxes[by_role[("apt", b)]][1] - core[1] < 1.0 and boxes[by_role[("apt", b)]][0] > middle
             for b in range(12, 16)), "APT 12-15 on the south edge, east"),
        (all(boxes[by_role[("vb", p, "addr")]][1] - core[1] < 45.0
             and abs((boxes[by_role[("vb", p, "addr")]][0] + boxes[by_role[("vb", p, "data")]][2]) / 2 - middle) < 40.0
             for p in range(4)), "value buffer in the middle of the south edge"),
    ]
    for passed, text in rules:
        (note if passed else fail)(text if passed else f"not so: {text}")
    return boxes, by_role


def check_keepouts(design, sizes, boxes):
    dbu = design["dbu"]
    missing = [name for name in boxes if not design["components"][name]["halo"]
               or min(design["components"][name]["halo"]) / dbu < HALO - 1e-3]
    if missing:
        fail(f"{len(missing)} macros lack a {HALO} um halo, such as {missing[0]}")
    else:
        note(f"every macro has a {HALO} um halo")
    placement = [text for text in design["blockages"] if "PLACEMENT" in text]
    if not placement:
        fail("no placement blockage")
    else:
        note(f"{len(placement)} placement blockages")
    inside = 0
    example = None
    for name, component in design["components"].items():
        if name in boxes or not component["placed"] or component["master"] not in sizes:
            continue
        x1, y1, x2, y2 = box(component, sizes, dbu)
        for mx1, my1, mx2, my2 in boxes.values():
            if x1 < mx2 + HALO - 1e-3 and x2 > mx1 - HALO + 1e-3 and y1 < my2 + HALO - 1e-3 and y2 > my1 - HALO + 1e-3:
                inside += 1
                example = name
                break
    if inside:
        fail(f"{inside} cells within {HALO} um of a macro, such as {example}")
    else:
        note(f"no cell within {HALO} um of a macro")


# PINS
def check_pins(design, boxes, by_role):
    x1, y1, x2, y2 = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        if not pin["placed"]:
            wrong.append(f"{name} unplaced")
            continue
        distances = {"left": pin["x"] - x1, "right": x2 - pin["x"], "bottom": pin["y"] - y1, "top": y2 - pin["y"]}
        side = min(distances, key=distances.get)
        for pattern, expected in SIDES:
            if re.match(pattern, name):
                if side != expected:
                    wrong.append(f"{name} on the {side} edge, not the {expected}")
                break
        else:
            wrong.append(f"{name} belongs to no interface")
        number = layer_number(pin["layer"])
        if number is None or number > 7:
            wrong.append(f"{name} on layer {pin['layer']}")
    if wrong:
        fail(f"{len(wrong)} pins out of place, such as {wrong[0]}")
    else:
        note("every pin on its interface's edge, on M7 or below")

    # Pipe p's AGU and forward pins lie under the value-buffer column that holds bank p.
    dbu = design["dbu"]
    off = []
    for name, pin in design["pins"].items():
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if not match or match.group(1) not in PIPE_FIELDS or not pin["placed"]:
            continue
        pipe = int(match.group(2)) // PIPE_FIELDS[match.group(1)]
        left = boxes[by_role[("vb", pipe, "addr")]][0]
        right = boxes[by_role[("vb", pipe, "data")]][2]
        if not left - 1.0 <= pin["x"] / dbu <= right + 1.0:
            off.append(name)
    if off:
        fail(f"{len(off)} AGU and forward pins away from their value-buffer bank, such as {off[0]}")
    else:
        note("AGU and forward pins under their own value-buffer bank")


# ROUTING LAYERS
def check_layers(settings, top_layer):
    top = layer_number(top_layer)
    good = True
    for what in ("signal", "clock"):
        value = settings.get(f"{what}_layers", "")
        match = re.match(r"^M(\d+)-M(\d+)$", value)
        low, high = (int(match.group(1)), int(match.group(2))) if match else (0, 99)
        if low < 1 or high > top or (what == "signal" and high != top):
            fail(f"{what} layers '{value}' are not M1 to {top_layer}, or within them for clocks")
            good = False
    if good:
        note(f"signal layers {settings['signal_layers']}, clock layers {settings['clock_layers']}, none above {top_layer}")


# SCAN
def check_scan(design, outputs):
    missed = len(failures)
    components, nets = design["components"], design["nets"]
    loads = defaultdict(list)
    driver = {}
    pin_net = {}
    port_net = {}
    net_ports = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net
                net_ports[net].append(pin)
                continue
            pin_net[(inst, pin)] = net
            master = components.get(inst, {}).get("master", "")
            if pin in outputs.get(master, ()):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def back(net):
        """The pin that drives a net, through buffers and inverters; a port name if a port does."""
        for _ in range(1000):
            if net in driver:
                inst, pin = driver[net]
                master = components[inst]["master"]
                if BUFFERS.match(master):
                    net = pin_net.get((inst, "A"))
                    continue
                return inst, master
            ports = net_ports.get(net)
            return (ports[0], "PORT") if ports else (None, None)
        return None, None

    clock_cache = {}

    def clock_of(net):
        if net in clock_cache:
            return clock_cache[net]
        inst, master = back(net)
        if master == "PORT":
            clock = inst
        elif master and master.startswith("ICG"):
            clock = clock_of(pin_net.get((inst, "CLK")))
        else:
            clock = None
        clock_cache[net] = clock
        return clock

    def forward(net):
        """The scan flop whose SI a net reaches through buffers and inverters, or the scan_out port."""
        queue, visited = [net], set()
        while queue:
            net = queue.pop(0)
            if net in visited or len(visited) > 1000:
                continue
            visited.add(net)
            for inst, pin in loads.get(net, ()):
                master = components[inst]["master"]
                if master.startswith("SDF") and pin == "SI":
                    return inst, None
                if BUFFERS.match(master) and pin == "A":
                    queue.append(pin_net.get((inst, "Y")))
            ports = [name for name in net_ports.get(net, ()) if name.startswith("scan_out")]
            if ports:
                return None, ports[0]
        return None, None

    flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    plain = [name for name, c in components.items() if c["master"].startswith("DFF")]
    if plain:
        fail(f"{len(plain)} flops have no scan twin, such as {plain[0]}")

    first_stages = set()
    for name in flops:
        if not SYNCHRONIZER.search(name):
            continue
        data = pin_net.get((name, "D"))
        source, _ = back(data) if data else (None, None)
        if source in flops and SYNCHRONIZER.search(source):
            first_stages.add(source)

    chains = []
    seen = set()
    for index in range(SCAN_CHAINS):
        net = port_net.get(f"scan_in[{index}]")
        members = []
        end = None
        while net:
            inst, end = forward(net)
            if inst is None or inst in seen:
                break
            members.append(inst)
            seen.add(inst)
            net = pin_net.get((inst, "QN"))
        if end != f"scan_out[{index}]":
            fail(f"chain {index} from scan_in[{index}] ends at {end or 'nothing'} after {len(members)} flops")
        clocks = {clock_of(pin_net.get((inst, "CLK"))) for inst in members}
        chains.append((index, members, clocks))
    extra = [name for name in port_net if re.match(r"^scan_in\[(\d+)\]$", name) and int(name[8:-1]) >= SCAN_CHAINS]
    if extra:
        fail(f"more scan ports than {SCAN_CHAINS} chains: {extra[0]}")

    stitched = len(seen)
    if stitched != len(flops):
        fail(f"{len(flops) - stitched} of {len(flops)} scan flops are on no chain")
    mixed = [index for index, members, clocks in chains if len(clocks) != 1]
    if mixed:
        fail(f"chains {mixed} cross clocks or have none")
    on_axi = [index for index, members, clocks in chains if clocks == {"axi_clk"}]
    on_core = [len(members) for index, members, clocks in chains if clocks == {"clk"}]
    if len(on_axi) != 1 or len(on_core) != SCAN_CHAINS - 1:
        fail(f"{len(on_axi)} chains on axi_clk and {len(on_core)} on clk, not 1 and {SCAN_CHAINS - 1}")
    elif max(on_core) - min(on_core) > 2:
        fail(f"clk chains hold {min(on_core)} to {max(on_core)} flops, not balanced")
    ending = [index for index, members, clocks in chains if members and members[-1] in first_stages]
    if ending:
        fail(f"chains {ending} end on a reset synchronizer's first stage")
    if len(failures) == missed:
        note(f"{len(chains)} chains of {stitched} scan flops: chain {on_axi[0]} on axi_clk, {len(on_core)} on clk "
             f"with {min(on_core)} to {max(on_core)} flops; {len(first_stages)} synchronizer first stages, none at a chain's end")


def main():
    here = Path(__file__).resolve().parent
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the placed design")
    parser.add_argument("flow_dir", help="folder with 1_floorplan.def and place.def")
    parser.add_argument("--settings", default=here / "settings.tcl")
    parser.add_argument("--limits", default=here.parent / "signoff" / "lepus_lap.limits.toml")
    args = parser.parse_args()

    lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [lef_dir / "fakeram_256x64.lef", lef_dir / "fakeregfile_64x64.lef"]
    flow_dir = Path(args.flow_dir)
    inputs = [flow_dir / "1_floorplan.def", flow_dir / "place.def", Path(args.settings), Path(args.limits)] + lefs
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        print(f"FAIL missing input: {', '.join(missing)}")
        return 1

    sizes, outputs = read_lef(lefs)
    floorplan = read_def(flow_dir / "1_floorplan.def")
    placed = read_def(flow_dir / "place.def")
    settings = read_settings(args.settings)
    top_layer = read_top_layer(args.limits)

    check_outline(floorplan, sizes)
    found = check_macros(placed, sizes)
    if found:
        boxes, by_role = found
        check_keepouts(placed, sizes, boxes)
        check_pins(placed, boxes, by_role)
    check_layers(settings, top_layer or "M7")
    check_scan(placed, outputs)

    print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} of the floorplan and scan targets missed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
