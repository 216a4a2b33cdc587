Whole sign-off run of eco2-H
============================

A fresh clone of commit ``210249c`` ran ``make signoff
SIGNOFF_FLAGS=--record`` from 23:24 to 00:10 (46 min 9 s). The target built
route-F1 (the same base as in the run record *Whole sign-off run of
release 1.3*) from the frozen sources, the patched copy under
``build/eco/src``, its synthesis, the patch netlist and the metal-only ECO
stage, now trial eco2-H (run record *ECO 1 on metal only*, *Timing-driven
assignment (eco2-H)*), and both GDS files. It then ran the sign-off command
on ``dhole_ire`` (route-F1) and ``dhole_ire_eco1`` (eco2-H) side by side,
seven cores each, and the project's own checks of both layouts after them.
The clone lay where no locked limits are beside it, so the lock check was
not applicable in this run; ``signoff lock`` on a clean checkout of
``857b391`` beside the locked limits gave ``LOCK PASS`` (0 of 17 locked
files missing or changed, no pending row outside the locked list). The
commits between ``210249c`` and ``857b391`` change docs, records, the
generated tables of the integration notes, the label of ``make
eco-port-arcs`` and the reasons of the pending rows. The ECO stage ran once,
and its final DEF equals the one that main's build of ``210249c`` wrote,
byte for byte.

The verdicts were::

    SIGNOFF PASS dhole_ire: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dhole_ire_eco1 (not signed off): 25 passed; open: slack, electrical, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

Route-F1 is signed off with the same figures as in release 1.3's first
whole run (setup +40.0 ps, hold +5.9 ps, 56.466 mW). The metal-only ECO
is not: its three open checks are the pending rows
``dhole_ire_eco1:slack``, ``dhole_ire_eco1:electrical`` and
``dhole_ire_eco1:goals:setup_slack_ns``::

    OPEN  electrical   11 of 13 items passed, 181 s
            fail slew/func/SS: 7 pins over; worst spare_c1r7_37/SI 0.4034 ns (at most 0.32), spare_c5r0_28/SI 0.3939 ns (at most 0.32)
            fail slew/shift/SS: 7 pins over; the same pins
    OPEN  slack        35 of 36 items passed, 185 s
            fail setup/func/SS: -0.072462 ns (at least 0), spare_c1r2_30/QN to spare_c0r1_31/D; 14 of 30260 endpoints miss, by 0.5916 ns in all
    OPEN  goals        11 of 12 items passed, 0 s
            fail setup_slack_ns: -0.072462 (at least 0.03)

(The bracketed reasons that the log adds to each line are those of the
pending rows at ``210249c``, which still named eco2-G's figures; ``857b391``
brings them up to date.) The worst path runs from ``copy_write_errors[10]``
to ``copy_write_errors[5]`` of the write count. Setup at TT and FF, output
setup and every hold check pass; the worst output setup path is now
``u_response.u_drs_input.in_ready`` to ``rp_drs_ready`` at +103.7 ps, since
that register also drives the patch's error decode.

Every other check passed on both: design, bench, coverage, mutants
(survivors 26 or 27 and 110, as before), gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc,
lvs, corners, parasitics, clocks, sdc, constrained and exceptions; on the
ECO layout also frozen (9 of 9, with M7, M8 and M9 held), the goals
cells_added, cells_removed, cells_resized and cells_moved at 0 each, and
hold at FF (+6.3 ps against +2.3 ps). The record check wrote both
configurations' 17 figures to ``runs/signoff.csv``.

The project's own checks after the command passed on both layouts::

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
     - eco2-G (first whole run)
     - eco2-H (this run)
     - Release 1.1's target
   * - setup, func at SS, worst path
     - +44.5 ps
     - -241.8 ps at 39 endpoints, ``rp_drs_tag[10]`` to the flags' gate
     - -72.5 ps at 14 endpoints (0.592 ns in all), ``copy_write_errors[10]``
       to ``copy_write_errors[5]``; TT met (floor +30 ps missed)
     - at least +30 ps: missed
   * - hold at FF, worst path
     - +4.6 ps
     - +5.8 ps
     - +6.3 ps, ``u_steer.e_data[170]`` to a copy-buffer write data pin
     - met
   * - slew at SS
     - within 320 ps
     - 14 pins over, worst 411 ps
     - 7 pins over, worst 403 ps: 4 on the output net of
       ``copy_write_errors[10]``, 3 on scan links of the chain tails
     -
   * - power in the workload
     - 56.376 mW
     - 56.492 mW
     - 56.491 mW (release 1.3: at most 56.376 mW, missed)
     - below 56.315 mW: missed
   * - cell area
     - 9,725.0 µm²
     - 9,904.6 µm²; spares used 49.4 µm² (407 cells)
     - 9,904.6 µm² (unchanged from route-F1); spares used 49.4 µm² (409
       cells), unused with the tie cells 123.8 µm² (1,027 cells)
     - missed
   * - wire length
     - 566,921 µm
     - 575,409 µm
     - 575,250 µm
     - missed
   * - hold cells by class (cells named as hold cells)
     - 2,392
     - 3,204
     - 3,204: port inputs 2,510, scan inputs 369, macro write data 308,
       register to register 16, macro address 1; the ECO's own 2 hold
       buffers are spares
     - missed
   * - clock slew (TT) and port-register skew (SS)
     - 40.9 ps; 12.9 ps
     - 52.1 ps; 22.0 ps
     - 52.1 ps (at most 60); 33.5 ps (at most 47.2), at the flags' spare
       flop, which a port now reaches
     -
   * - instances, with taps and register files (standard cells alone)
     - 66,949 (62,085)
     - 69,244 (64,380)
     - 69,244 (64,380)
     - missed
   * - cells added, removed, resized, moved
     - 272, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     -
   * - nets rerouted, layers changed
     - 585
     - 681
     - 588 in the stage's last round; M2 to M6 and vias VIA12 to VIA56; M1,
       M7, M8, M9 and every special net unchanged (``make eco-layers``)
     -
   * - spares used, unused
     - (no spares)
     - 407, 976 (70.6%); lowest master BUFx4 at 37.0%
     - 409, 974 (70.4%); lowest master BUFx4 at 37.0% (10 of 27),
       AOI21x1 at 50.6% (release 1.3: half of all and a third of each, met)
     -

The figures of eco1-D are from release 1.2's whole run; those of eco2-G from
release 1.3's first whole run (run record *Whole sign-off run of release
1.3*). The hold cells of eco2-H are from ``make eco-hold-cells``, its cell
areas from ``make cell-area`` and its changed layers from ``make
eco-layers``, on main's build of ``210249c``, whose ECO DEF equals the
run's. The ECO used 346 spares for the patch's 324 cells (its 3 clock gates
apart, and 25 answer gates each made of an AOI21x1 and an INVx3), 17 spare
clock gates, 9 port buffers, 25 buffers for slew and load, 10 repeaters for setup and 2
hold buffers, and moved 3 patch gates to other spares.

Not checked here
----------------

The lock check ran on a separate checkout, not inside this run. The hand-off
views of eco2-H were built on main's build of the same layout (``make
handoff``: read-back within 0.01 ps on its 18 arcs, LEF check passing and
failing as it must, the LEF equal to route-F1's). DRC covered 50 of 247
windows, and LVS traced metal to the cells' pins without device
extraction, as in every release.
