#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

BREAK = Path("tests/cases/floorplan/break.tcl")
SETTINGS = Path("tests/cases/floorplan/settings.tcl")
FAULTS = Path("tests/cases/reset_x")

# each case: the damage done to the placed database, and the items that must fail
FLOORPLAN_CASES = {
    "l2tlb_bank": [
        ("slvt", ["slvt_share"]),
        ("utilization", ["utilization"]),
        ("outline", ["outline"]),
        ("sram_missing", ["srams"]),
        ("sram_flip", ["sram_pair"]),
        ("sram_overlap", ["macro_legal"]),
        ("keep_out", ["keep_out"]),
        ("pins", ["pins_interface", "pins_feed_in", "pins_feed_out"]),
        ("settings", ["halo_setting", "routing_setting", "supply_setting"]),
        ("layers", ["pin_layers", "supply_layers", "signal_layers"]),
        ("scan_break", ["scan_chain_1"]),
        ("scan_count", ["scan_chains"]),
        ("scan_short", ["scan_balance"]),
    ],
    "l2tlb": [
        ("slvt", ["slvt_share"]),
        ("bank_rotate", ["bank_orientation"]),
        ("bank_missing", ["banks"]),
        ("channel", ["channel"]),
        ("aspect", ["aspect_ratio"]),
        ("sram_flip", ["sram_pins"]),
        ("pins", ["pins_core_north", "pins_walker_request", "pins_west"]),
        ("scan_break", ["scan_chain_17"]),
    ],
}

# reset faults: an extra root module each, and the output group that must fail
RESET_CASES = [
    ("open_valid", "FAIL walker_req_valid"),
    ("unknown_ready", "FAIL core_req_ready"),
    ("early_valid", "FAIL core_rsp_valid"),
    ("no_such_net", "RESET FAIL: iverilog stopped"),
]


class Result:
    def __init__(self, name, ok, detail):
        self.name = name
        self.ok = ok
        self.detail = detail

    def line(self):
        if self.ok:
            return f"selftest {self.name}: failed as expected"
        return f"selftest {self.name}: ERROR, {self.detail}"


def run(command, log, env=None):
    with open(log, "w") as output:
        try:
            done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, text=True,
                                  env=dict(os.environ, **(env or {})))
        except FileNotFoundError:
            output.write(f"{command[0]} not found\n")
            return 127, f"{command[0]} not found\n"
    return done.returncode, Path(log).read_text()


def openroad(script, log, env):
    return run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", str(script)], log, env)


def failures(text):
    return {line for line in text.splitlines() if line.startswith("FAIL ")}


def floorplan_case(level, good, baseline, folder, case, items):
    name = f"{level}/{case}"
    env = {"DESIGN": level, "CHECK_DB": str(good)}
    bad = folder / f"{case}.odb"
    if case == "settings":
        env["CHECK_SETTINGS"] = str(SETTINGS)
    else:
        code, _ = openroad(BREAK, folder / f"{case}.break.log",
                           {"DESIGN": level, "CASE": case, "GOOD_DB": str(good), "BAD_DB": str(bad)})
        if code != 0 or not bad.is_file():
            return Result(name, False, f"the bad database was not made, see {folder / case}.break.log")
        env["CHECK_DB"] = str(bad)
    code, text = openroad("scripts/check_floorplan.tcl", folder / f"{case}.check.log", env)

    # a failure counts only if the good database does not give the same line
    new = failures(text) - baseline
    missing = [item for item in items if not any(line.split()[1] == item for line in new)]
    if code == 0 or missing:
        return Result(name, False, f"no new FAIL of {' '.join(missing) or 'any item'}, see {folder / case}.check.log")
    bad.unlink(missing_ok=True)
    return Result(name, True, "")


def floorplan_level(level, good, folder, jobs):
    if not good.is_file():
        return [Result(level, False, f"no {good}: the level must be placed before its checks can be tested")]
    folder = folder / level
    folder.mkdir(parents=True, exist_ok=True)
    _, text = openroad("scripts/check_floorplan.tcl", folder / "good.check.log",
                       {"DESIGN": level, "CHECK_DB": str(good)})
    if not re.search(r"^check_floorplan: ", text, re.M):
        return [Result(level, False, f"the check did not finish on {good}, see {folder}/good.check.log")]
    baseline = failures(text)
    with ThreadPoolExecutor(jobs) as pool:
        cases = [pool.submit(floorplan_case, level, good, baseline, folder, case, items)
                 for case, items in FLOORPLAN_CASES[level]]
        return [case.result() for case in cases]


def scan_shift(netlist, chains, folder):
    result = run([sys.executable, "scripts/scan_shift.py", str(netlist), str(chains), str(folder / netlist.stem),
                  "--models", "sim/fakeram_256x128.v"], folder / f"{netlist.stem}.log")
    (folder / netlist.stem / "scan_shift.vvp").unlink(missing_ok=True)
    return result


def scan_case(folder):
    name = "scan_shift/open_scan_input"
    netlist = Path("build/l2tlb_bank/8_final.v")
    chains = Path("build/l2tlb_bank/scan_chains.txt")
    for path in (netlist, chains):
        if not path.is_file():
            return Result(name, False, f"no {path}: the bank must be finished first")
    folder = folder / "scan_shift"
    folder.mkdir(parents=True, exist_ok=True)
    code, _ = scan_shift(netlist, chains, folder)
    if code != 0:
        return Result(name, False, f"the good netlist fails already, see {folder}/{netlist.stem}.log")

    # the first flop's scan input tied low, which cuts its chain in two
    text, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", netlist.read_text(), count=1)
    if count != 1:
        return Result(name, False, f"{netlist} has no scan input")
    bad = folder / "open_scan_input.v"
    bad.write_text(text)
    code, output = scan_shift(bad, chains, folder)
    if code == 0 or "SCAN FAIL: 1 chains" not in output:
        return Result(name, False, f"no SCAN FAIL of one chain, see {folder}/{bad.stem}.log")
    bad.unlink()
    return Result(name, True, "")


def reset_case(folder, baseline, case, expected):
    name = f"reset_x/{case}"
    code, output = run([sys.executable, "scripts/reset_x.py", str(folder / case), "--fault",
                        str(FAULTS / f"{case}.v")], folder / f"{case}.log")
    new = set(output.splitlines()) - baseline
    if code == 0 or not any(line.startswith(expected) for line in new):
        return Result(name, False, f"no new '{expected}', see {folder / case}.log")
    return Result(name, True, "")


def reset_without_simulator(folder):
    name = "reset_x/no_simulator"
    code, output = run([sys.executable, "scripts/reset_x.py", str(folder / "no_simulator")],
                       folder / "no_simulator.log", {"PATH": str(folder / "no_simulator")})
    if code == 0 or "RESET FAIL: iverilog is not on the PATH" not in output:
        return Result(name, False, f"ran without iverilog on the PATH, see {folder}/no_simulator.log")
    return Result(name, True, "")


def reset_cases(folder, jobs):
    folder = folder / "reset_x"
    (folder / "no_simulator").mkdir(parents=True, exist_ok=True)
    _, output = run([sys.executable, "scripts/reset_x.py", str(folder / "good")], folder / "good.log")
    baseline = set(output.splitlines())
    with ThreadPoolExecutor(jobs) as pool:
        cases = [pool.submit(reset_case, folder, baseline, case, expected) for case, expected in RESET_CASES]
        cases.append(pool.submit(reset_without_simulator, folder))
        return [case.result() for case in cases]


def report(results):
    for result in results:
        print(result.line(), flush=True)


def main():
    parser = argparse.ArgumentParser(description="Run the project's own checks on bad inputs; each must fail.")
    parser.add_argument("--levels", default="l2tlb_bank")
    parser.add_argument("--folder", type=Path, default=Path("build/selftest"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--database", action="append", default=[], metavar="LEVEL=ODB",
                        help="a level's good database, instead of its 5_place.odb")
    parser.add_argument("--without-scan", action="store_true",
                        help="leave out the scan shift case, which needs the finished bank")
    arguments = parser.parse_args()

    levels = arguments.levels.split()
    unknown = [level for level in levels if level not in FLOORPLAN_CASES]
    if unknown:
        print(f"selftest: no cases for {' '.join(unknown)}")
        sys.exit(1)
    jobs = max(1, min(arguments.jobs, 4))
    databases = {level: Path(f"build/{level}/5_place.odb") for level in levels}
    for entry in arguments.database:
        level, _, path = entry.partition("=")
        databases[level] = Path(path)

    results = []
    for level in levels:
        group = floorplan_level(level, databases[level], arguments.folder, jobs)
        if level == "l2tlb_bank" and arguments.without_scan:
            print("selftest scan_shift: not run, left out by --without-scan")
        elif level == "l2tlb_bank":
            group.append(scan_case(arguments.folder))
        report(group)
        results += group
    group = reset_cases(arguments.folder, jobs)
    report(group)
    results += group

    errors = [result for result in results if not result.ok]
    print(f"selftest: {len(results) - len(errors)} of {len(results)} failed as expected")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
