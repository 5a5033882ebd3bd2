import os
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def template(variable):
    value = os.environ.get(variable, "").strip()
    if not value:
        fail(f"{variable} is not set; the make include of the tools gives it")
    return value


def simulate(top, files, log, plusargs=(), extra="", timeout=1800):
    """Run the gate-level simulator on files with top as root; its exit status and the seconds taken.

    GATE_SIMULATE holds the command line with {top}, {files} and {plusargs} in it, and extra
    adds options after it. A run past timeout seconds counts as failed.
    """
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        fail(f"missing simulation input {missing[0]}")
    command = template("GATE_SIMULATE").format(
        top=shlex.quote(top),
        files=" ".join(shlex.quote(str(path)) for path in files),
        plusargs=" ".join(shlex.quote(argument) for argument in plusargs),
    )
    if extra:
        command += " " + extra
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    started = time.time()
    with open(log, "w") as out:
        out.write(f"# {command}\n")
        out.flush()
        process = subprocess.Popen(command, shell=True, stdout=out, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            out.write(f"\n# stopped after {timeout} s\n")
            status = "time-out"
    return status, time.time() - started


def cell_models(folder):
    models = sorted(Path(folder).glob("*.v"))
    if not models:
        fail(f"no cell models in {folder}")
    return models
