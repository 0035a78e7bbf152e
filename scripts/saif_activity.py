#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(TX (\d+)\))? \(TC (\d+)\)")


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Net activity of SAIF scopes, in toggles a cycle and duty")
    parser.add_argument("saif", type=pathlib.Path)
    parser.add_argument("--period-ps", type=float, required=True, help="clock period")
    parser.add_argument("--scope", action="append", required=True, help="instance path, such as tb/dut")
    parser.add_argument("--output", type=pathlib.Path, required=True, help="table for each scope: PREFIX.N.tsv")
    arguments = parser.parse_args()

    duration = None
    tick_ps = None
    path = []
    blocks = []
    tables = {scope: [] for scope in arguments.scope}
    with arguments.saif.open() as saif:
        for line in saif:
            line = line.strip()
            if line.startswith("(DURATION"):
                duration = float(line.split()[1].rstrip(")"))
            elif line.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE (\d+)\s*(\w+)\)", line)
                tick_ps = float(match.group(1)) * UNITS[match.group(2)]
            elif line.startswith("(INSTANCE"):
                path.append(unescape(line.split(None, 1)[1]))
                blocks.append("instance")
            elif line.startswith("(NET") or line.startswith("(PORT"):
                blocks.append("net")
            elif line == ")":
                if blocks and blocks.pop() == "instance":
                    path.pop()
            elif blocks and blocks[-1] == "net":
                scope = "/".join(path)
                if scope not in tables:
                    continue
                match = NET.match(line)
                if match:
                    name, _, high, _, toggles = match.groups()
                    tables[scope].append((unescape(name), int(toggles), int(high)))

    if duration is None or tick_ps is None or duration <= 0:
        sys.exit(f"saif_activity: no duration or time scale in {arguments.saif}")
    cycles = duration * tick_ps / arguments.period_ps
    failed = False
    for index, scope in enumerate(arguments.scope):
        rows = tables[scope]
        if not rows:
            print(f"saif_activity: no net of scope {scope} in {arguments.saif}")
            failed = True
            continue
        output = arguments.output.with_name(f"{arguments.output.name}.{index}.tsv")
        with output.open("w") as table:
            table.write(f"# {scope} {cycles:.1f} cycles\n")
            for name, toggles, high in rows:
                table.write(f"{name}\t{toggles / cycles:.6g}\t{high / duration:.4f}\n")
        print(f"saif_activity: {len(rows)} nets of {scope} over {cycles:.1f} cycles in {output}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
