Metal-only fix of release 1.5
=============================

Release 1.5 is release 1.4 with two changes of function, wired from
release 1.4's spare cells in metal and vias alone: a ``DOUBLE`` write to
``ERR_INJECT`` with bit A equal to bit B is answered ERROR and ignored, and
``ID`` reads version 2, 0x5AC0_0002 (interface specification, section
Registers; design review W-18). The procedure is in the design plan
(section Metal-only fixes). This record gives the stage's runs, its
reports' lines, the slack through the new cells and the figures before and
after.

The stage
---------

``make fix`` (``eco/fix.mk``) copies release 1.4's synthesis results into
the variant ``base-fix`` and runs ``flow/metal_fix.tcl`` on release 1.4's
``6_final.odb`` (``base-spare``), then the finishing stage and the GDS. The
script reads ``eco/inject_double_gates.txt`` (23 gates in the spare
functions of ``eco/spare_mix.txt``), picks the nearest free spare cell of
each function in four passes, cuts and connects, routes only the nets
whose pins changed with every other wire held (the integration ECO's
``route_nets``, whose messages carry the prefix ``integration ECO:``),
checks that every other wire is as drawn, and stops on any router marker
after ten iterations or on any antenna violation. It writes
``fix_record.txt`` (take, cut, connect and route lines). The same recipe
writes the equivalence reference ``1_2_synth_fix.v``: the change
synthesized alone from ``eco/inject_double_reference.v`` and spliced into
release 1.4's reference by ``eco/reference_fix.py``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - fix-dev1
     - first gate file (21 gates; ID bits as XORs with the load term), on
       the database then in the development build's ``base-spare``
     - route 120 4 2 0, 7 minutes; that database was spare-full1's failing
       one (45 held nets shorted to spare flops' pins), not release 1.4's
   * - fix-dev1-logic, fix-dev1-layout
     - sign-off of fix-dev1, logic checks and layout checks apart
     - rtl passes against the patched RTL (780 s). equiv against a fresh
       synthesis leaves seven SEC-DED and tag write-data registers
       undecided (W-14). equiv against the spliced reference fails on
       ``ahb_hrdata[0]`` and ``[1]`` only: the XOR form of the ID bits
       differs from the reference's multiplexer on state codes that the
       AHB state machine never reaches. frozen failed on spare cells named
       in the except list, which sign-off refuses as matching no change.
       lvs and routing failed on the wrong start database
   * - fix-dev2
     - the start database replaced by release 1.4's (rel14's
       ``6_final.odb``, md5 473adda8dd11 at its head)
     - stopped by hand after the route (120 4 2 0, 8 minutes), since the
       ID gates were rewritten
   * - fix-dev3
     - ID bits as ``id_bit_0 = NOR(NOT D0, id_load)`` and ``id_bit_1 =
       NAND(NOT D1, NOT id_load)`` on the register's old D, with a NAND of
       the ID-read term and the fabric reset (23 gates); the reference
       module matches them; except list of nets only
     - route 162 15 12 6 2 1 1 1 1, then stopped: one M2 short left between
       ``fix_differ_3`` and the clock leaf net
       ``clknet_1_1__leaf_u_tag_array.gen_row[54].row_clk``, whose held M2
       wire runs along the Y pin of ``spare_51_xor2_0`` (W-19)
   * - fix-dev4
     - ``avoid spare_51_xor2_0`` in the gate file; ``differ_3`` takes
       ``spare_54_xor2_0``
     - route 131 11 5 0 (4 minutes), stage 10.6 minutes; 23 spare cells,
       56 nets routed
   * - signoff fix-dev4
     - ``signoff run signoff/tamarack_sac_fix.toml`` on fix-dev4's
       database, CPUs 8 to 14, 7 jobs
     - 31 minutes: 27 passed, design failed on ``bench/runs`` (13 runs, at
       most 12), record failed (no row before ``--record``). Hence the
       ``inject_double`` cases moved to the end of the errors run
       (``+with_inject_double``). bench and gatesim ran the 13 runs read at
       the start, ``inject_double`` among them: all pass on the RTL, and on
       the synthesized and the final netlist from three random starts and
       from all ones. lvs: 0 shorts, 0 of 74,382 nets open; frozen: 0
       changes on every kept item and layer, 0 except names unmatched
   * - fix-equiv-fresh4
     - ``make fix-equiv-fresh`` on fix-dev4's database: equiv against a
       fresh synthesis of the patched RTL (``base-fix-rtl``)
     - fails, the listed miss: 7 of 14,048 registers undecided
       (``u_key_array.u_dec.parity_error_q``, ``syndrome_q[0]`` to
       ``[2]``, ``u_tag_array.tag_wdata_q[54]`` and 2 more), 94 s (W-14)
   * - im-cold
     - ``make inject-mutants`` from an empty work folder, 4 threads
     - six Verilator builds of 73 to 80 s; the unmutated design passes
       ``+test=inject_double +version=2`` and all five mutants of the new
       term (comparison dropped, inverted or narrowed to six bits, DOUBLE
       dropped or inverted) fail it, 2.6 minutes; the self-test on the
       workload run, which writes no ``ERR_INJECT``, fails with 0 of 5
   * - im-errors
     - ``scripts/inject_mutants.py`` with the errors run and the cases
     - the unmutated design passes (7.2 s), all five mutants fail
   * - fix-paths on signoff fix-dev4
     - ``make fix-paths`` with the kit's Liberty and the first path group,
       then with sign-off's Liberty list and the least slack of every group
     - the first form read +8,080.7 ps for the shift-mode setup through the
       ID gates, the second +681.3 ps, as sign-off's own worst shift setup
       (table below)

The stage's lines
-----------------

fix-dev4 (``make fix``, 8 threads on CPUs 0 to 7)::

    metal fix: 23 gates (0 min)
    metal fix: spare_51_xor2_0 avoided
    metal fix: 23 spare cells taken, 56 nets to route (0 min)
    integration ECO: router violations per iteration: 131 11 5 0 (4 min)
    metal fix: done in 5 min

The record has 23 take lines, 47 cut lines and 70 connect lines. 44 cuts
take spare inputs off their groups' tie nets; three move design pins:
``place11550/A`` (the buffer of ``u_ahb_regs.command_error``) onto
``fix_refused``, and the D pins of ``ahb_hrdata[0]`` and ``[1]`` off
``_014890_`` and ``_014889_`` onto ``fix_id_bit_0`` and ``fix_id_bit_1``.
The 56 routed nets are the 23 new nets, 15 design nets that the gates join,
the 3 nets that the moved pins left, ``u_ahb_regs.command_error`` among
them, and 15 tie nets of the eight groups; they are sign-off's except list.

Slack through the new cells
---------------------------

``make fix-paths`` on sign-off fix-dev4's layout, parasitics and Liberty,
and again on rel15-fix's (fix-paths-rel15, the same table to the last
digit; ``excerpts/fix-paths-rel15.txt``): worst setup and hold through each
taken cell's output, in ps:

.. list-table::
   :header-rows: 1

   * - cells (gates)
     - setup func SS / TT / FF
     - setup shift SS / TT / FF
     - hold SS / TT / FF (both modes)
   * - XORs, NORs and NANDs of the comparison (``differ_*``, ``same_*``,
       ``double_6``, ``differ_low``, ``differ_high``, ``double_same``)
     - +212.2 / +470.1 / +618.4 at least
     - +9,056.2 / +9,314.1 / +9,462.4 at least
     - +239.3 / +174.9 / +132.9 at least
   * - ``inject_write`` (``spare_45_nor2_1``)
     - +121.9 / +422.0 / +593.1
     - +8,965.9 / +9,266.0 / +9,437.1
     - +214.8 / +153.9 / +115.2
   * - ``refused_n``, ``refused`` (``spare_45_aoi22_0``, ``spare_45_inv_1``)
     - **+10.1** / +358.6 / +550.9
     - +8,854.1 / +9,202.6 / +9,394.9
     - +214.8 / +153.9 / +115.2
   * - ``id_load_n``, ``id_load`` (``spare_57_nand2_0``, ``spare_57_inv_0``)
     - +714.8 / +858.4 / +935.5
     - +8,214.8 / +8,358.4 / +8,435.5
     - +77.5 / +52.5 / +34.0
   * - ``id_old_0_n``, ``id_bit_0`` (``spare_57_inv_1``, ``spare_57_nor2_0``)
     - +579.6 / +770.3 / +874.2
     - +718.2 / +843.9 / +910.9
     - +101.9 / +69.4 / +48.7
   * - ``id_old_1_n``, ``id_bit_1`` (``spare_51_inv_0``, ``spare_57_nand2_1``)
     - +681.3 / +820.1 / +896.8
     - +681.3 / +820.1 / +896.8
     - +77.5 / +52.5 / +34.0

The refused write's path is the block's worst setup path at SS, +10.1 ps
(sign-off fix-dev4, ``timing/func/SS/setup.rpt``): from
``u_cdc.command_index[1]`` through the command-error decode ``_100409_``,
then the new AOI22 and inverter, to the command-error buffer
``place11550`` and on to the enable of ``base_low``'s clock gate. In release
1.4 the same path had +153.9 ps (an OpenSTA session on rel14-spare's layout,
parasitics and Liberty). The fix adds 144 ps to it: ``_100409_`` now drives
9.5 fF of wire to group 45 instead of 1.1 fF to the buffer (+53 ps), the
AOI22 and the inverter take 77 ps, and the buffer sees the inverter's
slower edge. The picking cost weighs every pin that a gate joins alike, so
``refused_n`` and ``refused`` went to group 45, between the comparison
(groups 50 and 55) and the decode, where fix-dev3 had put them in group 29
beside the decode. The requirement (no violation, TNS 0) holds; a pick
that weighs the command-error input would win most of the 144 ps back and
is left to the next fix (open item in the README).

The ID gates' shift-mode paths are the crossings' 1,111 ps bound from
``u_cdc.response_error`` to ``ahb_hrdata``; their worst, +681.3 ps at SS
through ``id_bit_1``, is the block's worst shift-mode setup.

Before and after
----------------

Sign-off's figures of release 1.4 (rel14-spare) and of release 1.5
(signoff fix-dev4, and rel15-fix on the release build's database, which is
byte-identical to fix-dev4's and gave every figure alike but the RTL
simulation time); slack in ps, TNS 0 wherever the worst slack is positive.
The worst paths of rel15-fix are in ``excerpts/rel15-fix_worst_paths.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (rel14-spare)
     - release 1.5 (fix-dev4, rel15-fix)
   * - setup func SS / TT / FF
     - +14.784 / +174.836 / +253.354
     - +10.095 / +174.326 / +253.905
   * - setup shift SS / TT / FF
     - +759.556 / +871.577 / +934.187
     - +681.291 / +820.142 / +896.794
   * - hold func and shift SS / TT / FF
     - +25.545 / +14.836 / +6.144
     - +25.685 / +15.221 / +6.479
   * - TNS, setup and hold, every corner and mode
     - 0
     - 0
   * - clock-pin slew at TT, worst
     - 36.73 ps
     - 36.73 ps
   * - port-register skew, clk_core SS
     - 47.1
     - 47.2
   * - mean clk_core arrival SS / TT / FF
     - 387.7 / 281.1 / 222.3
     - 387.8 / 281.2 / 222.4
   * - worst slew at SS, capacitance
     - 276.3 ps, within the Liberty limits
     - 276.3 ps (``_065279_/B``), 0 over capacitance
   * - placed cells, cell area
     - 73,699, 11,282.6 um2
     - 73,699, 11,282.6 um2
   * - cells added, removed, resized, moved against the start
     - 780, 0, 0, 0 (against release 1.3)
     - 0, 0, 0, 0 (against release 1.4)
   * - nets routed against the start
     - 123 (against release 1.3)
     - 56 (against release 1.4)
   * - wire length, vias
     - 758,138 um, 879,979
     - 759,161 um, 880,657
   * - leakage at SS, power at SS on the workload
     - 0.927 mW, 44.04 mW
     - 0.927 mW, 44.04 mW
   * - static IR drop VDD
     - 2.62%
     - 2.62%
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass (0 of 74,382 nets open, 0 shorts)
   * - coverage, mutants
     - 100% and 100%; 30 of 30, 19 of 20
     - 100% and 100%; 30 of 30, 19 of 20

The setup loss at SS func is the refused write's path (above). The shift
mode's worst setup is now the crossing bound through the ID gates, which
release 1.4's ``ahb_hrdata`` paths met with more room. The clock tree is
held: the arrivals move by 0.1 ps through the coupling of the new wires,
and the hold reserve at FF grows by 0.34 ps.

The mask data
-------------

``make check-gds-diff`` (``scripts/check_gds_diff.py``, KLayout's XOR
tiled on three threads), release 1.5's GDS against release 1.4's in
fix-dev4's build, 245 s; its self-test on a copy with one standard cell
moved by three sites fails as it must (223 s)::

    DIFF  19/0 M1 drawing: XOR 0.0099 um2 in 56 polygons, 0 texts
    DIFF  20/0 M2 drawing: XOR 3.9704 um2 in 401 polygons, 0 texts
    DIFF  21/0 V1 drawing: XOR 0.0512 um2 in 158 polygons, 0 texts
    DIFF  25/0 V2 drawing: XOR 0.2242 um2 in 692 polygons, 0 texts
    DIFF  30/0 M3 drawing: XOR 9.7677 um2 in 462 polygons, 0 texts
    DIFF  35/0 V3 drawing: XOR 0.1261 um2 in 292 polygons, 0 texts
    DIFF  40/0 M4 drawing: XOR 7.9095 um2 in 201 polygons, 0 texts
    DIFF  45/0 V4 drawing: XOR 0.0668 um2 in 116 polygons, 0 texts
    DIFF  50/0 M5 drawing: XOR 3.7603 um2 in 77 polygons, 0 texts
    DIFF  55/0 V5 drawing: XOR 0.0292 um2 in 38 polygons, 0 texts
    DIFF  60/0 M6 drawing: XOR 1.6539 um2 in 20 polygons, 0 texts
    DIFF  65/0 V6 drawing: XOR 0.0020 um2 in 2 polygons, 0 texts
    DIFF  70/0 M7 drawing: XOR 0.0775 um2 in 1 polygons, 0 texts

The M1 differences are the V1 cuts' landing pads of the new wires; no wire
runs on M1. No layer below M1 differs, so release 1.5 takes new masks for
M1 to M7 and V1 to V6 only.

The spare set
-------------

``make check-spares-fix`` (``scripts/check_spares.py --taken``) on
fix-dev4's DEF lists the 23 taken cells with their groups and gates, holds
their pins to the record's connect lines and every unused spare to its tie
nets, and reports::

    spare groups: 60; cells: sdff 60, inv 120, buf 60, nand2 120, nor2 120, xor2 60, aoi22 60, oai22 60, tielo 60, tiehi 60, 780 in all
    largest distance from a standard cell to a whole unused group (52 of 60 groups): 67.80 um, at the cell centred at 107.33 124.61 um (72919 standard cells)
    SPARE CHECK PASSED

The new nets of the fix (``fix_*``) over the macros, drawn by
``scripts/layout_image.tcl`` with ``VIEW=fix``:

.. image:: fix_nets.png
