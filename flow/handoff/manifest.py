import argparse
import hashlib
import os
import re
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


# A Liberty view must name its library after its file and hold exactly one cell.
def liberty_fault(path):
    stem = os.path.splitext(os.path.basename(path))[0]
    library = None
    cells = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*library\s*\(\s*"?([^")\s]+)', line)
            if match and library is None:
                library = match.group(1)
            if re.match(r'\s*cell\s*\(', line):
                cells += 1
    if library != stem:
        return f'library {library} in {path}, not {stem}'
    if cells != 1:
        return f'{cells} cells in {path}'
    return None


def git(*arguments):
    result = subprocess.run(['git', *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f'manifest: git {" ".join(arguments)} failed: {result.stderr.strip()}')
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--folder', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('files', nargs='+', help='paths inside the folder')
    arguments = parser.parse_args()

    faults = []
    rows = []
    for name in arguments.files:
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f'{path} is missing or empty')
            continue
        if name.endswith('.lib'):
            fault = liberty_fault(path)
            if fault:
                faults.append(fault)
        rows.append((sha256(path), name))
    for root, _, names in os.walk(arguments.folder):
        for name in names:
            path = os.path.relpath(os.path.join(root, name), arguments.folder)
            if path not in arguments.files and path != os.path.basename(arguments.out):
                faults.append(f'{path} is not a hand-off file; remove it')
    if faults:
        for fault in faults:
            print(f'FAIL {fault}')
        sys.exit(f'manifest: {len(faults)} faults, no manifest written')

    commit = git('rev-parse', 'HEAD').strip()
    changes = [line for line in git('status', '--porcelain').splitlines() if line]
    state = 'clean' if not changes else f'not clean, {len(changes)} paths changed or untracked'
    with open(arguments.out, 'w') as handle:
        handle.write(f'# commit {commit}\n')
        handle.write(f'# tree {state}\n')
        for digest, name in rows:
            handle.write(f'{digest}  {name}\n')
    print(f'manifest: {len(rows)} files from {commit[:7]}, tree {state}')


if __name__ == '__main__':
    main()
