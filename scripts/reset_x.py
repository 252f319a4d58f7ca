#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CLOCK_GATE_MODEL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
BENCH = Path("tests/cases/reset_x/reset_x_tb.v")
GROUPS = 4


def fail(message):
    print(f"RESET FAIL: {message}")
    sys.exit(1)


def design_files(description):
    files = []
    for pattern in json.loads(description.read_text())["files"]:
        files += sorted(glob.glob(pattern))
    if not files:
        fail(f"{description} names no RTL file")
    return files


# a one-bit output that the bench leaves open would go unchecked
def unchecked_outputs(top_file, top):
    text = Path(top_file).read_text()
    found = re.search(rf"^module {re.escape(top)}\b.*?\((.*?)\);", text, re.S | re.M)
    if not found:
        fail(f"{top_file} has no module {top}")
    outputs = re.findall(r"\boutput\s+(?:wire\s+|reg\s+)?(\w+)\s*(?:,|$)", found.group(1), re.M)
    bench = BENCH.read_text()
    return [name for name in outputs if not re.search(rf"\.{name}\s*\(\s*[^)\s]", bench)]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the top's RTL.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--top", default="l2tlb")
    parser.add_argument("--fault", type=Path, nargs="*", default=[],
                        help="extra root modules that disturb the design, for the self-test")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the PATH")
    clock_gate = KIT_MODELS / CLOCK_GATE_MODEL
    for path in [arguments.design, BENCH, clock_gate, *arguments.fault]:
        if not path.is_file():
            fail(f"{path} is missing")
    rtl = design_files(arguments.design)
    top_file = next((path for path in rtl if Path(path).stem == arguments.top), None)
    if top_file is None:
        fail(f"no rtl file for {arguments.top}")
    missing = unchecked_outputs(top_file, arguments.top)
    if missing:
        fail(f"the bench does not check {', '.join(missing)}")
    models = sorted(glob.glob("sim/*.v"))

    arguments.folder.mkdir(parents=True, exist_ok=True)
    simulation = arguments.folder / "reset_x.vvp"
    roots = ["-s", "reset_x_tb"]
    for fault in arguments.fault:
        roots += ["-s", fault.stem]
    command = ["iverilog", "-g2012", "-o", str(simulation), *roots, str(BENCH), *rtl, *models,
               str(clock_gate), *map(str, arguments.fault)]
    if simulation.exists():
        simulation.unlink()
    compiled = subprocess.run(command, capture_output=True, text=True)
    (arguments.folder / "compile.log").write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not simulation.is_file():
        fail(f"iverilog stopped, see {arguments.folder / 'compile.log'}")

    ran = subprocess.run(["vvp", "-n", str(simulation)], capture_output=True, text=True)
    (arguments.folder / "reset.log").write_text(ran.stdout + ran.stderr)
    lines = ran.stdout.splitlines()
    for line in lines:
        if re.match(r"(PASS|FAIL|RESET) ", line):
            print(line)
    passed = [line for line in lines if line.startswith("PASS ")]
    verdict = [line for line in lines if line.startswith("RESET ")]
    if ran.returncode != 0 or not verdict:
        fail(f"the simulation gave no verdict, see {arguments.folder / 'reset.log'}")
    if verdict != ["RESET PASS"]:
        sys.exit(1)
    if len(passed) != GROUPS:
        fail(f"{len(passed)} groups passed, {GROUPS} expected")


if __name__ == "__main__":
    main()
