#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SESSIONS = [("func", "ss"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]
TILES = [f"tile{index}" for index in range(4)]
LEVELS = ["spine"] + TILES
CHECKS = {"data": ("setup", "hold"), "async": ("recovery", "removal")}
KINDS = {"data": "data", "async": "reset"}
# slack is written to 0.1 ps, so the worst class may differ from the session's worst by the rounding
ROUNDING_PS = 0.05


def classes():
    for launch in ["input"] + LEVELS:
        captures = ["output", "spine", "same", "other"] if launch in TILES else ["output"] + LEVELS
        for capture in captures:
            for kind in CHECKS:
                if kind == "async" and capture == "output":
                    continue
                yield kind, launch, capture


def title(level):
    names = {"input": "input port", "output": "output port", "same": "same tile", "other": "other tile"}
    if level in TILES:
        return f"tile {level[4:]}"
    return names.get(level, level)


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.match(r"(\w+) (.+)$", line)
        if not match:
            raise ValueError(f"{path}:{number}: not understood: {line!r}")
        name, value = match.groups()
        if name.endswith("_path"):
            figures.setdefault(name, []).append(value)
            continue
        if name in figures:
            raise ValueError(f"{path}:{number}: figure {name} given twice")
        figures[name] = value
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


def worst_paths(figures, path):
    """Each class's worst path for both checks, or None where the class has no path."""
    if number(figures, "tiles", path) != len(TILES):
        raise KeyError(f"{path}: {figures['tiles']} tiles, not {len(TILES)}")
    for level in LEVELS:
        for name in (f"launch_cells_{level}", f"data_pins_{level}"):
            if number(figures, name, path) <= 0:
                raise KeyError(f"{path}: no {name.replace('_', ' ')}")
    found = {}
    for check in ("setup", "hold"):
        unclassified = number(figures, f"unclassified_{check}", path)
        if unclassified:
            listed = "; ".join(figures.get(f"unclassified_{check}_path", []))
            raise KeyError(f"{path}: {unclassified:.0f} {check} paths outside every class: {listed}")
        slacks = []
        for kind, launch, capture in classes():
            key = f"{kind}_{launch}_to_{capture}_{check}"
            if f"{key}_ps" not in figures:
                raise KeyError(f"{path}: no figure {key}_ps")
            if figures[f"{key}_ps"] == "none":
                found[kind, launch, capture, check] = None
                continue
            slack = number(figures, f"{key}_ps", path)
            start = figures.get(f"{key}_from")
            end = figures.get(f"{key}_to")
            if not start or not end:
                raise KeyError(f"{path}: no end points for {key}")
            found[kind, launch, capture, check] = (slack, start, end)
            slacks.append(slack)
        worst = number(figures, f"worst_{check}_ps", path)
        if not slacks or abs(min(slacks) - worst) > ROUNDING_PS:
            lowest = f"{min(slacks):.1f} ps" if slacks else "no path"
            raise KeyError(f"{path}: worst {check} slack {worst:.1f} ps, but the classes give {lowest}")
    return found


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

        lines += ["", "Worst paths by launching and capturing level", "--------------------------------------------", "",
                  "A path belongs to the level of the register or port that launches it and of the one that captures it,",
                  "whatever pins it passes on the way. A cell below u_tile<N> is in tile N, every other cell in the spine.",
                  "Reset paths end in a recovery or removal check or on an asynchronous set or reset pin.",
                  "Each class is a path group of its own, so its worst path is reported even where other classes are worse.", ""]
        for mode, corner in SESSIONS:
            figures = boundary[mode, corner]
            path = f"{mode}_{corner}.figures (boundary)"
            found = worst_paths(figures, path)
            lines.append(f"{mode} {corner.upper()}: worst setup {number(figures, 'worst_setup_ps', path):.1f}, "
                         f"worst hold {number(figures, 'worst_hold_ps', path):.1f}, each the worst of a class")
            lines.append("")
            lines.append(f"{'mode':<6} {'corner':<6} {'launch':<11} {'capture':<12} {'path':<6} {'check':<9} {'slack':>8}  startpoint, endpoint")
            for kind, launch, capture in classes():
                for check, name in zip(("setup", "hold"), CHECKS[kind]):
                    row = f"{mode:<6} {corner.upper():<6} {title(launch):<11} {title(capture):<12} {KINDS[kind]:<6} {name:<9}"
                    worst = found[kind, launch, capture, check]
                    if worst is None:
                        lines.append(f"{row} {'no path':>8}")
                    else:
                        lines.append(f"{row} {worst[0]:>8.1f}  {worst[1]}, {worst[2]}")
            lines.append("")

        lines += ["Clock insertion from the PLL output", "-----------------------------------", ""]
        lines.append(f"{'mode':<6} {'corner':<6} {'clock':<9} {'sinks':>6} {'SRAMs':>6} {'min':>8} {'max':>8} {'skew':>7}")
        for mode, corner in SESSIONS:
            figures = boundary[mode, corner]
            path = f"{mode}_{corner}.figures (insertion)"
            values = [number(figures, name, path) for name in ("sinks", "srams", "insertion_min_ps", "insertion_max_ps", "skew_ps")]
            lines.append(f"{mode:<6} {corner.upper():<6} {figures.get('clock', '-'):<9} {values[0]:>6.0f} {values[1]:>6.0f} "
                         f"{values[2]:>8.1f} {values[3]:>8.1f} {values[4]:>7.1f}")
    except (OSError, ValueError, KeyError) as error:
        print(f"  {error.args[0] if isinstance(error, KeyError) else error}")
        print("FLAT REPORT FAIL: an item is missing or not understood")
        return 1

    lines += ["", "The session reports beside this file hold the paths (MODE_CORNER.rpt, and MODE_CORNER.paths.rpt",
              "with the worst path of each class under its own path group) and the insertion of every sink",
              "(MODE_CORNER.insertion.rpt)."]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"FLAT REPORT PASS: {len(SESSIONS)} sessions, every item present, every class found or without a path")
    return 0


if __name__ == "__main__":
    sys.exit(main())
