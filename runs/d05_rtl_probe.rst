.. ============================================================================
.. d05_rtl_probe.rst: sign-off RTL check on minimal designs
.. ============================================================================

=========================================
d05 RTL check on a minimal clock gate
=========================================

1 Probe
=======

The pending row ``takin_l1d:rtl`` put the failure of sign-off's RTL check (runs s01 to
s04) down to the clock gate. It held that the check read ``sky130_fd_sc_hd__sdlclkp_1``
inside the ``clock_gate`` wrapper as a black box, so that the registers behind the 42
gates could not be matched. The probe tested that claim on a minimal design, outside the
repository.

The minimal design is a top module with ``clk``, ``enable``, ``scan_en`` and a 2-bit data
input. It contains a copy of ``rtl/clock_gate.sv``, whose cell takes ``scan_en`` on
``SCE``, and two registers on the gated clock. It was synthesized by a copy of
``tools/synth.tcl`` with the same settings (slow corner Liberty, the same barred cells,
same polarity, registers kept, flat netlist with paths). Only the SRAM views and the list
of kept units were left out. The RTL check reads the netlist from a DEF, so the router
placed the three cells in a 60 um die. The probe has its own sign-off configuration
(kind block, kit sky130hd, one functional mode) and was run as::

    signoff run signoff/probe.toml --only rtl --out /var/cache/takin_l1d/probe_rtl/out

The check passed::

    PASS  rtl          5 of 5 items passed, 2 s
            pass registers: 2 of 2 registers' next states proved equal to the RTL
            pass clocks: 2 of 2 registers' clocks and edges proved equal to the RTL

It also passed with ``scan_en`` held at 0 as in the block's configuration, with the gate
in a generate loop, with a register file of gated words inside a unit that synthesis keeps
apart, and with a 16-bit product behind the gate, where 26 points rest on random cycles.
The check models a kit cell in the RTL from its Liberty, as it does in the netlist. The
black-box module that it writes only lets the RTL reader parse the instance.

2 Cause
=======

The check was then run on the block's synthesized netlist (base revision), written into an
unplaced DEF by the router. It fails in the same way as on the routed netlist, and the
layout therefore plays no part::

    FAIL  rtl          4 of 6 items passed, 1086 s
            fail registers: 9720 of 21128 registers' next states differ from the RTL:
            u_ldpc.converged, u_ldpc.cycles[0], ...
            fail macros: 5 of 590 macro inputs differ from the RTL:
            u_ldpc.u_ldpc_llr4.u_macro/csb1, ...

Every register that differs lies in ``u_ldpc``. The 2,880 registers behind the 18 gates
of the two register files were proved, which clears the gate itself. The failure comes from
the one-bit unpacked arrays of the decoder, such as ``logic stage_valid [4]``. The check's
RTL reader turns such an array into one vector whose bit 0 is the last element. It names
that bit ``stage_valid[0]``, while synthesis names element k ``stage_valid[k]``. Registers
are paired by name, so each element is compared with its mirror. The gates of the entry
slots are enabled by ``stage_valid[3]`` (``lane_valid``), which accounts for the 5,760
slot registers, and ``slot_busy`` and ``slot_rf_ready`` feed the issue interlock, which
reaches most of the decoder's control and the macros' ``csb1``.

On a small design the check gets over the wrong names, by taking a vector with a reset as
a recoded state machine or by pairing registers by their behaviour. It keeps the
behavioural pairing only where that proof is complete. A minimal design without a clock
gate shows this: an 8-stage shift of ``logic stage [8]`` with a reset, beside a registered
16-bit product whose points rest on random cycles::

    FAIL  rtl          3 of 5 items passed, 40 s
            fail outputs: 1 of 33 outputs differ from the RTL: result
            fail registers: 8 of 40 registers' next states differ from the RTL: stage[0],
            stage[1], stage[2], stage[3], stage[4] and 3 more

With a clock gate added that is enabled by ``stage[7]``, the two registers behind it
differ as well (``held[0]``, ``held[1]``). Declared packed (``logic [7:0] stage``), both
designs pass.

3 Fix
=====

The clock-gate wrapper needs no change. The one-bit unpacked arrays of the decoder are to
be declared as packed vectors. Every use indexes a single element and needs no change.

========================= ================================ ==================================
File                      RTL now                          Proposed
========================= ================================ ==================================
``rtl/ldpc_core.sv``      ``logic slot_busy [SLOTS]``      ``logic [SLOTS-1:0] slot_busy``
``rtl/ldpc_core.sv``      ``logic b_slot_busy [B_SLOTS]``  ``logic [B_SLOTS-1:0] b_slot_busy``
``rtl/ldpc_core.sv``      ``logic slot_rf_ready [SLOTS]``  ``logic [SLOTS-1:0] slot_rf_ready``
``rtl/ldpc_core.sv``      ``logic stage_valid [4]``        ``logic [3:0] stage_valid``
``rtl/ldpc_core.sv``      ``logic fill_capture [2]``       ``logic [1:0] fill_capture``
``rtl/ldpc_cn_store.sv``  ``logic issued_valid [2]``       ``logic [1:0] issued_valid``
``rtl/ldpc_load.sv``      ``logic buffer_pending [2]``     ``logic [1:0] buffer_pending``
``rtl/ldpc_load.sv``      ``logic buffer_rmw [2]``         ``logic [1:0] buffer_rmw``
``rtl/ldpc_load.sv``      ``logic stage_valid [2]``        ``logic [1:0] stage_valid``
``rtl/ldpc_output.sv``    ``logic capture [2]``            ``logic [1:0] capture``
``rtl/ldpc_ap_source.sv`` ``logic pending_valid [2]``      ``logic [1:0] pending_valid``
========================= ================================ ==================================

``rtl/ldpc_ap_source.sv`` belongs to the final revision only.

4 Before and after
==================

Both columns are RTL checks of run d05 on the base revision's synthesized netlist, with a
copy of the block's configuration and ``-j 4``. The second used a copy of the RTL with the
arrays of section 3 packed. The random runs follow only a proof without differences.

================================= ======================== ========================
Figure                            RTL as committed         Arrays packed
================================= ======================== ========================
Synthesized cells                 88,684                   88,368
Registers that differ             9,720 of 21,128          0 of 21,147
Macro inputs that differ          5 of 590                 0 of 590
Points on random cycles only      not reached              60 of 64,148
Differences in 64 random runs     not reached              0 (20,000 cycles each)
Verdict of the check              FAIL (1086 s)            PASS (2809 s)
================================= ======================== ========================

With the arrays packed, the pass reads::

    PASS  rtl          7 of 7 items passed, 2809 s
            pass registers: 21087 of 21147 registers' next states proved equal to the RTL
            pass macros: 590 of 590 macro inputs proved equal to the RTL
            pass random: 0 differences from the RTL in 64 random runs of 20000 cycles

5 Open
======

The change of section 3 was made only in a copy of the RTL outside the repository.
Synthesis of that copy gives 316 cells fewer, which was not looked into. The copy was not
placed, routed or signed off as a whole, and the final revision was not run. The RTL check
was not run on a routed netlist of either form. On the copy, the bench passed (14 of 14
items, 1,370 cycles an iteration as recorded), while the equivalence proofs of ``make ci``,
gate simulation, coverage and mutants were not run. The pending row still gives the old
reason.
