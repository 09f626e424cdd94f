#!/usr/bin/env python3
"""Gather the hand-off set of both levels and write its README."""

import argparse
import shutil
import sys
import textwrap
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast", "typical")
CORNER_NAMES = {"slow": "slow (SS)", "fast": "fast (FF)", "typical": "typical (TT)"}


def files(build, out, top_final, top_views, top_rules, port_sdcs):
    """(file in the set, where its rule writes it, contents, make rule)"""
    flow = build / "flow"
    final_rule, views_rule = top_rules
    rows = [
        ("gds/mesquite_top.gds", top_final / "mesquite_top.gds",
         "layout of the top, with the partitions and memories merged", final_rule),
        ("gds/mesquite_port.gds", flow / "port/final/mesquite_port.gds",
         "layout of the partition with its own standard cells", "port-final"),
        ("lef/mesquite_top.lef", top_views / "mesquite_top.lef", "abstract of the top", views_rule),
        ("lef/mesquite_port.lef", flow / "port/views/mesquite_port.lef", "abstract of the partition", "port-views"),
        ("verilog/mesquite_top.v", top_final / "6_final.v",
         "final netlist of the top, partitions and memories as cells", final_rule),
        ("verilog/mesquite_port.v", flow / "port/final/6_final.v", "final netlist of the partition", "port-final"),
        ("spef/mesquite_top.spef", top_final / "6_final.spef", "parasitics of the top, every corner", final_rule),
        ("spef/mesquite_port.spef", flow / "port/final/6_final.spef",
         "parasitics of the partition, every corner", "port-final"),
    ]
    for level, folder, rule in (("top", top_views, views_rule), ("port", flow / "port/views", "port-views")):
        for mode in MODES:
            for corner in CORNERS:
                rows.append((f"lib/mesquite_{level}_{mode}_{corner}.lib",
                             folder / f"mesquite_{level}_{mode}_{corner}.lib",
                             f"timing model of the {'top' if level == 'top' else 'partition'}, {mode} mode, "
                             f"{CORNER_NAMES[corner]}", rule))
    for corner in CORNERS:
        rows.append((f"lib/mesquite_port_{corner}.lib", flow / f"port/views/mesquite_port_{corner}.lib",
                     f"timing model of the partition in both modes, {CORNER_NAMES[corner]}, as the top reads it",
                     "port-views"))
    for level, folder in (("top", out), ("port", port_sdcs)):
        for mode in MODES:
            for corner in CORNERS:
                name = f"sdc/mesquite_{level}.{mode}.{corner}.sdc"
                rows.append((name, folder / name, f"stand-alone constraints, {mode} mode, {CORNER_NAMES[corner]}",
                             "handoff-sdc"))
    return rows


def rst_table(headers, rows):
    cells = [list(headers)] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def paragraph(text):
    return textwrap.fill(text, 100)


def read_rows(path, fields):
    """Tab-separated rows of a file that a check wrote; a missing file or a
    short row stops the hand-off."""
    if not path.is_file():
        raise FileNotFoundError(f"{path} does not exist")
    rows = [line.split("\t") for line in path.read_text().splitlines() if line]
    for row in rows:
        if len(row) != fields:
            raise ValueError(f"{path}: unparsed row {row}")
    return rows


def readme(entries, checks, release, top_runs):
    references = []
    comparisons = []
    for level in ("top", "port"):
        for mode in MODES:
            for corner in CORNERS:
                run = checks / f"{top_runs if level == 'top' else level}-{mode}-{corner}"
                seen = {}
                for direction, clock, pin, early, late in read_rows(run / "references.txt", 5):
                    seen.setdefault((clock, pin, early, late), []).append(direction)
                for (clock, pin, early, late), directions in seen.items():
                    references.append([f"mesquite_{level}.{mode}.{corner}.sdc", clock, " and ".join(sorted(directions)),
                                       f"``{pin}``", early, late])
                [[count, largest]] = read_rows(run / "summary.txt", 2)
                comparisons.append([f"mesquite_{level}.{mode}.{corner}.sdc", count, largest])

    title = f"Mesquite-PFCWD hand-off, release {release}"
    sections = [
        title, "=" * len(title), "",
        paragraph("``mesquite_top`` is the hard block of the Mesquite-PFCWD pause-storm watchdog and lossless transmit "
                  "buffer. It holds eight copies of the hardened partition ``mesquite_port`` and 17 memories. Every "
                  "file in this folder comes from the routed databases of both levels, and ``make handoff`` gathers "
                  "them here. The table names the make rule that wrote each file."),
        "", "Files", "-----", "",
        rst_table(["File", "Contents", "Make rule"], [[f"``{name}``", contents, f"``{rule}``"]
                                                     for name, _, contents, rule in entries]
                  + [["``README``", "this file", "``handoff``"]]),
        "", "Parasitics", "----------", "",
        paragraph("The ASAP7 platform has one set of extraction rules (``rcx_patterns.rules``, one process corner), and "
                  "the flow extracts each routed level once with it. Each level therefore has one SPEF, which you use "
                  "at the slow, fast and typical corners alike."),
        "", "Constraints", "-----------", "",
        paragraph("The source constraints of each level and mode (``constraints/`` in the repository) count every port "
                  "budget from the mean clock arrival at the level's registers, through a sign-off helper script that "
                  "measures the built clock tree. The constraints here need no helper and no file outside this "
                  "folder. They were written from the routed level, one file for each mode and corner, because the "
                  "clock arrival differs from corner to corner."),
        "",
        paragraph("Each input delay is a number: the budget plus the clock arrival at that corner at the register clock "
                  "pin that the source counts from, early for ``-min`` and late for ``-max``. The timer gives an input "
                  "path no credit for the clock path that it shares with that register, so the number times exactly "
                  "as the source does."),
        "",
        paragraph("Each output delay keeps ``-reference_pin`` on that register's clock pin, named in full from the "
                  "netlist in this set. At an output the timer removes the pessimism of the clock path that the "
                  "launching register shares with the reference register, and that credit differs from one "
                  "launching register to the next, so no single number can give the source's timing. A number "
                  "gets no such credit, and times the outputs more pessimistically than the source does. "
                  "If your tool cannot take a reference pin, the arrivals "
                  "below give the numbers: subtract the early arrival from a ``-max`` output delay and the late one "
                  "from a ``-min`` delay. The source chooses the register nearest the mean arrival in each "
                  "corner's own session, as the sign-off times it, so the register can differ between the "
                  "corners' files."),
        "",
        paragraph("Every clock is propagated through the routed tree, and no clock has a set latency. A clock that "
                  "reaches no register of the level (each ``port_clk_N`` at the top) has its port delays as plain "
                  "numbers in the source already. The top's files were written with each partition as its timing "
                  "view, as the top's own timing models are. Timed flat, the source constraints count the mean over "
                  "the partitions' registers too, and give other numbers."),
        "",
        rst_table(["Constraints", "Clock", "Delays", "Reference pin", "Early (ps)", "Late (ps)"], references),
        "",
        paragraph("Each file was timed against its source constraints on the routed level at its corner, for setup "
                  "and hold, with every path group taken over all its paths and over those from inputs and to "
                  "outputs. ``make handoff-sdc-check`` fails where a worst or total negative slack or an endpoint "
                  "count differs, by more than 0.5 ps for the slacks."),
        "",
        rst_table(["Constraints", "Rows compared", "Largest difference (ps)"], comparisons),
        "",
    ]
    return "\n".join(sections)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder of the flow")
    parser.add_argument("--out", required=True, help="folder of the hand-off set")
    parser.add_argument("--checks", required=True, help="folder of the stand-alone constraints' checks")
    parser.add_argument("--release", required=True, help="the release that the set hands off")
    parser.add_argument("--top-final", help="routed top, by default the release's")
    parser.add_argument("--top-views", help="views of that top, by default the release's")
    parser.add_argument("--top-runs", default="top", help="name of the top's stand-alone constraint runs")
    args = parser.parse_args()
    build = Path(args.build)
    out = Path(args.out)
    checks = Path(args.checks)
    top_final = Path(args.top_final) if args.top_final else build / "flow/top/final"
    top_views = Path(args.top_views) if args.top_views else build / "flow/top/views"
    top_rules = ("top-final", "views") if args.top_runs == "top" else ("eco-final", "eco-views")
    port_sdcs = build / "handoff"

    # Copy each file whose copy is missing or differs in size or time
    entries = files(build, out, top_final, top_views, top_rules, port_sdcs)
    missing = [str(source) for _, source, _, _ in entries if not source.is_file()]
    if missing:
        for path in missing:
            print(f"FAIL hand-off: {path} does not exist")
        sys.exit(1)
    copied = 0
    for name, source, _, _ in entries:
        target = out / name
        if source.resolve() == target.resolve():
            continue
        if target.is_file():
            old, new = target.stat(), source.stat()
            if old.st_size == new.st_size and old.st_mtime_ns == new.st_mtime_ns:
                continue
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
        copied += 1
        print(f"copied {source} to {target}")

    # Remove what no rule wrote, so that a stale file never travels with the set
    wanted = {out / name for name, _, _, _ in entries} | {out / "README"}
    for path in sorted(out.rglob("*")):
        if path.is_file() and path not in wanted:
            print(f"removed {path}, which no rule of the set writes")
            path.unlink()

    try:
        text = readme(entries, checks, args.release, args.top_runs)
    except (OSError, ValueError) as error:
        print(f"FAIL hand-off: cannot write the README: {error}")
        sys.exit(1)
    (out / "README").write_text(text)
    print(f"hand-off: {len(entries)} files in {out}, {copied} copied now, README written")


if __name__ == "__main__":
    main()
