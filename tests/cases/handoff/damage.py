#!/usr/bin/env python3
import argparse
import re
import sys


def group_end(lines, start):
    depth = 0
    for number in range(start, len(lines)):
        depth += lines[number].count("{") - lines[number].count("}")
        if depth == 0:
            return number
    sys.exit(f"unbalanced group from line {start + 1}")


def find_pin(lines, pattern, pin):
    for number, line in enumerate(lines):
        if re.match(pattern.format(re.escape(pin)), line):
            return number
    sys.exit(f"no pin {pin}")


# the table values of one pin's arc of one timing type, times a factor
def scale_arc(lines, pin, timing_type, factor):
    start = find_pin(lines, r'\s*pin\("{}"\)\s*\{{', pin)
    end = group_end(lines, start)
    inside = False
    scaled = 0
    for number in range(start, end):
        if re.match(r"\s*timing_type\s*:", lines[number]):
            inside = re.match(rf"\s*timing_type\s*:\s*{timing_type}\s*;", lines[number]) is not None
        match = re.match(r'(\s*values\(")([^"]*)("\).*)', lines[number], flags=re.S)
        if inside and match:
            values = ",".join(f"{float(value) * factor:.5f}" for value in match.group(2).split(","))
            lines[number] = match.group(1) + values + match.group(3)
            scaled += 1
    if not scaled:
        sys.exit(f"pin {pin} has no {timing_type} arc")
    return lines


def within_outputs(details):
    """Outputs whose every clock-to-output arc is within tolerance in a
    check's details, so that only the damage can fail them."""
    verdicts = {}
    with open(details) as file:
        for line in file:
            fields = line.split()
            if len(fields) > 4 and fields[2] == "clock_to_output":
                verdicts[fields[3]] = verdicts.get(fields[3], True) and fields[-1] == "within"
    return {pin for pin, within in verdicts.items() if within}


# an output pin's own capacitance (the wire inside the block) set to 0; with
# no pin named, the output whose capacitance is largest among those within
# tolerance in the details given, which is printed
def zero_capacitance(lines, pin, details):
    if pin is None:
        if details is None:
            sys.exit("zero-capacitance needs --pin or --within")
        candidates = within_outputs(details)
        largest = None
        for number, line in enumerate(lines):
            match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
            if not match:
                continue
            end = group_end(lines, number)
            body = "".join(lines[number:end])
            direction = re.search(r"direction\s*:\s*output\s*;", body)
            capacitance = re.search(r"capacitance\s*:\s*([0-9.eE+-]+)\s*;", body)
            if direction and capacitance and match.group(1) in candidates \
                    and (largest is None or float(capacitance.group(1)) > largest[0]):
                largest = (float(capacitance.group(1)), match.group(1))
        if largest is None:
            sys.exit("no output within tolerance has a capacitance")
        pin = largest[1]
        print(pin)
    start = find_pin(lines, r'\s*pin\("{}"\)\s*\{{', pin)
    end = group_end(lines, start)
    for number in range(start, end):
        if re.match(r"\s*capacitance\s*:", lines[number]):
            lines[number] = re.sub(r":\s*[^;]*;", ": 0.0;", lines[number])
            return lines
    sys.exit(f"pin {pin} has no capacitance")


def remove_group(lines, pattern, pin):
    start = find_pin(lines, pattern, pin)
    return lines[:start] + lines[group_end(lines, start) + 1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["scale-arc", "zero-capacitance", "remove-lib-pin", "remove-lef-pin",
                                         "foreign-cell", "wrong-digest"])
    parser.add_argument("source")
    parser.add_argument("damaged")
    parser.add_argument("--pin")
    parser.add_argument("--timing-type", default="rising_edge")
    parser.add_argument("--factor", type=float, default=1.1)
    parser.add_argument("--file")
    parser.add_argument("--within")
    args = parser.parse_args()

    with open(args.source) as file:
        lines = file.read().splitlines(keepends=True)
    if args.kind == "scale-arc":
        lines = scale_arc(lines, args.pin, args.timing_type, args.factor)
    elif args.kind == "zero-capacitance":
        lines = zero_capacitance(lines, args.pin, args.within)
    elif args.kind == "remove-lib-pin":
        lines = remove_group(lines, r'\s*pin\("{}"\)\s*\{{', args.pin)
    elif args.kind == "remove-lef-pin":
        start = find_pin(lines, r"\s*PIN\s+{}\s*$", args.pin)
        end = next(number for number in range(start, len(lines))
                   if re.match(rf"\s*END\s+{re.escape(args.pin)}\s*$", lines[number]))
        lines = lines[:start] + lines[end + 1:]
    elif args.kind == "wrong-digest":
        for number, line in enumerate(lines):
            fields = line.split()
            if len(fields) == 3 and fields[0] == args.file:
                lines[number] = f"{fields[0]} {fields[1]} {'0' * 64}\n"
                break
        else:
            sys.exit(f"no manifest line for {args.file}")
    else:
        # the first kit cell instance becomes a cell that nothing defines
        for number, line in enumerate(lines):
            match = re.match(r"(\s*)([A-Za-z]\w*_ASAP7_75t_[A-Z]+)(\s+\S+\s*\()", line)
            if match:
                lines[number] = match.group(1) + "UNKNOWN_CELL" + match.group(3) + line[match.end():]
                break
        else:
            sys.exit("no kit cell instance")

    with open(args.damaged, "w") as file:
        file.writelines(lines)


if __name__ == "__main__":
    main()
