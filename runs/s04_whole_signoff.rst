.. ============================================================================
.. s04_whole_signoff.rst: whole sign-off of both revisions, excerpts
.. ============================================================================

==================================================
s03 and s04 Whole sign-off of both revisions
==================================================

Runs s03 (final revision, layout of run r31) and s04 (base, layout of run r35) are whole
runs of ``signoff run signoff/takin_l1d.toml -D revision=... --record`` on the flow of
commit 921de6e, both modes and all three corners. They took about 66 and 69 minutes.
The lines below are excerpts of their output: the verdicts, and the first failing item of
each check that did not pass, with the pending reasons cut off.

1 Verdicts
==========

::

   s04: SIGNOFF OPEN takin_l1d-base (not signed off): 24 passed; open: rtl, antenna, drc,
        slack, clocks, electrical; not applicable: rebuilt, levels, faults, record
   s03: SIGNOFF FAIL takin_l1d-final (not signed off): 24 passed; failed: drc; open: rtl,
        antenna, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

Run s03's drc failure was the pending row of the base's npc.2 spacings, under which nothing
failed in the final revision; the row now names the base alone (``takin_l1d-base:drc``).

2 Base revision (s04)
=====================

::

   OPEN  antenna      0 of 1 items passed, 484 s
           fail nets: 153 nets break an antenna rule: fft_cell[19] on met4 at hold8702/A
           (ratio 8461.33, at most 2773.88), fft_cell[5] on met4 at hold8680/A (ratio 4278.99,
           at most 2773.88), ...
   OPEN  electrical   6 of 19 items passed, 788 s
           fail slew/func/ss_100C_1v60: 8612 pins over; worst rebuffer1/A 9.067 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1444 pins over; worst rebuffer7242/Y 919.9 fF
           (at most 501.7)
   OPEN  slack
           fail setup/func/ss_100C_1v60: -4.0437 ns (at least 0), u_ldpc.state[2]$_DFFE_PN0P_/Q
           to u_ldpc.u_load.position[6]$_DFFE_PN0P_/D; 1749 of 42837 endpoints miss
           fail output_hold/func/ff_n40C_1v95: -0.20599 ns (at least 0), u_reg.bresp_q[0]$_SDFFE_PP0P_/Q
           to s_axil_bresp[0]; 40 of 133 endpoints miss
           fail setup/scan_shift/ss_100C_1v60: -7.8904 ns (at least 0), axil_rst_n to
           u_reg.threshold[10]$_SDFFE_PP1P_/D; 238 of 42805 endpoints miss
   OPEN  clocks       14 of 16 items passed, 1334 s
           fail slew/func/tt_025C_1v80: 195.3 ps (at most 150),
           u_ldpc.u_ldpc_llr4.read_data[25]$_DFFE_PP_/CLK; 2389 of 21147 pins over
   OPEN  rtl          4 of 6 items passed, 2615 s
           fail registers: 9718 of 21128 registers' next states differ from the RTL: ...
   OPEN  drc          3 of 4 items passed, 4117 s
           fail rule/npc.2: 3 of 'npc.2 : min. npc spacing, ...' at (340.78, 871.96),
           (1804.20, 72.32), (1554.88, 531.66)

3 Final revision (s03)
======================

::

   OPEN  antenna      0 of 1 items passed, 447 s
           fail nets: 149 nets break an antenna rule: fft_cell[10] on met4 at hold9524/A
           (ratio 4575.24, at most 2773.88), ...
   OPEN  electrical   6 of 19 items passed, 964 s
           fail slew/func/ss_100C_1v60: 9796 pins over; worst _557_/A 8.262 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1598 pins over; worst rebuffer4209/X 566.1 fF
           (at most 181.3)
   OPEN  slack        33 of 45 items passed, 979 s
           fail setup/func/ss_100C_1v60: -3.9897 ns (at least 0),
           u_ldpc.u_core.stage_step[3][56]$_DFF_P_/Q to u_ldpc.dirty$_DFFE_PN0P_/D; 962 of
           43464 endpoints miss
           fail output_hold/func/ff_n40C_1v95: -0.17107 ns (at least 0),
           u_reg.bresp_q[0]$_SDFFE_PP0P_/Q to s_axil_bresp[0]; 41 of 133 endpoints miss
           fail setup/scan_shift/ss_100C_1v60: -5.1042 ns (at least 0), rst_n to
           u_reg.clear_counters$_SDFF_PP0_/D; 261 of 43434 endpoints miss
   OPEN  clocks       13 of 16 items passed, 1525 s
           fail port_skew/func/ss_100C_1v60/clk: 0.54682 ns (at most 0.5); 3 of 201 port
           registers over
           fail slew/func/tt_025C_1v80: 289.81 ps (at most 150); 10577 of 21455 pins over
   OPEN  rtl          4 of 6 items passed, 3287 s
           fail registers: 9721 of 21437 registers' next states differ from the RTL: ...
   PASS  lvs          10 of 10 items passed, 2638 s
   PASS  ir           2 of 2 items passed, 2158 s   (0.23661 %, 4.26 mV)

4 Antenna check on the layouts of commit 9306e78
================================================

::

   a01 (base, r36):  OPEN  antenna  fail nets: 7 nets break an antenna rule: net4398 on met4
                     at u_peq.u_peq_cells0.u_macro/din0[10] (ratio 1077.87, at most 400.00), ...
   a02 (final, r37): OPEN  antenna  fail nets: 2 nets break an antenna rule: u_peq._3334_ on
                     met4 at u_peq.u_peq_cells0.u_macro/din0[1] (ratio 1586.27, at most 400.00),
                     u_peq._3628_ on met4 at u_peq.u_peq_cells0.u_macro/addr1[8] (ratio 2606.13)
