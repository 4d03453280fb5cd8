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

# Assumed package: flip-chip bumps on a 50 um array centred on the die, VDD
# and VSS in alternate columns (each rail's bumps 100 um apart across, 50 um
# along), each bump centred on an M9 strap of its rail. A 16 um pad is
# three points on that strap. The points follow the current outline and
# are generated by flow/msc_top/bumps.tcl into build/msc_top/power_sources.toml.
[power]
sources.VDD = [
  ["M9", 9.360, 14.480], ["M9", 9.360, 20.480], ["M9", 9.360, 26.480], ["M9", 9.360, 64.480],
  ["M9", 9.360, 70.480], ["M9", 9.360, 76.480], ["M9", 9.360, 114.480], ["M9", 9.360, 120.480],
  ["M9", 9.360, 126.480], ["M9", 9.360, 164.480], ["M9", 9.360, 170.480], ["M9", 9.360, 176.480],
  ["M9", 9.360, 214.480], ["M9", 9.360, 220.480], ["M9", 9.360, 226.480], ["M9", 9.360, 264.480],
  ["M9", 9.360, 270.480], ["M9", 9.360, 276.480], ["M9", 9.360, 314.480], ["M9", 9.360, 320.480],
  ["M9", 9.360, 326.480], ["M9", 9.360, 364.480], ["M9", 9.360, 370.480], ["M9", 9.360, 376.480],
  ["M9", 117.360, 14.480], ["M9", 117.360, 20.480], ["M9", 117.360, 26.480], ["M9", 117.360, 64.480],
  ["M9", 117.360, 70.480], ["M9", 117.360, 76.480], ["M9", 117.360, 114.480], ["M9", 117.360, 120.480],
  ["M9", 117.360, 126.480], ["M9", 117.360, 164.480], ["M9", 117.360, 170.480], ["M9", 117.360, 176.480],
  ["M9", 117.360, 214.480], ["M9", 117.360, 220.480], ["M9", 117.360, 226.480], ["M9", 117.360, 264.480],
  ["M9", 117.360, 270.480], ["M9", 117.360, 276.480], ["M9", 117.360, 314.480], ["M9", 117.360, 320.480],
  ["M9", 117.360, 326.480], ["M9", 117.360, 364.480], ["M9", 117.360, 370.480], ["M9", 117.360, 376.480],
  ["M9", 225.360, 14.480], ["M9", 225.360, 20.480], ["M9", 225.360, 26.480], ["M9", 225.360, 64.480],
  ["M9", 225.360, 70.480], ["M9", 225.360, 76.480], ["M9", 225.360, 114.480], ["M9", 225.360, 120.480],
  ["M9", 225.360, 126.480], ["M9", 225.360, 164.480], ["M9", 225.360, 170.480], ["M9", 225.360, 176.480],
  ["M9", 225.360, 214.480], ["M9", 225.360, 220.480], ["M9", 225.360, 226.480], ["M9", 225.360, 264.480],
  ["M9", 225.360, 270.480], ["M9", 225.360, 276.480], ["M9", 225.360, 314.480], ["M9", 225.360, 320.480],
  ["M9", 225.360, 326.480], ["M9", 225.360, 364.480], ["M9", 225.360, 370.480], ["M9", 225.360, 376.480],
  ["M9", 311.760, 14.480], ["M9", 311.760, 20.480], ["M9", 311.760, 26.480], ["M9", 311.760, 64.480],
  ["M9", 311.760, 70.480], ["M9", 311.760, 76.480], ["M9", 311.760, 114.480], ["M9", 311.760, 120.480],
  ["M9", 311.760, 126.480], ["M9", 311.760, 164.480], ["M9", 311.760, 170.480], ["M9", 311.760, 176.480],
  ["M9", 311.760, 214.480], ["M9", 311.760, 220.480], ["M9", 311.760, 226.480], ["M9", 311.760, 264.480],
  ["M9", 311.760, 270.480], ["M9", 311.760, 276.480], ["M9", 311.760, 314.480], ["M9", 311.760, 320.480],
  ["M9", 311.760, 326.480], ["M9", 311.760, 364.480], ["M9", 311.760, 370.480], ["M9", 311.760, 376.480],
  ["M9", 419.760, 14.480], ["M9", 419.760, 20.480], ["M9", 419.760, 26.480], ["M9", 419.760, 64.480],
  ["M9", 419.760, 70.480], ["M9", 419.760, 76.480], ["M9", 419.760, 114.480], ["M9", 419.760, 120.480],
  ["M9", 419.760, 126.480], ["M9", 419.760, 164.480], ["M9", 419.760, 170.480], ["M9", 419.760, 176.480],
  ["M9", 419.760, 214.480], ["M9", 419.760, 220.480], ["M9", 419.760, 226.480], ["M9", 419.760, 264.480],
  ["M9", 419.760, 270.480], ["M9", 419.760, 276.480], ["M9", 419.760, 314.480], ["M9", 419.760, 320.480],
  ["M9", 419.760, 326.480], ["M9", 419.760, 364.480], ["M9", 419.760, 370.480], ["M9", 419.760, 376.480],
  ["M9", 506.160, 14.480], ["M9", 506.160, 20.480], ["M9", 506.160, 26.480], ["M9", 506.160, 64.480],
  ["M9", 506.160, 70.480], ["M9", 506.160, 76.480], ["M9", 506.160, 114.480], ["M9", 506.160, 120.480],
  ["M9", 506.160, 126.480], ["M9", 506.160, 164.480], ["M9", 506.160, 170.480], ["M9", 506.160, 176.480],
  ["M9", 506.160, 214.480], ["M9", 506.160, 220.480], ["M9", 506.160, 226.480], ["M9", 506.160, 264.480],
  ["M9", 506.160, 270.480], ["M9", 506.160, 276.480], ["M9", 506.160, 314.480], ["M9", 506.160, 320.480],
  ["M9", 506.160, 326.480], ["M9", 506.160, 364.480], ["M9", 506.160, 370.480], ["M9", 506.160, 376.480],
]
sources.VSS = [
  ["M9", 70.960, 14.480], ["M9", 70.960, 20.480], ["M9", 70.960, 26.480], ["M9", 70.960, 64.480],
  ["M9", 70.960, 70.480], ["M9", 70.960, 76.480], ["M9", 70.960, 114.480], ["M9", 70.960, 120.480],
  ["M9", 70.960, 126.480], ["M9", 70.960, 164.480], ["M9", 70.960, 170.480], ["M9", 70.960, 176.480],
  ["M9", 70.960, 214.480], ["M9", 70.960, 220.480], ["M9", 70.960, 226.480], ["M9", 70.960, 264.480],
  ["M9", 70.960, 270.480], ["M9", 70.960, 276.480], ["M9", 70.960, 314.480], ["M9", 70.960, 320.480],
  ["M9", 70.960, 326.480], ["M9", 70.960, 364.480], ["M9", 70.960, 370.480], ["M9", 70.960, 376.480],
  ["M9", 157.360, 14.480], ["M9", 157.360, 20.480], ["M9", 157.360, 26.480], ["M9", 157.360, 64.480],
  ["M9", 157.360, 70.480], ["M9", 157.360, 76.480], ["M9", 157.360, 114.480], ["M9", 157.360, 120.480],
  ["M9", 157.360, 126.480], ["M9", 157.360, 164.480], ["M9", 157.360, 170.480], ["M9", 157.360, 176.480],
  ["M9", 157.360, 214.480], ["M9", 157.360, 220.480], ["M9", 157.360, 226.480], ["M9", 157.360, 264.480],
  ["M9", 157.360, 270.480], ["M9", 157.360, 276.480], ["M9", 157.360, 314.480], ["M9", 157.360, 320.480],
  ["M9", 157.360, 326.480], ["M9", 157.360, 364.480], ["M9", 157.360, 370.480], ["M9", 157.360, 376.480],
  ["M9", 265.360, 14.480], ["M9", 265.360, 20.480], ["M9", 265.360, 26.480], ["M9", 265.360, 64.480],
  ["M9", 265.360, 70.480], ["M9", 265.360, 76.480], ["M9", 265.360, 114.480], ["M9", 265.360, 120.480],
  ["M9", 265.360, 126.480], ["M9", 265.360, 164.480], ["M9", 265.360, 170.480], ["M9", 265.360, 176.480],
  ["M9", 265.360, 214.480], ["M9", 265.360, 220.480], ["M9", 265.360, 226.480], ["M9", 265.360, 264.480],
  ["M9", 265.360, 270.480], ["M9", 265.360, 276.480], ["M9", 265.360, 314.480], ["M9", 265.360, 320.480],
  ["M9", 265.360, 326.480], ["M9", 265.360, 364.480], ["M9", 265.360, 370.480], ["M9", 265.360, 376.480],
  ["M9", 373.360, 14.480], ["M9", 373.360, 20.480], ["M9", 373.360, 26.480], ["M9", 373.360, 64.480],
  ["M9", 373.360, 70.480], ["M9", 373.360, 76.480], ["M9", 373.360, 114.480], ["M9", 373.360, 120.480],
  ["M9", 373.360, 126.480], ["M9", 373.360, 164.480], ["M9", 373.360, 170.480], ["M9", 373.360, 176.480],
  ["M9", 373.360, 214.480], ["M9", 373.360, 220.480], ["M9", 373.360, 226.480], ["M9", 373.360, 264.480],
  ["M9", 373.360, 270.480], ["M9", 373.360, 276.480], ["M9", 373.360, 314.480], ["M9", 373.360, 320.480],
  ["M9", 373.360, 326.480], ["M9", 373.360, 364.480], ["M9", 373.360, 370.480], ["M9", 373.360, 376.480],
  ["M9", 459.760, 14.480], ["M9", 459.760, 20.480], ["M9", 459.760, 26.480], ["M9", 459.760, 64.480],
  ["M9", 459.760, 70.480], ["M9", 459.760, 76.480], ["M9", 459.760, 114.480], ["M9", 459.760, 120.480],
  ["M9", 459.760, 126.480], ["M9", 459.760, 164.480], ["M9", 459.760, 170.480], ["M9", 459.760, 176.480],
  ["M9", 459.760, 214.480], ["M9", 459.760, 220.480], ["M9", 459.760, 226.480], ["M9", 459.760, 264.480],
  ["M9", 459.760, 270.480], ["M9", 459.760, 276.480], ["M9", 459.760, 314.480], ["M9", 459.760, 320.480],
  ["M9", 459.760, 326.480], ["M9", 459.760, 364.480], ["M9", 459.760, 370.480], ["M9", 459.760, 376.480],
  ["M9", 567.760, 14.480], ["M9", 567.760, 20.480], ["M9", 567.760, 26.480], ["M9", 567.760, 64.480],
  ["M9", 567.760, 70.480], ["M9", 567.760, 76.480], ["M9", 567.760, 114.480], ["M9", 567.760, 120.480],
  ["M9", 567.760, 126.480], ["M9", 567.760, 164.480], ["M9", 567.760, 170.480], ["M9", 567.760, 176.480],
  ["M9", 567.760, 214.480], ["M9", 567.760, 220.480], ["M9", 567.760, 226.480], ["M9", 567.760, 264.480],
  ["M9", 567.760, 270.480], ["M9", 567.760, 276.480], ["M9", 567.760, 314.480], ["M9", 567.760, 320.480],
  ["M9", 567.760, 326.480], ["M9", 567.760, 364.480], ["M9", 567.760, 370.480], ["M9", 567.760, 376.480],
]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "msc_bi_engine"
text   = ["addr[i] = i >= 3 ? local_line[i - 3] : 1'b0;"]
reason = "below bit 3 every snoop address bit is a local line bit under the select bits or one of the three select bits, whatever SLICE_SEL holds, so the arm that pads bits 0 to 2 with zero is never taken"
