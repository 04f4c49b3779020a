#!/usr/bin/env python3
# =============================================================================
# pin_table.py  Pin position tables for the integration notes
# =============================================================================
import argparse
import re
import sys



def read_pins(path):
    text = open(path).read()
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', text, re.M)
    if not size:
        sys.exit(f'pin_table: no SIZE in {path}')
    width, height = float(size[1]), float(size[2])
    pins, straps = {}, {}
    for name, body in re.findall(r'^  PIN (\S+)\n(.*?)^  END \1$', text, re.S | re.M):
        if re.search(r'USE (POWER|GROUND)', body):
            straps[name] = [(layer, *map(float, rect)) for layer, shapes in re.findall(r'LAYER (\S+) ;(.*?)(?=LAYER|END)', body, re.S)
                            for rect in re.findall(r'RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)', shapes)]
            continue
        layers = re.findall(r'LAYER (\S+)', body)
        rects = re.findall(r'RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)', body)
        if len(layers) != 1 or len(rects) != 1:
            sys.exit(f'pin_table: {name} has {len(rects)} shapes on {layers}, one expected')
        x0, y0, x1, y1 = map(float, rects[0])
        if x0 <= 0:
            edge, offset = 'west', (y0 + y1) / 2
        elif x1 >= width:
            edge, offset = 'east', (y0 + y1) / 2
        elif y1 >= height:
            edge, offset = 'north', (x0 + x1) / 2
        elif y0 <= 0:
            edge, offset = 'south', (x0 + x1) / 2
        else:
            sys.exit(f'pin_table: {name} lies on no edge')
        pins[name] = (edge, offset, layers[0])
    return width, height, pins, straps


def bit_pins(pins, port, low, high):
    names = [f'{port}[{bit}]' for bit in range(low, high + 1)]
    missing = [name for name in names if name not in pins]
    if missing:
        sys.exit(f'pin_table: {", ".join(missing[:4])} missing from the LEF')
    return [pins[name] for name in names]


def pitch_text(offsets):
    steps = sorted({round(abs(b - a), 3) for a, b in zip(offsets, offsets[1:])})
    if not steps:
        return '.'
    if len(steps) == 1:
        return f'{steps[0]:.3f}'
    return f'{steps[0]:.3f} to {steps[-1]:.3f}'


def row(label, bits, found):
    edges = {edge for edge, _, _ in found}
    layers = {layer for _, _, layer in found}
    if len(edges) != 1 or len(layers) != 1:
        sys.exit(f'pin_table: {bits} spans edges {edges} and layers {layers}')
    offsets = [offset for _, offset, _ in found]
    return [label, bits, edges.pop(), f'{offsets[0]:.3f}', f'{offsets[-1]:.3f}', pitch_text(offsets), layers.pop()]


def table(heading, rows):
    widths = [max(len(heading[index]), *(len(line[index]) for line in rows)) for index in range(len(heading))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(text.ljust(width) for text, width in zip(heading, widths)).rstrip(), rule]
    lines += ['  '.join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in rows]
    return lines + [rule]


def lane_rows(pins, port, lane_bits, valid):
    rows = [row(str(lane), f'``{port}[{lane_bits * lane + lane_bits - 1}:{lane_bits * lane}]``',
                bit_pins(pins, port, lane_bits * lane, lane_bits * lane + lane_bits - 1)) for lane in range(32)]
    if valid not in pins:
        sys.exit(f'pin_table: {valid} missing from the LEF')
    return rows + [row('.', f'``{valid}``', [pins[valid]])]


# Scalars stand alone, and a vector is cut where its pitch changes by more
# than a tenth.
def north_rows(pins):
    vectors = {}
    scalars = []
    for name, (edge, offset, layer) in pins.items():
        if edge != 'north':
            continue
        bit = re.fullmatch(r'(\w+)\[(\d+)\]', name)
        if bit:
            vectors.setdefault(bit[1], {})[int(bit[2])] = (edge, offset, layer)
        else:
            scalars.append((offset, [name, f'``{name}``', [(edge, offset, layer)]]))
    runs = []
    for port, bits in vectors.items():
        order = sorted(bits)
        start = 0
        for index in range(1, len(order) + 1):
            if index < len(order) and index - start < 2:
                continue
            if index < len(order):
                first = bits[order[start + 1]][1] - bits[order[start]][1]
                step = bits[order[index]][1] - bits[order[index - 1]][1]
                if abs(step - first) <= 0.1 * abs(first):
                    continue
            chosen = order[start:index]
            label = f'{port}[{chosen[-1]}:{chosen[0]}]' if len(chosen) > 1 else f'{port}[{chosen[0]}]'
            runs.append((bits[chosen[0]][1], [port, f'``{label}``', [bits[bit] for bit in chosen]]))
            start = index
    return [row(name, bits, found)[1:] for _, (name, bits, found) in sorted(scalars + runs)]


def strap_rows(straps):
    rows = []
    for net in sorted(straps):
        shapes = sorted(straps[net], key=lambda shape: shape[1])
        layers = {shape[0] for shape in shapes}
        widths = {round(shape[3] - shape[1], 3) for shape in shapes}
        spans = {(shape[2], shape[4]) for shape in shapes}
        if len(layers) != 1 or len(widths) != 1 or len(spans) != 1 or shapes[0][3] - shapes[0][1] > shapes[0][4] - shapes[0][2]:
            sys.exit(f'pin_table: the {net} pin is not one set of equal upright straps')
        centres = [(shape[1] + shape[3]) / 2 for shape in shapes]
        south, north = spans.pop()
        rows.append([net, str(len(shapes)), f'{centres[0]:.3f}', f'{centres[-1]:.3f}', pitch_text(centres),
                     f'{widths.pop():.3f}', f'{south:.3f} to {north:.3f}', layers.pop()])
    if not rows:
        sys.exit('pin_table: the LEF has no supply pins')
    return rows


def replace(text, region, lines):
    begin, end = f'.. begin {region}', f'.. end {region}'
    if text.count(begin) != 1 or text.count(end) != 1:
        sys.exit(f'pin_table: the document needs one "{begin}" and one "{end}" line')
    head, rest = text.split(begin + '\n')
    _, tail = rest.split(end + '\n')
    return head + begin + '\n\n' + '\n'.join(lines) + '\n\n' + end + '\n' + tail


def build(path):
    width, height, pins, straps = read_pins(path)
    heading = ['Lane', 'Bits', 'Edge', 'First (um)', 'Last (um)', 'Pitch (um)', 'Layer']
    lines = [f'.. Generated by scripts/pin_table.py from the LEF of the final layout ({width:g} x {height:g} um);',
             '   run it again after any change of pins rather than editing these tables.', '']
    lines += ['The equalizer pins are placed as follows, offsets counted from the south',
              'edge to the pin centre.', '']
    lines += table(heading, lane_rows(pins, 'eq_data', 8, 'eq_valid')) + ['']
    lines += ['The FEC pins are placed as follows, offsets counted from the south edge.', '']
    lines += table(heading, lane_rows(pins, 'fec_data', 12, 'fec_valid')) + ['']
    lines += ['The north edge pins are placed as follows, offsets counted from the west',
              'edge.', '']
    lines += table(heading[1:], north_rows(pins))
    counted = 32 * 8 + 32 * 12 + 2 + sum(1 for edge, _, _ in pins.values() if edge == 'north')
    if counted != len(pins):
        sys.exit(f'pin_table: {len(pins) - counted} signal pins fall in no table')
    supply = ['.. Generated by scripts/pin_table.py from the LEF of the final layout.', '']
    supply += table(['Rail', 'Straps', 'First x (um)', 'Last x (um)', 'Pitch (um)', 'Width (um)', 'Extent in y (um)', 'Layer'],
                    strap_rows(straps))
    return lines, supply


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('lef')
    parser.add_argument('--update', help='document whose marked region is replaced')
    options = parser.parse_args()
    lines, supply = build(options.lef)
    if not options.update:
        print('\n'.join(lines + [''] + supply))
        return
    text = replace(replace(open(options.update).read(), 'pin tables', lines), 'strap table', supply)
    open(options.update, 'w').write(text)
    print(f'pin_table: generated the pin and strap tables of {options.update} from {options.lef}')


if __name__ == '__main__':
    main()
