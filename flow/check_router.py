#!/usr/bin/env python3
"""The detailed router's last violation report of a block, which must be empty.

Sign-off's routing check and its drc sample do not read this report, and the top of the release
candidate kept two router shorts on M2 that neither of them showed. The report's count must also
equal the router's last count in its log, so that a report from an older run is not taken.
"""
import argparse
import collections
import re
import sys

TYPE = re.compile(r'^violation type: (.+)$')
SRCS = re.compile(r'^\s+srcs:(.*)$')
BBOX = re.compile(r'^\s+bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\) on Layer (\S+)$')
COUNT = re.compile(r'\[INFO DRT-0199\]\s+Number of violations = (\d+)\.')


def fail(message):
    print(f'MISS router: {message}')
    print('check_router: FAIL')
    sys.exit(1)


def read_report(path):
    """Returns the violations as (type, sources, layer, box) tuples; stops on an unparsed line."""
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f'no report {path}: {error.strerror}')
    violations = []
    index = 0
    while index < len(lines):
        if not lines[index].strip():
            index += 1
            continue
        kind = TYPE.match(lines[index])
        if not kind:
            fail(f'{path}:{index + 1}: unparsed line {lines[index]!r}')
        sources = None
        box = None
        index += 1
        while index < len(lines) and not TYPE.match(lines[index]) and lines[index].strip():
            line = lines[index]
            if SRCS.match(line):
                sources = SRCS.match(line).group(1).split()
            elif BBOX.match(line):
                box = BBOX.match(line)
            else:
                fail(f'{path}:{index + 1}: unparsed line {line!r}')
            index += 1
        if box is None:
            fail(f'{path}: violation {len(violations) + 1} ({kind.group(1)}) has no bbox line')
        violations.append((kind.group(1), sources or [], box.group(5),
                           tuple(float(box.group(n)) for n in range(1, 5))))
    return violations


def read_count(path):
    try:
        with open(path) as file:
            counts = COUNT.findall(file.read())
    except OSError as error:
        fail(f'no log {path}: {error.strerror}')
    if not counts:
        fail(f'{path}: no "Number of violations" line; the router did not finish')
    return int(counts[-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--report', required=True, help='the last routing stage\'s -output_drc report')
    parser.add_argument('--log', required=True, help='the same stage\'s log')
    args = parser.parse_args()

    violations = read_report(args.report)
    logged = read_count(args.log)
    print(f'check_router: {args.report}: {len(violations)} violations; {args.log}: router ended at {logged}')
    if logged != len(violations):
        fail(f'the report holds {len(violations)} violations and the log ends at {logged}')
    if violations:
        by_kind = collections.Counter((kind, layer) for kind, _, layer, _ in violations)
        for (kind, layer), count in sorted(by_kind.items()):
            print(f'MISS router: {count} {kind} on {layer}')
        for kind, sources, layer, box in violations[:10]:
            print(f'  {kind} on {layer} at ({box[0]:.3f}, {box[1]:.3f}): {" ".join(sources)}')
        print('check_router: FAIL')
        sys.exit(1)
    print('ok router: no violation left')
    print('check_router: PASS')


if __name__ == '__main__':
    main()
