#!/usr/bin/env python3
"""Flat timing judged: every endpoint, each slice's insert path and the slice's port budgets."""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

MODES = ("func", "shift")
RUNS = ("func_slow", "func_fast", "shift_slow", "shift_fast")
SUMMARY_KEYS = ("mode", "corner", "period_ps", "setup_wns_ps", "setup_tns_ps", "setup_violations",
                "hold_wns_ps", "hold_tns_ps", "hold_violations", "load_s", "total_s")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Groups that the top may leave unused in a given place (an unused feedthrough is tied low)
OPTIONAL_GROUPS = ("feedthrough_west", "feedthrough_east")

TOP_PATH_KINDS = ("input_to_register", "register_to_output", "top_register_to_register")
LATENCY_FIGURE = "bench_insert_latency_cycles"
SLICES = tuple(f"u_slice_{index}" for index in range(8))
ENDPOINTS_NAMED = 10


class Findings:
    def __init__(self):
        self.lines = []

    def fail(self, kind, text):
        self.lines.append(f"FAIL {kind}: {text}")


def port_group(port):
    base = port.split("[")[0]
    if base.startswith("ft_w_"):
        return "feedthrough_west"
    if base.startswith("ft_e_"):
        return "feedthrough_east"
    if base in ("disp_valid", "disp_data", "disp_credit"):
        return "dispatch"
    if base in ("res_credit", "evict_credit", "icmp_credit"):
        return "credits"
    if base in ("res_valid", "res_data", "evict_valid", "evict_data", "icmp_valid", "icmp_data", "icmp_drop"):
        return "returns"
    if base in ("scan_in", "scan_out"):
        return "scan"
    if base in ("rst_n", "slice_id", "tick") or base.startswith("ctl_"):
        return "control"
    if base == "scan_en":
        return None
    return "unknown"


def minimum_name(group, direction):
    """The SDC's variable for the early side of a port."""
    if direction != "input":
        return "port_output_min_ps"
    return "scan_min_ps" if group == "scan" else "port_outside_min_ps"


def read_tcl_values(path, names, findings):
    """Values of 'set NAME VALUE' lines, as the slice's SDC begins."""
    values = {}
    if not path.is_file():
        findings.fail("missing", f"budget file {path}")
        return values
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+([-0-9.]+)\s*$", line)
        if match and match.group(1) in names:
            values[match.group(1)] = float(match.group(2))
    for name in names:
        if name not in values:
            findings.fail("missing", f"{name} in {path}")
    return values


def read_uncertainty(path, findings):
    text = path.read_text() if path.is_file() else ""
    found = {}
    for side in ("setup", "hold"):
        match = re.search(rf"set_clock_uncertainty\s+-{side}\s+([0-9.]+)", text)
        if match:
            found[side] = float(match.group(1))
        else:
            findings.fail("missing", f"{side} uncertainty in {path}")
    return found


def read_csv(path, findings, columns, empty=False):
    if not path.is_file():
        findings.fail("missing", str(path))
        return []
    with path.open() as handle:
        reader = csv.DictReader(handle)
        rows = list(reader)
        header = reader.fieldnames or []
    if any(column not in header for column in columns) or (not rows and not empty):
        findings.fail("section", f"{path} has no rows or lacks a column of {', '.join(columns)}")
        return []
    return rows


def read_summary(run_dir, findings):
    path = run_dir / "summary.txt"
    summary = {}
    if not path.is_file():
        findings.fail("missing", str(path))
        return summary
    for line in path.read_text().splitlines():
        if " " in line:
            key, value = line.split(" ", 1)
            summary[key] = value.strip()
    for key in SUMMARY_KEYS:
        if not summary.get(key):
            findings.fail("section", f"{key} in {path}")
    return summary


def read_run_log(run_dir, findings):
    """Black boxes other than physical-only cells, and the measured time and memory."""
    log = run_dir / "sta.log"
    if not log.is_file():
        findings.fail("missing", str(log))
    else:
        for match in re.finditer(r"module (\S+) not found", log.read_text(errors="replace")):
            if not PHYSICAL_ONLY.match(match.group(1)):
                findings.fail("parse", f"{match.group(1)} has no timing model ({log})")
    usage = {}
    path = run_dir / "time.txt"
    if path.is_file():
        match = re.search(r"elapsed_s (\S+) max_rss_kb (\S+)", path.read_text())
        if match:
            usage = {"seconds": float(match.group(1)), "gigabytes": float(match.group(2)) / 1048576}
    if not usage:
        findings.fail("missing", f"run time and memory in {path}")
    return usage


def number(text):
    return float(text) if text not in ("", None) else None


def latency_bound(path, findings):
    """The specification's insert latency bound, as the top's limits give it."""
    if not path.is_file():
        findings.fail("missing", f"limits file {path}")
        return None
    goals = tomllib.loads(path.read_text()).get("goal", [])
    for goal in goals:
        if goal.get("figure") == LATENCY_FIGURE and "max" in goal:
            return int(goal["max"])
    findings.fail("missing", f"goal {LATENCY_FIGURE} with a max in {path}")
    return None


def judge_endpoints(run, summary, rows, findings):
    """Every endpoint that misses, named, and the count held against the run's own."""
    for check in ("setup", "hold"):
        misses = [row for row in rows if row["check"] == check]
        counted = summary.get(f"{check}_violations")
        if counted is not None and counted.isdigit() and int(counted) != len(misses):
            findings.fail("section", f"{run}: {len(misses)} {check} misses listed, {counted} counted")
        for row in misses[:ENDPOINTS_NAMED]:
            findings.fail("endpoint", f"{run} {check} {float(row['slack_ps']):.1f} ps at {row['endpoint']} "
                          f"from {row['startpoint']}")
        if len(misses) > ENDPOINTS_NAMED:
            findings.fail("endpoint", f"{run} {check}: {len(misses) - ENDPOINTS_NAMED} more endpoints miss, "
                          f"listed in {run}/endpoints.csv")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", type=Path, required=True, help="folder of the flat runs")
    parser.add_argument("--out", type=Path, required=True, help="folder for the table and the text")
    parser.add_argument("--budgets", nargs=2, action="append", metavar=("MODE", "FILE"), default=[],
                        help="budget file of a mode; default: the slice's SDC of that mode")
    parser.add_argument("--sdc", default="constraints/fte_slice.{mode}.sdc")
    parser.add_argument("--limits", type=Path, default=Path("signoff/fte_top.limits.toml"),
                        help="the top's limits, for the insert latency bound")
    parser.add_argument("--latency-bound", type=int, help="cycles; default: the limits file's")
    arguments = parser.parse_args()

    findings = Findings()
    budget_files = {mode: Path(arguments.sdc.format(mode=mode)) for mode in MODES}
    budget_files.update({mode: Path(file) for mode, file in arguments.budgets})
    budget_names = ("port_outside_ps", "feedthrough_west_outside_ps", "scan_outside_ps", "port_outside_min_ps",
                    "port_output_min_ps", "scan_min_ps")
    budgets = {mode: read_tcl_values(budget_files[mode], budget_names, findings) for mode in MODES}
    uncertainty = {mode: read_uncertainty(Path(arguments.sdc.format(mode=mode)), findings) for mode in MODES}

    summaries, pins, clocks, usage, crossing, top_paths = {}, {}, {}, {}, {}, {}
    for run in RUNS:
        run_dir = arguments.runs / run
        summaries[run] = read_summary(run_dir, findings)

        # every endpoint of the run, and the top's own paths by kind
        judge_endpoints(run, summaries[run], read_csv(
            run_dir / "endpoints.csv", findings, ("check", "slack_ps", "endpoint", "startpoint"), empty=True),
            findings)
        top_paths[run] = read_csv(run_dir / "top_paths.csv", findings,
                                  ("kind", "check", "slack_ps", "startpoint", "endpoint"))
        for row in top_paths[run]:
            if row["slack_ps"] == "":
                findings.fail("section", f"{run}: no {row['check']} path of kind {row['kind']}")
            elif float(row["slack_ps"]) < 0:
                findings.fail("endpoint", f"{run} {row['check']} {row['kind'].replace('_', ' ')}: "
                              f"{float(row['slack_ps']):.1f} ps from {row['startpoint']} to {row['endpoint']}")
        if top_paths[run] and len(top_paths[run]) != 2 * len(TOP_PATH_KINDS):
            findings.fail("section", f"{run_dir / 'top_paths.csv'} lacks a kind of path")
        if summaries[run] and not any(key.startswith("reference_") for key in summaries[run]):
            findings.fail("section", f"reference of the port delays in {run_dir / 'summary.txt'}")
        usage[run] = read_run_log(run_dir, findings)
        pins[run] = read_csv(run_dir / "pins.csv", findings,
                             ("instance", "port", "direction", "arrival_max_ps", "arrival_min_ps",
                              "required_max_ps", "required_min_ps", "slew_max_ps"))
        clocks[run] = {row["instance"]: float(row["mean_clock_arrival_ps"])
                       for row in read_csv(run_dir / "slice_clock.csv", findings,
                                           ("instance", "mean_clock_arrival_ps"))}
        crossing[run] = read_csv(run_dir / "crossing.csv", findings,
                                 ("instance", "direction", "check", "slack_ps", "startpoint", "endpoint"))
        if crossing[run] and (len(crossing[run]) != 32 or any(row["slack_ps"] == "" for row in crossing[run])):
            findings.fail("section", f"{run_dir / 'crossing.csv'} lacks a crossing path of some slice")
        worst_paths = run_dir / "worst_paths.txt"
        if not worst_paths.is_file() or "Startpoint" not in worst_paths.read_text():
            findings.fail("section", f"worst paths in {worst_paths}")
        if len(clocks[run]) != 8:
            findings.fail("section", f"mean clock arrival of 8 slices in {run_dir / 'slice_clock.csv'}")

    # outside delay used, per pin: the late side at the slow corner, the early side at the fast one
    entries = {}
    placed = {}
    for mode in MODES:
        if len(budgets[mode]) != len(budget_names) or len(uncertainty[mode]) != 2:
            continue
        for corner, side in (("slow", "max"), ("fast", "min")):
            run = f"{mode}_{corner}"
            period = number(summaries[run].get("period_ps"))
            for row in pins[run]:
                group = port_group(row["port"])
                if group is None:
                    continue
                if group == "unknown":
                    findings.fail("parse", f"port {row['port']} belongs to no budget group")
                    continue
                instance = row["instance"]
                if instance not in clocks[run] or period is None:
                    continue
                mean = clocks[run][instance]
                budget = {"feedthrough_west": budgets[mode]["feedthrough_west_outside_ps"],
                          "scan": budgets[mode]["scan_outside_ps"]}.get(group, budgets[mode]["port_outside_ps"])
                if side == "max":
                    if row["direction"] == "input":
                        value = number(row["arrival_max_ps"])
                        used = None if value is None else value - mean
                    else:
                        value = number(row["required_max_ps"])
                        used = None if value is None else period + mean - uncertainty[mode]["setup"] - value
                    margin = None if used is None else budget - used
                    limit = budget
                else:
                    if row["direction"] == "input":
                        value = number(row["arrival_min_ps"])
                        used = None if value is None else value - mean
                    else:
                        value = number(row["required_min_ps"])
                        used = None if value is None else mean + uncertainty[mode]["hold"] - value
                    # every input arrives no earlier than the SDC's input minimum after the mean, and
                    # every output is asked to hold no longer than its output minimum allows
                    limit = budgets[mode][minimum_name(group, row["direction"])]
                    margin = None if used is None else used - limit
                if used is not None:
                    placed.setdefault((mode, group, side), []).append((used, instance, row["port"], row["direction"]))
                key = (mode, instance, group, side)
                entry = entries.setdefault(key, {"timed": 0, "untimed": 0, "worst": None})
                if used is None:
                    entry["untimed"] += 1
                    continue
                entry["timed"] += 1
                if entry["worst"] is None or margin < entry["worst"][2]:
                    entry["worst"] = (row["port"], used, margin, limit)

    # per instance and group
    table = []
    for (mode, instance, group, side), entry in sorted(entries.items()):
        status = "untimed"
        port = used = margin = limit = None
        if entry["worst"]:
            port, used, margin, limit = entry["worst"]
            status = "ok" if margin >= 0 else "over"
            if status == "over":
                kind = "over budget" if side == "max" else "under the minimum"
                findings.fail("budget", f"{mode} {instance} {group} ({side}) at {port}: {used:.1f} ps outside, "
                              f"{kind} of {limit:.0f} ps by {-margin:.1f} ps")
        elif group not in OPTIONAL_GROUPS:
            findings.fail("section", f"{mode} {instance} {group} ({side}) has no timed pin")
        table.append({"mode": mode, "instance": instance, "group": group, "side": side,
                      "pins_timed": entry["timed"], "pins_untimed": entry["untimed"], "worst_port": port or "",
                      "outside_used_ps": "" if used is None else f"{used:.1f}",
                      "budget_ps": "" if limit is None else f"{limit:.0f}",
                      "margin_ps": "" if margin is None else f"{margin:.1f}", "status": status})
    for mode in MODES:
        for group in OPTIONAL_GROUPS:
            if not any(row["status"] != "untimed" for row in table
                       if row["mode"] == mode and row["group"] == group and row["side"] == "max"):
                findings.fail("section", f"{mode} {group} is timed in no slice")
    if not table:
        findings.fail("section", "no port budget could be computed")

    # The budgets hold in a place only if the flat paths across its boundary meet timing too: setup
    # at the slow corner, hold at the fast one.
    crossing_worst = []
    for mode in MODES:
        for corner, check in (("slow", "setup"), ("fast", "hold")):
            for row in crossing.get(f"{mode}_{corner}", []):
                if row["check"] != check or row["slack_ps"] == "":
                    continue
                slack = float(row["slack_ps"])
                crossing_worst.append((mode, row["instance"], row["direction"], check, slack, row["startpoint"],
                                       row["endpoint"]))
                if slack < 0:
                    findings.fail("crossing", f"{mode} {check} {row['direction'].replace('_', ' ')} {row['instance']}: "
                                  f"{slack:.1f} ps from {row['startpoint']} to {row['endpoint']}")

    # slew at the slices' first cells, flat against the slice alone with its SDC's driving cell
    alone_slews = {row["port"]: float(row["slew_max_ps"])
                   for row in read_csv(arguments.runs / "slice_alone_fast" / "slew.csv", findings,
                                       ("port", "slew_max_ps"))}
    slews = []
    for row in pins.get("func_fast", []):
        if row["direction"] == "input" and row.get("slew_max_ps") and row["port"] in alone_slews:
            slews.append((float(row["slew_max_ps"]), alone_slews[row["port"]], row["instance"], row["port"]))
    slews.sort(reverse=True)

    # hold inside a slice, flat against alone
    inside = read_csv(arguments.runs / "func_fast" / "inside_hold.csv", findings, ("instance", "hold_slack_ps"))
    alone = read_csv(arguments.runs / "slice_alone_fast" / "inside_hold.csv", findings,
                     ("instance", "hold_slack_ps"))
    alone_slack = number(alone[0]["hold_slack_ps"]) if alone else None

    # Room for one budget a group. The slice alone (function mode) gives each port's worst slack
    # against its budget: an input then takes any outside delay from (minimum - hold slack) to (budget + setup
    # slack), and an output leaves room for the same range outside. One figure a group holds on both
    # sides as built only where the group's places all lie inside the range of all its ports.
    room = []
    alone_ports = {}
    for corner, side in (("fast", "min"), ("slow", "max")):
        for row in read_csv(arguments.runs / f"slice_alone_{corner}" / "port_slack.csv", findings,
                            ("port", "direction", "slack_ps")):
            group = port_group(row["port"])
            slack = number(row["slack_ps"])
            if group is None or slack is None:
                continue
            if group == "unknown":
                findings.fail("parse", f"port {row['port']} belongs to no budget group")
                continue
            alone_ports.setdefault((group, side), []).append((row["port"], row["direction"], slack))
    if len(budgets["func"]) == len(budget_names):
        for group in ("dispatch", "returns", "credits", "feedthrough_west", "feedthrough_east", "control", "scan"):
            for side in ("max", "min"):
                ports = alone_ports.get((group, side), [])
                # the late side against the function clock only; the early side in either mode
                places = placed.get(("func", group, side), [])
                if side == "min":
                    places = places + placed.get(("shift", group, side), [])
                if not ports or not places:
                    room.append((group, side, None, None, None, None))
                    continue
                takes = []
                for port, direction, slack in ports:
                    if side == "max":
                        limit = {"feedthrough_west": budgets["func"]["feedthrough_west_outside_ps"],
                                 "scan": budgets["func"]["scan_outside_ps"]}.get(group, budgets["func"]["port_outside_ps"])
                        takes.append((limit + slack, port))
                    else:
                        limit = budgets["func"][minimum_name(group, direction)]
                        takes.append((limit - slack, port))
                if side == "max":
                    slice_edge, top_edge = min(takes), max(places)
                    margin = slice_edge[0] - top_edge[0]
                else:
                    slice_edge, top_edge = max(takes), min(places)
                    margin = top_edge[0] - slice_edge[0]
                room.append((group, side, slice_edge, top_edge, margin, len(ports)))

    # Insert path of each slice: its cycle count against the bound, setup at the slow corner and hold
    # at the fast one over all its stages
    bound = arguments.latency_bound
    if bound is None:
        bound = latency_bound(arguments.limits, findings)
    latency = {}
    for corner, check in (("slow", "setup"), ("fast", "hold")):
        for row in read_csv(arguments.runs / f"func_{corner}" / "latency.csv", findings,
                            ("instance", "cycles", "registers", "check", "slack_ps", "startpoint", "endpoint")):
            if row["check"] == check:
                latency.setdefault(row["instance"], {})[check] = row
    latency_lines = []
    for instance in SLICES:
        rows = latency.get(instance, {})
        if set(rows) != {"setup", "hold"} or any(not row["cycles"] or not row["slack_ps"] for row in rows.values()):
            findings.fail("section", f"insert path of {instance} in the latency.csv of func_slow and func_fast")
            continue
        cycles = {int(row["cycles"]) for row in rows.values()}
        if len(cycles) != 1:
            findings.fail("section", f"insert path of {instance}: {sorted(cycles)} cycles at the two corners")
            continue
        cycles = cycles.pop()
        setup = float(rows["setup"]["slack_ps"])
        hold = float(rows["hold"]["slack_ps"])
        meets = bound is not None and cycles <= bound and min(setup, hold) >= 0
        latency_lines.append(f"slice {instance.rsplit('_', 1)[1]}: {cycles} cycles, worst setup {setup:.1f} ps, "
                             f"worst hold {hold:.1f} ps, {'meets' if meets else 'misses'}")
        if bound is not None and cycles > bound:
            findings.fail("latency", f"{instance}: {cycles} cycles from desc_valid to res_valid, over the bound "
                          f"of {bound}")
        for check, slack in (("setup", setup), ("hold", hold)):
            if slack < 0:
                findings.fail("latency", f"{instance} insert path {check} {slack:.1f} ps from "
                              f"{rows[check]['startpoint']} to {rows[check]['endpoint']}")

    arguments.out.mkdir(parents=True, exist_ok=True)
    with (arguments.out / "budgets.csv").open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(table[0]) if table else ["mode"])
        writer.writeheader()
        writer.writerows(table)

    text = []
    text.append("Flat timing of fte_top with the slices from their own netlist and parasitics")
    text.append("")
    text.append(f"{'run':<11} {'setup WNS':>10} {'TNS':>10} {'fail':>5} {'hold WNS':>9} {'TNS':>9} {'fail':>5}"
                f" {'time s':>7} {'mem GB':>7}")
    for run in RUNS:
        summary = summaries[run]
        if not summary:
            continue
        text.append(f"{run:<11} {float(summary.get('setup_wns_ps') or 'nan'):>10.1f}"
                    f" {float(summary.get('setup_tns_ps') or 'nan'):>10.1f} {summary.get('setup_violations', ''):>5}"
                    f" {float(summary.get('hold_wns_ps') or 'nan'):>9.1f} {float(summary.get('hold_tns_ps') or 'nan'):>9.1f}"
                    f" {summary.get('hold_violations', ''):>5} {usage[run].get('seconds', float('nan')):>7.0f}"
                    f" {usage[run].get('gigabytes', float('nan')):>7.1f}")
    ideal = summaries.get("func_slow", {}).get("ideal_top_latency_ps")
    if ideal:
        text.append("")
        text.append(f"The top has no clock tree in these runs. Its clock network is ideal, with a slew of "
                    f"{summaries['func_slow'].get('ideal_slew_ps', '?')} ps, and reaches the top's registers at the "
                    f"slices' mean insertion delay ({ideal} ps at the slow corner).")
    for mode in MODES:
        summary = summaries.get(f"{mode}_slow", {})
        clock = "clk" if mode == "func" else "clk_scan"
        if f"reference_{clock}" in summary:
            text.append("")
            text.append(f"Port delays of the top in {mode} mode count from {summary[f'reference_{clock}']}, the register "
                        f"nearest the mean clock arrival over the top's own "
                        f"{int(summary.get(f'reference_{clock}_registers', 0)):,} registers "
                        f"({float(summary.get(f'reference_{clock}_mean_ps', 'nan')):.1f} ps at the slow corner), as the "
                        f"top's sign-off and views count them. The mean over all "
                        f"{int(summary.get(f'all_registers_{clock}_count', 0)):,} registers, the slices' included, is "
                        f"{float(summary.get(f'all_registers_{clock}_mean_ps', 'nan')):.1f} ps.")
    text.append("")
    text.append("Every endpoint is judged in every run; the table above counts those that miss. Worst of the top's own "
                "paths by kind:")
    text.append("")
    text.append(f"{'run':<11} {'kind':<25} {'check':<6} {'slack ps':>9}  path")
    for run in RUNS:
        for row in top_paths.get(run, []):
            slack = float(row["slack_ps"]) if row["slack_ps"] else float("nan")
            text.append(f"{run:<11} {row['kind']:<25} {row['check']:<6} {slack:>9.1f}  {row['startpoint']} -> "
                        f"{row['endpoint']}")
    text.append("")
    text.append(f"Insert path of each slice, desc pins to res pins, against the bound of {bound} cycles (setup at the "
                "slow corner, hold at the fast one, over every stage)")
    text.append("")
    text.extend(f"  {line}" for line in latency_lines)
    text.append("")
    minimums = budgets.get("func", {})
    text.append("Port budgets: the worst place of each group (late side at the slow corner against the budget, "
                f"early side at the fast corner against the SDC's minimums: {minimums.get('port_outside_min_ps', '?'):g} ps "
                f"for inputs, {minimums.get('scan_min_ps', '?'):g} ps for the chains' inputs, "
                f"{minimums.get('port_output_min_ps', '?'):g} ps for outputs)")
    text.append("")
    text.append(f"{'mode':<6} {'group':<17} {'side':<4} {'instance':<10} {'port':<22} {'used ps':>8} {'budget':>7}"
                f" {'margin':>7}")
    for mode in MODES:
        for group in ("dispatch", "returns", "credits", "feedthrough_west", "feedthrough_east", "control", "scan"):
            for side in ("max", "min"):
                rows = [row for row in table if row["mode"] == mode and row["group"] == group and row["side"] == side
                        and row["status"] != "untimed"]
                if not rows:
                    text.append(f"{mode:<6} {group:<17} {side:<4} {'untimed':<10}")
                    continue
                row = min(rows, key=lambda item: float(item["margin_ps"]))
                text.append(f"{mode:<6} {group:<17} {side:<4} {row['instance']:<10} {row['worst_port']:<22}"
                            f" {row['outside_used_ps']:>8} {row['budget_ps']:>7} {row['margin_ps']:>7}")
    if room:
        text.append("")
        text.append("Room for one budget a group, as built: the outside delay that every port of the group takes in the "
                    "slice alone (late side at the slow corner up to its budget plus its setup slack, early side at the fast "
                    "corner from its minimum less its hold slack), against what every place gives: the late side in function mode, the early side in either mode. A negative "
                    "room means that no single figure holds on both sides without rebuilding one of them.")
        text.append("")
        text.append(f"{'group':<17} {'side':<4} {'slice takes':>11} {'at port':<22} {'top gives':>9} {'at place':<32}"
                    f" {'room':>7}")
        for group, side, slice_edge, top_edge, margin, count in room:
            if slice_edge is None:
                text.append(f"{group:<17} {side:<4} {'untimed':>11}")
                continue
            word = "up to" if side == "max" else "from"
            text.append(f"{group:<17} {side:<4} {word:>5} {slice_edge[0]:>5.1f} {slice_edge[1]:<22} {top_edge[0]:>9.1f}"
                        f" {top_edge[1] + '/' + top_edge[2]:<32} {margin:>7.1f}")
    if crossing_worst:
        text.append("")
        text.append("Worst flat path across each slice boundary (setup at the slow corner, hold at the fast one)")
        text.append("")
        text.append(f"{'mode':<6} {'instance':<10} {'direction':<9} {'check':<6} {'slack ps':>9}  path")
        for mode, instance, direction, check, slack, start, end in crossing_worst:
            text.append(f"{mode:<6} {instance:<10} {direction:<9} {check:<6} {slack:>9.1f}  {start} -> {end}")
    if slews:
        text.append("")
        text.append("Highest input slews at the slices' first cells, function mode at the fast corner, against the "
                    "slice alone")
        for flat, alone, instance, port in slews[:8]:
            text.append(f"  {instance} {port}: {flat:.1f} ps flat, {alone:.1f} ps alone")
    if inside and alone_slack is not None:
        text.append("")
        text.append(f"Hold inside a slice, function mode at the fast corner: {alone_slack:.1f} ps alone")
        for row in inside:
            slack = number(row["hold_slack_ps"])
            if slack is None:
                findings.fail("section", f"hold inside {row['instance']}")
                continue
            text.append(f"  {row['instance']}: {slack:.1f} ps flat ({slack - alone_slack:+.1f} ps)")
    text.append("")
    text.extend(findings.lines or ["PASS: every endpoint meets setup and hold, every place of every port group is "
                                   "within its budget, every flat path across a slice boundary meets timing, and "
                                   "every slice's insert path meets timing within the latency bound"])
    (arguments.out / "budgets.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if findings.lines else 0


if __name__ == "__main__":
    sys.exit(main())
