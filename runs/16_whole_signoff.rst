Whole sign-off run of eco2-I
============================

A fresh clone of commit ``cd28ea5`` ran ``make signoff
SIGNOFF_FLAGS=--record`` from 00:46 to 01:34 (48 min 9 s). It built
route-F1 and the metal-only ECO as trial eco2-I made it (run record *ECO 1
on metal only*, *Saturation in the gates' enable (eco2-I)*), and ran the
sign-off command on both configurations and the project's checks after
them. The clone had no locked limits beside it, so the lock check was not
applicable. The verdicts were::

    SIGNOFF PASS dhole_ire: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dhole_ire_eco1 (not signed off): 25 passed; failed: clocks; open: slack, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

with, on the ECO layout::

    OPEN  slack        35 of 36 items passed, 325 s
            fail setup/func/SS: -0.047343 ns (at least 0), rp_drs_opcode[0] to spare_c5r1_33/D; 4 of 30260 endpoints miss, by 0.08382 ns in all
    FAIL  clocks       15 of 16 items passed, 2167 s
            fail port_skew/func/SS/core_clk: 0.062747 ns (at most 0.04715), spare_c5r1_34/CLK at 0.3478, mean 0.285; 2 of 3864 port registers over
    OPEN  goals        11 of 12 items passed, 0 s
            fail setup_slack_ns: -0.047343 (at least 0.03)

and the figures ``power_mw=56.489``, ``wire_length_um=5.733e+05``,
``setup_slack_ns=-0.047343`` and ``hold_slack_ns=0.005561``. The electrical
check passed: no pin missed the slew limit. Every other check passed on both
layouts, and so did the project's checks: the scan flush of 17 chains, the
four-state reset check on both netlists, the rule report with 0 violations,
the SLVT share (6.4%), the spare list and its self-test, and 16 of 16
mutations.

The new failure is the port-register skew. The error flags are port
registers, since the root-port inputs reach them through the patch's
decode, and eco2-I's assignment put their register pair on the spare group
at ``c5r1``, whose clock gate hangs on a late leaf: the flags are clocked
at 347.8 ps against the port registers' mean of 285 ps, 62.7 ps apart where
sign-off allows 47.2 ps. In eco2-H they sat at ``c5r3``, 33.5 ps from the
mean. Neither the assignment nor the stage held port registers to groups
near the mean clock arrival. A plain ``make signoff`` on ``cd28ea5`` fails
on this check, so main went back to eco2-H's design (commit ``6071de3``),
and the figures in ``runs/signoff.csv`` stay those of eco2-H. The trial that
followed (eco2-J: the flags' pair held to the groups whose clock arrives in
the middle half of all groups') routed at -81.6 ps with 9 slew misses on the
flow's extraction and was not signed off.
