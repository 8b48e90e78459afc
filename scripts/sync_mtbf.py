#!/usr/bin/env python3
"""Metastability tau and T0 of the synchronizer flop from transistor-level runs, and the MTBF of given crossings."""
import argparse
import concurrent.futures
import csv
import glob
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CELL = "DFFHQNx1_ASAP7_75t_L"
DRIVER = "INVx1_ASAP7_75t_L"
CORNERS = {
    "ss": {"models": "7nm_SS.pm", "vdd": 0.63, "temperature": 100, "liberty": "SS"},
    "tt": {"models": "7nm_TT.pm", "vdd": 0.70, "temperature": 25, "liberty": "TT"},
}
PS = 1e-12
YEAR = 365.25 * 24 * 3600

# stimulus timing, seconds
RAMP = 30 * PS
FIRST_EDGE = 20 * PS
FIRST_FALL = 100 * PS
EDGE = 200 * PS
EARLY = 150 * PS
LATE = -100 * PS


class CheckFailed(Exception):
    pass


def prepare_cells(pdk_root, build):
    source = Path(pdk_root) / "asap7" / "netlist" / "asap7sc7p5t_28_L.sp"
    wanted = (CELL, DRIVER)
    lines = []
    keep = False
    for line in source.read_text().splitlines():
        match = re.match(r"\.subckt\s+(\S+)", line, re.I)
        if match:
            name = match.group(1)
            keep = any(name == cell or name.startswith(f"PM_{cell}%") for cell in wanted)
        if not keep:
            continue
        # ngspice reads '%' in a name and the '$' annotations as syntax, the OSDI
        # BSIM-CMG model has no W parameter, and its devices must start with N
        text = line.split("$")[0].rstrip().replace("%", "_")
        text = re.sub(r"\s+W=\S+", "", text)
        if text in ("", "+") or text.startswith("*"):
            continue
        if re.match(r"M\w*\s", text):
            text = "N" + text
        lines.append(text)
        if text.lower().startswith(".ends"):
            keep = False
    for cell in wanted:
        if not any(re.match(rf"\.subckt\s+{cell}\s", text, re.I) for text in lines):
            raise CheckFailed(f"{cell} not found in {source}")
    path = build / "cells.sp"
    path.write_text("\n".join(lines) + "\n")
    return path


def wave(points):
    return " ".join(f"{time!r} {level!r}" for time, level in points)


class Case:
    def __init__(self, arguments, corner, edge, build, cells, template):
        self.arguments = arguments
        self.corner = corner
        self.edge = edge
        self.settings = CORNERS[corner]
        self.vdd = self.settings["vdd"]
        self.folder = build / f"{corner}_{edge}"
        self.folder.mkdir(parents=True, exist_ok=True)
        osdi = Path(arguments.pdk_root) / "asap7" / "models" / "osdi" / "bsimcmg.osdi"
        (self.folder / ".spiceinit").write_text(f"osdi {osdi}\n")
        self.cells = cells
        self.template = template
        self.runs = []
        self.window = 300 * PS
        self.longest = 0.0

    def simulate(self, offset, window):
        vdd = self.vdd
        rising = self.edge == "rise"
        # drivers invert, so each source carries the complement of its pin
        clock = [(0.0, vdd), (FIRST_EDGE, vdd), (FIRST_EDGE + RAMP, 0.0), (FIRST_FALL, 0.0),
                 (FIRST_FALL + RAMP, vdd), (EDGE, vdd), (EDGE + RAMP, 0.0)]
        start = EDGE - offset
        before = vdd if rising else 0.0
        data = [(0.0, before), (start, before), (start + RAMP, vdd - before)]
        stop = EDGE + window
        load = (f"xload 0 vdd 0 qn qn_load {CELL}" if self.arguments.load_flop
                else f"cload qn 0 {self.arguments.load_ff}f")
        deck = self.template.format(
            models=Path(self.arguments.pdk_root) / "asap7" / "models" / "ngspice" / self.settings["models"],
            cells=self.cells, temperature=self.settings["temperature"],
            reltol=self.arguments.reltol, abstol=self.arguments.abstol, vntol=self.arguments.vntol,
            chgtol=self.arguments.chgtol, vdd=vdd, clock_wave=wave(clock), data_wave=wave(data), load=load,
            step=self.arguments.max_step, max_step=self.arguments.max_step,
            stop=repr(stop), run_stop=repr(stop + 5 * PS),
            half=vdd / 2, low=0.1 * vdd, high=0.9 * vdd, edge=repr(EDGE),
            data_from=0.1 * vdd if rising else 0.9 * vdd, data_to=0.9 * vdd if rising else 0.1 * vdd,
            data_sense="rise" if rising else "fall", data_start=repr(max(start - 5 * PS, 0.0)))
        index = len(self.runs)
        path = self.folder / f"run{index:03d}.sp"
        path.write_text(deck)
        environment = dict(os.environ, OMP_NUM_THREADS="1")
        try:
            result = subprocess.run(["ngspice", "-b", path.name], cwd=self.folder, capture_output=True,
                                    text=True, timeout=self.arguments.run_timeout, env=environment)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"{self.name()}: ngspice timed out on {path}")
        except OSError as error:
            raise CheckFailed(f"{self.name()}: ngspice did not start ({error})")
        errors = "\n".join(line for line in result.stderr.splitlines() if "Reference value" not in line)
        (self.folder / f"run{index:03d}.log").write_text(result.stdout + errors)
        measures = {}
        for line in result.stdout.splitlines():
            match = re.match(r"^(\w+)\s+=\s+([-+0-9.eE]+)", line)
            if match:
                measures[match.group(1)] = float(match.group(2))
        if result.returncode != 0 or "clock_time" not in measures or "output_end" not in measures:
            raise CheckFailed(f"{self.name()}: ngspice failed on {path} (exit {result.returncode})")
        end = measures["output_end"]
        unresolved = abs(end - vdd / 2) < 0.3 * vdd
        captured = (end < vdd / 2) if rising else (end > vdd / 2)
        delay = None
        if captured and not unresolved:
            if "output_time" not in measures:
                raise CheckFailed(f"{self.name()}: no output crossing in {path}")
            delay = measures["output_time"] - measures["clock_time"]
        run = {"offset": offset, "captured": captured, "unresolved": unresolved, "delay": delay,
               "end": end, "window": window, "clock_slew": measures.get("clock_slew"),
               "data_slew": measures.get("data_slew")}
        self.runs.append(run)
        return run

    def name(self):
        return f"{self.corner} {self.edge}"

    def trial(self, offset):
        window = max(self.window, self.longest + 100 * PS)
        while True:
            run = self.simulate(offset, window)
            if not run["unresolved"]:
                break
            window *= 2
            if window > self.arguments.max_window * PS:
                raise CheckFailed(f"{self.name()}: QN unresolved {window / PS:.0f} ps after the edge "
                                  f"at offset {offset!r}")
        if run["delay"] is not None:
            self.longest = max(self.longest, run["delay"])
        return run

    def characterize(self):
        normal = self.trial(EARLY)
        late = self.trial(LATE)
        if not normal["captured"] or late["captured"]:
            raise CheckFailed(f"{self.name()}: data {EARLY / PS:.0f} ps early not captured "
                              f"or {-LATE / PS:.0f} ps late captured")
        if normal["clock_slew"] is None or normal["data_slew"] is None:
            raise CheckFailed(f"{self.name()}: no input slew measured")
        self.normal = normal

        # bisection on the capture boundary
        captured, missed = EARLY, LATE
        while abs(captured - missed) > self.arguments.bisect_floor:
            middle = (captured + missed) / 2
            if middle in (captured, missed):
                break
            if self.trial(middle)["captured"]:
                captured = middle
            else:
                missed = middle
        self.boundary = (captured + missed) / 2

        # capture-side sweep
        self.direction = 1.0 if captured > missed else -1.0
        exponent = -12.0
        while 10 ** exponent >= self.arguments.fit_floor * 0.999:
            self.trial(self.boundary + self.direction * 10 ** exponent)
            exponent -= 1.0 / self.arguments.per_decade
        self.save()
        self.fit()
        return self

    def fit(self):
        normal = self.normal["delay"]
        captured = [run for run in self.runs if run["delay"] is not None
                    and self.direction * (run["offset"] - self.boundary) >= self.arguments.fit_floor]

        # a first fit from 10 ps past the normal delay sets where the final one starts,
        # because the slope still grows for several tau past the normal delay
        first = self.line(captured, normal + self.arguments.first_margin * PS)
        self.first_tau = first["tau"]
        final = self.line(captured, normal + self.arguments.fit_margin * first["tau"])
        self.tau = final["tau"]
        points = final["points"]
        residuals = final["residuals"]
        self.fitted_boundary = final["boundary"]
        self.points = len(points)
        self.span = (min(x for x, _ in points) / math.log(10), max(x for x, _ in points) / math.log(10))
        self.delays = (min(y for _, y in points), max(y for _, y in points))
        inliers = [value for value in residuals if abs(value) <= 0.2 * self.tau]
        self.outliers = len(residuals) - len(inliers)
        self.rms = math.sqrt(sum(value ** 2 for value in inliers) / max(len(inliers), 1))
        self.worst = max(abs(value) for value in residuals)

        # one-sided window for t_cq > normal + t_r is exp((intercept - normal - t_r) / tau);
        # the miss side is taken as equal, so T0 is twice the capture-side width
        self.t0 = 2 * math.exp((final["intercept"] - normal) / self.tau) if self.tau > 0 else float("nan")

        problems = []
        if not 0.5 * PS < self.tau < 100 * PS:
            problems.append(f"tau {self.tau / PS:.3g} ps outside 0.5 to 100 ps")
        if self.span[1] - self.span[0] < 2.5:
            problems.append(f"fit spans only {self.span[1] - self.span[0]:.1f} decades of offset")
        if self.outliers > 0.2 * len(residuals):
            problems.append(f"{self.outliers} of {len(residuals)} points off the line by over a fifth of tau")
        if self.rms > 0.1 * self.tau:
            problems.append(f"rms residual {self.rms / PS:.2f} ps over a tenth of tau")
        if not 0 < self.t0 < 1e-9:
            problems.append(f"T0 {self.t0 / PS:.3g} ps not sensible")
        if problems:
            raise CheckFailed(f"{self.name()}: " + ", ".join(problems))

    def line(self, runs, start):
        chosen = [run for run in runs if run["delay"] >= start]
        if len(chosen) < 5:
            raise CheckFailed(f"{self.name()}: only {len(chosen)} points past {start / PS:.0f} ps for the fit")

        # the boundary is a free parameter too, searched inside the fit floor
        best = None
        for step in range(-40, 41):
            boundary = self.boundary + step * self.arguments.fit_floor / 100
            points = [(math.log(self.direction * (run["offset"] - boundary)), run["delay"]) for run in chosen]
            slope, intercept = median_line(points)
            residuals = [y - (intercept + slope * x) for x, y in points]
            spread = median([abs(value) for value in residuals])
            if best is None or spread < best["spread"]:
                best = {"spread": spread, "tau": -slope, "intercept": intercept, "boundary": boundary,
                        "points": points, "residuals": residuals}
        return best

    def save(self):
        with open(self.folder / "runs.csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["offset_s", "distance_s", "captured", "delay_ps", "qn_end_v", "window_ps"])
            for run in self.runs:
                delay = "" if run["delay"] is None else f"{run['delay'] / PS:.4f}"
                writer.writerow([repr(run["offset"]), f"{abs(run['offset'] - self.boundary):.4e}",
                                 int(run["captured"]), delay, f"{run['end']:.4f}", f"{run['window'] / PS:.0f}"])


def median(values):
    ordered = sorted(values)
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else (ordered[middle - 1] + ordered[middle]) / 2


def median_line(points):
    # Theil-Sen line, so that the odd run with a numerical jump does not tilt it
    slopes = [(y2 - y1) / (x2 - x1) for index, (x1, y1) in enumerate(points)
              for x2, y2 in points[index + 1:] if abs(x2 - x1) > 0.1]
    slope = median(slopes)
    return slope, median([y - slope * x for x, y in points])


def liberty_setup(flow_home, corner, slew):
    pattern = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM",
                           f"asap7sc7p5t_SEQ_LVT_{CORNERS[corner]['liberty']}_nldm_*.lib")
    paths = sorted(glob.glob(pattern))
    if not paths:
        raise CheckFailed(f"no Liberty file matches {pattern}")
    text = Path(paths[-1]).read_text()
    start = text.find(f"cell ({CELL})")
    if start < 0:
        raise CheckFailed(f"{CELL} not in {paths[-1]}")
    cell = text[start:text.find("\n  cell (", start + 1)]
    pin = cell[cell.find("pin (D)"):]
    block = re.search(r"timing_type : setup_rising;(.*?)internal_power", pin, re.S)
    if not block:
        raise CheckFailed(f"no setup_rising arc on {CELL}/D in {paths[-1]}")
    values = []
    for table in re.finditer(r"(rise|fall)_constraint.*?index_1 \(\"([^\"]*)\"\);\s*index_2 \(\"([^\"]*)\"\);"
                             r"\s*values \((.*?)\);", block.group(1), re.S):
        data_index = [float(value) for value in table.group(2).split(",")]
        clock_index = [float(value) for value in table.group(3).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", table.group(4))]
        values.append(interpolate(data_index, clock_index, rows, slew, slew))
    if len(values) != 2:
        raise CheckFailed(f"setup tables of {CELL}/D not read from {paths[-1]}")
    return max(values) * PS, Path(paths[-1]).name


def interpolate(first_index, second_index, rows, first, second):
    def locate(index, value):
        position = max(0, min(len(index) - 2, sum(1 for point in index if point <= value) - 1))
        share = (value - index[position]) / (index[position + 1] - index[position])
        return position, share
    row, row_share = locate(first_index, first)
    column, column_share = locate(second_index, second)
    low = rows[row][column] + column_share * (rows[row][column + 1] - rows[row][column])
    high = rows[row + 1][column] + column_share * (rows[row + 1][column + 1] - rows[row + 1][column])
    return low + row_share * (high - low)


def parse_crossing(text):
    fields = text.split(":")
    if len(fields) not in (3, 4):
        raise argparse.ArgumentTypeError(f"crossing '{text}' is not NAME:PERIOD_NS:DATA_MHZ[:RESOLUTION_PS]")
    try:
        resolution = float(fields[3]) * PS if len(fields) == 4 else None
        return fields[0], float(fields[1]) * 1e-9, float(fields[2]) * 1e6, resolution
    except ValueError:
        raise argparse.ArgumentTypeError(f"crossing '{text}' has a field that is not a number")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", default="ss,tt", help="comma list of " + ", ".join(CORNERS))
    parser.add_argument("--edges", default="rise,fall")
    parser.add_argument("--crossing", action="append", type=parse_crossing, default=[],
                        help="NAME:DEST_PERIOD_NS:DATA_TOGGLE_MHZ[:RESOLUTION_PS], repeatable")
    parser.add_argument("--build", default=os.path.join(tempfile.gettempdir(), "sync_mtbf"),
                        help="run folder outside the repository")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--reltol", type=float, default=1e-5)
    parser.add_argument("--abstol", type=float, default=1e-13)
    parser.add_argument("--vntol", type=float, default=1e-7)
    parser.add_argument("--chgtol", type=float, default=1e-16)
    parser.add_argument("--max-step", type=float, default=0.1e-12, help="seconds")
    parser.add_argument("--bisect-floor", type=float, default=3e-20, help="seconds of offset where bisection stops")
    parser.add_argument("--fit-floor", type=float, default=1e-18,
                        help="seconds, closest offset to the boundary in the fit")
    parser.add_argument("--per-decade", type=int, default=3, help="sweep points per decade of offset")
    parser.add_argument("--first-margin", type=float, default=10.0, help="ps past the normal delay for the first fit")
    parser.add_argument("--fit-margin", type=float, default=5.0,
                        help="first-fit tau past the normal delay for the final fit")
    parser.add_argument("--max-window", type=float, default=3000.0, help="ps after the edge")
    parser.add_argument("--run-timeout", type=float, default=300.0, help="seconds for one ngspice run")
    parser.add_argument("--load-ff", type=float, default=0.55, help="QN load when no load flop is used")
    parser.add_argument("--load-flop", action="store_true", help="load QN with a second flop's D pin")
    parser.add_argument("--setup-slew", type=float, default=20.0, help="ps, data and clock slew for the Liberty setup")
    arguments = parser.parse_args()

    corners = [corner for corner in arguments.corners.split(",") if corner]
    edges = [edge for edge in arguments.edges.split(",") if edge]
    if any(corner not in CORNERS for corner in corners) or any(edge not in ("rise", "fall") for edge in edges):
        parser.error("unknown corner or edge")
    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    template = (Path(__file__).resolve().parent / "sync_mtbf.sp").read_text()

    try:
        setups = {corner: liberty_setup(arguments.flow_home, corner, arguments.setup_slew) for corner in corners}
        cells = prepare_cells(arguments.pdk_root, build)
        cases = [Case(arguments, corner, edge, build, cells, template) for corner in corners for edge in edges]
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results = list(pool.map(Case.characterize, cases))
    except CheckFailed as error:
        print(f"FAIL {error}")
        return 1

    print(f"{CELL} extracted netlist, QN load "
          + (f"{CELL}/D" if arguments.load_flop else f"{arguments.load_ff:g} fF")
          + f", reltol {arguments.reltol:g}, max step {arguments.max_step / PS:g} ps")
    print(f"{'corner':<16} {'data':<5} {'tau ps':>7} {'T0 ps':>8} {'tcq ps':>7} {'slew ps':>8} {'runs':>5} "
          f"{'points':>6} {'log10 offset':>13} {'tcq range ps':>13} {'rms ps':>7} {'outliers':>8} {'tau 10 ps':>9}")
    for case in results:
        settings = case.settings
        label = f"{case.corner.upper()} {settings['vdd']:.2f} V {settings['temperature']} C"
        slews = f"{case.normal['clock_slew'] / PS:.0f}/{case.normal['data_slew'] / PS:.0f}"
        offsets = f"{case.span[0]:.1f} to {case.span[1]:.1f}"
        delays = f"{case.delays[0] / PS:.0f} to {case.delays[1] / PS:.0f}"
        print(f"{label:<16} {case.edge:<5} {case.tau / PS:>7.2f} {case.t0 / PS:>8.3g} "
              f"{case.normal['delay'] / PS:>7.1f} {slews:>8} {len(case.runs):>5} {case.points:>6} {offsets:>13} "
              f"{delays:>13} {case.rms / PS:>7.2f} {case.outliers:>8} {case.first_tau / PS:>9.2f}")
    print("slew is CLK/D 10-90 %, offset is |data offset - boundary| in s, "
          "tau 10 ps is the fit from 10 ps past the normal tcq")

    for corner in corners:
        group = [case for case in results if case.corner == corner]
        worse = max(group, key=lambda case: case.tau)
        normal = max(case.normal["delay"] for case in group)
        setup, library = setups[corner]
        print(f"\n{corner.upper()}: tau {worse.tau / PS:.2f} ps and T0 {worse.t0 / PS:.3g} ps (data {worse.edge}), "
              f"tcq {normal / PS:.1f} ps, setup {setup / PS:.1f} ps from {library} "
              f"at {arguments.setup_slew:g} ps slews")
        if not arguments.crossing:
            continue
        print(f"  {'crossing':<14} {'period ns':>9} {'data MHz':>9} {'t_r ps':>7} {'MTBF s':>10} "
              f"{'MTBF years':>11}  edge")
        for name, period, toggle, resolution in arguments.crossing:
            available = resolution if resolution is not None else period - normal - setup
            if available <= 0:
                print(f"FAIL {name}: no resolution time at {corner}")
                return 1
            clock = 1 / period
            mtbf, edge = min((math.exp(available / case.tau) / (case.t0 * clock * toggle), case.edge)
                             for case in group)
            print(f"  {name:<14} {period * 1e9:>9.4f} {toggle / 1e6:>9.1f} {available / PS:>7.1f} "
                  f"{mtbf:>10.3g} {mtbf / YEAR:>11.3g}  {edge}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
