# ============================================================================
# scan_stitch.tcl: scan chains stitched by placement
# ============================================================================

# Sourced with the globally placed block loaded, ahead of repair, so that the
# scan wires are buffered with the rest. Uses stop_stage from setup.tcl.

set scan_block [ord::get_db_block]
set scan_db    [ord::get_db]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Chains of each clock port
set scan_chains_of {
  axil_clk {0}
  clk      {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
}

# First stages of the synchronizers: the reset_sync instances of the top and
# of the register unit
set scan_first_stage_pattern {_reset\.stages(_reg)?\\?\[0\\?\]}

set scan_lockup_master sky130_fd_sc_hd__dlxtn_1

# ----------------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------------

# Port behind a net, through buffers, inverters and clock gates. Returns
# {port inverted gated}, or {} where some other cell drives it.
proc scan_net_source {net} {
  set inverted 0
  set gated    0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted $gated]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set input CLK
      set gated 1
    } elseif {[regexp {__(clk)?buf_|__bufbuf_|__clkdlybuf|__dlygate|__dlymetal} $master]} {
      set input A
    } elseif {[regexp {__(clk)?inv(lp)?_|__bufinv_} $master]} {
      set input A
      set inverted [expr {!$inverted}]
    } else {
      return {}
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
}

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_location {bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  stop_stage "scan port [$bterm getName] has no pin shape"
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Output net of a cell, made when the pin is open
proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__$pin"]
    $iterm connect $net
  }
  return $net
}

proc scan_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Two-opt over the long links of one chain, ports included: a column that
# crosses a macro is entered and left by long links, and reversing the part
# between two of them joins their short ends. A synchronizer pair is never
# reversed.
proc scan_untangle {piece in out limit} {
  set items   [concat [list {}] $piece [list {}]]
  set entries [list $in]
  set exits   [list $in]
  set fixed   [list 1]
  foreach item $piece {
    lappend entries [scan_location [lindex $item 0]]
    lappend exits   [scan_location [lindex $item end]]
    lappend fixed   [expr {[llength $item] > 1}]
  }
  lappend entries $out
  lappend exits   $out
  lappend fixed   1

  while {1} {
    set long {}
    for {set link 0} {$link < [llength $items] - 1} {incr link} {
      if {[scan_distance [lindex $exits $link] [lindex $entries $link+1]] > $limit} {
        lappend long $link
      }
    }
    set best 0
    set move {}
    foreach i $long {
      foreach j $long {
        if {$j <= $i || [lsearch -exact [lrange $fixed $i+1 $j] 1] >= 0} continue
        set before [expr {[scan_distance [lindex $exits $i] [lindex $entries $i+1]] + [scan_distance [lindex $exits $j] [lindex $entries $j+1]]}]
        set after  [expr {[scan_distance [lindex $exits $i] [lindex $exits $j]] + [scan_distance [lindex $entries $i+1] [lindex $entries $j+1]]}]
        if {$before - $after > $best} {
          set best [expr {$before - $after}]
          set move [list $i $j]
        }
      }
    }
    if {$move eq {}} break
    lassign $move i j
    foreach name {items entries exits fixed} {
      set list [set $name]
      set $name [concat [lrange $list 0 $i] [lreverse [lrange $list $i+1 $j]] [lrange $list $j+1 end]]
    }
  }
  return [lrange $items 1 end-1]
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set scan_chain_count 0
dict for {clock chains} $scan_chains_of {
  incr scan_chain_count [llength $chains]
}

set scan_enable_port [$scan_block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  stop_stage "scan port scan_en is missing or unconnected"
}
set scan_enable_net [$scan_enable_port getNet]

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
    set bterm [$scan_block findBTerm $port]
    if {$bterm eq "NULL"} {
      stop_stage "scan port $port is missing"
    }
    if {[$bterm getNet] eq "NULL"} {
      set net [odb::dbNet_create $scan_block $port]
      $bterm connect $net
    }
  }
}

# ----------------------------------------------------------------------------
# Registers and their clocks
# ----------------------------------------------------------------------------

# Every register must be a scan flop on a rising edge of a clock port, and
# every clock gate must take scan_en as its test enable. Latches have no
# place in this design, and a gate without a test enable would stop the
# shift behind it.
set scan_flops   {}
set scan_gates   0
set scan_root_of [dict create]
set scan_gated   [dict create]
set scan_problems {}
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name   [$inst getName]
  set kind   [$master getName]

  if {[regexp {__sdlclkp_} $kind]} {
    set source [scan_net_source [[$inst findITerm SCE] getNet]]
    if {$source ne [list scan_en 0 0]} {
      lappend scan_problems "clock gate $name has no test enable from scan_en"
    }
    incr scan_gates
    continue
  }
  if {[string match scan_lockup_* $name]} continue

  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    lappend scan_problems "$name ($kind) is not a scan flop"
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set falling 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set falling 1
  }
  set source {}
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set source [scan_net_source [$clock_pin getNet]]
  }
  if {$source eq {}} {
    lappend scan_problems "$name has no clock from a clock port"
    continue
  }
  lassign $source root inverted gated
  if {$inverted != $falling} {
    lappend scan_problems "$name is clocked on the falling edge of $root"
    continue
  }
  if {![dict exists $scan_chains_of $root]} {
    lappend scan_problems "$name is clocked by $root, which has no chain"
    continue
  }
  lappend scan_flops $inst
  dict set scan_root_of $name $root
  dict set scan_gated   $name $gated
}
if {[llength $scan_problems]} {
  foreach problem [lrange $scan_problems 0 19] {
    puts "scan: $problem"
  }
  stop_stage "[llength $scan_problems] registers or gates unfit for scan"
}
puts "scan: [llength $scan_flops] scan flops, $scan_gates clock gates"

# ----------------------------------------------------------------------------
# Synchronizer stages
# ----------------------------------------------------------------------------

# A first stage is always followed by the stage that it feeds, so that its
# output reaches no other register and no chain ends on it.
set scan_follower [dict create]
set scan_followed [dict create]
foreach inst $scan_flops {
  set name [$inst getName]
  if {![regexp $scan_first_stage_pattern $name]} continue
  set next {}
  set net [[$inst findITerm Q] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $scan_root_of [$load getName]] && $load ne $inst} {
        lappend next $load
      }
    }
  }
  if {[llength $next] != 1 || [dict get $scan_root_of [[lindex $next 0] getName]] ne [dict get $scan_root_of $name]} {
    stop_stage "synchronizer stage $name does not feed exactly one register of its clock"
  }
  dict set scan_follower $name [lindex $next 0]
  dict set scan_followed [[lindex $next 0] getName] $name
}
puts "scan: [dict size $scan_follower] synchronizer first stages"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The registers of one clock are walked in a snake over columns of bins, west
# to east, up one column and down the next, and the walk is cut into chains
# of equal length. The bin width balances the walk across a column against
# the walk along it for evenly spread registers. Each chain is then turned so
# that its ends lie nearer their own ports.
set scan_order [dict create]
dict for {root chains} $scan_chains_of {
  set items {}
  set xs {}
  set ys {}
  foreach inst $scan_flops {
    set name [$inst getName]
    if {[dict get $scan_root_of $name] ne $root || [dict exists $scan_followed $name]} continue
    set members [list $inst]
    if {[dict exists $scan_follower $name]} {
      lappend members [dict get $scan_follower $name]
    }
    lassign [scan_location $inst] x y
    lappend items [list $x $y $members]
    lappend xs $x
    lappend ys $y
  }
  if {[llength $items] < 2 * [llength $chains]} {
    stop_stage "[llength $items] registers on $root cannot fill [llength $chains] chains"
  }

  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
  set site [[lindex [$scan_block getRows] 0] getSite]
  set bin  [expr {max([$site getHeight], int(sqrt(3.0 * $area / [llength $items])))}]
  set west [lindex $xs 0]
  set keyed {}
  foreach item $items {
    lassign $item x y
    set column [expr {($x - $west) / $bin}]
    set along  [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $x [lindex $item 2]]
  }
  set walk [lsort -index 1 -integer [lsort -index 2 -integer $keyed]]
  set walk [lsort -index 0 -integer $walk]

  # The last register of each chain drives its scan_out port, whose path is
  # timed in the functional mode too, against the port's 10 ns budget. Cut
  # from the walk, a chain ended up to 1.5 mm from the west edge and missed
  # that budget by up to 1.2 ns (run r41). So each chain's last register is
  # the free one nearest its scan_out port, taken out of the walk first.
  set chain_end [dict create]
  foreach chain $chains {
    set out [scan_port_location [$scan_block findBTerm scan_out\[$chain\]]]
    set best -1
    set best_distance 0
    set index 0
    foreach step $walk {
      set distance [scan_distance [scan_location [lindex $step 3 end]] $out]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    dict set chain_end $chain [lindex $walk $best 3]
    set walk [lreplace $walk $best $best]
  }

  # Likewise each chain's first register is the free one nearest its scan_in
  # port. In shift mode scan_in has the same 10 ns input budget, and a head
  # cut from the walk stood 1.2 to 2.4 mm from its port and missed setup by
  # 11 ps at the slow corner (final revision, run s07).
  set chain_head [dict create]
  foreach chain $chains {
    set in [scan_port_location [$scan_block findBTerm scan_in\[$chain\]]]
    set best -1
    set best_distance 0
    set index 0
    foreach step $walk {
      set distance [scan_distance [scan_location [lindex $step 3 0]] $in]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    dict set chain_head $chain [lindex $walk $best 3]
    set walk [lreplace $walk $best $best]
  }

  set total 0
  foreach step $walk {
    incr total [llength [lindex $step 3]]
  }
  set count   [llength $chains]
  set pieces  {}
  set piece   {}
  set filled  0
  foreach step $walk {
    lappend piece [lindex $step 3]
    incr filled [llength [lindex $step 3]]
    set target [expr {round(double($total) * ([llength $pieces] + 1) / $count)}]
    if {$filled >= $target && [llength $pieces] < $count - 1} {
      lappend pieces $piece
      set piece {}
    }
  }
  lappend pieces $piece

  foreach chain $chains piece $pieces {
    set first [scan_location [lindex $piece 0 0]]
    set last  [scan_location [lindex $piece end end]]
    # The walk's piece now starts after the chain's first register and ends
    # at its last one
    set in    [scan_location [lindex [dict get $chain_head $chain] end]]
    set out   [scan_location [lindex [dict get $chain_end $chain] 0]]
    if {[scan_distance $in $last] + [scan_distance $first $out] < [scan_distance $in $first] + [scan_distance $last $out]} {
      set piece [lreverse $piece]
    }
    set piece [scan_untangle $piece $in $out [expr {100 * [$scan_block getDefUnits]}]]
    set piece [concat [list [dict get $chain_head $chain]] $piece [list [dict get $chain_end $chain]]]
    dict set scan_order $chain [concat {*}$piece]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Each flop's scan input takes the previous flop's output. Where two
# neighbours were on different clock trees, a latch open on the low phase of
# the sending clock would hold the bit for the late edge, but the chains are
# built per clock and none is expected.
set scan_lockups 0
dict for {chain flops} $scan_order {
  set net [[$scan_block findBTerm scan_in\[$chain\]] getNet]
  set previous ""
  foreach inst $flops {
    if {$previous ne "" && [dict get $scan_root_of [$previous getName]] ne [dict get $scan_root_of [$inst getName]]} {
      set latch [odb::dbInst_create $scan_block [$scan_db findMaster $scan_lockup_master] scan_lockup_$scan_lockups]
      $latch setLocation {*}[scan_location $previous]
      $latch setPlacementStatus PLACED
      scan_connect [$latch findITerm D] $net
      scan_connect [$latch findITerm GATE_N] [[$previous findITerm CLK] getNet]
      set net [scan_output_net $latch Q]
      incr scan_lockups
    }
    scan_connect [$inst findITerm SCD] $net
    if {[scan_net_source [[$inst findITerm SCE] getNet]] ne [list scan_en 0 0]} {
      scan_connect [$inst findITerm SCE] $scan_enable_net
    }
    set net [scan_output_net $inst Q]
    set previous $inst
  }

  # The tie-low driver of the RTL's scan output gives way to the last flop.
  # A buffer there is kept and fed from the flop; otherwise the port joins
  # the flop's own net.
  set port     [$scan_block findBTerm scan_out\[$chain\]]
  set port_net [$port getNet]
  set driver   ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set master ""
  if {$driver ne ""} {
    set master [[[$driver getInst] getMaster] getName]
  }
  if {[regexp {__(clk)?buf_} $master]} {
    scan_connect [[$driver getInst] findITerm A] $net
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    foreach iterm [$port_net getITerms] {
      scan_connect $iterm $net
    }
    $port disconnect
    $port connect $net
    odb::dbNet_destroy $port_net
  }
}
if {$scan_lockups} {
  puts "scan: $scan_lockups lockup latches inserted"
}

# ----------------------------------------------------------------------------
# Check by tracing
# ----------------------------------------------------------------------------

# Each chain is walked again from its scan input through the database: one
# scan input on each link, the planned order, one clock unless a lockup latch
# sits between, the scan output at the end. Every scan flop must be on
# exactly one chain.
set scan_traced 0
dict for {chain flops} $scan_order {
  set net  [[$scan_block findBTerm scan_in\[$chain\]] getNet]
  set out  [[$scan_block findBTerm scan_out\[$chain\]] getNet]
  set root [dict get $scan_root_of [[lindex $flops 0] getName]]
  set latched 0
  set walked {}
  while {1} {
    set next {}
    set ends 0
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [[$iterm getInst] getName]])} {
        lappend next [$iterm getInst]
      }
      if {$pin eq "A" && [[$iterm getInst] findITerm X] ne "NULL" && [[[$iterm getInst] findITerm X] getNet] eq $out} {
        set ends 1
      }
    }
    if {$net eq $out} {
      set ends 1
    }
    if {$ends && [llength $next] == 0} break
    if {[llength $next] == 0 && [llength $walked] == 0} {
      stop_stage "scan_in\[$chain\] reaches no scan flop"
    }
    if {[llength $next] != 1} {
      stop_stage "chain $chain splits or breaks after [llength $walked] flops"
    }
    set inst [lindex $next 0]
    if {[string match scan_lockup_* [$inst getName]]} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[dict get $scan_root_of [$inst getName]] ne $root} {
      if {!$latched} {
        stop_stage "chain $chain crosses from $root to [dict get $scan_root_of [$inst getName]] without a lockup latch at [$inst getName]"
      }
      set root [dict get $scan_root_of [$inst getName]]
    }
    set latched 0
    lappend walked $inst
    if {[llength $walked] > [llength $flops]} {
      stop_stage "chain $chain runs past its [llength $flops] flops"
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {$walked ne $flops} {
    stop_stage "chain $chain does not follow its planned order"
  }
  if {[regexp $scan_first_stage_pattern [[lindex $walked end] getName]]} {
    stop_stage "chain $chain ends on synchronizer stage [[lindex $walked end] getName]"
  }
  incr scan_traced [llength $walked]
}
if {$scan_traced != [llength $scan_flops]} {
  stop_stage "chains hold $scan_traced of [llength $scan_flops] scan flops"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The order file lists every flop by chain and position from scan_in; the
# scan shift check reads it.
file mkdir $build_dir/reports
set order_file  [open $build_dir/scan_chains.txt w]
set report_file [open $build_dir/reports/scan_chains.rpt w]
puts $order_file "# chain position clock flop"
puts $report_file [format "%-6s %-9s %7s %6s %11s  %-60s %s" chain clock length gated wire_um first last]
set scan_wire_total 0
dict for {chain flops} $scan_order {
  set root  [dict get $scan_root_of [[lindex $flops 0] getName]]
  set gated 0
  set wire  [scan_distance [scan_port_location [$scan_block findBTerm scan_in\[$chain\]]] [scan_location [lindex $flops 0]]]
  set wire  [expr {$wire + [scan_distance [scan_location [lindex $flops end]] [scan_port_location [$scan_block findBTerm scan_out\[$chain\]]]]}]
  set position 0
  set previous ""
  foreach inst $flops {
    puts $order_file "$chain $position $root [$inst getName]"
    incr gated [dict get $scan_gated [$inst getName]]
    if {$previous ne ""} {
      set wire [expr {$wire + [scan_distance [scan_location $previous] [scan_location $inst]]}]
    }
    set previous $inst
    incr position
  }
  set wire [expr {$wire / double([$scan_block getDefUnits])}]
  set scan_wire_total [expr {$scan_wire_total + $wire}]
  puts $report_file [format "%-6d %-9s %7d %6d %11.0f  %-60s %s" $chain $root [llength $flops] $gated $wire [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts [format "scan: chain %2d %-9s %5d flops, %6.0f um" $chain $root [llength $flops] $wire]
}
puts $report_file ""
puts $report_file [format "flops %d, clock gates %d, lockup latches %d, estimated chain wire %.0f um" [llength $scan_flops] $scan_gates $scan_lockups $scan_wire_total]
close $order_file
close $report_file
puts "scan: [llength $scan_flops] flops on $scan_chain_count chains, $scan_lockups lockup latches"
