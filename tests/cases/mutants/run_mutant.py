#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

KIT_CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CLOCK_GATE_MODEL = KIT_CELLS / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
BANK_BENCH = Path("tests/cases/mutants/bank_reset_tb.sv")
TOP_BENCH = [Path("tb/l2tlb_model.sv"), Path("tb/l2tlb_tb.sv")]
RUN_SECONDS = 600

PICK_INSTANCE = """  l2tlb_bank_pick #(
    .WIDTH (WAYS)
  ) u_pick_match ("""

# one grant bit, chosen at run time, ignores the requests below it
STUCK_WAY = """  wire [WIDTH:0] below;
  integer stuck_way = -1;

  initial
    void'($value$plusargs("stuck_way=%d", stuck_way));
"""

# Each mutation is a list of (file, text, replacement) with the text found
# exactly once, and runs of a bench with the verdict that they must give.
# The sign-off draws mutate one instance's logic, so a mutant of a shared
# module goes into a renamed copy that only that instance uses.
MUTATIONS = {
    "design": {
        "edits": [],
        "runs": [
            ("top", "+test=directed_a", "pass"),
            ("top", "+test=directed_b", "pass"),
            ("bank", "+in_flight=fill +reset_cycles=1", "pass"),
            ("bank", "+in_flight=fill +reset_cycles=2", "pass"),
            ("bank", "+in_flight=flush +reset_cycles=1", "pass"),
            ("bank", "+in_flight=flush +reset_cycles=2", "pass"),
        ],
    },
    "match_grant": {
        "edits": [
            ("l2tlb_bank_pick_match.v", None, "l2tlb_bank_pick.v"),
            ("l2tlb_bank_pick_match.v", "module l2tlb_bank_pick #(", "module l2tlb_bank_pick_match #("),
            ("l2tlb_bank_pick_match.v", "  wire [WIDTH:0] below;\n", STUCK_WAY),
            ("l2tlb_bank_pick_match.v", "request[bit_index] & ~below[bit_index]",
             "request[bit_index] & (~below[bit_index] | (stuck_way == bit_index))"),
            ("l2tlb_bank.v", PICK_INSTANCE, PICK_INSTANCE.replace("l2tlb_bank_pick ", "l2tlb_bank_pick_match ")),
        ],
        "runs": [("top", f"+test=directed_a +stuck_way={way}", "fail") for way in range(1, 8)],
    },
    "space_2m": {
        "edits": [
            ("l2tlb_array2m.v", "      wire [1:0]   space = entry[52:51];",
             "      wire [1:1]   space = entry[52:51];"),
        ],
        "runs": [("top", "+test=directed_b", "fail")],
    },
    "probe_fill_reset": {
        "edits": [
            ("l2tlb_bank.v", "      probe_fill       <= 1'b0;", "      probe_fill       <= in_fill;"),
        ],
        "runs": [
            ("bank", "+in_flight=fill +reset_cycles=1", "fail"),
            ("bank", "+in_flight=fill +reset_cycles=2", "pass"),
        ],
    },
    "probe_flush_reset": {
        "edits": [
            ("l2tlb_bank.v", "      probe_flush      <= 1'b0;", "      probe_flush      <= in_flush;"),
        ],
        "runs": [
            ("bank", "+in_flight=flush +reset_cycles=1", "pass"),
            ("bank", "+in_flight=flush +reset_cycles=2", "pass"),
        ],
    },
}


def fail(message):
    print(f"MUTANT FAIL: {message}")
    sys.exit(1)


def mutate(name, folder):
    rtl = folder / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree("rtl", rtl)
    for file_name, text, replacement in MUTATIONS[name]["edits"]:
        target = rtl / file_name
        if text is None:
            shutil.copyfile(rtl / replacement, target)
            continue
        source = target.read_text()
        count = source.count(text)
        if count != 1:
            fail(f"{name}: '{text.strip()}' found {count} times in {file_name}, expected once")
        target.write_text(source.replace(text, replacement))
    return rtl


def build(bench, rtl, folder, threads):
    if bench == "top":
        top = "l2tlb_tb"
        sources = sorted(rtl.glob("*.v")) + sorted(Path("sim").glob("*.v")) + TOP_BENCH
    else:
        top = "bank_reset_tb"
        sources = (sorted(rtl.glob("l2tlb_bank*.v")) + [rtl / "sram_256x128.v", rtl / "clock_gate.v",
                   Path("sim/fakeram_256x128.v"), BANK_BENCH])
    objects = folder / f"{bench}_obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1", "--top-module", top,
               "-j", str(threads), "--Mdir", str(objects), "-o", "bench", *map(str, sources), str(CLOCK_GATE_MODEL)]
    log = folder / f"{bench}_build.log"
    with log.open("w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        built = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    binary = objects / "bench"
    if built.returncode != 0 or not binary.is_file():
        fail(f"verilator stopped, see {log}")
    return binary


# pass: the last verdict line is BENCH PASS and nothing failed; fail: the bench
# printed BENCH FAIL; anything else is no verdict
def verdict(output):
    lines = [line for line in output.splitlines() if line.startswith("BENCH ")]
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "fail"
    if re.search(r"^%Error|Assertion failed", output, re.M):
        return "fail"
    if lines and lines[-1] == "BENCH PASS":
        return "pass"
    return "no verdict"


def main():
    parser = argparse.ArgumentParser(description="Bench runs against named mutations of a copy of the RTL.")
    parser.add_argument("names", nargs="*", default=list(MUTATIONS))
    parser.add_argument("--out", type=Path, default=Path("build/h_mut"))
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator is not on the PATH")
    for path in [CLOCK_GATE_MODEL, BANK_BENCH, *TOP_BENCH]:
        if not path.is_file():
            fail(f"{path} is missing")
    unknown = [name for name in arguments.names if name not in MUTATIONS]
    if unknown:
        fail(f"no mutation named {', '.join(unknown)}")

    wrong = 0
    for name in arguments.names:
        folder = arguments.out / name
        folder.mkdir(parents=True, exist_ok=True)
        rtl = mutate(name, folder)
        binaries = {}
        for number, (bench, plusargs, wanted) in enumerate(MUTATIONS[name]["runs"]):
            if bench not in binaries:
                binaries[bench] = build(bench, rtl, folder, arguments.threads)
            command = [str(binaries[bench]), "+verilator+seed+1", *plusargs.split(), "+period_ns=1"]
            log = folder / f"run{number}.log"
            try:
                ran = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
                output = ran.stdout + ran.stderr
            except subprocess.TimeoutExpired as stopped:
                output = (stopped.stdout or b"").decode() + f"\ntimed out after {RUN_SECONDS} s\n"
            log.write_text(" ".join(command) + "\n" + output)
            got = verdict(output)
            status = "ok" if got == wanted else "WRONG"
            if got != wanted:
                wrong += 1
            print(f"{status:5} {name:17} {bench:4} {plusargs:36} expected {wanted}, got {got} ({log})")

    if wrong:
        print(f"MUTANT FAIL: {wrong} runs gave the wrong verdict")
        sys.exit(1)
    print("MUTANT PASS")


if __name__ == "__main__":
    main()
