#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from check_floorplan import SITE, box, read_lef, read_settings, statements  # noqa: E402

SLVT_LIMIT = 0.28                    # of standard cells, the specification's
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SPREAD_GROUPS = ("clk registers", "axi_clk registers", "macros")
GROUPS = SPREAD_GROUPS + ("root clock gates", "leaf clock gates")
# Reported where the layout has them (release 1.2 on): the gates of the macro clock pins.
OPTIONAL_GROUPS = ("macro clock gates",)
NUMBER = r"(-?\d+\.\d+)"


class Failed(Exception):
    pass


class Report:
    def __init__(self, path):
        self.stream = open(path, "w") if path else None
        self.verdicts = []

    def line(self, text=""):
        print(text)
        if self.stream:
            self.stream.write(text + "\n")

    def verdict(self, tag, check, text):
        self.verdicts.append((tag, f"{tag} {check}: {text}"))

    def close(self):
        self.line("VERDICTS")
        for _, text in self.verdicts:
            self.line(text)
        failed = sum(tag == "FAIL" for tag, _ in self.verdicts)
        self.line(f"{'FAILED' if failed else 'PASSED'}: {failed} of {len(self.verdicts)} layout checks failed")
        if self.stream:
            self.stream.close()
        return 1 if failed else 0


# LEF AND DEF
def read_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif words and words[0] == "CLASS" and macro and macro not in classes:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
    return classes


def read_components(path):
    """Units, row outline and components of a DEF, read up to the end of its COMPONENTS section."""
    design = {"dbu": None, "rows": [], "components": {}}
    seen = False
    for section, text in statements(path):
        if seen and section != "COMPONENTS":
            break
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count * step))
            continue
        if section != "COMPONENTS":
            continue
        seen = True
        if len(words) < 3 or words[0] != "-":
            raise Failed(f"unparsed component statement in {path}: {text[:80]}")
        entry = {"master": words[2], "placed": False}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry.update(placed=True, x=float(words[i + 2]), y=float(words[i + 3]), orient=words[i + 5])
        design["components"][words[1].replace("\\", "")] = entry
    if not seen:
        raise Failed(f"{path} has no COMPONENTS section")
    if design["dbu"] is None or not design["rows"]:
        raise Failed(f"{path} has no UNITS or no ROW statements")
    return design


def kinds(design, classes):
    """Sorts the instances into logic cells, taps, decaps, fillers and macros."""
    sorted_names = {"logic": [], "tap": [], "decap": [], "filler": [], "macro": []}
    unknown = set()
    for name, component in design["components"].items():
        master = component["master"]
        kind = classes.get(master)
        if kind is None:
            unknown.add(master)
        elif kind.startswith("BLOCK"):
            sorted_names["macro"].append(name)
        elif kind == "CORE WELLTAP":
            sorted_names["tap"].append(name)
        elif kind == "CORE SPACER":
            sorted_names["decap" if master.startswith("DECAP") else "filler"].append(name)
        else:
            sorted_names["logic"].append(name)
    if unknown:
        raise Failed(f"{len(unknown)} masters are in no LEF, such as {sorted(unknown)[0]}")
    return sorted_names


# SLVT SHARE
def check_slvt(report, design, sorted_names):
    report.line("SLVT SHARE")
    counts = Counter()
    odd = []
    for name in sorted_names["logic"]:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", design["components"][name]["master"])
        if match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            odd.append(design["components"][name]["master"])
    if odd:
        raise Failed(f"{len(odd)} cells have no threshold suffix, such as {odd[0]}")
    total = sum(counts.values())
    if not total:
        raise Failed("no standard cells to count")
    report.line(f"standard cells: {total}")
    report.line(f"left out: macros {len(sorted_names['macro'])}, taps {len(sorted_names['tap'])}, "
                f"decaps {len(sorted_names['decap'])}, fillers {len(sorted_names['filler'])}")
    for flavour in FLAVOURS.values():
        report.line(f"  {flavour:<5} {counts[flavour]:>7} {100.0 * counts[flavour] / total:6.1f}%")
    report.line()
    share = counts["SLVT"] / total
    text = f"{100 * share:.1f}% of {total} standard cells are SLVT, limit {100 * SLVT_LIMIT:.0f}% (the specification's)"
    report.verdict("FAIL" if share > SLVT_LIMIT else "PASS", "slvt", text)


# UTILIZATION
def check_utilization(report, design, sorted_names, sizes):
    report.line("UTILIZATION")
    dbu = design["dbu"]
    rows = design["rows"]
    core = (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[2] for r in rows) / dbu, max(r[1] for r in rows) / dbu + SITE[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    areas = {kind: sum(sizes[design["components"][name]["master"]][0] * sizes[design["components"][name]["master"]][1]
                       for name in names) for kind, names in sorted_names.items()}
    report.line(f"core: {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {core_area:.1f} um2")
    report.line(f"standard cells {areas['logic']:.1f} um2, taps {areas['tap']:.1f} um2, "
                f"decaps {areas['decap']:.1f} um2, fillers {areas['filler']:.1f} um2")
    report.line(f"macros {areas['macro']:.1f} um2 ({len(sorted_names['macro'])})")
    used = areas["logic"] + areas["tap"] + areas["macro"]
    full = used + areas["decap"] + areas["filler"]
    report.line(f"cells, taps and macros: {100 * used / core_area:.1f}% of the core")
    report.line(f"with decaps and fillers: {100 * full / core_area:.1f}% of the core")

    unplaced = [name for name, component in design["components"].items() if not component["placed"]]
    outside = []
    for name, component in design["components"].items():
        if not component["placed"]:
            continue
        x1, y1, x2, y2 = box(component, sizes, dbu)
        if x1 < core[0] - 1e-3 or y1 < core[1] - 1e-3 or x2 > core[2] + 1e-3 or y2 > core[3] + 1e-3:
            outside.append(name)
    report.line()

    problems = []
    if unplaced:
        problems.append(f"not placed: {len(unplaced)} instances, such as {unplaced[0]}")
    if outside:
        problems.append(f"across the core boundary: {len(outside)} instances, such as {outside[0]}")
    if problems:
        report.verdict("FAIL", "utilization", "; ".join(problems))
    else:
        report.verdict("PASS", "utilization", f"every instance lies inside the core; {100 * used / core_area:.1f}% is "
                       "reported only, since the flow settings give no limit for the final layout "
                       "(the specification's 62% is the floorplan's)")


# CLOCK REPORTS
SKEW_LINES = [
    r"^Clock (\S+)$",
    rf"^\s*{NUMBER} (source|target) latency \S+ [\^v]$",
    rf"^\s*{NUMBER} clock uncertainty$",
    rf"^\s*{NUMBER} CRPR$",
    r"^-+$",
    rf"^\s*{NUMBER} setup skew$",
]
NOTES = [
    "First and last count from the clk registers' mean for registers and macros, and from the",
    "group's own mean for clock gates. report_clock_skew counts the clock gates too.",
]


def clock_report_name(corner, mode):
    return f"clocks_{corner}.txt" if mode == "func" else f"clocks_{corner}_{mode}.txt"


def read_clock_report(path, corner, mode):
    """Groups and report_clock_skew figures of one corner and mode. Any line it does not know fails."""
    if not path.is_file():
        raise Failed(f"missing clock report {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise Failed(f"{path} is empty")
    header = re.match(r"^clock pins at (\w+) in (\w+) mode, (extracted|placed) "
                      r"\(ps; arrival midway between early and late\)$", lines[0])
    if not header:
        raise Failed(f"{path} line 1 is not a clock report header: {lines[0][:80]}")
    if header.group(1) != corner or header.group(2) != mode:
        raise Failed(f"{path} is for {header.group(1)} in {header.group(2)} mode, not {corner} in {mode} mode")
    if header.group(3) != "extracted":
        raise Failed(f"{path} was timed from placement estimates, not the final parasitics")

    groups, skews, notes, columns = {}, {}, 0, False
    clock = None
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        if re.match(r"^\s+pins\s+mean\s+first\s+last\s+slew\s+worst slew at$", line):
            columns = True
            continue
        match = re.match(rf"^({'|'.join(GROUPS + OPTIONAL_GROUPS)})\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)$", line)
        if match:
            label = match.group(1)
            if label in groups:
                raise Failed(f"{path} line {number}: {label} given twice")
            pins = int(match.group(2))
            mean, first, last, slew = (float(match.group(i)) for i in range(3, 7))
            groups[label] = {"pins": pins, "mean": mean, "first": first, "last": last, "slew": slew, "at": match.group(7)}
            continue
        if line in NOTES:
            notes += 1
            continue
        for index, pattern in enumerate(SKEW_LINES):
            match = re.match(pattern, line)
            if match:
                break
        else:
            raise Failed(f"{path} line {number} is not understood: {' '.join(line.split())[:80]}")
        if index == 0:
            clock = match.group(1)
        elif index == 5:
            if clock is None:
                raise Failed(f"{path} line {number}: skew with no clock above it")
            skews[clock] = float(match.group(1))

    missing = [label for label in GROUPS if label not in groups]
    missing += [f"report_clock_skew of {name}" for name in ("clk", "axi_clk") if name not in skews]
    if not columns:
        missing.append("column header")
    if notes != len(NOTES):
        missing.append("notes under the table")
    if missing:
        raise Failed(f"{path} lacks {', '.join(missing)}")
    empty = [label for label, group in groups.items() if group["pins"] == 0]
    if empty:
        raise Failed(f"{path}: no pins in {', '.join(empty)}")
    return groups, skews


def read_clock_period(path):
    """The clk period of the functional constraints, in ps."""
    for line in open(path):
        if re.match(r"^\s*create_clock\b", line) and re.search(r"-name\s+clk\b", line):
            match = re.search(r"-period\s+(\d+(\.\d*)?)\b", line)
            if match:
                return float(match.group(1))
    raise Failed(f"{path} creates no clock clk with a period")


def read_clock_limits(settings):
    names = ["clock_spread_share"]
    names += [f"clock_{kind}_limit_{corner}" for kind in ("insertion", "slew") for corner in CORNERS]
    missing = [name for name in names if name not in settings]
    if missing:
        raise Failed(f"the flow settings lack {', '.join(missing)}")
    try:
        return {name: float(settings[name]) for name in names}
    except ValueError:
        raise Failed("a clock limit in the flow settings is not a number")


def check_clocks(report, reports_dir, settings, period):
    report.line("CLOCKS")
    limits = read_clock_limits(settings)
    # Shift keeps the window of the functional clk period, because the window bounds the tree that
    # both modes share, not the timing of the mode.
    window = limits["clock_spread_share"] * period
    insertion = {corner: limits[f"clock_insertion_limit_{corner}"] for corner in CORNERS}
    slew = {corner: limits[f"clock_slew_limit_{corner}"] for corner in CORNERS}
    report.line(f"spread window +-{window:g} ps about the clk registers' mean: clock_spread_share "
                f"{limits['clock_spread_share']:g} of the {period:g} ps clk period, in both modes")
    report.line("insertion limit on the clk registers' mean: "
                + ", ".join(f"{corner} {insertion[corner]:g} ps" for corner in CORNERS))
    report.line("slew limit on register, macro and clock gate clock pins: "
                + ", ".join(f"{corner} {slew[corner]:g} ps" for corner in CORNERS))
    report.line("arrival in ps; first and last from the clk registers' mean, left blank for clock gates")
    report.line()
    report.line(f"{'corner':<7}{'mode':<7}{'group':<19}{'pins':>6}{'mean':>8}{'first':>8}{'last':>8}{'slew':>7}")

    outside, late, slow, broken, skews = [], [], [], [], []
    widest, deepest, slowest = [0.0, 0.0], {}, {}
    for corner in CORNERS:
        for mode in MODES:
            name = clock_report_name(corner, mode)
            try:
                groups, tool_skews = read_clock_report(reports_dir / name, corner, mode)
            except Failed as error:
                broken.append((name, str(error)))
                report.line(f"{corner:<7}{mode:<7}no figures: {error}")
                continue
            for label in GROUPS + tuple(label for label in OPTIONAL_GROUPS if label in groups):
                group = groups[label]
                edges = f"{group['first']:>8.1f}{group['last']:>8.1f}" if label in SPREAD_GROUPS else " " * 16
                report.line(f"{corner:<7}{mode:<7}{label:<19}{group['pins']:>6}{group['mean']:>8.1f}{edges}"
                            f"{group['slew']:>7.1f}")
                if label not in SPREAD_GROUPS:
                    continue
                if group["first"] < -window:
                    outside.append(f"{corner} {mode} {label} first {group['first']:+.1f} ps")
                if group["last"] > window:
                    outside.append(f"{corner} {mode} {label} last {group['last']:+.1f} ps")
                widest = [min(widest[0], group["first"]), max(widest[1], group["last"])]

            mean = groups["clk registers"]["mean"]
            deepest[corner] = max(deepest.get(corner, mean), mean)
            if mean > insertion[corner]:
                late.append(f"{corner} {mode} {mean:.1f} ps (limit {insertion[corner]:g})")

            worst = max(group["slew"] for group in groups.values())
            slowest[corner] = max(slowest.get(corner, worst), worst)
            slow += [f"{corner} {mode} {label} {group['slew']:.1f} ps at {group['at']}"
                     for label, group in groups.items() if group["slew"] > slew[corner]]
            skews.append(f"{corner} {mode} clk {tool_skews['clk']:.1f} ps, axi_clk {tool_skews['axi_clk']:.1f} ps")
    report.line()
    if skews:
        report.line("report_clock_skew setup skew, clock gates included:")
        for line in skews:
            report.line(f"  {line}")
        report.line()

    unread = [f"no figures from {len(broken)} of {len(CORNERS) * len(MODES)} clock reports ("
              + ", ".join(name for name, _ in broken) + ")"] if broken else []
    if outside or broken:
        text = [f"outside +-{window:g} ps: " + ", ".join(outside)] if outside else []
        report.verdict("FAIL", "clock spread", "; ".join(text + [error for _, error in broken]))
    else:
        report.verdict("PASS", "clock spread", f"clk registers, axi_clk registers and macros within +-{window:g} ps of the "
                       f"clk registers' mean at SS, TT and FF in func and shift (first {widest[0]:+.1f} ps, "
                       f"last {widest[1]:+.1f} ps)")
    if late or broken:
        text = ["over the corner's limit: " + ", ".join(late)] if late else []
        report.verdict("FAIL", "clock insertion", "; ".join(text + unread))
    else:
        figures = ", ".join(f"{deepest[corner]:.1f} ps at {corner} (limit {insertion[corner]:g})" for corner in CORNERS)
        report.verdict("PASS", "clock insertion", f"clk registers' mean {figures}, worst of func and shift")
    if slow or broken:
        text = ["over the corner's limit: " + ", ".join(slow)] if slow else []
        report.verdict("FAIL", "clock slew", "; ".join(text + unread))
    else:
        figures = ", ".join(f"{slowest[corner]:.1f} ps at {corner} (limit {slew[corner]:g})" for corner in CORNERS)
        report.verdict("PASS", "clock slew", f"worst clock pin {figures}, worst of func and shift")


def main():
    here = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="SLVT share, utilization and clock tree of the final layout")
    parser.add_argument("flow_dir", help="folder with final.def and reports/clocks_{SS,TT,FF}[_shift].txt")
    parser.add_argument("--only", default="slvt,utilization,clocks", help="comma-separated checks")
    parser.add_argument("--settings", default=here / "flow" / "settings.tcl")
    parser.add_argument("--constraints", default=here / "constraints" / "func.sdc", help="source of the clk period")
    parser.add_argument("--report", help="also write the report to this file")
    args = parser.parse_args()
    checks = args.only.split(",")
    unknown = [name for name in checks if name not in ("slvt", "utilization", "clocks")]
    if unknown:
        parser.error(f"unknown check {unknown[0]}")

    report = Report(args.report)
    flow_dir = Path(args.flow_dir)

    # Cell checks
    layout = [name for name in checks if name != "clocks"]
    if layout:
        lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
        lefs = [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
        lefs += [lef_dir / "fakeram_256x64.lef", lef_dir / "fakeregfile_64x64.lef"]
        try:
            missing = [str(path) for path in lefs + [flow_dir / "final.def"] if not path.is_file()]
            if missing:
                raise Failed(f"missing input: {', '.join(missing)}")
            sizes, _ = read_lef(lefs)
            design = read_components(flow_dir / "final.def")
            sorted_names = kinds(design, read_classes(lefs))
        except Failed as error:
            for name in layout:
                report.verdict("FAIL", name, str(error))
        else:
            for name, run in (("slvt", lambda: check_slvt(report, design, sorted_names)),
                              ("utilization", lambda: check_utilization(report, design, sorted_names, sizes))):
                if name in layout:
                    try:
                        run()
                    except Failed as error:
                        report.verdict("FAIL", name, str(error))

    # Clock reports
    if "clocks" in checks:
        try:
            check_clocks(report, flow_dir / "reports", read_settings(args.settings), read_clock_period(args.constraints))
        except (Failed, OSError) as error:
            for verdict in ("clock spread", "clock insertion", "clock slew"):
                report.verdict("FAIL", verdict, str(error))

    return report.close()


if __name__ == "__main__":
    sys.exit(main())
