"""The late change's test, run on the frozen RTL with the ECO bench, must fail on its own checks."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

from gate_sim import simulate  # noqa: E402

OWN_ERROR = re.compile(r"^ERROR cycle \d+: APT rule")
RULE_OUTPUTS = re.compile(r"^MISMATCH cycle \d+ \([0-9.]+ ns\) (probe_req_\w+|fwd_\w+):")


def verdict(ok, message):
    print(f"{'PASS' if ok else 'FAIL'} {message}", flush=True)
    sys.exit(0 if ok else 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-design", required=True, help="design.json whose RTL is run")
    parser.add_argument("--bench-design", required=True, help="design.json whose bench is run")
    parser.add_argument("--cells", nargs="*", default=[], help="kit cell models the RTL instantiates")
    parser.add_argument("--plusargs", default="+test=apt_keep +seed=7 +pin_window")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rtl = json.load(open(args.rtl_design))
    bench = json.load(open(args.bench_design))
    files = rtl["files"] + args.cells + bench["bench"]["files"]
    plusargs = args.plusargs.split() + [f"+period_ns={bench['clocks'][0]['period_ns']}"]
    log = Path(args.out) / "frozen_rtl.log"
    status, seconds = simulate(bench["bench"]["top"], files, log, plusargs)

    lines = [line.rstrip("\n") for line in open(log)]
    printed = [line for line in lines if line.strip()]
    own = [line for line in printed if OWN_ERROR.match(line)]
    other_errors = [line for line in printed if line.startswith("ERROR") and not OWN_ERROR.match(line)]
    other_mismatches = [line for line in printed if line.startswith("MISMATCH") and not RULE_OUTPUTS.match(line)]
    started = any(line.startswith("test ") for line in printed)

    if status != 0:
        verdict(False, f"the simulation ended with status {status} after {seconds:.0f} s, see {log}")
    if not started:
        verdict(False, f"the bench did not start, see {log}")
    if other_errors:
        verdict(False, f"the run failed for another reason: {other_errors[0]}")
    if other_mismatches:
        verdict(False, f"an output that the APT rule does not reach differs: {other_mismatches[0]}")
    if not printed or printed[-1] != "BENCH FAIL":
        verdict(False, f"the run did not fail on the frozen RTL (last line: {printed[-1] if printed else 'none'})")
    if not own:
        verdict(False, "the run failed without an error line of its own test")
    verdict(True, f"the test fails on the frozen RTL: {own[0]}")


if __name__ == "__main__":
    main()
