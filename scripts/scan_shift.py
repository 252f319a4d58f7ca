#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
PATTERN_BITS = 96


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def cell_models(folder):
    """The kit's RVT models in all three flavours. Flops get one time unit from
    clock to output, since the clock tree's buffers take none and a zero-delay
    flop would pass a bit through two stages in one edge."""
    text = ""
    for name in KIT_FILES:
        path = KIT_MODELS / name
        if not path.is_file():
            fail(f"no cell models at {path}")
        text += path.read_text() + "\n"
    text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #1 (\1, \2);", text)
    primitives = "".join(re.findall(r"^primitive .*?^endprimitive\n", text, re.S | re.M))
    modules = re.sub(r"^primitive .*?^endprimitive\n", "", text, flags=re.S | re.M)
    flavours = [modules.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") for flavour in ("R", "L", "SL")]
    path = folder / "cells.v"
    path.write_text(primitives + "\n".join(flavours))
    return path


def top_ports(netlist, top):
    text = netlist.read_text()
    found = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not found:
        fail(f"{netlist} has no module {top}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              found.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def bench(folder, top, ports, lengths, pattern_bits):
    chains = len(lengths)
    longest = max(lengths)
    inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
    for name in ("clk", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"{top} has no port {name}")
    if ports["scan_in"][1] != f"[{chains - 1}:0]":
        fail(f"scan_in is {ports['scan_in'][1] or 'one bit'}, the chain file lists {chains} chains")
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    for name, (direction, width) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width or ''} {name};")
    lines.append(f"  {top} dut ({', '.join(f'.{name}({name})' for name in ports)});")
    lines += [
        f"  localparam CHAINS = {chains};",
        f"  localparam CYCLES = {longest + pattern_bits};",
        f"  reg [CYCLES-1:0] pattern [0:CHAINS-1];",
        f"  integer length [0:CHAINS-1];",
        "  integer chain, cycle, errors [0:CHAINS-1], failed;",
        "  reg expected;",
        "  always #5 clk = ~clk;",
        "  initial begin",
    ]
    for name in inputs:
        if name not in ("clk", "scan_en", "scan_in"):
            lines.append(f"    {name} = 0;")
    lines.append("    clk = 0;")
    lines.append("    scan_en = 1;")
    for chain, length in enumerate(lengths):
        lines.append(f"    length[{chain}] = {length};")
    lines += [
    ]
    for chain in range(chains):
        bits = "".join(random.Random(chain + 1).choice("01") for _ in range(longest + pattern_bits))
        lines.append(f"    pattern[{chain}] = {longest + pattern_bits}'b{bits};")
        lines.append(f"    errors[{chain}] = 0;")
    lines += [
        "    // each bit is applied after one falling edge and read before the next rising one",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        scan_in[chain] = pattern[chain][cycle];",
        "        if (cycle >= length[chain]) begin",
        "          // every SDFH passes its scan input on inverted",
        "          expected = pattern[chain][cycle - length[chain]] ^ (length[chain] % 2);",
        "          if (scan_out[chain] !== expected)",
        "            errors[chain] = errors[chain] + 1;",
        "        end",
        "      end",
        "    end",
        "    failed = 0;",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "      $display(\"chain %0d: %0d flops, %0d of %0d bits wrong\", chain, length[chain], errors[chain],"
        " CYCLES - length[chain]);",
        "      if (errors[chain] != 0) failed = failed + 1;",
        "    end",
        "    if (failed) $display(\"SCAN FAIL: %0d chains\", failed);",
        "    else $display(\"SCAN PASS\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = folder / "scan_shift_tb.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path, help="chain lengths, as the flow writes them")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--top", default="l2tlb_bank")
    parser.add_argument("--models", type=Path, nargs="*", default=[], help="macros' models")
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.chains, *arguments.models]:
        if not path.is_file():
            fail(f"{path} is missing")
    lengths = [int(word) for word in arguments.chains.read_text().split()]
    if not lengths or min(lengths) < 1:
        fail(f"{arguments.chains} lists no chain")
    arguments.folder.mkdir(parents=True, exist_ok=True)
    cells = cell_models(arguments.folder)
    tb = bench(arguments.folder, arguments.top, top_ports(arguments.netlist, arguments.top), lengths,
               PATTERN_BITS)

    simulation = arguments.folder / "scan_shift.vvp"
    command = ["iverilog", "-o", str(simulation), "-s", "scan_shift_tb", str(tb), str(arguments.netlist),
               str(cells), *map(str, arguments.models)]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (arguments.folder / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        fail(f"iverilog stopped, see {arguments.folder / 'compile.log'}")
    ran = subprocess.run(["vvp", "-n", str(simulation)], capture_output=True, text=True)
    (arguments.folder / "shift.log").write_text(ran.stdout + ran.stderr)
    print(ran.stdout, end="")
    verdict = [line for line in ran.stdout.splitlines() if line.startswith("SCAN ")]
    if ran.returncode != 0 or verdict != ["SCAN PASS"]:
        if not verdict:
            fail(f"the simulation gave no verdict, see {arguments.folder / 'shift.log'}")
        sys.exit(1)


if __name__ == "__main__":
    main()
