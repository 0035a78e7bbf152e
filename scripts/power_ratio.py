#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

CHANNELS = 6
WINDOWS = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")


def figures(log):
    found = {}
    for line in log.read_text().splitlines():
        match = re.match(r"FIGURE (\w+) (\S+)", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser(description="Idle-to-load ratio of the standard-cell power")
    parser.add_argument("--rtl", type=pathlib.Path, required=True, help="log of the workload on the RTL")
    parser.add_argument("--gates", type=pathlib.Path, required=True, help="log of the idle window's run")
    parser.add_argument("--channel", type=pathlib.Path, required=True, help="power log of the channel")
    parser.add_argument("--top", type=pathlib.Path, required=True, help="power log of the top")
    parser.add_argument("--max-percent", type=float, default=float(os.environ.get("POWER_RATIO_MAX", 15.0)))
    parser.add_argument("--min-annotated", type=float, default=95.0)
    arguments = parser.parse_args()
    failures = []

    # WINDOWS
    # The netlist runs take the RTL's windows. A netlist that is older than the RTL can move them, which
    # is allowed up to 1% of a window.
    rtl = figures(arguments.rtl)
    gates = figures(arguments.gates)
    for name in WINDOWS:
        if name not in rtl or name not in gates:
            failures.append(f"window figure {name} missing from the RTL or the netlist run")
    if not failures:
        for window in ("load", "idle"):
            length = rtl[f"{window}_end_ns"] - rtl[f"{window}_start_ns"]
            shift = max(abs(rtl[f"{window}_{edge}_ns"] - gates[f"{window}_{edge}_ns"]) for edge in ("start", "end"))
            print(f"{window} window {rtl[f'{window}_start_ns']:.3f} to {rtl[f'{window}_end_ns']:.3f} ns "
                  f"({length:.1f} ns), netlists {shift:.3f} ns apart")
            if shift > 0.01 * length:
                failures.append(f"the netlists' {window} window lies {shift:.3f} ns from the RTL's")

    # POWER
    power = {}
    for log in (arguments.channel, arguments.top):
        for line in log.read_text().splitlines():
            fields = line.split()
            if len(fields) == 9 and fields[0] == "POWER":
                _, level, corner, window, scope, cells_mw, leakage_mw, total_mw, annotated = fields
                power.setdefault((level, corner, window), []).append(float(cells_mw))
                if float(annotated) < arguments.min_annotated:
                    failures.append(f"{level} {window}: activity on {annotated}% of the nets of {scope}")

    corners = sorted({corner for _, corner, _ in power})
    if not corners:
        failures.append("no power figures in the logs")
    for corner in corners:
        totals = {}
        levels = {}
        for window in ("load", "idle"):
            channel = power.get(("msrx_channel", corner, window))
            top = power.get(("msrx_top", corner, window))
            if not channel or not top:
                failures.append(f"{corner} {window}: power of a level is missing")
                continue
            # Channels not simulated count as the mean of those that were.
            channels_mw = CHANNELS * sum(channel) / len(channel)
            totals[window] = top[0] + channels_mw
            levels.setdefault("top", {})[window] = top[0]
            levels.setdefault("channel", {})[window] = channels_mw / CHANNELS
            print(f"{corner} {window}: top {top[0]:.3f} mW, channels {channels_mw:.3f} mW "
                  f"(from {len(channel)} of {CHANNELS}), in all {totals[window]:.3f} mW")
        for level, windows in levels.items():
            if len(windows) == 2 and windows["load"] > 0:
                print(f"{corner} idle to load of the {level} alone: {100.0 * windows['idle'] / windows['load']:.2f}%")
        if len(totals) == 2 and totals["load"] > 0:
            ratio = 100.0 * totals["idle"] / totals["load"]
            print(f"{corner} idle to load: {ratio:.2f}% (at most {arguments.max_percent:g}%)")
            if ratio > arguments.max_percent:
                failures.append(f"{corner} idle power is {ratio:.2f}% of load, over {arguments.max_percent:g}%")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"power_ratio: {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
