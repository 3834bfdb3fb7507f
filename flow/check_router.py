#!/usr/bin/env python3
"""The detailed router's last violation report of a block, which must be empty.

Sign-off's routing check and its drc sample do not read this report, and the top of the release
candidate kept two router shorts on M2 that neither of them showed. The report's count must also
equal the router's last count in its log, so that a report from an older run is not taken.
"""
import argparse
import collections
import os
import re
import sys

TYPE = re.compile(r'^violation type: (.+)$')
SRCS = re.compile(r'^\s+srcs:(.*)$')
BBOX = re.compile(r'^\s+bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\) on Layer (\S+)$')
COUNT = re.compile(r'\[INFO DRT-0199\]\s+Number of violations = (\d+)\.')
SOURCE = re.compile(r'^eco clean: \d+ violations in (\S+\.drc\.rpt)', re.MULTILINE)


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


def read_count(report, log):
    """The router's last count for the report; a clean-up pass that had nothing to clean and routed
    nothing copied its source stage's report, and that stage's log is read instead."""
    try:
        with open(log) as file:
            text = file.read()
    except OSError as error:
        fail(f'no log {log}: {error.strerror}')
    counts = COUNT.findall(text)
    if counts:
        return int(counts[-1])
    source = SOURCE.search(text)
    if 'eco clean: nothing to clean' not in text or not source:
        fail(f'{log}: no "Number of violations" line; the router did not finish')
    stage = os.path.basename(source.group(1))[:-len('.drc.rpt')]
    source_report = os.path.join(os.path.dirname(report), f'{stage}.drc.rpt')
    source_log = os.path.join(os.path.dirname(log), f'{stage}.log')
    try:
        with open(report, 'rb') as first, open(source_report, 'rb') as second:
            same = first.read() == second.read()
    except OSError as error:
        fail(f'no report {error.filename}: {error.strerror}')
    if not same:
        fail(f'{log} routed nothing, but {report} differs from {source_report}')
    print(f'check_router: {log} routed nothing; its report is that of {stage}')
    return read_count(source_report, source_log)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--report', required=True, help='the last routing stage\'s -output_drc report')
    parser.add_argument('--log', required=True, help='the same stage\'s log')
    args = parser.parse_args()

    violations = read_report(args.report)
    logged = read_count(args.report, args.log)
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
