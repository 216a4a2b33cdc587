Dhole-IRE specification
=======================

Dhole-IRE is the interleave-set rebuild and remap engine of a CXL host
bridge. When a memory expander is hot-added, firmware reprograms the
interleave set, and the engine then moves every line from its target under
the old decode to its target under the new one while live traffic goes on.
The block is one flat level, ``dhole_ire``, on ASAP7 with ``core_clk`` at
943 ps. It has about 50,000 cells and ten SRAM macros.

Everything visible at the ports and registers (channels, opcodes, tags,
registers, states, steering outcomes, reset behaviour and the performance
targets) is specified in *Dhole-IRE interface*. This document covers how the
engine does it, how it is timed and how it is laid out.

How a migration runs
--------------------

The engine sits between the home agent (west) and the root ports (east).
A live request is decoded against both interleave sets at once and sent
to one of them. Outside a migration everything goes to the old set.

Firmware starts a migration by programming the new set and a range of lines,
and writing START. The engine first clears its done bitmap (SWEEP) and then
walks the range in address order (RUN). For each line it reads the old
target into a copy-buffer entry and writes the entry to the new target. Two
pointers track the walk. The issue pointer ``ip`` is the next line to be
read, and the watermark ``wm`` is the first line whose copy is not yet done.
All lines below ``wm`` live in the new set.

Live requests are steered around the walk. As an example, take a migration
at ``wm`` = 1000 and ``ip`` = 1040. A read of line 900 goes to the new set. A
read of line 1020 finds its copy in flight, so it is held until the copy
completes and then replays to the new set. A partial write to 1020 is also
held, and its bytes are merged into the copy-buffer entry so that the copy
carries them. A read of line 2000 goes to the old set. A full-line write to
2000 goes straight to the new set and marks the line done, so the walk skips
it later. When ``wm`` reaches the end of the range the engine enters DONE and
sends everything to the new set, and firmware commits the new descriptor as
the old one.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - I
     - west input registers, a two-entry skid buffer per channel
   * - D
     - arbitration (replays first, then RwD and Req in turn), decode against
       both sets, done-bitmap read
   * - S
     - steer decision, target lookup, held-queue and live-write-table
       allocation
   * - E
     - egress arbitration against copy traffic, east output registers, merge
       of a held write into the copy buffer

A request that is transferred at the west edge on edge 0 is in the east
output register after edge 3 and can leave on edge 4. The latency limit is
7 cycles, so up to three register stages can be added to the die crossing
if layout needs them, with no change to the interface.

The response path is an east input skid buffer, a route by tag bit 15 and a
west output register. Copy responses go to the sequencer and the copy buffer.
Live responses go west through the small arbiters of ``ha_ndr`` and
``ha_drs``, which also carry configuration answers and the completions of
replayed writes.

A CfgWr is taken off at D. It waits there until D, S and E hold no request,
so that no request is decoded against a half-changed descriptor, and it
takes effect before the next decode. A CfgRd is answered from D without a
drain.

Timing budget
~~~~~~~~~~~~~

Each stage must fit one cycle at the slow corner (SS, 0.63 V, 100 C). The
budget below uses the kit's LVT scan flop with a few fF of load.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - period
     - 943
   * - setup uncertainty
     - −28
   * - launch clock to output
     - −70
   * - capture setup
     - −30
   * - clock derate on the uncommon part of the tree (5%)
     - −15
   * - left for logic and wire
     - 800
   * - the same before the 5% late derate
     - 760

At about 40 ps for a gate with its fan-out and local wire, this gives 18 gate
levels per stage. The RTL is written for 15 to 18.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Stage
     - Longest path, estimated
     - ps of 760
   * - D
     - residue of ``HPA[51:16]`` at each head, from the skid buffer's flops
       (340), two-bit arbitration mux (40), one residue sum (60), way
       assembly into the D register (80)
     - 520
   * - D
     - arbitration mux and address fan-out (120), residues of ``HPA[15:s]``
       with the select by ``g+k`` (200), in parallel with the row above
     - 320
   * - D
     - arbitration to the bitmap macro's read address, with wire and the
       macro's 50 ps setup
     - 270
   * - S
     - bitmap macro clock to output (218, with a 10% derate on its
       typical-only view 240), wire (40), bit select with row reuse and
       forwarding (150), rule decision (120), enables of the E registers,
       queue and table (150)
     - 700
   * - S
     - pointer compares (46 bits) and target lookup, in parallel from flops
     - 300
   * - E
     - live or copy select, 512-bit mux with fan-out, wire to the east output
       registers
     - 300
   * - E
     - merge from the E registers into the copy buffer and the macro's
       setup, with the write clock about 45 ps ahead of the E registers
       (see *Register files* under *Clock tree*)
     - 300

Where a path ends on a clock gate's enable, as the enables of the E
registers, queue and table do, the check is made at the gate's clock pin,
which leads its flops by about one level (45 ps at SS), so that row has about
33 ps less than the table gives. Sign-off times these enables in its setup
check, and route-D1 met them with the block's worst slack of +36.1 ps.

S is the tightest stage by estimate, because the steer decision merges a
wide address compare with a bit read from the bitmap macros and the pointers
can move every cycle. Both pointer advances are decided a cycle earlier and
registered, so the compares in S only gain an equality term. The modulo-3
decode must stay in D because the latency limit leaves no room for another
stage.

Placement showed a different order. In the first placement of the 16-entry
netlist (run record *First placement at 943 ps*) the worst paths ran from
the ingress into the way registers of the steer unit, with 13.7 ps to spare
under ideal clocks, followed by the sequencer's own issue logic and the
held-queue and table counts behind the bitmap read. The decode was therefore
split as described under *Decode*. The held-queue and table counts now pick
between two sums computed ahead, and the sequencer's issue lead picks one of
three values computed ahead. The D rows above are estimates after that
change.

The port budgets leave the following inside the block, from the mean clock
arrival.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Path
     - ps
     - Note
   * - west input pin to the skid buffer
     - 535
     - 943 − 28 − 380
   * - west output register to pin
     - 535
     - 943 − 28 − 380
   * - east input pin to the skid buffer
     - 445
     - 943 − 28 − 470
   * - east output register to pin
     - 445
     - 943 − 28 − 470
   * - ready from one edge to the other
     - 65
     - not used, all readies come from flops

These figures count from the mean arrival before derates. A port path gets
no reconvergence credit between the reference register's clock and its own
(see *Port inputs* under *Clock tree*), so the 5% derates on the two clock
paths take about 27 ps more at SS, and 508 ps (west) and 418 ps (east) are
left. The minimum input and output delays are 0 ps.

A combinational ready across the block would need about 155 ps of buffers and
115 µm of wire, which is why each input has a skid buffer and each output
a register.

Decode
------

Each set descriptor holds the ways, the granularity shift ``g`` and a list of
16 four-bit port numbers, as the interface describes. Two copies of the
decoder (``ire_decode``) run in D, one per set, and D registers the way. S
looks up the port. For power-of-two ways the way is a field of the address.
For 3, 6 and 12 ways the group is the residue modulo 3 of ``HPA[51:s]``
with ``s = g+k``, up to 44 bits. A barrel shift in front of a residue tree
would not fit the stage, so we split the field at bit 16:

* ``HPA[51:16]`` does not depend on the set or on ``s``. Its residue is
  formed by a 36-bit tree (``ire_mod3``) at each of the three heads (replay,
  RwD and Req) before the arbitration mux, so that only two bits pass the
  mux, and both decoders share the result.
* Each decoder forms the residue of ``HPA[15:s]`` for every ``s`` from 8 to
  16 from fixed bit ranges and picks one by ``g+k``.
* ``HPA[51:s]`` equals ``HPA[51:16]`` times ``2^(16-s)`` plus ``HPA[15:s]``,
  and 2 is −1 modulo 3, so the upper residue is doubled (its two bits
  swapped) when ``16-s`` is odd. The choice is made while the upper residue
  is still on its way, and a single residue sum follows it.

For example, with 12 ways at 4 KB (``g`` 12, ``k`` 2) ``s`` is 14, and the
upper residue is used as it is. With 6 ways at 4 KB ``s`` is 13, and it is
doubled.

The sequencer's copy decoders are built the same way, with trees on the
write pointer and on the line to be written again ahead of their mux.

Steering
--------

The steering rules, the window and the outcome for each case are given in
the interface. The points below are the ones that the logic must get right.

* S compares against the pointer values after the current cycle's advance.
* Rule 2 needs ``L`` strictly above ``ip``. A full-line write to line ``ip``
  takes rule 3, and its table entry stops a copy read that the sequencer has
  already chosen.
* The done marks and table entries that S makes reach the sequencer's issue
  check in the cycle that S makes them, not when the bitmap queue drains.
* Rule 1 uses the done bit only inside the window. A bit outside the window
  belongs to another line of the same row position.

Memories
--------

All ten macros are ``fakeregfile_128x64``, a two-port 128 x 64 register file
of 8.36 x 33.6 µm with pins on M4 along one long edge, separate read and
write clocks, a bit write mask and 218 ps from clock to output in its
typical-only view. Each sits behind the wrapper ``ire_sram_2p``, which also
gates its clocks. The logic never reads and writes one address of a macro in
one cycle, and the simulation model returns X if it does.

Done bitmap
~~~~~~~~~~~

The bitmap is two macros holding 256 rows of 64 bits, one bit per line of a
1 MB window.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Taken from line ``L``
   * - row ``r``
     - ``L[13:6]``
   * - macro
     - ``r[0]``, so consecutive rows alternate between the two macros
   * - macro address
     - ``r[7:1]``
   * - bit
     - ``L[5:0]``

Lines 16,384 apart share a bit, so the bitmap only means something inside
the window of 256 rows that starts at the row of ``wm``. A rule-2 write or a
copy completion sets a bit. A row is cleared once ``wm`` has left it, and the far end of the
window moves onto a row one cycle after that row's clear has been written.
Without that order the sequencer could read 64 stale bits and skip lines
that were never copied. The far end is a row number of 41 bits, one more
than a row of the 46-bit line space, and S compares the line's row against
it with a leading zero. A range in the last 256 rows of the line space has
its far end past the top, which 40 bits would wrap to a small row, and
every done line would then look outside the window. SWEEP clears all rows in 128 cycles, one row of each
macro per cycle.

S reads a row only when D holds a request. D reuses the row last read from a
macro when it needs the same row again, and that copy is kept current by
snooping the writes. This lets a stream of rule-2 writes to one row run at
full rate while the coalesced mark goes to the macro.

The sequencer and the watermark tracker each keep their current row in flops
and prefetch the next one, which lies on the other macro, into a second
register at least 128 cycles ahead. All of these row registers snoop the
marks and clears as they enter the write queue, not when they reach the
macro. S has priority on the read ports, and a row load that
has waited two cycles stalls D for one cycle. This happens only when a
prefetch is late.

Marks are queued per macro and coalesced by row. S forwards queued and
same-cycle marks to its read. A queued mark that has waited two cycles on
the row that S is reading takes the port and stalls D for one cycle. When a
queue is full, S stalls rule-2 writes and ``rp_ndr`` is not accepted.

Copy buffer
~~~~~~~~~~~

The copy buffer is eight macros, one for each 64-bit slice of a line, and
holds 128 lines of 64 B in flight. Entry ``e`` holds the line with
``L[6:0] = e``, which needs no address search. An entry is FREE, READING
(old read issued), FILLED or WRITING (new write issued), and it keeps a
redo flag and a poison flag.

Old data is written under a mask that is the inverse of the byte enables of
the held writes to that entry that have not yet been woken. A merge from E
writes with the write's own byte enables and takes the write port first,
while old data waits in the east input skid buffer. A merge into a WRITING
entry sets redo, and the completion then sends the entry back to FILLED
instead of marking the line done. A completion also counts as redo a merge
that is in the E registers in the same cycle, and a live write to the
entry's own line in S, which is held and merges in E next, or the merged
bytes would be lost. S gives its line bits 13:0 and whether the line lies in
the window at or above ``wm``, and the copy buffer compares those bits with
the entry's line. That run of lines holds one line for each value of bits
13:0, and a WRITING line lies in it, so a write to any other line
(``L + 128``, ``L + 16,384`` or ``L - 16,384``, say) never makes a redo.

The poison flag is set by old data that arrives poisoned and has bytes to
fill, ORed with the poison of each partial merge, replaced by the poison of
a full-line merge, and sent with the copy write.

Held-request queue
------------------

The held-request queue has ``HELD_DEPTH`` entries, and any value from 16 to
48 is allowed. The design uses 16, the value that brings the placed count
nearest 50,000 (see *First synthesis* below). It is the main area lever. It
sets how many blocked requests are absorbed, not the throughput. An entry keeps the
opcode, tag, line address, copy-buffer entry index, byte enables and state.
The line address is needed because an entry can be reused for ``L + 128``
before a woken request replays. Woken entries replay into D ahead of new
arrivals, in the order in which their lines completed, and are steered again with their own address. A
replayed write only returns its completion, because its data left with the
copy. S stalls on a request that must be held while the queue is full.
The interface (*Performance*) gives what the ports see while the queue is
full.

Live-write table and write count
--------------------------------

The live-write table has 32 entries of line and tag. From SWEEP on, S
allocates an entry for each live write sent to the old set, and the
matching completion on ``rp_ndr`` frees it. The sequencer searches the table
for the line that it is about to issue and waits while a write to it is
outstanding. An entry written in the same cycle is forwarded to the search.
S stalls a write to the old set while the table is full.

A separate counter tracks all live writes outstanding, to either set, in
all states. SWEEP ends only when this count equals the table's occupancy,
so that no write sent before START (or to the new set before a COMMIT) is
still untracked when RUN begins. The count never steps below zero.

Sequencer and pacing
--------------------

The sequencer issues at most one copy request per cycle, alternating old
reads and new writes, so with no live traffic it moves one line every two
cycles. The issue conditions for line ``ip`` are listed in the interface
(*The copy*). They come from the sequencer's own current bitmap row, the
live-write table search, the state of entry ``ip[6:0]``, the pacing credit
and the window end, and all of them are flops or short paths, so the issue
decision is registered a cycle ahead. A second pointer walks the FILLED
entries in line order for the copy writes. Completions return in any order.
A completion without redo marks the line done, frees the entry, wakes the
line's held request and lets ``wm`` advance over done lines.

The ``ref_clk`` domain toggles one flop each cycle (``ire_pace``). The core
side synchronizes it with two flops and detects both edges, which gives one
tick every 10 ns whatever the ratio of the clocks. The credit counter lives
in the core domain.

East egress
-----------

Live reads and copy reads share ``rp_req``, and live writes and copy writes
share ``rp_rwd``. On each channel live traffic wins, except that a copy
request wins once it has lost 32 cycles in a row, or at once while a held
request waits for its line. Without the bound a saturating live stream could
keep the copy of a held line from leaving forever. The live ready back to S
depends only on the local output register, never on an east ready.

Each channel has a six-bit loss count. It counts a cycle only when a live
request enters the output register while a copy request is valid, and it
is cleared when the copy request is taken. Once bit 5 is set the copy wins
and the live ready of that channel stays low. The sequencer never withdraws
a copy request, so at most 32 live requests pass one. The bound starts when
the copy request exists, and a copy read exists only once its line may
issue (see *Sequencer and pacing*). While every copy-buffer entry is busy
because the targets answer slowly, a live stream can fill the channel for
any number of cycles without passing a copy request.

Modes and scan
--------------

Two modes are signed off, ``func`` and ``shift``. In ``shift`` both clocks
run at 100 MHz with ``scan_en`` and ``scan_mode`` high. Full scan uses 16
chains on ``core_clk`` and one on ``ref_clk``. The 16-entry design has
14,300 flops on ``core_clk``, so each core chain holds 893 or 894 flops and
one load takes about 8.9 µs at 100 MHz. Route-F1's 112 spare flops make that
900 or 901. Route-G1, with the logic of ECO 1, ECO 2 and the repairs, has
14,348 flops and 108 spare flops on ``core_clk``, and its core chains hold
903 or 904. The ``ref_clk`` chain holds the
three flops of that domain.

The ASAP7 scan flop has only an inverted output, so the chains invert, and
it has no asynchronous reset, which is why the resets are synchronous. The
chains are stitched by location after the first global placement. Each core
chain takes one vertical strip of the core, up its west half and down its
east half, and its ``scan_in`` and ``scan_out`` pins sit on the south edge
below that strip. The first flop of a synchronizer may sit inside a chain
but never ends one.

Clock gates are the kit's ICG cells behind ``ire_clock_gate``, with their
test enable on ``scan_en``. They gate the wide pipeline registers, the
held-queue and live-write-table entries and the macro clocks. During reset
the gate enables are forced on so that gated registers take the reset.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - func
     - shift
     - Use
   * - ``core_clk``
     - 943 ps
     - 10 ns
     - everything but the pacing toggle
   * - ``ref_clk``
     - 10 ns
     - 10 ns
     - pacing toggle, asynchronous to ``core_clk``

Timing is signed off at SS (0.63 V, 100 C), TT and FF, with hold also met at
FF. Clock uncertainty is 28 ps for setup and 10 ps for hold. West ports have
380 ps of outside delay and east ports 470 ps, in both modes, and the scan
pins have 30% of the period. The ports are driven by BUFx2 (LVT) and loaded
with 4 fF on the west and south edges and 8 fF on the east edge. Cells and
nets get a 5% derate on early and late paths, and the macros 10% because
their view is typical only.

Two kinds of path cross between clocks. The pacing toggle enters
``core_clk`` through a two-flop synchronizer, and the two reset pins are
asynchronous. Each is bounded by a maximum delay and excluded from hold, and
no other path between the clocks exists.

Resets
------

Each clock has its own reset pin, ``core_rst_n`` and ``ref_rst_n``, active
low and asynchronous at the pin. Each passes a two-flop synchronizer in its
own domain (``ire_reset_sync``) and then acts as a synchronous reset. With
``scan_mode`` high the synchronized reset follows its pin, so the tester
controls reset. While the core domain is in reset all valid and ready
outputs are low. The behaviour of each reset alone is given in the interface.

Sizes
-----

The unit estimates below were made before the RTL. *First synthesis*
below gives the figures that replaced them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15

   * - Unit
     - Module
     - Cells
   * - top and wrappers
     - ``dhole_ire``, ``ire_sram_2p``, ``ire_clock_gate``, ``ire_sync``,
       ``ire_reset_sync``
     - 300
   * - west ingress
     - ``ire_ingress``, ``ire_skid``
     - 5,000
   * - decode, two copies
     - ``ire_decode``, ``ire_mod3``
     - 3,000
   * - steer
     - ``ire_steer``
     - 1,500
   * - done bitmap
     - ``ire_done_map``
     - 2,500
   * - held-request queue at 32
     - ``ire_held_queue``
     - 11,000
   * - live-write table
     - ``ire_live_writes``
     - 5,500
   * - sequencer
     - ``ire_sequencer``
     - 3,500
   * - copy buffer
     - ``ire_copy_buffer``
     - 5,000
   * - east egress
     - ``ire_egress``
     - 6,000
   * - response path
     - ``ire_response``
     - 5,000
   * - configuration
     - ``ire_config``
     - 2,000
   * - pacing
     - ``ire_pace``
     - 100
   * - total
     -
     - 50,400

About 13,000 of these are flops. The largest groups are the held queue
(about 140 bits per entry, 4,500 flops at 32 entries), the two west skid
buffers (1,440), the live-write table (about 2,000), the response skid
buffers and west output registers (about 1,700), and the D, S and E
registers with the east outputs (about 2,800). A held-queue entry costs
about 340 cells.

The macro inputs need hold buffers. A macro input has 50 ps of hold, and
with 10 ps of hold uncertainty against about 30 ps from clock to output of a
flop at FF, each of the 1,440 macro inputs (144 on each of ten macros) needs
about 30 ps more. That is one or two of the kit's hold cells (HB4xp67, about
34 ps at FF) or two to five BUFx2. We count two cells per input, 2,900 in
all, which brings the estimate to about 53,300 cells. ``HELD_DEPTH`` is then
set so that the placed count comes nearest 50,000 counting these buffers.
With the estimates above that is near 22 entries (about 3,300 cells fewer),
but the first synthesis decides.

Area and core size
~~~~~~~~~~~~~~~~~~

An ASAP7 site is 0.054 x 0.27 µm (0.0146 µm²). The scan flop is 25 sites,
and each flop gets two sites of padding. Logic cells, taps and the padding
of cells with more than four signal pins average about seven sites.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - µm²
   * - 13,000 scan flops at 0.3645 µm²
     - 4,740
   * - flop padding, 26,000 sites
     - 380
   * - 37,000 logic cells at seven sites
     - 3,780
   * - cells in all
     - 8,900
   * - ten macros at 8.36 x 33.6 µm
     - 2,810
   * - cells and macros
     - 11,700
   * - core at 52% utilization
     - 22,500

A 1.5:1 rectangle with the long side north-south then gives a core of about
122 x 183 µm. These figures are estimates. The outline is set from the
first synthesis at 52% utilization and then fixed.

First synthesis
~~~~~~~~~~~~~~~

The first syntheses of the full RTL, before the scan swap and without hold
cells, gave the figures below for three values of ``HELD_DEPTH``. They have
more flops than estimated, mostly in the response path and the held queue.
A held-queue entry costs about 146 flops and 310 cells.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``HELD_DEPTH``
     - Cells
     - Flops
     - Area with macros (µm²)
   * - 16
     - 51,972
     - 14,291
     - 10,526
   * - 24
     - 54,274
     - 15,469
     - 11,021
   * - 32
     - 56,919
     - 16,629
     - 11,531

We derive the placed area from these as follows, taking 16 entries. The scan
swap adds about 0.073 µm² per flop (1,040 µm²), flop padding 420 µm², two
hold cells on each macro input about 290 µm², and taps and the padding of
large cells about 140 µm². That gives about 9,600 µm² of cells and
12,400 µm² with the macros, so 52% utilization needs about 23,900 µm², a
core of about 126 x 189 µm. The same steps at 32 entries give about
132 x 199 µm.

With two hold cells per macro input the placed count is about 54,900 at 16
entries and 59,800 at 32, before repair buffers. Even the smallest allowed
depth is above 50,000, so 16 is the depth nearest the planned size. The
outline is fixed from the synthesis at the chosen depth.

At 16 entries the synthesis gave 52,128 cells, 14,300 flops and 10,559 µm²
with the macros. The floorplan takes the netlist's cell area after the scan
swap (8,849 µm²) and the macros (2,809 µm²) at 52%, which gives a core of
122.310 x 183.600 µm, the planned size. Padding, taps and buffers come on top
of that, and the first placement reached 53.8% utilization with 60,676
instances, 5,051 of them taps. With about 1,600 hold buffers estimated at
the macro inputs that is about 62,300 cells (run record *First placement at
943 ps*).

RTL freeze
~~~~~~~~~~

The RTL is frozen with the timing fixes that followed the first placement
(the decode split and the precomputed counts). Its netlist has 8,827 µm² of
cells after the scan swap, which at 52% with the macros gives a core of
122.148 x 183.600 µm and a die of 124.308 x 185.760 µm. That outline is now
fixed in the flow settings (``CORE_WIDTH`` and ``CORE_HEIGHT``), and the
earlier figure of 122.310 µm belongs to the netlist before those fixes. From
the freeze on, an RTL change needs a reason from a report, a review or a
failing test.

Placed size as built
~~~~~~~~~~~~~~~~~~~~

The placed count is 67,326 instances with taps and the ten macros in layout
route-D1, against the statement of work's estimate of about 50,000 and the
62,300 planned above. The hold cells were planned at the macro inputs only.
In fact the port inputs need more of them than the macros do, because their
budgets count from the mean clock arrival and the derates on the two clock
paths get no reconvergence credit. The run record *Hold cells of route-C3,
and route-D1* gives them by class.

.. list-table:: Placed instances of route-D1
   :header-rows: 1

   * - Group
     - Instances
   * - Synthesized logic
     - 36,796
   * - Clock gates
     - 132
   * - Flops
     - 14,300
   * - Register files
     - 10
   * - Taps
     - 4,854
   * - Port buffers
     - 2,607
   * - Setup and slew repair
     - 4,089
   * - Clock tree buffers
     - 1,511
   * - Hold cells (macro inputs 502, port inputs 1,892, scan 524, others 109)
     - 3,027
   * - Total
     - 67,326

Route-E1, the layout of release 1.1, has 66,677 instances on the same
netlist, 649 fewer. Its hold cells fell to 2,384 (macro inputs 2, port inputs
2,107, scan 253, others 22), and every other group is within a few dozen of
route-D1's (run record *Clock structure of release 1.1*).

The estimate stays where the statement of work puts it. The function is
neither padded nor cut to meet it.

Floorplan
---------

Data flows from west to east, so the floorplan is four regions in that
order, sized by the area of their units rather than in equal parts. The core
is the frozen 122.148 x 183.600 µm inside a margin of 1.08 µm, which makes the
die 124.308 x 185.760 µm. The region edges and macro positions below are the
ones that the floorplan stage of layout route-D1 printed (``floorplan.log``).

.. list-table::
   :header-rows: 1
   :widths: 16 48 12 24

   * - Region
     - Contents
     - Width share
     - x from and to (µm)
   * - west
     - ingress, decode, steer, done bitmap with its two macros, held queue
     - 43%
     - 1.1 to 53.6
   * - middle
     - sequencer, live-write table, configuration, pacing
     - 14%
     - 53.6 to 70.7
   * - copy buffer
     - two columns of four macros and the channel between them
     - 26%
     - 70.7 to 102.5
   * - east
     - egress and response inputs
     - 17%
     - 102.5 to 123.2

The west region holds about 45% of the cells and both bitmap macros. Equal
thirds would give it 59 to 67% local density with padding against 35% in
the middle, which is why the shares follow unit area. The regions place the
macros. The cells carry no region constraint, and the timing-driven placer
puts each unit near the macros and pins that it talks to.

Macros
~~~~~~

The eight copy-buffer macros stand in two columns east of the centre of
their region, with their pins facing each other across a channel of
16.0 µm. The channel holds the write-data muxes, the read-data registers and
the hold buffers of the macro inputs. The west column is mirrored (MY) so
that its pins face the channel. Slices 2j and 2j+1 share row j, counted from
the south, and each row is centred on the pin bands of its two slices and
then pushed apart to clear the halos of 1.08 µm. The two lower rows and the
two upper rows therefore close up to gaps of about 5 µm, while the middle
gap, opposite the control pins, is 33.9 µm.

The two bitmap macros face each other across 12 µm of steer logic, at 62% of
the west region's width and at the height of the control band, because the
address comes in there and the sequencer in the middle region reads them
too. The channel and the gaps above are measured between the macro positions
of route-D1 in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macros
     - x (µm)
     - y (µm)
     - Orientation
   * - copy buffer, slices 0, 2, 4 and 6
     - 70.200
     - 3.552, 42.432, 109.920, 148.512
     - MY
   * - copy buffer, slices 1, 3, 5 and 7
     - 94.608
     - as above
     - R0
   * - done bitmap, macro 0
     - 19.278
     - 76.176
     - MY
   * - done bitmap, macro 1
     - 39.636
     - 76.176
     - R0

Positions are the lower left corners of the macros' outlines in route-D1.

Pins
~~~~

West pins carry ``ha_*`` and east pins ``rp_*``. They alternate between M4
and M6 along the edge and are drawn at the layer's minimum width. Each edge
is cut into eight slice bands and one control band. Slice k holds data bits
64k to 64k+63 of both data channels of its edge and byte enables 8k to
8k+7, 136 pins, and sits at the same height on the west and the east edge.
Slices 0 to 3 run up from the south edge of the core, the control band
(address, tag, opcode, poison, port, set and the handshakes) follows, and
slices 4 to 7 continue above it up to the north edge. The bands share the
edge in proportion to their pin counts, counting the east edge, which has
the most. The pins of route-D1 lie in the bands below (pin table of
*Dhole-IRE integration notes*).

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Band
     - Pins, west and east
     - Height (µm)
     - y from (µm)
   * - slice k, k from 0 to 3
     - 136, 136
     - 19.36
     - 1.08 + 19.36 k
   * - control
     - 192, 202
     - 28.75
     - 78.50
   * - slice k, k from 4 to 7
     - 136, 136
     - 19.36
     - 107.26 + 19.36 (k − 4)

Inside a slice band each byte enable is followed by its eight data bits, with
the input and output bit of one position side by side. Clocks, resets and
scan pins are on the south edge on M5, with ``core_clk`` at the centre of
the core and the other clock, reset and mode pins beside it. The ``scan_in``
and ``scan_out`` pins of each core chain sit below the strip of the core
that the chain covers.

Routing capacity over the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros block M1 to M4. M5 and M7 run north-south, so over a macro only
M6 (64 nm pitch) carries signals from west to east. That is 525 tracks per
macro height, 2,100 per column, and the gaps between the rows add
horizontal tracks on M2, M4 and M6.

With the egress mux placed in the channel, the east column is crossed by the
write data leaving for ``rp_rwd`` (512 bits with 64 byte enables), the live
read data coming west (512), and the copy read data going from the east
inputs to the macro pins in the channel (512), with about 200 address and
control signals. That is about 1,800 signals, 86% of the M6 tracks over the
macros alone. The middle gap of 33.9 µm, opposite the control band, and the
two gaps of about 5 µm take the rest, and the west column carries about 1,300
of the same signals.

The global route of the first placement (clock nets left out) confirmed the
capacity. It ended with no overflow and none over the copy-buffer columns,
at 21% usage in all and 34% on M6. Its tightest area lies at the west edge
of copy-buffer slice 0, at 120% of what detailed routing can fill, and 2.4%
of the die is above 100% (run record *First placement at 943 ps*).

Power grid
----------

Power straps use M8 and M9 only. M9 runs north-south and M8 east-west, along
the cell rails. An M8 strap therefore joins only the rails under it, and the
rails reach the grid through via stacks up to the M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 25 35

   * - Layer
     - Width (µm)
     - Pitch per net (µm)
     - Placement
   * - M9
     - 1.6
     - 7.68
     - VSS 3.84 µm after VDD, each strap centred on the first free M7 track
       after a reserved one
   * - M8
     - 0.288
     - 2.7
     - VSS 1.35 µm after VDD, each strap centred on a rail of its own net
   * - M1, M2
     - 0.018
     - row
     - cell rails

The M9 pitch is 40 periods of the reserved M7 tracks, so every strap of a
net lies at the same place relative to them, and at 7.68 µm each 8.36 µm
macro is crossed by both nets. An M8 strap is narrower than two rows, so it
covers no rail of the other net. Each crossing of an M8 and an M9 strap of
one net has a full via array (2 x 14 cuts at the usual cut pitch).

A stack stands at every crossing of a rail with an M9 strap of its net. It
is a column of single-cut vias, each with its upper pad stretched to the
layer's minimum area, and its M7 piece is one track wide, on the free track
under the centre of the strap and next to a reserved one. Where an M8 strap
of the same net covers the crossing the stack ends on it, and where a strap
of the other net comes too close no stack is placed. We keep the M7 piece to
one track because an M7 shape wider than the minimum needs 0.072 µm of
spacing, which a top-level wire on the reserved track beside it would break.
The macros' M4 supply pins get the same stacks, from M4 up, wherever an M9
strap of their net crosses them, so no separate macro grid is needed. Layout
route-D1 has 8,709 rail stacks and 658 macro-pin stacks. All shapes
of both nets are connected, and the router's rule checker finds no violation
on the grid.

Static IR drop must stay within 3% per rail at the power of the workload
run. The SRAMs have no characterized power, so the sign-off configuration
adds 2 mW for each macro to what their Liberty gives, and the macros draw
40 mW of the 57 mW. The first grid had M9 straps 0.096 µm wide and M8 straps
every 10.8 µm, and read 8.5% on VDD, almost all of it in the M8 and M9 mesh
between the bumps. The present widths and pitches read 2.36% on VDD and
2.31% on VSS in the whole sign-off run on layout route-D1 (run record
*Whole sign-off run on route-D1 (release 1.0)*).

Clock tree
----------

Each clock gets its own tree after placement, built from LVT buffers like
the flops, with a skew bound of 30 ps so that the registers on port paths
stay near the mean arrival that the port budgets count from. The tree
builder clones clock gates. Without that, the large gates of the skid
buffers and the pipeline registers sat three levels above their leaves, and
their enable setup (85 ps at SS) failed. Every clock net that is not a leaf
net, that is, every clock net with a buffer, an inverter or a clock gate
among its loads, gets the router's per-net layer range of M5 and M6, because
the global router otherwise leaves a short net between a gate and its first
buffer on the pin layers when both lie in one routing cell. This includes
the upper nets that carry the register files' clock gates and the leaf nets
that carry a spare clock gate. The rule report reads the same list of tree
cells, which ``flow/rules.py`` takes from the kit's Liberty.

Once the balanced tree stands, some sinks are moved on it for hold. A hold
cell costs area, leakage and a place in a crowded row, while an offset in the
tree costs a little setup on paths that have plenty. The hold cells of
release 1.0 (3,027 in route-D1) fell into four classes, and each is treated
below. The run record *Clock structure of release 1.1* has the runs behind
each step.

Register files
~~~~~~~~~~~~~~

The macro clock pins are taken off their nets while the register tree is
built, because the builder would otherwise give the register files a tree of
their own, clocked well ahead of the flops. Once the tree stands they are
connected again, and each macro gate is sized up to ICGx4, because a macro
clock pin loads 25 fF, which the RTL's x1 gate drives in about 190 ps at SS.

The read gates are moved one level up the tree from their leaf. The read
clock then arrives near the mean of the registers, which gains the read
paths out of the bitmap about 50 ps. Those paths end in the steer decision,
the tightest stage.

The write side is the other way round. The register files' view is typical
only and asks for 50 ps of hold on every write pin at every corner, the
largest hold in the block, while the write paths have setup to spare. In
route-D1 the worst write setup slacks at SS were 325 ps (copy-buffer mask),
390 ps (copy-buffer data), 152 ps (bitmap mask) and 177 ps (bitmap data),
and the write gates' enables had 250 ps. Each write gate is therefore moved
one level further up than the read gate, so that the write clock arrives
about one buffer (25 to 30 ps at FF, 45 ps at SS) ahead of the registers that
write it. That removed 500 of the 502 hold cells on the write pins.

We first clocked each write gate from the deepest net that at least half of
its writers share, for the reconvergence credit on that branch. The writers
of a copy-buffer slice are the steer unit's egress registers and the east
response skid buffer, and they share only the upper levels, so the gates
landed on nets far from the macros. The long wire to them slowed those nets
and every branch below, the port-input registers among them, and the block
ended with more hold cells than before.

Port inputs
~~~~~~~~~~~

The port budgets count from the mean clock arrival, both ways, with a
minimum input and output delay of 0 ps. A port input's hold check counts
from the reference register that ``at_mean_arrival`` names, at its early
clock, to the capturing register at its late clock. The reference is picked
again from the built tree each time the constraints are read. The timer
gives that check no reconvergence credit, however much of the tree the two
share. On ``rp_drs_data[199]`` in route-D1 the reference and the skid
register share the root and two buffers (72.7 ps at FF), and the check shows
0.0 ps of credit. The 5% derates on both clock paths therefore cost about a
tenth of the latency, 16 ps at FF and 27 ps at SS, and the same cost comes
off the setup budgets of the ports. With the 10 ps of uncertainty and 5.5 ps
of flop hold, the data needs 32 ps from the pin, and the port buffer gives
14.

Sharing more of the tree gains nothing, so the only lever in the tree is
skew. A register that takes a port input must be clocked about 18 ps ahead
of the reference at FF to need no cell, or about 30 ps at SS. Sign-off holds
every register on a port path within 5% of the period (47.2 ps) of the mean,
at every corner. The input registers (2,493 take a port input within three
cells) are a sixth of all registers, so a move of 37.5 ps at SS leaves the
mean 7.5 ps behind it. The window in which a register both needs no cell and
stays within the bound is then 17 ps wide at SS, while the tree's own skew
bound is 30 ps. Three ways of moving the input registers were built and
judged on global routes and in the final hold cells: a latency target on
their clock pins, hanging their leaf buffers one level up, and hanging their
clock gates one level up. None gave the whole block fewer hold cells than
leaving the port inputs alone, because the need moved to the paths that the
moved registers launch. The run record gives the figures. The port inputs
keep the balanced tree, and their hold cells stay.

Scan seams
~~~~~~~~~~

The chains are stitched by location before there is a tree. After the tree,
each chain is reordered so that flops on one leaf clock net follow each
other. Every seam has the 10 ps of hold uncertainty and about 8 ps of
scan-input hold to cover. Within a leaf net the rest is the clock-to-output
and the wire, and no seam there needs a cell. Between leaf nets the skew and
the derate on the uncommon part of the two clock paths come on top, so a
seam whose capturing leaf is clocked later than its launching one misses.

The leaf groups of each chain are therefore joined in falling order of clock
arrival. From the group that the chain reaches first, each step goes to the
latest of the eight nearest groups within 20 µm, not yet taken, that is
clocked no later than the present one, or, if there is none, to the latest
of them. Where no group lies within 20 µm the nearest is taken. A seam then
mostly goes from a later clock to an earlier one, and the chain stays within
its own strip. Some seams still rise: where every neighbour is later, and
into the last flop, which stays last so that no chain ends on a
synchronizer's first stage. These keep their hold cells (253 in route-E1,
against 524 in route-D1).

The order costs wire. Measured between consecutive flops, the chains of
route-E1 are 46,800 µm long, where route-D1's order gives 35,900 µm on the
same tree, and the block has about 10,000 µm more wire than route-D1. A full
sort by arrival over the strip made scan wires long enough to need about 700
slew buffers. Shortening route-D1's order without adding a rising seam gave
less wire than route-D1 but more hold cells and less setup, so route-E1
keeps the falling order.

Hold estimates
~~~~~~~~~~~~~~

The flow repairs hold three times. After the tree and on global routes it
repairs only the ends that its estimate reads short (0 ps margin). The
estimate on global routes reads 99% of the ends near hold within 6.7 ps of
the routed extraction, either way, so a margin there pads as many ends that
are met as it saves. In route-D1 it was 7 ps. At 0 ps the global routes added
80 hold cells in place of 471 and the routed block 261 in place of 7, and the
block ended with 137 fewer. On the routed block, with extracted wires, the
flow keeps 7 ps. The flow's extraction reads hold within 4.2 ps of
sign-off's near hold (route-D1), and the release keeps at least release
1.0's +2.3 ps at sign-off. With 5 ps a trial ended at +2.2 ps. Route-F1
keeps 9 ps: at 7 ps sign-off read +1.1 ps on a scan input that the flow
read at 6.5 ps, against release 1.3's +2.3 ps, and at 9 ps it read +5.9 ps
for 304 more hold cells. Route-G1 keeps the same margins. Route-F1's last repair also repairs setup up to
30 ps on the extracted wires, since the flow read 22.1 ps where sign-off
read +28.1 ps against release 1.3's +30 ps; sign-off then read +40.0 ps
(run record *Spare cells on route-F1*, F1-H).

The estimates on global routes read the extraction rules. Without them they
price wires by the platform's layer values, which read the clock nets 10 to
26% heavier than extraction, so a capturing register on a longer branch
looked about 5 ps later than it is. In route-D1 that put 109 hold cells on
register-to-register paths that met hold without them after routing.

Routing layers and manufacturability rules
------------------------------------------

Signals may use M1 to M7, less the reserved M7 tracks, and power uses M8 and
M9. Route-F1 and route-G1 route signals on M2 to M6 only (see *Spare cells*).
The product's rules only add restrictions:

* One M7 track in three is reserved for the top level's routing. No block
  shape may touch it, via landings of the power stacks included. With the
  64 nm M7 pitch that is one reserved track every 192 nm, 648 tracks across
  the die of route-D1 (rule report).
* Clock nets from the root to the last buffer before the flops route on M5
  and M6, apart from pin-access vias and stubs.
* One site of padding is placed on each side of every flop and every cell
  with more than four signal pins.

A build-time script derives the reserved tracks, the clock layers and the
list of padded cells from the installed kit, and the flow applies them from
the floorplan on. A report read from the routed database proves all three:
zero block shapes on reserved tracks, all non-leaf clock wire outside pin
access on M5 and M6, and padding on every listed cell.

The router is kept off M5 over every macro signal pin. The pins are 24 nm
squares 24 nm from the ends of the macro's own M4 supply stripes, and in the
mirrored column an M5 track crosses every pin. A via dropped from that track
leaves an M4 pad that breaks the spacing to the stripe end, so the router
must enter the pin on M4.

Verification
------------

The specification and the reference model come before the RTL. The
self-checking testbench is written from this document and the interface by
someone other than the RTL's author. It runs the runs below, ``migrate`` and
``core_reset`` also with a second seed, and checks every port event against
its own model of the engine and of the targets.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it covers
   * - workload
     - sustained live traffic during a migration, the three throughput and
       latency figures, and the activity for power
   * - decode
     - all ways and granularity values against the decode vectors
   * - migrate
     - random traffic through a migration longer than the window, holds,
       replays, skipped lines and poison, with directed cases: row clears
       behind queued marks and with a stalled request, full-line writes at
       the next row's prefetch, the copy waiting at the window edge with
       traffic just past it, merges into READING, FILLED and WRITING entries
       at swept completion offsets, poison merges, entry reuse before a
       replay, writes at the issue pointer, stray copy responses, dropped
       copy-write answers on ``rp_drs`` during merges, and a poisoned write
       left in the egress registers on a READING entry
   * - tables
     - full live-write table, full held queue (16 reads), bitmap queue
       pressure in the watermark's row, 256 full-line writes to consecutive
       lines at one per cycle, and in a second migration the two stall
       bounds of the bitmap write queue on each macro
   * - config
     - all registers and errors, CfgRd under read traffic, writes from IDLE
       and from DONE outstanding across START, commit under traffic, the
       saturating write count, an empty range
   * - backpressure
     - 64 responses back to back on each east input, random readys, each
       channel held off in turn
   * - starve
     - a saturating stream of reads, then of writes, with a held read
   * - pacing
     - paced copy rates and PACE changes
   * - core_reset
     - core reset alone mid-migration with copy responses in flight and
       held requests, an access in the first cycle after reset, the restart
       from the last watermark with late copy responses, and the first
       ``ha_drs`` grant after a reset with a CfgRd answer and read data ready
       together
   * - ref_reset
     - reference reset alone mid-migration, an access right after

The workload run prints ``FIGURE live_per_kcycle``,
``FIGURE idle_copy_per_kcycle`` and ``FIGURE live_latency_cycles`` as the
interface defines them, and states the root-port latency that it models
(24 to 40 cycles, in random order).

On the RTL with the timing changes described under *Timing budget*, and on
both netlists, every run passes. The workload run gives the figures below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Target
     - Measured
   * - ``live_per_kcycle``
     - at least 1,000
     - 1,000
   * - ``idle_copy_per_kcycle``
     - at least 500
     - 500
   * - ``live_latency_cycles``
     - at most 7
     - 4

The starve run's targets keep an entry for about 300 cycles, longer than
the copy rate allows, so a copy read often waits for its entry and no copy
request exists. The run therefore counts the live transfers on a channel
only while that channel's next copy request could exist, and allows at most
34 of them.

The scan flush through all 17 chains and the four-state reset check, in
which no control output is unknown after reset, are separate make targets
(``scan-flush`` and ``reset-xcheck``). Each has a self-test on a broken copy
(a chain with its input cut, or a skid buffer's valid flop left without
reset) that must fail.

Reference model
~~~~~~~~~~~~~~~

``model/ire_ref.py`` is a Python model of the way decode for all ways and
granularity values, the steering rules with the window and the aliasing of
the done bitmap, and the copy of a line through a copy-buffer entry, with
merges under byte enables, redo, the poison rules and a completion that
counts a merge in the same cycle as redo. Two parts count cycles: the write
queue of one bitmap macro, with its merge by row and its forced write, and
the round-robin order of the two west response arbiters. Other stalls,
pacing and resets are left to the testbench and the pipeline model.

``python3 model/ire_ref.py --self-test`` checks the decode, which is built
like the hardware from two-bit residues, against the single remainder
``(HPA >> g) mod ways``, which equals ``group * 2^k`` plus the low part for
3, 6 and 12 ways. It also checks the residue tree, 3,000 random sequences of
merges against the writes applied in order, 17 hand-worked steering cases,
the two stall bounds of the bitmap write queue that the interface gives,
and five arbitration cases. With ``--plant NAME`` it runs the same test on a broken model, which
must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - Planted fault
     - What it breaks
     - Mismatches
   * - ``group-shift``
     - group taken from ``HPA[51:g]`` instead of ``HPA[51:g+k]``
     - 3,033
   * - ``residue-carry``
     - a residue adder drops its carry
     - 4,198
   * - ``low-bits``
     - low part taken one bit too high
     - 9,619
   * - ``partial-poison``
     - a partial merge does not OR its poison into the entry
     - 512
   * - ``queue-no-force``
     - a queued row that S keeps reading is never forced out
     - 1
   * - ``queue-split-pair``
     - two marks to one row in one cycle take two entries
     - 1

``model/gen_decode_vectors.py`` writes ``tests/cases/decode_vectors.txt``,
1,904 vectors, 34 for each of the 56 pairs of ways and ``g`` (16 edge
addresses and 18 random ones from a fixed seed). Each pair has its own
permutation of the 16 ports, so a wrong way always gives a wrong port.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models are checked with ``make model``, outside CI, at the
smallest size at which requests collide, and the message model runs a
second time with a core reset. All three check ownership (with nothing
outstanding for a line, the set that steering gives it holds its latest
data, and the copy never writes the old set), data (reads return the latest
write), order and deadlock. Each also has cover properties that must be
reached, so that a model that never gets to the interesting states fails.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Model
     - Covers
     - Leaves out
   * - ``messages``
     - Messages between the home agent, the engine and the targets of both
       sets, with storage kept per SET_ID and every channel unordered. The
       engine handles one message at a time: steering, held queue and
       replay, live-write table, copy-buffer entries with redo and poison,
       SWEEP with the count of outstanding writes, START and COMMIT over two
       migrations. A message that its receiver does not expect is an error.
       Two lines share one entry, the queue and the table have one entry
       each, lines have two bytes, and a run has four home-agent requests.
     - resets, configuration traffic and the drain before a CfgWr, pacing,
       the bitmap and its window, decode, back-pressure, tables deeper than
       one entry, poison on full-line writes
   * - ``messages-reset``
     - The same model with one core reset allowed while the migration is in
       RUN and no live request is outstanding, three requests and one
       migration. Firmware restarts from the last watermark with a new
       migration number, and copy messages from before the reset may still
       be in flight.
     - as above, and a core reset with live requests outstanding (the home
       agent is taken to be reset with the engine)
   * - ``pipeline``
     - D, S and E cycle by cycle, the pointers with their advance decided a
       cycle ahead, the bitmap as two macros with one read and one write
       port each, write queues coalesced by row, clear slots, the row that D
       read last, the row registers of the sequencer and the watermark
       tracker with prefetch, forwarding and snooping, the window's far end,
       the sequencer with its issue checks, the live-write table, the held
       queue with line addresses, the entry states with redo, the old-data
       skid buffer and the egress arbitration with its starvation limit.
       Five lines in rows of one line, a window of four rows, two entries,
       a starvation limit of 2 standing for 32.
     - SWEEP and COMMIT (a run starts in RUN), poison and byte enables (one
       byte per line), pacing, resets, configuration, the west response
       arbiters, skid buffers and back-pressure at the ports, throughput,
       and coalescing of several marks in one row

The runs below were made on four threads beside other jobs. None found an
error, and all three take about six minutes together.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20

   * - Model
     - States
     - Time (s)
   * - ``messages``
     - 25,447,972
     - 138
   * - ``messages-reset``
     - 10,734,305
     - 63
   * - ``pipeline``
     - 12,401,919
     - 138

Throughput is not a model property, so row reuse and prefetch are judged
by the tables and workload runs. Six lines in the pipeline model took
404 s, over the five-minute limit, which is why the range is five lines.

Writing the models settled these points, which the RTL follows:

* Every reader of the done bitmap sees a mark or a clear from the cycle it
  is made. The row registers of the sequencer and the watermark tracker
  snoop writes as they enter the queue, and a row load merges the writes
  still queued for its row.
* A row clear drops every mark still queued for its row, so writes to one
  row never reach the macro out of order. A clear takes a slot of its own on
  its macro, ahead of marks, and ``wm`` does not leave a row while that
  macro's clear slot is full. The window's far end moves onto the row one
  cycle after the clear.
* The read-data register of S snoops every macro write to its address while
  its request waits in S, because a stall on a full table or queue can last
  while the window moves onto that row.
* The redo flag is a register, and a completion that meets a merge to its
  entry in the E registers treats it as redo.
* The data of a copy write is taken when the sequencer decides the write.
  A merge after that sets redo, even while the MemWr still waits in E.
* ``wm`` never passes ``ip``. No logic enforces it, because rule 2 needs
  ``L`` above ``ip``, and the pipeline model proves it as an invariant.
* The count of outstanding live writes covers both sets in every state.
* When a copy read and a copy write are both ready the sequencer alternates,
  and skipping a done line uses no request slot.

The reset model found three rules for firmware after a core reset alone,
which the interface states. Every line from the watermark up to 1 MB beyond
it can hold its latest data in either set, because rule 2 sends full-line
writes anywhere in the window to the new set. The model first failed on the
earlier statement that lines at or above ``ip`` are in the old set. A copy
write issued before the reset can still land after the restart and overwrite
newer data, so firmware must wait for it before START. Traffic must stay
stopped until the restarted migration is in RUN, because IDLE and SWEEP
send every line to the old set, also the lines below the restart's base
that only the new set holds.

Two further points come from the runs. Because D reuses the row it read
last, it never reads one macro address in two cycles running, so a queued
mark waits at most one cycle and the stall for a mark that has waited two
cycles is never needed. The logic keeps it as a guard. Copy reads do meet
live reads on ``rp_req`` while a request waits for its line, so winning at
once for a held line matters for both east channels. The tables run holds a
read at each of the 16 places of the held queue in turn, and at most two
live reads pass a copy read that could already exist.

Each model keeps a constant, ``SEEDED_BUG``, that puts back a fault, and
``make -f model/model.mk model-seeded`` fails unless each one gives a
counterexample trace. Each counterexample is written as a directed-test
recipe, and the migrate, config and core_reset runs carry the directed
cases.

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - Model, seeded bug
     - Fault put back
     - Recipe in ``tests/cases/``
   * - pipeline, 1
     - rule 2 takes line ``ip``, and S's marks and entries reach the
       sequencer a cycle late (D3)
     - ``cex_full_write_at_issue_pointer.txt``
   * - pipeline, 2
     - a completion ignores a merge in E in the same cycle (R1)
     - ``cex_merge_at_copy_completion.txt``
   * - pipeline, 3
     - a row load misses the marks still queued for its row
     - ``cex_row_load_misses_queued_mark.txt``
   * - pipeline, 4
     - a row clear is written ahead of an older mark to the same row
     - ``cex_clear_behind_queued_mark.txt``
   * - pipeline, 5
     - S keeps a stale bit while it is stalled
     - ``cex_stalled_request_keeps_stale_bit.txt``
   * - messages, 1
     - the count sees only writes to the old set and stops at zero (R3)
     - ``cex_write_outstanding_across_commit.txt``
   * - messages, 2
     - old data poisons an entry that a full-line merge has covered (R5)
     - ``cex_full_merge_before_poisoned_data.txt``
   * - messages-reset, 3
     - firmware restarts without waiting for copy writes from before the
       reset
     - ``cex_copy_write_across_core_reset.txt``
   * - messages-reset, 4
     - copy responses are taken whatever their migration number (D5)
     - ``cex_stale_copy_data_after_core_reset.txt``

ECO 1: copy error answers
-------------------------

Release 1.1 takes every copy response as good. A copy read that the old
target answers with an error opcode is written to the new target as clean
data, which is silent corruption, and firmware cannot see that a copy
failed. ECO 1 makes such data poisoned, counts the error answers of both
copy channels in a new register, COPY_ERRORS, and raises the ID to revision
2. The interface gives the behaviour in full. Release 1.2 made the change as
an ECO on route-E1's routed database, and release 1.3 on metal only on
route-F1's spare cells (eco2-K2). Route-G1 takes it from synthesis of the
patched copy (*Route-G1* below).

Logic
~~~~~

Three modules change, and each change lands on registers that the layout
already has or on a few new ones:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Change
   * - ``ire_response``
     - The poison bit that enters the ``rp_drs`` input buffer is ORed with
       the error of a copy read (tag bits 15 and 14 at 1 and 0, opcode not
       MemData). A copy read's response never goes west, so live responses
       are unchanged. Two new registers, ``copy_read_error`` and
       ``copy_write_error``, are set for one cycle after a port takes an
       error answer whose migration number equals ``MIG_ID``.
   * - ``ire_config``
     - Two 16-bit saturating counts, cleared by reset and by the start
       pulse, and index 14 in the read decode, which answers 0 while the
       start pulse is high. ``ID_VALUE`` becomes ``0x0000_0002_4952_4500``.
   * - ``dhole_ire``
     - ``mig_id`` to ``ire_response``, and the two error registers to
       ``ire_config``.

We fold the error into the buffered poison bit, rather than after the
buffer, because the two poison flops of the buffer are then the only
existing registers on the copy buffer's side whose input changes. The 128
entry poison flags and their logic stay as they are. The counts take their
events from the ports and the buffer's registered ready, for the same
reason. Counting at the port also counts an error answer whose entry no
longer waits for it (a duplicate answer), which firmware should know of in
any case.

Verification
~~~~~~~~~~~~

The testbench change is ``eco/tb.patch``. The locked runs keep their
stimulus, and two expectations change: ID reads revision 2, and a CfgRd of
index 14 is answered Cmp with the counts. Two directed runs are new.
``test=copy_errors`` covers error answers on READING entries with and without
a held partial write, full-line merges ahead of the error, the error answer
from three cycles before to eight after a held write to the same entry,
write errors alone, on a redo and on both redo writes, stale migration
numbers, wrong channels, duplicates in every entry state, live responses
with every error opcode, ID, index 15 and a refused CfgWr to index 14, and
random error answers under traffic to DONE with the new set compared line by
line. ``test=copy_error_counts`` covers a CfgRd of index 14 in the first
cycle after reset, answers that wait at stalled ports, saturation of each
count, START with a CfgRd one, two and three cycles behind under a stream of
error answers, a reset of each domain in mid-traffic, and answers left over
from before a core reset. The bench models COPY_ERRORS cycle by cycle and
checks every CfgRd of index 14 against it.

Both runs are part of the extra bench of route-G1's sign-off (*Route-G1*
below).

``eco/mutants.py`` plants 16 hand-written faults in the new logic, one at a
time, and each must fail one of the two new runs. ``make eco1-mutants`` runs
them on the patched copy, where two of them (the COPY_ERRORS read in the
start cycle and the ID value) take the text of revision 3
(``eco/mutants_eco1_rev3.py``).
They include counts that wrap, START or reset that does not clear, write
errors in the read count, no migration number compare, the decode at index
15, the old ID, error data taken as clean and counts repeated while an
answer waits at the port.

``eco/model.patch`` adds the error answer to the reference model's copy
entry and a cycle model of the two counts. The self-test adds 2,000 random
error-answer sequences against the writes applied in order, 40 random
sequences of answers, STARTs and reads against the counting rule, and nine
hand-worked count cases. Three new planted faults must fail:

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - Planted fault
     - What it breaks
     - Mismatches
   * - ``error-clean``
     - old data with an error opcode is taken as clean
     - 587
   * - ``count-wraps``
     - a count wraps past ``0xFFFF``
     - 1
   * - ``stale-counted``
     - error answers of another migration are counted
     - 1,823

ECO 2: copy writes written again
--------------------------------

In revision 2 a copy write that the new target answers with an error
completes like a Cmp, so the line is marked done and is undefined in the new
set (review finding E1). Revision 3 writes the line again from its
copy-buffer entry, as the redo path already does for a merge during
WRITING, under a budget of 32 such answers a migration, and counts the lines
that the budget leaves undefined in COPY_ERRORS[55:48]. The interface gives
the behaviour in full (*Copy writes answered with an error*). The trial
layout rewrite-D made the change on metal only on eco2-K2 from the spares that
ECO 1 left, and was not released. Route-G1 takes it from synthesis.

Logic
~~~~~

The change reuses the redo path. An error answer whose entry waits is taken
as a completion with redo: the entry returns to FILLED, the sequencer's
rewrite register takes it, and the copy writes it again ahead of the next
line in order. Nothing else in the copy buffer, the sequencer or the done
map changes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Change
   * - ``ire_response``
     - ``copy_write_response_error``, the ``rp_ndr`` input buffer's opcode
       compared with Cmp, goes to the copy buffer.
   * - ``ire_copy_buffer``
     - The redo term of a completion also holds for an error answer while
       the budget lasts. Two outputs, ``error_rewrite`` (a rewrite with an
       error opcode) and ``error_complete`` (a completion with one), go to
       the register file.
   * - ``ire_config``
     - Two flags that register those outputs, a 6-bit count of error
       answers written again that stops at 32 (its top bit is the spent
       budget), an 8-bit count of undefined lines that stops at ``0xFF``,
       both cleared by reset and the start pulse, the new field in the read
       of index 14, and ``ID_VALUE`` ``0x0000_0003_4952_4500``.
   * - ``dhole_ire``
     - The new wires between the three modules.

Each count steps one cycle after its flag, so the budget that a completion
sees is the one of two cycles earlier. A rewrite sets the sequencer's
rewrite register, which holds the copy buffer's rewrite room low for at
least one cycle, so two error answers are written again at least two
cycles apart and the budget is always current. The budget is per migration
and needs no state per entry. Its size bounds the time that a failing
target can hold the migration: each answer written again costs one round
trip of the new target, while the held queue can fill and stall S, and 32
round trips of a few hundred cycles each stay within some 10 µs. Past the
budget every line completes on its next answer, unless a redo writes it
again, and live writes add at most one such redo to a line (*Repairs*
below).

The alternative of a budget per line needs a count in each of the 128
entries, and a line that errs once per write would still be written without
end. A budget per migration also needs no new state in the copy buffer.

Firmware sees three things in COPY_ERRORS. Bits 31:16 keep revision 2's
meaning (every error answer of the migration), so firmware written for
revision 2 stays safe. Bits 55:48 count the lines that an error answer left
undefined after the budget, so 0 there means that every line whose write
was answered with an error was written again until a Cmp. ID[39:32] gives
the revision.

Verification
~~~~~~~~~~~~

``eco/eco2/tb.patch`` adds two directed runs, written from the interface,
and brings ECO 1's runs and the locked runs' expectations (ID) to
revision 3. ``test=copy_rewrite`` covers one error answer and then Cmp on
clean and poisoned lines, an error at a redo, after partial and full-line
merges and across a sweep of the merge's cycle, duplicate answers, a
``ref_clk`` reset and the migration's last line, for which DONE waits.
``test=copy_rewrite_budget`` covers a line that errs on every write while
live traffic elsewhere flows, the budget reached and passed, the redo past
the budget, writes to other lines of the entry past the budget, which leave
the completion as it is, a stream of them, a duplicate error past the
budget, 34 error-free redos ahead of an error answer, the next START, and a
core reset while a line is written again. ``test=copy_rewrite_budget`` is
part of route-G1's design bench and ``test=copy_rewrite`` of its extra
bench.

``eco/eco2/mutants.py`` lists 13 hand-written mutations of ECO 2's logic,
which ``make eco2-mutants`` plants one at a time, and each must fail one of
the two runs: an error that completes its line, a budget that is ignored,
never left, of 16, charged by every redo or never charged, START that keeps
the budget, undefined lines not counted, counted for rewrites or for every
completion, the field in the wrong bits, only the Err opcode taken as an
error, and the old ID.

``eco/eco2/model.patch`` brings the reference model to revision 3. The
self-test adds 2,000 random line trials of up to eight error answers with
merges, 40 random migrations with error rates of 10 to 90%, redos,
duplicates, START and core reset against a closed-form rule for the budget,
and hand-worked cases. Nine new planted faults must fail:

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - Planted fault
     - What it breaks
     - Mismatches
   * - ``error-completes``
     - an error answer completes its line while budget is left
     - 3,100
   * - ``budget-off-by-one``
     - the budget is 33
     - 135
   * - ``redo-uncharged``
     - an error at a redo takes no budget
     - 269
   * - ``redo-undefined``
     - a redo past the budget completes undefined
     - 373
   * - ``rewrite-poisoned``
     - a line written again is poisoned
     - 1,164
   * - ``rewrite-copied``
     - a rewrite counts in LINES_COPIED
     - 1,299
   * - ``undefined-uncounted``
     - an undefined line is not counted
     - 2,482
   * - ``undefined-early``
     - the undefined-line count steps a cycle early
     - 477
   * - ``budget-kept``
     - START leaves the budget spent
     - 673

Repairs
-------

Three faults of the released logic and flow are mended in route-G1. The RTL
patch is ``eco/repairs/rtl.patch``, applied after ECO 2's. The function keeps
its revision (ID reads 3), because the repairs bring the logic in line with
the interface and add nothing to it.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Fault
     - Mend
   * - With the range in the last 256 rows of the line space, the window's
       far end wrapped to a small row, so every done line between ``wm`` and
       ``ip`` was held for a completion that had already happened, and a
       held partial write merged into an entry that its line had freed.
     - ``ire_done_map`` keeps the far end in 41 bits, and ``ire_steer``
       compares the line's row against it with a leading zero (*Done
       bitmap*).
   * - A live write in S to any line of a WRITING entry made its completion
       a redo, so a stream of writes to ``L + 128``, ``L + 256`` and so on
       kept ``L`` from completing for as long as it lasted.
     - Only a write in S to the entry's own line makes a redo. S gives the
       write's line bits 13:0 and whether it lies in the window at or above
       ``wm``, and the copy buffer compares the bits with the entry's line
       (*Copy buffer*).
   * - A clock net with a clock gate among its loads was neither held to M5
       and M6 by the router nor checked by the rule report, both of which
       took a net only when every load had one input and one output.
     - ``flow/rules.py`` lists the kit's buffers, inverters and clock gates in
       ``rules.tcl``. The router's layer hold and the rule report both take
       every clock net with one of them among its loads (*Clock tree*).

The redo term uses S's compares with ``wm`` and with the far end, which S
forms from registers, and not steering's hold decision, which arrives late
from the bitmap read. With the hold decision the skid buffers' gate enables
lost 12 ps of setup at the flow's last report (trial G1-A against G1-B, run
record *Repairs in route-G1*).

No other sum or compare of line and row numbers wraps at the top of the
line space, as the following reading of the RTL shows. The range and pointer compares of steering and
the sequencer are 46 bits wide, and MIG_LIMIT is at most the last line, so
``ip`` and ``wm`` never step past it. The rewrite line that the sequencer
rebuilds from ``wm`` and 14 low bits lies in the window, which holds no line
past the top. The issue cursor's room is a count of rows, the bitmap's row
index is taken modulo 256 by design, and the live-write table, the held
queue and the sequencer's stage-write check compare lines for equality.

Verification
~~~~~~~~~~~~

``eco/repairs/tb.patch`` adds two directed runs, written from the interface,
and brings ECO 2's same-entry steps and the bench's scoreboard to the
repaired rule. ``test=window_top`` runs a migration of 300 lines from
``0x3FFF_FFFF_C000`` with the Cmp of line 10 held back, sends a read and a
partial write to done lines above ``wm``, and checks that both leave towards
the new set within the latency bound, that a second row's far end steps
correctly, and that every line ends with its old data or the merged write.
The same sequence 64 lines lower runs first as a control.
``test=redo_stream`` holds the Cmp of a line ``L`` while a partial write is
offered every cycle to other lines of its entry, and then in about half the
cycles, and checks that ``L`` is written once, that WATERMARK passes it and
that its held read is answered while the stream runs. A third phase sweeps a
write to ``L`` itself from two cycles before to eight after its Cmp, and the
line must end with the write's bytes. Two more migrations of their own
stream writes to lines that share ``L``'s bits 13:0, 16,384 apart above the
window, and below it (done lines below ``wm`` and lines below MIG_BASE), and
sweep a single such write over ``L``'s completion. Both runs fail on the RTL
without the repairs. The design file runs ``test=window_top`` with the ten
locked tests and ECO 2's ``test=copy_rewrite_budget``, and
``test=redo_stream`` (some 620,000 cycles) runs in the extra bench.

The scoreboard takes a live write as one that may meet a completion only
when it is to the line itself, and keeps that reach open until two more
answers have crossed ``rp_ndr``, the bound that the interface gives for the
copy buffer's take.

``eco/repairs/mutants.py`` lists 17 hand-written mutations of the repairs
(the far end back to 40 bits in four places, each carry dropped, and the
term on the entry bits alone, without its window, with the window alone,
without the bound at ``wm``, bounded by the range or by ``ip`` instead, or
dropped), which ``make repair-mutants`` plants one at a time, and each must
fail ``test=window_top``, ``test=redo_stream`` or
``test=copy_rewrite_budget``. ``eco/repairs/model.patch`` adds steering cases at the top
of the line space to the reference model's self-test.

Route-G1
--------

Route-G1 is the layout of the patched copy: the frozen RTL with the patches
of ECO 1, ECO 2 and the repairs, synthesized and laid out by the same flow,
floorplan, pins, spare grid and constraints as route-F1. It replaces
route-F1 and the metal-only layouts on it (eco2-K2 of release 1.3 and the
trial rewrite-D). The repairs add a register to the window's far end and
change the redo term inside the released logic, and the clock-layer mend
routes route-F1's clock nets again in any case, so a new layout costs no
more than a third metal change and keeps every spare free. Its 1,364 spares
are all unused. Unlike route-F1, synthesis and layout repair leave the full
adder FAx1 out: its arc from output CON to output SN is left out of the
hand-off timing views, which were therefore optimistic on paths through it
(*Dhole-IRE integration notes*, Hand-off views).

The metal-only stages (``eco/eco.mk``, ``eco/eco2/eco2.mk``,
``flow/eco1.tcl``, ``flow/eco2.tcl`` and their patch netlists) stay in the
tree, outside the build and CI. They run at commit ``37f62dc``, the last one
whose make builds route-F1, eco2-K2 and rewrite-D.

``signoff/dhole_ire.toml`` signs route-G1 off with the block's limits. Its
design file is the patched copy's. The design's bench holds twelve runs: the
ten locked tests, ``test=window_top`` and ``test=copy_rewrite_budget``, so
that gate-level simulation of the final netlist covers the repaired logic.
``test=redo_stream``, ECO 1's runs, ``test=copy_rewrite`` and the locked
tests' second seeds run as an extra bench, where the coverage and mutant
checks run them and need them to pass. The configurations of the two metal-only ECOs,
``signoff/dhole_ire_eco1.toml`` and ``signoff/dhole_ire_eco2.toml``, stay for
commit ``37f62dc``.

Spare cells
-----------

Route-E1 had no spare cells, so a fix found later could only go in as a
full-mask respin. Route-F1 (release 1.3) was the first layout with spare
cells, so that a later change could be made in metal alone, and route-G1
keeps the same grid and mix.

We budget about 2% of the placed standard cells for spares. Route-E1 has
about 62,000 of them, which gives about 1,250. Route-F1 has 1,383 spare cells
(2.2%) at 53 grid points, and a tie cell at each point, which is not counted
as a spare.

Grid
~~~~

The core (122.148 x 183.600 µm) is cut into 6 columns and 9 rows of tiles of
20.36 x 20.40 µm, named from the south-west corner (``c0r0``) to the
north-east one (``c5r8``). A group of spares is placed at the centre of each
tile, with its lower left corner on the site grid. A group is 7.02 µm wide
and at most four rows tall, with one site between its cells. Where a macro,
with its halo and 1 µm more, is in the way, the group moves north or south in
steps of four rows, up to 20 rows, and then sideways by one or two steps of
8.1 µm (a group width and 20 sites). The point between the two bitmap
macros (``c1r4``) finds no place in this search and holds no spares.

Spares are denser where the control logic and the registers are. After the
first global placement the flops in each tile are counted, and a point is
dense when its tile holds at least the median count of the placed points.
In the first run the median was 258 flops and 28 points were dense.
Route-G1's placement gives 27, so it has 80 logic groups, 54 register groups
and 1,364 spares. Each
point holds a logic group. Points whose column and row add up to an even
number also hold a drive group, which gives a checkerboard of 27 points (the
empty ``c1r4`` is an odd one). Each dense point adds a second logic group and
two register groups. The rule reads only the register map of the frozen
netlist and never ECO 1, so no spare is placed for a cell of ECO 1.

.. list-table::
   :header-rows: 1
   :widths: 14 50 24 12

   * - Group
     - Cells
     - Points
     - Groups
   * - logic
     - INVx1 x2, INVx3, NAND2x1 x2, NOR2x1 x2, AOI21x1, OAI21x1 x2, XOR2x1,
       AO22x1, HB1xp67 (13)
     - all, and a second one at dense points
     - 53 + 28
   * - drive
     - INVx3, BUFx2, BUFx4, AOI22x1, OAI22x1, HB1xp67 (6)
     - column + row even
     - 27
   * - register
     - ICGx1 and two SDFHx1 (3)
     - two at each dense point
     - 56

That is 81 x 13 + 27 x 6 + 56 x 3 = 1,383 cells. All spares are RVT, the
flavour of most of the block's logic and flops. The flop is the master that
the block's own flops use (``SDFHx1_ASAP7_75t_R``), and the clock gate is the
one that the RTL instantiates (``ICGx1_ASAP7_75t_R``). The kit has no 2:1
multiplexer cell, so an AO22x1 with a spare inverter on the select stands in
for one.

.. list-table:: Spare mix
   :header-rows: 1
   :widths: 22 16 62

   * - Master
     - Spares
     - Used for
   * - INVx1
     - 162
     - polarity, any function with NAND2 and NOR2
   * - INVx3
     - 108
     - polarity with a larger load, inverter pairs
   * - BUFx2
     - 27
     - hold and slew repair
   * - BUFx4
     - 27
     - splitting a long net
   * - HB1xp67
     - 108
     - hold repair
   * - NAND2x1
     - 162
     - any function
   * - NOR2x1
     - 162
     - any function
   * - AOI21x1
     - 81
     - and-or in one stage
   * - OAI21x1
     - 162
     - or-and in one stage
   * - AOI22x1
     - 27
     - and-or in one stage
   * - OAI22x1
     - 27
     - or-and in one stage
   * - XOR2x1
     - 81
     - counters and compares
   * - AO22x1
     - 81
     - 2:1 multiplexer
   * - ICGx1
     - 56
     - clock gate of a register pair
   * - SDFHx1
     - 112
     - registers, in pairs
   * - total
     - 1,383
     -

Inverters with two-input NAND and NOR gates build any function and fix
polarity, which a change needs often because the block's flops have only
QN, and the first trial of the patch used more inverters than any other
master. The AOI and OAI cells give an and-or in one stage. Buffers of two
strengths and hold buffers allow repair on metal. The 112 flops are 8.1% of
the spares, about a tenth, and they come in pairs behind a gate.

Each point has one TIELOx1 on the net ``spare_<region>_tie_lo`` (for example
``spare_c3r5_tie_lo``). The inputs of the spare gates and the D of each spare
flop are tied to it, and all outputs are left open. The spares of a point share its tie cell, and a spare input that
an ECO moves to a patch net leaves the others tied.

Spare registers
~~~~~~~~~~~~~~~

The CLK pin of each spare clock gate hangs on the nearest leaf net of
``core_clk`` once the tree stands. The gates are held off the tree builder:
as sinks they gave their flops branches of their own across the grid, which
made the whole tree a level deeper, added 30 ps of latency and about 370
buffers, and cost 0.36 mW (run record *Spare cells on route-F1*). Both SE and
ENA of an unused gate are on ``scan_en``, and its GCLK drives the two flops of
its group. In functional mode (``scan_en`` low) an unused spare flop is
therefore not clocked, while in shift it is. The enable is not tied low:
timing sees no clock through a gate whose enable is a constant, even in
shift with SE held high, and the scan paths into and out of the spare flops
would go untimed. The spare flops have SE on ``scan_en``.
Spares go in after the first global placement and before scan stitching.
Six or seven spare flops end each core chain, taken by location in the
chain's strip, so that in functional mode their outputs reach only the scan outputs, which
equivalence does not compare. Inside a chain, a spare flop's output reaches
the scan input of a compared register, and equivalence then left its next
state undecided, since no register of the RTL matches it (51 of the 112 in
trial F1-D). After the tree the chains are reordered by leaf clock net as
usual, with the spare tails kept in place. Each chain's spare slice fills it
up to its share of all ``core_clk`` flops, so the chains differ by one flop
at most. Sliced on their own, both kinds of flop left the same four chains
one short in a trial of route-G1 (902 and 904 flops). On route-F1 the core
chains grew from 893 or 894 flops to 900 or 901.

An ECO takes a spare flop into use on metal alone. Its clock is already
there, from its group's gate on a ``core_clk`` leaf, and so is its place at
the end of a chain. The ECO moves the gate's
ENA from ``scan_en`` to the ECO's enable, and the flop's D from the tie net
to the ECO's next-state logic. The gate passes the clock about one gate delay
after the leaf, so a used spare flop launches that much later than its
neighbours and captures that much later too. The flop stays at the end of
its chain, but inside the chain's tail the ECO puts the used spare flops
ahead of the unused ones, by wiring alone, so that no unused spare flop's
output reaches a compared register. The chain lengths do not change. The kit's scan flops have no
asynchronous reset, so the reset of a spare flop is synchronous in the ECO's
logic, as in the rest of the block. The next-state logic clears the flop, and the clear is
part of the gate's enable. Because the two flops of a group share one gate,
an ECO takes flops in pairs that share an enable.

Spares in the flow
~~~~~~~~~~~~~~~~~~

The spares are placed LOCKED through the incremental global placement that
follows scan stitching, and detailed placement then legalizes them with
padding like the other cells. The gates, the tie cells and the tie nets are
don't-touch from the start. The spare clock gates and flops become
don't-touch once the tree stands and the chains are reordered, because both
rewire their pins. The tree builder changed the threshold flavour of 46 of
the 56 gates in a trial where they were its sinks, so the clock tree stage
gives every spare the master of the spare stage's list back before it marks
them. Repair, the tree builder and fill therefore keep all spares.
``scripts/spare_list.py`` lists the spares by master and by
grid region, reading the DEF against the manifest that the placement stage
writes, and fails on a spare that is missing or changed. Its self-test
removes one spare from a copy of the DEF and must fail.

The spares meet the product's manufacturability rules as the block's cells
do:

* The spare flops and the spares with more than four signal pins (AO22x1,
  AOI22x1, OAI22x1 and SDFHx1) get a site of padding from the same padding
  rule as the rest of the block. The groups are laid out one site apart and
  legalized with padding.
* The tie nets are routed like any other signal below M7, so no spare wire
  lies on a reserved M7 track.
* A spare clock gate's CLK sits on a leaf net of ``core_clk``, which makes
  that net a non-leaf net, so it routes on M5 and M6 and the rule report
  checks it. The gate's output to its two flops is a leaf net.

The rule report reads the final DEF with the spares in it.

Routing layers
~~~~~~~~~~~~~~

Route-F1 and route-G1 route signals on M2 to M6 and the clock nets that are
not leaf nets on M5 and M6. M7 holds only the blockages of the reserved tracks, and M8 and M9 carry power. The
router reroutes every net whose pins change, on all of its layers, and moves
the wires of neighbouring nets to make way. In a trial on route-E1, 14 of 31
rerouted nets and 2 neighbours changed their M7 wiring, so with signal wires
on M7 a metal ECO could not leave M7 as it was. On route-E1's tree a global
route on M2 to M6 gave a setup estimate of +22.0 ps against +26.0 ps with M7
(route-E1 went on to +45.0 ps at sign-off), and it left one gcell edge over
capacity with free tracks around it. The top level sees no change, because
the LEF still obstructs M7 except on the reserved tracks.
