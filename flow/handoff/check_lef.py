import argparse
import re
import sys


def def_pins(path):
    """Signal pins of the DEF as {name: (layer, (x0, y0, x1, y1))} in microns, and the die."""
    units = None
    die = None
    pins = {}
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                die = numbers[:4]
            elif line.startswith('PINS'):
                text = []
                for line in handle:
                    if line.startswith('END PINS'):
                        break
                    text.append(line)
                break
    if units is None or die is None or not text:
        sys.exit(f'check_lef: no units, die area or PINS section in {path}')
    for entry in ' '.join(text).split(';'):
        entry = entry.strip()
        if not entry.startswith('-'):
            continue
        name = entry.split()[1]
        if re.search(r'\+ USE (POWER|GROUND)', entry):
            continue
        layers = re.findall(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', entry)
        if len(layers) != 1 or not place:
            sys.exit(f'check_lef: pin {name} in {path} has {len(layers)} shapes or no placement')
        if place.group(3) != 'N':
            sys.exit(f'check_lef: pin {name} in {path} has orientation {place.group(3)}, which this check does not read')
        layer, *box = layers[0]
        x, y = int(place.group(1)), int(place.group(2))
        box = [int(value) for value in box]
        pins[name] = (layer, tuple((x + box[0], y + box[1], x + box[2], y + box[3])[index] / units for index in range(4)))
    return pins, [value / units for value in die]


def lef_pins(path, macro):
    """Signal pins of the macro as {name: [(layer, rect), ...]}, and its size."""
    pins = {}
    size = None
    pin = None
    use = None
    layer = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:2] == ['MACRO', macro]:
                inside = True
            elif not inside:
                continue
            elif words[0] == 'SIZE':
                size = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin, use, shapes = words[1], 'SIGNAL', []
            elif words[0] == 'USE' and pin:
                use = words[1]
            elif words[0] == 'LAYER' and pin:
                layer = words[1]
            elif words[0] == 'RECT' and pin:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == 'END' and pin and words[1:2] == [pin]:
                if use == 'SIGNAL':
                    pins[pin] = shapes
                pin = None
            elif words[:2] == ['END', macro]:
                break
    if size is None:
        sys.exit(f'check_lef: no macro {macro} with a SIZE in {path}')
    return pins, size


def side(rect, width, height, tolerance=1e-3):
    x0, y0, x1, y1 = rect
    sides = []
    if abs(x0) < tolerance:
        sides.append('west')
    if abs(x1 - width) < tolerance:
        sides.append('east')
    if abs(y0) < tolerance:
        sides.append('south')
    if abs(y1 - height) < tolerance:
        sides.append('north')
    return sides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--macro', required=True)
    parser.add_argument('--side-layers', required=True, help='layer of the west and east pins')
    parser.add_argument('--end-layers', required=True, help='layer of the south and north pins')
    arguments = parser.parse_args()

    expected, die = def_pins(arguments.def_file)
    found, size = lef_pins(arguments.lef, arguments.macro)
    width, height = die[2] - die[0], die[3] - die[1]
    faults = []
    if abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3:
        faults.append(f'size {size[0]} x {size[1]} against the die {width} x {height}')
    for name in sorted(set(expected) - set(found)):
        faults.append(f'pin {name} is missing')
    for name in sorted(set(found) - set(expected)):
        faults.append(f'pin {name} is not in the DEF')

    counts = {}
    for name in sorted(set(expected) & set(found)):
        layer, rect = expected[name]
        shapes = found[name]
        if len(shapes) != 1:
            faults.append(f'pin {name} has {len(shapes)} shapes')
            continue
        lef_layer, lef_rect = shapes[0]
        if lef_layer != layer:
            faults.append(f'pin {name} is on {lef_layer}, the DEF on {layer}')
        if any(abs(a - b) > 1e-3 for a, b in zip(lef_rect, rect)):
            faults.append(f'pin {name} lies at {lef_rect}, the DEF at {rect}')
        sides = side(lef_rect, width, height)
        allowed = {'west', 'east'} if lef_layer == arguments.side_layers else \
                  {'south', 'north'} if lef_layer == arguments.end_layers else set()
        if len(sides) != 1 or sides[0] not in allowed:
            faults.append(f'pin {name} on {lef_layer} touches {sides or "no edge"}')
            continue
        counts[(lef_layer, sides[0])] = counts.get((lef_layer, sides[0]), 0) + 1

    for (layer, edge), count in sorted(counts.items()):
        print(f'{arguments.macro}: {count} pins on {layer} at the {edge} edge')
    for fault in faults[:20]:
        print(f'FAIL {fault}')
    if faults:
        print(f'check_lef: {len(faults)} faults in {arguments.lef}')
        return 1
    print(f'check_lef: {len(found)} signal pins of {arguments.macro} match the DEF')
    return 0


if __name__ == '__main__':
    sys.exit(main())
