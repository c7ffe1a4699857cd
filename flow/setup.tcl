# Layout setup

set build $::env(BUILD)
set top $::env(DESIGN_TOP)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd

# Corners: slow for setup, fast for hold; the SRAMs have a typical view in each. A view is written with one
# corner loaded (FLOW_CORNERS), so that no corner takes another's clock-to-output.
set corner_libs [dict create ss_100C_1v60 $::env(LIB_SLOW) tt_025C_1v80 $::env(LIB_TYPICAL) ff_n40C_1v95 $::env(LIB_FAST)]
set corners {ss_100C_1v60 ff_n40C_1v95}
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
  set corners $::env(FLOW_CORNERS)
}
set slow_corner [lindex $corners 0]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [dict get $corner_libs $corner]
  foreach macro_lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $macro_lib
  }
}

# Technology, cells and run-time SRAM abstracts
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
  read_lef $macro_lef
}

# Cells kept out of synthesis stay out of repair
set_dont_use $::env(DONT_USE_CELLS)

# Proc to read a stage's database with its constraints; once the tree is built, port budgets follow it
proc read_stage {name} {
  global build
  read_db $build/$name.odb
  if {$name ni {floorplan place}} {
    set ::clock_tree_built 1
  }
  read_functional_constraints
}

# Proc to hold scan_en low as the functional mode does, for setup repair and reports
proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports scan_en]
}

# Proc to free scan_en again, so that hold repair sees the shift paths
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# Proc to keep the spokes to local gates from repair, or to free them again for the clock steps. Repair takes a
# long spoke for a signal net and buffers it: a 2.3 mm spoke to a coefficient ring gate at the east end made its
# tree 0.8 ns late.
proc hold_clock_spokes {state} {
  set spokes [get_nets -quiet clock_spoke_*]
  if {[llength $spokes] == 0} {
    return
  }
  if {$state} {
    set_dont_touch $spokes
  } else {
    unset_dont_touch $spokes
  }
}

# Proc to read the functional constraints; scan_en stays free so that hold repair sees the shift paths
proc read_functional_constraints {} {
  global platform_dir
  set ::flow_scan_enable_free 1
  read_sdc constraints/func.sdc
  source $platform_dir/setRC.tcl
}

# Proc to write a stage's database, and a DEF for the tools that read no database
proc write_stage {name} {
  global build
  write_db $build/$name.odb.tmp
  write_def $build/$name.def
  file rename -force $build/$name.odb.tmp $build/$name.odb
  puts "stage $name written"
}

# Floorplan settings
set site unithd
set row_height 2.72
set site_width 0.46
set start_utilization 0.45
set aspect_ratio 1.6
set macro_gap 60.0
set macro_end_space 20.0
set channel_height 40.0
set macro_halo 4.0
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set pin_layer_horizontal met3
set pin_layer_vertical met2

# Power grid settings: met5 follows the chip's straps, met4 is spread to leave most vertical tracks to signals
set met5_width 1.6
set met5_pitch 27.2
set met5_offset 13.6
set met4_width 1.6
set met4_pitch 54.4
set met4_offset 27.2

# Placement settings
set place_density 0.62
set gate_cluster_offset 12.0
set gate_cluster_pitch 12.0
set fsm_region_density 0.25
set fsm_region_offset 10.0
set tie_cell sky130_fd_sc_hd__conb_1

# Spare settings. Groups of the control mix, which adds wide ANDs, a second flop, a clock gate and a buf_8 for nets
# of 100 to 150 um, stand within 75 um of every register of the control logic. Groups of the common mix fill in
# until a group lies within 100 um of every row point. Each group has a tie cell.
set spare_mix {nand2_1 2 nor2_1 1 and4_1 1 a21oi_1 1 o21ai_1 1 inv_2 1 buf_4 1 dfrtp_1 1}
set spare_control_mix {nand2_1 3 nor2_1 2 nand3_1 1 nand4_1 1 and4_1 2 nor3_1 1 a21oi_1 1 o21ai_1 1 a21o_1 1 \
  xor2_1 1 inv_2 2 buf_4 1 buf_8 1 dfrtp_1 2 sdlclkp_1 1}
set spare_control_modules {u_sync_fsm u_history_ctrl u_cfg_regs u_cfg_port u_xcorr_peak u_dm_port}
set spare_control_radius 75.0
set spare_cover_radius 100.0

# Clock tree settings. One strong trunk buffer beside the gate cluster drives the four regional gates and the root
# tree. Each region starts with its own buffers beside its gate, and a region whose registers lie on both sides of
# the middle macro column gets a near and a far tree, split at the column's centre line, so that no tree reaches
# back across the die from its far centre. The local gates of a region are fed in groups of about five from a driver
# at each group's middle, reached from beside the regional gate, and those of the root from one more start on the
# trunk. Neither is padded, so that each local gate's own tree, built on its output beside it, can be padded ahead
# of the gate. Inverters in the tree take about half a buffer's delay a level at the slow corner, so the trees use
# inverters alone. Every tree that reaches registers or macros is padded to 2.98 ns, and a tree that clocks west
# port registers, the root's and the search region's own, to 3.12 ns. On the derivative outline a padded tree of
# the averaging region ended 10 ps over the insertion limit at 3.02 ns (run n11). Routing moved such a tree by -0.02 to +0.1 ns
# from its placement estimate, so this keeps the west port registers within 3.05 to 3.33 ns; the ECO's hastening of
# late trees keeps every pin at least 40 ps under the 3.5 ns limit once late-derated.
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_start_buffer sky130_fd_sc_hd__clkbuf_16
set clock_feed_buffer sky130_fd_sc_hd__clkbuf_16
set clock_feed_group 5
set clock_buffers {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_cluster_size 24
set clock_tree_skew 0.15
set clock_split_least 32
set clock_tree_most 1000
set clock_spoke_reach 1500.0
set clock_gate_loads_most 4
set clock_delay_buffers {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
set clock_latency_target 2.98
set clock_port_target 3.12
set clock_latency_tolerance 0.02
set port_register_floor 3.10
set port_register_ceiling 3.25
set port_register_pads {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
set clock_trunk_rule clock_double

# Repair margins: hold at the fast corner gets room for what extraction adds after the estimate. Setup is
# repaired 0.55 ns past the limit, since synthesis runs without a setup margin and leaves adder chains that
# sign-off found 0.3 ns short of release 1.2's slack with no clock loss on them.
set setup_margin 0.55
set hold_margin 0.1

# Routing settings: signals on met1 to met4, met5 for the grid alone
set signal_layers met1-met4
set clock_layers met3-met4
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set antenna_diode sky130_fd_sc_hd__diode_2

# Finishing settings: decap in every gap that takes one before detailed routing, largest first, then fill
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set filler_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Proc to put decap cells into the free sites, the largest that fits first, and plain fill into the gaps of one or
# two sites that no decap takes; the placer stops on a gap that its list can't fill
proc place_decaps {} {
  global decap_cells filler_cells tie_cell
  filler_placement -prefix DECAP_ [concat $decap_cells sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1]

  # Take out each decap that abuts a tie cell, whose padding keeps poly away from it (npc.2), and fill there
  set block [ord::get_db_block]
  set tie_edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tie_cell} {
      set box [$inst getBBox]
      dict set tie_edges [$box yMin],[$box xMin] 1
      dict set tie_edges [$box yMin],[$box xMax] 1
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $decap_cells} {
      set box [$inst getBBox]
      if {[dict exists $tie_edges [$box yMin],[$box xMax]] || [dict exists $tie_edges [$box yMin],[$box xMin]]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
  }
  filler_placement -prefix DECAP_FILL_ $filler_cells
  puts "decaps: $removed beside tie cells replaced by fill"
  global_connect
}

# Proc to take every decap cell out, so that repair and legalisation find the free sites
proc remove_decaps {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "decaps: $removed removed"
}

# Proc to follow a clock pin back to its source through buffers, inverters and gates. Returns the region (the
# regional gate above it, root for the ungated core_clk, or the port name) and whether any clock gate lies on
# the way.
proc clock_trace {iterm} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $gated]
    }
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      return [list [expr {$port eq "core_clk" ? "root" : $port}] $gated]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list "" $gated]
    }
    set inst [$driver getInst]
    if {[string match *conb* [[$inst getMaster] getName]]} {
      return [list tied $gated]
    }
    if {[string match *lclkp* [[$inst getMaster] getName]]} {
      set gated 1
      if {[regexp {^u_gate_([a-z]+)\.u_cell$} [$inst getName] -> region]} {
        return [list $region $gated]
      }
      set iterm [$inst findITerm CLK]
      continue
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return [list "" $gated]
    }
  }
  return [list "" $gated]
}

# Proc to list the clock sinks, flops and macro clock pins, as instance/pin names by region; a macro's unused
# clock pin, tied low, is no sink
proc clock_sinks_by_region {} {
  set block [ord::get_db_block]
  set found {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst [$block findInst [file dirname $name]]
    if {$inst ne "NULL" && [string match *lclkp* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      continue
    }
    set region [lindex [clock_trace $iterm] 0]
    if {$region ne "tied"} {
      dict lappend found $region $name
    }
  }
  return $found
}

# Proc to give the early and late clock arrival, rising edge, at a pin at one corner
proc clock_arrival_at {pin_name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin_name]]
  if {[regexp {\(([A-Za-z_]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $early $late]
  }
  return {}
}

# Proc to give the mean underated arrival over some pins, midway between early and late
proc clock_mean_arrival {pin_names corner} {
  set sum 0.0
  set count 0
  foreach name $pin_names {
    set arrival [clock_arrival_at $name $corner]
    if {[llength $arrival] == 2} {
      set sum [expr {$sum + [tcl::mathop::+ {*}$arrival] / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at [lrange $pin_names 0 2]"
  }
  expr {$sum / $count}
}

# Proc to pick up to a count of pins spread evenly over a list
proc spread_sample {names count} {
  set step [expr {max(1, [llength $names] / $count)}]
  set picked {}
  for {set index 0} {$index < [llength $names]} {incr index $step} {
    lappend picked [lindex $names $index]
  }
  return $picked
}

# Proc to estimate parasitics as the current stage can: from the placement, or from the global routes
proc estimate_clock_parasitics {} {
  estimate_parasitics $::clock_estimate
}
set clock_estimate -placement

# Proc to list the local clock gates: every clock gate below the trunk other than the four regional ones
proc local_clock_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *lclkp* [[$inst getMaster] getName]] && ![regexp {^u_gate_[a-z]+\.u_cell$} [$inst getName]] &&
        ![string match spare_g* [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

# Proc to find the gate or port that a clock pin hangs from through buffers: a local gate's instance name, else
# the region as clock_trace gives it
proc clock_owner_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      break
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
    if {[string match *lclkp* [[$inst getMaster] getName]]} {
      if {![regexp {^u_gate_[a-z]+\.u_cell$} [$inst getName]]} {
        return [$inst getName]
      }
      break
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  lindex [clock_trace $iterm] 0
}

# Proc to name a local gate's tree: its instance path without the u_ prefixes and the cell
proc clock_label {name} {
  set label [string map {. _ \\ {} [ _ ] {}} [regsub -all {(^|\.)u_} [file rootname $name] {\1}]]
  regsub -all {clock_gate_} $label {}
}

# Proc to list the clock sinks by the gate right above them: a local gate, or the region where no local gate
# lies between
proc clock_sinks_by_gate {} {
  set block [ord::get_db_block]
  set found {}
  dict for {region names} [clock_sinks_by_region] {
    foreach name $names {
      dict lappend found [clock_owner_of [$block findITerm $name]] $name
    }
  }
  return $found
}

# Proc to print each region's latency range at the slow corner
proc report_regions {label} {
  global slow_corner
  dict for {region names} [clock_sinks_by_region] {
    set values [lsort -real [lmap name $names {
      tcl::mathop::/ [tcl::mathop::+ {*}[clock_arrival_at $name $slow_corner]] 2.0
    }]]
    puts [format "clock: %-8s %-8s %5d sinks, latency %.3f to %.3f ns, mean %.3f ns" $label $region [llength $values] \
      [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

# Proc to find the tree start above a clock pin: the clock_start buffer or local gate that its path passes, or
# the port
proc clock_start_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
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
    if {[string match clock_start_* [$inst getName]]} {
      return [$inst getName]
    }
    if {[string match *lclkp* [[$inst getMaster] getName]] && ![regexp {^u_gate_[a-z]+\.u_cell$} [$inst getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Proc to list the clock sinks by tree start
proc clock_sinks_by_start {} {
  set block [ord::get_db_block]
  set found {}
  dict for {region names} [clock_sinks_by_region] {
    foreach name $names {
      set start [clock_start_of [$block findITerm $name]]
      if {$start ne ""} {
        dict lappend found $start $name
      }
    }
  }
  return $found
}

# Proc to find the pad that drives an input pin, if any
proc pad_ahead_of {pin} {
  set iterm [[ord::get_db_block] findITerm $pin]
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal] && [string match clock_pad_* [[$candidate getInst] getName]]} {
      return [[$candidate getInst] getName]
    }
  }
  return ""
}

# Proc to chain delay cells ahead of one input pin until the sample pins reach the target. Pads right ahead of
# the pin are taken off first while the mean is above the target and its tolerance, since repair and routing
# move a tree. Each new cell is kept only if the mean stays within the tolerance, largest cells first.
# Pads are kept from repair.
proc pad_to_target {label pin sample target} {
  global clock_delay_buffers clock_latency_tolerance slow_corner
  set removed 0
  while {[clock_mean_arrival $sample $slow_corner] > $target + $clock_latency_tolerance} {
    set pad [pad_ahead_of $pin]
    if {$pad eq ""} {
      break
    }
    unset_dont_touch [get_cells $pad]
    remove_buffers [get_cells $pad]
    estimate_clock_parasitics
    incr removed
  }
  set pads 0
  foreach cell $clock_delay_buffers {
    while {$pads < 24} {
      set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
        -buffer_name clock_pad_$label -net_name clock_pad_$label]
      estimate_clock_parasitics
      if {[clock_mean_arrival $sample $slow_corner] > $target + $clock_latency_tolerance} {
        remove_buffers [list $pad]
        estimate_clock_parasitics
        break
      }
      set_dont_touch $pad
      incr pads
    }
  }
  puts [format "clock: %-24s %2d pads off, %2d on, mean %.3f ns" $label $removed $pads \
    [clock_mean_arrival $sample $slow_corner]]
}

# Proc to tell a register: a flop or latch with a clock pin, not a clock gate
proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![string match *lclkp* [$master getName]]}
}

# Proc to tell a buffer or delay cell, which the register searches below pass without counting a level, because
# hold repair can put more of them between a port and its register than the search depth
proc is_buffer {inst} {
  regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]
}

# Proc to collect the registers that a net reaches through a few levels of logic
proc registers_after {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found [$inst getName]
    } elseif {$depth > 0} {
      set next [expr {[is_buffer $inst] ? $depth : $depth - 1}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_after [$output getNet] $next]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Proc to collect the registers that drive a net through a few levels of logic
proc registers_before {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found [$inst getName]
    } elseif {$depth > 0} {
      set next [expr {[is_buffer $inst] ? $depth : $depth - 1}]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
          lappend found {*}[registers_before [$input getNet] $next]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Proc to list the west port registers: those that capture fe_* inputs and those that drive fe_* outputs
proc west_port_registers {} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match fe_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend registers {*}[registers_after [$bterm getNet] 6]
    } else {
      lappend registers {*}[registers_before [$bterm getNet] 6]
    }
  }
  lsort -unique $registers
}

# Proc to raise the west port registers that their trees clock early into the window that the front end's
# timing needs (3.2 to 3.5 ns late-derated, 3.05 to 3.33 ns underated). It runs on the routed layout with its
# extracted parasitics, because the placement estimate of the tree was up to 0.2 ns off the routed arrival. The
# early registers of each leaf net get one delay cell of their own: the one that lifts them over the floor with
# the lowest latest arrival, or else the one that lifts them most without passing the ceiling. Strong clock buffers
# are tried too, since they add the smallest steps: on one layout no delay cell lifted the early registers of any
# of 8 leaf nets without passing the ceiling.
proc raise_port_registers {} {
  global slow_corner port_register_pads port_register_floor port_register_ceiling
  set block [ord::get_db_block]
  set registers [west_port_registers]
  set early {}
  foreach name $registers {
    if {[clock_mean_arrival [list $name/CLK] $slow_corner] < $port_register_floor} {
      set net [[[$block findInst $name] findITerm CLK] getNet]
      dict lappend early [$net getName] $name/CLK
    }
  }
  set index 0
  set raised 0
  dict for {net pins} $early {
    set best ""
    set best_key {}
    foreach cell $port_register_pads {
      set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
        -buffer_name clock_port_trial -net_name clock_port_trial]
      set arrivals [lmap pin $pins { clock_mean_arrival [list $pin] $slow_corner }]
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      remove_buffers [list $pad]
      if {$high > $port_register_ceiling} {
        continue
      }
      set key [expr {$low >= $port_register_floor ? [list 0 $high] : [list 1 [expr {-$low}]]}]
      if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
          ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
        set best $cell
        set best_key $key
      }
    }
    if {$best ne ""} {
      set pad [insert_buffer -buffer_cell $best -load_pins [get_pins $pins] \
        -buffer_name clock_port_pad_$index -net_name clock_port_pad_$index]
      set_dont_touch $pad
      incr raised [llength $pins]
    }
    incr index
  }
  set arrivals [lmap name $registers { clock_mean_arrival [list $name/CLK] $slow_corner }]
  puts [format "clock: west port registers, %d of %d early on %d nets raised, now %.3f to %.3f ns" $raised \
    [tcl::mathop::+ 0 {*}[lmap {net pins} $early { llength $pins }]] [dict size $early] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Proc to pad every tree to the common target ahead of its start buffer: the root tree, each regional tree, so
# that the gates keep seeing the clock near the trunk's latency, and the reg_clk tree, so that in shift both
# clock pins' trees share one arrival window
proc pad_clock_tree {} {
  global clock_latency_target clock_port_target
  set trees [clock_sinks_by_start]
  set port_pins [lmap name [west_port_registers] { string map {\\ {}} $name/CLK }]
  foreach needed {clock_start_root* clock_start_reg_clk*} {
    if {![llength [lsearch -glob [dict keys $trees] $needed]]} {
      puts "clock: tree $needed has no sinks"
      exit 1
    }
  }
  dict for {start names} $trees {
    set sample [spread_sample $names 24]
    if {[string match clock_start_* $start]} {
      set label [string range $start 12 end]
      set pin $start/A
    } else {
      set label [clock_label $start]
      set pin $start/CLK
    }
    set target $clock_latency_target
    foreach name $names {
      if {$name in $port_pins} {
        set target $clock_port_target
        break
      }
    }
    unset_dont_touch [get_cells $start]
    pad_to_target $label $pin $sample $target
    set_dont_touch [get_cells $start]
  }
}
