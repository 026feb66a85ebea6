# ============================================================================
# undecided_count.sdc: constraints of the ECO patch synthesized alone
# ============================================================================

# The patch's inputs are register outputs, hd_request among them from the
# BCH decoder's region, and its output is a register's D pin. A third of the
# period is left at each end for the register's output on a long wire, the
# wires and the skew between the leaves: with 2 ns at each end the adders of
# the count took 11 ns at ss on the base layout and missed setup by 0.53 ns
# (run r112, first try).
create_clock -name clk -period 13.333 [get_ports clk]
set_input_delay 4.4 -clock clk [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 4.4 -clock clk [all_outputs]
