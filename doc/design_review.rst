Dhole-IRE design review
=======================

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases
through it and reported faults that they could show. A second reading of
the fixed plan found six more cases (R1 to R6). The fixes below are part of
the specification and the interface.

The last column names the testbench runs, the protocol models and the run
records that cover each finding. The message model and the pipeline model
are the two protocol models of the specification, and a seeded bug is a
fault that a model can put back to show that it finds it. Its counterexample
is kept as a directed-test recipe in ``tests/cases/``. A row whose test
fails is marked open, and a physical run that has not happened yet is
marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With ``wm`` at B+16 and B row-aligned, a read of B+16384+5 reads B's
       row, finds the bit of the done line B+5 and goes to the new set,
       which has no copy of it.
     - serious
     - Rule 1 uses the done bit only inside the window.
     - migrate (reads and partial writes just past the window end, row
       clears with a stalled request), pipeline model, pipeline seeded bug
       5 (``cex_stalled_request_keeps_stale_bit.txt``)
   * - D2
     - While ``ip`` waits at the window edge, the window takes in row R+256
       before the clear of row R is written, and the sequencer skips 64
       lines that were never copied.
     - serious
     - The window's far end moves onto a row only after that row's clear is
       written.
     - migrate (full-line writes fill the window, row clears behind queued
       marks), tables, pipeline model, pipeline seeded bug 4
       (``cex_clear_behind_queued_mark.txt``)
   * - D3
     - The sequencer has chosen to issue L = ``ip`` while S sends a
       full-line write to L to the new set, and the copy later writes old
       data over it.
     - serious
     - Rule 2 needs L above ``ip``. A full-line write to ``ip`` takes rule 3
       and its table entry stops the copy. Marks and entries reach the issue
       check in the cycle they are made.
     - migrate (writes at the issue pointer, writes meeting the issue of
       their line), pipeline seeded bug 1
       (``cex_full_write_at_issue_pointer.txt``)
   * - D4
     - A read is held while the home agent streams requests on one channel
       every cycle. Live traffic always wins at E, the copy of the line
       never leaves, and the migration stops.
     - serious
     - A copy request wins after losing 32 cycles in a row, or at once while
       a held request waits for its line.
     - starve (passes on the RTL and on both netlists, limit 34), pipeline
       model (starvation limit)
   * - D5
     - A copy read on entry 5 is outstanding when ``core_clk`` alone is
       reset. Its response later fills entry 5 for a new line.
     - serious
     - Copy tags carry a seven-bit migration number, and a response with
       another number is dropped.
     - core_reset (two seeds), migrate (stray copy responses), message
       model with a core reset and its seeded bug 4
       (``cex_stale_copy_data_after_core_reset.txt``)
   * - D6
     - The copy reads a poisoned line and writes it to the new set clean,
       because nothing carried the poison.
     - serious
     - Poison on ``ha_rwd`` and ``rp_rwd`` and a poison flag in each
       copy-buffer entry.
     - migrate (poisoned old data and writes), message model
   * - D7
     - A write sent to the old set in the last IDLE cycle is still
       outstanding when RUN starts. It has no table entry, the copy read
       passes it, and the write is lost.
     - serious
     - Table entries from SWEEP on, and SWEEP ends only when the outstanding
       writes are all tracked.
     - config (writes from IDLE outstanding across START), message model
   * - D8
     - S reads one row every cycle while completions queue marks for it. The
       queue never drains, ``rp_ndr`` backs up and the migration stops.
     - serious
     - S reads only with a request in D. A mark that has waited two cycles
       takes the port and stalls D once. Queues coalesce by row and stall
       rule 2 and ``rp_ndr`` when full.
     - tables (traffic in the watermark's row), pipeline model
   * - D9
     - Equal thirds put 45% of the cells and both bitmap macros in the west,
       at 59 to 67% local density against 35% in the middle.
     - serious
     - Regions sized by unit area, 43%, 14%, 26% and 17% of the width.
     - run record *First placement at 943 ps* (region edges, utilization)
   * - D10
     - A combinational ready across the block has 65 ps for about 155 ps of
       buffers and wire. A registered ready without a skid buffer halves
       the rate.
     - serious
     - Each channel is registered at its own edge with a two-entry skid
       buffer on each input.
     - backpressure, run record *First placement at 943 ps* (timing with
       ideal clocks)
   * - D11
     - Each row crossing of ``ip`` or ``wm`` costs a row load that stalls D,
       so the live rate cannot reach one per cycle and the copy loses some
       of its 500 lines per 1,000 cycles.
     - serious
     - The next row is prefetched 128 cycles ahead, and S reads only with a
       request in D.
     - workload (1,000 and 500 per 1,000 cycles), migrate (writes at the
       row prefetch), pipeline seeded bug 3
       (``cex_row_load_misses_queued_mark.txt``)
   * - D12
     - The 1,440 macro inputs need hold buffers that the size and the
       channel did not count, and a merge written straight from S misses the
       cycle.
     - serious
     - Hold buffers are counted before ``HELD_DEPTH`` is set, the channel is
       16 µm, and merges are written from E.
     - run records *First synthesis and the held-queue depth* and *First
       placement at 943 ps* (placed count, hold estimate at the macro
       inputs)
   * - D13
     - A COMMIT changes the state while the next request was already
       decoded against the old descriptor.
     - minor
     - A CfgWr waits for an empty pipeline and takes effect before the next
       decode.
     - config (COMMIT under traffic)
   * - D14
     - A held-queue entry whose clock gate is closed during reset keeps its
       valid bit and replays afterwards.
     - minor
     - Gate enables are forced on during reset.
     - core_reset (held requests at the reset)
   * - D15
     - CfgRd answers and live read data both leave on ``ha_drs``, which had
       no arbiter.
     - minor
     - ``ha_drs`` has an arbiter like ``ha_ndr``.
     - config (CfgRd under read traffic), backpressure
   * - D16
     - The buses were planned over the macros on M5 to M7, but only M6 runs
       west to east there, and they need most of it.
     - minor
     - Layer plan corrected. Capacity is checked at the first global route.
     - run record *First placement at 943 ps* (global route)
   * - D17
     - Rails and M8 both run east-west, and full via arrays to M9 would cut
       reserved M7 tracks.
     - minor
     - Via stacks in columns at most two M7 tracks wide between reserved
       tracks, and an M9 pitch of at most 8 µm per net.
     - rule report on route-C3 (0 shapes on reserved tracks), run record
       *Static IR drop from the chip's bumps* (2.37% and 2.31% on route-C3)
   * - D18
     - 13,000 scan flops are 64% of the estimated cell area, which leaves
       under five sites per logic cell.
     - minor
     - Estimates corrected to about seven sites, a core of about
       122 x 183 µm, and the outline still follows synthesis.
     - run records *First synthesis and the held-queue depth* and *First
       placement at 943 ps* (core 122.310 x 183.600 µm)
   * - R1
     - A held partial write merges into a WRITING entry in the same cycle
       that the line's completion is handled. The completion sees redo
       clear, marks the line done, and the bytes never reach the new set.
     - serious
     - The completion counts a merge in the E registers in that cycle as
       redo.
     - migrate (merges into WRITING entries at swept completion offsets),
       pipeline seeded bug 2 (``cex_merge_at_copy_completion.txt``)
   * - R2
     - Old set two-way on ports 0 and 1, new set three-way on ports 0, 1
       and 2, 16 KB granules. A full-line write to the new set lands in
       storage on port 0 that still holds an old line not yet copied.
     - serious
     - Each east request carries the SET_ID of its descriptor
       (``rp_req_set``, ``rp_rwd_set``), and targets keep the two sets apart
       until the commit.
     - decode, migrate (``rp_*_set`` checked on every request), message
       model
   * - R3
     - A write to the new set in DONE is still outstanding across COMMIT and
       the next START, and SWEEP ends without it. An old-set-only counter
       also steps below zero.
     - serious
     - The count covers all live writes, to either set, in all states, and
       never steps below zero.
     - config (writes from DONE across COMMIT and START), message seeded
       bug 1 (``cex_write_outstanding_across_commit.txt``)
   * - R4
     - A held read of L waits on entry e. L completes, e is reused for
       L+128, and the replay reads the wrong line. A woken write still
       queued masks the old data of L+128.
     - serious
     - Held entries keep their line address, and only writes not yet woken
       mask old data.
     - migrate (entry reuse before replay, reads and writes), message and
       pipeline models
   * - R5
     - A held partial write with poison set does not poison the entry, so
       the new set gets bad bytes unflagged.
     - serious
     - A partial merge ORs its poison into the flag, a full merge replaces
       it, and old data counts only when it has bytes to fill.
     - migrate (poison merges), message seeded bug 2
       (``cex_full_merge_before_poisoned_data.txt``), reference model
       self-test
   * - R6
     - Full-line writes to the 64 lines of one row lose a quarter of the
       live rate, because each mark waits for the port that D reads every
       cycle.
     - serious
     - D reuses the row last read from a macro, kept current by snooping
       writes, and the mark goes through without a stall.
     - tables (256 full-line writes to consecutive lines without a stall),
       workload

The message model with a core reset found two faults in the first rules
for a core reset alone. They said that lines at or above the last
ISSUE_PTR read are in the old set, but rule 2 can have sent a full-line
write for any line of the window to the new set. They also let firmware
restart while a copy write from before the reset could still land
on a line that the restarted copy had written. The interface now treats the
new set as undefined from the last WATERMARK read to 1 MB beyond the
watermark at the reset, and firmware waits for the targets before START and
keeps traffic stopped until RUN. The model's seeded bug 3 and its recipe
``cex_copy_write_across_core_reset.txt`` cover the wait. The core_reset run
restarts from the last watermark read and treats the lines written since
START above it as unknown.

One bound has no fix within the requirements. The live-write table has 32
entries, so during a migration sustained live writes to the old set are
limited to 32 per round trip of the old targets. The interface states this
bound beside the throughput target, and the workload run states the
root-port latency that it models.

Clock structure of release 1.1
------------------------------

The clock section of the plan was rewritten for release 1.1 before the
layout runs that built it, and given with the requirements to a reviewer who
had no part in it. The review worked port budgets at SS and FF, the macro
write and bitmap read paths, scan shift at FF and the port-skew bound through
the first version, in which the write gates hung on their writers' shared
branch and the port-input clock gates moved one level up. The table keeps
its findings. The layout runs then showed the faults of C1, C5 and C6 in
practice, and the plan now describes the structure that was built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Port-input gates one level up put the input registers 37.5 ps ahead
       of the mean at SS. The window in which a register needs no hold cell
       and stays within the 47.2 ps port-skew bound is 17 ps wide, against
       the tree's 30 ps of skew, so a register 15 ps early ends 52.5 ps from
       the mean.
     - serious
     - The port inputs keep the balanced tree. The gate move was built and
       judged in layout (trials T6 to T8) and not kept.
     - run record *Clock structure of release 1.1*, sign-off clocks check
       of the whole run
   * - C2
     - The S stage ends on clock-gate enables, which are checked at the
       gate's clock, one level ahead of its flops and with a larger setup,
       so the budget's 700 ps row has about 33 ps less than it shows.
     - moderate
     - The budget states it. Sign-off times the enables in its setup check,
       and the routed block meets them.
     - sign-off slack check (route-D1 +36.1 ps, route-E1 in the whole run)
   * - C3
     - The greedy seam order leaves rising seams: where all eight nearest
       groups are later, and into the last flop of each chain. A random
       model of the rule gave 3 to 9 a chain.
     - serious
     - Rising seams keep their hold cells, and the plan says so. A backward
       walk from the last flop was not tried.
     - hold cells of route-E1 (scan class), scan flush and shift hold at FF
       in the whole run
   * - C4
     - With the write clock 70 ps ahead at SS, hold binds at FF, where the
       offset is about 42 ps against the macros' 65 ps of hold and
       uncertainty, so the merge path from the E registers still needs a
       cell.
     - moderate
     - Write hold is judged at FF on the built tree. The write gates sit one
       level above the read gates.
     - hold cells of route-E1 (macro write data and address)
   * - C5
     - A write gate on the writers' shared branch arrives about 100 ps
       ahead at SS, not 70, and a bitmap whose writers share only the first
       branch keeps about 0 ps of mask setup. "At least half" is ambiguous
       on an even split.
     - serious
     - The writers' branch rule was dropped after trials T9 and T10, where
       the long wires to those nets also slowed other branches. Each write
       gate now goes one level above its read gate.
     - run record *Clock structure of release 1.1*, sign-off slack check
   * - C6
     - Registers moved ahead of the mean lose the same offset in hold on the
       paths that they launch, such as the write-data skid buffer into the
       steer unit, and the plan does not count it.
     - moderate
     - Measured in trials T6 to T8, where the register-to-register class
       rose to 405 to 823 cells. No register group is moved.
     - run record *Clock structure of release 1.1*
   * - C7
     - The port budget table leaves out the derates on the two clock paths,
       about 27 ps at SS, so 508 ps (west) and 418 ps (east) are left, not
       535 and 445.
     - moderate
     - The budget states the derate and the figures left.
     - sign-off slack check (port paths)
   * - C8
     - The plan does not say which register the port budgets count from
       after registers move, and a reference behind a moved gate would fail
       every input.
     - moderate
     - The plan states that the reference is picked again from the built
       tree each time the constraints are read. No gate moves.
     - every stage reads the constraints after the tree, whole run
   * - C9
     - The seam text puts the 10 ps of uncertainty on seams between leaves
       only, where it applies to every seam.
     - minor
     - Text corrected.
     - plan
   * - C10
     - The minimum port delays are not stated, and with 380 and 470 ps as
       the minimum too the port hold problem would not exist.
     - minor
     - The plan states 0 ps.
     - ``constraints/func.sdc``, sign-off sdc check

ECO 1 of release 1.2
--------------------

The interface sections that ECO 1 changes and the plan's section on it were
given with the requirements to a reviewer who had no part in them. The
review worked error answers on a READING entry with a held partial write,
with all bytes merged, in the cycle of a merge and at a redo, the counts at
saturation and across START, a reset of each domain in mid-traffic, a CfgRd
of index 14 right after reset, and the layout steps of the plan. The cases
not listed below worked as written. The table keeps the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A copy write answered with an error completes like a Cmp, so the line
       is marked done, and a read of it returns whatever the new target
       held, with poison clear.
     - serious
     - Release 1.2 and 1.3: none in the logic, the line is undefined in the
       new set and the count is the only sign of it. Revision 3 (release
       1.4, ECO 2) writes the line again from its entry under a budget of
       32 error answers a migration, and counts the lines that an error
       completes past the budget in COPY_ERRORS[55:48].
     - ECO 1: ``test=copy_errors``. ECO 2: ``test=copy_rewrite``,
       ``test=copy_rewrite_budget``
   * - E2
     - The firmware advice to rebuild the range with a further migration
       either copies the new set onto itself or overwrites live writes,
       because DONE is left only by COMMIT.
     - serious
     - The advice is removed. Firmware reports the count and the range to
       the host's error handling before COMMIT and never reports the
       migration as clean.
     - interface, section *Configuration registers*
   * - E3
     - A non-zero count does not prove a poisoned line: a full-line merge
       ahead of the error answer, or a duplicate answer, counts without
       damage.
     - moderate
     - The interface says that a count of 0 proves no error answer and a
       non-zero count means up to that many lines may be damaged. In
       revision 3 the write count stays such a bound, and the undefined-line
       count in [55:48] names the lines that the budget left undefined.
     - ``test=copy_errors`` (all bytes merged, duplicate answer),
       ``test=copy_rewrite_budget``
   * - E4
     - A core reset clears the count, so errors on lines already below the
       watermark are lost and a restarted migration can read 0 at DONE.
     - moderate
     - Firmware reads COPY_ERRORS each time it reads WATERMARK. The count
       read after a watermark covers every line below it. In revision 3 the
       reset clears the budget and the undefined-line count too, and a line
       being written again at the reset is undefined like the rest of the
       band above the watermark.
     - interface, section *Core reset alone*; ``test=copy_error_counts``
       (core reset in mid-traffic), ``test=copy_rewrite`` (core reset while
       a line is written again)
   * - E5
     - A copy answer on the wrong channel is dropped, its entry waits for
       ever, and the count stays 0.
     - moderate
     - None in the logic: release 1.1 drops such answers, and the change
       request does not change that. The interface states that they are
       not counted.
     - ``test=copy_errors`` (answers on the wrong channel)
   * - E6
     - The START clear and the first cycle that sees a count are tied to
       internal events, and a clear against a count on one edge is not
       given.
     - moderate
     - Stated at the ports: answers taken up to the cycle in which START is
       taken are cleared, a CfgRd sent after START's Cmp reads the new
       migration's counts, the clear wins, and a count is seen two cycles
       after its answer.
     - ``test=copy_error_counts`` (counts across START)
   * - E7
     - The layout steps repair timing before the ECO's nets are routed and
       check nothing after routing.
     - moderate
     - The plan now routes the patch, extracts, repairs and routes again,
       and reports both rounds.
     - run record *ECO 1*, ECO sign-off slack check
   * - E8
     - Rerouted released nets and clock leaves may lose slack on released
       paths, and the plan lets repair touch only new cells.
     - moderate
     - Repair may buffer any net, and released cells on failing paths may
       change threshold flavour, which keeps footprint and wires.
     - run record *ECO 1*, ECO sign-off slack check
   * - E9
     - The locked testbench expects the old ID and Err at index 14, and the
       plan names no test of the change.
     - moderate
     - The testbench change is a patch in ``eco/`` with the new directed
       runs, and the locked runs pass on the patched RTL.
     - ECO sign-off bench check
   * - E10
     - "Centre of their pins" and taking the fillers out first cannot be
       carried out as written.
     - moderate
     - The plan gives the mean place of connected cells over eight passes,
       and fillers taken out first and put back by name.
     - ECO sign-off frozen check (no released cell moved)
   * - E11
     - The ECO route is not held to the block's routing rules, and the
       rule report is not run on the ECO.
     - moderate
     - The stage sets the same layers and padding, and ``make signoff``
       runs the rule report on the ECO's DEF.
     - rule report of the ECO in the whole run
   * - E12
     - The scan insertion order is undefined and one chain grows by about
       26 flops.
     - minor
     - Order by name, each flop after its nearest flop. The lengths are
       recorded, and the longest chain grows from 894 to 917 flops.
     - scan flush of the ECO
   * - E13
     - The +30 ps setup floor is not derived from route-E1's figures.
     - minor
     - The plan gives route-E1's +45.0 ps and +4.6 ps.
     - plan
   * - E14
     - The opcode table and LINES_COPIED still read as in release 1.1.
     - minor
     - Both corrected.
     - interface
   * - E15
     - The reset of the new flags and the second reset gate are not stated.
     - minor
     - Stated in the plan.
     - reset check of the ECO netlist

Spare cells and ECO 1 on metal only (release 1.3)
-------------------------------------------------

The plan's sections on spare cells and on ECO 1 on metal only, the spare and
metal-only stages and the requirements were given to a reviewer who had no
part in them, before the ECO ran on route-F1. The review worked a spare flop
taken into use as a count bit, an unused spare flop in shift at FF, the 34
flops of ECO 1 against the spare flops within reach of their eco1-D places, a
tie cell shared by several spares, a patch cell with no free spare of its
master nearby, hold repair with spares alone, the padding and the reserved M7
tracks under the ECO's routes, and the equivalence, structure and gate-level
checks of route-F1 with unused spares. It read a first route-F1 (trial
F1-A). The shared tie cell, hold repair, the padding and the M7 tracks held.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - F1-A draws 56.830 mW against 56.406 mW. With the spare gates as sinks,
       the tree builder saw 112 more sinks, built 1,885 buffers in 9 levels
       against 1,513 in 8, and clock power rose 0.34 mW.
     - serious
     - The spare gates are held off the tree and hung on the nearest leaf
       afterwards (F1-D, 56.541 mW). The rest of the miss stays open in
       ``signoff/pending``.
     - run record *Spare cells on route-F1*, sign-off power
   * - S2
     - F1-A signs off at +23.7 ps at SS (``u_pace.credits[6]``), below the
       +30 ps of route-F1 and of the ECO's locked floor.
     - serious
     - F1-D, with the shallower tree, signs off at +35.4 ps.
     - sign-off slack of route-F1
   * - S3
     - The tree builder changed 46 of the 56 spare gates to other flavours and
       sizes before they became don't-touch, so the spare list fails.
     - serious
     - The gates are off the tree, and the clock tree stage gives every spare
       its listed master back before marking it.
     - ``make spare-list`` on route-F1
   * - S4
     - On spare masters, each answer bit takes an INVx1 and an OAI21x1 after
       the late next state, and the nearest free pairs lie 12 to 88 µm away.
       Bit 28 comes out near -90 ps.
     - serious
     - One AO22x1 with joined inputs serves as AO21 or AND2, and the
       assignment weighs the answer nets four times. The AO22x1 cells still
       come from most of the die. eco2-H assigns by a delay model of the
       patch and makes an answer gate with no AO22x1 near its register from
       an AOI21x1 and an INVx3 there; the setup miss stays open (-72.5 ps).
     - run record *ECO 1 on metal only*, ECO sign-off slack
   * - S5
     - Only 2 register groups lie within 20 µm of eco1-D's flops, and a count's
       16-gate carry ripple visits 8 groups in bit order.
     - serious
     - The patch gates on error, START and reset only, with saturation in the
       next state, and synthesis counts wire on every load, which made the
       logic 9 to 10 gates deep. Pairs and gates are assigned by weighted
       wire length. eco2-H keeps each count's pairs in a compact cluster of
       groups and synthesizes the patch at 520 ps. The miss stays open.
     - run record *ECO 1 on metal only*
   * - S6
     - The stage repairs hold only, ignores the setup margin that make passes,
       and writes the layout whatever its setup.
     - moderate
     - The stage splits slow nets with spare buffers within 20 µm (eco2-H:
       spare buffer trees on nets of more than four loads, repeaters taken
       back where they do not help, and patch gates moved to better
       spares), repairs hold with spares, reports setup, hold, slew and load
       after each round, and leaves the verdict to sign-off.
     - ECO stage report, ECO sign-off slack and electrical
   * - S7
     - Sign-off timed none of the 112 spare flops in any mode, because the
       enable of their gates was tied low, which leaves 172 scan hops untimed.
     - moderate
     - An unused gate's enable is on ``scan_en``, which is low in functional
       mode and high in shift.
     - sign-off slack in shift on route-F1
   * - S8
     - The gates that feed the answer registers took spares in name order, so
       the tightest bit got one of the farthest.
     - moderate
     - Replaced by the assignment by weighted wire length, and in eco2-H by
       wire and a delay model of the patch.
     - run record *ECO 1 on metal only*
   * - S9
     - The make pattern for spare masters also caught the group width 7.02 as
       a cell name.
     - minor
     - The pattern names the three groups.
     - patch synthesis log
   * - S10
     - The plan still says the block has no spares and that the new registers
       keep their synthesized names, and the stage records no changed layer.
     - minor
     - Both corrected in the plan; ``make eco-layers`` counts shapes by layer.
     - plan, run record *ECO 1 on metal only*
   * - S11
     - eco2-K drives the answer registers' SE and SI from the patch, so the
       scan flush check, which traced chains through buffers and inverters
       only and asked every SE to come straight from ``scan_en``, failed on
       its layout with 6 stitching faults, and a capture cycle of a scan test
       now runs the answers' change.
     - moderate
     - The check follows a gate that passes the chain's link alone with
       ``scan_en`` high and accepts an SE that gates hold high with it; the
       plan states that the answer registers' SE is functional after ECO 1.
     - scan flush on the ECO layout, and on two bad netlists (an answer
       register's SE on a data net, a scan mux off ``scan_en``), run record
       *ECO 1 on metal only*
   * - S12
     - The error flags are port registers, and the assignment gave their pair
       a spare group clocked 62.7 ps from the port registers' mean (eco2-I),
       over sign-off's 47.2 ps.
     - major
     - The stage reads the clock arrivals on the base's extraction and holds
       such a pair to groups clocked 0 to 45 ps after the mean (eco2-K).
     - sign-off clocks on eco2-K, run record *ECO 1 on metal only*

ECO 2 of release 1.4
--------------------

The interface of revision 3, the plan's section on ECO 2, the patches of the
RTL and of the reference model, the patch netlist and the layout stage, and
the requirements were given to a reviewer who had no part in them, while the
first trial layouts ran and before the release's whole run. Trial rewrite-C
was there to read. The review worked a transient error and then Cmp with a held partial
write merged between them, a line whose writes keep erring while the held
queue fills, the budget reached on one line while others are written again,
duplicate and late error answers, a core reset and a ``ref_clk`` reset while
a line is written again, COPY_ERRORS read by firmware of revision 2 and 3 at
saturation and across START, and the patch's cells against the free spares,
with simulations of its own on the RTL with both patches, the model's
self-test and a comparison of the patch netlist's logic with the RTL's over
200,000 random cycles. LINES_COPIED, the watermark, DONE, the sequencer's
rewrite register, the entry states and saturation held.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A live write in S to any line of the same entry makes a completion a
       redo, so with the budget spent a line whose write errs is written
       again and not counted, and a stream of writes to lines 8 KB apart
       held one failing line for 60 writes, 50 of them past the budget.
       Neither the interface nor the plan stated the term, and the bound of
       32 round trips was stated without it.
     - moderate
     - Route-G1 takes the repaired term, in which only a write in S to the
       entry's own line makes a redo, and the interface's merge table and
       its section on copy writes answered with an error state that rule.
       Eco2-K2 and rewrite-D keep the old term, which no spare near the redo
       gate could carry within its slack.
     - ``test=redo_stream``, ``make repair-mutants``
   * - W2
     - Past the budget, a duplicate error answer to a write that was written
       again completes the line and counts it as undefined while that write
       may still reach the target.
     - minor
     - The interface says so and calls [55:48] an upper bound in that case.
     - interface, section *Copy writes answered with an error*
   * - W3
     - The ECO's testbench patch was not written when the review ran, so the
       design file's two new runs were unknown and the locked runs expected
       revision 2.
     - moderate
     - ``eco/eco2/tb.patch``, written from the interface by a writer other
       than the RTL's, adds the two runs and brings ECO 1's runs and the
       locked runs' expectations to revision 3.
     - ECO 2 sign-off bench check, ``make eco2-mutants``
   * - W4
     - STATUS[13:8] reads 17 with HELD_DEPTH 16 when a woken write waits in
       the replay register, and the interface said 16.
     - minor
     - The interface counts the replay register in. The logic is released
       and unchanged.
     - interface, section *Performance*; the reviewer's simulation


Repairs of route-G1
-------------------

The RTL of the repairs (the window's far end in 41 bits and the redo term
restricted to the entry's own line), the interface and the plan were given
to a reviewer who had no part in them, before the whole run of route-G1. The
review worked ranges in the last 256 rows, exactly 256 rows, two rows and one
row from the top of the line space, ``wm`` crossing rows while the far end
steps, a top migration followed by COMMIT and a START at a low address, a
core reset, the rewrite line rebuilt from ``wm`` across the 14-bit boundary
at the top, the other sums and compares of line and row numbers, and writes
to ``L``, ``L + 128``, ``L - 128``, ``L + 16,384`` and ``L - 16,384`` in S and
around the completion, with a directed bench of its own on the RTL before
and after the repairs. The far end, the pointer compares and the increments
held.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The first repaired term took the window's far-end compare alone, which
       holds for every line below the window, so a write in S to
       ``L - 16,384`` (below the range, or a done line below ``wm``) still
       made a redo. A write a cycle to the 64 lines ``k * 16,384 + 5`` below
       a range held its line ``0x100005`` for 365 redos in 20,000 cycles.
     - major
     - S gives the term as the line lying in the window at or above ``wm``
       (``stage_ahead_in_window``), a run of lines that holds one line for
       each value of bits 13:0.
     - ``test=redo_stream`` (writes below the window), ``make
       repair-mutants`` (the lower bound dropped)
   * - R2
     - A held write to ``L`` that stalls in S makes every completion of
       ``L`` in that time a redo, and the rewrite that the sequencer issues
       meanwhile lacks its bytes, so a one-cycle stall gave three copy writes
       and a 100-cycle stall nine. The interface said that live writes add at
       most one redo to a line.
     - minor
     - The interface says that every completion while the write waits in S
       is a redo, and that the copy write carrying its bytes completes the
       line. No data is lost, and the logic is as released.
     - interface, section *Copy writes answered with an error*; the
       reviewer's simulation (not a bench run)
   * - R3
     - The plan's section on ECO 2 still described the old redo term as
       released logic that stays.
     - minor
     - The plan describes the repaired term (*Copy buffer*, *Repairs*).
     - plan
