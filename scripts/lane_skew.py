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
    parser.add_argument("--report", help="also write the per-lane report for chip integration to this file")
    arguments = parser.parse_args()

    failed = 0
    corners = 0
    rows = []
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
                rows.append(("receive", lane, dump.corner, None, arguments.receive, "bits without a figure"))
                failed += 1
            else:
                worst, port = max(mismatches, key=lambda entry: abs(entry[0]))
                print(f"{name:<10} {dump.corner:<7} {len(bits):>4} {worst:>8.1f} {arguments.receive:>6g}  {port}")
                rows.append(("receive", lane, dump.corner, worst, arguments.receive, port))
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
                rows.append(("transmit", lane, dump.corner, None, arguments.transmit, "pins without an arrival"))
                failed += 1
                continue
            earliest = min(arrivals)
            latest = max(arrivals)
            skew = latest[0] - earliest[0]
            print(f"{name:<10} {dump.corner:<7} {len(pins):>4} {skew:>8.1f} {arguments.transmit:>6g}  "
                  f"{earliest[1]} to {latest[1]}")
            # The worst pin is the end of the spread that lies further from the lane's median.
            median = sorted(value for value, _ in arrivals)[len(arrivals) // 2]
            if median - earliest[0] > latest[0] - median:
                worst_pin = f"{earliest[1]}, early (spread {earliest[1]} to {latest[1]})"
            else:
                worst_pin = f"{latest[1]}, late (spread {earliest[1]} to {latest[1]})"
            rows.append(("transmit", lane, dump.corner, skew, arguments.transmit, worst_pin))
            if skew > arguments.transmit:
                print(f"FAIL {name} at {dump.corner}: pin skew {skew:.1f} ps from {earliest[1]} to {latest[1]}, "
                      f"over {arguments.transmit:g} ps")
                failed += 1
    if corners < 2:
        print(f"FAIL only {corners} corner(s) of mode {arguments.mode} were given; the targets hold at every corner")
        failed += 1
    print(f"lane skew: {'FAIL' if failed else 'PASS'} ({failed} misses)")
    if arguments.report:
        write_report(arguments, rows, failed)
    return 1 if failed else 0


def write_report(arguments, rows, failed):
    """The figures by lane and corner, with the bit or pins that set each."""
    lines = [
        "Perentie-PSA per-lane skew of the final layout, mode " + arguments.mode,
        "Written by scripts/lane_skew.py from the timing dumps " + ", ".join(arguments.dumps),
        "",
        "Receive mismatch: for each of the lane's 17 data and frame bits, the delay from its pin",
        "to its capture flop less the delay of rx_fclk[i] from its pin to that flop's clock pin,",
        "both taken midway between early and late. The figure is the largest difference, signed,",
        f"and the limit is {arguments.receive:g} ps either way.",
        "",
        "Transmit skew: the spread of the arrivals at the lane's 18 pins after the rising edge of",
        "clk_link, the 17 data and frame pins on both edges and tx_fclk[i] on its falling edge,",
        f"each midway between early and late. The limit is {arguments.transmit:g} ps.",
        "",
        f"{'lane':<5} {'corner':<7} {'figure':<17} {'ps':>7} {'limit':>6}  {'result':<6}  worst bit",
    ]
    for kind, lane, corner, value, limit, where in sorted(rows, key=lambda row: (row[1], row[0], row[2] != "slow")):
        figure = "receive mismatch" if kind == "receive" else "transmit skew"
        if value is None:
            lines.append(f"{lane:<5} {corner:<7} {figure:<17} {'none':>7} {limit:>6g}  {'FAIL':<6}  {where}")
            continue
        result = "pass" if abs(value) <= limit else "FAIL"
        lines.append(f"{lane:<5} {corner:<7} {figure:<17} {value:>7.1f} {limit:>6g}  {result:<6}  {where}")
    lines += ["", f"{len(rows)} figures, {failed} misses"]
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
