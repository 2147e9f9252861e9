#!/usr/bin/env python3
"""A netlist against a netlist, or against the RTL's reference, in eqcheck"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path


def drop_ports(text, ports, top):
    """Turn each named output of the top module into an inner wire."""
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, flags=re.M)
    if start is None:
        raise SystemExit(f"equiv: no module {top} in the netlist")
    header_end = text.index(";", start.start())
    module_end = text.index("endmodule", header_end)
    header = text[start.start():header_end]
    for port in ports:
        header, count = re.subn(r"(\(\s*|,\s*)" + re.escape(port) + r"(\s*(?=[,)]))", r"\1", header)
        if count != 1:
            raise SystemExit(f"equiv: port {port} not found once in the module header")
        header = re.sub(r",\s*,", ",", header)
        header = re.sub(r"\(\s*,", "(", header)
        header = re.sub(r",\s*\)", ")", header)
    body = text[header_end:module_end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"equiv: no output declaration of {port}")
    return text[:start.start()] + header + body + text[module_end:]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--budget", type=int, required=True, help="wall seconds")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--golden-boxes", help="the .boxes file of a golden written by gatesyn ref; the golden is then that reference")
    parser.add_argument("--hints", help="folder of synthesis stages that guide the search")
    parser.add_argument("--plant", metavar="CELL:OTHER",
                        help="a fault for the bad-input run: the candidate's first instance of CELL becomes OTHER")
    args = parser.parse_args()

    # Run in the real folder, with the netlists one folder below
    folder = Path(os.path.realpath(args.folder))
    if folder.exists():
        shutil.rmtree(folder)
    for side, source in (("golden", args.golden), ("candidate", args.candidate)):
        dropped = f"without {' '.join(args.drop_port)}" if args.drop_port else "with every port"
        print(f"equiv: {side} {source}, {dropped}", flush=True)
        (folder / side).mkdir(parents=True)
        text = Path(source).read_text()
        if side == "candidate" and args.plant:
            cell, other = args.plant.split(":")
            match = re.search(r"^(\s*)" + re.escape(cell) + r"(\s+)(\S+)", text, flags=re.M)
            if match is None:
                raise SystemExit(f"equiv: no instance of {cell} to plant a fault in")
            print(f"equiv: planted fault: {match.group(3)} made {other} from {cell}", flush=True)
            text = text[:match.start()] + match.group(1) + other + match.group(2) + match.group(3) + text[match.end():]
        (folder / side / f"{args.top}.v").write_text(drop_ports(text, args.drop_port, args.top))
    if args.golden_boxes:
        shutil.copy(args.golden_boxes, folder / "golden" / "ref.v.boxes")
    if args.hints:
        shutil.copytree(os.path.realpath(args.hints), folder / "hints")

    # Write the job
    holds = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.hold))
    if args.golden_boxes:
        # A reference of word-level cells, whose boxes both sides read
        paths = (f"input_paths:\n  - {quoted([f'golden/{args.top}.v', 'golden/ref.v.boxes'])}\n"
                 f"  - {quoted([f'candidate/{args.top}.v', 'golden/ref.v.boxes'])}")
        reference = ["golden_x: free", "coarse_cells: true"]
    else:
        paths = f"input_paths: {quoted([f'golden/{args.top}.v', f'candidate/{args.top}.v'])}"
        reference = []
    job = [
        paths,
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        *reference,
        *([f"hints: ['hints']"] if args.hints else []),
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
        f"constants: {{{holds}}}",
        "report_json: report.json",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]
    (folder / "equiv.yaml").write_text("\n".join(job) + "\n")

    # Prove, and pass on exit 0 alone
    print(f"equiv: proving in {folder}, {args.budget} s at most", flush=True)
    start = time.time()
    with open(folder / "equiv.log", "w") as log:
        run = subprocess.Popen(["eqcheck", "--config", "equiv.yaml"], cwd=folder, text=True,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT)

        # Stop a run that outlives its own budget by five minutes
        watchdog = threading.Timer(args.budget + 300, run.kill)
        watchdog.start()
        for line in run.stdout:
            log.write(line)
            if line.startswith("eqcheck:") or "Verdict" in line or "diagnosis" in line or "difference" in line.lower():
                print("  " + line.rstrip().split("] ")[-1], flush=True)
        status = run.wait()
        watchdog.cancel()
    verdict = "PASS" if status == 0 else "FAIL"
    print(f"equiv: {verdict}, exit {status} after {time.time() - start:.0f} s")
    if status == 1:
        print("equiv: not equivalent")
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
