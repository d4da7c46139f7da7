#!/usr/bin/env python3
"""Four-state reset simulation of crux_pmu with Icarus, on the RTL and on the synthesized netlists."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "tests"))
from gate_models import write_models  # noqa: E402

PARTITIONS = ("crux_sched", "crux_merge")
CHECKS = 36
CHECK_LINE = re.compile(r"^check (.+): (.+), (pass|FAIL)$")
SUMMARY_LINE = re.compile(r"^summary (\d+) checks failed, (pass|FAIL)$")
FINISH_LINE = re.compile(r"^\S+:\d+: \$finish called at \d+")


def rtl_files(revision, replacements):
    listed = subprocess.run([sys.executable, "flow/design_files.py", "designs/crux_pmu.json", revision], cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout.split()
    files = [ROOT / name for name in listed]
    for original, copy in replacements.items():
        matches = [index for index, path in enumerate(files) if path.resolve() == (ROOT / original).resolve()]
        if not matches:
            raise RuntimeError(f"{original} is not an RTL file of crux_pmu")
        files[matches[0]] = Path(copy).resolve()
    return files


def simulate(name, sources, out, timeout):
    out.mkdir(parents=True, exist_ok=True)
    for source in sources:
        if not Path(source).is_file():
            print(f"{name} error: {source} is missing")
            return 1
    compile_log = out / "compile.log"
    # Icarus parses the RTL's concurrent assertions but cannot run them, so it skips them; the bench runs them.
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(out / "reset_x.vvp"), "-s", "reset_x_tb"] + \
        [str(s) for s in sources]
    print(f"{name}: compiling {len(sources)} files", flush=True)
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=out)
    if result.returncode != 0:
        print(f"{name} error: iverilog failed, see {compile_log}")
        print("".join(compile_log.read_text().splitlines(True)[-10:]), end="")
        return 1
    run_log = out / "simulation.log"
    with open(run_log, "w") as log:
        result = subprocess.run(["vvp", "-n", "reset_x.vvp"], stdout=log, stderr=subprocess.STDOUT,
                                timeout=timeout, cwd=out)
    if result.returncode != 0:
        print(f"{name} error: vvp exited with {result.returncode}, see {run_log}")
        return 1

    failures = 0
    checks = 0
    summary = None
    for line in run_log.read_text().splitlines():
        if CHECK_LINE.match(line):
            checks += 1
            failures += line.endswith(", FAIL")
            print(f"{name} {line}")
        elif SUMMARY_LINE.match(line):
            summary = SUMMARY_LINE.match(line)
        elif FINISH_LINE.match(line):
            continue
        else:
            print(f"{name} unexpected simulator output: {line}")
            failures += 1
    if checks != CHECKS:
        print(f"{name} error: {checks} check lines, expected {CHECKS}")
        failures += 1
    if summary is None:
        print(f"{name} error: the simulation ended without a summary")
        failures += 1
    elif summary.group(2) != "pass":
        failures += 1
    print(f"{name} summary: {'pass' if failures == 0 else 'FAIL'}", flush=True)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of crux_pmu")
    parser.add_argument("views", nargs="*", help="rtl, netlist or both (default both)")
    parser.add_argument("--rev", default=os.environ.get("REV", "base"))
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file RTL")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="synthesized netlist of a level (default build/REV/LEVEL/1_synth.v)")
    parser.add_argument("--out", default=None, help="work folder (default build/REV/reset_x)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()
    views = args.views or ["rtl", "netlist"]
    if any(view not in ("rtl", "netlist") for view in views):
        parser.error("views are rtl and netlist")

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"{tool} is not on PATH")
            return 1
    build = ROOT / "build" / args.rev
    out = Path(args.out).resolve() if args.out else build / "reset_x"
    bench = ROOT / "tests" / "reset_x" / "reset_x_tb.sv"
    sram = ROOT / "sim" / "fakeregfile_128x64.sv"
    replacements = dict(item.split("=", 1) for item in args.replace)
    netlists = {level: build / level / "1_synth.v" for level in PARTITIONS + ("crux_pmu",)}
    for item in args.netlist:
        level, _, path = item.partition("=")
        if level not in netlists or not path:
            parser.error(f"expected LEVEL=PATH, got {item}")
        netlists[level] = Path(path).resolve()

    failures = 0
    for view in views:
        try:
            if view == "rtl":
                # The RTL's clock gate holds the kit's ICG cell, simulated from the kit's own model
                kit_seq = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
                sources = [bench] + rtl_files(args.rev, replacements) + [sram, kit_seq]
            else:
                models, _ = write_models(os.environ["FLOW_HOME"], out / "netlist" / "models")
                sources = [bench, netlists["crux_pmu"]] + [netlists[level] for level in PARTITIONS] + [sram] + models
            failures += simulate(view, sources, out / view, args.timeout)
        except (OSError, RuntimeError, KeyError, subprocess.SubprocessError) as error:
            print(f"{view} error: {error}")
            failures += 1
    print(f"reset_x: {'pass' if failures == 0 else 'FAIL'} ({', '.join(views)})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
