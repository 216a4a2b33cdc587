Whole sign-off run on route-E1 (release 1.1)
============================================

A fresh clone of commit ``0473cad`` was built to GDS with ``make gds
final-picture`` (23:23 to 23:28), and ``make signoff SIGNOFF_FLAGS=--record``
then ran the whole sign-off command and the project's own checks on it
(23:28 to 01:24). The layout is route-E1: route-D1's netlist, floorplan and
placement with the clock structure of release 1.1 (run record *Clock
structure of release 1.1*). Its final DEF is byte for byte that of the trial
that the clock-structure record reports as route-E1. ``make handoff``,
``make hold-cells`` and ``make hold-correlation`` ran on the same checkout
while the command ran, and CI ran on a clone of a later commit with the same
design files. The timing audit took 6,905 s, against 5,849 s in release 1.0's
run, with those jobs beside it.

The verdict was SIGNOFF PASS::

    SIGNOFF PASS dhole_ire: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - function
     - design, bench (12 runs), coverage (900 of 900 lines, 417 of 417
       branches), mutants (29 of 30, 19 of 20 in control; survivors 26 and
       110 as before) and gatesim pass
   * - logic
     - size (52,080 cells in synthesis), equiv, rtl, structure and crossings
       pass
   * - layout
     - placement (56.4% utilization), macros, grid, routing, power
       (56.3 mW, 40.1 mW of it in the macros) and ir (VDD 2.36%, VSS 2.31%)
       pass; antenna N/A, the kit has no antenna rules
   * - decks
     - drc passes (27,011 markers, all in 15 rules that stock blocks break
       too, on 50 of the die's 247 windows), lvs passes
   * - timing
     - corners, parasitics, slack (36 of 36), electrical (13 of 13), clocks,
       sdc, constrained and exceptions pass
   * - project
     - lock and goals pass, the locked die area among them; record wrote 17
       figures to ``runs/signoff.csv`` (N/A in the recording run)

Timing lines from the report::

    setup/func/SS   0.045048 ns, u_ingress.u_rwd_skid.out_valid$_DFF_P_/QN to u_steer.s_old_way[2]$_DFF_P_/D
    hold/func/FF    0.004583 ns, u_steer.e_data[392]$_DFF_P_/QN to u_copy_buffer.g_slice[6].u_slice.u_macro/wdata_in[8]
    setup/shift/SS  4.3172 ns, core_rst_n to u_done_map.cursor_next[0][54]$_DFFE_PP_/D
    hold/shift/FF   0.004583 ns, the same macro input as in func
    port_skew/func/SS/core_clk  0.012869 ns (at most 0.04715), 0 of 3870 port registers over
    slew/func/TT    31.231 ps (at most 60)

The project's own checks that follow in ``make signoff`` all passed on the
final netlist and DEF, and each printed its verdict in the run's log: the
scan flush (17 chains, 958 bits shifted through each), the four-state reset
check on the RTL and the netlist, the rule report and the SLVT share::

    reserved tracks: 37813 block shapes on M7, 0 on a reserved track
    clock layers: 0 shapes off M5/M6 beyond 1.00 um of a pin's cell
    padding: 30236 listed cells placed, 0 closer than 1 site (0.054 um) to a neighbour
    result: PASS, 0 violations
    SLVT share 4.4% of 61813 instances, limit 25%

Release 1.1's targets
---------------------

``make release-targets`` on this run::

    target                                         bound   release 1.0        this run   verdict
    hold cells                             at most 1,200         3,027           2,384   MISSED
    instances, fall against hold cells       fall >= 643        67,326  66,677 (649)     met
    hold at FF (ps)                              >= +2.3          +2.3            +4.6   met
    setup, func at SS (ps)                      >= +30.0         +36.1           +45.0   met
    power (mW)                                     lower        56.315          56.306   met
    cell area (um2)                                lower       9,732.3         9,691.9   met
    wire length (um)                               lower       552,120         562,294   MISSED
    release-targets: 5 of 7 met

The two misses stand in ``signoff/pending`` with their cause. Setup rose
above release 1.0's, so no path has to be named for it. The power fell by
only 0.009 mW. The combinational power fell 0.094 mW with the hold cells,
while the switching power rose 0.050 mW with the longer scan seams and the
clock power 0.046 mW with the write gates' longer clock nets.

.. list-table:: Against the whole run of release 1.0
   :header-rows: 1

   * - Figure
     - route-D1 (1.0)
     - route-E1 (1.1)
   * - Hold cells
     - 3,027
     - 2,384
   * - Instances with taps and macros
     - 67,326
     - 66,677
   * - Setup, func at SS
     - +36.1 ps
     - +45.0 ps
   * - Hold at FF
     - +2.3 ps
     - +4.6 ps
   * - Cell area (without macros)
     - 9,732.3 µm²
     - 9,691.9 µm²
   * - Power
     - 56.315 mW
     - 56.306 mW
   * - Wire length
     - 552,120 µm
     - 562,294 µm
   * - IR drop, VDD and VSS
     - 2.36%, 2.31%
     - 2.36%, 2.31%
   * - SLVT share
     - 8.2% of 62,462
     - 4.4% of 61,813
   * - Port skew at SS
     - 11.0 ps
     - 12.9 ps
   * - DRC markers in stock rules
     - 27,183
     - 27,011

Hold correlation
----------------

``make hold-correlation`` on this checkout, estimate less reference (ps)::

    groute_placement against route_extracted
    estimate less reference, ps: min -14.1, 1% -5.2, median -0.1, 99% +10.8, 99.9% +21.5, max +31.0
    near endpoints (reference under 20 ps) 5620: median +0.1, 99% +6.7, max +27.4
    groute_global against route_extracted
    estimate less reference, ps: min -12.5, 1% -5.8, median -0.1, 99% +7.2, 99.9% +12.9, max +19.1
    near endpoints (reference under 20 ps) 5620: median +0.2, 99% +6.2, max +10.2
    final_extracted against final_signoff
    estimate less reference, ps: min -6.7, 1% -0.8, median +0.8, 99% +3.8, 99.9% +4.8, max +5.3
    near endpoints (reference under 20 ps) 6695: median +0.5, 99% +2.6, max +4.1

The estimate on global routes, now read with the extraction rules, is within
6.2 ps of the routed extraction at 99% of the ends near hold. The flow's
final extraction reads hold at most 4.1 ps better than sign-off near hold, so
the ECO's 7 ps leaves at least 2.9 ps, and the run gave 4.6 ps.

Hand-off views
--------------

``make handoff`` wrote every view from route-E1. The LEF check failed on the
router's own abstract (1 shape on M7 covering a reserved track) and passed
on the one handed over (648 shapes on M7, 0 on a reserved track). The SDC
files read back against the netlist with 2 clocks on 1,303 inputs and 1,307
outputs in each mode. The Liberty read-back found its largest gap on the
east setup arc, as before::

    SS      east   rp_req_ready        setup  u_egress.live_count[2]$_DFF_P_/D   81.48   85.56   +4.08
    readback: 18 arcs, largest gap 4.08 ps against a limit of 5.00 ps, PASS

The gap on that arc grew from 1.84 ps on route-D1 to 4.08 ps, and its cause
is still not known.

Not checked
-----------

* DRC ran on 50 of the 247 windows that the command draws.
* LVS traces the GDS's metal and vias to the cells' pins; ASAP7 has no LVS
  deck, so no device was extracted. The macros are black boxes.
* The macros' power is what their Liberty gives plus the 2 mW each that the
  configuration adds, which counts each macro twice, so power and IR drop
  are estimates.
* Paths that touch the macros use their typical-only timing views.
