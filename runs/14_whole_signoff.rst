Whole sign-off run of release 1.3
=================================

A fresh clone of commit ``86af43d`` ran ``make signoff
SIGNOFF_FLAGS=--record`` from 20:00 to 20:46 (45 min 44 s). The target
built route-F1 (trial F1-H of the run record *Spare cells on route-F1*)
from the frozen sources, the patched copy under ``build/eco/src``, its
synthesis, the patch netlist and the metal-only ECO stage (eco2-G, run
record *ECO 1 on metal only*), and both GDS files. It then ran the sign-off
command on ``dhole_ire`` (route-F1) and on ``dhole_ire_eco1`` (eco2-G) side
by side, seven cores each, and the project's own checks of both layouts
after them. The clone lay where no locked limits are beside it, so the lock
check of both configurations was not applicable in this run;
``signoff lock`` on another clean checkout of ``86af43d``, beside the
locked limits, gave ``LOCK PASS`` (17 of 17 locked files unchanged, no
pending row outside the locked list). The final DEF of eco2-G that main
builds equals the clone's byte for byte.

The verdicts were::

    SIGNOFF PASS dhole_ire: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dhole_ire_eco1 (not signed off): 25 passed; open: slack, electrical, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

Route-F1 is signed off. The metal-only ECO is not: its three open checks
are the pending rows ``dhole_ire_eco1:slack``,
``dhole_ire_eco1:electrical`` and ``dhole_ire_eco1:goals:setup_slack_ns``::

    OPEN  electrical   11 of 13 items passed, 330 s
            fail slew/func/SS: 14 pins over; worst spare_c5r0_28/SI 0.4113 ns (at most 0.32), spare_c2r6_15/A 0.397 ns (at most 0.32)
            fail slew/shift/SS: 14 pins over; the same pins
    OPEN  slack        34 of 36 items passed, 334 s
            fail setup/func/SS: -0.24184 ns (at least 0), rp_drs_tag[10] to spare_c5r2_29/ENA; 39 of 30260 endpoints miss, by 2.558 ns in all
            fail setup/func/TT: -0.013013 ns (at least 0), rp_drs_tag[10] to spare_c5r2_29/ENA; 1 of 30260 endpoints miss, by 0.01301 ns in all
    OPEN  goals        11 of 12 items passed, 0 s
            fail setup_slack_ns: -0.24184 (at least 0.03)

Every other check passed on both: design, bench, coverage (100% of lines
and branches by the design's own bench), mutants (survivors 26 or 27 and
110, as before), gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, drc (28,804 and 29,264 stock
markers on 50 of 247 windows), lvs, corners, parasitics, clocks, sdc,
constrained and exceptions; on the ECO layout also frozen (9 of 9, with
M7, M8 and M9 held) and the goals cells_added, cells_removed, cells_resized
and cells_moved at 0 each, and hold at FF (+5.8 ps against +2.3 ps). The
record check wrote both configurations' 17 figures to ``runs/signoff.csv``.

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

During those checks make ran the ECO stage again five times, although no
input had changed, and each run wrote the same layout. The stage's copy of
the chain list kept the base file's older date; commit ``7cca055``, after
this run, touches the copy and stamps the stage's setup margin by content,
and make then leaves the stage alone.

CI (``.ci/run``, with an empty HOME) passed on a fresh clone of ``dda1bc6``
in 5 min 47 s; the commits between ``86af43d`` and it change only the
integration tables' script, a cell-area report and docs.

Route-F1 against route-E1
-------------------------

Route-E1's figures are those of release 1.2's whole run (run record
*Whole sign-off run of release 1.2*); route-F1's are this run's. Release
1.1's own targets, which count against release 1.0 (route-D1), stand in
the last column.

.. list-table::
   :header-rows: 1
   :widths: 20 24 28 28

   * - Figure
     - Route-E1 (release 1.1)
     - Route-F1 (release 1.3, F1-H)
     - Release 1.1's target
   * - setup, func at SS, worst path
     - +45.0 ps, ``u_ingress.u_rwd_skid.out_valid`` to
       ``u_steer.s_old_way[2]``
     - +40.0 ps, ``u_live_writes.outstanding[8]`` to
       ``u_live_writes.outstanding[14]`` (release 1.3: at least +30 ps, met)
     - at least +30 ps: met
   * - hold at FF, worst path
     - +4.6 ps, ``u_steer.e_data[392]`` to a copy-buffer write data pin
     - +5.9 ps, ``u_held_queue.g_entry[13].addr_q[0]`` to
       ``u_held_queue.g_entry[3].tag_q[12]/SI`` (release 1.3: at least
       +2.3 ps, met)
     - at least release 1.0's +2.3 ps: met
   * - power in the workload
     - 56.306 mW
     - 56.466 mW (release 1.3: at most 56.406 mW, missed by 0.060 mW)
     - below 56.315 mW: missed
   * - cell area (without fill, taps and register files)
     - 9,691.9 µm²
     - 9,904.6 µm², of which spare and tie cells 173.2 µm² (1.75%, 1,436
       cells)
     - below 9,732.3 µm²: missed
   * - wire length
     - 562,294 µm
     - 562,790 µm
     - below 552,120 µm: missed
   * - hold cells by class
     - 2,384: port inputs 2,107, scan inputs 253, register to register 22,
       macro write data 1, macro address 1
     - 3,204: port inputs 2,510, scan inputs 369, macro write data 308,
       register to register 16, macro address 1
     - at most 1,200: missed
   * - clock slew (worst clock pin, TT) and port-register skew (SS)
     - 31.2 ps; 12.9 ps
     - 52.1 ps (at most 60); 21.3 ps (at most 47.2)
     -
   * - instances, with taps and register files (standard cells alone)
     - 66,677 (61,813)
     - 69,244 (64,380)
     - to fall by the hold cells spared: missed

The spares cost area and power: the 1,383 spares and their 53 tie cells
are 1.75% of the cell area, and the spare gates' clock pins load the
``core_clk`` leaves (run record *Spare cells on route-F1*, *Power*). The
tree came out with a slower worst slew and 8 ps more port-register skew
than route-E1's, both inside their limits. Route-F1's 9 ps hold margin and
its setup repair to 30 ps on the extracted wires added hold cells (2,900 to
3,204) and about 0.01 mW. The copy-buffer write data pins take 308 hold
cells where route-E1 had one: on the spared placement their clock gates
sit at other leaf levels (trials F1-D and F1-E of that record).

ECO 1 on metal only against eco1-D
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 26 30 24

   * - Figure
     - eco1-D (release 1.2)
     - eco2-G (release 1.3, open)
     - Release 1.1's target
   * - setup, func at SS, worst path
     - +44.5 ps, ``u_ingress.u_rwd_skid.out_valid`` to
       ``u_steer.s_old_way[2]``
     - -241.8 ps, ``rp_drs_tag[10]`` to ``spare_c5r2_29/ENA`` (39
       endpoints; floor +30 ps missed)
     - at least +30 ps: missed
   * - hold at FF, worst path
     - +4.6 ps, as route-E1
     - +5.8 ps, as route-F1
     - met
   * - power in the workload
     - 56.376 mW
     - 56.492 mW (release 1.3: at most 56.376 mW, missed)
     - below 56.315 mW: missed
   * - cell area
     - 9,725.0 µm²
     - 9,904.6 µm² (unchanged from route-F1); spares used 49.4 µm²
       (407 cells), unused with the tie cells 123.8 µm² (1,029 cells)
     - missed
   * - wire length
     - 566,921 µm
     - 575,409 µm
     - missed
   * - hold cells by class (cells named as hold cells)
     - 2,392: port inputs 2,112, scan inputs 256, register to register
       22, macro write data 1, macro address 1
     - 3,204: port inputs 2,510, scan inputs 368, macro write data 308,
       register to register 16, macro address 1, output ports 1; the
       ECO's own 3 hold buffers are spares
     - missed
   * - clock slew (TT) and port-register skew (SS)
     - 40.9 ps; 12.9 ps
     - 52.1 ps; 22.0 ps
     -
   * - instances, with taps and register files (standard cells alone)
     - 66,949 (62,085)
     - 69,244 (64,380)
     - missed
   * - cells added, removed, resized, moved
     - 272, 0, 0, 0
     - 0, 0, 0, 0
     -
   * - nets rerouted, layers changed
     - 585
     - 681 (sign-off's count); M2 to M6 and vias VIA12 to VIA56;
       M1, M7, M8, M9 and every special net unchanged (``make
       eco-layers``)
     -
   * - spares left unused
     - (no spares)
     - 976 of 1,383 (70.6%); lowest master BUFx4 at 37.0% (10 of 27),
       AO22x1 at 42.0% (release 1.3: half of all and a third of each, met)
     -

The figures of eco1-D are from release 1.2's whole run and from the run
record *ECO 1 on route-E1 (release 1.2)*; the hold cells of route-F1 and
eco2-G are from ``make hold-cells`` and ``make eco-hold-cells`` on main's
build of ``86af43d``'s layouts, and the cell areas from ``make
cell-area``, which read the final DEFs with the spare lists. Release 1.3's
targets for the ECO layout that stay missed are setup (-241.8 ps against
+30 ps) and power (56.492 mW against 56.376 mW); the cause of each is in the
run record *ECO 1 on metal only* and in ``signoff/pending``.

Not checked here
----------------

The lock check ran on a separate checkout, not inside this run. The hand-off
views were built on main's build of the same layouts (``make handoff``:
read-back within 2.12 ps, LEF check passing and failing as it must); the
release 1.2 views of eco1-D were not built again. DRC covered 50 of 247
windows, and LVS traced metal to the cells' pins without device
extraction, as in every release.
