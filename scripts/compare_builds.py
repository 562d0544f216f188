#!/usr/bin/env python3
# ==============================================================================
# compare_builds.py : one build's results against an earlier build's
# ==============================================================================
# Usage: compare_builds.py REFERENCE_DIR CANDIDATE_DIR [FILE ...]
#
# Compares the synthesized netlist, the final netlist, DEF and GDS (by
# default) of two build folders of the same design: text files byte for
# byte, SPEF files but for the *DATE line, and the GDS by KLayout's layout
# comparison, which ignores the time stamps in the file's header. Run with $PYTHON_EXE, which has the klayout
# module. A file missing on either side fails.

import filecmp
import os
import sys

DEFAULT_FILES = ["1_synth.v", "6_final.v", "6_final.def", "6_final.gds"]


def same_gds(reference, candidate):
    import klayout.db as db

    first = db.Layout()
    first.read(reference)
    second = db.Layout()
    second.read(candidate)
    diff = db.LayoutDiff()
    return diff.compare(first, second, db.LayoutDiff.Silent)


def same_spef(reference, candidate):
    """Equal but for the *DATE line of the header."""
    def body(path):
        with open(path, "rb") as handle:
            return [line for line in handle if not line.startswith(b"*DATE ")]
    return body(reference) == body(candidate)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: compare_builds.py REFERENCE_DIR CANDIDATE_DIR [FILE ...]")
    reference_dir, candidate_dir = sys.argv[1], sys.argv[2]
    files = sys.argv[3:] or DEFAULT_FILES
    failures = 0
    for name in files:
        reference = os.path.join(reference_dir, name)
        candidate = os.path.join(candidate_dir, name)
        missing = [path for path in (reference, candidate) if not os.path.isfile(path)]
        if missing:
            print(f"FAIL  {name}: missing {', '.join(missing)}")
            failures += 1
            continue
        if name.endswith(".gds"):
            equal = same_gds(reference, candidate)
            how = "layouts"
        elif name.endswith(".spef"):
            equal = same_spef(reference, candidate)
            how = "parasitics but the date line"
        else:
            equal = filecmp.cmp(reference, candidate, shallow=False)
            how = "bytes"
        print(f"{'PASS' if equal else 'FAIL'}  {name}: {how} {'equal' if equal else 'differ'}")
        failures += 0 if equal else 1
    if failures:
        print(f"BUILDS DIFFER: {failures} of {len(files)} files")
        sys.exit(1)
    print(f"BUILDS EQUAL: {len(files)} files")


if __name__ == "__main__":
    main()
