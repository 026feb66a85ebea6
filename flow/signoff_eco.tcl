# ============================================================================
# signoff_eco.tcl: slew and load repair of the routed database on sign-off's
# extraction
# ============================================================================
#
# The ECO stage repairs slew and load 15% inside their limits on the router's
# own extraction, and still sign-off's extraction of the final revision of run
# r105 read 13 pins over the slew limit at ss (up to 1.603 ns against 1.5 ns)
# and one output over its load limit (199.8 fF against 194.1 fF), on nets that
# the ECO stage had read clean (sign-off s21). This round reads sign-off's own
# extraction of the routed layout (ECO_SPEF_DIR holding slow.spef and
# fast.spef). Where a pin is over a limit, it repairs every pin over or
# within 20% of one, routes the changed nets again and writes the result
# back as the ECO stage's database. A layout with no pin over a limit is
# left as it is.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/new_cells.tcl

if {![info exists ::env(ECO_SPEF_DIR)]} {
  stop_stage "no ECO_SPEF_DIR with sign-off's extraction"
}
foreach corner {slow fast} {
  if {![file exists $::env(ECO_SPEF_DIR)/$corner.spef]} {
    stop_stage "no $corner.spef in $::env(ECO_SPEF_DIR)"
  }
}

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(SRAM_LIB)

read_db $build_dir/7_eco.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
hold_outputs_to_latency_window
set_output_delay {*}[at_mean_arrival axil_clk] -min -0.5 [get_ports scan_out[0]]
set_wire_models
keep_port_buffers

set block   [ord::get_db_block]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

set_routing_layers -signal met1-met4 -clock met1-met4
set_dont_use {
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlclkp*
  sky130_fd_sc_hd__sdlclkp*
  sky130_fd_sc_hd__probe*
  sky130_fd_sc_hd__lpflow*
  sky130_fd_sc_hd__buf_16
}
pad_npc_cells

set fill_cells  {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set margin      20
set rules_dir   [expr {[info exists ::env(RC_RULES_DIR)] ? $::env(RC_RULES_DIR) : "$::env(PDK_ROOT)/sky130A/libs.tech/openlane"}]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

# Pins over a limit; a report line that names a violation and does not parse
# stops the stage
proc limit_misses {} {
  sta::with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      stop_stage "limit report line not understood: $line"
    }
  }
  return [lsort -unique $pins]
}

# Sign-off judges slew on every net, also on those that the functional
# constraints hold constant: of s21's 13 pins over the slew limit, 9 lay on
# nets behind test_mode or scan_en (the scan enable tree, a test bypass net
# of the read buffers that runs 1,340 um to three buffers), which this
# timer leaves untimed under case analysis. The case analysis is lifted for
# the survey and the slew and load repair, and set again for hold. Pins are
# judged against the limits less the margin, as the repair itself aims.
unset_case_analysis [get_ports {test_mode scan_en}]
set misses [limit_misses]
puts "signoff eco: [llength $misses] pins over a slew or load limit on sign-off's extraction"
set max_transition 1.5
set_max_transition [expr {$max_transition * (100 - $margin) / 100.0}] [current_design]
set near [limit_misses]
set_max_transition $max_transition [current_design]
puts "signoff eco: [llength $near] pins over or within $margin% of a limit"
foreach pin $near {
  puts "signoff eco:   $pin"
}

if {[llength $misses] == 0} {
  puts "signoff eco: nothing over a limit, nothing repaired"
  exit 0
}

# Held nets (the reset and scan enable trees) are released for this round
# where one of their pins is over or near a limit, and held again after it
set released {}
foreach pin $near {
  set sta_pin [get_pins -quiet $pin]
  if {[llength $sta_pin] == 0} {
    stop_stage "pin $pin of the limit report not found"
  }
  set db_net [$block findNet [get_full_name [get_nets -of_objects $sta_pin]]]
  if {$db_net ne "NULL" && [$db_net isDoNotTouch]} {
    $db_net setDoNotTouch 0
    lappend released $db_net
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
        [$iterm getInst] setDoNotTouch 0
        lappend released [$iterm getInst]
      }
    }
  }
}
puts "signoff eco: [llength $released] held nets and drivers released"

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

global_route -start_incremental

# A load over the slew limit behind a net that the router led round a macro
# gets a repeater at the detour's far point, so that each half is driven on
# its own. The repair below buffers on estimated wires, which take the short
# way: on run r108 a buffer_6 drove 2,109 um round a macro to a load 205 um
# away, and three rounds each moved the miss without ending it.
proc detour_point {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    lappend ends [[$iterm getInst] getLocation]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set best {}
  set best_distance -1
  set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op ni $points} continue
    lassign [$decoder getPoint] x y
    set distance 1e18
    foreach end $ends {
      lassign $end end_x end_y
      set distance [expr {min($distance, abs($x - $end_x) + abs($y - $end_y))}]
    }
    if {$distance > $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return $best
}

set detours 0
foreach pin $misses {
  set sta_pin [get_pins -quiet $pin]
  if {[get_property $sta_pin direction] ne "input"} continue
  set db_net [$block findNet [get_full_name [get_nets -of_objects $sta_pin]]]
  if {$db_net eq "NULL" || [$db_net getWire] eq "NULL" || [$db_net isDoNotTouch]} continue
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set box [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set length [[$db_net getWire] getLength]
  if {$length < 3 * $box || $length < 800 * $dbu} continue
  lassign [detour_point $db_net] x y
  insert_buffer -load_pins $sta_pin -buffer_cell sky130_fd_sc_hd__buf_8 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name detour_repeater -net_name detour_repeater
  puts [format "signoff eco: %s routed %.0f um for a box of %.0f um, repeater at %.1f %.1f" \
    [$db_net getName] [expr {double($length) / $dbu}] [expr {double($box) / $dbu}] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr detours
}
puts "signoff eco: $detours detoured nets got a repeater"

repair_design {*}[constant_port_options] -slew_margin $margin -cap_margin $margin
set_case_analysis 0 [get_ports {test_mode scan_en}]
repair_timing -hold -hold_margin 0.10
detailed_placement
check_placement -verbose

foreach object $released {
  $object setDoNotTouch 1
}

# Nets whose pins are new, changed or moved lose their wires and are routed
# again
set touched [dict create]
set new_cells 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name]} {
    if {[dict get $masters_before $name] eq [[$inst getMaster] getName]} continue
    incr resized
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "signoff eco: $new_cells new cells, $resized resized, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/signoff_eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

if {[wiring_faults] > 0} {
  stop_stage "the repaired routes have opens or dead ends"
}
file delete -force $reports/signoff_eco_drc.rpt
drt::check_drc -output_file $reports/signoff_eco_drc.rpt
set violations 0
if {[file exists $reports/signoff_eco_drc.rpt]} {
  set drc_file [open $reports/signoff_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
}
if {$violations > 0} {
  stop_stage "$violations router violations after the repair"
}
if {[check_antennas -report_file $reports/signoff_eco_antennas.rpt] > 0} {
  stop_stage "antenna violations after the repair"
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

write_db  $build_dir/7_eco.odb
write_def $build_dir/7_eco.def

# The router's own extraction, for the report
foreach corner {slow fast} rules {max min} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $build_dir/7_signoff_eco_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_signoff_eco_$corner.spef
}
puts [format "signoff eco: after, setup WNS %.3f ns, hold WNS %.3f ns on the router's extraction" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
