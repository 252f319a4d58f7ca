#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

SUPPLIES = {"VDD", "VSS"}
KINDS = ("setup", "hold", "clock_to_output", "through")
# kinds that a design may lack: a block without an input-to-output path
OPTIONAL_KINDS = {"through"}


def fail(message):
    print(f"FAIL handoff: {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty file {path}")
    with open(path) as file:
        return file.read()


# flat netlist

def modules_and_references(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    defined = re.findall(r"^\s*module\s+([\w$]+)", text, flags=re.M)
    referenced = set()
    for body in re.findall(r"^\s*module\b.*?^\s*endmodule\b", text, flags=re.M | re.S):
        for statement in body.split(";"):
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(",
                             statement, flags=re.S)
            if match and match.group(1) not in ("module", "assign", "input", "output", "inout", "wire"):
                referenced.add(match.group(1))
    return defined, referenced


def kit_cells(lef_folder):
    names = set()
    for lef in glob.glob(os.path.join(lef_folder, "asap7sc7p5t*.lef")):
        with open(lef) as file:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", file.read(), flags=re.M))
    if not names:
        fail(f"no standard cells in {lef_folder}/asap7sc7p5t*.lef")
    return names


def netlist(args):
    parts = []
    for path in (args.top, args.bank):
        parts.append(read_text(path).rstrip() + "\n")
    text = "\n".join(parts)
    defined, referenced = modules_and_references(text)

    counts = collections.Counter(defined)
    twice = sorted(name for name, count in counts.items() if count > 1)
    if twice:
        fail(f"modules defined more than once: {', '.join(twice)}")
    for name in (args.top_module, args.bank_module):
        if name not in counts:
            fail(f"no module {name} in the netlists")

    cells = kit_cells(args.lef_folder)
    undefined = referenced - set(defined)
    foreign = sorted(undefined - cells - set(args.black_box))
    if foreign:
        fail(f"undefined modules that are neither kit cells nor SRAMs: {', '.join(foreign[:10])}")
    missing = sorted(set(args.black_box) - undefined)
    if missing:
        fail(f"SRAMs not instantiated: {', '.join(missing)}")

    with open(args.out + ".tmp", "w") as file:
        file.write(text)
    os.replace(args.out + ".tmp", args.out)
    kit = sorted(undefined & cells)
    print(f"netlist: {', '.join(defined)} defined once each; black boxes {', '.join(sorted(args.black_box))} "
          f"and {len(kit)} kit cells")


# Liberty as write_timing_model writes it: one cell, a group a line

def read_liberty(path):
    text = read_text(path)
    pins = {}
    stack = []
    pin = timing = table = None
    for number, line in enumerate(text.splitlines(), 1):
        group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            kind, name = group.groups()
            stack.append(kind)
            if kind == "pin":
                pin = pins.setdefault(name, {"direction": None, "capacitance": 0.0, "timing": []})
            elif kind == "timing" and pin is not None:
                timing = {"related_pin": None, "type": None, "tables": {}}
                pin["timing"].append(timing)
            elif timing is not None and kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                table = timing["tables"].setdefault(kind, {"index": None, "values": None})
            continue
        attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if attribute:
            key, value = attribute.groups()
            if timing is not None and key in ("related_pin", "timing_type"):
                timing["related_pin" if key == "related_pin" else "type"] = value.strip()
            elif pin is not None and timing is None and key == "direction":
                pin["direction"] = value.strip()
            elif pin is not None and timing is None and key == "capacitance":
                try:
                    pin["capacitance"] = float(value)
                except ValueError:
                    fail(f"{path} line {number}: unreadable capacitance '{value}'")
        numbers = re.match(r'\s*(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;', line)
        if numbers and table is not None:
            try:
                table["index" if numbers.group(1) == "index_1" else "values"] = [
                    float(value) for value in numbers.group(2).split(",")]
            except ValueError:
                fail(f"{path} line {number}: unreadable numbers")
        for _ in range(line.count("}")):
            if not stack:
                fail(f"{path} line {number}: unbalanced braces")
            kind = stack.pop()
            if kind == "pin":
                pin = None
            elif kind == "timing":
                timing = None
            elif kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                table = None
    if stack:
        fail(f"{path}: {len(stack)} groups left open")
    variables = set(re.findall(r"^\s*variable_\d+\s*:\s*(\w+)\s*;", text, flags=re.M))
    if variables - {"total_output_net_capacitance"}:
        fail(f"{path}: tables indexed by {sorted(variables)}, not the output load alone")
    if not pins:
        fail(f"{path}: no pins")
    return pins


def view_value(path, table, load):
    """The table at a load, as the timer reads it: linear between the two
    nearest points, and along the end segment beyond them."""
    values = table["values"]
    index = table["index"]
    if values is None:
        fail(f"{path}: a table without values")
    if load is None or index is None:
        if index is not None or len(values) != 1:
            fail(f"{path}: expected a scalar, found {len(values)} values")
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        fail(f"{path}: {len(index)} table points and {len(values)} values")
    if any(b <= a for a, b in zip(index, index[1:])):
        fail(f"{path}: table points not rising in {index}")
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def view_arcs(pins):
    arcs = {}
    for name, pin in pins.items():
        for timing in pin["timing"]:
            kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output",
                    "combinational": "through"}.get(timing["type"])
            if kind is None:
                continue
            for table_name, table in timing["tables"].items():
                edge = "rise" if table_name in ("cell_rise", "rise_constraint") else "fall"
                if (kind, name, edge) in arcs:
                    fail(f"{name}: more than one {kind} {edge} arc; the check compares one an output")
                arcs[(kind, name, edge)] = table
    return arcs


def bit_pins(names):
    buses = {name.split("[")[0] for name in names if "[" in name}
    return {name for name in names if name not in buses and name not in SUPPLIES}


# flat timing as check_handoff.tcl lists it

def read_flat(path):
    ports = {}
    arcs = {}
    corner = design = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
            elif fields[0] == "design" and len(fields) == 2:
                design = fields[1]
            elif fields[0] == "port" and len(fields) == 3:
                ports[fields[1]] = fields[2]
            elif fields[0] in ("setup", "hold") and len(fields) == 4:
                arcs[(fields[0], fields[1], fields[2])] = (float(fields[3]), None)
            elif fields[0] in ("clock_to_output", "through") and len(fields) == 5:
                arcs[(fields[0], fields[1], fields[2])] = (float(fields[4]), float(fields[3]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path} line {number}: cannot parse '{line}'")
    if corner is None or design is None or not ports:
        fail(f"{path}: no design, corner or ports")
    return f"{design} {corner}", ports, arcs


def read_pin_table(path):
    pins = collections.defaultdict(set)
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if len(fields) < 4 or fields[1] != "pin":
            fail(f"{path} line {number}: cannot parse '{line}'")
        if len(fields) == 5 and fields[4] == "0":
            fail(f"{path}: {fields[0]} pin {fields[2]} has no shape")
        pins[fields[0]].add(fields[2])
    return pins


def read_back(args):
    lef_pins = read_pin_table(args.lef_table)
    lib_pins = read_pin_table(args.lib_table)
    status = 0
    for lib, pins in sorted(lib_pins.items()):
        design = re.sub(r"_(SS|TT|FF)$", "", lib)
        liberty = bit_pins(pins)
        lef = bit_pins(lef_pins.get(design, set()))
        if not lef:
            print(f"FAIL read-back: no LEF pins of {design}")
            status = 1
            continue
        only_lef = sorted(lef - liberty)
        only_lib = sorted(liberty - lef)
        if only_lef or only_lib:
            print(f"FAIL read-back: {lib} and {design}.lef differ: "
                  f"only in LEF {only_lef[:5]}, only in Liberty {only_lib[:5]}")
            status = 1
        else:
            print(f"PASS read-back: {lib}, {len(liberty)} signal pins as in {design}.lef")
    for design in args.designs:
        for corner in args.corners:
            if f"{design}_{corner}" not in lib_pins:
                print(f"FAIL read-back: no Liberty {design}_{corner} was read")
                status = 1
        if design not in lef_pins:
            print(f"FAIL read-back: no LEF {design} was read")
            status = 1
    return status


def compare(args):
    if not args.corner and not args.lef_table:
        fail("nothing to compare: give --corner or the read-back tables")
    if bool(args.lef_table) != bool(args.lib_table):
        fail("the read-back needs both --lef-table and --lib-table")
    status = read_back(args) if args.lef_table else 0
    details = open(args.details, "w") if args.details else None
    for spec in args.corner:
        view_path, flat_path = spec.split("=", 1)
        corner, ports, flat = read_flat(flat_path)
        pins = read_liberty(view_path)
        tables = view_arcs(pins)

        view_ports = bit_pins(pins)
        only_view = sorted(view_ports - set(ports))
        only_flat = sorted(set(ports) - view_ports)
        if only_view or only_flat:
            print(f"FAIL {corner} ports: only in the view {only_view[:10]}, only in flat timing {only_flat[:10]}")
            status = 1
        for name in sorted(view_ports & set(ports)):
            if pins[name]["direction"] != ports[name]:
                print(f"FAIL {corner} port {name}: {pins[name]['direction']} in the view, {ports[name]} in flat timing")
                status = 1

        missing = [f"{describe(key)} only in flat timing" for key in sorted(set(flat) - set(tables))]
        missing += [f"{describe(key)} only in the view" for key in sorted(set(tables) - set(flat))]
        if missing:
            print(f"FAIL {corner}: {len(missing)} arcs in one side only, e.g. {'; '.join(missing[:5])}")
            status = 1

        # view - flat < 0 means the view is optimistic for every kind: a
        # smaller setup or hold requirement, an earlier output
        compared = collections.defaultdict(list)
        for key in sorted(set(tables) & set(flat)):
            flat_value, load = flat[key]
            # the timer adds an output pin's own capacitance (the wire
            # inside the block) to the port's load before it reads the table
            net_load = None if load is None else load + pins[key[1]]["capacitance"]
            modelled = view_value(view_path, tables[key], net_load)
            difference = modelled - flat_value
            compared[key[0]].append((difference, key, load))
            if details:
                mark = "beyond" if abs(difference) > args.tolerance else "within"
                print(f"{corner} {describe(key, load)} view {modelled:.1f} flat {flat_value:.1f} "
                      f"difference {difference:+.1f} {mark}", file=details)
        for kind in KINDS:
            rows = compared[kind]
            if not rows and kind in OPTIONAL_KINDS:
                print(f"INFO {corner} {kind}: no arc in the view or in flat timing")
                continue
            if not rows:
                print(f"FAIL {corner} {kind}: no arc to compare")
                status = 1
                continue
            low = min(rows)
            high = max(rows)
            beyond = sum(abs(row[0]) > args.tolerance for row in rows)
            verdict = "FAIL" if beyond else "PASS"
            if beyond:
                status = 1
            print(f"{verdict} {corner} {kind}: {len(rows)} arcs, {beyond} beyond {args.tolerance:g} ps; "
                  f"view - flat from {low[0]:+.1f} ps ({describe(low[1], low[2])}) "
                  f"to {high[0]:+.1f} ps ({describe(high[1], high[2])})")
    if details:
        details.close()
    return status


def describe(key, load=None):
    kind, port, edge = key
    return f"{kind} {port} {edge}" + (f" at {load:g} fF" if load is not None else "")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    merge = commands.add_parser("netlist")
    merge.add_argument("--top", required=True)
    merge.add_argument("--bank", required=True)
    merge.add_argument("--top-module", default="l2tlb")
    merge.add_argument("--bank-module", default="l2tlb_bank")
    merge.add_argument("--black-box", action="append", required=True)
    merge.add_argument("--lef-folder", required=True)
    merge.add_argument("--out", required=True)

    check = commands.add_parser("compare")
    check.add_argument("--corner", action="append", default=[], metavar="VIEW=FLAT_TABLE")
    check.add_argument("--tolerance", type=float, required=True)
    check.add_argument("--lef-table")
    check.add_argument("--lib-table")
    check.add_argument("--designs", nargs="*", default=[])
    check.add_argument("--corners", nargs="*", default=[])
    check.add_argument("--details")

    args = parser.parse_args()
    if args.command == "netlist":
        netlist(args)
        return 0
    status = compare(args)
    print("FAIL check-handoff" if status else "PASS check-handoff")
    return status


if __name__ == "__main__":
    sys.exit(main())
