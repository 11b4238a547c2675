#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

PLL_LIMIT_PCT = 1.0
TILE_SHARE_PCT = 0.5
TOP_SHARE_PCT = 1.5
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_voltages(path):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        if header != HEADER:
            raise ValueError(f"{path}: header {header} not understood")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(HEADER):
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            instance, terminal, layer, x, y, voltage = (field.strip() for field in fields)
            try:
                rows.append((instance, terminal, layer, float(x), float(y), float(voltage)))
            except ValueError:
                raise ValueError(f"{path}:{number}: not understood: {','.join(fields)}")
    if not rows:
        raise ValueError(f"{path}: no nodes")
    return rows


def drop_pct(net, voltage, volts, ground):
    drop = voltage if net == ground else volts - voltage
    return 100.0 * drop / volts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine-ir", required=True, help="the engine's sign-off ir folder")
    parser.add_argument("--tile-ir", required=True, help="the tile's sign-off ir folder")
    parser.add_argument("--pll", default="u_pll")
    parser.add_argument("--volts", type=float, required=True, help="supply at the corner of the drop analysis")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    arguments = parser.parse_args()

    problems = []
    lines = []
    worst = {}
    for net in (arguments.power, arguments.ground):
        try:
            engine = read_voltages(Path(arguments.engine_ir) / f"{net}.voltage.csv")
            tile = read_voltages(Path(arguments.tile_ir) / f"{net}.voltage.csv")
        except (OSError, ValueError, StopIteration) as error:
            print(f"PLL IR FAIL: {error}")
            return 1

        # pll supply pins
        pll_rows = [row for row in engine if row[0].replace("\\", "") == arguments.pll]
        if not pll_rows:
            problems.append(f"{net}: no node of {arguments.pll} in the drop map")
            continue
        pll_worst = max(pll_rows, key=lambda row: drop_pct(net, row[5], arguments.volts, arguments.ground))
        pll_drop = drop_pct(net, pll_worst[5], arguments.volts, arguments.ground)
        lines.append(f"{net}: {arguments.pll} {len(pll_rows)} nodes, worst {pll_drop:.3f} % ({pll_worst[5]:.6f} V at {pll_worst[3]:.1f}, {pll_worst[4]:.1f} um on {pll_worst[2]})")
        if pll_drop > PLL_LIMIT_PCT:
            problems.append(f"{net}: {pll_drop:.3f} % at the PLL's supply pins, above {PLL_LIMIT_PCT} %")

        # split between the levels
        top_drop = max(drop_pct(net, row[5], arguments.volts, arguments.ground) for row in engine)
        tile_drop = max(drop_pct(net, row[5], arguments.volts, arguments.ground) for row in tile)
        worst[net] = (tile_drop, top_drop)

    lines.append("")
    lines.append(f"{'net':<5} {'tile':>8} {'share':>6} {'top':>8} {'share':>6} {'sum':>8} {'limit':>6}")
    for net, (tile_drop, top_drop) in worst.items():
        lines.append(f"{net:<5} {tile_drop:>7.3f}% {TILE_SHARE_PCT:>5.1f}% {top_drop:>7.3f}% {TOP_SHARE_PCT:>5.1f}% {tile_drop + top_drop:>7.3f}% {TILE_SHARE_PCT + TOP_SHARE_PCT:>5.1f}%")
    print("\n".join(lines))
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print("PLL IR FAIL: static drop at the PLL's supply pins")
        return 1
    print(f"PLL IR PASS: static drop at the PLL's supply pins at most {PLL_LIMIT_PCT} % of {arguments.volts} V, split reported")
    return 0


if __name__ == "__main__":
    sys.exit(main())
