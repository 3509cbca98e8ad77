#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# Closing records of a case: the end record of each stream, the final idle of the clk_mod
# stream and the end record of the expected samples.
CLOSING = {"frm.hex": ("ff",), "mod.hex": ("ff", "12"), "exp.hex": ("f00000000000",)}

parser = argparse.ArgumentParser()
parser.add_argument("frozen", help="folder of the committed cases")
parser.add_argument("patched", help="folder of the patched cases")
arguments = parser.parse_args()

frozen_root = Path(arguments.frozen)
patched_root = Path(arguments.patched)
failures = []
runs = sorted(path.parent.name for path in frozen_root.glob("*/exp.hex"))
if not runs:
    sys.exit(f"FAIL  no case below {frozen_root}")

for run in runs:
    frozen = frozen_root / run
    patched = patched_root / run
    texts = {}
    for name in ("frm.hex", "mod.hex", "exp.hex", "counts.hex"):
        for side, folder in (("frozen", frozen), ("patched", patched)):
            if not (folder / name).is_file():
                failures.append(f"{run}: {side} {name} is missing")
        texts[name] = [(folder / name).read_text().splitlines() if (folder / name).is_file() else None
                       for folder in (frozen, patched)]
    if any(None in pair for pair in texts.values()):
        continue
    if all(old == new for old, new in texts.values()):
        print(f"same      {run}")
        continue
    extended = []
    for name, prefixes in CLOSING.items():
        old, new = texts[name]
        kept = list(old)
        while kept and kept[-1].startswith(prefixes):
            kept.pop()
        if new[:len(kept)] != kept:
            line = next(index for index, (a, b) in enumerate(zip(kept + [None], new + [None])) if a != b)
            failures.append(f"{run}: {name} differs from the committed case at line {line + 1}, "
                            f"before the committed case's end ({len(kept)} lines)")
        else:
            extended.append(f"{name} +{len(new) - len(kept)}")
    old, new = texts["counts.hex"]
    if len(old) != len(new) or any(int(b, 16) < int(a, 16) for a, b in zip(old, new)):
        failures.append(f"{run}: counts.hex has fewer pulses than the committed case")
    if len(extended) == len(CLOSING):
        print(f"extended  {run}: " + ", ".join(extended) + " lines")

for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    sys.exit(1)
print(f"PASS  {len(runs)} cases: the committed part of each is unchanged")
