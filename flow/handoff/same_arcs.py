import argparse
import re
import sys

NUMBER = re.compile(r'(?<![\w.])-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')


# The text of each line without its numbers, and the numbers. The library
# name and the writer's comment are left out, since they differ by design.
def read(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('/*') or re.match(r'\s*library\s*\(', line):
                continue
            lines.append((NUMBER.sub('#', line), [float(value) for value in NUMBER.findall(line)]))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('reference')
    parser.add_argument('other')
    parser.add_argument('--tolerance', type=float, default=0.05)
    arguments = parser.parse_args()

    reference = read(arguments.reference)
    other = read(arguments.other)
    faults = []
    largest = 0.0
    if len(reference) != len(other):
        faults.append(f'{len(reference)} lines against {len(other)}')
    for number, ((text, values), (other_text, other_values)) in enumerate(zip(reference, other), 1):
        if text != other_text or len(values) != len(other_values):
            faults.append(f'line {number} differs: {text.strip()} | {other_text.strip()}')
            continue
        for value, other_value in zip(values, other_values):
            largest = max(largest, abs(value - other_value))
            if abs(value - other_value) > arguments.tolerance:
                faults.append(f'line {number}: {value} against {other_value}')
    for fault in faults[:10]:
        print(f'FAIL {fault}')
    if faults:
        print(f'same_arcs: {arguments.other} differs from {arguments.reference} in {len(faults)} places')
        return 1
    print(f'same_arcs: {arguments.other} has the arcs of {arguments.reference}, values within {largest:g}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
