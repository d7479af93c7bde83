#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

PAYLOAD = "fakeram_256x128"
SCAN_FLOP = re.compile(r"^SDFHx\d_")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|CKBUF|HB)\w*x\d")
FAULTS = ("pin-south", "macro-turned", "macro-west-edge", "macro-overlap",
          "chain-short", "outline", "layers", "cell-in-halo")


def read_settings(path):
    settings = {}
    for line in open(path):
        line = line.split("#")[0].split()
        if line:
            settings[line[0]] = line[1:]
    return settings


def read_make_variables(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    def section(name):
        match = re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (name, name), text, re.S)
        return match.group(1) if match else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {"master": master, "status": status, "x": float(x) / units,
                                "y": float(y) / units, "orient": orient}
    pins = {}
    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        pins[name] = {"layer": layer.group(1) if layer else None,
                      "x": float(place.group(2)) / units if place else None,
                      "y": float(place.group(3)) / units if place else None,
                      "special": special}
    nets = {}
    for entry in section("NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section("SPECIALNETS")))
    rows = re.findall(r"\nROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text)
    return {"units": units, "die": die, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers, "rows": rows}


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component):
    # the kit's memories have their pins on the left edge of the LEF view
    return {"N": "west", "FS": "west", "FN": "east", "S": "east"}.get(component["orient"], "turned")


def apply_fault(fault, layout, settings, make):
    components = layout["components"]
    macros = sorted(name for name, c in components.items() if c["master"].startswith("fake"))
    if fault == "pin-south":
        pin = next(name for name in sorted(layout["pins"]) if name.startswith("ahb_hsel"))
        layout["pins"][pin]["y"] = layout["die"][1]
    elif fault == "macro-turned":
        name = next(n for n in macros if components[n]["master"] == PAYLOAD)
        components[name]["orient"] = "N" if components[name]["orient"] == "FN" else "FN"
    elif fault == "macro-west-edge":
        components[macros[0]]["x"] = layout["die"][0] + float(settings["core_margin"][0])
    elif fault == "macro-overlap":
        components[macros[1]]["x"], components[macros[1]]["y"] = components[macros[0]]["x"], components[macros[0]]["y"]
    elif fault == "chain-short":
        net = next(n for n, pins in layout["nets"].items() if ("PIN", "scan_out[3]") in pins)
        layout["nets"][net] = [p for p in layout["nets"][net] if p != ("PIN", "scan_out[3]")]
    elif fault == "outline":
        settings["aspect"] = ["1.0"]
    elif fault == "layers":
        make["MAX_ROUTING_LAYER"] = "M8"
    elif fault == "cell-in-halo":
        macro = components[next(n for n in macros if components[n]["master"] == PAYLOAD)]
        cell = next(c for c in components.values() if c["master"].startswith("DFF") or SCAN_FLOP.match(c["master"]))
        cell["x"], cell["y"] = macro["x"] - 0.5, macro["y"] + 10


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/floorplan.cfg")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pins", default="flow/pins")
    parser.add_argument("--exclude", default="flow/scan_exclude.txt")
    parser.add_argument("--outline", required=True, help="outline report of the floorplan step")
    parser.add_argument("--floorplan-figures", required=True, help="figures of the floorplan stage")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--fault", choices=FAULTS, help="spoil one input on purpose; the check must then fail")
    args = parser.parse_args()

    failures = []
    notes = []

    def check(condition, message):
        (notes if condition else failures).append(message)

    settings = read_settings(args.settings)
    make = read_make_variables(args.config)
    layout = read_def(args.def_file)
    outline = {k: float(v[0]) for k, v in read_settings(args.outline).items()}
    floorplan = {k: v[0] for k, v in read_settings(args.floorplan_figures).items()}
    sizes = read_lef_sizes(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    if args.fault:
        apply_fault(args.fault, layout, settings, make)
    components = layout["components"]
    die = layout["die"]
    margin = float(settings["core_margin"][0])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height

    # outline
    aspect = float(settings["aspect"][0])
    row_height = 0.27
    check(abs(core_height / core_width - aspect) <= row_height / core_width + 0.005,
          "outline %.2f x %.2f um, %.3f tall to 1 wide (target %.2f)" % (core_width, core_height, core_height / core_width, aspect))
    check(abs(outline["core_width"] - core_width) < 0.01 and abs(outline["core_height"] - core_height) < 0.01,
          "outline report and layout agree on the core")

    # utilization
    # The planned figure counts the netlist with its scan growth and the buffer allowance;
    # snapping the core to whole rows and sites moves it by well under one point.
    target = float(settings["utilization"][0])
    tolerance = float(settings["utilization_tolerance"][0])
    planned = outline["planned_utilization"]
    check(abs(planned - target) <= tolerance,
          "planned utilization %.2f%% (target %.0f%% within %.0f point)" % (100 * planned, 100 * target, 100 * tolerance))
    area = 0.0
    for component in components.values():
        if component["master"] in sizes:
            width, height = sizes[component["master"]]
            area += width * height
        else:
            failures.append("no LEF size for %s" % component["master"])
            break
    placed = area / core_area
    start = float(floorplan["utilization"])
    check(start - 0.001 <= placed <= target + tolerance,
          "placed utilization %.2f%%, between the floorplan's %.2f%% and the target's %.0f%% + %.0f point"
          % (100 * placed, 100 * start, 100 * target, 100 * tolerance))

    # macros
    halo = float(settings["halo"][0])
    channel = float(settings["channel"][0])
    clearance = float(settings["edge_clearance"][0])
    macros = {n: c for n, c in components.items() if c["master"].startswith("fake")}
    check(len(macros) == 19, "%d memories placed (19 planned)" % len(macros))
    boxes = {n: box(c, sizes) for n, c in macros.items()}
    for name, (x0, y0, x1, y1) in sorted(boxes.items()):
        inside = x0 >= core[0] - 1e-3 and y0 >= core[1] - 1e-3 and x1 <= core[2] + 1e-3 and y1 <= core[3] + 1e-3
        check(inside, "%s lies inside the core" % name)
        check(macros[name]["status"] in ("FIXED", "FIRM"), "%s is fixed" % name)
        check(x0 - core[0] >= clearance and core[2] - x1 >= clearance,
              "%s keeps %.0f um from the west and east edges (%.1f, %.1f)" % (name, clearance, x0 - core[0], core[2] - x1))
        if macros[name]["master"] == PAYLOAD:
            check(abs(y0 - core[1]) < 0.05 or any(
                abs(y0 - (boxes[o][3] + 2 * halo)) < 0.3 and abs(boxes[o][0] - x0) < 0.01 for o in boxes if o != name),
                "%s stands on the south edge or on the bank below it" % name)
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            check(max(gap_x, gap_y) >= 2 * halo - 0.3,
                  "%s and %s are %.2f um apart (halos need %.1f)" % (first, second, max(gap_x, gap_y), 2 * halo))

    # pins toward the channel
    payload = [n for n in names if macros[n]["master"] == PAYLOAD]
    for name in payload:
        x0, y0, x1, y1 = boxes[name]
        side = pin_side(macros[name])
        across = [o for o in payload if o != name and boxes[o][1] < y1 and boxes[o][3] > y0
                  and abs(((boxes[o][0] - x1) if side == "east" else (x0 - boxes[o][2])) - channel) < 0.3]
        facing = [o for o in across if pin_side(macros[o]) == ("west" if side == "east" else "east")]
        check(len(facing) == 1, "%s has its pins (%s) on a %.0f um channel facing its partner" % (name, side, channel))
    for name in names:
        if macros[name]["master"] != PAYLOAD:
            check(pin_side(macros[name]) in ("west", "east"), "%s has its pins on a vertical edge" % name)

    # keep-out: no cell inside a macro's halo
    intruders = 0
    for component in components.values():
        if component["master"].startswith("fake") or component["master"] not in sizes:
            continue
        x0, y0, x1, y1 = box(component, sizes)
        for mx0, my0, mx1, my1 in boxes.values():
            if x0 < mx1 + halo - 1e-3 and x1 > mx0 - halo + 1e-3 and y0 < my1 + halo - 1e-3 and y1 > my0 - halo + 1e-3:
                intruders += 1
                break
    check(intruders == 0, "%d cells inside the %.1f um macro halos" % (intruders, halo))

    # pin sides and order
    sides = {}
    for side in ("west", "east", "north", "south"):
        entries = [line.split("#")[0].strip() for line in open(os.path.join(args.pins, side + ".txt"))]
        sides[side] = [e for e in entries if e]
    check(not sides["south"], "the south pin list is empty")
    signal_pins = {n: p for n, p in layout["pins"].items() if not p["special"]}
    for side, entries in sides.items():
        along = []
        for entry in entries:
            bits = sorted((int(m.group(1)) if m.group(1) else -1, n) for n in signal_pins
                          for m in [re.match(r"^%s(?:\[(\d+)\])?$" % re.escape(entry), n)] if m)
            along += [n for _, n in bits]
        wrong = []
        for name in along:
            pin = signal_pins[name]
            where = {"west": pin["x"] - die[0] < 0.5, "east": die[2] - pin["x"] < 0.5,
                     "north": die[3] - pin["y"] < 0.5, "south": pin["y"] - die[1] < 0.5}
            if not where[side] or any(where[other] for other in where if other != side):
                wrong.append(name)
        check(not wrong, "%d pins on the %s edge%s" % (len(along), side, (", off it: " + " ".join(wrong[:5])) if wrong else ""))
        coordinate = "x" if side == "north" else "y"
        positions = [signal_pins[n][coordinate] for n in along]
        check(all(b > a for a, b in zip(positions, positions[1:])), "%s pins follow their order file" % side)
    listed = set()
    for entries in sides.values():
        for entry in entries:
            listed |= {n for n in signal_pins if re.match(r"^%s(\[\d+\])?$" % re.escape(entry), n)}
    check(listed == set(signal_pins), "every port is on an order file (%d ports)" % len(signal_pins))

    # layers
    signal_low, signal_high = settings["signal_layers"]
    check(make.get("MIN_ROUTING_LAYER") == signal_low and make.get("MAX_ROUTING_LAYER") == signal_high,
          "signal routing %s to %s in the flow settings" % (make.get("MIN_ROUTING_LAYER"), make.get("MAX_ROUTING_LAYER")))
    power = set(settings["power_layers"])
    check(power <= layout["special_layers"], "power mesh on %s" % " ".join(sorted(power)))
    supply_pins = {n: p for n, p in layout["pins"].items() if p["special"]}
    check(supply_pins and all(p["layer"] == "M9" for p in supply_pins.values()),
          "supply pins on M9 (%s)" % " ".join(sorted({str(p["layer"]) for p in supply_pins.values()})))

    # scan chains
    chains = int(settings["scan_chains"][0])
    balance = float(settings["scan_balance"][0])
    loads = {}
    for net, members in layout["nets"].items():
        for member in members:
            loads.setdefault(net, []).append(member)
    net_of = {}
    for net, members in layout["nets"].items():
        for member in members:
            net_of[member] = net
    def next_stage(net, chain):
        # the next scan input or the scan output, through repair buffers and inverter pairs
        frontier, seen = [net], {net}
        for _ in range(16):
            following = []
            for current in frontier:
                for name, pin in loads.get(current, []):
                    master = components.get(name, {}).get("master", "")
                    if (name, pin) == ("PIN", "scan_out[%d]" % chain):
                        return None, True
                    if pin == "SI" and SCAN_FLOP.match(master):
                        return name, False
                    if pin == "A" and PASS_THROUGH.match(master):
                        output = net_of.get((name, "Y"))
                        if output and output not in seen:
                            seen.add(output)
                            following.append(output)
            frontier = following
        return None, False

    lengths = []
    chained = set()
    for chain in range(chains):
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        count = 0
        ended = False
        while net:
            flop, ended = next_stage(net, chain)
            if not flop or flop in chained:
                break
            chained.add(flop)
            count += 1
            net = net_of.get((flop, "QN"))
        check(ended, "chain %d runs from scan_in[%d] to scan_out[%d]" % (chain, chain, chain))
        lengths.append(count)
    if lengths and max(lengths):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check(spread <= balance, "%d chains of %d to %d flops, %.2f%% apart (at most %.0f%%)"
              % (len(lengths), min(lengths), max(lengths), 100 * spread, 100 * balance))
    flops = {n for n, c in components.items() if SCAN_FLOP.match(c["master"])}
    check(flops == chained, "every scan flop on a chain (%d of %d)" % (len(chained), len(flops)))
    patterns = [line.split()[0] for line in open(args.exclude) if line.strip() and not line.startswith("#")]
    kept_out = {n for n in components if any(re.fullmatch(p.replace(".", r"\.").replace("*", ".*"), n.replace("\\", "")) for p in patterns)}
    check(kept_out and not (kept_out & chained), "%d excluded flops stay out of the chains" % len(kept_out))

    for message in notes:
        print("ok   " + message)
    for message in failures:
        print("FAIL " + message)
    print("%d checks, %d failed%s" % (len(notes) + len(failures), len(failures),
                                      " (fault %s)" % args.fault if args.fault else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
