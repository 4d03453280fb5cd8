# ============================================================================
# scan_shift_sram_enable.py  SRAM chip enable driven by a scan flop
# ============================================================================

# expect: ce_in high
import re


def spoil(texts):
    flops = list(re.finditer(r"SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", texts[0], flags=re.S))
    match = flops[len(flops) // 2]
    output = re.search(r"\.QN\(([^)]*)\)", match.group(2)).group(1).strip()
    if output.startswith("\\"):
        output += " "
    macro = (f"  fakeram7_64x256 spoiled_macro (.clk(1'b0), .ce_in({output}), .we_in(1'b0), .addr_in(6'b0),\n"
             f"    .wd_in(256'b0), .rd_out());\n")
    end = texts[0].index("endmodule", match.end())
    texts[0] = texts[0][:end] + macro + texts[0][end:]
    return texts
