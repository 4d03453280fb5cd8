# ============================================================================
# scan_shift_enable_low.py  One scan flop with its enable tied low
# ============================================================================

# expect: wrong at scan_out
import re


def spoil(texts):
    flops = list(re.finditer(r"SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", texts[0], flags=re.S))
    match = flops[len(flops) // 2]
    body = re.sub(r"\.SE\([^)]*\)", lambda _: ".SE(1'b0)", match.group(2))
    texts[0] = texts[0][:match.start(2)] + body + texts[0][match.end(2):]
    return texts
