#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(r'^- (\S+) (\S+)((?: \+ [A-Z]+(?: [^+;]*)?)*) ;$')
PLACEMENT = re.compile(r'\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?')


def fail(message):
    print(f'FAIL  {message}')
    sys.exit(1)


def read_components(path, ignored):
    try:
        layout = open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    components = {}
    declared = None
    section = False
    record = ''
    with layout:
        for line in layout:
            line = line.strip()
            if not section:
                match = re.match(r'^COMPONENTS (\d+) ;$', line)
                if match:
                    declared = int(match.group(1))
                    section = True
                continue
            if line == 'END COMPONENTS':
                break
            record = f'{record} {line}'.strip()
            if not record.endswith(';'):
                continue
            match = COMPONENT.match(record)
            place = PLACEMENT.search(record)
            if not match or not place:
                fail(f'{path}: cannot read component "{record[:120]}"')
            record = ''
            name, master = match.group(1), match.group(2)
            if name in components:
                fail(f'{path}: component {name} given twice')
            components[name] = (master, place.groups())
    if declared is None:
        fail(f'{path}: no COMPONENTS section')
    if line != 'END COMPONENTS' or record:
        fail(f'{path}: COMPONENTS section does not end')
    if len(components) != declared:
        fail(f'{path}: {len(components)} components where the section declares {declared}')
    return {name: entry for name, entry in components.items()
            if not any(fnmatch.fnmatch(entry[0], pattern) for pattern in ignored)}


def main():
    parser = argparse.ArgumentParser(description='Cells added, removed, resized and moved between a base DEF and its ECO')
    parser.add_argument('base', help='DEF of the base layout')
    parser.add_argument('eco', help='DEF of the ECO layout')
    parser.add_argument('--ignore', action='append', default=[], metavar='MASTER',
                        help='masters left out of the count, such as fill (a pattern, repeatable)')
    parser.add_argument('--limit', type=int, required=True, help='most cells added and moved together')
    parser.add_argument('--list', action='store_true', help='name every cell counted')
    args = parser.parse_args()

    base = read_components(args.base, args.ignore)
    eco = read_components(args.eco, args.ignore)
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    kept = sorted(set(base) & set(eco))
    resized = [name for name in kept if base[name][0] != eco[name][0]]
    moved = [name for name in kept if base[name][1][1:] != eco[name][1][1:]]
    fixed = [name for name in kept if base[name][1][0] != eco[name][1][0]]

    print(f'{"cells added":<16}{len(added):>6}')
    print(f'{"cells removed":<16}{len(removed):>6}')
    print(f'{"cells resized":<16}{len(resized):>6}')
    print(f'{"cells moved":<16}{len(moved):>6}')
    print(f'{"status changed":<16}{len(fixed):>6}')
    if args.list:
        for title, names in (('added', added), ('removed', removed), ('resized', resized), ('moved', moved)):
            for name in names:
                print(f'  {title:<8} {name} {(eco.get(name) or base[name])[0]}')
    total = len(added) + len(moved)
    if total > args.limit:
        fail(f'{total} cells added or moved, above the limit of {args.limit}')
    print(f'PASS  {total} cells added or moved, limit {args.limit}')


if __name__ == '__main__':
    main()
