"""Liberty figures of the hand-off views, as the Lepus-LAP Integration tabulates them.

Reads the block's timing models (one per corner) and prints, for each corner, the clock tree
path, the minimum clk period, the clock-to-output ranges of three output groups and the worst
setup and hold constraints of the clk and s_axi inputs, each looked up at the given clock and
data transition and output load (linear interpolation between table points, as a timing
analyser does inside a table). The scan inputs are shown apart from the other clk inputs,
since they are timed in shift. A range runs from the least early arc to the greatest late arc,
over rise and fall; early arcs are the groups that carry an sdf_cond.

Usage: python3 flow/views/view_figures.py VIEWS_DIR [--corners SS TT FF]
           [--transition 20] [--load 5] [--run NAME]
Prints a reStructuredText table; exits 1 when a model, a group or a table is missing.
"""
import argparse
import re
import sys
from bisect import bisect_right
from pathlib import Path


def numbers(text):
    return [float(word) for word in re.findall(r"[-\d.eE+]+", text)]


def read_model(path):
    """Templates, and for each pin its direction and timing groups with their tables."""
    templates = {}
    pins = {}
    lines = path.read_text().splitlines()
    template = pin = group = table = None
    values = None
    for line in lines:
        text = line.strip()
        if values is not None:
            values += text
            if text.endswith(");"):
                table["values"] = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
                values = None
            continue
        match = re.match(r"lu_table_template\((\w+)\)", text)
        if match:
            template = templates.setdefault(match.group(1), {"variables": {}, "index": {}})
            continue
        if template is not None:
            match = re.match(r"variable_(\d) : (\w+);", text)
            if match:
                template["variables"][int(match.group(1))] = match.group(2)
                continue
            match = re.match(r'index_(\d)\("([^"]*)"\);', text)
            if match:
                template["index"][int(match.group(1))] = numbers(match.group(2))
                continue
            if text == "}":
                template = None
                continue
        match = re.match(r'pin\("?([^")]+)"?\)', text)
        if match:
            pin = pins.setdefault(match.group(1), {"direction": None, "groups": []})
            group = None
            continue
        if pin is None:
            continue
        if text.startswith("direction :"):
            pin["direction"] = text.split(":")[1].strip(" ;")
        elif text.startswith("timing()"):
            group = {"related": None, "type": None, "early": False, "tables": {}}
            pin["groups"].append(group)
        elif group is not None:
            if text.startswith("related_pin"):
                group["related"] = text.split(":")[1].strip(' ";')
            elif text.startswith("timing_type"):
                group["type"] = text.split(":")[1].strip(" ;")
            elif text.startswith("sdf_cond"):
                group["early"] = True
            else:
                match = re.match(r"(\w+)\((\w+)\) \{", text)
                if match:
                    table = {"template": match.group(2), "values": None}
                    group["tables"][match.group(1)] = table
                elif text.startswith("values(") and table is not None:
                    values = text
                    if text.endswith(");"):
                        table["values"] = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
                        values = None
    return templates, pins


def interpolate(axis, point):
    """Index pair and weight for a point on an axis (clamped to its ends, as the tables end)."""
    if len(axis) == 1:
        return 0, 0, 0.0
    k = min(max(bisect_right(axis, point) - 1, 0), len(axis) - 2)
    weight = (point - axis[k]) / (axis[k + 1] - axis[k])
    return k, k + 1, min(max(weight, 0.0), 1.0)


def look_up(templates, table, point):
    """Table value at point, a mapping from variable name to its value."""
    rows = table["values"]
    if table["template"] == "scalar":
        return rows[0][0]
    template = templates[table["template"]]
    axes = [(template["variables"][n], template["index"][n]) for n in sorted(template["variables"])]
    if len(axes) == 1:
        i, j, w = interpolate(axes[0][1], point[axes[0][0]])
        row = rows[0]
        return row[i] * (1 - w) + row[j] * w
    i1, j1, w1 = interpolate(axes[0][1], point[axes[0][0]])
    i2, j2, w2 = interpolate(axes[1][1], point[axes[1][0]])
    low = rows[i1][i2] * (1 - w2) + rows[i1][j2] * w2
    high = rows[j1][i2] * (1 - w2) + rows[j1][j2] * w2
    return low * (1 - w1) + high * w1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("--cell", default="lepus_lap")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--transition", type=float, default=20.0)
    parser.add_argument("--load", type=float, default=5.0)
    parser.add_argument("--run", default="")
    args = parser.parse_args()
    point = {
        "input_net_transition": args.transition,
        "related_pin_transition": args.transition,
        "constrained_pin_transition": args.transition,
        "total_output_net_capacitance": args.load,
    }
    faults = []
    columns = {}
    for corner in args.corners:
        path = args.views / f"{args.cell}_{corner}.lib"
        if not path.is_file():
            faults.append(f"no model {path}")
            continue
        templates, pins = read_model(path)

        def figures(names, kind, related, early=None, sides=("cell_rise", "cell_fall")):
            found = []
            for name in names:
                for group in pins[name]["groups"]:
                    if group["type"] != kind or (related and group["related"] != related):
                        continue
                    if early is not None and group["early"] != early:
                        continue
                    for side in sides:
                        if side in group["tables"]:
                            found.append(look_up(templates, group["tables"][side], point))
            return found

        clock = pins.get("clk")
        if clock is None:
            faults.append(f"{corner}: no clk pin")
            continue
        inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
        outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
        axi_in = [name for name in inputs if name.startswith("s_axi_")]
        scan_in = [name for name in inputs if name.startswith("scan_")]
        clk_in = [name for name in inputs if not name.startswith(("s_axi_", "scan_")) and name not in ("clk", "axi_clk")]
        rows = []
        least = figures(["clk"], "min_clock_tree_path", None)
        most = figures(["clk"], "max_clock_tree_path", None)
        rows.append(("``clk`` tree path, least to most", least and most and (min(least), max(most))))
        period = figures(["clk"], "minimum_period", "clk", sides=("rise_constraint", "fall_constraint"))
        rows.append(("minimum ``clk`` period", period and max(period)))
        for label, prefix, related in (("``probe_req_*``", "probe_req_", "clk"), ("``fwd_*``", "fwd_", "clk"),
                                       ("``s_axi_*`` (``axi_clk``)", "s_axi_", "axi_clk")):
            names = [name for name in outputs if name.startswith(prefix)]
            early = figures(names, "rising_edge", related, early=True)
            late = figures(names, "rising_edge", related, early=False)
            rows.append((f"clock to output, {label}", early and late and (min(early), max(late))))
        constraint = ("rise_constraint", "fall_constraint")
        for label, names, related in (("``clk`` inputs but ``scan_*``", clk_in, "clk"), ("``scan_*`` inputs", scan_in, "clk"),
                                      ("``s_axi_*`` inputs", axi_in, "axi_clk")):
            setup = figures(names, "setup_rising", related, early=False, sides=constraint)
            hold = figures(names, "hold_rising", related, early=False, sides=constraint)
            rows.append((f"worst setup, {label}", setup and max(setup)))
            rows.append((f"worst hold, {label}", hold and max(hold)))
        for label, value in rows:
            if not value:
                faults.append(f"{corner}: no figure for {label}")
        columns[corner] = rows

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1

    def cell(value):
        return f"{value[0]:.1f} to {value[1]:.1f}" if isinstance(value, tuple) else f"{value:.1f}"

    labels = [label for label, _ in columns[args.corners[0]]]
    width = max(len(label) for label in labels)
    rule = "   " + "=" * width + "".join("  " + "=" * 14 for _ in args.corners)
    run = f" of {args.run}" if args.run else ""
    print(f".. table:: Liberty figures{run} (ps), at {args.transition:g} ps clock and data transitions "
          f"and {args.load:g} fF")
    print()
    print(rule)
    print("   " + "Figure".ljust(width) + "".join("  " + corner.ljust(14) for corner in args.corners).rstrip())
    print(rule)
    for n, label in enumerate(labels):
        print(("   " + label.ljust(width) + "".join("  " + cell(columns[c][n][1]).ljust(14) for c in args.corners)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
