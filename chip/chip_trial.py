#!/usr/bin/env python3
"""Chip-level trial of the block's hand-off views: floorplan, supply grid, routing and timing."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHIP = ROOT / "chip"
MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
SPEF_SCALE = {"slow": "1.12", "fast": "0.88"}
THREADS = 4
COMPLAINT = re.compile(r"^\s*(\[(ERROR|WARNING)\b|(Error|Warning)\b)", re.M)


class Trial:
    def __init__(self, out):
        self.out = out
        self.failures = []
        self.summary = []

    def fail(self, reason):
        self.failures.append(reason)
        print(f"FAIL  {reason}", flush=True)

    def note(self, line):
        self.summary.append(line)
        print(line, flush=True)

    def run(self, label, command, env=None, timeout=900):
        """Runs one tool into its own log; returns the log's text, or None when the tool did not finish."""
        log = self.out / f"{label}.log"
        try:
            with open(log, "w") as stream:
                done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env,
                                      timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            self.fail(f"{label} timed out after {timeout} s")
            return None
        text = log.read_text(errors="replace")
        if done.returncode:
            lines = [line.strip() for line in text.splitlines() if line.strip()]
            last = lines[-1] if lines else "no output"
            tail = "\n".join(lines[-5:])
            self.fail(f"{label} exited with {done.returncode}: {last} (see {log.relative_to(ROOT)})\n{tail}")
            return None
        return text


def figures(text):
    found = {}
    for line in text.splitlines():
        words = line.split(maxsplit=2)
        if len(words) == 3 and words[0] == "figure":
            found[words[1]] = words[2]
    return found


def steps(text):
    """{step: lines} of a session that prints 'step NAME' before each part."""
    found, current = {}, "start"
    for line in text.splitlines():
        if line.startswith("step "):
            current = line.split()[1]
            found[current] = []
        else:
            found.setdefault(current, []).append(line)
    return found


def scale_spef(lines, scale):
    """The SPEF with every capacitance times scale, the unit left at 1 PF."""
    scaled, section, nets = [], "", 0
    for line in lines:
        if line.startswith("*"):
            section = line.split()[0]
            net = re.match(r"^(\*D_NET\s+\S+\s+)(\S+)$", line)
            if net:
                line = f"{net.group(1)}{float(net.group(2)) * scale:.6g}"
                nets += 1
        elif section == "*CAP":
            cap = re.match(r"^(\d+\s+\S+\s+(?:\S+\s+)?)(\S+)\s*$", line)
            if cap:
                line = f"{cap.group(1)}{float(cap.group(2)) * scale:.6g}"
        scaled.append(line)
    return scaled, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/flow/views")
    parser.add_argument("--out", default="build/chip_trial")
    args = parser.parse_args()

    views = ROOT / args.views
    out = ROOT / args.out
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    trial = Trial(out)
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    env = dict(os.environ, CHIP_OUT=str(out), CHIP_VIEWS=str(views), CHIP_LEF=str(views / "ttp.lef"),
               CHIP_PIN_TABLE=str(out / "chip_pins.txt"))
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("PDK_ROOT", "/opt/pdk")

    # Inputs
    needed = [views / name for name in ("ttp.lef", "ttp_pins.txt", "ttp.v", "ttp_slow.lib", "ttp_fast.lib",
                                        "ttp_slow.spef", "ttp_fast.spef", "ttp_func.sdc", "ttp_shift.sdc", "ttp_capture.sdc")]
    needed += [platform / "lef" / "sg13g2_tech.lef", platform / "rcx_patterns.rules"]
    missing = [str(path) for path in needed if not path.is_file()]
    for tool in ("openroad", "sta"):
        if shutil.which(tool) is None:
            missing.append(f"the tool {tool}")
    if missing:
        trial.fail(f"missing {', '.join(missing)}")
        return finish(trial)
    lef_text = (views / "ttp.lef").read_text()
    clock_pins = re.findall(r"PIN (\w+)\s+DIRECTION \w+ ;\s+USE CLOCK ;", lef_text)
    trial.note(f"lef: {views / 'ttp.lef'}")
    trial.note(f"lef: USE CLOCK on {', '.join(clock_pins) if clock_pins else 'no pin'}")

    # Chip netlist and pin row
    if trial.run("chip_top", [sys.executable, str(CHIP / "chip_top.py"), "--lef", str(views / "ttp.lef"),
                              "--pins", str(views / "ttp_pins.txt"), "--verilog", str(out / "ttp_chip.v"),
                              "--table", str(out / "chip_pins.txt")]) is None:
        return finish(trial)

    # Floorplan, grid, routing and extraction
    route = trial.run("chip_route", ["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit",
                                     str(CHIP / "chip_route.tcl")], env=env, timeout=1800)
    if route is None:
        return finish(trial)
    if "chip: routed and extracted" not in route:
        trial.fail("the routing session ended early (see chip_route.log)")
        return finish(trial)
    pins_placed = re.search(r"chip: (\d+) chip pins placed", route)
    trial.note(f"chip pins: {pins_placed.group(1) if pins_placed else 'unknown'}")

    # Router's violations, from its DRC report and its log
    report = out / "drc.rpt"
    logged = re.findall(r"Number of violations = (\d+)", route)
    if not report.is_file() or not logged:
        trial.fail("the detailed router wrote no DRC report or no violation count")
        return finish(trial)
    violations = len(re.findall(r"^\s*violation type:", report.read_text(), re.M))
    trial.note(f"route: detailed-router violations {violations} (drc.rpt), {logged[-1]} (log)")
    if violations != int(logged[-1]):
        trial.fail(f"the DRC report lists {violations} violations but the router's log counts {logged[-1]}")
    elif violations:
        kinds = re.findall(r"violation type: (\S+)", report.read_text())
        trial.fail(f"{violations} detailed-router violations ({', '.join(sorted(set(kinds)))})")
    wire = re.findall(r"Total wire length = (\d+) um", route)
    trial.note(f"route: wire length {wire[-1] if wire else 'unknown'} um")

    # Connectivity, strap feeds and clearance
    layout = trial.run("chip_layout_check", ["openroad", "-python", "-no_init", "-no_splash", "-exit",
                                             str(CHIP / "chip_layout_check.py")], env=env, timeout=600)
    if layout is None or "layout check: done" not in layout:
        trial.fail("the layout check did not finish")
        return finish(trial)
    found = figures(layout)
    for line in layout.splitlines():
        if line.startswith("problem "):
            trial.note(f"layout: {line}")
    trial.note(f"layout: {found.get('nets')} signal nets, {found.get('open_nets')} open, "
               f"{found.get('nets_near_obstruction')} within spacing of an obstruction")
    for net in ("VDD", "VSS"):
        trial.note(f"layout: {net} TopMetal2 rows at {found.get(net + '_rows_um')} um, "
                   f"{found.get(net + '_feeds')} feeds, {found.get(net + '_unfed')} of "
                   f"{found.get(net + '_straps')} straps unfed")
    if int(found.get("open_nets", -1)) != 0:
        trial.fail(f"{found.get('open_nets')} signal nets are not connected")
    if int(found.get("nets_near_obstruction", -1)) != 0:
        trial.fail(f"{found.get('nets_near_obstruction')} nets route within spacing of a block obstruction")
    if any(int(found.get(f"{net}_unfed", -1)) != 0 or int(found.get(f"{net}_straps", 0)) == 0
           for net in ("VDD", "VSS")):
        trial.fail("a block strap has no TopMetal2 feed")
    if re.search(r"^problem (rows|short)", layout, re.M):
        trial.fail("the TopMetal2 grid is not the one of the integration notes")

    # Parasitics per corner
    nominal = (out / "chip_nominal.spef").read_text().splitlines()
    if nominal.count("*C_UNIT 1 PF") != 1:
        trial.fail("the extracted SPEF has no single *C_UNIT 1 PF line")
        return finish(trial)
    for corner in CORNERS:
        scaled, nets = scale_spef(nominal, float(SPEF_SCALE[corner]))
        if nets == 0:
            trial.fail("the extracted SPEF has no nets")
            return finish(trial)
        (out / f"chip_{corner}.spef").write_text(
            f"// Generated by chip/chip_trial.py from chip_nominal.spef\n" + "\n".join(scaled) + "\n")
    trial.note(f"parasitics: {nets} nets, capacitance x{SPEF_SCALE['slow']} at slow and "
               f"x{SPEF_SCALE['fast']} at fast under *C_UNIT 1 PF")

    # Constraints: what the block's SDC names that the chip does not have
    for mode in MODES:
        scan = trial.run(f"sdc_{mode}", [sys.executable, str(CHIP / "chip_sdc.py"), "--sdc",
                                         str(views / f"ttp_{mode}.sdc"), "--table", str(out / "chip_pins.txt"),
                                         "--references", str(out / f"references_{mode}.txt")])
        if scan is None:
            return finish(trial)
        for line in scan.splitlines():
            trial.note(line)

    # Latency of each reference register, from the block's own netlist and parasitics
    def latency(job):
        mode, corner = job
        session_env = dict(env, CHIP_CORNER=corner, CHIP_BLOCK_SDC=str(views / f"ttp_{mode}.sdc"),
                           CHIP_REFERENCES=(out / f"references_{mode}.txt").read_text().strip())
        return job, trial.run(f"latency_{mode}_{corner}", ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                                           str(CHIP / "block_latency.tcl")],
                              env=session_env, timeout=900)

    jobs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        latencies = dict(pool.map(latency, jobs))
    for (mode, corner), text in latencies.items():
        if text is None or "block latency: done" not in text:
            trial.fail(f"the latency session {mode} {corner} did not finish")
            return finish(trial)
        for line in text.splitlines():
            if line.startswith("latency "):
                words = line.split()
                trial.note(f"sdc {mode} {corner}: {words[1]} latency from the pin to {words[2]} "
                           f"{words[3]} ns early, {words[4]} ns late")
        made = trial.run(f"sdc_{mode}_{corner}", [sys.executable, str(CHIP / "chip_sdc.py"), "--sdc",
                                                  str(views / f"ttp_{mode}.sdc"), "--table",
                                                  str(out / "chip_pins.txt"), "--latency",
                                                  str(out / f"latency_{mode}_{corner}.log"),
                                                  "--out", str(out / f"chip_{mode}_{corner}.sdc")])
        if made is None:
            return finish(trial)

    # Timing of the chip
    def timing(job):
        mode, corner = job
        return job, trial.run(f"sta_{mode}_{corner}", ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                                       str(CHIP / "chip_sta.tcl")],
                              env=dict(env, CHIP_CORNER=corner, CHIP_MODE=mode), timeout=900)

    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        sessions = dict(pool.map(timing, jobs))
    trial.note("timing: mode corner setup_ns hold_ns unconstrained")
    for (mode, corner), text in sessions.items():
        if text is None or "chip sta: done" not in text:
            trial.fail(f"the timing session {mode} {corner} did not finish")
            continue
        parts = steps(text)
        for step in ("kit_liberty", "block_liberty", "netlist", "sdc"):
            complaints = [line.strip() for line in parts.get(step, []) if COMPLAINT.match(line)]
            for line in complaints[:5]:
                trial.note(f"timing {mode} {corner} {step}: {line}")
            if complaints:
                trial.fail(f"{len(complaints)} warnings or errors in the {step} step of {mode} {corner}")
        setup = re.search(r"^worst slack max (\S+)", text, re.M)
        hold = re.search(r"^worst slack min (\S+)", text, re.M)
        unannotated = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
        loose = re.search(r"There (?:is|are) (\d+) unconstrained endpoints?", text)
        unconstrained = int(loose.group(1)) if loose else 0
        if setup is None or hold is None or unannotated is None:
            trial.fail(f"no worst slack or parasitic annotation in the timing session {mode} {corner}")
            continue
        if int(unannotated.group(1)):
            trial.fail(f"{unannotated.group(1)} chip nets have no parasitics in {mode} {corner}")
        checks = [line.strip() for line in parts.get("timing", [])
                  if COMPLAINT.match(line) and "unconstrained endpoint" not in line]
        for line in checks[:5]:
            trial.note(f"timing {mode} {corner} check_setup: {line}")
        if checks:
            trial.fail(f"check_setup warns in {mode} {corner}: {checks[0]}")
        trial.note(f"timing: {mode} {corner} {float(setup.group(1)):.4f} {float(hold.group(1)):.4f} {unconstrained}")
        if corner == "slow" and float(setup.group(1)) < 0:
            trial.fail(f"setup slack {setup.group(1)} ns in {mode} at slow")
        if corner == "fast" and float(hold.group(1)) < 0:
            trial.fail(f"hold slack {hold.group(1)} ns in {mode} at fast")
        if unconstrained:
            trial.fail(f"{unconstrained} unconstrained endpoints in {mode} {corner}")
    return finish(trial)


def finish(trial):
    criteria = ("criteria: zero detailed-router violations, every net connected, no wire within spacing of a "
                "block obstruction, every block strap fed on the grid of the integration notes, setup slack "
                ">= 0 at slow and hold slack >= 0 at fast in every mode, every chip net annotated, no "
                "unconstrained endpoint or other check_setup warning, and no warning while reading the "
                "Liberty files, the netlist and the SDC")
    print(criteria)
    verdict = "CHIP TRIAL PASS" if not trial.failures else f"CHIP TRIAL FAIL: {trial.failures[0].splitlines()[0]}"
    lines = ["# Generated by chip/chip_trial.py", *trial.summary, criteria,
             *(f"failure: {failure.splitlines()[0]}" for failure in trial.failures), verdict]
    (trial.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print(verdict)
    return 1 if trial.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"CHIP TRIAL FAIL: the trial stopped on {type(error).__name__}: {error}")
        sys.exit(1)
