"""Shared steps of the simulation checks in scripts/sim_*."""

import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
SIM = ROOT / "tests" / "sim"
MODELS = ROOT / "tb" / "models"


class CheckError(Exception):
    pass


def fail(name, message):
    print(f"{name}: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def lib_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    path = pathlib.Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    if not path.is_dir():
        raise CheckError(f"no ASAP7 Liberty folder at {path}")
    return path


def need_tools(*names):
    missing = [name for name in names if shutil.which(name) is None]
    if missing:
        raise CheckError(f"tools not found: {' '.join(missing)}")


def need_files(*paths):
    missing = [str(path) for path in paths if not pathlib.Path(path).is_file()]
    if missing:
        raise CheckError(f"missing input: {' '.join(missing)}")


def run(command, log, minutes, cwd=ROOT, env=None):
    """Run one tool with its output in a log; a non-zero exit or a time-out is an error."""
    started = time.monotonic()
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(str(word) for word in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run([str(word) for word in command], cwd=cwd, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=60 * minutes, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {minutes} minutes, see {log}")
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}:\n  " + "\n  ".join(tail))
    return time.monotonic() - started


def kit_models(out, cells=(), netlists=()):
    """Write Verilog models and blackbox stubs of the kit cells named or used by the netlists."""
    command = [sys.executable, SIM / "kit_models.py", "--lib-dir", lib_dir(),
               "--out", out / "kit_cells.v", "--stubs", out / "kit_stubs.v", *cells]
    for netlist in netlists:
        command += ["--netlist", netlist]
    run(command, out / "kit_models.log", 5)
    return out / "kit_cells.v", out / "kit_stubs.v"


def macro_names(netlists):
    names = set()
    for netlist in netlists:
        names.update(re.findall(r"^\s*(fake(?:ram|regfile)\w*)\s+[\\\w]", pathlib.Path(netlist).read_text(), re.M))
    return sorted(names)


def design_files(block):
    config = ROOT / ("design.json" if block == "rsq_top" else f"designs/{block}.json")
    need_files(config)
    files = [ROOT / name for name in json.loads(config.read_text())["files"]]
    need_files(*files)
    return files


def result_line(log, name):
    """The bench's closing verdict; a missing verdict is a failure."""
    lines = [line for line in pathlib.Path(log).read_text().splitlines() if line.startswith(f"{name}: ")]
    verdicts = [line for line in lines if re.match(rf"{name}: (PASS|FAIL)\b", line)]
    if not verdicts:
        raise CheckError(f"the bench printed no verdict, see {log}")
    return verdicts[-1], lines
