#!/usr/bin/env python3
"""Power table from sign-off's per-instance power, by group, by unit and by cell kind."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_PORTS = ("core_clk", "ctrl_clk")
CLOCK_GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
# Delay cells stand in the clock trees in place of the tree builder's delay-buffer chains.
BUFFER = re.compile(r"sg13g2_((buf|inv)_\d+|dlygate4sd\d_\d+)$")
REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])")
REGISTER_CLOCKS = ("CLK", "GATE", "GATE_N")
MACRO = "RM_IHPSG13_"
DIODE = re.compile(r"sg13g2_antenna")
FILL = re.compile(r"sg13g2_(fill|decap)_")
UNNAMED = re.compile(r"_\d+_")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["clock", "sequential", "combinational", "macro"]
LEAKAGE = "leakage, all groups"
# Largest group difference from sign-off, percent of the total, and largest gap of the rows' sum
GROUP_LIMIT_PCT = 1.0
SUM_LIMIT_PCT = 0.1

FLOW_CLASSES = [
    ("clock tree", re.compile(r"clkbuf_|clkload|sram_clock_buffer_|ctrl_clk_delay_|delaybuf_|clock_delay_|clock_pad_|clock_split_")),
    ("spares", re.compile(r"spare_")),
    ("hold buffers", re.compile(r"hold\d")),
    ("port buffers", re.compile(r"(input|output)\d")),
    ("SRAM pin buffers", re.compile(r"sram_(out|in)_buffer_")),
    ("repair buffers", re.compile(r"(rebuffer|split|wire|max_cap|max_length|load_slew|fanout|place|clone)\d")),
]
KIND_ORDER = ["clock sg13g2", "clock gates", "flip-flops", "SRAM", "spare cells", "clock leaves", "hold", "other"]


def fail(text):
    print(f"POWER TABLE FAIL: {text}")
    sys.exit(1)


def signed(value, digits):
    return f"{round(value, digits) + 0.0:+.{digits}f}"


def read_rows(path):
    try:
        with open(path, newline="") as stream:
            table = csv.reader(stream, delimiter="\t")
            if next(table, None) != HEADER:
                fail(f"{path} does not start with the header {' '.join(HEADER)}")
            rows = []
            for number, row in enumerate(table, 2):
                if len(row) != len(HEADER):
                    fail(f"{path} line {number} has {len(row)} fields")
                rows.append((row[0], row[1], float(row[4]), float(row[5])))
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    except ValueError as error:
        fail(f"{path} holds a power that is not a number ({error})")
    return rows


def read_figures(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path} ({error})")
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        fail(f"sign-off's power check did not pass in {path}")
    figures = {}
    for key in ["power_mw", "leakage_power_mw", *(f"{group}_power_mw" for group in FIGURES), "workload_ns"]:
        figures[key] = report.get("figures", {}).get(key, check.get("figures", {}).get(key, {}).get("value"))
        if not isinstance(figures[key], (int, float)):
            fail(f"{path} has no figure {key}")
    return figures


def read_def(path):
    cells, connections = {}, defaultdict(list)
    section = net = None
    try:
        with open(path) as lines:
            for line in lines:
                if line.startswith(("COMPONENTS ", "NETS ")):
                    section = line.split()[0]
                elif line.startswith("END "):
                    section = None
                elif section == "COMPONENTS" and line.lstrip().startswith("- "):
                    name, cell = line.split()[1:3]
                    cells[name.replace("\\", "")] = cell
                elif section == "NETS":
                    if line.lstrip().startswith("- "):
                        net = line.split()[1].replace("\\", "")
                    if net is not None:
                        connections[net] += CONNECTION.findall(re.split(r"[+;]", line.replace("\\", ""))[0])
                        if "+" in line or ";" in line:
                            net = None
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if not cells or not connections:
        fail(f"{path} has no components or no nets")
    return cells, connections


def trace_clocks(cells, connections):
    """Instances of both clock trees, each with the net it drives, and the pins where the trees end."""
    net_of = {end: net for net, ends in connections.items() for end in ends}
    tree, ends = {}, defaultdict(int)
    for port in CLOCK_PORTS:
        nets = [net for net, pins in connections.items() if ("PIN", port) in pins]
        if not nets:
            fail(f"no net in the DEF reaches the port {port}")
        while nets:
            for inst, pin in connections[nets.pop()]:
                cell = cells.get(inst, "")
                if inst in tree or inst == "PIN":
                    continue
                if BUFFER.match(cell) and pin == "A":
                    outputs = ("X", "Y")
                elif cell in CLOCK_GATES and pin == "CLK":
                    outputs = ("GCLK",)
                else:
                    if not (pin in REGISTER_CLOCKS and REGISTER.match(cell) or cell.startswith(MACRO) or DIODE.match(cell)):
                        ends[f"{cell}/{pin}"] += 1
                    continue
                tree[inst] = next((net_of[(inst, out)] for out in outputs if (inst, out) in net_of), None)
                if tree[inst]:
                    nets.append(tree[inst])
    return tree, ends


def unit_of(inst, cell):
    if DIODE.match(cell):
        return "antenna diodes"
    if FILL.match(cell) or inst.startswith(("FILLER", "TAP", "PHY_")):
        return "fill and tap cells"
    for name, pattern in FLOW_CLASSES:
        if pattern.match(inst):
            return name
    if "." in inst:
        return inst.split(".")[0]
    return "no unit (_N_ names)" if UNNAMED.match(inst) else "other"


def analyse(instances, report, layout):
    rows = read_rows(instances)
    figures = read_figures(report)
    cells, connections = read_def(layout)
    mismatched = [inst for inst, cell, *_ in rows if cells.get(inst) != cell]
    if mismatched or len(rows) != len(cells):
        odd = f", and {len(mismatched)} of its rows match no instance and cell there (first {mismatched[:3]})"
        fail(f"{instances} has {len(rows)} instances and {layout} {len(cells)}{odd if mismatched else ''}")
    tree, ends = trace_clocks(cells, connections)

    # Clock leaves of spares only. A diode on the leaf net is not taken as a load.
    spare_leaves = set()
    for inst, net in tree.items():
        loads = [load for load, _ in connections.get(net, []) if load != inst and not DIODE.match(cells.get(load, ""))]
        if loads and all(load.startswith("spare_") for load in loads):
            spare_leaves.add(inst)

    # Groups, units and kinds
    groups, units, kinds = (defaultdict(lambda: [0, 0.0]) for _ in range(3))
    others = []
    for inst, cell, leakage, total in rows:
        # A clock gate on a tree is clock power, because sign-off puts every instance whose
        # output carries a clock in the clock group ahead of the registers (1.2's two gates
        # close its clock figure exactly). A gate off the trees counts as a register.
        if cell.startswith(MACRO):
            group = "macro"
        elif inst in tree:
            group = "clock"
        elif REGISTER.match(cell) or cell in CLOCK_GATES:
            group = "sequential"
        else:
            group = "combinational"

        unit = unit_of(inst, cell)
        if unit == "other":
            others.append(inst)
        if cell.startswith(MACRO):
            kind = f"SRAM {inst}"
        elif unit == "spares":
            kind = "spare cells"
        elif inst in spare_leaves:
            kind = "clock leaves feeding only spares"
        elif inst in tree:
            kind = "clock gates" if cell in CLOCK_GATES else f"clock {cell}"
        elif REGISTER.match(cell):
            kind = f"flip-flops {unit}"
        else:
            kind = "hold buffers" if unit == "hold buffers" else "other logic"

        for table, key, watts in ((groups, group, total), (units, unit, total), (kinds, kind, total),
                                  (groups, LEAKAGE, leakage)):
            table[key][0] += 1
            table[key][1] += watts

    # Against sign-off
    total = sum(total for *_, total in rows)
    errors = []
    if abs(total * 1e3 - figures["power_mw"]) > SUM_LIMIT_PCT / 100 * figures["power_mw"]:
        errors.append(f"the rows of {instances} add up to {total * 1e3:.3f} mW, "
                      f"sign-off's power_mw is {figures['power_mw']:.3f} mW")
    checks = []
    for name in FIGURES + [LEAKAGE]:
        ours = groups[name][1] * 1e3
        theirs = figures["leakage_power_mw" if name == LEAKAGE else f"{name}_power_mw"]
        off = (ours - theirs) / figures["power_mw"] * 100
        checks.append([name, f"{ours:.3f}", f"{theirs:.3f}", signed(ours - theirs, 3), signed(off, 2)])
        if abs(off) > GROUP_LIMIT_PCT:
            errors.append(f"{name} is {ours:.3f} mW here and {theirs:.3f} mW in {report} ({off:+.2f}% of the total)")
    return {"groups": groups, "units": units, "kinds": kinds, "total": total, "figures": figures,
            "checks": checks, "errors": errors, "ends": ends, "others": others}


def kind_order(key):
    drive = re.search(r"_(\d+)$", key) if key.startswith("clock sg13g2") else None
    return (next(index for index, prefix in enumerate(KIND_ORDER) if key.startswith(prefix)),
            "_inv_" in key, int(drive.group(1)) if drive else 0, key)


def tabulate(name, sides, labels):
    keys = set().union(*(side[name] for side in sides))
    if name == "groups":
        keys = FIGURES + [LEAKAGE]
    elif name == "kinds":
        keys = sorted(keys, key=kind_order)
    else:
        keys = sorted(keys, key=lambda key: (key == "other", -max(side[name][key][1] for side in sides)))
    columns = ["count", "mW", "%"] + (["uW each"] if name == "kinds" else [])
    header = [name[:-1]] + [f"{label} {column}".strip() for label in labels for column in columns]
    header += ["change mW"] if len(sides) == 2 else []

    rows = []
    for key in keys + ["total"]:
        row, change = [key], []
        for side in sides:
            count, watts = side[name][key] if key != "total" else (
                sum(side[name][other][0] for other in keys if other != LEAKAGE), side["total"])
            row += [count, f"{watts * 1e3:.3f}", f"{watts / side['total'] * 100:.2f}"]
            if name == "kinds":
                row.append(f"{watts / count * 1e6:.2f}" if count and key != "total" else "")
            change.append(watts * 1e3)
        rows.append(row + ([signed(change[1] - change[0], 3)] if len(sides) == 2 else []))
    return header, rows


def show(title, header, rows, path):
    with open(path, "w", newline="") as stream:
        csv.writer(stream).writerows([header] + rows)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(f"\n{title}")
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="instances.tsv of sign-off's power check")
    parser.add_argument("--report", help="its report.json (default: two folders up)")
    parser.add_argument("--def", dest="layout", default="build/flow/final.def")
    parser.add_argument("--label")
    parser.add_argument("--compare", help="instances.tsv of the earlier run, shown first")
    parser.add_argument("--compare-report")
    parser.add_argument("--compare-def")
    parser.add_argument("--compare-label", default="before")
    parser.add_argument("--out", default="build/checks/power")
    args = parser.parse_args()
    if args.compare and not args.compare_def:
        parser.error("--compare needs --compare-def")

    runs = [(args.instances, args.report, args.layout, args.label or ("after" if args.compare else ""))]
    if args.compare:
        runs.insert(0, (args.compare, args.compare_report, args.compare_def, args.compare_label))
    sides = []
    for instances, report, layout, label in runs:
        report = report or str(Path(instances).parent.parent / "report.json")
        sides.append(analyse(instances, report, layout))
        print(f"{label or 'run'}: {instances}, {report}, {layout}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    labels = [label for *_, label in runs]
    show("Power by group", *tabulate("groups", sides, labels), out / "groups.csv")
    show("Power by unit", *tabulate("units", sides, labels), out / "units.csv")
    show("Power by cell kind", *tabulate("kinds", sides, labels), out / "kinds.csv")

    errors = []
    for side, label in zip(sides, labels):
        named = f"{label}: " if label else ""
        suffix = "_" + re.sub(r"\W", "_", label) if label else ""
        show(f"Groups against sign-off{', ' + label if label else ''} (workload {side['figures']['workload_ns']:.3f} ns)",
             ["group", "table mW", "sign-off mW", "difference mW", "% of total"], side["checks"],
             out / f"signoff{suffix}.csv")
        for end, count in sorted(side["ends"].items()):
            print(f"note: {named}the clock trees end on {count} {end} pins, not a register's clock")
        if side["others"]:
            print(f"note: {named}{len(side['others'])} in other: {', '.join(side['others'][:10])}")
        errors += [named + error for error in side["errors"]]
    for error in errors:
        print(f"POWER TABLE FAIL: {error}")
    if errors:
        return 1
    totals = ", ".join(f"{label} {side['total'] * 1e3:.3f} mW".strip() for side, label in zip(sides, labels))
    print(f"POWER TABLE PASS: {totals}, tables in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
