#!/usr/bin/env python3
"""Checks the spare cells of a placed or routed DEF against the spare plan and the metal change that uses some."""

import argparse
import math
import os
import re
import sys
import traceback
from pathlib import Path

# Most inputs that one tie cell may drive, the kit's fanout limit
MAX_TIE_LOADS = 8
# Keep-out around every SRAM, um
SRAM_HALO_UM = 10.0
# Band along the core's south edge that holds the port buffers and diodes, um
PIN_CHANNEL_UM = 20.0
# Farthest a cluster's cell centre may lie from the plan's centre, um
CLUSTER_RADIUS_UM = 60.0

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
DEFAULT_LEFS = [
    f"{FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    *(f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{sram}.lef"
      for sram in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")),
]

TIE_MASTERS = {"sg13g2_tiehi": "hi", "sg13g2_tielo": "lo"}
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap)_\w+$|sg13g2_antennanp$")
SPARE_NAME = re.compile(r"spare_c(\d+)_(.+)_([^_]+)$")
CLOCK_PIN = "CLK"
GATED_CLOCK_PIN = "GCLK"
# Spare flops hang on leaves of this clock, ungated or behind a clock gate of the design
SPARE_CLOCK = "core_clk"
# Delay cells stand in the clock trees in place of the tree builder's delay-buffer chains.
CLOCK_PASSING = re.compile(r"sg13g2_((buf|inv)_\d+|dlygate4sd\d_\d+)$")
# Farthest a spare flop may sit from the nearest register of the logic on its clock leaf, um
CLOCK_REACH_UM = 350.0
SCAN_PINS = ("SCD", "SCE", "Q")
SHOWN = 4

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)([^;]*);")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
NET_OPTION = re.compile(r"\s\+\s")
NET_USE = re.compile(r"\+\s*USE\s+(\w+)")
PORT = re.compile(r"\s*-\s+(\S+)\s[^;]*?\+\s*DIRECTION\s+(\w+)")


class ReadError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def listed(items, total=None):
    total = len(items) if total is None else total
    text = "; ".join(items[:SHOWN])
    return text + (f"; and {total - SHOWN} more" if total > SHOWN else "")


def grouped(problems):
    """Problems as (cause, text) pairs, summed up by cause so that a rare one is not hidden."""
    causes = {}
    for cause, text in problems:
        causes.setdefault(cause, []).append(text)
    parts = []
    for cause, texts in causes.items():
        more = f" and {len(texts) - 2} more" if len(texts) > 2 else ""
        parts.append(f"{cause}: {len(texts)} ({', '.join(texts[:2])}{more})")
    return "; ".join(parts)


# Readers

def read_plan(path):
    kinds, clusters, bound = [], {}, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            if words[0] == "kind" and len(words) == 5 and words[4] in ("hi", "lo"):
                kinds.append({"name": words[1], "master": words[2], "count": int(words[3]), "tie": words[4]})
            elif words[0] == "bound" and len(words) == 2 and bound is None:
                bound = float(words[1])
            elif words[0] == "cluster" and len(words) == 4 and words[1].isdigit() and words[1] not in clusters:
                clusters[words[1]] = (float(words[2]), float(words[3]))
            else:
                raise ValueError
        except ValueError:
            raise ReadError(f"{path} line {number} is not understood: {line.strip()}") from None
    if not kinds or not clusters or bound is None:
        raise ReadError(f"{path} needs kinds, clusters and a bound")
    if len({kind["name"] for kind in kinds}) != len(kinds):
        raise ReadError(f"{path} names a kind twice")
    return kinds, clusters, bound


def read_change(path):
    """Steps of a metal change as (line, verb, instance, pin, net or None), and the lines not understood."""
    steps, unreadable = [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "connect" and len(words) == 4:
            steps.append((number, *words))
        elif words[0] == "cut" and len(words) == 3:
            steps.append((number, *words, None))
        else:
            unreadable.append(f"line {number}: {line.strip()}")
    return steps, unreadable


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) > 1:
                macro_name, pin = words[1], None
                macro = masters[macro_name] = {"class": "", "size": None, "pins": {}}
            elif macro is None:
                continue
            elif key == "PIN" and len(words) > 1:
                pin_name = words[1]
                pin = macro["pins"][pin_name] = {"direction": "INPUT", "use": "SIGNAL"}
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin_name:
                    pin = None
                elif words[1] == macro_name:
                    macro = None
            elif pin is not None:
                if key in ("DIRECTION", "USE") and len(words) > 1:
                    pin[key.lower()] = words[1]
            elif key == "CLASS":
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif key == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
    for name, macro in masters.items():
        if macro["size"] is None:
            raise ReadError(f"LEF macro {name} has no SIZE")
    return masters


def section(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        raise ReadError(f"no {name} section")
    header = re.match(rf"\n{name}\s+(\d+)\s*;", text[start:start + 100])
    if not header:
        raise ReadError(f"unreadable {name} header")
    end = text.find(f"\nEND {name}", start)
    if end < 0:
        raise ReadError(f"{name} section has no END")
    return int(header.group(1)), text[start + header.end():end]


class Layout:
    """The components, rows and nets of one DEF."""

    def __init__(self, path, masters):
        text = Path(path).read_text()
        components = text.find("\nCOMPONENTS ")
        if components < 0:
            raise ReadError("no COMPONENTS section")
        head = text[:components]
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", head, re.M)
        if not units:
            raise ReadError("no UNITS DISTANCE line")
        self.units = int(units.group(1))
        rows = [int(y) for y in re.findall(r"^\s*ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", head, re.M)]
        if not rows:
            raise ReadError("no ROW lines")
        self.core_bottom = min(rows)

        self.port_direction = {}
        if "\nPINS " in text:
            _, body = section(text, "PINS")
            for statement in body.split(";"):
                port = PORT.match(statement)
                if port:
                    self.port_direction[port.group(1)] = port.group(2)

        count, body = section(text, "COMPONENTS")
        self.components = {}
        unknown = {}
        for match in COMPONENT.finditer(body):
            name, master = match.group(1), match.group(2)
            placement = PLACEMENT.search(match.group(3))
            if master not in masters:
                unknown[master] = unknown.get(master, 0) + 1
                continue
            status, x, y, orient = placement.groups() if placement else ("UNPLACED", None, None, None)
            if status != "UNPLACED" and x is None:
                raise ReadError(f"component {name} is {status} without a location")
            width, height = (round(size * self.units) for size in masters[master]["size"])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (int(x), int(y), int(x) + width, int(y) + height) if x is not None else None
            self.components[name] = (master, status, box)
        if unknown:
            raise ReadError("unknown masters " + ", ".join(f"{m} ({n})" for m, n in sorted(unknown.items())))
        if not self.components:
            raise ReadError("no components")
        if len(self.components) != count:
            raise ReadError(f"COMPONENTS says {count} and lists {len(self.components)}")

        # The routing of a net follows its first option, so only the text ahead of it is split.
        count, body = section(text, "NETS")
        del text
        self.nets = {}
        self.net_of = {}
        self.doubled = []
        for statement in body.split(";"):
            option = NET_OPTION.search(statement)
            words = (statement[:option.start()] if option else statement).split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 2 or (len(words) - 2) % 4:
                raise ReadError(f"unreadable net statement: {' '.join(words[:8])}")
            net = words[1]
            use = NET_USE.search(statement, option.start(), option.start() + 400) if option else None
            pins = []
            for index in range(2, len(words), 4):
                if words[index] != "(" or words[index + 3] != ")":
                    raise ReadError(f"unreadable connection in net {net}")
                pins.append((words[index + 1], words[index + 2]))
            supply = use is not None and use.group(1) in ("POWER", "GROUND")
            self.nets[net] = (pins, supply)
            if supply:
                continue
            for pin in pins:
                if pin[0] == "PIN":
                    continue
                if pin in self.net_of:
                    self.doubled.append(f"{pin[0]} {pin[1]} on {self.net_of[pin]} and {net}")
                self.net_of[pin] = net
        if len(self.nets) != count:
            raise ReadError(f"NETS says {count} and lists {len(self.nets)}")


# Spares

class Spare:
    def __init__(self, name, master, status, box, cluster, role, polarity=None):
        self.name, self.master, self.status, self.box = name, master, status, box
        self.cluster, self.role, self.polarity = cluster, role, polarity

    def centre(self):
        return ((self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2)


class Check:
    def __init__(self, layout, masters, kinds, clusters, bound, change=None):
        self.layout, self.masters = layout, masters
        self.kinds = {kind["name"]: kind for kind in kinds}
        self.clusters, self.bound = clusters, bound
        self.um = 1.0 / layout.units
        self.lines, self.details = [], []

        self.spares, self.strays = {}, []
        for name, (master, status, box) in layout.components.items():
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(name)
            if match and match.group(2) in self.kinds and match.group(3).isdigit():
                role = match.group(2)
                polarity = self.kinds[role]["tie"]
            elif match and match.group(2) in ("tiehi", "tielo"):
                role = "tie"
                polarity = TIE_MASTERS.get(master)
            else:
                self.strays.append(name)
                continue
            self.spares[name] = Spare(name, master, status, box, match.group(1), role, polarity)
        self.gates = [spare for spare in self.spares.values() if spare.role != "tie"]
        self.ties = [spare for spare in self.spares.values() if spare.role == "tie"]

        # A spare that the change names is in use, and the plan no longer holds for it.
        self.change = change
        self.used = {inst for _, _, inst, _, _ in change[0] if inst.startswith("spare_")} if change else set()
        self.unused = [spare for spare in self.gates if spare.name not in self.used]
        self.unused_word = "unused " if self.used else ""
        self.idle = {spare.name for spare in self.unused}
        self.trees = self.parent = None

    def pins(self, master, direction):
        return [name for name, pin in self.masters[master]["pins"].items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def is_clocked(self, spare):
        return CLOCK_PIN in self.pins(spare.master, "INPUT")

    def is_gate(self, spare):
        return self.is_clocked(spare) and GATED_CLOCK_PIN in self.pins(spare.master, "OUTPUT")

    def is_flop(self, spare):
        return self.is_clocked(spare) and not self.is_gate(spare)

    def placed(self, name):
        return self.layout.components[name][1] in ("PLACED", "FIXED", "COVER")

    def result(self, item, passed, text, details=()):
        line = f"{'PASS' if passed else 'FAIL'} {item}: {text}"
        print(line, flush=True)
        self.lines.append(line)
        if details:
            self.details.append((item, list(details)))
        return passed

    def run(self, item, function):
        try:
            return function()
        except Exception as error:
            where = [frame for frame in traceback.extract_tb(error.__traceback__) if frame.filename == __file__]
            return self.result(item, False, f"could not check ({type(error).__name__}: {error}, "
                                            f"line {where[-1].lineno if where else '?'})")

    def need_spares(self, item):
        if not self.gates:
            self.result(item, False, "the layout holds no spare cells")
            return False
        return True

    def count(self):
        problems, figures, short = [], [], False
        clusters = len(self.clusters)
        inputs = {"hi": 0, "lo": 0}
        flop_ties = {"hi": 0, "lo": 0}
        for kind in self.kinds.values():
            found = [spare for spare in self.gates if spare.role == kind["name"]]
            expected = clusters * kind["count"]
            figures.append(f"{kind['name']} {len(found)}/{expected}")
            short |= len(found) != expected
            wrong = sorted(spare.name for spare in found if spare.master != kind["master"])
            if wrong:
                problems.append(f"{len(wrong)} {kind['name']} not {kind['master']} ({wrong[0]} is "
                                f"{self.spares[wrong[0]].master})")
            if kind["master"] not in self.masters:
                raise ReadError(f"plan master {kind['master']} is in no LEF")
            input_pins = self.pins(kind["master"], "INPUT")
            if CLOCK_PIN in input_pins:
                flop_ties[kind["tie"]] += kind["count"]
            else:
                inputs[kind["tie"]] += kind["count"] * len(input_pins)

        # Each clock gate and flip-flop has a tie cell of its own, so that it can be freed by cutting one net.
        for polarity in ("hi", "lo"):
            per_cluster = math.ceil(inputs[polarity] / MAX_TIE_LOADS) + flop_ties[polarity]
            found = [spare for spare in self.ties if spare.polarity == polarity]
            figures.append(f"tie{polarity} {len(found)}/{clusters * per_cluster}")
            short |= len(found) != clusters * per_cluster
        wrong_ties = [spare.name for spare in self.ties if spare.polarity is None
                      or f"tie{spare.polarity}" != spare.name.split("_")[2]]
        if wrong_ties:
            problems.append(f"tie cells of the wrong master: {listed(sorted(wrong_ties))}")

        others = sum(1 for name, (master, _, _) in self.layout.components.items()
                     if not name.startswith("spare_") and self.placed(name)
                     and self.masters[master]["class"].startswith("CORE") and not NOT_LOGIC.match(master))
        total = len(self.spares)
        share = 100.0 * total / others if others else 0.0
        text = (f"found/plan {', '.join(figures)}; {total} spare cells ({len(self.gates)} gates and flip-flops, "
                f"{len(self.ties)} ties), {share:.2f}% of the {others} other standard cells "
                f"(fill, decap and antenna diodes aside)")
        if problems:
            text = f"{listed(problems)}; {text}"
        return self.result("count", not problems and not short and total > 0, text, problems)

    def cluster_layout(self):
        if not self.need_spares("clusters"):
            return False
        problems = []
        members = {}
        for spare in self.spares.values():
            members.setdefault(spare.cluster, []).append(spare)
        for number in self.clusters:
            names = {spare.name for spare in members.get(number, [])}
            missing = [f"spare_c{number}_{kind['name']}_{index}" for kind in self.kinds.values()
                       for index in range(kind["count"]) if f"spare_c{number}_{kind['name']}_{index}" not in names]
            for polarity in ("hi", "lo"):
                if not any(spare.role == "tie" and spare.polarity == polarity for spare in members.get(number, [])):
                    missing.append(f"a tie{polarity}")
            if number not in members:
                problems.append(f"cluster {number} has no cells")
            elif missing:
                problems.append(f"cluster {number} lacks {', '.join(missing)}")
        for number in sorted(set(members) - set(self.clusters)):
            problems.append(f"cluster {number} is not in the plan ({len(members[number])} cells)")
        if self.strays:
            strays = ", ".join(sorted(self.strays)[:SHOWN])
            problems.append(f"{len(self.strays)} spare_ cells of no known kind: {strays}")
        loose = sorted(spare.name for spare in self.spares.values() if spare.status != "FIXED")
        if loose:
            problems.append(f"{len(loose)} spares not FIXED: {', '.join(loose[:SHOWN])}")

        farthest, farthest_name = 0.0, None
        for spare in self.spares.values():
            if spare.cluster not in self.clusters or spare.box is None:
                continue
            x, y = spare.centre()
            centre_x, centre_y = self.clusters[spare.cluster]
            distance = math.hypot(x * self.um - centre_x, y * self.um - centre_y)
            if distance > CLUSTER_RADIUS_UM:
                problems.append(f"{spare.name} is {distance:.1f} um from its cluster's centre")
            if distance > farthest:
                farthest, farthest_name = distance, spare.name
        text = (f"{len(self.clusters)} clusters in the plan, {len(members)} in the layout; farthest cell centre "
                f"{farthest:.1f} um from its cluster's centre ({farthest_name}, limit {CLUSTER_RADIUS_UM:g} um)")
        if problems:
            return self.result("clusters", False, f"{listed(problems)}; {text}", problems)
        return self.result("clusters", True, f"every cluster complete and every spare FIXED; {text}")

    def plan_problem(self, spare):
        """How a spare differs from the plan in cluster, name or master, or None."""
        if spare.cluster not in self.clusters:
            return f"cluster {spare.cluster} is not in the plan"
        if spare.role == "tie":
            if spare.polarity is None or f"tie{spare.polarity}" != spare.name.split("_")[2]:
                return f"{spare.master} is no tie of that polarity"
            return None
        kind = self.kinds[spare.role]
        if int(spare.name.rsplit("_", 1)[1]) >= kind["count"]:
            return f"the plan has {kind['count']} {kind['name']} per cluster"
        if spare.master != kind["master"]:
            return f"{spare.master}, not {kind['master']}"
        return None

    def drives(self, inst, pin):
        if inst == "PIN":
            return self.layout.port_direction.get(pin) == "INPUT"
        return self.direction(inst, pin) == "OUTPUT"

    def used_spares(self):
        steps, unreadable = self.change
        problems = [("line not understood", text) for text in unreadable]

        # What the patch asks of each pin, the last step winning as in the flow
        wanted = {}
        for number, verb, inst, pin, net in steps:
            master = self.layout.components.get(inst, (None,))[0]
            if master is None:
                problems.append(("no such instance", f"line {number}: {inst}"))
            elif self.masters[master]["pins"].get(pin, {"use": "POWER"})["use"] in ("POWER", "GROUND"):
                problems.append(("no such signal pin", f"line {number}: {inst} ({master}) {pin}"))
            else:
                wanted[(inst, pin)] = net

        for name in sorted(self.used & self.layout.components.keys()):
            spare = self.spares.get(name)
            problem = self.plan_problem(spare) if spare else "not named as the plan names spares"
            if problem:
                problems.append(("not a spare of the plan", f"{name} ({problem})"))

        for (inst, pin), net in wanted.items():
            now = self.layout.net_of.get((inst, pin))
            if net is None and now is not None:
                problems.append(("cut pin still on a net", f"{inst} {pin} on {now}"))
            elif net is not None and now != net:
                lacks = "" if net in self.layout.nets else ", which the layout lacks"
                problems.append(("off the patch's net", f"{inst} {pin} on {now or 'no net'}, not {net}{lacks}"))

        # Pins of a used spare that the patch leaves alone keep their plan wiring.
        for name in sorted(self.used & self.spares.keys()):
            spare = self.spares[name]
            if spare.role == "tie":
                continue
            for pin in self.pins(spare.master, "INPUT"):
                if (name, pin) in wanted:
                    continue
                net = self.layout.net_of.get((name, pin))
                if net is None:
                    problem = "floating"
                elif pin == CLOCK_PIN and self.is_flop(spare):
                    problem = (self.flop_clock_problem(spare, net)[0] or (None, None))[1]
                else:
                    problem = (self.tie_net_problem(net, spare) or (None, None))[1]
                if problem:
                    problems.append(("untouched pin of a used spare off the plan", f"{name} {pin} {problem}"))
            for pin in self.pins(spare.master, "OUTPUT") + self.pins(spare.master, "INOUT"):
                net = self.layout.net_of.get((name, pin))
                if (name, pin) not in wanted and net is not None and len(self.layout.nets[net][0]) > 1:
                    problems.append(("untouched pin of a used spare off the plan", f"{name} {pin} drives {net}"))

        # Every net the patch connects has one driver and some load. A new net with no driver is
        # often a misspelt existing one, such as a bus bit written without its backslashes.
        targets = sorted({net for net in wanted.values() if net is not None and net in self.layout.nets})
        for net in targets:
            pins, supply = self.layout.nets[net]
            drivers = [f"{inst} {pin}" for inst, pin in pins if self.drives(inst, pin)]
            if supply:
                problems.append(("supply net in the patch", net))
            elif not drivers:
                twins = [other for other in self.layout.nets if other != net and unescape(other) == unescape(net)]
                beside = f", beside {twins[0]} of the layout" if twins else ""
                held = listed([f"{inst} {pin}" for inst, pin in pins])
                problems.append(("net of the change with no driver", f"{net} with {held}{beside}"))
            elif len(drivers) > 1:
                problems.append(("net of the change with several drivers", f"{net} driven by {', '.join(drivers)}"))
            elif len(pins) == 1:
                problems.append(("net of the change with no load", f"{net} driven by {drivers[0]}"))

        # Use by cluster and kind, in the plan's order of kinds
        tally = {}
        for name in self.used & self.spares.keys():
            spare = self.spares[name]
            role = spare.name.split("_")[2] if spare.role == "tie" else spare.role
            roles = tally.setdefault(spare.cluster, {})
            roles[role] = roles.get(role, 0) + 1
        rank = {role: index for index, role in enumerate([*self.kinds, "tiehi", "tielo"])}
        clusters = []
        for number, roles in sorted(tally.items()):
            kinds = sorted(roles, key=lambda role: rank.get(role, len(rank)))
            clusters.append(f"cluster {number} " + ", ".join(f"{role} {roles[role]}" for role in kinds))
        total = sum(sum(roles.values()) for roles in tally.values())
        cuts = sum(1 for net in wanted.values() if net is None)
        text = f"{total} spare{'s' if total != 1 else ''} used by the change"
        if clusters:
            text += ": " + "; ".join(clusters)
        if problems:
            return self.result("used", False, f"{grouped(problems)}; {text}",
                               [f"{cause}: {detail}" for cause, detail in problems])
        return self.result("used", True, f"{text}; {len(wanted) - cuts} pins on the patch's nets and {cuts} cut, "
                                         f"{len(targets)} nets of the change with one driver and a load each; "
                                         f"the spares it does not name are held to the plan by the other items")

    def none_used(self):
        return self.result("used", True, "no patch named, so every spare is held to the plan by the items below")

    def describe(self, net):
        pins, _ = self.layout.nets[net]
        drivers = [f"{inst} {pin}" for inst, pin in pins if inst != "PIN" and self.direction(inst, pin) == "OUTPUT"]
        return f"{net}, driven by {', '.join(drivers) or 'nothing'}"

    def direction(self, inst, pin):
        master = self.layout.components.get(inst, (None,))[0]
        if master is None or pin not in self.masters[master]["pins"]:
            return None
        return self.masters[master]["pins"][pin]["direction"]

    def tie_net_problem(self, net, spare):
        """Why a net is not a proper tie net for an input of the spare, as (cause, text), or None."""
        pins, _ = self.layout.nets[net]
        drivers, loads = [], []
        for inst, pin in pins:
            if inst == "PIN":
                return "on a block pin's net", f"on {net} with block pin {pin}"
            other = self.spares.get(inst)
            if other is None:
                return "on a functional net", f"on {self.describe(net)}"
            if other.cluster != spare.cluster:
                return "on another cluster's net", f"on {net} with {inst} {pin}"
            (drivers if self.direction(inst, pin) == "OUTPUT" else loads).append((other, pin))
        if len(drivers) != 1 or drivers[0][0].role != "tie":
            names = ", ".join(other.name for other, _ in drivers) or "nothing"
            return "not driven by one tie cell", f"on {net}, driven by {names}"
        if drivers[0][0].polarity != spare.polarity:
            return "tied to the wrong constant", f"on {net}, tied {drivers[0][0].polarity} and not {spare.polarity}"
        if any(other.role == "tie" for other, _ in loads):
            return "on a net that loads a tie cell", f"on {net}"
        return None

    def inputs_tied(self):
        if not self.need_spares("inputs tied"):
            return False
        problems, checked, nets = [], 0, set()
        for spare in sorted(self.unused, key=lambda spare: spare.name):
            for pin in sorted(self.pins(spare.master, "INPUT")):
                if pin == CLOCK_PIN and self.is_flop(spare):
                    continue
                checked += 1
                net = self.layout.net_of.get((spare.name, pin))
                if net is None:
                    problems.append((f"{pin} floating", spare.name))
                    continue
                problem = self.tie_net_problem(net, spare)
                if problem:
                    problems.append((problem[0], f"{spare.name} {pin} {problem[1]}"))
                nets.add(net)

        # Loads of used spares count against the limit too.
        fanout, idle = 0, []
        for tie in sorted(self.ties, key=lambda tie: tie.name):
            loads = 0
            for pin in self.pins(tie.master, "OUTPUT"):
                net = self.layout.net_of.get((tie.name, pin))
                if net is None:
                    continue
                loads = len(self.layout.nets[net][0]) - 1
                fanout = max(fanout, loads)
                if loads > MAX_TIE_LOADS:
                    problems.append((f"tie net over {MAX_TIE_LOADS} loads", f"{net} with {loads}"))
            if not loads:
                idle.append(tie.name)
        if problems:
            return self.result("inputs tied", False, f"{grouped(problems)}; {checked} inputs checked",
                               [f"{cause}: {text}" for cause, text in problems])
        text = (f"all {checked} inputs of {len(self.unused)} {self.unused_word}spares on {len(nets)} tie nets of "
                f"their own cluster and polarity; at most {fanout} loads per tie (limit {MAX_TIE_LOADS})")
        if idle:
            text += f"; {len(idle)} tie cell{'s' if len(idle) > 1 else ''} without loads ({listed(idle)})"
        return self.result("inputs tied", True, text, [f"tie cell without loads: {name}" for name in idle])

    def output_net(self, inst):
        master = self.layout.components[inst][0]
        return next((self.layout.net_of.get((inst, pin)) for pin in self.pins(master, "OUTPUT")), None)

    def clock_trees(self):
        """Nets below each block input that reaches a CLK pin through buffers, inverters and clock gates:
        each net's root port, the nets one level down, its sinks (loads that pass no clock on), and the order."""
        if self.trees is not None:
            return self.trees
        port_nets = {pin: net for net, (pins, supply) in self.layout.nets.items() if not supply
                     for inst, pin in pins if inst == "PIN"}
        roots, below, sinks, order = {}, {}, {}, []
        for port, direction in sorted(self.layout.port_direction.items()):
            net = port_nets.get(port)
            if direction != "INPUT" or net is None or net in roots:
                continue
            reached, clocked, queue = {}, False, [net]
            while queue:
                net = queue.pop()
                if net in reached or net in roots or self.layout.nets[net][1]:
                    continue
                reached[net] = []
                sinks[net] = []
                for inst, pin in self.layout.nets[net][0]:
                    if inst == "PIN" or self.direction(inst, pin) != "INPUT":
                        continue
                    master = self.layout.components[inst][0]
                    clock_gate = pin == CLOCK_PIN and GATED_CLOCK_PIN in self.pins(master, "OUTPUT")
                    if (CLOCK_PASSING.match(master) and pin == "A") or clock_gate:
                        output = self.output_net(inst)
                        if output is not None:
                            reached[net].append(output)
                            queue.append(output)
                        continue
                    sinks[net].append((inst, pin))
                    clocked |= pin == CLOCK_PIN
            if clocked:
                for net, nets in reached.items():
                    roots[net] = port
                    below[net] = nets
                order += reached
        if SPARE_CLOCK not in set(roots.values()):
            raise ReadError(f"no clock tree below the block pin {SPARE_CLOCK}")
        self.trees = roots, below, sinks, order
        return self.trees

    def is_register(self, inst, pin):
        """A CLK pin of a flip-flop of the logic, spares in use counted as logic."""
        if pin != CLOCK_PIN or inst in self.idle:
            return False
        return GATED_CLOCK_PIN not in self.pins(self.layout.components[inst][0], "OUTPUT")

    def flop_clock_problem(self, flop, net):
        """Why the CLK net of a spare flop is not a leaf it may share, as (cause, text) or None, and its reach in um."""
        roots = self.clock_trees()[0]
        pins, _ = self.layout.nets[net]
        drivers = [inst for inst, pin in pins if inst != "PIN" and self.direction(inst, pin) == "OUTPUT"]
        if any(inst in self.spares and self.spares[inst].role == "tie" for inst in drivers):
            return ("CLK on a tie net", f"{flop.name} on {net}"), None
        if net not in roots:
            return ("CLK on no clock tree", f"{flop.name} on {self.describe(net)}"), None
        if roots[net] != SPARE_CLOCK:
            return (f"CLK on {roots[net]}'s tree, not {SPARE_CLOCK}'s", f"{flop.name} on {net}"), None
        registers = [self.layout.components[inst][2] for inst, pin in pins if self.is_register(inst, pin)]
        if not registers:
            return ("CLK on a leaf without a register of the logic", f"{flop.name} on {self.describe(net)}"), None
        x, y = flop.centre()
        reach = min(abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)
                    for box in registers if box is not None) * self.um
        if reach > CLOCK_REACH_UM:
            return ((f"CLK leaf over {CLOCK_REACH_UM:g} um away", f"{flop.name} {reach:.1f} um from the nearest "
                     f"register on {net}"), reach)
        return None, reach

    def spares_alone(self):
        """Clock nets whose sinks, down to the leaves, are all unused spares."""
        _, below, sinks, order = self.clock_trees()
        reached = {}
        # Each net is listed ahead of the nets below it.
        for net in reversed(order):
            reached[net] = sinks[net] + [sink for child in below[net] for sink in reached.get(child, [])]
        return sorted(net for net, found in reached.items() if found and all(inst in self.idle for inst, _ in found))

    def outputs_open(self):
        if not self.need_spares("outputs open"):
            return False
        problems, checked, alone = [], 0, 0
        for spare in sorted(self.unused, key=lambda spare: spare.name):
            for pin in self.pins(spare.master, "OUTPUT") + self.pins(spare.master, "INOUT"):
                checked += 1
                net = self.layout.net_of.get((spare.name, pin))
                if net is None:
                    continue
                if len(self.layout.nets[net][0]) > 1:
                    problems.append(f"{spare.name} {pin} drives {net} ({len(self.layout.nets[net][0]) - 1} other pins)")
                else:
                    alone += 1
        if problems:
            return self.result("outputs open", False, f"{len(problems)} of {checked} outputs connected: "
                                                      f"{listed(problems)}", problems)
        of = " of unused spares" if self.used else ""
        return self.result("outputs open", True, f"all {checked} outputs{of} open ({checked - alone} on no net, "
                                                 f"{alone} alone on a net)")

    def clock_gates(self):
        if not self.need_spares("clock gates"):
            return False
        problems = []
        roots = self.clock_trees()[0]
        gates = [spare for spare in sorted(self.unused, key=lambda spare: spare.name) if self.is_gate(spare)]
        if not gates:
            problems.append(("clock gates", "none in the layout"))
        for gate in gates:
            for pin in self.pins(gate.master, "INPUT"):
                net = self.layout.net_of.get((gate.name, pin))
                if net is None:
                    problems.append((f"{pin} floating", gate.name))
                    continue
                if net in roots:
                    problems.append((f"{pin} on {roots[net]}'s clock tree", f"{gate.name} on {self.describe(net)}"))
                    continue
                problem = self.tie_net_problem(net, gate)
                if problem:
                    problems.append((f"{pin} {problem[0]}", f"{gate.name} {problem[1]}"))
                    continue

                # Its own tie, so that the gate is freed by cutting one net
                others = sorted({inst for inst, _ in self.layout.nets[net][0]} - {gate.name}
                                - {spare.name for spare in self.ties})
                if others:
                    problems.append((f"{pin} on a tie shared with other spares", f"{gate.name} on {net} with {others[0]}"))
            net = self.layout.net_of.get((gate.name, GATED_CLOCK_PIN))
            if net is not None and len(self.layout.nets[net][0]) > 1:
                problems.append((f"{GATED_CLOCK_PIN} drives a load", f"{gate.name} on {self.describe(net)}"))
        if problems:
            return self.result("clock gates", False, grouped(problems),
                               [f"{cause}: {text}" for cause, text in problems])
        return self.result("clock gates", True, f"{len(gates)} {self.unused_word}clock gates tied off whole, "
                                                f"{', '.join(self.pins(gates[0].master, 'INPUT'))} on a tie-low "
                                                f"of their own and {GATED_CLOCK_PIN} driving nothing")

    def clock_and_scan(self):
        if not self.need_spares("clock and scan"):
            return False
        problems = []
        roots = self.clock_trees()[0]
        flops = [spare for spare in sorted(self.unused, key=lambda spare: spare.name) if self.is_flop(spare)]
        if not flops:
            problems.append(("flip-flops", "none in the layout"))

        # Each flop on a leaf of the spare clock that clocks logic too, near one of its registers
        leaves, farthest, farthest_name = set(), 0.0, None
        for flop in flops:
            net = self.layout.net_of.get((flop.name, CLOCK_PIN))
            if net is None:
                problems.append((f"{CLOCK_PIN} floating", flop.name))
                continue
            problem, reach = self.flop_clock_problem(flop, net)
            if problem:
                problems.append(problem)
            if reach is not None:
                leaves.add(net)
                if reach > farthest:
                    farthest, farthest_name = reach, flop.name
        alone = self.spares_alone()
        problems += [("clock net of spares alone", self.describe(net)) for net in alone]
        gated = sum(1 for net in leaves if self.behind_gate(net))

        for flop in flops:
            for pin in SCAN_PINS:
                net = self.layout.net_of.get((flop.name, pin))
                if net is None:
                    continue
                outside = [f"{inst} {other}" for inst, other in self.layout.nets[net][0]
                           if inst == "PIN" or inst not in self.spares]
                if outside:
                    problems.append((f"{pin} on a functional net", f"{flop.name} {pin} on {net} with {outside[0]}"))

        # Every net that touches an unused spare, or is named as one, from the nets' side
        spare_nets = {net for (inst, pin), net in self.layout.net_of.items()
                      if inst in self.spares and inst not in self.used
                      and not (pin == CLOCK_PIN and self.is_flop(self.spares[inst]))}
        spare_nets |= {net for net in self.layout.nets if net.startswith("spare_")}
        for net in sorted(spare_nets):
            pins, supply = self.layout.nets[net]
            outside = [f"{inst} {pin}" for inst, pin in pins if inst == "PIN" or inst not in self.spares]
            if supply:
                problems.append(("spare net used as a supply", net))
            elif outside:
                more = f" and {len(outside) - 1} more" if len(outside) > 1 else ""
                problems.append(("spare net joined to the logic", f"{net} with {outside[0]}{more}"))
        problems += [("pin on two nets", text) for text in self.layout.doubled]
        if problems:
            return self.result("clock and scan", False, grouped(problems),
                               [f"{cause}: {text}" for cause, text in problems])
        tree = sum(1 for root in roots.values() if root == SPARE_CLOCK)
        return self.result("clock and scan", True,
                           f"{len(flops)} {self.unused_word}flip-flops with {CLOCK_PIN} on {len(leaves)} leaves of "
                           f"{SPARE_CLOCK}'s trees ({gated} behind a clock gate of the design) that clock logic "
                           f"too, each within {farthest:.1f} um of a register on its leaf (worst {farthest_name}, "
                           f"limit {CLOCK_REACH_UM:g} um); none of the {len(roots)} clock-tree nets ({tree} of "
                           f"{SPARE_CLOCK}) clocks spares alone; {', '.join(SCAN_PINS)} on no functional net; "
                           f"{len(spare_nets)} spare nets hold no other cell or block pin")

    def behind_gate(self, net):
        """Whether a clock net lies below a clock gate."""
        below = self.clock_trees()[1]
        if self.parent is None:
            self.parent = {child: top for top, children in below.items() for child in children}
        parent = self.parent
        while net in parent:
            driver = next(inst for inst, pin in self.layout.nets[net][0]
                          if inst != "PIN" and self.direction(inst, pin) == "OUTPUT")
            if GATED_CLOCK_PIN in self.pins(self.layout.components[driver][0], "OUTPUT"):
                return True
            net = parent[net]
        return False

    def distance(self):
        if not self.need_spares("distance"):
            return False
        logic = []
        for name, (master, status, box) in self.layout.components.items():
            if (name in self.spares or name.startswith("spare_") or box is None or not self.placed(name)
                    or not self.masters[master]["class"].startswith("CORE")
                    or master in TIE_MASTERS or NOT_LOGIC.match(master)):
                continue
            logic.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if not logic:
            return self.result("distance", False, "no logic cells in the layout")

        # Buckets of logic cells, each searched only against the spares that can be nearest to some point in it
        size = 50.0 * self.layout.units
        buckets = {}
        for cell in logic:
            buckets.setdefault((int(cell[1] // size), int(cell[2] // size)), []).append(cell)
        worst = {}
        details = []
        for kind in self.kinds:
            spots = [spare.centre() for spare in self.unused if spare.role == kind and spare.box is not None]
            if not spots:
                worst[kind] = (math.inf, None)
                continue
            farthest, farthest_cell = -1.0, None
            for (column, row), cells in buckets.items():
                left, bottom = column * size, row * size
                right, top = left + size, bottom + size
                reach = min(max(abs(x - left), abs(x - right)) + max(abs(y - bottom), abs(y - top)) for x, y in spots)
                near = [(x, y) for x, y in spots
                        if max(0.0, left - x, x - right) + max(0.0, bottom - y, y - top) <= reach]
                for cell in cells:
                    distance = min(abs(cell[1] - x) + abs(cell[2] - y) for x, y in near)
                    if distance > farthest:
                        farthest, farthest_cell = distance, cell
            worst[kind] = (farthest * self.um, farthest_cell)
            details.append(f"{kind}: {farthest * self.um:.1f} um from {farthest_cell[0]} at "
                           f"({farthest_cell[1] * self.um:.1f}, {farthest_cell[2] * self.um:.1f}) um")

        missing = [kind for kind, (value, _) in worst.items() if value == math.inf]
        if missing:
            return self.result("distance", False, f"no {self.unused_word}spare of kind {', '.join(missing)}", details)
        kind = max(worst, key=lambda name: worst[name][0])
        value, cell = worst[kind]
        text = (f"farthest of {len(logic)} logic cells is {cell[0]} "
                f"({self.layout.components[cell[0]][0]}, centre at ({cell[1] * self.um:.1f}, "
                f"{cell[2] * self.um:.1f}) um), {value:.1f} um from the nearest {self.unused_word}{kind}; "
                f"bound {self.bound:g} um")
        if self.used:
            text += (f" (the {len(self.used & self.spares.keys())} spares used by the change are no longer "
                     f"available and not counted)")
        return self.result("distance", value <= self.bound, text, details)

    def keep_outs(self):
        if not self.need_spares("keep-outs"):
            return False
        problems = []
        srams = [(name, box) for name, (master, _, box) in self.layout.components.items()
                 if master.startswith("RM_") and box is not None]
        halo = SRAM_HALO_UM * self.layout.units
        channel_top = self.layout.core_bottom + PIN_CHANNEL_UM * self.layout.units
        nearest, nearest_name = math.inf, None
        lowest, lowest_name = math.inf, None
        for spare in sorted(self.spares.values(), key=lambda spare: spare.name):
            if spare.box is None:
                problems.append(f"{spare.name} is not placed")
                continue
            for name, box in srams:
                # The halo is a rectangle around the macro, so a spare clears it along x or along y.
                gap = max(box[0] - spare.box[2], spare.box[0] - box[2], box[1] - spare.box[3], spare.box[1] - box[3])
                if gap < halo:
                    problems.append(f"{spare.name} is {max(gap, 0) * self.um:.2f} um from {name}")
                if gap < nearest:
                    nearest, nearest_name = gap, spare.name
            if spare.box[1] < channel_top:
                problems.append(f"{spare.name} starts at y = {spare.box[1] * self.um:.2f} um, in the pin channel")
            if spare.box[1] < lowest:
                lowest, lowest_name = spare.box[1], spare.name
        text = (f"{len(srams)} SRAMs, closest spare {nearest_name} at {nearest * self.um:.2f} um "
                f"(halo {SRAM_HALO_UM:g} um); lowest spare {lowest_name} from y = {lowest * self.um:.2f} um "
                f"(channel up to {channel_top * self.um:.2f} um)")
        if not srams:
            problems.append("no SRAMs in the layout")
        if problems:
            return self.result("keep-outs", False, f"{listed(problems)}; {text}", problems)
        return self.result("keep-outs", True, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/flow/final.def")
    parser.add_argument("--plan", default="flow/spares.txt")
    parser.add_argument("--lef", action="append", help="LEF with cell sizes and pins (repeat; default: "
                                                       "the standard cells and the two SRAMs)")
    parser.add_argument("--change", default="none",
                        help="metal change whose spares are in use (default none, a layout without one)")
    parser.add_argument("--out", default="build/checks/spares")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    stage = "plan"
    try:
        kinds, clusters, bound = read_plan(args.plan)
        stage = "LEF"
        masters = read_lefs(args.lef or DEFAULT_LEFS)
        stage = "change"
        change = None if args.change == "none" else read_change(args.change)
        stage = "DEF"
        layout = Layout(args.def_path, masters)
    except Exception as error:
        reason = str(error) if isinstance(error, (OSError, ReadError)) else f"{type(error).__name__}: {error}"
        where = f"{args.def_path}: " if stage == "DEF" and not isinstance(error, OSError) else ""
        lines = [f"FAIL read {stage}: {where}{reason}", "SPARES FAIL"]
        print("\n".join(lines))
        (out / "report.txt").write_text("\n".join(lines) + "\n")
        return 1

    check = Check(layout, masters, kinds, clusters, bound, change)
    items = [("count", check.count), ("clusters", check.cluster_layout)]
    items.append(("used", check.used_spares if change else check.none_used))
    items += [("inputs tied", check.inputs_tied), ("outputs open", check.outputs_open),
              ("clock gates", check.clock_gates), ("clock and scan", check.clock_and_scan),
              ("distance", check.distance), ("keep-outs", check.keep_outs)]
    passed = all([check.run(item, function) for item, function in items])
    verdict = "SPARES PASS" if passed else "SPARES FAIL"
    print(verdict)

    against = f"{args.plan} and the change {args.change}" if change else args.plan
    report = [f"Spare check of {args.def_path} against {against}", ""] + check.lines + [verdict]
    for item, details in check.details:
        report += ["", f"{item}:"] + [f"  {detail}" for detail in details]
    (out / "report.txt").write_text("\n".join(report) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
