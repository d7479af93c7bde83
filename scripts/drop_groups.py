#!/usr/bin/env python3
"""Worst static drop of each group of instances, from the sign-off command's voltage files
and from the own analysis of scripts/static_drop.tcl.

    drop_groups.py --signoff SIGNOFF_IR_DIR --own OWN_DIR [--scale SIGNOFF_IR_DIR OWN_DIR]

With --scale, each group's own figure is multiplied by the ratio of sign-off to own
analysis that the pair of folders gives for that group (a layout that both have judged).
"""
import argparse
import csv
import re
import sys

SUPPLY = {"VDD": 0.7, "VSS": 0.0}
GROUPS = [
    ("completion queue", r"u_buffer_manager\.u_queue\.u_ram\.u_ram$"),
    ("context files", r"u_regfile$"),
    ("tables", r"u_table_?\d\.u_ram$"),
    ("pointer memories", r"u_pointer\.u_ram$"),
    ("payload banks", r"\.u_(even|odd)\.u_(high|low)$"),
]


def group(instance):
    name = instance.replace("\\", "")
    for label, pattern in GROUPS:
        if re.search(pattern, name):
            return label
    return "standard cells"


def signoff_drops(folder):
    worst = {}
    for net, supply in SUPPLY.items():
        with open(f"{folder}/{net}.voltage.csv") as handle:
            for row in csv.DictReader(handle):
                key = (net, group(row["Instance"]))
                drop = abs(supply - float(row["Voltage"])) * 1e3
                worst[key] = max(worst.get(key, 0.0), drop)
    return worst


def own_drops(folder):
    worst = {}
    for net in SUPPLY:
        with open(f"{folder}/{net}.drop.csv") as handle:
            for row in csv.DictReader(handle):
                key = (net, group(row["instance"]))
                worst[key] = max(worst.get(key, 0.0), float(row["drop_mv"]))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff")
    parser.add_argument("--own", required=True)
    parser.add_argument("--scale", nargs=2, metavar=("SIGNOFF_IR_DIR", "OWN_DIR"))
    args = parser.parse_args()

    own = own_drops(args.own)
    signoff = signoff_drops(args.signoff) if args.signoff else {}
    ratio = {}
    if args.scale:
        reference_signoff = signoff_drops(args.scale[0])
        reference_own = own_drops(args.scale[1])
        for key, value in reference_own.items():
            if key not in reference_signoff or value <= 0.0:
                sys.exit(f"no reference figure for {key}")
            ratio[key] = reference_signoff[key] / value

    print(f"{'net':4} {'group':18} {'own mV':>8} {'sign-off mV':>12} {'ratio':>6} {'scaled mV':>10} {'scaled %':>9}")
    for key in sorted(own):
        net, label = key
        line = f"{net:4} {label:18} {own[key]:8.2f}"
        line += f" {signoff[key]:12.2f}" if key in signoff else f" {'':12}"
        if ratio:
            scaled = own[key] * ratio[key]
            line += f" {ratio[key]:6.2f} {scaled:10.2f} {100.0 * scaled / 700.0:8.2f}%"
        print(line)


if __name__ == "__main__":
    main()
