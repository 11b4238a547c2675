#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SESSIONS = [("func", "ss"), ("func", "ff"), ("shift", "ss"), ("shift", "ff")]
NUMBER = re.compile(r"-?\d+(\.\d+)?$")

INSERTION_LIMIT_PS = 600.0
SKEW_LIMIT_PS = 100.0


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.match(r"(\w+) (\S+)$", line)
        if not match:
            raise ValueError(f"{path}:{number}: not understood: {line!r}")
        name, value = match.groups()
        figures[name] = float(value) if NUMBER.match(value) else value
    if "missing" in figures:
        raise ValueError(f"{path}: missing input {figures['missing']}")
    if "complete" not in figures:
        raise ValueError(f"{path}: the session stopped early")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    arguments = parser.parse_args()
    folder = Path(arguments.dir)

    sessions = {}
    problems = []
    for mode, corner in SESSIONS:
        path = folder / f"{mode}_{corner}.figures"
        try:
            sessions[mode, corner] = read_figures(path)
        except (OSError, ValueError) as error:
            problems.append(str(error))
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print("FLAT TIMING FAIL: a session did not finish")
        return 1

    def need(mode, corner, name):
        figures = sessions[mode, corner]
        if name not in figures or isinstance(figures[name], str):
            raise KeyError(f"{mode} {corner}: no figure {name}")
        return figures[name]

    lines = []
    timing = []
    clock = []
    gating = []
    pll = []
    try:
        # setup and hold over the whole design
        lines.append(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10} {'boundary setup':>15} {'boundary hold':>14} {'unannotated':>11}")
        for mode, corner in SESSIONS:
            setup_wns = need(mode, corner, "setup_wns_ps")
            hold_wns = need(mode, corner, "hold_wns_ps")
            boundary_setup = need(mode, corner, "boundary_setup_wns_ps")
            boundary_hold = need(mode, corner, "boundary_hold_wns_ps")
            unannotated = need(mode, corner, "unannotated_drivers")
            lines.append(f"{mode:<6} {corner:<6} {setup_wns:>10.1f} {need(mode, corner, 'setup_tns_ps'):>11.1f} {hold_wns:>9.1f} "
                         f"{need(mode, corner, 'hold_tns_ps'):>10.1f} {boundary_setup:>15.1f} {boundary_hold:>14.1f} {unannotated:>11.0f}")
            if corner == "ss" and setup_wns < 0:
                timing.append(f"setup {setup_wns:.1f} ps in {mode} at SS")
            if hold_wns < 0:
                timing.append(f"hold {hold_wns:.1f} ps in {mode} at {corner.upper()}")
            if corner == "ss" and boundary_setup < 0:
                timing.append(f"boundary setup {boundary_setup:.1f} ps in {mode} at SS")
            if boundary_hold < 0:
                timing.append(f"boundary hold {boundary_hold:.1f} ps in {mode} at {corner.upper()}")
            if unannotated:
                timing.append(f"{unannotated:.0f} drivers without parasitics in {mode} at {corner.upper()}")

        # clock insertion from the PLL output
        lines.append("")
        lines.append(f"{'corner':<6} {'sinks':>6} {'SRAMs':>6} {'insertion min':>14} {'insertion max':>14} {'skew':>7}  latest sink")
        for corner in ("ss", "ff"):
            insertion = need("func", corner, "insertion_max_ps")
            skew = need("func", corner, "skew_ps")
            lines.append(f"{corner:<6} {need('func', corner, 'clock_sinks'):>6.0f} {need('func', corner, 'clock_sram_sinks'):>6.0f} "
                         f"{need('func', corner, 'insertion_min_ps'):>14.1f} {insertion:>14.1f} {skew:>7.1f}  {sessions['func', corner].get('latest_sink', '-')}")
            if corner == "ss" and insertion > INSERTION_LIMIT_PS:
                clock.append(f"insertion {insertion:.1f} ps at SS, above {INSERTION_LIMIT_PS:.0f}")
            if corner == "ss" and skew > SKEW_LIMIT_PS:
                clock.append(f"skew {skew:.1f} ps at SS, above {SKEW_LIMIT_PS:.0f}")
        boundary_hold_ff = need("func", "ff", "boundary_hold_wns_ps")
        if boundary_hold_ff < 0:
            clock.append(f"hold across the tile boundaries {boundary_hold_ff:.1f} ps at FF with OCV")

        # clock gate enables
        lines.append("")
        for corner, check, name in (("ss", "setup", "gating_setup"), ("ff", "hold", "gating_hold")):
            gates = need("func", corner, "gating_gates")
            untimed = need("func", corner, "gating_untimed")
            slack = need("func", corner, f"{name}_ps")
            lines.append(f"clock gates {corner}: {gates:.0f} enables, {untimed:.0f} untimed, worst {check} {slack:.1f} ps "
                         f"at {sessions['func', corner].get(name + '_gate', '-')}")
            if untimed:
                gating.append(f"{untimed:.0f} clock gate enables without a {check} check at {corner.upper()}")
            if slack < 0:
                gating.append(f"clock gate {check} {slack:.1f} ps at {corner.upper()}")

        # pll interface
        lines.append("")
        for corner in ("ss", "ff"):
            arc = need("shift", corner, "pll_bypass_arc_ps")
            lock = min(need(mode, corner, "pll_lock_slack_ps") for mode in ("func", "shift"))
            drive = need("func", corner, "pll_drive_arrival_ps")
            lines.append(f"pll {corner}: clk_ref to clk_out {arc:.1f} ps in shift, lock path slack {lock:.1f} ps, "
                         f"drive registers settle at the divider and bypass pins by {drive:.1f} ps")
            if lock < 0:
                pll.append(f"lock path slack {lock:.1f} ps at {corner.upper()}")
    except KeyError as error:
        print(f"  {error.args[0]}")
        print("FLAT TIMING FAIL: a figure is missing")
        return 1

    excerpt = folder / "excerpt.txt"
    excerpt.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for problem in timing + clock + gating + pll:
        print(f"  {problem}")
    print(f"FLAT TIMING {'FAIL' if timing else 'PASS'}: setup and hold over both levels, {len(SESSIONS)} sessions")
    print(f"CLOCK INSERTION {'FAIL' if clock else 'PASS'}: at most {INSERTION_LIMIT_PS:.0f} ps and {SKEW_LIMIT_PS:.0f} ps skew at SS, boundary hold at FF")
    print(f"CLOCK GATING {'FAIL' if gating else 'PASS'}: every gate's enable timed, setup at SS and hold at FF")
    print(f"PLL INTERFACE {'FAIL' if pll else 'PASS'}: bypass arc and lock path reported in {excerpt}")
    return 1 if timing or clock or gating or pll else 0


if __name__ == "__main__":
    sys.exit(main())
