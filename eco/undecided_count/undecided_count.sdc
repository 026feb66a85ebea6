# ============================================================================
# undecided_count.sdc: constraints of the ECO patch synthesized alone
# ============================================================================

# The patch's inputs are register outputs, hd_request among them from the
# BCH decoder's region, and its output is a register's D pin: 2 ns are left
# for the wires at each end.
create_clock -name clk -period 13.333 [get_ports clk]
set_input_delay 2.0 -clock clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 2.0 -clock clk [all_outputs]
