# ============================================================================
# msc_top.toml  Sign-off configuration of the top
# ============================================================================

include = "signoff/msc_top.limits.toml"
design  = "design.json"

[files]
synth = "build/msc_top/1_synth.v"
odb   = "build/msc_top/4_place.odb"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/msc_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/msc_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports beyond the locked budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["fatal_error", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]

# In shift the tester drives and samples every data port on tclk.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The partition's views are written by the abstract stage from its database,
# one corner a session.
[[macro]]
name = "msc_port"
lef  = "build/msc_top/abstract/msc_port.lef"
lib  = { slow = "build/msc_top/abstract/SS/msc_port.lib", typical = "build/msc_top/abstract/TT/msc_port.lib", fast = "build/msc_top/abstract/FF/msc_port.lib" }

[[macro]]
name  = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chained after placement, the RTL ties scan_out to 0"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_c_n", "rst_m_n"]
modes  = ["func"]
reason = "raw resets, released through the two-stage synchronizers of the core and memory domains"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "held by the tester for the whole of each mode"

# ----------------------------------------------------------------------------
# Constant outputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awid", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "fixed by the line size: two 256-bit beats, INCR, write ID 0"
