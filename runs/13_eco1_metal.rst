ECO 1 on metal only
===================

ECO 1, as released in 1.2, goes onto route-F1 by wiring alone (plan, *ECO 1
on metal only*). The stage ``flow/eco1.tcl`` reads route-F1's final
database, takes spares into use through the assignment of
``eco/assign_spares.py``, repairs slew and hold with further spares, and
reroutes the changed nets on M2 to M6. Each trial started again from the same
route-F1 database, so only the patch netlist, the assignment and the repair
changed between them. The figures are the flow's extraction at SS (setup)
and FF (hold), and the trials were not signed off unless stated.

Trials
------

eco2-A gave each patch cell the nearest free spare of its master to the mean
of the cells that it connects to, in name order, on a patch synthesized
without regard to wire. The counts came out as 16-gate ripple chains whose
gates sat on spares all over the die, and slow x1 gates drove nets of up to
47 fF:

::

    eco1: patch routed, setup -1698.7 ps (84 ends), hold 6.8 ps (0 ends), slew 143, capacitance 2
       spare_c1r1_37/QN -> spare_c1r3_06 -> spare_c2r3_04 -> spare_c4r3_06 -> ... -> spare_c2r0_32/ENA

eco2-B grew the assignment from the placed cells outwards, synthesized the
patch with about 3 fF of wire on every load, and opened the count gates on
error, START and reset only, with saturation in the next state, as eco1-G
did. The patch came out 9 to 10 gates deep, but its gates still crossed the
die: -1,507 ps at 88 ends.

eco2-C replaced the assignment by a least weighted wire length, with a
quadratic first placement, snapping and annealing, and put one AO22x1 before
each answer register. Its wire length fell by a third, to -992 ps at 205
ends. Spare buffers within 20 µm of a slow net's loads then cut the slew
misses from 134 to 43 (-973 ps at 103 ends).

eco2-D weighs each net by the depth of the deepest register-to-register path
through it, so that the long chains get the nearest spares:

::

    assign_spares: 278 gates and 17 register pairs, weighted wire length 61605.7 um first, 32800.7 um after 150000 moves
    eco1: patch routed, setup -256.1 ps (79 ends), hold 6.6 ps (0 ends), slew 24, capacitance 0
    eco1: 0 more spare hold buffers, setup -244.5 ps (78 ends), hold 6.5 ps (0 ends), slew 25, capacitance 0

eco2-E is eco2-D on route-F1 as it now stands (spare flops at the tails of
the core chains) with the best of four annealing starts. eco2-F adds a setup
repair with spares: a path short of +30 ps gets a free BUFx4, else an INVx3
pair, else a BUFx2 beside the driver of its slowest changed net, and that
net's far loads move behind it, while each master keeps a third of its
spares free. It used 62 more spares and cut the ends short from 66 to 56
and the slew misses from 21 to 10; the worst path stays:

::

    eco1: 62 spare repeaters for setup, setup -282.4 ps (55 ends), hold 2.1 ps (0 ends), slew 26, capacitance 0
    eco1: 0 more spare hold buffers, setup -291.2 ps (56 ends), hold 6.8 ps (0 ends), slew 10, capacitance 0

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup, SS (ps)
     - Ends short
     - Slew misses
   * - eco2-A
     - nearest spare to the ideal place, in name order
     - -1,684
     - 84
     - 140
   * - eco2-B
     - growth order, wire-aware synthesis, eco1-G's enables
     - -1,507
     - 88
     - 72
   * - eco2-C
     - least weighted wire length, AO22x1 answer gates, spare buffers
     - -973
     - 103
     - 43
   * - eco2-D
     - weights by path depth
     - -245
     - 78
     - 25
   * - eco2-E
     - eco2-D on route-F1 with spare flops at the chain tails, best of four annealing starts
     - -292.5
     - 66
     - 21
   * - eco2-F
     - eco2-E with setup repair by spare repeaters beside slow drivers
     - -291.2
     - 56
     - 10
   * - eco2-G
     - eco2-F on route-F1 (F1-H), chain tails ordered used first
     - -286.4
     - 52
     - 16
   * - eco2-H
     - timing-driven assignment, port taps, buffer trees, probes of eight starts (*Timing-driven assignment (eco2-H)* below)
     - -121.8
     - 23
     - 8
   * - eco2-I
     - eco2-H with the counts' saturation in their gates' enable and repeaters on long scan links (*Saturation in the gates' enable (eco2-I)* below)
     - -61.9
     - 8
     - 1
   * - eco2-K
     - answers through the registers' scan muxes, the flags' logic in cells, port registers held to a clock window (*Answers through the scan mux (eco2-K)* below)
     - +23.3
     - 0
     - 7
   * - eco2-K2
     - eco2-K with a slow net's INVx1 driver moved to a free INVx3 spare after routing
     - +23.3
     - 0
     - 0

Why it misses
-------------

On eco2-F the worst path ends at ``u_config.cfg_drs_data[31]``, whose
answer gate is the AO22x1 spare ``spare_c1r6_11`` at (33.0, 133.9) µm while
the register sits at (39.5, 44.3) µm: the next state crosses 90 µm twice,
since the AO22x1 spares near the configuration registers are taken by the
other answer bits. The figures below for eco2-D hold for eco2-F in kind.

Of eco2-D's 78 ends short of setup, 29 are answer registers (worst -245 ps)
and most of the rest are count flops (-100 to -220 ps). The patch takes 312
spare gates and 17 register groups, a quarter of all spares, and 47 of the 81
AO22x1 cells. The answer registers sit within some 20 µm of
(48, 42) µm, but only a few AO22x1 spares do, so the rest come from up to
60 µm away, and each answer bit's next state crosses that distance twice.
The count flops take 17 register groups at the 28 dense points, two a point,
so one count spans four or more points 20 µm apart, and its carry and clear
nets cross them. The route-F1 budget of spares (2% of the cells, spread over
the die with no regard to ECO 1) cannot meet single-cycle paths of nine
gates at SS for a patch of this size. Seven attempts (eco2-A to eco2-G)
missed the +30 ps floor, and the miss stands in ``signoff/pending`` with
the sign-off figure of eco2-G.

In release 1.3's whole run (run record *Whole sign-off run of release
1.3*) the 39 endpoints of eco2-G that miss at SS fall into four groups: the
error flags' gate enable and its two flag flops, which the ``rp_drs`` and
``rp_ndr`` ports reach through the error decode (-241.8, -154.8 and
-18.3 ps); 15 answer registers of the configuration read (-210.6 to
-7.9 ps); 19 count flops (-134.4 to -9.3 ps); and two released registers of the response input
(``u_response.u_drs_input`` bit 512, -90.1 and -74.4 ps), whose input port
``rp_drs_opcode[0]`` now also drives the patch's decode over a long wire.
No single change of the assignment or the repair reaches all four.

Metal only
----------

Every trial added, removed, resized and moved no cell, and the stage checks
that before it writes the layout. Sign-off's frozen check on eco2-C passed
all nine items, base layers and M7 to M9 included:

::

    PASS  frozen       9 of 9 items passed, 288 s

Sign-off of eco2-F
------------------

At commit ``0e0ee8b``, ``signoff run signoff/dhole_ire_eco1.toml --only
slack,electrical,frozen,goals,power`` on it read:

::

    PASS  frozen       9 of 9 items passed, 281 s
    PASS  power        4 of 4 items passed, 693 s
    FAIL  electrical   11 of 13 items passed, 464 s
            fail slew/func/SS: 12 pins over; worst spare_c2r6_14/A 0.3777 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 466 s
            fail setup/func/SS: -0.24101 ns (at least 0), rp_drs_tag[10] to spare_c5r2_29/ENA; 41 of 30249 endpoints miss
            fail setup/func/TT: -0.012346 ns (at least 0), rp_drs_tag[10] to spare_c5r2_29/ENA; 1 of 30249 endpoints miss
    figures: power_mw=56.482 period_ns=0.943 setup_slack_ns=-0.24101 hold_slack_ns=0.000997
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 580

The goals check also failed on the bench and die-area figures, which a run
with ``--only`` does not measure, and on setup (+30 ps) and hold (+2.3 ps).
Hold at FF (+1.0 ps) is route-F1's own worst scan input, which the ECO does
not touch. Power is 0.106 mW over eco1-D's 56.376 mW. The spare list of the
ECO DEF counts 404 spares used and 979 (70.8%) unused, with BUFx4 the
lowest master at 37.0%.

Equivalence of eco2-F
---------------------

``signoff run signoff/dhole_ire_eco1.toml --only equiv,rtl,structure`` on
eco2-F read:

::

    PASS  structure    6 of 6 items passed, 62 s
    ERROR equiv        5 of 6 items passed, 107 s
            error registers: 11 of 14365 registers' next states are undecided: spare_c0r1_27, spare_c0r1_28, spare_c0r4_33, spare_c0r8_36, spare_c1r2_30 and 6 more
    PASS  rtl          7 of 7 items passed, 729 s

The 11 are unused spare flops, none of them in the patch's assignment.
Route-F1's own equiv, with every spare unused, passed (6 of 6, 83 s), so
the ECO's wiring leaves these 11 in a state that the proof against the
resynthesized patched RTL cannot settle. The cause is not proven. In the
ECO netlist the scan output of unused ``spare_c1r2_30`` drives the scan
input of ``spare_c1r1_34``, which the ECO took into use as
``copy_write_errors[7]``, and the other flops read (``spare_c0r1_27``,
``spare_c0r1_28``, ``spare_c0r4_33``, ``spare_c0r8_36``) drive the chain
through hold or slew buffers; in route-F1 an unused spare's scan output
reaches only other unused spares and the scan outputs. Putting the used
spares ahead of the unused ones at each chain's tail, by wiring alone, is the
fix that eco2-G makes (*Chain tails* below). ``make eco-checks`` passed on
eco2-F: scan flush of 17 chains, the four-state reset check on the patched
RTL and the ECO netlist, the rule report with 0 violations, SLVT share 6.5%,
the spare list, and 16 of 16 mutations caught.

Chain tails (eco2-G)
--------------------

eco2-G, at commit ``62b1b32`` on route-F1 as F1-H built it (run record
*Spare cells on route-F1*), orders each core chain's spare tail again after
the patch is wired: the used spare flops first, the unused ones after them,
in the order of least wire from the chain's last regular link to the scan
output's buffer (plan, *ECO 1 on metal only*, Connection and repair). Scan
inputs move, and where a tail's last flop changes, the scan output buffer's
input moves to the new last link. Eleven of the 16 core tails changed, the
same 11 chains whose unused spare flops equivalence had left undecided.

A first version gave the scan output's net to the new last link's driver.
Sign-off's electrical check then found ``scan_out[5]`` and ``scan_out[8]``
driven by a spare flop with no buffer before the port, so the port buffer now
stays and only its input moves. A second trial put a spare buffer beside the
driver of every new link longer than 30 µm, then 50 µm (20 buffers on 14
links of 59 to 179 µm). It took BUFx4 spares that the setup repair needed
near the patch, and the flow's slew misses rose from 16 to 29, so eco2-G has
no link buffers. The stage read:

::

    eco1: 11 chain tails ordered with their used spare flops first
    eco1: patch routed, setup -284.5 ps (54 ends), hold 7.3 ps (0 ends), slew 19, capacitance 0
    eco1: 0 more spare hold buffers, setup -286.4 ps (52 ends), hold 7.3 ps (0 ends), slew 16, capacitance 0

``signoff run signoff/dhole_ire_eco1.toml --only
equiv,structure,frozen,slack,electrical,power`` on eco2-G, with the pending
rows of eco2-F, read:

::

    PASS  structure    6 of 6 items passed, 31 s
    PASS  frozen       9 of 9 items passed, 98 s
    FAIL  equiv        6 of 7 items passed, 111 s
            fail pending/*: nothing fails under the pending row dhole_ire_eco1:equiv: remove the row
    OPEN  electrical   11 of 13 items passed, 153 s
            fail slew/func/SS: 14 pins over; worst spare_c5r0_28/SI 0.4113 ns (at most 0.32), spare_c2r6_15/A 0.397 ns (at most 0.32)
    OPEN  slack        34 of 36 items passed, 154 s
            fail setup/func/SS: -0.24184 ns (at least 0), rp_drs_tag[10] to spare_c5r2_29/ENA; 39 of 30260 endpoints miss, by 2.558 ns in all
            fail setup/func/TT: -0.013013 ns (at least 0), rp_drs_tag[10] to spare_c5r2_29/ENA; 1 of 30260 endpoints miss, by 0.01301 ns in all
    PASS  power        4 of 4 items passed, 279 s
    figures: power_mw=56.492 period_ns=0.943 setup_slack_ns=-0.24184 hold_slack_ns=0.005795

Equivalence now passes all six of its own items, and the row
``dhole_ire_eco1:equiv`` was removed. Hold at FF is +5.8 ps, above the
+2.3 ps floor, so the row of the hold goal was removed as well. Of the 14
slew pins, 10 lie on patch nets as in eco2-F and 4 on the new scan links
(``spare_c5r0_28/SI``, ``spare_c2r6_36/QN``, ``spare_c2r6_33/QN``,
``spare_c0r7_28/SI``): the tails run over most of the die's height, so a
reordered link can cross 60 to 180 µm from an x1 scan output. Those four
are shift paths at 10 ns, and they stand in the row
``dhole_ire_eco1:electrical`` with the rest. The scan flush passed on the
first eco2-G netlist (17 chains, 1,867 shift cycles); the whole run repeats
it on the final one. Setup still misses by 242 ps, for the cause above.
Power is 56.492 mW, 0.116 mW over eco1-D's 56.376 mW.

Timing-driven assignment (eco2-H)
---------------------------------

eco2-H, at commit ``210249c``, attacks the four groups of eco2-G's misses
with one set of changes (plan, *ECO 1 on metal only*):

- The error flags' gate opens on every error answer to a copy, so the tag
  compare leaves the gate's enable, whose setup is long, for the flags'
  data inputs.
- Ports that only a hold buffer loads are read ahead of it, through a
  spare buffer of the patch's own, so that the patch's paths from the ports
  no longer carry the base's 130 ps hold delay and the released registers
  behind those ports no longer carry the patch's load.
- The assignment anneals a second time on a delay model of the patch, fed
  with the base's arrival and required times at the patch's boundary; the
  counts' register pairs take compact clusters; an answer gate with no
  AO22x1 near its register becomes an AOI21x1 and an INVx3.
- Eight starts are probed on the timer's own estimate and the best is
  wired; nets of more than four loads get spare buffer trees; setup
  repeaters that do not help are taken back; patch gates on short paths
  move to better free spares.
- The patch is synthesized at 520 ps, which takes the counts from 14 gates
  deep to 9.

The main steps, judged on the flow's extraction:

.. list-table::
   :header-rows: 1
   :widths: 50 14 10 10

   * - Step
     - Setup, SS (ps)
     - Ends short
     - Slew misses
   * - timing phase, port taps straight from the port, flags' gate
     - -234.3
     - 59
     - 22
   * - the same with the count clusters, wire-only annealing
     - -762.9 before routing
     - 74
     - 20
   * - the original assignment with the port taps and the flags' gate
     - -632.5
     - 74
     - 35
   * - timing phase with the clusters, AOI21x1 and INVx3 answer gates
     - -160.7
     - 71
     - 21
   * - spare buffers at the port taps, patch at 520 ps
     - -144.2
     - 27
     - 73
   * - buffer trees, split undo
     - -89.9
     - 23
     - 2
   * - sorted sets (a run repeats), eight probed starts, cell moves, BUFx2 for hold where setup is short
     - -121.8
     - 23
     - 8

The assignment alone swings the result by some 30 ps from one start to the
next, and the model ranks starts only roughly (its worst slack was -76 ps
on a start that routed at -100 ps), so the probes pick among eight starts
on the timer's own estimate. The row before the last came from a start
that a run could not repeat, since the annealer then walked sets in hash
order; from that change on a run repeats exactly.

The first version read the ports straight from their nets. Sign-off's
electrical check then failed ``port_buffers`` on eight ports that met logic
with no buffer between, which the spare buffers at the taps cured. Its
sign-off read setup -116.1 ps at 46 endpoints.

``signoff run signoff/dhole_ire_eco1.toml --only
equiv,rtl,structure,frozen,slack,electrical,power`` on the last step (the
layout that ``210249c`` builds) read:

::

    PASS  structure    6 of 6 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 85 s
    PASS  frozen       9 of 9 items passed, 117 s
    OPEN  electrical   11 of 13 items passed, 154 s
            fail slew/func/SS: 7 pins over; worst spare_c1r7_37/SI 0.4034 ns (at most 0.32), spare_c5r0_28/SI 0.3939 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed, 154 s
            fail setup/func/SS: -0.072462 ns (at least 0), spare_c1r2_30/QN to spare_c0r1_31/D; 14 of 30260 endpoints miss, by 0.5916 ns in all
    PASS  rtl          6 of 6 items passed, 197 s
    PASS  power        4 of 4 items passed, 288 s
    figures: power_mw=56.491 period_ns=0.943 setup_slack_ns=-0.072462 hold_slack_ns=0.006254

Against eco2-G the worst setup path gained 169 ps, the endpoints short fell
from 39 to 14 and their total from 2.558 to 0.592 ns, TT now meets, and the
slew misses fell from 14 to 7. ``make eco-checks`` passed on it: scan flush,
the four-state reset check on both netlists, the rule report, the SLVT
share, the spare list and 16 of 16 mutations.

What still misses, on the flow's extraction: the counts' carry paths,
launched by the x1 spare flop of a count's low bit, which drives the whole
carry logic (26 fF, 249 ps at SS, -121.8 ps), and answer registers whose
gate lies far from them (-84 ps), behind the read decode and the released
next-state gate that now drives the wire to it. Two further steps were
tried and dropped: a repeater beside every patch flop that feeds more than
three patch loads took the count paths to -82.2 ps at 12 ends, but used the
BUFx4 and INVx3 spares that slew repair needed within the third of each
master kept free, and the slew misses rose to 40; hold buffers as the
first choice of slew repair on nets with slack to spare were too weak for
those nets (39 misses, up to 508 ps at their outputs). The spares are the
bound: within 20 µm of the answer registers' centre lie 4 AO22x1, 5
AOI21x1, 10 NOR2x1 and 16 inverters for 37 answer gates.

Saturation in the gates' enable (eco2-I)
----------------------------------------

This trial is not on main (below). eco2-H's worst paths were the counts' carry paths: every count bit's next
state held the 16-bit saturation test, so the x1 spare flop of each bit
drove the whole carry and saturation logic. eco2-I, at commit ``580a1aa``,
moves the saturation test into the count's clock gate: the gate opens on
reset, START, or the error flag while the count is below ``0xFFFF``, so a
saturated count is never clocked and its next state is only the increment
(``eco/patch.sv``). Each count flop is still clocked only when it changes.
The patch came out 10 cells smaller (314), and the counts left the list of
misses. Trials on the flow's extraction, each from eco2-H's stage:

.. list-table::
   :header-rows: 1
   :widths: 50 14 10 10

   * - Step
     - Setup, SS (ps)
     - Ends short
     - Slew misses
   * - saturation in the gates' enable
     - -55.7
     - 5
     - 3
   * - the same, the root-port inputs 200 ps later in the patch's synthesis, for a shallower error decode
     - -121.8
     - 19
     - 20
   * - the same, the answer gates placed first, tightest first, and held (AO22x1, or AOI21x1 and INVx3)
     - -107.9
     - 51
     - 10
   * - saturation in the gates' enable, repeaters on scan links longer than 100 µm
     - -61.9
     - 8
     - 1

The second and third rows changed the patch or the answer gates' places,
and with them the whole assignment: the answer registers missed by up to
122 ps in the second, and the counts' gate enables by up to 108 ps in the
third, where the answer gates had taken the spares near the counts. Both
were dropped. A second slew and setup round on the extracted wires, tried on
eco2-H, found no spare within reach and rerouted the patch for nothing, and
was dropped too. On the first row ``signoff run ... --only
slack,electrical`` read setup -46.8 ps at 4 endpoints and 2 slew pins, both
on chain-tail scan links (``spare_c5r0_28/SI`` at 389 ps, the output of
``spare_c2r6_36`` at 373 ps) that the placement estimate had read below the
limit. The last row gives every such link longer than 100 µm a repeater
beside its driver (7 links), as setup repair takes one. On it, sign-off
read:

::

    FAIL  electrical   13 of 14 items passed, 145 s
            fail pending/*: nothing fails under the pending row dhole_ire_eco1:electrical: remove the row
    OPEN  slack        35 of 36 items passed, 146 s
            fail setup/func/SS: -0.047343 ns (at least 0), rp_drs_opcode[0] to spare_c5r1_33/D; 4 of 30260 endpoints miss, by 0.08382 ns in all
    PASS  structure    6 of 6 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  frozen       9 of 9 items passed, 111 s

Every pin now meets the slew limit, so the pending row of the electrical
check was removed. ``make eco-checks`` passed on it. The four endpoints
that still miss are the two error flags, whose data paths from the
root-port inputs run through a 12-gate decode on x1 spares and end in a
BUFx2 that hold repair put before the flag (-47.3 and -0.1 ps), and two
answer registers behind the released read decode (-31.7 and -4.6 ps).
Without that BUFx2 the worst flag would read about -4 ps; the hold repair
pads the flag's data pin as a whole, although only its short paths need it.

The whole run of eco2-I (run record *Whole sign-off run of eco2-I*) then
failed the clocks check: the error flags, which the root-port inputs reach,
are port registers, and eco2-I put their pair on a spare group whose gate
hangs on a late leaf, 62.7 ps from the port registers' mean clock arrival
against the 47.2 ps that sign-off allows (eco2-H: 33.5 ps). Main therefore
keeps eco2-H's design. Three steps were tried after it, on the flow's
extraction only:

- eco2-J holds a register pair that a port reaches to the groups whose
  clock arrives in the middle half of all groups'; the assignment that
  followed routed at -81.6 ps at 10 endpoints with 9 slew misses.
- Hold buffers placed on the short branch of the worst hold path, at the
  first input of a patch gate whose own setup slack can take one, rather
  than at the register's pin, took the worst error flag from -57 to -22 ps
  on eco2-I, while an answer register stayed at -60 ps.

- Among eco2-I's eight probed starts, preferring those whose flags' pair
  sits on a group clocked in the middle half found one such start of
  eight, and it routed at -145.2 ps at 23 endpoints with 5 slew misses:
  the flags want the groups near the east ports, whose gates hang on late
  leaves.

None of these was signed off, and none is on main.

Answers through the scan mux (eco2-K)
-------------------------------------

eco2-K, at commit ``7cc13b8`` (with the scan flush check's new rule in
``151379c``), starts from eco2-I and attacks what still missed there: the
answer registers behind the released read decode, the error flags' decode
from the root-port inputs, and the flags' port-register skew (plan, *ECO 1
on metal only*).

- The answer registers keep their released next state on D. The change
  comes in through each register's scan mux: SE takes ``scan_en`` or the
  condition of the change, and SI an AO22x1 whose A2 input is the chain's
  link, so that the released read decode keeps its timing.
- The error flags' next state, their gate's enable and the counts' enables
  are written in cells, a NAND2 and NOR2 tree on the tag compare, and the
  flags' gate opens on every valid answer with tag bit 15 set.
- The stage reads every register's clock arrival on the base's own
  extraction and holds the flags' pair to spare groups clocked 0 to 45 ps
  after the port registers' mean.
- The migration ID and two read-decode registers are read through spare
  buffers; hold buffers go on the short branch and come back out where they
  cost setup; slew repair runs again on the extracted wires.

The steps, each judged on the flow's extraction after the late round:

.. list-table::
   :header-rows: 1
   :widths: 50 14 10 10

   * - Step
     - Setup, SS (ps)
     - Ends short of 0
     - Slew misses
   * - answers through the scan muxes, one INVx3 for each select
     - -220.9
     - 35
     - 55
   * - the scan muxes' ``scan_en`` paths bounded as in shift, hold buffers that cost setup taken back, patch at 400 ps
     - -64.3
     - 1
     - 20
   * - the flags' next state in cells, port-register window of +-22 ps read on the falling edge
     - -24.9
     - 3
     - 36
   * - the window read on the rising edge, the flags' and counts' enables in cells
     - -1.1
     - 1
     - 4
   * - the flags' gate on valid and tag bit 15, port taps up to 50 µm, register taps
     - +12.8
     - 0
     - 35
   * - window 0 to +45 ps, four drivers for the selects, hold buffers on the short branch, slew repair beside the driver after routing
     - +22.6
     - 0
     - 17
   * - buffer trees, INVx1 pairs and a 35 µm reach in the late slew round
     - +23.3
     - 0
     - 7

The first row timed ``scan_en`` into the answer registers' SE pins at one
period through the base's scan_en tree and the patch's OR (-220.9 ps);
sign-off holds ``scan_en`` at a constant in both modes, so the stage now
bounds those paths by half a shift period. On the third row the window was
read on the falling edge, half a period late; it held the flags' pair to
the right groups only by chance. Three sign-off trials (``signoff run
signoff/dhole_ire_eco1.toml --only ...``) read, on the fourth, fifth and
last rows' builds:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - fourth row
     - sixth row
     - last row
   * - setup, func at SS
     - +1.3 ps (the flags' gate enable)
     - +34.9 ps
     - +35.6 ps
   * - hold, func at FF
     - +5.6 ps
     - +6.1 ps
     - +6.0 ps
   * - slew pins over 320 ps
     - 1
     - 13
     - 7 (one net, worst 366 ps)
   * - clocks (port-register skew)
     - PASS
     - PASS
     - not run (same assignment as the sixth row)
   * - equiv, structure, frozen
     - equiv PASS
     - not run
     - PASS

The last row's remaining slew misses all sit on one net: an x1 spare
inverter of the counts' next-state logic (``eco1_net_0092_``) whose six
loads lie 30 to 50 µm away on spares that the counts fill, with no free
BUFx4, BUFx2, INVx3 pair or INVx1 pair within 35 µm of their centre inside
the third of each master kept free. Two more late rounds were tried and
dropped: clusters of three loads (9 pins over) and a repeater beside the
driver first with INVx3 pairs up to 20 µm apart (12 pins over).

eco2-K2, at commit ``fd503dd``, clears that net another way: in the late
slew round a slow net whose driver is a used INVx1 spare moves to a free
INVx3 spare near the middle of its input's driver and its loads, the same
function on a spare of another master, and the INVx1 goes back to its tie
net. On the flow's extraction every pin then met the slew limit, with setup
and hold as in eco2-K (+23.3 ps, +8.3 ps); ``signoff run ... --only
electrical,slack`` read 13 of 13 electrical items passed and setup
+35.6 ps, hold +6.0 ps. Its whole run is recorded in *Whole sign-off run of
eco2-K2*.

Synthesizing the patch at 400, 300 and 250 ps instead of 520 ps left its
deepest paths at 9 gates (gate synthesis meets its own target with the
same structure), which is why the flags' logic went into cells.

The project's own checks on the last row: the scan flush failed at first,
since it traced chains through buffers and inverters only and asked every
SE to come straight from ``scan_en``; with the rule of ``151379c`` (a gate
that passes the link alone with ``scan_en`` high, and an SE that gates hold
high with it) it passed all 17 chains. The rule was seen to fail on two bad
netlists: an answer register's SE moved to a data net, and a scan mux whose
select left ``scan_en`` (the chain then broke after 101 flops). The
four-state reset check, the rule report, the spare list and 16 of 16
mutations passed.

Not checked here
----------------

The trials ran the flow's own timing; eco2-C and eco2-F were signed off in
part as stated. The whole sign-off run of eco2-F (bench, coverage, mutants,
gate-level runs, drc, lvs, ir and the timing audit) was not run.
