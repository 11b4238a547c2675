#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.3
ASPECT_TOLERANCE = 0.02
MIN_ROW_UM = 14.0
TOP_LAYER = 6
CLOCK_CORNER_UM = 5.0
COLUMNS = [
    ('accumulator', 'fakeram_256x128', '*accumulator*', 'N'),
    ('weight', 'fakeram_256x128', '*weight*', 'FN'),
    ('activation', 'fakeram_256x128', '*activation*', 'N'),
    ('position', 'fakeram_256x64', '*position*', 'N'),
]
UPRIGHT = {'N', 'S', 'FN', 'FS'}
PLAIN_FLOPS = re.compile(r'^(DFFHQN|DFFLQN)x\d_ASAP7_75t_(L|R|SL)$')
SYNC_STAGES = ['*.stage1_q*', '*.stage2_q*', 'spare_sync_*_stage1', 'spare_sync_*_stage2']


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif macro and words[0] == 'SIZE':
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == 'CLASS' and macro not in classes:
                classes[macro] = ' '.join(words[1:]).rstrip(' ;')
            elif macro and words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(value) / units for value in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]
    rows = []
    for match in re.finditer(r'^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)', text, re.M):
        x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * float(step_x) / units))
    components = {}
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S).group(1)
    for entry in section.split(';'):
        match = re.search(r'-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+))?', entry, re.S)
        if not match:
            continue
        name, master, status, x, y, orient = match.groups()
        location = (float(x) / units, float(y) / units) if status else None
        components[unescape(name)] = (master, location, orient)
    pins = {}
    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S)
    for entry in (section.group(1).split(';') if section else []):
        name = re.search(r'-\s+(\S+)', entry)
        if not name:
            continue
        layer = re.search(r'\+ LAYER (\S+)', entry)
        place = re.search(r'\+ (?:PLACED|FIXED|FIRM) \(\s*(\S+)\s+(\S+)\s*\)', entry)
        use = re.search(r'\+ USE (\S+)', entry)
        pins[unescape(name.group(1))] = (
            layer.group(1) if layer else None,
            (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            use.group(1) if use else 'SIGNAL')
    connected = set()
    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S)
    for entry in (section.group(1).split(';') if section else []):
        for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', entry):
            connected.add((unescape(instance), pin))
    return die, rows, components, pins, connected


def read_settings(flow):
    floorplan = open(f'{flow}/floorplan.tcl').read()
    setup = open(f'{flow}/setup.tcl').read()
    settings = {}
    for key in ('utilization', 'aspect', 'margin'):
        match = re.search(rf'^set {key} (\S+)', floorplan, re.M)
        settings[key] = float(match.group(1)) if match else None
    match = re.search(r'set routing_layers \{-signal M(\d+)-M(\d+) -clock M(\d+)-M(\d+)\}', setup)
    settings['layers'] = tuple(int(value) for value in match.groups()) if match else None
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--flow', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    options = parser.parse_args()

    sizes, classes = read_lef_sizes(options.lef)
    die, rows, components, pins, connected = read_def(options.def_path)
    settings = read_settings(options.flow)
    failures = []

    def check(condition, message):
        print(('ok    ' if condition else 'FAIL  ') + message)
        if not condition:
            failures.append(message)

    # flow settings
    check(settings['utilization'] is not None and abs(settings['utilization'] * 100 - UTILIZATION) < 1e-6,
          f'flow aims at {UTILIZATION}% utilization (set utilization {settings["utilization"]})')
    check(settings['aspect'] is not None and abs(settings['aspect'] - ASPECT) < 1e-6,
          f'flow aims at aspect {ASPECT} (set aspect {settings["aspect"]})')
    layers = settings['layers']
    check(layers is not None and min(layers) >= 1 and max(layers) <= TOP_LAYER,
          f'routing layers within M1 to M{TOP_LAYER} ({layers})')

    # outline
    margin = settings['margin'] or 0.0
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    aspect = core_height / core_width
    check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
          f'core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}, long edge vertical')

    # utilization
    used = 0.0
    for name, (master, location, orient) in components.items():
        if master not in sizes:
            failures.append(f'no LEF size for {master}')
            continue
        kind = classes.get(master, '')
        if 'SPACER' in kind or master.startswith(('FILLER', 'DECAP')):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / (core_width * core_height)
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f'utilization {utilization:.2f}% (cells, taps and macros over the core), target {UTILIZATION}%')

    # rows
    short = [row for row in rows if row[2] < MIN_ROW_UM - 1e-6]
    check(not short, f'every row piece is at least {MIN_ROW_UM} um long ({len(short)} shorter)')

    # macros
    east = {}
    for column, master, pattern, orient in COLUMNS:
        found = [(name, entry) for name, entry in components.items() if entry[0] == master and fnmatch.fnmatch(name, pattern)]
        check(len(found) == 2, f'{column} column holds two {master} ({len(found)})')
        for name, (_, location, placed) in found:
            check(placed == orient, f'{name} is {placed}, planned {orient}')
            check(placed in UPRIGHT, f'{name} stands upright')
            if location:
                east.setdefault(column, []).append(location[0])
    order = [column for column, *_ in COLUMNS if column in east]
    xs = [min(east[column]) for column in order]
    check(xs == sorted(xs) and len(xs) == len(COLUMNS), f'columns run west to east as {", ".join(order)}')
    if 'activation' in east and 'position' in east:
        channel = min(east['position']) - (min(east['activation']) + sizes['fakeram_256x128'][0])
        check(channel >= MIN_ROW_UM, f'channel between activation and position columns is {channel:.2f} um')

    # pins
    signal = {name: entry for name, entry in pins.items() if entry[2] not in ('POWER', 'GROUND')}
    off_west = [name for name, (layer, place, _) in signal.items() if not place or place[0] > die[0] + 0.5]
    check(not off_west, f'all {len(signal)} signal pins on the west edge ({len(off_west)} elsewhere, e.g. {off_west[:3]})')
    high = [name for name, (layer, place, _) in pins.items() if layer and int(re.sub(r'\D', '', layer) or 0) > TOP_LAYER]
    check(not high, f'no pin above M{TOP_LAYER} ({len(high)})')
    middle = (die[1] + die[3]) / 2
    link = [name for name in signal if name.startswith(('cmd_', 'rsp_'))]
    north = [name for name in link if signal[name][1] and signal[name][1][1] > middle]
    check(link and not north, f'{len(link)} link pins on the south half ({len(north)} north)')
    clock = signal.get('clk')
    check(clock is not None and clock[1] is not None and clock[1][1] - die[1] <= CLOCK_CORNER_UM,
          f'clock pin within {CLOCK_CORNER_UM} um of the south-west corner ({clock[1] if clock else None})')

    # scan
    plain = [name for name, (master, _, _) in components.items()
             if PLAIN_FLOPS.match(master) and not any(fnmatch.fnmatch(name, stage) for stage in SYNC_STAGES)]
    scan = [name for name, (master, _, _) in components.items() if master.startswith('SDF')]
    check(scan and not plain, f'{len(scan)} scan flops, {len(plain)} plain flops outside synchronizers (e.g. {plain[:3]})')
    unstitched = [name for name in scan if (name, 'SI') not in connected]
    if connected:
        check(not unstitched, f'every scan flop has its scan input connected ({len(unstitched)} open)')

    if failures:
        print(f'check_floorplan: {len(failures)} failed')
        return 1
    print('check_floorplan: all passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
