import argparse
import sys
from collections import Counter


def read_macro(path):
    """The first macro of a LEF: its header lines, its pins in order and its obstructions."""
    macro = None
    header = {}
    pins = []
    obstructions = Counter()
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(';', ' ').split()
            if not words or words[0].startswith('#'):
                continue
            keyword = words[0]
            if macro is None:
                if keyword == 'MACRO':
                    macro = words[1]
                continue
            if section is None:
                if keyword in ('FOREIGN', 'CLASS', 'SIZE', 'ORIGIN', 'SYMMETRY', 'SITE'):
                    header[keyword] = ' '.join(words[1:])
                elif keyword == 'PIN':
                    pin = {'name': words[1], 'direction': None, 'use': None, 'shapes': []}
                    section = 'pin'
                elif keyword == 'OBS':
                    section = 'obs'
                elif keyword == 'END' and words[1:] == [macro]:
                    return macro, header, pins, obstructions
                elif keyword != 'PROPERTY':
                    sys.exit(f'compare_lef: {path}:{number}: unread line in macro {macro}: {line.strip()}')
            elif section == 'pin':
                if keyword == 'DIRECTION':
                    pin['direction'] = words[1]
                elif keyword == 'USE':
                    pin['use'] = words[1]
                elif keyword == 'LAYER':
                    layer = words[1]
                elif keyword == 'RECT':
                    pin['shapes'].append((layer, tuple(float(value) for value in words[1:5])))
                elif keyword in ('PORT', 'SHAPE', 'ANTENNAGATEAREA', 'ANTENNADIFFAREA', 'ANTENNAMODEL'):
                    pass
                elif keyword == 'END' and words[1:] == []:
                    layer = None
                elif keyword == 'END' and words[1:] == [pin['name']]:
                    pins.append(pin)
                    section = None
                else:
                    sys.exit(f'compare_lef: {path}:{number}: unread line in pin {pin["name"]}: {line.strip()}')
            elif section == 'obs':
                if keyword == 'LAYER':
                    layer = words[1]
                elif keyword == 'RECT':
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    obstructions[layer] += abs((x1 - x0) * (y1 - y0))
                elif keyword == 'END':
                    section = None
                else:
                    sys.exit(f'compare_lef: {path}:{number}: unread line in OBS: {line.strip()}')
    sys.exit(f'compare_lef: no complete macro in {path}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--reference', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    old_name, old_header, old_pins, old_obstructions = read_macro(arguments.reference)
    new_name, new_header, new_pins, new_obstructions = read_macro(arguments.new)
    faults = []
    lines = [f'reference: {arguments.reference}', f'new: {arguments.new}']

    # NAME, SIZE AND CLASS
    if old_name != new_name:
        faults.append(f'macro name {new_name}, reference {old_name}')
    for keyword in sorted(set(old_header) | set(new_header)):
        if old_header.get(keyword) != new_header.get(keyword):
            faults.append(f'{keyword} {new_header.get(keyword)}, reference {old_header.get(keyword)}')

    # PINS, SHAPES AND ORDER
    old_names = [pin['name'] for pin in old_pins]
    new_names = [pin['name'] for pin in new_pins]
    for name in sorted(set(old_names) - set(new_names)):
        faults.append(f'pin {name} missing')
    for name in sorted(set(new_names) - set(old_names)):
        faults.append(f'pin {name} added')
    common = [name for name in old_names if name in set(new_names)]
    if common != [name for name in new_names if name in set(old_names)]:
        faults.append('pin order differs')
    old_by_name = {pin['name']: pin for pin in old_pins}
    shapes = 0
    for pin in new_pins:
        old = old_by_name.get(pin['name'])
        if old is None:
            continue
        for key in ('direction', 'use'):
            if old[key] != pin[key]:
                faults.append(f'pin {pin["name"]} {key} {pin[key]}, reference {old[key]}')
        if sorted(old['shapes']) != sorted(pin['shapes']):
            faults.append(f'pin {pin["name"]} shapes differ ({len(pin["shapes"])}, reference {len(old["shapes"])})')
        shapes += len(pin['shapes'])
    lines.append(f'macro {new_name}: SIZE {new_header.get("SIZE")}, {len(new_pins)} pins with {shapes} shapes')

    # OBSTRUCTIONS
    # These may differ: they follow the routing inside the level.
    for layer in sorted(set(old_obstructions) | set(new_obstructions)):
        old_area = old_obstructions.get(layer, 0.0)
        new_area = new_obstructions.get(layer, 0.0)
        change = 'same' if abs(new_area - old_area) < 1e-6 else f'{new_area - old_area:+.3f} um2'
        lines.append(f'obstruction {layer}: {new_area:.3f} um2, reference {old_area:.3f} um2 ({change})')

    lines += [f'FAIL {fault}' for fault in faults]
    lines.append(f'{"FAIL" if faults else "PASS"} size, pins and pin order: {len(faults)} differences')
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
