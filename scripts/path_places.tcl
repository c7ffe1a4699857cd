# Worst setup paths with their cells' places

source flow/setup.tcl
set database $::env(CHECK_DATABASE)
set signoff_out $::env(SIGNOFF_OUT)
set out_dir $::env(PLACES_OUT)
set wanted [expr {[info exists ::env(PLACES_PATHS)] ? $::env(PLACES_PATHS) : 10}]
set listed [expr {[info exists ::env(PLACES_ENDPOINTS)] ? $::env(PLACES_ENDPOINTS) : ""}]
file mkdir $out_dir

# Proc to stop with a reason
proc fail {text} {
  puts "path places: FAIL, $text"
  exit 1
}

# Refuse a second corner, whose delays the slow view would take
if {[llength $corners] != 1} {
  fail "load one corner only (FLOW_CORNERS), not $corners"
}
set corner [lindex $corners 0]

# Read the layout as sign-off times it. Sign-off writes its constraints with capacitance in fF.
set sdc $signoff_out/timing/func/$corner/effective.sdc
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
set micron [$block getDbUnitsPerMicron]
puts "path places: $database, $corner, constraints and parasitics of $signoff_out"

# Proc to give the early and late arrival of the rising clock at a pin, in ns
proc clock_arrival {pin_name} {
  global corner
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin_name]]
  if {![regexp {\(core_clk \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late] &&
      ![regexp {\(core_clk \^\) r ---:--- f (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
    fail "no rising clock arrival at $pin_name: $text"
  }
  list $early $late
}

# Proc to give a pin's place in um, as the mean of its shapes
proc pin_place {pin_name} {
  global block micron
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    fail "no pin $pin_name in the layout"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {double($x) / $micron}] [expr {double($y) / $micron}]
}

# Endpoints: the worst register-to-register setup paths of core_clk, one an endpoint, then any listed
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $wanted -endpoint_path_count 1 \
    -sort_by_slack -path_group core_clk -from [all_registers -clock_pins] -to [all_registers -data_pins]] {
  lappend endpoints [get_full_name [$path_end endpoint]]
}
if {[llength $endpoints] < $wanted} {
  fail "[llength $endpoints] paths of core_clk, $wanted wanted"
}
if {$listed ne ""} {
  set handle [open $listed]
  foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name ne "" && $name ni $endpoints} {
      lappend endpoints $name
    }
  }
  close $handle
}
puts "path places: [llength $endpoints] endpoints, $wanted worst and [expr {[llength $endpoints] - $wanted}] listed"

# Each endpoint's worst path, point by point
set paths [open $out_dir/paths.csv w]
puts $paths "rank,endpoint,start,slack_ns,launch_clock_ns,capture_clock_ns,skew_ns,credit_ns,setup_ns,data_ns,cell_ns,wire_ns,cells,repair_cells,hop_um,routed_um,start_x,start_y,end_x,end_y"
set points [open $out_dir/points.csv w]
puts $points "rank,endpoint,pin,master,output,x_um,y_um,arrival_ns,delay_ns"
set rank 0
foreach endpoint $endpoints {
  incr rank
  set pin [get_pins -quiet $endpoint]
  if {[llength $pin] != 1} {
    fail "endpoint $endpoint not found"
  }
  set path_end [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq "" || [$path_end is_unconstrained]} {
    fail "no timed path to $endpoint"
  }

  # Path ends last only until the next timing query: take what is needed from them first
  set slack [expr {[$path_end slack] * 1e9}]
  set credit [expr {[$path_end crpr] * 1e9}]
  set setup [expr {[$path_end margin] * 1e9}]
  set period [expr {[$path_end target_clk_time] * 1e9}]
  set capture_pin [get_full_name [[$path_end target_clk_path] pin]]
  set target [expr {[$path_end target_clk_arrival] * 1e9}]
  set arrivals {}
  foreach point [$path_end points] {
    lappend arrivals [get_full_name [$point pin]] [expr {[$point arrival] * 1e9}]
  }
  set start_inst [file dirname [lindex $arrivals 0]]
  set start [$block findInst $start_inst]
  if {$start eq "NULL"} {
    fail "the path to $endpoint starts at [lindex $arrivals 0], not at a register"
  }
  set launch_pin ""
  foreach name {CLK clk0 clk1} {
    set iterm [$start findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set launch_pin [$iterm getName]
      break
    }
  }
  if {$launch_pin eq ""} {
    fail "no clock pin on $start_inst"
  }
  set launch [lindex [clock_arrival $launch_pin] 1]
  set capture [lindex [clock_arrival $capture_pin] 0]

  # Check the capture arrival against the timer's own, edge included
  if {abs($capture + $period - $target) > 0.001} {
    fail [format "capture clock %.4f ns at %s against %.4f from the timer" $capture $capture_pin [expr {$target - $period}]]
  }

  # Split the data path into cell and wire delays, and add up its hops and routed nets
  set previous $launch
  set cell_delay 0.0
  set wire_delay 0.0
  set cells 0
  set repairs 0
  set hop 0.0
  set routed 0.0
  set driver_place {}
  foreach {name arrival} $arrivals {
    set delay [expr {$arrival - $previous}]
    set previous $arrival
    lassign [pin_place $name] x y
    set iterm [$block findITerm $name]
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set cell_delay [expr {$cell_delay + $delay}]
      incr cells
      if {[$inst getName] ne $start_inst && ![string match _* [$inst getName]]} {
        incr repairs
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        set routed [expr {$routed + double([$wire getLength]) / $micron}]
      }
      set driver_place [list $x $y]
    } else {
      set wire_delay [expr {$wire_delay + $delay}]
      lassign $driver_place driver_x driver_y
      set hop [expr {$hop + abs($x - $driver_x) + abs($y - $driver_y)}]
    }
    puts $points [format "%d,%s,%s,%s,%d,%.2f,%.2f,%.4f,%.4f" $rank $endpoint $name [[$inst getMaster] getName] \
      [$iterm isOutputSignal] $x $y $arrival $delay]
  }
  lassign [pin_place $launch_pin] start_x start_y
  lassign [pin_place $endpoint] end_x end_y
  set data [expr {$previous - $launch}]
  puts $paths [format "%d,%s,%s,%.4f,%.4f,%.4f,%.4f,%.4f,%.4f,%.4f,%.4f,%.4f,%d,%d,%.1f,%.1f,%.2f,%.2f,%.2f,%.2f" \
    $rank $endpoint $start_inst $slack $launch $capture [expr {$launch - $capture}] \
    $credit $setup $data $cell_delay $wire_delay $cells $repairs $hop $routed $start_x $start_y $end_x $end_y]
  puts [format "path places: %2d slack %+.3f data %.3f (cells %.3f, wires %.3f, %d cells, %d from repair) hops %.0f um %s" \
    $rank $slack $data $cell_delay $wire_delay $cells $repairs $hop $endpoint]
}
close $paths
close $points
puts "path places: PASS, [llength $endpoints] paths in $out_dir"
