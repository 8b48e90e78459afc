#!/usr/bin/env python3
"""Scan shift simulation of every chain in the final netlist."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
CHAIN = re.compile(r"^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)")
SUFFIXES = ("R", "L", "SL")


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            match = CHAIN.match(line)
            if match:
                chains.append((int(match.group(1)), match.group(2), int(match.group(3)), match.group(5)))
    return chains


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";", text.index("module ")) + 1:]
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        cells[name] = (master, {pin: net for pin, net in PIN.findall(pins)})
    return cells


def trace_chains(cells, count):
    # Follow each scan_in through buffers, inverters and scan flops to its scan_out.
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads.setdefault(net, []).append((name, pin))

    def next_stages(net, index, depth=0):
        found = []
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "SI" and master.startswith("SDF"):
                found.append((name, 0))
            elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master) and depth < 8:
                inverts = 1 if master.startswith(("INV", "CKINV")) else 0
                if pins.get("Y") == f"scan_out[{index}]":
                    found.append(("scan_out", inverts))
                else:
                    found.extend((target, inversions + inverts)
                                 for target, inversions in next_stages(pins["Y"], index, depth + 1))
        return found

    traced = {}
    for index in range(count):
        net = f"scan_in[{index}]"
        flops = inversions = 0
        seen = set()
        while True:
            stages = next_stages(net, index)
            if len(stages) != 1 or stages[0][0] in seen:
                print(f"chain {index}: FAIL, no single scan path from net {net} "
                      f"after {flops} flops ({len(stages)} found)")
                flops = None
                break
            name, inverts = stages[0]
            inversions += inverts
            if name == "scan_out":
                break
            seen.add(name)
            flops += 1
            inversions += 1
            net = cells[name][1]["QN"]
        traced[index] = (flops, inversions % 2 == 1)
    return traced


def break_link(netlist, flop, out):
    with open(netlist) as handle:
        text = handle.read()
    start = text.index(f"{flop} ")
    end = text.index(";", start)
    cell = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    copy = os.path.join(out, "broken_netlist.v")
    with open(copy, "w") as handle:
        handle.write(text[:start] + cell + text[end:])
    print(f"link into {flop} tied low in {copy}")
    return copy


def cell_models(model_dir, out_path):
    # The kit's models are for the R flavour only, so each module is repeated
    # for the L and SL flavours that the netlist also uses.
    text = ""
    for path in sorted(glob.glob(os.path.join(model_dir, "*.v"))):
        if os.path.basename(path) in ("dff.v", "empty.v"):
            continue
        with open(path) as handle:
            text += handle.read() + "\n"
    with open(out_path, "w") as handle:
        handle.write(text)
        modules = re.findall(r"^module .*?^endmodule", text, re.S | re.M)
        for suffix in SUFFIXES[1:]:
            for module in modules:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", module, count=1) + "\n")


def testbench(chains, traced, top, pattern_bits, seed):
    random.seed(seed)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append("  reg [15:0] scan_in = 16'h0;")
    lines.append("  wire [15:0] scan_out;")
    lines.append("  reg shift_clock = 1'b0;")
    lines.append("  integer failed = 0, passed = 0;")
    lines.append("")

    # One slow clock of 20 ns drives every clock pin, so all chains shift together
    lines.append("  always #10 shift_clock = ~shift_clock;")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append("    .clk_core(shift_clock), .core_rst_n(1'b1), .hclk(shift_clock), .hresetn(1'b1),")
    lines.append("    .clk_link(shift_clock), .link_rst_n(1'b1),")
    lines.append("    .host_rx_valid(1'b0), .host_rx_ready(), .host_rx_data(256'h0), .host_rx_sop(1'b0),")
    lines.append("    .host_rx_eop(1'b0), .host_rx_keep(8'h0), .host_tx_valid(), .host_tx_ready(1'b0),")
    lines.append("    .host_tx_data(), .host_tx_sop(), .host_tx_eop(), .host_tx_keep(),")
    lines.append("    .ahb_hsel(1'b0), .ahb_haddr(14'h0), .ahb_htrans(2'b0), .ahb_hwrite(1'b0), .ahb_hsize(3'b0),")
    lines.append("    .ahb_hwdata(32'h0), .ahb_hready(1'b1), .ahb_hreadyout(), .ahb_hrdata(), .ahb_hresp(),")
    lines.append("    .rx_fclk({4{shift_clock}}), .rx_data(64'h0), .rx_frame(4'h0), .tx_fclk(), .tx_data(), .tx_frame(),")
    lines.append("    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));")
    lines.append("")

    # Bit k enters before rising edge k and reaches scan_out after edge k + length - 1
    for index, clock, length in chains:
        flops, inverted = traced[index]
        bits = "".join(random.choice("01") for _ in range(pattern_bits))
        lines.append(f"  // chain {index}: {clock}, {length} flops, scan_out {'inverted' if inverted else 'true'}")
        lines.append(f"  initial begin : chain_{index}")
        lines.append(f"    reg [0:{pattern_bits - 1}] pattern;")
        lines.append("    integer errors, shift;")
        lines.append(f"    pattern = {pattern_bits}'b{bits};")
        lines.append("    errors = 0;")
        lines.append(f"    scan_in[{index}] = pattern[0];")
        lines.append(f"    for (shift = 0; shift < {length - 1 + pattern_bits}; shift = shift + 1) begin")
        lines.append("      @(negedge shift_clock);")
        lines.append(f"      if (shift >= {length - 1} && scan_out[{index}] !== (pattern[shift - {length - 1}] ^ 1'b{int(inverted)}))")
        lines.append("        errors = errors + 1;")
        lines.append(f"      scan_in[{index}] = shift + 1 < {pattern_bits} ? pattern[shift + 1] : 1'b0;")
        lines.append("    end")
        lines.append("    if (errors == 0) begin")
        lines.append("      passed = passed + 1;")
        lines.append(f"      $display(\"chain {index} ({clock}, {length} flops): PASS\");")
        lines.append("    end else begin")
        lines.append("      failed = failed + 1;")
        lines.append(f"      $display(\"chain {index} ({clock}, {length} flops): FAIL, %0d of {pattern_bits} bits wrong\", errors);")
        lines.append("    end")
        lines.append("  end")
        lines.append("")

    longest = max(length for _, _, length in chains) + pattern_bits
    lines.append("  initial begin")
    lines.append(f"    #({longest} * 20 + 100);")
    lines.append("    $display(\"scan shift: %0d passed, %0d failed\", passed, failed);")
    lines.append(f"    if (failed != 0 || passed != {len(chains)}) $fatal(1, \"scan shift failed\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--top", default="perentie_psa")
    parser.add_argument("--out", default="build/scan_shift")
    parser.add_argument("--bits", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-link", metavar="CHAIN", type=int,
                        help="tie low, in a copy of the netlist, the SI of the flop listed last for this chain")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    listed = read_chains(args.chains)
    if not listed:
        sys.exit(f"no chains in {args.chains}")
    chains = [(index, clock, length) for index, clock, length, _ in listed]

    # The chain file escapes brackets, the netlist escapes the whole name
    if args.break_link is not None:
        last = {chain[0]: chain[3] for chain in listed}[args.break_link]
        flop = "\\" + last.replace("\\[", "[").replace("\\]", "]")
        args.netlist = break_link(args.netlist, flop, args.out)

    # Path and polarity of every chain in the netlist
    cells = read_netlist(args.netlist)
    traced = trace_chains(cells, len(chains))
    broken = 0
    for index, clock, length in chains:
        flops, inverted = traced[index]
        # Every link inverts, so a chain that can't be traced is taken as inverted when its length is odd
        if flops is None:
            traced[index] = (None, length % 2 == 1)
            broken += 1
            continue
        print(f"chain {index}: {flops} scan flops in the netlist, {length} listed, "
              f"scan_out {'inverted' if inverted else 'true'}")
        if flops != length:
            print(f"chain {index}: FAIL, {flops} flops in the netlist against {length} listed")
            broken += 1

    # Testbench and cell models
    models = os.path.join(args.out, "asap7_cells.v")
    cell_models(args.cells, models)
    bench = os.path.join(args.out, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(chains, traced, args.top, args.bits, args.seed))

    # Compile and run
    binary = os.path.join(args.out, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-gno-specify", "-o", binary, "-s", "scan_shift_tb",
                       bench, args.netlist, models] + args.macros
    result = subprocess.run(compile_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        sys.exit("scan shift: testbench did not compile")
    result = subprocess.run(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    output = result.stdout
    print("\n".join(line for line in output.splitlines() if line.startswith(("chain", "scan shift", "FATAL", "ERROR"))))
    if broken or result.returncode != 0 or f"scan shift: {len(chains)} passed, 0 failed" not in output:
        sys.exit(1)


if __name__ == "__main__":
    main()
