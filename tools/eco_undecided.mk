# ============================================================================
# eco_undecided.mk: the undecided-count ECO on layouts of commit 990b32e
# ============================================================================
#
# Used with the main Makefile, on a build folder that holds a routed layout
# of commit 990b32e (runs r108 and r109) and the current RTL:
#
#   make -f Makefile -f tools/eco_undecided.mk REVISION=base eco_undecided
#   make -f Makefile -f tools/eco_undecided.mk REVISION=base eco_undecided_round
#
# The targets run their steps directly and name no stage of the main flow as
# a prerequisite, since the flow's stamps would redo the layout from the new
# RTL. eco/undecided_count/README.rst gives the steps and the checks after
# them. Outside CI.

ECO_UNDECIDED_DIR  := eco/undecided_count
ECO_UNDECIDED_WORK := $(BUILD)/undecided_eco
ECO_UNDECIDED_BASE := $(BUILD)/synth/synth_990b32e.v

.PHONY: eco_undecided eco_undecided_patch eco_undecided_netlist eco_undecided_layout eco_undecided_round

# The patch: undecided_count.sv synthesized alone at ss, as a list of cells
eco_undecided_patch:
	@mkdir -p $(ECO_UNDECIDED_WORK)
	gatesyn --top undecided_count --lib $(SLOW_LIB) --lef $(TECH_LEF) --lef $(CELL_LEF) --threads 4 \
	  --same-polarity --sdc $(ECO_UNDECIDED_DIR)/undecided_count.sdc \
	  --dont-use 'sky130_fd_sc_hd__sdf*' --dont-use 'sky130_fd_sc_hd__sedf*' --dont-use 'sky130_fd_sc_hd__edf*' \
	  --dont-use 'sky130_fd_sc_hd__dlclkp*' --dont-use 'sky130_fd_sc_hd__probe*' \
	  --dont-use 'sky130_fd_sc_hd__lpflow*' --dont-use 'sky130_fd_sc_hd__dly*' --dont-use sky130_fd_sc_hd__buf_16 \
	  -o $(ECO_UNDECIDED_WORK)/patch.v $(ECO_UNDECIDED_DIR)/undecided_count.sv > $(ECO_UNDECIDED_WORK)/patch.log 2>&1
	python3 $(ECO_UNDECIDED_DIR)/patch_netlist.py $(ECO_UNDECIDED_WORK)/patch.v $(ECO_UNDECIDED_WORK)/patch.tcl

# The synthesized netlist of the layout, kept once as synth_990b32e.v, with
# the patch: sign-off proves the final netlist against it
eco_undecided_netlist: eco_undecided_patch
	test -f $(ECO_UNDECIDED_BASE) || cp $(SYNTH_NETLIST) $(ECO_UNDECIDED_BASE)
	$(call run_stage,eco_undecided_netlist,ECO_MODE=netlist ECO_PATCH=$(ECO_UNDECIDED_WORK)/patch.tcl \
	  ECO_NETLIST_IN=$(ECO_UNDECIDED_BASE) ECO_NETLIST_OUT=$(SYNTH_NETLIST) $(PNR_RUN) $(ECO_UNDECIDED_DIR)/undecided_count.tcl)

# The routed layout, kept once as 7_eco_990b32e.odb, with the patch, then the
# final stage again
eco_undecided_layout: eco_undecided_patch
	test -f $(BUILD)/7_eco_990b32e.odb || cp $(BUILD)/7_eco.odb $(BUILD)/7_eco_990b32e.odb
	test -f $(BUILD)/scan_chains_990b32e.txt || cp $(BUILD)/scan_chains.txt $(BUILD)/scan_chains_990b32e.txt
	cp $(BUILD)/7_eco_990b32e.odb $(BUILD)/7_eco.odb
	cp $(BUILD)/scan_chains_990b32e.txt $(BUILD)/scan_chains.txt
	$(call run_stage,eco_undecided_layout,ECO_MODE=layout ECO_PATCH=$(ECO_UNDECIDED_WORK)/patch.tcl \
	  $(PNR_RUN) $(ECO_UNDECIDED_DIR)/undecided_count.tcl)
	$(call run_stage,8_final,$(PNR_RUN) flow/final.tcl)

eco_undecided: eco_undecided_netlist eco_undecided_layout

# One slew and load round on sign-off's extraction, as signoff_eco_round,
# with the final stage run directly
eco_undecided_round:
	@mkdir -p $(SIGNOFF_ECO)
	signoff run $(SIGNOFF_CONFIG) -D revision=$(REVISION) -j $(SIGNOFF_CORES) --only parasitics --out $(SIGNOFF_OUT).eco
	cp $(SIGNOFF_OUT).eco/parasitics/ss_100C_1v60.spef $(SIGNOFF_ECO)/slow.spef
	cp $(SIGNOFF_OUT).eco/parasitics/ff_n40C_1v95.spef $(SIGNOFF_ECO)/fast.spef
	$(call run_stage,7_signoff_eco,ECO_SPEF_DIR=$(SIGNOFF_ECO) $(PNR_RUN) flow/signoff_eco.tcl)
	@grep -h '^signoff eco: [0-9]* pins over a\|^signoff eco: nothing\|^signoff eco: after' $(BUILD)/logs/7_signoff_eco.log
	$(call run_stage,8_final,$(PNR_RUN) flow/final.tcl)
