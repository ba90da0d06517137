"""Compare flat timing of the whole block with the top's own sign-off run, and fail on a miss.

python3 scripts/compare_flat.py FLAT_FOLDER TOP_REPORT_JSON
"""

import json
import os
import sys

CASES = ["func.slow", "func.fast", "shift.slow", "shift.fast"]
KIT_CORNERS = {"slow": "SS", "fast": "FF"}


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            key, value = line.split()
            figures[key] = value
    return figures


def top_figure(report, kind, mode, corner):
    key = f"{kind}_slack_{mode}_{KIT_CORNERS[corner]}_ns"
    figures = report["checks"].get("slack", {}).get("figures", {})
    if key not in figures:
        sys.exit(f"compare_flat: no figure {key} in the top's report")
    return float(figures[key]["value"])


def main():
    folder, report_path = sys.argv[1:3]
    with open(report_path) as handle:
        report = json.load(handle)
    misses = []
    print(f"{'case':12} {'flat setup':>11} {'top setup':>10} {'flat hold':>10} {'top hold':>9}  (ps)")
    for case in CASES:
        path = os.path.join(folder, f"{case}.figures")
        if not os.path.exists(path):
            sys.exit(f"compare_flat: no figures for {case} in {folder}")
        figures = read_figures(path)
        mode, corner = case.split(".")
        flat_setup = float(figures["setup_slack_ns"]) * 1000
        flat_hold = float(figures["hold_slack_ns"]) * 1000
        top_setup = top_figure(report, "setup", mode, corner) * 1000
        top_hold = top_figure(report, "hold", mode, corner) * 1000
        print(f"{case:12} {flat_setup:11.1f} {top_setup:10.1f} {flat_hold:10.1f} {top_hold:9.1f}")
        if flat_setup < 0:
            misses.append(f"{case} setup {flat_setup:.1f} ps")
        if flat_hold < 0:
            misses.append(f"{case} hold {flat_hold:.1f} ps")
    if misses:
        print("FLAT TIMING FAIL " + ", ".join(misses))
        sys.exit(1)
    print("FLAT TIMING PASS")


if __name__ == "__main__":
    main()
