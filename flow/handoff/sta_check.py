# Worst setup and hold of the hand-off's flat timing (sta_flat.tcl) against make flat-timing, and of
# its timing of the top alone (sta_top.tcl) against the top's sign-off
import argparse
import json
import os
import re
import sys

RUNS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
KIT_CORNERS = {"slow": "SS", "fast": "FF"}
CHECKS = ("setup", "hold")
LIMIT_PS = 1.0


def flat_figures(folder, mode, corner, failures):
    path = os.path.join(folder, f"{mode}_{corner}", "summary.txt")
    if not os.path.isfile(path):
        failures.append(f"FAIL missing {path}")
        return {}
    figures = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"(setup|hold)_wns_ps (\S+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    for check in CHECKS:
        if check not in figures:
            failures.append(f"FAIL parse: no {check}_wns_ps in {path}")
    return figures


def signoff_figures(path, mode, corner, failures):
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"FAIL parse: {path}: {error}")
        return {}
    found = {}
    for check in CHECKS:
        key = f"{check}_slack_{mode}_{KIT_CORNERS[corner]}_ns"
        if key in figures:
            found[check] = figures[key] * 1000.0
        else:
            failures.append(f"FAIL parse: no {key} in {path}")
    return found


def handoff_figures(folder, mode, corner, failures, script="sta_flat"):
    path = os.path.join(folder, f"{script}_{mode}_{corner}.log")
    if not os.path.isfile(path):
        failures.append(f"FAIL missing {path}")
        return {}
    figures = {}
    pattern = rf"{script}: {mode} {corner} (setup|hold)_wns_ps (\S+) "
    with open(path) as stream:
        for line in stream:
            match = re.match(pattern, line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    for check in CHECKS:
        if check not in figures:
            failures.append(f"FAIL parse: no {check} line for {mode} {corner} in {path}")
    return figures


def compare(runs, reference_name, reference, handoff_run, label, failures):
    lines = [f"{'mode':<6} {'corner':<6} {'check':<6} {reference_name:>11} {'hand-off':>9} {'difference':>10}"]
    for mode, corner in runs:
        expected = reference(mode, corner)
        handoff = handoff_run(mode, corner)
        for check in CHECKS:
            if check not in expected or check not in handoff:
                lines.append(f"{mode:<6} {corner:<6} {check:<6} {'':>11} {'':>9} {'not read':>10}")
                continue
            difference = round(handoff[check] - expected[check], 3) + 0.0
            lines.append(
                f"{mode:<6} {corner:<6} {check:<6} {expected[check]:>11.3f} {handoff[check]:>9.3f} {difference:>10.3f}"
            )
            if abs(difference) > LIMIT_PS:
                failures.append(f"FAIL difference: {label}{mode} {corner} {check} differs by {difference:.3f} ps")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="make flat-timing's folder")
    parser.add_argument("--signoff", required=True, help="the top's sign-off report.json")
    parser.add_argument("--runs", required=True, help="folder of the sta_flat.tcl and sta_top.tcl logs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    lines = [
        "# written by flow/handoff/sta_check.py",
        "Worst slack of fte_top, flat, from the hand-off's files (sta_flat.tcl) and from make flat-timing (ps)",
        "",
    ]
    lines += compare(RUNS, "flat timing", lambda mode, corner: flat_figures(args.flat, mode, corner, failures),
                     lambda mode, corner: handoff_figures(args.runs, mode, corner, failures), "", failures)
    lines += [
        "",
        "Worst slack of fte_top with the slices as Liberty views, from the hand-off's files (sta_top.tcl) and from",
        f"the top's sign-off ({args.signoff}) (ps)",
        "",
    ]
    lines += compare(RUNS, "sign-off", lambda mode, corner: signoff_figures(args.signoff, mode, corner, failures),
                     lambda mode, corner: handoff_figures(args.runs, mode, corner, failures, "sta_top"), "top ",
                     failures)

    lines.append("")
    if failures:
        lines.extend(failures)
    else:
        lines.append(f"PASS: every difference is within {LIMIT_PS} ps")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as stream:
        stream.write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
