#!/usr/bin/env python3
"""Corner parasitics from a nominal extraction"""

import argparse
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("nominal")
    parser.add_argument("corner")
    parser.add_argument("scale", type=float)
    parser.add_argument("--modules", nargs="*", default=[],
                        help="instances that the netlist keeps as modules, whose names carry a slash")
    args = parser.parse_args()

    # Read the header, up to the first net
    with open(args.nominal, "rb") as source:
        head = b""
        while b"*D_NET" not in head:
            block = source.read(1 << 20)
            if not block:
                sys.exit(f"corner_spef: {args.nominal} holds no net")
            head += block
        text = head.decode("latin-1")

        # Scale every capacitance by the unit, as sign-off does for its max and min RC corners
        unit = re.search(r"^\*C_UNIT 1 PF$", text, re.M)
        if not unit:
            sys.exit(f"corner_spef: {args.nominal} does not give capacitance in 1 PF")
        text = text[:unit.start()] + f"*C_UNIT {args.scale:g} PF" + text[unit.end():]

        # Refuse a flat name with a bare slash, which the reader would take for a
        # module, but for names inside the modules that the netlist keeps
        kept = tuple(f"{module}/" for module in args.modules)
        for name in re.findall(r"^\*\d+ (\S*[^\\\s]/\S*)", text[:text.index("*D_NET")], re.M):
            if not name.startswith(kept) or "/" in name[len(next(m for m in kept if name.startswith(m))):]:
                sys.exit(f"corner_spef: {args.nominal} has a name with a bare slash: {name}")

        with open(args.corner, "wb") as target:
            target.write(text.encode("latin-1"))
            shutil.copyfileobj(source, target, 1 << 24)
    print(f"corner_spef: {args.corner} with C_UNIT {args.scale:g} PF")


if __name__ == "__main__":
    main()
