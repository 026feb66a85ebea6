# ============================================================================
# check_clock.tcl: clock insertion delay and skew at one corner
# ============================================================================

set build_dir $::env(BUILD_DIR)
set database  [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/5_cts.odb"}]
set corner    [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]

# Insertion delay and skew are the specification's. Either may be given
# lower on the command line to see the check fail.
set latency_max [expr {[info exists ::env(CLOCK_LATENCY_MAX)] ? $::env(CLOCK_LATENCY_MAX) : 3.6}]
set skew_max    [expr {[info exists ::env(CLOCK_SKEW_MAX)] ? $::env(CLOCK_SKEW_MAX) : 0.7}]

source [file join [file dirname [info script]] .. flow setup.tcl]

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# The SRAM has a typical view only, which serves every corner. Routed wires
# are extracted with the kit's rules of the corner, maximum RC at the slow
# corner and minimum RC at the fast one.
set corner_libraries [dict create \
  slow    $::env(SLOW_LIB) \
  typical $::env(TYPICAL_LIB) \
  fast    $::env(FAST_LIB)]
set corner_rules [dict create slow max typical nom fast min]
set rules_dir    [expr {[info exists ::env(RC_RULES_DIR)] ? $::env(RC_RULES_DIR) : "$::env(PDK_ROOT)/sky130A/libs.tech/openlane"}]
if {![dict exists $corner_libraries $corner]} {
  stop_stage "unknown corner $corner"
}

read_liberty [dict get $corner_libraries $corner]
read_liberty $::env(SRAM_LIB)
read_db $database
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Extraction alone leaves timing without the wires: they count only once
  # read back (run c07 read 2.02 ns that way where the wires give 4.56).
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
  file mkdir $build_dir/reports
  set spef $build_dir/reports/check_clock_$corner.spef
  write_spef $spef
  read_spef $spef
  set wires "extracted"
} else {
  set_wire_models
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

file mkdir $build_dir/reports
set report [open $build_dir/reports/check_clock_$corner.rpt w]
puts $report "clock tree of [file tail $database] at the $corner corner, wires $wires"
puts $report ""

set failures 0
proc result {ok item value limit} {
  set word [expr {$ok ? "pass" : "FAIL"}]
  if {!$ok} { incr ::failures }
  set line [format "%-4s  %-8s %-44s %-30s %s" $word $::corner $item $value $limit]
  puts $line
  puts $::report $line
}

# ----------------------------------------------------------------------------
# Arrival at a sink
# ----------------------------------------------------------------------------

# Midway between the early and the late arrival of the rising edge, so that
# the 5% derates of the constraints drop out, less the midway source latency
# at the clock port.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  expr {($early + $late) / 2.0}
}

proc port_arrival {clock} {
  set port [get_ports $clock]
  expr {([get_property $port arrival_min_rise] + [get_property $port arrival_max_rise]) / 2.0}
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Sinks are the clock pins of the flops, the lockup latches and both clock
# pins of every SRAM. Clock gates are part of the tree, not sinks. Names
# are the timer's, without the escapes of the database.
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros [string map {\\ {}} [$inst getName]]
  }
}

proc is_clock_gate {cell} {
  string match *dlclkp* [get_property [get_property $cell liberty_cell] name]
}

# Net one stage above a clock pin: the input net of the buffer that drives
# the pin's leaf net. Sibling leaves share it.
proc stage_above {pin} {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      return [get_full_name [get_nets -of_objects $input]]
    }
  }
  return ""
}

set sinks_of {}
foreach clock {clk axil_clk} {
  set sources [port_arrival $clock]
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_full_name $cell] in $macros || [is_clock_gate $cell]} continue
    lappend sinks [get_full_name $pin] [expr {[arrival $pin] - $sources}]
  }
  dict set sinks_of $clock $sinks
}

# Macro clock pins are added to clk whether or not the timer lists them
set macro_arrivals {}
set clk_source [port_arrival clk]
foreach macro $macros {
  foreach pin_name {clk0 clk1} {
    set value [expr {[arrival [get_pins $macro/$pin_name]] - $clk_source}]
    dict set macro_arrivals $macro $pin_name $value
    dict lappend sinks_of clk $macro/$pin_name $value
  }
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

foreach clock {clk axil_clk} {
  set sinks [dict get $sinks_of $clock]
  set earliest ""
  set latest ""
  set total 0.0
  foreach {pin value} $sinks {
    if {$earliest eq "" || $value < [lindex $earliest 1]} { set earliest [list $pin $value] }
    if {$latest eq "" || $value > [lindex $latest 1]} { set latest [list $pin $value] }
    set total [expr {$total + $value}]
  }
  set count [expr {[llength $sinks] / 2}]
  set skew  [expr {[lindex $latest 1] - [lindex $earliest 1]}]
  set mean  [expr {$total / $count}]
  result [expr {[lindex $latest 1] <= $latency_max}] "$clock insertion delay, $count sinks" \
    [format "%.3f ns (mean %.3f)" [lindex $latest 1] $mean] "<= $latency_max ns"
  result [expr {$skew <= $skew_max}] "$clock skew" \
    [format "%.3f ns (%.3f to %.3f)" $skew [lindex $earliest 1] [lindex $latest 1]] "<= $skew_max ns"
  puts $report "      earliest [lindex $earliest 0]"
  puts $report "      latest   [lindex $latest 0]"
}

# ----------------------------------------------------------------------------
# Macros and their read-capture registers
# ----------------------------------------------------------------------------

# Read data leaves the macro after the falling edge of clk1 and is captured
# by the wrapper's registers at the next rising edge, so their skew to clk1
# comes out of half a period. The registers' leaves and the leaf of clk1
# must be siblings, driven from one net, so that no stage of the tree lies
# between clk1 and the capture registers that the other does not share.
set worst_skew 0.0
set worst_pair ""
set off_leaf 0
foreach macro $macros {
  set wrapper [string range $macro 0 [expr {[string last . $macro] - 1}]]
  set read_clock [dict get $macro_arrivals $macro clk1]
  set leaf [stage_above [get_pins $macro/clk1]]
  if {$leaf eq ""} {
    stop_stage "no leaf buffer ahead of $macro/clk1"
  }
  set captures 0
  set spread {}
  foreach {pin value} [dict get $sinks_of clk] {
    if {[string first "$wrapper." $pin] != 0 || [string first "$macro/" $pin] == 0} continue
    incr captures
    set skew [expr {$value - $read_clock}]
    lappend spread $skew
    if {abs($skew) > abs($worst_skew)} {
      set worst_skew $skew
      set worst_pair "$macro/clk1 -> $pin"
    }
    if {[stage_above [get_pins $pin]] ne $leaf} {
      incr off_leaf
    }
  }
  if {$captures == 0} {
    stop_stage "no read-capture registers found beside $macro"
  }
  puts $report [format "      %-44s clk0 %.3f  clk1 %.3f  %2d capture registers %+.3f to %+.3f" $macro \
    [dict get $macro_arrivals $macro clk0] $read_clock $captures \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
}
result [expr {abs($worst_skew) <= $skew_max}] "macro to read-capture register skew" \
  [format "%+.3f ns" $worst_skew] "within $skew_max ns"
puts $report "      $worst_pair"
result [expr {$off_leaf == 0}] "read-capture registers beside the leaf of clk1" \
  "$off_leaf on other nets" "0"

# ----------------------------------------------------------------------------
# Distribution of clk by level
# ----------------------------------------------------------------------------

# The distribution is walked from the port down in the database. Each cell
# is given a level by its name, every inverter on the way is counted, and a
# clock gate or a sink behind an odd count fails: a gate clocked on the low
# phase would pass glitches, and such a sink would capture on the falling
# edge.
proc level_of {inst} {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *dlclkp* $master]} { return gate }
  foreach {pattern level} {
    clk_root* root clock_spine* spine clock_pad* pad clock_hub* hub clock_branch* branch
    clock_square* middle clock_middle* middle clock_leaf* leaf read_leaf* leaf
  } {
    if {[string match $pattern $name]} { return $level }
  }
  return other
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc signal_inputs {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr count }
  }
  return $count
}

proc timer_pin {iterm} {
  get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set levels {root spine pad hub branch middle gate leaf other}
set level_cells [dict create]
set level_area  [dict create]
set level_input [dict create]
set sink_parity [dict create]
set odd_sinks 0
set odd_gates 0
set driver_of [dict create]
set net_stack [list [list [[$block findBTerm clk] getNet] 0 port]]
while {[llength $net_stack]} {
  set net_stack [lassign $net_stack top]
  lassign $top net parity above
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set name   [$master getName]
    set output [output_of $inst]
    # Any cell with one signal input passes the clock on, whatever its
    # name: a bufinv read as a sink hid its registers' inversion
    set kind sink
    if {![$inst isBlock] && $output ne "NULL" && [$output getNet] ne "NULL" \
        && ([signal_inputs $master] == 1 || [string match *dlclkp* $name])} {
      set kind stage
    }
    if {$kind eq "sink"} {
      if {$parity % 2} { incr odd_sinks }
      dict incr sink_parity $parity
      continue
    }
    set level [level_of $inst]
    set count $parity
    if {[string match *inv* $name]} { incr count }
    if {$level eq "gate" && $parity % 2} { incr odd_gates }
    dict incr level_cells $level
    if {![dict exists $level_area $level]} { dict set level_area $level 0.0 }
    dict set level_area $level [expr {[dict get $level_area $level] + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set slew [get_property [timer_pin $iterm] slew_max]
    if {![dict exists $level_input $level] || $slew > [lindex [dict get $level_input $level] 0]} {
      dict set level_input $level [list $slew [string map {\\ {}} [$inst getName]]]
    }
    lappend net_stack [list [$output getNet] $count $level]
  }
}

puts $report ""
puts $report "      transition at the inputs of each level of clk (worst of rise and fall)"
puts $report [format "      %-8s %6s %12s %10s  %s" level cells "area (um2)" "slew (ns)" "worst input"]
set total_cells 0
set total_area 0.0
foreach level $levels {
  if {![dict exists $level_cells $level]} continue
  lassign [dict get $level_input $level] slew worst
  puts $report [format "      %-8s %6d %12.0f %10.3f  %s" $level [dict get $level_cells $level] \
    [dict get $level_area $level] $slew $worst]
  incr total_cells [dict get $level_cells $level]
  set total_area [expr {$total_area + [dict get $level_area $level]}]
}

# Sinks grouped by the cell that drives them
set sink_slew [dict create]
set sink_span [dict create]
foreach {pin value} [dict get $sinks_of clk] {
  set timer [get_pins $pin]
  set driver [get_pins -of_objects [get_nets -of_objects $timer] -filter "direction == output"]
  set level other
  if {[llength $driver]} {
    set driver_name [get_full_name [get_cells -of_objects $driver]]
    set level [level_of [$block findInst $driver_name]]
    if {[string match read_leaf* $driver_name]} { set level read }
  }
  if {![dict exists $sink_span $level]} { dict set sink_span $level [list $value $pin $value $pin] }
  lassign [dict get $sink_span $level] low low_pin high high_pin
  if {$value < $low} { set low $value; set low_pin $pin }
  if {$value > $high} { set high $value; set high_pin $pin }
  dict set sink_span $level [list $low $low_pin $high $high_pin]
  set slew [get_property $timer slew_max]
  if {![dict exists $sink_slew $level] || $slew > [lindex [dict get $sink_slew $level] 0]} {
    dict set sink_slew $level [list $slew $pin]
  }
}
dict for {level worst} $sink_slew {
  puts $report [format "      %-8s %6s %12s %10.3f  %s" "sinks" "<-" $level {*}$worst]
}
puts $report [format "      %-8s %6d %12.0f" total $total_cells $total_area]
puts $report ""
puts $report "      arrival of the sinks by the cell that drives them"
dict for {level span} $sink_span {
  lassign $span low low_pin high high_pin
  puts $report [format "      %-8s %.3f to %.3f ns  %s  %s" $level $low $high $low_pin $high_pin]
}
dict for {count sinks} $sink_parity {
  puts $report "      $sinks sinks behind $count inverters"
}
set walked 0
dict for {count sinks} $sink_parity {
  incr walked $sinks
}
set timed [expr {[llength [dict get $sinks_of clk]] / 2}]
result [expr {$walked == $timed}] "clk sinks reached by the walk" $walked $timed
result [expr {$odd_sinks == 0}] "clk sinks behind an odd count of inverters" $odd_sinks "0"
result [expr {$odd_gates == 0}] "clk gates behind an odd count of inverters" $odd_gates "0"

# ----------------------------------------------------------------------------
# Stages of the earliest and latest sinks
# ----------------------------------------------------------------------------

# Each stage's arrival is that of the edge that reaches the sink as its
# rising edge, taken at the stage's output, less that edge at the port. The
# high phase of a sink is the gap from its rising to its falling edge.
proc edge_arrival {pin edge {source_edge rise}} {
  set early [get_property $pin arrival_min_$edge]
  set late  [get_property $pin arrival_max_$edge]
  set port  [get_ports clk]
  set source [expr {([get_property $port arrival_min_$source_edge] + [get_property $port arrival_max_$source_edge]) / 2.0}]
  expr {($early + $late) / 2.0 - $source}
}

proc high_phase {pin} {
  expr {[edge_arrival $pin fall fall] + [get_property [get_clocks clk] period] / 2.0 - [edge_arrival $pin rise]}
}

proc stage_table {sink} {
  set rows {}
  set iterm [[$::block findInst [string range $sink 0 [expr {[string last / $sink] - 1}]]] \
    findITerm [string range $sink [expr {[string last / $sink] + 1}] end]]
  if {$iterm eq "NULL"} {
    set name [string range $sink 0 [expr {[string last / $sink] - 1}]]
    foreach inst [$::block getInsts] {
      if {[string map {\\ {}} [$inst getName]] eq $name} {
        set iterm [$inst findITerm [string range $sink [expr {[string last / $sink] + 1}] end]]
        break
      }
    }
  }
  set edge rise
  lassign [pin_xy $iterm] below_x below_y
  lappend rows [list sink $sink "" [edge_arrival [get_pins $sink] rise] [get_property [get_pins $sink] slew_max] 0]
  while {1} {
    set net [$iterm getNet]
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *inv* $master]} { set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
    set input "NULL"
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [[$other getMTerm] getName] in {A CLK}} { set input $other }
    }
    lassign [pin_xy $driver] x y
    set output_edge [expr {[string match *inv* $master] ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
    lappend rows [list [level_of $inst] [string map {\\ {}} [$inst getName]] [string map {sky130_fd_sc_hd__ {}} $master] \
      [edge_arrival [timer_pin $driver] $output_edge] [get_property [timer_pin $input] slew_max] \
      [expr {abs($x - $below_x) + abs($y - $below_y)}]]
    lassign [pin_xy $input] below_x below_y
    set iterm $input
  }
  return [lreverse $rows]
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set clk_sinks [dict get $sinks_of clk]
set earliest ""
set latest ""
foreach {pin value} $clk_sinks {
  if {$earliest eq "" || $value < [lindex $earliest 1]} { set earliest [list $pin $value] }
  if {$latest eq "" || $value > [lindex $latest 1]} { set latest [list $pin $value] }
}
foreach {title sink} [list latest [lindex $latest 0] earliest [lindex $earliest 0]] {
  puts $report ""
  puts $report "      stages of the $title sink $sink"
  puts $report [format "      %-7s %-44s %-10s %9s %9s %9s %10s" level stage cell "out (ns)" "step" "in slew" "wire (um)"]
  set previous 0.0
  foreach row [stage_table $sink] {
    lassign $row level name cell arrival slew wire
    puts $report [format "      %-7s %-44s %-10s %9.3f %9.3f %9.3f %10.0f" $level $name $cell $arrival \
      [expr {$arrival - $previous}] $slew $wire]
    set previous $arrival
  }
  puts $report [format "      high phase %.3f ns against %.3f ns" [high_phase [get_pins $sink]] \
    [expr {[get_property [get_clocks clk] period] / 2.0}]]
}

# High phase over every sink of clk, and at the read clock pins
set low_phase ""
set high_phase ""
foreach {pin value} $clk_sinks {
  set phase [high_phase [get_pins $pin]]
  if {$low_phase eq "" || $phase < [lindex $low_phase 0]} { set low_phase [list $phase $pin] }
  if {$high_phase eq "" || $phase > [lindex $high_phase 0]} { set high_phase [list $phase $pin] }
}
puts $report ""
puts $report [format "      high phase of clk sinks %.3f to %.3f ns" [lindex $low_phase 0] [lindex $high_phase 0]]
puts $report "        shortest [lindex $low_phase 1]"
puts $report "        longest  [lindex $high_phase 1]"
foreach macro $macros {
  puts $report [format "      high phase %.3f ns at %s/clk1" [high_phase [get_pins $macro/clk1]] $macro]
}

close $report
if {$failures} {
  puts "check_clock: $failures failures at the $corner corner"
  exit 1
}
