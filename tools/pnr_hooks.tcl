# ============================================================================
# pnr_hooks.tcl: laypnr's own commands and options, behind neutral procedures
# ============================================================================
#
# The scripts in flow/ use OpenROAD's commands. Where laypnr offers more than
# OpenROAD, the scripts call the procedures below, which tools.mk hands them
# through PNR_HOOKS. flow/setup.tcl defines plain fallbacks for a run without
# this file. Each procedure notes the run that decided it.

# Estimates that foretell extraction: laypnr's estimate model reads the
# extraction rules given here (EST-0322). Without them, estimate_parasitics
# takes the layer values alone, about a third of the extracted load (runs
# c07c, f08, s03, s04).
proc estimate_from_extraction_rules {rules_file} {
  set_extraction_rules_file $rules_file
}

# Options of clock_tree_synthesis that bound the tree: -max_slew is the slew
# aim at the register clock pins, -max_skew the skew limit (unbounded, the
# builder spent 2.1 ns of skew on timing, trial c08a), and -no_tree_balance
# keeps a tree from waiting for a later one to spare hold cells (CTS-0957),
# which put the insertion delay past its cap (run c02).
proc tree_bound_options {slew skew} {
  return [list -max_slew $slew -max_skew $skew -no_tree_balance]
}

# Option of repair_design that also buffers the nets of ports under case
# analysis (scan_en, test_mode), which it else leaves alone (RSZ-9702): the
# clock gates that the tree moved were left at the end of 1 to 2 mm of
# unbuffered scan enable (run r39).
proc constant_port_options {} {
  return [list -case_ports]
}

# Repair of a routed layout on extracted wires: repair_routed_timing repairs
# slew, load, setup and hold, routes the changed nets again, extracts again
# and undoes a round that brings router violations or loses a met check
# (RCX-0912). On run r43 it took setup from -2.94 to +0.12 ns. Slew and load
# are repaired 15% inside their limits: with none, sign-off's extraction
# still found 63 pins over the slew limit where this repair left 9 (run r53).
proc repair_routed_layout {setup_margin hold_margin rules_file} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules_file] \
    -design_args [concat [constant_port_options] -slew_margin 15 -cap_margin 15] \
    -route_args [list -bottom_routing_layer met1 -top_routing_layer met4]
}

# The repairs take out port buffers that do not pay for themselves unless
# set_opt_config -keep_port_buffers holds them; sign-off's electrical check
# wants a buffer at each port that switches, and found 58 ports without one
# after the routed repair of run r43.
proc hold_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Opens, dead ends, rings and joints of the wiring, by metal alone
proc wiring_faults {} {
  return [check_wiring]
}
