#!/usr/bin/env python3
# ==============================================================================
# compare_pins.py : two DEFs' die and pins, which must be equal
# ==============================================================================
# Usage: compare_pins.py REFERENCE.def CANDIDATE.def
#        compare_pins.py --move-pin NAME IN.def OUT.def   (writes a bad copy)
#
# The speed grade is a drop-in for revision 2: the same die, the same pins
# with the same direction, use, layers, shapes, placement and orientation,
# and the same pin order, from which the sides follow. Each difference is a
# FAIL line; a file that is missing or has no DIEAREA or PINS section fails.

import re
import sys

ENTRY = re.compile(r"^\s*-\s+(\S+)\s")


def fail_input(text):
    print(f"FAIL  input {text}")
    print("PINS FAIL")
    sys.exit(1)


def pins_section(lines):
    """Yields (index, pin name, line) for each line of the PINS section."""
    inside = False
    current = None
    for index, line in enumerate(lines):
        if re.match(r"^PINS\s+\d+\s*;", line):
            inside = True
        elif line.startswith("END PINS"):
            inside = False
        elif inside:
            found = ENTRY.match(line)
            if found:
                current = found.group(1)
            yield index, current, line


def read_def(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail_input(f"{path} cannot be read: {error.strerror}")
    die = None
    units = None
    for line in lines:
        if line.startswith("DIEAREA"):
            die = " ".join(line.split())
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
    pins = {}
    order = []
    for _, current, line in pins_section(lines):
        if current is None:
            fail_input(f"{path}: unparsed line in PINS: {line.strip()}")
        if current not in pins:
            order.append(current)
            pins[current] = []
        pins[current].append(" ".join(line.split()))
    if die is None or units is None or not pins:
        fail_input(f"{path} has no DIEAREA, UNITS or PINS section")
    return die, units, pins, order


def side(entry, die):
    numbers = [int(value) for value in re.findall(r"-?\d+", die)]
    width, height = numbers[2], numbers[3]
    text = " ".join(entry)
    found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
    if not found:
        return "unplaced"
    x, y = int(found.group(1)), int(found.group(2))
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def move_pin(name, source, target):
    with open(source) as handle:
        lines = handle.read().splitlines()
    moved = False
    for index, current, line in pins_section(lines):
        placed = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if current == name and placed and not moved:
            x = int(placed.group(2)) + 4800
            lines[index] = line[:placed.start(2)] + str(x) + line[placed.end(2):]
            moved = True
    if not moved:
        sys.exit(f"compare_pins: pin {name} has no placement in {source}")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--move-pin":
        move_pin(sys.argv[2], sys.argv[3], sys.argv[4])
        return
    if len(sys.argv) != 3:
        sys.exit(__doc__ if __doc__ else "usage: compare_pins.py REFERENCE.def CANDIDATE.def")
    reference, candidate = sys.argv[1], sys.argv[2]
    ref_die, ref_units, ref_pins, ref_order = read_def(reference)
    new_die, new_units, new_pins, new_order = read_def(candidate)
    failures = 0

    def report(passed, text):
        nonlocal failures
        if not passed:
            failures += 1
        print(f"{'PASS' if passed else 'FAIL'}  {text}")

    report(ref_die == new_die and ref_units == new_units, f"die {new_die} ({new_units} per um) against {ref_die} ({ref_units} per um)")
    report(ref_order == new_order, f"pin order, {len(new_order)} pins against {len(ref_order)}")
    for name in ref_order:
        if name not in new_pins:
            report(False, f"pin {name} is missing")
        elif new_pins[name] != ref_pins[name]:
            report(False, f"pin {name} differs: {side(new_pins[name], new_die)} side, "
                   f"'{' '.join(new_pins[name][-1:])}' against '{' '.join(ref_pins[name][-1:])}'")
    for name in new_order:
        if name not in ref_pins:
            report(False, f"pin {name} is extra")
    sides = {}
    for name in ref_order:
        sides[side(ref_pins[name], ref_die)] = sides.get(side(ref_pins[name], ref_die), 0) + 1
    print("INFO  pins by side in the reference: " + ", ".join(f"{key} {value}" for key, value in sorted(sides.items())))
    if failures:
        print(f"PINS FAIL: {failures} differences")
        sys.exit(1)
    print(f"PINS PASS: die and {len(ref_order)} pins equal")


if __name__ == "__main__":
    main()
