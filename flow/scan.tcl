# ============================================================================
# scan.tcl: swap every flip-flop for its scan twin
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_libraries
read_db $build_dir/2_floorplan.odb
read_constraints $sdc_file
set_layer_models

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# Each plain flop of the library has a scan twin with the same pins plus SCD
# and SCE. Enable flops are barred in synthesis, and a flop without a twin
# stops the stage.
set twin_of {
  dfxtp sdfxtp
  dfxbp sdfxbp
  dfrtp sdfrtp
  dfrtn sdfrtn
  dfrbp sdfrbp
  dfstp sdfstp
  dfsbp sdfsbp
  dfbbp sdfbbp
  dfbbn sdfbbn
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  stop_stage "no scan_en net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# A new instance takes over the pins, place and region of the old one, then
# its name. Until the chains are stitched after placement, each flop's scan
# input reads its own data net.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} $master -> kind drive]} continue
  if {![string match d?* $kind] || ![string match df* $kind]} continue
  if {![dict exists $twin_of $kind]} {
    lappend kept "[$inst getName] ($master)"
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__[dict get $twin_of $kind]_$drive]
  if {$twin eq "NULL"} {
    set twin [$db findMaster sky130_fd_sc_hd__[dict get $twin_of $kind]_1]
  }
  if {$twin eq "NULL"} {
    lappend kept "[$inst getName] ($master)"
    continue
  }

  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  set data ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D"} {
      set data $net
    }
    [$scan findITerm $pin] connect $net
  }
  if {$data eq ""} {
    stop_stage "flop $name has no data net"
  }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect $data

  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan rename $name
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}

if {[llength $kept]} {
  stop_stage "flops without a scan twin: [join [lrange $kept 0 9] {, }]"
}
puts "scan: $swapped flops swapped"

global_connect
check_supplies

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $build_dir/3_scan.odb
write_def $build_dir/3_scan.def
