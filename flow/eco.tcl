# Timing ECO on the finished layout

source flow/setup.tcl

# One mode a session: the functional mode repairs setup and hold, the shift mode its hold and removal,
# which the functional constraints leave out at the reset pins and where both trees share one clock
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set source_stage [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "final"}]
set target_stage [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "eco"}]
if {$mode eq "func"} {
  read_stage $source_stage
} else {
  read_db $build/$source_stage.odb
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  source $platform_dir/setRC.tcl
  proc hold_scan_enable {} {}
  proc free_scan_enable {} {}
}
puts "eco: $mode mode, $source_stage to $target_stage"

# Extract with the kit's maximum-RC rules, as sign-off does at the slow corner; the platform's own rules read
# less wire capacitance, which left slew misses that only sign-off saw
set eco_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left 1 -right 1

# Read sign-off's parasitics for each corner where a folder of them is given, else extract the routes
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
} else {
  extract_parasitics -for_timing -ext_model_file $eco_rules
}
hold_scan_enable
report_worst_slack -max -digits 3
report_tns -digits 3
free_scan_enable
report_worst_slack -min -digits 3

# A tree whose latest pin ends above the ceiling, late-derated, is hastened: 40 ps under the 3.5 ns limit
set tree_ceiling 3.46
set local_gate_strong_cell sky130_fd_sc_hd__sdlclkp_4
set pad_speed_order {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}

# Proc to give the latest late arrival over a list of clock pins
proc latest_arrival {pins} {
  global slow_corner
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [lindex [clock_arrival_at $pin $slow_corner] 1])}]
  }
  return $latest
}

# Proc to give every small clock inverter on the way from a late pin up to its tree's start the largest size, and
# count them. The larger inputs load the levels above, so the sizes go back where the latest pin ends later.
proc upsize_late_paths {pins} {
  global tree_ceiling slow_corner clock_buffers
  set block [ord::get_db_block]
  set large [[ord::get_db] findMaster [lindex $clock_buffers 0]]
  set upsized 0
  set swapped {}
  set before [latest_arrival $pins]
  foreach pin $pins {
    if {[lindex [clock_arrival_at $pin $slow_corner] 1] <= $tree_ceiling} {
      continue
    }
    set iterm [$block findITerm $pin]
    for {set depth 0} {$depth < 32 && $iterm ne "NULL"} {incr depth} {
      set driver ""
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match clock_start_* [$inst getName]] || [string match *lclkp* $master]} {
        break
      }
      if {$master in [lrange $clock_buffers 1 end]} {
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $large
        $inst setDoNotTouch $kept
        lappend swapped $inst $master
        incr upsized
      }
      set iterm [$inst findITerm A]
    }
  }
  if {$upsized && [latest_arrival $pins] >= $before} {
    foreach {inst master} $swapped {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setDoNotTouch $kept
    }
    puts [format "clock: upsizing %d inverters made the latest pin later, sizes restored" $upsized]
    return 0
  }
  return $upsized
}

# Proc to hasten each tree, below a local gate or a region's start buffer, whose routed latest pin ends above the
# ceiling. The pad right ahead of the tree takes the slowest faster cell that brings the tree under the ceiling,
# else it is taken off and a local gate also takes the stronger clock-gating cell, which drives its tree's
# root faster, as does a local gate with no pad. A tree with no pad that still ends late, a region's or a local
# gate's, gets its small inverters on the way to the late pins at the largest size. All late trees are found
# first, on the routed parasitics, since a changed net loses them until it is routed again.
proc hasten_late_trees {} {
  global tree_ceiling local_gate_strong_cell pad_speed_order
  set block [ord::get_db_block]
  set late {}
  dict for {start pins} [clock_sinks_by_start] {
    if {[$block findInst $start] eq "NULL"} {
      continue
    }
    set latest [latest_arrival $pins]
    if {$latest > $tree_ceiling} {
      dict set late $start [list $latest $pins]
    }
  }
  dict for {start entry} $late {
    lassign $entry latest pins
    set inst [$block findInst $start]
    set local [string match *lclkp* [[$inst getMaster] getName]]
    set label [expr {$local ? [clock_label $start] : [string range $start 12 end]}]
    set pad [pad_ahead_of [expr {$local ? "$start/CLK" : "$start/A"}]]
    if {$pad ne ""} {
      set pad_inst [$block findInst $pad]
      set original [[$pad_inst getMaster] getName]
      set chosen ""
      unset_dont_touch [get_cells $pad]
      foreach cell [lrange $pad_speed_order [expr {[lsearch -exact $pad_speed_order $original] + 1}] end] {
        $pad_inst swapMaster [[ord::get_db] findMaster $cell]
        if {[latest_arrival $pins] <= $tree_ceiling} {
          set chosen $cell
          break
        }
      }
      if {$chosen ne ""} {
        set_dont_touch [get_cells $pad]
        puts [format "clock: %s ended at %.3f ns late, pad %s now %s, %.3f ns" $label $latest $pad $chosen \
          [latest_arrival $pins]]
      } else {
        $pad_inst swapMaster [[ord::get_db] findMaster $original]
        remove_buffers [get_cells $pad]
        puts [format "clock: %s ended at %.3f ns late, pad %s taken off" $label $latest $pad]

        # Give a local gate the stronger cell as well, since the pad's delay alone may not be enough
        if {$local && [[$inst getMaster] getName] ne $local_gate_strong_cell} {
          unset_dont_touch [get_cells $start]
          $inst swapMaster [[ord::get_db] findMaster $local_gate_strong_cell]
          set_dont_touch [get_cells $start]
          puts [format "clock: %s gate now %s as well" $label $local_gate_strong_cell]
        }
      }
    } elseif {$local && [[$inst getMaster] getName] ne $local_gate_strong_cell} {
      unset_dont_touch [get_cells $start]
      $inst swapMaster [[ord::get_db] findMaster $local_gate_strong_cell]
      set_dont_touch [get_cells $start]
      puts [format "clock: %s ended at %.3f ns late, gate now %s" $label $latest $local_gate_strong_cell]

      # Upsize the inverters of a local tree that still ends late behind the stronger gate
      if {[latest_arrival $pins] > $tree_ceiling && [set upsized [upsize_late_paths $pins]]} {
        puts [format "clock: %s still late, %d inverters on the way to its late pins upsized, %.3f ns" $label \
          $upsized [latest_arrival $pins]]
      }
    } elseif {[set upsized [upsize_late_paths $pins]]} {
      puts [format "clock: %s ended at %.3f ns late, %d inverters on the way to its late pins upsized, %.3f ns" \
        $label $latest $upsized [latest_arrival $pins]]
    } else {
      puts [format "clock: %s ends at %.3f ns late, above %.3f ns, with nothing left to hasten" $label $latest \
        $tree_ceiling]
    }
  }
}

# Repair, route and check in rounds until no net is over a slew or load limit, at most three. The first round
# of the functional ECO also raises the early west port registers into their window, and hastens the trees
# that end late, from the routed arrivals.
set over_limit {}
for {set round 1} {$round <= 3} {incr round} {
  # Record each cell's master and place, to find what the repair changes
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  if {$mode eq "func" && $round == 1} {
    raise_port_registers
    hasten_late_trees
  }

  # Repair slew, load, setup and hold at both corners within an incremental route. Sign-off's extraction reads
  # more wire capacitance than the flow's, so slew and load are repaired with a margin under their limits.
  remove_decaps
  remove_fillers
  global_route -start_incremental
  # After the first round, drop the wires of nets still over a limit, since a rerouted net can take a long
  # detour through the repaired area; the router then joins them anew
  dict for {name net} $over_limit {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # Constraints hold test_mode constant, which hides the slew of its long net to the reset bypasses from the
  # repair; sign-off's electrical check still counts it, so free it for this step
  set test_mode_case [expr {$mode eq "func" ? 0 : 1}]
  unset_case_analysis [get_ports test_mode]
  hold_clock_spokes 1
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis $test_mode_case [get_ports test_mode]
  if {$mode eq "func" && $round == 1} {
    hold_scan_enable
    repair_timing -setup -setup_margin $setup_margin
    free_scan_enable
  }
  repair_timing -hold -hold_margin $hold_margin
  hold_clock_spokes 0

  # Legalize with the unchanged cells locked, so that only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Drop the wires of every net that touches a new, resized or moved cell, so that the router joins them anew
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, [dict size $touched] nets touched"
  global_route -end_incremental

  # Route the touched nets with the decaps back in, repair antennas on them, then fill and join the supplies. The
  # decaps come out for the antenna repair, which needs free sites for its diodes, and go back before the router
  # runs again.
  place_decaps
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $build/${target_stage}_drc.rpt
  remove_decaps
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
  place_decaps
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $build/${target_stage}_drc.rpt

  # Route the nets of any marker the router leaves anew, twice at most, since a crowded spot can keep a short
  # that a fresh start clears
  for {set retry 1} {$retry <= 2} {incr retry} {
    set marked {}
    if {[file exists $build/${target_stage}_drc.rpt]} {
      set handle [open $build/${target_stage}_drc.rpt]
      foreach {entry name} [regexp -all -inline {net:(\S+)} [read $handle]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set marked [$net getName] $net
        }
      }
      close $handle
    }
    if {![dict size $marked]} {
      break
    }
    puts "eco: round $round, routing the [dict size $marked] nets of the router's markers anew"
    global_route -start_incremental
    dict for {name net} $marked {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $build/${target_stage}_drc.rpt
  }
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  set violations 0
  if {[file exists $build/${target_stage}_drc.rpt]} {
    set handle [open $build/${target_stage}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
  puts "eco: round $round, $violations router violations"
  check_antennas -verbose

  # Find the nets still over a slew or load limit on the extracted routes
  extract_parasitics -for_timing -ext_model_file $eco_rules
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set limit_report [sta::redirect_string_end]
  set over_limit {}
  foreach line [split $limit_report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      set pins [get_pins -quiet $pin_name]
      if {[llength $pins] == 0} {
        continue
      }
      set db_net [$block findNet [get_full_name [get_nets -of_objects $pins]]]
      if {$db_net ne "NULL"} {
        dict set over_limit [$db_net getName] $db_net
      }
    }
  }
  puts "eco: round $round, [dict size $over_limit] nets over a slew or load limit"
  if {[dict size $over_limit] == 0 || $violations} {
    break
  }
}

# Report timing on the extracted routes
hold_scan_enable
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -corner $slow_corner -group_path_count 5 -digits 3 > $build/${target_stage}_paths.rpt
free_scan_enable
report_worst_slack -min -digits 3

write_stage $target_stage
if {$violations} {
  exit 1
}
