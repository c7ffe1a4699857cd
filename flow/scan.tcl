# Scan insertion

set scan_chain_count 8
set scan_chain_balance 0.10
set scan_lockup_cell sky130_fd_sc_hd__dlxtn_1
set scan_clock_gate_pattern sky130_fd_sc_hd__sdlclkp_*

# Proc to name the scan twin of a flip-flop master, or nothing
proc scan_twin {master_name} {
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# Proc to find a net by name, or make it
proc scan_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Proc to swap every flip-flop for its scan twin, holding all connections
proc scan_replace_flops {} {
  global scan_clock_gate_pattern
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  set scan_inputs [scan_net scan_flop_inputs_unstitched]
  set swapped 0
  set missing {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      if {[string match sky130_fd_sc_hd__*df* [$master getName]] && ![string match sky130_fd_sc_hd__s* [$master getName]]} {
        lappend missing [$inst getName]
      }
      continue
    }

    # Make the twin beside the flop and move each connection by pin name
    set name [$inst getName]
    set replacement [odb::dbInst_create $block $twin "${name}_scan_swap"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$replacement findITerm $pin] connect $net
    }
    [$replacement findITerm SCE] connect $scan_enable
    [$replacement findITerm SCD] connect $scan_inputs
    odb::dbInst_destroy $inst
    $replacement rename $name
    incr swapped
  }

  # Drive every clock gate's test enable from scan_en, which opens the gate in shift
  set gates 0
  foreach inst [$block getInsts] {
    if {[string match $scan_clock_gate_pattern [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm SCE]
      if {[$iterm getNet] ne $scan_enable} {
        $iterm disconnect
        $iterm connect $scan_enable
      }
      incr gates
    }
  }

  puts "scan: $swapped flip-flops swapped for scan twins, $gates clock gates opened by scan_en"
  if {[llength $missing]} {
    puts "scan: [llength $missing] flip-flops have no scan twin: [lrange $missing 0 9]"
    exit 1
  }
}

# Proc to follow a clock pin back to the port that drives it, through buffers and clock gates
proc scan_clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Proc to order flops into a column up and a column down, starting and ending at the south edge
proc scan_serpentine {flops} {
  set xs [lsort -real [lmap flop $flops { lindex [$flop getLocation] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$x < $middle} {
      lappend up [list $y $flop]
    } else {
      lappend down [list $y $flop]
    }
  }
  set order {}
  foreach item [lsort -real -index 0 $up] {
    lappend order [lindex $item 1]
  }
  foreach item [lsort -real -decreasing -index 0 $down] {
    lappend order [lindex $item 1]
  }
  return $order
}

# Proc to tell a synchronizer stage, on which no chain may end: sign-off's crossing check fails a synchronizer
# whose stage drives scan_out
proc scan_is_synchronizer_stage {inst} {
  regexp {(^|\.)(stage[12]|u_sync_[^.]*\.q)(\[|\$|$)} [$inst getName]
}

# Proc to stitch placed scan flops into balanced chains by location
proc scan_stitch_chains {} {
  global scan_chain_count scan_chain_balance scan_lockup_cell
  set block [ord::get_db_block]
  set unstitched [$block findNet scan_flop_inputs_unstitched]

  # Sort the scan flops by clock domain
  set core_flops {}
  set reg_flops {}
  foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    set scd [$inst findITerm SCD]
    if {$sce eq "NULL" || $scd eq "NULL"} {
      continue
    }
    set source [scan_clock_source [$inst findITerm CLK]]
    switch -- $source {
      core_clk { lappend core_flops $inst }
      reg_clk { lappend reg_flops $inst }
      default {
        puts "scan: [$inst getName] has clock source '$source'"
        exit 1
      }
    }
  }
  set total [expr {[llength $core_flops] + [llength $reg_flops]}]
  set length [expr {int(ceil(double($total) / $scan_chain_count))}]
  set last_core_length [expr {$length - [llength $reg_flops]}]
  if {$last_core_length < 1} {
    puts "scan: [llength $reg_flops] reg_clk flops do not fit at the end of one chain of $length"
    exit 1
  }

  # Cut the core flops into strips west to east; the strip nearest the reg_clk flops ends the last chain
  set by_x [lsort -real -index 0 [lmap flop $core_flops { list [lindex [$flop getLocation] 0] $flop }]]
  set core_sorted [lmap item $by_x { lindex $item 1 }]
  set reg_x 0.0
  foreach flop $reg_flops {
    set reg_x [expr {$reg_x + [lindex [$flop getLocation] 0]}]
  }
  set reg_x [expr {[llength $reg_flops] ? $reg_x / [llength $reg_flops] : 0.0}]
  set strips {}
  set start 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set size [expr {$chain == $scan_chain_count - 1 ? [llength $core_sorted] - $start : $length}]
    lappend strips [lrange $core_sorted $start [expr {$start + $size - 1}]]
    incr start $size
  }

  # Give the reg_clk tail to the strip nearest them, and a full strip's share to the others
  set best 0
  set best_distance 1e30
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set strip [lindex $strips $chain]
    set mean [expr {([lindex [[lindex $strip 0] getLocation] 0] + [lindex [[lindex $strip end] getLocation] 0]) / 2.0}]
    if {abs($mean - $reg_x) < $best_distance} {
      set best $chain
      set best_distance [expr {abs($mean - $reg_x)}]
    }
  }
  set flat [concat {*}$strips]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set size [expr {$chain == $best ? $last_core_length : $length}]
    if {$chain == $scan_chain_count - 1} {
      set size [expr {[llength $flat] - $start}]
    }
    lappend chains [scan_serpentine [lrange $flat $start [expr {$start + $size - 1}]]]
    incr start $size
  }

  # Move any synchronizer stage off the end of a core chain
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [lindex $chains $chain]
    if {$chain == $best} {
      continue
    }
    for {set index [expr {[llength $order] - 1}]} {$index > 0 && [scan_is_synchronizer_stage [lindex $order end]]} {incr index -1} {
      set order [concat [list [lindex $order end]] [lrange $order 0 end-1]]
    }
    lset chains $chain $order
  }

  # Put the reg_clk flops, north to south, at the end of their chain
  set reg_order [lmap item [lsort -real -decreasing -index 0 [lmap flop $reg_flops { list [lindex [$flop getLocation] 1] $flop }]] { lindex $item 1 }]
  while {[llength $reg_order] > 1 && [scan_is_synchronizer_stage [lindex $reg_order end]]} {
    set reg_order [concat [list [lindex $reg_order end]] [lrange $reg_order 0 end-1]]
  }

  # Wire each chain from scan_in to scan_out
  set lengths {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set previous [scan_net "scan_in\[$chain\]"]
    set tail_start -1
    if {$chain == $best} {
      set tail_start [llength $order]
      set order [concat $order $reg_order]
    }
    set index 0
    foreach flop $order {
      set scd [$flop findITerm SCD]

      # A lockup latch, open while the core clock is low, holds the last core bit for half a cycle so that
      # the reg_clk tree may arrive later than the core tree in shift
      if {$index == $tail_start && $tail_start > 0} {
        set last_core [lindex $order [expr {$index - 1}]]
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_cell] scan_lockup_$chain]
        lassign [$last_core getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect [[$last_core findITerm CLK] getNet]
        set previous [scan_net scan_lockup_${chain}_q]
        [$latch findITerm Q] connect $previous
      }

      $scd disconnect
      $scd connect $previous
      set previous [[$flop findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [scan_net "[$flop getName]_scan_q"]
        [$flop findITerm Q] connect $previous
      }
      incr index
    }

    # Move scan_out from its tie cell to the last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
    lappend lengths [llength $order]
  }

  if {$unstitched ne "NULL" && [llength [$unstitched getITerms]] == 0} {
    odb::dbNet_destroy $unstitched
  }

  # Report the chains and hold them to the balance target
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "scan: [llength $core_flops] core_clk and [llength $reg_flops] reg_clk flops in chains of $lengths, reg_clk tail on chain $best"
  if {$longest > (1.0 + $scan_chain_balance) * $shortest} {
    puts "scan: chains differ by more than [expr {int($scan_chain_balance * 100)}]%"
    exit 1
  }
}
