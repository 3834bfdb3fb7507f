#!/usr/bin/env python3
"""Segment tables of the bus plan, from the traced segments, the slice's ports and the flat sessions."""
import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path

SESSIONS = [("func", "slow"), ("shift", "slow"), ("func", "fast"), ("shift", "fast")]
BUSES = [
    ("descriptors", "Descriptors and credit"),
    ("dispatch", "Dispatch and dispatch credit"),
    ("settings", "Tick and settings"),
    ("return", "Return bundles and their credits"),
    ("results", "Results"),
    ("notices", "Eviction notices"),
    ("icmp", "ICMP requests"),
    ("registers", "Register port"),
    ("scan", "Scan chains"),
]
SEGMENT_COLUMNS = ["id", "bus", "segment", "slice", "feedthrough", "starts", "ends", "nets", "layers",
                   "repeaters", "tied_pins"]
PORT_COLUMNS = ["port", "direction", "registers", "nets", "layers", "repeaters"]


class CheckError(Exception):
    pass


def tcl_list(text):
    """Elements of a Tcl list as OpenROAD writes it: bare words and braced words."""
    items = []
    for match in re.finditer(r"\{([^{}]*)\}|(\S+)", text):
        items.append(match.group(1) if match.group(1) is not None else match.group(2))
    return [item.replace("\\", "") for item in items]


def read_tsv(path, columns):
    if not path.is_file():
        raise CheckError(f"missing {path}")
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise CheckError(f"{path}: header is not {' '.join(columns)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CheckError(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
        rows.append(dict(zip(columns, fields)))
    return rows


def read_layers(text, where):
    layers = {}
    for item in text.split():
        match = re.fullmatch(r"(M\d+)=(\d+(?:\.\d+)?)", item)
        if not match:
            raise CheckError(f"{where}: unparsed layer length '{item}'")
        layers[match.group(1)] = layers.get(match.group(1), 0.0) + float(match.group(2))
    return layers


def read_counts(text, where):
    counts = {}
    for item in text.split():
        match = re.fullmatch(r"(\w+)=(\d+)", item)
        if not match:
            raise CheckError(f"{where}: unparsed repeater count '{item}'")
        counts[match.group(1)] = counts.get(match.group(1), 0) + int(match.group(2))
    return counts


def read_queries(path):
    if not path.is_file():
        raise CheckError(f"missing {path}")
    ids = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        match = re.match(r"query (\S+) ", line)
        if not match:
            raise CheckError(f"{path}:{number}: not a query line")
        ids.append(match.group(1))
    if not ids:
        raise CheckError(f"{path}: no queries")
    return ids


def read_slack(path, ids, check):
    if not path.is_file():
        raise CheckError(f"missing {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    found = {}
    for row in rows:
        if row.get("check") != check:
            raise CheckError(f"{path}: query {row.get('query')} is a {row.get('check')} check, expected {check}")
        slack = row.get("slack_ps", "")
        if slack == "":
            found[row["query"]] = None
            continue
        try:
            found[row["query"]] = (float(slack), row["startpoint"], row["endpoint"])
        except ValueError:
            raise CheckError(f"{path}: query {row['query']}: unparsed slack '{slack}'")
    missing = [query for query in ids if query not in found]
    if missing:
        raise CheckError(f"{path}: {len(missing)} queries without a row, first {missing[0]}")
    extra = [query for query in found if query not in ids]
    if extra:
        raise CheckError(f"{path}: row for unknown query {extra[0]}")
    return found


def condense(names):
    """Register and pin names with the last index of each group written as [*]."""
    groups = {}
    for name in names:
        key = re.sub(r"\[\d+\](?!.*\[\d+\])", "[*]", name)
        groups.setdefault(key, set()).add(name)
    text = []
    for key in sorted(groups):
        members = groups[key]
        text.append(key if len(members) > 1 else next(iter(members)))
    return text


def slice_side(items, ports, where):
    """Slice pins among a segment's ends, mapped to the slice's port registers and wires."""
    registers = []
    layers = {}
    for item in items:
        match = re.fullmatch(r"(u_slice_\d)/(\w+(?:\[\d+\])?)", item)
        if not match:
            continue
        instance, port = match.groups()
        if port not in ports:
            raise CheckError(f"{where}: slice pin {item} is not a port of the slice")
        entry = ports[port]
        registers.extend(f"{instance}/{name}" for name in tcl_list(entry["registers"]))
        for layer, length in read_layers(entry["layers"], f"port {port}").items():
            layers[layer] = layers.get(layer, 0.0) + length
    return registers, layers


def top_names(items):
    names = []
    for item in items:
        if re.fullmatch(r"u_slice_\d/\S+", item) or re.fullmatch(r"_\d+_/\w+", item):
            continue
        names.append(item)
    return names


def natural(item):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", item[0])]


def layer_text(layers):
    shown = [f"{layer} {length:.0f}" for layer, length in sorted(layers.items(), key=lambda kv: int(kv[0][1:]))
             if length >= 0.5]
    return ", ".join(shown) if shown else "none"


def slack_text(values):
    timed = [value for value in values if value is not None]
    if not timed:
        return "untimed"
    return f"{min(timed)[0]:.1f}"


def build(arguments):
    folder = Path(arguments.runs)
    segments = read_tsv(folder / "segments.tsv", SEGMENT_COLUMNS)
    ports = {row["port"]: row for row in read_tsv(folder / "ports.tsv", PORT_COLUMNS)}
    ids = read_queries(folder / "queries.tcl")
    slacks = {}
    for mode, corner in SESSIONS:
        check = "setup" if corner == "slow" else "hold"
        slacks[(mode, corner)] = read_slack(folder / f"slack_{mode}_{corner}.csv", ids, check)

    known = {bus for bus, _ in BUSES}
    by_bus = {bus: [] for bus, _ in BUSES}
    worst = []
    for row in segments:
        where = f"segment {row['id']}"
        if row["bus"] not in known:
            raise CheckError(f"{where}: unknown bus {row['bus']}")
        queries = [query for query in ids if query.startswith(row["id"] + ".")]
        if not queries:
            raise CheckError(f"{where}: no timing query")
        starts = tcl_list(row["starts"])
        ends = tcl_list(row["ends"])
        start_registers, start_layers = slice_side(starts, ports, where)
        end_registers, end_layers = slice_side(ends, ports, where)
        slice_layers = dict(start_layers)
        for layer, length in end_layers.items():
            slice_layers[layer] = slice_layers.get(layer, 0.0) + length
        repeaters = read_counts(row["repeaters"], where)
        total = sum(repeaters.values())
        figures = {}
        for session in SESSIONS:
            values = [slacks[session][query] for query in queries]
            figures[session] = slack_text(values)
            timed = [value for value in values if value is not None]
            if timed:
                worst.append((min(timed)[0], session, row, min(timed)))
        feedthrough = row["feedthrough"] or "none"
        if feedthrough != "none":
            feedthrough = f"``{feedthrough}/u_feedthrough``"
        segment = row["segment"]
        if not row["tied_pins"].isdigit():
            raise CheckError(f"{where}: unparsed count of tied pins '{row['tied_pins']}'")
        if int(row["tied_pins"]):
            segment += f" ({row['tied_pins']} slice pins tied low)"
        by_bus[row["bus"]].append([
            segment,
            ", ".join(f"``{name}``" for name in condense(top_names(starts) + start_registers)),
            ", ".join(f"``{name}``" for name in condense(top_names(ends) + end_registers)),
            layer_text(read_layers(row["layers"], where)),
            layer_text(slice_layers),
            f"{total}" + (": " + ", ".join(f"{name} {count}" for name, count in sorted(repeaters.items(), key=natural))
                          if total else ""),
            feedthrough,
            f"{figures[('func', 'slow')]} / {figures[('shift', 'slow')]}",
            f"{figures[('func', 'fast')]} / {figures[('shift', 'fast')]}",
        ])

    top = Path(arguments.top_netlist)
    if not top.is_file():
        raise CheckError(f"missing {top}")
    digest = hashlib.sha256(top.read_bytes()).hexdigest()[:12]
    lines = [
        f".. Generated by flow/busplan/tables.py (make bus-plan); top netlist sha256 {digest}. Do not edit.",
        "",
    ]
    headers = ["Segment", "Registers and pins at the start", "Registers and pins at the end",
               "Top wire by layer (um)", "Wire inside the slices (um)", "Top repeaters",
               "Feedthrough", "Setup at SS, func / shift (ps)", "Hold at FF, func / shift (ps)"]
    for bus, title in BUSES:
        if not by_bus[bus]:
            raise CheckError(f"bus {bus} has no segment")
        lines += [f".. list-table:: {title}", "   :header-rows: 1", ""]
        lines.append("   * - " + headers[0])
        lines += [f"     - {header}" for header in headers[1:]]
        for cells in by_bus[bus]:
            lines.append(f"   * - {cells[0]}")
            lines += [f"     - {cell}" for cell in cells[1:]]
        lines.append("")

    worst.sort(key=lambda item: item[0])
    lines += [".. list-table:: The closest segments of each session", "   :header-rows: 1", "",
              "   * - Session", "     - Segment", "     - Slack (ps)", "     - Startpoint", "     - Endpoint"]
    for session in SESSIONS:
        closest = [item for item in worst if item[1] == session][:3]
        for slack, _, row, (value, startpoint, endpoint) in closest:
            check = "setup at SS" if session[1] == "slow" else "hold at FF"
            lines += [f"   * - {session[0]}, {check}", f"     - {row['segment']}", f"     - {slack:.1f}",
                      f"     - ``{startpoint}``", f"     - ``{endpoint}``"]
    lines.append("")
    Path(arguments.out).write_text("\n".join(lines))
    print(f"busplan: {len(segments)} segments, {len(ids)} queries, tables in {arguments.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="folder of segments.tsv, ports.tsv and the slack files")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        build(arguments)
    except CheckError as error:
        print(f"FAIL busplan: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
