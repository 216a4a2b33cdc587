Dhole-IRE interface
===================

The engine ``dhole_ire`` sits between the home agent on its west edge and the
root ports on its east edge. Each CXL.mem request from the home agent passes
through it and leaves for one target of the old or the new interleave set.
During a migration the engine also sends its own copy traffic east, reading
each line from its old target and writing it to its new one. This page
describes everything that can be seen at the ports and in the configuration
registers. The internals are in the specification (*Dhole-IRE specification*).

Ports
-----

All ports except the south pins are timed on ``core_clk``. A channel named
``X`` has the signals ``X_valid``, ``X_ready`` and the fields listed for it.

West edge (home agent)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 58

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``ha_req_valid``
     - in
     - 1
     - request without data (M2S Req) offered
   * - ``ha_req_ready``
     - out
     - 1
     - engine takes the request
   * - ``ha_req_opcode``
     - in
     - 4
     - Req opcode
   * - ``ha_req_addr``
     - in
     - 52
     - host physical address (HPA)
   * - ``ha_req_tag``
     - in
     - 16
     - home-agent tag, bit 15 clear
   * - ``ha_rwd_valid``
     - in
     - 1
     - request with data (M2S RwD) offered
   * - ``ha_rwd_ready``
     - out
     - 1
     - engine takes the request
   * - ``ha_rwd_opcode``
     - in
     - 4
     - RwD opcode
   * - ``ha_rwd_addr``
     - in
     - 52
     - host physical address
   * - ``ha_rwd_tag``
     - in
     - 16
     - home-agent tag, bit 15 clear
   * - ``ha_rwd_byte_en``
     - in
     - 64
     - bit i enables byte i (``data[8i+7:8i]``)
   * - ``ha_rwd_poison``
     - in
     - 1
     - write data is poisoned
   * - ``ha_rwd_data``
     - in
     - 512
     - one 64-byte line
   * - ``ha_ndr_valid``
     - out
     - 1
     - response without data (S2M NDR) offered
   * - ``ha_ndr_ready``
     - in
     - 1
     - home agent takes the response
   * - ``ha_ndr_opcode``
     - out
     - 3
     - NDR opcode
   * - ``ha_ndr_tag``
     - out
     - 16
     - tag of the request answered
   * - ``ha_drs_valid``
     - out
     - 1
     - response with data (S2M DRS) offered
   * - ``ha_drs_ready``
     - in
     - 1
     - home agent takes the response
   * - ``ha_drs_opcode``
     - out
     - 3
     - DRS opcode
   * - ``ha_drs_tag``
     - out
     - 16
     - tag of the request answered
   * - ``ha_drs_poison``
     - out
     - 1
     - data is poisoned
   * - ``ha_drs_data``
     - out
     - 512
     - one 64-byte line

East edge (root ports)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 58

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``rp_req_valid``
     - out
     - 1
     - request without data offered
   * - ``rp_req_ready``
     - in
     - 1
     - root port takes the request
   * - ``rp_req_opcode``
     - out
     - 4
     - Req opcode
   * - ``rp_req_addr``
     - out
     - 52
     - host physical address, unchanged
   * - ``rp_req_tag``
     - out
     - 16
     - home-agent tag or copy tag
   * - ``rp_req_port``
     - out
     - 4
     - target root port from the way decode
   * - ``rp_req_set``
     - out
     - 1
     - SET_ID of the descriptor that decoded the request
   * - ``rp_rwd_valid``
     - out
     - 1
     - request with data offered
   * - ``rp_rwd_ready``
     - in
     - 1
     - root port takes the request
   * - ``rp_rwd_opcode``
     - out
     - 4
     - RwD opcode
   * - ``rp_rwd_addr``
     - out
     - 52
     - host physical address, unchanged
   * - ``rp_rwd_tag``
     - out
     - 16
     - home-agent tag or copy tag
   * - ``rp_rwd_port``
     - out
     - 4
     - target root port from the way decode
   * - ``rp_rwd_set``
     - out
     - 1
     - SET_ID of the descriptor that decoded the request
   * - ``rp_rwd_byte_en``
     - out
     - 64
     - byte enables
   * - ``rp_rwd_poison``
     - out
     - 1
     - write data is poisoned
   * - ``rp_rwd_data``
     - out
     - 512
     - one 64-byte line
   * - ``rp_ndr_valid``
     - in
     - 1
     - response without data offered
   * - ``rp_ndr_ready``
     - out
     - 1
     - engine takes the response
   * - ``rp_ndr_opcode``
     - in
     - 3
     - NDR opcode
   * - ``rp_ndr_tag``
     - in
     - 16
     - tag of the request answered
   * - ``rp_drs_valid``
     - in
     - 1
     - response with data offered
   * - ``rp_drs_ready``
     - out
     - 1
     - engine takes the response
   * - ``rp_drs_opcode``
     - in
     - 3
     - DRS opcode
   * - ``rp_drs_tag``
     - in
     - 16
     - tag of the request answered
   * - ``rp_drs_poison``
     - in
     - 1
     - data is poisoned
   * - ``rp_drs_data``
     - in
     - 512
     - one 64-byte line

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 58

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 943 ps
   * - ``ref_clk``
     - in
     - 1
     - reference clock, 10 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - reset of the ``core_clk`` domain, active low, asynchronous at the pin
   * - ``ref_rst_n``
     - in
     - 1
     - reset of the ``ref_clk`` domain, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - scan test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - inputs of the 16 ``core_clk`` chains
   * - ``scan_ref_in``
     - in
     - 1
     - input of the ``ref_clk`` chain
   * - ``scan_out``
     - out
     - 16
     - outputs of the 16 ``core_clk`` chains
   * - ``scan_ref_out``
     - out
     - 1
     - output of the ``ref_clk`` chain

The chains are stitched in layout, so in the RTL ``scan_out`` and
``scan_ref_out`` are tied low.

Channel rules
-------------

Every channel is valid/ready. A transfer happens on a rising edge of
``core_clk`` at which valid and ready are both high. Once valid is high it
stays high, with its fields stable, until the transfer. The engine keeps
this rule on its outputs and relies on it at its inputs. The only exception
is a core reset, which drops the engine's valid outputs at once.

Output channels are driven from flops. Each input channel has a
two-entry skid buffer, so its ready is also a flop output and no ready path
crosses the block. The engine may hold any ready low for any number of
cycles. It makes progress as long as the targets answer all requests and the
home agent takes all responses.

Addresses pass through unchanged. The engine works on lines, where line
``L`` is ``addr[51:6]``. Bits ``addr[5:0]`` of a live request are passed on
unchanged and otherwise ignored. Copy requests carry ``addr[5:0] = 0``.

Byte i of a line is ``data[8i+7:8i]`` and is enabled by ``byte_en[i]``. A live
write is a full-line write when all 64 byte enables are set, whatever its
opcode.

Opcodes
-------

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 52

   * - Channel
     - Value
     - Name
     - Handling
   * - Req
     - ``4'h1``
     - MemRd
     - live read, steered and forwarded
   * - Req
     - ``4'hE``
     - CfgRd
     - configuration read, never forwarded
   * - Req
     - any other
     - live read
     - forwarded with its opcode unchanged, steered like MemRd
   * - RwD
     - ``4'h1``
     - MemWr
     - live write
   * - RwD
     - ``4'h2``
     - MemWrPtl
     - live write
   * - RwD
     - ``4'hE``
     - CfgWr
     - configuration write, never forwarded
   * - RwD
     - any other
     - live write
     - forwarded with its opcode unchanged
   * - NDR
     - ``3'h0``
     - Cmp
     - completion; on a copy write, any other opcode is an error answer
   * - NDR
     - ``3'h7``
     - Err
     - configuration write refused
   * - DRS
     - ``3'h0``
     - MemData
     - read data; on a copy read, any other opcode is an error answer
   * - DRS
     - ``3'h7``
     - Err
     - configuration read of an unknown register, data 0

Live responses pass from the east to the west with opcode, tag, poison and
data unchanged. The engine takes it that every live Req is answered on
``rp_drs`` and every live RwD on ``rp_ndr``, because it counts a live
response on ``rp_ndr`` as the completion of a write.

The copy uses MemRd (``4'h1`` on ``rp_req``) to the old target and MemWr
(``4'h1`` on ``rp_rwd``, all byte enables set, poison from the entry's poison
flag) to the new target.

A copy read answered on ``rp_drs`` with any opcode other than MemData is an
error answer. Its data is taken as poisoned old data, whatever its poison
bit, so the entry's poison flag follows the poison table's rows for poisoned
old data, and the line reaches the new target poisoned unless a full-line
write covers it. A copy write answered on ``rp_ndr`` with any opcode other
than Cmp is an error answer too. Only the ``rp_drs`` answer of a copy read
(tag bits 15 and 14 at 1 and 0) and the ``rp_ndr`` answer of a copy write (1
and 1) are error answers. An answer on the wrong channel is dropped as before
and is not counted, so its entry still waits.

Each error answer whose migration number equals ``MIG_ID`` is counted in
COPY_ERRORS, whether or not its entry is still waiting for it, so a duplicate
answer counts too. A CfgRd taken by the register file two cycles after the
port took the answer, or later, sees the count. Releases 1.0 and 1.1 check no
copy response opcode and have no COPY_ERRORS.

Copy writes answered with an error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision 3 of the function (release 1.4) a copy write whose error answer
finds its entry waiting (the migration number equals ``MIG_ID`` and the entry
is WRITING) is written again, as a redo is. The entry returns to FILLED with
its data, merged bytes and poison flag, the line stays issued and not done,
held requests to it keep waiting and merge as the table under *Merges into a
copy-buffer entry* gives for FILLED, and the entry is written to the new
target again. The line is marked done only when a copy write of it is
answered with Cmp. A transient error therefore leaves the line correct in
the new set, with the data and poison that a Cmp on the first write would
have left.

A target that keeps answering with errors is bounded by a budget of 32 error
answers a migration. Each error answer that is written again counts against
the budget while any is left, also one whose entry has a redo of its own.
Once 32 have been written again, an error answer to a waiting write
completes it as a Cmp does, as in revision 2. The
line is then marked done, its entry is freed, and it is undefined in the new
set. Such a completion is counted in COPY_ERRORS[55:48] (undefined lines).
An error answer past the budget to a write whose entry also has a redo
(a merge during WRITING, or in the cycle of the answer) is written again by
the redo and is neither counted against the budget nor left undefined.

Error answers to entries that are not waiting are dropped as before. A
duplicate or late error answer to a write that has already been written
again finds its entry FILLED, or WRITING for the next write of the same line,
whose tag is the same. In the first case it is dropped. In the second it is
taken as the answer to the next write, which is then written once more while
the budget lasts. Past the budget it completes the line and counts it as
undefined, although the next write may still reach the new target, so
COPY_ERRORS[55:48] is then an upper bound. The answer of that next write is
dropped when it arrives.

The budget keeps a failing target from holding the migration and live
traffic without end. A line that is being written again holds ``wm``, and the
copy goes on issuing lines until entry ``ip[6:0]`` is the entry of that
line, which is at most 127 lines above it. That is far inside the window of
16,384 lines, so the copy never waits on the window. Requests to the line,
and to other lines between ``wm`` and ``ip`` that are not done, are held.
When the held queue is full, S stalls and live traffic waits, but the copy
write does not depend on live traffic, because copy requests win both east
channels while a held request waits. Each error answer costs one round trip
of the new target, so a migration spends at most 32 extra round trips on
error answers, after which every line completes on its next answer unless a
redo of the merge table writes it again. Such a redo needs a live write to
the line itself, and the home agent keeps at most one request a line
outstanding. That write is held until the line completes. Every completion
of the line while the write waits in S is a redo, and once it has merged,
the copy write that carries its bytes completes the line unless it is
answered with an error. The rest of live traffic then resumes as the held requests
replay.

The copy buffer takes a copy write's answer (the completion) in the cycle
after its transfer on ``rp_ndr``, or later while a live completion ahead of
it in the two-entry ``rp_ndr`` input buffer waits for ``ha_ndr`` or while the
copy buffer has no room for the line's mark or rewrite, and always before
``rp_ndr`` accepts the second answer after it.

Tags
----

Home-agent tags have bit 15 clear. The engine does not check this. The
engine's own copy requests carry the tags below, and each response from the
east is routed by bit 15 alone.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Copy tag field
   * - 15
     - 1 (copy traffic)
   * - 14
     - 1 for a copy write, 0 for a copy read
   * - 13:7
     - migration number (``MIG_ID``)
   * - 6:0
     - copy-buffer entry, which equals ``L[6:0]``

A copy response is accepted and dropped when its migration number differs
from ``MIG_ID``, when it comes on the wrong channel (a read's tag on
``rp_ndr`` or a write's tag on ``rp_drs``), or when its entry is not in the
state that waits for it. A dropped response leaves the input buffer in the
cycle after it is taken and never waits for the copy buffer, so a run of
dropped responses passes at one per cycle and keeps the channel's ready
high.

Way decode
----------

Each request is decoded against both sets in parallel. A set descriptor has
a number of ways (1, 2, 3, 4, 6, 8, 12 or 16), a granularity shift ``g``
(8 to 14, for 256 B to 16 KB) and a port list of 16 four-bit entries. Write
the ways as ``2^k`` or ``3 * 2^k``.

* With ``2^k`` ways the way is ``HPA[g+k-1:g]``.
* With 3, 6 or 12 ways the low part is ``HPA[g+k-1:g]`` as before, the group
  is ``HPA[51:g+k]`` modulo 3, and the way is ``group * 2^k`` plus the low
  part.

The port is entry ``way`` of the port list, ``PORTS[4*way+3:4*way]``. For
example, with 12 ways at 4 KB granularity (``g`` 12, ``k`` 2) the address
``0x0_0000_0002_3000`` has low part 3 and ``HPA[51:14]`` equal to 8, whose
residue is 2, so the way is 11. The file ``tests/cases/decode_vectors.txt``
holds vectors for all ways and granularity pairs.

Configuration registers
-----------------------

Configuration travels in band. A CfgRd on ``ha_req`` reads the register
whose index is ``addr[9:3]`` and is answered on ``ha_drs`` with the tag
echoed, the value in ``data[63:0]``, ``data[511:64]`` zero, poison clear and
opcode MemData. An index that is not in the table below gives opcode Err with
data 0. A CfgWr on ``ha_rwd`` writes ``data[63:0]`` to the register whose
index is ``addr[9:3]``. Its byte enables and poison are ignored. It is
answered on ``ha_ndr`` with the tag echoed and opcode Cmp, or Err when the
register is left unchanged. All other address bits of a configuration
request are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 6 14 14 20 38

   * - Offset
     - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - 0
     - ID
     - RO
     - ``0x0000_0003_4952_4500``
     - constant, with the revision of the function in [39:32]: 1 in
       releases 1.0 and 1.1, 2 in releases 1.2 and 1.3, 3 from release 1.4
   * - 0x08
     - 1
     - CTRL
     - WO, reads 0
     - 0
     - [0] START, [1] COMMIT
   * - 0x10
     - 2
     - STATUS
     - RO
     - 0
     - [1:0] state, [13:8] held-queue occupancy, [21:16] live-write-table
       occupancy, [31:24] live writes outstanding to either set
   * - 0x18
     - 3
     - MIG_ID
     - RW, IDLE only
     - 0
     - [6:0] migration number
   * - 0x20
     - 4
     - MIG_BASE
     - RW, IDLE only
     - 0
     - [45:0] first line of the migration range
   * - 0x28
     - 5
     - MIG_LIMIT
     - RW, IDLE only
     - 0
     - [45:0] line after the last line of the range
   * - 0x30
     - 6
     - PACE
     - RW, any state
     - 0
     - [7:0] credits per tick (0 is unpaced), [15:8] credit cap
   * - 0x38
     - 7
     - WATERMARK
     - RO
     - 0
     - [45:0] watermark ``wm``
   * - 0x40
     - 8
     - ISSUE_PTR
     - RO
     - 0
     - [45:0] issue pointer ``ip``
   * - 0x48
     - 9
     - OLD_SET
     - RW, IDLE only
     - ``0x801``
     - [4:0] ways, [11:8] granularity shift ``g``, [16] SET_ID
   * - 0x50
     - 10
     - OLD_PORTS
     - RW, IDLE only
     - 0
     - [4i+3:4i] port of way i, for i from 0 to 15
   * - 0x58
     - 11
     - NEW_SET
     - RW, IDLE only
     - ``0x801``
     - as OLD_SET
   * - 0x60
     - 12
     - NEW_PORTS
     - RW, IDLE only
     - 0
     - as OLD_PORTS
   * - 0x68
     - 13
     - LINES_COPIED
     - RO
     - 0
     - [45:0] lines written to the new set by the copy in this migration
   * - 0x70
     - 14
     - COPY_ERRORS
     - RO
     - 0
     - [15:0] error answers to copy reads, [31:16] error answers to copy
       writes, [55:48] undefined lines (revision 3)

The reset value of OLD_SET and NEW_SET is 1 way, ``g`` of 8 and SET_ID 0.
Reserved bits read 0 and are ignored on write. STATUS[1:0] reads 0 for IDLE,
1 for SWEEP, 2 for RUN and 3 for DONE. The outstanding-write field shows the
count saturated at 255. It counts a live write sent to either set from no
later than its east transfer until no later than the transfer of its
completion on ``ha_ndr``. A held write is not counted. LINES_COPIED counts completions of copy writes
without redo, so a line written twice counts once. An error answer that is
written again is not a completion, and one past the budget that completes
its line is. It is cleared by START.

The two error counts of COPY_ERRORS stop at ``0xFFFF`` and the undefined-line
count at ``0xFF``, which means 255 lines or more. START clears them, and the
budget of *Copy writes answered with an error* with them. An error
answer taken at the port no later than the cycle in which the register file
takes the START CfgWr is not counted in the new migration, and a CfgRd sent
after the START's Cmp has arrived reads only the counts of the new
migration. When a clear and a count fall on the same edge, the count is
lost. With the pipeline empty the register file takes a configuration
request in the cycle after it crosses the west edge, so a CfgRd that
crosses in the cycle after the START CfgWr is taken while the counts are
being cleared, and it reads 0. The undefined-line count steps two cycles
after the completion that leaves the line undefined, and ``wm`` passes the
line later than that, so a CfgRd that follows a read of DONE sees every
undefined line of the migration.

Firmware reads COPY_ERRORS once the state is DONE and before it writes
COMMIT. A count of 0 in [31:16] and [15:0] proves that no copy answer of the
migration was an error answer. In revision 3, [55:48] counts the lines that
a copy write error completed after the budget, which are undefined in the
new set (a duplicate error answer past the budget can count a line whose
write did reach the target), so a value of 0 there means that every copy
write that was answered with an error was written again and then answered
with Cmp, and the line is correct. A
non-zero count in [15:0] still means that up to that many lines of the range
may be poisoned. Firmware of revision 2 reads only [31:0], which keep their
meaning: a non-zero [31:16] is still an upper bound on the lines that write
errors damaged, and in revision 3 it bounds them more loosely, since most
error answers are written again. Firmware tells the revisions apart by
ID[39:32]. The engine does not say which lines are damaged, and live
traffic has used the new set for each line since ``wm`` passed it. Where a
line may be damaged, firmware must report the counts and the range to the
host's error handling before it writes COMMIT, which is the only way out of
DONE, and must not report the migration as clean. Reads of a poisoned line
then return poison to their requester.

A CfgWr is refused with Err, and the register keeps its value, in these
cases:

* the index is not in the table, or the register is RO,
* the register is marked IDLE only and the state is not IDLE,
* the ways field is not one of 1, 2, 3, 4, 6, 8, 12 and 16, or ``g`` is
  outside 8 to 14,
* CTRL has START set outside IDLE, COMMIT set outside DONE, or both set.

A CfgWr to CTRL with neither bit set is answered Cmp and does nothing.
Firmware must give NEW_SET a SET_ID different from that of OLD_SET, and must
set the credit cap at or above the credits per tick when pacing. The engine
checks neither, and a cap of 0 with a non-zero rate stops the copy.

States
------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - State
     - Live requests go to
     - Left by
   * - IDLE
     - the old set
     - START
   * - SWEEP
     - the old set
     - the end of the sweep, once the writes outstanding are all tracked
   * - RUN
     - the set that the steering rules choose
     - ``wm`` at or above MIG_LIMIT
   * - DONE
     - the new set
     - COMMIT
   * - IDLE
     - the old set, which is now the committed new descriptor
     - START

START moves IDLE to SWEEP. SWEEP clears the done bitmap (256 rows in 128
cycles), so it lasts at least 128 cycles. It ends when the clear is finished
and the count of live writes outstanding equals the occupancy of the
live-write table. The count covers writes to either set in every state,
while the table tracks only writes to the old set from SWEEP on, so a write
sent before START (or to the new set before a COMMIT) holds SWEEP until its
completion returns. RUN then starts with ``wm`` and ``ip`` both equal to
MIG_BASE. WATERMARK and ISSUE_PTR show MIG_BASE from the first RUN cycle on,
and their value during SWEEP is not specified. In DONE both read MIG_LIMIT,
or MIG_BASE for an empty range, and they keep these values in the IDLE state
after COMMIT. With an empty range (MIG_LIMIT at
or below MIG_BASE) RUN ends at once.

COMMIT copies NEW_SET to OLD_SET and NEW_PORTS to OLD_PORTS, and the state
returns to IDLE. NEW_SET and NEW_PORTS keep their values.

Steering
--------

In RUN, a live request to line ``L`` inside the range (MIG_BASE up to, not
including, MIG_LIMIT) is steered by the first rule that applies:

1. To the new set, if ``L`` is below ``wm``, or ``L`` is inside the window
   and its done bit is set.
2. To the new set, and ``L`` is marked done, if the request is a full-line
   write, ``L`` is above ``ip`` and ``L`` is inside the window.
3. To the old set, if ``L`` is at or above ``ip``. A write also takes an
   entry of the live-write table.
4. To the held-request queue otherwise. This is a line whose copy has been
   issued and is not yet done. A write also merges its data into the line's
   copy-buffer entry.

In RUN a line outside the range goes to the new set. The pointers that the
rules compare against are the values after the current cycle's advance.

The window is a run of rows of 64 lines, starting at the row of ``wm``
(``wm`` with its low six bits cleared) and at most 256 rows long, which
covers 1 MB. Its far end moves onto a new row only after the clear of that
row has been written, so for a few cycles after ``wm`` leaves a row the
window is short by the rows whose clear is still queued. A full-line write
to a line of such a row takes rule 3 instead of rule 2, and both outcomes
are correct. The copy never
issues a line beyond the window, so every line beyond it takes rule 3.

A held request waits until its line's copy completes without redo. It then
replays ahead of new arrivals, in the order in which their lines completed,
and passes the steering rules
again with its own address. A replayed read therefore goes to the new set.
A replayed write is not sent again, because its data left with the copy.
The engine answers it on ``ha_ndr`` with Cmp and the write's tag.

The copy
--------

The engine copies the lines of the range in address order. Line ``ip`` is
skipped when its done bit is set. Otherwise the copy waits while the
live-write table holds a write to line ``ip``, while entry ``ip[6:0]`` is
still busy with an earlier line, while it has no pacing credit, or while
``ip`` would leave the window. It then sends MemRd to the old target and
advances ``ip``. Filled entries are written to the new target in line order.
A completion without redo marks the line done, frees the entry and wakes the
line's held request, and ``wm`` then advances over done lines. The
copy never writes the old set.

Pacing comes from ``ref_clk``. Every 10 ns tick adds PACE[7:0] credits,
saturating at PACE[15:8], and each line issue (copy read) takes one credit.
Ticks add credits in every state, so a paced RUN can begin with up to the
cap at once, and a PACE write that lowers the cap cuts the credits held to it.
With PACE[7:0] at 0 the copy is unpaced. A PACE write takes effect at once,
and the order between a PACE write and a tick in the same cycle is free.

Where requests meet
-------------------

The home agent keeps at most one request outstanding for each line, from the
west transfer of the request until the west transfer of its response. The
engine relies on this and does not check it. It therefore never holds two
live requests for one line, and it orders its own copy of a line against
one live request at a time.

Live request against the copy of its line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The copy of line ``L`` uses entry ``e = L[6:0]``. The entry is FREE, READING
(old read issued), FILLED (old data written) or WRITING (new write decided
and its data taken).
The table gives the outcome for each place that ``L`` can have in RUN, where
"from ``wm`` to ``ip``" means at or above ``wm`` and below ``ip``. The rule
applied is given in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 26 16 20 18 20

   * - Line ``L``
     - Entry ``e``
     - Read
     - Partial write
     - Full-line write
   * - below ``wm``
     - any
     - new set (1)
     - new set (1)
     - new set (1)
   * - from ``wm`` to ``ip``, done
     - FREE or a later line
     - new set (1)
     - new set (1)
     - new set (1)
   * - from ``wm`` to ``ip``, not done
     - READING for ``L``
     - held (4)
     - held, merged (4)
     - held, merged (4)
   * - from ``wm`` to ``ip``, not done
     - FILLED for ``L``
     - held (4)
     - held, merged (4)
     - held, merged (4)
   * - from ``wm`` to ``ip``, not done
     - WRITING for ``L``
     - held (4)
     - held, merged, redo (4)
     - held, merged, redo (4)
   * - equal to ``ip``
     - any
     - old set (3)
     - old set, table (3)
     - old set, table (3)
   * - above ``ip``, in window, done
     - any
     - new set (1)
     - new set (1)
     - new set (1)
   * - above ``ip``, in window, not done
     - any
     - old set (3)
     - old set, table (3)
     - new set, marked done (2)
   * - beyond the window
     - any
     - old set (3)
     - old set, table (3)
     - old set, table (3)

A write that took rule 3 holds its table entry until its completion returns
on ``rp_ndr``, and the copy does not read the line while the entry is held.
The copy read therefore sees the write's data. A full-line write to line
``ip`` takes rule 3, never rule 2. This covers the case where the copy
decided to issue ``ip`` in the cycle before, because S then already sees
``ip`` advanced and holds the request. A line marked done by rule 2 is
skipped by the copy, so the new set keeps the live data. The done marks and
table entries that S makes are seen by the copy's issue check in the same
cycle.

A merge never meets a FREE entry. The completion that frees an entry marks
its line done in the same cycle, and S sees that mark (see *Done bitmap*
below), so a request to the line takes rule 1.

Merges into a copy-buffer entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A held write merges its data into entry ``e`` one cycle after S holds it,
under its own byte enables. The merge takes the entry's write port first,
and old data from the old target waits for it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Entry state
     - Outcome of a merge
   * - FREE
     - cannot happen, as explained above
   * - READING
     - The merged bytes are kept. Old data, when it arrives, fills only the
       bytes that no held write not yet woken has enabled. The copy write
       carries the merged line.
   * - FILLED
     - The merged bytes overwrite the old data. The copy write carries the
       merged line.
   * - WRITING, redo clear
     - The merged bytes are written to the entry and redo is set. The copy
       write carries the line without them, because its data was taken when
       the write was decided, even if it still waits at the east edge. Its completion does
       not mark the line done. The entry returns to FILLED and is written to
       the new target again, and the line is done only after a completion
       without redo.
   * - WRITING, redo set
     - As above. One further copy write carries all merges.
   * - WRITING, completion in the cycle of the merge
     - The completion counts the merge as redo, so the line is written
       again. Without this, the write's bytes would never reach the new set.
   * - WRITING, a live write to ``L`` in S
     - A completion in a cycle in which S holds a live write to ``L`` counts
       as redo as well, because the write is held and merges once it leaves
       S. A write in S to another line of the entry (``L + 128``, say)
       does not change the completion. Seen from the ports, a write to ``L``
       that crosses the west edge before the copy buffer takes the
       completion's answer (see *Copy writes answered with an error*) may
       meet the completion, and whether it does is free.

A read held on entry ``e`` carries its own line address. When ``L``
completes, the entry can be reused for ``L + 128`` before the read replays,
and the replay still reads ``L``. Held writes that have been woken no longer
mask old data, so a woken write to ``L`` has no effect on the old data of
``L + 128``.

Poison follows the data. Each entry keeps a poison flag, which is sent with
its copy write.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Event
     - Poison flag
   * - old data arrives poisoned, with some byte to fill
     - set
   * - old data arrives, all bytes already merged
     - unchanged, whatever the old data's poison
   * - partial merge
     - ORed with the write's poison
   * - full-line merge
     - replaced by the write's poison
   * - old data arrives with an error opcode, with some byte to fill
     - set
   * - old data arrives with an error opcode, all bytes already merged
     - unchanged
   * - entry freed
     - cleared

For example, a held partial write with poison set to a READING entry,
followed by clean old data, leaves the flag set. A clean full-line merge
after poisoned old data clears it.

Done bitmap reads against writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The steering decision in S sees every done mark made in that cycle or
earlier, whether by a copy completion or by rule 2. Marks that are still
queued for the bitmap macros are forwarded to S. A request that follows a
full-line write to the same row at the next cycle sees its mark.

Row ``r`` of the bitmap (``L[13:6]``) is kept on macro ``r[0]``, so
consecutive rows alternate between the two macros. Done marks and row
clears reach a macro through a write queue of four entries, each holding
one row:

* A mark or clear joins the entry of its row when there is one, and
  otherwise takes the lowest free entry. Marks and clears for one row that
  arrive in the same cycle, such as a copy completion's mark and a rule 2
  mark, share one entry.
* Each macro writes one entry per cycle, the lowest one whose row the read
  port is not reading in that cycle.
* An entry whose row has been read in two cycles while it waited is written
  in the next cycle ahead of the read, and D stalls for that cycle.

The bitmap costs the live pipeline an occasional stall cycle, in these
cases only:

* a row that a late prefetch still has to load has waited two cycles,
* a queued entry is written ahead of the read, as above,
* a bitmap write queue is full, which stalls a rule 2 write in S and holds
  ``rp_ndr_ready`` low.

A stream of full-line writes to the consecutive lines of one row runs at one
request per cycle, because D reuses the row last read from a macro, kept
current by the marks, and leaves the port to the queued mark.

Two cases show how these rules bound the stalls. While copy completions mark
one row in every cycle, that row's entry, once it is the lowest, is written
in every cycle, and the entry of any other row of the macro leaves only by
the forced write. A full-line write to another row, followed by reads that come
back to that row in every other cycle, therefore costs one stall cycle, and
a sequence of such rows keeps at most three rows queued. Without the forced
write, the rows would stay queued until the copy marks pause, and the fifth
row's mark would find the queue full. In the second case, copy completions
mark the row of ``ip`` in every cycle while full-line writes above ``ip`` in
the same row alternate with reads of another row of the macro. The marks of
one cycle share one entry, which is written in every cycle in which D does
not read its row, so the stream runs without a stall.

East channels shared by live and copy traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Live reads and copy reads share ``rp_req``. Live writes and copy writes
share ``rp_rwd``. Each channel arbitrates on its own:

* Live traffic wins over copy traffic.
* A copy request that exists is transferred before the 33rd live request
  that is transferred on its channel after the copy request came to exist,
  so at most 32 live transfers pass it.
* While the held queue holds a request that waits for its line, copy
  requests win on both channels at once.

A copy read exists from the cycle after the copy decides to issue its line,
which needs every condition of *The copy*, the entry ``ip[6:0]`` free among
them. Seen from the ports, the copy read of line ``L`` cannot exist before
the completion without redo of the copy write of ``L − 128`` has been
transferred on ``rp_ndr``. A copy write exists from the cycle after the copy
decides to write its entry, which it does for FILLED entries in line order.
Once a copy request exists it stays until it is transferred. The bound
therefore says nothing about the live transfers while no copy request
exists. For example, when the targets keep each entry busy longer than
the copy rate under *Performance* allows, all 128 entries can be busy, and a
live stream then fills ``rp_req`` for as long as no entry is free.
With a copy request always ready, at most 34 live transfers come between two
copy transfers on one channel, because the next copy request can reach the
egress stage up to two cycles after the last one left.

No other order between live and copy requests is defined.

Configuration against traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests from ``ha_req`` and ``ha_rwd`` are taken in turn, after any
replays. A CfgWr waits until no request is in the decode, steer or egress
stage, and takes effect before the next request is decoded. A request taken
after the CfgWr sees its effect, and one taken before does not. Between a
CfgWr on ``ha_rwd`` and a request on ``ha_req`` that arrive close together
the order is free. Firmware that needs an order waits for the CfgWr's Cmp.
A CfgRd needs no drain and returns the value in the cycle it is decoded.
STATUS, WATERMARK and ISSUE_PTR move with traffic, so a read of them is a
snapshot.

A COMMIT written under live traffic is safe. Requests decoded before it
went to the new set (DONE), and requests decoded after it go to the old set,
which is then the committed new descriptor, with the same SET_ID.

West response channels
~~~~~~~~~~~~~~~~~~~~~~

``ha_ndr`` carries live write completions, CfgWr answers and the completions
of replayed writes. ``ha_drs`` carries live read data and CfgRd answers.
Each has a round-robin arbiter. When several sources wait, ``ha_ndr`` takes
them in the order live completion, CfgWr answer, replayed write completion,
and ``ha_drs`` alternates between live read data and CfgRd answers, each
starting after the source it granted last. After a core reset both arbiters
act as if they had last granted live traffic, so a configuration answer goes
ahead of a live response that is ready in the same cycle. The home agent
matches responses by tag.

Reset
-----

Each reset pin is asynchronous and goes through a two-flop synchronizer in
its own domain, and then resets the domain synchronously. With ``scan_mode``
high the synchronized reset follows the pin directly.

Core reset alone
~~~~~~~~~~~~~~~~

Every ``*_valid`` and ``*_ready`` output is low from the third rising edge of
``core_clk`` after ``core_rst_n`` falls until the third rising edge after it
rises. Either count can be one edge longer when the pin changes close to an
edge. ``core_rst_n`` must stay low for at least four cycles. No port accepts
a transfer while the domain is in reset, and a transfer offered once a ready
has risen is accepted normally, including in its first cycle.

A core reset returns all registers of the domain to their reset values,
configuration included, and any migration ends in IDLE. Requests inside the
engine and held requests are discarded without a response. The bitmap and
copy-buffer macros are not cleared, and no later behaviour depends on their
contents.

After the reset, the old descriptor is back at its reset value, so firmware
must program OLD_SET and OLD_PORTS before live traffic resumes. What
firmware finds in the two sets is this:

* A line below the last WATERMARK value that firmware read holds its data in
  the new set.
* Every line from that value up to 1 MB (16,384 lines) beyond the watermark
  at the moment of the reset is undefined in the new set. The copy may have
  written it after the read, and rule 2 sends full-line writes anywhere in
  the window to the new set ahead of the copy.
* A line at or above the last WATERMARK value read that no live write
  reached since START holds its data in the old set. A line of that band
  that a live write reached may hold the write in either set.
* A line more than 1 MB beyond the watermark at the reset was never written
  to the new set and holds its data in the old set.

Firmware restarts the migration from the last WATERMARK it read, with a new
migration number. The restart copies the old set over the undefined band,
so a live write that went to the new set there is lost, just as the
requests in flight are lost.

Two waits apply to the restart:

* Firmware must not write START until the targets have answered every
  request sent before the reset, or until their longest response time has
  passed. A copy write issued before the reset could otherwise land after
  the restarted copy has written the same line and overwrite it, and a
  completion of a live write from before the reset would be counted against
  a newer write.
* Live traffic must stay stopped from the reset until the restarted
  migration is in RUN (STATUS[1:0] reads 2). In IDLE and SWEEP every request
  goes to the old set, also for the lines below the restart's MIG_BASE,
  which only the new set holds.

Responses left over from before a core reset are accepted. A response with a
copy tag is dropped, because its migration number differs from the new
``MIG_ID`` or its entry is FREE, so firmware must give the next migration a
number different from the one in use at the reset and must keep that number
itself. A live response is forwarded to the home agent unchanged, and the
count of outstanding writes never steps below zero. The reset clears
COPY_ERRORS and the budget, so the errors of lines already copied are lost
with it. A line that was being written again when the reset came is
undefined in the new set, like every line of the band above the last
WATERMARK read, and the restart copies it again.
Firmware therefore reads COPY_ERRORS each time it reads WATERMARK. Because a
line passes ``wm`` only after its copy answers, a count read after WATERMARK
covers every line below the watermark read before it. A left-over error
answer whose migration number equals the reset value of MIG_ID (0) is
counted, and START clears that count again.

Reference reset alone
~~~~~~~~~~~~~~~~~~~~~

A reset of ``ref_clk`` alone stops the pacing ticks. Credits already held
are kept and spent, then a paced migration waits, and an unpaced one goes
on. The reset can add one tick as it begins. Ticks resume within four
``ref_clk`` cycles after ``ref_rst_n`` rises. No port belongs to the
``ref_clk`` domain, so traffic and configuration are not affected, and
COPY_ERRORS keeps its counts and the budget its state. A line being written
again is written again as before, since the copy write needs no pacing
credit.

Performance
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Figure
     - Target
     - Definition
   * - ``live_per_kcycle``
     - at least 1,000
     - live requests accepted at the west edge per 1,000 cycles, with one
       request offered each cycle, the east readies high and no request
       held
   * - ``idle_copy_per_kcycle``
     - at least 500
     - lines copied per 1,000 cycles with no live traffic and PACE[7:0] at
       0, in steady state
   * - ``live_latency_cycles``
     - at most 7
     - most cycles from the rising edge of a live request's west transfer
       to the rising edge of its east transfer, with the readies high and
       no contention

The two west channels together give one request per cycle, so the live
figure counts Req and RwD together. In RUN it holds while the live traffic
leaves copy traffic its slots on the east channels (a mix of reads and
writes does). A live stream that fills one east channel every cycle gives up
one cycle in 33 on that channel to the copy.

The live-write table bounds writes to the old set. In SWEEP and RUN each
live write sent to the old set holds one of the 32 table entries until its
completion returns, and S stalls a write to the old set while the table is
full. Sustained live writes to the old set are therefore limited to 32 per
round trip of the old targets (320 per 1,000 cycles at a round trip of 100
cycles). The held queue has HELD_DEPTH entries (16 in this design, set from the
first synthesis) and S stalls while it is full. This bounds how many blocked
requests are absorbed, not the throughput. With 16 requests held
(STATUS[13:8] reads 16) the 17th request to be held waits in S and two more
wait in its channel's skid buffer, so a stream of reads of held lines on
``ha_req`` has its 20th read refused until a held line completes. While
fewer than 16 requests are held, the queue never holds a request back.
STATUS[13:8] counts a woken request that waits in the replay register too,
because its entry is free from the cycle it is woken, so while ``ha_ndr`` is
held off it can read up to 17 (HELD_DEPTH + 1), and S then stalls at 17.

The copy rate holds while an entry's life, from old read to new completion,
stays under 256 cycles, since 128 entries are in flight at one line every
two cycles.
