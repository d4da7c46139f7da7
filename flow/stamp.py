#!/usr/bin/env python3
"""Writes a stage's input hash, and touches the file only when the hash changes.

Inputs are files, "=text" for a literal, or "settings.tcl#Section,Section" for some sections of a settings file,
each of which runs from its "# Section" label to the next label of a known section.
"""
import hashlib
import pathlib
import sys

SECTIONS = {"Synthesis", "Floorplan", "Power grid and routing", "Scan", "Placement", "Repair", "Clock tree", "Routing"}


def sections(path, wanted):
    taken, keep = [], False
    for line in path.read_text().splitlines():
        label = line[2:].strip() if line.startswith("# ") else None
        if label in SECTIONS:
            keep = label in wanted
        if keep:
            taken.append(line)
    missing = wanted - {line[2:].strip() for line in taken if line.startswith("# ")}
    if missing:
        sys.exit(f"stamp: {path} has no section {', '.join(sorted(missing))}")
    return "\n".join(taken).encode()


target = pathlib.Path(sys.argv[1])
lines = []
for item in sys.argv[2:]:
    if item.startswith("="):
        lines.append(item[1:])
        continue
    name, _, wanted = item.partition("#")
    path = pathlib.Path(name)
    if not path.is_file():
        sys.exit(f"stamp {target}: input {name} is missing")
    content = sections(path, set(wanted.split(","))) if wanted else path.read_bytes()
    lines.append(item + " " + hashlib.sha256(content).hexdigest())
text = "\n".join(lines) + "\n"
if not target.exists() or target.read_text() != text:
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
