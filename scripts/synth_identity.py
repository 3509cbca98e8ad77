#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
INSTANCE = re.compile(r"^[ \t]*(\S+)[ \t]+(\S+)[ \t]*\($", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def normalised(text):
    # Yosys writes each cell's source lines as an attribute, and they name the checkout's folder.
    text = ATTRIBUTE.sub("", text)
    lines = (line.rstrip() for line in text.splitlines())
    return "\n".join(line for line in lines if line.strip()) + "\n"


def summary(path):
    if not path.is_file():
        sys.exit(f"FAIL  no netlist {path}")
    text = normalised(path.read_text())
    if not re.search(r"^\s*module\s", text, re.M):
        sys.exit(f"FAIL  {path} holds no module")
    instances = sum(1 for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS)
    return hashlib.sha256(text.encode()).hexdigest(), instances


def read_reference(path):
    if not path.is_file():
        sys.exit(f"FAIL  no reference {path}")
    fields = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        key, _, value = line.partition(" ")
        fields[key] = value.strip()
    for key in ("run", "instances", "sha256"):
        if not fields.get(key):
            sys.exit(f"FAIL  {path} has no {key} line")
    return fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("reference", type=Path)
    parser.add_argument("--write", metavar="RUN", help="write the reference from this netlist, naming its run")
    args = parser.parse_args()

    digest, instances = summary(args.netlist)
    if args.write:
        args.reference.write_text(
            "# Written by scripts/synth_identity.py --write. The synthesized netlist (1_2_yosys.v,\n"
            "# attributes removed) of the run below, whose final layout signoff's rtl check proved\n"
            "# equal to the RTL.\n"
            f"run {args.write}\ninstances {instances}\nsha256 {digest}\n")
        print(f"synth_identity: wrote {args.reference} from {args.netlist} (run {args.write}, {instances} instances)")
        return

    reference = read_reference(args.reference)
    if digest != reference["sha256"]:
        print(f"FAIL  {args.netlist} ({instances} instances) differs from the netlist of run {reference['run']} "
              f"({reference['instances']} instances) that the rtl check proved")
        sys.exit(1)
    print(f"pass  {args.netlist} ({instances} instances) is the netlist of run {reference['run']}, attributes aside")
    print("synth_identity: all checks passed")


if __name__ == "__main__":
    main()
