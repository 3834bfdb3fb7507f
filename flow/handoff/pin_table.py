# Signal pins of a routed DEF in order along each edge, as CSV
import argparse
import re
import sys

EDGES = ("north", "east", "south", "west")


def fail(message):
    print(f"pin_table: {message}", file=sys.stderr)
    sys.exit(1)


def orient(box, orientation):
    """A pin shape relative to its placement point, turned as DEF orientations turn it."""
    x1, y1, x2, y2 = box
    turns = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x),
        "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x),
        "FW": lambda x, y: (-y, -x),
    }
    if orientation not in turns:
        fail(f"unknown orientation {orientation}")
    corners = [turns[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def read_pins(path):
    """The die area, the distance unit and each pin's statement, read up to END PINS."""
    units = None
    die = None
    statements = []
    with open(path) as stream:
        in_pins = False
        text = ""
        for line in stream:
            if not in_pins:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
                if re.match(r"PINS \d+ ;", line):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            text += line
            if line.rstrip().endswith(";"):
                statements.append(" ".join(text.split()))
                text = ""
        else:
            fail(f"{path} has no complete PINS section")
    if units is None or die is None:
        fail(f"{path} has no UNITS or no DIEAREA before its pins")
    return units, die, statements


def pin_rows(units, die, statements):
    x_low, y_low, x_high, y_high = die
    rows = []
    for statement in statements:
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            fail(f"unparsed pin statement: {statement[:80]}")
        name = match.group(1)
        if "+ SPECIAL" in statement:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        if not direction:
            fail(f"pin {name} has no direction")
        ports = statement.split("+ PORT")[1:] or [statement]
        for port in ports:
            shapes = re.findall(r"\+ LAYER (\S+) (?:\+ \w+ \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not shapes or not place:
                fail(f"pin {name} has a port without a shape or a placement")
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            for layer, *corners in shapes:
                left, bottom, right, top = orient(tuple(int(value) for value in corners), place.group(3))
                left, right = left + origin_x, right + origin_x
                bottom, top = bottom + origin_y, top + origin_y
                touches = {
                    "north": top == y_high,
                    "east": right == x_high,
                    "south": bottom == y_low,
                    "west": left == x_low,
                }
                edges = [edge for edge in EDGES if touches[edge]]
                if len(edges) != 1:
                    fail(f"pin {name} on {layer} touches {len(edges)} edges of the die, not one")
                edge = edges[0]
                if edge in ("north", "south"):
                    position = (left + right) / 2 - x_low
                    width = right - left
                else:
                    position = (bottom + top) / 2 - y_low
                    width = top - bottom
                rows.append((edge, position, name, direction.group(1).lower(), layer, width))
    if not rows:
        fail("no signal pin found")
    rows.sort(key=lambda row: (EDGES.index(row[0]), row[1], row[2]))
    return [
        f"{name},{direction},{edge},{layer},{position / units:.3f},{width / units:.3f}"
        for edge, position, name, direction, layer, width in rows
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, statements = read_pins(args.def_file)
    rows = pin_rows(units, die, statements)
    with open(args.out, "w") as stream:
        stream.write(f"# written by flow/handoff/pin_table.py from {args.def_file}\n")
        stream.write("pin,direction,edge,layer,position_um,width_um\n")
        stream.write("\n".join(rows) + "\n")
    print(f"pin_table: {len(rows)} pins of {args.def_file} in {args.out}")


if __name__ == "__main__":
    main()
