#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
RESULTS = REPO / "build/orfs/results/asap7/goldenrod_cfr/base"
MEAN_LIMIT = 5.0      # percent
WORST_LIMIT = 10.0    # percent
MATCH_LIMIT = 95.0    # percent of the global-route paths found again in the routed design
KEY = "rc_correlation"
COLUMNS = ("endpoint", "startpoint", "clock", "arrival", "required", "slack", "start_arrival")


class Unusable(Exception):
    pass


def pending_keys(path):
    if not os.path.isfile(path) and path != os.devnull:
        raise Unusable(f"cannot read the pending list {path}")
    keys = set()
    if path != os.devnull:
        for line in open(path):
            match = re.match(r"([A-Za-z0-9_]+)\s", line)
            if match:
                keys.add(match.group(1))
    return keys


def read_table(path):
    """Rows by endpoint, the header lines, and the endpoints the routed side could not time."""
    if not os.path.exists(path):
        raise Unusable(f"no path table {path}")
    rows, header, missing = {}, {}, []
    declared = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line:
            continue
        if line.startswith("# missing\t"):
            fields = line.split("\t")
            if len(fields) != 3:
                raise Unusable(f"{path}:{number}: unreadable missing line: {line}")
            missing.append((fields[1], fields[2]))
            continue
        if line.startswith("# "):
            word, _, rest = line[2:].partition(" ")
            header[word] = rest
            if word == "rows":
                match = re.fullmatch(r"(\d+) missing (\d+)", rest)
                if not match:
                    raise Unusable(f"{path}:{number}: unreadable row count: {line}")
                declared = (int(match.group(1)), int(match.group(2)))
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Unusable(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected: {line}")
        row = dict(zip(COLUMNS, fields))
        try:
            for name in COLUMNS[3:]:
                row[name] = float(row[name])
        except ValueError:
            raise Unusable(f"{path}:{number}: unreadable figure: {line}")
        if row["endpoint"] in rows:
            raise Unusable(f"{path}:{number}: endpoint {row['endpoint']} twice")
        rows[row["endpoint"]] = row
    if declared is None:
        raise Unusable(f"{path}: no '# rows' line, so the table is incomplete")
    if declared != (len(rows), len(missing)):
        raise Unusable(f"{path}: declares {declared[0]} rows and {declared[1]} missing, holds "
                       f"{len(rows)} and {len(missing)}")
    return rows, header, missing


def run_side(side, odb, out, args, extra):
    env = dict(os.environ, RC_SIDE=side, RC_ODB=str(odb), RC_OUT=str(out), RC_LAYERS=args.setup, **extra)
    log = out.with_suffix(".log")
    command = ["openroad", "-exit", "-no_init", "-threads", str(args.threads), str(args.tcl)]
    with open(log, "w") as stream:
        result = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or re.search(r"^\[?ERROR|^Error", text, re.M):
        tail = "\n".join(text.splitlines()[-5:])
        raise Unusable(f"the {side} session failed (exit {result.returncode}), see {log}:\n{tail}")
    if not out.exists():
        raise Unusable(f"the {side} session wrote no {out}, see {log}")


def scale_spef(source, target, factor):
    """A copy of a SPEF with every resistance and capacitance scaled, for the seen-to-fail run."""
    section = None
    with open(source) as inp, open(target, "w") as outp:
        for line in inp:
            word = line.split()[0] if line.split() else ""
            if word.startswith("*"):
                section = word if word in ("*CAP", "*RES", "*CONN", "*D_NET", "*END") else section
                if word.startswith("*D_NET"):
                    parts = line.split()
                    parts[2] = f"{float(parts[2]) * factor:.6g}"
                    line = " ".join(parts) + "\n"
            elif section in ("*CAP", "*RES") and word.isdigit():
                parts = line.split()
                parts[-1] = f"{float(parts[-1]) * factor:.6g}"
                line = " ".join(parts) + "\n"
            outp.write(line)


def compare(grt_path, rcx_path, pending):
    grt, grt_header, _ = read_table(grt_path)
    rcx, rcx_header, missing = read_table(rcx_path)
    if not grt:
        raise Unusable(f"{grt_path} holds no paths")

    print(f"note  global route: {grt_header.get('database', '?')}, {grt_header.get('parasitics', '?')}")
    print(f"note  extracted:    {rcx_header.get('database', '?')}, {rcx_header.get('parasitics', '?')}")
    print(f"note  compared: data arrival time at the endpoint (clock edge, launch clock latency, "
          f"clock to output and data path), and the data path alone (startpoint pin to endpoint), "
          f"slow corner, setup, worst path to each endpoint; error = |grt - rcx| / rcx")

    errors = []
    for endpoint, path in grt.items():
        if endpoint not in rcx:
            continue
        other = rcx[endpoint]
        if other["arrival"] <= 0.0:
            raise Unusable(f"extracted arrival {other['arrival']} ps at {endpoint} cannot be a reference")
        errors.append((100.0 * abs(path["arrival"] - other["arrival"]) / other["arrival"], path, other))
    unmatched = [endpoint for endpoint in grt if endpoint not in rcx]
    reasons = dict(missing)

    failures = opened = 0

    def check(passed, message):
        nonlocal failures, opened
        if passed:
            print(f"pass  {message}")
        elif KEY in pending:
            print(f"OPEN  {message} (listed in signoff/pending as {KEY})")
            opened += 1
        else:
            print(f"FAIL  {message}")
            failures += 1

    matched_share = 100.0 * len(errors) / len(grt)
    print(f"note  {len(grt)} global-route paths, {len(errors)} matched by endpoint pin, {len(unmatched)} not")
    for endpoint in unmatched[:5]:
        print(f"note    unmatched {endpoint}: {reasons.get(endpoint, 'not timed on the routed side')}")
    check(matched_share >= MATCH_LIMIT,
          f"{len(errors)} of {len(grt)} endpoints matched ({matched_share:.1f}%, at least {MATCH_LIMIT:.0f}%)")
    if not errors:
        print("FAIL  no matched path to compare")
        return 1

    other_start = sum(1 for _, path, other in errors if path["startpoint"] != other["startpoint"])
    print(f"note  {other_start} matched endpoints have another worst startpoint after routing")
    slack_shift = [other["slack"] - path["slack"] for _, path, other in errors]
    grt_wns = min(path["slack"] for path in grt.values())
    rcx_wns = min(other["slack"] for _, _, other in errors)
    print(f"note  worst slack {grt_wns:.1f} ps global route, {rcx_wns:.1f} ps extracted (matched endpoints)")
    print(f"note  slack extracted minus global route: mean {sum(slack_shift) / len(slack_shift):+.1f} ps, "
          f"range {min(slack_shift):+.1f} to {max(slack_shift):+.1f} ps (not judged)")

    # ARRIVAL
    mean = sum(error for error, _, _ in errors) / len(errors)
    errors.sort(key=lambda entry: -entry[0])
    worst = errors[0][0]
    beyond = [entry for entry in errors if entry[0] > WORST_LIMIT]
    check(mean <= MEAN_LIMIT, f"mean arrival error {mean:.2f}% over {len(errors)} paths (at most {MEAN_LIMIT:.0f}%)")
    check(not beyond, f"worst arrival error {worst:.2f}%, {len(beyond)} paths beyond {WORST_LIMIT:.0f}%")
    for error, path, other in errors[:5]:
        print(f"note    {error:6.2f}%  {path['endpoint']}  grt {path['arrival']:.1f} ps  "
              f"rcx {other['arrival']:.1f} ps  slack {path['slack']:.1f} -> {other['slack']:.1f} ps")

    # DATA PATH
    # The launch clock latency is left out, so an error of the clock tree's wires cannot hide one of
    # the data wires. A path whose extracted data delay is under 1 ps is taken as 1 ps.
    data_errors = []
    for _, path, other in errors:
        grt_delay = path["arrival"] - path["start_arrival"]
        rcx_delay = other["arrival"] - other["start_arrival"]
        data_errors.append((100.0 * abs(grt_delay - rcx_delay) / max(rcx_delay, 1.0), path, grt_delay, rcx_delay))
    data_mean = sum(entry[0] for entry in data_errors) / len(data_errors)
    data_errors.sort(key=lambda entry: -entry[0])
    data_worst = data_errors[0][0]
    data_beyond = [entry for entry in data_errors if entry[0] > WORST_LIMIT]
    check(data_mean <= MEAN_LIMIT,
          f"mean data-path error {data_mean:.2f}% over {len(data_errors)} paths (at most {MEAN_LIMIT:.0f}%)")
    check(not data_beyond,
          f"worst data-path error {data_worst:.2f}%, {len(data_beyond)} paths beyond {WORST_LIMIT:.0f}%")
    for error, path, grt_delay, rcx_delay in data_errors[:5]:
        print(f"note    {error:6.2f}%  {path['startpoint']} -> {path['endpoint']}  grt {grt_delay:.1f} ps  "
              f"rcx {rcx_delay:.1f} ps")

    if failures:
        print(f"rc_correlation: {failures} checks failed")
        return 1
    if opened:
        print(f"rc_correlation: no failure, {opened} listed in signoff/pending")
    else:
        print("rc_correlation: all checks passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Worst setup paths with global-route against extracted parasitics.")
    parser.add_argument("--grt-odb", default=os.environ.get("GRT_ODB", f"{RESULTS}/5_1_grt.odb"))
    parser.add_argument("--final-odb", default=os.environ.get("FINAL_ODB", f"{RESULTS}/6_final.odb"))
    parser.add_argument("--spef", default=os.environ.get("FINAL_SPEF", f"{RESULTS}/6_final.spef"),
                        help="extracted parasitics of the final database; 'extract' runs OpenRCX instead")
    parser.add_argument("--spef-scale", type=float, help="scale every R and C of the SPEF first (seen-to-fail run)")
    parser.add_argument("--swaps", default=os.environ.get("RC_SWAPS", f"{RESULTS}/5_4_eco_swaps.txt"),
                        help="the ECO's cell swaps, made on the global-route side too")
    parser.add_argument("--setup", default=os.environ.get("RC_LAYERS", str(REPO / "build/tech/rc.tcl")))
    parser.add_argument("--out", default=os.environ.get("RC_WORK", str(REPO / "build/rc_correlation")))
    parser.add_argument("--paths", type=int, default=500)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tables", nargs=2, metavar=("GRT_TSV", "RCX_TSV"),
                        help="compare two path tables written earlier, without running openroad")
    parser.add_argument("--pending", default=os.environ.get("PENDING_FILE", str(REPO / "signoff/pending")))
    args = parser.parse_args()
    args.tcl = Path(__file__).with_suffix(".tcl").resolve()

    try:
        pending = pending_keys(args.pending)
        if args.tables:
            grt_table, rcx_table = args.tables
        else:
            out = Path(args.out)
            out.mkdir(parents=True, exist_ok=True)
            needed = [args.grt_odb, args.final_odb, args.setup, args.swaps] + ([] if args.spef == "extract" else [args.spef])
            for path in needed:
                if not os.path.exists(path):
                    raise Unusable(f"cannot read {path}")
            grt_table, rcx_table = out / "grt_paths.tsv", out / "rcx_paths.tsv"
            for table in (grt_table, rcx_table):
                table.unlink(missing_ok=True)
            run_side("grt", args.grt_odb, grt_table, args, {"RC_PATHS": str(args.paths), "RC_SWAPS": args.swaps})
            extra = {"RC_ENDPOINTS": str(grt_table)}
            if args.spef != "extract":
                spef = args.spef
                if args.spef_scale:
                    spef = str(out / "scaled.spef")
                    scale_spef(args.spef, spef, args.spef_scale)
                    print(f"note  every R and C of {args.spef} scaled by {args.spef_scale} into {spef}")
                extra["RC_SPEF"] = spef
            run_side("rcx", args.final_odb, rcx_table, args, extra)
        return compare(grt_table, rcx_table, pending)
    except Unusable as problem:
        print(f"FAIL  {problem}")
        print("rc_correlation: no verdict, the inputs are unusable")
        return 1


if __name__ == "__main__":
    sys.exit(main())
