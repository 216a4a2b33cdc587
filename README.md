# Dhole-IRE

Dhole-IRE is the interleave-set rebuild and remap engine of a CXL host bridge.
It sits between the home agent (west edge) and the root ports (east edge),
decodes every CXL.mem request against the old and the new interleave set, and
after a hot-add copies every line of the migration range from its old target
to its new one while live traffic goes on. It is one flat block, `dhole_ire`,
on ASAP7 at 943 ps (1.06 GHz at SS, 0.63 V, 100 C), with ten
`fakeregfile_128x64` register files: eight for the 128-line copy buffer and two
for the done bitmap. The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`, and the integration notes are in
`doc/integration.rst`.

![Routed layout](runs/layout.png)

The picture is release 1.4's layout, rewrite-D: route-F1 with ECO 1 and ECO 2
on metal only, drawn by `scripts/layout_picture.py` from
`build/eco2/flow/final.def` (`make eco2-picture`) of commit `788d822`. Spare
cells are white where unused (823), magenta where ECO 1 took them (419) and
orange where ECO 2 did (141).

**Release 1.4 is not named.** Release 1.3 (commit `63a81c3`, tag `v1.3`)
is the latest signed-off release. Main adds ECO 2 (revision 3 of the
function: a copy write that the new target answers with an error is written
again under a budget of 32 a migration, and the lines left undefined past it
are counted in COPY_ERRORS[55:48]) on metal only on release 1.3's layout. The
whole run of release 1.4 on a clean clone of `788d822` beside the locked
limits gave SIGNOFF PASS for `dhole_ire` (route-F1), `dhole_ire_eco1`
(eco2-K2) and `dhole_ire_eco2` (rewrite-D), with the lock check passing in
each, and every project check passed except ECO 2's mutation check (12 of 13
caught, run record *Whole sign-off run of release 1.4*). Later commits change
docs, run records and the recorded figures only.

## Targets and results

Release 1.4's figures, from the whole sign-off run on a clean clone of
`788d822` beside the locked limits (run record *Whole sign-off run of
release 1.4*), unless the row names another run. Earlier releases' figures
are in `doc/release_notes.rst`.

| Target | Bar | rewrite-D (release 1.4 candidate) | Run |
|---|---|---|---|
| Sign-off of route-F1, eco2-K2 and rewrite-D | SIGNOFF PASS | SIGNOFF PASS for all three, lock check passing | whole run |
| Setup at SS, hold at FF | at least +30 ps and +2.3 ps | +34.6 ps, +6.1 ps (route-F1 +40.0, +5.9; eco2-K2 +35.6, +6.0) | whole run |
| Cells added, removed, resized, moved | 0 each | 0 each; frozen 9 of 9, M7 to M9 held; 236 nets rerouted on M2 to M6 | whole run, `make eco2-layers` |
| Slew, port-register skew | 320 ps, 47.2 ps | 0 pins over; 34.0 ps | whole run |
| Power in the workload | at most 56.523 mW (eco2-K2 + 0.02) | 56.513 mW | whole run |
| Spares left after ECO 2 | half of all, a quarter of each master | 823 of 1,383 (59.5%); lowest BUFx4 7 of 27 (25.9%) | spare list in the whole run |
| Equivalence to the RTL with both patches (equiv, rtl) | proved | pass | whole run |
| Bench, coverage, mutants, gate level | pass | pass (16 runs) | whole run |
| ECO 2's hand-written mutations | every one caught | 12 of 13 in the whole run (missed: budget-counts-redo); 13 of 13 on `451b1b7` | whole run; `make eco2-mutants` on main |
| Project checks | pass | scan flush (17 chains), reset check, rule report (0), SLVT 6.4%, spare list and self-test pass on all three layouts | whole run |
| Hold cells by class | release 1.1: at most 1,200 | 3,212 on rewrite-D, 3,207 on eco2-K2 (missed) | `make eco2-hold-cells` in the whole run |
| Live rate, idle copy rate, latency | 1,000, 500, at most 7 cycles | 1,000, 500, 4 | whole run, bench run workload |
| Hand-off views of rewrite-D | checks pass | read-back within 0.01 ps, LEF equal to eco2-K2's | `make handoff` on main's build |

## Closed and open

Closed: the specification and interface, the protocol and reference models,
the full-size RTL (`rtl/`, frozen since release 1.1), the locked testbench,
route-F1 (the base layout with 1,383 spare cells), ECO 1 (revision 2: copy
error answers poison and are counted) and ECO 2 (revision 3: a copy write
answered with an error is written again under a budget of 32 a migration,
and the lines left undefined past it are counted), each as patches in `eco/`
with its own directed runs, mutation check, metal-only layout stage and
sign-off configuration, and the reviews of each change (`doc/design_review.rst`).
The whole runs of releases 1.0 to 1.3 passed (`doc/release_notes.rst`).

Open:

- ECO 2's hand-written mutation `budget-counts-redo` survived the whole run
  of `788d822`. Commit `451b1b7` adds a case with 34 error-free redos ahead
  of an error answer to `copy_rewrite_budget`, and `make eco2-mutants` on
  main then caught 13 of 13 with the bench at 16 of 16, but no whole run has
  been made on it yet. Release 1.4 is named only once one passes every
  check.
- The bench's window for a same-entry live write (review finding W1) is one
  cycle short of the interface's: seeds 5, 27, 71 and 109 of `copy_errors`
  and 31 of `copy_error_counts` fail outside the seeds that sign-off runs.
- Review findings W1 and W4 stay in the released logic and are stated in the
  interface: a stream of same-entry live writes keeps a line in redo, which
  the budget does not bound, and STATUS[13:8] can read 17.
- Missed targets in `signoff/pending`: route-F1's power (56.466 mW against
  56.406 mW), release 1.1's hold-cell, power, area and wire targets.
- The answer registers' SE is a functional pin since ECO 1, and no ATPG run
  was made. DRC samples 50 of 247 windows, LVS traces metal only, and the
  macros' power and timing come from typical-only views (estimates).
- Sign-off's own mutation draws leave two survivors in each configuration (bitmap queue age and the poison flags' reset value; release notes).

## Building and testing

The tools are the installed ones: synthesis, place and route, simulation and
equivalence as listed in `tools/README.rst`, the OpenROAD flow scripts and
the ASAP7 kit under `$FLOW_HOME`, and the sign-off command `signoff`, which
the project needs for its checks (only SIGNOFF PASS is signed off). The test
command that CI runs is `make ci` (`.ci/run`).

| Release | Commit | Layouts that `make` builds | Sign-off configurations |
|---|---|---|---|
| 1.4 (not named) | main | route-F1, eco2-K2, rewrite-D | `dhole_ire`, `dhole_ire_eco1`, `dhole_ire_eco2` |
| 1.3 | `63a81c3` (tag `v1.3`) | route-F1, eco2-K2 | `dhole_ire`, `dhole_ire_eco1` |
| 1.2 | `6256ef3` (tag `v1.2`) | route-E1, eco1-D | `dhole_ire`, `dhole_ire_eco1` |
| 1.1 | `c32c2cb` | route-E1 | `dhole_ire` |
| 1.0 | `cb2eaad` | route-D1 | `dhole_ire` |

Each release builds from its own commit: `git checkout COMMIT && make
signoff` builds every layout of that release from a clean checkout and signs
it off, with the project's own checks after it. On main it builds route-F1,
ECO 1 on it (eco2-K2) and ECO 2 on that (rewrite-D), and the three sign-off
runs go side by side (53 minutes on this machine, 15 cores). `signoff lock` passed in each configuration of the whole run of release
1.4. It was not run on `63a81c3`, `6256ef3`, `c32c2cb` or `cb2eaad` this
time; it is expected to fail there, because the lock now holds
`signoff/dhole_ire_eco2.limits.toml`, which those commits do not have.

`make ci` (`.ci/run`) passed with an empty HOME on a fresh clone of
`451b1b7` (6 min 40 s), and on the same commit ECO 2's coverage, sign-off mutants
and gate-level checks passed (`signoff run signoff/dhole_ire_eco2.toml --only
coverage,mutants,gatesim`, outside a whole run).

| Command | What it does |
|---|---|
| `make ci` | the landing check: lock, design, bench, coverage and mutants; each ECO's patched copy with lock, design and bench, and its mutation check; synthesis; layout through placement; legality and supplies; equivalence; early sign-off; floorplan and scan targets |
| `make gds`, `make eco-gds`, `make eco2-gds` | route-F1's, ECO 1's and ECO 2's GDS under `build/flow/`, `build/eco/flow/` and `build/eco2/flow/` |
| `make eco2-sources`, `make eco2-bench`, `make eco2-mutants` | the copy with both ECOs' patches under `build/eco2/src/`, its bench runs, and ECO 2's 13 hand-written mutations |
| `make handoff` | the hand-off views of rewrite-D under `build/eco2/flow/views/` with their read-back checks (`HANDOFF_FLOW=build/eco/flow` for eco2-K2, `build/flow` for route-F1) |
| `make signoff` | the three whole sign-off runs and the project's own checks of the three layouts (scan flush, four-state reset check, rule report, SLVT share, spare list, hold cells by class, each ECO's mutation check) |
| `make eco2-checks`, `make eco2-hold-cells`, `make eco2-layers` | ECO 2's own layout checks, its hold cells by class, and the shapes that it changed by layer |
| `make spare-table`, `make integration-tables`, `make eco2-port-arcs` | the integration notes' generated tables |
| `make model` | the protocol models, outside CI |
