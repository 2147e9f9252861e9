#!/usr/bin/env python3
"""Copies of a revision's views with one planted fault"""

import argparse
import os
import re
import sys


def plant(text, pattern, replace, what):
    changed, count = re.subn(pattern, replace, text, count=1, flags=re.M | re.S)
    if not count:
        sys.exit(f"plant_fault: found no place for {what}")
    return changed


def pin_group(text, pin):
    start = text.index(f'pin("{pin}")')
    following = re.compile(r"\n\s*(?:pin|bus|pg_pin)\(").search(text, start + 1)
    return start, following.start() if following else len(text)


def shift_arc(text, pin, kind, delta):
    start, end = pin_group(text, pin)
    arc = re.compile(rf'(timing_type : {kind};\s*rise_constraint\([^)]*\) \{{\s*values\()("[^;]*?)(\);)', re.S)
    match = arc.search(text, start, end)
    if not match:
        sys.exit(f"plant_fault: found no {kind} arc of {pin}")
    shifted = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + delta:.5f}", match.group(2))
    return text[:match.start(2)] + shifted + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["lef_port", "liberty_arc", "liberty_hold_fast", "recovery_label", "sdc_source", "pin_direction"])
    parser.add_argument("views")
    parser.add_argument("name")
    parser.add_argument("out")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Drop the last result pin from the LEF
    if args.fault == "lef_port":
        file = f"{args.name}.lef"
        text = plant(open(f"{args.views}/{file}").read(), r"^  PIN res_tlast\n.*?^  END res_tlast\n", "", "res_tlast")

    # Move the setup of one sample bit 50 ps later
    elif args.fault == "liberty_arc":
        file = f"{args.name}_typ.lib"
        text = shift_arc(open(f"{args.views}/{file}").read(), "smp0_data[0]", "setup_rising", 0.05)

    # Move the hold of one bus input 50 ps earlier in the fast model
    elif args.fault == "liberty_hold_fast":
        file = f"{args.name}_fast.lib"
        text = shift_arc(open(f"{args.views}/{file}").read(), "ahb_hwdata[0]", "hold_rising", -0.05)

    # Label the fabric reset's recovery arc as setup in the slow shift model
    elif args.fault == "recovery_label":
        file = f"{args.name}_shift_slow.lib"
        text = open(f"{args.views}/{file}").read()
        start, end = pin_group(text, "rst_fabric_n")
        text = text[:start] + plant(text[start:end], r"recovery_rising", "setup_rising", "a recovery arc of rst_fabric_n") + text[end:]

    # Let the functional constraints source the sign-off file again
    elif args.fault == "sdc_source":
        file = f"{args.name}_func.sdc"
        text = "source /opt/signoff/sdc.tcl\n" + open(f"{args.views}/{file}").read()

    # Turn one input of the pin order into an output
    else:
        file = f"{args.name}_pins.csv"
        text = plant(open(f"{args.views}/{file}").read(), r"^(smp0_valid),input,", r"\1,output,", "smp0_valid")

    with open(f"{args.out}/{file}", "w") as copy:
        copy.write(text)
    print(f"plant_fault: {args.fault} in {args.out}/{file}")


if __name__ == "__main__":
    main()
