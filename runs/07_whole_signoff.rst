Whole sign-off run on route-D1 (release 1.0)
============================================

A fresh clone of commit ``5ae6320`` was built to GDS with ``make gds
final-picture`` (17:19 to 17:27), and ``make signoff SIGNOFF_FLAGS=--record``
then ran the whole sign-off command and the project's own checks on it
(17:28 to 19:06). The second make call found the build current and rebuilt
nothing. The layout is route-D1: the netlist and floorplan of route-C3 with
the hold repair of the hold-cell record. Its final DEF and netlist are byte
for byte those of the two earlier builds of the same flow that the hold-cell
record reports on. ``make handoff``, ``make hold-cells`` and ``make
hold-correlation`` ran on the same checkout while the command ran, and only
read the layout.

The verdict was SIGNOFF PASS::

    SIGNOFF PASS dhole_ire: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - function
     - design, bench (12 runs), coverage (900 of 900 lines, 417 of 417
       branches), mutants (29 of 30, 19 of 20 in control) and gatesim (every
       run on both netlists from three random starts and all ones) pass
   * - logic
     - size (52,080 cells in synthesis), equiv, rtl, structure and crossings
       pass
   * - layout
     - placement (56.6% utilization), macros, grid, routing, power
       (56.3 mW, 40.1 mW of it in the macros) and ir (VDD 2.36%, VSS 2.31%)
       pass; antenna N/A, the kit has no antenna rules
   * - decks
     - drc passes (27,183 markers, all in 15 rules that stock blocks break
       too, on 50 of the die's 247 windows), lvs passes
   * - timing
     - corners, parasitics, slack (36 of 36), electrical (13 of 13), clocks,
       sdc, constrained and exceptions pass
   * - project
     - lock and goals pass, the locked die area among them (23,091.45 µm²
       against 23,091 to 23,092); record wrote 17 figures to
       ``runs/signoff.csv`` (N/A in the recording run)

Timing lines from the report::

    setup/func/SS   0.036123 ns, u_sequencer.rewrite_pending$_DFFE_PP_/QN to u_sequencer.copy_write_way[1]$_DFFE_PP_/D
    hold/func/FF    0.002306 ns, u_steer.e_data[315]$_DFF_P_/QN to u_copy_buffer.g_slice[4].u_slice.u_macro/wdata_in[59]
    setup/shift/SS  4.3264 ns, core_rst_n to u_sequencer.issue_lead[15]$_DFFE_PP_/D
    hold/shift/FF   0.002306 ns, the same macro input as in func
    port_skew/func/SS/core_clk  0.010971 ns (at most 0.04715), 0 of 3870 port registers over

The worst hold path is a macro write-data input with no hold cell. The flow
read it at +5.3 ps with its own extraction, 3.0 ps more than sign-off, within
the 4.2 ps that separates the two extractions at any endpoint near hold.

.. list-table:: Against the whole run on route-C3
   :header-rows: 1

   * - Figure
     - route-C3
     - route-D1
   * - Setup, func at SS
     - +28.4 ps
     - +36.1 ps
   * - Hold at FF
     - +9.0 ps
     - +2.3 ps
   * - Cell area (without macros)
     - 10,176 µm²
     - 9,732 µm²
   * - Power
     - 57.1 mW
     - 56.3 mW
   * - IR drop, VDD and VSS
     - 2.37%, 2.31%
     - 2.36%, 2.31%
   * - Wire length
     - 559,512 µm
     - 552,120 µm
   * - Mutants, all and control
     - 28 of 30, 16 of 20
     - 29 of 30, 19 of 20

The project's own checks that follow in ``make signoff`` all passed on the
final netlist and DEF: the scan flush (17 chains, 1,853 shift cycles), the
four-state reset check on the RTL and the netlist, the rule report (0 of
36,669 M7 shapes on reserved tracks, 0 clock shapes off M5 and M6, 30,236
padded cells with none too close) and the SLVT share (8.2% of 62,462
instances). The rule report had been written by ``make handoff`` a few
minutes earlier from the same DEF, so the call in ``make signoff`` found it
current and printed nothing.

The timing audit behind sdc, constrained, exceptions and clocks took 5,849 s
of the run.

Hand-off views
--------------

``make handoff`` wrote every view (GDS, netlist, LEF, Liberty at SS, TT and
FF, SPEF, the func and shift SDC and the rule report). The LEF check failed
on the router's own abstract and passed on the one handed over::

    dhole_ire_bloated.lef: 1 shapes on M7, 1 on a reserved track
      obstruction at x 0.000..124.308, y 0.000..185.760 covers 648 tracks from 0.016 to 124.240
    dhole_ire.lef: 648 shapes on M7, 0 on a reserved track

Each Liberty view, read back into the open timer, against the block's own
timing of the same arc (ps)::

    Corner  Edge   Port                Check  Block    Model    Gap
    SS      west   ha_rwd_byte_en[10]  setup  196.89   196.89   -0.00
    SS      west   ha_rwd_byte_en[10]  hold   121.97   121.96   -0.00
    SS      east   rp_req_ready        setup  116.20   118.05   +1.84
    SS      east   rp_req_ready        hold    34.13    34.13   -0.00
    SS      south  scan_in[7]          setup  416.55   416.55   -0.00
    SS      south  scan_in[7]          hold    70.19    70.19   +0.00
    TT      west   ha_rwd_byte_en[10]  setup  314.37   314.36   -0.01
    TT      east   rp_req_ready        setup  210.33   211.78   +1.45
    TT      south  scan_in[7]          hold    39.63    39.63   -0.00
    FF      west   ha_rwd_byte_en[10]  hold    47.56    47.56   -0.00
    FF      east   rp_req_ready        setup  258.26   259.68   +1.42
    FF      south  scan_in[7]          hold    20.96    20.96   +0.00
    readback: 18 arcs, largest gap 1.84 ps against a limit of 5.00 ps, PASS

Twelve of the 18 lines are shown. The east setup arc reads looser from the
model at every corner. On route-C3 its worst path ran through the CON to SN
arc of a full adder (FAx1), which the open timer drops when it reads the
cell library, and the model writer most likely drops it too. That cause is
not proven on route-D1.

Not checked
-----------

* DRC ran on 50 of the 247 windows that the command draws.
* LVS traces the GDS's metal and vias to the cells' pins; ASAP7 has no LVS
  deck, so no device was extracted. The macros are black boxes.
* The macros' power is what their Liberty gives plus the 2 mW each that the
  configuration adds, so power and IR drop are estimates.
* Paths that touch the macros use their typical-only timing views.
* The readback limit of 5 ps was set after the first gap seen (4.3 ps on
  route-C3).
