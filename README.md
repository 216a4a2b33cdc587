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

The picture is the routed layout of run route-D1, drawn by
`scripts/layout_picture.py` from `build/flow/final.def` (`make final-picture`).

**Release 1.0 is commit `cb2eaad`, and it is signed off.** Its design files
are those of `5ae6320`, from which a clean checkout built layout route-D1 and
gave SIGNOFF PASS in `func` and `shift` at SS, TT and FF in
`make signoff SIGNOFF_FLAGS=--record`, and every check of the project that
follows it passed (run record *Whole sign-off run on route-D1 (release 1.0)*).
That run wrote route-D1's figures to `runs/signoff.csv`, and `cb2eaad` is the
first commit that holds them. The release is not named at `5ae6320` because
its recorded figures are still those of route-C3, so a plain `make signoff`
there fails the record check (cell area 9,732.3 µm² against 10,176.3 µm²).
Each later release is named at a commit that holds its own recorded figures,
so that a plain `make signoff` on it passes. No item is pending. The release
notes are *Dhole-IRE release 1.0*.

## Targets and results

Figures come from the whole sign-off run of release 1.0 on layout route-D1,
unless the last column names another run. Records are under `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 at 943 ps | +36.1 ps (func), +4,326 ps (shift, 10 ns) | whole sign-off, route-D1 |
| Hold at SS, TT and FF, 10 ps uncertainty | slack >= 0 | +2.3 ps (FF, func and shift) | whole sign-off, route-D1 |
| Port budgets | 380 ps west, 470 ps east, scan 30% | in the SDC from the mean clock arrival; sdc passes, and port registers lie within 11.0 ps of the mean | whole sign-off, route-D1 |
| Latency, west arrival to east edge | at most 7 cycles | 4 cycles | whole sign-off, bench run workload |
| Live requests per 1,000 cycles | at least 1,000 | 1,000 | whole sign-off, bench run workload |
| Idle copy, lines per 1,000 cycles | at least 500 | 500 | whole sign-off, bench run workload |
| SLVT share of instances | at most 25% | 8.2% of 62,462 | whole sign-off, route-D1 (`scripts/vt_share.py`) |
| Outline | 1.5:1, long side north-south, 52% start, fixed at RTL freeze | core 122.148 x 183.600 µm, die 124.308 x 185.760 µm (locked goal) | whole sign-off, route-D1 |
| Static IR drop | 3% per rail | VDD 2.36%, VSS 2.31% at 56.3 mW | whole sign-off, route-D1 |
| Reserved M7 tracks, clock layers, padding | zero violations | 0, 0, 0 | rule report, whole sign-off run |
| Router DRC and global-route overflow | none | 0 and 0 | route-D1 |
| DRC and LVS of the GDS | no rule beyond a stock block's | 0 (27,183 markers in rules that stock blocks break too, on 50 of 247 windows), LVS clean | whole sign-off, route-D1 |
| Mutants | 85% of 30, and 70% of 20 in control | 29 of 30, 19 of 20 | whole sign-off |
| Coverage | 90% of lines and branches | 900 of 900 lines, 417 of 417 branches | whole sign-off |
| Placed cell count | about 50,000 (the statement of work's estimate) | 67,326 with taps and macros, 3,027 of them hold cells | route-D1 (`runs/06_hold_cells.rst`) |

## Closed and open

Closed: the specification and interface (`doc/`), the protocol models and
reference model (`model/`), the full-size RTL (`rtl/`, `HELD_DEPTH` = 16),
the testbench with every run passing on the RTL and on both netlists
(`tb/`), equivalence of the synthesized, placed and final netlists to the
RTL, the floorplan and scan targets, the routed layout with no router
violation, the power grid with straps on M8 and M9 only, the
manufacturability rule report, the whole sign-off run with its figures
recorded, the project's own checks that `make signoff` runs after it (scan
flush, four-state reset check, rule report and SLVT share), and the hand-off
views that `make handoff` builds, with their checks (`doc/integration.rst`).

Open:

- The placed count is 67,326 instances with taps and macros, about a third
  above the statement of work's estimate. The hold-cell record gives the
  classes and what a change of the clock tree could still spare.
- Mutant 26 survives. It leaves one entry of one bitmap write queue without
  its forced write, so that row waits until the copy marks pause while later
  rows use the other three entries. The queue never fills and stall cycles
  only drop, which the interface's upper bounds cannot catch.
- Mutant 110 survives. It sets the copy buffer's poison flags at reset and
  START instead of clearing them, which no port or register can show: an
  entry leaves FREE only through its copy read, which clears the flag, and
  no merge meets a FREE entry. The command's equivalence proof of it ran out
  of time, so it stays listed.
- DRC samples 50 of the 247 windows, LVS traces metal to pins without
  device extraction, and the macros' power and timing are estimates from
  typical-only views with 2 mW each added.

The review table in `doc/design_review.rst` names the run that covers each
finding.

The RTL is frozen with the outline above (core 122.148 x 183.600 µm, set in
`flow/config.mk` and held by a locked goal on the die area). An RTL change
needs a reason from a report, a review or a failing test.

## Building and testing

The tools are the installed ones: synthesis, place and route, simulation and
equivalence as listed in `tools/README.rst`, the OpenROAD flow scripts and the
ASAP7 kit under `$FLOW_HOME`, and the sign-off command `signoff`, which the
project needs for its checks (only SIGNOFF PASS is signed off).

| Command | What it does |
|---|---|
| `make ci` | the landing check (`.ci/run`): lock, design, bench, coverage and mutants; synthesis; layout through placement; legality and supplies; equivalence; early sign-off; floorplan and scan targets |
| `make synth` | synthesis at the slow corner |
| `make place`, `make gds` | layout through placement, then to the routed GDS |
| `make handoff` | the hand-off views under `build/flow/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the func and shift SDC and the rule report, with the LEF, SDC and Liberty read-back checks |
| `make signoff` | the whole sign-off run and the project's own checks (scan flush, four-state reset check, rule report, SLVT share) |
| `make hold-cells`, `make hold-correlation` | hold cells by endpoint class, and each stage's hold estimate against the extraction after it (the second after `make signoff`) |
| `make integration-tables LAYOUT_RUN=NAME` | the pin table, reserved M7 tracks and clock insertion tables of the integration notes |
| `make model` | the protocol models, outside CI |

The test command that CI runs is `make ci`.
