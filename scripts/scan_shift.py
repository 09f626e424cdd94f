#!/usr/bin/env python3
"""Scan shift simulation of the placed netlists."""

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
import time
import tomllib
import traceback
from collections import defaultdict
from pathlib import Path

FLOW_BUILD = Path("build/flow")
MACRO_SOURCES = Path("rtl/macros")
STAGE_NETLISTS = {"place": "place/3_place.v", "final": "final/6_final.v"}
LEVELS = {
    "port": {"module": "mesquite_port", "clocks": ["core_clk", "port_clk", "ring_clk"]},
    "top": {"module": "mesquite_top", "clocks": ["scan_clk"]},
}
PARTITION = "mesquite_port"
TOP_OWN_CHAINS = 8
PARTITION_CHAINS = 4
KIT_PRIMITIVES = {"and", "or", "not", "buf", "nand", "nor", "xor", "xnor"}
VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# The kit models its flops and latches with UDPs, whose outputs change in the
# active region. In a zero-delay shift a new QN then races into the next SI on
# the same edge, and a chain shifts about two stages per clock. These cells get
# plain models with non-blocking updates instead.
BEHAVIOUR = [
    (r"SDFHx\d", "output reg QN, input D, SE, SI, CLK",
     "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"SDFLx\d", "output reg QN, input D, SE, SI, CLK",
     "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"DFFHQNx\d", "output reg QN, input D, CLK", "always @(posedge CLK) QN <= ~D;"),
    (r"DFFLQNx\d", "output reg QN, input D, CLK", "always @(negedge CLK) QN <= ~D;"),
    (r"DFFHQx\d", "output reg Q, input D, CLK", "always @(posedge CLK) Q <= D;"),
    (r"DFFLQx\d", "output reg Q, input D, CLK", "always @(negedge CLK) Q <= D;"),
    (r"DHLx\d", "output reg Q, input D, CLK", "always_latch if (CLK) Q = D;"),
    (r"DLLx\d", "output reg Q, input D, CLK", "always_latch if (!CLK) Q = D;"),
    (r"ICGx\w+", "output GCLK, input ENA, SE, CLK",
     "reg open_enable;\n  always_latch if (!CLK) open_enable = ENA | SE;\n  assign GCLK = CLK & open_enable;"),
    (r"DFFASRHQNx\d", "output reg QN, input D, RESETN, SETN, CLK",
     "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
     "    if (!RESETN) QN <= 1'b1;\n    else if (!SETN) QN <= 1'b0;\n    else QN <= ~D;"),
]


class CheckError(Exception):
    pass


def cell_kind(master):
    if re.match(r"SDF[HL]x", master):
        return "flop"
    if re.match(r"D[HL]Lx", master):
        return "latch"
    if re.match(r"(BUF|HB)", master):
        return "buffer"
    if re.match(r"INV", master):
        return "inverter"
    if re.match(r"AND2x", master):
        return "and2"
    return None


def bit_name(key):
    """Verilog text of a bit key ("name index" for a vector bit)."""
    if " " in key:
        name, index = key.rsplit(" ", 1)
        return f"{name}{' ' if name.startswith(chr(92)) else ''}[{index}]"
    return key + (" " if key.startswith("\\") else "")


def is_constant(key):
    return key[0].isdigit() or key[0] == "'"


# Netlist reader

TOKEN = re.compile(r"(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
                   r"|([()\[\]{}:;,.=#])|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


class Instance:
    __slots__ = ("master", "name", "pins", "close")

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.close = 0


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.supplies = {}
        self.body = 0
        self.end = 0

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name} {index}" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for name in self.ports if self.directions.get(name) == direction for bit in self.bits(name)]


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.exists():
            raise CheckError(f"no netlist {path}")
        self.text = self.path.read_text()
        self.tokens = []
        for found in TOKEN.finditer(self.text):
            kind = found.lastindex
            if kind == 5:
                continue
            if kind == 6:
                line = self.text.count("\n", 0, found.start()) + 1
                raise CheckError(f"{path}:{line}: unexpected character {found[0]!r}")
            self.tokens.append((found[0], found.start(), found.end()))
        self.position = 0
        self.modules = {}
        while self.position < len(self.tokens):
            if self.peek() != "module":
                self.fail("module expected")
            module = self.module()
            self.modules[module.name] = module
        del self.tokens

    def peek(self, ahead=0):
        position = self.position + ahead
        return self.tokens[position][0] if position < len(self.tokens) else ""

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, text):
        if self.peek() != text:
            self.fail(f"{text!r} expected")
        return self.take()

    def fail(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][1]
        line = self.text.count("\n", 0, offset) + 1
        raise CheckError(f"{self.path}:{line}: {message}, found {self.peek()!r}")

    def module(self):
        self.expect("module")
        module = Module(self.take()[0])
        if self.peek() == "#":
            self.skip_group()
        self.expect("(")
        while self.peek() != ")":
            word = self.take()[0]
            if word in ("input", "output", "inout"):
                self.fail("ANSI port lists are not read")
            if word != ",":
                module.ports.append(word)
        self.expect(")")
        module.body = self.expect(";")[2]
        while True:
            word = self.peek()
            if word == "endmodule":
                module.end = self.take()[1]
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "logic", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression(module)[0]
                    self.expect("=")
                    right = self.expression(module)[0]
                    if len(left) != len(right):
                        self.fail("assignment of unequal widths")
                    module.assigns.append((left, right))
                    if self.take()[0] == ";":
                        break
            else:
                module.instances.append(self.instance(module))

    def declaration(self, module):
        kind = self.take()[0]
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        span = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take()[0])
            self.expect(":")
            lsb = int(self.take()[0])
            self.expect("]")
            span = (msb, lsb)
        while True:
            name = self.take()[0]
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            elif kind.startswith("supply"):
                module.supplies[name] = kind[-1]
            if self.take()[0] == ";":
                return

    def instance(self, module):
        master = self.take()[0]
        if self.peek() == "#":
            self.skip_group()
        instance = Instance(master, self.take()[0])
        self.expect("(")
        while self.peek() == ".":
            self.take()
            pin = self.take()[0].lstrip("\\")
            opening = self.expect("(")
            if self.peek() == ")":
                instance.pins[pin] = ([], opening[2], self.tokens[self.position][1])
            else:
                instance.pins[pin] = self.expression(module)
            self.expect(")")
            if self.peek() == ",":
                self.take()
        instance.close = self.expect(")")[1]
        self.expect(";")
        return instance

    def expression(self, module):
        """Bits of an expression, most significant first, with its text span."""
        first = self.tokens[self.position][1]
        if self.peek() == "{":
            self.take()
            bits = []
            if self.peek(1) == "{":
                count = int(self.take()[0])
                inner = self.expression(module)[0]
                bits = inner * count
                self.expect("}")
            else:
                while True:
                    bits += self.expression(module)[0]
                    if self.peek() != ",":
                        break
                    self.take()
            last = self.expect("}")[2]
            return bits, first, last
        word, _, last = self.take()
        if word[0].isdigit() or word[0] == "'":
            return self.constant(word), first, last
        if self.peek() == "[":
            self.take()
            msb = int(self.take()[0])
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = int(self.take()[0])
            last = self.expect("]")[2]
            step = -1 if msb >= lsb else 1
            return [f"{word} {index}" for index in range(msb, lsb + step, step)], first, last
        if word in module.supplies:
            return [f"1'b{module.supplies[word]}"], first, last
        return module.bits(word), first, last

    def constant(self, word):
        found = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", word)
        if not found:
            self.fail("sized constant expected")
        width = int(found[1] or 32)
        digits = found[3].replace("_", "").lower()
        if found[2].lower() == "b":
            text = digits
        elif any(c in "xz?" for c in digits):
            text = "x" * width
        else:
            text = format(int(digits, {"o": 8, "d": 10, "h": 16}[found[2].lower()]), "b")
        text = text.rjust(width, "0")[-width:]
        return [f"1'b{c if c in '01' else 'x'}" for c in text]

    def skip_group(self):
        self.take()
        self.expect("(")
        depth = 1
        while depth:
            word = self.take()[0]
            depth += {"(": 1, ")": -1}.get(word, 0)


# Cell models

class Library:
    """Pin directions and simulation models of every master in use."""

    def __init__(self, flow_home, netlists):
        self.models = {}
        self.sources = {}
        self.pins = {}
        self.kit = {}
        kit_dir = Path(flow_home) / "platforms/asap7/verilog/stdcell"
        if not kit_dir.is_dir():
            raise CheckError("no cell models in $FLOW_HOME/platforms/asap7/verilog/stdcell")
        for path in sorted(kit_dir.glob("asap7sc7p5t_*_RVT_*.v")):
            text = path.read_text()
            for found in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.S | re.M):
                self.kit.setdefault(found[1], found[0])
        self.modules = {}
        for netlist in netlists:
            self.modules.update(netlist.modules)

    def resolve(self, masters):
        missing = []
        for master in sorted(masters):
            if master in self.pins:
                continue
            if master in self.modules:
                module = self.modules[master]
                self.pins[master] = {name: module.directions[name] for name in module.ports}
                self.sources[master] = "netlist"
                continue
            if self.macro(master) or self.from_kit(master) or self.behaviour(master) or self.physical(master):
                continue
            missing.append(master)
        if missing:
            raise CheckError("no simulation model for " + ", ".join(missing))

    def text(self):
        return "".join(self.models[name] for name in sorted(self.models))

    def from_kit(self, master):
        found = VT_SUFFIX.match(master)
        if not found or found[1] + "R" not in self.kit:
            return False
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", self.kit[found[1] + "R"], flags=re.S)
        function = text.split(";", 1)[1]
        if not set(re.findall(r"^\s*(\w+)\s*\(", function, re.M)) <= KIT_PRIMITIVES:
            return False
        self.pins[master] = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", function, re.M):
            for name in names.split(","):
                self.pins[master][name.strip()] = direction
        if found[2] != "R":
            text = re.sub(rf"\b{found[1]}R\b", master, text)
        self.models[master] = text + "\n"
        self.sources[master] = "kit" if found[2] == "R" else f"kit, mapped from {found[1]}R"
        return True

    def behaviour(self, master):
        found = VT_SUFFIX.match(master)
        for pattern, ports, body in BEHAVIOUR if found else []:
            if re.fullmatch(pattern + "_ASAP7_75t_", found[1]):
                self.models[master] = f"module {master} ({ports});\n  {body}\nendmodule\n"
                self.sources[master] = "behavioural"
                self.pins[master] = {}
                for group in ports.split(", "):
                    words = group.split()
                    if words[0] in ("input", "output"):
                        direction = words[0]
                    self.pins[master][words[-1]] = direction
                return True
        return False

    def physical(self, master):
        if not PHYSICAL_ONLY.match(master):
            return False
        self.models[master] = f"module {master};\nendmodule\n"
        self.sources[master] = "empty"
        self.pins[master] = {}
        return True

    def macro(self, master):
        path = MACRO_SOURCES / f"{master}.sv"
        if not path.exists():
            return False
        ports = re.findall(r"\b(input|output)\s+logic\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)", path.read_text())
        if not ports:
            return False
        # Stub outputs carry an unset variable, which the simulation randomizes like an X
        declarations = [f"{direction} logic {span + ' ' if span else ''}{name}" for direction, span, name in ports]
        unknown = "".join(f"  logic {span + ' ' if span else ''}{name}_unknown;\n  assign {name} = {name}_unknown;\n"
                          for direction, span, name in ports if direction == "output")
        self.models[master] = f"module {master} (\n  " + ",\n  ".join(declarations) + f"\n);\n{unknown}endmodule\n"
        self.sources[master] = "stub"
        self.pins[master] = {name: direction for direction, span, name in ports}
        return True

    def outputs(self, master):
        return {pin for pin, direction in self.pins[master].items() if direction == "output"}

    def inputs(self, master):
        return [pin for pin, direction in self.pins[master].items() if direction == "input"]


# Connectivity and chain tracing

class Connectivity:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.driver = {}
        self.loads = defaultdict(list)
        self.multiple = []
        for bit in module.port_bits("input"):
            self.drive(bit, ("port", bit))
        for bit in module.port_bits("output"):
            self.loads[self.find(bit)].append(("port", bit))
        for left, right in module.assigns:
            for bit in left + right:
                if is_constant(bit):
                    self.drive(bit, ("const", bit))
        self.floating = []
        for number, instance in enumerate(module.instances):
            outputs = library.outputs(instance.master)
            shape = library.pins[instance.master]
            for pin, (bits, _, _) in instance.pins.items():
                base, index = pin, None
                found = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if found and found[1] in shape:
                    base, index = found[1], int(found[2])
                if base not in shape:
                    raise CheckError(f"{instance.name}: {instance.master} has no pin {pin}")
                span = library.modules[instance.master].ranges.get(base) if instance.master in library.modules else None
                for position, bit in enumerate(bits):
                    if index is None and span:
                        msb, lsb = span
                        bit_index = msb - position if msb >= lsb else msb + position
                    else:
                        bit_index = index
                    if base in outputs:
                        self.drive(bit, ("pin", number, base, bit_index))
                    elif not is_constant(bit):
                        self.loads[self.find(bit)].append(("pin", number, base, bit_index))
                if not bits and base not in outputs:
                    self.floating.append((number, pin))
            for pin in library.inputs(instance.master):
                if pin not in instance.pins and not any(name.startswith(pin + "[") for name in instance.pins):
                    self.floating.append((number, pin))
        self.undriven = [root for root in self.loads if root not in self.driver]

    def find(self, key):
        parent = self.parent
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while key != root:
            parent[key], key = root, parent.get(key, key)
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if is_constant(a):
                a, b = b, a
            self.parent[a] = b

    def drive(self, bit, source):
        root = self.find(bit)
        if root in self.driver and self.driver[root] != source:
            self.multiple.append(root)
            return
        self.driver[root] = source

    def pin_bit(self, instance, pin, index=None):
        """Bit on an instance pin, or None when the pin is open."""
        if pin in instance.pins:
            bits = instance.pins[pin][0]
            if not bits:
                return None
            if index is None:
                return bits[0]
            msb, lsb = self.library.modules[instance.master].ranges[pin]
            position = msb - index if msb >= lsb else index - msb
            return bits[position]
        if index is not None and f"{pin}[{index}]" in instance.pins:
            bits = instance.pins[f"{pin}[{index}]"][0]
            return bits[0] if bits else None
        return None


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.lockups = []
        self.inverters = 0
        self.inner = []
        self.start = None
        self.broken = None

    @property
    def length(self):
        return len(self.flops) + sum(chain.length for _, chain in self.inner)

    @property
    def lockup_count(self):
        return len(self.lockups) + sum(chain.lockup_count for _, chain in self.inner)

    @property
    def inversions(self):
        return len(self.flops) + self.inverters + sum(chain.inversions for _, chain in self.inner)


class Tracer:
    def __init__(self, library):
        self.library = library
        self.connectivity = {}
        self.cache = {}

    def of(self, module):
        if module.name not in self.connectivity:
            self.connectivity[module.name] = Connectivity(module, self.library)
        return self.connectivity[module.name]

    def reaches_test_mode(self, connectivity, bit):
        for _ in range(64):
            if bit is None:
                return False
            source = connectivity.driver.get(connectivity.find(bit))
            if source is None:
                return False
            if source[0] == "port":
                return source[1] == "test_mode"
            if source[0] != "pin":
                return False
            instance = connectivity.module.instances[source[1]]
            if cell_kind(instance.master) not in ("buffer", "inverter"):
                return False
            bit = connectivity.pin_bit(instance, "A")
        return False

    def trace(self, module, index):
        """Follow scan_out[index] back to a scan_in port."""
        key = (module.name, index)
        if key in self.cache:
            return self.cache[key]
        connectivity = self.of(module)
        chain = Chain(index)
        bit = f"scan_out {index}"
        seen = set()
        while chain.broken is None and chain.start is None:
            root = connectivity.find(bit)
            if root in seen:
                chain.broken = f"loops at {bit_name(bit).strip()}"
                break
            seen.add(root)
            source = connectivity.driver.get(root)
            if source is None:
                chain.broken = f"net {bit_name(bit).strip()} is undriven"
            elif source[0] == "const":
                chain.broken = f"net {bit_name(bit).strip()} is tied to {source[1]}"
            elif source[0] == "port":
                name, _, number = source[1].partition(" ")
                if name == "scan_in":
                    chain.start = int(number)
                else:
                    chain.broken = f"reaches input {bit_name(source[1]).strip()}"
            else:
                bit = self.step(connectivity, chain, source)
                if bit is None and chain.broken is None:
                    chain.broken = "open pin"
        chain.flops.reverse()
        chain.lockups.reverse()
        chain.inner.reverse()
        self.cache[key] = chain
        return chain

    def step(self, connectivity, chain, source):
        _, number, pin, index = source
        instance = connectivity.module.instances[number]
        name = instance.name.lstrip("\\")
        kind = cell_kind(instance.master)
        if instance.master == PARTITION and pin == "scan_out":
            inner = self.trace(self.library.modules[PARTITION], index)
            if inner.broken:
                chain.broken = f"{name} chain {index} {inner.broken}"
                return None
            chain.inner.append((name, inner))
            bit = connectivity.pin_bit(instance, "scan_in", inner.start)
            if bit is None:
                chain.broken = f"{name}.scan_in[{inner.start}] is not connected"
            return bit
        if kind == "flop" and pin == "QN":
            chain.flops.append(name)
            bit = connectivity.pin_bit(instance, "SI")
            if bit is None:
                chain.broken = f"SI of {name} is not connected"
            return bit
        if kind == "latch" and pin == "Q":
            chain.lockups.append(name)
            return connectivity.pin_bit(instance, "D")
        if kind in ("buffer", "inverter"):
            chain.inverters += kind == "inverter"
            return connectivity.pin_bit(instance, "A")
        if kind == "and2":
            sides = [side for side in ("A", "B")
                     if not self.reaches_test_mode(connectivity, connectivity.pin_bit(instance, side))]
            if len(sides) == 1:
                return connectivity.pin_bit(instance, sides[0])
        chain.broken = f"passes through {instance.master} {name}.{pin}"
        return None

    def forward(self, module, index):
        """Flops that scan_in[index] reaches before the path ends."""
        connectivity = self.of(module)
        flops = []
        bit = f"scan_in {index}"
        seen = set()
        while bit is not None and bit not in seen:
            seen.add(bit)
            bit, flop = self.next_stage(connectivity, bit)
            if flop:
                flops.append(flop)
        return flops

    def next_stage(self, connectivity, bit):
        """Output bit and flop name of the first flop or latch fed by a bit, through buffers."""
        frontier = [bit]
        for _ in range(16):
            following = []
            for current in frontier:
                for load in connectivity.loads.get(connectivity.find(current), []):
                    if load[0] != "pin":
                        continue
                    instance = connectivity.module.instances[load[1]]
                    kind = cell_kind(instance.master)
                    if kind == "flop" and load[2] == "SI":
                        return connectivity.pin_bit(instance, "QN"), instance.name.lstrip("\\")
                    if kind == "latch" and load[2] == "D":
                        return connectivity.pin_bit(instance, "Q"), None
                    if kind in ("buffer", "inverter"):
                        following.append(connectivity.pin_bit(instance, "Y"))
            frontier = [bit for bit in following if bit is not None]
            if not frontier:
                break
        return None, None


# Stitch report

def read_report(path):
    chains = {}
    lockups = defaultdict(list)
    if not Path(path).exists():
        raise CheckError(f"no stitch report {path}")
    for line in Path(path).read_text().splitlines():
        words = line.replace("\\", "").split()
        if words[:1] == ["chain"]:
            chains[int(words[1])] = {"flops": int(words[3]), "first": words[5], "last": words[7]}
        elif words[:1] == ["lockup"]:
            lockups[int(words[1].split("_")[2])].append(words[1])
    for number, chain in chains.items():
        chain["lockups"] = lockups.get(number, [])
    return chains


# Simulation

BENCH_MAIN = r"""
#include "Vscan_bench.h"
#include "verilated.h"
#include <cstdio>
#include <memory>

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto bench = std::make_unique<Vscan_bench>(context.get());
  FILE* stimulus = fopen(argv[1], "r");
  FILE* response = fopen(argv[2], "w");
  if (!stimulus || !response) return 2;
  unsigned long long value;

  // Sample the outputs in the low phase, then clock the next bit in
  while (fscanf(stimulus, "%llx", &value) == 1) {
    bench->chain_in = value;
    bench->clock = 0;
    bench->eval();
    fprintf(response, "%llx\n", (unsigned long long)bench->chain_out);
    bench->clock = 1;
    bench->eval();
  }
  bench->final();
  fclose(response);
  return 0;
}
"""


def write_bench(path, module, clocks, chain_count):
    lines = []
    for name in module.ports:
        direction = module.directions[name]
        if name == "scan_in":
            value = "chain_in"
        elif name == "scan_out":
            value = "chain_out"
        elif name in clocks:
            value = "clock"
        elif name in ("test_mode", "scan_en") or name.startswith("rst_"):
            value = "'1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        lines.append(f"    .{name}({value})")
    path.write_text(
        "module scan_bench (\n"
        "  input  logic clock,\n"
        f"  input  logic [{chain_count - 1}:0] chain_in,\n"
        f"  output logic [{chain_count - 1}:0] chain_out\n"
        ");\n\n"
        f"  {module.name} dut (\n" + ",\n".join(lines) + "\n  );\n\nendmodule\n")


def simulation_copy(netlist, tracer, destination):
    """Netlist text in which every open input and undriven net reads an unset variable."""
    edits = []
    for module in netlist.modules.values():
        connectivity = tracer.of(module)
        count = 0
        lines = []
        for number, pin in connectivity.floating:
            instance = module.instances[number]
            if pin in instance.pins:
                _, start, end = instance.pins[pin]
                edits.append((start, end, f"scan_unknown[{count}]"))
            else:
                edits.append((instance.close, instance.close, f", .{pin}(scan_unknown[{count}])"))
            count += 1
        for root in connectivity.undriven:
            lines.append(f" assign {bit_name(root)} = scan_unknown[{count}];\n")
            count += 1
        if count:
            lines.insert(0, f" logic [{count - 1}:0] scan_unknown;\n")
            edits.append((module.end, module.end, "".join(lines)))
    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    destination.write_text(text)


def verilate(work, sources, jobs, compile_opt):
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(jobs), "--no-timing",
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-PINCONNECTEMPTY",
               "--top-module", "scan_bench", "--Mdir", str(work / "obj"), "-o", "scan_sim",
               "-MAKEFLAGS", f"OPT_FAST={compile_opt}", "-MAKEFLAGS", f"OPT_SLOW={compile_opt}",
               "-MAKEFLAGS", f"OPT_GLOBAL={compile_opt}",
               *[str(source) for source in sources]]
    log = work / "verilator.log"
    start = time.time()
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    if status:
        errors = [line for line in log.read_text(errors="replace").splitlines() if "%Error" in line]
        raise CheckError(f"Verilator failed (exit {status}, log {log}): " + "; ".join(errors[:5]))
    return seconds


def run_simulation(work, stimulus, reset, seed):
    response = work / f"response_reset{reset}.txt"
    command = [str(work / "obj/scan_sim"), str(work / "stimulus.txt"), str(response),
               f"+verilator+rand+reset+{reset}", f"+verilator+seed+{seed}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        raise CheckError(f"simulation with reset mode {reset} exited with {result.returncode}: "
                         f"{result.stderr.strip()[:300]}")
    values = [int(line, 16) for line in response.read_text().split()]
    if len(values) != len(stimulus):
        raise CheckError(f"simulation with reset mode {reset} wrote {len(values)} of {len(stimulus)} cycles")
    return values


def stream(values, chain):
    """A chain's bits over the cycles as one integer, cycle 0 in bit 0."""
    number = 0
    for cycle, value in enumerate(values):
        number |= ((value >> chain) & 1) << cycle
    return number


def delay_match(output, source, cycles, delay, invert):
    window = cycles - delay
    mask = (1 << window) - 1
    expected = source ^ (mask if invert else 0)
    return ((output >> delay) ^ expected) & mask == 0


def measure(output, source, cycles, shortest):
    for delay in range(0, cycles - shortest + 1):
        for invert in (False, True):
            if delay_match(output, source, cycles, delay, invert):
                return delay, invert
    return None


# Level check

class LevelResult:
    def __init__(self, level):
        self.level = level
        self.failing = set()
        self.problems = []


def check_level(level, netlists, reports, work, args):
    """Trace, simulate and judge every chain of one level."""
    setting = LEVELS[level]
    result = LevelResult(level)
    work.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")

    # Read the netlists
    start = time.time()
    parsed = []
    for path in netlists:
        parsed.append(Netlist(path))
        digest = hashlib.sha256(parsed[-1].text.encode()).hexdigest()[:12]
        print(f"{level}: read {path} (sha256 {digest})", flush=True)
    modules = {}
    for netlist in parsed:
        for name, module in netlist.modules.items():
            if name in modules:
                raise CheckError(f"module {name} is defined twice")
            modules[name] = module
    if setting["module"] not in modules:
        raise CheckError(f"no module {setting['module']} in {', '.join(map(str, netlists))}")
    top = modules[setting["module"]]
    print(f"{level}: read in {time.time() - start:.1f} s, " + ", ".join(
        f"{name} {len(module.instances)} instances" for name, module in modules.items()), flush=True)

    # Find a model for every master
    library = Library(flow_home, parsed)
    used = {instance.master for module in modules.values() for instance in module.instances}
    library.resolve(used)
    kinds = defaultdict(list)
    for master in sorted(used):
        kinds[library.sources[master].split(",")[0]].append(master)
    for kind, masters in sorted(kinds.items()):
        print(f"{level}: models {kind}: {len(masters)} masters", flush=True)
    mapped = sorted(master for master in used if "mapped" in library.sources[master])
    if mapped:
        print(f"{level}: RVT models renamed for {len(mapped)} masters: {' '.join(mapped)}", flush=True)
    for master in kinds.get("behavioural", []):
        print(f"{level}: behavioural model for {master}", flush=True)

    # Trace every chain in the netlist
    tracer = Tracer(library)
    chain_count = len(top.bits("scan_in"))
    if chain_count != len(top.bits("scan_out")) or chain_count > 64:
        raise CheckError(f"{top.name} has {chain_count} scan inputs and {len(top.bits('scan_out'))} scan outputs")
    chains = [tracer.trace(top, index) for index in range(chain_count)]
    for module in modules.values():
        connectivity = tracer.of(module)
        if connectivity.multiple:
            result.problems.append(f"{module.name}: {len(connectivity.multiple)} nets with more than one driver, "
                                   f"first {bit_name(connectivity.multiple[0]).strip()}")
        if connectivity.undriven or connectivity.floating:
            print(f"{level}: {module.name} has {len(connectivity.undriven)} undriven nets and "
                  f"{len(connectivity.floating)} open inputs, simulated as unknown", flush=True)

    # Check that every scan flop sits on a chain
    for module in modules.values():
        flops = {instance.name.lstrip("\\") for instance in module.instances if cell_kind(instance.master) == "flop"}
        if not flops:
            continue
        reached = set()
        for (name, index), chain in tracer.cache.items():
            if name != module.name:
                continue
            reached.update(chain.flops)
            if chain.broken:
                reached.update(tracer.forward(module, chain.start if chain.start is not None else index))
        orphans = sorted(flops - reached)
        print(f"{level}: {module.name} has {len(flops)} scan flops, {len(orphans)} on no chain", flush=True)
        if orphans:
            result.problems.append(f"{module.name}: {len(orphans)} scan flops on no chain, first {orphans[0]}")

    # Compare with the stitch reports
    own_report = read_report(reports[level])
    port_report = read_report(reports["port"]) if level == "top" else own_report
    expected = {}
    for chain in chains:
        notes = []
        j = chain.index
        if level == "top" and j >= TOP_OWN_CHAINS:
            partition, inner = divmod(j - TOP_OWN_CHAINS, PARTITION_CHAINS)
            report = port_report.get(inner)
            place = f"u_port{partition} chain {inner}"
            if not chain.broken and ([(name, c.index) for name, c in chain.inner] != [(f"u_port{partition}", inner)]
                                     or chain.flops or chain.lockups):
                route = ", ".join(f"{name} chain {c.index}" for name, c in chain.inner) or "no partition"
                notes.append(f"passes {route} and {len(chain.flops)} top flops, expected {place} alone")
        else:
            report = own_report.get(j)
            place = f"{level} chain {j}"
            if chain.inner:
                notes.append(f"passes {chain.inner[0][0]} chain {chain.inner[0][1].index}")
        chain.place = place
        chain.report = report
        if report is None:
            notes.append("missing from the stitch report")
        if chain.broken:
            notes.append(f"broken, {chain.broken}")
            reach = tracer.forward(top, j)
            if reach:
                notes.append(f"scan_in[{j}] reaches {len(reach)} flops, last {reach[-1]}")
        elif chain.start != j:
            notes.append(f"traces back to scan_in[{chain.start}]")
        if not chain.broken and report:
            inner_chain = chain.inner[0][1] if chain.inner else chain
            if chain.length != report["flops"]:
                notes.append(f"{chain.length} flops in the netlist, {report['flops']} in the report")
            if chain.lockup_count != len(report["lockups"]):
                notes.append(f"{chain.lockup_count} lockups in the netlist, {len(report['lockups'])} in the report")
            if inner_chain.flops and (inner_chain.flops[0], inner_chain.flops[-1]) != (report["first"], report["last"]):
                notes.append(f"ends {inner_chain.flops[0]} .. {inner_chain.flops[-1]} differ from the report")
        if not chain.broken and chain.inversions % 2 != chain.length % 2:
            notes.append(f"{chain.inversions - chain.length} inverters make the polarity differ from the length")
        if chain.flops and re.search(r"\.stage1(\[\d+\])?\$", chain.flops[-1]):
            print(f"{level}: warning, chain {j} ends on the synchronizer first stage {chain.flops[-1]}", flush=True)
        chain.notes = notes
        if chain.broken or chain.start != j:
            expected[j] = report["flops"] if report else None
        else:
            expected[j] = chain.length

    # Write the simulation sources
    cells = work / "cells.sv"
    cells.write_text(library.text())
    sources = [cells]
    for number, netlist in enumerate(parsed):
        copy = work / f"netlist_{number}_{netlist.path.name}"
        simulation_copy(netlist, tracer, copy)
        sources.append(copy)
    bench = work / "scan_bench.sv"
    write_bench(bench, top, setting["clocks"], chain_count)
    main = work / "scan_main.cpp"
    main.write_text(BENCH_MAIN)
    sources += [bench, main]

    # Build random stimulus, one pattern per chain
    longest = max([length for length in expected.values() if length] + [1])
    cycles = longest + args.margin
    generator = random.Random(f"{level}-{args.seed}")
    stimulus = [generator.getrandbits(chain_count) for _ in range(cycles)]
    (work / "stimulus.txt").write_text("".join(f"{value:x}\n" for value in stimulus))

    # Compile, then run from all zeros, all ones and a random initial state
    # Verilator has two states only, so an X shows as an output bit that differs
    # between these runs. Open inputs, undriven nets and macro outputs read unset
    # variables and follow the same rule.
    print(f"{level}: Verilator build of {sum(len(m.instances) for m in modules.values())} instances "
          f"(log {work / 'verilator.log'})", flush=True)
    build_seconds = verilate(work, sources, args.jobs, args.compile_opt)
    print(f"{level}: Verilator build took {build_seconds:.0f} s", flush=True)
    start = time.time()
    runs = [run_simulation(work, stimulus, reset, args.seed) for reset in (0, 1, 2)]
    print(f"{level}: {cycles} shift cycles, three runs in {time.time() - start:.1f} s", flush=True)

    # Judge each chain
    inputs = [stream(stimulus, j) for j in range(chain_count)]
    shortest = args.margin // 2
    print(f"{level}: {'chain':>5} {'place':<16} {'length':>6} {'report':>6} {'lockups':>7} {'invert':>6} "
          f"{'delay':>6}  result", flush=True)
    unflushed = unknown = 0
    for chain in chains:
        j = chain.index
        first = stream(runs[0], j)
        spread = 0
        for run in runs[1:]:
            spread |= first ^ stream(run, j)
        length = expected[j]
        notes = list(chain.notes)
        found = measure(first, inputs[j], cycles, shortest)
        if length is None:
            notes.append("length unknown")
        else:
            window = ((1 << (cycles - length)) - 1) << length
            unflushed += bin(spread & ((1 << length) - 1)).count("1")
            differ = bin(spread & window).count("1")
            unknown += differ
            if differ:
                notes.append(f"X: {differ} of {cycles - length} checked bits change with the initial state")
            if found and found != (length, length % 2 == 1):
                notes.append(f"own pattern arrives after {found[0]} cycles"
                             + (" inverted" if found[1] else "") + f", expected {length}")
        if not found:
            others = [(i, measure(first, inputs[i], cycles, shortest)) for i in range(chain_count) if i != j]
            others = [(i, delay) for i, delay in others if delay]
            steady = first >> (length or 0)
            if others:
                i, (delay, _) = others[0]
                notes.append(f"carries the pattern of scan_in[{i}] after {delay} cycles")
            elif length is not None and steady in (0, (1 << (cycles - length)) - 1):
                notes.append(f"output stuck at {steady & 1}")
            else:
                notes.append("output matches no input pattern")
        verdict = "pass" if not notes else "FAIL"
        if notes:
            result.failing.add(j)
        report = chain.report["flops"] if chain.report else "-"
        length_text = "-" if chain.broken else str(chain.length)
        invert_text = "-" if chain.broken else str(chain.inversions)
        delay_text = str(found[0]) if found else "-"
        print(f"{level}: {j:>5} {chain.place:<16} {length_text:>6} {report:>6} {chain.lockup_count:>7} "
              f"{invert_text:>6} {delay_text:>6}  {verdict}"
              + "".join(f"\n{level}:       {note}" for note in notes), flush=True)

    # Show that the lockup latches add no cycle
    with_lockups = [chain for chain in chains if chain.lockup_count and chain.index not in result.failing]
    for chain in with_lockups:
        print(f"{level}: chain {chain.index} crosses {chain.lockup_count} lockup latch"
              f"{'es' if chain.lockup_count > 1 else ''} and shifts in {chain.length} cycles, one per flop", flush=True)
    print(f"{level}: the runs from zero, one and random initial states differed in {unflushed} output bits "
          f"before the chains filled and in {unknown} after", flush=True)
    for problem in result.problems:
        print(f"{level}: FAIL {problem}", flush=True)
    return result


# Fault cases

def swap_bits(netlist, module, name, first, second):
    text = netlist.text
    edits = []
    tokens = [(found[0], found.start(), found.end()) for found in TOKEN.finditer(text, module.body, module.end)
              if found.lastindex != 5]
    for position in range(len(tokens) - 3):
        word = tokens[position][0]
        if word == name and tokens[position + 1][0] == "[" and tokens[position + 3][0] == "]":
            if tokens[position - 1][0] == ".":
                continue
            index = tokens[position + 2]
            if index[0] in (str(first), str(second)):
                edits.append((index[1], index[2], str(second if index[0] == str(first) else first)))
    if not edits:
        raise CheckError(f"no {name}[{first}] or {name}[{second}] to swap in {module.name}")
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, f"swapped {len(edits)} references to {name}[{first}] and {name}[{second}]"


def cut_scan_input(netlist, module, tracer, chain_index, position):
    chain = tracer.trace(module, chain_index)
    if chain.broken or position < 1 or position > len(chain.flops):
        raise CheckError(f"chain {chain_index} has no flop {position} to cut")
    name = chain.flops[position - 1]
    instance = next(instance for instance in module.instances if instance.name.lstrip("\\") == name)
    _, start, end = instance.pins["SI"]
    text = netlist.text[:start] + netlist.text[end:]
    return text, f"cut the SI pin of {name}, flop {position} of chain {chain_index}"


def run_cases(args, netlists, reports):
    cases = tomllib.loads(Path(args.cases).read_text()).get("case", [])
    if not cases:
        raise CheckError(f"no cases in {args.cases}")
    missed = []
    for case in cases:
        name, level = case["name"], case["level"]
        work = Path(args.out) / name
        work.mkdir(parents=True, exist_ok=True)
        print(f"=== case {name}: {case['fault']} at the {level} level, expecting chains {case['failing']} to fail",
              flush=True)
        try:
            original = Netlist(netlists[level])
            module = original.modules[LEVELS[level]["module"]]
            others = [Netlist(netlists["port"])] if level == "top" else []
            library = Library(os.environ.get("FLOW_HOME", ""), [original] + others)
            library.resolve({instance.master for instance in module.instances})
            if case["fault"] == "swap":
                port, first, second = case["port"], case["bits"][0], case["bits"][1]
                text, done = swap_bits(original, module, port, first, second)
            elif case["fault"] == "cut_scan_input":
                text, done = cut_scan_input(original, module, Tracer(library), case["chain"], case["flop"])
            else:
                raise CheckError(f"unknown fault {case['fault']}")
            bad = work / f"bad_{Path(netlists[level]).name}"
            bad.write_text(text)
            print(f"case {name}: {done} (netlist {bad})", flush=True)
            inputs = [bad] if level == "port" else [bad, Path(netlists["port"])]
            result = check_level(level, inputs, reports, work / "check", args)
            failing = sorted(result.failing)
            if sorted(case["failing"]) == failing and not result.problems:
                print(f"=== case {name}: caught, failing chains {failing}", flush=True)
            else:
                print(f"=== case {name}: MISSED, failing chains {failing}, other problems {result.problems}",
                      flush=True)
                missed.append(name)
        except CheckError as error:
            print(f"=== case {name}: MISSED, the check could not run: {error}", flush=True)
            missed.append(name)
    if missed:
        print(f"scan shift cases: {len(missed)} of {len(cases)} not caught: {', '.join(missed)}")
        return 1
    print(f"scan shift cases: all {len(cases)} caught")
    return 0


class Tee:
    def __init__(self, *streams):
        self.streams = streams

    def write(self, text):
        for stream in self.streams:
            stream.write(text)

    def flush(self):
        for stream in self.streams:
            stream.flush()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS))
    parser.add_argument("--stage", choices=sorted(STAGE_NETLISTS), default="place")
    parser.add_argument("--port-netlist", help="partition netlist, by default the stage's netlist")
    parser.add_argument("--top-netlist", help="top netlist, by default the stage's netlist")
    parser.add_argument("--cases", help="fault cases that must fail, in place of a level check")
    parser.add_argument("--top-report", help="stitch report of the top, by default the placed top's")
    parser.add_argument("--out", default="build/scan_shift")
    parser.add_argument("--margin", type=int, default=256, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--compile-opt", default="-O1", help="C++ optimization of the Verilator model")
    args = parser.parse_args()
    if args.jobs > 3:
        parser.error("use at most 3 jobs")
    if not args.level and not args.cases:
        parser.error("give --level or --cases")

    netlists = {
        "port": Path(args.port_netlist or FLOW_BUILD / "port" / STAGE_NETLISTS[args.stage]),
        "top": Path(args.top_netlist or FLOW_BUILD / "top" / STAGE_NETLISTS[args.stage]),
    }
    reports = {level: FLOW_BUILD / level / "place/scan_chains.txt" for level in LEVELS}
    if args.top_report:
        reports["top"] = Path(args.top_report)
    Path(args.out).mkdir(parents=True, exist_ok=True)
    log = open(Path(args.out) / "scan_shift.log", "w")
    sys.stdout = Tee(sys.__stdout__, log)
    start = time.time()
    try:
        if args.cases:
            status = run_cases(args, netlists, reports)
        else:
            inputs = [netlists["port"]] if args.level == "port" else [netlists["top"], netlists["port"]]
            result = check_level(args.level, inputs, reports, Path(args.out), args)
            failed = sorted(result.failing)
            if failed or result.problems:
                print(f"{args.level}: scan shift FAILED on chains {failed}"
                      + (f" and {len(result.problems)} other problems" if result.problems else ""))
                status = 1
            else:
                print(f"{args.level}: scan shift passed on all chains")
                status = 0
    except CheckError as error:
        print(f"scan shift ERROR: {error}")
        status = 2
    except Exception:
        traceback.print_exc()
        print("scan shift ERROR: the check crashed")
        status = 2
    print(f"scan shift: {time.time() - start:.0f} s in all")
    sys.stdout.flush()
    sys.stdout = sys.__stdout__
    log.close()
    sys.exit(status)


if __name__ == "__main__":
    main()
