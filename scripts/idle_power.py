#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


class Failure(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# netlist

def plain_name(token):
    if token.startswith("\\"):
        return token[1:]
    return token


def netlist_statements(text, top):
    tokens = [t for t in NETLIST_TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]
    statement = []
    inside = False
    for token in tokens:
        if not inside:
            if token == "module":
                statement = ["module"]
            elif statement == ["module"]:
                inside = plain_name(token) == top
                statement = []
            continue
        if token == "endmodule":
            return
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if not inside:
        raise Failure(f"module {top} not found in the netlist")


# bit names, most significant first, and the position after the expression
def parse_expression(tokens, position):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position)
            bits.extend(part)
        return bits, position + 1
    if token == ")":
        return [], position
    if re.match(r"\d+'", token):
        width = int(token.split("'")[0])
        return [None] * width, position + 1
    name = plain_name(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        index = tokens[position + 1]
        if tokens[position + 2] != "]":
            raise Failure(f"part select on {name} is not handled")
        return [f"{name}[{index}]"], position + 3
    return [name], position


def port_bits(statement):
    names = [plain_name(t) for t in statement[1:] if t != ","]
    if names and names[0] == "[":
        high, low = int(names[1]), int(names[3])
        return [f"{name}[{index}]" for name in names[5:] for index in range(high, low - 1, -1 if high >= low else 1)]
    return names


def parse_netlist(path, top):
    text = read_text(path)
    ports = []
    connections = []
    for statement in netlist_statements(text, top):
        if not statement or statement[0] == "(":
            continue
        if statement[0] in ("input", "output", "inout"):
            ports += port_bits(statement)
            continue
        if statement[0] in DECLARATIONS:
            continue
        if len(statement) < 3 or statement[2] != "(":
            raise Failure(f"unexpected statement in {top}: {' '.join(statement[:6])}")
        instance = plain_name(statement[1])
        position = 3
        while position < len(statement) and statement[position] != ")":
            if statement[position] == ",":
                position += 1
                continue
            if statement[position] != ".":
                raise Failure(f"positional connection on {instance} is not handled")
            pin = plain_name(statement[position + 1])
            bits, position = parse_expression(statement, position + 3)
            position += 1
            if len(bits) == 1:
                connections.append((instance, pin, bits[0]))
            else:
                for offset, net in enumerate(bits):
                    connections.append((instance, f"{pin}[{len(bits) - 1 - offset}]", net))
    return ports, connections


# activity files

def saif_tree(path):
    text = read_text(path)
    root = []
    stack = [root]
    for token in SAIF_TOKEN.findall(text):
        if token == "(":
            node = []
            stack[-1].append(node)
            stack.append(node)
        elif token == ")":
            stack.pop()
            if not stack:
                raise Failure(f"{path}: unbalanced parentheses")
        else:
            stack[-1].append(token)
    if len(stack) != 1 or not root or not isinstance(root[0], list) or root[0][0] != "SAIFILE":
        raise Failure(f"{path} is not a SAIF file")
    return root[0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def saif_header(tree, key):
    for node in tree:
        if isinstance(node, list) and node and node[0] == key:
            return node[1:]
    raise Failure(f"SAIF has no {key}")


def saif_scope(tree, scope):
    node = tree
    for name in scope.split("/"):
        found = None
        for child in node:
            if not (isinstance(child, list) and len(child) >= 2 and child[0] == "INSTANCE"):
                continue
            label = child[2] if child[1].startswith('"') and len(child) > 2 else child[1]
            if unescape(label) == name:
                found = child
                break
        if found is None:
            raise Failure(f"SAIF has no instance {name} on the path {scope}")
        node = found
    return node


def saif_nets(tree, scope):
    nets = {}
    for child in saif_scope(tree, scope):
        if not (isinstance(child, list) and child and child[0] == "NET"):
            continue
        for entry in child[1:]:
            values = {}
            for field in entry[1:]:
                values[field[0]] = int(field[1])
            nets[unescape(entry[0])] = (values.get("T0", 0), values.get("T1", 0), values.get("TC", 0))
    return nets


# The timer's SAIF reader takes dots, brackets and dollars in a name as they are and
# misses an instance whose dots are escaped, so only parentheses and blanks are escaped.
def escape(name):
    return re.sub(r"([()\\\s\"])", r"\\\1", name)


def convert_to_pins(arguments):
    tree = saif_tree(arguments.saif)
    timescale = " ".join(saif_header(tree, "TIMESCALE"))
    duration = int(saif_header(tree, "DURATION")[0])
    nets = saif_nets(tree, arguments.scope)
    if not nets:
        raise Failure(f"no nets under {arguments.scope} in {arguments.saif}")

    port_names, connections = parse_netlist(arguments.netlist, arguments.top)
    missing = {net for net in port_names if net not in nets}
    ports = {name: nets[name] for name in port_names if name in nets}
    instances = {}
    for instance, pin, net in connections:
        if net is None:
            continue
        if net not in nets:
            missing.add(net)
            continue
        instances.setdefault(instance, []).append((pin, nets[net]))
    pins = len(connections)

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{arguments.top}")',
             "(DIVIDER / )", f"(TIMESCALE {timescale})", f"(DURATION {duration})", f"(INSTANCE {arguments.top}", "(NET"]

    def entry(name, values):
        return f"({escape(name)} (T0 {values[0]}) (T1 {values[1]}) (TX {duration - values[0] - values[1]}) (TC {values[2]}))"

    lines += [entry(name, values) for name, values in ports.items()]
    lines.append(")")
    for instance, pin_values in instances.items():
        lines += [f"(INSTANCE {escape(instance)}", "(NET"]
        lines += [entry(pin, values) for pin, values in pin_values]
        lines += [")", ")"]
    lines += [")", ")"]
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    print(f"{len(nets)} nets over {duration} x {timescale}, {pins} cell pins, "
          f"{sum(len(c) for c in instances.values())} given an activity, {len(missing)} nets missing from the activity file")
    if len(missing) > arguments.max_missing:
        raise Failure(f"{len(missing)} nets of the netlist have no activity, for example {sorted(missing)[:5]}")


# bench window

def figures(log_text):
    values = {}
    for match in re.finditer(r"^FIGURE (\S+) (\S+)$", log_text, re.M):
        values[match.group(1)] = float(match.group(2))
    return values


WINDOW_FIGURES = {"idle": ("idle_from_ns", "idle_to_ns"), "workload": ("steady_from_ns", "steady_to_ns")}


def bench_window(log, test):
    text = read_text(log)
    if "BENCH PASS" not in text:
        raise Failure(f"{log}: the bench did not pass")
    values = figures(text)
    start_key, end_key = WINDOW_FIGURES[test]
    if start_key not in values or end_key not in values:
        raise Failure(f"{log}: no {start_key} and {end_key} lines")
    return values[start_key], values[end_key]


# The bench prints the steady window's start and end only when the window has closed,
# so the activity run is cut one print step (0.1 ns) after the end to see both lines.
# No clock edge falls in that step.
CUT_AFTER_NS = 0.1


def print_window(arguments):
    start, end = bench_window(arguments.log, arguments.test)
    print(f"{round(start * 1000)} {end + CUT_AFTER_NS:.1f}")


# judgement

def power_groups(path):
    text = read_text(path)
    groups = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in GROUPS and fields[0] not in groups:
            groups[fields[0]] = float(fields[4])
    if set(groups) != set(GROUPS):
        raise Failure(f"{path}: no power table")
    annotation = {}
    for match in re.finditer(r"^(\w+)\s+(\d+)$", text, re.M):
        annotation[match.group(1)] = int(match.group(2))
    if "unannotated" not in annotation:
        raise Failure(f"{path}: no activity annotation counts")
    return groups, annotation


def run_record(name, directory, test):
    start, end = bench_window(directory / f"{name}_full.log", test)
    log = read_text(directory / f"{name}_net.log")
    if re.search(r"^(ERROR|BENCH FAIL)", log, re.M):
        first = re.search(r"^(ERROR|BENCH FAIL).*$", log, re.M).group(0)
        raise Failure(f"{name}: the activity run failed: {first}")
    seen = figures(log)
    for key, value in zip(WINDOW_FIGURES[test], (start, end)):
        if seen.get(key) != value:
            raise Failure(f"{name}: the activity run gives {key} {seen.get(key)}, the full run {value}")
    cut = end + CUT_AFTER_NS
    if not re.search(rf"^window closed at {cut:.1f} ns$", log, re.M):
        raise Failure(f"{name}: the activity run did not close at {cut:.1f} ns")
    tree = saif_tree(directory / f"{name}.saif")
    duration = int(saif_header(tree, "DURATION")[0])
    unit = saif_header(tree, "TIMESCALE")
    if unit != ["1", "ps"]:
        raise Failure(f"{name}: activity timescale {' '.join(unit)}, 1 ps expected")
    if abs(duration - round((cut - start) * 1000)) > 1:
        raise Failure(f"{name}: activity covers {duration} ps, the window {cut - start:.1f} ns")
    groups, annotation = power_groups(directory / f"{name}_power.txt")
    total_pins = sum(annotation.values())
    annotated = total_pins - annotation["unannotated"]
    return {"start": start, "end": end, "groups": groups, "annotated": annotated, "pins": total_pins}


def judge(arguments):
    directory = Path(arguments.dir)
    idle = run_record("idle", directory, "idle")
    workload = run_record("workload", directory, "workload")

    print(f"{'group (mW)':<16}{'idle':>12}{'workload':>12}")
    for group in GROUPS:
        print(f"{group:<16}{idle['groups'][group] * 1e3:>12.3f}{workload['groups'][group] * 1e3:>12.3f}")
    cells = {}
    for name, record in (("idle", idle), ("workload", workload)):
        cells[name] = record["groups"]["Total"] - record["groups"]["Macro"]
    print(f"{'standard cells':<16}{cells['idle'] * 1e3:>12.3f}{cells['workload'] * 1e3:>12.3f}")
    for name, record in (("idle", idle), ("workload", workload)):
        share = record["annotated"] / record["pins"]
        print(f"{name} window {record['start']:.1f} to {record['end']:.1f} ns, "
              f"{record['annotated']} of {record['pins']} pins annotated ({100 * share:.1f}%)")
        if share < arguments.min_annotated:
            raise Failure(f"{name}: {record['annotated']} of {record['pins']} pins annotated, "
                          f"{100 * arguments.min_annotated:g}% needed")
    if cells["workload"] <= 0:
        raise Failure("workload standard-cell power is not positive")
    ratio = cells["idle"] / cells["workload"]
    verdict = "PASS" if ratio <= arguments.limit else "FAIL"
    print(f"{verdict}: idle standard-cell power is {100 * ratio:.1f}% of full load (limit {100 * arguments.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="idle-power ratio from two bench runs")
    commands = parser.add_subparsers(dest="command", required=True)

    window = commands.add_parser("window", help="start (ps) of a test's measured window and the cut (ns)")
    window.add_argument("log")
    window.add_argument("--test", choices=sorted(WINDOW_FIGURES), required=True)

    pins = commands.add_parser("pins", help="net activity to cell-pin activity")
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--top", required=True)
    pins.add_argument("--saif", required=True)
    pins.add_argument("--scope", required=True)
    pins.add_argument("--out", required=True)
    pins.add_argument("--max-missing", type=int, default=0)

    verdict = commands.add_parser("judge", help="ratio of idle to workload standard-cell power")
    verdict.add_argument("dir")
    verdict.add_argument("--limit", type=float, default=0.15)
    verdict.add_argument("--min-annotated", type=float, default=0.9)

    arguments = parser.parse_args()
    try:
        if arguments.command == "window":
            print_window(arguments)
            return 0
        if arguments.command == "pins":
            convert_to_pins(arguments)
            return 0
        return judge(arguments)
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
