# ============================================================================
# final.tcl: final database, DEF, netlist, GDS and picture
# ============================================================================

source [file dirname [info script]]/setup.tcl

# The last routed database, the ECO's where that stage ran
set source_db [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "$build_dir/7_eco.odb"}]

read_libraries
read_db $source_db

set final_dir $build_dir/final
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
check_supplies
check_macros

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

write_db  $final_dir/final.odb
write_def $final_dir/final.def

# Fill and taps carry no logic and stay out of the netlist; diodes stay, as
# the layout versus netlist comparison counts them.
write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1} \
  $final_dir/final.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout reads the DEF with every LEF by full path, puts the kit's cell
# and SRAM layouts in place of the abstracts and draws the picture.
set cell_kit  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram_kit  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set platform  $::env(FLOW_HOME)/platforms/sky130hd
set pictures  $build_dir/pictures
file mkdir $pictures

# The merge resolves relative paths from the DEF's folder, where a LEF
# path from the build's root finds nothing: every path is made absolute.
set merge [list klayout -zz -r [file dirname [info script]]/gds_merge.py \
  -rd def_file=[file normalize $final_dir/final.def] \
  -rd gds_file=[file normalize $final_dir/final.gds] \
  -rd tech_file=$platform/sky130hd.lyt \
  -rd layer_properties=$platform/sky130hd.lyp \
  -rd "lef_files=[file normalize $::env(TECH_LEF)] [file normalize $::env(CELL_LEF)] [file normalize $::env(SRAM_LEF)]" \
  -rd "layout_files=$cell_kit/gds/sky130_fd_sc_hd.gds $sram_kit/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds" \
  -rd top=$design_top \
  -rd picture_file=[file normalize $pictures/final.png]]
if {[catch {exec {*}$merge 2>@1} result]} {
  puts $result
  stop_stage "GDS merge failed"
}
puts $result
if {![file exists $final_dir/final.gds]} {
  stop_stage "GDS merge wrote no layout"
}
puts "final: $final_dir/final.gds"
