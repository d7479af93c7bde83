#!/usr/bin/env python3
"""Writer's next-pair select in a routed flat netlist, found by function, and the edit that
takes the preferred pair from the reader's ownership net, as a Tcl file for the ECO stage.

Every net whose value depends only on the registers named with --register is given its truth
table over them, from the Liberty functions of the cells. The nets of the beat's pair, the
caches' states, the old next pair and the old alternative-pair condition are then found by
comparing those tables with the release's rules. The register outputs are QN pins, so a
register's RTL value is the complement of its output net."""
import argparse
import gzip
import re
import sys
from collections import deque

from eco_cone import OUTPUT_PINS, read_netlist

REGISTER_CELLS = re.compile(r"^(S?DFF|SDF|DHL|DLL|ICG)")
ROLES = ["head_first", "cur_pair", "slot_pair", "count0_0", "count0_1", "count0_2",
         "count1_0", "count1_1", "count1_2", "list_empty0", "list_empty1"]


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                function = re.search(r'\n\s*function\s*:\s*"([^"]+)"', pin.group(2))
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions[re.sub(r"_ASAP7_75t_\w+$", "", match.group(1))] = pins
    return functions


def evaluate(function, values, full):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Z]\w*)\b", lambda m: f'values["{m.group(1)}"]', expression)
    return eval(expression) & full


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--register", nargs="+", required=True, help="ROLE=RTL register name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, driver = read_netlist(args.netlist)
    functions = read_functions(args.liberty)
    sinks = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                sinks.setdefault(net, []).append((name, pin))

    # support registers
    by_rtl = {}
    for name, (master, _) in cells.items():
        if REGISTER_CELLS.match(master):
            by_rtl.setdefault(re.sub(r"\$_\w+_$", "", name.lstrip("\\")), []).append(name)
    registers = dict(entry.split("=", 1) for entry in args.register)
    if sorted(registers) != sorted(ROLES):
        sys.exit(f"FAIL: --register must name the roles {' '.join(ROLES)}")
    rows = 1 << len(ROLES)
    full = (1 << rows) - 1

    def variable(index):
        table = 0
        for row in range(rows):
            if (row >> index) & 1:
                table |= 1 << row
        return table

    table = {}
    output = {}
    for index, role in enumerate(ROLES):
        matches = by_rtl.get(registers[role], [])
        if len(matches) != 1:
            sys.exit(f"FAIL: register {registers[role]} matches {len(matches)} instances")
        net = cells[matches[0]][1]["QN"]
        output[role] = net
        table[net] = variable(index) ^ full

    # truth tables forward from the register outputs
    queue = deque(table)
    evaluated = set()
    while queue:
        net = queue.popleft()
        for name, _ in sinks.get(net, []):
            master, pins = cells[name]
            kind = re.sub(r"_ASAP7_75t_\w+$", "", master)
            if name in evaluated or REGISTER_CELLS.match(master) or kind not in functions:
                continue
            values = {}
            for pin, input_net in pins.items():
                if pin in functions[kind]:
                    continue
                if input_net in table:
                    values[pin] = table[input_net]
                elif input_net == "1'b0":
                    values[pin] = 0
                elif input_net == "1'b1":
                    values[pin] = full
                else:
                    break
            else:
                evaluated.add(name)
                for pin, function in functions[kind].items():
                    if pin in pins:
                        table[pins[pin]] = evaluate(function, values, full)
                        queue.append(pins[pin])

    # the release's rules over the same registers
    v = {role: variable(index) for index, role in enumerate(ROLES)}
    mux = lambda select, one, zero: (select & one) | (~select & full & zero)
    nonempty = [v["count0_0"] | v["count0_1"] | v["count0_2"], v["count1_0"] | v["count1_1"] | v["count1_2"]]
    exhausted = [~nonempty[0] & full & v["list_empty0"], ~nonempty[1] & full & v["list_empty1"]]
    cache_nonempty = lambda pair: mux(pair, nonempty[1], nonempty[0])
    pair_exhausted = lambda pair: mux(pair, exhausted[1], exhausted[0])
    first_pair = mux(cache_nonempty(v["slot_pair"]), v["slot_pair"], ~v["slot_pair"] & full)
    beat_pair = mux(v["head_first"], first_pair, v["cur_pair"])
    old_preferred = ~beat_pair & full
    new_preferred = ~v["slot_pair"] & full
    old_next = mux(cache_nonempty(old_preferred), old_preferred, beat_pair)
    new_next = mux(cache_nonempty(new_preferred), new_preferred, beat_pair)
    old_no_alternative = ~(pair_exhausted(old_preferred) & cache_nonempty(beat_pair)) & full
    new_no_alternative = ~(pair_exhausted(new_preferred) & cache_nonempty(beat_pair)) & full

    def find(function, what, required=True):
        nets = sorted(net for net, value in table.items() if value == function)
        if not nets and required:
            sys.exit(f"FAIL: no net of the netlist is {what}")
        return nets

    # nets by function
    reader_pair = output["slot_pair"]
    writer_pair = find(v["slot_pair"], "the writer's pair")[0]
    beat_pair_nets = find(beat_pair, "the beat's pair")
    beat_pair_low = find(~beat_pair & full, "the complement of the beat's pair")
    nonempty_nets = [find(nonempty[pair], f"pair {pair}'s cache non-empty test") for pair in (0, 1)]
    empty_nets = [find(~nonempty[pair] & full, f"pair {pair}'s cache empty test") for pair in (0, 1)]
    nonempty_net = [nets[0] for nets in nonempty_nets]
    empty_net = [nets[0] for nets in empty_nets]
    not_exhausted = [find(~exhausted[pair] & full, f"pair {pair} not exhausted")[0] for pair in (0, 1)]
    next_nets = find(old_next, "the next pair's select")
    no_alternative = find(old_no_alternative, "the alternative pair's condition")

    # the select cells to rebuild, and the cache tests selected by the beat's pair
    drivers = sorted({driver[net][0] for net in next_nets + no_alternative})
    pair_nets = set(beat_pair_nets) | set(beat_pair_low)
    cache_nets = set(sum(nonempty_nets + empty_nets, []))
    selects = []
    for name, (master, pins) in sorted(cells.items()):
        if name in drivers or REGISTER_CELLS.match(master):
            continue
        inputs = {pin: net for pin, net in pins.items() if pin not in OUTPUT_PINS}
        on_pair = {pin for pin, net in inputs.items() if net in pair_nets}
        on_cache = {pin for pin, net in inputs.items() if net in cache_nets}
        outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        if on_pair and len(on_cache) >= 2 and not any(net in table for net in outputs):
            selects.append(name)
    if len(drivers) != 2 or not selects:
        sys.exit(f"FAIL: expected the two select drivers and at least one cache test select, found {drivers} and {selects}")

    created = []
    connections = []
    moves = []

    def cell(master, inputs):
        name = f"cell{len(created)}"
        out = f"select{len(created)}"
        created.append((name, master))
        for pin, net in inputs.items():
            connections.append((name, pin, net))
        connections.append((name, "Y", out))
        return out

    # next pair: the reader's pair where its cache has a cell, else the beat's pair
    # (reader pair 1 needs pair 1 non-empty or the beat's pair; reader pair 0 needs pair 0 empty
    # and the beat's pair)
    with_one = cell("OR2x2_ASAP7_75t_L", {"A": nonempty_net[1], "B": beat_pair_nets[0]})
    with_zero = cell("AND2x2_ASAP7_75t_L", {"A": empty_net[0], "B": beat_pair_nets[0]})
    new_next_net = cell("AO22x1_ASAP7_75t_L", {"A1": reader_pair, "A2": with_one, "B1": writer_pair, "B2": with_zero})

    # no alternative: the reader's pair not exhausted, or the beat's pair's cache empty
    preferred_open = cell("AO22x1_ASAP7_75t_L", {"A1": reader_pair, "A2": not_exhausted[1], "B1": writer_pair, "B2": not_exhausted[0]})
    beat_empty = cell("AO22x1_ASAP7_75t_L", {"A1": beat_pair_nets[0], "A2": empty_net[1], "B1": beat_pair_low[0], "B2": empty_net[0]})
    new_no_alternative_net = cell("OR2x2_ASAP7_75t_L", {"A": preferred_open, "B": beat_empty})

    # check the new cells by their truth tables
    new_table = dict(table)
    for name, master in created:
        kind = re.sub(r"_ASAP7_75t_\w+$", "", master)
        values = {pin: new_table[net] for cell_name, pin, net in connections if cell_name == name and pin != "Y"}
        out = next(net for cell_name, pin, net in connections if cell_name == name and pin == "Y")
        new_table[out] = evaluate(functions[kind]["Y"], values, full)
    if new_table[new_next_net] != new_next or new_table[new_no_alternative_net] != new_no_alternative:
        sys.exit("FAIL: the new select cells do not give the new rule")

    # sinks of the old selects move to the new ones
    for net in next_nets:
        for name, pin in sinks.get(net, []):
            moves.append((name, pin, new_next_net))
    for net in no_alternative:
        for name, pin in sinks.get(net, []):
            moves.append((name, pin, new_no_alternative_net))

    # the cache test selects take the reader's pair in place of the beat's pair's complement
    for name in selects:
        for pin, net in cells[name][1].items():
            if net in beat_pair_low:
                moves.append((name, pin, reader_pair))
            elif net in beat_pair_nets:
                moves.append((name, pin, writer_pair))
    moves = [move for move in moves if move[0] not in drivers]

    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/eco_select.py from {args.netlist}\n")
        out.write("set eco_cells {\n")
        for name, master in created:
            out.write(f"    {{{name} {master}}}\n")
        out.write("}\nset eco_connections {\n")
        for name, pin, net in connections:
            out.write(f"    {{{name} {pin} {net}}}\n")
        out.write("}\nset eco_moves {\n")
        for name, pin, net in moves:
            out.write(f"    {{{name} {pin} {net}}}\n")
        out.write("}\nset eco_removed {\n")
        for name in drivers:
            out.write(f"    {name}\n")
        out.write("}\n")
    print(f"select drivers {' '.join(drivers)} ({' '.join(cells[name][0] for name in drivers)}), "
          f"cache test selects {' '.join(selects)}")
    print(f"{len(created)} cells, {len(moves)} pins moved, reader pair {reader_pair}, writer pair {writer_pair}")


if __name__ == "__main__":
    main()
