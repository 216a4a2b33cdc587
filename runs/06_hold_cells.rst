Hold cells of route-C3, and route-D1
====================================

Route-C3 placed 72,513 instances, and 8,183 of them were hold cells. The
plan had counted about 1,600, at the macro inputs only. We broke them down by
the endpoints that they serve, found three defects of the flow behind most of
them, and fixed those in route-D1, which has 3,027 hold cells and 67,326
instances.

Method
------

``make hold-cells`` runs ``scripts/hold_cells.tcl`` on the final database at
the fast corner, with the flow's own extraction and the test pins free, as
the flow repaired them. Hold repair names every cell that it adds
``hold<N>``. Each one is classed by the timing endpoints in its fan-out
(a macro pin first, then a path from an input port, an output port, a scan
input, a register's D pin). For each endpoint the worst hold path is traced,
and its slack without the hold cells is the slack less the delay from the
input of the first hold cell of each run to the output of its last. That
keeps the wires on both sides and ignores the change of load, so it is an
estimate. Launch and capture are the clock arrivals at the start and end of
that path, and "skew" is capture less launch.

``make hold-correlation`` runs ``scripts/hold_slacks.tcl`` on each stage's
database with that stage's estimate, and on the final one with sign-off's
parasitics, and compares them endpoint by endpoint.

Route-C3
--------

.. list-table:: Hold cells of route-C3 by endpoint class (fast corner, ps)
   :header-rows: 1

   * - Class
     - Cells
     - Cells used
     - Worst without
     - Typical without
     - Skew
     - Own hold
   * - Macro write data
     - 1,507
     - BUFx2 1,052, BUFx4 455
     - -24.9
     - -7.6
     - -7.3
     - 50.0
   * - Macro write mask and address
     - 70
     - BUFx2 50, BUFx4 20
     - -8.4
     - +13.6 to +14.7
     - -2.9 to -14.8
     - 50.0
   * - Port inputs
     - 4,398
     - BUFx2 2,524, BUFx4 1,874
     - -37.2
     - -11.0
     - +21.4
     - 6.7
   * - Scan inputs
     - 1,450
     - BUFx2 1,242, BUFx4 208
     - -12.6
     - +6.2
     - -15.6
     - 8.6
   * - Register to register
     - 758
     - BUFx2 737, BUFx4 21
     - -2.2
     - +46.4
     - -17.1
     - 7.5
   * - Total
     - 8,183
     -
     -
     -
     -
     -

Every hold cell was a BUFx2 or a BUFx4 of RVT, at about 11 and 14 ps each at
the fast corner, often three to five in a row.

Causes
------

Port inputs are the largest class. Their input delay counts from the mean
clock arrival of the registers, through one register near the mean, with a
minimum of 0 ps. That reference register's clock is taken at the early
derate and the capturing register's at the late one, and the two clock paths
share only the root and the first branch, so no reconvergence credit comes
back. On ``rp_drs_data[199]`` the reference arrives at 153.1 ps and the skid
register at 173.9 ps (route-D1). About 17 ps of the 20.8 ps between them are
the 5% derates on the two clock paths, since a path from a port gets no
reconvergence credit, and about 3 ps are real skew. With 10 ps of
uncertainty and 5.6 ps of the flop's own hold, the data needs 35 ps from the
pin and gets 14 ps from its input buffer.

Macro write data comes next. The register files' timing view is typical only
and asks for 50 ps of hold at every corner, and their clocks arrive late: the
clock gate moved one level up the tree still adds about 35 ps behind its
buffer. On ``wdata_in[59]`` of slice 4 in route-D1 the launch register is
clocked at 151.8 ps and the macro at 183.0 ps. With 10 ps of uncertainty,
50 ps of hold and 10.4 ps of reconvergence credit, the data must arrive 81 ps
after the launch clock, and this path, which has no hold cell, takes 86 ps.

Scan inputs with hold cells are almost all at the seams of the chains: 1,254
of the 1,275 pairs have their two flops on different leaf buffers, because
the reorder after the tree keeps each leaf's flops together and joins the
leaves in placement order. A direct Q to SI connection at the fast corner
must cover 10 ps of uncertainty and 8.6 ps of hold beyond the skew, so a
seam whose capturing leaf is clocked later than its launching one misses.
The median pair, though, is clocked 15.6 ps earlier at the capture and met
hold without a cell (+6.2 ps typical): those cells came from the padding
below.

Register-to-register cells served endpoints that mostly met hold without
them (typical +46 ps). They, and a large share of the scan cells, came from
padding beyond any miss:

- The flow held 10 ps of hold margin after the tree and on global routes and
  5 ps in the ECO, on top of the 10 ps uncertainty that the specification
  sets. No figure lay behind those margins.
- On extracted wires, the router's hold repair also pads ends that already
  meet the margin, for coupling and variation that sign-off does not time.
  In the ECO of route-C3 that was 2,556 ends and 980 hold cells, and the worst
  hold slack did not move.
- The platform's dont-use list bars every ``*xp*`` cell, so the kit's hold
  buffers HB1xp67 to HB4xp67 were never offered (HB1xp67 gives 12 ps and
  HB3xp67 33 ps on the paths read here). The plan counted on HB4xp67.

The flow ended route-C3 at +10.2 ps of hold and sign-off measured +9.0 ps,
because the flow's extraction reads hold a little better than sign-off's.

Correlation
-----------

The margins are now set from the flow's own estimates against the
extraction that follows them. Differences are the estimate less the
reference, so a positive one means the estimate was optimistic.

.. list-table:: Hold estimate against the later extraction (ps)
   :header-rows: 1

   * - Estimate
     - Reference
     - Run
     - Median
     - 99%
     - 99.9%
     - Near hold, 99%
     - Near hold, max
   * - Placement, after global route
     - Detailed route, extracted
     - route-C3
     - -0.1
     - +13.8
     - +29.2
     - +8.6
     - +26.5
   * - Global routes
     - Detailed route, extracted
     - route-C3
     - +0.1
     - +9.0
     - +19.6
     - +7.0
     - +15.8
   * - Final, flow's extraction
     - Final, sign-off's parasitics
     - route-C3
     - +0.8
     - +3.9
     - +5.3
     - +2.2
     - +3.6
   * - Global routes
     - Detailed route, extracted
     - route-D1
     - +0.1
     - +10.0
     - +19.2
     - +7.1
     - +14.5
   * - Final, flow's extraction
     - Final, sign-off's parasitics
     - route-D1
     - +0.8
     - +4.2
     - +5.6
     - +2.7
     - +4.2

"Near hold" counts endpoints under 20 ps in the reference (3,943 in route-C3
and 5,504 in route-D1 for global routes). The placement estimate is wide on
both sides, and a repair on global routes follows it, so the tree stage now
repairs hold to 0 ps. Global routes keep 7 ps, the 99th percentile of the
near endpoints. The ECO keeps 5 ps, above every near endpoint's difference
and the 99.9th percentile of all. The router's padding beyond the margin is
off (``tools/``), and HB1xp67 to HB4xp67 of RVT are let in for hold repair
alone.

Route-D1
--------

The same netlist and floorplan as route-C3, built with those changes from
the clock tree on. Hold cells by stage:

.. list-table:: Hold cells added by each stage
   :header-rows: 1

   * - Stage
     - route-C3
     - route-D1
   * - Clock tree
     - 6,211
     - 1,970
   * - Global route
     - 991
     - 1,000
   * - ECO
     - 980
     - 56
   * - In the final DEF
     - 8,183
     - 3,027

.. list-table:: Hold cells of route-D1 by endpoint class (fast corner, ps)
   :header-rows: 1

   * - Class
     - Cells
     - Cells used
     - Worst without
     - Typical without
     - Skew
     - Own hold
   * - Macro write data
     - 478
     - HB2 217, HB3 173, BUFx2 34, HB1 27, HB4 21, BUFx4 6
     - -25.0
     - -10.3
     - -7.1
     - 50.0
   * - Macro write mask and address
     - 24
     - HB2 16, HB1 8
     - -8.1
     - +7.4 to +13.2
     - -1.9 to -13.5
     - 50.0
   * - Port inputs
     - 1,892
     - HB4 596, HB3 577, HB2 457, HB1 197, BUFx4 36, BUFx2 29
     - -36.0
     - -12.1
     - +20.7
     - 5.2
   * - Scan inputs
     - 524
     - HB1 456, BUFx4 28, BUFx2 26, HB2 14
     - -14.2
     - +1.3
     - -12.3
     - 8.3
   * - Register to register
     - 109
     - HB1 105, HB2 3, BUFx4 1
     - +3.0
     - +53.3
     - -21.2
     - 7.7
   * - Total
     - 3,027
     -
     -
     -
     -
     -

The HB cells are all RVT (``HB1`` is HB1xp67). A port input now takes one
cell where it took three. Register-to-register paths keep 109 cells, none
of which an endpoint needed by our estimate (+3.0 ps worst without them); they
come from the repairs before detailed routing, whose estimates read those
ends short.

.. list-table:: Route-C3 against route-D1
   :header-rows: 1

   * - Figure
     - route-C3
     - route-D1
   * - Hold cells
     - 8,183
     - 3,027
   * - Instances with taps and macros
     - 72,513
     - 67,326
   * - Setup, func at SS (sign-off)
     - +28.4 ps
     - +36.1 ps
   * - Hold, FF (sign-off)
     - +9.0 ps
     - +2.3 ps
   * - Global-route overflow, router DRC
     - 0, 0
     - 0, 0
   * - Rule report
     - pass
     - pass

The route-D1 figures come from ``signoff run --only slack,electrical`` on a
build of commit ``7608ee3``'s flow (both checks pass, 36 of 36 and 13 of 13).
The worst hold path is the same macro input as above, ``u_steer.e_data[315]``
to ``wdata_in[59]`` of slice 4, at +2.3 ps, where the flow read +5.3 ps.
The whole sign-off of the release run comes in its own record.

What we would try next
----------------------

These change the clock structure or the budgets, and are left for a later
job:

- Port inputs: build the port registers' leaf buffers on the branch of the
  reference register, or move the reference to a register on each edge's own
  branch, so that the two clock paths share more of the tree and the derates
  cancel. That would take one cell from most of the 1,892.
- Macro inputs: clock the register files' gates from the same branch as the
  registers that write them, and give the read paths out of the bitmap their
  own budget, which the gate's position was chosen for.
- Scan seams: join the leaves of a chain in falling order of clock arrival,
  so that each seam goes from a later clock to an earlier one and gains hold.

Not checked
-----------

- The slack "without" is an estimate: the cells' delays are taken out of the
  path and the change of load is not.
- The class of a cell that serves mixed endpoints is the first of the list
  above. Thirteen endpoints (reset and synchronizer paths) were in no class
  and have no hold cell.
- ``hold-cells`` reads the flow's extraction, which reads the worst end 1.8
  ps (route-C3) and 3.0 ps (route-D1) better than sign-off.
