#!/usr/bin/env python3
"""Skew and insertion delay of the main clocks at every corner, from the timing dumps of the final layout."""
import argparse
import sys

import timing_dumps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dumps", nargs="+")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "hclk", "clk_link"])
    parser.add_argument("--skew", type=float, default=80.0, help="ps")
    parser.add_argument("--insertion", type=float, default=350.0, help="ps")
    parser.add_argument("--mode", default="func")
    arguments = parser.parse_args()

    failed = 0
    corners = 0
    print(f"{'clock':<10} {'corner':<7} {'registers':>9} {'macros':>6} {'min':>8} {'max':>8} {'skew':>7} {'insertion':>9}  latest sink")
    for path in arguments.dumps:
        dump = timing_dumps.read(path)
        if dump.mode != arguments.mode:
            continue
        corners += 1
        for clock in arguments.clocks:
            sinks = [(pin, kind, early, late) for pin, kind, early, late in dump.latency.get(clock, [])
                     if kind in ("register", "macro")]
            registers = [sink for sink in sinks if sink[1] == "register"]
            macros = [sink for sink in sinks if sink[1] == "macro"]
            unknown = [pin for pin, kind, early, late in sinks if early is None or late is None]
            if not registers or unknown:
                print(f"FAIL {clock} at {dump.corner}: {len(registers)} registers, {len(unknown)} sinks without a latency")
                failed += 1
                continue
            # Skew is the spread of the sink latencies, registers and macro clock pins alike,
            # each read midway between early and late. Insertion is the latest late latency,
            # so it carries the 5% derate.
            middles = [timing_dumps.middle(early, late) for _, _, early, late in sinks]
            skew = max(middles) - min(middles)
            latest = max(sinks, key=lambda sink: sink[3])
            insertion = latest[3]
            print(f"{clock:<10} {dump.corner:<7} {len(registers):>9} {len(macros):>6} {min(middles):>8.1f} "
                  f"{max(middles):>8.1f} {skew:>7.1f} {insertion:>9.1f}  {latest[0]} ({latest[1]})")
            for pin, kind, early, late in macros:
                print(f"    macro {pin} {timing_dumps.middle(early, late):.1f} ps midway, {late:.1f} ps late")
            if skew > arguments.skew:
                print(f"FAIL {clock} at {dump.corner}: skew {skew:.1f} ps over {arguments.skew:g} ps")
                failed += 1
            if insertion > arguments.insertion:
                print(f"FAIL {clock} at {dump.corner}: insertion {insertion:.1f} ps over {arguments.insertion:g} ps "
                      f"at {latest[0]}")
                failed += 1
    if corners < 2:
        print(f"FAIL only {corners} corner(s) of mode {arguments.mode} were given; the targets hold at every corner")
        failed += 1
    print(f"clock report: {'FAIL' if failed else 'PASS'} ({failed} misses; skew limit {arguments.skew:g} ps, "
          f"insertion limit {arguments.insertion:g} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
