#!/usr/bin/env python3
"""Deliberate test fault: one macro moved 10 um east in a copy of a DEF"""

import re
import sys

source, target, *masters = sys.argv[1:]
moved = None
with open(source) as reading, open(target, "w") as writing:
    units = 1000
    for line in reading:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        fields = line.split()
        if moved is None and len(fields) > 2 and fields[0] == "-" and fields[2] in masters:
            place = re.search(r"\( (-?\d+) (-?\d+) \)", line)
            if place:
                x = int(place.group(1)) + 10 * units
                line = line[:place.start()] + f"( {x} {place.group(2)} )" + line[place.end():]
                moved = fields[1]
        writing.write(line)
if moved is None:
    sys.exit("moved_macro: no macro found")
print(f"moved_macro: {moved} moved 10 um east")
