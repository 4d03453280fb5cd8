# ============================================================================
# hit_latency_no_hit.py  Tag compare never hits, so every read fills
# ============================================================================

# part: targets-latency
# expect: HIT LATENCY FAIL: [0-9.]* cycles measured


def spoil(texts):
    path = "rtl/top/msc_tag_pipe.sv"
    texts[path] = texts[path].replace("assign p3_hit      = r3_match != 4'd0;", "assign p3_hit      = 1'b0;", 1)
    return texts
