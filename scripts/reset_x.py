#!/usr/bin/env python3
# ============================================================================
# reset_x.py  Control outputs known after every reset, Icarus
# ============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys

SPEC = "doc/interface.rst"
HEADS = 8

# Pure data travels beside a valid. These names carry control: valids,
# readies, credits, errors, status and the head reset flag.
CONTROL = re.compile(r"(_valid|_ready|_credit|_error|_head_rst|_stat_\w+)$|^fatal_error$")
AXI_CONTROL = re.compile(r"(valid|ready)$")


class CheckFailure(Exception):
    pass


# ----------------------------------------------------------------------------
# Interface specification
# ----------------------------------------------------------------------------

def spec_sections(text):
    sections = {}
    current = None
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if index + 1 < len(lines) and re.match(r"^[-=]{3,}$", lines[index + 1]) and \
           re.match(r"^[0-9]+(\.[0-9]+)?\s", line):
            current = line.split()[0]
            sections[current] = []
        elif current:
            sections[current].append(line)
    return sections


def table_rows(lines):
    rows = []
    for line in lines:
        match = re.match(r"^``([^`]+)``\s+(\S+)\s+(\S+)", line)
        if match:
            rows.append(match.groups())
    return rows


def expand(name):
    match = re.match(r"^(\D+)(\d+)-(\d+)(\w*)$", name)
    if match:
        stem, first, last, tail = match.groups()
        return [f"{stem}{i}{tail}" for i in range(int(first), int(last) + 1)]
    match = re.match(r"^(\D+?)(\d+)(_\w+)-(\d+)$", name)
    if match:
        stem, first, tail, last = match.groups()
        return [f"{stem}{i}{tail}" for i in range(int(first), int(last) + 1)]
    return [name]


def read_spec():
    with open(SPEC) as handle:
        sections = spec_sections(handle.read())
    for needed in ("2.1", "2.2", "3.2", "7.2", "8", "9"):
        if needed not in sections:
            raise CheckFailure(f"{SPEC} has no section {needed}")

    clocks = {}
    for name, period, _ in table_rows(sections["2.1"]):
        for clock in expand(name):
            clocks[clock] = float(period)
    resets = {}
    for name, length, unit in table_rows(sections["2.2"]):
        if unit != "ns":
            raise CheckFailure(f"reset length of {name} is not in ns")
        for reset in expand(name):
            resets[reset] = float(length)
    for needed in [f"hclk{h}" for h in range(HEADS)] + ["cclk", "mclk", "pclk"]:
        if needed not in clocks:
            raise CheckFailure(f"no period for {needed} in section 2.1")
    for needed in [f"rst_h{h}_n" for h in range(HEADS)] + ["rst_c_n", "rst_m_n"]:
        if needed not in resets:
            raise CheckFailure(f"no minimum length for {needed} in section 2.2")

    ports = {"input": {}, "output": {}}
    controls = []
    rows = [(f"h{head}_{name}", direction, width)
            for name, direction, width in table_rows(sections["3.2"]) for head in range(HEADS)]
    rows += [(name, direction, width) for name, direction, width in table_rows(sections["8"])]
    rows += [(name, direction, width) for name, direction, width in table_rows(sections["9"])]
    for name, direction, width in rows:
        kind = "output" if direction == "out" else "input"
        ports[kind][name] = int(width)
        pattern = AXI_CONTROL if name.startswith("axi_") else CONTROL
        if kind == "output" and pattern.search(name):
            controls.append(name)
    partition = []
    for name, direction, width in table_rows(sections["7.2"]):
        if direction == "out" and CONTROL.search(name):
            partition.append(name)
    return clocks, resets, ports, controls, partition


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def input_value(name, width):
    if re.search(r"(ndr|drs|bisnp)_ready$", name) or name in ("axi_awready", "axi_wready", "axi_arready"):
        return "1'b1"
    return f"{width}'d0"


def write_bench(path, clocks, resets, ports, controls, partition, window_ns):
    watched = [(name, name) for name in controls]
    for head in range(HEADS):
        watched += [(f"u_port{head}.{name}", f"dut.u_port{head}.{name}") for name in partition]

    lines = ["`timescale 1ns/1ps", "module reset_x_tb;"]
    for clock in clocks:
        if clock != "tclk":
            lines.append(f"  logic {clock} = 1'b0;")
    for reset in resets:
        lines.append(f"  logic {reset} = 1'b0;")
    for name, width in ports["input"].items():
        declared = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {declared}{name} = {input_value(name, width)};")
    for name, width in ports["output"].items():
        declared = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  wire {declared}{name};")
    lines.append("  logic tclk = 1'b0;")
    lines.append("  logic checking = 1'b0;")
    lines.append("  integer misses = 0;")
    lines.append("  string phase = \"none\";")
    lines.append("  realtime released = 0;")
    lines.append("")

    # Clocks, each with its own phase so the domains drift apart
    for index, (clock, period) in enumerate(clocks.items()):
        if clock == "tclk":
            continue
        offset = 0.037 * (index + 1)
        lines.append(f"  initial begin #{offset:.3f}; forever #{period / 2:.4f} {clock} = ~{clock}; end")
    lines.append("")

    lines.append("  msc_top dut (.*);")
    lines.append("")

    lines.append(f"  bit seen [{len(watched)}];")
    lines.append("  always #0.05 begin")
    lines.append("    if (checking) begin")
    for index, (label, reference) in enumerate(watched):
        lines.append(f"      if (!seen[{index}] && $isunknown({reference})) begin")
        lines.append(f"        seen[{index}] = 1;")
        lines.append("        misses = misses + 1;")
        lines.append(f'        $display("unknown %s = %b in phase %s, %0.2f ns after release", "{label}", '
                     f"{reference}, phase, $realtime - released);")
        lines.append("      end")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    longest = max(resets.values())
    lines.append("  task automatic after_release(input string name);")
    lines.append("    phase = name;")
    lines.append("    released = $realtime;")
    lines.append("    checking = 1'b1;")
    lines.append(f"    #{window_ns};")
    lines.append('    $display("phase %s done, misses %0d", name, misses);')
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    #{longest};")
    for reset in resets:
        lines.append(f"    {reset} = 1'b1;")
    lines.append('    after_release("all");')
    for reset, length in resets.items():
        lines.append(f"    {reset} = 1'b0;")
        lines.append(f"    #{length};")
        lines.append(f"    {reset} = 1'b1;")
        lines.append(f'    after_release("{reset}");')
    for reset in resets:
        lines.append(f"    {reset} = 1'b0;")
    lines.append(f"    #{longest};")
    for reset in resets:
        lines.append(f"    {reset} = 1'b1;")
    lines.append('    after_release("all again");')
    lines.append(f'    $display("watched %0d control outputs, %0d unknown", {len(watched)}, misses);')
    lines.append('    $display("bench done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return watched


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def rtl_files():
    with open("design.json") as handle:
        design = json.load(handle)
    files = []
    for pattern in design["files"] + [f for f in design["bench"]["files"] if f.startswith("models/")]:
        matched = sorted(glob.glob(pattern))
        if not matched:
            raise CheckFailure(f"design.json names {pattern}, which matches nothing")
        files += matched
    return files


# A case from tests/cases/ edits a copy of the RTL, which is then simulated
# in place of the original.
def spoiled_sources(case, sources, out):
    if not case:
        return sources
    spoil = {}
    with open(case) as handle:
        exec(compile(handle.read(), case, "exec"), spoil)
    texts = {}
    for path in sources:
        with open(path) as handle:
            texts[path] = handle.read()
    changed = spoil["spoil"](dict(texts))
    if all(changed[path] == texts[path] for path in sources):
        raise CheckFailure(f"{case} changes nothing")
    copied = []
    for path in sources:
        target = os.path.join(out, "rtl", path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(changed[path])
        copied.append(target)
    return copied


def run(options):
    os.makedirs(options.out, exist_ok=True)
    clocks, resets, ports, controls, partition = read_spec()
    print(f"specification: {len(controls)} control outputs at the top, {len(partition)} per partition, "
          f"resets {', '.join(f'{r} {l:g} ns' for r, l in resets.items())}")

    sources = spoiled_sources(options.case, rtl_files(), options.out)

    bench = os.path.join(options.out, "reset_x_tb.sv")
    watched = write_bench(bench, clocks, resets, ports, controls, partition, options.window)
    binary = os.path.join(options.out, "reset_x_tb.vvp")
    build = ["iverilog", "-g2012", "-o", binary, "-s", "reset_x_tb"] + sources + [bench]
    with open(os.path.join(options.out, "build.log"), "w") as log:
        result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
    if result.returncode != 0:
        raise CheckFailure(f"iverilog failed, see {options.out}/build.log")
    try:
        result = subprocess.run(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        raise CheckFailure(f"simulation ran past {options.timeout} s")
    with open(os.path.join(options.out, "run.log"), "w") as log:
        log.write(result.stdout)
    if "bench done" not in result.stdout:
        raise CheckFailure(f"simulation stopped early, see {options.out}/run.log")

    misses = 0
    for line in result.stdout.splitlines():
        if line.startswith("unknown "):
            misses += 1
            print(f"CHECK FAIL: {line}")
        elif line.startswith("phase "):
            print(f"check {line}")
    print(f"watched {len(watched)} control outputs for {options.window} ns after each release")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", help="a file from tests/cases/ that spoils a copy of the RTL")
    parser.add_argument("--window", type=int, default=300, help="ns watched after each release")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    try:
        status = run(options)
    except CheckFailure as failure:
        print(f"CHECK FAIL: {failure}")
        status = 1
    print(f"RESET X {'PASS' if status == 0 else 'FAIL'}: msc_top with its partitions")
    sys.exit(status)


if __name__ == "__main__":
    main()
