#!/usr/bin/env python3
import json
import sys
from pathlib import Path

report_path, fault, run = sys.argv[1:4]
if not Path(report_path).is_file():
    sys.exit(f"FAIL  {fault}: no signoff report at {report_path}")
report = json.loads(Path(report_path).read_text())
bench = report["checks"].get("bench")
if bench is None:
    sys.exit(f"FAIL  {fault}: the report holds no bench check")
items = {item["name"]: item for item in bench["items"]}
runs = {name[4:]: item["status"] for name, item in items.items() if name.startswith("run/")}
if len(runs) != 12:
    sys.exit(f"FAIL  {fault}: {len(runs)} bench runs in the report, 12 expected")
failed = sorted(name for name, status in runs.items() if status != "pass")
if run not in failed:
    sys.exit(f"FAIL  {fault}: run {run} passed; failed runs: {', '.join(failed) or 'none'}")
print(f"caught    {fault}: {len(failed)} of 12 runs fail ({', '.join(failed)}); {run}: {items['run/' + run]['text']}")
