# ============================================================================
# clock_trunk.tcl: designed distribution of clk from the southwest root
# ============================================================================

# The distribution is built bottom-up on the root net of clk, every cell
# placed by location: leaves beside their registers, middle buffers and
# gate clones ahead of the leaves in squares of 300 um, branches per square
# from one of two
# branch points on the band's middle line, a hub of inverters at each
# point, and a spine of inverter pairs from the root to the points. Every
# sink is behind an even count of inverters, and early branches are padded
# to the latest. Nothing here is left to the tree builder.

set trunk_cell      sky130_fd_sc_hd__clkbuf_16
set leaf_cell       sky130_fd_sc_hd__clkbuf_16
set gate_cell       sky130_fd_sc_hd__sdlclkp_4
set pair_input      sky130_fd_sc_hd__clkinv_8
set pair_output     sky130_fd_sc_hd__clkinv_16
set hub_cell        sky130_fd_sc_hd__clkinv_16
set leaf_count      16
set leaf_size       70.0
set gate_count      3
set clone_load      40.0
set clone_branch    8
set gated_load      200.0
set leaf_input_cap  7.5
set clone_input_cap 4.0
set square_size     300.0
set middle_count    6
set middle_size     200.0
set branch_count    6
set hub_count       6
set hub_top_count   6
set stage_length    1000.0
set wire_cap        0.156
set inverter_cap    38.0
set pad_pairs       1
set pad_cell        sky130_fd_sc_hd__clkbuf_16
set pad_step        0.28
set pad_rounds      5

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set root_net [$block findNet $clock_root_net(clk)]
if {$root_net eq "NULL"} {
  stop_stage "no root net of clk"
}

# The read leaves are held from repair; their inputs move to middle buffers
foreach leaf $read_leaves {
  unset_dont_touch [get_cells $leaf]
}

proc um_of {value} { expr {double($value) / $::dbu} }

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  list [um_of [expr {([$box xMin] + [$box xMax]) / 2}]] [um_of [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc is_gate {iterm} {
  string match *dlclkp* [[[$iterm getInst] getMaster] getName]
}

proc centre_of {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

proc square_of {x y} {
  format "%d %d" [expr {int(floor($x / $::square_size))}] [expr {int(floor($y / $::square_size))}]
}

# Estimated load of a net in fF: the pins, and the half perimeter of the
# pins and the driver's place as wire
proc group_load {members pin_cap driver} {
  set points [lmap member $members {lrange $member 1 2}]
  if {[llength $driver]} { lappend points $driver }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {[llength $members] * $pin_cap + $::wire_cap * $span}
}

# ----------------------------------------------------------------------------
# Grouping and buffers
# ----------------------------------------------------------------------------

# Items {key x y} are binned in squares of the given size, and each square
# is cut south to north into groups of at most the given count. Each group
# is returned as its keys and centre.
proc group_items {items count size} {
  set bins [dict create]
  foreach item $items {
    lassign $item key x y
    dict lappend bins [list [expr {int(floor($x / $size))}] [expr {int(floor($y / $size))}]] $item
  }
  set groups {}
  foreach bin [lsort [dict keys $bins]] {
    set members [lsort -real -index 2 [dict get $bins $bin]]
    set total [llength $members]
    set share [expr {int(ceil(double($total) / ceil(double($total) / $count)))}]
    for {set first 0} {$first < $total} {incr first $share} {
      set part [lrange $members $first [expr {$first + $share - 1}]]
      lappend groups [list [lmap member $part {lindex $member 0}] {*}[centre_of $part]]
    }
  }
  return $groups
}

# Items {key x y} are gathered from the southmost free item outwards,
# nearest to the group's centre first, while the group has at most count
# members and its estimated load stays within the limit. A driver at a
# fixed place ({x y}) counts in the wire; without one, the driver stands
# at the group's centre. Each group is returned as its keys and centre.
proc group_by_load {items count limit pin_cap {driver {}}} {
  set free [lsort -real -index 2 $items]
  set groups {}
  while {[llength $free]} {
    set free [lassign $free seed]
    set members [list $seed]
    while {[llength $members] < $count && [llength $free]} {
      lassign [centre_of $members] centre_x centre_y
      set nearest 0
      set nearest_distance 1e12
      set index 0
      foreach item $free {
        set distance [expr {abs([lindex $item 1] - $centre_x) + abs([lindex $item 2] - $centre_y)}]
        if {$distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      set candidate [lindex $free $nearest]
      if {[group_load [concat $members [list $candidate]] $pin_cap $driver] > $limit} break
      lappend members $candidate
      set free [lreplace $free $nearest $nearest]
    }
    lappend groups [list [lmap member $members {lindex $member 0}] {*}[centre_of $members]]
  }
  return $groups
}

set built {}
set buffer_index 0
proc drive_group {iterms x y cell prefix} {
  set pins [lmap iterm $iterms {
    get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }]
  set name ${prefix}_[incr ::buffer_index]
  set buffer [insert_buffer -load_pins $pins -buffer_cell $cell -location [list $x $y] \
    -buffer_name $name -net_name $name]
  set inst [$::block findInst [get_full_name $buffer]]
  lappend ::built $inst
  return $inst
}

# An inverter is put in by hand, since insertion takes buffers only. Its
# input joins the loads' net and its output takes the loads. The net takes
# a name of its own: a cell and a net of one name stopped the netlist's
# reader in sign-off (run s10).
proc invert_group {iterms x y cell prefix} {
  set name ${prefix}_[incr ::buffer_index]
  set input_net [[lindex $iterms 0] getNet]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  set held [$input_net isDoNotTouch]
  $input_net setDoNotTouch 0
  [$inst findITerm A] connect $input_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $input_net setDoNotTouch $held
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::built $inst
  return $inst
}

# A pair is a clkinv_8 beside the clkinv_16 that drives the wire, so that
# the pair loads its own net lightly and inverts nothing
proc drive_pair {iterms x y prefix} {
  set output [invert_group $iterms $x $y $::pair_output $prefix]
  invert_group [list [$output findITerm A]] $x $y $::pair_input $prefix
}

# ----------------------------------------------------------------------------
# Squares
# ----------------------------------------------------------------------------

# Centre of each square's sinks, gated ones included
set square_sinks [dict create]
foreach iterm [net_loads $root_net] {
  set loads [list $iterm]
  if {[is_gate $iterm]} {
    set loads [net_loads [[[$iterm getInst] findITerm GCLK] getNet]]
  }
  foreach load $loads {
    lassign [pin_xy $load] x y
    dict lappend square_sinks [square_of $x $y] [list $load $x $y]
  }
}
set square_centre [dict create]
foreach square [dict keys $square_sinks] {
  dict set square_centre $square [centre_of [dict get $square_sinks $square]]
}
puts "clock trunk: [dict size $square_sinks] squares"

# ----------------------------------------------------------------------------
# Clock gate clones
# ----------------------------------------------------------------------------

# The decoder's gates each clock 160 or 240 registers spread over the band
# and both rows of channels, so one gate's branch crossed the whole decoder
# and came late. A gate's registers get clkbuf_16 leaves of their own, as
# the free registers do, and the gate is cloned for every group of at most
# gate_count of its leaves: a clone is a stronger cell of the same kind with
# the same enables, and takes the place of the free registers' middle
# buffer. With each clone as the leaf of at most 5 registers within 70 um
# (release 1.2), the slew limit of 150 ps at the typical corner needed
# 3,104 clones, and the gate-level model of sign-off spent more than nine
# tenths of its time in their latches (probe g03); behind leaves, 1,018 to
# 1,397 clones served (trials c15a to c15e).
# An sdlclkp_4 is about three times as weak as a clkbuf_16, so its step
# follows its wire: 0.41 ns under 40 um of leaves and 0.58 ns over 160 um
# at ss on the placement's estimates, with three leaves in 150 um (trial
# c16a). The leaves of a clone are gathered by load instead, within
# clone_load fF, which keeps the clone count near 1,200.
set gate_master [[ord::get_db] findMaster $gate_cell]
set clones 0
set gated_leaves 0
set gates {}
foreach iterm [net_loads $root_net] {
  if {[is_gate $iterm]} { lappend gates [$iterm getInst] }
}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set items {}
  foreach iterm [net_loads $gated_net] {
    lappend items [list $iterm {*}[pin_xy $iterm]]
  }
  set leaf_items {}
  foreach group [group_items $items $leaf_count $leaf_size] {
    lassign $group keys x y
    set leaf [drive_group $keys $x $y $leaf_cell clock_leaf]
    set register_of([$leaf getName]) [lindex $keys 0]
    lappend leaf_items [list [$leaf findITerm A] $x $y]
    incr gated_leaves
  }
  set items $leaf_items
  # The test enable is a held net of the scan enable tree, and a new master
  # reconnects the gate's pins
  set held_nets {}
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
  $gate swapMaster $gate_master
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  lappend built $gate
  set first 1
  foreach group [group_by_load $items $gate_count $clone_load $leaf_input_cap] {
    lassign $group keys x y
    if {$first} {
      set clone $gate
      set first 0
    } else {
      set clone [odb::dbInst_create $block $gate_master clock_gate_clone_[incr clones]]
      set net [odb::dbNet_create $block gated_clock_$clones]
      $net setSigType CLOCK
      # The test enable comes from the scan enable tree's leaf of the
      # clone's first register, a held net, so that the tree's leaves
      # each take a few clones near them and not the gate's whole spread
      foreach pin {CLK GATE SCE} {
        set pin_net [[$gate findITerm $pin] getNet]
        if {$pin eq "SCE"} {
          set register_enable [[$register_of([[[lindex $keys 0] getInst] getName]) getInst] findITerm SCE]
          if {$register_enable ne "NULL" && [$register_enable getNet] ne "NULL"} {
            set pin_net [$register_enable getNet]
          }
        }
        set held [$pin_net isDoNotTouch]
        $pin_net setDoNotTouch 0
        [$clone findITerm $pin] connect $pin_net
        $pin_net setDoNotTouch $held
      }
      [$clone findITerm GCLK] connect $net
      foreach key $keys {
        $key disconnect
        $key connect $net
      }
      lappend built $clone
    }
    $clone setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $clone setPlacementStatus PLACED
  }
}
global_connect
puts "clock trunk: [llength $gates] gates, $clones clones, $gated_leaves gated leaves"

# ----------------------------------------------------------------------------
# Leaves and middle buffers
# ----------------------------------------------------------------------------

# Register clock pins on the root net get leaves of at most 16 sinks within
# 70 um: leaves of clkbuf_8 with 30 sinks within 100 um reached 0.23 ns of
# slew at the typical corner against 150 ps (run s06), and with clkbuf_16
# and 16 sinks no register pin was over on global-route estimates (trial
# c12b). The macros' read leaves are leaves already. The leaves get middle
# buffers of at most 6 leaves within 200 um: with 12 within 300 um a middle
# stage took 0.69 ns at the slow corner (trial c11c).
set items {}
foreach iterm [net_loads $root_net] {
  if {[is_gate $iterm] || [[$iterm getInst] getName] in $read_leaves} continue
  lappend items [list $iterm {*}[pin_xy $iterm]]
}
# A macro's write clock pin has a leaf of its own beside the pin, just
# outside the macro: among registers it was 0.20 ns of slew at the typical
# corner (trial c11h).
set register_items {}
set leaves 0
foreach item $items {
  lassign $item iterm x y
  if {[[$iterm getInst] isBlock]} {
    drive_group [list $iterm] {*}[beside_macro_pin $iterm] $leaf_cell clock_leaf
    incr leaves
  } else {
    lappend register_items $item
  }
}
foreach group [group_items $register_items $leaf_count $leaf_size] {
  lassign $group keys x y
  drive_group $keys $x $y $leaf_cell clock_leaf
  incr leaves
}

# A macro's read leaves keep together on one branch of their own, which
# stands in for their middle, so that clk1 and the capture registers stay
# siblings below one net. Grouped with the other leaves they fell under
# different middles (trial c12d), and under one middle of their own they
# were a stage deeper than every other sink (trial c12e).
set read_macro [dict create]
foreach iterm [net_loads $root_net] {
  set name [[$iterm getInst] getName]
  if {$name ni $read_leaves} continue
  set load [get_full_name [get_cells -of_objects [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"] 0]]]
  dict set read_macro $name [string range $load 0 [expr {[string last . $load] - 1}]]
}

set middles 0
set items {}
foreach iterm [net_loads $root_net] {
  if {[is_gate $iterm] || [[$iterm getInst] getName] in $read_leaves} continue
  lappend items [list $iterm {*}[pin_xy $iterm]]
}
foreach group [group_items $items $middle_count $middle_size] {
  lassign $group keys x y
  drive_group $keys $x $y $trunk_cell clock_middle
  incr middles
}
puts "clock trunk: $leaves leaves, $middles middle buffers"

# ----------------------------------------------------------------------------
# Branch points and branches
# ----------------------------------------------------------------------------

# The branch points stand on the band's middle line, found from the macro
# rows, at a quarter and three quarters of the span of the sinks. Each
# square's middle buffers and gates get branches from the nearer point. A
# gated register's clone is its leaf, so a gated branch drives square
# inverters at the centre of its clones, which take the place of the free
# registers' middle stage (trial c11h).
set band_low  0.0
set band_high [um_of [[$block getDieArea] yMax]]
set west_x    [um_of [[$block getDieArea] xMax]]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  set west_x [expr {min($west_x, [um_of [$box xMin]])}]
  if {[$box dy] <= [$box dx]} continue
  if {[um_of [$box yMin]] < [um_of [[$block getDieArea] yMax]] / 2} {
    set band_low [expr {max($band_low, [um_of [$box yMax]])}]
  } else {
    set band_high [expr {min($band_high, [um_of [$box yMin]])}]
  }
}
set band_middle [expr {($band_low + $band_high) / 2.0}]
set west_x [expr {($west_x + [um_of [[$block getCoreArea] xMin]]) / 2.0}]

set low_x  1e9
set high_x 0.0
foreach square [dict keys $square_centre] {
  lassign [dict get $square_centre $square] x y
  set low_x  [expr {min($low_x, $x)}]
  set high_x [expr {max($high_x, $x)}]
}
set points [list \
  [list [expr {$low_x + 0.25 * ($high_x - $low_x)}] $band_middle] \
  [list [expr {$low_x + 0.75 * ($high_x - $low_x)}] $band_middle]]
set split_x [expr {($low_x + $high_x) / 2.0}]

set by_square [dict create]
foreach iterm [net_loads $root_net] {
  lassign [pin_xy $iterm] x y
  set kind [expr {[is_gate $iterm] ? "gated" : "free"}]
  set square [square_of $x $y]
  if {[[$iterm getInst] getName] in $read_leaves} {
    set square [dict get $read_macro [[$iterm getInst] getName]]
    set kind read
  }
  dict lappend by_square [list $square $kind] [list $iterm $x $y]
}

# A branch is a pair at its point that drives up to 1 mm of wire and the
# loads of one square: at most 6 middles, the read leaves of one macro, or
# at most clone_branch clones within gated_load fF, wire from the point
# included. Eight clones behind 1,016 um of branch read 0.257 pF of wire
# on extraction and a 0.398 ns edge at their inputs, and the clone of the
# latest sink took 0.697 ns (run r107), so the clones of a far square
# are split over more branches. A bound of 180 fF gave 318 gated branches,
# and on their crowded hubs the latest sink came 0.11 ns later (trial c16c).
set branches [dict create 0 {} 1 {}]
set gated_branches [dict create 0 {} 1 {}]
foreach key [lsort [dict keys $by_square]] {
  set items [dict get $by_square $key]
  lassign [centre_of $items] x y
  set point [expr {$x < $split_x ? 0 : 1}]
  lassign [lindex $points $point] point_x point_y
  switch [lindex $key 1] {
    gated {
      set groups [group_by_load $items $clone_branch $gated_load $clone_input_cap [list $point_x $point_y]]
    }
    read {
      set groups [group_items $items 1e6 1e6]
    }
    default {
      set groups [group_items $items $branch_count 1e6]
    }
  }
  foreach group $groups {
    set keys [lindex $group 0]
    set branch [drive_pair $keys $point_x $point_y clock_branch]
    if {[lindex $key 1] eq "gated"} {
      dict lappend gated_branches $point [list [$branch findITerm A] $point_x $point_y]
    } else {
      dict lappend branches $point [list [$branch findITerm A] $point_x $point_y]
    }
  }
}
puts "clock trunk: [llength [dict get $branches 0]] and [llength [dict get $branches 1]] free branches,\
  [llength [dict get $gated_branches 0]] and [llength [dict get $gated_branches 1]] gated"

# ----------------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------------

# The spine runs from the root north in the west channel to the band's
# middle line, then east to the west point and on to the east point, in
# pairs at most stage_length of wire apart. Each point has a hub of two
# inverter levels ahead of its branches. The west point is one spine stage
# nearer the root, and its hub hangs on pad pairs that take about as long.
# A load at the far end counts as the wire of the same capacitance, in fF
# and fF/um, so that the stage ahead of a hub drives a shorter wire. A
# stage of 1,172 um reached 0.36 ns of slew at the slow corner.
proc spine_stages {from_x from_y to_x to_y {end_load 0.0}} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set reach [expr {$length + $end_load / $::wire_cap}]
  set count [expr {max(1, int(ceil($length / $::stage_length)))}]
  set stages {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {min($length, $reach * $index / $count, $::stage_length * $index)}]
    if {$along <= abs($to_y - $from_y)} {
      lappend stages [list $from_x [expr {$from_y + ($to_y > $from_y ? $along : -$along)}]]
    } else {
      set rest [expr {$along - abs($to_y - $from_y)}]
      lappend stages [list [expr {$from_x + ($to_x > $from_x ? $rest : -$rest)}] $to_y]
    }
  }
  return $stages
}

proc hub_level {inputs count x y} {
  set next {}
  foreach group [group_items $inputs $count 1e6] {
    lassign $group keys
    lappend next [list [[invert_group $keys $x $y $::hub_cell clock_hub] findITerm A] $x $y]
  }
  return $next
}

proc hub {free gated x y} {
  set inputs [concat [hub_level $free $::hub_count $x $y] [hub_level $gated $::hub_count $x $y]]
  lmap input [hub_level $inputs $::hub_top_count $x $y] {lindex $input 0}
}

foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} { lassign [pin_xy $iterm] root_x root_y }
}
lassign [lindex $points 0] west_point_x west_point_y
lassign [lindex $points 1] east_point_x east_point_y
set first_leg  [spine_stages $west_x $root_y $west_point_x $west_point_y]

set west_inputs [hub [dict get $branches 0] [dict get $gated_branches 0] $west_point_x $west_point_y]
set pads 0
for {set pad 0} {$pad < $pad_pairs} {incr pad} {
  set west_inputs [list [[drive_pair $west_inputs [expr {$west_point_x - 3.0}] $west_point_y clock_pad] findITerm A]]
  incr pads 2
}

set inputs [hub [dict get $branches 1] [dict get $gated_branches 1] $east_point_x $east_point_y]
set second_leg [spine_stages $west_point_x $west_point_y $east_point_x $east_point_y \
  [expr {[llength $inputs] * $inverter_cap}]]
foreach stage [lreverse [lrange $second_leg 0 end-1]] {
  lassign $stage x y
  set inputs [list [[drive_pair $inputs $x $y clock_spine] findITerm A]]
}
set inputs [concat $inputs $west_inputs]
foreach stage [lreverse $first_leg] {
  lassign $stage x y
  set inputs [list [[drive_pair $inputs $x $y clock_spine] findITerm A]]
}
puts "clock trunk: [expr {[llength $first_leg] + [llength $second_leg] - 1}] spine pairs, $pads pad inverters"

# ----------------------------------------------------------------------------
# Regions and hold
# ----------------------------------------------------------------------------

# Each new cell joins the region in whose boxes it stands, so that the
# legalizer leaves it there
set fences {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  if {$group eq ""} continue
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
  }
}
proc join_fences {insts} {
  set joined 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set home "NULL"
    foreach fence $::fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set home $group
        break
      }
    }
    set current [$inst getGroup]
    if {$current ne "NULL" && $current ne $home} {
      $current removeInst $inst
    }
    if {$home ne "NULL" && $current ne $home} {
      $home addInst $inst
      incr joined
    }
  }
  return $joined
}
puts "clock trunk: [join_fences $built] cells joined the region they stand in"

# ----------------------------------------------------------------------------
# Branch pads
# ----------------------------------------------------------------------------

# Each branch is timed by its latest sink, late arrival at the slow corner
# on the placement's estimates, and one that leads the latest branch by
# pad_step or more gets a clkbuf_16 pad ahead of it. The branches are timed
# again after each round of pads, against the first round's latest branch,
# so a pad is added only where the lead that is left covers it. With pads
# counted at once from the lead, rounded up from 0.8 steps, a padded branch
# passed the latest, and the latest sink of r107 sat behind such a pad
# (0.276 ns). A short branch of the west point came up to 0.9 ns before a
# gated branch of 1 mm at the east point (trial c13a).
proc branch_sinks {inst} {
  set found {}
  set stack [list $inst]
  while {[llength $stack]} {
    set stack [lassign $stack cell]
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal]} continue
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[info exists ::stage_names([$load getName])]} {
          lappend stack $load
        } else {
          lappend found [get_pins [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return $found
}

foreach inst $built {
  set stage_names([$inst getName]) 1
}
foreach leaf $read_leaves {
  set stage_names($leaf) 1
}
detailed_placement
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
set branch_heads [dict create]
set branch_pins [dict create]
foreach point {0 1} {
  foreach item [concat [dict get $branches $point] [dict get $gated_branches $point]] {
    set input [lindex $item 0]
    dict set branch_heads [$input getInst] $input
    dict set branch_pins [$input getInst] [branch_sinks [$input getInst]]
  }
}
proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

set branch_pads 0
set first_pad [llength $built]
for {set round 1} {$round <= $pad_rounds} {incr round} {
  estimate_parasitics -placement
  set latest [dict map {inst pins} $branch_pins {latest_arrival $pins}]
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $latest]]
  }
  set added 0
  dict for {inst head} $branch_heads {
    if {$target - [dict get $latest $inst] < $pad_step} continue
    lassign [$inst getLocation] x y
    set pad [drive_group [list $head] [expr {[um_of $x] + 3.0}] [um_of $y] $pad_cell clock_pad]
    dict set branch_heads $inst [$pad findITerm A]
    incr added
  }
  incr branch_pads $added
  if {$added == 0} break
}
join_fences [lrange $built $first_pad end]
puts "clock trunk: $branch_pads branch pads, latest branch [format %.3f $target] ns"

# ----------------------------------------------------------------------------
# Leaf pads
# ----------------------------------------------------------------------------

# Within a padded branch the leaves still spread: with the decoder's register
# files behind their gate clones, whole leaves of u_group0 and u_hold came
# 0.7 to 0.8 ns before the latest sink at the slow corner, and the clock
# check's skew read 0.807 ns on the base and 0.725 ns on the final revision
# against 0.7 ns (runs r98 and r99). After the branch pads, each leaf is
# timed again by its latest sink, and one that leads the latest sink by more
# than leaf_lead gets clkbuf_16 pads ahead of it, one for each pad_step of
# lead past leaf_lead, rounded up. A padded leaf then still leads by at least
# leaf_lead less one pad_step, so that no leaf passes the latest. A lead of
# 0.50 ns padded 75 and 42 leaves and left the final revision at 0.732 ns
# (trials r100 and r101); 0.40 ns padded 416 and 348 leaves, and the skew
# read 0.603 and 0.655 ns (trials r102 and r103).
set leaf_lead 0.40
estimate_parasitics -placement
set leaf_latest {}
foreach inst $built {
  if {![string match clock_leaf_* [$inst getName]]} continue
  set latest 0.0
  foreach pin [branch_sinks $inst] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  if {$latest > 0.0} {
    lappend leaf_latest [list $inst $latest]
  }
}
set sink_latest [tcl::mathfunc::max {*}[lmap item $leaf_latest {lindex $item 1}]]
set leaf_pads 0
set padded_leaves 0
set first_pad [llength $built]
foreach item $leaf_latest {
  lassign $item leaf latest
  set lead [expr {$sink_latest - $latest}]
  if {$lead <= $leaf_lead} continue
  lassign [$leaf getLocation] x y
  set x [um_of $x]
  set y [um_of $y]
  set input [list [$leaf findITerm A]]
  for {set pad 0} {$pad < int(ceil(($lead - $leaf_lead) / $pad_step))} {incr pad} {
    set input [list [[drive_group $input [expr {$x + 3.0}] $y $pad_cell clock_pad] findITerm A]]
    incr leaf_pads
  }
  incr padded_leaves
}
unset_propagated_clock [get_clocks clk]
join_fences [lrange $built $first_pad end]
puts "clock trunk: $leaf_pads leaf pads ahead of $padded_leaves leaves, latest sink [format %.3f $sink_latest] ns"

# The repairs would take the distribution for signal nets and buffer it
set held 0
foreach inst $built {
  set_dont_touch [get_cells [string map {\\ {}} [$inst getName]]]
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      set_dont_touch [get_nets -of_objects [get_pins [string map {\\ {}} [$inst getName]]/[[$output getMTerm] getName]]]
    }
  }
  incr held
}
foreach leaf $read_leaves {
  set_dont_touch [get_cells $leaf]
}
puts "clock trunk: $held cells held"
