# ============================================================================
# cts.tcl: clock trees, timing repair and legal placement
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/new_cells.tcl

# Setup is repaired at the slow corner and hold at the fast one, in one
# session. The SRAM's typical view serves both. Both corners are read before
# the tree, since the builder's skew bound times the fast corner too (run
# r29). With them loaded, the builder held every branch back by up to 0.6 ns
# to spare hold cells, and the insertion delay went past its cap (run c02):
# it is told not to, and hold is repaired instead.
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(SRAM_LIB)

read_db $build_dir/4_place.odb
read_constraints $sdc_file
set_wire_models
keep_port_buffers

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_routing_layers -signal met1-met4 -clock met1-met4

# As in placement, but delay cells are free now for hold repair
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

set clock_buffers   {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root      sky130_fd_sc_hd__clkbuf_16
set read_leaf_cell  sky130_fd_sc_hd__clkbuf_16
set read_leaf_count 12
set leaf_sinks      16
set leaf_span       70
set tree_slew       0.20
set tree_skew       0.45
set setup_margin    0.10
set hold_margin     0.10

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

# The builder put its root about 1.2 mm from the port, behind the port's
# own driver. A root buffer beside each clock port drives that wire instead
# and took about 0.2 ns off the insertion delay (run c03). The short net
# from the port to it gets no buffer of its own.
foreach port {clk axil_clk} {
  set pin [[$block findBTerm $port] getBBox]
  set location [list 5.0 [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]]
  set root [insert_buffer -net $port -buffer_cell $clock_root -location $location \
    -buffer_name ${port}_root -net_name ${port}_root]
  set_dont_touch $root
  set_dont_touch [get_nets -of_objects [get_ports $port]]
  set clock_root_net($port) [get_full_name [get_nets -of_objects [get_pins [get_full_name $root]/X]]]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The decoder's gates each clock 160 or 240 registers spread over the whole
# band and both rows of channels, and placement leaves them beside their
# enable logic. Each gate moves to the centre of its registers, so that its
# branch starts in the middle and needs two levels fewer.
proc gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend found [$iterm getInst]
  }
  return $found
}

set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
  set registers [gated_registers [[$inst findITerm GCLK] getNet]]
  if {[llength $registers] == 0} continue
  set sum_x 0
  set sum_y 0
  foreach register $registers {
    lassign [$register getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  incr moved_gates
}
puts "cts: $moved_gates clock gates moved to the centre of their registers"

# ----------------------------------------------------------------------------
# Read leaves of the macros
# ----------------------------------------------------------------------------

# Read data leaves each macro after the falling edge of clk1, so the skew
# between clk1 and the wrapper's capture registers comes straight out of
# half a period. Buffers beside the capture column drive clk1 and those
# registers alone, all from the same net, and the distribution treats them
# as sinks. One buffer for clk1 and 32 registers left them at 0.20 to 0.27
# ns of slew at the typical corner against 150 ps (run s06), so the
# registers are split south to north into groups of at most
# read_leaf_count, and clk1, which stands up to 340 um from the capture
# strip, has a buffer of its own beside the pin (trial c12b). The buffers
# are kept out of the repair's hands.
# Place beside a macro pin, in um: the pin's centre moved just past the
# macro's nearest edge, so that the buffer stands in the rows there (and in
# the region of those rows) and not inside the macro, from where the
# legalizer took such leaves 300 to 480 um away (trial c12b)
proc beside_macro_pin {iterm} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  set west  [expr {[$macro xMin] / double($dbu)}]
  set east  [expr {[$macro xMax] / double($dbu)}]
  set south [expr {[$macro yMin] / double($dbu)}]
  set north [expr {[$macro yMax] / double($dbu)}]
  set edges [list \
    [list [expr {$x - $west}] [expr {$west - 12.0}] $y] \
    [list [expr {$east - $x}] [expr {$east + 2.0}] $y] \
    [list [expr {$y - $south}] $x [expr {$south - 6.0}]] \
    [list [expr {$north - $y}] $x [expr {$north + 2.0}]]]
  return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
}

set read_leaves {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set macro   [string map {\\ {}} [$inst getName]]
  set wrapper [string range $macro 0 [expr {[string last . $macro] - 1}]]
  set registers {}
  foreach register [$block getInsts] {
    set name [string map {\\ {}} [$register getName]]
    if {$register eq $inst || [string first "$wrapper." $name] != 0} continue
    if {[$register findITerm CLK] eq "NULL"} continue
    lassign [$register getLocation] x y
    lappend registers [list $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  if {[llength $registers] == 0} {
    stop_stage "no read-capture registers beside $macro"
  }
  set registers [lsort -real -index 2 $registers]
  set total [llength $registers]
  set share [expr {int(ceil(double($total) / ceil(double($total) / $read_leaf_count)))}]
  set groups {}
  for {set first 0} {$first < $total} {incr first $share} {
    set group [lrange $registers $first [expr {$first + $share - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach register $group {
      set sum_x [expr {$sum_x + [lindex $register 1]}]
      set sum_y [expr {$sum_y + [lindex $register 2]}]
    }
    lappend groups [list [lmap register $group {get_pins [lindex $register 0]/CLK}] \
      [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]]
  }
  lappend groups [list [list [get_pins $macro/clk1]] [beside_macro_pin [$inst findITerm clk1]]]
  foreach group $groups {
    lassign $group loads location
    set leaf [insert_buffer -buffer_cell $read_leaf_cell -load_pins $loads -location $location \
      -buffer_name read_leaf -net_name read_leaf]
    set_dont_touch $leaf
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $leaf]/X]]
    lappend read_leaves [get_full_name $leaf]
  }
}
puts "cts: [llength $read_leaves] read leaves"

join_regions
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# clk has a designed distribution of its own (clock_trunk.tcl). The builder
# makes the small tree of axil_clk. With the estimates of extraction, the
# builder's tree reads as deep as the extracted one. Unbounded, it spent
# 2.1 ns of skew on timing (trial c1a): the bound is 0.45 ns, under the
# 0.7 ns cap with room for routing. The slew aim at the register pins is
# 0.20 ns at the slow corner, about 0.13 ns at the typical one, and a leaf
# takes at most 16 sinks within 70 um: with 0.30 ns and 30 sinks within
# 100 um its leaves reached 0.16 ns at the typical corner against
# 150 ps on the extracted base (run s06).
source [file dirname [info script]]/clock_trunk.tcl
clock_tree_synthesis -clk_nets [list $clock_root_net(axil_clk)] -root_buf $clock_root -buf_list $clock_buffers \
  -sink_clustering_size $leaf_sinks -sink_clustering_max_diameter $leaf_span \
  -apply_ndr root_only {*}[tree_bound_options $tree_slew $tree_skew]


join_regions
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Checked with the constraints as placement read them. Once the port delays
# take a reference pin, the timer lists the 30 inputs that no logic reads
# (low bits of fft_cell, smp_i and smp_q, the upper half of s_axil_wdata)
# as unconstrained endpoints.
check_constraints

# Port delays count from the mean clock arrival at the registers, which the
# constraints find once the tree exists.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
hold_outputs_to_latency_window
estimate_parasitics -placement

puts "cts: after the tree, setup WNS [format %.3f [sta::worst_slack -max]] ns, hold WNS [format %.3f [sta::worst_slack -min]] ns"

# ----------------------------------------------------------------------------
# Macro inputs
# ----------------------------------------------------------------------------

# Sign-off's antenna check counts no diffusion for the met4 piece at an SRAM
# input pin, and the address nets shared by the LLR macros broke its side
# area ratio there (2,011 against 400 at u_ldpc_llr1 addr1[8], run r53),
# while the router's check counts the driver and passes them. Each input pin
# on a net that reaches more than 200 um from it gets a buffer of its own
# beside the pin, so that only a short wire reaches the macro: with the
# driver's distance alone, a pin beside its driver kept a share of a 695 um
# net that ran on to another macro (2,198 against 400, first release run).
# The north row's macros stand flush with the core's edge, with no rows
# above them. A buffer meant for the strip beyond such an edge was put below
# the macro by the legalizer, and its wire ran 1,083 um round the macro to
# wmask0[3] of u_ldpc_llr1 (trial d8a), so only places inside the rows count.
proc inside_rows {point} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $point x y
  set margin [expr {3 * $dbu}]
  return [expr {$x >= [$core xMin] + $margin && $x <= [$core xMax] - $margin && \
    $y >= [$core yMin] + $margin && $y <= [$core yMax] - $margin}]
}

set macro_input_reach 200.0
set macro_inputs 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {clk0 clk1}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set far 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      lassign [$other getAvgXY] found x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $macro_input_reach * $dbu} { set far 1 }
    }
    if {!$far} continue
    # Beside the nearest edge of the macro, outside it
    set edges [list \
      [expr {$pin_x - [$macro_box xMin]}] [list [expr {[$macro_box xMin] - 4 * $dbu}] $pin_y] \
      [expr {[$macro_box xMax] - $pin_x}] [list [expr {[$macro_box xMax] + 4 * $dbu}] $pin_y] \
      [expr {$pin_y - [$macro_box yMin]}] [list $pin_x [expr {[$macro_box yMin] - 8 * $dbu}]] \
      [expr {[$macro_box yMax] - $pin_y}] [list $pin_x [expr {[$macro_box yMax] + 8 * $dbu}]]]
    set best ""
    foreach {distance point} $edges {
      if {![inside_rows $point]} continue
      if {$best eq "" || $distance < $best} { set best $distance; set place $point }
    }
    lassign $place x y
    set name macro_input_[incr macro_inputs]
    set buffer [insert_buffer -load_pins [list [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]] \
      -buffer_cell sky130_fd_sc_hd__buf_4 -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name $name]
    set_dont_touch $buffer
  }
}
puts "cts: $macro_inputs macro inputs buffered beside their pins"

# A macro output drives 27.6 fF at most; the read data of u_ldpc_llr0 drove
# up to 54.9 fF to capture registers that the placement had left far from
# the pins (run r53). Each output whose loads stand more than 60 um from the
# pin gets a buffer beside it.
set macro_output_reach 60.0
set macro_outputs 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set far 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} continue
      lassign [$other getAvgXY] found x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $macro_output_reach * $dbu} { set far 1 }
    }
    if {!$far} continue
    set edges [list \
      [expr {$pin_x - [$macro_box xMin]}] [list [expr {[$macro_box xMin] - 4 * $dbu}] $pin_y] \
      [expr {[$macro_box xMax] - $pin_x}] [list [expr {[$macro_box xMax] + 4 * $dbu}] $pin_y] \
      [expr {$pin_y - [$macro_box yMin]}] [list $pin_x [expr {[$macro_box yMin] - 8 * $dbu}]] \
      [expr {[$macro_box yMax] - $pin_y}] [list $pin_x [expr {[$macro_box yMax] + 8 * $dbu}]]]
    set best ""
    foreach {distance point} $edges {
      if {![inside_rows $point]} continue
      if {$best eq "" || $distance < $best} { set best $distance; set place $point }
    }
    lassign $place x y
    set name macro_output_[incr macro_outputs]
    set buffer [insert_buffer -net [get_full_name [get_nets -of_objects [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]]] \
      -buffer_cell sky130_fd_sc_hd__buf_4 -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name $name]
    set_dont_touch $buffer
  }
}
puts "cts: $macro_outputs macro outputs buffered beside their pins"
join_regions
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The wire from each reset synchronizer or port to its tree's trunk was left
# free at placement, where repair buffered it for slew. The repairs of this
# stage then strung the wire from the core reset's bypass mux into about 20
# single buffers at one spot, 5.6 ns from the mux to the trunk, and the
# scan shift mode's 10 ns bound from rst_n was missed by 1.0 ns at ss
# (run r85, against +1.13 ns with 9 such buffers in r83). Each such wire is
# held as placement buffered it, from the trunk back to the first cell that
# is not a buffer, or to the port's own net.
set held_feeds 0
foreach inst [$block getInsts] {
  if {![string match reset_trunk* [$inst getName]]} continue
  set iterm [$inst findITerm A]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
    # A port's own net is left to the port buffers below
    if {[llength [$net getBTerms]] > 0} break
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      incr held_feeds
    }
    if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__*buf_* [[$driver getMaster] getName]]} break
    $driver setDoNotTouch 1
    set iterm [$driver findITerm A]
  }
}
puts "cts: $held_feeds nets held between the reset sources and their trunks"

# The scan enable and test mode nets are constants under the functional
# constraints, and repair leaves such nets alone unless told: the clock gates
# that the tree moved were left at the end of 1 to 2 mm of unbuffered scan
# enable, 5.7 ns of slew (run r39).
repair_design {*}[constant_port_options]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Shift paths into the scan data pins are cut by case analysis in the
# functional mode and get no repair. A hold and setup pass under the scan
# shift constraints crowded the mouth of the channel between columns 1 and
# 2 so that 498 gcell edges were short there (trial c09c, against 55
# without it, trial c09a); the misses of that mode stay listed.
join_regions
detailed_placement
optimize_mirroring

# Legalizing moved cells, so slack is read again and the last misses
# repaired on the final places.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Sign-off wants a buffer between every port and its logic, and found 55
# ports without one after the repairs (run r53): those that have none get a
# buffer beside the pin, held from later repairs.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk axil_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  set buffered 0
  if {[llength $iterms] == 1} {
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[string match sky130_fd_sc_hd__*buf_* [$master getName]]} { set buffered 1 }
  }
  if {$buffered} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, double([$core xMin]) / $dbu + 3.0), double([$core xMax]) / $dbu - 3.0)}]
  set y [expr {min(max($y, double([$core yMin]) / $dbu + 3.0), double([$core yMax]) / $dbu - 3.0)}]
  set name port_buffer_[incr port_buffers]
  set buffer [insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 -location [list $x $y] \
    -buffer_name $name -net_name $name]
  set_dont_touch $buffer
}
puts "cts: $port_buffers ports buffered"
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_macros

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $build_dir/5_cts.odb
write_def $build_dir/5_cts.def

estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_clock_skew > $reports/cts_skew.rpt

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
set out [open $reports/cts_metrics.json w]
puts $out [format {{"setup_wns_ns": %.3f, "setup_tns_ns": %.2f, "hold_wns_ns": %.3f, "hold_tns_ns": %.2f}} \
  $setup_wns $setup_tns $hold_wns $hold_tns]
close $out
puts [format "cts: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" $setup_wns $setup_tns $hold_wns $hold_tns]
