#!/usr/bin/env python3
"""Prints the RTL file list of a design JSON, globs expanded in order, for one revision.

A partition that is tested where it stands lists the rest of the RTL among its bench files. Its two lists must
then hold every RTL file exactly once, so that a new file stops the flow here rather than in elaboration.
"""
import glob
import json
import sys


def expand(patterns, where):
    found = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern)) if any(c in pattern for c in "*?[") else [pattern]
        if not matches:
            sys.exit(f"{where}: {pattern} matches no file")
        found += [name for name in matches if name not in found]
    return found


design_file, revision = sys.argv[1], sys.argv[2]
design = json.load(open(design_file))
files = expand(design["files"], design_file)
if design.get("bench") and design["bench"].get("instance"):
    rest = [name for name in expand(design["bench"]["files"], design_file) if name.startswith("rtl/")]
    every = set(glob.glob("rtl/*.sv")) - {"rtl/crux_rev_final_pkg.sv"}
    twice = set(files) & set(rest)
    missing = every - set(files) - set(rest)
    if twice or missing:
        sys.exit(f"{design_file}: RTL files listed twice {sorted(twice)}, in neither list {sorted(missing)}")
print(" ".join(name.replace("crux_rev_base_pkg.sv", f"crux_rev_{revision}_pkg.sv") for name in files))
