#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

import netlist

BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|INVxp\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")
EXTRA_BITS = 256


class ChainError(Exception):
    pass


def cell_outputs(path):
    outputs = {}
    text = Path(path).read_text()
    for match in re.finditer(r"module\s+(\S+?)\s*\((.*?)\);(.*?)endmodule", text, re.S):
        outputs[match.group(1)] = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", match.group(3), re.M))
    return outputs


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}
        self.traced = {}

    def output_pins(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port for port in module.ports if module.directions.get(port) == "output"}
        return self.outputs.get(cell, set())

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}
        for left, right in module.assigns:
            drivers[left] = ("=", right)
        for instance, (cell, pins) in module.instances.items():
            for pin in self.output_pins(cell):
                for net in pins.get(pin, []):
                    drivers[net] = (instance, pin)
        self.drivers[name] = drivers
        return drivers

    def child_bit(self, cell, pins, pin):
        bits = netlist.port_bits(self.modules[cell], pin)
        return dict(zip(bits, pins.get(pin, [])))

    def scan_flops(self, name):
        module = self.modules[name]
        count = 0
        for cell, _ in module.instances.values():
            if SCAN_FLOP.match(cell):
                count += 1
            elif cell in self.modules:
                count += self.scan_flops(cell)
        return count

    def trace(self, name, out_bit):
        key = (name, out_bit)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[name]
        inputs = {bit for port in module.ports if module.directions.get(port) == "input" for bit in netlist.port_bits(module, port)}
        drivers = self.driver_map(name)
        net = out_bit
        flops = []
        inversions = 0
        seen = set()
        while net not in inputs:
            driver = drivers.get(net)
            if driver is None:
                raise ChainError(f"{name}: chain to {out_bit} meets undriven net {net}")
            if driver[0] == "=":
                net = driver[1]
                continue
            instance, pin = driver
            if instance in seen:
                raise ChainError(f"{name}: chain to {out_bit} loops at {instance}")
            seen.add(instance)
            cell, pins = module.instances[instance]
            if cell in self.modules:
                child_out = {parent: child for child, parent in self.child_bit(cell, pins, pin).items()}[net]
                inner_flops, inner_inversions, child_in = self.trace(cell, child_out)
                flops.extend(f"{instance}/{flop}" for flop in reversed(inner_flops))
                inversions += inner_inversions
                child_port = re.sub(r"\[\d+\]$", "", child_in)
                net = self.child_bit(cell, pins, child_port)[child_in]
            elif SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(instance)
                inversions += 1
                net = pins["SI"][0] if pins.get("SI") else None
                if net is None:
                    raise ChainError(f"{name}: scan flop {instance} has no scan input")
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "Y":
                inversions += 1 if INVERTER.match(cell) else 0
                net = pins["A"][0]
            else:
                raise ChainError(f"{name}: chain to {out_bit} passes {instance} ({cell}) at {pin}")
        flops.reverse()
        self.traced[key] = (flops, inversions, net)
        return self.traced[key]


def check_cover(design, top, chains):
    module = design.modules[top]
    expected = set()
    for instance, (cell, _) in module.instances.items():
        if SCAN_FLOP.match(cell):
            expected.add(instance)
    blocks = {instance: cell for instance, (cell, _) in module.instances.items() if cell in design.modules}
    on_chains = []
    for flops, _, _ in chains:
        on_chains.extend(flop for flop in flops if "/" not in flop)
    problems = []
    doubled = len(on_chains) - len(set(on_chains))
    if doubled:
        problems.append(f"{doubled} flops on more than one chain")
    missing = expected - set(on_chains)
    if missing:
        problems.append(f"{len(missing)} scan flops of {top} on no chain, such as {sorted(missing)[0]}")
    for instance, cell in blocks.items():
        inner = [flop for flops, _, _ in chains for flop in flops if flop.startswith(instance + "/")]
        total = design.scan_flops(cell)
        if len(inner) != total or len(set(inner)) != total:
            problems.append(f"{instance}: {len(set(inner))} of its {total} scan flops on the chains")
    return problems


def extra_models(modules, model_paths, gate, path):
    # every size and flavor of clock gate takes the function of the modelled one
    # cells without connections (taps, fill, decap) get empty modules
    known = set()
    for model in model_paths:
        known.update(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
    if gate not in known:
        raise ChainError(f"no model of the clock gate {gate}")
    connected = {}
    for module in modules.values():
        for cell, pins in module.instances.values():
            connected[cell] = connected.get(cell, False) or any(pins.values())
    lines = []
    for cell in sorted(set(connected) - known - set(modules)):
        if cell.startswith("ICG"):
            lines += [f"module {cell} (input CLK, input ENA, input SE, output GCLK);",
                      f"  {gate} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                      "endmodule", ""]
        elif not connected[cell]:
            lines += [f"module {cell};", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def instance_pin(text, name, pin):
    pattern = re.compile(r"(?<=\s)(\\?" + re.escape(name) + r"\s*\()(.*?)(\);)", re.S)
    match = pattern.search(text)
    if not match:
        raise ChainError(f"fault: instance {name} not found")
    connection = re.search(r"\." + pin + r"\(([^)]*)\)", match.group(2))
    if not connection:
        raise ChainError(f"fault: instance {name} has no {pin} connection")
    return match, connection


def swap_scan_inputs(source, target, first, second):
    text = Path(source).read_text()
    found = {}
    for name in (first, second):
        found[name] = instance_pin(text, name, "SI")
    first_match, first_input = found[first]
    second_match, second_input = found[second]
    edits = [
        (first_match.start(2) + first_input.start(1), first_match.start(2) + first_input.end(1), second_input.group(1)),
        (second_match.start(2) + second_input.start(1), second_match.start(2) + second_input.end(1), first_input.group(1)),
    ]
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    Path(target).write_text(text)


def join_chains(source, target, last, first):
    text = Path(source).read_text()
    output = instance_pin(text, last, "QN")[1].group(1)
    match, scan_input = instance_pin(text, first, "SI")
    start = match.start(2) + scan_input.start(1)
    text = text[:start] + output + text[match.start(2) + scan_input.end(1):]
    Path(target).write_text(text)


def read_bounds(items, clocks):
    bounds = {}
    for item in items:
        match = re.fullmatch(r"(\w+)=(\d+)", item)
        if not match:
            raise ChainError(f"bound {item!r} is not CLOCK=FLOPS")
        if match.group(1) not in clocks:
            raise ChainError(f"bound on {match.group(1)}, which clocks no chain")
        bounds[match.group(1)] = int(match.group(2))
    return bounds


def simulation_copy(source, target, module):
    # the simulator refuses an instance named like a net, so such instances are renamed
    text = Path(source).read_text()
    for name in sorted(set(module.instances) & module.nets):
        pattern = re.compile(r"^(\s*[A-Za-z_]\w*\s+)\\?" + re.escape(name) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + name + "_cell" + match.group(2), text, count=1)
        if count != 1:
            raise ChainError(f"instance {name} not found in {source}")
    Path(target).write_text(text)


def testbench(module, clocks, patterns, path):
    scan_inputs = netlist.port_bits(module, "scan_in")
    scan_outputs = netlist.port_bits(module, "scan_out")
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for port in module.ports:
        width = module.widths.get(port)
        range_text = f" [{width[0]}:{width[1]}]" if width else ""
        kind = "logic" if module.directions[port] == "input" else "wire"
        lines.append(f"  {kind}{range_text} {port};")
    for chain, pattern in enumerate(patterns):
        lines.append(f"  logic [{len(pattern) - 1}:0] pattern_{chain} = {len(pattern)}'b{pattern[::-1]};")
        lines.append(f"  logic [{len(pattern) - 1}:0] seen_{chain};")
    lines.append("")
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports)
    lines += [f"  {module.name} dut (", connections, "  );", "", "  initial begin"]
    for port in module.ports:
        if module.directions[port] != "input":
            continue
        value = "'1" if port in ("test_mode", "scan_en") or port.endswith("rst_n") else "'0"
        lines.append(f"    {port} = {value};")
    lines.append("    #100;")
    for clock in dict.fromkeys(clocks):
        members = [chain for chain, name in enumerate(clocks) if name == clock]
        cycles = len(patterns[members[0]])
        lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
        for chain in members:
            lines.append(f"      {scan_inputs[-1 - chain]} = pattern_{chain}[cycle];")
        lines.append(f"      #5 {clock} = 1'b1;")
        lines.append("      #1;")
        for chain in members:
            lines.append(f"      seen_{chain}[cycle] = {scan_outputs[-1 - chain]};")
        lines.append(f"      #4 {clock} = 1'b0;")
        lines.append("    end")
    for chain, pattern in enumerate(patterns):
        lines.append(f"    $write(\"chain {chain} \");")
        lines.append(f"    for (int cycle = 0; cycle < {len(pattern)}; cycle++) $write(\"%b\", seen_{chain}[cycle]);")
        lines.append("    $write(\"\\n\");")
    lines += ["    $finish;", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def latency(pattern, seen):
    size = len(pattern)
    for shifts in range(1, size - EXTRA_BITS + 2):
        for inverted in (0, 1):
            if all(seen[cycle] == str(int(pattern[cycle - shifts + 1]) ^ inverted) for cycle in range(shifts - 1, size)):
                return shifts, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist first, then its blocks'")
    parser.add_argument("--clocks", nargs="+", required=True, help="shift clock port of each chain, chain 0 first")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=["swap", "join"],
                        help="in a copy, swap the scan inputs of two flops of chain 0, or feed chain 0 into the next chain of its clock")
    parser.add_argument("--max-flops", nargs="*", default=[], metavar="CLOCK=FLOPS", help="longest chain allowed on a clock")
    parser.add_argument("--blocks", nargs="*", default=[], help="modules built once and shared by their copies")
    parser.add_argument("--clock-gate", default="ICGx1_ASAP7_75t_R", help="the clock gate that the models define")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in arguments.netlist + [arguments.cells] + arguments.models:
        if not Path(path).is_file():
            print(f"SCAN FAIL {arguments.top}: missing input {path}")
            return 1

    netlists = list(arguments.netlist)
    try:
        modules = netlist.read(netlists)
        design = Design(modules, cell_outputs(arguments.cells))
        top = modules[arguments.top]
        outputs = netlist.port_bits(top, "scan_out")
        if len(outputs) != len(arguments.clocks):
            raise ChainError(f"{len(outputs)} scan outputs but {len(arguments.clocks)} chain clocks given")
        bounds = read_bounds(arguments.max_flops, arguments.clocks)

        # fault copies
        # two flops a third and two thirds along chain 0 trade scan inputs, or the first flop of this level on the
        # next chain of chain 0's clock takes its scan input from the end of chain 0, which lengthens that chain
        if arguments.fault == "swap":
            flops = design.trace(arguments.top, outputs[-1])[0]
            first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
            if "/" in first or "/" in second:
                raise ChainError("fault: chain 0 has no flops of its own level to swap")
            netlists[0] = str(out / "fault.v")
            swap_scan_inputs(arguments.netlist[0], netlists[0], first, second)
            print(f"fault: scan inputs of {first} and {second} swapped in {netlists[0]}")
        elif arguments.fault == "join":
            last = design.trace(arguments.top, outputs[-1])[0][-1]
            later = [chain for chain in range(1, len(outputs)) if arguments.clocks[chain] == arguments.clocks[0]
                     and "/" not in design.trace(arguments.top, outputs[-1 - chain])[0][0]]
            if "/" in last or not later:
                raise ChainError("fault: chain 0 has no chain of its clock to feed at this level")
            first = design.trace(arguments.top, outputs[-1 - later[0]])[0][0]
            netlists[0] = str(out / "fault.v")
            join_chains(arguments.netlist[0], netlists[0], last, first)
            print(f"fault: {first} on chain {later[0]} takes its scan input from {last} at the end of chain 0 in {netlists[0]}")
        if arguments.fault:
            modules = netlist.read(netlists)
            design = Design(modules, cell_outputs(arguments.cells))
            top = modules[arguments.top]

        # structure
        chains = []
        problems = []
        for chain, out_bit in enumerate(reversed(outputs)):
            flops, inversions, start = design.trace(arguments.top, out_bit)
            expected_start = f"scan_in[{chain}]"
            if start != expected_start:
                problems.append(f"chain {chain} starts at {start}, not {expected_start}")
            chains.append((flops, inversions, start))
            clock = arguments.clocks[chain]
            if clock in bounds and len(flops) > bounds[clock]:
                problems.append(f"chain {chain}: {len(flops)} flops, over the bound of {bounds[clock]} on {clock}")
        problems += check_cover(design, arguments.top, chains)
        total = design.scan_flops(arguments.top)
    except (netlist.NetlistError, ChainError, KeyError) as error:
        print(f"SCAN FAIL {arguments.top}: {error}")
        return 1

    # patterns
    generator = random.Random(arguments.seed)
    longest = {}
    for (flops, _, _), clock in zip(chains, arguments.clocks):
        longest[clock] = max(longest.get(clock, 0), len(flops))
    patterns = ["".join(generator.choice("01") for _ in range(longest[clock] + EXTRA_BITS)) for clock in arguments.clocks]
    testbench(top, arguments.clocks, patterns, out / "scan_shift_tb.sv")
    try:
        extra_models(modules, [arguments.cells] + arguments.models, arguments.clock_gate, out / "extra_models.sv")
        copies = []
        for number, path in enumerate(netlists):
            name = re.search(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M).group(1)
            copies.append(str(out / f"netlist_{number}.v"))
            simulation_copy(path, copies[-1], modules[name])
    except ChainError as error:
        print(f"SCAN FAIL {arguments.top}: {error}")
        return 1

    # simulation
    # a block placed several times is built once, which cuts the build time by about the number of copies
    build = out / "obj"
    configuration = out / "blocks.vlt"
    configuration.write_text("`verilator_config\n" + "".join(f'hier_block -module "{block}"\n' for block in arguments.blocks))
    hierarchy = ["--hierarchical", str(configuration)] if arguments.blocks else []
    sources = [arguments.cells, *arguments.models, str(out / "extra_models.sv"), *copies, str(out / "scan_shift_tb.sv")]
    # verilation and compilation run as two steps: the simulator's own build step re-verilates a block from its
    # generated makefile, whose rule names two targets, so a parallel make ran it twice at once and compiled the
    # block's library twice in one folder, and the link then missed the block's model
    verilate = ["verilator", "--main", "--exe", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
                "-j", "4", "--x-initial", "unique", "--x-assign", "unique", "--top-module", "scan_shift_tb",
                "--Mdir", str(build), "-o", "Vscan_shift_tb", *hierarchy, *sources]
    compile_ = ["make", "-C", str(build), "-f", "Vscan_shift_tb.mk", "-j", "4"]
    with open(out / "build.log", "w") as log:
        for command in (verilate, compile_):
            log.write(" ".join(command) + "\n")
            log.flush()
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
                print(f"SCAN FAIL {arguments.top}: the simulator did not build, see {out / 'build.log'}")
                return 1
    with open(out / "run.log", "w") as log:
        run = subprocess.run([str(build / "Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(run.stdout)
    seen = {}
    for line in run.stdout.splitlines():
        match = re.match(r"chain (\d+) ([01xz]+)$", line)
        if match:
            seen[int(match.group(1))] = match.group(2)
        elif line.strip() and not line.startswith("- ") and "$finish" not in line:
            problems.append(f"simulator: {line.strip()}")
    if run.returncode:
        problems.append(f"simulator exit {run.returncode}")

    # shift results
    measured = 0
    print(f"{'chain':>5} {'clock':>10} {'flops':>6} {'own':>6} {'bound':>6} {'shifts':>6} {'inverted':>8}  result")
    for chain, ((flops, inversions, _), clock) in enumerate(zip(chains, arguments.clocks)):
        own = sum("/" not in flop for flop in flops)
        bound = bounds.get(clock, "-")
        if chain not in seen or len(seen[chain]) != len(patterns[chain]):
            problems.append(f"chain {chain}: no output from the simulator")
            continue
        shifts, inverted = latency(patterns[chain], seen[chain])
        result = "intact"
        if shifts is None:
            result = "pattern lost"
        elif shifts != len(flops):
            result = f"out after {shifts} shifts, not {len(flops)}"
        elif inverted != inversions % 2:
            result = "wrong polarity"
        if result != "intact":
            problems.append(f"chain {chain}: {result}")
        measured += shifts or 0
        print(f"{chain:>5} {clock:>10} {len(flops):>6} {own:>6} {bound:>6} {shifts if shifts else '-':>6} {inverted if shifts else '-':>8}  {result}")
    if measured != total:
        problems.append(f"shifts over all chains add up to {measured}, but the level has {total} scan flops")

    for problem in problems[:20]:
        print(f"  {problem}")
    verdict = "PASS" if not problems else "FAIL"
    print(f"SCAN {verdict} {arguments.top}: {len(chains)} chains, {total} scan flops, {measured} shifts")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
