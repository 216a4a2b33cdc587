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

The picture is route-G1, drawn by `scripts/layout_picture.py` from
`build/flow/final.def` (`make final-picture`) of commit `4910bac`. Its
1,364 spare cells are white; none is used.

## Where main stands

Main builds one layout, **route-G1**: the frozen RTL with the patches of
ECO 1 (copy read errors poison and are counted), ECO 2 (a copy write answered
with an error is written again under a budget of 32 a migration) and the
repairs (the window's far end at the top of the line space, a redo only for a
live write to the entry's own line, and every non-leaf clock net held to M5
and M6), synthesized and laid out from the floorplan on (plan, *Route-G1*).
ID reads revision 3. Route-G1 is not a named release; release 1.3 (commit
`63a81c3`, tag `v1.3`) is the latest named one.

The whole run on a clean clone of `4910bac` beside the locked limits gave
**SIGNOFF PASS** for `dhole_ire`, with the lock check passing, and every
project check passed (run record *Whole sign-off run of route-G1*). Later
commits change docs, run records, the recorded figures and a comment in the
read-back table script only.

## Targets and results

From the whole run of `4910bac` (`make signoff SIGNOFF_FLAGS=--record`,
45 minutes on 15 cores) unless the row names another run. Earlier releases' figures are
in `doc/release_notes.rst`.

| Target | Bar | route-G1 |
|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, lock check passing |
| Setup at SS, hold at FF | met | +28.2 ps, +2.8 ps |
| Port-register skew at SS | at most 47.2 ps | 19.6 ps |
| Power in the workload | release 1.1: below 56.315 mW | 57.027 mW (missed, `signoff/pending`) |
| Cell area, wire length | release 1.1: below 9,732.3 µm², 552,120 µm | 10,120.1 µm², 582,100 µm (missed) |
| Placed instances, cells after synthesis | about 50,000 cells | 66,424 placed instances, 53,118 cells after synthesis |
| Hold cells | release 1.1: at most 1,200 | 3,727 (missed) |
| Static IR drop | at most 3% | 2.37% |
| Bench, coverage, sign-off mutants, gate level | pass | pass (16 runs, lines 100%) |
| Hand-written mutations: ECO 1, ECO 2, repairs | every one caught | 16 of 16, 13 of 13, 17 of 17 |
| Rule report (clock layers, reserved M7 tracks, padding) | 0 violations | 0 (363 non-leaf clock nets) |
| Scan flush, reset check, SLVT share, spare list | pass, SLVT at most 25% | pass (17 chains), pass, SLVT 6.3%, pass |
| Live rate, idle copy rate, latency | 1,000, 500, at most 7 cycles | 1,000, 500, 4 |
| Hand-off views | checks pass | pass: LEF, SDC and Liberty read-back (largest gap 0.01 ps); `make handoff` on the same build |

## Closed and open

Closed: the specification and interface, the protocol and reference models,
the full-size RTL (`rtl/`, frozen since release 1.1), the locked testbench,
ECO 1, ECO 2 and the repairs as patches in `eco/` with their own directed
runs and hand-written mutations, route-G1 signed off, and the reviews of each
change (`doc/design_review.rst`). Faults mended in route-G1: the
window at the top of the line space, redo from writes to other lines of an
entry (review finding W1), and clock nets feeding clock gates, now held to
M5 and M6 and checked. The timing views no longer lose paths through the
full adder's arc from CON to SN: synthesis and repair leave FAx1 out.

Open:

- Missed targets in `signoff/pending`: release 1.1's hold-cell, power, area
  and wire targets.
- Release 1.3's layouts (route-F1, eco2-K2) have 272 clock shapes off M5 and
  M6 under the repaired rule (`signoff/pending`); the layouts of releases
  1.0 to 1.2 were not measured with it. Route-G1 has none.
- Review finding W4 stays in the logic and is stated in the interface:
  STATUS[13:8] can read 17. Finding R2 (a held write that stalls in S makes
  several redos) rests on reasoning and no bench run.
- The bench's scoreboard keeps the reach of a live write to a completing
  line open until two more `rp_ndr` answers, since the copy buffer's take is
  not seen at the ports; a line whose error answer past the budget meets such
  a late write is left unchecked.
- The answer registers' SE is a functional pin since ECO 1, and no ATPG run
  was made. DRC samples 50 of 247 windows, LVS traces metal only, and the
  macros' power and timing come from typical-only views (estimates).
- Sign-off's own mutation draw leaves two survivors: bit 6 of the copy
  buffer's poison-flag reset address (by a reading of the RTL, not a proof,
  the flag is cleared again when its entry is issued, so no port shows it)
  and the bitmap queue's age, for which no test has been written.
- Route-G1 has 398 more hold cells than its build with FAx1 (3,727 against
  3,329), 2,143 of them on the port inputs; the cause was not traced.

## Building and testing

The tools are the installed ones: synthesis, place and route, simulation and
equivalence as listed in `tools/README.rst`, the OpenROAD flow scripts and
the ASAP7 kit under `$FLOW_HOME`, and the sign-off command `signoff`, which
the project needs for its checks (only SIGNOFF PASS is signed off). The test
command that CI runs is `make ci` (`.ci/run`).

| Build | Commit | Layouts that `make` builds | Sign-off configurations |
|---|---|---|---|
| route-G1 (main) | main | route-G1 | `dhole_ire` |
| release 1.4 candidate (not named) | `37f62dc` | route-F1, eco2-K2, rewrite-D | `dhole_ire`, `dhole_ire_eco1`, `dhole_ire_eco2` |
| 1.3 | `63a81c3` (tag `v1.3`) | route-F1, eco2-K2 | `dhole_ire`, `dhole_ire_eco1` |
| 1.2 | `6256ef3` (tag `v1.2`) | route-E1, eco1-D | `dhole_ire`, `dhole_ire_eco1` |
| 1.1 | `c32c2cb` | route-E1 | `dhole_ire` |
| 1.0 | `cb2eaad` | route-D1 | `dhole_ire` |

Each build comes from its own commit: `git checkout COMMIT && make signoff`
builds every layout of that commit from a clean checkout and signs it off,
with the project's own checks after it. The metal-only ECO stages of ECO 1
and ECO 2 (`flow/eco1.tcl`, `flow/eco2.tcl`, `eco/eco.mk`,
`eco/eco2/eco2.mk`) stay in the tree outside the build and CI, and run at
`37f62dc`. `signoff lock` passes on main; with today's lock it fails on
`63a81c3` and `6256ef3` (no ECO 2 limits) and on `c32c2cb` and `cb2eaad`
(no ECO 1 or ECO 2 limits).

`make ci` (`.ci/run`) passed with an empty HOME on a fresh clone of `222a8bc`
in 471 s (about 8 minutes); that commit differs from `4910bac` in docs, run
records and recorded figures only.

| Command | What it does |
|---|---|
| `make ci` | the landing check: the bench on the patched RTL, the hand-written mutations, synthesis, layout through placement, legality and supplies, equivalence, early sign-off, floorplan and scan targets |
| `make sources` | the patched copy (RTL, bench, cases and model with ECO 1, ECO 2 and the repairs) under `build/src/` |
| `make gds` | route-G1's GDS under `build/flow/` |
| `make mutants` | the hand-written mutations of ECO 1, ECO 2 and the repairs |
| `make handoff` | the hand-off views under `build/flow/views/` with their read-back checks |
| `make signoff` | the whole sign-off run and the project's own checks (scan flush, four-state reset check, rule report, SLVT share, spare list and its self-test, mutations, hold cells by class) |
| `make integration-tables`, `make spare-table LAYOUT_RUN=route-G1` | the integration notes' generated tables |
| `make model` | the protocol models, outside CI |
