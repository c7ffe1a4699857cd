# Power of one testbench activity at the typical corner, by unit and by register group, on the finished layout.
# Writes power_groups_NAME.csv (one row per register bank, SRAM, clock gate, clock tree region and the logic) and
# power_units_NAME.csv (one row per unit) beside the activity, for the gating decision.

source flow/setup.tcl
set corner [lindex $corners 0]
set name $::env(ACTIVITY_NAME)
set analysis $build/analysis
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "eco"}]
read_db $build/$view_stage.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build/views/${top}_$corner.spef
source flow/annotate_activity.tcl
set activity [annotate_activity $analysis $name]
set toggles [dict get $activity toggles]
set cycles [expr {[dict get $activity duration_ns] / 12.5}]
set block [ord::get_db_block]

# Proc to name an object as the activity file does, without escapes
proc plain {name} {
  string map {\\ {}} $name
}

# Proc to give a net's toggles per clock cycle in the window, or -1 where the activity names no such net
proc toggle_rate {net} {
  global toggles cycles
  if {$net eq "NULL"} {
    return -1
  }
  set key [plain [$net getName]]
  expr {[dict exists $toggles $key] ? [dict get $toggles $key] / $cycles : -1}
}

# Proc to give the net that loads a register, where synthesis made one: the enable pin of an enable flop, or the
# select of a multiplexer in front of D that feeds Q back
proc load_enable {inst} {
  set enable [$inst findITerm DE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    return [plain [[$enable getNet] getName]]
  }
  set data [$inst findITerm D]
  set output [$inst findITerm Q]
  if {$data eq "NULL" || $output eq "NULL" || [$data getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    return "-"
  }
  foreach driver [[$data getNet] getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set mux [$driver getInst]
    if {![string match *mux2* [[$mux getMaster] getName]]} {
      continue
    }
    foreach input {A0 A1} {
      set iterm [$mux findITerm $input]
      if {$iterm ne "NULL" && [$iterm getNet] eq [$output getNet]} {
        return [plain [[[$mux findITerm S] getNet] getName]]
      }
    }
  }
  return "-"
}

# Power of every instance, from the timer's instance report
set instances [get_cells *]
with_output_to_variable text {report_power -corner $corner -instances $instances -digits 9}
set power {}
foreach line [split $text \n] {
  if {[regexp {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)\s*$} $line -> \
      internal switching leakage total inst_name]} {
    dict set power [plain $inst_name] [expr {$total * 1000.0}]
  }
}
if {[dict size $power] < 0.9 * [llength $instances]} {
  puts "power_groups: MISS only [dict size $power] of [llength $instances] instances read from the power report"
  exit 1
}
with_output_to_variable text {report_power -corner $corner -digits 9}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total_w]} {
  puts "power_groups: MISS no total in the power report"
  exit 1
}
set total_mw [expr {$total_w * 1000.0}]

# Sort each instance into a group
set groups {}
proc add_to {key unit region kind inst_name flops} {
  global groups power
  set inst_mw [expr {[dict exists $power $inst_name] ? [dict get $power $inst_name] : 0.0}]
  if {![dict exists $groups $key]} {
    dict set groups $key [dict create unit $unit region $region kind $kind flops 0 mw 0.0 clock {} data {} enables {}]
  }
  dict set groups $key mw [expr {[dict get $groups $key mw] + $inst_mw}]
  dict set groups $key flops [expr {[dict get $groups $key flops] + $flops}]
}
foreach inst [$block getInsts] {
  set inst_name [plain [$inst getName]]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *__fill_* $master_name] ||
      [string match *__tapvpwrvgnd_* $master_name] || [string match *__decap_* $master_name]} {
    continue
  }
  set unit [lindex [split $inst_name .] 0]
  if {[$master isBlock]} {
    set region [lindex [clock_trace [$inst findITerm clk0]] 0]
    add_to $inst_name $unit $region sram $inst_name 0
  } elseif {[string match *lclkp* $master_name]} {
    set region [lindex [clock_trace [$inst findITerm CLK]] 0]
    add_to "clock gates $region" gates $region gate $inst_name 0
  } elseif {[is_register $inst]} {
    set region [lindex [clock_trace [$inst findITerm CLK]] 0]
    regsub {\$.*$} $inst_name {} bank
    regsub -all {\[[0-9]+\]} $bank {} bank
    add_to $bank $unit $region register $inst_name 1
    dict lappend groups $bank clock [toggle_rate [[$inst findITerm CLK] getNet]]
    set output [$inst findITerm Q]
    dict lappend groups $bank data [toggle_rate [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]]
    dict lappend groups $bank enables [load_enable $inst]
  } elseif {[regexp {^(clkbuf_|clock_|clkload|clknet)} $inst_name]} {
    set input [$inst findITerm A]
    set region [expr {$input eq "NULL" ? "" : [lindex [clock_trace $input] 0]}]
    if {$inst_name eq "clock_trunk" || $region eq ""} {
      set region trunk
    }
    add_to "clock tree $region" tree $region tree $inst_name 0
  } else {
    add_to "logic" logic "" logic $inst_name 0
  }
}

# Proc to give the mean of the known rates in a list
proc mean_rate {values} {
  set known [lsearch -all -inline -not -exact $values -1]
  if {![llength $known]} {
    return ""
  }
  format %.4f [expr {[tcl::mathop::+ {*}$known] / [llength $known]}]
}

# Write the groups, largest first
set rows {}
dict for {key group} $groups {
  lappend rows [list $key $group]
}
set rows [lsort -real -decreasing -index 1 [lmap row $rows { list [lindex $row 0] [dict get [lindex $row 1] mw] [lindex $row 1] }]]
set handle [open $analysis/power_groups_$name.csv w]
puts $handle "group,kind,unit,region,flops,mw,share_pct,clock_toggles_per_cycle,data_toggles_per_cycle,enable"
set unit_rows {}
set summed 0.0
foreach row $rows {
  lassign $row key mw group
  set summed [expr {$summed + $mw}]
  set enables [lsort -unique [dict get $group enables]]
  set enable [expr {[llength $enables] == 1 ? [lindex $enables 0] : ([llength $enables] ? "[llength $enables] nets" : "")}]
  puts $handle [join [list $key [dict get $group kind] [dict get $group unit] [dict get $group region] \
    [dict get $group flops] [format %.4f $mw] [format %.2f [expr {100.0 * $mw / $total_mw}]] \
    [mean_rate [dict get $group clock]] [mean_rate [dict get $group data]] $enable] ,]
  set unit [dict get $group unit]
  if {[dict get $group kind] in {register sram}} {
    dict set unit_rows $unit region [dict get $group region]
    foreach {field value} [list flops [dict get $group flops] [dict get $group kind]_mw $mw] {
      dict set unit_rows $unit $field [expr {([dict exists $unit_rows $unit $field] ? [dict get $unit_rows $unit $field] : 0) + $value}]
    }
  }
}
close $handle
set handle [open $analysis/power_units_$name.csv w]
puts $handle "unit,region,flops,register_mw,sram_mw,share_pct"
foreach unit [lsort [dict keys $unit_rows]] {
  set register_mw [expr {[dict exists $unit_rows $unit register_mw] ? [dict get $unit_rows $unit register_mw] : 0.0}]
  set sram_mw [expr {[dict exists $unit_rows $unit sram_mw] ? [dict get $unit_rows $unit sram_mw] : 0.0}]
  puts $handle [join [list $unit [dict get $unit_rows $unit region] \
    [expr {[dict exists $unit_rows $unit flops] ? [dict get $unit_rows $unit flops] : 0}] [format %.4f $register_mw] \
    [format %.4f $sram_mw] [format %.2f [expr {100.0 * ($register_mw + $sram_mw) / $total_mw}]]] ,]
}
close $handle
puts [format "power_groups: %s %.2f mW in %d groups, %.2f mW summed over instances" $name $total_mw [llength $rows] $summed]
if {abs($summed - $total_mw) > 0.02 * $total_mw} {
  puts "power_groups: MISS the instances sum to [format %.2f $summed] mW, not the total"
  exit 1
}
