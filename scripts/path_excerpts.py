#!/usr/bin/env python3
"""Writes the worst setup and hold path of each mode and corner of a sign-off run to runs/paths.

Usage: path_excerpts.py SIGNOFF_OUT RUN_NAME [--out runs/paths]

SIGNOFF_OUT is the folder of a sign-off run (build/signoff/dcu). Each report
timing/MODE/CORNER/{setup,hold}.rpt holds paths of several groups; the excerpt is the path with
the least slack among them. A report that is missing, or that has no path with a slack, stops
the script with an error.
"""
import argparse
import pathlib
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")


def paths_of(text):
    """Splits a report into paths, each ending on its slack line."""
    found = []
    current = []
    for line in text.splitlines():
        current.append(line)
        match = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            start = next((i for i, item in enumerate(current) if item.startswith("Startpoint:")), None)
            if start is None:
                raise ValueError("a slack line with no Startpoint before it")
            found.append((float(match.group(1)), "\n".join(current[start:])))
            current = []
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out")
    parser.add_argument("run")
    parser.add_argument("--out", default="runs/paths")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for mode in MODES:
        for corner, folder in CORNERS.items():
            for check in ("setup", "hold"):
                report = pathlib.Path(args.signoff_out) / "timing" / mode / folder / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"path_excerpts: no report {report}")
                found = paths_of(report.read_text())
                if not found:
                    sys.exit(f"path_excerpts: no path with a slack in {report}")
                slack, path = min(found, key=lambda item: item[0])
                header = (f"Worst {check} path of mode {mode}, corner {folder}, slack {slack:.4f} ns, "
                          f"from the sign-off run {args.run}. Excerpt of the sign-off timing report, "
                          f"written by scripts/path_excerpts.py.\n\n")
                (out / f"{mode}_{corner}_{check}.txt").write_text(header + path + "\n")
                print(f"path_excerpts: {mode} {corner} {check}: {slack:.4f} ns of {len(found)} paths")


if __name__ == "__main__":
    main()
