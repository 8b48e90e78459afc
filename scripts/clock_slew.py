#!/usr/bin/env python3
"""Slew at every clock tree pin against the SDC's clock-path limit, at each corner and mode."""
import argparse
import sys

import timing_dumps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dumps", nargs="+")
    parser.add_argument("--show", type=int, default=5, help="worst pins listed per corner and mode")
    arguments = parser.parse_args()

    failed = 0
    limits = 0
    seen = set()
    print(f"{'mode':<6} {'corner':<7} {'pins':>6} {'worst':>7} {'limit':>6}  worst pin")
    for path in arguments.dumps:
        dump = timing_dumps.read(path)
        seen.add((dump.mode, dump.corner))
        slews = []
        for pin, (rise, fall) in dump.slew.items():
            if rise is None and fall is None:
                print(f"FAIL {dump.mode} {dump.corner}: no slew at {pin}")
                failed += 1
                continue
            slews.append((max(value for value in (rise, fall) if value is not None), pin))
        if not slews:
            print(f"FAIL {dump.mode} {dump.corner}: no clock tree pins")
            failed += 1
            continue
        slews.sort(reverse=True)
        limit = dump.slew_limit
        limit_text = "none" if limit is None else f"{limit:g}"
        print(f"{dump.mode:<6} {dump.corner:<7} {len(slews):>6} {slews[0][0]:>7.1f} {limit_text:>6}  {slews[0][1]}")
        if limit is None:
            continue
        limits += 1
        over = [(slew, pin) for slew, pin in slews if slew > limit]
        for slew, pin in over[:arguments.show]:
            print(f"FAIL {dump.mode} {dump.corner}: {slew:.1f} ps at {pin}, over {limit:g} ps")
        if over:
            print(f"FAIL {dump.mode} {dump.corner}: {len(over)} clock tree pins over {limit:g} ps")
            failed += 1
    modes = {mode for mode, _ in seen}
    corners = {corner for _, corner in seen}
    if len(seen) != len(modes) * len(corners) or len(corners) < 2:
        print(f"FAIL the dumps cover {sorted(seen)}, not every corner of every mode")
        failed += 1
    if failed:
        verdict = "FAIL"
    elif limits:
        verdict = "PASS"
    else:
        verdict = "N/A, the SDC sets no clock-path slew limit in any mode (slews listed above)"
    print(f"clock slew: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
