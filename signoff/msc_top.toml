# ============================================================================
# msc_top.toml  Sign-off configuration of the top
# ============================================================================

include = "signoff/msc_top.limits.toml"
design  = "design.json"

# Every tool's time-out is doubled, because the top has about 140,000 cells and
# eight partitions.
patience = 2

[files]
synth = "build/msc_top/1_synth.v"
odb   = "build/msc_top/6_final.odb"
gds   = "build/msc_top/6_final.gds"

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
# one corner a session. Its layout is the routed partition's.
[[macro]]
name = "msc_port"
lef  = "build/msc_top/abstract/msc_port.lef"
gds  = "build/msc_port/6_final.gds"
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

# The raw resets of the heads and of the core also enter each hardened
# partition, whose own two-stage synchronizers take them there; the
# partition's sign-off judges those (crossings passed in its run).
[[crossing]]
scheme = "other"
from   = ["rst_h*_n", "rst_c_n"]
to     = ["u_port*.rst_h_n", "u_port*.rst_c_n"]
modes  = ["func"]
reason = "raw reset into a hardened partition, released there by its own two-stage synchronizer, which the partition's sign-off checks"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_c_n", "rst_m_n"]
modes  = ["func"]
reason = "raw resets, released through the two-stage synchronizers of the core and memory domains"

# The core's synchronized reset also clears the memory side's view of the
# core, through a two-stage synchronizer on mclk.
[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2"]
modes  = ["func"]
reason = "the core's released reset, synchronized again on mclk in the buffers before it clears their memory side"

# Between cclk and mclk in the fill and write-back buffers: Gray pointers,
# and one level bit per fill entry or a done flag that a four-phase
# handshake holds until the other side has answered.
[[crossing]]
scheme = "synchroniser"
from   = ["u_membuf.u_axi_master.bresp_gray", "u_membuf.u_axi_master.read_error_gray", "u_membuf.u_axi_master.write_error_gray", "u_membuf.u_wb_push.push_gray", "u_membuf.u_axi_master.fill_done", "u_membuf.u_axi_master.idle", "u_membuf.u_fill_track.fill_level"]
modes  = ["func"]
reason = "Gray counts, and per-entry request and done levels of a four-phase handshake, each through a two-stage synchronizer"

# Data held in a register while the handshake that announces it crosses.
[[crossing]]
scheme = "qualified"
from   = ["u_membuf.u_wb_push.line_mask", "u_membuf.u_wb_push.line_addr", "u_membuf.u_fill_track.fill_addr_n", "u_membuf.u_axi_master.fill_error"]
modes  = ["func"]
reason = "write-back line address and byte mask held until the synchronized push count covers them; fill address held while its entry's request level is up; fill error held while its done level is up"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "held by the tester for the whole of each mode"

# ----------------------------------------------------------------------------
# Constant outputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "bursts start on a 64-byte line, so address bits 5 to 0 are 0"

[[allow]]
what   = "unread_input"
names  = ["axi_bid", "axi_bresp[0]", "axi_rresp[0]"]
reason = "every write uses ID 0; an error is SLVERR or DECERR, told apart from OKAY and EXOKAY by bit 1 alone"

[[allow]]
what   = "constant_output"
names  = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awid", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "fixed by the line size: two 256-bit beats, INCR, write ID 0"

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

# Assumed package: flip-chip bumps on a 50 um array over the die, VDD and
# VSS in alternate columns (each rail's bumps 100 um apart across, 50 um
# along), each bump centred on an M9 strap of its rail. A 16 um pad is
# three points on that strap. The points follow the current outline and
# are rewritten by the grid stage into build/msc_top/power_sources.toml.
[power]
sources.VDD = [
  ["M9", 30.960, 19.000], ["M9", 30.960, 25.000], ["M9", 30.960, 31.000], ["M9", 30.960, 69.000],
  ["M9", 30.960, 75.000], ["M9", 30.960, 81.000], ["M9", 30.960, 119.000], ["M9", 30.960, 125.000],
  ["M9", 30.960, 131.000], ["M9", 30.960, 169.000], ["M9", 30.960, 175.000], ["M9", 30.960, 181.000],
  ["M9", 30.960, 219.000], ["M9", 30.960, 225.000], ["M9", 30.960, 231.000], ["M9", 30.960, 269.000],
  ["M9", 30.960, 275.000], ["M9", 30.960, 281.000], ["M9", 30.960, 319.000], ["M9", 30.960, 325.000],
  ["M9", 30.960, 331.000], 
  ["M9", 117.360, 19.000], ["M9", 117.360, 25.000], ["M9", 117.360, 31.000], ["M9", 117.360, 69.000],
  ["M9", 117.360, 75.000], ["M9", 117.360, 81.000], ["M9", 117.360, 119.000], ["M9", 117.360, 125.000],
  ["M9", 117.360, 131.000], ["M9", 117.360, 169.000], ["M9", 117.360, 175.000], ["M9", 117.360, 181.000],
  ["M9", 117.360, 219.000], ["M9", 117.360, 225.000], ["M9", 117.360, 231.000], ["M9", 117.360, 269.000],
  ["M9", 117.360, 275.000], ["M9", 117.360, 281.000], ["M9", 117.360, 319.000], ["M9", 117.360, 325.000],
  ["M9", 117.360, 331.000], 
  ["M9", 225.360, 19.000], ["M9", 225.360, 25.000], ["M9", 225.360, 31.000], ["M9", 225.360, 69.000],
  ["M9", 225.360, 75.000], ["M9", 225.360, 81.000], ["M9", 225.360, 119.000], ["M9", 225.360, 125.000],
  ["M9", 225.360, 131.000], ["M9", 225.360, 169.000], ["M9", 225.360, 175.000], ["M9", 225.360, 181.000],
  ["M9", 225.360, 219.000], ["M9", 225.360, 225.000], ["M9", 225.360, 231.000], ["M9", 225.360, 269.000],
  ["M9", 225.360, 275.000], ["M9", 225.360, 281.000], ["M9", 225.360, 319.000], ["M9", 225.360, 325.000],
  ["M9", 225.360, 331.000], 
  ["M9", 333.360, 19.000], ["M9", 333.360, 25.000], ["M9", 333.360, 31.000], ["M9", 333.360, 69.000],
  ["M9", 333.360, 75.000], ["M9", 333.360, 81.000], ["M9", 333.360, 119.000], ["M9", 333.360, 125.000],
  ["M9", 333.360, 131.000], ["M9", 333.360, 169.000], ["M9", 333.360, 175.000], ["M9", 333.360, 181.000],
  ["M9", 333.360, 219.000], ["M9", 333.360, 225.000], ["M9", 333.360, 231.000], ["M9", 333.360, 269.000],
  ["M9", 333.360, 275.000], ["M9", 333.360, 281.000], ["M9", 333.360, 319.000], ["M9", 333.360, 325.000],
  ["M9", 333.360, 331.000], 
  ["M9", 419.760, 19.000], ["M9", 419.760, 25.000], ["M9", 419.760, 31.000], ["M9", 419.760, 69.000],
  ["M9", 419.760, 75.000], ["M9", 419.760, 81.000], ["M9", 419.760, 119.000], ["M9", 419.760, 125.000],
  ["M9", 419.760, 131.000], ["M9", 419.760, 169.000], ["M9", 419.760, 175.000], ["M9", 419.760, 181.000],
  ["M9", 419.760, 219.000], ["M9", 419.760, 225.000], ["M9", 419.760, 231.000], ["M9", 419.760, 269.000],
  ["M9", 419.760, 275.000], ["M9", 419.760, 281.000], ["M9", 419.760, 319.000], ["M9", 419.760, 325.000],
  ["M9", 419.760, 331.000], 
  ["M9", 527.760, 19.000], ["M9", 527.760, 25.000], ["M9", 527.760, 31.000], ["M9", 527.760, 69.000],
  ["M9", 527.760, 75.000], ["M9", 527.760, 81.000], ["M9", 527.760, 119.000], ["M9", 527.760, 125.000],
  ["M9", 527.760, 131.000], ["M9", 527.760, 169.000], ["M9", 527.760, 175.000], ["M9", 527.760, 181.000],
  ["M9", 527.760, 219.000], ["M9", 527.760, 225.000], ["M9", 527.760, 231.000], ["M9", 527.760, 269.000],
  ["M9", 527.760, 275.000], ["M9", 527.760, 281.000], ["M9", 527.760, 319.000], ["M9", 527.760, 325.000],
  ["M9", 527.760, 331.000], 
]
sources.VSS = [
  ["M9", 70.960, 19.000], ["M9", 70.960, 25.000], ["M9", 70.960, 31.000], ["M9", 70.960, 69.000],
  ["M9", 70.960, 75.000], ["M9", 70.960, 81.000], ["M9", 70.960, 119.000], ["M9", 70.960, 125.000],
  ["M9", 70.960, 131.000], ["M9", 70.960, 169.000], ["M9", 70.960, 175.000], ["M9", 70.960, 181.000],
  ["M9", 70.960, 219.000], ["M9", 70.960, 225.000], ["M9", 70.960, 231.000], ["M9", 70.960, 269.000],
  ["M9", 70.960, 275.000], ["M9", 70.960, 281.000], ["M9", 70.960, 319.000], ["M9", 70.960, 325.000],
  ["M9", 70.960, 331.000], 
  ["M9", 178.960, 19.000], ["M9", 178.960, 25.000], ["M9", 178.960, 31.000], ["M9", 178.960, 69.000],
  ["M9", 178.960, 75.000], ["M9", 178.960, 81.000], ["M9", 178.960, 119.000], ["M9", 178.960, 125.000],
  ["M9", 178.960, 131.000], ["M9", 178.960, 169.000], ["M9", 178.960, 175.000], ["M9", 178.960, 181.000],
  ["M9", 178.960, 219.000], ["M9", 178.960, 225.000], ["M9", 178.960, 231.000], ["M9", 178.960, 269.000],
  ["M9", 178.960, 275.000], ["M9", 178.960, 281.000], ["M9", 178.960, 319.000], ["M9", 178.960, 325.000],
  ["M9", 178.960, 331.000], 
  ["M9", 265.360, 19.000], ["M9", 265.360, 25.000], ["M9", 265.360, 31.000], ["M9", 265.360, 69.000],
  ["M9", 265.360, 75.000], ["M9", 265.360, 81.000], ["M9", 265.360, 119.000], ["M9", 265.360, 125.000],
  ["M9", 265.360, 131.000], ["M9", 265.360, 169.000], ["M9", 265.360, 175.000], ["M9", 265.360, 181.000],
  ["M9", 265.360, 219.000], ["M9", 265.360, 225.000], ["M9", 265.360, 231.000], ["M9", 265.360, 269.000],
  ["M9", 265.360, 275.000], ["M9", 265.360, 281.000], ["M9", 265.360, 319.000], ["M9", 265.360, 325.000],
  ["M9", 265.360, 331.000], 
  ["M9", 373.360, 19.000], ["M9", 373.360, 25.000], ["M9", 373.360, 31.000], ["M9", 373.360, 69.000],
  ["M9", 373.360, 75.000], ["M9", 373.360, 81.000], ["M9", 373.360, 119.000], ["M9", 373.360, 125.000],
  ["M9", 373.360, 131.000], ["M9", 373.360, 169.000], ["M9", 373.360, 175.000], ["M9", 373.360, 181.000],
  ["M9", 373.360, 219.000], ["M9", 373.360, 225.000], ["M9", 373.360, 231.000], ["M9", 373.360, 269.000],
  ["M9", 373.360, 275.000], ["M9", 373.360, 281.000], ["M9", 373.360, 319.000], ["M9", 373.360, 325.000],
  ["M9", 373.360, 331.000], 
  ["M9", 481.360, 19.000], ["M9", 481.360, 25.000], ["M9", 481.360, 31.000], ["M9", 481.360, 69.000],
  ["M9", 481.360, 75.000], ["M9", 481.360, 81.000], ["M9", 481.360, 119.000], ["M9", 481.360, 125.000],
  ["M9", 481.360, 131.000], ["M9", 481.360, 169.000], ["M9", 481.360, 175.000], ["M9", 481.360, 181.000],
  ["M9", 481.360, 219.000], ["M9", 481.360, 225.000], ["M9", 481.360, 231.000], ["M9", 481.360, 269.000],
  ["M9", 481.360, 275.000], ["M9", 481.360, 281.000], ["M9", 481.360, 319.000], ["M9", 481.360, 325.000],
  ["M9", 481.360, 331.000], 
]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "msc_bi_engine"
text   = ["addr[i] = i >= 3 ? local_line[i - 3] : 1'b0;"]
reason = "below bit 3 every snoop address bit is a local line bit under the select bits or one of the three select bits, whatever SLICE_SEL holds, so the arm that pads bits 0 to 2 with zero is never taken"
