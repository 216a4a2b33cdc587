Runs
====

One row for each layout run that decided something. Timing is the slow
corner (SS, 0.63 V, 100 C) with 5% derates, and hold the fast corner, as the
flow reports them. Cells count standard cells, taps and the ten macros,
without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - GR overflow
     - DRC
     - Area (µm², utilization)
     - Cells
     - Record
   * - place-1
     - 32 entries
     - detailed placement
     - 0 (+24.6)
     - 0
     - -12.9, ideal clocks
     - 0
     - not run
     - 13,314, 54.1%
     - 66,978
     - 02_first_placement
   * - place-3
     - 32 entries, scan flops sized
     - detailed placement
     - -35.3
     - -298
     - not read
     - 0
     - not run
     - 54.1%
     - 66,680
     - 02_first_placement
   * - place-5
     - 16 entries
     - detailed placement
     - 0 (+13.7)
     - 0
     - -13.0, ideal clocks
     - 0
     - not run
     - 12,074, 53.8%
     - 60,676
     - 02_first_placement
   * - route-A1
     - 32 entries
     - clock tree
     - -170.8
     - -57,700
     - +7.4
     - not run
     - not run
     - 58.9%
     - not read
     - 03_first_route
   * - route-A4
     - 32 entries
     - detailed route
     - 0
     - 0
     - +9.5
     - 0
     - 0
     - 14,926, 60.7%
     - 85,744
     - 03_first_route
   * - route-C1
     - 16 entries, decode split, port buffers
     - GDS
     - 0 (+39.1)
     - 0
     - +9.4 after the ECO
     - 0
     - 0
     - 13,551, 60%
     - 79,096
     - 03_first_route
   * - route-C2
     - as C1, grid with 1.6 µm M9 and M8 every 2.7 µm
     - GDS
     - 0 (+39.7 at sign-off)
     - 0
     - +9.5 at sign-off
     - 0
     - 0
     - 60%
     - 77,754
     - ir_drop
   * - route-C3
     - as C1, grid with stacks to M9, scan chains reordered by leaf clock net
     - GDS
     - 0 (+28.4 at sign-off)
     - 0
     - +9.0 at sign-off
     - 0
     - 0
     - 10,176 and 2,809 of macros, 58.5%
     - 72,513
     - 05_whole_signoff
   * - route-D1
     - as C3, kit hold cells, hold margins from correlation, no padding beyond the margin
     - GDS
     - 0 (+36.1 at sign-off)
     - 0
     - +2.3 at sign-off
     - 0
     - 0
     - 9,871 and 2,809 of macros, 56.5%
     - 67,326
     - 06_hold_cells, 07_whole_signoff
   * - T1
     - as D1, latency target -25 ps on port-input registers
     - final DEF
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not read
     - 68,081
     - 08_clock_structure
   * - T5
     - as D1, port-input leaf buffers one level up
     - final DEF
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not read
     - 68,079
     - 08_clock_structure
   * - T6
     - as D1, port-input clock gates one level up, write gates above read gates
     - final DEF
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not read
     - 66,862
     - 08_clock_structure
   * - T9
     - as D1, write gates on their writers' branch
     - final DEF
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not read
     - 67,973
     - 08_clock_structure
   * - T12
     - as D1, scan seams fully sorted by clock arrival
     - final DEF
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not read
     - 67,875
     - 08_clock_structure
   * - T18
     - as E1, route-D1's seam order shortened by 2-opt
     - final DEF
     - 0 (+27.2 at sign-off's slack check)
     - 0
     - +5.2 at sign-off's slack check
     - 0
     - 0
     - not read
     - 67,130
     - 08_clock_structure
   * - T20
     - as T18, leaf clusters of up to 24
     - final DEF
     - 0 (+20.2 at sign-off's slack check)
     - 0
     - +3.9 at sign-off's slack check
     - 0
     - 0
     - not read
     - 66,966
     - 08_clock_structure
   * - route-E1
     - as D1, write gates above read gates, seams in falling clock order, estimates from the extraction rules, hold margins 0 / 0 / 7 ps
     - GDS
     - 0 (+45.0 at sign-off)
     - 0
     - +4.6 at sign-off
     - 0
     - 0
     - 9,692 and 2,809 of macros, 56.4%
     - 66,677
     - 08_clock_structure, 09_whole_signoff
   * - eco1-A
     - route-E1 with ECO 1, a mux ahead of each changed answer register
     - ECO stage
     - -24.6
     - not read
     - +7.1
     - 0
     - 0
     - not read
     - 66,944
     - 10_eco1
   * - eco1-B
     - one gate after the released next state, threshold swaps of released cells
     - ECO stage, trial sign-off
     - 0 (+32.8; +35.9 at sign-off)
     - 0
     - +7.1 (+4.6 at sign-off)
     - 0
     - 0
     - 9,725 and 2,809 of macros
     - 66,943
     - 10_eco1
   * - eco1-C
     - as eco1-B, port taps behind hold buffers
     - ECO stage
     - 0 (+27.0)
     - 0
     - +7.1
     - 0
     - 0
     - not read
     - 66,944
     - 10_eco1
   * - eco1-D
     - as eco1-C, patch synthesized at 743 ps
     - GDS (release 1.2)
     - 0 (+30.7; +44.5 at sign-off)
     - 0
     - +7.1 (+4.6 at sign-off)
     - 0
     - 0
     - 9,725 and 2,809 of macros, 56.5%
     - 66,949
     - 10_eco1, 11_whole_signoff
   * - eco1-G
     - as eco1-D, one clock gate for the 34 new flops (trial)
     - ECO stage, trial sign-off
     - 0 (+30.5; +37.4 at sign-off)
     - 0
     - +7.1 (+4.6 at sign-off)
     - 0
     - 0
     - not read
     - 66,957
     - 10_eco1
   * - eco1-P
     - as eco1-G, power recovery on released cells with matching footprints (trial)
     - stopped at the fill's placement check (497 overlaps)
     - +35.3
     - 0
     - +6.6
     - not run
     - not run
     - not read
     - not read
     - 10_eco1
   * - route-F1 (F1-H)
     - full size, 1,383 spares, 9 ps hold margin, setup repaired to 30 ps after routing
     - GDS, whole sign-off
     - 0 (+31.7; +40.0 at sign-off)
     - 0
     - +8.9 (+5.9 at sign-off)
     - 0
     - 0
     - 9,905 and 2,809 of macros, 56.7%
     - 69,244
     - 12_spares_route_f1, 14_whole_signoff
   * - eco2-G
     - route-F1 with ECO 1 on metal only, chain tails ordered used first
     - ECO stage, whole sign-off
     - -286.4 (-241.8 at sign-off, 39 ends)
     - not read
     - +7.3 (+5.8 at sign-off)
     - not read
     - 0
     - 9,905 and 2,809 of macros, 56.7% (no cell added)
     - 69,244
     - 13_eco1_metal, 14_whole_signoff
   * - eco2-H
     - route-F1 with ECO 1 on metal only, timing-driven assignment, port taps, buffer trees, probes
     - ECO stage, whole sign-off
     - -121.8 (-72.5 at sign-off, 14 ends)
     - not read (592 at sign-off)
     - +8.3 (+6.3 at sign-off)
     - not read
     - 0
     - 9,905 and 2,809 of macros, 56.7% (no cell added)
     - 69,244
     - 13_eco1_metal, 15_whole_signoff
   * - eco2-I
     - eco2-H with the counts' saturation in their gates' enable and repeaters on long scan links (not kept)
     - ECO stage, whole sign-off (FAIL on port-register skew)
     - -61.9 (-47.3 at sign-off, 4 ends)
     - not read (84 at sign-off)
     - +7.4 (+5.6 at sign-off)
     - not read
     - 0
     - 9,905 and 2,809 of macros, 56.7% (no cell added)
     - 69,244
     - 13_eco1_metal, 16_whole_signoff
   * - eco2-K
     - route-F1 with ECO 1 on metal only, answers through the registers' scan muxes, the flags' logic in cells, port-register clock window
     - ECO stage, whole sign-off
     - +23.3 (+35.6 at sign-off)
     - 0
     - +8.2 (+6.0 at sign-off)
     - not read
     - 0
     - 9,905 and 2,809 of macros, 56.7% (no cell added)
     - 69,244
     - 13_eco1_metal, 17_whole_signoff
   * - eco2-K2
     - eco2-K with a slow net's INVx1 driver moved to a free INVx3 spare after routing
     - ECO stage, whole sign-off (SIGNOFF PASS)
     - +23.3 (+35.6 at sign-off)
     - 0
     - +8.3 (+6.0 at sign-off)
     - not read
     - 0
     - 9,905 and 2,809 of macros, 56.7% (no cell added)
     - 69,244
     - 13_eco1_metal, 18_whole_signoff
   * - rewrite-A
     - ECO 2 on eco2-K2, 16-bit undefined count saturating in its gates' enable, taps from ECO 1's spares first
     - ECO 2 stage
     - -65.6
     - not read
     - +8.1
     - not read
     - 0
     - 9,905 and 2,809 of macros, 56.7% (no cell added)
     - 69,244
     - 19_eco2_metal
   * - rewrite-B
     - 8-bit count saturating on its data paths, strongest taps
     - ECO 2 stage
     - -204.6
     - not read
     - +7.5
     - not read
     - 0
     - 9,905 and 2,809 of macros, 56.7% (no cell added)
     - 69,244
     - 19_eco2_metal
   * - rewrite-C
     - counts' clear late in patch synthesis, earliest taps of x2 or more
     - ECO 2 stage
     - +17.3
     - not read
     - +8.3
     - not read
     - 0
     - 9,905 and 2,809 of macros, 56.7% (no cell added)
     - 69,244
     - 19_eco2_metal
   * - rewrite-D
     - INVx3 in the patched redo term, its nets weigh 16
     - ECO 2 stage, whole sign-off (SIGNOFF PASS)
     - +22.3 (+34.6 at sign-off)
     - 0
     - +8.3 (+6.1 at sign-off)
     - not read
     - 0
     - 9,905 and 2,809 of macros, 56.7% (no cell added)
     - 69,244
     - 19_eco2_metal, 20_whole_signoff
   * - route-F1, clock hold
     - route-F1's, every non-leaf clock net held to M5 and M6
     - detailed route
     - 0
     - 0
     - -4.5 before the hold stage
     - not read
     - 0
     - not read
     - not read
     - 21_repairs_route_g1
   * - G1-A
     - patched copy, redo term from steering's hold decision
     - final
     - 0 (+10.6)
     - 0
     - +9.0
     - not read
     - 0
     - not read
     - not read
     - 21_repairs_route_g1
   * - G1-B
     - patched copy, redo term on bits 13:0 and the far end
     - final, sign-off slack check
     - 0 (+22.2, +28.4 at sign-off)
     - 0
     - +9.1 (+5.9 at sign-off)
     - 3 tracks on 3 edges, free tracks beside
     - 0
     - 12,988 with macros, 58%
     - 70,747
     - 21_repairs_route_g1
   * - G1-C
     - as G1-B, term bounded below by wm
     - whole sign-off (SIGNOFF PASS)
     - 0 (+29.9, +34.6 at sign-off)
     - 0
     - +8.3 (+4.4 at sign-off)
     - not read
     - 0
     - 10,106 and 2,809 of macros, 58.2%
     - 71,166
     - 21_repairs_route_g1
   * - G1-D
     - as G1-C, chains balanced with the spares
     - whole sign-off (SIGNOFF FAIL, hold)
     - 0 (+30.9)
     - 0
     - +9.1 (-1.1 at sign-off)
     - not read
     - 0
     - not read
     - not read
     - 21_repairs_route_g1, 22_whole_signoff
   * - G1-E
     - as G1-D, last hold repair at 13 ps
     - whole sign-off (SIGNOFF PASS), twice; hand-off read-back failed
     - 0 (+30.9, +32.7 at sign-off)
     - 0
     - +12.8 (+2.8 at sign-off)
     - not read
     - 0
     - 10,152.0 and 2,809 of macros, 58.4%
     - 67,087
     - 21_repairs_route_g1, 22_whole_signoff
   * - G1-F (route-G1)
     - as G1-E, FAx1 barred in synthesis and repair
     - whole sign-off (SIGNOFF PASS), hand-off
     - 0 (+23.9, +28.2 at sign-off)
     - 0
     - +13.1 (+2.8 at sign-off)
     - not read
     - 0
     - 10,120.1 and 2,809 of macros, 58.3%
     - 66,424
     - 21_repairs_route_g1, 22_whole_signoff
