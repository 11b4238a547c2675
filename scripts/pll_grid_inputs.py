#!/usr/bin/env python3
import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

# a source point is fed over a square of the M9 strap's width
SOURCE_SIZE_UM = 1.8


class Failure(Exception):
    pass


def read_powers(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or not {"instance", "cell", "total_w"} <= set(rows[0]):
        raise Failure(f"{path}: no instance, cell and total_w columns")
    try:
        return [(row["instance"], row["cell"], float(row["total_w"])) for row in rows]
    except ValueError as error:
        raise Failure(f"{path}: {error}")


def block_power(text):
    cell, _, path = text.partition("=")
    try:
        return cell, json.loads(Path(path).read_text())["figures"]["power_mw"]
    except (OSError, KeyError, ValueError) as error:
        raise Failure(f"{path}: no power_mw figure ({error})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the engine's sign-off configuration, for its sources")
    parser.add_argument("--limits", required=True, help="the engine's limits, for the macros' own power")
    parser.add_argument("--power", required=True, help="the engine's sign-off power report by instance")
    parser.add_argument("--block", action="append", default=[], help="CELL=REPORT: a hardened block drawing its own run's power")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--scale", action="append", default=[], help="INSTANCE=FACTOR: draw that much more at one instance")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        config = tomllib.loads(Path(arguments.config).read_text())
        limits = tomllib.loads(Path(arguments.limits).read_text())
        sources = config.get("power", {}).get("sources", {})
        if not sources:
            raise Failure(f"{arguments.config}: no power.sources")
        macro_mw = limits.get("power", {}).get("macro_mw", {})
        blocks = dict(block_power(text) for text in arguments.block)
        scales = {name: float(factor) for name, _, factor in (text.partition("=") for text in arguments.scale)}
        instances = read_powers(arguments.power)
    except (OSError, ValueError, Failure) as error:
        print(f"PLL GRID FAIL: {error}")
        return 1

    # each macro instance draws its block's own run or its given power on top of its Liberty power
    arguments.out.mkdir(parents=True, exist_ok=True)
    total = 0.0
    with open(arguments.out / "powers.tsv", "w") as stream:
        for name, cell, watts in instances:
            watts += (blocks.get(cell, 0.0) + macro_mw.get(cell, 0.0)) * 1e-3
            watts *= scales.pop(name, 1.0)
            total += watts
            if watts > 0:
                stream.write(f"{name}\t{watts:.17g}\n")
    if scales:
        print(f"PLL GRID FAIL: no instance {', '.join(scales)} in {arguments.power}")
        return 1

    for net, points in sources.items():
        volts = 0.0 if net == arguments.ground else arguments.volts
        with open(arguments.out / f"{net}.vsrc", "w") as stream:
            for layer, x, y in points:
                stream.write(f"{x}, {y}, {SOURCE_SIZE_UM}, {volts}\n")
        print(f"{net}: {len(points)} source points")
    print(f"{len(instances)} instances, {total * 1e3:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
