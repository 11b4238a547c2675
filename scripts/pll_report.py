#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

RUNS = [("func", "ss"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]
TILES = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]
DRIVE_PINS = ["bypass"] + [f"divider_{bit}" for bit in range(5, -1, -1)]
NUMBER = re.compile(r"-?\d+(\.\d+)?$")
LOCK_BOUND = re.compile(r"^set_max_delay (\S+) -ignore_clock_latency -from \[get_pins u_pll/lock\]", re.M)


class Missing(Exception):
    pass


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.match(r"(\w+) (\S+)$", line)
        if not match:
            raise Missing(f"{path}:{number}: not understood: {line!r}")
        name, value = match.groups()
        figures[name] = float(value) if NUMBER.match(value) else value
    if "missing" in figures:
        raise Missing(f"{path}: missing input {figures['missing']}")
    if "complete" not in figures:
        raise Missing(f"{path}: the timing run stopped early")
    return figures


def read_check(path, verdict):
    text = path.read_text()
    status = re.search(r"^exit (\d+)$", text, re.M)
    if not status:
        raise Missing(f"{path}: no exit status")
    return text, int(status.group(1)) == 0 and re.search(rf"^{verdict} PASS", text, re.M) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--constraints", required=True, type=Path)
    parser.add_argument("--func-suffix", default="", help="the suffix of the functional mode's constraints, such as a speed grade's")
    parser.add_argument("--keepout", required=True, type=Path)
    parser.add_argument("--ir", required=True, type=Path)
    parser.add_argument("--summary", required=True, type=Path)
    arguments = parser.parse_args()

    lines = [f"pll interface, figures in {arguments.dir}, constraints in {arguments.constraints}", ""]
    problems = []

    def need(figures, run, name):
        if name not in figures or isinstance(figures[name], str):
            raise Missing(f"{run[0]} {run[1]}: no figure {name}")
        return figures[name]

    def row(label, values, width=10):
        cells = "".join(f"{value:>{width}}" for value in values)
        lines.append(f"{label:<28}{cells}")

    try:
        timings = {run: read_figures(arguments.dir / f"{run[0]}_{run[1]}.figures") for run in RUNS}

        # lock bounds from the constraints
        bounds = {}
        for mode in ("func", "shift"):
            path = arguments.constraints / f"engine_{mode}{arguments.func_suffix if mode == 'func' else ''}.sdc"
            match = LOCK_BOUND.search(path.read_text())
            if not match or not NUMBER.match(match.group(1)):
                raise Missing(f"{path}: no set_max_delay from u_pll/lock")
            bounds[mode] = float(match.group(1))

        for run, figures in timings.items():
            view = figures.get("pll_view")
            if view != f"pll_{run[1]}/pll":
                problems.append(f"{run[0]} {run[1]}: PLL view {view}")
            if need(figures, run, "unannotated_drivers") != 0:
                problems.append(f"{run[0]} {run[1]}: {figures['unannotated_drivers']:.0f} drivers without parasitics")

        # clock
        header = [f"{mode} {corner.upper()}" for mode, corner in RUNS]
        lines.append("clock arrival, rising edge (ps)")
        row("", header)
        shift = [run for run in RUNS if run[0] == "shift"]
        row("clk_ref", ["-", "-"] + [f"{need(timings[run], run, 'clock_ref_ps'):.1f}" for run in shift])
        for edge in ("rise", "fall"):
            arcs = [need(timings[run], run, f"bypass_arc_{edge}_ps") for run in shift]
            row(f"bypass arc, {edge}", ["-", "-"] + [f"{arc:.1f}" for arc in arcs])
            problems += [f"shift {run[1]}: bypass arc of {arc:.1f} ps" for run, arc in zip(shift, arcs) if arc <= 0]
        row("clk_out", [f"{need(timings[run], run, 'clock_out_ps'):.1f}" for run in RUNS])
        trunk = timings[RUNS[0]].get("trunk_pin")
        row(f"trunk ({trunk})", [f"{need(timings[run], run, 'trunk_ps'):.1f}" for run in RUNS])
        for tile in TILES:
            row(f"{tile}/clk", [f"{need(timings[run], run, f'clock_{tile}_ps'):.1f}" for run in RUNS])
        row("spread over the tiles", [f"{need(timings[run], run, 'clock_tile_spread_ps'):.1f}" for run in RUNS])

        # lock
        lines.append("")
        lines.append("lock, max delay from u_pll/lock (ps)")
        row("", ["bound", "arrival", "required", "slack"], 10)
        for run in RUNS:
            names = ["lock_sync"] + (["lock_clear"] if run[0] == "func" else [])
            for name in names:
                figures = timings[run]
                slack = need(figures, run, f"{name}_slack_ps")
                values = [need(figures, run, f"{name}_{kind}_ps") for kind in ("arrival", "required")]
                label = "stage1_q" if name == "lock_sync" else "core_run_q clear"
                row(f"{run[0]} {run[1].upper()} {label}", [f"{bounds[run[0]]:.0f}"] + [f"{value:.1f}" for value in values + [slack]])
                if slack < 0:
                    problems.append(f"{run[0]} {run[1]}: lock into {label} misses its {bounds[run[0]]:.0f} ps bound by {-slack:.1f} ps")

        # drive registers
        lines.append("")
        lines.append("drive registers to the PLL pins, functional mode (ps)")
        func = [run for run in RUNS if run[0] == "func"]
        row("", [f"func {corner.upper()}" for _, corner in func])
        for pin in DRIVE_PINS:
            label = pin if pin == "bypass" else f"divider[{pin.split('_')[1]}]"
            row(f"{label} arrival", [f"{need(timings[run], run, f'drive_{pin}_arrival_ps'):.1f}" for run in func])
        row("ring period", [f"{need(timings[run], run, 'drive_period_ps'):.1f}" for run in func])
        for run in func:
            slack = need(timings[run], run, "drive_slack_ps")
            if slack < 0:
                problems.append(f"func {run[1]}: drive registers miss the ring period by {-slack:.1f} ps")
        row("worst slack", [f"{need(timings[run], run, 'drive_slack_ps'):.1f}" for run in func])

        # shift paths
        lines.append("")
        lines.append("shift paths on clk_test (ps)")
        row("", [f"shift {corner.upper()}" for _, corner in shift])
        for kind in ("setup", "hold"):
            slacks = [need(timings[run], run, f"shift_{kind}_slack_ps") for run in shift]
            row(f"{kind} slack", [f"{slack:.1f}" for slack in slacks])
            problems += [f"shift {run[1]}: {kind} slack {slack:.1f} ps" for run, slack in zip(shift, slacks) if slack < 0]

        # keep-out
        lines.append("")
        text, passed = read_check(arguments.keepout, "PLL KEEPOUT")
        box = re.search(r"^keep-out (\S+) (\S+) (\S+) (\S+) um round (\S+)$", text, re.M)
        own = re.search(r"^(\d+) wire shapes read, (\d+) of the PLL's own nets on (\w+) in the keep-out$", text, re.M)
        if not box or not own:
            raise Missing(f"{arguments.keepout}: keep-out figures not found")
        lines.append(f"keep-out {' '.join(box.group(1, 2, 3, 4))} um round {box.group(5)}, {own.group(2)} of its own nets on {own.group(3)}: "
                     + ("pass" if passed else "fail"))
        if not passed:
            problems.append("keep-out check failed")

        # supply drop
        text, passed = read_check(arguments.ir, "PLL IR")
        for net in ("VDD", "VSS"):
            match = re.search(rf"^{net}: (\S+) (\d+) via stacks, worst (\S+) % \((\S+) V at (\S+), (\S+) um on (\w+)\)$", text, re.M)
            if not match or not NUMBER.match(match.group(3)):
                raise Missing(f"{arguments.ir}: no {net} drop at the PLL")
            lines.append(f"{net} drop at {match.group(1)}: {match.group(3)} % ({match.group(4)} V, worst of {match.group(2)} via stacks on its pins, "
                         f"at {match.group(5)} {match.group(6)} um on {match.group(7)})")
        limit = re.search(r"^PLL IR \w+: .* at most (\S+) % of (\S+) V", text, re.M)
        limit = f" (limit {limit.group(1)} % of {limit.group(2)} V)" if limit else ""
        lines.append(f"supply drop check{limit}: " + ("pass" if passed else "fail"))
        if not passed:
            problems.append("supply drop check failed")

    except (OSError, Missing) as error:
        problems.append(str(error))
        lines.append(f"  {error}")

    lines += [f"  {problem}" for problem in problems if f"  {problem}" not in lines]
    if problems:
        lines.append("PLL REPORT FAIL: " + problems[0])
    else:
        lines.append("PLL REPORT PASS: lock, drive and shift paths meet their bounds at SS and FF, keep-out and supply drop pass")
    arguments.summary.parent.mkdir(parents=True, exist_ok=True)
    arguments.summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
