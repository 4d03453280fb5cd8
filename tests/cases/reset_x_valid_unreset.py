# ============================================================================
# reset_x_valid_unreset.py  Partition request valid without its reset
# ============================================================================

# expect: unknown u_port0.c_req_valid


def spoil(texts):
    path = "rtl/port/msc_core_if.sv"
    texts[path] = texts[path].replace("      c_req_valid   <= 1'b0;\n", "", 1)
    return texts
