# ============================================================================
# place.tcl: global placement, repair and legal placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_libraries
read_db $build_dir/3_scan.odb
read_constraints $sdc_file
set_layer_models
check_constraints

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_routing_layers -signal met1-met4 -clock met1-met4

# Repair uses plain cells only; scan flops and clock gates come from earlier
# stages and delay cells wait for hold repair after the tree.
set_dont_use {
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dlclkp*
  sky130_fd_sc_hd__sdlclkp*
  sky130_fd_sc_hd__probe*
  sky130_fd_sc_hd__lpflow*
  sky130_fd_sc_hd__dly*
  sky130_fd_sc_hd__buf_16
}

# Cells that break npc.2 beside others keep a site free (setup.tcl)
pad_npc_cells

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Regions start at up to 65%, so the spreading target sits just above that.
# Routability-driven placement swells cells where the routes crowd: without
# it the decoder's register files settled in the mouth of a channel and
# overfilled it (run r07).
global_placement -timing_driven -routability_driven -density 0.68 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Stitched by location ahead of repair, so that the chain wires are buffered
# with the rest; the stitched ports must then be constrained too.
source [file dirname [info script]]/scan_stitch.tcl
check_constraints

# Utilization and region density are defined at the first global placement,
# ahead of the repairs, which add about two points once they see the
# extracted load (43.48% here against 45.46% after them, base, run r48). The
# floorplan check reads this database for them.
write_db $build_dir/4_global.odb

# From here on the estimates foretell extraction
set_wire_models

# ----------------------------------------------------------------------------
# Reset and scan enable nets
# ----------------------------------------------------------------------------

# The synchronized resets reach asynchronous clears all over the die. Left to
# repair, the core reset became a chain of buffers, 9 ns from its
# synchronizer to the last clear (runs r10, s04). Each such net gets a tree
# of its own, held from repair, and so does the scan enable (run s06).
source [file dirname [info script]]/reset_tree.tcl

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design {*}[constant_port_options]

# Repair buffers and the top's own cells belong to no region, and the
# legalizer would move them out of every fence, far from their loads. Each
# joins the region of most of the cells that it drives; a second pass takes
# the buffers that drive buffers.
proc join_regions {} {
  set joined 0
  foreach pass {1 2} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isBlock] || [$inst isFixed]} continue
      if {[unit_of [$inst getName]] ne "top"} continue
      # The reset trees' cells joined the region they stand in when built
      if {[string match reset_t* [$inst getName]]} continue
      set votes {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set group [[$load getInst] getGroup]
          if {$group ne "NULL" && ![$load isOutputSignal]} {
            dict incr votes [$group getName]
          }
        }
      }
      if {[dict size $votes] == 0} continue
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      [[ord::get_db_block] findGroup $best] addInst $inst
      incr joined
    }
  }
  puts "place: $joined cells outside the units joined a region"
}

join_regions
detailed_placement

# Legalizing moves cells, and long nets then break the slew limit again, so
# repair runs a second time on the legal placement.
estimate_parasitics -placement
repair_design {*}[constant_port_options]
join_regions
detailed_placement
optimize_mirroring

# Legalizing stretched the reset trees across the die by up to 2 ns (run
# r13), so timing is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# Supply pins of the new cells
global_connect
check_supplies
check_macros

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $build_dir/4_place.odb
write_def $build_dir/4_place.def

# Netlist for the equivalence check, without the taps
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $build_dir/4_place.v

estimate_parasitics -placement
source [file dirname [info script]]/report.tcl
