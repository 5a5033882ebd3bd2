#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DESIGN = "lepus_lap"

# Lines that the route and finish stages print, with the figure each one gives.
FIGURES = {
    "overflow": ("10_route.log", r"^global route overflow: (\d+) tracks"),
    "router": ("10_route.log", r"^router violations: (\d+)$"),
    "antenna": ("10_route.log", r"^antenna violations after detailed routing: (\d+)$"),
    "repair": ("11_repair.log", r"^router violations after repair: (\d+)$"),
    "repair_antenna": ("11_repair.log", r"^antenna violations after repair: (\d+)$"),
    "hold_fix": ("12_hold.log", r"^router violations after the hold buffers: (\d+)$"),
    "hold_fix_antenna": ("12_hold.log", r"^antenna violations after the hold buffers: (\d+)$"),
    "unrouted": ("13_finish.log", r"^nets without wires: (\d+)$"),
    "setup": ("13_finish.log", r"^setup at SS, extracted: WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps$"),
    "hold": ("13_finish.log", r"^hold at FF, extracted: WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps$"),
}


def pending_keys(path):
    keys = []
    if path.is_file():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, check):
    return any(re.fullmatch(key.replace("*", ".*"), f"{DESIGN}:{check}") or key.startswith(f"{DESIGN}:{check}:")
               for key in keys)


def main():
    parser = argparse.ArgumentParser(description="routing and slack of the flow's last stages")
    parser.add_argument("logs", help="folder with the logs of 10_route, 11_repair, 12_hold and 13_finish")
    parser.add_argument("--pending", default=Path(__file__).resolve().parent.parent / "signoff" / "pending")
    args = parser.parse_args()

    figures = {}
    failures = []
    for name, (log, pattern) in FIGURES.items():
        path = Path(args.logs) / log
        if not path.is_file():
            failures.append(f"missing log {path}")
            continue
        found = [re.match(pattern, line) for line in path.read_text(errors="replace").splitlines()]
        found = [match for match in found if match]
        if not found:
            failures.append(f"no line for {name} in {path}")
            continue
        figures[name] = [float(value) for value in found[-1].groups()]

    keys = pending_keys(Path(args.pending))
    if "overflow" in figures:
        print(f"global route overflow: {figures['overflow'][0]:.0f} tracks (reported, not judged)")
    counts = (("router", "routing", "router violations"), ("antenna", "antenna", "antenna violations"),
              ("repair", "routing", "router violations after repair"),
              ("repair_antenna", "antenna", "antenna violations after repair"),
              ("hold_fix", "routing", "router violations after the hold buffers"),
              ("hold_fix_antenna", "antenna", "antenna violations after the hold buffers"),
              ("unrouted", "routing", "nets without wires"))
    for name, check, label in counts:
        if name in figures:
            count = int(figures[name][0])
            print(f"{label}: {count}")
            if count and not listed(keys, check):
                failures.append(f"{count} {label}, and no pending row for {DESIGN}:{check}")
    for name in ("setup", "hold"):
        if name in figures:
            wns, tns = figures[name]
            print(f"{name}: WNS {wns:.1f} ps, TNS {tns:.1f} ps")
            if wns < 0 and not listed(keys, "slack"):
                failures.append(f"{name} WNS {wns:.1f} ps, and no pending row for {DESIGN}:slack")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAILED' if failures else 'PASSED'}: route check with {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
