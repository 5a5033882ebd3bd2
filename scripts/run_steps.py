#!/usr/bin/env python3
import subprocess
import sys
import time
from pathlib import Path

steps = sys.argv[1:]
logs = Path("build/ci")
logs.mkdir(parents=True, exist_ok=True)

passed = []
failed = []
for step in steps:
    started = time.time()
    log = logs / f"{step}.log"
    with open(log, "w") as out:
        result = subprocess.run(["make", step], stdout=out, stderr=subprocess.STDOUT)
    minutes = (time.time() - started) / 60
    verdict = "PASS" if result.returncode == 0 else "FAIL"
    print(f"{verdict} {step} ({minutes:.1f} min)", flush=True)
    tail = log.read_text(errors="replace").splitlines()[-15:]
    for line in tail:
        print(f"    {line}")
    (passed if result.returncode == 0 else failed).append(step)

print(f"{len(passed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
