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

close $report
if {$failures} {
  puts "check_clock: $failures failures at the $corner corner"
  exit 1
}
