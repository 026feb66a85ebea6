# ============================================================================
# setup.tcl: libraries, constraints and wire models of every stage
# ============================================================================

set design_top $::env(DESIGN_TOP)
set build_dir  $::env(BUILD_DIR)
set sdc_file   $::env(SDC_FILE)

# Eight threads unless FLOW_THREADS says otherwise, for runs side by side;
# each run's record names its count.
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# ----------------------------------------------------------------------------
# The router's own commands
# ----------------------------------------------------------------------------

# tools.mk names the file of procedures that reach the router's own commands
# and options. Without it, the fallbacks below keep to plain commands: the
# estimates take the layer values alone, the tree and the repairs get no
# further bounds, and the repair of a routed layout stops the stage.
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
} else {
  proc estimate_from_extraction_rules {rules_file} {}
  proc tree_bound_options {slew skew} { return {} }
  proc constant_port_options {} { return {} }
  proc repair_routed_layout {setup_margin hold_margin rules_file} {
    stop_stage "the repair of a routed layout needs the router's own procedures (PNR_HOOKS)"
  }
  proc wiring_faults {} { return 0 }
  proc hold_port_buffers {} {}
}

# ----------------------------------------------------------------------------
# Checks shared by the stages
# ----------------------------------------------------------------------------

# A stage stops at the first broken rule, so a bad database is never saved.
proc stop_stage {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

# Every pattern of every query in the SDC must find an object. The readers
# only warn, so the queries are wrapped while the file is read; the reader's
# own quiet lookups are left alone.
proc read_constraints {file} {
  global constraint_misses
  set constraint_misses {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      set options [lrange $args 0 end-1]
      set patterns [lindex $args end]
      if {"-quiet" in $args || [string match -* $patterns]} {
        return $found
      }
      if {"-of_objects" in $options || "-filter" in $options} {
        set patterns {}
        if {[llength $found] == 0} { lappend ::constraint_misses "QUERY $args" }
      }
      foreach pattern $patterns {
        if {[llength [::strict_QUERY -quiet {*}$options $pattern]] == 0} {
          lappend ::constraint_misses "QUERY $pattern"
        }
      }
      return $found
    }]
  }
  set status [catch {read_sdc $file} result]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$status} {
    stop_stage "constraints failed: $result"
  }
  if {[llength $constraint_misses]} {
    stop_stage "constraints that match nothing: [join $constraint_misses {; }]"
  }
}

# Every timing endpoint must be constrained
proc check_constraints {} {
  set unconstrained [sta::with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}]
  set report [string trim $report]
  if {$report ne ""} {
    puts $report
    stop_stage "unconstrained endpoints"
  }
}

# Every supply pin must be on a supply net, and each grid in one piece
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    stop_stage "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[$block findNet $net] ne "NULL" && [llength [[$block findNet $net] getSWires]] && ![check_power_grid -net $net]} {
      stop_stage "$net grid has parts cut off from its pins"
    }
  }
}

# Macros placed, fixed, inside the core, on the grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      stop_stage "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stop_stage "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      stop_stage "macro $name is off the manufacturing grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
        stop_stage "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc read_libraries {} {
  read_liberty $::env(SLOW_LIB)
  read_liberty $::env(SRAM_LIB)
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
}

# ----------------------------------------------------------------------------
# Wire models
# ----------------------------------------------------------------------------

# Estimates before routing foretell extraction with the kit's rules for
# maximum RC, which sign-off reads at the slow corner. Layer values alone
# (met2 and met3 for signals, met3 and met4 for clocks) read about a third
# of the extracted load, 0.08 against 0.22 fF/um (runs c07c and f08): every
# repair before routing then worked against too light a load, and the
# extracted layout missed setup by 4 ns with about 9,000 pins over the slew
# and capacitance limits (runs s03, s04). Global placement alone keeps the
# layer values: placed on the rules, the final revision was short of 2,933
# gcell edges in the channel between columns 1 and 2 and did not route
# (run r42), where it had been short of none (run r31).
proc set_layer_models {} {
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock  -layers {met3 met4}
}
proc rc_rules {corner} {
  set dir [expr {[info exists ::env(RC_RULES_DIR)] ? $::env(RC_RULES_DIR) : "$::env(PDK_ROOT)/sky130A/libs.tech/openlane"}]
  return $dir/rules.openrcx.sky130A.[dict get {slow max fast min} $corner].calibre
}

proc set_wire_models {} {
  set_layer_models
  estimate_from_extraction_rules [rc_rules slow]
}

# Every port that switches keeps its buffer through the repairs: sign-off's
# electrical check wants one, and 58 ports had lost theirs after the routed
# repair (run r43). Called by the stages from the tree on, once the database
# is read. At placement it also buffered every port at its pin, and the
# final revision's placement was then short of 292 gcell edges at the south
# mouth of the channel between columns 1 and 2, against 7 without it (runs
# r47, c10).
proc keep_port_buffers {} {
  hold_port_buffers
}

# ----------------------------------------------------------------------------
# Placement padding
# ----------------------------------------------------------------------------

# Cells whose nitride poly cut lies near their edge break npc.2 against some
# neighbours: conb_1 beside o21ai_0 or and3_1, and and2_0 beside a buf_1 of
# the repairs, an o21ai_0 or an a21boi_0 (runs s06 and s07: all seven
# markers had an and2_0 in them). Each gets a site free on both sides.
# Called by every stage that legalizes cells, before the legalizer runs.
proc pad_npc_cells {} {
  foreach master {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} {
    set_placement_padding -masters $master -left 1 -right 1
  }
}

# ----------------------------------------------------------------------------
# Places off the macros
# ----------------------------------------------------------------------------

# Nearest place to x y, in um, that lies on no macro (with a margin of
# margin um) and inside the core. A new cell on a macro joins no region, and
# the legalizer then pushed it past the fences to the nearest free rows, up
# to 1,080 um from its loads (runs r61, r62).
proc off_macro_spot {x y {margin 8.0}} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  if {![info exists ::macro_keepouts]} {
    set ::macro_keepouts {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend ::macro_keepouts [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / $dbu + 5.0}]
  set core_y0 [expr {[$core yMin] / $dbu + 5.0}]
  set core_x1 [expr {[$core xMax] / $dbu - 5.0}]
  set core_y1 [expr {[$core yMax] / $dbu - 5.0}]
  set x [expr {min(max($x, $core_x0), $core_x1)}]
  set y [expr {min(max($y, $core_y0), $core_y1)}]
  foreach box $::macro_keepouts {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $margin}]
    set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y1 [expr {$y1 + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set best {}
    foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
      lassign $candidate cx cy
      if {$cx < $core_x0 || $cx > $core_x1 || $cy < $core_y0 || $cy > $core_y1} continue
      set blocked 0
      foreach other $::macro_keepouts {
        lassign $other ox0 oy0 ox1 oy1
        if {$cx > $ox0 - $margin && $cx < $ox1 + $margin && $cy > $oy0 - $margin && $cy < $oy1 + $margin} {
          set blocked 1
        }
      }
      if {$blocked} continue
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
    if {$best ne {}} {
      return [lrange $best 1 2]
    }
  }
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Macro of a wrapper
# ----------------------------------------------------------------------------

# Pattern for the macro inside the wrapper that carries this instance name.
# The LLR wrappers may also stand in a generate loop (g_llr[i].u_macro), which
# is taken by its index.
proc macro_pattern {wrapper} {
  set pattern "(^|\[./\])${wrapper}(\[./\]|\$)"
  if {[regexp {^u_ldpc_llr([0-9]+)$} $wrapper -> index]} {
    append pattern "|(^|\[./\])g_llr\\\\?\\\[${index}\\\\?\\\]\[./\]u_macro\[./\]"
  }
  return $pattern
}

# ----------------------------------------------------------------------------
# Unit of an instance
# ----------------------------------------------------------------------------

proc unit_of {name} {
  set unit [lindex [split $name {./}] 0]
  if {![string match u_* $unit] || [string match u_*_reset $unit]} {
    return top
  }
  return $unit
}

# ----------------------------------------------------------------------------
# Hold at the AXI4-Lite outputs
# ----------------------------------------------------------------------------

# Sign-off times these outputs' hold from the early source latency of
# axil_clk (0.2 ns) at the register against the late one (0.7 ns) at the
# reference pin, and missed by up to 0.22 ns at the fast corner where this
# timer read 0.21 ns of slack: this timer takes the reference pin's arrival
# without the source latency (runs r39, r40). Once the tree stands, the
# repairs hold these outputs to the width of that window, 0.5 ns, as a least
# output delay of -0.5 ns (the hold check adds its negative).
proc hold_outputs_to_latency_window {} {
  set outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
  set_output_delay {*}[at_mean_arrival axil_clk] -min -0.5 $outputs
}
