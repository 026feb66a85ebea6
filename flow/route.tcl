# ============================================================================
# route.tcl: global route, antenna repair, detailed route and fill
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/new_cells.tcl

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(SRAM_LIB)

read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
hold_outputs_to_latency_window
set_wire_models
keep_port_buffers

set reports $build_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Signals and clocks stay on met1 to met4. met5 belongs to the grid and the
# chip.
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

# ----------------------------------------------------------------------------
# Slack on the tree's placement, read afresh
# ----------------------------------------------------------------------------

# The tree stage's session ends with wire estimates that it made before the
# tree and its repairs filled the rows: read again from its database, the
# same placement estimates longer detours, and the decoder core's paths into
# u_records.queue_data and minima_bank lost up to 0.86 ns (+0.305 ns in the
# tree stage's report, -0.551 ns read afresh, -0.319 ns once routed; base
# revision, run r94). Setup and hold are repaired here on the fresh estimate,
# before the routes are laid. The routes took another 0.06 to 0.08 ns from
# these paths (trial r96: +0.143 ns on the placement, +0.064 routed, +0.148
# after the ECO stage), and sign-off's extraction has read up to 0.06 ns
# worse than the ECO stage (runs r89, s19), so setup is aimed 0.30 ns past
# zero; hold keeps the tree stage's margin.
set setup_margin 0.30
set hold_margin  0.10
estimate_parasitics -placement
puts "route: on the tree's placement, setup WNS [format %.3f [sta::worst_slack -max]] ns, hold WNS [format %.3f [sta::worst_slack -min]] ns"
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "route: after repair on the placement, setup WNS [format %.3f [sta::worst_slack -max]] ns, hold WNS [format %.3f [sta::worst_slack -min]] ns"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Each layer is derated for pin access and rails, as in the placement
# report, so that the guides leave detailed routing room on met1 and met2
# (run f05: the first passes started with a third of the violations).
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15

# met4 stays out of the strips in front of the pin rows that face the die's
# edge (strips.tcl); the ECO stage takes the obstructions out at its end
source [file dirname [info script]]/strips.tcl
puts "route: [add_strip_obstructions] met4 obstructions over the macro strips"
file delete -force $reports/route_congestion.rpt
global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion

# Slack on the global routes is reported only. A repair here added 3,252
# buffers (1,482 of them for hold) and resized 7,776 cells, and the gcell
# edges short of tracks nearly doubled (3,794 to 6,884, run c03). The misses
# left after the detailed route go to the ECO stage on extracted wires.
estimate_parasitics -global_routing
puts "route: after global route, setup WNS [format %.3f [sta::worst_slack -max]] ns, hold WNS [format %.3f [sta::worst_slack -min]] ns"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The SRAM views carry a gate area on their inputs, so nets into the macros
# are judged too. A margin of 30% below the ratio leaves room for the
# detailed route, which lays the wires differently from the guides.
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set antennas [check_antennas -report_file $reports/route_antennas.rpt]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill cells carry no metal above the rails, so they go in after routing.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $build_dir/6_route.odb
write_def $build_dir/6_route.def

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set drc [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}

# Extraction refuses a layout with shorts, so a route that left violations
# stops here with its counts, and the database stays for a look.
if {$violations > 0} {
  set out [open $reports/route_metrics.json w]
  puts $out [format {{"router_violations": %d, "antenna_violations": %d}} $violations $antennas]
  close $out
  stop_stage "$violations router violations left, $antennas antenna violations"
}

# Slack on the extracted wires, slow corner with maximum RC and fast corner
# with minimum RC
set rules_dir [expr {[info exists ::env(RC_RULES_DIR)] ? $::env(RC_RULES_DIR) : "$::env(PDK_ROOT)/sky130A/libs.tech/openlane"}]
foreach corner {slow fast} rules {max min} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $build_dir/6_route_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_route_$corner.spef
}

report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/route_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/route_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
set out [open $reports/route_metrics.json w]
puts $out [format {{"setup_wns_ns": %.3f, "setup_tns_ns": %.2f, "hold_wns_ns": %.3f, "hold_tns_ns": %.2f, "router_violations": %d, "antenna_violations": %d}} \
  $setup_wns $setup_tns $hold_wns $hold_tns $violations $antennas]
close $out
puts [format "route: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns, %d router violations, %d antenna violations" \
  $setup_wns $setup_tns $hold_wns $hold_tns $violations $antennas]
