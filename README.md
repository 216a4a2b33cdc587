# Dhole-IRE

Dhole-IRE is the interleave-set rebuild and remap engine of a CXL host bridge.
It sits between the home agent (west edge) and the root ports (east edge),
decodes every CXL.mem request against the old and the new interleave set, and
after a hot-add copies every line of the migration range from its old target
to its new one while live traffic goes on. It is one flat block, `dhole_ire`,
on ASAP7 at 943 ps (1.06 GHz at SS, 0.63 V, 100 C), with ten
`fakeregfile_128x64` register files: eight for the 128-line copy buffer and two
for the done bitmap.

![Routed layout](runs/layout.png)

The picture is the routed layout of main: route-F1 with ECO 1 on metal only
(layout eco2-K2, run record *ECO 1 on metal only*), drawn by
`scripts/layout_picture.py` from `build/eco/flow/final.def` (`make
eco-picture`) of commit `fd503dd`. Spare cells are drawn white where unused
(964) and magenta where the ECO took them into use (419).

**Release 1.3 is commit `63a81c3` (tag `v1.3`), and it is signed off.**
It adds 1,383 spare cells to a new base layout of the frozen RTL, route-F1
(plan, *Spare cells*), and makes ECO 1 on route-F1 on metal only, layout
eco2-K2 (plan, *ECO 1 on metal only*). `make` on main builds route-F1 and
eco2-K2; route-E1 and eco1-D build from release 1.2's commit `6256ef3`. The
whole sign-off run, `make signoff SIGNOFF_FLAGS=--record` on a clean clone
of `fd503dd`, gave SIGNOFF PASS for `dhole_ire` (route-F1) and for
`dhole_ire_eco1` (eco2-K2), and every project check passed on both layouts
(run record *Whole sign-off run of eco2-K2*). The release commit holds the
figures that run recorded in `runs/signoff.csv`; its design files are those
of `fd503dd`, and the commits after it change docs, run records, the
integration notes' generated tables, the label of `make eco-port-arcs` and
the reasons of the pending rows. The metal-only ECO adds, removes, resizes
and moves no cell, leaves M7, M8 and M9 as route-F1 has them, and meets
setup (+35.6 ps against +30 ps at SS), hold (+6.0 ps against +2.3 ps at FF),
the slew limit and the port-register skew limit. Release 1.3's power targets
are missed (route-F1 56.466 mW against 56.406 mW, the ECO layout 56.503 mW
against eco1-D's 56.376 mW), and so are release 1.1's hold-cell, power, area
and wire targets; they stand in `signoff/pending` with their causes and are
listed under Open. Earlier whole runs of release 1.3 (eco2-G on `86af43d`,
eco2-H on `210249c`, trial eco2-I on `cd28ea5`, eco2-K on `d81d9bf`) are
recorded in their own run records.

**Release 1.2 is commit `6256ef3` (tag `v1.2`), and it is signed off.** It
adds ECO 1: a copy read that the old target answers with an error opcode now
fills its line as poisoned data, and the error answers of copy reads and copy
writes are counted in a new register, COPY_ERRORS (*Dhole-IRE interface*).
The change is made as an ECO on route-E1's routed database, so the released
RTL, testbench, model and flow are unchanged and still build route-E1 byte
for byte. A clean clone of `ad7f9a9` built route-E1, applied the ECO and gave
SIGNOFF PASS for both configurations, `dhole_ire` (route-E1) and
`dhole_ire_eco1` (eco1-D), in `make signoff SIGNOFF_FLAGS=--record`, and
every check of the project that follows them passed on both layouts (run
records *ECO 1 on route-E1 (release 1.2)* and *Whole sign-off run of
release 1.2*). `6256ef3` holds the figures that run recorded, and its design
files are those of `ad7f9a9`, with two report targets added to
`eco/eco.mk`, so the record check of a plain `make signoff` on it compares
against them (that plain run was not made). Two targets of release
1.1 still miss on route-E1 and on the ECO layout, and release 1.1's power
target misses on the ECO layout. All three are listed under Open.

Release 1.1 is commit `c32c2cb` (layout route-E1) and release 1.0 is commit
`cb2eaad` (layout route-D1), both signed off. Each release is named at a
commit that holds its own recorded figures. `signoff lock` on a clean
checkout of each release commit gives LOCK PASS on `6256ef3` and LOCK FAIL
on `c32c2cb` and `cb2eaad`: the lock now holds
`signoff/dhole_ire_eco1.limits.toml`, the specification's limits of ECO 1,
which came after those two releases. A plain `make signoff` on `c32c2cb` or
`cb2eaad` therefore ends in SIGNOFF FAIL on its lock check alone; their
layouts, figures and every other check are as they were signed off, and
release 1.2's commit passes the lock. The release notes are *Dhole-IRE releases*.

## Targets and results

Release 1.2's figures come from its whole sign-off run on layout eco1-D
(configuration `dhole_ire_eco1`), and release 1.1's from route-E1
(configuration `dhole_ire`), which that run signed off again with the same
figures. Release 1.0's are from its own whole run on route-D1. Run records
are under `runs/`.

| Target | Specification | Release 1.2, eco1-D | Release 1.1, route-E1 | Release 1.0, route-D1 | Run |
|---|---|---|---|---|---|
| core_clk setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 at 943 ps | +44.5 ps (func), +4,303 ps (shift, 10 ns) | +45.0 ps, +4,317 ps | +36.1 ps, +4,326 ps | whole sign-off |
| Hold at SS, TT and FF, 10 ps uncertainty | slack >= 0 | +4.6 ps (FF, func and shift) | +4.6 ps | +2.3 ps | whole sign-off |
| Port budgets | 380 ps west, 470 ps east, scan 30% | in the SDC from the mean clock arrival; sdc passes, and port registers lie within 12.9 ps of the mean | within 12.9 ps | within 11.0 ps | whole sign-off |
| Latency, west arrival to east edge | at most 7 cycles | 4 cycles | 4 cycles | 4 cycles | whole sign-off, bench run workload |
| Live requests per 1,000 cycles | at least 1,000 | 1,000 | 1,000 | 1,000 | whole sign-off, bench run workload |
| Idle copy, lines per 1,000 cycles | at least 500 | 500 | 500 | 500 | whole sign-off, bench run workload |
| SLVT share of instances | at most 25% | 4.5% of 62,085 | 4.4% of 61,813 | 8.2% of 62,462 | whole sign-off (`scripts/vt_share.py`) |
| Outline | 1.5:1, long side north-south, 52% start, fixed at RTL freeze | core 122.148 x 183.600 µm, die 124.308 x 185.760 µm (locked goal) | the same | the same | whole sign-off |
| Static IR drop | 3% per rail | VDD 2.36%, VSS 2.31% at 56.4 mW | VDD 2.36%, VSS 2.31% at 56.3 mW | VDD 2.36%, VSS 2.31% at 56.3 mW | whole sign-off |
| Reserved M7 tracks, clock layers, padding | zero violations | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | rule report, whole sign-off run |
| Router DRC and global-route overflow | none | 0 and 0 | 0 and 0 | 0 and 0 | layout run |
| DRC and LVS of the GDS | no rule beyond a stock block's | 0 (27,648 markers in rules that stock blocks break too, on 50 of 247 windows), LVS clean | 0 (27,011 markers), LVS clean | 0 (27,183 markers), LVS clean | whole sign-off |
| Mutants | 85% of 30, and 70% of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | whole sign-off |
| Coverage | 90% of lines and branches | 917 of 917 lines, 428 of 428 branches | 900 of 900, 417 of 417 | the same | whole sign-off |
| Placed cell count | about 50,000 (the statement of work's estimate) | 66,949 with taps and macros, 2,392 of them hold cells | 66,677, 2,384 hold cells | 67,326, 3,027 hold cells | final DEF |
| ECO 1: cells added | at most 1,000 | 272 (none removed, resized or moved; 585 nets rerouted) | | | whole sign-off, frozen check |
| ECO 1: setup at SS, hold at FF | at least +30 ps and +2.3 ps | +44.5 ps, +4.6 ps | | | whole sign-off |
| ECO 1: new logic caught by the directed runs | every hand-written mutation | 16 of 16 | | | `make eco-mutants` |
| Release 1.1: hold cells | at most 1,200 | 2,392 (missed) | 2,384 (missed) | 3,027 | `make eco-hold-cells`, `make hold-cells` |
| Release 1.1: power, cell area, wire length | lower than release 1.0 | 56.376 mW, 9,725.0 µm², 566,921 µm (power and wire missed) | 56.306 mW, 9,691.9 µm², 562,294 µm (wire missed; the power is release 1.0's within 0.02%) | 56.315 mW, 9,732.3 µm², 552,120 µm | whole sign-off, `make eco-release-targets`, `make release-targets` |

## Release 1.3 status

Figures from the whole sign-off run on a clean clone of `fd503dd` (run
record *Whole sign-off run of eco2-K2*), unless the row names another run.
Main's later commits change docs, records, the integration notes' generated
tables, the label of `make eco-port-arcs` and the reasons of the pending
rows.

| Target of release 1.3 | Bar | Result | Run |
|---|---|---|---|
| Route-F1 signed off | SIGNOFF PASS | SIGNOFF PASS (27 checks; lock checked apart, below) | whole run |
| Route-F1 setup at SS | at least +30 ps | +40.0 ps | whole run |
| Route-F1 hold at FF | at least +2.3 ps | +5.9 ps | whole run |
| Route-F1 power in the workload | at most 56.406 mW | 56.466 mW (missed by 0.060 mW) | whole run |
| ECO layout (eco2-K2) signed off | SIGNOFF PASS | SIGNOFF PASS (28 checks; lock checked apart, below) | whole run |
| ECO 1: cells added, removed, resized, moved | 0 each | 0 each; frozen passes 9 of 9 with M7, M8 and M9 held | whole run |
| ECO 1: setup at SS, hold at FF | at least +30 ps and +2.3 ps | +35.6 ps, +6.0 ps (met; eco2-H -72.5 ps at 14 ends) | whole run |
| ECO 1: slew | at most 320 ps | 0 pins over, worst 294 ps (eco2-K: 7 pins, worst 366 ps) | whole run |
| ECO 1: port-register skew | at most 47.2 ps | 33.4 ps at the error flags' spare flop | whole run |
| ECO 1: power in the workload | at most 56.376 mW | 56.503 mW (missed) | whole run |
| ECO 1: equivalence (equiv, rtl), mutants, coverage, bench, gate-level | pass | all pass | whole run |
| ECO 1: nets rerouted, layers changed | recorded | 618 nets in the stage's last round; M2 to M6 and VIA12 to VIA56 | main's build of the same layout, `make eco-layers` |
| ECO 1: spares unused | half of all, a third of each master | 69.7% of 1,383; lowest master BUFx4 at 33.3% | `scripts/spare_list.py` in the whole run |
| Project checks on both layouts | pass | scan flush (17 chains, through the answer registers' scan muxes on eco2-K2), four-state reset check on RTL and netlist, rule report (0 violations), SLVT share (6.4% of 64,380), spare list and its self-test, 16 of 16 mutations caught | whole run |
| Release 1.1's targets | hold cells at most 1,200; power, area and wire below release 1.0 | route-F1: 3,204 hold cells, 56.466 mW, 9,904.6 µm², 562,790 µm; eco2-K2: 3,204, 56.503 mW, 9,904.6 µm², 575,690 µm (all missed) | whole run |
| Hand-off views of eco2-K2 | checks pass | read-back within 0.01 ps, LEF check passes (and fails on the router's abstract), LEF equal to route-F1's | `make handoff` on main's build of `fd503dd` |

`signoff lock` on clean checkouts of `d81d9bf` and of the release commit
beside the locked limits gave LOCK PASS (0 of 17 locked files missing or
changed); the whole run's own
clone had no locked limits beside it, so its lock check was not applicable.
`make ci` (`.ci/run`) passed on fresh clones of `dda1bc6` (5 min 47 s),
`ffc8ed9` (5 min 27 s), `8ce6ff9` (5 min 21 s), `719da28` (6 min 29 s) and
`9c7ca00` (6 min 2 s) and `9670fc7` (7 min 41 s, beside a whole run) with an
empty HOME, and so did it on a fresh clone of the release commit `63a81c3` (5 min 58 s); later commits change only the README.

## Closed and open

Closed: the specification and interface (`doc/`), the protocol models and
reference model (`model/`), the full-size RTL (`rtl/`, `HELD_DEPTH` = 16),
the testbench with every run passing on the RTL and on both netlists
(`tb/`, locked since release 1.1), equivalence of the synthesized, placed and
final netlists to the RTL, the floorplan and scan targets, the routed layout
with no router violation, the power grid with straps on M8 and M9 only, the
manufacturability rule report, the clock structure of release 1.1 with its
review, and ECO 1 with its review (*Dhole-IRE specification*, ECO 1, and
*Dhole-IRE design review*): the patched RTL, testbench and model as patches
in `eco/`, the layout stage `flow/eco1.tcl`, its sign-off configuration with
the frozen check, and the mutation check of the new logic. The whole
sign-off run of both configurations passed with its figures recorded, and
so did the project's own checks that `make signoff` runs after it on both
layouts (scan flush, four-state reset check on RTL and netlist, rule
report, SLVT share, and the ECO's mutation check). The hand-off views of
release 1.2 come from the ECO layout with their checks (*Dhole-IRE
integration notes*), and the cause of the Liberty read-back gap on
`rp_req_ready` is found and stated there.

Open:

- Release 1.3's power targets are missed: route-F1 draws 56.466 mW against
  56.406 mW (row `route-f1-targets`: the spare gates' clock pins add leaf
  load and tree power; three attempts missed it), and the ECO layout
  56.503 mW against eco1-D's 56.376 mW, which route-F1's own miss already
  rules out (row `release-targets`).
- The answer registers' SE is a functional pin after ECO 1 (eco2-K): a scan
  test's capture cycle runs the answers' change too, and no ATPG run was
  made. The ECO holds the error flags to spare groups clocked 0 to 45 ps
  after the port registers' mean on its own reading of the clock, a window
  that rests on two readings of how sign-off's arrivals differ from the
  stage's (the whole run read 33.4 ps against 47.2 ps). BUFx4 ends at
  exactly a third unused, so the next ECO has no BUFx4 beyond the kept
  third (run record *ECO 1 on metal only*).
- Review finding E1 of ECO 1 (*Dhole-IRE design review*): a copy write that
  is answered with an error leaves its line undefined in the new set, and
  only the COPY_ERRORS count shows it. That is a weakness of the released
  function of release 1.2.

- Release 1.1's hold-cell target is missed: route-E1 has 2,384 hold cells
  and eco1-D 2,392, route-F1 and eco2-K2 3,204, against at most 1,200
  (`signoff/pending`, row `hold-cells`). The port inputs keep 2,107, 2,112
  and 2,510 of them. Their hold
  checks get no reconvergence credit against the register that the budgets
  count from, and the three ways of clocking their registers ahead of the
  mean that were built moved the need to the registers that they feed (run
  record *Clock structure of release 1.1*).
- Release 1.1's wire-length target is missed on every layout since
  release 1.1, and on route-F1 and eco2-K2 its power and cell-area targets
  too (row `release-targets`; the spares take 1.75% of the cell area). The falling seam order that spares 271 scan hold
  cells lengthens the chains, and the shorter orders and larger leaf
  clusters that were tried gave more hold cells or missed the setup floor.
- Release 1.1's power target (lower than release 1.0) is missed on eco1-D:
  56.376 mW against 56.315 mW (row `release-targets`). The 34 new
  flops and the clock leaves that drive them take most of the 0.070 mW
  that the ECO adds. A trial with one clock gate for them reached
  56.323 mW, and a trial of power recovery on released cells broke the
  released placement (run record *ECO 1 on route-E1 (release 1.2)*).
  `make release-targets` and `make eco-release-targets` show these misses.
- The placed count is 69,244 instances with taps and macros on route-F1
  and eco2-K2 (66,949 on eco1-D), about two fifths above the statement of
  work's estimate of 50,000.
- Mutant 26 survives (27 in the ECO's draw). It leaves one entry of one
  bitmap write queue without its forced write, so that row waits until the
  copy marks pause while later rows use the other three entries. The queue
  never fills and stall cycles only drop, which the interface's upper
  bounds cannot catch.
- Mutant 110 survives. It sets the copy buffer's poison flags at reset and
  START instead of clearing them, which no port or register can show: an
  entry leaves FREE only through its copy read, which clears the flag, and
  no merge meets a FREE entry. The command's equivalence proof of it ran out
  of time, so it stays listed.
- DRC samples 50 of the 247 windows, LVS traces metal to pins without
  device extraction, and the macros' power and timing are estimates from
  typical-only views. Sign-off counts each macro's power twice (its Liberty
  view and the 2 mW that the configuration adds), which the integration
  notes break down.
- The hand-off Liberty views leave out the full adder's CON-to-SN arc, so
  the model of `rp_req_ready` is 4.08 ps optimistic at SS. The integration
  notes give the correction.

The review table in *Dhole-IRE design review* names the run that covers each
finding.

The RTL is frozen with the outline above (core 122.148 x 183.600 µm, set in
`flow/config.mk` and held by a locked goal on the die area). An RTL change
needs a reason from a report, a review or a failing test.

## Building and testing

The tools are the installed ones: synthesis, place and route, simulation and
equivalence as listed in `tools/README.rst`, the OpenROAD flow scripts and the
ASAP7 kit under `$FLOW_HOME`, and the sign-off command `signoff`, which the
project needs for its checks (only SIGNOFF PASS is signed off).

Each release builds from its own commit with `make signoff`, which builds
everything from a clean checkout first. On release 1.2 (`6256ef3`) that is
route-E1 and then ECO 1 on it, and the two sign-off runs go side by side
(about two hours). On release 1.3 (`63a81c3`, tag `v1.3`) and main it builds
route-F1 and the metal-only ECO eco2-K2 on it, and adds the spare list and
its self-test to the project's checks. On release 1.1 (`c32c2cb`) and release 1.0 (`cb2eaad`) it
builds and signs off route-E1 and route-D1. `make gds` stops at the base
layout's GDS (route-F1 on main), and `make eco-gds` at the ECO's. On main
the whole `make signoff` took 49 minutes on this machine (15 cores). The
metal-only ECO stage runs its eight assignment starts, and then eight
one-thread probes of them, at once, about 1.5 minutes in all.

| Command | What it does |
|---|---|
| `make ci` | the landing check (`.ci/run`): lock, design, bench, coverage and mutants; the ECO's patched copy with lock, design and bench, and its mutation check; synthesis; layout through placement; legality and supplies; equivalence; early sign-off; floorplan and scan targets |
| `make synth` | synthesis at the slow corner |
| `make place`, `make gds` | layout through placement, then to route-F1's routed GDS (main; route-E1 on `6256ef3`) |
| `make eco-sources` | the patched copy of the sources under `build/eco/src/`, from `eco/*.patch` |
| `make eco`, `make eco-gds` | ECO 1 on metal only on route-F1's routed database (main; on route-E1 at `6256ef3`), then its GDS, under `build/eco/flow/` |
| `make handoff` | the hand-off views of the ECO layout (eco2-K2 on main and `v1.3`, eco1-D on `6256ef3`) under `build/eco/flow/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the func and shift SDC and the rule report, with the LEF, SDC and Liberty read-back checks (`HANDOFF_FLOW=build/flow` gives the base layout's under `build/flow/views/`) |
| `make signoff` | both whole sign-off runs and the project's own checks of both layouts (scan flush, four-state reset check, rule report, SLVT share, the ECO's mutation check) |
| `make eco-bench`, `make eco-mutants`, `make eco-checks` | the ECO's bench runs, its 16 hand-written mutations, and its own layout checks |
| `make hold-cells`, `make eco-hold-cells`, `make hold-correlation` | hold cells by endpoint class on the base layout (against release 1.1's target) and on the ECO layout, and each stage's hold estimate against the extraction after it (the last after `make signoff`) |
| `make release-targets`, `make eco-release-targets` | release 1.1's targets against release 1.0 on either layout, from the whole run's figures (after `make signoff`) |
| `make integration-tables LAYOUT_RUN=NAME` | the pin table, reserved M7 tracks and clock insertion tables of the integration notes (`INTEGRATION_FLOW=build/eco/flow` for the ECO layout), and `make eco-port-arcs` the table of moved port arcs |
| `make cell-area`, `make eco-layers` | the cell area with the spares' share, used and unused apart (`SPARE_DEF=build/eco/flow/final.def SPARE_REPORT=build/eco/flow/reports/spare_list.txt` for the ECO layout), and the shapes that the ECO changed by layer |
| `make model` | the protocol models, outside CI |

The test command that CI runs is `make ci`. CI runs the ECO's twelve bench
runs on the patched RTL; the locked tests' second seeds of the patched
design, its coverage and mutants, and everything on the layouts run only in
`make signoff`.
