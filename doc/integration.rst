Dhole-IRE integration notes
===========================

``dhole_ire`` is one engine of a CXL host bridge, placed between the home
agent on its west edge and the root ports on its east edge. Each CXL.mem
request passes through it, and during a migration it adds its own copy
traffic on the east channels. The ports, the registers and the outcome of
each case are given in *Dhole-IRE interface*. These notes cover what the blocks around
it, the firmware and the chip top must do.

Home agent
----------

The home agent must keep at most one request outstanding for each line,
from the transfer of the request until the transfer of its response, as a
home agent that serializes each address does. The engine relies on this
and does not check it. It is what lets the engine order its copy of a line
against one live request at a time.

Home-agent tags must have bit 15 clear, because the engine routes each
response from the root ports by that bit alone and uses tags with bit 15 set
for its own copy traffic. Req opcode ``4'hE`` and RwD opcode ``4'hE`` are the
engine's configuration reads and writes and are never forwarded. Firmware
reaches the registers through the home agent with these opcodes.

The engine may hold any ready low for a while, for example when a request
must wait for its line's copy. It keeps making progress only as long as the
home agent takes all responses on ``ha_ndr`` and ``ha_drs``.

Root ports and targets
----------------------

Addresses pass through unchanged as host physical addresses, and the target
translates them. Each request carries the target port (``rp_*_port``) and
the SET_ID bit of the descriptor that decoded it (``rp_*_set``).

The targets must keep the two sets apart by ``rp_*_set`` until the commit.
For example, with an old two-way set on ports 0 and 1 and a new three-way
set on ports 0, 1 and 2 at 16 KB granules, an old granule and a new granule
share port 0. If the target stored both by address alone, a full-line write
to the new set could overwrite an old line that has not been copied yet.

Every live Req must be answered on ``rp_drs`` and every live RwD on
``rp_ndr``, with the tag echoed. Responses may come in any order. The engine
counts each live response on ``rp_ndr`` as the completion of a write, so an
extra or missing completion upsets its count of outstanding writes.

Firmware sequence
-----------------

A migration is run as follows, in IDLE.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Step
     - Register
     - Value
   * - 1
     - NEW_SET
     - ways, granularity and a SET_ID different from that of OLD_SET
   * - 2
     - NEW_PORTS
     - port of each way of the new set
   * - 3
     - MIG_BASE
     - first line of the range
   * - 4
     - MIG_LIMIT
     - line after the last line of the range
   * - 5
     - MIG_ID
     - a migration number different from the previous one
   * - 6
     - PACE
     - credits per 10 ns tick and the credit cap, or 0 for unpaced
   * - 7
     - CTRL
     - START
   * - 8
     - STATUS
     - poll until the state field reads DONE (3)
   * - 9
     - COPY_ERRORS
     - read, and report a non-zero value with the range to the host's
       error handling
   * - 10
     - CTRL
     - COMMIT

Each CfgWr is answered Cmp when it took effect and Err otherwise, so
firmware should check each answer before the next step. PACE may also be
changed while the copy runs. The range must cover all lines whose data
moves. From RUN on, a line outside the range is sent to the new set, so the
home agent should send no request outside the range between START and
COMMIT unless its target stores that line the same way for both SET_ID
values.

After COMMIT the old descriptor equals the new one, including its SET_ID,
and the storage that the targets kept under the other SET_ID is no longer
addressed.

Copy errors
-----------

Revision 2 of the function (ECO 1, releases 1.2 and 1.3) fills a line as
poisoned data when the old target answers its copy read on ``rp_drs`` with
any opcode other than MemData, and counts both kinds of error answer in a
read-only register, COPY_ERRORS. Revision 3 (ECO 2, route-G1):
a copy write that the new target answers on ``rp_ndr`` with any opcode other
than Cmp is written again from its copy-buffer entry, as long as the
migration's budget of 32 such answers lasts, and a line that an error answer
completes past the budget is counted in a new field. ID tells the revisions
apart:

.. list-table::
   :header-rows: 1
   :widths: 8 6 16 16 54

   * - Offset
     - Index
     - Name
     - Reset
     - Fields
   * - 0x00
     - 0
     - ID
     - ``0x0000_0003_4952_4500``
     - [39:32] the revision: 1 in releases 1.0 and 1.1, 2 in releases 1.2
       and 1.3, 3 in route-G1
   * - 0x70
     - 14
     - COPY_ERRORS
     - 0
     - [15:0] error answers to copy reads, [31:16] error answers to copy
       writes, each stopping at ``0xFFFF``; [55:48] undefined lines
       (revision 3), stopping at ``0xFF``; all cleared by START and by a
       core reset

A CfgWr to index 14 is refused with Err, and index 15 still reads Err.
Firmware reads COPY_ERRORS before COMMIT (step 9 above) and each time it
reads WATERMARK, because a core reset clears it. A count of 0 in [31:0]
proves that no copy answer of the migration was an error. Firmware of
revision 3 reads [55:48] as well: 0 there means that every write error was
written again until Cmp and no line is undefined in the new set, and a
non-zero value means that up to that many lines (255 or more at ``0xFF``)
are. Read errors still poison their lines. Firmware of revision 2 that reads
only [31:0] stays safe on revision 3, because [31:16] still counts every
write error. Where any line may be damaged, the engine does not say which,
and firmware must not report the migration as clean. The targets should
answer a failed read with an error opcode or with poison, because a read
answered MemData with bad data passes as good. Live responses pass from east
to west unchanged, whatever their opcode.

For the system, a target that keeps failing costs the migration at most 32
extra write round trips, during which live traffic to the failing line, and
once the held queue is full all live traffic, waits. In releases 1.0 to 1.3
a stream of live writes to lines 128 lines apart from a line being written
kept that line in redo as long as it lasted, and a range in the last 256 rows
of the line space held its done lines for ever. Route-G1 has neither fault
(*Dhole-IRE plan*, *Repairs*), and its ID reads revision 3 like the trial
rewrite-D, which has both.

Physical integration
--------------------

The block is a rectangle with an aspect ratio of 1.5 to 1, its long side
north-south. Its outline is frozen in ``flow/config.mk``, with a core of
122.148 x 183.600 µm inside a margin of 1.08 µm, which makes the die
124.308 x 185.760 µm. Main hands off route-G1, a layout of the frozen RTL
with the patches of ECO 1, ECO 2 and the repairs, made from the floorplan on
with the floorplan, pins and spare grid of route-F1 (release 1.3). Release
1.2 was layout eco1-D, route-E1 with ECO 1 added in place, and the figures of
this section that name it come from that layout. The generated tables (pins,
reserved tracks, clock insertion delay, spares) come from route-G1, and
*Spare cells* below says what the spares change for the top. The positions below are given from
the die's lower left corner with the block placed in R0.

Pins
~~~~

``ha_*`` pins are on the west edge and ``rp_*`` pins on the east edge. They
alternate between M4 and M6 and are drawn at the layer's minimum width,
0.240 µm deep from the die edge. Both edges are ordered by 64-bit data
slice. Slice k (data bits 64k to 64k+63 and byte enables 8k to 8k+7) sits
at the same height on the west and the east edge. Slices 0 to 3 run up from
the south edge of the core in bands of 19.36 µm, slices 4 to 7 follow above
a control band of 28.75 µm (y 78.50 to 107.26 µm), and the control band
holds address, tag, opcode, poison, port, set and the handshakes. The top
should keep the same slice order in the home agent and the root-port
routing, so that no bus has to cross itself.

The clock, reset and scan pins are on the south edge on M5. ``core_clk``
sits at the centre of the core with the other clock, reset and mode pins
beside it, and each ``core_clk`` scan chain has its ``scan_in`` and
``scan_out`` pins below its own strip of the core. The position, edge and
layer of every pin are listed in *Pin table* at the end of these notes.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

One M7 track in three is reserved for the top level across the whole block.
No block shape touches a reserved track, power via stacks included, so the
top can route north-south over the block on them. The block's signals use
M2 to M7 on the other tracks, and its power grid uses M8 and M9, so the
reserved tracks are the only routing that the top has over the block.

``flow/rules.py`` derives the reserved tracks from the kit's M7 track grid
and writes them to ``build/flow/rules.tcl``, from which the floorplan blocks
them. The rule report of eco1-D finds none of the block's 38,357 M7 shapes
on a reserved track (37,813 on route-E1), and that of route-G1 none of its
M7 shapes. The table below is generated from the same rule file
and the final DEF.

.. include:: reserved_tracks.inc

To route on them, the top's M7 track grid must pass through the reserved
centres. With the block placed in R0 or MX at an x that is a multiple of
0.064 µm, the kit's own M7 grid of the top (from ``make_tracks.tcl``, which
starts at 0.016 µm) does so, and every third top track over the block is
free. A reserved track is as wide as the M7 minimum, so it takes only
minimum-width wires.

Spare cells
~~~~~~~~~~~

Route-G1 carries 1,364 spare cells in small groups on a regular grid over
the core (*Dhole-IRE plan*, Spare cells): flops with their clock gates,
inverters, buffers, hold buffers and small logic gates, with their inputs
on tie cells and their outputs open. All of them are unused, since ECO 1's
and ECO 2's logic comes from synthesis in route-G1. The table below counts
them. For the top level:

- The abstract does not change with the spares or with a later metal-only
  ECO. The pins, the outline and the obstructions stay as they are: the
  abstract covers M1 to M6, M8 and M9 whole and M7 between the reserved
  tracks, so an ECO that rewires the block on M2 to M6 needs no new
  abstract, and the top's routes over the block stay legal. ``make handoff``
  writes route-G1's abstract, and ``lef-check`` passes on it.
- The spares add no blockage of their own for the top. They sit inside the
  core rows like any cell, with one site of padding beside each spare flop
  and each spare of more than four signal pins, which the rule report
  checks (0 violations on route-G1).
- The reserved M7 tracks stay free: no spare wire or pin lies on M7.
- Each ``core_clk`` scan chain ends with seven spare flops (*Scan*), which
  the test program must count. An unused spare flop shifts in test but is
  not clocked in functional mode.
- The spare clock gates hang on ``core_clk`` leaves, so the insertion delay
  of the generated table is that of the spared tree.

.. include:: spares.inc

Power
~~~~~

``flow/pdn.tcl`` builds the grid from the widths and pitches in
``flow/config.mk``. The cell rails on M1 and M2 are 0.018 µm wide. M8
carries straps 0.288 µm wide along the rails, one of each net every 2.7 µm
with VSS 1.35 µm above VDD, and M9 carries straps 1.6 µm wide north-south,
one of each net every 7.68 µm with VSS 3.84 µm east of VDD. Each crossing of
an M8 and an M9 strap of one net has a full via array (2 x 14 cuts), and
single-cut via stacks join the rails and the macros' M4 supply pins to the
straps (8,709 rail stacks and 658 macro-pin stacks, the same in route-D1 and
route-E1).

The M9 straps are the block's supply pins, 16 of each net over the whole
height of the die, and the *Pin table* lists their centres.

The chip must feed both nets from bumps that land directly on these M9
straps, with no top-level grid between a bump and the block, because the
static drop of 3% per rail is the block's alone and leaves nothing for a
grid above it. Each net needs a bump at least every 45 µm in x and in y,
VSS offset from VDD by half a pitch, and each bump a pad at least 16 µm
across. In the sign-off configuration the first VDD bump is at
(5.9, 2.88) µm and the first VSS bump at (28.4, 25.38) µm, which leaves no
strip wider than about 28 µm in x and 25 µm in y between a die edge and the
nearest bump row of either net, and another placement of the array must
leave no wider strip. With that feed the whole sign-off run of release 1.2
gave eco1-D a static drop of 2.36% on VDD and 2.31% on VSS at 56.4 mW, as
route-E1 and route-D1 had at 56.3 mW (run record *Whole sign-off run of
release 1.2*; the method is in *Static IR drop from the chip's bumps*).

That figure counts each macro twice. The kit's Liberty view of
``fakeregfile_128x64`` carries placeholder power: 1.345 pJ for each edge of
``rclk`` and ``wclk``, 0.013 pJ for each toggle of a data, address or enable
input, and 128.9 µW of leakage. Sign-off takes that power and then adds the
specification's 2 mW for each macro, which stands for a macro's whole power.
The power report of the whole sign-off run on route-D1 gives the ten macros
40.06 mW at the workload's activity (mW), and the runs of route-E1 and
eco1-D the same to 0.01 mW:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Part
     - Copy-buffer macro
     - Bitmap macro
     - Ten macros
   * - Liberty, internal
     - 2.06
     - 1.11 and 1.09
     - 18.70
   * - Liberty, leakage
     - 0.13
     - 0.13
     - 1.29
   * - Switching on its outputs
     - 0.004 to 0.016
     - 0.005
     - 0.08
   * - Added by sign-off
     - 2.00
     - 2.00
     - 20.00
   * - Total
     - 4.20 to 4.21
     - 3.24 and 3.22
     - 40.06

The IR analysis of the same run loaded each macro with these totals. The
drop above therefore rests on at least the specification's 2 mW for each
macro, with 1.2 to 2.2 mW more from the Liberty view. About 20 mW of
eco1-D's 56.4 mW is the second count, and with one count the block draws
about 36.4 mW.

Clocks and port timing
----------------------

Both clocks enter on the south edge, and each has a tree of its own, built
from LVT buffers with a skew bound of 30 ps. ``core_clk`` runs at 943 ps and
``ref_clk`` at 10 ns, and the two are asynchronous. ``ref_clk`` clocks only
the pacing toggle and its reset synchronizer, and of the ports only
``scan_ref_in`` and ``scan_ref_out`` are timed on it.

The tables below are generated by ``make clock-latency`` from the final
database and parasitics of route-G1, in sessions that load one corner each.
The 108 unused spare flops of route-G1 get no clock in functional mode, since their gates' enables are on
``scan_en``, and the tables leave them out.
A register's arrival is taken midway between its early and late arrival
under the 5% derates of the SDC. The first table starts from an ideal edge
at the clock pin, as the hand-off views take it, and is the insertion delay
that the top balances its tree against. The second has a BUFx2 driving the
pin as the SDC sets it, which is what the port budgets count from. The macro
clock pins are the read and write clocks of the ten register files, and the
port registers are those that an input of the west or east edge ends in or
an output starts from.

.. include:: clock_latency.inc

The SDC gives the west ports 380 ps and the east ports 470 ps of outside
delay, because the home agent is adjacent and the root ports are across the
die. The scan pins get 30% of the period. Each delay counts from the
``core_clk`` edge at the register nearest the mean arrival of the second
table (``at_mean_arrival`` in ``constraints/func.sdc``). An input must
therefore reach the block's pin 380 ps (west) or 470 ps (east) after the
edge reaches that register. An output leaves its pin at most 535 ps (west)
or 445 ps (east) after it, which is the period less the uncertainty of
28 ps and the outside delay, and the top has the outside delay from the pin
to its own register. Both budgets assume that the top's registers on these
paths see the edge when the block's mean register does. The top should
therefore clock them at the arrival at the block's ``core_clk`` pin plus the
mean insertion delay of the first table. The second table reads a few ps
higher because the SDC's BUFx2 adds its own delay from an ideal edge at its
input. The port registers of eco1-D lie within 12.9 ps of the mean at
every corner, as route-E1's did.

The sign-off command extracts the layout with via resistances of its own.
In the whole run of release 1.2 it put the mean ``core_clk`` arrival of
eco1-D at 275.2 ps at SS and 165.3 ps at FF (route-E1 274.8 and 165.1 ps),
so the two extractions differ by a few ps.

Each output comes from a flop and each input goes into a skid buffer, so no
path crosses the block combinationally.

ECO 1 moved some port arcs of the Liberty views. The error detection now
reads ``rp_drs_valid``, ``rp_drs_opcode``, ``rp_drs_tag[15:7]``,
``rp_drs_poison``, ``rp_ndr_valid``, ``rp_ndr_opcode`` and
``rp_ndr_tag[15:7]``, so their setup arcs grew by up to 149 ps and their
hold arcs fell. Others moved by a few ps to 30 ps, where the ECO added
loads to clock leaves, rerouted nets or added hold cells (the west arcs of
``ha_req_valid`` and ``ha_rwd_data[155]``, for example). A top that
was timed against release 1.1's views should be timed again against
release 1.2's.

Route-G1 is a new layout, so every arc of its views can differ from release
1.3's, and no table of moved arcs is given. A top that was timed against
release 1.3's views (eco2-K2) must be timed again against route-G1's.

Resets
------

Each domain has its own reset pin, ``core_rst_n`` and ``ref_rst_n``, active
low and asynchronous at the pin. Inside, each passes a two-flop
synchronizer in its own clock and then resets its domain synchronously. The
top can therefore assert or release either pin at any time, from any clock,
but each clock must run while its reset is asserted, or the domain is not
reset. In functional operation ``scan_mode`` must be low, because with
``scan_mode`` high each reset follows its pin directly (see *Scan*).

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` must stay low for at least four ``core_clk`` cycles. Every
``*_valid`` and ``*_ready`` output is low from the third rising edge of
``core_clk`` after ``core_rst_n`` falls until the third rising edge after it
rises, and either count can be one edge longer when the pin changes close
to an edge. The ``ref_clk`` domain keeps running. The ports behave as
follows while the core domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Ports
     - In reset
   * - ``ha_req_ready``, ``ha_rwd_ready``, ``rp_ndr_ready``,
       ``rp_drs_ready``
     - low, so no transfer is accepted
   * - ``ha_ndr_valid``, ``ha_drs_valid``, ``rp_req_valid``,
       ``rp_rwd_valid``
     - low, dropped at once even while an offer is waiting, which is the
       only exception to the channel rules
   * - the other outputs of those four channels (opcode, tag, address, port,
       set, byte enables, poison, data)
     - not reset, may change and are unknown after power-up, to be ignored
       while their valid is low
   * - inputs of ``ha_req``, ``ha_rwd``, ``rp_ndr`` and ``rp_drs``
     - ignored, a valid may stay high and transfers once its ready rises
   * - ``ha_ndr_ready``, ``ha_drs_ready``, ``rp_req_ready``,
       ``rp_rwd_ready``
     - ignored, because no output is valid
   * - ``scan_out``
     - the last flop of each ``core_clk`` chain, with no meaning outside
       test
   * - ``scan_en``, ``scan_mode``
     - held low, as in all functional operation
   * - ``scan_in``
     - ignored
   * - ``core_clk``
     - must run

A reset of the ``core_clk`` domain alone ends any migration. All registers
return to their reset values, so OLD_SET is back to one way on port 0 and
must be programmed again. Requests inside the engine, held requests
included, are dropped without a response, so the home agent is normally
reset with the engine. Responses left over from before the reset are
accepted. A copy response is dropped, and a live one is forwarded west.

Firmware should read WATERMARK now and then during a migration, because the
restart begins there. After a core reset, lines below the last value read
are in the new set. From that value up to 1 MB beyond the watermark at the
reset the new set is undefined, and only lines that no live write reached
since START are sure to be in the old set. The interface gives the full
rules. Firmware then goes through these steps:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - Keep live traffic stopped. In IDLE and SWEEP every request goes to the
       old set, also for the lines below the restart point that only the new
       set holds.
   * - 2
     - Wait until the targets have answered every request sent before the
       reset, or for their longest response time. A late copy write could
       otherwise overwrite a line that the restarted copy has written.
   * - 3
     - Program OLD_SET, OLD_PORTS, NEW_SET and NEW_PORTS as before, MIG_BASE
       to the last WATERMARK value read, MIG_LIMIT as before, and MIG_ID to a
       number different from the one in use at the reset. MIG_ID is reset,
       so firmware must keep the number itself.
   * - 4
     - Write START and poll STATUS until the state reads RUN (2).
   * - 5
     - Let live traffic resume, and finish the migration as usual.

A live write that went to the new set above the restart point is lost,
because the restart copies the old set over it.

Reference reset alone
~~~~~~~~~~~~~~~~~~~~~

A reset of the ``ref_clk`` domain alone only stops the pacing ticks. No
functional port belongs to that domain, so traffic and configuration go on. Credits already
held are spent, then a paced migration waits and an unpaced one goes on.
The reset can add one tick as it begins, and ticks resume within four
``ref_clk`` cycles after ``ref_rst_n`` rises. ``scan_ref_out`` carries the
last flop of the ``ref_clk`` chain and means nothing outside test.

Scan
----

Every flop is a scan flop of the kit. The chains are stitched by location
after the first global placement and reordered by leaf clock net once the
clock tree stands. The 16 ``core_clk`` chains each cover a vertical strip of
the core, and the one ``ref_clk`` chain holds the three flops of that
domain. The kit's scan flop has only an inverted output, so every flop
inverts and a chain of odd length returns its input inverted. The lengths
and polarities below are those of route-G1, where ``make signoff`` traced
every chain and shifted it correctly. Each ``core_clk`` chain ends with six or
seven of the 108 spare flops, so the chains hold 903 or 904 flops. Route-F1's
chains held 900 or 901, and release 1.2's (eco1-D) 893 to 917, since ECO 1
put 23 new flops into chain 5 and 11 into chain 6 there.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 14 26

   * - Input
     - Output
     - Clock
     - Flops
     - Output against input
   * - ``scan_in[0]``
     - ``scan_out[0]``
     - ``core_clk``
     - 903
     - inverted
   * - ``scan_in[1]``
     - ``scan_out[1]``
     - ``core_clk``
     - 904
     - true
   * - ``scan_in[2]``
     - ``scan_out[2]``
     - ``core_clk``
     - 903
     - inverted
   * - ``scan_in[3]``
     - ``scan_out[3]``
     - ``core_clk``
     - 904
     - true
   * - ``scan_in[4]``
     - ``scan_out[4]``
     - ``core_clk``
     - 903
     - inverted
   * - ``scan_in[5]``
     - ``scan_out[5]``
     - ``core_clk``
     - 904
     - true
   * - ``scan_in[6]``
     - ``scan_out[6]``
     - ``core_clk``
     - 903
     - inverted
   * - ``scan_in[7]``
     - ``scan_out[7]``
     - ``core_clk``
     - 904
     - true
   * - ``scan_in[8]``
     - ``scan_out[8]``
     - ``core_clk``
     - 903
     - inverted
   * - ``scan_in[9]``
     - ``scan_out[9]``
     - ``core_clk``
     - 904
     - true
   * - ``scan_in[10]``
     - ``scan_out[10]``
     - ``core_clk``
     - 903
     - inverted
   * - ``scan_in[11]``
     - ``scan_out[11]``
     - ``core_clk``
     - 904
     - true
   * - ``scan_in[12]``
     - ``scan_out[12]``
     - ``core_clk``
     - 903
     - inverted
   * - ``scan_in[13]``
     - ``scan_out[13]``
     - ``core_clk``
     - 904
     - true
   * - ``scan_in[14]``
     - ``scan_out[14]``
     - ``core_clk``
     - 903
     - inverted
   * - ``scan_in[15]``
     - ``scan_out[15]``
     - ``core_clk``
     - 904
     - true
   * - ``scan_ref_in``
     - ``scan_ref_out``
     - ``ref_clk``
     - 3
     - inverted

In shift both clocks run at 100 MHz with ``scan_en`` and ``scan_mode``
high, in no fixed phase to each other, and the scan pins have 30% of the
period (3 ns) of outside delay, counted from each clock's mean arrival like
the other ports. A full load of the longest chain takes 904 shifts, or
9.04 µs (917 shifts on release 1.2's eco1-D). Only the functional and the shift mode are signed off.

``scan_en`` selects the scan input of every flop and is the test enable of
every clock gate, so in shift every gate is open. Outside shift each gate
follows its functional enable, which a reset forces on so that gated
registers take the reset. ``scan_mode`` acts on the resets only. With it
high, each domain's reset follows its pin directly instead of the
synchronizer, so the tester controls reset within a cycle. The SDC bounds
the reset pins to half a shift period in that mode. In functional operation
``scan_en`` and ``scan_mode`` must be held low.

Hand-off views
--------------

``make handoff`` writes the views below under ``build/flow/views/``, from
route-G1's final database, and ``views.txt`` beside them lists what built
each one. On release 1.3's commit the handed-off layout is eco2-K2 under
``build/eco/flow/views/``, and on release 1.2's eco1-D. On route-G1 the
LEF check failed on the bloated abstract and passed on the handed-over one,
as it must, the SDC read-back found both clocks on every port, and the
Liberty read-back found 0.01 ps or less on all 18 arcs. Each Liberty view
is written in a session of its own, with only its corner's libraries
loaded, and carries the clock insertion delay in its timing arcs. ``make handoff`` also reads each Liberty view back into the
open timer and compares one port-to-register arc of each edge, setup and
hold, with the block's own timing of the same path at that corner
(``readback.txt``). The limit of that comparison is 5 ps. The models are
meant for a propagated clock at the top: with an ideal clock the open timer
takes the model's clock insertion off both checks a second time.

The kit's full adder FAx1 has an arc from its output CON to its output SN,
which the open timer ignores and the timing-model writer leaves out of the
views, although the block's own timing takes it. Route-E1 had a full adder
on the worst setup path of ``rp_req_ready``, and its views were optimistic
there by 4.1 ps at SS; the first build of route-G1 by 13.0 ps. Synthesis and
layout repair now leave FAx1 out (HAxp5, the other cell with such an arc, is
barred with the kit's other xp sizes), so no path of route-G1 passes such an
arc. In the views' own session,
which drives the ports without the SDC's driving cell, the hold arc of
``rp_req_ready`` reads -0.15 ps at FF; with the driving cell that the port
budgets assume, sign-off reads hold met at FF. A top that drives
``rp_req_ready`` faster than that cell should time the port's hold with its
own driver.

The LEF check (``scripts/lef_check.py``) reads the abstract back and fails
if any M7 obstruction touches a reserved track. ``make handoff`` runs it on
the abstract as the router writes it, where it must fail, and on the one
handed over, where it must pass.

The two SDC files stand alone for timing the block from its own netlist and
SPEF. Their port delays name the reference register inside the block
(``-reference_pin``), so at the top the Liberty views carry the block's port
timing instead.

.. list-table::
   :header-rows: 1
   :widths: 26 48 26

   * - File
     - View
     - Corner
   * - ``dhole_ire.gds``
     - layout with the kit's cell layouts merged in (the kit has none for the
       register files, which stay empty)
     - all
   * - ``dhole_ire.v``
     - final netlist, without the fillers and the tap cells (the layout has
       no decap or antenna cells; its tie cells stay in: the block's one and
       the 53 that hold the spares' inputs)
     - all
   * - ``dhole_ire.lef``
     - abstract that leaves the reserved M7 tracks free
     - all
   * - ``dhole_ire_ss.lib``
     - timing model with the clock insertion delay
     - SS (0.63 V, 100 C)
   * - ``dhole_ire_tt.lib``
     - timing model with the clock insertion delay
     - TT (0.70 V, 25 C)
   * - ``dhole_ire_ff.lib``
     - timing model with the clock insertion delay
     - FF (0.77 V, 0 C)
   * - ``dhole_ire.spef``
     - parasitics of the final routing
     - all, because the kit has one set of extraction rules
   * - ``dhole_ire_func.sdc``
     - functional constraints, standing alone, every exception with its
       reason
     - all
   * - ``dhole_ire_shift.sdc``
     - scan shift constraints, standing alone, every exception with its
       reason
     - all
   * - ``rule_report.txt``
     - manufacturability rule report of ``flow/rules.py`` and
       ``flow/rule_report.py`` (reserved tracks, clock layers, padding)
     - none

Pin table
---------

``make pin-table`` generates this table from the final DEF of the layout
(``scripts/pin_table.py``). Each signal pin is a single shape on the die
edge, and each supply pin is a set of M9 straps.

.. include:: pins.inc
