#!/usr/bin/env python3
# Partition view for both modes

import argparse
import re
import sys

# Arcs that describe the clock pins themselves stay as the functional view has them
CLOCK_PIN_ARCS = {"min_clock_tree_path", "max_clock_tree_path", "min_pulse_width", "minimum_period"}


class Group:
    def __init__(self, head):
        self.head = head
        self.items = []

    def groups(self):
        return [item for item in self.items if isinstance(item, Group)]

    def name(self):
        found = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)', self.head)
        return (found.group(1), found.group(2)) if found else (None, None)

    def attribute(self, key):
        for item in self.items:
            if isinstance(item, str):
                found = re.match(r"\s*%s\s*:\s*(\S+)\s*;" % key, item)
                if found:
                    return found.group(1)
        return None

    def lines(self, out):
        out.append(self.head)
        for item in self.items:
            if isinstance(item, Group):
                item.lines(out)
            else:
                out.append(item)
        out.append(self.tail)


def parse(path):
    with open(path) as handle:
        text = handle.read()
    root = Group("")
    stack = [root]
    statement = []
    for line in text.split("\n"):
        stripped = line.strip()
        if statement:
            statement.append(line)
            if stripped.endswith(";"):
                stack[-1].items.append("\n".join(statement))
                statement = []
        elif stripped.endswith("{"):
            group = Group(line)
            stack[-1].items.append(group)
            stack.append(group)
        elif stripped == "}":
            if len(stack) == 1:
                sys.exit(f"merge views: {path}: unbalanced braces")
            stack.pop().tail = line
        elif stripped.endswith(";") or not stripped or (stripped.startswith("/*") and stripped.endswith("*/")):
            stack[-1].items.append(line)
        else:
            statement = [line]
    if len(stack) != 1 or statement:
        sys.exit(f"merge views: {path}: file ends inside a group or statement")
    return root


def library_of(root, path):
    libraries = [group for group in root.groups() if group.name()[0] == "library"]
    if len(libraries) != 1:
        sys.exit(f"merge views: {path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def cell_of(library, path):
    cells = [group for group in library.groups() if group.name()[0] == "cell"]
    if len(cells) != 1:
        sys.exit(f"merge views: {path}: expected one cell, found {len(cells)}")
    return cells[0]


def pins_of(cell):
    pins = {}
    for group in cell.groups():
        kind, name = group.name()
        if kind == "pin":
            pins[name] = group
        elif kind == "bus":
            for member in group.groups():
                if member.name()[0] == "pin":
                    pins[member.name()[1]] = member
    return pins


def add_condition(timing, condition):
    if timing.attribute("when") is not None:
        sys.exit(f"merge views: an arc already has a condition: {timing.head.strip()}")
    indent = re.match(r"\s*", timing.head).group(0) + "  "
    timing.items.insert(0, f'{indent}when : "{condition}";')


def data_arcs(pin):
    return [group for group in pin.groups()
            if group.name()[0] == "timing" and group.attribute("timing_type") not in CLOCK_PIN_ARCS]


def main():
    parser = argparse.ArgumentParser(description="Join a functional and a shift timing view of one corner into one Liberty file")
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--pin", required=True, help="input held low in functional mode and high in shift")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    func_root = parse(args.func)
    shift_root = parse(args.shift)
    func_library = library_of(func_root, args.func)
    shift_library = library_of(shift_root, args.shift)
    func_pins = pins_of(cell_of(func_library, args.func))
    shift_pins_all = pins_of(cell_of(shift_library, args.shift))
    print(f"merge views: {len(func_pins)} pins in the functional view, {len(shift_pins_all)} in the shift view")

    if args.pin not in func_pins or func_pins[args.pin].attribute("direction") != "input":
        sys.exit(f"merge views: {args.pin} is not an input of the functional view")
    if set(func_pins) != set(shift_pins_all):
        missing = sorted(set(func_pins) ^ set(shift_pins_all))
        sys.exit(f"merge views: the views differ in their pins: {' '.join(missing[:10])}")

    # Rename the shift view's table templates, which reuse the functional view's names
    renamed = {}
    for group in shift_library.groups():
        kind, name = group.name()
        if kind == "lu_table_template":
            renamed[name] = "shift_" + name
            group.head = group.head.replace(f"({name})", f"(shift_{name})")
    if not renamed:
        sys.exit("merge views: the shift view has no table templates")

    used = set()

    def rename_tables(group):
        for item in group.groups():
            kind, name = item.name()
            if name in renamed and kind != "lu_table_template":
                item.head = item.head.replace(f"({name})", f"({renamed[name]})")
                used.add(renamed[name])
            rename_tables(item)

    # Add the shift view's arcs, under the shift condition, to the pins that
    # have none in the functional view (the scan outputs, which test_mode
    # gates). Every other pin keeps its functional arcs in both modes, since
    # sign-off's crossing search reads related pins and not conditions.
    func_arcs = sum(len(data_arcs(pin)) for pin in func_pins.values())
    shift_arcs = 0
    shift_pins = [name for name, pin in sorted(func_pins.items())
                  if not data_arcs(pin) and data_arcs(shift_pins_all[name])]
    for name in shift_pins:
        pin = func_pins[name]
        for timing in data_arcs(shift_pins_all[name]):
            rename_tables(timing)
            add_condition(timing, args.pin)
            position = max(index for index, item in enumerate(pin.items) if isinstance(item, Group) or item.strip()) + 1
            pin.items.insert(position, timing)
            shift_arcs += 1
    if not func_arcs or not shift_arcs:
        sys.exit(f"merge views: {func_arcs} functional and {shift_arcs} shift arcs, expected both")

    # Add the shift templates after the functional ones
    last_template = max(index for index, item in enumerate(func_library.items)
                        if isinstance(item, Group) and item.name()[0] == "lu_table_template")
    templates = [group for group in shift_library.groups()
                 if group.name()[0] == "lu_table_template" and group.name()[1] in used]
    func_library.items[last_template + 1:last_template + 1] = templates

    out = []
    for item in func_root.items:
        if isinstance(item, Group):
            item.lines(out)
        else:
            out.append(item)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"merge views: {func_arcs} functional arcs kept, {shift_arcs} shift arcs under {args.pin} on "
          f"{len(shift_pins)} pins ({' '.join(shift_pins[:8])}), {len(templates)} shift templates, wrote {args.out}")


if __name__ == "__main__":
    main()
