#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser(description="copy a scan chain file with one flop left out, for a shift run that must fail")
parser.add_argument("chains")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=0)
args = parser.parse_args()

with open(args.chains) as stream:
    data = json.load(stream)
chain = data["chains"][args.chain]
del chain["flops"][len(chain["flops"]) // 2]
chain["length"] = len(chain["flops"])
with open(args.output, "w") as stream:
    json.dump(data, stream, indent=1)
