Spare cells on route-F1
=======================

Route-F1 is a new base layout of the frozen RTL with 1,383 spare cells in it
(plan, *Spare cells*). Each trial below ran the whole flow from the
synthesized netlist, which is the same in every run, and was timed with
``signoff run --only slack,electrical,power``. Route-E1's figures come from
release 1.1's whole run.

Trials
------

F1-A put the spares in with every spare clock gate as a sink of the tree and
routed signals on M2 to M6. It drew 0.52 mW more than route-E1 and missed the
+30 ps setup target:

::

    figures: power_mw=56.83 period_ns=0.943 setup_slack_ns=0.023728 hold_slack_ns=0.002634
       1.1380   data arrival time   (u_pace.toggle_previous to u_pace.credits[6])
       0.0237   slack (MET)

The tree builder took the 112 spare flops behind the 56 gates as sinks of
their own (14,429 sinks against route-E1's 14,317), gave them branches
across the grid, and built the tree a level deeper, with 30 ps more latency
(316 to 331 ps against 284 to 302 ps). The capture clock of the pacing
counter then came 43 ps before its launch clock. The instance power put
0.36 mW more on the clock tree and 0.18 mW more on hold cells, which the later
latency added at the port inputs. The tree builder also changed 46 of the 56
spare gates to other flavours and sizes before the stage marked them, so the
spare list failed.

F1-B1 gave the spares back their listed masters after the tree. That mended
the spare list but left the tree as it was: 56.881 mW, +47.5 ps, and +2.27 ps of
hold, under the +2.3 ps floor. F1-B2 changed the spare mix (a third INVx1 in
each logic group became an INVx3, for the patch's drivers): 56.605 mW and
+26.6 ps. In F1-C the enables of unused spare gates moved from the tie cell
to ``scan_en``, because sign-off timed no spare flop through a gate with a
constant enable (review finding S7). Its tree had 1,544 buffers at 316 to
331 ps, as in F1-A, and it was not timed.

F1-D holds the spare gates off the tree builder and hangs each on the
nearest ``core_clk`` leaf once the tree stands. The tree builder then sees the
block's own 14,317 sinks, and its tree came out as route-E1's did: 1,550
buffers, 294 to 312 ps, 17.5 ps of skew. Setup, hold and the spare list pass,
and power is 0.235 mW over route-E1, 0.135 mW over the target.

F1-E moved each register file's write gate past any leaf level of the tree,
since in F1-D three of them had only reached another leaf, and the write pins
took 257 hold cells where route-E1 had one. The write pins kept 236, the port
inputs gained 678, and power and setup were worse, so F1-E was dropped.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Power (mW)
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Clock buffers
     - Hold cells
   * - route-E1
     - none (release 1.1)
     - 56.306
     - +45.0
     - +4.6
     - 1,511
     - 2,384
   * - F1-A
     - spares, gates as tree sinks, M2 to M6
     - 56.830
     - +23.7
     - +2.6
     - 1,878
     - 3,274
   * - F1-B1
     - masters restored after the tree
     - 56.881
     - +47.5
     - +2.3
     - 1,878
     - 3,278
   * - F1-B2
     - INVx3 in the logic group
     - 56.605
     - +26.6
     - +4.2
     - 1,459
     - 3,762
   * - F1-D
     - gates off the tree, on the nearest leaf; enables on ``scan_en``
     - 56.541
     - +35.4
     - +2.7
     - 1,548
     - 2,648
   * - F1-E
     - F1-D with the write gates past leaf levels
     - 56.606
     - +27.3
     - +2.8
     - 1,548
     - 3,313
   * - F1-G
     - F1-D with the spare flops at the chain tails
     - 56.456
     - +28.1
     - +1.1
     - not read
     - 2,900
   * - F1-H (route-F1)
     - F1-G with 9 ps of hold margin and setup repaired to 30 ps in the last repair
     - about 56.466
     - +40.0
     - +5.9
     - not read
     - 3,204

F1-D's equivalence proof of the placed netlist left 51 spare flops
undecided, since a spare flop has no partner in the RTL. F1-G is F1-D with
the spare flops at the tail of each core chain (seven a chain), where they
shift but drive no functional logic, and the proof runs with registers free
(plan, *Spare cells*). Route-F1 is F1-G. Built on a clean build folder at
commit ``0e0ee8b``, the whole flow to GDS took about six minutes at four
threads, and sign-off's slack, power, electrical and clocks checks read:

::

    PASS  slack        36 of 36 items passed, 845 s
    PASS  clocks       16 of 16 items passed, 6073 s
    figures: power_mw=56.456 period_ns=0.943 setup_slack_ns=0.028116 hold_slack_ns=0.001132
      setup/func/SS  0.028116 ns  u_sequencer.write_pointer[14] to u_sequencer.copy_write_way[1]/D
      hold/func/FF   0.001132 ns  u_held_queue.g_entry[2].addr_q[1] to u_held_queue.g_entry[3].tag_q[13]/SI

Setup misses the +30 ps target by 1.9 ps, hold the +2.3 ps target by
1.2 ps, and power the 56.406 mW target by 0.050 mW. The flow's own
extraction read hold +6.5 ps after its last repair at a 7 ps margin, so on
this scan input sign-off reads about 5.4 ps less than the flow, close to the
5.6 ps spread from which that margin was set. ``make
hold-cells`` counts 2,900 hold cells (route-E1 2,384): port inputs 2,341,
scan inputs 281, macro write data 270. Route-F1's targets stand in
``signoff/pending`` (row ``route-f1-targets``) with these figures; three
attempts at the power target (F1-A, F1-D, F1-E) and the runs above at setup
and hold are recorded.

Margins (F1-H)
--------------

F1-G missed setup by 1.9 ps and hold by 1.2 ps. Both misses are the gap
between the flow's extraction and sign-off's, not a structural fault: the
flow read hold +6.5 ps on the scan input above, and setup 22.1 ps where
sign-off read +28.1 ps, and its last repair stopped at a 7 ps hold margin and
at 0 ps of setup. F1-H, at commit ``7ec2416``, raises the hold margin of
that repair to 9 ps and repairs setup there up to 30 ps, release 1.3's own
floor. Nothing else changed; the spares, the tree and the routes came from
the same scripts. The flow's last repair read:

::

    eco: before, setup 22.1 ps (0 ends), hold -2.4 ps (11 ends), slew 0, capacitance 0
    eco: after, setup 31.7 ps (0 ends), hold 8.9 ps (0 ends), slew 0, capacitance 0

``signoff run signoff/dhole_ire.toml --only slack,power,electrical`` on F1-H
(the clocks check was stopped, since the whole run makes it):

::

    PASS  electrical   13 of 13 items passed, 252 s
    PASS  slack        36 of 36 items passed, 253 s
    PASS  power        4 of 4 items passed, 306 s
      worst max (func, SS)  0.039992 ns
      worst min (func, FF)  0.005870 ns

Setup is +40.0 ps at SS and hold +5.9 ps at FF, so route-F1's setup and
hold targets are met. The instance power summed to 36.466 mW, which with the
ten register files' 2 mW each that the configuration adds is about
56.466 mW, 0.010 mW above F1-G and still 0.060 mW over the 56.406 mW target.
``make hold-cells`` counts 3,204 hold cells, 304 more than F1-G: port
inputs 2,510, scan inputs 369, macro write data 308. Route-F1 is now F1-H;
its whole sign-off run is the run record *Whole sign-off run of release
1.3*.

Power
-----

Against route-E1, F1-D's instance power shows where the 0.235 mW goes:

.. list-table::
   :header-rows: 1

   * - Group
     - route-E1 (mW)
     - F1-D (mW)
     - Difference
   * - clock tree
     - 3.627
     - 3.743
     - +0.116
   * - logic
     - 4.121
     - 4.179
     - +0.058
   * - hold cells
     - 0.195
     - 0.237
     - +0.041
   * - spares
     - 0
     - 0.021
     - +0.021
   * - flops, clock gates, register files
     - 28.362
     - 28.361
     - 0.000

The spare gates' clock pins load the leaves with about 120 fF, which is most
of the clock tree's difference. The rest is a tree and repair that came out a
little different on a different placement. Three attempts (F1-A, F1-D and
F1-E) missed the 56.406 mW target, and the miss stands in
``signoff/pending`` with route-F1's figure.

Not checked here
----------------

These trials ran slack, electrical and power only. Route-F1 (F1-G) ran
slack, power, electrical and clocks, and then equiv (6 of 6, 83 s) and
structure (6 of 6), which passed; its scan flush (17 chains, 1,867 shift
cycles), four-state reset check on RTL and netlist, rule report (0
violations), SLVT share (6.5% of 64,076 instances), spare list and the
spare list's self-test passed. The whole sign-off run of route-F1 was not
made.
