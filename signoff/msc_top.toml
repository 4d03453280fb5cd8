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
# and VSS alternating along rows and columns (a checkerboard). A 16 um pad
# lands on every M9 strap of its rail under it and is three points on each.
# The points follow the current outline; they are generated by
# flow/msc_top/bumps.tcl into build/msc_top/power_sources.toml and written
# here by 'make top-power-sources' (flow/msc_top/sources_toml.py).
[power]
sources.VDD = [
  ["M9", 8.880, 14.480], ["M9", 8.880, 20.480], ["M9", 8.880, 26.480], ["M9", 14.320, 14.480],
  ["M9", 14.320, 20.480], ["M9", 14.320, 26.480], ["M9", 19.760, 14.480], ["M9", 19.760, 20.480],
  ["M9", 19.760, 26.480], ["M9", 8.880, 114.480], ["M9", 8.880, 120.480], ["M9", 8.880, 126.480],
  ["M9", 14.320, 114.480], ["M9", 14.320, 120.480], ["M9", 14.320, 126.480], ["M9", 19.760, 114.480],
  ["M9", 19.760, 120.480], ["M9", 19.760, 126.480], ["M9", 8.880, 214.480], ["M9", 8.880, 220.480],
  ["M9", 8.880, 226.480], ["M9", 14.320, 214.480], ["M9", 14.320, 220.480], ["M9", 14.320, 226.480],
  ["M9", 19.760, 214.480], ["M9", 19.760, 220.480], ["M9", 19.760, 226.480], ["M9", 8.880, 314.480],
  ["M9", 8.880, 320.480], ["M9", 8.880, 326.480], ["M9", 14.320, 314.480], ["M9", 14.320, 320.480],
  ["M9", 14.320, 326.480], ["M9", 19.760, 314.480], ["M9", 19.760, 320.480], ["M9", 19.760, 326.480],
  ["M9", 63.280, 64.480], ["M9", 63.280, 70.480], ["M9", 63.280, 76.480], ["M9", 68.720, 64.480],
  ["M9", 68.720, 70.480], ["M9", 68.720, 76.480], ["M9", 63.280, 164.480], ["M9", 63.280, 170.480],
  ["M9", 63.280, 176.480], ["M9", 68.720, 164.480], ["M9", 68.720, 170.480], ["M9", 68.720, 176.480],
  ["M9", 63.280, 264.480], ["M9", 63.280, 270.480], ["M9", 63.280, 276.480], ["M9", 68.720, 264.480],
  ["M9", 68.720, 270.480], ["M9", 68.720, 276.480], ["M9", 63.280, 364.480], ["M9", 63.280, 370.480],
  ["M9", 63.280, 376.480], ["M9", 68.720, 364.480], ["M9", 68.720, 370.480], ["M9", 68.720, 376.480],
  ["M9", 112.240, 14.480], ["M9", 112.240, 20.480], ["M9", 112.240, 26.480], ["M9", 117.680, 14.480],
  ["M9", 117.680, 20.480], ["M9", 117.680, 26.480], ["M9", 123.120, 14.480], ["M9", 123.120, 20.480],
  ["M9", 123.120, 26.480], ["M9", 112.240, 114.480], ["M9", 112.240, 120.480], ["M9", 112.240, 126.480],
  ["M9", 117.680, 114.480], ["M9", 117.680, 120.480], ["M9", 117.680, 126.480], ["M9", 123.120, 114.480],
  ["M9", 123.120, 120.480], ["M9", 123.120, 126.480], ["M9", 112.240, 214.480], ["M9", 112.240, 220.480],
  ["M9", 112.240, 226.480], ["M9", 117.680, 214.480], ["M9", 117.680, 220.480], ["M9", 117.680, 226.480],
  ["M9", 123.120, 214.480], ["M9", 123.120, 220.480], ["M9", 123.120, 226.480], ["M9", 112.240, 314.480],
  ["M9", 112.240, 320.480], ["M9", 112.240, 326.480], ["M9", 117.680, 314.480], ["M9", 117.680, 320.480],
  ["M9", 117.680, 326.480], ["M9", 123.120, 314.480], ["M9", 123.120, 320.480], ["M9", 123.120, 326.480],
  ["M9", 161.200, 64.480], ["M9", 161.200, 70.480], ["M9", 161.200, 76.480], ["M9", 166.640, 64.480],
  ["M9", 166.640, 70.480], ["M9", 166.640, 76.480], ["M9", 172.080, 64.480], ["M9", 172.080, 70.480],
  ["M9", 172.080, 76.480], ["M9", 161.200, 164.480], ["M9", 161.200, 170.480], ["M9", 161.200, 176.480],
  ["M9", 166.640, 164.480], ["M9", 166.640, 170.480], ["M9", 166.640, 176.480], ["M9", 172.080, 164.480],
  ["M9", 172.080, 170.480], ["M9", 172.080, 176.480], ["M9", 161.200, 264.480], ["M9", 161.200, 270.480],
  ["M9", 161.200, 276.480], ["M9", 166.640, 264.480], ["M9", 166.640, 270.480], ["M9", 166.640, 276.480],
  ["M9", 172.080, 264.480], ["M9", 172.080, 270.480], ["M9", 172.080, 276.480], ["M9", 161.200, 364.480],
  ["M9", 161.200, 370.480], ["M9", 161.200, 376.480], ["M9", 166.640, 364.480], ["M9", 166.640, 370.480],
  ["M9", 166.640, 376.480], ["M9", 172.080, 364.480], ["M9", 172.080, 370.480], ["M9", 172.080, 376.480],
  ["M9", 210.160, 14.480], ["M9", 210.160, 20.480], ["M9", 210.160, 26.480], ["M9", 215.600, 14.480],
  ["M9", 215.600, 20.480], ["M9", 215.600, 26.480], ["M9", 221.040, 14.480], ["M9", 221.040, 20.480],
  ["M9", 221.040, 26.480], ["M9", 210.160, 114.480], ["M9", 210.160, 120.480], ["M9", 210.160, 126.480],
  ["M9", 215.600, 114.480], ["M9", 215.600, 120.480], ["M9", 215.600, 126.480], ["M9", 221.040, 114.480],
  ["M9", 221.040, 120.480], ["M9", 221.040, 126.480], ["M9", 210.160, 214.480], ["M9", 210.160, 220.480],
  ["M9", 210.160, 226.480], ["M9", 215.600, 214.480], ["M9", 215.600, 220.480], ["M9", 215.600, 226.480],
  ["M9", 221.040, 214.480], ["M9", 221.040, 220.480], ["M9", 221.040, 226.480], ["M9", 210.160, 314.480],
  ["M9", 210.160, 320.480], ["M9", 210.160, 326.480], ["M9", 215.600, 314.480], ["M9", 215.600, 320.480],
  ["M9", 215.600, 326.480], ["M9", 221.040, 314.480], ["M9", 221.040, 320.480], ["M9", 221.040, 326.480],
  ["M9", 259.120, 64.480], ["M9", 259.120, 70.480], ["M9", 259.120, 76.480], ["M9", 264.560, 64.480],
  ["M9", 264.560, 70.480], ["M9", 264.560, 76.480], ["M9", 270.000, 64.480], ["M9", 270.000, 70.480],
  ["M9", 270.000, 76.480], ["M9", 259.120, 164.480], ["M9", 259.120, 170.480], ["M9", 259.120, 176.480],
  ["M9", 264.560, 164.480], ["M9", 264.560, 170.480], ["M9", 264.560, 176.480], ["M9", 270.000, 164.480],
  ["M9", 270.000, 170.480], ["M9", 270.000, 176.480], ["M9", 259.120, 264.480], ["M9", 259.120, 270.480],
  ["M9", 259.120, 276.480], ["M9", 264.560, 264.480], ["M9", 264.560, 270.480], ["M9", 264.560, 276.480],
  ["M9", 270.000, 264.480], ["M9", 270.000, 270.480], ["M9", 270.000, 276.480], ["M9", 259.120, 364.480],
  ["M9", 259.120, 370.480], ["M9", 259.120, 376.480], ["M9", 264.560, 364.480], ["M9", 264.560, 370.480],
  ["M9", 264.560, 376.480], ["M9", 270.000, 364.480], ["M9", 270.000, 370.480], ["M9", 270.000, 376.480],
  ["M9", 313.520, 14.480], ["M9", 313.520, 20.480], ["M9", 313.520, 26.480], ["M9", 318.960, 14.480],
  ["M9", 318.960, 20.480], ["M9", 318.960, 26.480], ["M9", 313.520, 114.480], ["M9", 313.520, 120.480],
  ["M9", 313.520, 126.480], ["M9", 318.960, 114.480], ["M9", 318.960, 120.480], ["M9", 318.960, 126.480],
  ["M9", 313.520, 214.480], ["M9", 313.520, 220.480], ["M9", 313.520, 226.480], ["M9", 318.960, 214.480],
  ["M9", 318.960, 220.480], ["M9", 318.960, 226.480], ["M9", 313.520, 314.480], ["M9", 313.520, 320.480],
  ["M9", 313.520, 326.480], ["M9", 318.960, 314.480], ["M9", 318.960, 320.480], ["M9", 318.960, 326.480],
  ["M9", 362.480, 64.480], ["M9", 362.480, 70.480], ["M9", 362.480, 76.480], ["M9", 367.920, 64.480],
  ["M9", 367.920, 70.480], ["M9", 367.920, 76.480], ["M9", 362.480, 164.480], ["M9", 362.480, 170.480],
  ["M9", 362.480, 176.480], ["M9", 367.920, 164.480], ["M9", 367.920, 170.480], ["M9", 367.920, 176.480],
  ["M9", 362.480, 264.480], ["M9", 362.480, 270.480], ["M9", 362.480, 276.480], ["M9", 367.920, 264.480],
  ["M9", 367.920, 270.480], ["M9", 367.920, 276.480], ["M9", 362.480, 364.480], ["M9", 362.480, 370.480],
  ["M9", 362.480, 376.480], ["M9", 367.920, 364.480], ["M9", 367.920, 370.480], ["M9", 367.920, 376.480],
  ["M9", 411.440, 14.480], ["M9", 411.440, 20.480], ["M9", 411.440, 26.480], ["M9", 416.880, 14.480],
  ["M9", 416.880, 20.480], ["M9", 416.880, 26.480], ["M9", 422.320, 14.480], ["M9", 422.320, 20.480],
  ["M9", 422.320, 26.480], ["M9", 411.440, 114.480], ["M9", 411.440, 120.480], ["M9", 411.440, 126.480],
  ["M9", 416.880, 114.480], ["M9", 416.880, 120.480], ["M9", 416.880, 126.480], ["M9", 422.320, 114.480],
  ["M9", 422.320, 120.480], ["M9", 422.320, 126.480], ["M9", 411.440, 214.480], ["M9", 411.440, 220.480],
  ["M9", 411.440, 226.480], ["M9", 416.880, 214.480], ["M9", 416.880, 220.480], ["M9", 416.880, 226.480],
  ["M9", 422.320, 214.480], ["M9", 422.320, 220.480], ["M9", 422.320, 226.480], ["M9", 411.440, 314.480],
  ["M9", 411.440, 320.480], ["M9", 411.440, 326.480], ["M9", 416.880, 314.480], ["M9", 416.880, 320.480],
  ["M9", 416.880, 326.480], ["M9", 422.320, 314.480], ["M9", 422.320, 320.480], ["M9", 422.320, 326.480],
  ["M9", 460.400, 64.480], ["M9", 460.400, 70.480], ["M9", 460.400, 76.480], ["M9", 465.840, 64.480],
  ["M9", 465.840, 70.480], ["M9", 465.840, 76.480], ["M9", 471.280, 64.480], ["M9", 471.280, 70.480],
  ["M9", 471.280, 76.480], ["M9", 460.400, 164.480], ["M9", 460.400, 170.480], ["M9", 460.400, 176.480],
  ["M9", 465.840, 164.480], ["M9", 465.840, 170.480], ["M9", 465.840, 176.480], ["M9", 471.280, 164.480],
  ["M9", 471.280, 170.480], ["M9", 471.280, 176.480], ["M9", 460.400, 264.480], ["M9", 460.400, 270.480],
  ["M9", 460.400, 276.480], ["M9", 465.840, 264.480], ["M9", 465.840, 270.480], ["M9", 465.840, 276.480],
  ["M9", 471.280, 264.480], ["M9", 471.280, 270.480], ["M9", 471.280, 276.480], ["M9", 460.400, 364.480],
  ["M9", 460.400, 370.480], ["M9", 460.400, 376.480], ["M9", 465.840, 364.480], ["M9", 465.840, 370.480],
  ["M9", 465.840, 376.480], ["M9", 471.280, 364.480], ["M9", 471.280, 370.480], ["M9", 471.280, 376.480],
  ["M9", 509.360, 14.480], ["M9", 509.360, 20.480], ["M9", 509.360, 26.480], ["M9", 514.800, 14.480],
  ["M9", 514.800, 20.480], ["M9", 514.800, 26.480], ["M9", 520.240, 14.480], ["M9", 520.240, 20.480],
  ["M9", 520.240, 26.480], ["M9", 509.360, 114.480], ["M9", 509.360, 120.480], ["M9", 509.360, 126.480],
  ["M9", 514.800, 114.480], ["M9", 514.800, 120.480], ["M9", 514.800, 126.480], ["M9", 520.240, 114.480],
  ["M9", 520.240, 120.480], ["M9", 520.240, 126.480], ["M9", 509.360, 214.480], ["M9", 509.360, 220.480],
  ["M9", 509.360, 226.480], ["M9", 514.800, 214.480], ["M9", 514.800, 220.480], ["M9", 514.800, 226.480],
  ["M9", 520.240, 214.480], ["M9", 520.240, 220.480], ["M9", 520.240, 226.480], ["M9", 509.360, 314.480],
  ["M9", 509.360, 320.480], ["M9", 509.360, 326.480], ["M9", 514.800, 314.480], ["M9", 514.800, 320.480],
  ["M9", 514.800, 326.480], ["M9", 520.240, 314.480], ["M9", 520.240, 320.480], ["M9", 520.240, 326.480],
  ["M9", 563.760, 64.480], ["M9", 563.760, 70.480], ["M9", 563.760, 76.480], ["M9", 569.200, 64.480],
  ["M9", 569.200, 70.480], ["M9", 569.200, 76.480], ["M9", 563.760, 164.480], ["M9", 563.760, 170.480],
  ["M9", 563.760, 176.480], ["M9", 569.200, 164.480], ["M9", 569.200, 170.480], ["M9", 569.200, 176.480],
  ["M9", 563.760, 264.480], ["M9", 563.760, 270.480], ["M9", 563.760, 276.480], ["M9", 569.200, 264.480],
  ["M9", 569.200, 270.480], ["M9", 569.200, 276.480], ["M9", 563.760, 364.480], ["M9", 563.760, 370.480],
  ["M9", 563.760, 376.480], ["M9", 569.200, 364.480], ["M9", 569.200, 370.480], ["M9", 569.200, 376.480]
]
sources.VSS = [
  ["M9", 11.600, 64.480], ["M9", 11.600, 70.480], ["M9", 11.600, 76.480], ["M9", 17.040, 64.480],
  ["M9", 17.040, 70.480], ["M9", 17.040, 76.480], ["M9", 22.480, 64.480], ["M9", 22.480, 70.480],
  ["M9", 22.480, 76.480], ["M9", 11.600, 164.480], ["M9", 11.600, 170.480], ["M9", 11.600, 176.480],
  ["M9", 17.040, 164.480], ["M9", 17.040, 170.480], ["M9", 17.040, 176.480], ["M9", 22.480, 164.480],
  ["M9", 22.480, 170.480], ["M9", 22.480, 176.480], ["M9", 11.600, 264.480], ["M9", 11.600, 270.480],
  ["M9", 11.600, 276.480], ["M9", 17.040, 264.480], ["M9", 17.040, 270.480], ["M9", 17.040, 276.480],
  ["M9", 22.480, 264.480], ["M9", 22.480, 270.480], ["M9", 22.480, 276.480], ["M9", 11.600, 364.480],
  ["M9", 11.600, 370.480], ["M9", 11.600, 376.480], ["M9", 17.040, 364.480], ["M9", 17.040, 370.480],
  ["M9", 17.040, 376.480], ["M9", 22.480, 364.480], ["M9", 22.480, 370.480], ["M9", 22.480, 376.480],
  ["M9", 60.560, 14.480], ["M9", 60.560, 20.480], ["M9", 60.560, 26.480], ["M9", 66.000, 14.480],
  ["M9", 66.000, 20.480], ["M9", 66.000, 26.480], ["M9", 71.440, 14.480], ["M9", 71.440, 20.480],
  ["M9", 71.440, 26.480], ["M9", 60.560, 114.480], ["M9", 60.560, 120.480], ["M9", 60.560, 126.480],
  ["M9", 66.000, 114.480], ["M9", 66.000, 120.480], ["M9", 66.000, 126.480], ["M9", 71.440, 114.480],
  ["M9", 71.440, 120.480], ["M9", 71.440, 126.480], ["M9", 60.560, 214.480], ["M9", 60.560, 220.480],
  ["M9", 60.560, 226.480], ["M9", 66.000, 214.480], ["M9", 66.000, 220.480], ["M9", 66.000, 226.480],
  ["M9", 71.440, 214.480], ["M9", 71.440, 220.480], ["M9", 71.440, 226.480], ["M9", 60.560, 314.480],
  ["M9", 60.560, 320.480], ["M9", 60.560, 326.480], ["M9", 66.000, 314.480], ["M9", 66.000, 320.480],
  ["M9", 66.000, 326.480], ["M9", 71.440, 314.480], ["M9", 71.440, 320.480], ["M9", 71.440, 326.480],
  ["M9", 109.520, 64.480], ["M9", 109.520, 70.480], ["M9", 109.520, 76.480], ["M9", 114.960, 64.480],
  ["M9", 114.960, 70.480], ["M9", 114.960, 76.480], ["M9", 120.400, 64.480], ["M9", 120.400, 70.480],
  ["M9", 120.400, 76.480], ["M9", 109.520, 164.480], ["M9", 109.520, 170.480], ["M9", 109.520, 176.480],
  ["M9", 114.960, 164.480], ["M9", 114.960, 170.480], ["M9", 114.960, 176.480], ["M9", 120.400, 164.480],
  ["M9", 120.400, 170.480], ["M9", 120.400, 176.480], ["M9", 109.520, 264.480], ["M9", 109.520, 270.480],
  ["M9", 109.520, 276.480], ["M9", 114.960, 264.480], ["M9", 114.960, 270.480], ["M9", 114.960, 276.480],
  ["M9", 120.400, 264.480], ["M9", 120.400, 270.480], ["M9", 120.400, 276.480], ["M9", 109.520, 364.480],
  ["M9", 109.520, 370.480], ["M9", 109.520, 376.480], ["M9", 114.960, 364.480], ["M9", 114.960, 370.480],
  ["M9", 114.960, 376.480], ["M9", 120.400, 364.480], ["M9", 120.400, 370.480], ["M9", 120.400, 376.480],
  ["M9", 163.920, 14.480], ["M9", 163.920, 20.480], ["M9", 163.920, 26.480], ["M9", 169.360, 14.480],
  ["M9", 169.360, 20.480], ["M9", 169.360, 26.480], ["M9", 163.920, 114.480], ["M9", 163.920, 120.480],
  ["M9", 163.920, 126.480], ["M9", 169.360, 114.480], ["M9", 169.360, 120.480], ["M9", 169.360, 126.480],
  ["M9", 163.920, 214.480], ["M9", 163.920, 220.480], ["M9", 163.920, 226.480], ["M9", 169.360, 214.480],
  ["M9", 169.360, 220.480], ["M9", 169.360, 226.480], ["M9", 163.920, 314.480], ["M9", 163.920, 320.480],
  ["M9", 163.920, 326.480], ["M9", 169.360, 314.480], ["M9", 169.360, 320.480], ["M9", 169.360, 326.480],
  ["M9", 212.880, 64.480], ["M9", 212.880, 70.480], ["M9", 212.880, 76.480], ["M9", 218.320, 64.480],
  ["M9", 218.320, 70.480], ["M9", 218.320, 76.480], ["M9", 212.880, 164.480], ["M9", 212.880, 170.480],
  ["M9", 212.880, 176.480], ["M9", 218.320, 164.480], ["M9", 218.320, 170.480], ["M9", 218.320, 176.480],
  ["M9", 212.880, 264.480], ["M9", 212.880, 270.480], ["M9", 212.880, 276.480], ["M9", 218.320, 264.480],
  ["M9", 218.320, 270.480], ["M9", 218.320, 276.480], ["M9", 212.880, 364.480], ["M9", 212.880, 370.480],
  ["M9", 212.880, 376.480], ["M9", 218.320, 364.480], ["M9", 218.320, 370.480], ["M9", 218.320, 376.480],
  ["M9", 261.840, 14.480], ["M9", 261.840, 20.480], ["M9", 261.840, 26.480], ["M9", 267.280, 14.480],
  ["M9", 267.280, 20.480], ["M9", 267.280, 26.480], ["M9", 272.720, 14.480], ["M9", 272.720, 20.480],
  ["M9", 272.720, 26.480], ["M9", 261.840, 114.480], ["M9", 261.840, 120.480], ["M9", 261.840, 126.480],
  ["M9", 267.280, 114.480], ["M9", 267.280, 120.480], ["M9", 267.280, 126.480], ["M9", 272.720, 114.480],
  ["M9", 272.720, 120.480], ["M9", 272.720, 126.480], ["M9", 261.840, 214.480], ["M9", 261.840, 220.480],
  ["M9", 261.840, 226.480], ["M9", 267.280, 214.480], ["M9", 267.280, 220.480], ["M9", 267.280, 226.480],
  ["M9", 272.720, 214.480], ["M9", 272.720, 220.480], ["M9", 272.720, 226.480], ["M9", 261.840, 314.480],
  ["M9", 261.840, 320.480], ["M9", 261.840, 326.480], ["M9", 267.280, 314.480], ["M9", 267.280, 320.480],
  ["M9", 267.280, 326.480], ["M9", 272.720, 314.480], ["M9", 272.720, 320.480], ["M9", 272.720, 326.480],
  ["M9", 310.800, 64.480], ["M9", 310.800, 70.480], ["M9", 310.800, 76.480], ["M9", 316.240, 64.480],
  ["M9", 316.240, 70.480], ["M9", 316.240, 76.480], ["M9", 321.680, 64.480], ["M9", 321.680, 70.480],
  ["M9", 321.680, 76.480], ["M9", 310.800, 164.480], ["M9", 310.800, 170.480], ["M9", 310.800, 176.480],
  ["M9", 316.240, 164.480], ["M9", 316.240, 170.480], ["M9", 316.240, 176.480], ["M9", 321.680, 164.480],
  ["M9", 321.680, 170.480], ["M9", 321.680, 176.480], ["M9", 310.800, 264.480], ["M9", 310.800, 270.480],
  ["M9", 310.800, 276.480], ["M9", 316.240, 264.480], ["M9", 316.240, 270.480], ["M9", 316.240, 276.480],
  ["M9", 321.680, 264.480], ["M9", 321.680, 270.480], ["M9", 321.680, 276.480], ["M9", 310.800, 364.480],
  ["M9", 310.800, 370.480], ["M9", 310.800, 376.480], ["M9", 316.240, 364.480], ["M9", 316.240, 370.480],
  ["M9", 316.240, 376.480], ["M9", 321.680, 364.480], ["M9", 321.680, 370.480], ["M9", 321.680, 376.480],
  ["M9", 359.760, 14.480], ["M9", 359.760, 20.480], ["M9", 359.760, 26.480], ["M9", 365.200, 14.480],
  ["M9", 365.200, 20.480], ["M9", 365.200, 26.480], ["M9", 370.640, 14.480], ["M9", 370.640, 20.480],
  ["M9", 370.640, 26.480], ["M9", 359.760, 114.480], ["M9", 359.760, 120.480], ["M9", 359.760, 126.480],
  ["M9", 365.200, 114.480], ["M9", 365.200, 120.480], ["M9", 365.200, 126.480], ["M9", 370.640, 114.480],
  ["M9", 370.640, 120.480], ["M9", 370.640, 126.480], ["M9", 359.760, 214.480], ["M9", 359.760, 220.480],
  ["M9", 359.760, 226.480], ["M9", 365.200, 214.480], ["M9", 365.200, 220.480], ["M9", 365.200, 226.480],
  ["M9", 370.640, 214.480], ["M9", 370.640, 220.480], ["M9", 370.640, 226.480], ["M9", 359.760, 314.480],
  ["M9", 359.760, 320.480], ["M9", 359.760, 326.480], ["M9", 365.200, 314.480], ["M9", 365.200, 320.480],
  ["M9", 365.200, 326.480], ["M9", 370.640, 314.480], ["M9", 370.640, 320.480], ["M9", 370.640, 326.480],
  ["M9", 414.160, 64.480], ["M9", 414.160, 70.480], ["M9", 414.160, 76.480], ["M9", 419.600, 64.480],
  ["M9", 419.600, 70.480], ["M9", 419.600, 76.480], ["M9", 414.160, 164.480], ["M9", 414.160, 170.480],
  ["M9", 414.160, 176.480], ["M9", 419.600, 164.480], ["M9", 419.600, 170.480], ["M9", 419.600, 176.480],
  ["M9", 414.160, 264.480], ["M9", 414.160, 270.480], ["M9", 414.160, 276.480], ["M9", 419.600, 264.480],
  ["M9", 419.600, 270.480], ["M9", 419.600, 276.480], ["M9", 414.160, 364.480], ["M9", 414.160, 370.480],
  ["M9", 414.160, 376.480], ["M9", 419.600, 364.480], ["M9", 419.600, 370.480], ["M9", 419.600, 376.480],
  ["M9", 463.120, 14.480], ["M9", 463.120, 20.480], ["M9", 463.120, 26.480], ["M9", 468.560, 14.480],
  ["M9", 468.560, 20.480], ["M9", 468.560, 26.480], ["M9", 463.120, 114.480], ["M9", 463.120, 120.480],
  ["M9", 463.120, 126.480], ["M9", 468.560, 114.480], ["M9", 468.560, 120.480], ["M9", 468.560, 126.480],
  ["M9", 463.120, 214.480], ["M9", 463.120, 220.480], ["M9", 463.120, 226.480], ["M9", 468.560, 214.480],
  ["M9", 468.560, 220.480], ["M9", 468.560, 226.480], ["M9", 463.120, 314.480], ["M9", 463.120, 320.480],
  ["M9", 463.120, 326.480], ["M9", 468.560, 314.480], ["M9", 468.560, 320.480], ["M9", 468.560, 326.480],
  ["M9", 512.080, 64.480], ["M9", 512.080, 70.480], ["M9", 512.080, 76.480], ["M9", 517.520, 64.480],
  ["M9", 517.520, 70.480], ["M9", 517.520, 76.480], ["M9", 522.960, 64.480], ["M9", 522.960, 70.480],
  ["M9", 522.960, 76.480], ["M9", 512.080, 164.480], ["M9", 512.080, 170.480], ["M9", 512.080, 176.480],
  ["M9", 517.520, 164.480], ["M9", 517.520, 170.480], ["M9", 517.520, 176.480], ["M9", 522.960, 164.480],
  ["M9", 522.960, 170.480], ["M9", 522.960, 176.480], ["M9", 512.080, 264.480], ["M9", 512.080, 270.480],
  ["M9", 512.080, 276.480], ["M9", 517.520, 264.480], ["M9", 517.520, 270.480], ["M9", 517.520, 276.480],
  ["M9", 522.960, 264.480], ["M9", 522.960, 270.480], ["M9", 522.960, 276.480], ["M9", 512.080, 364.480],
  ["M9", 512.080, 370.480], ["M9", 512.080, 376.480], ["M9", 517.520, 364.480], ["M9", 517.520, 370.480],
  ["M9", 517.520, 376.480], ["M9", 522.960, 364.480], ["M9", 522.960, 370.480], ["M9", 522.960, 376.480],
  ["M9", 561.040, 14.480], ["M9", 561.040, 20.480], ["M9", 561.040, 26.480], ["M9", 566.480, 14.480],
  ["M9", 566.480, 20.480], ["M9", 566.480, 26.480], ["M9", 571.920, 14.480], ["M9", 571.920, 20.480],
  ["M9", 571.920, 26.480], ["M9", 561.040, 114.480], ["M9", 561.040, 120.480], ["M9", 561.040, 126.480],
  ["M9", 566.480, 114.480], ["M9", 566.480, 120.480], ["M9", 566.480, 126.480], ["M9", 571.920, 114.480],
  ["M9", 571.920, 120.480], ["M9", 571.920, 126.480], ["M9", 561.040, 214.480], ["M9", 561.040, 220.480],
  ["M9", 561.040, 226.480], ["M9", 566.480, 214.480], ["M9", 566.480, 220.480], ["M9", 566.480, 226.480],
  ["M9", 571.920, 214.480], ["M9", 571.920, 220.480], ["M9", 571.920, 226.480], ["M9", 561.040, 314.480],
  ["M9", 561.040, 320.480], ["M9", 561.040, 326.480], ["M9", 566.480, 314.480], ["M9", 566.480, 320.480],
  ["M9", 566.480, 326.480], ["M9", 571.920, 314.480], ["M9", 571.920, 320.480], ["M9", 571.920, 326.480]
]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "msc_bi_engine"
text   = ["addr[i] = i >= 3 ? local_line[i - 3] : 1'b0;"]
reason = "below bit 3 every snoop address bit is a local line bit under the select bits or one of the three select bits, whatever SLICE_SEL holds, so the arm that pads bits 0 to 2 with zero is never taken"
