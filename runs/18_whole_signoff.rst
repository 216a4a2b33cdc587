Whole sign-off run of eco2-K2
=============================

A fresh clone of commit ``fd503dd`` ran ``make signoff
SIGNOFF_FLAGS=--record`` from 06:18 to 07:08 (49 min). The target built route-F1 (the
same base as before) from the frozen sources, the patched copy under
``build/eco/src``, its synthesis, the patch netlist and the metal-only ECO
stage, now eco2-K2 (run record *ECO 1 on metal only*: eco2-K with a slow
net's INVx1 driver moved to a free INVx3 spare after routing), and both GDS
files. It then ran the sign-off command on ``dhole_ire`` (route-F1) and
``dhole_ire_eco1`` (eco2-K2) side by side, and the project's own checks of
both layouts after them. The clone lay where no locked limits are beside
it, so the lock check was not applicable in this run. The final DEFs of
both layouts equal those that main's build of ``fd503dd`` wrote, byte for
byte.

The verdicts were::

    SIGNOFF PASS dhole_ire: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dhole_ire_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Both configurations are signed off. Route-F1's figures are as before
(setup +40.0 ps, hold +5.9 ps, 56.466 mW). The items of the timing and
electrical checks on the ECO layout read::

    setup/func/SS              0.035577 ns, u_held_queue.out_write$_DFFE_PP_/QN to u_steer.s_new_way[1]$_DFF_P_/D
    hold/func/FF               0.005989 ns, u_held_queue.g_entry[13].addr_q[0]$_DFF_P_/QN to u_held_queue.g_entry[3].tag_q[12]$_DFF_P_/SI
    slew/func/SS               0 pins over; worst spare_c5r4_10/B 0.2938 ns (at most 0.32)
    port_skew/func/SS/core_clk 0.033408 ns (at most 0.04715), spare_c5r3_34/CLK at 0.3184, mean 0.285; 0 of 3864 port registers over

Every check passed on both: design, bench, coverage, mutants (survivors 26
or 27 and 110, as before), gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, electrical, slack, clocks, sdc, constrained and exceptions; on
the ECO layout also frozen (9 of 9, with M7, M8 and M9 held) and the goals,
cells_added, cells_removed, cells_resized and cells_moved at 0 each and
setup at least +30 ps. The record check wrote both configurations' 17
figures to ``runs/signoff.csv``.

The project's own checks after the command::

    signoff: route-F1
    SCAN FLUSH PASS: 17 chains, 1867 shift cycles
    RESET XCHECK PASS
    RESET XCHECK PASS
    result: PASS, 0 violations
    SLVT share 6.4% of 64380 instances, limit 25%
    SPARE LIST PASS
    spare_list: FAIL spare_c0r0_33 is missing from the DEF (the self-test's cut copy, as it must)
    signoff: ECO 1
    SCAN FLUSH PASS: 17 chains, 1867 shift cycles
    RESET XCHECK PASS
    RESET XCHECK PASS
    result: PASS, 0 violations
    SLVT share 6.4% of 64380 instances, limit 25%
    SPARE LIST PASS
    mutants: 16 of 16 caught

ECO 1 on metal only against eco1-D
----------------------------------

Route-F1's figures against route-E1 are those of the run record *Whole
sign-off run of release 1.3*, unchanged. The ECO layouts:

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 24 14

   * - Figure
     - eco1-D (release 1.2)
     - eco2-K (run record *Whole sign-off run of eco2-K*)
     - eco2-K2 (this run)
     - Release 1.1's target
   * - setup, func at SS, worst path
     - +44.5 ps
     - +35.6 ps
     - +35.6 ps, ``u_held_queue.out_write`` to ``u_steer.s_new_way[1]``
       (floor +30 ps met)
     - met
   * - hold at FF, worst path
     - +4.6 ps
     - +6.0 ps
     - +6.0 ps, ``u_held_queue.g_entry[13].addr_q[0]`` to a scan input
       (floor +2.3 ps met)
     - met
   * - slew at SS
     - within 320 ps
     - 7 pins over, worst 366 ps
     - 0 pins over, worst 294 ps
     -
   * - power in the workload
     - 56.376 mW
     - 56.503 mW
     - 56.503 mW (release 1.3: at most 56.376 mW, missed)
     - below 56.315 mW: missed
   * - cell area
     - 9,725.0 µm²
     - 9,904.6 µm²
     - 9,904.6 µm² (unchanged from route-F1); 419 spares used, 964 unused
     - missed
   * - wire length
     - 566,921 µm
     - 575,630 µm
     - 575,690 µm
     - missed
   * - hold cells (cells named as hold cells)
     - 2,392
     - 3,204
     - 3,204, as route-F1; the ECO's own 3 hold buffers are spares
     - missed
   * - clock slew (TT) and port-register skew (SS)
     - 40.9 ps; 12.9 ps
     - 52.1 ps; 33.4 ps
     - 52.1 ps (at most 60); 33.4 ps (at most 47.2), at the flags' spare
       flop
     -
   * - instances, with taps and register files
     - 66,949
     - 69,244
     - 69,244 (no cell added)
     - missed
   * - spares unused after the ECO
     - (no spares)
     - 964 of 1,383 (69.7%), lowest BUFx4 33.3%
     - 964 of 1,383 (69.7%), lowest BUFx4 33.3% (targets half and a third:
       met)
     -

The ECO stage rerouted 618 nets in its last round, on M2 to M6 with the
vias VIA12 to VIA56 (``make eco-layers`` on main's build of the same
layout); M7, M8, M9 and the special nets are unchanged, shape for shape.

Not run here
------------

The hold-cell count of the ECO layout was not measured with ``make
eco-hold-cells``; the figure above adds the stage's own report (3 spare
hold buffers) to route-F1's count, since the ECO adds no cell. The hand-off
views, their read-back and the generated tables of the integration notes
were built on main's build of the same layouts, not in this run.
