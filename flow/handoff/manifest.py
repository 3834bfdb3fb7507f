# The hand-off's provenance: its sources against the sign-off runs (check), and the manifest (write)
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

LEVELS = ("fte_slice", "fte_top")
MODES = ("func", "shift")


def fail(message):
    print(f"manifest: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_sources(path):
    """Hand-off name (or - for a file only read) and its source, as make wrote them."""
    sources = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 4:
                fail(f"unparsed line in {path}: {line.strip()}")
            sources.append((fields[0], fields[1]))
    return sources


def sign_off_report(build, level):
    path = os.path.join(build, "signoff", level, "report.json")
    if not os.path.isfile(path):
        fail(f"no sign-off report {path}; make signoff writes it")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{path} can't be read: {error}")
    for key in ("verdict", "version", "checks", "inputs", "figures"):
        if key not in report:
            fail(f"{path} has no {key}")
    return path, report


def in_build(build, name):
    """A sign-off input named from the project's root, in the build folder that is handed off."""
    return os.path.join(build, name[len("build/"):]) if name.startswith("build/") else name


def check(args):
    """Every source that sign-off read must be the file that it read, constraints included."""
    sources = read_sources(args.sources)
    sources_real = {os.path.realpath(source) for _, source in sources}
    compared = 0
    for level in LEVELS:
        path, report = sign_off_report(args.build, level)
        for mode in MODES:
            name = f"constraints/{level}.{mode}.sdc"
            if name not in report["inputs"]:
                fail(f"{path} lists no {name}")
            if sha256(name) != report["inputs"][name]:
                fail(f"{name} differs from the file that the sign-off run of {level} read")
            compared += 1
        for name, digest in report["inputs"].items():
            local = in_build(args.build, name)
            if os.path.realpath(local) not in sources_real:
                continue
            if sha256(local) != digest:
                fail(f"{local} differs from the file that the sign-off run of {level} read")
            compared += 1

    gds_log = os.path.join(args.build, "fte_top", "logs", "6_final_gds.log")
    if not os.path.isfile(gds_log):
        fail(f"no {gds_log}")
    with open(gds_log) as stream:
        if "block fte_slice: 8 instances take its layout" not in stream.read():
            fail(f"{gds_log} does not say that the eight slices took the slice's layout")
    print(f"manifest: {compared} sources and constraints are the files that sign-off read")


def git(*command):
    result = subprocess.run(["git", *command], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(command)}: {result.stderr.strip()}")
    return result.stdout.strip()


def matches(path, pattern):
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path, errors="replace") as stream:
        found = [line.rstrip() for line in stream if re.search(pattern, line)]
    if not found:
        fail(f"no line matching '{pattern}' in {path}")
    return found


def written_from(relative, build):
    """What wrote a file of the hand-off that is not a copy."""
    match = re.fullmatch(r"sdc/fte_slice\.(func|shift)\.(slow|typical|fast)\.sdc", relative)
    if match:
        return f"flow/handoff/write_sdc.tcl, constraints/fte_slice.{match.group(1)}.sdc on {build}/fte_slice/6_final.odb"
    match = re.fullmatch(r"sdc/fte_top\.(func|shift)\.(slow|typical|fast)\.sdc", relative)
    if match:
        return f"flow/handoff/write_flat_sdc.tcl, constraints/fte_top.{match.group(1)}.sdc on netlist/fte_top_flat.v"
    match = re.fullmatch(r"pins/(\w+)\.pins\.csv", relative)
    if match:
        return f"flow/handoff/pin_table.py, {build}/{match.group(1)}/6_final.def"
    return {
        "netlist/fte_top_flat.v": "netlist/fte_slice.v, then netlist/fte_top.v",
        "README.txt": "flow/handoff/README.txt",
        "sta_flat.tcl": "flow/handoff/sta_flat.tcl",
        "sta_top.tcl": "flow/handoff/sta_top.tcl",
        "sta_check.txt": "flow/handoff/sta_check.py",
    }.get(relative)


def write(args):
    sources = dict(read_sources(args.sources))
    commit = git("rev-parse", "HEAD")
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    state = f"{len(changed)} tracked files with local changes" if changed else "no local changes"

    lines = [
        "# written by flow/handoff/manifest.py",
        "Hand-off of fte_top and fte_slice",
        "",
        f"commit    {commit} (git rev-parse HEAD in {os.getcwd()}, {state})",
        f"build     {os.path.realpath(args.build)}, which records no commit of its own",
        f"flat      {os.path.realpath(args.flat)}",
        "",
        "Runs",
    ]
    for level in LEVELS:
        path, report = sign_off_report(args.build, level)
        statuses = {}
        for result in report["checks"].values():
            statuses[result["status"]] = statuses.get(result["status"], 0) + 1
        counts = ", ".join(f"{count} {status}" for status, count in sorted(statuses.items()))
        figures = report["figures"]
        lines.append(
            f"{level:<10}SIGNOFF {report['verdict']} (signoff {report['version']}, {counts}), "
            f"setup slack {figures.get('setup_slack_ns', 0) * 1000:.1f} ps, "
            f"hold slack {figures.get('hold_slack_ns', 0) * 1000:.1f} ps, from {path}"
        )
    for level, reports in (("fte_slice", ["6_final"]), ("fte_top", ["6_final_func", "6_final_shift"])):
        for report in reports:
            path = os.path.join(args.build, level, "reports", f"{report}.timing.txt")
            slacks = ", ".join(matches(path, "^worst slack (max|min) "))
            lines.append(f"{level:<10}{report}: {slacks} ps ({path})")
    gds_log = os.path.join(args.build, "fte_top", "logs", "6_final_gds.log")
    for line in matches(gds_log, r"block fte_slice: \d+ instances|wrote .* errors"):
        lines.append(f"{'fte_top':<10}{line} ({gds_log})")
    budgets = os.path.join(args.flat, "budgets.txt")
    lines.append(f"{'flat':<10}{matches(budgets, '^(PASS|FAIL)')[-1]} ({budgets})")
    sta_check = os.path.join(args.out, "sta_check.txt")
    lines.append(f"{'hand-off':<10}{matches(sta_check, '^(PASS|FAIL)')[-1]} (sta_check.txt)")

    lines += ["", "Files (sha256, bytes, file, source)"]
    for root, _, names in sorted(os.walk(args.out)):
        for name in sorted(names):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, args.out)
            if relative == "MANIFEST.txt":
                continue
            source = sources.get(relative) or written_from(relative, args.build)
            if source is None:
                fail(f"{relative} has no known source")
            lines.append(f"{sha256(path)}  {os.path.getsize(path):>10}  {relative:<32} {source}")

    with open(os.path.join(args.out, "MANIFEST.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"manifest: {os.path.join(args.out, 'MANIFEST.txt')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("check", "write"))
    parser.add_argument("--build", required=True)
    parser.add_argument("--sources", required=True, help="hand-off names and their sources, as make lists them")
    parser.add_argument("--flat")
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.action == "check":
        check(args)
    else:
        if not args.out or not args.flat:
            fail("write needs --out and --flat")
        write(args)


if __name__ == "__main__":
    main()
