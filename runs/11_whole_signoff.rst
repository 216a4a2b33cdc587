Whole sign-off run of release 1.2
=================================

A fresh clone of commit ``ad7f9a9`` ran ``make signoff
SIGNOFF_FLAGS=--record`` (02:55 to 05:20). The target built route-E1 from
the released sources, the patched copy under ``build/eco/src``, its
synthesis, the patch netlist and the ECO stage (layout eco1-D, run record
*ECO 1 on route-E1 (release 1.2)*), and both GDS files, by 03:05. It then
ran the sign-off command on ``dhole_ire`` (route-E1) and on
``dhole_ire_eco1`` (eco1-D) side by side, seven cores each, and the
project's own checks of both layouts after them. Route-E1's final DEF, final
netlist and database are byte for byte those of release 1.1's run.
``make handoff``, ``make eco-hold-cells`` and ``make integration-tables``
ran on the same checkout while the command ran, and CI ran on a clone of a
later commit with the same design files. Release 1.0's commit ``cb2eaad``
was built to GDS on another clean clone at the same time, and its final DEF
equals route-D1's byte for byte, so all three releases still build from
their commits. Memory in use on the machine
peaked at 43 GB of 47 GB, with CI and the ECO's power trials running beside
the two sign-off runs.

The verdicts were::

    SIGNOFF PASS dhole_ire: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dhole_ire_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - ``dhole_ire`` (route-E1)
     - ``dhole_ire_eco1`` (eco1-D)
   * - function
     - design, bench (12 runs), coverage (900 of 900 lines, 417 of 417
       branches), mutants (29 of 30, 19 of 20) and gatesim pass
     - design, bench (the ten locked tests and the two new runs), coverage
       (917 of 917 lines, 428 of 428 branches, with the second seeds as
       extra bench), mutants (29 of 30, 19 of 20; mutant 20, in the new
       logic, caught by ``test=copy_errors``) and gatesim pass
   * - logic
     - size, equiv, rtl, structure and crossings pass
     - size (53,022 cells in synthesis of the patched RTL), equiv against
       it, rtl against the patched RTL, structure and crossings pass;
       frozen passes (272 cells added, 0 removed, resized or moved, 585
       nets rerouted)
   * - layout
     - placement, macros, grid, routing, power (56.3 mW) and ir pass
     - placement (56.5% utilization), macros, grid, routing (566,921 µm),
       power (56.4 mW) and ir (VDD 2.36%, VSS 2.31%) pass
   * - decks
     - drc (27,011 stock markers) and lvs pass
     - drc (27,648 stock markers, on 50 of 247 windows) and lvs pass
   * - timing
     - corners, parasitics, slack (+45.0 ps, +4.6 ps), electrical, clocks,
       sdc, constrained and exceptions pass
     - corners, parasitics, slack (+44.5 ps, +4.6 ps), electrical, clocks
       (port skew 12.9 ps, clock slew 40.9 ps), sdc, constrained (63,097
       endpoints) and exceptions pass
   * - project
     - lock and goals pass; record wrote the figures
     - lock and goals pass, the ECO's own three among them; record wrote
       17 figures

The project's own checks after the command passed on both layouts. On
eco1-D the scan flush shifted all 17 chains (917 and 904 flops in chains 5
and 6), the four-state reset check passed on the patched RTL and on the
ECO netlist, the rule report found no violation, the SLVT share was 4.5% of
62,085 instances, and the 16 mutations of the new logic were all caught::

    signoff: route-E1
    SCAN FLUSH PASS: 17 chains, 1853 shift cycles
    RESET XCHECK PASS
    RESET XCHECK PASS
    result: PASS, 0 violations
    SLVT share 4.4% of 61813 instances, limit 25%
    signoff: ECO 1
    SCAN FLUSH PASS: 17 chains, 1895 shift cycles
    RESET XCHECK PASS
    RESET XCHECK PASS
    result: PASS, 0 violations
    SLVT share 4.5% of 62085 instances, limit 25%
    mutants: 16 of 16 caught

The timing audit took 6,807 s in the ECO's run and about 7,900 s in
route-E1's, whose functional audit started 21 minutes after the run began,
because the two runs shared the machine with seven cores each. Route-E1's
figures equal release 1.1's to the last digit, and the record check wrote
the ECO's 17 figures beside them in ``runs/signoff.csv``.

