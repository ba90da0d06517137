#!/usr/bin/env python3
"""Count the cells of a mapped netlist by kind, with their area from the kit's LEF."""

import argparse
import collections
import glob
import os
import re
import sys

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
CELL = re.compile(r"^\s*(" + NAME + r")\s+(" + NAME + r"(?:\[\d+\])?)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def lef_sizes(patterns):
    sizes = {}
    for pattern in patterns:
        for path in glob.glob(pattern):
            master = None
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        master = words[1]
                    elif master and len(words) >= 4 and words[0] == "SIZE":
                        sizes[master] = float(words[1]) * float(words[3])
                        master = None
    return sizes


def kind(master):
    if master.startswith(("DFF", "SDF", "ASYNC_DFF")):
        return "flop"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    if master.startswith(("TIE", "TAPCELL", "FILLER", "DECAP")):
        return "tie, tap or fill"
    if master.startswith(("fakeram", "grk_")):
        return "macro"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", help="module to count; default: the one that no other module holds")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = lef_sizes([os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"),
                       os.path.join(platform, "fakeram*.lef")])

    text = open(args.netlist).read()
    modules = {match.group(1): match.group(0)
               for match in re.finditer(r"^module\s+(" + NAME + r").*?^endmodule", text, re.M | re.S)}
    if not modules:
        sys.exit("count_cells: no module in " + args.netlist)
    held = {master for body in modules.values() for master, _ in CELL.findall(body)}
    roots = [name for name in modules if name not in held]
    top = args.top or roots[0]

    # Flatten the hierarchy by counting each submodule once per instance
    def count(name, seen=()):
        if name in seen:
            sys.exit("count_cells: recursive module " + name)
        found = collections.Counter()
        for master, _ in CELL.findall(modules[name]):
            if master in KEYWORDS:
                continue
            if master in modules:
                found.update(count(master, seen + (name,)))
            else:
                found[master] += 1
        return found

    masters = count(top)
    by_kind = collections.Counter()
    area = collections.Counter()
    missing = set()
    for master, number in masters.items():
        by_kind[kind(master)] += number
        if master in sizes:
            area[kind(master)] += sizes[master] * number
        elif kind(master) != "macro":
            missing.add(master)
    if missing:
        sys.exit("count_cells: no LEF size for " + ", ".join(sorted(missing)))

    total = sum(n for k, n in by_kind.items() if k != "macro")
    slvt = sum(n for m, n in masters.items() if m.endswith("_SL"))
    print(f"{'kind':<18}{'cells':>9}{'area um2':>12}")
    for name in sorted(by_kind):
        print(f"{name:<18}{by_kind[name]:>9}{area[name]:>12.1f}")
    print(f"{'total':<18}{total:>9}{sum(a for k, a in area.items() if k != 'macro'):>12.1f}")
    print(f"slvt share {100.0 * slvt / max(total, 1):.1f}%")


if __name__ == "__main__":
    main()
