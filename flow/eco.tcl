# ============================================================================
# eco.tcl: incremental repair of the routed database
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/new_cells.tcl

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(SRAM_LIB)

read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
hold_outputs_to_latency_window
set_wire_models

# scan_out[0] ends chain 0 on axil_clk, and its hold is judged from the same
# early source latency as the AXI4-Lite outputs: it missed by 0.12 ns at the
# fast corner where this repair read a pass (first release run)
set_output_delay {*}[at_mean_arrival axil_clk] -min -0.5 [get_ports scan_out[0]]
keep_port_buffers

set block   [ord::get_db_block]
set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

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

# Cells that break npc.2 beside others keep a site free (setup.tcl)
pad_npc_cells

set diode_cell   sky130_fd_sc_hd__diode_2
set fill_cells   {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set setup_margin 0.15
set hold_margin  0.20
set rules_dir    [expr {[info exists ::env(RC_RULES_DIR)] ? $::env(RC_RULES_DIR) : "$::env(PDK_ROOT)/sky130A/libs.tech/openlane"}]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off's own extraction where a run left one (ECO_SPEF_DIR holding
# slow.spef and fast.spef), else the kit's rules with maximum RC at the slow
# corner and minimum RC at the fast one. After the round the wires are new,
# so they are always extracted again.
proc read_parasitics {{source signoff}} {
  global build_dir rules_dir
  if {$source eq "signoff" && [info exists ::env(ECO_SPEF_DIR)]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    }
    return
  }
  foreach corner {slow fast} rules {max min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/7_eco_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/7_eco_$corner.spef
  }
}

# Held nets driven by a buffer of the reset or scan enable trees whose
# routed length is over ratio times the half perimeter of their pins' box
# and over length um, with two loads or more. A leaf net of 18 pins runs
# about twice its box anyway, so short nets are left out.
proc detoured_tree_nets {ratio length} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    # A repeater helps a net with more than one load, which it splits
    if {![string match reset_* $driver] || [llength $xs] < 3} continue
    set box [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {[$wire getLength] > $ratio * $box && [$wire getLength] > $length * $::dbu} {
      puts [format "eco: %s routed %.0f um for a box of %.0f um" [$net getName] \
        [expr {double([$wire getLength]) / $::dbu}] [expr {double($box) / $::dbu}]]
      lappend found $net
    }
  }
  return $found
}

# A held repeater beside a net's driver for its farthest load; returns the
# nets whose pins changed
proc repeat_far_load {net} {
  set far ""
  set far_distance -1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far_distance} {
      set far $iterm
      set far_distance $distance
    }
  }
  set pin [get_pins [string map {\\ {}} [[$far getInst] getName]]/[[$far getMTerm] getName]]
  set load [$far getInst]
  set load_held [$load isDoNotTouch]
  $load setDoNotTouch 0
  $net setDoNotTouch 0
  set buffer [insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__buf_12 \
    -location [list [expr {double($driver_x) / $::dbu + 8.0}] [expr {double($driver_y) / $::dbu}]] \
    -buffer_name reset_detour -net_name reset_detour]
  $net setDoNotTouch 1
  $load setDoNotTouch $load_held
  set name [get_full_name $buffer]
  set_dont_touch $buffer
  set out [[[ord::get_db_block] findInst $name] findITerm X]
  set_dont_touch [get_nets -of_objects [get_pins $name/X]]
  return [list $net [$out getNet]]
}

proc count_slew_misses {} {
  sta::with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  regexp -all -line {\(VIOLATED\)} $text
}

read_parasitics
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
set slew_before  [count_slew_misses]
puts [format "eco: before, setup WNS %.3f ns, hold WNS %.3f ns, %d slew or load misses" $setup_before $hold_before $slew_before]

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# With the estimates of extraction before routing, the routed layout misses
# setup by about 3 ns on some 70 endpoints and has a few hundred pins over
# their slew and load limits (runs r39, r40), so the rounds take on slew,
# load, setup and hold together. Each round repairs on extracted wires,
# routes the changed nets again and extracts again, and a round that brings
# router violations or loses a met check is undone. On the route of run r39
# this took setup from -2.74 to -1.65 ns and the pins over their limits
# from 369 to about 180 in ten minutes (trial e03). The router's own
# extraction reads the rules of the slow corner, so hold is aimed further
# past zero than sign-off needs: at 0.05 ns two endpoints still missed by
# 6 ps in sign-off's extraction (run r53), and with the designed clock
# distribution 47 endpoints missed hold at the fast corner by up to 85 ps
# and one port path setup by 0.17 ns where this repair read +0.03 and +0.10
# ns (first release run), so both aim 0.15 to 0.20 ns past zero.
if {$hold_before >= 0 && $setup_before >= 0 && $slew_before == 0} {
  puts "eco: nothing to repair"
} else {
  remove_fillers

  # The regions are released here: the repair legalizes its own buffers, and
  # one whose place fell on a macro or in another unit's fence went to the
  # nearest free rows, so that a 770 um net from u_peq.slot_finish[1] ran
  # through three buffers by the west edge with 2.3 ns of slew at the slow
  # corner (run r61).
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }

  repair_routed_layout $setup_margin $hold_margin [rc_rules slow]

  # Held nets of the reset and scan enable trees are routed as placed, and
  # no repair takes them. In run r87 one of them ran 2,354 um for a box of
  # 685 um, round a macro, and sign-off read 1.504 ns of slew at its far load
  # against 1.5 ns, where this stage's extraction read under 1.25 ns. A held
  # tree net whose route is over twice its box gets a repeater beside its
  # driver for its farthest load, so that the detour has an edge of its own.
  # Only nets over 1,000 um are taken: the final revision of the same run
  # had none over twice its box.
  set detoured [detoured_tree_nets 2.0 1000.0]
  if {[llength $detoured] > 0} {
    global_route -start_incremental
    set touched {}
    foreach net $detoured {
      lappend touched {*}[repeat_far_load $net]
    }
    detailed_placement
    foreach net $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    puts "eco: [llength $detoured] detoured tree nets got a repeater"
  }

  # Rerouted long nets can break the antenna rule again
  if {[check_antennas -report_file $reports/eco_antennas.rpt] > 0} {
    repair_antennas $diode_cell -ratio_margin 30
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    check_antennas -report_file $reports/eco_antennas.rpt
  }

  # The rounds undo what brings router violations; the wiring is checked
  # once more whole before fill
  if {[wiring_faults] > 0} {
    stop_stage "the repaired routes have opens or dead ends"
  }
  file delete -force $reports/eco_drc.rpt
  drt::check_drc -output_file $reports/eco_drc.rpt
  set eco_violations 0
  if {[file exists $reports/eco_drc.rpt]} {
    set drc_file [open $reports/eco_drc.rpt]
    set eco_violations [regexp -all -line {^\s*violation type} [read $drc_file]]
    close $drc_file
  }
  if {$eco_violations > 0} {
    stop_stage "$eco_violations router violations after the repair rounds"
  }

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_supplies

  read_parasitics extracted
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The strips' met4 obstructions served the routing only (route.tcl)
source [file dirname [info script]]/strips.tcl
puts "eco: [remove_strip_obstructions] met4 obstructions over the macro strips taken out"
write_db  $build_dir/7_eco.odb
write_def $build_dir/7_eco.def

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/eco_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
set slew_after [count_slew_misses]
set out [open $reports/eco_metrics.json w]
puts $out [format {{"setup_wns_ns": %.3f, "setup_tns_ns": %.2f, "hold_wns_ns": %.3f, "hold_tns_ns": %.2f, "slew_load_misses": %d}} \
  $setup_wns $setup_tns $hold_wns $hold_tns $slew_after]
close $out
puts [format "eco: after, setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns, %d slew or load misses" \
  $setup_wns $setup_tns $hold_wns $hold_tns $slew_after]
