#!/usr/bin/env python3
#==============================================================================
# view_margins.py  Late and early Liberty views from the raw models
#==============================================================================

import argparse
import copy
import re
import sys

GROUP_OPEN = re.compile(r'^(\w+)\s*\((.*)\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')
CHECKS = {'setup_rising': 'setup', 'setup_falling': 'setup',
          'hold_rising': 'hold', 'hold_falling': 'hold'}
EDGES = {'rising_edge', 'falling_edge'}
CLOCK_TREE = {'min_clock_tree_path', 'max_clock_tree_path'}


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.items = []

    def groups(self, kind):
        return [item for item in self.items if isinstance(item, Group) and item.kind == kind]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, tuple) and item[1] == name:
                return item[2]
        return None


def fail(message):
    print(f'view_margins: {message}', file=sys.stderr)
    sys.exit(1)


def parse(path):
    root = Group('file', path)
    stack = [root]
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.strip()
            if not line:
                continue
            match = GROUP_OPEN.match(line)
            if match:
                group = Group(match.group(1), match.group(2).strip('"'))
                stack[-1].items.append(group)
                stack.append(group)
            elif line == '}':
                if len(stack) == 1:
                    fail(f'{path}:{number}: unbalanced brace')
                stack.pop()
            elif COMPLEX.match(line):
                match = COMPLEX.match(line)
                stack[-1].items.append(('complex', match.group(1), match.group(2)))
            elif SIMPLE.match(line):
                match = SIMPLE.match(line)
                stack[-1].items.append(('simple', match.group(1), match.group(2)))
            else:
                fail(f'{path}:{number}: line not understood: {line}')
    if len(stack) != 1:
        fail(f'{path}: group left open')
    libraries = root.groups('library')
    if len(libraries) != 1 or len(libraries[0].groups('cell')) != 1:
        fail(f'{path}: expected one library with one cell')
    return libraries[0]


def write(group, output, depth=0):
    indent = '  ' * depth
    output.write(f'{indent}{group.kind}({quoted(group)}) {{\n')
    for item in group.items:
        if isinstance(item, Group):
            write(item, output, depth + 1)
        elif item[0] == 'complex':
            output.write(f'{indent}  {item[1]}({item[2]});\n')
        else:
            output.write(f'{indent}  {item[1]} : {item[2]};\n')
    output.write(f'{indent}}}\n')


def quoted(group):
    if group.kind in ('pin', 'cell', 'type', 'bus'):
        return f'"{group.name}"'
    return group.name


def numbers(text):
    return [float(value) for value in text.strip('"').replace('"', '').split(',')]


def values_text(values):
    return '"' + ','.join(f'{value:.5f}' for value in values) + '"'


def table(group):
    values = group.attribute('values')
    if values is None:
        fail(f'table {group.kind} without values')
    index = group.attribute('index_1')
    return (numbers(index) if index else None), numbers(values)


def shift(group, amount):
    for position, item in enumerate(group.items):
        if isinstance(item, tuple) and item[1] == 'values':
            group.items[position] = ('complex', 'values', values_text([value + amount for value in numbers(item[2])]))
            return
    fail(f'table {group.kind} without values')


def at_load(group, load):
    index, values = table(group)
    if index is None:
        return values[0]
    if load is None:
        fail(f'table {group.kind} is not scalar')
    if len(index) != len(values) or load < index[0] or load > index[-1]:
        fail(f'load {load} outside the table or table malformed')
    for low in range(len(index) - 1):
        if index[low] <= load <= index[low + 1]:
            fraction = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + fraction * (values[low + 1] - values[low])
    fail('no table interval found')


def arcs(cell):
    pins = cell.groups('pin')
    for bus in cell.groups('bus'):
        pins += bus.groups('pin')
    return arcs_of(pins)


def arcs_of(pins):
    found = {}
    for pin in pins:
        for timing in pin.groups('timing'):
            related = timing.attribute('related_pin')
            key = (pin.name, related.strip('"') if related else None, timing.attribute('timing_type'))
            if key in found:
                fail(f'two arcs {key}')
            found[key] = timing
    return found


def clock_transitions(text):
    words = text.split()
    return ', '.join(f'{name} {value} ps' for name, value in zip(words[0::2], words[1::2]))


def read_margins(path):
    transitions = None
    derates = None
    margins = {}
    arrivals = {}
    controls = []
    section = 'ports'
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'transition' and len(fields) == 3:
                transitions = fields[1:]
            elif fields[0] == 'controls' and len(fields) == 2:
                section = 'controls'
                controls = fields[1].split()
            elif fields[0] in ('setup', 'hold') and len(fields) == 5:
                margins[(section, fields[0], fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
            elif fields[0] == 'derate' and len(fields) == 3:
                derates = {'late': float(fields[1]), 'early': float(fields[2])}
            elif fields[0] in ('late', 'early') and len(fields) == 5:
                arrival = None if fields[3] == 'none' else float(fields[3])
                arrivals[(fields[0], fields[1], fields[2])] = (arrival, float(fields[4]))
            else:
                fail(f'{path}:{number}: line not understood: {line.strip()}')
    if transitions is None or derates is None:
        fail(f'{path}: no transition or derate line')
    return transitions, derates, margins, arrivals, controls


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('prefix')
    parser.add_argument('mode')
    parser.add_argument('corner')
    parser.add_argument('views')
    arguments = parser.parse_args()
    prefix = arguments.prefix

    transitions, derates, margins, arrivals, controls = read_margins(f'{prefix}.margins')
    used = set()
    source_arcs = {model: arcs(parse(f'{prefix}.{model}.lib').groups('cell')[0]) for model in ('setup', 'hold')}
    if set(source_arcs['setup']) != set(source_arcs['hold']):
        fail('the setup and hold models differ in their arcs')
    if controls:
        control_pins = {}
        for model in ('setup', 'hold'):
            cell = parse(f'{prefix}.controls_{model}.lib').groups('cell')[0]
            control_pins[model] = {pin.name: pin for pin in cell.groups('pin') if pin.name in controls}
            source_arcs[model].update(arcs_of(control_pins[model].values()))

    # Clock-to-output arcs and the library come from the model whose clock
    # edge suits the bound, checks from the model of their own kind.
    for bound, base in (('late', 'hold'), ('early', 'setup')):
        library = parse(f'{prefix}.{base}.lib')
        cell = library.groups('cell')[0]
        if controls:
            for position, item in enumerate(cell.items):
                if isinstance(item, Group) and item.kind == 'pin' and item.name in controls:
                    if item.groups('timing'):
                        fail(f'{item.name} has arcs although the mode holds it')
                    cell.items[position] = copy.deepcopy(control_pins[base][item.name])

        for (pin, clock, kind), timing in arcs(cell).items():
            section = 'controls' if pin in controls else 'ports'
            if kind in CHECKS:
                check = CHECKS[kind]
                source = source_arcs[check].get((pin, clock, kind))
                if source is None:
                    fail(f'{pin}: no {kind} arc against {clock} in the {check} model')
                timing.items = copy.deepcopy(source.items)
                key = (section, check, pin, clock)
                if key not in margins:
                    fail(f'no {check} margin for {pin} against {clock}')
                used.add(key)
                # The derate margin, or more where the timer's own check
                # value on the worst path lies above the moved model
                derate, timer = margins[key]
                for constraint in timing.groups('rise_constraint') + timing.groups('fall_constraint'):
                    value = at_load(constraint, None)
                    shift(constraint, max(value + derate, timer) - value)
            elif kind in EDGES:
                if section == 'controls':
                    fail(f'{pin}: clock-to-output arc on a control input')
                key = (bound, pin, clock)
                if key not in arrivals:
                    fail(f'no {bound} arrival for {pin} from {clock}')
                arrival, load = arrivals[key]
                delays = timing.groups('cell_rise') + timing.groups('cell_fall')
                if len(delays) != 2:
                    fail(f'{pin}: clock-to-output arc without both delay tables')
                at = [at_load(delay, load) for delay in delays]
                model = max(at) if bound == 'late' else min(at)
                # Where the SDC leaves this bound untimed, the model is
                # derated as a whole.
                if arrival is None:
                    arrival = model * derates[bound]
                for delay in delays:
                    shift(delay, arrival - model)
                used.add(key)
            elif kind in CLOCK_TREE:
                continue
            else:
                fail(f'{pin}: arc of type {kind} not handled')

        library.name = f'outwash_cpr_{arguments.mode}_{arguments.corner}_{bound}'
        if library.attribute('comment') is None:
            fail('the model has no comment attribute to hold the origin')
        for position, item in enumerate(library.items):
            if isinstance(item, tuple) and item[1] == 'comment':
                library.items[position] = (
                    'simple', 'comment',
                    f'"Generated by scripts/view_margins.py from write_timing_model, {arguments.mode} mode, '
                    f'{arguments.corner} corner, {bound} arcs, input transitions up to {transitions[0]} ps, '
                    f'clock pins {clock_transitions(transitions[1])}"')
        path = f'{arguments.views}/outwash_cpr_{arguments.mode}_{arguments.corner}_{bound}.lib'
        with open(path, 'w') as output:
            output.write(f'/* Generated by scripts/view_margins.py from the models that\n'
                         f'   flow/scripts/write_views.tcl wrote. Read with read_liberty -{"max" if bound == "late" else "min"}. */\n')
            write(library, output)

    unused = set(margins) | set(arrivals)
    unused -= used
    if unused:
        fail(f'{len(unused)} margins without an arc, for example {sorted(unused)[0]}')
    print(f'view_margins: {arguments.mode} {arguments.corner}: {len(used)} arcs moved')


if __name__ == '__main__':
    main()
