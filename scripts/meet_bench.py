#!/usr/bin/env python3
"""Runs the testbench ttp_meet_tb on the RTL, as sign-off's extra bench does."""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUNS = ["clear_framing", "clear_overflow", "withdrawn"]
PERIOD_NS = 7.692


def kit_models():
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    sram = kit / "sg13g2_sram" / "verilog"
    cells = kit / "sg13g2_stdcell" / "verilog"
    return [sram / "RM_IHPSG13_1P_512x32_c2_bm_bist.v", sram / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
            sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
            cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/checks/meet")
    args = parser.parse_args()

    os.chdir(ROOT)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = json.loads(Path("design.json").read_text())["files"]

    # Build
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--timescale", "1ns/1ps", "--top-module", "ttp_meet_tb", "-Mdir", str(out / "obj"),
               *files, *map(str, kit_models()), "tb/ttp_tb_pkg.sv", "tb/ttp_meet_tb.sv"]
    built = subprocess.run(command, capture_output=True, text=True)
    (out / "build.log").write_text(" ".join(command) + "\n\n" + built.stdout + built.stderr)
    if built.returncode:
        print(built.stderr[-3000:])
        print(f"MEET FAIL: the testbench does not build (see {out}/build.log)")
        return 1

    # Runs
    failed = []
    for run in RUNS:
        try:
            ran = subprocess.run([str(out / "obj" / "Vttp_meet_tb"), f"+test={run}", f"+period_ns={PERIOD_NS}"],
                                 capture_output=True, text=True, timeout=300)
        except subprocess.TimeoutExpired:
            print(f"MEET FAIL: {run} timed out")
            failed.append(run)
            continue
        (out / f"{run}.log").write_text(ran.stdout + ran.stderr)
        lines = [line for line in ran.stdout.splitlines() if line.strip() and not line.startswith("- ")]
        passed = ran.returncode == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in ran.stdout
        for line in lines:
            if "BENCH FAIL" in line:
                print(f"{run}: {line.strip()}")
        print(f"{run}: {'pass' if passed else 'fail'}")
        if not passed:
            failed.append(run)

    if failed:
        print(f"MEET FAIL: {', '.join(failed)}")
        return 1
    print(f"MEET PASS: {len(RUNS)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
