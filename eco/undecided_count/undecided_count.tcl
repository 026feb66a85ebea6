# ============================================================================
# undecided_count.tcl: functional ECO of ldpc_output's undecided flag
# ============================================================================
#
# Brings a netlist or a routed layout built from the RTL of commit 990b32e to
# the undecided rule of commit 7189872 (eco/undecided_count/README.rst):
#
# - the D pin of u_ldpc.u_output.undecided leaves its cone, and the registers
#   zero_word[3:0] and zero_partial, which only that cone read, are taken out;
#   the logic left without a load is removed, cell by cell;
# - the cells of ECO_PATCH (patch_netlist.py's list of the synthesized
#   undecided_count.sv) come in, their ports joined to the Q nets of the
#   registers they name, and their output to the D pin of undecided;
# - zero_total[5:0] are named as synthesis names them from the RTL.
#
# ECO_MODE netlist reads ECO_NETLIST_IN, writes ECO_NETLIST_OUT, and keeps
# the patch's plain registers. ECO_MODE layout reads the ECO stage's
# database, makes zero_total scan registers in the place of zero_word in its
# scan chain, closes the chain where zero_partial stood, places and routes
# the change, and writes the ECO stage's database and scan chain list again.

source [file dirname [info script]]/../../flow/setup.tcl

foreach name {ECO_MODE ECO_PATCH} {
  if {![info exists ::env($name)]} {
    stop_stage "undecided eco: $name is not set"
  }
}
set mode $::env(ECO_MODE)
if {$mode ni {netlist layout}} {
  stop_stage "undecided eco: ECO_MODE $mode is neither netlist nor layout"
}
source $::env(ECO_PATCH)

read_libraries
read_physical
if {$mode eq "netlist"} {
  read_verilog $::env(ECO_NETLIST_IN)
  link_design $design_top
} else {
  read_db $build_dir/7_eco.odb
}
set block [ord::get_db_block]

# Names hold brackets as they are after reading a netlist, and with a
# backslash before each after reading a database; bus bits are written here
# with plain brackets and found in either form
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    stop_stage "undecided eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    stop_stage "undecided eco: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# Clock, reset and scan enable nets are held (do not touch); they are freed
# while their pins change and held again at the end
set held_nets {}
proc free_net {net} {
  global held_nets
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}

proc free_inst {inst} {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  foreach iterm [$inst getITerms] {
    free_net [$iterm getNet]
  }
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Registers that the change reads, keeps or takes out
# ----------------------------------------------------------------------------

set prefix    u_ldpc.u_output
set undecided [find_inst "$prefix.undecided\$_DFFE_PN0P_"]
set gone      {}
foreach bit {0 1 2 3} {
  lappend gone [find_inst "$prefix.zero_word\[$bit\]\$_DFF_P_"]
}
lappend gone [find_inst "$prefix.zero_partial\$_DFF_P_"]
# New names follow the form of the names found
set escape [string match {*\\\[*} [[lindex $gone 0] getName]]
proc new_name {name} {
  global escape
  return [expr {$escape ? [escaped $name] : $name}]
}
if {[$block findInst [new_name "$prefix.zero_total\[0\]\$_DFFE_PN0P_"]] ne "NULL"} {
  stop_stage "undecided eco: zero_total is there already"
}

set ports [dict create]
dict set ports clk          [pin_net $undecided CLK]
dict set ports rst_n        [pin_net $undecided RESET_B]
dict set ports undecided    [pin_net $undecided Q]
dict set ports zero_check   [pin_net [find_inst "$prefix.zero_check\$_DFF_PN0_"] Q]
dict set ports hd_request   [pin_net [find_inst "u_bch.hd_request\$_DFF_PN0_"] Q]
dict set ports hd_valid     [pin_net [find_inst "$prefix.hd_valid\$_DFFE_PN0P_"] Q]
foreach bit {0 1 2} {
  dict set ports "ldpc_state\[$bit\]"   [pin_net [find_inst "u_ldpc.state\[$bit\]\$_DFFE_PN0P_"] Q]
  dict set ports "output_state\[$bit\]" [pin_net [find_inst "$prefix.state\[$bit\]\$_DFFE_PN0P_"] Q]
}
for {set lane 0} {$lane < 40} {incr lane} {
  dict set ports "zero_lanes\[$lane\]" [pin_net [find_inst "$prefix.zero_lanes\[$lane\]\$_DFF_P_"] Q]
}

# Where the new registers take their clock: the leaves of the registers taken
# out, so that no leaf gains more than one load
set clocks {}
foreach inst $gone {
  lappend clocks [pin_net $inst CLK]
}
lappend clocks [dict get $ports clk]

set nets [dict create]
proc patch_net {name} {
  global ports nets block prefix
  if {[dict exists $ports $name]} {
    return [dict get $ports $name]
  }
  if {![dict exists $nets $name]} {
    if {[string match zero_total* $name]} {
      set full [new_name "$prefix.$name"]
    } else {
      set full "u_ldpc.undecided_eco$name"
    }
    set net [odb::dbNet_create $block $full]
    if {$net eq "NULL"} {
      stop_stage "undecided eco: net $full not made"
    }
    dict set nets $name $net
  }
  return [dict get $nets $name]
}

# ----------------------------------------------------------------------------
# Scan chains (layout)
# ----------------------------------------------------------------------------

# The chain list of the stitch gives each chain's order. zero_total[0..5]
# take zero_word[0]'s place, the other registers taken out leave theirs, and
# each register whose predecessor changes takes that predecessor's Q net on
# its scan input, in place of the net (or the buffer behind it) it had.
set gone_names {}
foreach inst $gone {
  lappend gone_names [$inst getName]
}
set total_names {}
foreach bit {0 1 2 3 4 5} {
  lappend total_names [new_name "$prefix.zero_total\[$bit\]\$_DFFE_PN0P_"]
}
set dead_nets {}
set scan_enable {}
set chain_header {}
set chains [dict create]
set chain_clock [dict create]
set new_chains [dict create]
if {$mode eq "layout"} {
  set chain_file [open $build_dir/scan_chains.txt]
  foreach line [split [string trimright [read $chain_file] "\n"] "\n"] {
    if {[string match "#*" $line]} {
      lappend chain_header $line
      continue
    }
    if {[llength [split $line " "]] != 4} {
      stop_stage "undecided eco: scan chain list line not understood: $line"
    }
    lassign [split $line " "] chain position clock flop
    if {$position != [llength [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]]} {
      stop_stage "undecided eco: scan chain list out of order at $line"
    }
    dict lappend chains $chain $flop
    dict set chain_clock $chain $clock
  }
  close $chain_file
  set found 0
  dict for {chain flops} $chains {
    set order {}
    foreach flop $flops {
      if {$flop eq [lindex $gone_names 0]} {
        lappend order {*}$total_names
        incr found
      } elseif {$flop in $gone_names} {
        incr found
      } else {
        lappend order $flop
      }
    }
    if {[lindex $flops 0] in $gone_names || [lindex $flops end] in $gone_names} {
      stop_stage "undecided eco: a register taken out begins or ends chain $chain"
    }
    dict set new_chains $chain $order
  }
  if {$found != 5} {
    stop_stage "undecided eco: $found of the 5 registers taken out found in the scan chain list"
  }
  set scan_enable [pin_net [lindex $gone 0] SCE]
  # Predecessors before and after
  set before [dict create]
  dict for {chain flops} $chains {
    for {set i 1} {$i < [llength $flops]} {incr i} {
      dict set before [lindex $flops $i] [lindex $flops [expr {$i - 1}]]
    }
  }
  set relinked 0
  dict for {chain order} $new_chains {
    for {set i 1} {$i < [llength $order]} {incr i} {
      set flop [lindex $order $i]
      set pred [lindex $order [expr {$i - 1}]]
      if {$flop in $total_names} {
        dict set total_scan_in $flop $pred
        continue
      }
      if {[dict get $before $flop] eq $pred} continue
      if {$pred in $total_names} {
        set net [patch_net "zero_total\[[lsearch -exact $total_names $pred]\]"]
      } else {
        set net [pin_net [find_inst $pred] Q]
      }
      set iterm [[find_inst $flop] findITerm SCD]
      lappend dead_nets [$iterm getNet]
      free_net [$iterm getNet]
      free_net $net
      $iterm disconnect
      $iterm connect $net
      incr relinked
    }
  }
  puts "undecided eco: $relinked scan inputs linked anew"
}

# ----------------------------------------------------------------------------
# Removal
# ----------------------------------------------------------------------------

set removed 0
set old_d [pin_net $undecided D]
free_inst $undecided
[$undecided findITerm D] disconnect
lappend dead_nets $old_d
set homes {}
foreach inst $gone {
  lappend homes [$inst getLocation]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend dead_nets $net
    }
  }
  free_inst $inst
  odb::dbInst_destroy $inst
  incr removed
}

# A net without a load loses its driver when every output of that driver is
# without a load; the driver's inputs are looked at in turn
set touched [dict create]
set destroyed [dict create]
while {[llength $dead_nets] > 0} {
  set net [lindex $dead_nets 0]
  set dead_nets [lrange $dead_nets 1 end]
  if {[dict exists $destroyed $net]} continue
  set net_name [$net getName]
  dict set touched $net_name 1
  if {[loads $net] > 0} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isFixed]} continue
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
        set live 1
      }
    }
    if {$live} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend homes [$inst getLocation]
    free_inst $inst
    odb::dbInst_destroy $inst
    incr removed
    lappend dead_nets {*}$inputs
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $net_name
    dict set destroyed $net 1
    set held_nets [lsearch -all -inline -not -exact $held_nets $net]
    odb::dbNet_destroy $net
  }
}
puts "undecided eco: $removed cells removed"

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set added 0
set registers 0
set new_insts {}
set new_registers {}
foreach cell $patch_cells {
  lassign $cell name master_name connections
  set sequential [string match *dfrtp* $master_name]
  if {$sequential} {
    set full [new_name "$prefix.$name"]
    if {$mode eq "layout"} {
      set master_name sky130_fd_sc_hd__sdfrtp_1
    }
  } else {
    set full "u_ldpc.undecided_eco$name"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    stop_stage "undecided eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $full]
  if {$inst eq "NULL"} {
    stop_stage "undecided eco: instance $full not made"
  }
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      stop_stage "undecided eco: $master_name has no pin $pin"
    }
    if {$net_name eq "undecided_next"} {
      set net [odb::dbNet_create $block "u_ldpc.undecided_eco_next"]
      dict set nets undecided_next $net
      [$undecided findITerm D] connect $net
    } elseif {$sequential && $pin eq "CLK"} {
      set net [lindex $clocks $registers]
    } else {
      set net [patch_net $net_name]
    }
    free_net $net
    $iterm connect $net
  }
  if {$sequential} {
    lappend new_registers [$inst getName]
    if {$mode eq "layout"} {
      free_net $scan_enable
      [$inst findITerm SCE] connect $scan_enable
      set pred [dict get $total_scan_in [$inst getName]]
      if {$pred in $total_names} {
        set net [patch_net "zero_total\[[lsearch -exact $total_names $pred]\]"]
      } else {
        set net [pin_net [find_inst $pred] Q]
      }
      free_net $net
      [$inst findITerm SCD] connect $net
    }
    incr registers
  }
  lappend new_insts $inst
  incr added
}
if {$registers != 6} {
  stop_stage "undecided eco: the patch has $registers registers, 6 expected"
}
foreach net [dict values $nets] {
  if {[loads $net] == 0 && [$net getName] ne "u_ldpc.undecided_eco_next"} {
    stop_stage "undecided eco: patch net [$net getName] has no load"
  }
}
puts "undecided eco: $added cells added, $registers of them registers"

foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if {$mode eq "netlist"} {
  write_verilog $::env(ECO_NETLIST_OUT)
  puts "undecided eco: wrote $::env(ECO_NETLIST_OUT)"
  exit 0
}

# ----------------------------------------------------------------------------
# Layout: place, route, fill
# ----------------------------------------------------------------------------

set_routing_layers -signal met1-met4 -clock met1-met4
pad_npc_cells
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# Each new cell starts at the mean place of the cells it joins, the removed
# cells' places standing in for those it joins only through the patch
set sum_x 0
set sum_y 0
foreach home $homes {
  lassign $home x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set home_x [expr {$sum_x / [llength $homes]}]
set home_y [expr {$sum_y / [llength $homes]}]
foreach inst $new_insts {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer in $new_insts || ![$peer isPlaced]} continue
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 0} {
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 * 0.5 + $home_x * 0.5)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 * 0.5 + $home_y * 0.5)}]
  } else {
    set x $home_x
    set y $home_y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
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
detailed_placement
check_placement -verbose

# Nets that lost or gained a pin lose their wires and are routed again
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "undecided eco: $rerouted nets routed again"
global_route -end_incremental
set reports $build_dir/reports
file mkdir $reports
detailed_route -output_drc $reports/undecided_eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

if {[wiring_faults] > 0} {
  stop_stage "undecided eco: the routes have opens or dead ends"
}
file delete -force $reports/undecided_eco_drc.rpt
drt::check_drc -output_file $reports/undecided_eco_drc.rpt
set violations 0
if {[file exists $reports/undecided_eco_drc.rpt]} {
  set drc_file [open $reports/undecided_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
}
if {$violations > 0} {
  stop_stage "undecided eco: $violations router violations"
}
if {[check_antennas -report_file $reports/undecided_eco_antennas.rpt] > 0} {
  stop_stage "undecided eco: antenna violations"
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

write_db  $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
puts "undecided eco: wrote $build_dir/7_eco.odb"

# The scan chain list in its new order
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file [join $chain_header "\n"]
dict for {chain order} $new_chains {
  set position 0
  foreach flop $order {
    puts $chain_file "$chain $position [dict get $chain_clock $chain] $flop"
    incr position
  }
}
close $chain_file
puts "undecided eco: scan chain list written"
