#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan chain flush simulation on final netlists
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_COMBINATIONAL = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
                     "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
SRAM_ENABLES = {"fakeram7_256x256": ("ce_in", "we_in"), "fakeram7_64x256": ("ce_in", "we_in"),
                "fakeregfile_64x64": ("wen_in", "ren_in")}
CELL_NAME = re.compile(r"^(.*)_ASAP7_75t_(L|R|SL)$")
CHECK_CYCLES = 256


class CheckFailure(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[bBhHdD][0-9a-fA-FxXzZ_]+|[0-9]+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(text, modules):
    tokens = tokenize(text)
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(unescape(tokens[position + 1]))
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        statement = []
        while tokens[position] != "endmodule":
            token = tokens[position]
            position += 1
            if token == ";":
                parse_statement(module, statement)
                statement = []
            else:
                statement.append(token)
        position += 1
        modules[module.name] = module


def parse_range(tokens, index):
    if index < len(tokens) and tokens[index] == "[":
        high = int(tokens[index + 1])
        low = int(tokens[index + 3])
        return (high, low), index + 5
    return None, index


def parse_statement(module, tokens):
    if not tokens:
        return
    keyword = tokens[0]
    if keyword in ("input", "output", "inout", "wire"):
        span, index = parse_range(tokens, 1)
        for token in tokens[index:]:
            if token == ",":
                continue
            name = unescape(token)
            if span:
                module.ranges[name] = span
            if keyword != "wire":
                module.direction[name] = keyword
                module.ports.append(name)
        return
    if keyword == "assign":
        equal = tokens.index("=")
        left = expression_bits(module, tokens[1:equal])
        right = expression_bits(module, tokens[equal + 1:])
        for target, source in zip(left, right):
            module.assigns.append((target, source))
        return
    cell = unescape(tokens[0])
    index = 1
    if tokens[index] == "#":
        raise CheckFailure(f"parameterised instance of {cell} in {module.name}")
    name = unescape(tokens[index])
    index += 2
    connections = {}
    while index < len(tokens) and tokens[index] != ")":
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != ".":
            raise CheckFailure(f"unread connection in {module.name}/{name}: {' '.join(tokens[index:index + 5])}")
        pin = unescape(tokens[index + 1])
        depth = 0
        start = index + 3
        index = start
        while True:
            if tokens[index] == "(":
                depth += 1
            elif tokens[index] == ")":
                if depth == 0:
                    break
                depth -= 1
            index += 1
        connections[pin] = expression_bits(module, tokens[start:index])
        index += 1
    module.instances.append(Instance(cell, name, connections))


def expression_bits(module, tokens):
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        part = []
        for token in tokens[1:-1]:
            if token == ",":
                bits += expression_bits(module, part)
                part = []
            else:
                part.append(token)
        bits += expression_bits(module, part)
        return bits
    if "'" in tokens[0]:
        match = re.match(r"([0-9]+)'([bh])([0-9a-fA-F]+)", tokens[0])
        if not match:
            raise CheckFailure(f"unread constant {tokens[0]}")
        width = int(match.group(1))
        value = int(match.group(3), 2 if match.group(2) == "b" else 16)
        return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
    name = unescape(tokens[0])
    if len(tokens) == 1:
        return module.bits(name)
    if tokens[1] == "[" and len(tokens) == 4:
        return [f"{name}[{tokens[2]}]"]
    if tokens[1] == "[" and len(tokens) == 6:
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    raise CheckFailure(f"unread expression in {module.name}: {' '.join(tokens)}")


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def cell_base(cell):
    match = CELL_NAME.match(cell)
    return match.group(1) if match else None


def cell_kind(cell):
    base = cell_base(cell)
    if base is None:
        return None
    for prefix, kind in (("SDFH", "rise"), ("SDFL", "fall"), ("DLL", "open_low"), ("DHL", "open_high"),
                         ("BUF", "buffer"), ("HB", "buffer"), ("INV", "inverter"), ("CKINV", "inverter")):
        if base.startswith(prefix):
            return kind
    return "logic"


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.loads = {}
        for name, module in modules.items():
            loads = {}
            for instance in module.instances:
                for pin, bits in instance.connections.items():
                    if instance.cell in modules:
                        child = modules[instance.cell]
                        if child.direction.get(pin) != "input":
                            continue
                        for bit, child_bit in zip(bits, child.bits(pin)):
                            loads.setdefault(bit, []).append(("port", instance, child_bit))
                        continue
                    kind = cell_kind(instance.cell)
                    if (kind in ("buffer", "inverter") and pin == "A") or \
                       (kind in ("rise", "fall") and pin == "SI") or \
                       (kind in ("open_low", "open_high") and pin == "D"):
                        loads.setdefault(bits[0], []).append(("cell", instance, pin))
            for target, source in module.assigns:
                loads.setdefault(source, []).append(("assign", target, None))
            self.loads[name] = loads
        self.outputs = {}

    def output_bits(self, module):
        if module.name not in self.outputs:
            outputs = set()
            for port in module.ports:
                if module.direction[port] == "output":
                    outputs.update(module.bits(port))
            self.outputs[module.name] = outputs
        return self.outputs[module.name]

    # From one net, through buffers, inverters, assigns and hierarchy, to
    # the next chain element. Returns (element, path, inverted) where the
    # element is a cell instance, or the top's output port bit.
    def next_element(self, path, net):
        found = []
        pending = [(tuple(path), net, False)]
        seen = set()
        while pending:
            here, bit, inverted = pending.pop()
            if (here, bit) in seen:
                continue
            seen.add((here, bit))
            module = self.module_at(here)
            for kind, item, pin in self.loads[module.name].get(bit, []):
                if kind == "assign":
                    pending.append((here, item, inverted))
                elif kind == "port":
                    pending.append((here + (item,), pin, inverted))
                elif cell_kind(item.cell) in ("buffer", "inverter"):
                    flip = cell_kind(item.cell) == "inverter"
                    pending.append((here, item.connections["Y"][0], inverted != flip))
                else:
                    found.append((item, here, inverted))
            if bit in self.output_bits(module):
                if not here:
                    if port_of(bit) == "scan_out":
                        found.append((bit, here, inverted))
                else:
                    outer = self.outer_bit(here, bit)
                    if outer is not None:
                        pending.append((here[:-1], outer, inverted))
        return found

    def module_at(self, path):
        module = self.modules[self.top]
        for instance in path:
            module = self.modules[instance.cell]
        return module

    def outer_bit(self, path, bit):
        instance = path[-1]
        child = self.modules[instance.cell]
        port = port_of(bit)
        for outer, inner in zip(instance.connections.get(port, []), child.bits(port)):
            if inner == bit:
                return outer
        return None


def port_of(bit):
    return bit.split("[")[0]


def trace_chain(design, scan_in, scan_out):
    stages = []
    path = ()
    net = scan_in
    inversions = 0
    visited = set()
    while True:
        found = design.next_element(path, net)
        if not found:
            raise CheckFailure(f"{scan_in}: chain ends after {len(stages)} elements at net {net} "
                               f"in {'/'.join(i.name for i in path) or 'top'}")
        if len(found) > 1:
            names = [f if isinstance(f, str) else f.name for f, _, _ in found]
            raise CheckFailure(f"{scan_in}: chain forks after {len(stages)} elements into {names[:4]}")
        element, path, inverted = found[0]
        inversions += inverted
        if isinstance(element, str):
            if element != scan_out:
                raise CheckFailure(f"{scan_in}: chain reaches {element}, not {scan_out}")
            return stages, inversions % 2
        key = (path, element.name)
        if key in visited:
            raise CheckFailure(f"{scan_in}: chain loops at {element.name}")
        visited.add(key)
        kind = cell_kind(element.cell)
        stages.append((kind, "/".join(i.name for i in path + (element,))))
        if kind in ("rise", "fall"):
            inversions += 1
            net = element.connections["QN"][0]
        else:
            net = element.connections["Q"][0]


# Cycles from a bit driven on scan_in after rising edge 0 to the cycle in
# which it is sampled at scan_out, just ahead of the next rising edge.
def shift_latency(stages):
    time = 0.0
    for kind, _ in stages:
        whole = int(time)
        fraction = time - whole
        if kind == "rise":
            time = whole + 1.0
        elif kind == "fall":
            time = whole + 0.5 if fraction < 0.5 else whole + 1.5
        elif kind == "open_low":
            time = time if fraction >= 0.5 else whole + 0.5
        elif kind == "open_high":
            time = time if fraction < 0.5 and time > whole else whole + 1.0
    return int(time)


def scan_flops(design, module_name, prefix=""):
    flops = []
    for instance in design.modules[module_name].instances:
        if instance.cell in design.modules:
            flops += scan_flops(design, instance.cell, f"{prefix}{instance.name}/")
        elif cell_kind(instance.cell) in ("rise", "fall"):
            flops.append(prefix + instance.name)
    return flops


def sram_macros(design, module_name, prefix=""):
    macros = []
    for instance in design.modules[module_name].instances:
        if instance.cell in design.modules:
            macros += sram_macros(design, instance.cell, f"{prefix}{instance.name}/")
        elif instance.cell in SRAM_ENABLES:
            macros.append((prefix + instance.name, instance.cell))
    return macros


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's sequential models are UDP tables, which Verilator does not read,
# so these are written here. Scan flops keep only QN, as in the library.
SEQUENTIAL_MODELS = {
    "SDFH": """module {name} (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
""",
    "SDFL": """module {name} (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule
""",
    "DFFHQN": """module {name} (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule
""",
    "DFFLQN": """module {name} (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= ~D;
endmodule
""",
    "ICG": """module {name} (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""",
    "DLL": """module {name} (output reg Q, input D, input CLK);
  always @* if (!CLK) Q = D;
endmodule
""",
    "DHL": """module {name} (output reg Q, input D, input CLK);
  always @* if (CLK) Q = D;
endmodule
""",
}

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP", "FILLERxp5")


def kit_combinational_models():
    models = {}
    for file_name in KIT_COMBINATIONAL:
        path = os.path.join(KIT_MODELS, file_name)
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
        for match in re.finditer(r"^module\s+(\S+)_ASAP7_75t_R\b.*?^endmodule", text, flags=re.S | re.M):
            models[match.group(1)] = match.group(0)
    return models


def write_models(design, path):
    used = set()
    for module in design.modules.values():
        for instance in module.instances:
            if instance.cell not in design.modules:
                used.add(instance.cell)
    combinational = kit_combinational_models()
    texts = []
    unknown = []
    for cell in sorted(used):
        match = CELL_NAME.match(cell)
        if not match:
            continue
        base, flavour = match.groups()
        family = next((f for f in ("SDFH", "SDFL", "DFFHQN", "DFFLQN", "ICG", "DLL", "DHL") if base.startswith(f)), None)
        if family:
            texts.append(SEQUENTIAL_MODELS[family].format(name=cell))
        elif base in combinational:
            texts.append(combinational[base].replace(f"{base}_ASAP7_75t_R", cell))
        elif base.startswith(PHYSICAL_ONLY):
            texts.append(f"module {cell};\nendmodule\n")
        else:
            unknown.append(cell)
    if unknown:
        raise CheckFailure(f"no model for {', '.join(unknown[:8])}")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        handle.write("\n".join(texts))


# Each macro model counts the times that an enable is high, at the start or
# after a change, and reports the count and the last level at the finish.
def write_sram_models(cells, path):
    texts = []
    for cell in sorted(cells):
        with open(f"models/{cell}.sv") as handle:
            text = handle.read()
        monitor = []
        for pin in SRAM_ENABLES[cell]:
            monitor += [f"  integer {pin}_high = 0;",
                        f"  initial #0.1 if ({pin}) {pin}_high = {pin}_high + 1;",
                        f"  always @({pin}) if ({pin}) {pin}_high = {pin}_high + 1;",
                        f'  final $display("macro %m {pin} %0d %0b", {pin}_high, {pin});']
        end = text.rindex("endmodule")
        texts.append(text[:end] + "\n".join(monitor) + "\n\n" + text[end:])
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        handle.write("\n".join(texts))


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_bench(design, chains, path, pattern_file, expect_file, mask_file, cycles):
    top = design.modules[design.top]
    width = len(chains)
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    for port in top.ports:
        span = top.ranges.get(port)
        declared = f"[{span[0]}:{span[1]}] " if span else ""
        kind = "reg" if top.direction[port] == "input" else "wire"
        lines.append(f"  {kind} {declared}{escape(port)};")
    lines.append(f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];")
    lines.append(f"  reg [{width - 1}:0] expected [0:{cycles - 1}];")
    lines.append(f"  reg [{width - 1}:0] mask [0:{cycles - 1}];")
    lines.append(f"  reg [{width - 1}:0] failed;")
    lines.append(f"  integer first_miss [0:{width - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer chain;")
    lines.append(f"  wire [{width - 1}:0] chain_out;")
    lines.append("")
    connections = ",\n".join(f"    .{escape(port)}({escape(port)})" for port in top.ports)
    lines.append(f"  {design.top} dut (\n{connections}\n  );")
    lines.append("")
    for index, (scan_in, scan_out, _, _, _) in enumerate(chains):
        lines.append(f"  assign chain_out[{index}] = {bit_reference(scan_out)};")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{pattern_file}", pattern);')
    lines.append(f'    $readmemb("{expect_file}", expected);')
    lines.append(f'    $readmemb("{mask_file}", mask);')
    lines.append("    failed = 0;")
    lines.append(f"    for (chain = 0; chain < {width}; chain = chain + 1) first_miss[chain] = -1;")
    for port in top.ports:
        if top.direction[port] != "input":
            continue
        value = "'1" if port in ("test_mode", "scan_en") or port.startswith("rst_") else "'0"
        lines.append(f"    {escape(port)} = {value};")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      tclk = 1;")
    lines.append("      #1;")
    for index, (scan_in, _, _, _, _) in enumerate(chains):
        lines.append(f"      {bit_reference(scan_in)} = pattern[cycle][{index}];")
    lines.append("      #4 tclk = 0;")
    lines.append("      #4;")
    lines.append(f"      for (chain = 0; chain < {width}; chain = chain + 1) begin")
    lines.append("        if (mask[cycle][chain] && chain_out[chain] !== expected[cycle][chain]) begin")
    lines.append("          if (!failed[chain]) first_miss[chain] = cycle;")
    lines.append("          failed[chain] = 1;")
    lines.append("        end")
    lines.append("      end")
    lines.append("      #1;")
    lines.append("    end")
    lines.append(f"    for (chain = 0; chain < {width}; chain = chain + 1)")
    lines.append('      $display("chain %0d %s first_miss %0d", chain, failed[chain] ? "FAIL" : "PASS", first_miss[chain]);')
    lines.append('    $display("bench done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def escape(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name) else f"\\{name} "


def bit_reference(bit):
    match = re.match(r"^([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+)\]$", bit)
    return f"{match.group(1)}[{match.group(2)}]" if match else escape(bit)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["msc_port", "msc_top"], required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--port-netlist", help="final netlist of the partition, for the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", help="a file from tests/cases/ that spoils the netlist")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()

    try:
        status = run(options)
    except CheckFailure as failure:
        print(f"CHECK FAIL: {failure}")
        status = 1
    verdict = "PASS" if status == 0 else "FAIL"
    print(f"SCAN SHIFT {verdict}: {options.level}")
    sys.exit(status)


def run(options):
    os.makedirs(options.out, exist_ok=True)
    texts = []
    files = [options.netlist] + ([options.port_netlist] if options.level == "msc_top" else [])
    for path in files:
        if not path or not os.path.isfile(path):
            raise CheckFailure(f"netlist {path} does not exist")
        with open(path) as handle:
            texts.append(handle.read())
    if options.case:
        spoil = {}
        with open(options.case) as handle:
            exec(compile(handle.read(), options.case, "exec"), spoil)
        texts = spoil["spoil"](texts)

    modules = {}
    for text in texts:
        read_netlist(text, modules)
    if options.level not in modules:
        raise CheckFailure(f"no module {options.level} in the netlist")
    design = Design(modules, options.level)

    # Chains of the level
    if options.level == "msc_port":
        expected_chains = 4
    else:
        expected_chains = 40
        partitions = [i for i in modules["msc_top"].instances if i.cell == "msc_port"]
        if len(partitions) != 8:
            raise CheckFailure(f"{len(partitions)} msc_port instances in the top netlist, 8 expected")
    top = modules[options.level]
    scan_ins = top.bits("scan_in") if "scan_in" in top.direction else []
    if len(scan_ins) != expected_chains:
        raise CheckFailure(f"{len(scan_ins)} scan_in ports, {expected_chains} expected")

    chains = []
    problems = []
    chained = {}
    for scan_in in sorted(scan_ins, key=lambda b: int(b.split("[")[1][:-1])):
        scan_out = scan_in.replace("scan_in", "scan_out")
        try:
            stages, inverted = trace_chain(design, scan_in, scan_out)
        except CheckFailure as failure:
            problems.append(str(failure))
            continue
        flops = [name for kind, name in stages if kind in ("rise", "fall")]
        for name in flops:
            chained[name] = chained.get(name, 0) + 1
        latency = shift_latency(stages)
        chains.append((scan_in, scan_out, latency, inverted, len(flops)))
        falling = sum(1 for kind, _ in stages if kind == "fall")
        latches = sum(1 for kind, _ in stages if kind.startswith("open"))
        print(f"chain {scan_in:13s} {len(flops):6d} flops ({falling} falling, {latches} latches), "
              f"shift {latency} cycles, {'inverted' if inverted else 'true'} at {scan_out}")
    for problem in problems:
        print(f"CHECK FAIL: trace: {problem}")
    if problems:
        raise CheckFailure(f"{len(problems)} of {expected_chains} chains could not be traced")

    every_flop = scan_flops(design, options.level)
    missing = [name for name in every_flop if name not in chained]
    doubled = [name for name, count in chained.items() if count > 1]
    print(f"scan flops: {len(every_flop)} in the netlist, {len(chained)} on chains")
    if missing:
        raise CheckFailure(f"{len(missing)} scan flops on no chain, first {missing[:3]}")
    if doubled:
        raise CheckFailure(f"{len(doubled)} scan flops on two chains, first {doubled[:3]}")

    # Patterns, expected outputs and the cycles that are judged
    cycles = max(chain[2] for chain in chains) + CHECK_CYCLES
    generator = random.Random(7)
    pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    rows = {"pattern": [], "expect": [], "mask": []}
    for cycle in range(cycles):
        expect_bits = []
        mask_bits = []
        for index, (_, _, latency, inverted, _) in enumerate(chains):
            source = cycle - latency
            judged = 0 <= source and cycle < latency + CHECK_CYCLES
            expect_bits.append(pattern[source][index] ^ inverted if judged else 0)
            mask_bits.append(1 if judged else 0)
        for name, bits in (("pattern", pattern[cycle]), ("expect", expect_bits), ("mask", mask_bits)):
            rows[name].append("".join(str(b) for b in reversed(bits)))
    out = os.path.abspath(options.out)
    for name, lines in rows.items():
        with open(os.path.join(out, f"{name}.mem"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    netlist_files = []
    for index, text in enumerate(texts):
        path = os.path.join(out, f"netlist_{index}.v")
        with open(path, "w") as handle:
            handle.write(text)
        netlist_files.append(path)
    write_models(design, os.path.join(out, "cells.v"))
    macros = sram_macros(design, options.level)
    write_sram_models({cell for _, cell in macros}, os.path.join(out, "macros.v"))
    write_bench(design, chains, os.path.join(out, "scan_shift_tb.sv"),
                os.path.join(out, "pattern.mem"), os.path.join(out, "expect.mem"),
                os.path.join(out, "mask.mem"), cycles)

    # Build and run
    sources = [os.path.join(out, "cells.v"), os.path.join(out, "macros.v")] + netlist_files + \
              [os.path.join(out, "scan_shift_tb.sv")]
    build = ["verilator", "--binary", "--timing", "-j", str(options.threads), "--top-module", "scan_shift_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-COMBDLY",
             "--output-split", "20000", "-O1", "--Mdir", os.path.join(out, "obj"),
             "-o", "scan_shift_tb"] + sources
    print(f"building the bench over {len(netlist_files)} netlist(s), {cycles} shift cycles")
    with open(os.path.join(out, "build.log"), "w") as log:
        try:
            result = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailure(f"Verilator build ran past {options.timeout} s")
    if result.returncode != 0:
        raise CheckFailure(f"Verilator build failed, see {out}/build.log")
    with open(os.path.join(out, "run.log"), "w") as log:
        try:
            result = subprocess.run([os.path.join(out, "obj", "scan_shift_tb")], stdout=subprocess.PIPE,
                                    stderr=subprocess.STDOUT, text=True, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailure(f"simulation ran past {options.timeout} s")
        log.write(result.stdout)
    if result.returncode != 0 or "bench done" not in result.stdout:
        raise CheckFailure(f"simulation stopped early (exit {result.returncode}), see {out}/run.log")

    failures = 0
    seen = 0
    for line in result.stdout.splitlines():
        match = re.match(r"chain (\d+) (PASS|FAIL) first_miss (-?\d+)", line)
        if not match:
            continue
        seen += 1
        index = int(match.group(1))
        scan_in, scan_out, latency, inverted, flops = chains[index]
        if match.group(2) == "PASS":
            print(f"check {scan_in}: {CHECK_CYCLES} bits out of {scan_out} after exactly {latency} cycles")
        else:
            failures += 1
            print(f"CHECK FAIL: {scan_in}: bit of cycle {int(match.group(3)) - latency} "
                  f"wrong at {scan_out} in cycle {match.group(3)} (expected after {latency})")
    if seen != len(chains):
        raise CheckFailure(f"simulation reported {seen} of {len(chains)} chains")

    # SRAM enables, which test_mode must hold inactive through shift
    reports = re.findall(r"^macro \S+?\.dut\.(\S+) (\w+) (\d+) ([01])$", result.stdout, flags=re.M)
    pins = sum(len(SRAM_ENABLES[cell]) for _, cell in macros)
    if len(reports) != pins:
        raise CheckFailure(f"simulation reported {len(reports)} of {pins} SRAM enable pins")
    active = {}
    for path, pin, highs, level in reports:
        if int(highs) or level == "1":
            active.setdefault(path, []).append(f"{pin} high {highs} times, {level} at the end")
    for path, notes in sorted(active.items()):
        print(f"CHECK FAIL: {path}: {', '.join(notes)} in shift")
    print(f"check SRAM enables: {len(macros) - len(active)} of {len(macros)} macros held inactive "
          f"through {cycles} shift cycles")
    if active:
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    main()
