#!/usr/bin/env python3
"""Fan-in cones that a functional ECO takes into a routed database."""

import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 512
MASK = (1 << WIDTH) - 1


class EcoError(Exception):
    pass


# Liberty

def read_liberty(paths):
    """Cells with their pins' directions, output functions and kind."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in text.splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
            if match and cell is None:
                cell = {"name": match.group(1), "inputs": [], "outputs": {}, "kind": "comb"}
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
                if match and pin is None:
                    pin = {"name": match.group(1), "direction": None, "function": None, "clock": False}
                    pin_depth = depth
                elif pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        pin["function"] = match.group(1)
                    if re.match(r"clock\s*:\s*true", stripped):
                        pin["clock"] = True
                elif re.match(r"(ff|latch)\s*\(", stripped):
                    cell["kind"] = "state"
                elif re.match(r"clock_gating_integrated_cell", stripped):
                    cell["kind"] = "gate"
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if pin["direction"] == "output":
                    cell["outputs"][pin["name"]] = pin["function"]
                elif pin["direction"] == "input":
                    cell["inputs"].append(pin["name"])
                    if pin["clock"]:
                        cell.setdefault("clocks", []).append(pin["name"])
                pin = None
            if cell is not None and depth <= cell_depth:
                cells.setdefault(cell["name"], cell)
                cell = None
    for cell in cells.values():
        if cell["kind"] == "comb" and any(function is None for function in cell["outputs"].values()):
            cell["kind"] = "other"
    return cells


def compile_function(function, inputs):
    """A Liberty function as a Python expression over WIDTH-bit words."""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("'", "")
    if text.strip() in ("0", "1"):
        return "MASK" if text.strip() == "1" else "0"
    for name in inputs:
        if not re.search(rf"\b{re.escape(name)}\b", text):
            continue
        text = re.sub(rf"\b{re.escape(name)}\b", f"v[{name!r}]", text)
    return f"(({text}) & MASK)"


# Netlist

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*|\d+'[bh][0-9a-fA-FxzXZ]+|\d+|[()\[\]{},;:.=#]")


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.ports = {}
        self.instances = {}
        self.parse(self.path.read_text())

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = [token.strip() if not token.startswith("\\") else token[1:].strip() for token in TOKEN.findall(text)]
        position = 0
        modules = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                modules += 1
                if modules > 1:
                    raise EcoError(f"{self.path}: more than one module")
                position = tokens.index(";", position) + 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                words = tokens[position + 1:end]
                width = None
                if words[:1] == ["["]:
                    width = (int(words[1]), int(words[3]))
                    words = words[5:]
                if token != "wire":
                    for name in words:
                        if name != ",":
                            self.ports[name] = (token, width)
                position = end + 1
            elif token == "endmodule":
                position += 1
            elif token == "assign":
                raise EcoError(f"{self.path}: assign statements are not handled")
            else:
                master = token
                name = tokens[position + 1]
                if tokens[position + 2] != "(":
                    raise EcoError(f"{self.path}: cannot read the statement at {master} {name}")
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise EcoError(f"{self.path}: {name} has a connection by order")
                    pin = tokens[position + 1]
                    position += 3
                    bits, position = self.expression(tokens, position)
                    if tokens[position] != ")":
                        raise EcoError(f"{self.path}: cannot read pin {pin} of {name}")
                    position += 1
                    pins[pin] = bits
                if tokens[position + 1] != ";":
                    raise EcoError(f"{self.path}: no ';' after {name}")
                position += 2
                self.instances[name] = (master, pins)

    def expression(self, tokens, position):
        """Bits of a connection, most significant first."""
        if tokens[position] == ")":
            return [], position
        if tokens[position] == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = self.expression(tokens, position)
                bits.extend(part)
            return bits, position + 1
        token = tokens[position]
        if re.match(r"\d+'b", token):
            return [f"const:{digit}" for digit in token.split("b")[1]], position + 1
        if tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                high, low = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)], position + 6
            return [f"{token}[{tokens[position + 2]}]"], position + 4
        if token in self.ports and self.ports[token][1] is not None:
            high, low = self.ports[token][1]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)], position + 1
        return [token], position + 1


def pin_bits(pin, bits):
    """Name each bit of a pin connection as the database's terminals are named."""
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]


# Design graph

class Design:
    def __init__(self, netlist, cells, blocks):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.kind = {}
        for name, (direction, width) in netlist.ports.items():
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", bit, None)
                else:
                    self.loads[bit].append(("port", bit, None))
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None and master not in blocks:
                raise EcoError(f"{netlist.path}: no Liberty cell {master} for {name}")
            self.kind[name] = cell["kind"] if cell else "block"
            for pin, bits in pins.items():
                for bit_pin, bit in pin_bits(pin, bits):
                    if cell and pin in cell["outputs"] or (not cell and bit_pin in blocks[master]["outputs"]):
                        if bit in self.driver:
                            raise EcoError(f"{netlist.path}: {bit} has two drivers")
                        self.driver[bit] = ("pin", name, bit_pin)
                    else:
                        self.loads[bit].append(("pin", name, bit_pin))

    def source(self, bit):
        """The boundary variable, or None for a combinational cell's output."""
        if bit.startswith("const:"):
            return bit
        driver = self.driver.get(bit)
        if driver is None:
            return "undriven"
        if driver[0] == "port":
            return f"port:{driver[1]}"
        name, pin = driver[1], driver[2]
        if self.kind[name] == "comb":
            return None
        return f"pin:{name}/{pin}"

    def evaluate(self):
        """A random word on every bit, the same word for the same boundary name."""
        values = {}
        compiled = {}
        for bit in list(self.driver) + [bit for bit in self.loads if bit not in self.driver]:
            if bit in values:
                continue
            stack = [bit]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                source = self.source(current)
                if source is not None:
                    values[current] = boundary_word(source)
                    stack.pop()
                    continue
                _, name, pin = self.driver[current]
                master, pins = self.netlist.instances[name]
                inputs = {}
                pending = []
                for input_pin in self.cells[master]["inputs"]:
                    connection = pins.get(input_pin)
                    if not connection:
                        inputs[input_pin] = 0
                        continue
                    input_bit = connection[0]
                    if input_bit in values:
                        inputs[input_pin] = values[input_bit]
                    else:
                        pending.append(input_bit)
                if pending:
                    if len(stack) > 200000:
                        raise EcoError(f"{self.netlist.path}: a combinational loop through {name}")
                    stack.extend(pending)
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = eval("lambda v: " + compile_function(self.cells[master]["outputs"][pin], self.cells[master]["inputs"]),
                                         {"MASK": MASK})
                values[current] = compiled[key](inputs)
                stack.pop()
        return values

    def endpoints(self):
        """Every pin that a cone ends on, by its name in either netlist."""
        ends = {}
        for name, (master, pins) in self.netlist.instances.items():
            kind = self.kind[name]
            if kind == "comb":
                continue
            cell = self.cells.get(master)
            clocks = set(cell.get("clocks", [])) if cell else set()
            for pin, bits in pins.items():
                for bit_pin, bit in pin_bits(pin, bits):
                    if self.driver.get(bit, ("", name, bit_pin))[1:] == (name, bit_pin):
                        continue
                    if pin in clocks or (kind == "block" and re.search(r"clk", pin)):
                        continue
                    ends[f"pin:{name}/{bit_pin}"] = bit
        for name, (direction, width) in self.netlist.ports.items():
            if direction != "output":
                continue
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                ends[f"port:{bit}"] = bit
        return ends

    def clock_driver(self, name):
        """The cell pin or port that drives an instance's clock pin."""
        master, pins = self.netlist.instances[name]
        clocks = self.cells[master].get("clocks", [])
        if not clocks:
            return None
        bit = pins[clocks[0]][0]
        driver = self.driver.get(bit)
        return (bit, driver[1] + "/" + str(driver[2]) if driver else "undriven")


def boundary_word(name):
    if name == "const:0":
        return 0
    if name == "const:1":
        return MASK
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{name}#{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest, "little") & MASK


# Cones

def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s$\[\]\\{};\"]", text) else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist of the released RTL, from the same synthesis")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--block", action="append", default=[], help="LEF of a hard block, for its pin directions")
    parser.add_argument("--expect", help="file of endpoint patterns that must be all that changed")
    parser.add_argument("--beside", help="file of new registers and the released register that each stands beside")
    parser.add_argument("--prefix", default="eco", help="start of the new cell and net names")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    args = parser.parse_args()

    try:
        print("eco cones: reading Liberty", flush=True)
        cells = read_liberty(args.lib)
        blocks = {}
        for path in args.block:
            blocks.update(read_block_pins(path))
        print(f"eco cones: {len(cells)} cells, {len(blocks)} blocks", flush=True)
        old = Design(Netlist(args.old), cells, blocks)
        new = Design(Netlist(args.new), cells, blocks)
        print(f"eco cones: old {len(old.netlist.instances)} instances, new {len(new.netlist.instances)}", flush=True)

        # Compare every endpoint's function by random words
        old_values = old.evaluate()
        new_values = new.evaluate()
        old_ends = old.endpoints()
        new_ends = new.endpoints()
        removed = sorted(set(old_ends) - set(new_ends))
        if removed:
            raise EcoError(f"{len(removed)} endpoints of the old netlist are gone, first {removed[0]}; removing registers is not handled")
        changed = []
        added = []
        for end, bit in sorted(new_ends.items()):
            if end not in old_ends:
                added.append(end)
            elif new_values[bit] != old_values[old_ends[end]]:
                changed.append(end)
        print(f"eco cones: {len(new_ends)} endpoints, {len(changed)} differ in random simulation, {len(added)} new", flush=True)

        # Prove the rest equal, since a rare condition can escape random words
        common = [end for end in sorted(new_ends) if end in old_ends and end not in changed]
        unproved = prove_equal(old, new, old_ends, new_ends, common, cells, Path(args.out).parent)
        print(f"eco cones: {len(common) - len(unproved)} of {len(common)} endpoints proved unchanged, "
              f"{len(unproved)} not proved and taken as changed", flush=True)
        changed = sorted(changed + unproved)
        for end in changed[:40]:
            print(f"  changed {end}")
        for end in added[:40]:
            print(f"  new     {end}")
        if len(changed) > 40 or len(added) > 40:
            print("  ...")

        # Compare the clocks of the registers both netlists have
        for name in new.netlist.instances:
            if new.kind[name] not in ("state", "gate") or name not in old.netlist.instances:
                continue
            new_clock = new.clock_driver(name)
            old_clock = old.clock_driver(name)
            if (new_clock and new_clock[1]) != (old_clock and old_clock[1]):
                raise EcoError(f"the clock of {name} changed, from {old_clock} to {new_clock}")

        if args.expect:
            patterns = [line.split("#")[0].strip() for line in Path(args.expect).read_text().splitlines()]
            patterns = [pattern for pattern in patterns if pattern]
            for end in changed + added:
                if not any(re.fullmatch(pattern, end) for pattern in patterns):
                    raise EcoError(f"{end} changed, and the ECO's list of expected endpoints does not name it")
            for pattern in patterns:
                if not any(re.fullmatch(pattern, end) for end in changed + added):
                    raise EcoError(f"the expected endpoint pattern {pattern} matched no changed endpoint")

        beside = read_beside(args.beside) if args.beside else {}
        write_patch(args.out, new, changed, added, cells, beside, args.prefix)
    except EcoError as error:
        print(f"eco cones ERROR: {error}")
        return 2
    return 0


def truth_rows(cell, pin):
    """On-set rows of one output over the cell's inputs."""
    inputs = cell["inputs"]
    function = eval("lambda v: " + compile_function(cell["outputs"][pin], inputs), {"MASK": 1})
    rows = []
    for code in range(1 << len(inputs)):
        values = {name: (code >> index) & 1 for index, name in enumerate(inputs)}
        if function(values) & 1:
            rows.append("".join(str(values[name]) for name in inputs))
    return rows


def prove_equal(old, new, old_ends, new_ends, common, cells, work):
    """Endpoints whose old and new functions a SAT sweep does not prove equal."""
    inputs = {}
    lines = []
    tables = {}

    def net(design, prefix, bit):
        source = design.source(bit)
        if source is None:
            return f"{prefix}{design.index[bit]}"
        if source == "const:0" or source == "const:1":
            return source.replace(":", "_")
        if source not in inputs:
            inputs[source] = f"in{len(inputs)}"
        return inputs[source]

    for design, prefix in ((old, "a"), (new, "b")):
        design.index = {}
        for bit, driver in design.driver.items():
            if driver[0] == "pin" and design.kind[driver[1]] == "comb":
                design.index[bit] = len(design.index)
        for bit, (_, name, pin) in design.driver.items():
            if bit not in design.index:
                continue
            master, pins = design.netlist.instances[name]
            cell = cells[master]
            key = (master, pin)
            if key not in tables:
                tables[key] = truth_rows(cell, pin)
            operands = []
            for input_pin in cell["inputs"]:
                connection = pins.get(input_pin)
                operands.append(net(design, prefix, connection[0]) if connection else "const_0")
            lines.append(".names " + " ".join(operands + [f"{prefix}{design.index[bit]}"]))
            lines.extend(f"{row} 1" for row in tables[key])
    outputs = []
    for number, end in enumerate(common):
        first = net(old, "a", old_ends[end])
        second = net(new, "b", new_ends[end])
        outputs.append(f"x{number}")
        lines.append(f".names {first} {second} x{number}")
        lines.extend(["10 1", "01 1"])
    header = [".model miter", ".inputs " + " ".join(sorted(inputs.values())), ".outputs " + " ".join(outputs),
              ".names const_0", ".names const_1", "1"]
    work.mkdir(parents=True, exist_ok=True)
    miter = work / "miter.blif"
    swept = work / "miter_swept.blif"
    miter.write_text("\n".join(header + lines + [".end"]) + "\n")
    print(f"eco cones: SAT sweep of {len(common)} endpoint pairs ({miter})", flush=True)
    command = ["yosys-abc", "-c", f"read_blif {miter}; strash; fraig -C 20000; write_blif {swept}"]
    result = subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    (work / "miter.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not swept.exists():
        raise EcoError(f"the SAT sweep did not run (exit {result.returncode}), see {work / 'miter.log'}")
    constant = set()
    text = swept.read_text().replace("\\\n", " ")
    blocks = re.split(r"\n(?=\.)", text)
    for block in blocks:
        rows = block.strip().splitlines()
        words = rows[0].split()
        # A constant 0 is written with no row, or with the single row ' 0'
        zero = len(rows) == 1 or (len(rows) == 2 and rows[1].strip() == "0")
        if words[:1] == [".names"] and len(words) == 2 and zero and re.fullmatch(r"x\d+", words[1]):
            constant.add(int(words[1][1:]))
    return [end for number, end in enumerate(common) if number not in constant]


def read_block_pins(path):
    """Output pins of the macros in a LEF, bit by bit."""
    blocks = {}
    macro = None
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
            blocks[macro] = {"outputs": set()}
        elif words[:1] == ["PIN"] and macro:
            pin = words[1]
        elif words[:1] == ["DIRECTION"] and pin and words[1] == "OUTPUT":
            blocks[macro]["outputs"].add(pin)
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
    return blocks


def write_patch(path, design, changed, added, cells, beside, prefix):
    """The cones of the changed and new endpoints as Tcl lists."""
    new_registers = sorted({end[4:].split("/")[0] for end in added if end.startswith("pin:")})
    for name in new_registers:
        if design.kind[name] != "state":
            raise EcoError(f"new endpoint on {name}, which is no register; only new registers are handled")

    # Walk each cone back to registers, ports and blocks
    # A cell that the RTL instantiates by name, such as a reset bypass or a
    # clock select, is joined where it stands and never copied
    cone = []
    seen = set()
    references = {}
    for end in changed + added:
        bit = end_bit(design, end)
        stack = [bit]
        while stack:
            current = stack.pop()
            source = design.source(current)
            if source is None and not re.fullmatch(r"_\d+_", design.driver[current][1]):
                source = f"pin:{design.driver[current][1]}/{design.driver[current][2]}"
            if source is not None:
                references[current] = source
                continue
            _, name, _ = design.driver[current]
            if name in seen:
                continue
            seen.add(name)
            cone.append(name)
            master, pins = design.netlist.instances[name]
            for input_pin in cells[master]["inputs"]:
                if pins.get(input_pin):
                    stack.append(pins[input_pin][0])
    for bit, source in references.items():
        if source == "undriven":
            raise EcoError(f"the cone reaches the undriven net {bit}")

    # Name the new nets
    net_names = {}

    def net_reference(bit):
        if bit in references:
            source = references[bit]
            if source.startswith("const:"):
                return ["const", source[6:]]
            if source.startswith("port:"):
                return ["port", source[5:]]
            name, pin = source[4:].rsplit("/", 1)
            if name in new_registers:
                return ["new", f"{prefix}_q_{new_registers.index(name)}"]
            return ["pin", name, pin]
        if bit not in net_names:
            net_names[bit] = f"{prefix}_net_{len(net_names)}"
        return ["new", net_names[bit]]

    lines = [
        "# ECO patch, written by scripts/eco_cones.py: do not edit",
        f"# new netlist {design.netlist.path}",
        "",
    ]
    lines.append("set eco_cells {")
    for index, name in enumerate(cone):
        master, pins = design.netlist.instances[name]
        connections = []
        for pin, bits in pins.items():
            connections.append(" ".join(tcl_word(word) for word in [pin] + net_reference(bits[0])))
        lines.append(f"  {{{prefix}_cell_{index} {master} {{{' '.join('{' + c + '}' for c in connections)}}} {tcl_word(name)}}}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_registers {")
    for index, name in enumerate(new_registers):
        master, pins = design.netlist.instances[name]
        clock_bit = pins["CLK"][0]
        siblings = [load[1] for load in design.loads[clock_bit]
                    if load[0] == "pin" and load[2] == "CLK" and design.kind[load[1]] == "state" and load[1] not in new_registers]
        if not siblings:
            raise EcoError(f"no released register shares the clock of {name}")
        chosen = [other for pattern, other in beside.items() if re.fullmatch(pattern, name)]
        if chosen:
            if chosen[0] not in siblings:
                raise EcoError(f"{chosen[0]}, named to stand beside {name}, is not on its clock")
            sibling = chosen[0]
        else:
            sibling = max(siblings, key=lambda other: (common_prefix(other, name), other))
        print(f"eco cones: {name} beside {sibling}")
        data = " ".join(tcl_word(word) for word in net_reference(pins["D"][0]))
        lines.append(f"  {{{tcl_word(name)} {master} {{{data}}} {prefix}_q_{index} {tcl_word(sibling)}}}")
    lines.append("}")
    lines.append("")
    lines.append("set eco_endpoints {")
    for end in changed:
        bit = end_bit(design, end)
        target = " ".join(tcl_word(word) for word in net_reference(bit))
        if end.startswith("port:"):
            lines.append(f"  {{port {tcl_word(end[5:])} {{{target}}}}}")
        else:
            name, pin = end[4:].rsplit("/", 1)
            lines.append(f"  {{pin {tcl_word(name)} {tcl_word(pin)} {{{target}}}}}")
    lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"eco cones: {len(cone)} cells, {len(new_registers)} new registers, {len(changed)} endpoints moved, "
          f"{len(net_names)} new nets, {len(references)} nets joined; patch in {path}")


def read_beside(path):
    """Lines of a new register's name pattern and the released register beside it."""
    beside = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2:
            raise EcoError(f"{path}: cannot read the line {line!r}")
        beside[words[0]] = words[1]
    return beside


def end_bit(design, end):
    if end.startswith("port:"):
        return end[5:]
    name, pin = end[4:].rsplit("/", 1)
    master, pins = design.netlist.instances[name]
    for bit_pin, bit in [pair for key, bits in pins.items() for pair in pin_bits(key, bits)]:
        if bit_pin == pin:
            return bit
    raise EcoError(f"no pin {pin} on {name}")


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


if __name__ == "__main__":
    sys.exit(main())
