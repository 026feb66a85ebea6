# ============================================================================
# Makefile: takin_l1d from RTL to placed database
# ============================================================================

SHELL    := /bin/bash
DESIGN   := takin_l1d
REVISION ?= base
BUILD    ?= build/$(DESIGN)-$(REVISION)
VIEWS    ?= $(dir $(BUILD))views

include tools/tools.mk

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

DESIGN_JSON ?= designs/$(DESIGN)_$(REVISION).json
RTL_FILES   ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_DEFINES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines", [])))' $(DESIGN_JSON))

CELL_KIT    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_KIT    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAME   := sky130_sram_2kbyte_1rw1r_32x512_8

export DESIGN_TOP    := $(DESIGN)
export BUILD_DIR     := $(BUILD)
export TECH_LEF      := $(CELL_KIT)/techlef/sky130_fd_sc_hd__nom.tlef
export CELL_LEF      := $(VIEWS)/sky130_fd_sc_hd.lef
export SLOW_LIB      := $(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export TYPICAL_LIB   := $(CELL_KIT)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export FAST_LIB      := $(CELL_KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SRAM_LIB      := $(VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib
export SRAM_LEF      := $(VIEWS)/$(SRAM_NAME).lef
export SDC_FILE      := constraints/func.sdc
export SYNTH_NETLIST := $(BUILD)/synth/synth.v
export SYNTH_STAGES  := $(BUILD)/synth/stages
export RTL_FILES RTL_DEFINES

FLOW_COMMON := flow/setup.tcl $(PNR_HOOKS) $(SDC_FILE) $(SRAM_LIB) $(SRAM_LEF) $(CELL_LEF)

# make for the other revision, without this one's exported design
OTHER_MAKE = env -u RTL_FILES -u RTL_DEFINES -u DESIGN_JSON -u PIN_SOURCE $(MAKE)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their dates:
# its stamp holds a hash of them and is rewritten only when that hash moves.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(1)"; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run one stage with its log and wall time
define run_stage
	@mkdir -p $(BUILD)/logs
	@echo "$(1): running"
	@start=$$(date +%s); \
	  ( $(2) ) > $(BUILD)/logs/$(1).log 2>&1; status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(BUILD)/logs/$(1).time; \
	  grep -h 'FLOW-ERROR\|^ERROR\|\[ERROR' $(BUILD)/logs/$(1).log | head -5; \
	  cat $(BUILD)/logs/$(1).time; exit $$status
endef

.PHONY: all synth floorplan scan place check early equivalence ci-flow pictures clean FORCE
all: check pictures early

# ----------------------------------------------------------------------------
# Run-time views
# ----------------------------------------------------------------------------

# Shared by both revisions, beside their build folders

$(BUILD)/stamps/views: FORCE
	$(call stamp,flow/views.tcl $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(SRAM_NAME).lef $(CELL_KIT)/lef/sky130_fd_sc_hd.lef)

$(SRAM_LIB) $(SRAM_LEF) $(CELL_LEF) &: $(BUILD)/stamps/views
	tclsh flow/views.tcl $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(SRAM_NAME).lef $(CELL_KIT)/lef/sky130_fd_sc_hd.lef $(VIEWS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(BUILD)/stamps/synth: FORCE | $(SRAM_LIB)
	$(call stamp,$(RTL_FILES) $(DESIGN_JSON) $(SYNTH_SCRIPT) tools/tools.mk $(SDC_FILE) $(SRAM_LIB) $(SRAM_LEF) $(CELL_LEF))

$(SYNTH_NETLIST): $(BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(call run_stage,1_synth,$(SYNTH_RUN))

# ----------------------------------------------------------------------------
# Floorplan: outline, macros, pins, regions, grid and taps
# ----------------------------------------------------------------------------

floorplan: $(BUILD)/2_floorplan.odb

# The final revision starts from the base revision's floorplan database: its
# pins are copied from there, and outline, macros and grid come from the same
# scripts (make check_revisions compares them)
ifeq ($(REVISION),final)
export PIN_SOURCE := $(dir $(BUILD))$(DESIGN)-base/2_floorplan.def

$(PIN_SOURCE): FORCE
	$(OTHER_MAKE) REVISION=base BUILD=$(dir $(BUILD))$(DESIGN)-base floorplan
endif

$(BUILD)/stamps/floorplan: $(SYNTH_NETLIST) $(PIN_SOURCE) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(PIN_SOURCE) $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl flow/regions.tcl flow/power.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(call run_stage,2_floorplan,$(PNR_RUN) flow/floorplan.tcl)

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------

scan: $(BUILD)/3_scan.odb

$(BUILD)/stamps/scan: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.def $(FLOW_COMMON) flow/scan.tcl)

$(BUILD)/3_scan.odb: $(BUILD)/stamps/scan
	$(call run_stage,3_scan,$(PNR_RUN) flow/scan.tcl)

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

place: $(BUILD)/4_place.odb

$(BUILD)/stamps/place: $(BUILD)/3_scan.odb FORCE
	$(call stamp,$(BUILD)/3_scan.def $(FLOW_COMMON) flow/place.tcl flow/reset_tree.tcl flow/scan_stitch.tcl flow/report.tcl)

$(BUILD)/4_place.odb: $(BUILD)/stamps/place
	$(call run_stage,4_place,$(PNR_RUN) flow/place.tcl)

# ----------------------------------------------------------------------------
# Checks and hand-off to sign-off
# ----------------------------------------------------------------------------

# The placed DEF is what the early sign-off run reads
early: $(BUILD)/4_place.odb
	@echo "early: $(BUILD)/4_place.def"

# Utilization and region density count at the first global placement, the
# rest on the legal, repaired placement
check: $(BUILD)/4_place.odb
	$(call run_stage,check_floorplan,status=0; \
	  CHECK_PART=global CHECK_DB=$(BUILD)/4_global.odb $(PNR_RUN) scripts/check_floorplan.tcl || status=1; \
	  CHECK_PART=layout $(PNR_RUN) scripts/check_floorplan.tcl || status=1; exit $$status)
	@cat $(BUILD)/reports/check_floorplan_global.rpt $(BUILD)/reports/check_floorplan.rpt

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

EQ_DIR := $(BUILD)/equivalence

equivalence: $(BUILD)/4_place.odb
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	$(call run_stage,5_equivalence,$(EQ_PREPARE) && $(EQ_RUN))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Synthesis to placement with the chains stitched, the floorplan check, the
# placed DEF for the early sign-off run and the equivalence check. Every
# stage stops on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.
ci-flow: check equivalence
	@echo "ci-flow: $(BUILD)/4_place.def"
	@cat $(BUILD)/logs/*.time | awk '{ total += $$2 } END { print "ci-flow: " total " s in stages" }'

# Sign-off of the sources (lock, design description, bench, mutants, coverage) of both
# revisions, then this revision's flow, then the early sign-off run on the placed DEF:
# its constraints and taps in every mode and corner. Each sign-off run has its own
# output folder.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT    := build/signoff/$(DESIGN)-$(REVISION)
SIGNOFF_CORES  ?= 12
OTHER_REVISION := $(if $(filter final,$(REVISION)),base,final)

.PHONY: ci ci-function ci-function-other ci-early
ci: ci-function ci-function-other ci-flow ci-early

ci-function: $(SRAM_LIB)
	signoff run $(SIGNOFF_CONFIG) -D revision=$(REVISION) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT).function

ci-function-other: $(SRAM_LIB)
	$(OTHER_MAKE) REVISION=$(OTHER_REVISION) BUILD=$(dir $(BUILD))$(DESIGN)-$(OTHER_REVISION) ci-function

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) -D revision=$(REVISION) -j $(SIGNOFF_CORES) --early $(BUILD)/4_place.def --out $(SIGNOFF_OUT).early

# ----------------------------------------------------------------------------
# Clock tree, routing, ECO and GDS
# ----------------------------------------------------------------------------

.PHONY: cts route eco final check_clock check_scan signoff
cts: $(BUILD)/5_cts.odb

$(BUILD)/stamps/cts: $(BUILD)/4_place.odb FORCE
	$(call stamp,$(BUILD)/4_place.def $(FLOW_COMMON) flow/cts.tcl flow/clock_trunk.tcl flow/new_cells.tcl)

$(BUILD)/5_cts.odb: $(BUILD)/stamps/cts
	$(call run_stage,5_cts,$(PNR_RUN) flow/cts.tcl)

route: $(BUILD)/6_route.odb

$(BUILD)/stamps/route: $(BUILD)/5_cts.odb FORCE
	$(call stamp,$(BUILD)/5_cts.def $(FLOW_COMMON) flow/route.tcl flow/new_cells.tcl flow/strips.tcl)

$(BUILD)/6_route.odb: $(BUILD)/stamps/route
	$(call run_stage,6_route,$(PNR_RUN) flow/route.tcl)

eco: $(BUILD)/7_eco.odb

$(BUILD)/stamps/eco: $(BUILD)/6_route.odb FORCE
	$(call stamp,$(BUILD)/6_route.def $(FLOW_COMMON) flow/eco.tcl flow/new_cells.tcl flow/strips.tcl)

$(BUILD)/7_eco.odb: $(BUILD)/stamps/eco
	$(call run_stage,7_eco,$(PNR_RUN) flow/eco.tcl)

final: $(BUILD)/final/final.gds

# Slew and load repair on sign-off's own extraction of the routed layout,
# written back as the ECO stage's database, then the final stage again, in
# rounds until no pin is over a limit (at most SIGNOFF_ECO_ROUNDS). A round
# changes nothing where no pin is over a limit. The buffers of a round are
# placed on estimated wires: after the first round on run r105, two pins were
# still over (a new buffer's input at 1.649 ns, run r106).
SIGNOFF_ECO        = $(BUILD)/signoff_eco
SIGNOFF_ECO_ROUNDS ?= 3
.PHONY: signoff_eco signoff_eco_round
signoff_eco: $(BUILD)/final/final.gds
	@for round in $$(seq $(SIGNOFF_ECO_ROUNDS)); do \
	  $(MAKE) signoff_eco_round || exit 1; \
	  if grep -q '^signoff eco: nothing over a limit' $(BUILD)/logs/7_signoff_eco.log; then exit 0; fi; \
	done; \
	echo "signoff_eco: pins still over a limit after $(SIGNOFF_ECO_ROUNDS) rounds"; exit 1

signoff_eco_round: $(BUILD)/final/final.gds
	@mkdir -p $(SIGNOFF_ECO)
	signoff run $(SIGNOFF_CONFIG) -D revision=$(REVISION) -j $(SIGNOFF_CORES) --only parasitics --out $(SIGNOFF_OUT).eco
	cp $(SIGNOFF_OUT).eco/parasitics/ss_100C_1v60.spef $(SIGNOFF_ECO)/slow.spef
	cp $(SIGNOFF_OUT).eco/parasitics/ff_n40C_1v95.spef $(SIGNOFF_ECO)/fast.spef
	$(call run_stage,7_signoff_eco,ECO_SPEF_DIR=$(SIGNOFF_ECO) $(PNR_RUN) flow/signoff_eco.tcl)
	@grep -h '^signoff eco: [0-9]* pins over a\|^signoff eco: nothing\|^signoff eco: after' $(BUILD)/logs/7_signoff_eco.log
	$(MAKE) final

$(BUILD)/stamps/final: $(BUILD)/7_eco.odb FORCE
	$(call stamp,$(BUILD)/7_eco.def flow/setup.tcl flow/final.tcl flow/gds_merge.py)

$(BUILD)/final/final.gds: $(BUILD)/stamps/final
	$(call run_stage,8_final,$(PNR_RUN) flow/final.tcl)

check_clock: $(BUILD)/final/final.gds
	$(call run_stage,check_clock,status=0; for corner in slow typical fast; do CHECK_DB=$(BUILD)/final/final.odb CLOCK_CORNER=$$corner $(PNR_RUN) scripts/check_clock.tcl || status=1; done; exit $$status)
	@cat $(BUILD)/reports/check_clock_*.rpt

# The shift runs on the routed netlist, with the tree and the ECO's cells
check_scan: $(BUILD)/final/final.gds scripts/check_scan.py tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
	$(call run_stage,check_scan,python3 scripts/check_scan.py --chains $(BUILD)/scan_chains.txt --def $(BUILD)/final/final.def --work $(BUILD)/scan_check --threads 4)
	@tail -1 $(BUILD)/logs/check_scan.log

# Whole sign-off of one revision from a clean build, with the project's own
# checks, after the slew and load repair on sign-off's extraction. A check
# that fails (the clock check misses its caps at the slow
# corner) does not hold back the others or the sign-off run; the target fails
# at the end if any of them failed. SIGNOFF_FLAGS=--record writes the run's
# figures to runs/signoff.csv. The final revision's run also compares the two
# revisions' layouts, so the base is signed off first.
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS = check_clock check_scan xprop views $(if $(filter final,$(REVISION)),check_revisions)
signoff: final
	$(MAKE) signoff_eco
	@status=0; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; done; \
	signoff run $(SIGNOFF_CONFIG) -D revision=$(REVISION) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Revision identity
# ----------------------------------------------------------------------------

BASE_BUILD  := $(dir $(BUILD))$(DESIGN)-base
FINAL_BUILD := $(dir $(BUILD))$(DESIGN)-final

.PHONY: check_revisions check_revisions_self_test

# Both revisions' routed DEFs and clock reports. A clock check that misses its
# cap still writes its reports, which the comparison reads and fails on.
check_revisions: scripts/check_revisions.py
	-$(OTHER_MAKE) REVISION=base BUILD=$(BASE_BUILD) check_clock
	-$(OTHER_MAKE) REVISION=final BUILD=$(FINAL_BUILD) check_clock
	python3 scripts/check_revisions.py \
	  --defs $(BASE_BUILD)/final/final.def $(FINAL_BUILD)/final/final.def \
	  --reports $(BASE_BUILD)/reports $(FINAL_BUILD)/reports

check_revisions_self_test: scripts/check_revisions.py
	python3 scripts/check_revisions.py --self-test

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

STAGES   := 2_floorplan 3_scan 4_place
PICTURES := $(STAGES:%=$(BUILD)/pictures/%.png)

pictures: $(PICTURES)

$(BUILD)/pictures/%.png: $(BUILD)/%.odb flow/picture.py
	@mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.py > $(BUILD)/logs/picture_$*.log 2>&1

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:

include tools/xprop.mk
include flow/handoff.mk
include tests/unit/mutants.mk
