#!/usr/bin/env python3
import re
import sys

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
TYPE = re.compile(r'^\s*timing_type\s*:\s*"?([^";]+)"?\s*;')
TABLE = re.compile(r'^\s*(\w+)\((\w+)\)\s*\{')
NUMBER = re.compile(r'-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?')


def read_view(path):
    arcs = {}
    pins = set()
    pin = None
    arc = None
    seen = {}
    table = None
    values = []
    with open(path) as file:
        lines = file.read().splitlines()
    if not any(line.strip().startswith('cell (') or line.strip().startswith('cell(') for line in lines):
        raise ValueError(f'{path}: no cell')
    for line in lines:
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            pins.add(pin)
            continue
        if re.match(r'^\s*timing\(\)\s*\{', line):
            arc = {'related': '-', 'type': 'combinational'}
            continue
        if arc is not None and table is None:
            match = RELATED.match(line)
            if match:
                arc['related'] = match.group(1)
                continue
            match = TYPE.match(line)
            if match:
                arc['type'] = match.group(1)
                continue
            match = TABLE.match(line)
            if match and match.group(1) not in ('lu_table_template',):
                # A pin may have two arcs of one type from one clock, under different conditions,
                # which are told apart by their order.
                if 'order' not in arc:
                    name = (pin, arc['related'], arc['type'])
                    seen[name] = seen.get(name, 0) + 1
                    arc['order'] = seen[name]
                table = match.group(1)
                values = []
                continue
        if table is not None:
            if 'values(' in line or values and line.strip().startswith('"'):
                values.extend(float(number) for number in NUMBER.findall(line.split('values(')[-1]))
                continue
            if line.strip() == '}':
                kind = arc['type'] if arc['order'] == 1 else f"{arc['type']} #{arc['order']}"
                key = (pin, arc['related'], kind, table)
                if key in arcs:
                    raise ValueError(f'{path}: arc {key} twice')
                arcs[key] = values
                table = None
                continue
    if not arcs:
        raise ValueError(f'{path}: no timing arcs')
    return arcs, pins


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != '--ends']
    # Views of two layouts may tabulate an arc on different indices. With --ends such a table is
    # compared at its first and last entries only.
    ends = len(arguments) != len(sys.argv) - 1
    if len(arguments) != 3:
        sys.exit('usage: view_diff.py [--ends] BEFORE.lib AFTER.lib LABEL')
    before_path, after_path, label = arguments
    try:
        before, before_pins = read_view(before_path)
        after, after_pins = read_view(after_path)
    except (OSError, ValueError) as error:
        print(f'FAIL {label}: {error}')
        sys.exit(1)

    status = 0
    for pin in sorted(before_pins ^ after_pins):
        print(f'FAIL {label}: pin {pin} stands in one view only')
        status = 1
    for key in sorted(set(before) ^ set(after)):
        where = 'the first' if key in before else 'the second'
        print(f'FAIL {label}: arc {key[0]} from {key[1]} ({key[2]}, {key[3]}) only in {where} view')
        status = 1

    # LARGEST DIFFERENCE OF EACH ARC
    changed = []
    resized = 0
    for key in sorted(set(before) & set(after)):
        first, second = before[key], after[key]
        if len(first) != len(second):
            if not ends or not first or not second:
                print(f'FAIL {label}: arc {key} has tables of different sizes')
                status = 1
                continue
            first, second = [first[0], first[-1]], [second[0], second[-1]]
            resized += 1
        difference = max((abs(a - b) for a, b in zip(first, second)), default=0.0)
        if difference > 0.0:
            changed.append((difference, key))
    changed.sort(reverse=True)
    for difference, (pin, related, kind, table) in changed:
        print(f'  {pin:<16} {related:<8} {kind:<16} {table:<18} {1000 * difference:8.3f} ps')
    largest = 1000 * changed[0][0] if changed else 0.0
    note = f', {resized} of them on other indices, compared at their ends' if resized else ''
    print(f'{"FAIL" if status else "PASS"} {label}: {len(changed)} of {len(before)} arc tables differ{note}, '
          f'largest by {largest:.3f} ps')
    sys.exit(status)


if __name__ == '__main__':
    main()
