#!/usr/bin/env python3
"""Measures clock insertion and skew of a routed layout in OpenROAD at the SS, TT and FF corners."""

import argparse
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms/asap7")
MACROS = ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64", "fakeram_256x64", "fakeram7_64x28")
CELL_GROUPS = ("AO_%s_%s_nldm_211120.lib.gz", "INVBUF_%s_%s_nldm_220122.lib.gz", "OA_%s_%s_nldm_211120.lib.gz",
               "SIMPLE_%s_%s_nldm_211120.lib.gz", "SEQ_%s_%s_nldm_220123.lib")
FAULTS = ("late-leaf", "no-spef")

INSERTION_LIMIT = {"clk_core": 350.0, "clk_psn": 420.0, "clk_ac": 420.0, "hclk": None}
SPREAD_LIMIT = 80.0
CROSSING_LIMIT = 80.0
DIVIDED = ("clk_psn", "clk_ac")
# a SPEF that fits the layout leaves only unconnected outputs (adder carries, unused memory bits) without parasitics
UNANNOTATED_SHARE = 0.001


class Unreadable(Exception):
    pass


def kit_files(corner):
    lefs = [os.path.join(PLATFORM, "lef/asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, "lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
    lefs += [os.path.join(PLATFORM, "lef/%s.lef" % macro) for macro in MACROS]
    libs = [os.path.join(PLATFORM, "lib/NLDM/asap7sc7p5t_" + group % (vt, corner))
            for vt in ("LVT", "RVT", "SLVT") for group in CELL_GROUPS]
    # the memories have one typical view, which stands in at every corner
    libs += [os.path.join(PLATFORM, "lib/NLDM/%s.lib" % macro) for macro in MACROS]
    return lefs, libs


def run_corner(corner, args, spef):
    lefs, libs = kit_files(corner)
    for path in lefs + libs + [args.def_file, spef, args.sdc]:
        if not os.path.isfile(path):
            raise Unreadable("no file %s" % path)
    table = os.path.join(args.work, "%s.txt" % corner)
    log = os.path.join(args.work, "%s.log" % corner)
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, CLOCK_TREE_LEFS=" ".join(lefs), CLOCK_TREE_LIBS=" ".join(libs),
                       CLOCK_TREE_DEF=args.def_file, CLOCK_TREE_SPEF=spef, CLOCK_TREE_SDC=args.sdc,
                       CLOCK_TREE_OUT=table, CLOCK_TREE_THREADS=str(args.threads),
                       CLOCK_TREE_FAULT=args.fault if args.fault == "late-leaf" else "")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")
    with open(log, "w") as output:
        status = subprocess.call([args.openroad, "-no_init", "-no_splash", "-exit", script],
                                 stdout=output, stderr=subprocess.STDOUT, env=environment)
    text = open(log).read()
    if status != 0:
        raise Unreadable("OpenROAD ended with %d at %s (%s)" % (status, corner, log))
    nets = re.search(r"Created (\d+) nets", text)
    unannotated = re.search(r"Found (\d+) unannotated drivers", text)
    if not nets or not unannotated:
        raise Unreadable("no net count or parasitic annotation in %s" % log)
    if int(unannotated.group(1)) > UNANNOTATED_SHARE * int(nets.group(1)):
        raise Unreadable("%s of %s nets have no parasitics at %s" % (unannotated.group(1), nets.group(1), corner))
    return read_table(table), int(unannotated.group(1))


def read_table(path):
    if not os.path.isfile(path):
        raise Unreadable("no table %s" % path)
    registers = {}
    pairs = {}
    lines = open(path).read().splitlines()
    if lines[-1:] != ["end"]:
        raise Unreadable("%s ends early" % path)
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "pin" and len(fields) == 6:
            clocks, macro, early, late, pin = fields[1:]
            if "," in clocks or not clocks:
                raise Unreadable("%s is clocked by '%s', not by one clock" % (pin, clocks))
            instance = pin.rsplit("/", 1)[0]
            if instance in registers:
                raise Unreadable("%s has two register clock pins" % instance)
            try:
                registers[instance] = {"clock": clocks, "macro": macro == "1", "early": float(early),
                                       "late": float(late), "pin": pin}
            except ValueError:
                raise Unreadable("no clock arrival at %s" % pin)
        elif fields[0] == "pair" and len(fields) == 5:
            pairs.setdefault((fields[1], fields[2]), set()).add((fields[3], fields[4]))
        elif fields[0] in ("port", "fault") and len(fields) in (2, 4):
            continue
        else:
            raise Unreadable("line not understood in %s: %s" % (path, line[:80]))
    if not registers:
        raise Unreadable("no register clock pins in %s" % path)
    return registers, pairs


def apply_corner(corner, registers, pairs, results):
    domains = {}
    for instance, register in registers.items():
        domains.setdefault(register["clock"], []).append(register)
    for clock, limit in INSERTION_LIMIT.items():
        members = domains.get(clock)
        if not members:
            results.append((False, corner, "%s reaches no register" % clock))
            continue
        latest = max(members, key=lambda r: r["late"])
        earliest = min(members, key=lambda r: r["early"])
        spread = latest["late"] - earliest["early"]
        macros = [r for r in members if r["macro"]]
        line = "%-8s insertion %.1f to %.1f ps over %d registers" % (clock, earliest["early"], latest["late"], len(members))
        if limit is None:
            print("info   %s  %s, spread %.1f ps (no limit)" % (corner, line, spread))
        else:
            results.append((latest["late"] <= limit, corner, "%s (limit %.0f ps, latest %s)" % (line, limit, latest["pin"])))
            results.append((spread <= SPREAD_LIMIT, corner, "%-8s spread %.1f ps (limit %.0f ps, earliest %s)"
                            % (clock, spread, SPREAD_LIMIT, earliest["pin"])))
        if macros:
            print("info   %s  %-8s memories %.1f to %.1f ps over %d clock pins"
                  % (corner, clock, min(r["early"] for r in macros), max(r["late"] for r in macros), len(macros)))

    for divided in DIVIDED:
        worst = None
        count = skipped = 0
        for launch_clock, capture_clock in (("clk_core", divided), (divided, "clk_core")):
            for start, end in pairs.get((launch_clock, capture_clock), ()):
                launch = registers.get(start.rsplit("/", 1)[0])
                capture = registers.get(end.rsplit("/", 1)[0])
                if not launch or not capture:
                    skipped += 1
                    continue
                if launch["clock"] != launch_clock or capture["clock"] != capture_clock:
                    continue
                count += 1
                for skew in (launch["late"] - capture["early"], launch["early"] - capture["late"]):
                    if worst is None or abs(skew) > abs(worst[0]):
                        worst = (skew, launch["pin"], capture["pin"])
        if skipped:
            print("info   %s  clk_core and %s: %d startpoints or endpoints are ports or clock gates, not registers"
                  % (corner, divided, skipped))
        if not count:
            results.append((False, corner, "no register pair between clk_core and %s" % divided))
            continue
        results.append((abs(worst[0]) <= CROSSING_LIMIT, corner,
                        "clk_core and %s: %d register pairs, worst launch minus capture %.1f ps (limit %.0f ps), %s to %s"
                        % (divided, count, worst[0], CROSSING_LIMIT, worst[1], worst[2])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/route/pwfr.def")
    parser.add_argument("--spef", default="build/route/pwfr.spef", help="parasitics of the layout, used at every corner")
    parser.add_argument("--sdc", default="constraints/pwfr_func.sdc")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"], choices=["SS", "TT", "FF"])
    parser.add_argument("--work", default="build/clock_tree")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--fault", choices=FAULTS, help="spoil one input on purpose; the check must then fail")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    spef = args.spef
    if args.fault == "no-spef":
        spef = os.path.join(args.work, "empty.spef")
        open(spef, "w").close()
    results = []
    print("info   one RC corner: %s at every cell corner, SDC derates taken off" % spef)
    for corner in args.corners:
        try:
            (registers, pairs), unannotated = run_corner(corner, args, spef)
            print("info   %s  %d register clock pins, %d drivers without parasitics" % (corner, len(registers), unannotated))
            apply_corner(corner, registers, pairs, results)
        except (Unreadable, OSError) as error:
            results.append((False, corner, "cannot run: %s" % error))
    for passed, corner, message in results:
        print("%-6s %s  %s" % ("PASS" if passed else "FAIL", corner, message))
    failed = not results or not all(passed for passed, _, _ in results)
    print("CLOCK_TREE %s%s" % ("FAIL" if failed else "PASS", " (fault %s)" % args.fault if args.fault else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
