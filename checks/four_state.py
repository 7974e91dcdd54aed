#!/usr/bin/env python3
"""Four-state simulation of a thistle_dir gate netlist through both resets"""

import argparse
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CHECKS, compile_simulation, simulation_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/simchk/four_state")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    started = time.time()
    simulation_netlist(arguments.netlist, work / "netlist.v")
    compile_simulation(work, CHECKS / "four_state_tb.sv", work / "netlist.v")
    compiled = time.time()
    result = subprocess.run(["vvp", "-n", str(work / "sim.vvp")], capture_output=True, text=True)
    (work / "sim.log").write_text(result.stdout + result.stderr)
    finished = time.time()

    print(result.stdout.rstrip())
    print(f"four-state: compile {compiled - started:.0f} s, run {finished - compiled:.0f} s")
    lines = result.stdout.splitlines()
    if result.returncode or "PASS no control output unknown after reset" not in lines:
        if not any(line.startswith("FAIL") for line in lines):
            print("FAIL simulation did not finish, see", work / "sim.log")
        sys.exit(1)


if __name__ == "__main__":
    main()
