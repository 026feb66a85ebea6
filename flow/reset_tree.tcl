# ============================================================================
# reset_tree.tcl: buffer trees for the asynchronous resets and scan enable
# ============================================================================
#
# Sourced by place.tcl after the first global placement. Each net that reaches
# many asynchronous clear or set pins, and the scan enable, gets a tree built
# as a clock tree is:
# the pins are split by place into clusters, each cluster gets a buffer at its
# centre, and the cluster buffers are split again, level by level, until few
# enough are left for the net's own driver. The trees are then held from
# repair, which turned these nets into chains of single buffers (runs r10,
# r33, r34). The net into the top of a tree stays free, so that repair can
# buffer the wire from the reset synchronizer.

# Leaf clusters: pins and span; upper levels: inputs and span, in um. With
# upper levels of 900 um and trunk steps of 700 um, the routes of upper nets
# went round the crowded mouth of gap 1/2 to 3 mm, and 20 tree buffers had
# 1.6 to 1.7 ns of slew at their inputs at the slow corner against 1.5 ns
# (run s06): 600 um serves both.
set reset_leaf_pins   24
set reset_leaf_span   180.0
set reset_upper_pins  8
set reset_upper_span  600.0
set reset_min_pins    2
set reset_trunk_step  600.0
set reset_trunk_reach 500.0
set reset_leaf_cell   sky130_fd_sc_hd__buf_8
set reset_upper_cell  sky130_fd_sc_hd__buf_12

# Split items {x y pin} along the longer side at the median until each part
# has at most max_items and spans at most max_span um in x and in y.
proc reset_split {items max_items max_span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $max_items && $dx <= $max_span && $dy <= $max_span} {
    return [list $items]
  }
  if {[llength $items] < 2} {
    return [list $items]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [reset_split [lrange $sorted 0 [expr {$half - 1}]] $max_items $max_span] \
    [reset_split [lrange $sorted $half end] $max_items $max_span]]
}

# Channels between side-by-side macros: {x0 y0 x1 y1 north south} in um,
# where north and south say whether that mouth opens onto the core rather
# than onto the core's edge. A cluster that held pins on both sides of the
# mouth of gap 1/2 had its buffer legalised into the gap, and the net from
# the buffer above it was routed 2,281 um round the macro for 314 um
# between its pins, 1.512 ns of slew at the slow corner (run s10). In the
# final revision two tree nets whose pins lay on both sides of a macro ran
# 3.2 and 3.4 mm (run r68).
proc reset_channels {} {
  if {[info exists ::reset_channel_boxes]} { return $::reset_channel_boxes }
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_y0 [expr {[$core yMin] / $dbu}]
  set core_y1 [expr {[$core yMax] / $dbu}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  set ::reset_channel_boxes {}
  foreach left $macros {
    lassign $left lx0 ly0 lx1 ly1
    foreach right $macros {
      lassign $right rx0 ry0 rx1 ry1
      if {$rx0 <= $lx1 || $rx0 - $lx1 > 200.0} continue
      set y0 [expr {max($ly0, $ry0)}]
      set y1 [expr {min($ly1, $ry1)}]
      if {$y1 - $y0 < 50.0} continue
      # No other macro between the two
      set between 0
      foreach other $macros {
        lassign $other ox0 oy0 ox1 oy1
        if {$ox0 >= $lx1 && $ox1 <= $rx0 && $oy1 > $y0 && $oy0 < $y1} { set between 1 }
      }
      if {$between} continue
      lappend ::reset_channel_boxes [list $lx1 $y0 $rx0 $y1 \
        [expr {$core_y1 - $y1 > 30.0}] [expr {$y0 - $core_y0 > 30.0}]]
    }
  }
  return $::reset_channel_boxes
}

# Index of the channel that holds x y, or -1 for the open core
proc reset_zone {x y} {
  set index 0
  foreach box [reset_channels] {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $index }
    incr index
  }
  return -1
}

# reset_split within zones: the items of each channel are split apart from
# the rest, and a channel's lone item joins the open core's items.
proc reset_zone_split {items max_items max_span} {
  set zones [dict create]
  foreach item $items {
    dict lappend zones [reset_zone [lindex $item 0] [lindex $item 1]] $item
  }
  set open {}
  if {[dict exists $zones -1]} { set open [dict get $zones -1] }
  set clusters {}
  dict for {zone members} $zones {
    if {$zone < 0} continue
    if {[llength $members] == 1} {
      lappend open [lindex $members 0]
    } else {
      set clusters [concat $clusters [reset_split $members $max_items $max_span]]
    }
  }
  if {[llength $open]} {
    set clusters [concat $clusters [reset_split $open $max_items $max_span]]
  }
  return $clusters
}

# Where a cluster's buffer stands: at the centre of its items, unless some
# but not all of them lie in a channel. Its buffer then stands outside the
# channel's mouth, on the channel's axis, so that the net runs straight
# down the channel and not along the crowded corners of its mouth (run
# s10). The mouth is the one nearer the items outside the channel.
proc reset_cluster_spot {cluster} {
  set sum_x 0.0
  set sum_y 0.0
  set counts [dict create]
  set out_x 0.0
  set out_y 0.0
  set outside 0
  foreach item $cluster {
    lassign $item x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set zone [reset_zone $x $y]
    dict incr counts $zone
    if {$zone < 0} {
      set out_x [expr {$out_x + $x}]
      set out_y [expr {$out_y + $y}]
      incr outside
    }
  }
  set x [expr {$sum_x / [llength $cluster]}]
  set y [expr {$sum_y / [llength $cluster]}]
  if {[dict size $counts] == 1} {
    return [reset_spot $x $y]
  }
  set channel -1
  set most 0
  dict for {zone count} $counts {
    if {$zone >= 0 && $count > $most} {
      set channel $zone
      set most $count
    }
  }
  lassign [lindex [reset_channels] $channel] x0 y0 x1 y1 north south
  if {$outside} {
    set out_y [expr {$out_y / $outside}]
  } else {
    set out_y $y
  }
  set mouth_x [expr {($x0 + $x1) / 2.0}]
  if {$north && (!$south || abs($out_y - $y1) <= abs($out_y - $y0))} {
    set mouth_y [expr {$y1 + 25.0}]
  } elseif {$south} {
    set mouth_y [expr {$y0 - 25.0}]
  } else {
    return [reset_spot $x $y]
  }
  return [reset_spot $mouth_x $mouth_y]
}

# Pin of an iterm as the timer names it, and its place in um
proc reset_item {iterm} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  return [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Place of a net's driving cell in um, or of its input port where asked,
# else nothing
proc reset_driver {net {port 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [reset_item $iterm] 0 1]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach bterm [$net getBTerms] {
    if {!$port || [$bterm getIoType] ne "INPUT"} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  return ""
}

proc reset_spot {x y} {
  return [off_macro_spot $x $y]
}

# Largest side of the box round items {x y pin}, in um
proc reset_span {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Repeaters from one input toward x y, one every trunk step, until the
# rest of the way is within reach. Returns the pin that the net reaches.
proc reset_spoke {item x y prefix} {
  global reset_trunk_step reset_trunk_reach reset_upper_cell
  upvar built built
  lassign $item at_x at_y pin_name
  set pin [get_pins $pin_name]
  while {abs($x - $at_x) + abs($y - $at_y) > $reset_trunk_reach} {
    set dx [expr {$x - $at_x}]
    set dy [expr {$y - $at_y}]
    set step $reset_trunk_step
    set move_x [expr {abs($dx) < $step ? $dx : ($dx < 0 ? -$step : $step)}]
    set at_x [expr {$at_x + $move_x}]
    set step [expr {$step - abs($move_x)}]
    set move_y [expr {abs($dy) < $step ? $dy : ($dy < 0 ? -$step : $step)}]
    set at_y [expr {$at_y + $move_y}]
    set buffer [insert_buffer -buffer_cell $reset_upper_cell -load_pins $pin \
      -location [reset_spot $at_x $at_y] -buffer_name $prefix -net_name $prefix]
    set name [get_full_name $buffer]
    lappend built $name
    set pin [get_pins $name/A]
  }
  return $pin
}

proc build_reset_tree {net_name {from_port 0}} {
  global reset_leaf_pins reset_leaf_span reset_upper_pins reset_upper_span
  global reset_leaf_cell reset_upper_cell reset_trunk_step reset_trunk_reach
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend items [reset_item $iterm]
  }
  set level 0
  set buffers 0
  set built {}
  set max_items $reset_leaf_pins
  set max_span  $reset_leaf_span
  set cell      $reset_leaf_cell
  while {[llength $items] > $reset_upper_pins} {
    set next {}
    foreach cluster [reset_zone_split $items $max_items $max_span] {
      set location [reset_cluster_spot $cluster]
      set pins [lmap item $cluster {get_pins [lindex $item 2]}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
        -buffer_name reset_tree_${level} -net_name reset_tree_${level}]
      set name [get_full_name $buffer]
      lappend built $name
      lappend next [concat $location [list $name/A]]
      incr buffers
    }
    # Each level must shrink the net, or the split has failed
    if {[llength $next] >= [llength $items]} {
      stop_stage "reset tree of $net_name does not converge at level $level"
    }
    set items $next
    incr level
    set max_items $reset_upper_pins
    set max_span  $reset_upper_span
    set cell      $reset_upper_cell
  }
  # A tree's top inputs lay over up to 2.1 x 1.25 mm behind one repeater,
  # 4.7 to 5.6 mm of wire and 2.8 ns of slew at the slow corner (runs s08,
  # s09). Neighbouring inputs are joined in pairs behind a buffer between
  # them, each through repeaters where it stands beyond reach, until the
  # rest lie within one upper span.
  while {[llength $items] > 1 && [reset_span $items] > $reset_upper_span} {
    set next {}
    foreach cluster [reset_split $items 2 1.0e9] {
      if {[llength $cluster] == 1} {
        lappend next [lindex $cluster 0]
        continue
      }
      lassign [lindex $cluster 0] x0 y0
      lassign [lindex $cluster 1] x1 y1
      lassign [reset_spot [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] x y
      set pins {}
      foreach item $cluster {
        lappend pins [reset_spoke $item $x $y reset_spoke]
      }
      set buffer [insert_buffer -buffer_cell $reset_upper_cell -load_pins $pins -location [list $x $y] \
        -buffer_name reset_top -net_name reset_top]
      set name [get_full_name $buffer]
      lappend built $name
      lappend next [list $x $y $name/A]
      incr buffers
    }
    if {[llength $next] >= [llength $items]} {
      stop_stage "top of the reset tree of $net_name does not converge"
    }
    set items $next
    incr level
  }

  # From the tree's top to the driver: a trunk of repeaters, one for each
  # step of the way, built from the far end. Repair cut such a net from the
  # AXI4-Lite reset synchronizer to the register file into about 50 single
  # buffers, 11 ns long (run r39).
  set driver [reset_driver $net $from_port]
  if {$driver ne "" && [llength $items] > 0} {
    lassign $driver driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
      set sum_x [expr {$sum_x + [lindex $item 0]}]
      set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    set x [expr {$sum_x / [llength $items]}]
    set y [expr {$sum_y / [llength $items]}]
    set pins [lmap item $items {get_pins [lindex $item 2]}]
    set repeaters 0
    while {abs($x - $driver_x) + abs($y - $driver_y) > $reset_trunk_reach} {
      set buffer [insert_buffer -buffer_cell $reset_upper_cell -load_pins $pins -location [reset_spot $x $y] \
        -buffer_name reset_trunk -net_name reset_trunk]
      set name [get_full_name $buffer]
      lappend built $name
      set pins [list [get_pins $name/A]]
      incr repeaters
      # Next repeater one step nearer the driver, in x first, then in y
      set dx [expr {$driver_x - $x}]
      set dy [expr {$driver_y - $y}]
      set step $reset_trunk_step
      set move_x [expr {abs($dx) < $step ? $dx : ($dx < 0 ? -$step : $step)}]
      set x [expr {$x + $move_x}]
      set step [expr {$step - abs($move_x)}]
      set move_y [expr {abs($dy) < $step ? $dy : ($dy < 0 ? -$step : $step)}]
      set y [expr {$y + $move_y}]
    }
    incr buffers $repeaters
    if {$repeaters} {
      puts "place: reset trunk of $net_name: $repeaters repeaters"
    }
  }

  # Each cell joins the region in whose boxes it stands, or none. Joined to
  # the region of their loads, the repeaters of the AXI4-Lite reset were all
  # pulled into the register file's region, and repair cut the 1.9 mm left
  # from the synchronizer into about 50 single buffers (run r41).
  set fences {}
  foreach region [[ord::get_db_block] getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} continue
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  foreach name $built {
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        break
      }
    }
  }

  # Held only once the whole tree stands: a held buffer's input can no
  # longer be moved behind the next level's buffer.
  foreach name $built {
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets -of_objects [get_pins $name/X]]
  }
  puts "place: reset tree of $net_name: [llength $built] buffers in $level levels, [llength $items] inputs left on the net"
  return [llength $built]
}

# Nets into asynchronous clear and set pins, and how many such pins each has
proc reset_nets {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin {RESET_B SET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict incr counts [[$iterm getNet] getName]
      }
    }
  }
  return $counts
}

# Timing-driven global placement already buffers the reset nets for slew and
# load, so each clear sits behind a buffer of its own little net. These
# buffers are taken out first, and the clears come back onto one net each.
proc reset_placement_buffers {{pins {RESET_B SET_B}}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "NULL" || ![string match {sky130_fd_sc_hd__*buf_*} [[$driver getMaster] getName]]} break
        if {[dict exists $found [$driver getName]]} break
        # A port's own buffer stays: sign-off wants one at each port that
        # switches, and the reset ports had lost theirs (run t04)
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL" || [llength [$input getBTerms]] > 0} break
        dict set found [$driver getName] 1
        set net $input
      }
    }
  }
  return [dict keys $found]
}

set placement_buffers [reset_placement_buffers]
if {[llength $placement_buffers]} {
  remove_buffers {*}[get_cells $placement_buffers]
}
puts "place: [llength $placement_buffers] placement buffers taken off the reset nets"

set reset_buffers 0
dict for {name count} [reset_nets] {
  if {$count < $reset_min_pins} continue
  incr reset_buffers [build_reset_tree $name]
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en reaches the scan enable pin of every scan flop and clock gate. It
# is a constant under both modes' case analysis, and repair left its nets
# as chains of small buffers whose routes went round the crowded mouth of
# gap 1/2: 4.63 ns of slew at the slow corner on 16 scan enable pins of the
# equalizer behind one buf_2 with 2.5 mm of wire over a 670 um column (run
# s06). It gets a tree as the resets do, held from repair, with a trunk of
# repeaters to the port.
#
# Timing-driven global placement strings the scan enable through pairs of
# inverters (1,072 nets into scan enable pins, trial c12p), so every scan
# enable pin that scan_en reaches without inversion goes back onto the
# port's net, and the buffers and inverters left without loads are taken
# out before the tree is built.
# The same holds for test_mode, which the repairs left as a chain that
# crossed the core four times between x 575 and 1,260 um, 2.8 ns of slew at
# the slow corner (run s08).
proc constant_port_tree {port_name pin_names} {
  set port [[ord::get_db_block] findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    stop_stage "port $port_name is missing or unconnected"
  }
  set port_net [$port getNet]
  set moved_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $port_net} continue
      if {[llength $pin_names] && [[$iterm getMTerm] getName] ni $pin_names} continue
      if {[lrange [scan_net_source [$iterm getNet]] 0 1] ne [list $port_name 0]} continue
      if {[regexp {__(clk)?buf_} [[$inst getMaster] getName]]} continue
      $iterm disconnect
      $iterm connect $port_net
      incr moved_pins
    }
  }
  set removed_cells 0
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]] || [$inst isFixed]} continue
      set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL" || [scan_net_source $input] eq {} || [lindex [scan_net_source $input] 0] ne $port_name} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed_cells
      set removed 1
    }
  }
  puts "place: $moved_pins pins back on the net of $port_name, $removed_cells placement buffers and inverters taken off"
  return [build_reset_tree [$port_net getName] 1]
}

incr reset_buffers [constant_port_tree scan_en SCE]
incr reset_buffers [constant_port_tree test_mode {}]
puts "place: $reset_buffers reset and scan enable tree buffers"
