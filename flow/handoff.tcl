# ============================================================================
# handoff.tcl: abstract, netlists, timing models and parasitics for the chip
# ============================================================================

source [file dirname [info script]]/setup.tcl

set source_db   [expr {[info exists ::env(HANDOFF_SOURCE)] ? $::env(HANDOFF_SOURCE) : "$build_dir/final/final.odb"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
file mkdir $handoff_dir

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

# Without a corner the session writes the views that need no timing
if {![info exists ::env(HANDOFF_CORNER)]} {
  read_db $source_db

  # Fill and taps carry no logic, as in the final netlist
  set no_logic {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1}
  write_verilog -remove_cells $no_logic $handoff_dir/$design_top.v
  write_verilog -include_pwr_gnd -remove_cells $no_logic $handoff_dir/${design_top}_pg.v

  # The abstract closes every layer that holds a shape. The met5 straps are
  # the supply pins and the chip may use the rest of met5, so the straps and
  # their vias leave this session's wiring (the database is not written) and
  # met5 keeps the pins alone.
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getName] eq "met5"} {
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_top.lef

  exit 0
}

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# One corner per session: with several loaded, the fast model takes the slow
# corner's delays. The SRAM's typical view serves every corner.
set corner  $::env(HANDOFF_CORNER)
set library ""
foreach {file extraction} [list $::env(SLOW_LIB) max $::env(TYPICAL_LIB) nom $::env(FAST_LIB) min] {
  if {[string match *__$corner.lib $file]} {
    set library $file
    set rules   $extraction
  }
}
if {$library eq ""} {
  stop_stage "no library of corner $corner"
}

read_liberty $library
read_liberty $::env(SRAM_LIB)
read_db $source_db

# Functional constraints without the port drivers
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The timer sees the extracted wires only once the SPEF is read back
set rules_dir [expr {[info exists ::env(RC_RULES_DIR)] ? $::env(RC_RULES_DIR) : "$::env(PDK_ROOT)/sky130A/libs.tech/openlane"}]
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
write_spef $handoff_dir/${design_top}_$corner.spef
read_spef $handoff_dir/${design_top}_$corner.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $handoff_dir/${design_top}_$corner.lib
