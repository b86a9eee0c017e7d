import argparse
import os
import pathlib
import subprocess
import sys
import tomllib
import traceback

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
# A speed grade names its own file of inputs (checks/inputs_GRADE.toml).
INPUTS = ROOT / os.environ.get("CHECKS_INPUTS", "checks/inputs.toml")
LEVELS = ("slp_part", "slp_top")
PARTITIONS = [f"u_part{index}" for index in range(8)]


class CannotRun(Exception):
    pass


def cache_folder():
    folder = pathlib.Path(os.path.abspath(os.environ.get("CHECKS_WORK", ROOT / "build" / "checks")))
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def work_folder(*names):
    """Folder of one check's files; the cases run in a folder of their own, so a run on the design is kept."""
    folder = pathlib.Path(os.path.abspath(os.environ.get("CHECKS_WORK", ROOT / "build" / "checks")))
    for name in names:
        folder = folder / name
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def inputs():
    """Where the final files of both levels lie, with {level} in each path."""
    return tomllib.loads(INPUTS.read_text())


def input_file(key, level=None, must_exist=True):
    table = inputs()
    if key not in table:
        raise CannotRun(f"no entry {key} in {INPUTS.relative_to(ROOT)}")
    path = pathlib.Path(table[key].format(level=level or ""))
    path = path if path.is_absolute() else ROOT / path
    if must_exist and not path.exists():
        raise CannotRun(f"{key} of {level or 'the design'} not found: {path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}")
    return path


def tool(name):
    """A launcher in tools/ for a step that the team's own tools run."""
    path = ROOT / "tools" / name
    if not path.exists():
        raise CannotRun(f"launcher tools/{name} is missing")
    return str(path)


def run(command, log, timeout, cwd=None, env=None):
    """Runs a command with its output in log; a time-out or a signal is a failure to run."""
    log = pathlib.Path(log)
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout,
                                  env=None if env is None else os.environ | env)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"time-out after {timeout} s: {' '.join(map(str, command[:2]))}; see {show(log)}")
        except FileNotFoundError:
            raise CannotRun(f"not installed: {command[0]}")
    if done.returncode < 0:
        raise CannotRun(f"{command[0]} ended by signal {-done.returncode}; see {show(log)}")
    return done.returncode, log.read_text(errors="replace")


def show(path):
    path = pathlib.Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


class Result:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.lines = []

    def say(self, text):
        self.lines.append(text)
        print(f"  {text}", flush=True)

    def fail(self, text):
        self.failures.append(text)
        print(f"  FAIL {text}", flush=True)

    def require(self, condition, text):
        if not condition:
            self.fail(text)
        return condition


def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    return parser


def main(name, body, parser):
    """Runs one check and ends with its verdict: exit 0 on a pass, 1 on a failure, 2 when it could not run."""
    args = parser.parse_args()
    result = Result(name)
    print(f"{name}", flush=True)
    try:
        body(args, result)
    except CannotRun as reason:
        print(f"CHECK {name} FAIL: cannot run: {reason}", flush=True)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print(f"CHECK {name} FAIL: cannot run: crashed", flush=True)
        sys.exit(2)
    if result.failures:
        print(f"CHECK {name} FAIL: {len(result.failures)} failure(s), first: {result.failures[0]}", flush=True)
        sys.exit(1)
    if not result.lines:
        print(f"CHECK {name} FAIL: cannot run: nothing was measured", flush=True)
        sys.exit(2)
    print(f"CHECK {name} PASS", flush=True)
    sys.exit(0)
