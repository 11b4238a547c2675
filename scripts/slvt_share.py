#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import netlist

LIMIT_PCT = 35.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(module):
    flavors = {"L": 0, "R": 0, "SL": 0}
    blocks = {}
    for cell, _ in module.instances.values():
        kind = netlist.flavor(cell)
        if kind in flavors:
            if not PHYSICAL.match(cell):
                flavors[kind] += 1
        elif kind is None:
            blocks[cell] = blocks.get(cell, 0) + 1
    return flavors, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--netlist", nargs=2, required=True, help="the top's netlist, then the block's")
    arguments = parser.parse_args()

    for path in arguments.netlist:
        if not Path(path).is_file():
            print(f"SLVT FAIL: missing input {path}")
            return 1
    try:
        modules = netlist.read(arguments.netlist)
        top_flavors, top_blocks = count(modules[arguments.top])
        block_flavors, _ = count(modules[arguments.block])
    except (netlist.NetlistError, KeyError) as error:
        print(f"SLVT FAIL: {error}")
        return 1

    copies = top_blocks.get(arguments.block, 0)
    if not copies:
        print(f"SLVT FAIL: {arguments.top} holds no {arguments.block}")
        return 1
    overall = {kind: top_flavors[kind] + copies * block_flavors[kind] for kind in top_flavors}
    rows = [(arguments.block, block_flavors), (f"{arguments.top} alone", top_flavors), (f"{copies} x {arguments.block} and {arguments.top}", overall)]

    problems = []
    print(f"{'level':<22} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>7}")
    for name, flavors in rows:
        cells = sum(flavors.values())
        if not cells:
            problems.append(f"{name} has no standard cells")
            continue
        share = 100.0 * flavors["SL"] / cells
        print(f"{name:<22} {cells:>8} {flavors['L']:>8} {flavors['R']:>8} {flavors['SL']:>8} {share:>7.1f}")
        if share > LIMIT_PCT:
            problems.append(f"{name}: SLVT {share:.1f} % of cells")
    for problem in problems:
        print(f"  {problem}")
    total = sum(overall.values())
    share = 100.0 * overall["SL"] / total if total else 0.0
    verdict = "FAIL" if problems else "PASS"
    print(f"SLVT {verdict}: {share:.1f} % SLVT over {total} cells, at most {LIMIT_PCT:.0f} % at each level")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
