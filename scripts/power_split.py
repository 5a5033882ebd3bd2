#!/usr/bin/env python3
"""Split sign-off's power of a run into its parts, from the run's own files.

Reads the power folder of a sign-off run (instances.tsv: each instance's internal, switching and
leakage power at TT on the workload), its activity (activity.tcl: each pin's transition rate and
share of time high), its report.json (the power figure) and the limits file (the fixed macro
estimates), and prints reStructuredText tables:

- the macros, by clock pins and other pins, with their leakage and the fixed estimates;
- the standard cells by kind (clock gates, clock buffers, registers, hold buffers, logic), each
  with its leakage apart;
- each macro clock pin: its clock's share of edges and the share of the window in which the pin's
  own enable is high.

Fails where a file, a column or a figure is missing, or where the parts do not add up to
sign-off's power figure within 0.05 mW.
"""
import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

CLOCK_PINS = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}


def fail(message):
    print(f"FAIL power-split: {message}")
    sys.exit(1)


def clock_energy_pj(lib_path, pin):
    """The rise and fall energy of a macro clock pin, in pJ, from its Liberty view."""
    text = Path(lib_path).read_text()
    match = re.search(r"pin\(\s*%s\s*\)\s*\{(.*?)\n    \}" % re.escape(pin), text, re.S)
    if not match:
        fail(f"no pin {pin} in {lib_path}")
    values = re.findall(r'(rise_power|fall_power)\([^)]*\)\s*\{\s*index_1[^;]*;\s*values\s*\("([0-9.]+)', match.group(1))
    if len(values) != 2:
        fail(f"pin {pin} of {lib_path}: {len(values)} power tables, not a rise and a fall")
    return {kind: float(value) for kind, value in values}


def kind_of(name, cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")) or name.startswith(("PHY_EDGE", "TAP_")):
        return "fill"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF")):
        return "registers"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers"
    if (name.startswith("clkbuf_") or "delay_buffer" in name or name.endswith("_clock_buffer")
            or name == "root_gate_clock_buffer" or name.endswith(".u_driver")):
        return "clock buffers"
    return "logic"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="a sign-off run's folder (build/signoff/NAME)")
    parser.add_argument("--limits", required=True, help="the limits file with [power] macro_mw")
    parser.add_argument("--libs", nargs="+", required=True, help="the macros' Liberty views")
    args = parser.parse_args()

    run = Path(args.run)
    for path in (run / "power/instances.tsv", run / "activity/activity.tcl", run / "report.json"):
        if not path.is_file():
            fail(f"no {path}")
    figures = json.loads((run / "report.json").read_text()).get("figures", {})
    if "power_mw" not in figures:
        fail("report.json has no power_mw")
    estimates = tomllib.loads(Path(args.limits).read_text()).get("power", {}).get("macro_mw", {})
    if not estimates:
        fail(f"{args.limits} has no [power] macro_mw")

    energies = {}
    for lib in args.libs:
        cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", Path(lib).read_text()).group(1)
        for pin in CLOCK_PINS:
            if re.search(r"pin\(\s*%s\s*\)" % pin, Path(lib).read_text()):
                energies[(cell, pin)] = clock_energy_pj(lib, pin)

    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in (run / "activity/activity.tcl").read_text().splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        fail("activity.tcl has no clk port")
    clock_rate = activity["clk"][0] / 2.0

    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    macros = {}
    with open(run / "power/instances.tsv") as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"instances.tsv header {header}")
        for number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"instances.tsv line {number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
            kind = kind_of(name, cell)
            entry = sums[kind]
            entry[0] += internal
            entry[1] += switching
            entry[2] += leakage
            entry[3] += 1
            if kind == "macro":
                macros[name] = (cell, internal, switching, leakage)

    pins = []
    clock_pin_mw = 0.0
    for name, (cell, internal, switching, leakage) in sorted(macros.items()):
        for pin, enable in CLOCK_PINS.items():
            if (cell, pin) not in energies:
                continue
            key = f"{name}.{pin}"
            if key not in activity or f"{name}.{enable}" not in activity:
                fail(f"no activity for {key} or its enable")
            rate = activity[key][0]
            energy = energies[(cell, pin)]
            power = (energy["rise_power"] + energy["fall_power"]) / 2.0 * rate * 1e-12 * 1e3
            clock_pin_mw += power
            pins.append((name.removesuffix(".u_macro"), pin, rate / 2.0 / clock_rate, activity[f"{name}.{enable}"][1], power))

    macro_internal, macro_switching, macro_leakage, macro_count = sums["macro"]
    estimate_mw = 0.0
    counts = collections.Counter(cell for cell, *_ in macros.values())
    for cell, count in counts.items():
        if cell not in estimates:
            fail(f"no estimate for {cell}")
        estimate_mw += count * estimates[cell]

    standard = [kind for kind in ("clock gates", "clock buffers", "registers", "hold buffers", "logic")]
    cells_mw = sum(sum(sums[kind][:3]) for kind in standard)
    macro_mw = macro_internal + macro_switching + macro_leakage
    total = cells_mw + macro_mw + estimate_mw
    if abs(total - figures["power_mw"]) > 0.05:
        fail(f"the parts add up to {total:.2f} mW, sign-off's figure is {figures['power_mw']:.2f} mW")

    print(f"Sign-off power {figures['power_mw']:.2f} mW (the parts add up to {total:.2f} mW)\n")
    rows = [
        ("macro clock pins (internal)", f"{clock_pin_mw:.2f}"),
        ("macro other pins (internal)", f"{macro_internal - clock_pin_mw:.2f}"),
        ("macro pin switching", f"{macro_switching:.2f}"),
        ("macro leakage", f"{macro_leakage:.2f}"),
        ("fixed macro estimates", f"{estimate_mw:.2f}"),
    ]
    for kind in standard:
        internal, switching, leakage, count = sums[kind]
        rows.append((f"{kind} ({count} cells), dynamic", f"{internal + switching:.2f}"))
    rows.append(("standard-cell leakage", f"{sum(sums[kind][2] for kind in standard):.2f}"))
    rows.append(("total", f"{total:.2f}"))
    print(table(("part", "mW"), rows))
    print()
    rows = []
    for kind in standard:
        internal, switching, leakage, count = sums[kind]
        rows.append((kind, count, f"{internal:.2f}", f"{switching:.2f}", f"{leakage:.3f}", f"{internal + switching + leakage:.2f}"))
    print(table(("standard cells", "cells", "internal mW", "switching mW", "leakage mW", "total mW"), rows))
    print()
    rows = [(name, pin, f"{edges:.3f}", f"{duty:.3f}", f"{power:.2f}") for name, pin, edges, duty, power in pins]
    print(table(("macro", "clock pin", "edges per cycle", "enable high", "clock pin mW"), rows))


if __name__ == "__main__":
    main()
