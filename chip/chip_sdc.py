#!/usr/bin/env python3
"""Chip-level copies of the block's resolved SDC."""

import argparse
import re
import sys
from pathlib import Path

OBJECT = re.compile(r"\[(get_\w+)\s+(?:\{([^}]*)\}|(\S+?))\]")
REFERENCE = re.compile(r"-reference_pin\s+\[get_pins\s+(?:\{([^}]*)\}|(\S+?))\]")
CLOCK = re.compile(r"-clock\s+\[get_clocks\s+(?:\{([^}]*)\}|(\S+?))\]")
CREATE_CLOCK = re.compile(r"^create_clock\s+-name\s+(\S+).*\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]")
INSTANCE = "block"


def objects(line):
    for match in OBJECT.finditer(line):
        yield match.group(1), match.group(2) if match.group(2) is not None else match.group(3)


def first(match):
    return match.group(1) if match.group(1) is not None else match.group(2)


EXCEPTIONS = ("set_multicycle_path", "set_false_path", "set_max_delay", "set_min_delay")


def commands(sdc):
    """Each command with the number of its first line, continued lines joined."""
    pending, start = "", 0
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        if not pending:
            start = number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        yield start, pending + line
        pending = ""
    if pending:
        yield start, pending


def inside(text):
    """A path exception between cells of the block alone, which its timing model already holds."""
    kinds = {kind for kind, _ in objects(text)}
    return text.split()[0] in EXCEPTIONS and bool(kinds) and kinds <= {"get_cells", "get_pins", "get_clocks"} \
        and kinds != {"get_clocks"}


def read_ports(table):
    ports = set()
    for line in Path(table).read_text().splitlines():
        if line and not line.startswith("#"):
            ports.add(line.split()[0])
    return ports


def scan(sdc, ports):
    """What the SDC names, sorted into what exists at chip level and what does not."""
    found = {"lines": 0, "ports": set(), "clocks": {}, "references": {}, "foreign": [],
             "missing_ports": set(), "current_design": [], "lib_cells": set(), "inside": []}
    for number, line in commands(sdc):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        found["lines"] += 1
        if inside(text):
            found["inside"].append(number)
            continue
        match = CREATE_CLOCK.match(text)
        if match:
            found["clocks"][match.group(1)] = match.group(2) or match.group(3)
        if text.startswith("current_design"):
            found["current_design"].append(number)
            continue
        for cell in re.findall(r"-lib_cell\s+(\S+)", text):
            found["lib_cells"].add(cell)
        reference = REFERENCE.search(text)
        if reference:
            clock = CLOCK.search(text)
            if clock is None:
                found["foreign"].append(f"line {number}: a reference pin without a clock")
            else:
                found["references"].setdefault(first(reference), set()).add(first(clock))
            text = REFERENCE.sub("", text)
        for kind, name in objects(text):
            if kind == "get_ports":
                found["ports"].add(name)
                if name not in ports:
                    found["missing_ports"].add(name)
            elif kind != "get_clocks":
                found["foreign"].append(f"line {number}: {kind} {name}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the block's resolved SDC")
    parser.add_argument("--table", required=True, help="the chip pin table")
    parser.add_argument("--references", help="write the reference pins and their clocks here")
    parser.add_argument("--latency", help="the block latency report of one corner")
    parser.add_argument("--out", help="write the chip-level SDC here")
    args = parser.parse_args()

    found = scan(args.sdc, read_ports(args.table))
    name = Path(args.sdc).name
    print(f"sdc {name}: {found['lines']} commands, {len(found['ports'])} ports, {len(found['clocks'])} clocks")
    for line in found["current_design"]:
        print(f"sdc {name}: line {line} sets current_design, which is dropped")
    for line in found["inside"]:
        print(f"sdc {name}: line {line} is a path exception inside the block, held by its timing model, which is dropped")
    for cell in sorted(found["lib_cells"]):
        print(f"sdc {name}: names the kit cell {cell}")
    for pin, clocks in sorted(found["references"].items()):
        print(f"sdc {name}: reference pin {pin} ({', '.join(sorted(clocks))}) is inside the block")
    problems = [f"port {port} is not a chip port" for port in sorted(found["missing_ports"])]
    problems += [f"{item} is inside the block and can't be translated" for item in found["foreign"]]
    problems += [f"reference pin {pin} has more than one clock" for pin, clocks in found["references"].items()
                 if len(clocks) > 1]
    problems += [f"clock {clock} is not on the port of its own name" for clock, port in found["clocks"].items()
                 if port != clock]
    for problem in problems:
        print(f"sdc {name}: problem {problem}")
    if problems:
        sys.exit(1)

    if args.references:
        pairs = [f"{{{pin}}} {next(iter(clocks))}" for pin, clocks in sorted(found["references"].items())]
        Path(args.references).write_text(" ".join(pairs) + "\n")

    if args.out:
        latency = {}
        for line in Path(args.latency).read_text().splitlines():
            words = line.split()
            if words and words[0] == "latency":
                latency[words[2]] = {"min": float(words[3]), "max": float(words[4])}
        missing = sorted(set(found["references"]) - set(latency))
        if missing:
            sys.exit(f"sdc {name}: no latency for {missing[0]}")

        # A port delay against a register inside the block becomes one against the block's
        # clock pin. The register's latency from that pin (late for -max, early for -min, as
        # OpenSTA takes a reference pin) is added to an input delay and taken off an output delay.
        lines = [f"# Generated by chip/chip_sdc.py from {name} and {Path(args.latency).name}"]
        for number, line in commands(args.sdc):
            text = line.strip()
            if text.startswith("current_design") or inside(text):
                continue
            reference = REFERENCE.search(text)
            if reference:
                words = text.split()
                side = "max" if "-max" in words else "min" if "-min" in words else None
                if side is None or ("-max" in words and "-min" in words):
                    sys.exit(f"sdc {name}: line {number} gives no single -min or -max")
                clock = first(CLOCK.search(text))
                sign = {"set_input_delay": 1, "set_output_delay": -1}.get(words[0])
                if sign is None:
                    sys.exit(f"sdc {name}: line {number} has a reference pin on {words[0]}")
                delay = float(words[1]) + sign * latency[first(reference)][side]
                words[1] = f"{delay:.4f}"
                text = " ".join(words)
                text = REFERENCE.sub(f"-reference_pin [get_pins {{{INSTANCE}/{clock}}}]", text)
            lines.append(text)
        Path(args.out).write_text("\n".join(lines) + "\n")
        print(f"sdc {name}: wrote {Path(args.out).name}")


if __name__ == "__main__":
    main()
