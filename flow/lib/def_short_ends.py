#!/usr/bin/env python3
# Copies a DEF, giving the default extension back to wire ends whose last segment is shorter than
# half the narrowest wire and carries an extension of 0. OpenROAD and KLayout read such an end
# differently, so the GDS streamed from the plain DEF missed metal that the database has.
import re
import sys

HALF_WIDTH = 9

point = r'\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*(\d+)?\s*\)'
pair = re.compile(point + r'(\s*)' + r'\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s+0\s*\)')


changed = []


def fix(match):
    x1, y1, ext1, space, x2, y2 = match.groups()
    step = None
    if x2 == '*' and y1 != '*' and y2 != '*':
        step = abs(int(y2) - int(y1))
    elif y2 == '*' and x1 != '*' and x2 != '*':
        step = abs(int(x2) - int(x1))
    if step is None or step >= HALF_WIDTH:
        return match.group(0)
    changed.append(match.group(0))
    first = match.group(0)[:match.group(0).index(')') + 1]
    return f'{first}{space}( {x2} {y2} )'


def main():
    source, target = sys.argv[1:3]
    with open(source) as file:
        text = file.read()
    begin = text.index('\nNETS ')
    end = text.index('\nEND NETS', begin)
    nets = pair.sub(fix, text[begin:end])
    with open(target, 'w') as file:
        file.write(text[:begin] + nets + text[end:])
    print(f'def_short_ends: {len(changed)} wire ends given their default extension')


if __name__ == '__main__':
    main()
