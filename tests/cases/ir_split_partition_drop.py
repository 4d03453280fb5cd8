# ============================================================================
# ir_split_partition_drop.py  Partition drop over its 0.75% share
# ============================================================================

# part: targets-ir
# expect: target ir drop msc_port .* FAIL


def spoil(drops):
    drops["msc_port"] = 1.1
    return drops
