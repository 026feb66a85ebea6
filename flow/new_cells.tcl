# ============================================================================
# new_cells.tcl: regions of cells added after placement
# ============================================================================

# Clock and repair buffers belong to no region. Given the region of most of
# their loads, some were moved up to 2.3 mm into it by the legalizer (run
# c02). Each joins instead the region in whose boxes it stands, and one in a
# free channel stays free.
proc join_regions {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} continue
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set joined 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isBlock] || [$inst isFixed]} continue
    if {[unit_of [$inst getName]] ne "top"} continue
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set on_macro 0
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set on_macro 1 }
    }
    if {$on_macro} {
      lassign [off_macro_spot [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] 2.0] spot_x spot_y
      set spot_x [expr {round($spot_x * $dbu)}]
      set spot_y [expr {round($spot_y * $dbu)}]
      lassign [$inst getLocation] at_x at_y
      $inst setLocation [expr {$at_x + $spot_x - $x}] [expr {$at_y + $spot_y - $y}]
      set x $spot_x
      set y $spot_y
      incr moved
    }
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "regions: $moved cells moved off the macros, $joined cells outside the units joined the region they stand in"
}
