Repairs in route-G1
===================

Three faults were found in the released logic and flow. A range in the last
256 rows of the 46-bit line space wrapped the window's far end, a stream of
live writes to other lines of a copy-buffer entry kept that entry's line
from completing, and clock nets with a clock gate among their loads were
neither held to M5 and M6 nor checked by the rule report. All three are
mended in one new layout, route-G1, rather than in a third metal change on
rewrite-D. The far end needs one more register on the steering path's
window compare, the redo term sits inside the released copy buffer, and the
clock-layer mend routes route-F1's clock nets again in any case, so the
metal-only layouts would have changed underneath anyway. Route-G1 is the
frozen RTL with the patches of ECO 1, ECO 2 and the repairs, synthesized and
laid out by the flow of route-F1.

Window at the top of the line space
-----------------------------------

``ire_done_map`` kept the far end of the window as a 40-bit row number, set
to the row of MIG_BASE plus 256 at RUN start and stepped once a row clear
was written. With MIG_BASE at ``0x3FFF_FFFF_C000`` the sum wraps to row 0,
so ``in_window`` in S is false for every line and a done line between ``wm``
and ``ip`` is held by rule 4. The far end is now 41 bits and S compares
``{1'b0, row}`` against it. The other sums and compares of line and row
numbers were read (plan, *Repairs*), and none of them can wrap. The new run
``test=window_top`` holds the Cmp of line 10, sends a read and a partial
write to done lines 20 and 21, and then steps the far end once more with a
second held line. On the RTL before the repair:

::

    MemRd of done line 00003fffffffc014 above the watermark did not leave the east edge in 200 cycles
    STATUS state 2 with 2 requests held
    window_top: 10 errors          (lines c095, c0ef and c115 in the new set without their old data)

On the repaired RTL it ends with 0 errors, both requests leaving the east
edge 4 to 5 cycles after they arrive. The same sequence 64 lines lower
passes on both.

Redo from writes to other lines of an entry
-------------------------------------------

The copy buffer took a completion as a redo whenever S held a live write
with the entry's seven bits (review finding W1). Only a write to the line
itself can be held and merged. The first form of the repair (trial G1-A)
ANDed the term with steering's hold decision, which comes late from the
bitmap read, and the worst path of G1-A runs from a bitmap macro's read data
through that decision to the ``rwd`` skid buffer's gate enable. The second
form (G1-B) compares the write's line bits 13:0 with the entry's line and
takes S's window compare, which comes from registers. A review of G1-B's RTL
showed that the far-end compare also holds for every line below the window:
a write a cycle to the 64 lines ``k * 16,384 + 5`` below a range held line
``0x100005`` for 365 redos in 20,000 cycles (review R1). The third form
(G1-C) takes the line only when it also lies at or above ``wm``, a run that
holds one line for each value of bits 13:0, so it agrees with the hold
decision on every reachable state. ``test=redo_stream`` streams partial writes to ``L + 128`` and on
while ``L``'s Cmp is held. Before the repair:

::

    line 000000000c400133 written 70 times by the copy under writes to other lines of its entry, expected once
    WATERMARK reads 000000000c400133 16 cycles after the Cmp
    held read ... not answered while the stream ran
    redo_stream: 3 errors

On the repaired RTL ``L`` is written once, WATERMARK passes it and the held
read is answered 13 cycles after the Cmp while the stream runs. Two later
migrations of the run stream writes 16,384 lines apart above the window and
below it, and sweep one such write over the completion. On G1-B's RTL the
streams below the window wrote ``L`` 78, 70 and 70 times and a single write
one cycle after the answer made a second copy write; on G1-C's each wrote it
once. Two steps of
ECO 2's ``copy_rewrite_budget`` checked the old rule (a stream past the
budget kept the line in redo) and now check the repaired one, and the
scoreboard takes only a write to the line itself as one that may meet a
completion. With that, ``copy_errors`` seeds 5, 27, 71 and 109 pass, which
failed before. ``copy_error_counts`` seed 31 then failed on a write that
crossed the west edge in the cycle of the Cmp's ``rp_ndr`` transfer, which
the copy buffer took two cycles later with the write in S, as the interface
allows. The scoreboard now keeps the reach open until two more answers
have crossed ``rp_ndr``, and the seed passes.

Clock nets with a clock gate
----------------------------

Both the router's layer hold and the rule report took a clock net only when
every load had one input and one output. ``flow/rules.py`` now lists the
kit's buffers, inverters and clock gates from its Liberty, and both take
every clock net with one of them among its loads. On this machine's build
of ``66d6ff7``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - Nets checked, old rule
     - Nets checked, new rule
     - Shapes off M5 and M6, new rule
   * - route-F1, eco2-K2, rewrite-D (``66d6ff7``)
     - 243
     - 332
     - 272 each
   * - route-F1 routed again with the new hold (``6130c93``)
     - not run
     - 332
     - 0
   * - route-G1 trial G1-B
     - not run
     - 334
     - 0

Route-F1 routed again with the new hold had 0 DRC and setup met, with the
hold estimate before the hold stage at -4.5 ps (-2.4 ps before). The 272
shapes stand in release 1.3's layouts, route-F1 and eco2-K2, which
``66d6ff7`` builds byte for byte. The layouts of releases 1.0 to 1.2 were not
measured with the new rule.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 16 18

   * - Trial
     - Redo term
     - Cells after synthesis
     - Setup, hold at the flow's last report
     - Sign-off slack check
   * - G1-A
     - steering's hold decision
     - 53,363
     - +10.6 ps, +9.0 ps
     - not run to the end
   * - G1-B
     - bits 13:0 and the far-end compare
     - 53,598
     - +22.2 ps, +9.1 ps
     - +28.4 ps, +5.9 ps
   * - G1-C
     - bits 13:0, the far-end compare and not below ``wm``
     - 53,700
     - +29.9 ps, +8.3 ps
     - +34.6 ps, +4.4 ps (whole run on ``04b26a0``)
   * - G1-D
     - as G1-C, chains balanced with the spares
     - 53,700
     - +30.9 ps, +9.1 ps
     - hold -1.1 ps, SIGNOFF FAIL (whole run on ``e559d3a``)
   * - G1-E
     - as G1-D, last hold repair at 13 ps
     - 53,690
     - +30.9 ps, +12.8 ps
     - +32.7 ps, +2.8 ps (whole run on ``a0191ee``)
   * - G1-F
     - as G1-E, FAx1 barred in synthesis and repair
     - 53,118
     - +23.9 ps, +13.1 ps
     - +28.2 ps, +2.8 ps (whole run on ``4910bac``)

Both had 0 DRC after detailed routing, and global routing left 3 tracks over
the adjusted capacity on 3 gcell edges with free tracks beside them, as on
route-F1. G1-C's whole run gave SIGNOFF PASS with every project check
passing, but CI's floorplan and scan target check failed on its chains of
902 and 904 flops: the regular and the spare flops were sliced apart, and
with 14,348 and 108 of them both slices left the same four chains one short.
G1-D fills each chain's spare slice up to its share of all flops (903 and 904
flops). Its whole run missed hold by 1.1 ps at FF on an input port's skid
register, which the flow's last repair had read at +9.1 ps; G1-E keeps 13 ps
in that repair and signed off, but its Liberty views were 13.0 ps optimistic
on ``rp_req_ready``, through the arc from CON to SN of a full adder. G1-F
leaves FAx1 out of synthesis and repair and is route-G1 (run record *Whole
sign-off run of route-G1*).

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Check
     - RTL before the repairs
     - Repaired RTL
   * - ``test=window_top``
     - fail (10 errors)
     - pass
   * - ``test=redo_stream``
     - fail (3 errors)
     - pass
   * - ``copy_rewrite_budget`` with the repaired steps
     - fail
     - pass
   * - hand-written mutations of the repairs (``make repair-mutants``)
     - not applicable
     - 17 of 17 caught
   * - ECO 2's and ECO 1's mutations on the patched copy
     - not run
     - 13 of 13, 16 of 16

Not checked here: the new runs were run in Verilator only for
``window_top``, ``redo_stream``, ``copy_rewrite_budget``, seed 31 of
``copy_error_counts`` and seed 5 of ``copy_errors`` outside sign-off, which
runs the whole bench in Verilator. The scoreboard's longer reach can leave a
line unchecked where an error answer past the budget meets a late write to
the line itself.
