#!/usr/bin/env python3
import sys
import tomllib
from pathlib import Path


def sources_of(path, seen=()):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    table = config.get("power", {}).get("sources")
    if table is not None:
        return table, path
    # The table may sit in an included file, whose path counts from the project root.
    include = config.get("include")
    if include and include not in seen:
        return sources_of(Path(include), seen + (include,))
    return None, path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: views_sources.py CONFIG.toml OUTPUT.txt")
    table, origin = sources_of(Path(sys.argv[1]))
    if not table:
        sys.exit(f"views_sources: no [power.sources] table in {sys.argv[1]} or its include")

    lines = []
    for net, points in table.items():
        if not isinstance(points, list) or not points:
            sys.exit(f"views_sources: {origin}: power.sources.{net} is not a list of points")
        for point in points:
            if (not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str)
                    or not all(isinstance(value, (int, float)) for value in point[1:])):
                sys.exit(f"views_sources: {origin}: power.sources.{net} entry {point!r} is not [layer, x, y]")
            layer, x, y = point
            lines.append(f"{net} {layer} {x:.4f} {y:.4f}")

    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{net} {len(points)}" for net, points in table.items())
    print(f"views: {len(lines)} feed points from {origin} ({counts})")


if __name__ == "__main__":
    main()
