#!/usr/bin/env python3
# =============================================================================
# vcd_window.py  Value change dump cut to a time window
# =============================================================================

import argparse
import re
import sys

UNITS = {'fs': 1e-6, 'ps': 1e-3, 'ns': 1.0, 'us': 1e3, 'ms': 1e6, 's': 1e9}


def signal_id(line):
    """Identifier of a value change line, or None for anything else."""
    if line[:1] in b'01xzXZ':
        return line[1:].strip()
    if line[:1] in b'bBrR':
        return line.split()[1]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('input')
    parser.add_argument('output')
    parser.add_argument('--from-ns', type=float, required=True)
    parser.add_argument('--to-ns', type=float, required=True)
    arguments = parser.parse_args()
    if arguments.to_ns <= arguments.from_ns:
        print('vcd_window: the window ends before it starts')
        return 1

    source = open(arguments.input, 'rb')
    target = open(arguments.output, 'wb')

    # Header, copied as it is
    lines = []
    for line in source:
        lines.append(line)
        if b'$enddefinitions' in line:
            break
    header = b''.join(lines)
    match = re.search(rb'\$timescale\s+(\d+)\s*(\w+)\s+\$end', header)
    if not match or match.group(2).decode() not in UNITS:
        print('vcd_window: %s has no readable $timescale' % arguments.input)
        return 1
    step_ns = int(match.group(1)) * UNITS[match.group(2).decode()]
    start = round(arguments.from_ns / step_ns)
    stop = round(arguments.to_ns / step_ns)
    target.write(header)

    # Values before the window are kept, and written as its first values.
    # Changes at the first time of the window follow them, so that they
    # still count as transitions.
    values = {}
    inside = False
    changes = 0
    last = None
    for line in source:
        if line[:1] == b'#':
            time = int(line[1:])
            last = time
            if not inside and time >= start:
                inside = True
                target.write(b'#%d\n' % start)
                target.writelines(values.values())
                values = None
                if time == start:
                    continue
            if time > stop:
                break
            if inside:
                target.write(line)
            continue
        if line[:1] == b'$':
            continue
        if inside:
            target.write(line)
            changes += 1
        else:
            identifier = signal_id(line)
            if identifier is not None:
                values[identifier] = line

    if last is None or last < stop:
        print('vcd_window: %s ends at %s ns, before the window ends at %.3f ns'
              % (arguments.input, 'no time' if last is None else '%.3f' % (last * step_ns), arguments.to_ns))
        return 1
    target.write(b'#%d\n' % stop)
    target.close()
    print('vcd_window: %s, %.3f to %.3f ns, %d changes' % (arguments.output, arguments.from_ns, arguments.to_ns, changes))
    return 0


if __name__ == '__main__':
    sys.exit(main())
