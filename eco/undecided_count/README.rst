.. ============================================================================
.. README.rst: the undecided-count ECO
.. ============================================================================

=====================
Undecided-count ECO
=====================

The RTL change of commit 7189872 (``undecided`` set at 64 undecided positions instead of
one, LDPC decoder specification, section 6.2) is brought into the routed layouts of
commit 990b32e (runs r108 and r109) by this ECO, which gives runs r112 (base) and r113
(final). A new layout of commit 7189872 (runs r110 and r111) needs none of it; the ECO
keeps the first global placement and the clock tree of r108 and r109, and with them the
starting utilization and the clock insertion delay (``runs/b03_undecided_ties.rst``).

Files
=====

===================== ======================================================================
File                  Content
===================== ======================================================================
undecided_count.sv    the new logic of ``ldpc_output``'s flag, cut at registers that the
                      layouts hold: the 6-bit count ``zero_total`` and the flag's next value
undecided_count.sdc   its constraints when synthesized alone
patch_netlist.py      the patch netlist as a Tcl list of cells
undecided_count.tcl   the ECO, on a netlist (``ECO_MODE=netlist``) or on the ECO stage's
                      database (``ECO_MODE=layout``)
===================== ======================================================================

The make targets are in ``tools/eco_undecided.mk``, used together with the Makefile, and
are outside CI.

Steps
=====

1. A build folder holds a routed layout of commit 990b32e: its synthesized netlist, its
   ECO stage's database after the slew and load rounds, the final stage and its scan
   chain list.
2. At commit 418bad8 or later, ``make -f Makefile -f tools/eco_undecided.mk REVISION=base
   eco_undecided`` synthesizes the patch, keeps the synthesized netlist as
   ``synth/synth_990b32e.v`` and writes the patched one as ``synth/synth.v``, keeps the ECO
   stage's database as ``7_eco_990b32e.odb`` and the chain list as
   ``scan_chains_990b32e.txt``, patches and routes the layout, and runs the final stage.
   Run again, it starts from the kept files.
3. ``eco_undecided_round`` is a slew and load round on sign-off's extraction, as
   ``make signoff_eco_round``, with the final stage run directly.
4. The checks on the final stage run with ``make -o BUILD/final/final.gds`` so that the
   flow's stamps, which follow the new RTL, do not rebuild the layout: ``check_clock``,
   ``check_scan``, ``views``; ``make xprop`` reads the RTL; ``scripts/check_revisions.py``
   runs directly on both DEFs and clock reports; then the whole sign-off.

What the ECO does
=================

- The D pin of ``u_ldpc.u_output.undecided`` leaves its cone. The registers
  ``zero_word[3:0]`` and ``zero_partial`` go, and so does every cell that is then left
  without a load (312 cells in the synthesized netlist, 321 in the routed layout of r109,
  repair buffers included). ``group == partial_group``, which the beat logic shares,
  stays.
- The 151 cells of the patch come in (6 registers). Its inputs are the Q nets of
  ``zero_lanes[39:0]``, ``zero_check``, ``undecided``, ``hd_valid``, ``u_output.state``,
  ``u_ldpc.state`` and ``u_bch.hd_request`` (``ldpc_output``'s ``start && state == IDLE``
  is ``hd_request && u_ldpc.state == IDLE && u_output.state == IDLE && !hd_valid``), and
  its output drives the D pin of ``undecided``. ``zero_total[5:0]`` take the names that
  synthesis gives them from the RTL.
- In the layout, ``zero_total[5:0]`` are scan registers (``sdfrtp_1``) in the place of
  ``zero_word[3:0]`` in their chain, clocked from the clock leaves of the five registers
  taken out and from that of ``undecided``. The chain closes where ``zero_partial``
  stood. The new cells start at the middle of the cells they join and are legalized, and
  every net that lost or gained a pin is routed again.
