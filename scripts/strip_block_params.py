#!/usr/bin/env python3
"""Drop the parameter list from instances of a hardened block in a netlist, in place.

Synthesis hangs the block's localparams on each black-box instance, which OpenSTA's
netlist reader does not accept. The block takes no parameter override.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("module")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pattern = re.compile(r"^(\s*" + re.escape(args.module) + r")\s*#\((?:[^()]|\([^()]*\))*\)", re.M)
    text, count = pattern.subn(r"\1", text)
    open(args.netlist, "w").write(text)
    print(f"strip_block_params: {count} instances of {args.module}")
    if count == 0 and re.search(r"^\s*" + re.escape(args.module) + r"\s+#", text, re.M):
        sys.exit("strip_block_params: a parameter list was left")


if __name__ == "__main__":
    main()
