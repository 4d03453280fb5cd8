# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# DFFHQNxN and DFFLQNxN are replaced by SDFHxN and SDFLxN of the same
# flavour. The scan flops keep D, CLK and QN, so the instance is rebuilt
# under its own name with its nets, SE joins the scan enable and SI stays
# open until the chains are stitched.
proc scan_swap_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> edge size flavour]} {
      if {[regexp {^DFF} $master_name]} {
        lappend kept "[$inst getName] $master_name"
      }
      continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan swap: $swapped flops replaced by SDFH/SDFL"
  scan_connect_gates $enable_net
  if {[llength $kept]} {
    error "flops without a scan twin: [join $kept {, }]"
  }
  return $swapped
}

# Synthesis ties the SE pin of every ICG that it inserts low. SE joins the
# scan enable here, so that shift clocks reach every flop behind a gate.
# Tie cells left without a load are removed. Gates whose SE the RTL drives
# from logic are left as they are.
proc scan_connect_gates {enable_net} {
  set connected 0
  set kept 0
  set ties {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq $enable_net} {
      continue
    }
    if {$net ne "NULL"} {
      set driver [scan_net_driver $net]
      if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        incr kept
        continue
      }
      dict set ties [[$driver getInst] getName] $net
      $se disconnect
    }
    $se connect $enable_net
    incr connected
  }
  set removed 0
  dict for {name net} $ties {
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy [[ord::get_db_block] findInst $name]
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "scan gates: $connected ICG SE pins joined to the scan enable, $removed tie cells removed, $kept driven by logic"
  return $connected
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Serpentine order in horizontal strips, west to east on even strips and
# back on odd ones, so each link is short.
proc scan_serpentine {insts strip_um} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set strip [expr {int($strip_um * $dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Falling-edge flops lead, because a rising-edge flop ahead of one would be
# caught by it in the same shift cycle. A chain never ends on the first stage
# of a synchronizer: such a flop is moved one place forward.
proc scan_chain_order {insts strip_um} {
  set falling {}
  set rising {}
  foreach inst $insts {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set chain [concat [scan_serpentine $falling $strip_um] [scan_serpentine $rising $strip_um]]
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![string match *stage1* [[lindex $chain $i] getName]]} {
      break
    }
  }
  if {$i != $last} {
    set tail [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    lappend chain $tail
  }
  return $chain
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# A buffer between a port's net and a new net, placed at the pin, for scan
# ports that had no load or driver when the port buffers were inserted.
proc scan_port_buffer {bterm buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set port_net [$bterm getNet]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set inner_net [odb::dbNet_create $block ${name}_scan]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    $bterm disconnect
    $bterm connect $inner_net
    [$buffer findITerm Y] connect $inner_net
    [$buffer findITerm A] connect $port_net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return [list $buffer $inner_net]
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Each chain is {scan_in port, scan_out port, ordered instances}. The scan
# input's buffer feeds the first SI. At the scan output, the tie cell of
# the RTL is cut off and the last QN drives the port through its buffer.
proc scan_stitch {chains buffer_master} {
  set block [ord::get_db_block]
  set index 0
  foreach chain $chains {
    lassign $chain in_port out_port insts

    set in_bterm [$block findBTerm $in_port]
    set in_net [$in_bterm getNet]
    set loads [$in_net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set previous [[[lindex $loads 0] getInst] findITerm Y]
      set previous [$previous getNet]
    } elseif {[llength $loads] == 0} {
      set previous [lindex [scan_port_buffer $in_bterm $buffer_master] 1]
    } else {
      error "$in_port already drives [llength $loads] pins"
    }

    foreach inst $insts {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    set out_bterm [$block findBTerm $out_port]
    set net [$out_bterm getNet]
    set sink ""
    set buffered 0
    while 1 {
      set driver [scan_net_driver $net]
      if {$driver eq ""} {
        error "$out_port has no driver"
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[string match TIE* $master]} {
        break
      }
      if {![string match BUF* $master]} {
        error "$out_port is driven by [[$driver getInst] getName] ($master), not a tie cell"
      }
      set sink [[$driver getInst] findITerm A]
      set net [$sink getNet]
      set buffered 1
    }
    if {$buffered} {
      $sink disconnect
      $sink connect $previous
    } else {
      $out_bterm disconnect
      $out_bterm connect $previous
      scan_port_buffer $out_bterm $buffer_master
    }
    puts [format "scan chain %d: %-11s %5d flops  %s" $index $in_port [llength $insts] $out_port]
    incr index
  }
}

# ----------------------------------------------------------------------------
# Order by clock leaf
# ----------------------------------------------------------------------------

proc scan_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Follows a chain from its scan input through repeaters. Returns the net
# that feeds the first SI, the flops in order, and the pin or port that the
# last QN reaches at the scan output.
proc scan_trace_chain {in_port out_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  set head ""
  set flops {}
  set tail ""
  while {$tail eq ""} {
    set next ""
    set queue [list $net]
    while {[llength $queue] && $next eq "" && $tail eq ""} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $out_port} {
          set tail $bterm
        }
      }
      foreach iterm [scan_net_loads $current] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $iterm
          break
        }
        if {[scan_is_repeater $inst]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            set out_net [$output getNet]
            if {[llength [$out_net getBTerms]] && [[lindex [$out_net getBTerms] 0] getName] eq $out_port} {
              set tail [$inst findITerm A]
              break
            }
            lappend queue $out_net
          }
        }
      }
    }
    if {$tail ne ""} {
      break
    }
    if {$next eq ""} {
      error "$in_port: chain breaks after [llength $flops] flops"
    }
    if {$head eq ""} {
      set head [$next getNet]
    }
    set flop [$next getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "$in_port: chain loops"
    }
  }
  return [list $head $flops $tail]
}

# Flops that share a leaf net of the clock tree follow each other, so most
# links share their whole clock path and need no hold delay. Leaf groups are
# visited in serpentine order of their centres. Falling-edge flops still
# lead, and the chain still never ends on a synchronizer's first stage.
proc scan_order_by_leaf {flops strip_um} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set strip [expr {int($strip_um * $dbu)}]
  set ordered {}
  foreach edge {SDFL SDFH} {
    set groups {}
    foreach inst $flops {
      if {[string match $edge* [[$inst getMaster] getName]]} {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
      }
    }
    set keyed {}
    dict for {leaf members} $groups {
      set x 0.0
      set y 0.0
      foreach inst $members {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
      }
      set x [expr {$x / [llength $members]}]
      set y [expr {$y / [llength $members]}]
      set row [expr {int($y / $strip)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $members]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend ordered {*}[scan_serpentine [lindex $item 2] $strip_um]
    }
  }
  set last [expr {[llength $ordered] - 1}]
  for {set i $last} {$i > 0} {incr i -1} {
    if {![string match *stage1* [[lindex $ordered $i] getName]]} {
      break
    }
  }
  if {$i != $last} {
    set tail [lindex $ordered $i]
    set ordered [lreplace $ordered $i $i]
    lappend ordered $tail
  }
  return $ordered
}

# Repeaters that drive nothing once the links have moved are removed.
proc scan_remove_idle_repeaters {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![scan_is_repeater $inst]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [scan_net_loads $net]] || [llength [$net getBTerms]])} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

proc scan_restitch_by_leaf {chain_count strip_um} {
  set block [ord::get_db_block]
  for {set k 0} {$k < $chain_count} {incr k} {
    lassign [scan_trace_chain "scan_in\[$k\]" "scan_out\[$k\]"] head flops tail
    set previous $head
    foreach inst [scan_order_by_leaf $flops $strip_um] {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous
    set leaves {}
    foreach inst $flops {
      dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
    }
    puts [format "scan chain %d: %5d flops on %4d clock leaves" $k [llength $flops] [dict size $leaves]]
  }
  puts "scan repeaters removed: [scan_remove_idle_repeaters]"
}
