Whole sign-off run of release 1.4
=================================

A clean clone of ``788d822`` at ``/work/rel14``, beside the locked limits,
ran ``make signoff SIGNOFF_FLAGS=--record`` from 11:47 to 12:40 (53 minutes,
15 cores, the three sign-off runs side by side with five cores each). It
built route-F1, ECO 1 on it (eco2-K2) and ECO 2 on that (rewrite-D); the ECO 2
DEF equals the one of main's build of trial rewrite-D byte for byte.

::

    PASS  lock         3 of 3 items passed, 0 s   (each configuration)
    SIGNOFF PASS dhole_ire: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dhole_ire_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dhole_ire_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    budget-counts-redo            SURVIVED  every redo counts against the budget, errors or not
    mutants: 12 of 13 caught
    make: *** [Makefile:129: signoff] Error 1

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - route-F1
     - eco2-K2
     - rewrite-D
   * - Setup at SS, hold at FF
     - +40.0 ps, +5.9 ps
     - +35.6 ps, +6.0 ps
     - +34.6 ps, +6.1 ps
   * - Power in the workload
     - 56.466 mW
     - 56.503 mW
     - 56.513 mW
   * - Wire length
     - 562,790 µm
     - 575,690 µm
     - 581,530 µm
   * - Hold cells by class (``make eco-hold-cells``, ``eco2-hold-cells``; route-F1 from release 1.3's record)
     - 3,204
     - 3,207 (3 spares)
     - 3,212 (8 spares: 3 of ECO 1, 5 of ECO 2)
   * - Spares unused (spare list)
     - 1,383 of 1,383
     - 964 (69.7%), BUFx4 33.3%
     - 823 (59.5%), BUFx4 25.9%
   * - Hand-written mutations of the ECO's logic
     -
     - 16 of 16
     - 12 of 13

Every other project check passed on all three layouts: scan flush of 17
chains, the four-state reset check on RTL and netlist, the rule report (0
violations), the SLVT share (6.4% of 64,380 instances), the spare list and its
self-test. ECO 2's frozen check passed 9 of 9 with M7 to M9 held, with cells
added, removed, resized and moved 0 and 236 nets rerouted (shapes changed on
M2 to M6 and VIA12 to VIA56 only, ``make eco2-layers``). Port-register skew
was 34.0 ps of 47.2 ps at SS (``spare_c5r3_34``, ECO 1's error flag).

The run fails only on ECO 2's mutation check: ``budget-counts-redo``, in which
every redo counts against the budget, survives, because no directed run has
32 error-free redos ahead of an error answer. Commit ``451b1b7`` adds such a
case to ``copy_rewrite_budget`` (34 redos, then one error answer, which must
be written again with [55:48] at 0); on main ``make eco2-mutants`` then
caught 13 of 13 and the bench passed 16 of 16, but no whole run has been
made on that commit. Release 1.4 is therefore not named.
