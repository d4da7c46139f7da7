#!/usr/bin/env python3
# Flat timing of crux_pmu across its levels: runs flow/flat_timing.tcl per mode and corner and judges the results

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

SESSIONS = [("func", "SS"), ("shift", "SS"), ("func", "FF"), ("shift", "FF")]
INSERTION_LIMIT_PS = {"core_clk": 595.0, "axi_clk": 714.0}
SKEW_LIMIT_PS = 100.0
# The skew window between the clk and axi_clk pins, on top of the uncertainty that every path carries
PIN_SKEW_PS = 25.0
UNCERTAINTY_PS = {"setup": 27.0, "hold": 8.0}
SPLIT_BUDGET_PS = {"trunk_ps": 200, "entry_skew_ps": 20, "tree_ps": 395, "partition_spread_ps": 60, "top_offset_ps": 20}

NUMBER = r"(-?\d+\.\d|none)"
COUNT = r"(\d+)"
NAME = r"(\S+)"
SESSION_LINES = {
    "unannotated": rf"unannotated {COUNT} dangling {COUNT}",
    "constrained": rf"unclocked {COUNT} unconstrained {COUNT}",
    "slack": rf"(setup|hold)_wns_ps {NUMBER} \1_tns_ps {NUMBER}",
    "path": rf"(setup|hold) path {COUNT} slack_ps {NUMBER} from {NAME} to {NAME} (inside|crossing) {NAME}",
    "paths": rf"(setup|hold) paths inside {COUNT} violating {COUNT} worst_ps {NUMBER} "
             rf"crossing {COUNT} violating {COUNT} worst_ps {NUMBER}",
    "domains": rf"domains {NAME} {NAME} (setup|hold) (?:none|uncertainty_ps {NUMBER} slack_ps {NUMBER})",
}
CLOCK_LINES = {
    "unclocked": rf"unclocked_sinks {COUNT}",
    "total": rf"{NAME} insertion_ps {NUMBER} skew_ps {NUMBER} sinks {COUNT}",
    "empty": rf"{NAME} sinks 0",
    "level": rf"{NAME} level {NAME} sinks {COUNT} insertion_ps {NUMBER} spread_ps {NUMBER} mean_ps {NUMBER}"
             rf"( entry_ps {NUMBER} tree_ps {NUMBER})?",
    "split": rf"{NAME} split trunk_ps {NUMBER} entry_skew_ps {NUMBER} tree_ps {NUMBER} "
             rf"partition_spread_ps {NUMBER} top_offset_ps {NUMBER}",
}

# Physical-only cells have no Liberty view, so the linker makes black boxes of them.
ALLOWED_WARNING = re.compile(r"^Warning 198: .* module (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+ not found\. "
                             r"Creating black box for \S+\.$")


def arguments():
    parser = argparse.ArgumentParser(description="Flat timing of crux_pmu across its levels")
    parser.add_argument("--build", default=os.environ.get("FLAT_BUILD", "build/base"),
                        help="folder of the levels, each with final/LEVEL.v and final/LEVEL.spef")
    parser.add_argument("--constraints", default=os.environ.get("FLAT_CONSTRAINTS", "constraints"),
                        help="folder of crux_pmu.MODE.sdc")
    parser.add_argument("--out", default=os.environ.get("FLAT_OUT"), help="reports and logs (default BUILD/flat)")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session may take")
    return parser.parse_args()


def run_session(options, mode, corner):
    log = os.path.join(options.out, f"{mode}.{corner}.log")
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_BUILD=options.build,
                       FLAT_SDC=os.path.join(options.constraints, f"crux_pmu.{mode}.sdc"),
                       FLAT_REPORTS=options.out, FLAT_THREADS="1")
    command = [os.environ.get("STA", "sta"), "-no_init", "-no_splash", "-threads", "1", "-exit", "flow/flat_timing.tcl"]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        return mode, corner, f"timed out after {options.timeout} s", []
    except OSError as error:
        return mode, corner, str(error), []
    with open(log) as output:
        lines = output.read().splitlines()
    return mode, corner, None if status == 0 else f"exit status {status}", lines


def parse(mode, corner, lines, failures):
    figures = {"slack": {}, "clock": {}, "split": {}, "domains": {}, "unclocked": None, "unannotated": None,
               "constrained": None}
    tag = f"{mode} {corner}"
    for line in lines:
        if line.startswith(("Warning", "Error")) and not ALLOWED_WARNING.match(line):
            failures.append(f"{tag}: {line}")
            continue
        if not line.startswith("flat "):
            continue
        words = line[len("flat "):]
        table = SESSION_LINES
        if words.startswith(tag + " "):
            words = words[len(tag) + 1:]
        elif words.startswith("clock "):
            table = CLOCK_LINES
            words = words[len("clock "):]
        else:
            failures.append(f"{tag}: unparsed line: {line}")
            continue
        for kind, pattern in table.items():
            match = re.fullmatch(pattern, words)
            if match:
                break
        else:
            failures.append(f"{tag}: unparsed line: {line}")
            continue
        print(line)
        values = match.groups()
        if kind == "unannotated":
            figures["unannotated"] = int(values[0])
        elif kind == "constrained":
            figures["constrained"] = (int(values[0]), int(values[1]))
        elif kind == "slack":
            figures["slack"][values[0]] = values[1]
        elif kind == "unclocked":
            figures["unclocked"] = int(values[0])
        elif kind == "total":
            figures["clock"][values[0]] = (values[1], values[2])
        elif kind == "empty":
            figures["clock"][values[0]] = ("none", "none")
        elif kind == "domains":
            figures["domains"][values[:3]] = values[3:]
        elif kind == "split":
            figures["split"][values[0]] = dict(zip(SPLIT_BUDGET_PS, values[1:]))
    return figures


def at_least(value, limit):
    return value != "none" and float(value) >= limit


def at_most(value, limit):
    return value != "none" and float(value) <= limit


def judge(mode, corner, figures, failures):
    tag = f"{mode} {corner}"
    if figures["unannotated"] is None:
        failures.append(f"{tag}: no annotation count")
    elif figures["unannotated"]:
        failures.append(f"{tag}: {figures['unannotated']} drivers with loads have no parasitics")
    if figures["constrained"] is None:
        failures.append(f"{tag}: no count of unclocked registers and unconstrained endpoints")
    elif any(figures["constrained"]):
        failures.append(f"{tag}: {figures['constrained'][0]} unclocked registers, "
                        f"{figures['constrained'][1]} unconstrained endpoints")
    checks = ["setup", "hold"] if corner == "SS" else ["hold"]
    for check in checks:
        if check not in figures["slack"]:
            failures.append(f"{tag}: no {check} slack")
        elif not at_least(figures["slack"][check], 0):
            failures.append(f"{tag}: {check} WNS {figures['slack'][check]} ps")
    if mode == "func":
        for launch, capture in (("core_clk", "axi_clk"), ("axi_clk", "core_clk")):
            for check in checks:
                uncertainty, slack = figures["domains"].get((launch, capture, check), (None, None))
                where = f"{tag}: {check} from {launch} to {capture}"
                limit = UNCERTAINTY_PS[check] + PIN_SKEW_PS
                if uncertainty is None:
                    failures.append(f"{where}: no path timed")
                elif float(uncertainty) < limit:
                    failures.append(f"{where}: uncertainty {uncertainty} ps, less than {limit:.0f} ps with the pins' window")
                elif float(slack) < 0:
                    failures.append(f"{where}: slack {slack} ps")
    if (mode, corner) != ("func", "SS"):
        return
    if figures["unclocked"] is None or figures["unclocked"]:
        failures.append(f"{tag}: register clock pins without a clock: {figures['unclocked']}")
    for clock, limit in INSERTION_LIMIT_PS.items():
        if clock not in figures["clock"]:
            failures.append(f"{clock}: not measured")
            continue
        insertion, skew = figures["clock"][clock]
        if not at_most(insertion, limit):
            failures.append(f"{clock}: insertion {insertion} ps over {limit:.0f} ps")
        if not at_most(skew, SKEW_LIMIT_PS):
            failures.append(f"{clock}: skew {skew} ps over {SKEW_LIMIT_PS:.0f} ps")
    for clock, split in figures["split"].items():
        over = [f"{key} {value} > {SPLIT_BUDGET_PS[key]}" for key, value in split.items()
                if value != "none" and float(value) > SPLIT_BUDGET_PS[key]]
        if over:
            print(f"note {clock} split over its share, not judged: {', '.join(over)}")


def main():
    options = arguments()
    options.out = options.out or os.path.join(options.build, "flat")
    os.makedirs(options.out, exist_ok=True)
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        sessions = [pool.submit(run_session, options, mode, corner) for mode, corner in SESSIONS]
        results = [session.result() for session in sessions]
    for mode, corner, error, lines in results:
        if error:
            failures.append(f"{mode} {corner}: {error}, see {options.out}/{mode}.{corner}.log")
        judge(mode, corner, parse(mode, corner, lines, failures), failures)
    for failure in failures:
        print(f"fail {failure}")
    print("flat FAIL" if failures else "flat PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
