"""Turns the top's own scan outputs of a netlist into internal wires, for equivalence checking.

The RTL ties these outputs low and the scan stitch connects them to the chains after synthesis, so they
differ by design. The channels' scan outputs stay ports, since both netlists pass them from the channel.
"""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--first", type=int, required=True, help="lowest scan output index of the top's own chains")
args = parser.parse_args()

text = open(args.netlist).read()
declaration = re.search(r"output\s*\[(\d+):0\]\s*scan_out\s*;", text)
if declaration is None:
    raise SystemExit(f"{args.netlist}: no scan_out port declaration")
last = int(declaration.group(1))
if not 0 < args.first <= last:
    raise SystemExit(f"{args.netlist}: scan_out[{last}:0] has no bits from {args.first}")

cut_count = 0


def rename(match):
    global cut_count
    index = int(match.group(1))
    if index < args.first:
        return match.group(0)
    cut_count += 1
    return f"scan_cut[{index}]"


body = text[:declaration.start()] + text[declaration.end():]
body = re.sub(r"\bscan_out\[(\d+)\]", rename, body)
if cut_count == 0:
    raise SystemExit(f"{args.netlist}: no reference to scan_out[{args.first}] or above")
replacement = f"output [{args.first - 1}:0] scan_out;\n  wire [{last}:{args.first}] scan_cut;"
body = body[:declaration.start()] + replacement + body[declaration.start():]
open(args.output, "w").write(body)
print(f"{args.netlist}: {cut_count} references to scan_out[{last}:{args.first}] cut")
