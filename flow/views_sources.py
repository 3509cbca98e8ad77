#!/usr/bin/env python3
import sys
import tomllib
from pathlib import Path


# Included files add up, so the table may be split over the configuration and its includes, whose
# paths count from the project root.
def sources_of(path, seen):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    found = {}
    for net, points in config.get("power", {}).get("sources", {}).items():
        found[net] = (points, path)
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        if include in seen:
            continue
        seen.add(include)
        for net, entry in sources_of(Path(include), seen).items():
            if net in found:
                sys.exit(f"views_sources: power.sources.{net} is set in {found[net][1]} and {entry[1]}")
            found[net] = entry
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: views_sources.py CONFIG.toml OUTPUT.txt")
    table = sources_of(Path(sys.argv[1]), set())
    if not table:
        sys.exit(f"views_sources: no [power.sources] table in {sys.argv[1]} or its includes")

    lines = []
    for net, (points, origin) in table.items():
        if not isinstance(points, list) or not points:
            sys.exit(f"views_sources: {origin}: power.sources.{net} is not a list of points")
        for point in points:
            if (not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str)
                    or not all(isinstance(value, (int, float)) for value in point[1:])):
                sys.exit(f"views_sources: {origin}: power.sources.{net} entry {point!r} is not [layer, x, y]")
            layer, x, y = point
            lines.append(f"{net} {layer} {x:.4f} {y:.4f}")

    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{net} {len(points)}" for net, (points, origin) in table.items())
    print(f"views: {len(lines)} feed points from {sys.argv[1]} ({counts})")


if __name__ == "__main__":
    main()
