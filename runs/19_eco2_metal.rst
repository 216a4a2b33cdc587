ECO 2 on metal only
===================

ECO 2 writes a copy write that the new target answers with an error again
(plan, *ECO 2: copy writes written again*). The stage ``flow/eco2.tcl`` is
ECO 1's metal-only stage on eco2-K2's routed database: it finds the nets that
the patch reads by their function in eco2-K2's netlist
(``eco/find_nets.py``), takes the spares that ECO 1 left into use through
the same assignment, repairs slew, setup and hold with further spares while
each master keeps a quarter of its spares, and reroutes the changed nets on
M2 to M6. ECO 2's trials are named rewrite-A, rewrite-B and so on, apart from
ECO 1's eco2-A to eco2-K2. Each started again from the same eco2-K2
database. The figures are the stage's extraction at SS (setup) and FF
(hold), and a trial was not signed off unless stated.

The patch takes the released redo gate's input with most setup slack
(``_053015_/C``, an AND3x4 whose output is the inverse of the redo term, 103
ps of slack at SS) and puts a NAND2 and an inverter of its own in front of
it, so that an error answer with budget left forces the redo term. The
function finder matched that net, the copy buffer's rewrite and mark
completions, the core reset and ECO 1's count clear on 4,096 random register
states each, and sign-off's equivalence then proved the whole netlist
(below).

Trials
------

rewrite-A had a 16-bit undefined-line count whose saturation sat in its
gates' enable, as ECO 1's counts have it, and took each tapped net from a
spare of ECO 1 first. The enable crossed the die through the AND of sixteen
bits to eight gates, and the clear came from ECO 1's clear root, a NAND2x1
with 240 ps of slew. Slew repair also took five BUFx4 where the quarter
allowed two, because the net splitter did not ask the spare budget:

::

    eco2: patch routed, setup -66.6 ps (10 ends), hold 8.3 ps (0 ends), slew 51, capacitance 0
    after repair setup -65.6 ps (9 ends), hold 8.1 ps (0 ends), slew 35, capacitance 1

rewrite-B narrowed the count to 8 bits (COPY_ERRORS[55:48], which halves its
flops and answer muxes, all of which sit 50 to 100 µm from the answer
registers because ECO 1 took the spares near them), moved the saturation of
both counts onto their data paths, so that a gate's enable is the clear or
the flag alone, and took the strongest driver for each tap. The strongest
clear was the last BUFx4 of ECO 1's clear tree, 220 ps after its root, and
patch synthesis, which took the clear as early, fed it into the increment's
carry chain: -204.6 ps at 15 ends.

rewrite-C declared the clear late to patch synthesis, so that it meets each
count bit at its last gate, and took the earliest driver of x2 or more:
+17.3 ps, hold +8.3 ps, slew 0. The worst path was the redo gate's own, with
the patch's NAND2 and INVx1 17 µm from the gate:

::

    _053014_/Y (AO21x1)      738.9
    spare_c2r4_03/Y (NAND2)  761.2
    spare_c2r4_00/Y (INVx1)  799.5
    _053015_/Y (AND3x4)      846.8
    ... u_copy_buffer.entry_state[41][1]/D   17.3 ps

rewrite-D made the inverter an INVx3 and weighs the two nets of the redo
term 16 times in the assignment: +22.3 ps, hold +8.3 ps, slew 0, with the
worst path a released one (``u_steer.rwd_turn`` to ``u_steer.s_new_way[1]``).

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 12 46

   * - Trial
     - Setup (SS)
     - Hold (FF)
     - Slew misses
     - Change
   * - rewrite-A
     - -65.6 ps
     - +8.1 ps
     - 35
     - first run
   * - rewrite-B
     - -204.6 ps
     - +7.5 ps
     - 14
     - 8-bit count, saturation on the data paths, strongest taps
   * - rewrite-C
     - +17.3 ps
     - +8.3 ps
     - 0
     - clear late in patch synthesis, earliest strong taps
   * - rewrite-D
     - +22.3 ps
     - +8.3 ps
     - 0
     - INVx3 in the redo term, its nets weigh 16

Sign-off of rewrite-D
---------------------

rewrite-D first went through every check but the bench group (the testbench
patch was not ready) with ``--only``: structure, equivalence with
the RTL of both patches (equiv and rtl), frozen (9 of 9 with M7 to M9 held),
slack (setup +34.6 ps at SS, hold +6.1 ps at FF), electrical, placement,
grid, routing, LVS, DRC, IR, power (56.513 mW against at most 56.523 mW),
clocks (port-register skew 34.0 ps), crossings, parasitics, corners, sdc and
macros passed. The whole run of release 1.4 then gave SIGNOFF PASS for it
with the same figures (run record *Whole sign-off run of release 1.4*).

Spares
------

rewrite-D takes 141 spares that ECO 1 left: 107 for the patch's gates and
flops, 8 clock gates for its 8 register groups and 26 repeaters and hold
buffers. 823 of the 1,383 spares (59.5%) stay unused, and BUFx4 keeps 7 of
27, exactly the quarter. Three spares of ECO 1 change their wiring: ID bit
32's AO22x1 (``spare_c3r4_11``) reads the inverted scan enable on B1, so that
the bit reads 1 for revision 3, and ECO 1's count select ``eco1_counts_se0``,
whose INVx3 driver is the nearest of the four to answer bits 48 to 55, takes
their eight SE pins as more loads (16 in all).
