#!/usr/bin/env python3
"""Reset-use check: a reset synchronizer's output may only reset registers.

A reset synchronizer (module reset_sync) asserts its output at once,
asynchronously to its clock. Logic may use that output only as the reset of
the registers that it clears: a register that takes it as data without being
cleared by it can take a grant, a credit or a valid bit in some of its flops
and not in others when the reset lands close to a clock edge.

The check elaborates a level with Yosys (flattened, memories mapped to
registers, enables and synchronous resets left as logic), follows each
synchronizer output forward through combinational logic and through the enable
latches of clock gates to registers and output ports, and then elaborates
the level once more for each synchronizer with its output tied asserted. A
register that the output reaches is cleared by it when, so tied, the
register's next state is a constant. Every other register that it reaches,
and every output port, is a finding.

Usage: reset_uses.py --top NAME --work DIR [--report FILE] [--blackbox MODULE] FILES...
Exits 1 on any finding, 2 when a netlist cannot be made or read.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict, deque

# Register cells after elaboration, with the pins through which they are
# reset asynchronously; every other input pin but the clock is data
REGISTER_CELLS = {
    "$dff": set(), "$adff": {"ARST"}, "$aldff": set(), "$dffsr": {"SET", "CLR"},
    "$dffe": set(), "$adffe": {"ARST"}, "$sdff": set(), "$sdffe": set(), "$sdffce": set(),
    "$mem_v2": set(), "$mem": set(),
}
PASS_THROUGH = {"$dlatch"}
FOLD = "opt_expr -full; opt_clean; " * 6


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(2)


def load(path, top):
    try:
        return json.load(open(path))["modules"][top]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"reset_uses: cannot read {path}: {error}")


def net_names(module):
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names[bit].append(name)
    return names


def register_name(module, cell_name, names):
    """A register's public name: its output net, else its instance name."""
    cell = module["cells"][cell_name]
    for bit in cell["connections"].get("Q", []):
        public = [name for name in names.get(bit, []) if not name.startswith("$")]
        if public:
            return min(public, key=len)
    return cell_name


def escape(name):
    return "\\" + name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report")
    parser.add_argument("--blackbox", action="append", default=[],
                        help="a module kept as a box, such as a hardened partition or a macro")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    base_json = os.path.join(args.work, "base.json")
    base_il = os.path.join(args.work, "base.il")

    boxes = "".join(f"--blackboxed-module {name} " for name in args.blackbox)
    yosys(f"read_slang --top {args.top} {boxes}{' '.join(args.files)}; hierarchy -top {args.top}; "
          f"proc; flatten; memory; opt -noff; dffunmap; {FOLD}"
          f"write_rtlil {base_il}; write_json {base_json}",
          os.path.join(args.work, "base.log"))
    module = load(base_json, args.top)
    names = net_names(module)

    # Synchronizer outputs: rst_out_n of an instance that has stage1_n and stage2_n
    by_name = {name: net["bits"] for name, net in module["netnames"].items()}
    sources = {}
    for name in by_name:
        match = re.fullmatch(r"(.+)\.rst_out_n", name)
        if match and f"{match.group(1)}.stage1_n" in by_name and f"{match.group(1)}.stage2_n" in by_name:
            if isinstance(by_name[name][0], int):
                sources[match.group(1)] = (name, by_name[name][0])
    if not sources:
        sys.exit("reset_uses: no reset synchronizer output found")

    sinks = defaultdict(list)
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin, "input") == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        sinks[bit].append((cell_name, pin))
    outputs = {}
    for port, info in module["ports"].items():
        if info["direction"] == "output":
            for bit in info["bits"]:
                if isinstance(bit, int):
                    outputs.setdefault(bit, port)

    # Forward reach of each output
    reach = {}
    for source, (net, start) in sorted(sources.items()):
        data = {}
        async_reset = set()
        ports = set()
        seen = {start}
        queue = deque([start])
        while queue:
            bit = queue.popleft()
            if bit in outputs:
                ports.add(outputs[bit])
            for cell_name, pin in sinks[bit]:
                cell = module["cells"][cell_name]
                kind = cell["type"]
                if kind in REGISTER_CELLS:
                    if pin in REGISTER_CELLS[kind]:
                        async_reset.add(cell_name)
                    else:
                        data.setdefault(cell_name, f"{kind} {pin}")
                    continue
                if not kind.startswith("$"):
                    data.setdefault(cell_name, f"instance of {kind}, pin {pin}")
                    continue
                directions = cell.get("port_directions", {})
                for out_pin, bits in cell["connections"].items():
                    if directions.get(out_pin) == "output":
                        for out_bit in bits:
                            if isinstance(out_bit, int) and out_bit not in seen:
                                seen.add(out_bit)
                                queue.append(out_bit)
        reach[source] = (data, async_reset, ports)

    # Registers cleared by each output: next state constant with it asserted
    findings = []
    for index, (source, (net, _)) in enumerate(sorted(sources.items())):
        data, async_reset, ports = reach[source]
        forced_json = os.path.join(args.work, f"forced_{index}.json")
        yosys(f"read_rtlil {base_il}; cd {args.top}; connect -set {escape(net)} 1'b0; cd ..; "
              "setattr -set keep 1 t:$dff t:$adff t:$dlatch; "
              f"{FOLD}write_json {forced_json}",
              os.path.join(args.work, f"forced_{index}.log"))
        forced = load(forced_json, args.top)
        for cell_name, how in sorted(data.items()):
            if cell_name in async_reset:
                continue
            cell = forced["cells"].get(cell_name)
            if cell is not None and cell["type"] in ("$dff", "$adff"):
                if all(isinstance(bit, str) and bit in ("0", "1") for bit in cell["connections"]["D"]):
                    continue
            elif cell is None:
                findings.append((source, register_name(module, cell_name, names), how + ", gone when tied"))
                continue
            findings.append((source, register_name(module, cell_name, names), how))
        for port in sorted(ports):
            findings.append((source, f"output port {port}", "combinational"))

    lines = [f"reset synchronizers of {args.top}: {len(sources)} ({', '.join(sorted(sources))})"]
    for source, register, how in findings:
        lines.append(f"USE {source}.rst_out_n -> {register} [{how}]")
    lines.append(f"{'FAIL' if findings else 'PASS'} reset uses of {args.top}: {len(findings)} registers or ports "
                 "take a reset synchronizer's output without being cleared by it")
    text = "\n".join(lines) + "\n"
    if args.report:
        open(args.report, "w").write(text)
    sys.stdout.write(text)
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
