#!/usr/bin/env python3
"""Floorplan and scan check of the placed partition and top."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

LAYER_ORDER = [f"M{n}" for n in range(1, 10)]


class Def:
    """The parts of a placed DEF that the checks read."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.path = path
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [v / self.dbu for v in die]
        self.components = {}
        section = self._section(text, "COMPONENTS")
        for entry in section.split(";"):
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not found:
                continue
            name, master, rest = found.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            location = (int(place[2]) / self.dbu, int(place[3]) / self.dbu, place[4]) if place else None
            self.components[self._name(name)] = (master, location)
        self.pins = {}
        for entry in self._section(text, "PINS").split(";\n"):
            found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if not found:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
            self.pins[self._name(found[1])] = {
                "net": self._name(found[2]), "layer": layer[1] if layer else None, "special": special,
                "at": (int(place[1]) / self.dbu, int(place[2]) / self.dbu) if place else None}
        self.nets = {}
        for entry in self._section(text, "NETS").split(";"):
            found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if found:
                self.nets[self._name(found[1])] = [(self._name(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found[2])]
        self.special_layers = set(re.findall(r"\b(M\d)\b", self._section(text, "SPECIALNETS")))

    @staticmethod
    def _section(text, name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        return found[1] if found else ""

    @staticmethod
    def _name(name):
        return name.replace("\\", "")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def flow_setting(config, name):
    for line in Path(config).read_text().splitlines():
        found = re.match(rf"\s*export\s+{name}\s*\??=\s*(.*)", line)
        if found:
            return found[1].strip()
    return None


def side_of(name, sides):
    for side, patterns in sides.items():
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side
    return None


class Report:
    def __init__(self, level):
        self.level = level
        self.failures = []

    def check(self, ok, what, detail=""):
        state = "pass" if ok else "FAIL"
        print(f"{self.level}: {state} {what}{': ' + detail if detail else ''}")
        if not ok:
            self.failures.append(what)


def core_of(design, rules):
    margin = rules["core_margin_um"]
    return (design.die[0] + margin, design.die[1] + margin, design.die[2] - margin, design.die[3] - margin)


def check_utilization(report, design, rules, sizes):
    core = core_of(design, rules)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for master, _ in design.components.values():
        if re.match(r"(FILLER|DECAP)", master):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        used += width * height
    share = used / core_area
    target, tolerance = rules["utilization"], rules["utilization_tolerance"]
    report.check(abs(share - target) <= tolerance, "utilization",
                 f"{share:.1%} of a {core_area:.0f} um2 core, target {target:.0%} +- {tolerance:.0%}")


def check_pin_sides(report, design, rules):
    misplaced, unplaced = [], []
    left, bottom, right, top = design.die
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        wanted = side_of(name, rules["sides"])
        if pin["at"] is None:
            unplaced.append(name)
            continue
        x, y = pin["at"]
        gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        actual = min(gaps, key=gaps.get)
        if wanted is None or actual != wanted:
            misplaced.append(f"{name} on the {actual} edge, wanted {wanted}")
    report.check(not unplaced, "pins placed", ", ".join(unplaced[:5]))
    report.check(not misplaced, "pin sides", "; ".join(misplaced[:5]) + (f" and {len(misplaced) - 5} more" if len(misplaced) > 5 else ""))


def check_layers(report, design, rules, config):
    low, high = rules["signal_layers"]
    top_layer = flow_setting(config, "MAX_ROUTING_LAYER")
    report.check(top_layer == high, "top signal layer", f"the flow routes to {top_layer}, the rule says {high}")
    above = [f"{name} on {pin['layer']}" for name, pin in design.pins.items()
             if not pin["special"] and pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(high)]
    report.check(not above, "signal pins within the signal layers", ", ".join(above[:5]))
    if "supply_pin_layer" in rules:
        layers = {pin["layer"] for pin in design.pins.values() if pin["special"]}
        report.check(layers == {rules["supply_pin_layer"]}, "supply pin layer", f"found {sorted(layers)}")
    for layer in rules.get("supply_only_layers", []):
        report.check(layer in design.special_layers, f"{layer} carries the power mesh")


def check_macros(report, design, rules, masters, sizes):
    for master in masters:
        placed = [(name, location) for name, (kind, location) in design.components.items() if kind == master]
        wrong = [f"{name} {location[2] if location else 'unplaced'}" for name, location in placed
                 if not location or location[2] != ("N" if rules["orientation"] == "R0" else rules["orientation"])]
        report.check(placed and not wrong, f"{master} orientation {rules['orientation']}",
                     ", ".join(wrong[:4]) if wrong else f"{len(placed)} placed")


def check_channels(report, design, rules, sizes):
    width, _ = sizes["mesquite_port"]
    spots = sorted(location[0] for kind, location in design.components.values() if kind == "mesquite_port" and location)
    gaps = [round(b - (a + width), 3) for a, b in zip(spots, spots[1:])]
    widest = max(gaps, default=0.0)
    report.check(len(spots) == 8 and all(0 <= gap <= rules["max_channel_um"] for gap in gaps), "channels between partitions",
                 f"{len(spots)} partitions, channels {sorted(set(gaps))} um, at most {rules['max_channel_um']}")
    bottoms = {location[1] for kind, location in design.components.values() if kind == "mesquite_port" and location}
    core = core_of(design, rules)
    lift = rules.get("partition_lift_um", 0.0)
    report.check(all(abs(y - core[1] - lift) < 0.14 for y in bottoms), "partitions along the core's south edge",
                 f"at y = {sorted(bottoms)}, {lift} um above the core edge")


def check_keepouts(report, design, rules, sizes):
    halo = rules["macro_halo_um"]
    boxes = []
    for name, (master, location) in design.components.items():
        if location and master in sizes and master.startswith(("fakeram", "fakeregfile", "mesquite_port")):
            width, height = sizes[master]
            boxes.append((name, location[0] - halo, location[1] - halo, location[0] + width + halo, location[1] + height + halo))
    inside = []
    for name, (master, location) in design.components.items():
        if not location or master.startswith(("fakeram", "fakeregfile", "mesquite_port")) or master not in sizes:
            continue
        width, height = sizes[master]
        for macro, x0, y0, x1, y1 in boxes:
            if location[0] < x1 and location[0] + width > x0 and location[1] < y1 and location[1] + height > y0:
                if master.startswith("TAPCELL"):
                    continue
                inside.append(f"{name} by {macro}")
                break
    report.check(not inside, f"no cell within {halo} um of a macro", ", ".join(inside[:4]))


def trace_chains(design, count):
    """Follow each scan_in port to its scan_out, through buffers and lockup latches."""
    pins_of = defaultdict(dict)
    sinks = defaultdict(list)
    for net, connections in design.nets.items():
        for component, pin in connections:
            pins_of[component][pin] = net
            sinks[net].append((component, pin))

    def master(component):
        return design.components.get(component, ("", None))[0]

    def follow(net, seen):
        """The next chain element on a net: a flop's SI, a lockup latch, the output gate or the port."""
        frontier = [net]
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in sinks[net]:
                kind = master(component)
                if component == "PIN" and pin.startswith("scan_out"):
                    return ("port", pin)
                if kind.startswith("SDFH") and pin == "SI":
                    return ("flop", component)
                if kind.startswith("DLL") and pin == "D":
                    frontier.append(pins_of[component]["Q"])
                    seen.add(("lockup", component))
                if component.startswith("scan_out_gate") and pin == "A":
                    frontier.append(pins_of[component]["Y"])
                if re.match(r"(BUF|HB|INV)", kind) and pin == "A":
                    frontier.append(pins_of[component]["Y"])
        return None

    chains = []
    for chain in range(count):
        start = design.pins.get(f"scan_in[{chain}]")
        if not start:
            chains.append((chain, 0, 0, "no scan_in port", ""))
            continue
        flops, lockups, seen, last = 0, 0, set(), ""
        step = follow(start["net"], seen)
        end = "open"
        while step:
            if step[0] == "port":
                end = step[1]
                break
            flops += 1
            last = step[1]
            if flops > 100000:
                end = "loop"
                break
            step = follow(pins_of[step[1]].get("QN", ""), seen)
        lockups = sum(1 for item in seen if isinstance(item, tuple))
        chains.append((chain, flops, lockups, end, last))
    return chains


def check_chains(report, design, rules):
    chains = trace_chains(design, rules["chains"])
    flops_total = sum(1 for master, _ in design.components.values() if master.startswith("SDFH"))
    for chain, flops, lockups, end, last in chains:
        report.check(end == f"scan_out[{chain}]" and 0 < flops <= rules["max_chain_flops"], f"scan chain {chain}",
                     f"{flops} flops, {lockups} lockup latches, ends at {end}")
        report.check(not re.search(r"\.stage1(\[\d+\])?\$", last), f"scan chain {chain} ends off a synchronizer's first stage",
                     f"last flop {last}")
    chained = sum(flops for _, flops, _, _, _ in chains)
    report.check(chained == flops_total, "every scan flop on a chain", f"{chained} of {flops_total}")


def check_scan_enable(report, design, rules):
    """scan_en reaches every SE pin through a tree of buffers and inverters, none of them overloaded."""
    sinks, outputs = defaultdict(list), {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            sinks[net].append((component, pin))
            if pin == "Y":
                outputs[component] = net
    port = design.pins.get("scan_en")
    reached, widest, frontier = 0, 0, [port["net"]] if port else []
    while frontier:
        net = frontier.pop()
        loads = [(component, pin) for component, pin in sinks[net] if component != "PIN"]
        widest = max(widest, len(loads))
        for component, pin in loads:
            master = design.components.get(component, ("", None))[0]
            if pin == "SE" and master.startswith("SDFH"):
                reached += 1
            elif pin == "A" and re.match(r"(BUF|HB|INV)", master) and component in outputs:
                frontier.append(outputs[component])
    flops = sum(1 for master, _ in design.components.values() if master.startswith("SDFH"))
    report.check(reached == flops and widest <= rules["max_scan_enable_fanout"], "scan_en buffer tree",
                 f"reaches {reached} of {flops} scan flops, at most {widest} loads a net")


def kit_lefs():
    lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    return sorted(glob.glob(str(lef_dir / "asap7sc7p5t_28_*_1x_220121a.lef"))) + sorted(glob.glob(str(lef_dir / "fake*.lef")))


def check_level(level, def_path, rules, config, extra_lefs):
    report = Report(level)
    print(f"{level}: reading {def_path}")
    design = Def(def_path)
    sizes = lef_sizes(kit_lefs() + extra_lefs)
    if level == "port":
        check_utilization(report, design, rules, sizes)
    else:
        check_channels(report, design, rules, sizes)
        check_macros(report, design, rules, ["mesquite_port", "fakeram7_256x256"], sizes)
        check_keepouts(report, design, rules, sizes)
    check_pin_sides(report, design, rules)
    check_layers(report, design, rules, config)
    check_chains(report, design, rules)
    check_scan_enable(report, design, rules)
    return report.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/floorplan.toml")
    parser.add_argument("--port", help="placed DEF of the partition")
    parser.add_argument("--port-config", default="flow/mesquite_port.mk")
    parser.add_argument("--top", help="placed DEF of the top")
    parser.add_argument("--top-config", default="flow/mesquite_top.mk")
    parser.add_argument("--partition-lef", default="build/flow/port/views/mesquite_port.lef")
    parser.add_argument("--expect", help="file of the checks that must fail, one a line; passes only if exactly these fail")
    args = parser.parse_args()

    rules = tomllib.loads(Path(args.settings).read_text())
    failures = []
    if args.port:
        failures += check_level("port", args.port, rules["port"], args.port_config, [])
    if args.top:
        failures += check_level("top", args.top, rules["top"], args.top_config, [args.partition_lef])
    if not (args.port or args.top):
        parser.error("give --port, --top or both")
    if args.expect:
        expected = [line.strip() for line in Path(args.expect).read_text().splitlines() if line.strip()]
        missed = sorted(set(expected) - set(failures))
        extra = sorted(set(failures) - set(expected))
        if missed or extra:
            print(f"floorplan check: the bad case was not judged as expected; not caught: {missed}, unexpected: {extra}")
            sys.exit(1)
        print(f"floorplan check: the bad case failed as expected, on {len(expected)} checks")
        return
    if failures:
        print(f"floorplan check: {len(failures)} failed: {', '.join(failures)}")
        sys.exit(1)
    print("floorplan check: passed")


if __name__ == "__main__":
    main()
