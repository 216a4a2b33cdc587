Dhole-IRE releases
==================

Route-G1 on main (not a named release)
--------------------------------------

Main builds one layout, route-G1: the frozen RTL with the patches of ECO 1
(revision 2), ECO 2 (revision 3) and the repairs, synthesized and laid out
from the floorplan on by the flow of route-F1 (plan, *Route-G1*). It
replaces route-F1, eco2-K2 and the trial rewrite-D, whose metal-only stages
stay in the tree and run at ``37f62dc``. ID reads revision 3.

The repairs mend three faults that releases 1.0 to 1.3 and rewrite-D have
(plan, *Repairs*):

- With MIG_BASE in the last 256 rows of the line space, the window's far end
  wrapped, done lines between ``wm`` and ``ip`` were held for ever, and a
  held partial write merged into a freed entry corrupted line ``L + 128``
  in the new set. The far end is now 41 bits wide.
- A stream of live writes to other lines of a copy-buffer entry (``L +
  128`` and on) kept ``L`` in redo for as long as it lasted (review finding
  W1). Only a write to ``L`` itself now makes a redo.
- Clock nets with a clock gate among their loads were neither held to M5
  and M6 nor checked by the rule report. One list of tree cells now serves
  both. Release 1.3's layouts show 272 shapes off M5 and M6 under the new
  check (run record *Repairs in route-G1*); the layouts of releases 1.0 to
  1.2 were not measured.

The Liberty views of the first builds of route-G1 were 13.0 ps optimistic
at SS on the setup arc of ``rp_req_ready``, because the views leave out the
full adder's arc from CON to SN. Synthesis and layout repair now leave FAx1
out, and the read-back finds 0.01 ps or less on every arc.

The whole run on a clean clone of ``4910bac`` beside the locked limits gave
SIGNOFF PASS for ``dhole_ire`` with the lock check passing, and every
project check passed: scan flush of 17 chains, the four-state reset check,
the rule report with 0 violations (363 non-leaf clock nets), SLVT 6.3%, the
spare list and its self-test, and the hand-written mutations of ECO 1, ECO 2
and the repairs (16 of 16, 13 of 13, 17 of 17). ``make handoff`` passed on
the same build. Setup at SS reads +28.2 ps and hold at FF +2.8 ps; power
57.027 mW, cell area 10,120.1 µm², wire 582,100 µm, 66,424 instances and
3,727 hold cells (run record *Whole sign-off run of route-G1*). Route-G1 is
not named as a release.

What was not checked
~~~~~~~~~~~~~~~~~~~~

No ATPG was run. The bench's scoreboard keeps the reach of a live write to a
completing line open until two more answers cross ``rp_ndr``, because the
copy buffer's take is not seen at the ports, and a line whose error answer
past the budget meets such a late write is then left unchecked. The
interface bounds the take only by the second ``rp_ndr`` answer after it,
which on a quiet channel bounds nothing from the ports. R2 of the review (a
held write that stalls in S makes several redos) rests on the reviewer's
simulation and no bench run.

What stays open
~~~~~~~~~~~~~~~

Release 1.1's hold-cell, power, area and wire targets, the answer registers'
functional SE, and review finding W4 (STATUS[13:8] reads up to 17, stated in
the interface) stay open.

Release 1.4 (not named)
-----------------------

Release 1.4 adds ECO 2, revision 3 of the function: a copy write that the
new target answers with an error is written again from its copy-buffer
entry while a budget of 32 such answers a migration lasts, and a line that
an error answer completes past the budget is counted in COPY_ERRORS[55:48]
(*Dhole-IRE interface*, *Copy writes answered with an error*). ID reads
revision 3. The change is made on metal only on eco2-K2, from the spares that
ECO 1 left (layout rewrite-D, plan *ECO 2: copy writes written again*), and
the RTL, testbench, cases, model and constraints stay frozen: ECO 2's RTL,
testbench and model are patches in ``eco/eco2/`` on top of ECO 1's.

The whole run on a clean clone of ``788d822`` beside the locked limits gave
SIGNOFF PASS for ``dhole_ire``, ``dhole_ire_eco1`` and ``dhole_ire_eco2``,
with the lock check passing in each, and every project check passed except
ECO 2's mutation check, which caught 12 of 13 hand-written mutations (run
record *Whole sign-off run of release 1.4*). The release is therefore not
named, and no tag is set. Route-G1 on main supersedes this candidate, and
its commit ``37f62dc`` still builds rewrite-D.

Figures against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (eco2-K2)
     - Release 1.4 candidate (rewrite-D)
   * - Setup at SS, hold at FF
     - +35.6 ps, +6.0 ps
     - +34.6 ps, +6.1 ps
   * - Power in the workload
     - 56.503 mW
     - 56.513 mW (target at most 56.523 mW)
   * - Cells added, removed, resized, moved
     - 0 each
     - 0 each, 236 nets rerouted on M2 to M6
   * - Spares unused
     - 964 of 1,383 (69.7%)
     - 823 (59.5%), every master at least a quarter
   * - Port-register skew at SS
     - 33.4 ps
     - 34.0 ps
   * - Hold cells by class
     - 3,204 (route-F1's count and 3 spares, summed)
     - 3,212, measured (8 spares)

What was not checked
~~~~~~~~~~~~~~~~~~~~

The mutation ``budget-counts-redo`` survived the whole run, which had no
directed run with 32 error-free redos ahead of an error answer. Commit
``451b1b7`` adds one (34 redos, then an error answer), and ``make
eco2-mutants`` on main then caught 13 of 13, outside a whole run. The bench's seed sweep beyond the
seeds that sign-off runs found failures in ``copy_errors`` seeds 5, 27, 71 and
109 and ``copy_error_counts`` seed 31, where a same-entry live write crosses
the west edge on the answer's own edge while ``rp_ndr_ready`` is low; the
interface's window now covers that case and the bench's window does not yet.
No ATPG was run.

What stays open
~~~~~~~~~~~~~~~

Release 1.3's open items stay: the power targets of route-F1 and release 1.1,
the hold-cell target, the answer registers' functional SE, and the stage's
port-register window. ECO 2 adds the review findings W1 (a stream of
same-entry live writes keeps a line in redo, which the budget does not
bound) and W4 (STATUS[13:8] reads up to 17), both stated in the interface and
left in the released logic.

Release 1.3
-----------

Release 1.3 is the commit tagged ``v1.3``: route-F1, a new base layout of
the frozen RTL with 1,383 spare cells, and ECO 1 made on it on metal only,
layout eco2-K2. A clean clone of ``fd503dd``, whose design files the
release commit has, built both layouts and gave SIGNOFF PASS for
``dhole_ire`` (route-F1) and ``dhole_ire_eco1`` (eco2-K2) in one ``make
signoff SIGNOFF_FLAGS=--record``, with every project check passing on both
layouts (run record *Whole sign-off run of eco2-K2*). The release commit
holds the figures that run recorded in ``runs/signoff.csv``; the commits
between ``fd503dd`` and it change docs, run records, the integration notes'
generated tables, the label of ``make eco-port-arcs`` and the reasons of
the pending rows. ``git checkout v1.3 && make`` builds route-F1 and eco2-K2,
and ``make signoff`` signs both off. The earlier whole runs of release 1.3,
on ``86af43d`` (eco2-G), ``210249c`` (eco2-H), ``cd28ea5`` (trial eco2-I)
and ``d81d9bf`` (eco2-K), are recorded in their own run records.

What changes
~~~~~~~~~~~~

The layout scripts gain a spare-cell stage, and ``make`` builds route-F1, a
new base layout of the frozen RTL with 1,383 spare cells on a grid and 53
tie cells, in place of route-E1 (plan, *Spare cells*). Its last repair
keeps 9 ps of hold margin and repairs setup up to 30 ps on the extracted
wires, for release 1.3's +30 ps and +2.3 ps at sign-off. ECO 1, as released
in 1.2, is then made on route-F1 by wiring alone (eco2-K2): the patch is
synthesized onto the spare masters, with the error flags' logic and the
gates' enables written in cells; the configuration answer's registers keep
their released next state on D and take the change through their own scan
mux (SE and SI), so that the released read decode keeps its timing; each
patch cell takes a free spare of its master by wire and a delay model of
the patch, with the counts' flops in compact clusters and the error flags'
pair on a spare group clocked near the port registers' mean; eight starts
are probed on the timer's estimate; ports and three registers are read
through spare buffers; slew, setup and hold are repaired with further
spares, slew again on the extracted wires, where a slow INVx1 driver moves
to a free INVx3 spare; and each chain's tail is ordered
again so that the used spare flops come before the unused ones (plan, *ECO 1
on metal only*). The scan flush check follows chains through the answer
registers' scan muxes. The RTL, testbench, cases, model and constraints are
unchanged. Route-E1 and eco1-D build from ``6256ef3``.

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All from the whole runs (release 1.2's and the latest of release 1.3),
except where named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (route-E1, eco1-D)
     - Release 1.3 (route-F1, eco2-K2)
   * - Base setup at SS, hold at FF
     - +45.0 ps, +4.6 ps
     - +40.0 ps, +5.9 ps (targets +30 ps and +2.3 ps met)
   * - Base power in the workload
     - 56.306 mW
     - 56.466 mW (target 56.406 mW missed)
   * - Base cell area, wire length
     - 9,691.9 µm², 562,294 µm
     - 9,904.6 µm² (spares and ties 1.75%), 562,790 µm
   * - Base hold cells (``make hold-cells``)
     - 2,384
     - 3,204
   * - ECO cells added, removed, resized, moved
     - 272, 0, 0, 0
     - 0, 0, 0, 0; frozen 9 of 9 with M7 to M9 held; 618 nets rerouted
       on M2 to M6
   * - ECO setup at SS, hold at FF
     - +44.5 ps, +4.6 ps
     - +35.6 ps, +6.0 ps (floors +30 ps and +2.3 ps met; eco2-H -72.5 ps
       at 14 endpoints)
   * - ECO slew at SS
     - within 320 ps
     - within 320 ps (worst 294 ps; eco2-H 7 pins over, worst 403 ps)
   * - ECO power in the workload
     - 56.376 mW
     - 56.503 mW (target 56.376 mW missed)
   * - ECO wire length
     - 566,921 µm
     - 575,690 µm
   * - Spares unused after ECO 1
     - (no spares)
     - 964 of 1,383 (69.7%); each master at least 33.3% (targets met)
   * - ECO equivalence, bench, coverage, mutants, gate-level
     - pass
     - pass; 16 of 16 mutations of the new logic caught

What was not checked
~~~~~~~~~~~~~~~~~~~~

The whole run's clone had no locked limits beside it, so its lock check was
not applicable; ``signoff lock`` on clean checkouts of ``d81d9bf`` and of
the release commit beside them passed. DRC sampled 50 of 247 windows and LVS traced metal to pins
without device extraction, as in every release. The hand-off views of
eco2-K2 were built and checked on main's build of the same layouts, not in
the whole run. The window that holds the error flags near the port
registers' mean clock arrival rests on two readings of how sign-off's clock
arrivals differ from the ECO stage's; the whole run read the flags' flop
33.4 ps from the mean, 7 ps later than the stage's estimate. No ATPG run
was made on the ECO layout, whose answer registers now have a functional
SE.

What stays open
~~~~~~~~~~~~~~~

- The power of both layouts, in ``signoff/pending`` with its causes:
  route-F1 draws 56.466 mW against 56.406 mW, and the ECO layout 56.503 mW
  against eco1-D's 56.376 mW.
- The answer registers' SE is a functional pin after ECO 1, so a scan
  test's capture cycle runs their change; BUFx4 ends at exactly a third of
  its spares unused.
- Review finding E1 of ECO 1: a copy write answered with an error leaves its
  line undefined in the new set, and only COPY_ERRORS shows it. It is a
  weakness of the function released in 1.2.
- Release 1.1's hold-cell, power, area and wire targets.

Release 1.2
-----------

Release 1.2 is commit ``6256ef3`` (tag ``v1.2``), layout eco1-D: route-E1
with ECO 1 added in place. A clean clone of ``ad7f9a9`` built route-E1,
applied the ECO and gave SIGNOFF PASS for ``dhole_ire`` (route-E1) and
``dhole_ire_eco1`` (eco1-D) in one ``make signoff SIGNOFF_FLAGS=--record``,
with every check of the project that follows them passing on both layouts
(run records *ECO 1 on route-E1 (release 1.2)* and *Whole sign-off run of
release 1.2*). That run wrote both configurations' figures to
``runs/signoff.csv``, and ``6256ef3`` is the first commit that holds them.
Its design files are those of ``ad7f9a9``, with two report targets added to
``eco/eco.mk``. ``make handoff`` builds the views of eco1-D, with the same
files and checks as before.

What changed
~~~~~~~~~~~~

A copy read that the old target answers with an error opcode was taken as
good data in releases 1.0 and 1.1 and written to the new target clean.
Release 1.2 takes it as poisoned old data, and counts the error answers of
copy reads and copy writes in COPY_ERRORS (index 14, offset 0x70). ID reads
``0x0000_0002_4952_4500``. The interface states the rules, the timing of the
counts and what firmware must do with a non-zero count before COMMIT, and
the integration notes add the firmware step.

The change is an ECO. ``rtl/``, ``tb/``, ``tests/cases/``, ``model/`` and the
flow that builds route-E1 are unchanged, and ``make`` still builds route-E1
byte for byte. The patched RTL, testbench, model and bench list are patches
in ``eco/``, applied to a copy under ``build/eco/src/``. The stage
``flow/eco1.tcl`` builds a hand-written patch netlist into route-E1's final
database: 272 cells, 34 of them new scan flops, placed in freed sites with
every released cell where it was, clocked from the nearest ungated leaf and
stitched into the nearest chain. A metal-only ECO was not possible, because
the block has no spare cells. The plan's ECO section was reviewed by a
reviewer who had no part in it, and the 15 findings stand in *Dhole-IRE
design review* with their fixes and the runs that cover them.

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's figures come from its whole sign-off run on eco1-D, and
release 1.1's from route-E1, which the same run signed off again with the
same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1 (route-E1)
     - Release 1.2 (eco1-D)
   * - Cells added by the ECO
     - at most 1,000
     -
     - 272 (34 flops), none removed, resized or moved
   * - Nets rerouted
     -
     -
     - 585
   * - Setup, ``func`` at SS
     - at least +30 ps
     - +45.0 ps
     - +44.5 ps
   * - Hold at FF
     - at least +2.3 ps
     - +4.6 ps
     - +4.6 ps
   * - Hold cells in the final DEF
     - at most 1,200 (release 1.1)
     - 2,384 (missed)
     - 2,392 (missed)
   * - Placed instances, with taps and macros
     -
     - 66,677
     - 66,949
   * - Power (``func``, workload activity)
     - lower than release 1.0's 56.315 mW
     - 56.306 mW
     - 56.376 mW (missed)
   * - Cell area, without macros
     - lower than release 1.0's 9,732.3 µm²
     - 9,691.9 µm²
     - 9,725.0 µm²
   * - Wire length
     - lower than release 1.0's 552,120 µm
     - 562,294 µm (missed)
     - 566,921 µm (missed)
   * - Static IR drop
     - 3% per rail
     - VDD 2.36%, VSS 2.31%
     - VDD 2.36%, VSS 2.31%
   * - SLVT share
     - at most 25%
     - 4.4% of 61,813
     - 4.5% of 62,085
   * - Port skew at SS, clock slew at TT
     - 47.2 ps, 60 ps
     - 12.9 ps, 31.2 ps
     - 12.9 ps, 40.9 ps
   * - Rule report
     - 0 violations
     - 0
     - 0
   * - DRC and LVS
     - no rule beyond a stock block's
     - pass (27,011 stock markers)
     - pass (27,648 stock markers)
   * - Equivalence to the synthesized and the RTL design, scan flush,
       four-state reset check
     - pass
     - pass
     - pass (against the patched RTL)
   * - Mutants, coverage
     - 85% and 70%, 90%
     - 29 of 30, 19 of 20, 100%
     - 29 of 30, 19 of 20, 100% (917 lines, 428 branches)
   * - Mutations of the new logic
     - every one caught
     -
     - 16 of 16 (``make eco-mutants``)
   * - Liberty read-back, largest gap
     - at most 5 ps
     - 4.08 ps
     - 4.08 ps, cause found


Not checked
~~~~~~~~~~~

- The limits on DRC windows, LVS and the register files' views are those of
  release 1.0.
- The ECO's setup figure rests on sign-off's extraction. The flow's own
  extraction read +30.7 ps on a released path that sign-off reads at
  +44.5 ps, and the two agreed within 3 ps on the ECO's own paths in trial
  eco1-B.
- The port arcs that moved are listed from the SS view only (*Dhole-IRE
  integration notes*, Clocks and port timing).
- The new directed runs rely on the register file taking a configuration
  request one cycle after it crosses the west edge, which the interface
  states for an empty pipeline only, so their exact checks of the START
  clear run without live traffic.

Open
~~~~

- Hold cells: 2,392 against release 1.1's target of 1,200 (pending).
- Wire length: 566,921 µm against release 1.0's 552,120 µm (pending).
- Power: 56.376 mW against release 1.0's 56.315 mW (pending), because the
  ECO adds 34 flops that are clocked in every cycle. Trial eco1-G with one
  clock gate for them reached 56.323 mW and was not taken in.
- Mutants 26 and 110 survive. No port or register shows either one.
- The Liberty views leave out the full adder's CON-to-SN arc, which makes
  the model of ``rp_req_ready`` 4.08 ps optimistic at SS. The cause is now
  known (*Dhole-IRE integration notes*, Hand-off views), and the writer is
  not changed.

Release 1.1
-----------

Release 1.1 is commit ``c32c2cb``. A clean clone of ``0473cad``, whose
design files ``c32c2cb`` holds unchanged, built layout route-E1 to GDS with
``make gds final-picture`` and gave SIGNOFF PASS in ``make signoff
SIGNOFF_FLAGS=--record``, with every check of the project that follows it
passing (run record *Whole sign-off run on route-E1 (release 1.1)*). That
run wrote route-E1's figures to ``runs/signoff.csv``, and ``c32c2cb`` is the
first commit that holds them, so a plain ``make signoff`` on it passes the
record check. Two of the release's own targets are missed and stand in
``signoff/pending``: the hold-cell count and the wire length. The views and
their checks are those listed under release 1.0, rebuilt from route-E1.

What changed
~~~~~~~~~~~~

The RTL, the outline, the macro and pin placement, the constraints and the
locked limits are those of release 1.0, and so is the testbench, which is now
locked too. Only the clock structure and the hold repair changed (*Dhole-IRE
specification*, Clock tree, and run record *Clock structure of release 1.1*):

- Each register file's write gate hangs one level above its read gate, so
  the write clock arrives about a buffer ahead of the registers that write
  it. The write pins keep 2 hold cells of 502.
- After the tree, the leaf groups of each scan chain are joined in falling
  order of clock arrival among near neighbours. The seams keep 253 hold
  cells of 524.
- The estimates on global routes read the extraction rules, and the flow
  repairs hold with no margin after the tree and on global routes and with
  7 ps on the routed block.
- ``make signoff`` shows the rule report's verdict every time, from the DEF
  that it signs off, and ``make release-targets`` compares a whole run with
  release 1.0.

The port inputs keep the balanced tree. The timer gives their hold checks
no reconvergence credit against the register that the budgets count from,
and the three ways of clocking their registers ahead of the mean that were
built moved the need to the registers that they feed.

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's figures come from its whole sign-off run on route-E1 (run
record *Whole sign-off run on route-E1 (release 1.1)*), and release 1.0's
from its own on route-D1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target of 1.1
     - Release 1.0 (route-D1)
     - Release 1.1 (route-E1)
   * - Hold cells in the final DEF
     - at most 1,200
     - 3,027
     - 2,384 (missed)
   * - Placed instances, with taps and macros
     - fall by at least the hold cells spared
     - 67,326
     - 66,677 (649 fewer, 643 hold cells spared)
   * - Setup, ``func`` at SS
     - at least +30 ps
     - +36.1 ps
     - +45.0 ps
   * - Hold at FF
     - at least +2.3 ps
     - +2.3 ps
     - +4.6 ps
   * - Power (``func``, workload activity)
     - lower
     - 56.315 mW
     - 56.306 mW
   * - Cell area, without macros
     - lower
     - 9,732.3 µm²
     - 9,691.9 µm²
   * - Wire length
     - lower
     - 552,120 µm
     - 562,294 µm (missed)
   * - Static IR drop
     - 3% per rail
     - VDD 2.36%, VSS 2.31%
     - VDD 2.36%, VSS 2.31%
   * - SLVT share
     - at most 25%
     - 8.2% of 62,462
     - 4.4% of 61,813
   * - Port skew at SS
     - 47.2 ps
     - 11.0 ps
     - 12.9 ps
   * - Rule report
     - 0 violations
     - 0
     - 0
   * - DRC and LVS
     - no rule beyond a stock block's
     - pass (27,183 stock markers)
     - pass (27,011 stock markers)
   * - Equivalence, scan flush, four-state reset check
     - pass
     - pass
     - pass
   * - Mutants, coverage
     - 85% and 70%, 90%
     - 29 of 30, 19 of 20, 100%
     - 29 of 30, 19 of 20, 100%

The macro power is counted as in release 1.0: the register files' Liberty
view and then the specification's 2 mW for each macro, 40.06 mW for the ten,
so each macro is counted twice (*Dhole-IRE integration notes*, Power). The
IR result rests on at least the specification's 2 mW for each macro. With
one count route-E1 draws about 36.3 mW.

Not checked
~~~~~~~~~~~

- The limits on DRC windows, LVS and the register files' views are those of
  release 1.0, listed below.
- The port-skew bound was checked only on route-E1. The trials that moved
  registers ahead of the mean were judged on hold cells and slack only.
- Setup moves by 10 to 20 ps between layouts that differ only in the
  repair's sizing, so route-E1's +45.0 ps is not a margin that a small
  change of the flow keeps.
- The Liberty read-back's largest gap grew from 1.84 ps to 4.08 ps, on the
  same east setup arc, against its limit of 5 ps. Its cause was not known
  at release 1.1 and is given under release 1.2.

Open
~~~~

- Hold cells: 2,384 against release 1.1's target of 1,200 (pending). The
  port inputs keep 2,107 of them.
- Wire length: 562,294 µm against release 1.0's 552,120 µm (pending). The
  falling seam order lengthens the scan chains; the shorter orders that were
  tried gave more hold cells or missed the setup floor.
- Mutants 26 and 110 survive. No port or register shows either one.
- The IR-drop figure needs the chip's bumps to land on the block's own M9
  straps at 45 µm for each net (*Dhole-IRE integration notes*, Power).

Release 1.0
-----------

Release 1.0 is commit ``cb2eaad``. Its design files are those of
``5ae6320``, from which a clean checkout built layout route-D1 to GDS with
``make gds final-picture`` and then gave SIGNOFF PASS in ``make signoff
SIGNOFF_FLAGS=--record``, with every check of the project that follows it
passing (run record *Whole sign-off run on route-D1 (release 1.0)*). That run
wrote route-D1's figures to ``runs/signoff.csv``, and ``cb2eaad`` is the first
commit that holds them.

The release was first named at ``5ae6320``, but the figures recorded in that
commit predate the release run. They are route-C3's, so a plain ``make
signoff`` on it fails the record check (cell area 9,732.3 µm² against the
10,176.3 µm² of route-C3). Each later release is named at a commit that holds
its own recorded figures, so that a plain ``make signoff`` on it passes.

Contents
~~~~~~~~

The release holds the RTL of ``dhole_ire`` with its testbench, protocol
models and reference model, the constraints for the ``func`` and ``shift``
modes, the flow from synthesis to GDS, the sign-off configuration with its
locked limits, the specification (*Dhole-IRE specification*), the interface
(*Dhole-IRE interface*) and the integration notes (*Dhole-IRE integration
notes*). Views are not committed. ``make handoff`` builds them from a clean
checkout under ``build/flow/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corner
   * - Layout
     - ``dhole_ire.gds``, with the kit's cell layouts merged in
     - all
   * - Netlist
     - ``dhole_ire.v``, without fillers and taps
     - all
   * - Abstract
     - ``dhole_ire.lef``, leaving every reserved M7 track free
     - all
   * - Timing models
     - ``dhole_ire_ss.lib``, ``dhole_ire_tt.lib``, ``dhole_ire_ff.lib``
     - SS, TT and FF, one session each
   * - Parasitics
     - ``dhole_ire.spef``
     - all (the kit has one set of extraction rules)
   * - Constraints
     - ``dhole_ire_func.sdc``, ``dhole_ire_shift.sdc``
     - all
   * - Rule script and report
     - ``rules.py``, ``rule_report.py``, ``rule_report.txt``
     - none

Figures
~~~~~~~

All figures come from the whole sign-off run of release 1.0 on route-D1,
unless the last column names another run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0
     - Run
   * - Setup, ``func`` at SS
     - slack >= 0 at 943 ps
     - +36.1 ps
     - whole sign-off
   * - Hold at FF
     - slack >= 0
     - +2.3 ps (FF, func and shift)
     - whole sign-off
   * - Static IR drop
     - 3% per rail
     - VDD 2.36%, VSS 2.31%
     - whole sign-off
   * - Power (``func``, workload activity)
     -
     - 56.3 mW, 40.1 mW of it in the macros
     - whole sign-off
   * - Placed instances, with taps and macros
     - about 50,000 (estimate)
     - 67,326, of them 3,027 hold cells
     - route-D1
   * - SLVT share
     - at most 25%
     - 8.2% of 62,462 instances
     - whole sign-off
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 29 of 30, 19 of 20
     - whole sign-off
   * - Coverage
     - 90% of lines and branches
     - 900 of 900 lines, 417 of 417 branches
     - whole sign-off
   * - Throughput and latency
     - 1,000 live and 500 idle copies per 1,000 cycles, 7 cycles
     - 1,000, 500, 4 cycles
     - bench run workload

The macro power counts each register file twice. Sign-off takes the
placeholder power of the kit's Liberty view (1.345 pJ for each clock edge and
128.9 µW of leakage for each macro), which gives the ten macros 20.06 mW in
the power report of the whole sign-off run on route-D1, and then adds the
specification's 2 mW for each macro (20.00 mW), although that figure stands
for a macro's whole power. The IR analysis of the run took the same
40.06 mW, 4.20 mW for each copy-buffer macro and 3.22 to 3.24 mW for each
bitmap macro, so the IR result rests on at least the specification's 2 mW
for each macro. With one count the block draws about 36.3 mW.
*Dhole-IRE integration notes* (Power) breaks the figure down.

Not checked
~~~~~~~~~~~

- DRC runs on the windows that the sign-off command draws (50 of 247), and
  LVS traces the GDS's metal to the cells' pins, since the kit has no LVS
  deck. The register files are black boxes in both.
- The register files have typical-only timing views with placeholder
  power. Their timing carries doubled derates, so every figure that touches
  them is an estimate.
- The kit has no antenna rules, and sign-off times no crosstalk.
- The hand-off SDC files time the block from its own netlist. Their port
  delays name a reference register inside the block, so at the top the
  Liberty views stand for the block's port timing.
- The Liberty read-back compares one arc of each edge at each corner. Its
  5 ps limit was set after the first gap seen (4.3 ps on route-C3); the
  largest gap on route-D1 is 1.84 ps.

Open
~~~~

- The placed count is about a third above the statement of work's estimate
  of 50,000. Port inputs take most of the hold cells, and the run record
  *Hold cells of route-C3, and route-D1* gives what could change in the
  clock tree to spare them.
- Mutants 26 and 110 survive. No port or register shows either one.
- The IR-drop figure needs the chip's bumps to land on the block's own M9
  straps at 45 µm for each net (*Dhole-IRE integration notes*, Power).
