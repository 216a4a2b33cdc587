Clock structure of release 1.1
==============================

Release 1.0 (route-D1) placed 3,027 hold cells: 1,892 on port inputs, 502 on
the register files' write pins, 524 at scan seams and 109 between registers.
Release 1.1 aimed at 1,200 or fewer by changing the clock structure, without
touching the RTL, the floorplan, the budgets or the derates. We tried each
idea on route-D1's placed database, judged it on the hold cells that the tree
and the global routes added, and took the better ones to the routed block.
The result is route-E1, with 2,384 hold cells. The macro, scan and
register-to-register classes fell from 1,135 to 277 cells, and the port
inputs kept theirs, for the reasons below.

Method
------

Every trial starts from route-D1's placed database (``4_place.odb``, same
netlist and floorplan) and reruns the stages from the clock tree on. The hold
cells added by each stage come from the repair's own count in its log, the
final count and the placed instances (taps and macros, no fill) from the final
DEF, and the wire length from its routes, which our count of the DEF gives
within 6 µm of sign-off's figure. The candidates were timed with ``signoff
run --only slack,electrical``, and some with ``--only size,routing,power``.
Trials that lost at the tree or on global routes were not routed.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Change from route-D1
     - Clock buffers
     - Hold cells at tree, global routes, ECO
     - Hold cells, final
     - Instances
     - Wire (µm)
     - Setup, hold (ps)
   * - route-D1
     - none
     - 1,513
     - 1,970, 1,000, 56
     - 3,027
     - 67,326
     - 552,115
     - +36.1, +2.3
   * - T1
     - latency target of -25 ps (SS) on the 2,571 registers behind port
       inputs, built as skew by the tree builder
     - 1,688
     - 2,001, 1,488, 69
     - 3,559
     - 68,081
     - 556,556
     -
   * - T2, T3
     - T1 at -25 and -40 ps, with T9's write gates and T14's seam order
     - 2,053, 2,754
     - 2,276 and 1,182 at the tree
     - not routed
     -
     -
     -
   * - T4
     - targets of -35 ps on those registers and -20 ps on the 1,069 behind
       them (a run at -30 and -12 ps was stopped during its repair)
     - 1,976
     - 2,376 at the tree
     - not routed
     -
     -
     -
   * - T5
     - the leaf buffers of the port-input registers hung one level up
     - 1,513
     - 1,267, 938, 1,608
     - 3,814
     - 68,079
     - 556,456
     -
   * - T6
     - the clock gates of the port-input registers one level up, with T11
     - 1,513
     - 1,630, 852, 56
     - 2,539
     - 66,862
     - 567,963
     -
   * - T7
     - T6 with the copy-buffer write gates one more level up
     - 1,513
     - 1,383, 1,051, 58
     - 2,494
     - 66,912
     - 568,477
     -
   * - T8
     - T11 with only the east response skid gates one level up
     - 1,513
     - 1,530, 769, 15
     - 2,315
     - 66,577
     - 567,406
     -
   * - T9
     - write gates on the net that most of their writers share
     - 1,513
     - 2,664, 1,024, 21
     - 3,710
     - 67,973
     - 555,162
     -
   * - T10
     - T9 with T14's seam order and the extraction rules on global routes
     - 1,513
     - 2,403, 703, 26
     - 3,133
     - 67,604
     - 574,194
     -
   * - T11
     - write gates one level above the read gates, T14's seam order, rules
     - 1,513
     - 1,886, 471, 7
     - 2,365
     - 66,727
     - 567,539
     - +30.4, +4.9
   * - T12
     - scan seams in a full sort by falling clock arrival
     - 1,513
     - 2,191, 455, 42
     - 2,689
     - 67,875
     - 656,342
     -
   * - T13
     - T14's seam order and the rules only
     - 1,513
     - 2,229, 698, 11
     - 2,939
     - 67,284
     - 567,514
     -
   * - T14
     - T11 with no hold margin on global routes (seams: latest falling of
       the eight nearest, no bound)
     - 1,513
     - 1,886, 80, 261
     - 2,228
     - 66,590
     - 567,360
     - +32.9, +2.8
   * - T15
     - T14 with seams within 20 µm
     - 1,513
     - 1,896, 68, 284
     - 2,249
     - 66,542
     - 562,225
     - +45.0, +2.2
   * - route-E1
     - T15 with 7 ps of margin in the ECO
     - 1,513
     - 1,896, 68, 419
     - 2,384
     - 66,677
     - 562,288
     - +45.0, +4.6
   * - T16
     - T7 with no hold margin on global routes
     - 1,513
     - 1,383, 195, 575
     - 2,155
     - 66,573
     - 568,362
     - +13.0, +2.8
   * - T17
     - route-E1 with the seams in route-D1's order
     - 1,513
     - 2,114, 120, 489
     - 2,724
     - 66,938
     - 552,874
     -
   * - T18
     - route-E1 with route-D1's seam order shortened by 2-opt, adding no
       rising seam
     - 1,513
     - 1,959, 120, 608
     - 2,688
     - 67,130
     - 549,719
     - +27.2, +5.2
   * - T19
     - T17 with leaf clusters of up to 24 registers
     - 1,186
     - 1,972, 277, 456
     - 2,706
     - 66,715
     - 555,698
     - +38.1, +3.7
   * - T20
     - T18 with leaf clusters of up to 24 registers
     - 1,186
     - 2,121, 317, 529
     - 2,968
     - 66,966
     - 549,387
     - +20.2, +3.9

Eight more seam orders, variants of T14, T15 and T18 (four nearest, nearest
falling, nearest-neighbour flops within a group, swaps of rising pairs,
falling order then 2-opt), gave 2,300 to 2,691 hold cells and 552,603 to
561,792 µm. Leaf clusters of up to 32 registers on T18 gave 83 ps of register
clock slew at SS, a cluster diameter of 30 µm on T17 took 77 more clock
buffers and ended with 3,258 hold cells, and route-E1 with clusters of up to
24 ended with 2,779. Of the trials that sign-off timed, route-E1 and T19 meet
the release's floors on setup and hold and its rule on instances. Route-E1
has the fewer hold cells (2,384 against 2,706), and neither has less wire
than route-D1.

Port inputs
-----------

The port budgets count from the register that ``at_mean_arrival`` names, and
the timer gives a path from a port no reconvergence credit against that
register's clock. On ``rp_drs_data[199]`` in route-D1 the two clock paths
share the root and two buffers, and sign-off's timer shows::

   72.7241 ^ clkbuf_leaf_5_core_clk/Y        (reference, early)
   82.9816 ^ clkbuf_leaf_5_core_clk/Y        (capture, late)
   0.0000  182.7109   clock reconvergence pessimism

So sharing more of the tree, as we had first planned, gains nothing, and
the only lever is to clock the registers that take port inputs ahead of the
mean. We built that three ways:

- A latency target on their clock pins (T1 to T4). The tree builder met it by
  making every other branch later. At -25 ps the tree's latency rose from
  284 to 302 ps to 313 to 355 ps and it took 175 more buffers, and at -40 ps
  1,241 more. The port-input class fell to 1,763 cells in T1, with a median
  skew of +7 ps against +21 ps, but the later tree cost more hold elsewhere
  than it saved.
- Their leaf buffers one level up (T5). The upper nets then carried many
  more loads over a wider area, and these registers came about 7 ps later,
  not earlier.
- Their clock gates one level up (T6 to T8, T16), which moves whole gated
  branches about 27 ps at FF. The port-input class fell to 1,176 cells in T6,
  but the need moved to the paths that those registers launch. The
  write-data skid buffer feeds the steer unit's data registers directly
  (449 cells in T7), and the read-data skid buffer writes the copy buffer
  (518 cells in T6 until its write gates moved further). Each moved gate
  also loaded an upper net and shifted other branches, and T16 fell to
  +13.0 ps of setup.

The 512-bit write and read data run from a port through skid buffers and
pipeline registers that copy them without logic, and each such stage needs
its own hold margin, so skew only moves the need from one stage to the next.
The port inputs of route-E1 keep the balanced tree and 2,107 hold cells,
most of them one HB cell on each bit of ``ha_rwd_data`` and
``rp_drs_data``. That is why the release's target of 1,200 is missed.

Register files
--------------

Hanging each write gate on the net that most of its writers share (T9, T10)
put the gates of the copy-buffer slices on ``clknet_leaf_5_core_clk`` and
those of the bitmap on nets two to four levels down. The macro classes went
to 0, but the long wires to those nets slowed every branch below them, and
the port inputs rose from 1,622 to 2,331 cells at the tree. Moving each write
gate one level above its read gate keeps it near its macro and gives the
write clock about one buffer ahead of the writers (T11 on). The write pins
keep 2 hold cells of 502.

Scan seams
----------

Route-D1 joined the leaf groups of a chain in the order that the stitched
chain first reached them, and 501 of the 503 scan ends with hold cells were
seams between two leaf nets. A full sort by falling arrival (T12) took the
seam cells down but made scan wires long enough that the repair added 704
buffers for slew and 104,000 µm of wire. Taking the latest falling group of
the eight nearest (T14) added 43 slew buffers, and within 20 µm (T15) 17.
Route-E1's seams keep 253 hold cells, against 524.

That order lengthens the chains. By the distance between consecutive flops
they are 46,800 µm long in route-E1, against 35,900 µm in route-D1's order,
and route-E1 has 562,288 µm of wire against 552,115. Shortening route-D1's
order by 2-opt without adding a rising seam (T18) took the chains to 28,800
µm and the block to 549,719 µm, but its hold cells rose to 2,688 and its
setup fell to +27.2 ps, under the release's floor. Larger leaf clusters
(T19, T20) saved 327 clock buffers, and T20 drew 56.05 mW, but the
port-input class rose with the changed tree, and T20's setup fell to
+20.2 ps. None of these
met every target, so route-E1 keeps the hold-cell gain and misses the wire
target.

Register to register
--------------------

The 109 cells of route-D1 between registers were all added on global routes.
Those estimates priced wires by the platform's layer values, which read the
clock nets 10 to 26% heavier than extraction, and a capture clock on a longer
branch looked 4.8 ps later (median) than it was after routing. With the
extraction rules read first, the estimate's error near hold has a median of
0.0 ps and a 99th percentile of 6.7 ps, against 7.2 ps before. Route-E1 has
22 hold cells between registers.

Hold margins
------------

The estimate on global routes reads 99% of the ends near hold within 6.7 ps
of the routed extraction, in either direction. Route-D1 kept 7 ps there,
which padded every end between 0 and 7 ps whether or not the routed block
needed it. With no margin there, the ECO on extracted wires repairs the ends
that are short after routing: global routes then added 80 cells in place of
471, the ECO 261 in place of 7, and the block ended with 137 fewer (T11
against T14).

The ECO kept 5 ps, and T15 ended at +2.2 ps of hold at FF, under release
1.0's +2.3 ps. The flow's extraction reads hold within 4.2 ps of sign-off's
near hold, so route-E1's ECO keeps 7 ps, which cost 135 hold cells and gave
+4.6 ps.

Hold cells of route-E1
----------------------

From ``make hold-cells`` on route-E1's final database (fast corner, ps).
Launch is the data arrival at the start of the worst hold path, at its
clock-to-output for a register and at its input delay for a port.

.. list-table::
   :header-rows: 1

   * - Class
     - route-D1
     - route-E1
     - Worst without
     - Typical without
   * - Macro write data
     - 478
     - 1
     - -5.2
     - -5.2
   * - Macro write mask and address
     - 24
     - 1
     - -1.7
     - -1.7
   * - Port inputs
     - 1,892
     - 2,107
     - -35.8
     - -11.7
   * - Scan inputs
     - 524
     - 253
     - -14.3
     - +1.1
   * - Register to register
     - 109
     - 22
     - +1.6
     - +4.6
   * - Total
     - 3,027
     - 2,384
     -
     -

Route-E1 has 66,677 placed instances with taps and macros, 649 fewer than
route-D1, and 643 fewer hold cells.

Setup
-----

Route-E1's worst setup path at SS in the slack check was +45.0 ps. T11 and
T14, with the same tree, ended at +30.4 and +32.9 ps on
``u_config.old_ways[0]`` to ``u_sequencer.copy_read_way[2]``, which had
+148.4 ps in route-D1. Its clocks arrived within 6 ps of route-D1's, but the
repair after the tree had left it on 1 SLVT cell where route-D1 had 12, with
an SDFHx1 of RVT as launch flop (clock to output 112.0 ps) where route-D1 had
an SDFHx4 of SLVT (49.9 ps). The repair sizes all cells together for slack and
area, and the path had slack over its 10 ps margin at that stage. Setup
moves by 10 to 20 ps between trials for such reasons, which is why T18 and
T20 fell under +30 ps.

Not checked
-----------

- The trials' stage counts come from each repair's log. T2 to T4 were stopped
  after the tree, because their clock buffers or their counts there were
  already worse.
- The port-skew bound was not checked on the trials that moved registers
  ahead of the mean. Sign-off's clocks check runs with its timing audit,
  which takes over an hour, and none of those trials became a candidate.
- Power was read for T14 (56.295 mW), T15 (56.304 mW), route-E1 (56.306 mW)
  and T20 (56.05 mW) only.
- The "without" slacks subtract the hold cells' delays and ignore the change
  of load.
