#!/usr/bin/env python3
"""Holds a routed layout to the Vt mix, outline, utilization and scan chain targets."""

import argparse
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lef")
LEF_FILES = ["asap7_tech_1x_201209.lef"] + ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")] + \
    ["%s.lef" % macro for macro in ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64", "fakeram_256x64", "fakeram7_64x28")]
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINVDC)\w*_ASAP7_75t_")
FAULTS = ("slvt", "outline", "utilization", "chain-broken", "chain-unbalanced", "chain-orphan", "chain-sync-end")

SLVT_LIMIT = 0.25
ASPECT = 1.25
ASPECT_TOLERANCE = 0.01
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.03
CHAINS = 16
CHAIN_BALANCE = 0.05


class Unreadable(Exception):
    pass


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        kind = name = None
        properties = False
        for line in open(path):
            words = line.split()
            if words[:1] == ["PROPERTYDEFINITIONS"] or words == ["END", "PROPERTYDEFINITIONS"]:
                properties = words[0] != "END"
            elif properties:
                continue
            elif words[:1] in (["MACRO"], ["SITE"]) and len(words) > 1:
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    masters[name] = {"class": "", "size": None}
            elif words[:1] == ["CLASS"] and kind == "MACRO":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["SIZE"] and name:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name]["size"] = size
                else:
                    sites[name] = size
            elif words[:1] == ["END"] and words[1:2] == [name]:
                kind = name = None
    for name, master in masters.items():
        if master["size"] is None:
            raise Unreadable("LEF macro %s has no SIZE" % name)
    return masters, sites


def read_def(path):
    # only the header, rows and components are needed, so the nets are never read
    layout = {"units": None, "die": None, "rows": [], "components": {}}
    declared = None
    entries = []
    inside = False
    with open(path) as lines:
        for line in lines:
            if inside:
                if line.startswith("END COMPONENTS"):
                    break
                entries.append(line)
                continue
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                if len(numbers) != 4:
                    raise Unreadable("DIEAREA is not a rectangle: %s" % line.strip())
                layout["die"] = numbers
            elif words[:1] == ["ROW"]:
                match = re.match(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line.strip())
                if not match:
                    raise Unreadable("row not understood: %s" % line.strip())
                layout["rows"].append(match.groups())
            elif words[:1] == ["COMPONENTS"]:
                declared = int(words[1])
                inside = True
    if layout["units"] is None or layout["die"] is None:
        raise Unreadable("%s has no UNITS or DIEAREA" % path)
    if declared is None:
        raise Unreadable("%s has no COMPONENTS section" % path)
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)(.*)$", re.S)
    for entry in "".join(entries).split(";"):
        if not entry.strip():
            continue
        match = pattern.match(entry.strip())
        if not match:
            raise Unreadable("component not understood: %s" % entry.strip()[:80])
        name, master, _ = match.groups()
        layout["components"][name] = {"master": master}
    if len(layout["components"]) != declared:
        raise Unreadable("%d components read, %d declared" % (len(layout["components"]), declared))
    if not layout["rows"]:
        raise Unreadable("%s has no rows" % path)
    return layout


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", text)
    instances = {}
    aliases = []
    position = 0
    current = None

    def statement():
        nonlocal position
        end = position
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        if end == len(tokens):
            raise Unreadable("statement without ';' near token %d" % position)
        words = tokens[position:end]
        position = end + 1
        return words

    def net_name(words):
        if not words:
            return None
        if len(words) == 1:
            return words[0].lstrip("\\")
        if len(words) == 4 and words[1] == "[" and words[3] == "]" and words[2].isdigit():
            return "%s[%s]" % (words[0].lstrip("\\"), words[2])
        raise Unreadable("connection not understood: %s" % " ".join(words))

    while position < len(tokens):
        head = tokens[position]
        if head == "endmodule":
            position += 1
            current = None
            continue
        words = statement()
        if head == "module":
            current = words[1]
            continue
        if current != top:
            continue
        if head in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            continue
        if head == "assign":
            if "=" not in words:
                raise Unreadable("assign not understood: %s" % " ".join(words))
            split = words.index("=")
            left, right = net_name(words[1:split]), net_name(words[split + 1:])
            if right is None or "'" in right:
                continue
            aliases.append((right, left))
            continue
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            raise Unreadable("statement not understood: %s" % " ".join(words[:8]))
        master, name = words[0], words[1].lstrip("\\")
        pins = {}
        body = words[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise Unreadable("pin list of %s not understood" % name)
            pin = body[index + 1]
            close = body.index(")", index + 3)
            connection = body[index + 3:close]
            if connection[:1] == ["{"] and connection[-1:] == ["}"]:
                parts = []
                for part in " ".join(connection[1:-1]).split(","):
                    parts.append(net_name(part.split()))
                bits = {"%s[%d]" % (pin, len(parts) - 1 - k): net for k, net in enumerate(parts)}
            else:
                bits = {pin: net_name(connection)}
            pins.update(bits)
            index = close + 1
        instances[name] = {"master": master, "pins": pins}
    if not instances:
        raise Unreadable("no instances of %s in %s" % (top, path))
    return instances, aliases


def vt_mix(layout, masters, results, slvt_limit):
    counted = 0
    slvt = 0
    every = 0
    every_slvt = 0
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable("no LEF for %s" % component["master"])
        if master["class"].startswith("BLOCK"):
            continue
        suffix = VT_SUFFIX.search(component["master"])
        if not suffix:
            raise Unreadable("no Vt suffix on %s" % component["master"])
        every += 1
        every_slvt += suffix.group(1) == "SL"
        if master["class"] in PHYSICAL_CLASSES:
            continue
        counted += 1
        slvt += suffix.group(1) == "SL"
    if not counted:
        raise Unreadable("no standard cells counted")
    share = slvt / counted
    results.append((share <= slvt_limit, "vt_mix",
                    "SLVT %d of %d standard cells, %.2f%% (limit %.0f%%, fill, decap and tap cells not counted)"
                    % (slvt, counted, 100 * share, 100 * slvt_limit)))
    print("info   vt_mix       with fill, decap and tap cells: SLVT %d of %d, %.2f%%" % (every_slvt, every, 100 * every_slvt / every))


def floorplan(layout, masters, sites, results):
    units = layout["units"]
    die = [value / units for value in layout["die"]]
    boxes = []
    for name, site, x, y, orient, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise Unreadable("no LEF for site %s" % site)
        width, height = sites[site]
        x, y = float(x) / units, float(y) / units
        count_x, count_y = int(count_x), int(count_y)
        span_x = (count_x - 1) * float(step_x) / units + width
        span_y = (count_y - 1) * float(step_y) / units + height
        boxes.append((x, y, x + span_x, y + span_y))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    if min(core_width, core_height, die_width, die_height) <= 0:
        raise Unreadable("empty outline")
    for label, width, height in (("core", core_width, core_height), ("die", die_width, die_height)):
        ratio = height / width
        results.append((abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE, "outline",
                        "%s %.3f wide, %.3f tall (um), %.4f tall to 1 wide (target %.2f within %.0f%%)"
                        % (label, width, height, ratio, ASPECT, 100 * ASPECT_TOLERANCE)))

    # utilization as OpenROAD's report_design_area counts it: every instance but fill and tap cells
    cell_area = macro_area = 0.0
    for component in layout["components"].values():
        master = masters[component["master"]]
        if master["class"] in PHYSICAL_CLASSES:
            continue
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macro_area += width * height
        else:
            cell_area += width * height
    if not cell_area or not macro_area:
        raise Unreadable("no standard cell or macro area")
    utilization = (cell_area + macro_area) / (core_width * core_height)
    results.append((abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                    "%.2f%% = (%.1f standard cells + %.1f macros) / %.1f core (um2), rule: %.0f%% +/- %.0f points"
                    % (100 * utilization, cell_area, macro_area, core_width * core_height,
                       100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE)))


def scan_chains(instances, aliases, results):
    loads = {}
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if net:
                loads.setdefault(net, []).append((name, pin))
    following = {}
    for source, target in aliases:
        following.setdefault(source, []).append(target)
    scan_flops = {name for name, instance in instances.items() if "SI" in instance["pins"]}
    if not scan_flops:
        raise Unreadable("no flop with a scan input")
    outputs = {"scan_out[%d]" % chain: chain for chain in range(CHAINS)}

    def next_stage(net):
        # scan inputs and scan outputs behind this net, through buffers and inverters
        reached = set()
        frontier, seen = [net], {net}
        while frontier:
            current = frontier.pop()
            if current in outputs:
                reached.add(("PORT", current))
            for name, pin in loads.get(current, []):
                master = instances[name]["master"]
                if pin == "SI":
                    reached.add((name, "SI"))
                elif pin == "A" and PASS_THROUGH.match(master):
                    output = instances[name]["pins"].get("Y")
                    if output and output not in seen:
                        seen.add(output)
                        frontier.append(output)
            for output in following.get(current, []):
                if output not in seen:
                    seen.add(output)
                    frontier.append(output)
        return reached

    lengths = []
    chained = set()
    problems = []
    for chain in range(CHAINS):
        net = "scan_in[%d]" % chain
        flops = []
        end = None
        while True:
            reached = next_stage(net)
            if len(reached) != 1:
                problems.append("chain %d forks or stops after %d flops (%d next stages: %s)"
                                % (chain, len(flops), len(reached), " ".join(sorted(n for n, _ in reached))[:120]))
                break
            name, pin = reached.pop()
            if name == "PORT":
                end = pin
                break
            if name in chained:
                problems.append("chain %d reaches %s a second time" % (chain, name))
                break
            chained.add(name)
            flops.append(name)
            pins = instances[name]["pins"]
            net = pins.get("QN", pins.get("Q"))
            if not net:
                problems.append("chain %d: %s has no connected output" % (chain, name))
                break
        if end != "scan_out[%d]" % chain:
            problems.append("chain %d does not end on scan_out[%d] (%s)" % (chain, chain, end or "broken"))
        elif not flops:
            problems.append("chain %d holds no flop" % chain)
        elif "sync_meta" in flops[-1]:
            problems.append("chain %d ends on the synchronizer first stage %s" % (chain, flops[-1]))
        lengths.append(len(flops))
        print("info   scan_chains  chain %2d: %d flops, last %s" % (chain, len(flops), flops[-1] if flops else "-"))

    longest, shortest = max(lengths), min(lengths)
    if not longest:
        raise Unreadable("every chain is empty")
    spread = (longest - shortest) / longest
    results.append((spread <= CHAIN_BALANCE, "scan_chains",
                    "%d chains of %d to %d flops, (longest - shortest) / longest = %.2f%% (limit %.0f%%)"
                    % (CHAINS, shortest, longest, 100 * spread, 100 * CHAIN_BALANCE)))
    orphans = sorted(scan_flops - chained)
    results.append((not orphans, "scan_chains", "%d of %d flops with a scan input on the chains%s"
                    % (len(chained), len(scan_flops), (", off them: " + " ".join(orphans[:3])) if orphans else "")))
    results.append((not problems, "scan_chains", "every chain runs from its scan_in to its scan_out and does not end on a synchronizer first stage"
                    + ("".join("\n         " + problem for problem in problems))))


def apply_fault(fault, layout, instances, masters):
    components = layout["components"]
    logic = [name for name, c in sorted(components.items())
             if masters[c["master"]]["class"] not in PHYSICAL_CLASSES and not masters[c["master"]]["class"].startswith("BLOCK")]
    if fault == "slvt":
        for name in logic[::3]:
            components[name]["master"] = VT_SUFFIX.sub("_ASAP7_75t_SL", components[name]["master"])
    elif fault == "outline":
        layout["die"][2] *= 1.05
        layout["rows"] = [row[:5] + (str(int(int(row[5]) * 1.05)),) + row[6:] for row in layout["rows"]]
    elif fault == "utilization":
        for name in logic[::3]:
            components[name + "_copy"] = dict(components[name])
    elif fault == "chain-broken":
        flop = next(name for name, i in sorted(instances.items()) if "SI" in i["pins"])
        del instances[flop]["pins"]["SI"]
    elif fault == "chain-unbalanced":
        # 200 more flops at the end of chain 5
        driver = next(name for name, i in instances.items() if i["pins"].get("Y") == "scan_out[5]")
        net = instances[driver]["pins"]["A"]
        for index in range(200):
            instances["fault_flop_%d" % index] = {"master": "SDFHx1_ASAP7_75t_R", "pins": {"SI": net, "QN": "fault_net_%d" % index}}
            net = "fault_net_%d" % index
        instances[driver]["pins"]["A"] = net
    elif fault == "chain-orphan":
        instances["orphan_flop"] = {"master": "SDFHx1_ASAP7_75t_R", "pins": {"SI": "orphan_net", "QN": "orphan_out"}}
    elif fault == "chain-sync-end":
        driver = next(name for name, i in instances.items() if i["pins"].get("Y") == "scan_out[2]")
        net = instances[driver]["pins"]["A"]
        while True:
            source = next(name for name, i in instances.items() if net in (i["pins"].get("Y"), i["pins"].get("QN")))
            if "SI" in instances[source]["pins"]:
                break
            net = instances[source]["pins"]["A"]
        instances["u_fault.sync_meta_q"] = instances.pop(source)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/route/pwfr.def")
    parser.add_argument("--netlist", default="build/route/pwfr.v")
    parser.add_argument("--top", default="pwfr")
    parser.add_argument("--lef-dir", default=LEF_DIR)
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT, help="largest SLVT share of the standard cells")
    parser.add_argument("--fault", choices=FAULTS, help="spoil one input on purpose; the check must then fail")
    args = parser.parse_args()

    results = []
    try:
        for path in (args.def_file, args.netlist):
            if not os.path.isfile(path):
                raise Unreadable("no file %s" % path)
        masters, sites = read_lef([os.path.join(args.lef_dir, name) for name in LEF_FILES])
        layout = read_def(args.def_file)
        instances, aliases = read_netlist(args.netlist, args.top)
        if args.fault:
            apply_fault(args.fault, layout, instances, masters)
        vt_mix(layout, masters, results, args.slvt_limit)
        floorplan(layout, masters, sites, results)
        scan_chains(instances, aliases, results)
    except Unreadable as error:
        results.append((False, "run", "cannot run: %s" % error))
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        results.append((False, "run", "cannot run: %s %s" % (type(error).__name__, error)))
    for passed, target, message in results:
        print("%-6s %-12s %s" % ("PASS" if passed else "FAIL", target, message))
    failed = not results or not all(passed for passed, _, _ in results)
    print("LAYOUT_TARGETS %s%s" % ("FAIL" if failed else "PASS", " (fault %s)" % args.fault if args.fault else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
