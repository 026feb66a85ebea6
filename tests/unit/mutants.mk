# ============================================================================
# mutants.mk: benches and proofs for mutants that the bench misses
# ============================================================================

include tools/mutants.mk

MUTANTS_DIR  ?= build/mutants
MUTANT_JOBS  ?= 4
MUTANT_CELLS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MUTANT_LINT  := -Wall -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
                -Wno-BLKSEQ -Wno-INITIALDLY -Wno-DECLFILENAME

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

BSD_MUTANT_FILES  := bsd_metric.sv
L1C_MUTANT_FILES  := l1c_top.sv
CORE_MUTANT_FILES := ldpc_rom_pkg.sv ldpc_pkg.sv ldpc_cn_pkg.sv ldpc_rotator.sv ldpc_lane.sv ldpc_regfile.sv \
                     ldpc_cn_store.sv ldpc_core.sv sram_512x32.sv clock_gate.sv
CORE_MUTANT_MORE   = -DFUNCTIONAL -DUNIT_DELAY= $(MUTANT_CELLS)/primitives.v $(MUTANT_CELLS)/sky130_fd_sc_hd.v \
                     tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
LDPC_MUTANT_FILES := ldpc_rom_pkg.sv ldpc_pkg.sv ldpc_cn_pkg.sv ldpc_rotator.sv ldpc_lane.sv ldpc_regfile.sv \
                     ldpc_cn_store.sv ldpc_core.sv ldpc_schedule.sv ldpc_config.sv ldpc_load.sv ldpc_output.sv \
                     ldpc_top.sv sram_512x32.sv clock_gate.sv
AP_MUTANT_FILES   := ldpc_rom_pkg.sv ldpc_pkg.sv ldpc_cn_pkg.sv ldpc_rotator.sv ldpc_lane.sv ldpc_regfile.sv \
                     ldpc_cn_store.sv ldpc_core.sv ldpc_schedule.sv ldpc_config.sv ldpc_load.sv ldpc_output.sv \
                     ldpc_ap_capture.sv ldpc_ap_source.sv ldpc_ap_store.sv ldpc_top.sv sram_512x32.sv clock_gate.sv
AP_MUTANT_MORE     = -DTAKIN_FINAL $(CORE_MUTANT_MORE)

# Build and run one bench on the RTL and on the mutant's copy. The bench
# must pass on the first and fail on the second. Arguments: mutant, bench,
# RTL files, other sources and options, plusargs
define mutant_pair
	@mkdir -p $(MUTANTS_DIR)/$(1)
	@python3 scripts/mutants.py $(1) $(MUTANTS_DIR)/$(1) > $(MUTANTS_DIR)/$(1)/mutant.log
	@status=0; \
	for side in original mutant; do \
	  root=rtl; \
	  if [ $$side = mutant ]; then root=$(MUTANTS_DIR)/$(1)/rtl; fi; \
	  log=$(MUTANTS_DIR)/$(1)/$$side.log; \
	  verilator --binary --timing --assert --timescale 1ns/1ps $(MUTANT_LINT) -j $(MUTANT_JOBS) --Mdir $(MUTANTS_DIR)/$(1)/$$side \
	    --top-module $(2) $(addprefix $$root/,$(3)) $(4) tests/unit/$(2).sv -o $(2) \
	    > $(MUTANTS_DIR)/$(1)/$$side.build.log 2>&1 || { echo "$(1) $$side: build failed"; status=1; continue; }; \
	  start=$$(date +%s); \
	  $(MUTANTS_DIR)/$(1)/$$side/$(2) $(5) > $$log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if grep -q '^PASS ' $$log; then result=pass; else result=fail; fi; \
	  echo "$(1) $$side: $$result in $$seconds s ($$log)"; \
	  grep -h -m 3 '^FAIL\|^PASS\|Assertion failed' $$log; \
	  if [ $$side = original ] && [ $$result != pass ]; then status=1; fi; \
	  if [ $$side = mutant ] && [ $$result != fail ]; then status=1; fi; \
	done; \
	exit $$status
endef

.PHONY: mutants mutant-bsd_best_index mutant-l1c_bit_count mutant-ldpc_core_cursor mutant-ldpc_config_repeat \
        mutant-ldpc_load_section mutant-ldpc_ap_request mutant-ldpc_ap_abort
mutants: mutant-bsd_best_index mutant-l1c_bit_count mutant-ldpc_core_cursor mutant-ldpc_config_repeat \
         mutant-ldpc_load_section mutant-ldpc_ap_request mutant-ldpc_ap_abort

# 16.8 million samples from reset, through bit 22, bit 23 and the wrap of the
# sample index
mutant-bsd_best_index:
	$(call mutant_pair,bsd_best_index,bsd_metric_tb,$(BSD_MUTANT_FILES),,)

# L1-Basic streams of 2,200 and 6,400 information bits
mutant-l1c_bit_count:
	$(call mutant_pair,l1c_bit_count,l1c_tb,$(L1C_MUTANT_FILES),,+cases=tests/cases/l1c/l1c_long_basic.txt)

# Reversed sub-layers that wait behind a longer one's update
mutant-ldpc_core_cursor:
	$(call mutant_pair,ldpc_core_cursor,ldpc_core_tb,$(CORE_MUTANT_FILES),$(CORE_MUTANT_MORE),)

# L1-Detail mode 1, K_sig 1,216: cursor 0 has 1,024 information values left
# at the end of group 0
mutant-ldpc_load_section:
	$(call mutant_pair,ldpc_load_section,ldpc_tb,$(LDPC_MUTANT_FILES),$(CORE_MUTANT_MORE),+cases=tests/cases/ldpc_section)

# Two segments whose shares are below the values held
mutant-ldpc_ap_request:
	$(call mutant_pair,ldpc_ap_request,ldpc_ap_tb,$(AP_MUTANT_FILES),$(AP_MUTANT_MORE),)

# A frame pulse at beat 300 of a capture. No output changes, so the copy
# fails only on the capture's queue assertion.
mutant-ldpc_ap_abort:
	$(call mutant_pair,ldpc_ap_abort,ldpc_ap_tb,$(AP_MUTANT_FILES),$(AP_MUTANT_MORE),)

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# The mutant shows at the ports of ldpc_config alone, and only at the data
# pins of repeat_bits. The proofs of ldpc_repeat_check.sby show that the load
# it changes never differs in the decoder, for both revisions.
MUTANT_PROOF_TASKS := config_base config_final decoder_base decoder_final

mutant-ldpc_config_repeat:
	@mkdir -p $(MUTANTS_DIR)/ldpc_config_repeat
	@python3 scripts/mutants.py ldpc_config_repeat $(MUTANTS_DIR)/ldpc_config_repeat > $(MUTANTS_DIR)/ldpc_config_repeat/mutant.log
	@$(call mutant_eq_prepare,$(MUTANTS_DIR)/ldpc_config_repeat,$(MUTANTS_DIR)/ldpc_config_repeat/equivalence)
	@$(call mutant_eq_run,$(MUTANTS_DIR)/ldpc_config_repeat/equivalence)
	@status=0; \
	for task in $(MUTANT_PROOF_TASKS); do \
	  start=$$(date +%s); \
	  sby -f tests/unit/ldpc_repeat_check.sby -d $(MUTANTS_DIR)/ldpc_config_repeat/$$task $$task \
	    > $(MUTANTS_DIR)/ldpc_config_repeat/$$task.log 2>&1 || status=1; \
	  echo "ldpc_repeat_check $$task: $$(grep -o 'DONE ([A-Z]*' $(MUTANTS_DIR)/ldpc_config_repeat/$$task.log | tr -d '(') in $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status
