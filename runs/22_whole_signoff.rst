Whole sign-off run of route-G1
==============================

Five whole runs of route-G1 were made on four commits, each with ``make
signoff SIGNOFF_FLAGS=--record`` on a clean clone beside the locked limits,
on 15 cores with sign-off at twelve jobs. Each wrote the patched copy,
synthesized it, laid out route-G1, signed it off and ran the project's
checks. ``make handoff`` followed on the same build for the last three.

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 38

   * - Commit
     - Trial
     - Verdict
     - What followed
   * - ``04b26a0``
     - G1-C
     - SIGNOFF PASS, every project check passed
     - CI's floorplan and scan target check failed on a fresh clone: core
       chains of 902 and 904 flops. Spare slices now fill each chain up to
       its share (``e559d3a``).
   * - ``e559d3a``
     - G1-D
     - SIGNOFF FAIL on slack alone: hold at FF -1.1 ps (shift) and -0.5 ps
       (func); every project check passed
     - The last hold repair keeps 13 ps instead of 9 ps (``a0191ee``).
   * - ``a0191ee`` (twice)
     - G1-E
     - SIGNOFF PASS, every project check passed; the two runs gave the
       same figures
     - ``make handoff`` failed its Liberty read-back, 13.0 ps optimistic on
       ``rp_req_ready`` (see below). Synthesis and repair leave FAx1 out
       (``83626cd``, ``4910bac``).
   * - ``4910bac``
     - G1-F
     - SIGNOFF PASS, every project check passed
     - Route-G1 as handed off; ``make handoff`` passed (read-back within
       0.01 ps).

G1-D's misses were two and five endpoints, the worst on ``ha_rwd_data[132]``
into the ``rwd`` skid buffer:

::

    hold/shift/FF fail -0.001064 ns (at least 0), ha_rwd_data[132] to u_ingress.u_rwd_skid.skid_data[132]$_DFF_P_/D; 5 of 30355 endpoints miss
    hold/func/FF  fail -0.000483 ns (at least 0), ha_rwd_data[132] to u_ingress.u_rwd_skid.skid_data[132]$_DFF_P_/D; 2 of 30247 endpoints miss

The path is the input buffer alone. Its budget counts from the register
nearest the mean clock arrival (161.5 ps at FF in sign-off), and the skid
register is clocked at 183.1 ps, through the skid gate and four levels of
its own tree. The flow's last repair read the same endpoint at +9.1 ps,
against its margin of 9 ps, so the flow's extraction and sign-off's place
it some 10 ps apart. With 13 ps the last repair added or resized 1,466 cells
(737 before), and sign-off's slack check on the trial read hold +2.8 ps and
setup +32.7 ps.

Run on ``4910bac``
------------------

From 02:50 to 03:35 (45 minutes); ``make handoff`` then passed on the same
build. The commits after ``4910bac`` change docs, run records, generated
tables and the recorded figures only.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 433 s
    PASS  coverage     3 of 3 items passed, 318 s
    PASS  gatesim      24 of 24 items passed, 497 s
    PASS  mutants      2 of 2 items passed, 677 s
    SIGNOFF PASS dhole_ire: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SCAN FLUSH PASS: 17 chains, 1873 shift cycles
    RESET XCHECK PASS                       (RTL and final netlist)
    result: PASS, 0 violations              (rule report)
    SLVT share 6.3% of 66424 instances, limit 25%
    SPARE LIST PASS
    mutants: 16 of 16 caught                (ECO 1)
    mutants: 13 of 13 caught                (ECO 2)
    mutants: 17 of 17 caught                (repairs)
    hold-cells: 3727 hold cells, target at most 1200: MISS
    make signoff rc=0
    readback: 18 arcs, largest gap 0.01 ps against a limit of 5.00 ps, PASS

The spare list's self-test removed ``spare_c0r0_33`` from a copy of the DEF
and failed on it alone, as it must. The hold-cell count misses release 1.1's
target, which stays in ``signoff/pending``, and the target prints the miss
without failing. Sign-off's own mutation draw left two survivors, 18 (bit 6
of a constant write address of the copy buffer's poison flags, which the
reset loop writes and an issued read writes again before any use) and 27
(the bitmap queue's age), as on ``a0191ee``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - rewrite-D (whole run of ``788d822``)
     - G1-E (``a0191ee``)
     - route-G1 (G1-F, ``4910bac``)
   * - Cells after synthesis (sign-off's count)
     - not comparable (metal ECO)
     - 53,690
     - 53,118
   * - Setup at SS, hold at FF
     - +34.6 ps, +6.1 ps
     - +32.7 ps, +2.8 ps
     - +28.2 ps, +2.8 ps
   * - Port-register skew at SS (limit 47.2 ps)
     - 34.0 ps
     - 18.1 ps
     - 19.6 ps
   * - Power in the workload
     - 56.513 mW
     - 57.191 mW
     - 57.027 mW
   * - Cell area, wire length
     - 9,904.6 µm², 581,530 µm
     - 10,152.0 µm², 586,330 µm
     - 10,120.1 µm², 582,100 µm
   * - Placed instances
     - 64,380
     - 67,087
     - 66,424
   * - Static IR drop (limit 3%)
     - not read here
     - 2.39%
     - 2.37%
   * - Rule report
     - 0 under the old clock rule, 272 under the new
     - 0 (359 non-leaf clock nets)
     - 0 (363 non-leaf clock nets, 18,734 M7 shapes, 30,493 padded cells)
   * - Hold cells
     - 3,212
     - 3,329
     - 3,727
   * - Spares unused
     - 823 of 1,383
     - 1,364 of 1,364
     - 1,364 of 1,364
   * - Liberty read-back, largest gap
     - 0.01 ps
     - 13.0 ps (FAIL)
     - 0.01 ps
   * - Live rate, idle copy rate, latency
     - 1,000, 500, 4 cycles
     - 1,000, 500, 4 cycles
     - 1,000, 500, 4 cycles

Route-G1 draws about 0.5 mW more than rewrite-D in the workload. ECO 1's and
ECO 2's logic now comes from synthesis with its own clock gates and
registers, where the metal ECOs used spare flops behind spare gates, the 56
spare clock gates' places are now 54 gates on the leaves, all unused, and the
13 ps hold margin adds repair cells. The difference was not traced further.
Route-G1 signs off on the block's limits, which ask met timing; ECO 1's
floors of +30 ps and +2.3 ps, which held the metal-only layouts to route-F1's
margins, are not route-G1's limits. Its setup of +28.2 ps would miss the
first and its hold of +2.8 ps meet the second. Without FAx1, 398 more hold
cells were placed than on G1-E, 2,143 of the 3,727 on the port inputs; the
reason was not traced.

Liberty read-back on ``a0191ee``
--------------------------------

``make handoff`` on the same DEF wrote every view, and its LEF and SDC checks
passed, but the Liberty read-back failed: the model's setup arc of
``rp_req_ready`` is 13.0 ps optimistic against the block's own timing at SS
(4.7 ps at TT, 2.5 ps at FF), against a limit of 5 ps, while G1-C's views
read within 1.3 ps. A second build of ``a0191ee`` on a clean clone
(same figures) gave the same gaps. Its worst paths from the port to
``u_egress.live_count[2]`` and ``[1]`` (slack 105.4, 114.2 and 116.2 ps at
SS) run through the arc from CON to SN of full adder ``_082497_`` (FAx1).
The model's arc equals the worst path without such an arc, 118.4 ps to the
enable of a clone of the output stage's clock gate. This is the gap that
the integration notes describe for route-E1 (4.1 ps there), grown with the
new netlist.

With FAx1 barred in synthesis and repair (``83626cd``, ``4910bac``), G1-F
has no full adder. Its read-back reads 0.01 ps or less on all 18 arcs, and
the worst setup path from ``rp_req_ready`` still ends on
``u_egress.live_count[2]`` (98.6 ps at SS, in the block and in the model).
In the views' own session, which drives the ports without the SDC's driving
cell, the hold arc of ``rp_req_ready`` to ``u_egress.u_req_output.in_ready``
reads -0.15 ps at FF in the block and in the model alike; sign-off, with the
driving cell, reads hold at FF met on every endpoint (+2.8 ps worst).

Not run: ATPG.
