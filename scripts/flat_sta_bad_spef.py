#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser(description="Copy a SPEF file with every capacitance of one net multiplied by a factor.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("net", help="net name as in the netlist, for example res_valid[0]")
parser.add_argument("factor", type=float)
arguments = parser.parse_args()

# A name map entry (*12 res_valid\[0\]) stands for the name in the net's header.
names = {arguments.net}
in_map = False
in_net = False
in_cap = False
changed = 0
with open(arguments.source) as source, open(arguments.target, "w") as target:
    for line in source:
        words = line.split()
        keyword = words[0] if words else ""
        if keyword == "*NAME_MAP":
            in_map = True
        elif in_map and len(words) == 2 and keyword.startswith("*") and words[1].replace("\\", "") == arguments.net:
            names.add(keyword)
        elif keyword == "*D_NET":
            in_map = False
            in_net = words[1].replace("\\", "") in names
            if in_net:
                line = f"*D_NET {words[1]} {float(words[2]) * arguments.factor:g}\n"
                changed += 1
        elif in_net and keyword.startswith("*"):
            in_cap = keyword == "*CAP"
            in_net = keyword != "*END"
        elif in_cap and words:
            words[-1] = f"{float(words[-1]) * arguments.factor:g}"
            line = " ".join(words) + "\n"
        target.write(line)

if changed != 1:
    sys.exit(f"flat_sta_bad_spef: net {arguments.net} found {changed} times in {arguments.source}")
