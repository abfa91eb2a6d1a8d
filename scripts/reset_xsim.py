#!/usr/bin/env python3
"""Four-state simulation of dbf_top in which no control output may be unknown after either reset."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import read_blocks, read_modules, trace  # noqa: E402

BENCH = """`timescale 1ps/1ps
module reset_xsim_bench;
  reg clk = 0;
  reg cfg_clk = 0;
  reg rst_n = 0;
  reg cfg_rst_n = 0;
  reg [63:0] sample_i = 0;
  reg [63:0] sample_q = 0;
  reg [79:0] up_sum = 0;
  reg up_valid = 0;
  reg cfg_req = 0;
  reg cfg_write = 0;
  reg [11:0] cfg_addr = 0;
  reg [31:0] cfg_wdata = 0;
  reg test_mode = 0;
  reg scan_en = 0;
  reg [6:0] scan_in = 0;
  wire [79:0] dn_sum;
  wire dn_valid;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [6:0] scan_out;
  integer clk_half = 417;
  integer unknown_valid = 0;
  integer unknown_ack = 0;
  integer unknown_scan = 0;
  integer wrong = 0;
  integer index;
  reg watch = 0;
  reg watch_scan = 0;
  reg [8*16-1:0] phase = "power-up";

  dbf_top dut (.clk(clk), .rst_n(rst_n), .sample_i(sample_i), .sample_q(sample_q), .up_sum(up_sum),
    .up_valid(up_valid), .dn_sum(dn_sum), .dn_valid(dn_valid), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));

  always #(clk_half) clk = ~clk;
  always #5000 cfg_clk = ~cfg_clk;

  // traffic
  always @(negedge clk) if (!test_mode) begin
    sample_i = {$random, $random};
    sample_q = {$random, $random};
    up_sum = {$random, $random, $random};
    up_valid = 1;
  end

  // control outputs, sampled between edges
  always @(negedge clk) if (watch && dn_valid !== 1'b0 && dn_valid !== 1'b1) begin
    if (unknown_valid == 0) $display("X dn_valid at %0t ps, %0s", $time, phase);
    unknown_valid = unknown_valid + 1;
  end
  always @(negedge cfg_clk) if (watch && cfg_ack !== 1'b0 && cfg_ack !== 1'b1) begin
    if (unknown_ack == 0) $display("X cfg_ack at %0t ps, %0s", $time, phase);
    unknown_ack = unknown_ack + 1;
  end
  always @(negedge clk) if (watch_scan && ^scan_out === 1'bx) begin
    if (unknown_scan == 0) $display("X scan_out %b at %0t ps", scan_out, $time);
    unknown_scan = unknown_scan + 1;
  end

  task cycles(input integer count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // 4-phase access
  task request(input write, input [11:0] address, input [31:0] data);
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1;
  endtask

  // A missing acknowledge is counted after 40 cfg_clk cycles, so the bench
  // never hangs on an unknown cfg_ack.
  task finish_request;
    index = 0;
    while (cfg_ack !== 1'b1 && index < 40) begin
      @(negedge cfg_clk);
      index = index + 1;
    end
    if (cfg_ack !== 1'b1) begin
      $display("no acknowledge at %0t ps, %0s", $time, phase);
      wrong = wrong + 1;
    end else if (!cfg_write) begin
      $display("read %h from %h, %0s", cfg_rdata, cfg_addr, phase);
      if (^cfg_rdata === 1'bx) wrong = wrong + 1;
    end
    cfg_req = 0;
    index = 0;
    while (cfg_ack !== 1'b0 && index < 40) begin
      @(negedge cfg_clk);
      index = index + 1;
    end
  endtask

  initial begin
    // power-up with both resets asserted and every enable idle
    cycles(4);
    watch = 1;
    cycles(4);
    cfg_rst_n = 1;
    cycles(2);
    rst_n = 1;
    cycles(4);
    phase = "traffic";
    request(1, 12'h020, 32'h0100);
    finish_request;
    request(0, 12'h000, 0);
    finish_request;

    // rst_n alone, with a read in flight
    phase = "rst_n alone";
    request(0, 12'h020, 0);
    cycles(2);
    rst_n = 0;
    cycles(6);
    rst_n = 1;
    finish_request;
    request(1, 12'h030, 32'h0080_0100);
    finish_request;

    // cfg_rst_n alone, with a write in flight
    phase = "cfg_rst_n alone";
    request(1, 12'h021, 32'h0200);
    cycles(2);
    cfg_rst_n = 0;
    cycles(6);
    cfg_rst_n = 1;
    finish_request;
    request(0, 12'h021, 0);
    finish_request;
    cycles(4);

    // shift mode: both clocks at 100 MHz, resets driven directly
    watch = 0;
    phase = "shift";
    clk_half = 5000;
    test_mode = 1;
    scan_en = 1;
    up_valid = 0;
    @(negedge clk);
    rst_n = 0;
    cfg_rst_n = 0;
    repeat (4) @(negedge clk);
    rst_n = 1;
    cfg_rst_n = 1;
    repeat (FLUSH) @(negedge clk);
    watch_scan = 1;
    repeat (16) @(negedge clk);

    $display("unknown samples: dn_valid %0d, cfg_ack %0d, scan_out %0d; failed accesses %0d",
             unknown_valid, unknown_ack, unknown_scan, wrong);
    if (unknown_valid + unknown_ack + unknown_scan + wrong == 0) $display("RESET XSIM PASS");
    else $display("RESET XSIM FAIL");
    $finish;
  end
endmodule
"""


def longest_chain(netlist, blocks):
    """Scan flops on the longest stitched chain, or 0 for a netlist without chains."""
    modules = read_modules(netlist)
    if "dbf_top" not in modules:
        sys.exit(f"reset_xsim: dbf_top is not in {netlist}")
    top = modules["dbf_top"]
    chains = read_blocks(blocks, verbose=False)
    lengths = [trace(top, chains, chain)[0] for chain in range(top.ports["scan_in"][1])]
    return max((found[0] for found in lengths if found), default=0)


parser = argparse.ArgumentParser()
parser.add_argument("--sources", nargs="+", required=True, help="RTL, or cell and macro models")
parser.add_argument("--netlist", help="dbf_top gate netlist")
parser.add_argument("--block", nargs="*", default=[], help="netlists of the blocks that it instantiates")
parser.add_argument("--out", required=True)
parser.add_argument("--timeout", type=int, default=7200)
args = parser.parse_args()

inputs = [*args.sources, *args.block] + ([args.netlist] if args.netlist else [])
for path in inputs:
    if not Path(path).is_file():
        sys.exit(f"reset_xsim: missing input {path}")

work = Path(args.out)
work.mkdir(parents=True, exist_ok=True)
flush = longest_chain(args.netlist, args.block) + 8 if args.netlist else 8
print(f"reset_xsim: scan_out is checked after {flush} shift cycles")
(work / "bench.sv").write_text(BENCH.replace("FLUSH", str(flush)))

build = subprocess.run(["iverilog", "-g2012", "-o", str(work / "bench.vvp"), "-s", "reset_xsim_bench",
                        str(work / "bench.sv"), *inputs], capture_output=True, text=True)
if build.returncode != 0:
    errors = [line for line in build.stderr.splitlines() if "sorry:" not in line]
    sys.exit("reset_xsim: Icarus build failed\n" + "\n".join(errors[:20]))
log = work / "run.log"
try:
    with open(log, "w") as output:
        subprocess.run(["vvp", "-n", str(work / "bench.vvp")], stdout=output, stderr=subprocess.STDOUT,
                       timeout=args.timeout)
except subprocess.TimeoutExpired:
    sys.exit(f"reset_xsim: no result within {args.timeout} s, see {log}")
lines = log.read_text().splitlines()

for line in lines:
    if re.match(r"(X |no acknowledge|read |unknown samples|RESET XSIM)", line):
        print(line)
verdicts = [line for line in lines if line.startswith("RESET XSIM ")]
if verdicts != ["RESET XSIM PASS"]:
    if not verdicts:
        print(f"RESET XSIM FAIL: the bench gave no verdict, see {log}")
    sys.exit(1)
