# Runs shared by the own checks

import os
import re
import shlex
import subprocess
import sys
import time

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
SRAM_MODELS = [
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
]
CELL_MODELS = ["sg13g2_udp.v", "sg13g2_stdcell.v"]


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def add(self, ok, name, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        sys.exit(1 if self.failed else 0)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        raise SystemExit(f"{name} is not set; run the checks through make")
    return value


def say(label, text):
    print(f"{label}: {text}", flush=True)


def model_files():
    kit = os.path.join(setting("PDK_ROOT"), "ihp-sg13g2", "libs.ref")
    cells = [os.path.join(kit, "sg13g2_stdcell", "verilog", name) for name in CELL_MODELS]
    srams = [os.path.join(kit, "sg13g2_sram", "verilog", name) for name in SRAM_MODELS]
    return cells + srams


def write_file_list(path, files):
    missing = [name for name in files if not os.path.isfile(name)]
    with open(path, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        handle.write("\n".join(files) + "\n")
    return missing


def run(command, log_path, timeout, env=None):
    """Run a command into a log and return its exit status, or None after a time-out."""
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env).returncode
        except subprocess.TimeoutExpired:
            status = None
        except OSError as error:
            log.write(f"cannot start {command[0]}: {error}\n")
            status = 127
    return status, time.monotonic() - started


def router(label, script, log_path, settings, timeout=900):
    env = dict(os.environ, **settings)
    command = shlex.split(setting("ROUTER")) + [script]
    say(label, f"running {os.path.basename(script)}, log in {log_path}")
    status, seconds = run(command, log_path, timeout, env)
    say(label, f"{os.path.basename(script)} ended with {status} after {seconds:.1f} s")
    return status == 0


def simulate(label, tally, run_name, file_list, top, plusargs, log_path, timeout=1800):
    """Simulate one bench and fold its checks into the tally."""
    command = shlex.split(setting("SIMULATOR")) + shlex.split(os.environ.get("SIMULATOR_GATE_OPTIONS", ""))
    command += ["-f", file_list, "--top", top] + plusargs
    say(label, f"simulating {run_name}, log in {log_path}")
    status, seconds = run(command, log_path, timeout)
    summary = None
    with open(log_path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith(("PASS ", "FAIL ")):
                print(f"  {run_name} {line}", flush=True)
            match = SUMMARY.match(line)
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
    say(label, f"{run_name} ended with {status} after {seconds:.1f} s")
    if status is None:
        tally.add(False, run_name, f"no result within {timeout} s")
    elif summary is None:
        tally.add(False, run_name, f"the simulation ended with {status} and no summary line")
    elif (status == 0) != (summary[1] == 0) or summary[0] == 0:
        tally.add(False, run_name, f"exit status {status} does not fit {summary[0]} passed, {summary[1]} failed")
    else:
        tally.passed += summary[0]
        tally.failed += summary[1]
