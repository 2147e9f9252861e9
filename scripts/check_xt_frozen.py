#!/usr/bin/env python3
"""Frozen macros and supply wiring of a revision"""

import argparse
import hashlib
import re
import sys
from pathlib import Path


def statements(path, section):
    """Yield each statement of a DEF section, joined onto one line."""
    inside = False
    parts = []
    with open(path) as channel:
        for line in channel:
            text = line.strip()
            if not inside:
                inside = text.startswith(section + " ")
                continue
            if text.startswith("END " + section):
                return
            parts.append(text)
            if text.endswith(";"):
                yield " ".join(parts)
                parts = []
    raise ValueError(f"{path}: no complete {section} section")


def read_layout(path, macro_masters, supply_nets):
    """Return the macros' places and a digest of each supply net's special wiring."""
    macros = {}
    for statement in statements(path, "COMPONENTS"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-" or fields[2] not in macro_masters:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        macros[fields[1]] = (fields[2],) + (place.groups() if place else ("UNPLACED",))
    wiring = {}
    for statement in statements(path, "SPECIALNETS"):
        fields = statement.split()
        if len(fields) < 2 or fields[1] not in supply_nets:
            continue
        start = re.search(r"\+ (ROUTED|FIXED|COVER|SHIELD)\b", statement)
        routing = " " + statement[start.start():].rstrip(" ;") if start else ""
        shapes = [shape for shape in re.split(r"\s+(?:NEW|\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+)\s+", routing) if shape.strip()]
        digest = hashlib.sha256("\n".join(sorted(shapes)).encode()).hexdigest()
        wiring[fields[1]] = (len(shapes), digest)
    return macros, wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--revision", required=True, help="the revision's final DEF")
    parser.add_argument("--macro", action="append", required=True, help="a macro master")
    parser.add_argument("--supply", action="append", required=True, help="a supply net")
    args = parser.parse_args()
    passed = 0
    failed = 0

    def verdict(name, ok, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name:<12} {text}", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1

    # Read both layouts
    layouts = {}
    for side in ("base", "revision"):
        path = getattr(args, side)
        print(f"frozen: reading the {side} {path}", flush=True)
        try:
            layouts[side] = read_layout(Path(path), set(args.macro), set(args.supply))
        except (OSError, ValueError) as error:
            verdict(f"read_{side}", False, str(error))
    if failed:
        print(f"{passed} passed, {failed} failed")
        return 1
    base_macros, base_wiring = layouts["base"]
    macros, wiring = layouts["revision"]

    # Compare macro masters, origins and orientations
    changed = sorted(name for name in base_macros.keys() | macros.keys() if base_macros.get(name) != macros.get(name))
    for name in changed[:5]:
        print(f"  {name}: base {base_macros.get(name)}, revision {macros.get(name)}")
    verdict("macros", len(base_macros) > 0 and not changed,
            f"{len(base_macros)} macros in the base, {len(changed)} moved, turned, swapped, added or removed")

    # Compare each supply net's wires and vias
    for net in args.supply:
        base = base_wiring.get(net)
        revision = wiring.get(net)
        ok = base is not None and base[0] > 0 and base == revision
        text = f"{base[0] if base else 0} shapes in the base, {revision[0] if revision else 0} in the revision"
        verdict(f"supply_{net}", ok, text + ("" if ok else ", wiring differs"))

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
