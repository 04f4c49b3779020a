#!/usr/bin/env python3
# =============================================================================
# layout_units.py  Final layout coloured by unit
# =============================================================================
import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ('sector', 'Input flops, sector decoders', '#d62728'),
    ('tree', 'Vectors, tree', '#ff7f0e'),
    ('window', 'Window', '#bcbd22'),
    ('cordic', 'CORDIC', '#e377c2'),
    ('loop', 'Unwrap, loop, NCO', '#9467bd'),
    ('derotator', 'Ramps, phase, sine/cosine, rotation', '#1f77b4'),
    ('memory', 'Delay line, RAM wrappers', '#2ca02c'),
    ('ring', 'Ring', '#8c564b'),
    ('control', 'Valid pipeline, block counters', '#17becf'),
    ('buffers', 'Clock tree, repair buffers', '#7f7f7f'),
]

# First match wins, so the sum RAM is taken before the rest of the window.
PREFIXES = [
    (r'u_window\.u_sum_ram\.', 'memory'),
    (r'(u_delay_line|u_est_ram)\.', 'memory'),
    (r'in_data\[', 'sector'),
    (r'g_estimate_lane\[\d+\]\.u_sector\.', 'sector'),
    (r'(g_estimate_lane\[\d+\]\.u_vector|u_tree)\.', 'tree'),
    (r'u_window\.', 'window'),
    (r'u_cordic\.', 'cordic'),
    (r'(u_unwrap|u_loop|u_nco)\.', 'loop'),
    (r'(u_ramp|g_broadcast\[\d+\]|g_rotate_lane\[\d+\])\.', 'derotator'),
    (r'u_ring\.', 'ring'),
    (r'(clk|delay)buf_|clkload|g_gate\[', 'buffers'),
    (r'(hold|place|rebuffer|input|output|wire|split|clone|load_slew|eco_|scan_out_buffer)\d*', 'buffers'),
    (r'(valid_pipe|g_valid|cycle|age|previous_used)', 'control'),
]
SKIPPED = re.compile(r'(FILLER|TAP|PHY)_')

# A scan input is driven by the flop before it in the chain, often of
# another unit, so the search does not follow scan and clock pins.
UNTRACED = {'SI', 'SE', 'CLK'}


def read_lefs(paths):
    sizes, outputs = {}, collections.defaultdict(set)
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r'^MACRO (\S+)\n(.*?)^END \1$', text, re.S | re.M):
            size = re.search(r'SIZE\s+(\S+)\s+BY\s+(\S+)', body)
            sizes[name] = (float(size[1]), float(size[2]))
            for pin, pin_body in re.findall(r'^\s*PIN (\S+)\n(.*?)^\s*END \1$', body, re.S | re.M):
                if re.search(r'DIRECTION OUTPUT', pin_body):
                    outputs[name].add(pin)
    return sizes, outputs


def read_def(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text)[1])
    die = [float(value) / units for value in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]
    section = text[text.index('\nCOMPONENTS '):text.index('\nEND COMPONENTS')]
    places = {}
    for name, master, x, y in re.findall(r'^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', section, re.M):
        places[name.replace('\\', '')] = (master, int(x) / units, int(y) / units)
    return die, places


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(');', text.index('module ')) + 2:]
    instances = {}
    for statement in body.split(';'):
        found = re.match(r'\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', statement, re.S)
        if not found or found[1] in ('wire', 'input', 'output', 'assign'):
            continue
        pins = re.findall(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)', found[3])
        instances[found[2].lstrip('\\').strip()] = (found[1], [(pin, net.lstrip('\\').strip()) for pin, net in pins])
    return instances


def unit_of_name(name):
    for pattern, unit in PREFIXES:
        if re.match(pattern, name):
            return unit
    return None


# Unnamed logic takes the unit of the logic that it feeds. Buffers keep their
# own colour but pass on the unit of their loads.
def assign_units(instances, outputs):
    drivers, loads = {}, collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins:
            if pin in outputs[master]:
                drivers[net] = name
            else:
                loads[net].append(name)
    shown = {name: unit_of_name(name) for name in instances}
    carried = {name: unit for name, unit in shown.items() if unit and unit != 'buffers'}
    frontier = list(carried)
    while frontier:
        following = []
        for name in frontier:
            for pin, net in instances[name][1]:
                if pin in outputs[instances[name][0]] or pin in UNTRACED:
                    continue
                driver = drivers.get(net)
                if driver and driver not in carried:
                    carried[driver] = carried[name]
                    following.append(driver)
        frontier = following
    for name in instances:
        if shown[name] is None:
            shown[name] = carried.get(name)

    # Logic that feeds only ports or scan inputs, such as the output
    # inverters, takes the unit of its driver instead.
    frontier = list(carried)
    while frontier:
        following = []
        for name in frontier:
            for pin, net in instances[name][1]:
                if pin not in outputs[instances[name][0]]:
                    continue
                for load in loads[net]:
                    if load not in carried:
                        carried[load] = carried[name]
                        following.append(load)
        frontier = following
    left = [name for name in instances if shown[name] is None and name not in carried]
    for name in instances:
        if shown[name] is None:
            shown[name] = carried.get(name, 'control')
    return shown, len(left)


def draw(die, places, sizes, shown, image, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('outwash_cpr')
    layers = {unit: layout.layer(index + 1, 0) for index, (unit, _, _) in enumerate(UNITS)}
    outline = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    to_box = lambda x0, y0, x1, y1: db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))

    counts = collections.Counter()
    for name, (master, x, y) in places.items():
        if SKIPPED.match(name):
            continue
        if master not in sizes:
            sys.exit(f'layout_units: no LEF size for {master}')
        size_x, size_y = sizes[master]
        if master.startswith('fakeregfile'):
            top.shapes(macro_layer).insert(to_box(x, y, x + size_x, y + size_y))
            continue
        unit = shown.get(name)
        if unit is None:
            sys.exit(f'layout_units: {name} is placed but missing from the netlist')
        counts[unit] += 1
        top.shapes(layers[unit]).insert(to_box(x, y, x + size_x, y + size_y))
    top.shapes(outline).insert(to_box(*die))

    # Legend to the right of the die
    generator = db.TextGenerator.default_generator()
    left, row = die[2] + 6, 5.6
    entries = [(layers[unit], label) for unit, label, _ in UNITS] + [(macro_layer, 'Register file macros')]
    for index, (layer, label) in enumerate(entries):
        y = die[3] - 6 - index * row * 1.6
        top.shapes(layer).insert(to_box(left, y - row, left + row, y))
        text = generator.text(label, 0.001, row * 0.75 / generator.dheight())
        top.shapes(text_layer).insert(text.moved(round((left + row * 1.5) * 1000), round((y - row * 0.9) * 1000)))

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = 'outwash_cpr'
    colours = {layers[unit]: colour for unit, _, colour in UNITS}
    colours |= {outline: '#000000', macro_layer: '#000000', text_layer: '#000000'}
    for layer, colour in colours.items():
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f'{info.layer}/{info.datatype}@1'
        value = int(colour[1:], 16)
        node.fill_color = value
        node.frame_color = value
        node.dither_pattern = 1 if layer in (outline, macro_layer) else 0
        node.width = 3 if layer == macro_layer else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    box = top.dbbox().enlarged(3, 3)
    view.zoom_box(box)
    view.save_image(image, width, round(width * box.height() / box.width()))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7'))
    parser.add_argument('--output', required=True)
    parser.add_argument('--width', type=int, default=1400)
    options = parser.parse_args()

    lefs = glob.glob(os.path.join(options.platform, 'lef/asap7sc7p5t_28_*_1x_*.lef'))
    lefs += glob.glob(os.path.join(options.platform, 'lef/fakeregfile_*.lef'))
    if not lefs:
        sys.exit(f'layout_units: no LEF under {options.platform}')
    sizes, outputs = read_lefs(lefs)
    die, places = read_def(options.def_file)
    instances = read_netlist(options.netlist)
    shown, unplaced = assign_units(instances, outputs)
    counts = draw(die, places, sizes, shown, options.output, options.width)
    for unit, label, _ in UNITS:
        print(f'layout_units: {label:40s} {counts[unit]:7d} cells')
    print(f'layout_units: {unplaced} cells reach no unit and are drawn as control')
    print(f'layout_units: wrote {options.output}')


if __name__ == '__main__':
    main()
