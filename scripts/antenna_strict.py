#!/usr/bin/env python3
"""Antenna rules on the GDS, with a driver or diode counted only from the metal that joins it.

The kit's antenna deck sets a net's diode flag from any diffusion that the whole net
reaches, so a piece of route that joins its gate only through a higher metal passes
as protected. This script writes a stricter copy of that deck at run time, outside
the repository: each metal and via layer's share of the ratio counts as zero only
where a diffusion joins the gate through that layer and those below it, and the
diode flag stays zero, so every gate is held to the lower limit (Ant.b, 200 for
metal). The gates and wire inside the SRAMs' layouts count, which the router's
check, working from the SRAMs' LEF, does not see in full.

It runs KLayout on the GDS, reads the report and lists every marker with the cell
that holds it and its cumulative ratio. The sign-off command's notes for this kit
(help closing, ihp-sg13g2) say that in this stricter reading a metal ratio up to
220 against the limit of 200 may stand; such a marker is listed as standing, and
any other marker is a fault. It fails on a fault, on a metal marker whose ratio
it cannot read, on a deck that no longer matches the edits, on a KLayout error or
time-out, and on a report that lacks a rule's section.
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from pathlib import Path

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
DECK_DIR = Path(PDK_ROOT) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
LEFS = [
    Path(FLOW_HOME) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    *(Path(PDK_ROOT) / f"ihp-sg13g2/libs.ref/sg13g2_sram/lef/{sram}.lef"
      for sram in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")),
]

# Each edit of the kit's deck: a pattern that must match exactly one line, and its
# replacement there (the first match on that line)
EDITS = [
    # the diode flag is never set
    (re.escape("area(d) > 0.16 ? 1 : 0"), "0"),
    # each layer's evaluation also sees the diffusion joined so far...
    (re.escape("{ var =>"), '{ "d" => diode, var =>'),
    # ...and that layer's share counts as zero where a diffusion is joined
    (re.escape("area(#{var})"), lambda m: "area(d) > 0.16 ? 0 : " + m.group(0)),
    # the rule values are read beside the kit's deck
    (r"^ *script_dir = .*", None),
]

# Cumulative metal ratio of each Ant.b rule, as the deck names it, and the ratio up
# to which its marker may stand
METAL_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
METAL_LIMIT = 200.0
MAY_STAND = 220.0

# Rules whose sections the report must hold
RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.b_{m}" for m in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]
         + [f"Ant.d_{v}" for v in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")])

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)[^;]*;")
NUMBER = r"-?\d+(?:\.\d+)?(?:e-?\d+)?"


class CheckError(Exception):
    pass


def strict_deck(source, target):
    lines = source.read_text().splitlines(keepends=True)
    for pattern, replacement in EDITS:
        if replacement is None:
            replacement = f"script_dir = '{DECK_DIR}'"
        hits = [i for i, line in enumerate(lines) if re.search(pattern, line)]
        if len(hits) != 1:
            raise CheckError(f"the kit's deck {source} has {len(hits)} lines matching {pattern!r}, expected 1")
        lines[hits[0]] = re.sub(pattern, replacement, lines[hits[0]], count=1)
    target.write_text("".join(lines))


def lef_sizes():
    sizes = {}
    for lef in LEFS:
        if not lef.is_file():
            raise CheckError(f"LEF {lef} not found")
        macro = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def def_cells(def_file, sizes):
    """Placed cells as (name, master, x0, y0, x1, y1) in um."""
    text = def_file.read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError(f"{def_file}: no UNITS line")
    dbu = float(units.group(1))
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise CheckError(f"{def_file}: no COMPONENTS section")
    cells = []
    for match in COMPONENT.finditer(section.group(1)):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise CheckError(f"{def_file}: master {master} of {name} is in no LEF")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        cells.append((name.replace("\\", ""), master, x0, y0, x0 + width, y0 + height))
    if not cells:
        raise CheckError(f"{def_file}: no placed component read")
    return cells


def holder(cells, x, y):
    """The block or, failing that, the cell whose box holds the point."""
    found = [c for c in cells if c[2] <= x <= c[4] and c[3] <= y <= c[5]]
    found.sort(key=lambda c: (c[4] - c[2]) * (c[5] - c[3]), reverse=True)
    return f"{found[0][0]} ({found[0][1]})" if found else "no cell"


def read_report(report):
    try:
        root = ET.parse(report).getroot()
    except (ET.ParseError, OSError) as error:
        raise CheckError(f"report {report} unreadable: {error}")
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name] = []
    items = root.find("items")
    if items is None:
        raise CheckError(f"report {report} has no items section")
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in categories:
            raise CheckError(f"report {report}: an item names category {name!r}, which it does not list")
        values = [v.text or "" for v in item.iter("value")]
        categories[name].append(values)
    return categories


def centre(values):
    for value in values:
        points = re.findall(rf"\(?({NUMBER}),({NUMBER})\)?", value.split(":", 1)[-1])
        if points and re.match(r"\s*(polygon|box|edge|edge-pair)", value):
            xs = [float(p[0]) for p in points]
            ys = [float(p[1]) for p in points]
            return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    raise CheckError(f"a marker has no shape: {values}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="DEF of the same layout, to name cells")
    parser.add_argument("--top", default="ttp")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    deck = args.out / "antenna_strict.drc"
    report = args.out / "antenna_strict.lyrdb"
    log = args.out / "klayout.log"
    summary = args.out / "summary.txt"
    for stale in (report, summary):
        stale.unlink(missing_ok=True)
    try:
        for path in (args.gds, args.def_file):
            if not path.is_file():
                raise CheckError(f"{path} not found")
        strict_deck(DECK_DIR / "antenna.drc", deck)
        cells = def_cells(args.def_file, lef_sizes())
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={args.gds.resolve()}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={report.resolve()}", "-rd", f"threads={args.threads}"]
        start = time.time()
        with open(log, "w") as out:
            try:
                run = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CheckError(f"KLayout did not finish within {args.timeout} s, see {log}")
        seconds = time.time() - start
        if run.returncode != 0:
            raise CheckError(f"KLayout exited with {run.returncode}, see {log}")
        if re.search(r"\bERROR\b", log.read_text()):
            raise CheckError(f"KLayout logged an error, see {log}")
        if not report.is_file():
            raise CheckError(f"KLayout wrote no report {report}")
        categories = read_report(report)
        missing = [rule for rule in RULES if rule not in categories]
        if missing:
            raise CheckError(f"report lacks the sections {', '.join(missing)}")
    except CheckError as error:
        print(f"antenna-strict: FAIL: {error}")
        summary.write_text(f"FAIL: {error}\n")
        return 1

    lines = [f"# generated by scripts/antenna_strict.py: {args.gds} ({args.top}), KLayout {seconds:.0f} s, "
             f"{args.threads} threads", f"rules read: {len(categories)}"]
    faults = standing = 0
    for name, items in sorted(categories.items()):
        for values in items:
            x, y = centre(values)
            where = f"{name} at ({x:.2f}, {y:.2f}) in {holder(cells, x, y)}"
            ratio = None
            if name.startswith("Ant.b_"):
                key = METAL_RATIO.get(name[len("Ant.b_"):])
                found = [float(m.group(1)) for v in values
                         for m in [re.match(rf"\s*\[#{key}\]\s*float:\s*({NUMBER})\s*$", v)] if key and m]
                if len(found) != 1:
                    lines.append(f"FAULT {where}: its ratio could not be read from {values}")
                    faults += 1
                    continue
                ratio = found[0]
            if ratio is not None and METAL_LIMIT <= ratio <= MAY_STAND:
                lines.append(f"STANDS {where}: ratio {ratio:.2f} against {METAL_LIMIT:.0f}, at most {MAY_STAND:.0f} may stand")
                standing += 1
            else:
                extra = f"ratio {ratio:.2f} against {METAL_LIMIT:.0f}" if ratio is not None else "; ".join(
                    v for v in values if not re.match(r"\s*(polygon|box|edge|edge-pair)", v))
                lines.append(f"FAULT {where}: {extra}")
                faults += 1
    lines.append(f"markers: {faults + standing}, faults: {faults}, standing (ratio {METAL_LIMIT:.0f} to {MAY_STAND:.0f}): {standing}")
    lines.append("PASS" if faults == 0 else "FAIL")
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
