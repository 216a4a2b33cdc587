ECO 1 on route-E1 (release 1.2)
===============================

ECO 1 adds the copy error answers and COPY_ERRORS (*Dhole-IRE
specification*, ECO 1) to route-E1's routed database. The stage
``flow/eco1.tcl`` reads ``build/flow/9_final.odb``, builds the patch netlist
from ``eco/patch.sv`` into it, and routes and repairs it in two rounds. Each
trial below started again from the same database, so only the patch and the
stage changed between them. The flow's figures are on its own extraction at
SS (setup) and FF (hold).

A metal-only ECO was not possible. The block has no spare cells, and the
change needs 34 new flops.

Trials
------

eco1-A put a two-input mux (AO32) in front of each changed answer register,
with the released next state on one side and the new value on the other.
The read decode of the configuration answer arrives 1,086 ps into the
slow-corner cycle, and the mux added 66 ps on top:

::

    1085.9 ^ _077353_/Y (OAI22x1_ASAP7_75t_R)
    1152.4 ^ eco1_cell_310_/Y (AO32x1_ASAP7_75t_SL)
    1155.5 ^ u_config.cfg_drs_data[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
     -22.9   slack (VIOLATED)

Repair of the new cells alone left -24.6 ps at 27 ends. On a read of index
14 the released logic already gives data 0 and opcode Err, and on a read of
ID the released value, so eco1-B sets or clears each changed bit with one
two-input gate after the released next state. The patch netlist is now
synthesized with those inputs 90 ps before the edge, so that they get the
last gate. Setup repair first sized and buffered the new cells, and then let
released cells on the paths that still missed 30 ps change threshold
flavour, which keeps their footprint, pins and wires. That reached +32.8 ps
with 8 released cells swapped. A trial sign-off of eco1-B passed frozen,
slack (+35.9 ps at SS, +4.6 ps at FF), routing, drc, lvs, power and ir, and
failed electrical:

::

    fail port_buffers: 4 ports meet logic with no buffer or pad between:
         rp_ndr_opcode[0], rp_ndr_opcode[1], rp_ndr_opcode[2], rp_ndr_tag[11]

Those four ports reach their input buffers through a hold buffer, and the
stage took a port's net as its tap whenever the port did not drive a plain
buffer. eco1-C taps the output of the hold buffer as well. It ended at
+27.0 ps, on the write count's carry chain, which the patch's synthesis at
943 ps had built as a ripple across 14 gates, with its flops 37 ps apart on
two leaves:

::

     303.6   clock network delay (propagated), u_config.copy_write_errors[0]
    1173.3 v u_config.copy_write_errors[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
      27.0   slack (MET)

eco1-D synthesizes the patch at 743 ps, 200 ps short of the block's period,
which gave 245 cells instead of 256 and ends at +30.7 ps with no released
cell swapped. Its worst path is a released one, the same path that route-E1
read at +31.2 ps in the flow and +45.0 ps at sign-off.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup after the patch (ps)
     - Setup after repair (ps)
     - Hold (ps)
     - Cells added
     - Released cells swapped
   * - eco1-A
     - AO32 mux ahead of each answer register
     - -308.2 (60 ends)
     - -24.6 (27 ends)
     - +7.1
     - 267
     - none allowed
   * - eco1-B
     - one gate after the released next state, threshold swaps
     - -206.6 (32 ends)
     - +32.8
     - +7.1
     - 266
     - 8
   * - eco1-C
     - port taps behind hold buffers
     - -218.0 (32 ends)
     - +27.0
     - +7.1
     - 267
     - 5
   * - eco1-D
     - patch synthesized at 743 ps
     - -10.9 (1 end)
     - +30.7
     - +7.1
     - 272
     - 0

The stage of eco1-D is the one that ``make`` runs. Its scan insertion put 23
new flops into chain 5 and 11 into chain 6, so the longest chain grows from
894 to 917 flops. The scan flush passes through all 17 chains, the reset
check passes on the patched RTL and on the ECO netlist, and the rule report
of the ECO's DEF has no violation (30,318 padded cells, no clock shape off
M5 and M6, none of 38,357 M7 shapes on a reserved track).

Power
-----

Release 1.1's power target (lower than release 1.0's 56.315 mW) does not
hold on eco1-D, which draws 56.376 mW, 0.070 mW more than route-E1. From
sign-off's power report by instance, the 34 new flops take 0.0435 mW, the
other new cells 0.006 mW, the clock leaves that now drive them 0.013 mW
more, and the rerouted nets the rest. Two further layouts were tried:

- eco1-G gates the clock of all 34 new flops with one clock gate
  (ICGx4), enabled on an error answer, START or reset, because the counts
  and the flags hold their value in every other cycle. Its trial sign-off of
  power, slack and electrical gave 56.323 mW, +37.4 ps at SS and +4.6 ps at
  FF, and the frozen check failed only on the new gate, which its
  configuration did not list. It is still 0.008 mW above release 1.0.
- eco1-P adds to eco1-G the router's power recovery on released cells,
  limited to cells of matching footprint. It resized 2,211 cells, 1,546 of
  them to other widths, and the fill's placement check then found 497
  overlaps, so the released placement cannot keep it.

Neither was taken into the release, which would have needed another whole
run. The miss stands in ``signoff/pending`` (row ``release-targets``) with
eco1-G's figure as the best one. Only a power recovery that swaps threshold
flavours alone, or a block-level change, could take back the rest.

Hold cells
----------

``make eco-hold-cells`` counts 2,392 hold cells in eco1-D against 2,384 in
route-E1. The ECO's repair added 5 at the port inputs and 3 at scan inputs:

.. list-table::
   :header-rows: 1

   * - Class
     - route-E1 cells
     - eco1-D cells
   * - macro write data
     - 1
     - 1
   * - macro address
     - 1
     - 1
   * - port inputs
     - 2,107
     - 2,112
   * - scan inputs
     - 253
     - 256
   * - register to register
     - 22
     - 22
   * - total
     - 2,384
     - 2,392

Sign-off of eco1-D
------------------

The whole run of release 1.2 (run record *Whole sign-off run of release
1.2*) signed eco1-D off in ``dhole_ire_eco1``, whose frozen check starts
from route-E1's final DEF::

    PASS  frozen       9 of 9 items passed
            note: clock_tree: frozen.except allows 34 changes
    cells_added=272 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=585
    SIGNOFF PASS dhole_ire_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Ports, pins, pin order, outline, placement and the M8 and M9 grid are
unchanged. The clock tree differs only by the 34 new sinks, which the
configuration lists. The equivalence check proves the final netlist equal
to the resynthesized patched RTL, and the rtl check to the patched RTL.

Worst paths at sign-off, route-E1 against eco1-D::

    route-E1  setup/func/SS  +45.0 ps  u_ingress.u_rwd_skid.out_valid -> u_steer.s_old_way[2]
    eco1-D    setup/func/SS  +44.5 ps  u_ingress.u_rwd_skid.out_valid -> u_steer.s_old_way[2]
    route-E1  hold/func/FF    +4.6 ps  u_steer.e_data[392] -> u_copy_buffer.g_slice[6].u_slice.u_macro
    eco1-D    hold/func/FF    +4.6 ps  u_steer.e_data[392] -> u_copy_buffer.g_slice[6].u_slice.u_macro

The worst setup path is a released one. The register at its start now also
drives the patch's copy of the CfgRd condition, which is the likely cause
of the 0.5 ps. That was not traced. The ECO's own endpoints were timed again with sign-off's parasitics
and constraints in a session of their own: at SS the worst setup is
+57.9 ps (``u_config.cfg_drs_data[28]``, through the released read decode
and the patch's OR gate), and at FF the worst hold is +19.9 ps
(``u_response.copy_write_error``, from the ``rp_ndr`` ports).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-E1
     - eco1-D
   * - Setup, func at SS
     - +45.0 ps
     - +44.5 ps
   * - Hold at FF
     - +4.6 ps
     - +4.6 ps
   * - Setup, shift at SS
     - +4,317 ps
     - +4,303 ps
   * - Power
     - 56.306 mW
     - 56.376 mW
   * - Cell area
     - 9,691.9 µm²
     - 9,725.0 µm²
   * - Wire length
     - 562,294 µm
     - 566,921 µm
   * - Placed instances, taps and macros
     - 66,677
     - 66,949
   * - Hold cells
     - 2,384
     - 2,392
   * - Timed endpoints
     - 62,960
     - 63,097
   * - Clock slew at TT
     - 31.2 ps
     - 40.9 ps
   * - DRC stock markers
     - 27,011
     - 27,648
   * - Static IR drop
     - VDD 2.36%, VSS 2.31%
     - VDD 2.36%, VSS 2.31%

The clock slew rose by 9.7 ps, on ``u_sequencer.watermark[24]``, whose leaf
(``clknet_leaf_65_core_clk``) took 12 of the new flops and now drives 26
clock pins. It stays under the limit of 60 ps. Not checked:
the hold correlation of the ECO's extraction against sign-off's, and the
ECO's paths at TT.
