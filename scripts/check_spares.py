#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

import def_reader

GATE_KINDS = ["inv", "buf", "nand", "nor", "xor", "xnor", "ao", "aoi", "oai"]
FLOP_KINDS = ["ff", "rff"]
GROUP_CELL = re.compile(r"^spare_g(\d{2,})_([a-z]+?)(\d+)$")
GROUP_TIE = re.compile(r"^spare_g(\d{2,})_tie$")
SYNC_STAGE = re.compile(r"^spare_sync_([a-z0-9]+)_stage([12])$")
REPEATER = re.compile(r"^(BUFx\w+|HB\dxp67|INVx\w+|INVxp\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|INVxp\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SHOWN = 25


class Failure(Exception):
    pass


class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    port = design.pins.get(pin)
                    if port is None:
                        raise Failure(f"net {net} names pin {pin}, which the layout does not have")
                    if port[1] == "INPUT":
                        self.drivers[net].append((instance, pin))
                    elif port[1] == "OUTPUT":
                        self.loads[net].append((instance, pin))
                    continue
                direction = self.direction(instance, pin)
                if direction == "OUTPUT":
                    self.drivers[net].append((instance, pin))
                elif direction == "INPUT":
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.design.components[instance].master

    def direction(self, instance, pin):
        component = self.design.components.get(instance)
        if component is None:
            raise Failure(f"a net connects {instance}, which is no component")
        return self.macros[component.master].directions.get(pin)

    def net(self, instance, pin):
        return self.design.pin_nets.get((instance, pin))

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    def source(self, net):
        inversions = 0
        gates = []
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver, inversions, gates
            instance, pin = driver
            master = self.master(instance)
            macro = self.macros[master]
            if REPEATER.match(master) and pin == "Y":
                inversions += 1 if INVERTER.match(master) else 0
                net = self.net(instance, "A")
            elif CLOCK_GATE.match(master) and pin == "GCLK":
                gates.append(instance)
                net = self.net(instance, "CLK")
            elif macro.kind.startswith("BLOCK") and macro.uses.get(pin) == "CLOCK":
                # a clock block such as the PLL is followed to its one clock input
                inputs = [name for name, use in macro.uses.items() if use == "CLOCK" and macro.directions.get(name) == "INPUT"]
                if len(inputs) != 1:
                    return driver, inversions, gates
                net = self.net(instance, inputs[0])
            else:
                return driver, inversions, gates
        return None, inversions, gates

    def scan_net(self, net, *ports):
        for instance, pin in self.design.nets.get(net, []):
            if (instance == "PIN" and pin.startswith(ports)) or (instance != "PIN" and pin in ("SI", "SE")):
                return True
        return False

    def sinks(self, net, seen=None):
        seen = set() if seen is None else seen
        found = []
        for instance, pin in self.loads.get(net, []):
            if instance != "PIN" and REPEATER.match(self.master(instance)) and pin == "A":
                output = self.net(instance, "Y")
                if instance in seen:
                    continue
                seen.add(instance)
                found.extend(self.sinks(output, seen) if output else [])
            else:
                found.append((instance, pin))
        return found


def clock_problem_of(netlist, name, root):
    source, inversions, gates = netlist.source(netlist.net(name, "CLK"))
    if source != ("PIN", root):
        return f"{name}/CLK comes from {'/'.join(source) if source else 'no single driver'}, not from {root}"
    if gates:
        return f"{name}/CLK passes the clock gate {gates[0]}"
    if inversions % 2:
        return f"{name}/CLK is inverted from {root}"
    return None


def read_plan(path, level):
    plan = json.loads(Path(path).read_text())
    try:
        masters = plan["masters"]
        mix = plan["group"]
        reach_kinds = plan["reach_kinds"]
        settings = plan["levels"][level]
        groups = int(settings["groups"])
        reach = float(settings["reach_um"])
        clocks = {"ff": settings["core_clock"], "rff": settings["ring_clock"]}
        clusters = settings["clusters"]
        for name, cluster in clusters.items():
            int(cluster["groups"])
            dict(cluster.get("extra", {}))
            list(cluster.get("syncs", []))
            int(cluster.get("flops", 0))
    except (KeyError, TypeError, ValueError) as error:
        raise Failure(f"plan {path} lacks {error} for {level}")
    for kind in list(mix) + [kind for cluster in clusters.values() for kind in cluster.get("extra", {})] + ["ff", "tie", "sync"]:
        if kind not in masters:
            raise Failure(f"plan {path} names no master for {kind}")
    return masters, mix, reach_kinds, groups, reach, clocks, clusters


def planned_counts(mix, groups, clusters):
    # cluster groups are among the level's groups, and each holds its cluster's extra cells besides the mix
    in_clusters = sum(int(cluster["groups"]) for cluster in clusters.values())
    if in_clusters > groups:
        raise Failure(f"the plan counts {groups} groups, fewer than the {in_clusters} of its clusters")
    counts = Counter({kind: groups * count for kind, count in mix.items()})
    for cluster in clusters.values():
        for kind, count in cluster.get("extra", {}).items():
            counts[kind] += int(cluster["groups"]) * count
        counts["ff"] += int(cluster.get("flops", 0))
    counts["tie"] = groups
    counts["sync"] = 2 * sum(len(cluster.get("syncs", [])) for cluster in clusters.values())
    return counts


def centre(component, macro, units):
    width, height = macro.size
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x / units + width / 2, component.y / units + height / 2


def read_used(path):
    # the change's table of cells put on spares: cell, kind, spare, master, then figures
    used = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:4] != ["cell", "kind", "spare", "master"]:
            raise Failure(f"{path} is not a table of used spares")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4 or not fields[2].startswith("spare_"):
                raise Failure(f"{path} line {number} is not a used spare: {line.strip()}")
            cell, kind, spare, master = fields[:4]
            if spare in used:
                raise Failure(f"{path} gives {spare} twice")
            used[spare] = (cell, kind, master)
    if not used:
        raise Failure(f"{path} lists no used spare")
    return used


def check(arguments):
    masters, mix, reach_kinds, groups, reach, clocks, clusters = read_plan(arguments.plan, arguments.level)
    planned = planned_counts(mix, groups, clusters)
    macros = def_reader.read_lefs(arguments.lef)
    design = def_reader.read_def(arguments.def_path)
    unknown = sorted({component.master for component in design.components.values() if component.master not in macros})
    if unknown:
        raise Failure(f"no LEF macro for {', '.join(unknown[:5])}")
    netlist = Netlist(design, macros)
    problems = []
    lines = []
    patch_spares = read_used(arguments.used) if arguments.used else {}
    base = def_reader.read_def(arguments.base_def) if arguments.base_def else None

    # spares by name
    cells = defaultdict(list)
    ties = {}
    syncs = {}
    members = defaultdict(Counter)
    for name, component in design.components.items():
        if not name.startswith("spare_"):
            continue
        if name in patch_spares:
            problems.append(f"{name} is used by the change as {patch_spares[name][0]}, but keeps its spare name")
            continue
        match = GROUP_CELL.match(name)
        if match and match.group(2) in GATE_KINDS + FLOP_KINDS:
            group, kind, _ = match.groups()
            cells[kind].append(name)
            members[group][kind] += 1
        elif GROUP_TIE.match(name):
            group = GROUP_TIE.match(name).group(1)
            ties[group] = name
            kind = "tie"
        elif SYNC_STAGE.match(name):
            syncs[name] = SYNC_STAGE.match(name).groups()
            kind = "sync"
        else:
            problems.append(f"{name} follows no spare naming")
            continue
        if component.master != masters[kind]:
            problems.append(f"{name} is {component.master}, planned {masters[kind]}")
        if component.status != "FIXED":
            problems.append(f"{name} is not FIXED but {component.status}")

    # spares taken by the change
    # each stays where the base put it, with its master and fixed status, under the name of the cell that it implements
    taken = Counter()
    taken_places = defaultdict(list)
    for spare, (cell, kind, master) in sorted(patch_spares.items()):
        component = design.components.get(cell)
        match = GROUP_CELL.match(spare)
        if match:
            plan_kind = match.group(2)
            members[match.group(1)][plan_kind] += 1
        elif SYNC_STAGE.match(spare):
            plan_kind = "sync"
        else:
            problems.append(f"the change names {spare}, which follows no spare naming")
            continue
        taken[plan_kind] += 1
        if component is None:
            problems.append(f"{cell}, on {spare}, is not in the layout")
            continue
        if component.master != masters[plan_kind] or component.master != master:
            problems.append(f"{cell}, on {spare}, is {component.master}, planned {masters[plan_kind]}")
        if component.status != "FIXED":
            problems.append(f"{cell}, on {spare}, is not FIXED but {component.status}")
        if base is not None:
            original = base.components.get(spare)
            if original is None:
                problems.append(f"{spare} is not in the base")
            elif (original.x, original.y, original.orient) != (component.x, component.y, component.orient):
                problems.append(f"{cell} does not stand where {spare} stood in the base")
        root = clocks.get(plan_kind)
        if plan_kind == "sync":
            root = clocks["rff"] if SYNC_STAGE.match(spare).group(1) == "c2r" else clocks["ff"]
        if root:
            problem = clock_problem_of(netlist, cell, root)
            if problem:
                problems.append(problem)
        taken_places[plan_kind].append(cell)
    if base is not None:
        for name in sorted(base.components):
            if name.startswith("spare_") and name not in design.components and name not in patch_spares:
                problems.append(f"{name} of the base is gone, and the change names no cell for it")

    # counts
    found = Counter({kind: len(names) for kind, names in cells.items()})
    found["tie"] = len(ties)
    found["sync"] = len(syncs)
    lines.append(f"{'kind':<6} {'master':<22} {'planned':>8} {'free':>7} {'used':>7}")
    for kind in GATE_KINDS + FLOP_KINDS + ["tie", "sync"]:
        lines.append(f"{kind:<6} {masters.get(kind, '-'):<22} {planned[kind]:>8} {found[kind]:>7} {taken[kind]:>7}")
        if planned[kind] != found[kind] + taken[kind]:
            problems.append(f"{found[kind]} free and {taken[kind]} used {kind} spares, planned {planned[kind]}")
    numbers = sorted(set(members) | set(ties), key=int)
    expected = [f"{index:02d}" for index in range(groups)]
    if numbers != expected:
        problems.append(f"groups {' '.join(numbers) or 'none'}, planned g00 to g{groups - 1:02d}")
    for group in numbers:
        if group not in ties:
            problems.append(f"group g{group} has no tie cell")
        short = [kind for kind, count in mix.items() if members[group][kind] < count]
        if short:
            problems.append(f"group g{group} lacks its {', '.join(short)}")
    ring_groups = {group for group in numbers if members[group]["rff"]}

    # ties
    tie_nets = {}
    for group, tie in ties.items():
        net = netlist.net(tie, "L")
        if net is None:
            problems.append(f"{tie} drives no net")
            continue
        tie_nets[net] = group
        strangers = [f"{instance}/{pin}" for instance, pin in netlist.loads.get(net, []) if not instance.startswith("spare_")]
        if strangers:
            problems.append(f"tie net {net} of {tie} also reaches {', '.join(strangers[:3])}")

    def tied(name, pin, groups_allowed):
        net = netlist.net(name, pin)
        if net is None:
            return f"{name}/{pin} is open"
        group = tie_nets.get(net)
        if group is None or group not in groups_allowed:
            driver = netlist.driver(net)
            return f"{name}/{pin} is on {net}, driven by {'/'.join(driver) if driver else 'no single driver'}, not on its group's tie"
        return None

    # gates
    for kind in GATE_KINDS:
        for name in cells[kind]:
            group = GROUP_CELL.match(name).group(1)
            macro = macros[design.components[name].master]
            for pin, direction in macro.directions.items():
                if macro.uses.get(pin) in ("POWER", "GROUND"):
                    continue
                if direction == "INPUT":
                    problem = tied(name, pin, {group})
                    if problem:
                        problems.append(problem)
                elif direction == "OUTPUT":
                    net = netlist.net(name, pin)
                    used = [f"{instance}/{load}" for instance, load in netlist.loads.get(net, [])] if net else []
                    if used:
                        problems.append(f"{name}/{pin} drives {', '.join(used[:3])}")

    # clock domains
    def clock_problem(name, root):
        return clock_problem_of(netlist, name, root)

    # a chain neighbour may be on a gated branch of its domain
    def domain(instance):
        source, _, _ = netlist.source(netlist.net(instance, "CLK"))
        return source[1] if source and source[0] == "PIN" else None

    # flip-flops
    enables = ("PIN", arguments.scan_enable)
    for kind in FLOP_KINDS:
        for name in cells[kind]:
            group = GROUP_CELL.match(name).group(1)
            for problem in (tied(name, "D", {group}), clock_problem(name, clocks[kind])):
                if problem:
                    problems.append(problem)
            source, inversions, gates = netlist.source(netlist.net(name, "SE"))
            if source != enables or inversions % 2:
                problems.append(f"{name}/SE is not on the scan enable tree from {arguments.scan_enable}")
            source, _, _ = netlist.source(netlist.net(name, "SI"))
            if source is None:
                problems.append(f"{name}/SI is on no chain")
            elif source[0] == "PIN":
                if not source[1].startswith(arguments.scan_in):
                    problems.append(f"{name}/SI comes from port {source[1]}, not a scan input")
            elif SCAN_FLOP.match(netlist.master(source[0])) and source[1] == "QN":
                if domain(source[0]) != clocks[kind]:
                    problems.append(f"{name}/SI follows {source[0]}, which is not clocked by {clocks[kind]}")
            elif not (source[1].startswith(arguments.scan_out) and macros[netlist.master(source[0])].kind.startswith("BLOCK")):
                problems.append(f"{name}/SI comes from {'/'.join(source)}, which ends no chain")
            net = netlist.net(name, "QN")
            sinks = netlist.sinks(net) if net else []
            if not sinks:
                problems.append(f"{name}/QN continues no chain")
            for instance, pin in sinks:
                if instance == "PIN":
                    if not pin.startswith(arguments.scan_out):
                        problems.append(f"{name}/QN reaches port {pin}, not a scan output")
                elif SCAN_FLOP.match(netlist.master(instance)) and pin == "SI":
                    if domain(instance) != clocks[kind]:
                        problems.append(f"{name}/QN feeds {instance}, which is not clocked by {clocks[kind]}")
                elif not (pin.startswith(arguments.scan_in) and macros[netlist.master(instance)].kind.startswith("BLOCK")):
                    problems.append(f"{name}/QN reaches {instance}/{pin}, not a scan input")

    # synchronizers
    directions = {"c2r": clocks["rff"], "r2c": clocks["ff"]}
    for name, (direction, stage) in sorted(syncs.items()):
        if direction not in directions:
            problems.append(f"{name} crosses in no known direction")
            continue
        problem = clock_problem(name, directions[direction])
        if problem:
            problems.append(problem)
        for pin in macros[design.components[name].master].directions:
            net = netlist.net(name, pin)
            if pin in ("SI", "SE") or (net and netlist.scan_net(net, arguments.scan_enable, arguments.scan_in, arguments.scan_out)):
                problems.append(f"{name}/{pin} touches a scan net")
        output = netlist.net(name, "QN")
        loads = netlist.loads.get(output, []) if output else []
        if stage == "1":
            problem = tied(name, "D", ring_groups)
            if problem:
                problems.append(problem)
            # hold repair may buffer the link, which still feeds the second stage alone
            loads = netlist.sinks(output) if output else []
            partner = f"spare_sync_{direction}_stage2"
            if loads != [(partner, "D")]:
                problems.append(f"{name}/QN feeds {', '.join('/'.join(load) for load in loads) or 'nothing'}, not {partner}/D alone")
        elif loads:
            problems.append(f"{name}/QN is not open: it feeds {', '.join('/'.join(load) for load in loads[:3])}")
    if syncs and not ring_groups:
        problems.append("no group holds ring flip-flops, so the synchronizers have no ring cluster tie")

    # reach
    units = design.units
    logic = []
    names = []
    for name, component in design.components.items():
        macro = macros[component.master]
        if name.startswith("spare_") or PHYSICAL.match(component.master) or not macro.kind.startswith("CORE"):
            continue
        if macro.kind in ("CORE SPACER", "CORE WELLTAP"):
            continue
        if component.x is None:
            problems.append(f"{name} is not placed")
            continue
        logic.append(centre(component, macro, units))
        names.append(name)
    if not logic:
        raise Failure("the layout holds no standard cells")
    points = numpy.array(logic)

    def nearest_of(spares):
        targets = numpy.array([centre(design.components[name], macros[design.components[name].master], units) for name in spares])
        nearest = numpy.full(len(points), numpy.inf)
        choice = numpy.zeros(len(points), dtype=int)
        for index, target in enumerate(targets):
            distance = numpy.hypot(points[:, 0] - target[0], points[:, 1] - target[1])
            closer = distance < nearest
            nearest[closer] = distance[closer]
            choice[closer] = index
        far = int(numpy.argmax(nearest))
        return float(nearest[far]), names[far], spares[choice[far]]

    # the base's sites are judged, the used ones counted where they stand, and the free ones are shown beside them
    lines.append("")
    lines.append(f"reach from {len(names)} standard cells to the nearest spare site of each kind, at most {reach:.1f} um")
    header = f"{'kind':<6} {'worst um':>9}  {'cell':<50} nearest"
    lines.append(header + ("                      free only" if patch_spares else ""))
    worst_all = (0.0, None)
    for kind in reach_kinds:
        free = sorted(cells.get(kind, []))
        sites = free + sorted(taken_places.get(kind, []))
        if not sites:
            lines.append(f"{kind:<6} {'-':>9}")
            problems.append(f"no {kind} spare to reach")
            continue
        distance, far, spare = nearest_of(sites)
        line = f"{kind:<6} {distance:>9.2f}  {far:<50} {spare:<30}"
        if patch_spares:
            line += f" {nearest_of(free)[0]:>8.2f}" if free else "        -"
        lines.append(line.rstrip())
        if distance > reach:
            problems.append(f"{far} lies {distance:.2f} um from the nearest {kind} spare, over {reach:.1f} um")
        if distance > worst_all[0]:
            worst_all = (distance, kind)

    spares = f"{sum(found.values())} spares" + (f" free and {sum(taken.values())} used by the change" if patch_spares else "")
    return lines, problems, spares, len(numbers), worst_all, reach


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", default="designs/spares.json")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--report")
    parser.add_argument("--used", help="table of the spares that a change has taken")
    parser.add_argument("--base-def", help="layout of the base that the change was made on")
    arguments = parser.parse_args()

    output = [f"spares of {arguments.level} in {arguments.def_path}, planned in {arguments.plan}"]
    try:
        for path in [arguments.plan, arguments.def_path] + arguments.lef + [path for path in (arguments.used, arguments.base_def) if path]:
            if not Path(path).is_file():
                raise Failure(f"missing input {path}")
        lines, problems, spares, groups, worst, reach = check(arguments)
    except (Failure, def_reader.LayoutError, OSError, ValueError) as error:
        output.append(f"SPARES FAIL: {arguments.level}: {error}")
        problems = [error]
    else:
        output.extend(lines)
        if problems:
            output.append("")
            output.append(f"problems ({len(problems)})")
            output.extend(f"  {problem}" for problem in problems[:SHOWN])
            if len(problems) > SHOWN:
                output.append(f"  and {len(problems) - SHOWN} more")
        verdict = "FAIL" if problems else "PASS"
        reach_text = f"worst reach {worst[0]:.2f} um ({worst[1]})" if worst[1] else "no reach"
        output.append(f"SPARES {verdict}: {arguments.level}, {spares} in {groups} groups, {reach_text} against {reach:.1f} um")
    text = "\n".join(output) + "\n"
    print(text, end="")
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
