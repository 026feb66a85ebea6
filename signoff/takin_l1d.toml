# ============================================================================
# takin_l1d.toml: sign-off configuration of the Takin-L1D block
# ============================================================================

include = "signoff/takin_l1d.limits.toml"
name    = "takin_l1d-$revision"
design  = "designs/takin_l1d_$revision.json"

# axil_clk is clk divided by two in the chip clock unit, so the two keep a fixed phase
related_clocks = [["clk", "axil_clk"]]

[vars]
revision = "base"

[files]
synth = "build/takin_l1d-$revision/synth/synth.v"
def   = "build/takin_l1d-$revision/final/final.def"
gds   = "build/takin_l1d-$revision/final/final.gds"

# Both revisions keep the outline, pins and pin order of the base revision's floorplan
# database, from which the final revision starts; scripts/check_revisions.py compares the
# two routed layouts, macro placement and grid included
[frozen]
start  = "build/takin_l1d-base/2_floorplan.def"
keep   = ["outline", "pins", "pin_order"]
reason = "both revisions are delivered in one outline, the final placed and routed again inside the base's floorplan"

# ----------------------------------------------------------------------------
# modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# supply feed
# ----------------------------------------------------------------------------

# The chip's met5 meets the block's met5 straps only at the block's west and
# east edges, so each strap is fed at both ends (strap centre lines of the
# floorplan, 2.76 to 2832.68 um along x)
[power]
sources.VDD = [["met5", 3.0, 27.13], ["met5", 2832.4, 27.13], ["met5", 3.0, 171.65], ["met5", 2832.4, 171.65], ["met5", 3.0, 933.1], ["met5", 2832.4, 933.1], ["met5", 3.0, 1599.95], ["met5", 2832.4, 1599.95], ["met5", 3.0, 1865.07], ["met5", 2832.4, 1865.07]]
sources.VSS = [["met5", 3.0, 296.61], ["met5", 2832.4, 296.61], ["met5", 3.0, 702.37], ["met5", 2832.4, 702.37], ["met5", 3.0, 959.1], ["met5", 2832.4, 959.1], ["met5", 3.0, 1189.83], ["met5", 2832.4, 1189.83], ["met5", 3.0, 1724.91], ["met5", 2832.4, 1724.91]]

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

# Run-time views made by the flow: the LEF with antenna gate area on the inputs, the
# Liberty without the 0.04 ns input slew limit that no cell meets.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib   = { typical = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the macro's Liberty sets a 0.04 ns input slew limit that no sky130hd cell meets; held to the SDC's max transition"

# ----------------------------------------------------------------------------
# repair runs
# ----------------------------------------------------------------------------

# Runs of the same testbench for the block's behaviour at symbol ends, lost
# sends, weak cells, failed signaling, held streams, overruns, parity
# ownership, the L1 bit interleaver and undecided positions, kept out of the
# design description to hold the gate-level check to its length
[[extra_bench]]
top       = "takin_l1d_tb"
files     = ["tb/takin_l1d_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=parity_owner", "+test=held_overrun", "+test=interleave", "+test=signaling_failed", "+test=peq_ranges", "+test=peq_lost", "+test=peq_weak", "+test=no_information", "+test=undecided_ties"]

# ----------------------------------------------------------------------------
# scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"

# ----------------------------------------------------------------------------
# crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axil_rst_n"]
modes  = ["func"]
reason = "asynchronous resets of the two domains, released through reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axil_rst_n"]
modes  = ["scan_shift"]
reason = "test mode bypasses the reset synchronizers so that scan controls every reset"

# ----------------------------------------------------------------------------
# structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "no register has a writable bit above bit 15, so the upper data bits and their strobes are not read"

[[allow]]
what   = "unread_input"
names  = ["fft_cell[0]", "fft_cell[1]", "fft_cell[2]", "fft_cell[12]", "fft_cell[13]", "fft_cell[14]", "smp_i[0]", "smp_i[1]", "smp_i[2]", "smp_q[0]", "smp_q[1]", "smp_q[2]"]
reason = "the bootstrap detector, the signaling decoder and the equalizer round each 12-bit component to 8 bits as (x + 8) >> 4, which reads bit 3 and up"
