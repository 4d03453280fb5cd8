# ============================================================================
# msc_port.toml  Sign-off configuration of the port partition
# ============================================================================

include = "signoff/msc_port.limits.toml"
design  = "designs/msc_port.json"

[files]
synth = "build/msc_port/1_synth.v"
odb   = "build/msc_port/6_final.odb"
gds   = "build/msc_port/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/msc_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/msc_port_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Head controllers are adjacent, as at the top.
[[timing.port]]
name      = ["h_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Core side: the top launches on its falling edge 380 ps after the
# partition's mean arrival and captures 1005 ps after it.
[[timing.port]]
name      = ["c_*"]
modes     = ["func"]
input_ns  = [0.280, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# In shift the top's registers and the tester run on tclk as well.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "ICGx1_ASAP7_75t_R/SE" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops at floorplan and chained by location after placement, and the SE pins of the clock gates that synthesis inserts, tied low there, join scan_en at the swap; the RTL ties scan_out to 0 and has no clock gate"

# ----------------------------------------------------------------------------
# Constant outputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["h_bisnp_bitag[5]", "h_bisnp_bitag[6]", "h_bisnp_bitag[7]", "h_bisnp_bitag[8]",
          "h_bisnp_bitag[9]", "h_bisnp_bitag[10]", "h_bisnp_bitag[11]"]
reason = "BITag bits 11 to 5 of a snoop are 0 by the interface specification"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Crossings are searched in func only; shift moves nothing but scan data.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_h_n", "rst_c_n"]
modes  = ["func"]
reason = "raw head and core resets, released through msc_reset_sync in each domain that uses them"

[[crossing]]
scheme = "reset"
from   = ["u_c_reset_sync.stage2", "u_h_reset_sync.stage2"]
reason = "each domain's synchronized reset is synchronized again into the other domain, so both sides of every crossing reset together"

[[crossing]]
scheme   = "synchroniser"
from     = ["*w_code*", "*r_code*"]
gated_by = ["*state_clear*", "*state_up*"]
reason   = "FIFO pointers in a Gray code, one bit changes per push or pop; the side states clear the pointer synchronizers in a flush"

[[crossing]]
scheme = "synchroniser"
from   = ["*w_state_up*", "*w_state_clear*", "*r_state_up*", "*r_state_clear*"]
reason = "FIFO side states, run, flush, clear and start, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["*r_removed*"]
reason = "removal toggles of the write-line slots, one bit per slot and each read alone, through a two-stage synchronizer; both sides clear theirs while the partition is out of service"

[[crossing]]
scheme = "synchroniser"
from   = ["*core_settled*"]
reason = "level set once the core side is out of reset, synchronized into hclk"

[[crossing]]
scheme = "qualified"
from   = ["*memory*", "*r_data*"]
reason = "FIFO words (a one-entry FIFO's word is named after its output) and write lines, read only behind the synchronized write pointer of their own FIFO or of their header's"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "held by the tester for the whole of each mode"
