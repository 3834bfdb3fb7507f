#!/usr/bin/env python3
"""Netlists for the zero-delay latency run: physical-only cells dropped, and a wrapper for every
LVT and SLVT cell around the platform's RVT model of the same function."""
import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\(")
VARIANT = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")


def read_models(folder):
    models = {}
    for path in sorted(Path(folder).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in MODULE.finditer(text):
            name = match.group(1)
            body = text[match.end():text.index("endmodule", match.end())]
            ports = [port.strip() for port in match.group(2).split(",")]
            directions = {}
            for declaration in DECLARATION.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            if set(ports) != set(directions):
                sys.exit(f"prepare: {path.name}: {name} declares {sorted(directions)} for ports {ports}")
            models[name] = [(port, directions[port]) for port in ports]
    if not models:
        sys.exit(f"prepare: no cell models in {folder}")
    return models


# Filler, tap and decap cells have no pins and are written as 'CELL name ();'.
def filter_netlist(source, target, cells):
    dropped = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.rstrip().endswith("();"):
                dropped += 1
                continue
            match = INSTANCE.match(line)
            if match and VARIANT.match(match.group(1)):
                cells.add(match.group(1))
            writer.write(line)
    return dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the platform's RVT cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    models = read_models(arguments.models)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = set()
    for netlist in arguments.netlists:
        target = out / Path(netlist).name.replace("6_final", Path(netlist).parent.name)
        dropped = filter_netlist(netlist, target, cells)
        print(f"prepare: {target}, {dropped} physical-only cells dropped")

    lines = ["`timescale 1ns/10ps"]
    for cell in sorted(cells):
        base, flavour = VARIANT.match(cell).groups()
        model = f"{base}_ASAP7_75t_R"
        if model not in models:
            sys.exit(f"prepare: no RVT model {model} for {cell}")
        if flavour == "R":
            continue
        ports = models[model]
        lines.append(f"module {cell} ({', '.join(port for port, _ in ports)});")
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {model} u_model ({connections});")
        lines.append("endmodule")
    (out / "cell_variants.v").write_text("\n".join(lines) + "\n")
    print(f"prepare: {len(cells)} cell types, wrappers in {out / 'cell_variants.v'}")


if __name__ == "__main__":
    main()
