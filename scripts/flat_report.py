#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SESSIONS = [("func", "ss"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]
CLASSES = [("spine_to_tile", "spine to tile"), ("tile_to_spine", "tile to spine"),
           ("port_to_register", "ports to registers"), ("register_to_port", "registers to ports")]


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.match(r"(\w+) (.+)$", line)
        if not match:
            raise ValueError(f"{path}:{number}: not understood: {line!r}")
        figures[match.group(1)] = match.group(2)
    if "missing" in figures:
        raise ValueError(f"{path}: missing input {figures['missing']}")
    if "complete" not in figures:
        raise ValueError(f"{path}: the session stopped early")
    return figures


def number(figures, name, path):
    if name not in figures:
        raise KeyError(f"{path}: no figure {name}")
    try:
        return float(figures[name])
    except ValueError:
        raise KeyError(f"{path}: figure {name} is not a number: {figures[name]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", required=True)
    parser.add_argument("--boundary", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = ["Flat timing of the engine", "=========================", "",
             f"Both levels are timed flat, the four tiles by their final netlist and parasitics, at commit {arguments.commit}.",
             "Times are in ps. Setup is judged at SS, hold at SS and FF.", ""]
    try:
        checks = {session: read_figures(Path(arguments.checks) / f"{session[0]}_{session[1]}.figures") for session in SESSIONS}
        boundary = {session: read_figures(Path(arguments.boundary) / f"{session[0]}_{session[1]}.figures") for session in SESSIONS}

        lines += ["Slack", "-----", ""]
        lines.append(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9} {'unannotated':>11}")
        for mode, corner in SESSIONS:
            figures = checks[mode, corner]
            path = f"{mode}_{corner}.figures"
            values = [number(figures, name, path) for name in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "unannotated_drivers")]
            lines.append(f"{mode:<6} {corner.upper():<6} {values[0]:>10.1f} {values[1]:>10.1f} {values[2]:>9.1f} {values[3]:>9.1f} {values[4]:>11.0f}")

        lines += ["", "Worst paths at the boundaries", "-----------------------------", ""]
        lines.append(f"{'mode':<6} {'corner':<6} {'crossing':<19} {'check':<6} {'slack':>8}  from, to")
        for mode, corner in SESSIONS:
            figures = boundary[mode, corner]
            path = f"{mode}_{corner}.figures (boundary)"
            for key, title in CLASSES:
                for check in ("setup", "hold"):
                    slack = number(figures, f"{key}_{check}_ps", path)
                    start = figures.get(f"{key}_{check}_from")
                    end = figures.get(f"{key}_{check}_to")
                    if not start or not end:
                        raise KeyError(f"{path}: no end points for {key} {check}")
                    lines.append(f"{mode:<6} {corner.upper():<6} {title:<19} {check:<6} {slack:>8.1f}  {start}, {end}")

        lines += ["", "Clock insertion from the PLL output", "-----------------------------------", ""]
        lines.append(f"{'mode':<6} {'corner':<6} {'clock':<9} {'sinks':>6} {'SRAMs':>6} {'min':>8} {'max':>8} {'skew':>7}")
        for mode, corner in SESSIONS:
            figures = boundary[mode, corner]
            path = f"{mode}_{corner}.figures (insertion)"
            values = [number(figures, name, path) for name in ("sinks", "srams", "insertion_min_ps", "insertion_max_ps", "skew_ps")]
            lines.append(f"{mode:<6} {corner.upper():<6} {figures.get('clock', '-'):<9} {values[0]:>6.0f} {values[1]:>6.0f} "
                         f"{values[2]:>8.1f} {values[3]:>8.1f} {values[4]:>7.1f}")
    except (OSError, ValueError, KeyError) as error:
        print(f"  {error}")
        print("FLAT REPORT FAIL: an item is missing or not understood")
        return 1

    lines += ["", "The session reports beside this file hold the paths (MODE_CORNER.rpt and MODE_CORNER.paths.rpt)",
              "and the insertion of every sink (MODE_CORNER.insertion.rpt)."]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"FLAT REPORT PASS: {len(SESSIONS)} sessions, every item present")
    return 0


if __name__ == "__main__":
    sys.exit(main())
