#!/usr/bin/env python3
"""Per-lane skew of the link pins at every corner, from the timing dumps of the final layout."""
import argparse
import sys

import timing_dumps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dumps", nargs="+")
    parser.add_argument("--receive", type=float, default=60.0, help="ps, data-to-clock mismatch")
    parser.add_argument("--transmit", type=float, default=40.0, help="ps, pin skew")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--mode", default="func")
    arguments = parser.parse_args()

    failed = 0
    corners = 0
    print(f"{'lane':<10} {'corner':<7} {'pins':>4} {'figure':>8} {'limit':>6}  worst pin")
    for path in arguments.dumps:
        dump = timing_dumps.read(path)
        if dump.mode != arguments.mode:
            continue
        corners += 1
        for lane in range(arguments.lanes):
            # Receive: each bit's delay from its pin to the capture flop against the lane clock's
            # latency from its pin to that flop, both read midway between early and late. The
            # lane's figure is the largest difference.
            bits = dump.rx.get(lane, {})
            mismatches = []
            for port, figures in bits.items():
                if "none" in figures or "clock" not in figures or not figures.get("data"):
                    mismatches.append((None, port))
                    continue
                clock = timing_dumps.middle(*figures["clock"])
                for edge, early, late in figures["data"]:
                    data = timing_dumps.middle(early, late)
                    mismatches.append((None if data is None or clock is None else data - clock, port))
            name = f"rx lane {lane}"
            if len(bits) != 17 or any(value is None for value, _ in mismatches):
                print(f"FAIL {name} at {dump.corner}: {len(bits)} bits found, "
                      f"{sum(value is None for value, _ in mismatches)} without a figure")
                failed += 1
            else:
                worst, port = max(mismatches, key=lambda entry: abs(entry[0]))
                print(f"{name:<10} {dump.corner:<7} {len(bits):>4} {worst:>8.1f} {arguments.receive:>6g}  {port}")
                if abs(worst) > arguments.receive:
                    print(f"FAIL {name} at {dump.corner}: data-to-clock mismatch {worst:.1f} ps at {port}, "
                          f"over {arguments.receive:g} ps")
                    failed += 1

            # Transmit: the spread of the arrivals at the lane's 18 pins after the rising edge of
            # clk_link, data and frame on both edges and tx_fclk on its falling edge.
            pins = dump.tx.get(lane, {})
            arrivals = [(timing_dumps.middle(early, late), port) for port, edges in pins.items()
                        for edge, early, late in edges]
            name = f"tx lane {lane}"
            if len(pins) != 18 or any(value is None for value, _ in arrivals):
                print(f"FAIL {name} at {dump.corner}: {len(pins)} pins found, "
                      f"{sum(value is None for value, _ in arrivals)} arrivals missing")
                failed += 1
                continue
            earliest = min(arrivals)
            latest = max(arrivals)
            skew = latest[0] - earliest[0]
            print(f"{name:<10} {dump.corner:<7} {len(pins):>4} {skew:>8.1f} {arguments.transmit:>6g}  "
                  f"{earliest[1]} to {latest[1]}")
            if skew > arguments.transmit:
                print(f"FAIL {name} at {dump.corner}: pin skew {skew:.1f} ps from {earliest[1]} to {latest[1]}, "
                      f"over {arguments.transmit:g} ps")
                failed += 1
    if corners < 2:
        print(f"FAIL only {corners} corner(s) of mode {arguments.mode} were given; the targets hold at every corner")
        failed += 1
    print(f"lane skew: {'FAIL' if failed else 'PASS'} ({failed} misses)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
