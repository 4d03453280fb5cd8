#!/usr/bin/env python3
# ============================================================================
# hit_latency.py  Directed read hits, P0 to P6.5 in cclk cycles
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from reset_x import CheckFailure, read_spec, rtl_files, spoiled_sources  # noqa: E402

LIMIT_CYCLES = 8.0
LINES_PER_HEAD = 4

# A single AXI4 slave with one burst in flight each way, and a driver that
# sends each head in turn a miss and then a hit to the same line, one
# request at a time, so every hit is granted at once.
BENCH_BODY = """
  msc_top dut (.*);

  // AXI4 slave
  logic [3:0] read_id;
  logic [1:0] read_beats = 2'd0;
  logic       write_open = 1'b0;
  always @(posedge mclk) begin
    if (axi_arvalid && axi_arready) begin
      read_id <= axi_arid;
      read_beats <= 2'd2;
      axi_arready <= 1'b0;
    end else if (read_beats != 0 && (!axi_rvalid || axi_rready)) begin
      axi_rvalid <= 1'b1;
      axi_rid <= read_id;
      axi_rdata <= {8{32'hC0DE0000 | read_beats}};
      axi_rresp <= 2'd0;
      axi_rlast <= read_beats == 2'd1;
      read_beats <= read_beats - 2'd1;
    end else if (axi_rvalid && axi_rready) begin
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_arready <= 1'b1;
    end
    if (axi_wvalid && axi_wready && axi_wlast) begin
      write_open <= 1'b1;
    end
    if (write_open && !axi_bvalid) begin
      axi_bvalid <= 1'b1;
      axi_bid <= 4'd0;
      axi_bresp <= 2'd0;
      write_open <= 1'b0;
    end else if (axi_bvalid && axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // P0 entry of every Req, by head and tag, and DRS beats per head
  realtime entered [0:7][0:15];
  integer drs_beats [0:7];
  genvar probe;
  for (probe = 0; probe < 8; probe++) begin : g_probe
    initial drs_beats[probe] = 0;
    always @(posedge dut.g_column[probe].u_column.col_req_valid) begin
      entered[probe][dut.g_column[probe].u_column.col_req_tag[3:0]] = $realtime;
    end
  end
DRS_COUNTERS

  task automatic read_line(input integer head, input logic [45:0] address, input logic [15:0] tag,
                           output real cycles);
    realtime finish;
    integer beats;
    beats = drs_beats[head];
    head_request(head, address, tag);
    finish = 0;
    while (finish == 0) begin
      @(negedge cclk);
      #0.05;
      if (rsp_valid(head) && rsp_tag(head) == tag) finish = $realtime - 0.05;
    end
    cycles = (finish - entered[head][tag[3:0]]) / CCLK_PERIOD;
    while (drs_beats[head] < beats + 2) @(posedge cclk);
  endtask

  initial begin
    real cycles;
    real miss;
    real worst;
    real best;
    integer head;
    integer line;
    integer hits;
    logic [45:0] address;
    worst = 0;
    best = 1.0e9;
    hits = 0;
    #RESET_NS;
    RELEASE_RESETS
    wait_ready();
    for (head = 0; head < 8; head = head + 1) begin
      for (line = 0; line < LINES_PER_HEAD; line = line + 1) begin
        address = 46'h100 + 46'((head * LINES_PER_HEAD + line) * 8);
        read_line(head, address, 16'(2 * line), miss);
        read_line(head, address, 16'(2 * line + 1), cycles);
        $display("head %0d line %h: miss %0.2f, hit %0.2f cycles", head, address, miss, cycles);
        hits = hits + 1;
        if (cycles > worst) worst = cycles;
        if (cycles < best) best = cycles;
      end
    end
    $display("FIGURE hit_latency_cycles %0.2f", worst);
    $display("hits %0d, shortest %0.2f, longest %0.2f cycles", hits, best, worst);
    $display("bench done");
    $finish;
  end

  initial begin
    #TIMEOUT_NS;
    $display("bench timed out");
    $finish;
  end
endmodule
"""


def head_helpers():
    lines = []
    lines.append("  task automatic head_request(input integer head, input logic [45:0] address, input logic [15:0] tag);")
    lines.append("    case (head)")
    for head in range(8):
        lines.append(f"      {head}: begin")
        lines.append(f"        @(negedge hclk{head});")
        lines.append(f"        h{head}_req_opcode = 4'h1;")
        lines.append(f"        h{head}_req_meta = 2'b10;")
        lines.append(f"        h{head}_req_tag = tag;")
        lines.append(f"        h{head}_req_addr = address;")
        lines.append(f"        h{head}_req_valid = 1'b1;")
        lines.append(f"        @(posedge hclk{head});")
        lines.append(f"        while (!h{head}_req_ready) @(posedge hclk{head});")
        lines.append(f"        #0.05 h{head}_req_valid = 1'b0;")
        lines.append("      end")
    lines.append("    endcase")
    lines.append("  endtask")
    lines.append("")
    lines.append("  function automatic bit rsp_valid(input integer head);")
    lines.append("    case (head)")
    for head in range(8):
        lines.append(f"      {head}: return dut.u_port{head}.c_rsp_valid;")
    lines.append("    endcase")
    lines.append("    return 0;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic logic [15:0] rsp_tag(input integer head);")
    lines.append("    case (head)")
    for head in range(8):
        lines.append(f"      {head}: return dut.u_port{head}.c_rsp_tag;")
    lines.append("    endcase")
    lines.append("    return 0;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  task automatic wait_ready();")
    ready = " && ".join(f"h{head}_req_ready" for head in range(8))
    lines.append(f"    while (!({ready})) @(posedge cclk);")
    lines.append("  endtask")
    return lines


def write_bench(path, clocks, resets, ports):
    lines = ["`timescale 1ns/1ps", "module hit_latency_tb;"]
    lines.append(f"  localparam real CCLK_PERIOD = {clocks['cclk']};")
    lines.append(f"  localparam int LINES_PER_HEAD = {LINES_PER_HEAD};")
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    for reset in resets:
        lines.append(f"  logic {reset} = 1'b0;")
    for name, width in ports["input"].items():
        declared = f"[{width - 1}:0] " if width > 1 else ""
        ready = re.search(r"(ndr|drs|bisnp)_ready$", name) or name in ("axi_awready", "axi_wready", "axi_arready")
        lines.append(f"  logic {declared}{name} = {1 if ready else 0};")
    for name, width in ports["output"].items():
        declared = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  wire {declared}{name};")
    for index, (clock, period) in enumerate(clocks.items()):
        if clock == "tclk":
            continue
        lines.append(f"  initial begin #{0.037 * (index + 1):.3f}; forever #{period / 2:.4f} {clock} = ~{clock}; end")
    lines += head_helpers()
    body = BENCH_BODY.replace("RESET_NS", f"{max(resets.values())}")
    body = body.replace("RELEASE_RESETS", " ".join(f"{reset} = 1'b1;" for reset in resets))
    body = body.replace("TIMEOUT_NS", "200000")
    counters = [f"  always @(posedge hclk{head}) if (h{head}_drs_valid && h{head}_drs_ready) "
                f"drs_beats[{head}] = drs_beats[{head}] + 1;" for head in range(8)]
    body = body.replace("DRS_COUNTERS", "\n".join(counters))
    lines.append(body)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(options):
    os.makedirs(options.out, exist_ok=True)
    clocks, resets, ports, _, _ = read_spec()
    sources = spoiled_sources(options.case, rtl_files(), options.out)
    bench = os.path.join(options.out, "hit_latency_tb.sv")
    write_bench(bench, clocks, resets, ports)
    binary = os.path.join(options.out, "hit_latency_tb.vvp")
    with open(os.path.join(options.out, "build.log"), "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "hit_latency_tb"] + sources + [bench],
                                stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
    if result.returncode != 0:
        raise CheckFailure(f"iverilog failed, see {options.out}/build.log")
    try:
        result = subprocess.run(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        raise CheckFailure(f"simulation ran past {options.timeout} s")
    with open(os.path.join(options.out, "run.log"), "w") as log:
        log.write(result.stdout)
    match = re.search(r"FIGURE hit_latency_cycles ([0-9.]+)", result.stdout)
    if "bench done" not in result.stdout or not match:
        raise CheckFailure(f"simulation gave no figure, see {options.out}/run.log")
    for line in result.stdout.splitlines():
        if line.startswith("hits "):
            print(line)
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", help="a file from tests/cases/ that spoils a copy of the RTL")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    try:
        cycles = run(options)
    except CheckFailure as failure:
        print(f"CHECK FAIL: {failure}")
        print("HIT LATENCY FAIL: no figure")
        sys.exit(1)
    verdict = "PASS" if cycles <= LIMIT_CYCLES else "FAIL"
    print(f"HIT LATENCY {verdict}: {cycles:.2f} cycles measured, limit {LIMIT_CYCLES:g}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
