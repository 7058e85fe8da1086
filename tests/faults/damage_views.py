#!/usr/bin/env python3
"""Deliberate test bug: puts a fault of the first hand-off views back into a built view."""

import argparse
import re
import sys
from pathlib import Path


def strip_pin_metal(path):
    """Each pin keeps only its first rectangle, so the wire that leaves it lies in the corridor."""
    text = path.read_text()
    pins = 0

    def first_rectangle(match):
        nonlocal pins
        pins += 1
        return re.sub(r"(\n +RECT [^\n]*;)(\n +(LAYER|RECT) [^\n]*;)+", r"\1", match.group(0), count=1)

    text = re.sub(r"^    PORT\n.*?^    END\n", first_rectangle, text, flags=re.S | re.M)
    path.write_text(text)
    return pins


def spef_multiplier(path, scale):
    """The corner's scale as a *C_UNIT multiplier over nominal values, as release 1.0 wrote it."""
    section, lines = "", []
    for line in path.read_text().splitlines(keepends=True):
        if line.startswith("*"):
            section = line.split(None, 1)[0]
            if line.startswith("*C_UNIT"):
                line = f"*C_UNIT {scale} PF\n"
            elif section == "*D_NET":
                words = line.split()
                line = f"{words[0]} {words[1]} {float(words[2]) / scale:.6g}\n"
        elif section == "*CAP" and len(line.split()) in (3, 4):
            words = line.split()
            line = " ".join(words[:-1] + [f"{float(words[-1]) / scale:.6g}"]) + "\n"
        lines.append(line)
    path.write_text("".join(lines))
    return len(lines)


def plain_supplies(path):
    """VDD and VSS as plain input pins again."""
    text = path.read_text()
    text, count = re.subn(r'pg_pin\("(VDD|VSS)"\) \{\n[^}]*\}',
                          r'pin("\1") {\n      direction : input;\n      capacitance : 0.0000;\n    }', text)
    path.write_text(text)
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", type=Path)
    parser.add_argument("--strip-pin-metal", action="store_true")
    parser.add_argument("--spef-multiplier", type=float)
    parser.add_argument("--plain-supplies", action="store_true")
    args = parser.parse_args()
    if args.strip_pin_metal:
        count = strip_pin_metal(args.view)
    elif args.spef_multiplier:
        count = spef_multiplier(args.view, args.spef_multiplier)
    elif args.plain_supplies:
        count = plain_supplies(args.view)
    else:
        parser.error("no fault chosen")
    print(f"damage_views: {args.view} changed ({count})")
    return 0 if count else 1


if __name__ == "__main__":
    sys.exit(main())
