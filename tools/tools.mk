# ============================================================================
# tools.mk: programs and command lines of each flow step
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = gatesyn $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Floorplan, scan swap, placement and checks
# ----------------------------------------------------------------------------

# Scripts in flow/ and scripts/ use OpenROAD's commands, which this tool takes.
# Its own commands and options are reached through the procedures of
# pnr_hooks.tcl.
PNR_RUN       = laypnr -exit
export PNR_HOOKS := tools/pnr_hooks.tcl

# ----------------------------------------------------------------------------
# Equivalence check of the placed netlist
# ----------------------------------------------------------------------------

# Two proofs make the chain from the RTL to the placed netlist: the
# synthesized netlist against the RTL, guided by the synthesis stages, and the
# placed netlist against the synthesized one, register by register. One proof
# from the RTL to the placed netlist ran out of 900 s (run r11).
#
# The reference is the RTL as one flat module of word-level cells. The scan
# outputs are taken off it and off copies of both netlists, and the jobs hold
# scan_en at 0, so the chains stay outside the proofs; the shift simulation
# covers them.
EQ_JOBS      := tools/eqcheck_rtl.job tools/eqcheck_place.job
EQ_NO_SCAN    = sed -e 's/\<scan_out, *//' -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/'
EQ_PREPARE    = gatesyn ref --top $(DESIGN) $(addprefix -D ,$(RTL_DEFINES)) --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
                  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
                && $(EQ_NO_SCAN) $(SYNTH_NETLIST) > $(EQ_DIR)/in/synth.v \
                && $(EQ_NO_SCAN) $(BUILD)/4_place.v > $(EQ_DIR)/in/place.v \
                && ! grep -q 'output.*scan_out\|scan_out,' $(EQ_DIR)/in/synth.v $(EQ_DIR)/in/place.v \
                && cp $(SLOW_LIB) $(EQ_DIR)/in/cells.lib \
                && cp $(SRAM_LIB) $(EQ_DIR)/in/sram.lib \
                && cp -r $(SYNTH_STAGES) $(EQ_DIR)/in/stages \
                && cp $(EQ_JOBS) $(EQ_DIR)

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the inputs one folder below.
# Only exit 0 passes; 2 is no answer within the job's budget.
EQ_RUN        = cd $$(realpath $(EQ_DIR)) && eqcheck --config eqcheck_rtl.job && eqcheck --config eqcheck_place.job

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The router writes no picture, so a script of our own draws each DEF
PICTURE_RUN   = python3

# ----------------------------------------------------------------------------
# Versions in use
# ----------------------------------------------------------------------------

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; klayout -v
