# Metal-only ECO on the signed layout

source flow/setup.tcl
source flow/metal_eco_wires.tcl
set started [clock seconds]
set target_stage $::env(ECO_TO)
set edits_file $::env(ECO_EDITS)
set table_file $::env(ECO_TABLE)
set report_file $build/$target_stage.rpt

read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_functional_constraints
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep every antenna repair to metal bridges: a metal-only change adds no diode
set_dont_use $antenna_diode
puts "metal eco: $::env(ECO_START_DB) to $build/$target_stage"

# Extract with the kit's maximum-RC rules, as the timing ECO does
set eco_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Proc to give the worst setup and hold slack at each corner, setup with scan_en held low as in the functional
# mode, hold with it free so that the shift paths count
proc worst_slacks {} {
  global corners
  set found {}
  hold_scan_enable
  foreach corner $corners {
    dict set found setup $corner [worst_slack -max -corner $corner]
  }
  free_scan_enable
  foreach corner $corners {
    dict set found hold $corner [worst_slack -min -corner $corner]
  }
  return $found
}

# Time the start on its extracted routes
extract_parasitics -for_timing -ext_model_file $eco_rules
set slack_before [worst_slacks]
puts "metal eco: start slack $slack_before"

# Record every cell's master, place, orientation and status, which no step here may change
proc cell_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $record
}
set cells_before [cell_record]

# Record every net's wire, which no step here may change but on the nets it reroutes
set wires_before {}
foreach net [$block getNets] {
  dict set wires_before [$net getName] [join [wire_steps $net] "\n"]
}

# Proc to run an edit on a cell or net that is kept from repair, and keep it so afterwards
proc untouched_edit {objects script} {
  set held {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  uplevel 1 $script
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Proc to move one pin onto a net, recording both nets as touched
proc move_pin {inst_name pin_name net_name} {
  global touched
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal eco: no pin $inst_name/$pin_name"
  }
  set old [$iterm getNet]
  set new [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
  if {$net_name ne "" && $new eq "NULL"} {
    error "metal eco: no net $net_name"
  }
  untouched_edit [list $inst $old $new] {
    if {$old ne "NULL"} {
      $iterm disconnect
      dict set touched [$old getName] 1
    }
    if {$new ne "NULL"} {
      $iterm connect $new
      dict set touched $net_name 1
    }
  }
}

# Apply the mapped patch: new nets, then each pin as the edit list gives it
set touched {}
set new_nets {}
set edit_count 0
set handle [open $edits_file]
foreach line [split [string trimright [read $handle] "\n"] "\n"] {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    net {
      if {[$block findNet [lindex $fields 1]] ne "NULL"} {
        puts "metal eco: FAIL, net [lindex $fields 1] exists already"
        exit 1
      }
      odb::dbNet_create $block [lindex $fields 1]
      lappend new_nets [lindex $fields 1]
    }
    disconnect {
      move_pin [lindex $fields 1] [lindex $fields 2] ""
      incr edit_count
    }
    connect {
      move_pin [lindex $fields 1] [lindex $fields 2] [lindex $fields 3]
      incr edit_count
    }
    default {
      puts "metal eco: FAIL, unread edit line: $line"
      exit 1
    }
  }
}
close $handle
puts "metal eco: $edit_count pin edits, [llength $new_nets] new nets, [dict size $touched] nets touched"

# Proc to list the clock nets: every net of sig type CLOCK, and every net from a clock or gate pin back through
# buffers, inverters and clock gates to its source, so the trunk, the spokes and the gate outputs too. The tie nets
# of the spare groups, which hold their clock gates' pins, are no clock nets.
proc clock_net_names {} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set found [$net getName] 1
    }
  }
  set starts [lmap pin [all_registers -clock_pins] { $block findITerm [get_full_name $pin] }]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK CLK_N GATE GATE_N}} {
        lappend starts $iterm
      }
    }
  }
  set traced {}
  foreach iterm $starts {
    for {set depth 0} {$iterm ne "NULL" && $depth < 64} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $traced [$net getName]]} {
        break
      }
      dict set traced [$net getName] 1
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver ne "" && [string match *conb* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      dict set found [$net getName] 1
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match *lclkp* $master]} {
        set iterm [$inst findITerm CLK]
      } elseif {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|dlybuf)[a-z0-9]*_[0-9]+$} $master]} {
        set iterm [$inst findITerm A]
      } else {
        break
      }
    }
  }
  return $found
}
set clock_nets [clock_net_names]
set clock_file $build/${target_stage}_clock_nets.txt
set handle [open $clock_file w]
puts $handle [join [dict keys $clock_nets] "\n"]
close $handle
set ::env(ECO_ROUTE_CLOCKS) $clock_file
puts "metal eco: [dict size $clock_nets] clock nets, which no routing here may move or pass close by"

# Proc to list the nets that may give way to the new wires: those with a shape within some distance of a router
# marker, other than clock nets, special nets and nets routed already
proc nets_beside_markers {drc_report reach routed} {
  global clock_nets
  set block [ord::get_db_block]
  set windows {}
  if {![file exists $drc_report]} {
    return {}
  }
  set handle [open $drc_report]
  foreach {-> x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} \
    [read $handle]] {
    lappend windows [lmap value [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] \
      [expr {$y2 + $reach}]] { expr {round($value * [$block getDbUnitsPerMicron])} }]
  }
  close $handle
  if {![llength $windows]} {
    return {}
  }
  set found {}
  set x_low [tcl::mathfunc::min {*}[lmap window $windows { lindex $window 0 }]]
  set y_low [tcl::mathfunc::min {*}[lmap window $windows { lindex $window 1 }]]
  set x_high [tcl::mathfunc::max {*}[lmap window $windows { lindex $window 2 }]]
  set y_high [tcl::mathfunc::max {*}[lmap window $windows { lindex $window 3 }]]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $clock_nets $name] || $name in $routed} {
      continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    while {[$iterator next $shape] && $name ni $found} {
      if {[$shape xMax] <= $x_low || [$shape xMin] >= $x_high || [$shape yMax] <= $y_low || [$shape yMin] >= $y_high} {
        continue
      }
      foreach window $windows {
        lassign $window x1 y1 x2 y2
        if {[$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2} {
          lappend found $name
          break
        }
      }
    }
  }
  return $found
}

# Proc to route the touched nets anew on met1 to met4 and count the router's markers. The router moves the wires
# beside the ones it lays, clock wires among them, whatever their wire type or dont_touch. So the nets are routed
# in a scratch session from this layout's DEF, in which every other net is special with its wire as special
# wiring, and only the new wires come back. Where the router can't close among held wires, the nets with a shape
# within 1 um of its markers, clock nets aside, may give way in a second try, within 2 um in a third. A net that
# gave way comes back only if its wire changed; every other wire stays as it is.
set scratch_run 0
set gave_way {}
proc route_touched {nets label} {
  global build target_stage scratch_run gave_way
  set block [ord::get_db_block]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set ::env(ECO_ROUTE_DEF) $build/${target_stage}_unrouted.def
  write_def $::env(ECO_ROUTE_DEF)
  set ::env(ECO_ROUTE_NETS) $build/${target_stage}_route_nets.txt
  set ::env(ECO_ROUTE_WIRES) $build/${target_stage}_route_wires.txt
  set ::env(ECO_ROUTE_DRC) $build/${target_stage}_drc.rpt
  set routed $nets
  foreach reach {0 1 2} {
    if {$reach} {
      set more [nets_beside_markers $::env(ECO_ROUTE_DRC) $reach $routed]
      if {![llength $more]} {
        break
      }
      puts "metal eco: $label, [llength $more] nets within $reach um of the markers may give way"
      lappend routed {*}$more
    }
    set handle [open $::env(ECO_ROUTE_NETS) w]
    puts $handle [join $routed "\n"]
    close $handle
    file delete $::env(ECO_ROUTE_DRC)
    incr scratch_run
    set log $build/${target_stage}_route_$scratch_run.log
    if {[catch {exec {*}$::env(ECO_ROUTE_RUN) $log flow/metal_eco_route.tcl > /dev/null 2>@ stderr}]} {
      puts "metal eco: FAIL, the scratch routing stopped, see $log"
      exit 1
    }
    set violations 0
    if {[file exists $::env(ECO_ROUTE_DRC)]} {
      set handle [open $::env(ECO_ROUTE_DRC)]
      set violations [regexp -all -line {^\s*violation type} [read $handle]]
      close $handle
    }
    puts "metal eco: $label, scratch routing $scratch_run, [llength $routed] nets routed with every other wire\
      held, $violations router violations"
    if {!$violations} {
      break
    }
  }

  # Take the new wires back, each checked against the shapes that the scratch session drew
  set handle [open $::env(ECO_ROUTE_WIRES)]
  foreach line [split [string trimright [read $handle] "\n"] "\n"] {
    lassign $line name steps shapes
    set net [$block findNet $name]
    if {$name ni $nets} {
      if {[wire_shapes $net] eq $shapes} {
        continue
      }
      dict set gave_way $name 1
    }
    wire_build $net $steps
    if {[wire_shapes $net] ne $shapes} {
      puts "metal eco: FAIL, the wire of $name differs from the scratch session's"
      exit 1
    }
  }
  close $handle
  return $violations
}

# Proc to list the free spare cells of some masters: every input on the group's tie net, every output open
proc free_spares {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group] || [[$inst getMaster] getName] ni $masters} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] ? $net ne "NULL" : ($net eq "NULL" || [$net getName] ne "${group}_tie_low")} {
        set free 0
      }
    }
    if {$free} {
      lappend found $inst
    }
  }
  return $found
}

# Proc to put a free spare buffer of some masters ahead of some load pins of one net, by reconnection alone: the
# one nearest a point, in the sum of x and y distances, if it lies within the reach of that point
set mend_index 0
proc buffer_ahead_of {pin_names point masters reason reach} {
  global mend_index mends
  set block [ord::get_db_block]
  set best [nearest_free_spare $masters $point]
  if {$best eq "" || [lindex $best 1] > $reach} {
    puts [format "metal eco: no free spare of %s within %.0f um for %s" $masters \
      [expr {$reach / [$block getDbUnitsPerMicron]}] [lindex $pin_names 0]]
    return 0
  }
  set best [lindex $best 0]
  set driven [[[$block findITerm [lindex $pin_names 0]] getNet] getName]
  set net_name eco_mend_$mend_index
  incr mend_index
  odb::dbNet_create $block $net_name
  move_pin [$best getName] A $driven
  move_pin [$best getName] X $net_name
  foreach pin_name $pin_names {
    set iterm [$block findITerm $pin_name]
    move_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] $net_name
  }
  lappend mends [list [$best getName] [[$best getMaster] getName] $driven [llength $pin_names] $reason]
  puts "metal eco: [$best getName] put on $driven ahead of [llength $pin_names] pins for $reason"
  return 1
}

# Proc to give the free spare of some masters nearest a point, and its distance in the sum of x and y
proc nearest_free_spare {masters point} {
  set best ""
  set best_distance 0
  foreach inst [free_spares $masters] {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $point 0]) +
      abs(([$box yMin] + [$box yMax]) / 2 - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return ""
  }
  list $best $best_distance
}

# Proc to give a pin's place in database units
proc pin_point {iterm} {
  lrange [$iterm getAvgXY] 1 2
}

# Proc to mend one net's misses. A hold miss gets a buf_2 or buf_4 within 40 um of the failing pin. A setup or slew
# miss gets a buf_4 or buf_8 within 40 um of the driver, which then drives the far loads: on a net of the patch every
# load farther than 20 um from the driver, on a net of the start only the spare cells that the patch joined to it,
# so that the start's own loads keep their wire. Where no buffer is left that near, one halfway to those loads
# serves, no farther from the midpoint than the midpoint is from the driver.
proc mend_net {net_name kind pin_names} {
  global new_nets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  if {$kind eq "hold"} {
    foreach pin_name $pin_names {
      buffer_ahead_of [list $pin_name] [pin_point [$block findITerm $pin_name]] \
        {sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4} hold [expr {40 * $dbu}]
    }
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    puts "metal eco: net $net_name has no driver to buffer"
    return
  }
  set origin [pin_point $driver]
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [pin_point $iterm] x y
    if {$net_name in $new_nets || [string match eco_mend_* $net_name] ?
        abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1]) > 20 * $dbu :
        [string match spare_g* [[$iterm getInst] getName]]} {
      lappend far [$iterm getName]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {![llength $far]} {
    puts "metal eco: net $net_name misses $kind with every load beside its driver, which a buffer can't mend"
    return
  }
  set masters {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_2}
  set near [nearest_free_spare $masters $origin]
  if {$near ne "" && [lindex $near 1] <= 40 * $dbu} {
    buffer_ahead_of $far $origin $masters $kind [expr {40 * $dbu}]
    return
  }
  set middle [list [expr {([lindex $origin 0] + $sum_x / [llength $far]) / 2}] \
    [expr {([lindex $origin 1] + $sum_y / [llength $far]) / 2}]]
  set span [expr {abs([lindex $middle 0] - [lindex $origin 0]) + abs([lindex $middle 1] - [lindex $origin 1])}]
  buffer_ahead_of $far $middle $masters $kind [expr {$span}]
}

# Proc to tell a data net, which mending may buffer: no tie net, clock net or reset net
proc is_data_net {net} {
  if {[string match spare_g*_tie_* [$net getName]] || [$net getSigType] in {CLOCK RESET}} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK CLK_N GATE GATE_N RESET_B SET_B}} {
      return 0
    }
  }
  return 1
}

# Proc to list the pins of the patch's nets that miss setup, hold or slew on the extracted routes
proc patch_misses {nets} {
  set block [ord::get_db_block]
  set misses {}
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set limit_report [sta::redirect_string_end]
  set over_limit {}
  foreach line [split $limit_report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin_name slack]} {
      dict set over_limit $pin_name $slack
    }
  }
  set pins {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![is_data_net $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [llength [get_pins -quiet [$iterm getName]]]} {
        lappend pins [$iterm getName]
      }
    }
  }
  hold_scan_enable
  set setup [lmap pin_name $pins { get_property [get_pins $pin_name] slack_max }]
  free_scan_enable
  set hold [lmap pin_name $pins { get_property [get_pins $pin_name] slack_min }]
  foreach pin_name $pins setup_slack $setup hold_slack $hold {
    if {[string is double -strict $setup_slack] && $setup_slack < 0} {
      lappend misses [list $pin_name setup $setup_slack]
    } elseif {[string is double -strict $hold_slack] && $hold_slack < 0} {
      lappend misses [list $pin_name hold $hold_slack]
    } elseif {[dict exists $over_limit $pin_name]} {
      lappend misses [list $pin_name slew [dict get $over_limit $pin_name]]
    }
  }
  return $misses
}

# Route the touched nets with every cell in place; decaps and fill stay as they are
set violations [route_touched [dict keys $touched] "patch"]
set rerouted $touched
extract_parasitics -for_timing -ext_model_file $eco_rules

# Mend what the patch's pins miss with free spare buffers, twice at most: a hold miss gets a buf_2 or buf_4 ahead of
# the failing pin, a setup or slew miss a buf_4 or buf_8
set mend_rounds [expr {[info exists ::env(ECO_MEND_ROUNDS)] ? $::env(ECO_MEND_ROUNDS) : 2}]
set mends {}
for {set round 1} {$round <= $mend_rounds} {incr round} {
  set misses [patch_misses [dict keys $rerouted]]
  if {![llength $misses] || $violations} {
    break
  }
  set touched {}
  set by_net {}
  foreach miss $misses {
    lassign $miss pin_name kind slack
    puts [format "metal eco: %s misses %s by %.3f ns" $pin_name $kind $slack]
    set net_name [[[$block findITerm $pin_name] getNet] getName]
    dict lappend by_net [list $net_name $kind] $pin_name
  }
  dict for {key pin_names} $by_net {
    mend_net {*}$key $pin_names
  }
  set violations [route_touched [dict keys $touched] "mend round $round"]
  set rerouted [dict merge $rerouted $touched]
  extract_parasitics -for_timing -ext_model_file $eco_rules
}
set misses [patch_misses [dict keys $rerouted]]
set slack_after [worst_slacks]

# Proc to give the least slack of some pins by one property
proc least_slack {pin_names property} {
  set values {}
  foreach pin_name $pin_names {
    set value [get_property [get_pins $pin_name] $property]
    if {[string is double -strict $value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    puts "metal eco: FAIL, no $property on the patch's pins"
    exit 1
  }
  tcl::mathfunc::min {*}$values
}

# Worst setup and hold slack through the patch: the input pins of every spare it uses and every pin on a new net
set patch_pins {}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {![$iterm isOutputSignal] && ($name in $new_nets || [string match eco_mend_* $name] ||
        ([string match spare_g* $inst_name] && ![string match spare_g*_tie_* $name])) &&
        [[$iterm getMTerm] getName] ni {CLK RESET_B} && [llength [get_pins -quiet [$iterm getName]]]} {
      lappend patch_pins [$iterm getName]
    }
  }
}
hold_scan_enable
set patch_setup [least_slack $patch_pins slack_max]
free_scan_enable
set patch_hold [least_slack $patch_pins slack_min]
puts [format "metal eco: through the patch's %d pins, worst setup %.3f ns, worst hold %.3f ns" [llength $patch_pins] \
  $patch_setup $patch_hold]
puts "metal eco: ECO slack $slack_after"

# Check antennas on the new routes; no diode can be added, so a violation fails the stage
set antenna_violations [check_antennas -verbose]
if {![string is integer -strict $antenna_violations]} {
  puts "metal eco: FAIL, the antenna check gave no count"
  exit 1
}

# No cell may be added, removed, moved, turned or resized
set cells_after [cell_record]
set changed {}
dict for {name entry} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $entry} {
    lappend changed $name
  }
}
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend changed $name
  }
}

# No other wire may change: every net but those rerouted and those that gave way keeps its wire as it was
set wires_changed {}
set wires_held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $rerouted $name] || [dict exists $gave_way $name]} {
    continue
  }
  incr wires_held
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [join [wire_steps $net] "\n"]} {
    lappend wires_changed $name
  }
}
set clock_wires_changed [llength [lmap name [concat $wires_changed [dict keys $gave_way]] {
  expr {[dict exists $clock_nets $name] ? $name : [continue]}
}]]

# Write the layout, then the report
write_stage $target_stage
set seconds [expr {[clock seconds] - $started}]
set handle [open $report_file w]
puts $handle "Metal-only ECO from $::env(ECO_START_DB)"
puts $handle ""
puts $handle "Spares used (distance from the mean place of what each connects to)"
set table [open $table_file]
puts $handle [string trimright [read $table]]
close $table
foreach mend $mends {
  puts $handle "mend\t[join $mend \t]"
}
puts $handle ""
puts $handle "Nets rerouted: [dict size $rerouted] ([llength $new_nets] new)"
foreach name [lsort [dict keys $rerouted]] {
  puts $handle "  $name"
}
puts $handle "Nets that gave way to the new wires: [dict size $gave_way]"
foreach name [lsort [dict keys $gave_way]] {
  puts $handle "  $name"
}
puts $handle "Wires changed on the $wires_held other nets: [llength $wires_changed], on the [dict size $clock_nets] clock\
  nets: $clock_wires_changed"
puts $handle ""
puts $handle "Worst slack, ns, functional constraints, maximum-RC extraction"
puts $handle [format "%-6s %-14s %9s %9s" check corner start eco]
foreach kind {setup hold} {
  foreach corner $corners {
    puts $handle [format "%-6s %-14s %9.3f %9.3f" $kind $corner [dict get $slack_before $kind $corner] \
      [dict get $slack_after $kind $corner]]
  }
}
puts $handle [format "Through the patch (%d pins): worst setup %.3f ns, worst hold %.3f ns, at both corners" \
  [llength $patch_pins] $patch_setup $patch_hold]
puts $handle ""
puts $handle "Pin edits $edit_count, mends [llength $mends], router violations $violations, antenna violations\
  $antenna_violations"
puts $handle "Cells added, removed, moved or resized: [llength $changed]"
puts $handle "Patch pins still missing setup, hold or slew: [llength $misses]"
foreach miss $misses {
  puts $handle "  [join $miss { }]"
}
puts $handle "Run time $seconds s"
close $handle
puts "metal eco: report $report_file, $seconds s"

# Fail on anything the stage could not mend
set status 0
if {$violations} {
  puts "metal eco: FAIL, $violations router violations"
  set status 1
}
if {$antenna_violations} {
  puts "metal eco: FAIL, $antenna_violations antenna violations, which a metal-only change can't mend with diodes"
  set status 1
}
if {[llength $changed]} {
  puts "metal eco: FAIL, [llength $changed] cells added, removed, moved or resized, first [lindex $changed 0]"
  set status 1
}
if {[llength $wires_changed] || $clock_wires_changed} {
  puts "metal eco: FAIL, [llength $wires_changed] wires changed beyond the rerouted nets, first\
    [lindex $wires_changed 0], and $clock_wires_changed clock wires"
  set status 1
}
if {[llength $misses]} {
  puts "metal eco: FAIL, [llength $misses] patch pins still miss setup, hold or slew after mending, first\
    [lindex $misses 0]"
  set status 1
}
exit $status
