#!/usr/bin/env python3
# design file and sign-off configuration of the rate runs, which the main
# bench leaves out while the block misses them; --rtl takes the RTL files
# from another folder
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--rtl")
args = parser.parse_args()

with open("design.json") as source:
    design = json.load(source)
# the random workloads at four seeds each, since one table can flatter them
design["bench"]["plusargs"] = (["+test=rates_even +verilator+seed+%d" % seed for seed in range(1, 5)]
                               + ["+test=rates_uneven +verilator+seed+%d" % seed for seed in range(1, 5)]
                               + ["+test=rates_mixed"])
if args.rtl:
    design["files"] = [os.path.join(args.rtl, os.path.basename(name)) for name in design["files"]]

os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "design.json"), "w") as target:
    json.dump(design, target, indent=2)
with open(os.path.join(args.out, "rates.toml"), "w") as target:
    target.write('kind = "block"\nkit = "asap7"\n')
    target.write('design = "%s"\n' % os.path.join(args.out, "design.json"))
    for macro in design["macros"]:
        target.write('\n[[macro]]\nname = "%s"\n' % macro)
