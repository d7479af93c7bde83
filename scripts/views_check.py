#!/usr/bin/env python3
"""Checks the hand-off views: their ports, clock arcs, the two corners' delays in each mode, and each
mode's constraints as a timing session reads them with the views alone."""

import argparse
import bisect
import filecmp
import os
import re
import subprocess
import sys

# timing models: file suffix and the clocks that each must have arcs of
MODELS = {"ss": ("_ss.lib", ("clk_core", "hclk")), "ff": ("_ff.lib", ("clk_core", "hclk")),
          "shift_ss": ("_shift_ss.lib", ("clk_core",)), "shift_ff": ("_shift_ff.lib", ("clk_core",))}
MODES = (("func", "ss", "ff"), ("shift", "shift_ss", "shift_ff"))
FAST_RATIO = 0.95
RELEASE_FAULTS = ("abstract-moved-pin", "pin-order-swapped")
SDC_FAULTS = ("sdc-missing-source", "sdc-unknown-proc", "sdc-unknown-pin", "sdc-constraints-copy")
FAULTS = ("lef-missing-bit", "lef-direction", "lib-width", "netlist-extra-port", "no-hclk-arcs",
          "slow-delays-in-ff", "slow-period-in-ff", "library-name", "missing-file", "garbled-lib",
          "shift-lib-width", "shift-slow-delays-in-ff", "shift-missing") + SDC_FAULTS + RELEASE_FAULTS
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_clock_groups",
              "set_disable_timing")


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


# liberty
TOKEN = re.compile(r'(?P<skip>\s+|/\*.*?\*/|\\\n)|(?P<string>"(?:[^"\\\n]|\\.)*")|(?P<mark>[(){}:;,])'
                   r'|(?P<word>[^\s(){}:;,"\\]+)|(?P<bad>.)', re.DOTALL)


def read_liberty(text, path):
    lines = [match.start() for match in re.finditer("\n", text)]
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group(kind)
        if kind == "bad":
            raise Unreadable("%s line %d: cannot read %r" % (path, bisect.bisect(lines, match.start()) + 1, value))
        tokens.append((kind, value.strip('"') if kind == "string" else value, match.start()))

    def line_of(index):
        return bisect.bisect(lines, tokens[min(index, len(tokens) - 1)][2]) + 1

    def expect(index, mark):
        if index >= len(tokens) or tokens[index][1] != mark or tokens[index][0] != "mark":
            raise Unreadable("%s line %d: %r expected" % (path, line_of(index), mark))

    def statements(index, group):
        while index < len(tokens) and tokens[index][1] != "}":
            kind, name, _ = tokens[index]
            if kind != "word":
                raise Unreadable("%s line %d: a name expected, not %r" % (path, line_of(index), name))
            if index + 1 >= len(tokens):
                raise Unreadable("%s line %d: the file ends inside a group" % (path, line_of(index)))
            following = tokens[index + 1][1]
            if following == ":":
                if index + 3 >= len(tokens) or tokens[index + 2][0] == "mark":
                    raise Unreadable("%s line %d: no value for %s" % (path, line_of(index), name))
                expect(index + 3, ";")
                group.attributes[name] = tokens[index + 2][1]
                index += 4
            elif following == "(":
                args = []
                index += 2
                while index < len(tokens) and tokens[index][1] != ")":
                    if tokens[index][1] != ",":
                        args.append(tokens[index][1])
                    index += 1
                expect(index, ")")
                index += 1
                if index < len(tokens) and tokens[index][1] == "{":
                    child = Group(name, args)
                    group.children.append(child)
                    index = statements(index + 1, child)
                    expect(index, "}")
                    index += 1
                else:
                    expect(index, ";")
                    group.attributes[name] = args
                    index += 1
            else:
                raise Unreadable("%s line %d: %s is followed by %r" % (path, line_of(index), name, following))
        return index

    top = Group("file", [])
    position = statements(0, top)
    if position != len(tokens):
        raise Unreadable("%s line %d: unmatched '}'" % (path, line_of(position)))
    libraries = top.find("library")
    if len(libraries) != 1:
        raise Unreadable("%s holds %d library groups" % (path, len(libraries)))
    return libraries[0]


def liberty_ports(library, top):
    cells = [cell for cell in library.find("cell") if cell.name() == top]
    if len(cells) != 1:
        raise Unreadable("library %s has %d cells named %s" % (library.name(), len(cells), top))
    types = {}
    for bus_type in library.find("type"):
        first, last = int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])
        types[bus_type.name()] = frozenset(range(min(first, last), max(first, last) + 1))
    ports = {}
    pins = {}
    for pin in cells[0].find("pin"):
        ports[pin.name()] = (pin.attributes["direction"], None)
        pins[pin.name()] = pin
    for bus in cells[0].find("bus"):
        if bus.attributes.get("bus_type") not in types:
            raise Unreadable("bus %s has no known bus_type" % bus.name())
        ports[bus.name()] = (bus.attributes["direction"], types[bus.attributes["bus_type"]])
        for pin in bus.find("pin"):
            pins[pin.name()] = pin
    return ports, pins


def arcs(pins):
    found = []
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            for related in timing.attributes.get("related_pin", "").split():
                found.append((name, related, timing.attributes.get("timing_type", "combinational"), timing))
    return found


def first_value(group, table):
    tables = group.find(table)
    if not tables or "values" not in tables[0].attributes:
        return None
    return float(tables[0].attributes["values"][0].split(",")[0])


# lef
def lef_ports(text, path, top):
    ports = {}
    macro = pin = None
    direction = use = None
    ended = False
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro != top:
            continue
        elif words == ["END", top] and not pin:
            ended = True
        elif words[:1] == ["PIN"]:
            if pin:
                raise Unreadable("%s line %d: PIN %s inside PIN %s" % (path, number, words[1], pin))
            pin, direction, use = words[1], None, "SIGNAL"
        elif pin and words[:1] == ["DIRECTION"]:
            direction = words[1].lower()
        elif pin and words[:1] == ["USE"]:
            use = words[1]
        elif pin and words == ["END", pin]:
            if direction is None:
                raise Unreadable("%s line %d: PIN %s has no DIRECTION" % (path, number, pin))
            if use not in ("POWER", "GROUND"):
                add_bit(ports, pin, direction, path)
            pin = None
    if not ended or pin:
        raise Unreadable("%s: no MACRO %s, or a PIN or the MACRO without END" % (path, top))
    return {name: (direction, frozenset(bits) if bits is not None else None) for name, (direction, bits) in ports.items()}


def add_bit(ports, pin, direction, path):
    match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
    name, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
    if name in ports and (ports[name][0] != direction or (ports[name][1] is None) != (bit is None)):
        raise Unreadable("%s: the bits of %s disagree" % (path, name))
    ports.setdefault(name, (direction, None if bit is None else set()))
    if bit is not None:
        ports[name][1].add(bit)


# netlist
def netlist_ports(text, path, top):
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.MULTILINE)
    if not start:
        raise Unreadable("%s has no module %s" % (path, top))
    end = text.find("endmodule", start.end())
    if end < 0:
        raise Unreadable("%s: module %s has no endmodule" % (path, top))
    statements = text[start.end():end].split(";")
    header = {name.strip() for name in statements[0].rstrip().rstrip(")").split(",")}
    ports = {}
    for statement in statements[1:]:
        match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$", statement, re.DOTALL)
        if not match:
            continue
        direction, first, last, names = match.groups()
        bits = None if first is None else frozenset(range(min(int(first), int(last)), max(int(first), int(last)) + 1))
        for name in names.split(","):
            if not re.fullmatch(r"[A-Za-z_]\w*", name.strip()):
                raise Unreadable("%s: cannot read the port declaration %r" % (path, statement.strip()[:80]))
            ports[name.strip()] = (direction, bits)
    if set(ports) != header:
        raise Unreadable("%s: the port list of %s and its declarations differ (%s)"
                         % (path, top, " ".join(sorted(set(ports) ^ header)[:4])))
    return ports


def describe(port):
    direction, bits = port
    return direction if bits is None else "%s [%d:%d]" % (direction, max(bits), min(bits)) + ("" if len(bits) == max(bits) - min(bits) + 1 else " with gaps")


def compare_ports(reference, other):
    differences = []
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            differences.append("%s missing" % name)
        elif name not in reference:
            differences.append("%s extra (%s)" % (name, describe(other[name])))
        elif reference[name] != other[name]:
            differences.append("%s %s, not %s" % (name, describe(other[name]), describe(reference[name])))
    return differences


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable("no file %s, or it is empty" % path)
    with open(path, errors="replace") as handle:
        return handle.read()


def check_files(args, paths, results):
    missing = [path for path in paths.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    copies = [(os.path.join(args.pins, name), os.path.join(args.views, "pins", name)) for name in sorted(os.listdir(args.pins))
              if name.endswith(".txt")]
    if not copies:
        raise Unreadable("no pin files under %s" % args.pins)
    stale = [copy for source, copy in copies if not os.path.isfile(copy) or not filecmp.cmp(source, copy, shallow=False)]
    extra = sorted(set(os.listdir(os.path.join(args.views, "pins"))) - set(os.listdir(args.pins))) \
        if os.path.isdir(os.path.join(args.views, "pins")) else []
    problems = ["missing or empty: %s" % path for path in missing] + ["missing, or not a copy of its source: %s" % path for path in stale] \
        + ["no source for pins/%s" % name for name in extra]
    results.append(("files", "%d views and %d copies of the pin order" % (len(paths), len(copies)), problems))


# constraints
def count(number, noun):
    return "%s %s%s" % (format(number, ","), noun, "" if number == 1 else "s")


def sdc_commands(text):
    joined = re.sub(r"\\\n", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def sdc_summary(text):
    commands = sdc_commands(text)
    words = [command.split()[0] for command in commands]
    body = "\n".join(commands)
    return {
        "sources": re.findall(r"(?:^|[;\[{])\s*source\s+(\S+)", body, re.MULTILINE),
        "clocks": sorted(re.findall(r"^create_(?:generated_)?clock\b.*?-name\s+\{?(\w+)", body, re.MULTILINE)),
        "generated": words.count("create_generated_clock"),
        "cases": sorted(re.findall(r"^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\s}\]]+)", body, re.MULTILINE)),
        "inputs": words.count("set_input_delay"),
        "outputs": words.count("set_output_delay"),
        "references": sorted(set(re.findall(r"-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]", body))),
        "exceptions": sum(words.count(word) for word in EXCEPTIONS),
        "derates": words.count("set_timing_derate"),
        "drivers": sorted(set(re.findall(r"^set_driving_cell\b.*?-lib_cell\s+(\S+)", body, re.MULTILINE))),
        "driven": words.count("set_driving_cell"),
        "loads": words.count("set_load"),
    }


def apply_sdc_fault(fault, texts, args):
    if fault == "sdc-missing-source":
        texts["func"] = "source %s\n" % os.path.join(os.path.abspath(args.views), "sdc.tcl") + texts["func"]
    elif fault == "sdc-unknown-proc":
        texts["func"] += "set_input_delay {*}[at_mean_arrival clk_core] -max 420 [get_ports {div_sync}]\n"
    elif fault == "sdc-unknown-pin":
        texts["shift"] = re.sub(r"(-reference_pin \[get_pins \{[^}/]+)/", r"\1_gone/", texts["shift"], count=1)
    elif fault == "sdc-constraints-copy":
        texts["shift"] = read_text(os.path.join(args.constraints, "%s_shift.sdc" % args.top))


def run_sta(args, paths, mode, sdc, references):
    """Reads one mode's constraints in a plain OpenSTA session and returns what it printed."""
    os.makedirs(args.work, exist_ok=True)
    listing = os.path.join(args.work, "references_%s.txt" % mode)
    with open(listing, "w") as handle:
        handle.writelines(pin + "\n" for pin in references)
    environment = dict(os.environ, VIEWS_CHECK_LIBS=" ".join(args.liberty.split()), VIEWS_CHECK_NETLIST=paths["netlist"],
                       VIEWS_CHECK_TOP=args.top, VIEWS_CHECK_SPEF=paths["spef"], VIEWS_CHECK_SDC=sdc,
                       VIEWS_CHECK_REFERENCES=listing)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_check.tcl")
    log = os.path.join(args.work, "sta_%s%s.log" % (mode, "_" + args.fault if args.fault else ""))
    with open(log, "w") as output:
        subprocess.call([args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", script],
                        stdout=output, stderr=subprocess.STDOUT, env=environment, stdin=subprocess.DEVNULL)
    with open(log, errors="replace") as handle:
        return handle.read(), log


def read_in_sta(args, paths, mode, sdc, summary):
    output, log = run_sta(args, paths, mode, sdc, summary["references"])
    problems = []
    done = reading = False
    clocks = None
    registers = 0
    for line in output.splitlines():
        words = line.split()
        if line.strip() == "views-check: read":
            reading = True
        elif line.startswith("views-check: done "):
            done, reading = True, False
            if words[2] != "0":
                problems.append(" ".join(words[3:]))
        elif line.startswith("views-check: clocks"):
            clocks = sorted(words[2:])
        elif line.startswith("views-check: reference "):
            if words[-1] == "1":
                registers += 1
            else:
                problems.append("reference pin %s is no register clock pin" % words[2])
        elif reading and re.match(r"(Warning|Error)\b", line):
            problems.append(line.strip())
    if not done:
        problems.append("the session ended before the constraints were read (%s)" % log)
    elif clocks != summary["clocks"]:
        problems.append("OpenSTA holds clocks %s" % " ".join(clocks or ["none"]))
    return ("read_" + mode, "%s in OpenSTA with the view netlist and SPEF and %s: %s, %d of %s on register clocks"
            % (os.path.basename(sdc), count(len(args.liberty.split()), "Liberty file"), count(len(clocks or []), "clock"),
               registers, count(len(summary["references"]), "reference pin")), problems)


def check_constraints(args, paths, results):
    modes = {}
    texts = {}
    for name in sorted(os.listdir(args.constraints)):
        match = re.fullmatch(r"%s_(\w+)\.sdc" % re.escape(args.top), name)
        if match:
            modes[match.group(1)] = os.path.join(args.views, name)
            texts[match.group(1)] = read_text(modes[match.group(1)])
    if not modes:
        raise Unreadable("no constraints of any mode under %s" % args.constraints)
    if args.fault in SDC_FAULTS:
        apply_sdc_fault(args.fault, texts, args)
        spoiled = os.path.join(args.work, args.fault)
        os.makedirs(spoiled, exist_ok=True)
        for mode in modes:
            modes[mode] = os.path.join(spoiled, os.path.basename(modes[mode]))
            with open(modes[mode], "w") as handle:
                handle.write(texts[mode])

    # the text of each mode against its source
    summaries = {mode: sdc_summary(text) for mode, text in texts.items()}
    for mode, text in texts.items():
        summary = summaries[mode]
        source = sdc_summary(read_text(os.path.join(args.constraints, "%s_%s.sdc" % (args.top, mode))))
        problems = ["sources %s, which the views do not hold" % name for name in summary["sources"]]
        if summary["clocks"] != source["clocks"]:
            problems.append("clocks %s, not %s as in the constraints" % (" ".join(summary["clocks"]), " ".join(source["clocks"])))
        if summary["cases"] != source["cases"]:
            problems.append("case analysis %s, not %s as in the constraints"
                            % (" ".join("=".join(reversed(case)) for case in summary["cases"]),
                               " ".join("=".join(reversed(case)) for case in source["cases"])))
        if not summary["inputs"] or not summary["outputs"]:
            problems.append("no input or no output delays")
        results.append(("sdc_" + mode, "%s: %s (%d generated), %s and %s on %s, case analysis %s, %s, %s, "
                        "%s %s, %s"
                        % (os.path.basename(modes[mode]), count(len(summary["clocks"]), "clock"), summary["generated"],
                           count(summary["inputs"], "input delay"), count(summary["outputs"], "output delay"),
                           count(len(summary["references"]), "reference pin"),
                           " ".join("=".join(reversed(case)) for case in summary["cases"]) or "none",
                           count(summary["exceptions"], "exception"), count(summary["derates"], "derate"),
                           count(summary["driven"], "driver"), " ".join(summary["drivers"]) or "", count(summary["loads"], "load")),
                        problems))

    # each mode in a plain timing session of its own
    for mode, sdc in modes.items():
        inputs = [paths["netlist"], paths["spef"], sdc] + args.liberty.split()
        missing = [path for path in inputs if not os.path.isfile(path)]
        if not args.liberty.split():
            results.append(("read_" + mode, "cannot run", ["no Liberty files given"]))
        elif missing:
            results.append(("read_" + mode, "cannot run", ["missing: %s" % path for path in missing]))
        else:
            results.append(read_in_sta(args, paths, mode, sdc, summaries[mode]))


def apply_text_fault(fault, texts, top):
    if fault == "garbled-lib":
        texts["ff"] = texts["ff"].replace("direction : input;", "direction input;", 1)
    elif fault == "slow-delays-in-ff":
        texts["ff"] = texts["ss"].replace("library (%s_ss)" % top, "library (%s_ff)" % top, 1)
    elif fault == "library-name":
        texts["ff"] = re.sub(r"library \(\w+\)", "library (%s_ss)" % top, texts["ff"], count=1)
    elif fault == "shift-slow-delays-in-ff":
        texts["shift_ff"] = texts["shift_ss"].replace("library (%s_shift_ss)" % top, "library (%s_shift_ff)" % top, 1)


def apply_fault(fault, views):
    if fault == "lef-missing-bit":
        direction, bits = views["lef"]["ahb_hrdata"]
        views["lef"]["ahb_hrdata"] = (direction, bits - {max(bits)})
    elif fault == "lef-direction":
        views["lef"]["div_sync"] = ("output", None)
    elif fault == "lib-width":
        direction, bits = views["ss"]["ports"]["psn_rx_empty"]
        views["ss"]["ports"]["psn_rx_empty"] = (direction, bits | {max(bits) + 1})
    elif fault == "netlist-extra-port":
        views["netlist"]["spare_in"] = ("input", None)
    elif fault == "no-hclk-arcs":
        for pin in views["ff"]["pins"].values():
            pin.children = [child for child in pin.children
                            if not (child.kind == "timing" and "hclk" in child.attributes.get("related_pin", "").split())]
    elif fault == "shift-lib-width":
        direction, bits = views["shift_ff"]["ports"]["ac_tx_data"]
        views["shift_ff"]["ports"]["ac_tx_data"] = (direction, bits - {min(bits)})
    elif fault == "slow-period-in-ff":
        views["ff"]["pins"]["clk_core"] = views["ss"]["pins"]["clk_core"]


def lef_body(text):
    return [line.rstrip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def check_release(args, paths, lef_text, results):
    # the chip top swaps the views only if the abstract and the pin order stay those of the release
    release_lef = os.path.join(args.release_views, args.top + ".lef")
    ours = lef_body(lef_text)
    theirs = lef_body(read_text(release_lef))
    differences = ["line %d: %s / %s" % (number + 1, a.strip(), b.strip())
                   for number, (a, b) in enumerate(zip(ours, theirs)) if a != b]
    if len(ours) != len(theirs):
        differences.append("%d lines against the release's %d" % (len(ours), len(theirs)))
    results.append(("release", "abstract %s against %s, %d lines" % (paths["lef"], release_lef, len(ours)), differences))
    problems = []
    names = sorted(os.listdir(os.path.join(args.release_views, "pins")))
    swapped = False
    for name in names:
        ours_text = read_text(os.path.join(args.views, "pins", name))
        lines = ours_text.splitlines()
        if args.fault == "pin-order-swapped" and not swapped and len(lines) >= 3:
            lines[-1], lines[-2] = lines[-2], lines[-1]
            ours_text = "\n".join(lines) + "\n"
            swapped = True
        if ours_text != read_text(os.path.join(args.release_views, "pins", name)):
            problems.append("pins/%s differs from the release's" % name)
    results.append(("release", "pin order %s against the release's" % " ".join(names), problems))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--top", default="pwfr")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--pins", default="flow/pins")
    parser.add_argument("--liberty", default="", help="the Liberty files of one corner, cells and macros, as one string")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--work", default="build/views_check")
    parser.add_argument("--release-views", help="views of the released layout, whose abstract and pin order must stay")
    parser.add_argument("--fault", choices=FAULTS, help="spoil one input on purpose; the check must then fail")
    args = parser.parse_args()

    results = []
    paths = {key: os.path.join(args.views, args.top + suffix) for key, suffix in
             (("gds", ".gds"), ("def", ".def"), ("spef", ".spef"), ("netlist", ".v"), ("lef", ".lef"))}
    paths.update({tag: os.path.join(args.views, args.top + suffix) for tag, (suffix, _) in MODELS.items()})
    if args.fault == "missing-file":
        paths["spef"] += ".gone"
    if args.fault == "shift-missing":
        paths["shift_ss"] += ".gone"
    try:
        check_files(args, paths, results)
        texts = {key: read_text(paths[key]) for key in ("lef", "netlist") + tuple(MODELS)}
        if args.fault:
            apply_text_fault(args.fault, texts, args.top)

        views = {"lef": lef_ports(texts["lef"], paths["lef"], args.top),
                 "netlist": netlist_ports(texts["netlist"], paths["netlist"], args.top)}
        for tag in MODELS:
            library = read_liberty(texts[tag], paths[tag])
            ports, pins = liberty_ports(library, args.top)
            views[tag] = {"library": library, "ports": ports, "pins": pins}
        if args.fault:
            apply_fault(args.fault, views)
        if args.release_views:
            lef_text = texts["lef"]
            if args.fault == "abstract-moved-pin":
                lef_text = re.sub(r"(RECT\s+)(\d+\.?\d*)", lambda match: match.group(1) + "%.3f" % (float(match.group(2)) + 0.054), lef_text, count=1)
            check_release(args, paths, lef_text, results)
        elif args.fault in RELEASE_FAULTS:
            raise Unreadable("fault %s needs --release-views" % args.fault)

        # names
        problems = []
        for tag in MODELS:
            name = views[tag]["library"].name()
            if name != "%s_%s" % (args.top, tag):
                problems.append("%s names its library %s" % (paths[tag], name))
        units = {views[tag]["library"].attributes.get("time_unit") for tag in MODELS}
        if len(units) != 1:
            problems.append("the time units differ: %s" % " ".join(sorted(map(str, units))))
        results.append(("names", "libraries %s, cell %s, time unit %s"
                        % (" ".join(args.top + "_" + tag for tag in MODELS), args.top, " ".join(sorted(map(str, units)))), problems))

        # ports
        reference = views["netlist"]
        bits = sum(1 if port[1] is None else len(port[1]) for port in reference.values())
        for key, ports in [("lef", views["lef"])] + [(tag, views[tag]["ports"]) for tag in MODELS]:
            differences = compare_ports(reference, ports)
            results.append(("ports_" + key, "%s against the netlist's %d ports (%d bits)"
                            % (os.path.basename(paths[key]), len(reference), bits), differences))

        # clock arcs
        for tag, (_, clocks) in MODELS.items():
            found = arcs(views[tag]["pins"])
            counts = []
            missing = []
            for clock in clocks:
                outputs = sum(1 for _, related, kind, _ in found if related == clock and kind in ("rising_edge", "falling_edge"))
                checks = sum(1 for _, related, kind, _ in found if related == clock and kind.startswith(("setup", "hold")))
                into = sum(1 for pin, _, _, _ in found if pin == clock)
                counts.append("%s %d to outputs, %d checks, %d into it" % (clock, outputs, checks, into))
                if clock not in views[tag]["ports"] or not (outputs or checks or into):
                    missing.append(clock)
            results.append(("arcs_" + tag, ", ".join(counts), ["no arc to or from %s" % clock for clock in missing]))

        # corners, in each mode
        for mode, slow_tag, fast_tag in MODES:
            late = {}
            for tag in (slow_tag, fast_tag):
                for pin, related, kind, timing in arcs(views[tag]["pins"]):
                    if related == "clk_core" and kind == "rising_edge" and "sdf_cond" not in timing.attributes \
                            and views[tag]["pins"][pin].attributes.get("direction") == "output":
                        late.setdefault(pin, {}).setdefault(tag, first_value(timing, "cell_rise"))
            common = sorted(pin for pin, values in late.items() if None not in values.values() and len(values) == 2)
            compared = []
            if common:
                pin = common[0]
                compared.append(("clock to %s rise" % pin, late[pin][slow_tag], late[pin][fast_tag]))
            else:
                compared.append(("clock-to-output arc from clk_core", None, None))
            periods = {}
            for tag in (slow_tag, fast_tag):
                clock = views[tag]["pins"].get("clk_core")
                timing = [t for t in clock.find("timing") if t.attributes.get("timing_type") == "minimum_period"] if clock else []
                periods[tag] = first_value(timing[0], "rise_constraint") if timing else None
            compared.append(("clk_core minimum period", periods[slow_tag], periods[fast_tag]))
            unit = views[slow_tag]["library"].attributes.get("time_unit")
            for label, slow, fast in compared:
                passed = slow is not None and fast is not None and fast < FAST_RATIO * slow
                results.append(("corners", "%s, %s SS %s, FF %s (%s)" % (mode, label, slow, fast, unit),
                                [] if passed else ["FF is not under %.0f%% of SS" % (100 * FAST_RATIO)]))
    except Unreadable as error:
        results.append(("run", "cannot run", [str(error)]))
    except (OSError, ValueError, KeyError, IndexError, AttributeError) as error:
        results.append(("run", "cannot run", ["%s %s" % (type(error).__name__, error)]))

    # constraints, whatever became of the other views
    try:
        check_constraints(args, paths, results)
    except Unreadable as error:
        results.append(("sdc", "cannot run", [str(error)]))
    except (OSError, ValueError, KeyError, IndexError) as error:
        results.append(("sdc", "cannot run", ["%s %s" % (type(error).__name__, error)]))
    for target, message, problems in results:
        print("%-6s %-10s %s" % ("FAIL" if problems else "PASS", target, message + (": " + problems[0] if problems else "")))
        for problem in problems[1:6]:
            print("%18s%s" % ("", problem))
        if len(problems) > 6:
            print("%18sand %d more" % ("", len(problems) - 6))
    failed = not results or any(problems for _, _, problems in results)
    print("VIEWS_CHECK %s%s" % ("FAIL" if failed else "PASS", " (fault %s)" % args.fault if args.fault else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
