# ============================================================================
# views.tcl: run-time copies of the SRAM Liberty and LEF, and the cell LEF
# ============================================================================

# Usage: tclsh flow/views.tcl LIB_IN LEF_IN CELL_LEF_IN OUT_DIR
lassign $argv lib_in lef_in cell_lef_in out_dir
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Liberty without the 40 ps pin limit
# ----------------------------------------------------------------------------

# The address and mask buses ask for 0.04 ns, which no cell of the library
# drives; the copy leaves those pins to the default and the SDC limit.
set in [open $lib_in]
set text [read $in]
close $in
set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*$\n} $text {} text]
if {$removed == 0} {
  error "no 0.04 ns pin limit found in $lib_in"
}
set out [open $out_dir/[file tail $lib_in] w]
puts -nonewline $out $text
close $out
puts "views: $removed pin limits removed from [file tail $lib_in]"

# ----------------------------------------------------------------------------
# LEF with gate area on every input pin
# ----------------------------------------------------------------------------

# The macro LEF states no antenna gate area, so the router's antenna repair
# would pass nets into the SRAM pins unchecked.
set in [open $lef_in]
set lines [split [read $in] \n]
close $in
set result {}
set pin ""
set added 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
    lappend result $line
    lappend result "    ANTENNAGATEAREA 0.06 ;"
    incr added
    continue
  } elseif {$pin ne "" && [regexp "^\\s*END\\s+[string map {\[ \\\[ \] \\\]} $pin]\\s*\$" $line]} {
    set pin ""
  }
  lappend result $line
}
set out [open $out_dir/[file tail $lef_in] w]
puts -nonewline $out [join $result \n]
close $out
puts "views: gate area added to $added input pins of [file tail $lef_in]"

# ----------------------------------------------------------------------------
# Cell LEF without gate area on the antenna diode
# ----------------------------------------------------------------------------

# The kit gives the diode's pin a gate area beside its diffusion area. The
# router's antenna check adds it to the gates of the net, so a net with a
# diode reads as if its gate area had grown (0.159 to 0.594 um2 on
# fft_index[13], run s02), while sign-off counts the diode as diffusion only
# and found 153 nets over the rule on met4. Without the gate area, the
# router's check finds the same 149 nets as sign-off on run r31, and its
# repair works against the same rule.
set in [open $cell_lef_in]
set lines [split [read $in] \n]
close $in
set result {}
set macro ""
set antenna_cell 0
set removed 0
foreach line $lines {
  if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
    set macro $name
    set antenna_cell 0
  } elseif {$macro ne "" && [regexp {^\s*CLASS\s+CORE\s+ANTENNACELL\s*;} $line]} {
    set antenna_cell 1
  } elseif {$macro ne "" && [regexp "^END\\s+$macro\\s*\$" $line]} {
    set macro ""
    set antenna_cell 0
  } elseif {$antenna_cell && [regexp {^\s*ANTENNAGATEAREA\s} $line]} {
    incr removed
    continue
  }
  lappend result $line
}
if {$removed == 0} {
  error "no gate area found on an antenna cell of $cell_lef_in"
}
set out [open $out_dir/[file tail $cell_lef_in] w]
puts -nonewline $out [join $result \n]
close $out
puts "views: gate area removed from $removed antenna cell pins of [file tail $cell_lef_in]"
