#!/usr/bin/env python3
"""Copy the beam framer with its rephasing broken; the copy goes to the
build folder and the RTL is left untouched."""

import sys

MUTANTS = {
    # the slot counter keeps the phase of its first event after a reset and
    # never jumps to the phase of the new schedule at a re-anchor
    "no_rephase": [
        ("    else if (jump || slot == 5'(WORDS - 1))",
         "    else if (slot == 5'(WORDS - 1))"),
    ],
    # the hold window before the jump is too short to take the index from
    # the event of J + 4
    "short_hold": [
        ("  localparam int HOLD = FRAME_PHASE % WORDS + 3;",
         "  localparam int HOLD = 2;"),
    ],
}


def main():
    name, source, target = sys.argv[1:4]
    if name not in MUTANTS:
        print(f"unknown mutant {name}; known: {', '.join(MUTANTS)}")
        return 1
    text = open(source).read()
    for original, broken in MUTANTS[name]:
        if text.count(original) != 1:
            print(f"mutant {name}: the line to change is not found exactly once")
            return 1
        text = text.replace(original, broken)
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
