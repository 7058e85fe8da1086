#!/usr/bin/env python3
"""Four-state reset run in Icarus on the synthesized netlist."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def kit_models():
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    sram = pdk / "sg13g2_sram" / "verilog"
    cells = pdk / "sg13g2_stdcell" / "verilog"
    return [sram / "RM_IHPSG13_1P_512x32_c2_bm_bist.v", sram / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
            sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
            cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default="build/flow/1_synth.v")
    parser.add_argument("--out", default="build/cons/fourstate")
    args = parser.parse_args()

    os.chdir(ROOT)
    netlist, out = Path(args.netlist), Path(args.out)
    if not netlist.is_file():
        print(f"FOURSTATE FAIL: there is no netlist at {netlist}")
        return 1
    out.mkdir(parents=True, exist_ok=True)

    # Icarus reads the netlist, since it can't parse every construct of the RTL.
    build = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "fourstate_tb", "-o", str(out / "fourstate.vvp"),
             "tests/fourstate_tb.sv", str(netlist), *map(str, kit_models())]
    built = subprocess.run(build, capture_output=True, text=True)
    log = built.stdout + built.stderr
    (out / "build.log").write_text(log)
    if built.returncode:
        print("\n".join(line for line in log.splitlines() if "ifnone" not in line)[-3000:])
        print(f"FOURSTATE FAIL: the testbench does not build (see {out}/build.log)")
        return 1

    try:
        ran = subprocess.run(["vvp", "-n", str(out / "fourstate.vvp")], capture_output=True, text=True, timeout=1200)
    except subprocess.TimeoutExpired:
        print("FOURSTATE FAIL: the run timed out")
        return 1
    (out / "run.log").write_text(ran.stdout + ran.stderr)
    print(ran.stdout.strip())
    verdicts = re.findall(r"^FOURSTATE (PASS|FAIL)", ran.stdout, re.M)
    if ran.returncode or verdicts != ["PASS"]:
        if not verdicts:
            print(f"FOURSTATE FAIL: the run ended without a verdict (exit {ran.returncode})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
