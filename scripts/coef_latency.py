#!/usr/bin/env python3
"""Coefficient latency run: streams one line and times its coefficients into the reconstruction multipliers."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ttp_model as model  # noqa: E402

COMPONENTS = 3
LIMIT_CYCLES = 7


def read_hex(path, count=None):
    if not path.is_file():
        raise SystemExit(f"COEF LATENCY FAIL: {path} is missing")
    words = [int(line, 16) for line in path.read_text().split() if line.strip()]
    if count is not None and len(words) < count:
        raise SystemExit(f"COEF LATENCY FAIL: {path} holds {len(words)} words, fewer than {count}")
    return words[:count] if count else words


def expected_coefficients(case):
    basis = model.basis_from_words(read_hex(case / "basis_init.hex", COMPONENTS * model.WORDS), COMPONENTS)
    pixels = model.unpack_beats(read_hex(case / "lines.hex", model.WORDS))
    proj_shift, _, _ = model.split_shifts(read_hex(case / "shifts.hex", 1)[0])
    coefficients = model.projection(pixels, basis, proj_shift)
    packed = 0
    for k, value in enumerate(coefficients):
        packed |= (value & 0xFFF) << (12 * k)
    return coefficients, packed


def kit_models():
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    sram = pdk / "sg13g2_sram" / "verilog"
    cells = pdk / "sg13g2_stdcell" / "verilog"
    return [sram / "RM_IHPSG13_1P_512x32_c2_bm_bist.v", sram / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
            sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
            cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", default="tests/cases/sustained")
    parser.add_argument("--rtl", help="folder that replaces rtl/ (a changed copy of the design)")
    parser.add_argument("--limit", type=int, default=LIMIT_CYCLES, help="cycles from the pins")
    parser.add_argument("--out", default="build/cons/latency")
    args = parser.parse_args()

    os.chdir(ROOT)
    case, out = Path(args.case), Path(args.out)
    coefficients, packed = expected_coefficients(case)
    print(f"expected coefficients {coefficients} ({packed:09x}) for line 0 of {case}")

    files = json.loads(Path("design.json").read_text())["files"]
    if args.rtl:
        files = [str(Path(args.rtl) / Path(name).name) for name in files]

    # Build
    out.mkdir(parents=True, exist_ok=True)
    build = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-DFUNCTIONAL", "--top-module", "latency_tb", "-Mdir", str(out / "obj"),
             *files, *map(str, kit_models()), "tests/latency_tb.sv"]
    built = subprocess.run(build, capture_output=True, text=True)
    (out / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode:
        print(built.stderr[-3000:])
        print(f"COEF LATENCY FAIL: the testbench does not build (see {out}/build.log)")
        return 1

    # Run
    try:
        ran = subprocess.run([str(out / "obj" / "Vlatency_tb"), f"+case={case}", f"+expected={packed:09x}",
                              "+verilator+rand+reset+2", "+verilator+seed+7"],
                             capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print("COEF LATENCY FAIL: the run timed out")
        return 1
    (out / "run.log").write_text(ran.stdout + ran.stderr)
    print(ran.stdout.strip())

    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)$", ran.stdout, re.M)}
    faults = re.findall(r"^LATENCY FAIL: .*$", ran.stdout, re.M)
    if ran.returncode or "LATENCY DONE" not in ran.stdout or faults:
        print("COEF LATENCY FAIL: " + ("; ".join(faults) or f"the run ended without a result (exit {ran.returncode})"))
        return 1
    if "latency_from_pins" not in figures or "latency_from_sampling_edge" not in figures:
        print("COEF LATENCY FAIL: the run printed no latency")
        return 1
    if figures["latency_from_pins"] > args.limit:
        print(f"COEF LATENCY FAIL: {figures['latency_from_pins']} cycles from the pins, over the limit of {args.limit}")
        return 1
    print(f"COEF LATENCY PASS: {figures['latency_from_sampling_edge']} edges from the edge that samples the last beat, "
          f"{figures['latency_from_pins']} cycles from the pins (limit {args.limit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
