# ============================================================================
# mutants.mk: equivalence checks of the ldpc_config repetition mutant
# ============================================================================

# Both copies of ldpc_config are synthesized alone with the same options, and
# undefined values (the mode tables' reads past their end) are fixed as they
# are read, so that the two netlists resolve them alike. Each job runs in the
# real folder with its inputs one folder below.
MUTANT_EQ_FILES   := ldpc_rom_pkg.sv ldpc_pkg.sv ldpc_config.sv
MUTANT_EQ_JOBS    := tools/eqcheck_mutant_ldpc_config.job tools/eqcheck_mutant_ldpc_config_paired.job
MUTANT_EQ_SYNTH    = gatesyn --top ldpc_config --lib $(SLOW_LIB) --same-polarity --undefined fixed --threads 4

# Run from the repository root: mutant copy root, check folder
define mutant_eq_prepare
	rm -rf $(2) && mkdir -p $(2)/in && \
	$(MUTANT_EQ_SYNTH) -o $(2)/in/golden.v $(addprefix rtl/,$(MUTANT_EQ_FILES)) > $(2)/synth_golden.log 2>&1 && \
	( cd $(1) && $(MUTANT_EQ_SYNTH) -o $(abspath $(2))/in/mutant.v $(addprefix rtl/,$(MUTANT_EQ_FILES)) ) > $(2)/synth_mutant.log 2>&1 && \
	cp $(SLOW_LIB) $(2)/in/cells.lib && \
	cp $(MUTANT_EQ_JOBS) $(2)
endef

# The copies differ at the ports, from the reset (exit 1, with the witness in
# mutant.vcd), and register by register only at the data pins of
# repeat_bits. Anything else is a failure.
define mutant_eq_run
	cd $$(realpath $(1)) && \
	{ eqcheck --config eqcheck_mutant_ldpc_config.job > reset.out 2>&1; test $$? = 1; } && \
	{ eqcheck --config eqcheck_mutant_ldpc_config_paired.job > paired.out 2>&1; test $$? = 1; } && \
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); comparison = report["comparison"]; \
	  points = sorted({item["golden"] for item in comparison["differences"]}); \
	  print("eqcheck paired: %d points differ: %s" % (len(points), " ".join(points))); \
	  sys.exit(comparison["differences_truncated"] or not points or any(not point.startswith("repeat_bits[") for point in points))' \
	  paired_report.json && \
	grep -h 'Found difference for PO\|Verdict' reset.out && grep -h 'Verdict' paired.out
endef
