# Timing through a metal-only fix: the worst setup and hold slack of the paths through the output of every spare
# cell that the fix took, at one corner in one mode, with sign-off's parasitics and effective constraints

source flow/setup.tcl
set database $::env(CHECK_DATABASE)
set signoff_out $::env(SIGNOFF_OUT)
set mode $::env(PATCH_MODE)
set out_file $::env(PATCH_TIMING_OUT)

# Proc to stop with a reason
proc fail {text} {
  puts "patch timing: FAIL, $text"
  exit 1
}

# Refuse a second corner, whose delays the other corner's view would take
if {[llength $corners] != 1} {
  fail "load one corner only (FLOW_CORNERS), not $corners"
}
set corner [lindex $corners 0]
set sdc $signoff_out/timing/$mode/$corner/effective.sdc
set spef $signoff_out/parasitics/$corner.spef
foreach file [list $database $sdc $spef] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}
read_db $database
set ::clock_tree_built 1
set_cmd_units -time ns -capacitance fF
read_sdc $sdc
read_spef $spef
set block [ord::get_db_block]
puts "patch timing: $database, $mode, $corner, constraints and parasitics of $signoff_out"

# The spare cells in use: those with an output on a net
set used {}
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]] || [string match *conb* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend used [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
}
if {![llength $used]} {
  fail "no spare cell in use in $database"
}

# Proc to give the worst timed path through a pin for one check, or nothing. A slack past a microsecond is the
# timer's infinity.
proc worst_through {pin path_delay} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $path_delay -through $pin -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack] {
    if {[$path_end is_unconstrained] || abs([$path_end slack]) > 1e-6} {
      continue
    }
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

set handle [open $out_file w]
puts $handle "mode,corner,spare,check,slack_ns,endpoint"
set worst {setup "" hold ""}
set untimed {}
foreach entry $used {
  lassign $entry name pin_name
  set pin [get_pins $name/$pin_name]
  foreach {check path_delay} {setup max hold min} {
    set path_end [worst_through $pin $path_delay]
    if {$path_end eq ""} {
      lappend untimed "$name/$pin_name $check"
      continue
    }
    set slack [expr {[$path_end slack] * 1e9}]
    set endpoint [get_full_name [$path_end endpoint]]
    puts $handle [format "%s,%s,%s,%s,%.4f,%s" $mode $corner $name $check $slack $endpoint]
    set current [dict get $worst $check]
    if {$current eq "" || $slack < [lindex $current 0]} {
      dict set worst $check [list $slack $name $endpoint]
    }
  }
}
close $handle
if {[llength $untimed]} {
  fail "no timed path through [join $untimed {, }]"
}
foreach check {setup hold} {
  lassign [dict get $worst $check] slack name endpoint
  puts [format "patch timing: %-5s %-13s %-5s worst %+.3f ns through %s to %s" $mode $corner $check $slack $name \
    $endpoint]
  if {$slack < 0} {
    fail "$check slack $slack through $name"
  }
}
puts "patch timing: PASS, $mode $corner, [llength $used] spare outputs in use, table $out_file"
