# ============================================================================
# synth.tcl  Hierarchical Yosys synthesis for ASAP7 at SS
# ============================================================================

yosys -import

set top        $::env(SYNTH_TOP)
set sources    $::env(SYNTH_FILES)
set netlist    $::env(SYNTH_NETLIST)
set reports    $::env(SYNTH_REPORTS)
set period_ps  $::env(SYNTH_PERIOD_PS)
set macro_libs [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : {}}]
set threads    [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set platform   $::env(FLOW_HOME)/platforms
set parameters [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : {}}]

file mkdir $reports [file dirname $netlist]

# ----------------------------------------------------------------------------
# Libraries at SS, LVT first
# ----------------------------------------------------------------------------

set libs {}
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    lappend libs build/kit/lib/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib
  }
}
set flop_lib build/kit/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Only flops with a scan twin are mapped: DFFHQN becomes SDFH and DFFLQN
# becomes SDFL after floorplan. The Q-output x4 flops and the asynchronous
# set/reset flop have none.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQx4*
  DFFASRHQN*
  DHLx*
  DLLx*
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}

foreach lib [concat $libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top -j $threads]
foreach lib $macro_libs {
  lappend slang_args --blackboxed-module [file rootname [file tail $lib]]
}

# Top parameters for size studies (NAME=VALUE, space separated). read_slang
# elaborates while it reads, so chparam afterwards would change nothing.
foreach parameter $parameters {
  lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Coarse synthesis, every module kept
# ----------------------------------------------------------------------------

# Register arrays become flops word by word before the coarse passes, when
# SYNTH_MEMORY_WORDS is 1. memory_share and opt_mem_widen otherwise merge
# an array that is read whole, such as the write-back buffer's 32 line
# addresses, into a few wide words, and its flops are then named
# line_addr[0][100] where the RTL has line_addr[2][14]: sign-off's RTL
# comparison pairs registers by name and cannot pair those. Both levels set
# it: in the partition of the RTL of 15a679f without it, the snoop record's
# ages came out as record_age[0][4] to [0][7] for record_age[8][0] to [8][3],
# and the RTL comparison failed (run port_repair_6cf00c4).
if {[info exists ::env(SYNTH_MEMORY_WORDS)] && $::env(SYNTH_MEMORY_WORDS)} {
  yosys proc
  memory -nowiden
}

# Each RTL module stays a module of the netlist, so registers and cells carry
# the instance path that placement, scan and sign-off reports use.
synth -top $top -run :fine
keep_hierarchy
synth -top $top -flatten -run coarse:fine

# Adders go through the Kogge-Stone carry map and ABC, not the kit's FAx1 and
# HAxp5 map, because the full-adder chains were too slow at this size.
synth -top $top -run fine: -noabc -extra-map $platform/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Rising-edge registers that share an enable, eight bits or more, get one
# ICG in place of a hold mux per bit. The ICG costs about two muxes of area,
# but every gate is a branch that the clock tree must balance and whose
# enable must arrive ahead of the branch's insertion delay, so bytes and
# wider only. The kit has no falling-edge ICG, so those flops keep their
# mux. SE is tied low here and joins scan_en at the scan swap.
set gate_min_flops [expr {[info exists ::env(SYNTH_GATE_MIN_FLOPS)] ? $::env(SYNTH_GATE_MIN_FLOPS) : 8}]
if {$gate_min_flops > 0} {
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $gate_min_flops
}

# ----------------------------------------------------------------------------
# Flops, named after their registers
# ----------------------------------------------------------------------------

splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# ----------------------------------------------------------------------------
# Mapping for delay at the shortest period
# ----------------------------------------------------------------------------

set constraints [file join [file dirname $netlist] abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

abc -script $platform/../scripts/abc_speed.script -D $period_ps -constr $constraints \
  {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat -top $top {*}$lib_args {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $netlist
