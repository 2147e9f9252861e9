#!/usr/bin/env python3
"""Hold slack of each end as an ECO round times it against sign-off's: how much
the round reads above sign-off near its worst end, which sets the ECO's hold
margin."""

import argparse
import statistics
import sys


def read_stage(path, corner):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"unread line in {path}: {line.strip()}")
            if fields[0] == corner:
                slacks[fields[2].replace("\\", "")] = float(fields[1])
    return slacks


def read_signoff(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "min", "hold"]:
                end = fields[5].replace("\\", "")
                slacks[end] = min(float(fields[4]), slacks.get(end, float("inf")))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage", help="hold ends of scripts/hold_agreement.tcl")
    parser.add_argument("signoff", help="sta.tsv of sign-off's timing check at the same corner and mode")
    parser.add_argument("--corner", default="fast")
    parser.add_argument("--near", type=float, default=0.03, help="span above the round's worst end, ns")
    args = parser.parse_args()

    stage = read_stage(args.stage, args.corner)
    signoff = read_signoff(args.signoff)
    if not stage or not signoff:
        sys.exit(f"no hold ends: {len(stage)} from the round, {len(signoff)} from sign-off")
    common = [end for end in stage if end in signoff]
    if len(common) < 0.95 * len(stage):
        sys.exit(f"only {len(common)} of the round's {len(stage)} ends are in sign-off's report")

    worst = min(stage.values())
    differences = [stage[end] - signoff[end] for end in common]
    near = [(stage[end] - signoff[end], end) for end in common if stage[end] < worst + args.near]
    print(f"hold agreement at {args.corner}: {len(common)} ends in both, round reads "
          f"{statistics.median(differences):+.4f} ns above sign-off at the median, "
          f"{max(differences):+.4f} at most, {min(differences):+.4f} at least")
    print(f"hold agreement at {args.corner}: worst end {worst:+.4f} ns in the round, "
          f"{min(signoff.values()):+.4f} ns at sign-off")
    largest, end = max(near)
    print(f"hold agreement at {args.corner}: {len(near)} ends within {args.near} ns of the round's worst, "
          f"the round reads up to {largest:+.4f} ns above sign-off ({end})")


if __name__ == "__main__":
    main()
