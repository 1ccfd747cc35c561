#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a netlist, in a bench written here."""

import argparse
import os
import re
import sys

CHAINS = 8
WINDOW = 256
HALF_PERIOD_NS = 25


def recorded_chains(path):
    """Each chain's flops in order, by the names that the netlist gives them."""
    chains = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if fields and fields[0] == "chain":
                chain = chains.setdefault(int(fields[1]), [])
            elif fields:
                chain.append(fields[0].replace("\\", ""))
    return chains


def instance_block(text, name):
    """The span of an instance's connections in a netlist."""
    match = re.search(r"\\" + re.escape(name) + r" \s*\((.*?)\);", text, re.DOTALL)
    if not match:
        match = re.search(r"\s" + re.escape(name) + r"\s*\((.*?)\);", text, re.DOTALL)
    if not match:
        sys.exit(f"the netlist has no instance {name}")
    return match.span(1)


def plant_faults(text, chains, fault_file):
    """Faults for the bench to find: a flop's scan input tied low, or taken from two flops back."""
    with open(fault_file) as faults:
        for line in faults:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind, chain, index = fields[0], int(fields[2]), int(fields[4])
            start, end = instance_block(text, chains[chain][index])
            pins = text[start:end]
            if kind == "tie":
                source = "1'b0"
            elif kind == "skip":
                first, last = instance_block(text, chains[chain][index - 2])
                source = re.search(r"\.Q\((.*?)\)", text[first:last]).group(1)
            else:
                sys.exit(f"unknown fault: {line.strip()}")
            pins = re.sub(r"\.SCD\((.*?)\)", lambda match: f".SCD({source})", pins)
            text = text[:start] + pins + text[end:]
    return text


def bench(lengths, cycles):
    expected = ", ".join(str(lengths[chain]) for chain in range(CHAINS))
    return f"""// Scan shift through every chain of the netlist
`timescale 1ns / 1ps

module scan_shift_bench;

  localparam int CHAINS = {CHAINS};
  localparam int CYCLES = {cycles};
  localparam int WINDOW = {WINDOW};
  localparam int EXPECTED [CHAINS] = '{{{expected}}};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] lfsr [CHAINS];

  mouflon_trk dut (
    .clk_dsp(clk),
    .clk_sys(clk),
    .rst_dsp_n(1'b1),
    .rst_sys_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .irq(),
    .smp_valid(1'b0),
    .smp_data(32'h0),
    .smp_mark(1'b0),
    .pkt_in_valid(1'b0),
    .pkt_in_ready(),
    .pkt_in_data(32'h0),
    .pkt_in_last(1'b0),
    .pkt_out_valid(),
    .pkt_out_ready(1'b0),
    .pkt_out_data(),
    .pkt_out_last()
  );

  always #{HALF_PERIOD_NS} clk = ~clk;

  // The length that a chain shows: the delay at which its output repeats its input over the window.
  function automatic int measured(int chain);
    for (int delay = 0; delay < CYCLES - WINDOW; delay++) begin
      int same;
      same = 0;
      for (int t = delay; t < delay + WINDOW; t++) begin
        if (seen[t][chain] === sent[t - delay][chain]) begin
          same++;
        end
      end
      if (same == WINDOW) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 + 32'h9E37_79B9 * chain;
    end

    // Inputs change on the falling edge, outputs are read just before the rising edge.
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {{lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]}};
        scan_in[chain] = lfsr[chain][0];
      end
      sent[t] = scan_in;
      #({HALF_PERIOD_NS} - 1);
      seen[t] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = measured(chain);
      if (length == EXPECTED[chain]) begin
        $display("chain %0d: %0d flops, as recorded", chain, length);
      end else if (length < 0) begin
        $display("chain %0d: broken, the output never repeats the input (%0d flops recorded)", chain, EXPECTED[chain]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, but %0d recorded", chain, length, EXPECTED[chain]);
        failures++;
      end
    end

    if (failures > 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the chains that placement recorded")
    parser.add_argument("--out", required=True, help="folder for the bench and its file list")
    parser.add_argument("--models", nargs="*", default=[], help="cell and SRAM models")
    parser.add_argument("--faults", help="faults to plant in a copy of the netlist")
    args = parser.parse_args()

    chains = recorded_chains(args.chains)
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"{args.chains} records chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    lengths = {chain: len(flops) for chain, flops in chains.items()}
    with open(args.netlist) as netlist:
        text = netlist.read()
    flops = len(re.findall(r"^\s*sky130_fd_sc_hd__se?df\w+\s", text, re.MULTILINE))
    if sum(lengths.values()) != flops:
        sys.exit(f"the chains hold {sum(lengths.values())} flops and the netlist has {flops} scan flops")

    os.makedirs(args.out, exist_ok=True)
    if args.faults:
        args.netlist = os.path.join(args.out, "faulty.v")
        with open(args.netlist, "w") as out:
            out.write(plant_faults(text, chains, args.faults))
    bench_file = os.path.join(args.out, "scan_shift_bench.sv")
    with open(bench_file, "w") as out:
        out.write(bench(lengths, max(lengths.values()) + WINDOW + 16))
    with open(os.path.join(args.out, "files.f"), "w") as out:
        for path in args.models + [args.netlist, bench_file]:
            out.write(os.path.abspath(path) + "\n")
    print(f"bench for {flops} scan flops in {CHAINS} chains: {bench_file}")


if __name__ == "__main__":
    main()
