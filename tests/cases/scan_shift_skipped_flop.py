# ============================================================================
# scan_shift_skipped_flop.py  One scan flop bypassed by its successor
# ============================================================================

# expect: chain forks
import re


def spoil(texts):
    text = texts[0]
    flops = list(re.finditer(r"SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.S))
    by_input = {}
    for flop in flops:
        scan_input = re.search(r"\.SI\(([^)]*)\)", flop.group(2)).group(1).strip()
        by_input[scan_input] = flop
    for flop in flops[len(flops) // 2:]:
        output = re.search(r"\.QN\(([^)]*)\)", flop.group(2)).group(1).strip()
        successor = by_input.get(output)
        if successor is None:
            continue
        scan_input = re.search(r"\.SI\(([^)]*)\)", flop.group(2)).group(1)
        body = re.sub(r"\.SI\([^)]*\)", lambda _: f".SI({scan_input})", successor.group(2))
        texts[0] = text[:successor.start(2)] + body + text[successor.end(2):]
        return texts
    raise RuntimeError("no flop drives another flop's scan input directly")
