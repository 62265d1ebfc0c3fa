#!/usr/bin/env python3
"""Writes a run-time copy of the kit's cell models for every threshold flavour that the netlists use."""

import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")


def delay_outputs(match):
    return re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #(0.02) (\2, ", match.group(1), flags=re.M)


def main():
    if len(sys.argv) != 2:
        print("usage: cell_models.py OUTPUT.v")
        return 1
    folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    if len(sources) != 5:
        print("FAIL cell models: %d RVT model files in %s, expected 5" % (len(sources), folder))
        return 1

    # The kit models RVT only. The other flavours have the same functions, so
    # each module is repeated under their names; the primitives carry include guards.
    # Flip-flop outputs get a 20 ps delay, because a clock that passes buffers and
    # clock gates without delay would otherwise reach some flops after their
    # neighbours' outputs have changed.
    parts = []
    modules = 0
    for flavour in FLAVOURS:
        for source in sources:
            text = re.sub(r"^(module (?:DFF|SDF)\w+ .*?^endmodule)", delay_outputs, open(source).read(), flags=re.M | re.S)
            text, found = re.subn(r"^module (\S+)_ASAP7_75t_R\b", r"module \1_ASAP7_75t_%s" % flavour, text, flags=re.M)
            modules += found
            parts.append(text)
    with open(sys.argv[1], "w") as handle:
        handle.write("\n".join(parts))
    print("cell models: %d modules in %s" % (modules, sys.argv[1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
