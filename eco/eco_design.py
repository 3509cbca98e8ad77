#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("design", help="design.json of the frozen design")
parser.add_argument("tree", help="patched copy of the sources, relative to the project root")
arguments = parser.parse_args()

design = json.loads(Path(arguments.design).read_text())
tree = arguments.tree.rstrip("/")


def moved(path):
    # Documents and flow files stay where they are; only the copied sources move.
    if path.split("/")[0] in ("rtl", "model", "tb", "sim", "tests"):
        return f"{tree}/{path}"
    return path


for key in ("files", "inc"):
    design[key] = [moved(path) for path in design[key]]
design["model"] = moved(design["model"])

bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]

# The bench reads its cases below tests/cases unless +cases names another folder.
runs = []
for entry in bench["plusargs"]:
    if isinstance(entry, str):
        entry = {"name": entry.lstrip("+"), "plusargs": entry}
    runs.append({"name": entry["name"], "plusargs": f"{entry['plusargs']} +cases={tree}/tests/cases"})
bench["plusargs"] = runs

for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
    if not Path(path).exists():
        sys.exit(f"eco_design: {path} does not exist")

print(json.dumps(design, indent=2))
