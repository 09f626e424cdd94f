#!/usr/bin/env python3
"""Turn output ports of a structural netlist's top module into plain wires."""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    start = re.search(rf"module\s+{re.escape(args.top)}\s*\(", text).start()
    end = text.index("endmodule", start)
    module = text[start:end]
    header_end = module.index(");") + 2
    header, body = module[:header_end], module[header_end:]
    for port in args.port:
        header = re.sub(rf"\s*,\s*{port}\b|\b{port}\s*,\s*", "", header, count=1)
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?){port}\s*;", rf"\1wire\2{port};", body, count=1, flags=re.M)
        if not count:
            raise SystemExit(f"remove_ports: no output {port} in {args.top}")
        print(f"remove_ports: {port} is no longer a port of {args.top}")
    Path(args.output).write_text(text[:start] + header + body + text[end:])


if __name__ == "__main__":
    main()
