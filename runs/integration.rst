Integration ECO
===============

Release 1.1 is an ECO on the routed and signed-off database of release 1.0
(``base-eco``), which ``make`` still builds unchanged from commit a1d3929's
RTL and scripts. It answers what a chip integrator sends back from the
hand-off: the nine gated outputs' clock-to-output in the timing model, a hold
reserve for flat timing at the chip, and the cell-inserting ECO that did not
route clean.

Cause
-----

Each valid and ready output was its flop ANDed with the domain's synchronized
reset, which reaches the gate at the end of a buffer tree. The timing model
keeps the longest path of each arc, so the chip's hold check on these outputs
was optimistic by up to 193.6 ps at FF and 328.2 ps at SS (``axi_rready``,
views-rel4). Hold at FF was +3.5 ps, while flat timing at a top reads hold
inside a block 4 to 6 ps worse than the block alone. The swap step of release
1.0 read port-path hold at FF up to 8.6 ps below sign-off, because its
session loaded two corners (W-8), and the cell-inserting step left 21 to 54
router violations (W-9).

Change
------

The RTL change, ``eco/output_resets.patch``, gives each of the eight
core-domain outputs a ``sac_reset_sync`` of its own and keeps the
synchronizers apart in synthesis. ``make integration-synth`` synthesizes the
patched copy for sign-off's equivalence checks. The layout change is made by
``flow/integration_eco.tcl`` on the routed database:

* 16 synchronizer flops beside the output flops, on the output flop's clock
  leaf, each first stage with a tie cell, each second stage driving the gate
  through a copy of the output flop's own inverter and buffer chain. The
  test-mode bypass of the RTL is realized as an asynchronous set of the
  second stage from ``NAND(test_mode, rst_core_n)``.
* Where release 1.0's synthesis shares an output's gate with logic inside
  (``axi_arvalid``, ``axi_rready``, ``axi_awvalid`` and ``axi_bready``), that
  gate keeps the domain's reset and the port gets a copy of it on the new
  synchronizer (int-eco-11; section Equivalence with the patched RTL).
* ``ahb_hreadyout``: the fabric synchronizer's mux and the output's AND gate
  become one OA211 gate.
* Threshold swaps for hold, found at FF and judged for setup at SS and TT in
  both modes, one corner and mode a session with sign-off's libraries.
* A BUFx2 delay buffer (R flavour) ahead of each endpoint left under +6 ps.
* New cells on free filler sites with two free sites to other new cells, no
  placed cell moved; the touched nets and the nets over new cells are routed,
  every other wire is held as a special wire and compared afterwards.

The swap sessions agree with sign-off (run int-swap-ff at FF, func):

::

    integration timing: setup 253.13 ps, hold 3.47 ps, 4 endpoints under the hold margin

against ``hold_slack_func_FF_ns 0.003468`` in rel4-full. The six swaps
(``fill_data[201]``, ``[209]``, ``[226]``, ``[227]``, ``install_key_q[86]``
and ``[100]``, L to R) were kept by all four setup sessions, with at least
470 ps of setup through each swapped flop at SS. Four endpoints had no swap
(``scan_in[5]``, ``[8]``, ``[9]`` to their first flops, and key way 1's
``wd_in[98]``, whose flop is R already) and got delay buffers.

Routes
------

.. list-table::
   :header-rows: 1
   :widths: 12 40 8 32 8

   * - run
     - placement and nets
     - nets routed
     - router violations per iteration
     - left
   * - int-eco-1
     - one free site beside new cells, the shared drivers BUFx4 in the top rows, then 10 um lower
     - 82
     - DRT-0218: the guides miss the output pins of the two BUFx4 drivers of the long reset and set nets, at both places
     - -
   * - int-eco-2
     - one free site, BUFx3 drivers
     - 107
     - 441 63 35 18 18 16 16 16 16
     - 16
   * - int-eco-3
     - two free sites
     - 120
     - 574 61 40 16 15 15 9 9 9 9 9
     - 9
   * - int-eco-3c
     - three free sites
     - 130
     - 731 109 69 14 13 12 12 9 9 9 9 9
     - 9
   * - int-eco-4d
     - two free sites, clear sites first for every cell
     - 91
     - 421 75 26 11 11 9 9 9 9 9
     - 9
   * - int-eco-4
     - two free sites, the held nets named by int-eco-3 routed again
     - 125
     - 643 65 37 17 17 5 5 5 5 5
     - 5
   * - int-eco-5
     - int-eco-4 again, with the script split into the ECO, its procedures and the repair round
     - 125
     - 643 65 37 17 17 5 5 5 5 5
     - 5
   * - int-repair-5
     - the 8 nets of int-eco-5's violations routed again in a session of its own
     - 8
     - 47 17 7 7 6 6 5 5 5 5 5
     - 5
   * - int-eco-6
     - int-eco-5 with the failing cells kept 3 um from their sites (``eco/placement_hints.txt``)
     - 119
     - 583 70 35 6 6 1 1 1 1 1
     - 1
   * - int-repair-6
     - the 2 nets of int-eco-6's violation routed again
     - 2
     - 35 15 5 1 1 1 1 1
     - 1
   * - int-eco-6s
     - int-eco-6, and a site counts as clear only with no wire in the rows above and below either
     - 172
     - stopped at 9 in iteration 8 (int-eco-6 was better)
     - 9
   * - int-eco-7a
     - int-eco-6 with the delay buffer of ``gen_row[80].leaving_q[3]`` kept from its int-eco-6 site
     - 122
     - 679 91 38 2 2 0
     - 0, but 27 overlaps
   * - int-eco-7
     - int-eco-7a with the orientation of new cells set before their location
     - 122
     - 700 87 43 3 3 0
     - 0
   * - int-eco-7m
     - int-eco-7 through ``make integration``, from sign-off's extraction and the timing sessions on
     - 122
     - 700 87 43 3 3 0
     - 0

A run that cleared the nets over new cells in the rows above and below as well
(int-eco-3b, about 10 nets a cell) was stopped during placement. The five
violations of int-eco-5 stayed at the same places through its repair round:
M1 and M2 spacing and shorts at the pins of new cells next to the
``context_valid`` flop (121.2, 4.5 um), at a tie cell beside the
``context_out`` clock leaf (71.5, 8.1 um) and at the delay buffer beside
``gen_row[80].leaving_q[3]`` (188.7, 84.5 um). They come from the new cells'
access points, which are copied from placed cells of the same pattern, against
the pins and wires of their neighbours, so rerouting alone does not move them.
``eco/placement_hints.txt`` keeps those cells 3 um from the sites where they
failed, and ``eco/route_hints.txt`` routes again with the edits the held nets
that int-eco-3 named. With them, int-eco-6 left one M1 spacing violation at
the delay buffer ahead of ``gen_row[80].leaving_q[3]``'s scan input.

int-eco-7a routed clean, but ``check_placement`` found 27 new cells
overlapping their neighbours. The script set each cell's location before its
orientation, and the mirrored orientation of every other row flips a cell
about its origin, so those cells sat one row below the site that was chosen
and checked. Every run before int-eco-7 had the fault, which explains part
of their violations at the pins of new cells. The script now sets the
orientation first and fails if a cell's box is not where it was placed.
int-eco-7 routed clean in 11 minutes, and ``make integration`` gave the same
route (int-eco-7m). The repair round's untouched-net check failed on its own state file
in int-repair-5 (bus-bit net names lost their escapes when read back), which
was fixed before the release runs.

Sign-off of int-eco-7
---------------------

``signoff run signoff/tamarack_sac_integration.toml -D variant=base-integration-h``
(run int-full, 8 jobs, in the working checkout on int-eco-7's database after
the finishing stage) passed every timing and layout check that it reached
but two:

::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 24 pins over; worst gen_axi_rst[3].u_rst.second_stage$_DFF_PN0_/RESETN 0.8008 ns (at most 0.32)
    PASS  slack        39 of 39 items passed
    FAIL  frozen       19 of 21 items passed
          fail logic: 261 changes: ahb_hreadyout (its logic differs from int_hreadyout_gate.Y on), ...
          fail listed: 72 frozen.except names that match no change: FILLER_467_2442, ...
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed

* Slew: the new reset and set nets run from one BUFx3 near the core
  synchronizer to the 16 clear and 8 set pins of the output synchronizers,
  about 350 um, and reach 0.80 ns at SS. ``repair_design`` on those two nets
  alone added 10 repeaters (int-eco-8), but the route then stopped with
  DRT-0218 on seven of them: the global route's guides missed their pins, as
  with the BUFx4 drivers of int-eco-1. int-eco-9 allows the resizer BUFx2
  only, and routed clean.
* Frozen: the logic item fails by design, since the ECO changes the function
  of the nine outputs' gates, and sign-off's ``equiv`` and ``rtl`` prove the
  result against the patched RTL instead. The configuration no longer keeps
  logic. The placement item does not count fillers, so the 63 fillers under
  new cells and the 8 rewired gates no longer stand under ``except``.

The other checks of int-full passed: design, bench (16 of 16 on the patched
RTL), coverage, gatesim (every run on the resynthesized patched RTL and on
the ECO's netlist, the ``model`` run with ``test_mode`` high among them),
size, structure, crossings, placement, macros, grid, routing, power, lvs,
corners, parasitics, slack, clocks, sdc, constrained, exceptions.

``equiv`` failed on 328 of 14,048 registers, all in the fill engine's request
and write-back logic (``arvalid_q``, ``axi_araddr``, ``wb_next_seq`` and the
like), with a few key and tag registers undecided behind them. The patched
RTL took the AXI4 handshakes from the gated ports, and so from the new
synchronizers, while the netlist of release 1.0 computes them from the flop
and the domain's reset, which the ECO leaves in place. The two differ only
while a synchronizer disagrees with the domain's, which a start from matching
states allows, so the bench on the ECO's netlist passed and the proof did
not. The patch now writes the handshakes with the domain's reset, as the
netlist has them (the reasoning of RC-3 holds: every flop behind a gate is 0
in the cycle between the two releases). The proof on the new patch has not
been run yet. ``frozen`` passed on the corrected configuration (int-frozen2,
20 of 20 items): 45 cells added, 1 removed, 6 resized by the swaps, none
moved, 121 nets routed again.

int-eco-9 ran int-eco-7 with BUFx2 repeaters on the two long nets: 10
repeaters, and the route of 132 nets ended clean (686 107 34 19 8 8 0, 14
minutes). Sign-off on it with ``--only electrical,slack,routing,clocks,placement``
(run int-j) passed slack, routing and placement, and electrical up to the
pending row that it made stale; the clock check had not ended when this was
written. Worst slacks from its reports, in ps:

=====  ========================  =====================
mode   setup SS / TT / FF        hold SS / TT / FF
=====  ========================  =====================
func   +14.7 / +174.7 / +253.3   +25.5 / +15.1 / +6.2
shift  +759.6 / +871.6 / +934.2  +25.5 / +15.1 / +6.2
=====  ========================  =====================

Release 1.0 had hold +13.6 / +8.1 / +3.5 ps (rel4-full), so every endpoint
now keeps the 6 ps reserve, at FF by 0.2 ps.

Equivalence with the patched RTL
--------------------------------

The proof failed three times before it was understood, each time with the
bench passing, since the two resets differ only while a synchronizer
disagrees with the domain's, which a start from matching states allows and a
simulation does not reach:

==============  ===============================================  ==========================================
run             patch and ECO                                    registers that differ
==============  ===============================================  ==========================================
int-full        handshakes inside on the gated ports             328 (address and write side)
int-equiv2      every handshake inside on the domain's reset     252 (read data, ``rready_q``, events)
int-equiv3      read side and events on the ports' gates         13 (``u_miss_table.entry_state``)
==============  ===============================================  ==========================================

The fan-out of the rewired gates in release 1.0's netlist gives the cause
(read on int-eco-9's database): the gate of ``axi_arvalid`` also drives the
fill-request event, that of ``axi_awvalid`` the write-back event, that of
``axi_rready`` the read-data logic and the read-error event, and the gate of
``axi_bready`` three gates of the miss table, because synthesis merged
``rd_ready_q`` into ``bready_q`` (both are 1 from the first cycle after
reset) and shared the gate for ``rd_req_ready``. Only some entries' logic
uses that gate, so no RTL of one signal describes the rewired netlist.

The ECO now leaves such a gate on the domain's reset and gives its port a
copy of the gate on the new synchronizer (``int_3_gate``, ``int_4_gate``,
``int_5_gate``, ``int_7_gate``), and the patch keeps every handshake inside
on the domain's reset. The logic inside is then release 1.0's, and only the
ports change.

On int-eco-11 (sign-off run int-full3, 7 jobs, working checkout) ``rtl``
passed: every register and output proved against the patched RTL but nine
SEC-DED and tag write-data registers, which rest on 64 random runs of 20,000
cycles, the same nine as in release 1.0's rel4-full. ``equiv`` against the
fresh synthesis of the patched RTL found no difference but left six of
those registers undecided::

    ERROR equiv        5 of 6 items passed, 754 s
          error registers: 6 of 14048 registers' next states are undecided: u_key_array.u_dec.syndrome_q[0], ...

The fresh synthesis pairs their XOR trees differently from release 1.0's
netlist (``syndrome_q[0]``: 6 of 67 XOR subtrees in common; ``syndrome_q[4]``,
which was proved, 36 of 63), and a SAT proof of two differently paired parity
trees of 68 inputs does not end. A run with patience 16 (int-equiv-p16) left
the same six. The reference of ``equiv`` is now release 1.0's synthesized
netlist with the patch's change made in it by ``flow/synth_eco.tcl``,
written apart from the layout ECO and with the RTL's test-mode mux rather
than the layout's asynchronous set. On int-eco-11 ``equiv`` then passed in
50 seconds (int-equiv-se). ``make integration`` writes that netlist as
``1_2_synth_eco.v`` of the ECO's results. The fresh synthesis is still made,
and shows the synchronizers kept apart (24 synchronizer flops).

The rest of int-full3 passed: 27 checks, among them frozen (20 of 20),
slack, electrical, clocks, routing, drc, lvs, gatesim (24 of 24), bench (16
of 16), coverage and mutants. record failed only because
``runs/signoff.csv`` had no row for the integration configuration yet.

int-eco-10 and int-eco-11
-------------------------

int-eco-10 ran the committed ECO through ``make integration`` (CPUs 8 to 14,
8 threads, 30 minutes). Its ``5_route.odb``, ``6_final.odb`` and
``6_final.v`` are byte-identical to int-eco-9's. Its record of changed nets
left out ``_015502_``, which int-eco-9's older record had listed as routed
although its wire came out as before; the ``[frozen]`` except list follows
the committed script's record.

int-eco-11 adds the ports' own gates (same CPUs and threads, 32 minutes for
the stage). They are placed after every other new cell, so the others take
the sites that they took before. The log::

    integration ECO: axi_bready through _100763_ (AND2x2_ASAP7_75t_SL), which drives 3 more pins inside and keeps the domain's reset; the port gets a gate of its own
    integration ECO: 150 nets touched (5 min)
    integration ECO: router violations per iteration: 735 111 63 10 7 7 0 (15 min)
    [INFO ANT-0002] Found 0 net violations.

It adds 59 cells (16 synchronizer flops, 8 tie cells, 8 inverters, 5 copied
chain cells, the OA211, 3 reset and set drivers, 4 delay buffers, 10
repeaters and the 4 port gates) besides 163 fillers in the gaps, removes 1
cell (``_100424_``) and 80 fillers, rewires 4 gates and routes 150 nets, 149
of them recorded with a changed wire.

Clock to output of the nine outputs
-----------------------------------

Flat timing of the views' check (``make views`` on int-eco-7, run views-int,
and on int-eco-12, the database of int-eco-11 rebuilt by ``make integration``
with the committed scripts, run views-int12), largest late less earliest
clock to output of either edge, in ps:

=================  =====================  ====================  ====================
output             release 1.0            int-eco-7             int-eco-12
                   (views-rel4) SS/TT/FF  (views-int) SS/TT/FF  (views-int12)
=================  =====================  ====================  ====================
``lookup_ready``   166.0 / 137.2 / 122.0  77.1 / 53.8 / 40.6    75.4 / 52.4 / 39.6
``release_ready``  115.6 / 99.7 / 89.4    43.6 / 29.9 / 22.8    40.9 / 28.0 / 21.1
``context_valid``  211.0 / 172.2 / 150.8  63.1 / 42.5 / 32.0    70.9 / 48.1 / 35.7
``axi_arvalid``    283.0 / 211.2 / 171.1  60.5 / 41.3 / 30.1    64.0 / 43.7 / 31.6
``axi_rready``     346.2 / 251.1 / 202.9  42.0 / 28.7 / 21.1    49.9 / 34.3 / 25.2
``axi_awvalid``    316.7 / 236.6 / 189.6  52.6 / 36.5 / 27.0    58.2 / 40.0 / 29.4
``axi_wvalid``     237.0 / 183.2 / 152.1  100.7 / 66.8 / 46.5   96.3 / 64.1 / 44.7
``axi_bready``     101.2 / 79.7 / 71.4    115.2 / 76.1 / 54.9   123.5 / 81.8 / 58.9
``ahb_hreadyout``  76.9 / 50.2 / 35.6     32.0 / 19.7 / 13.4    31.2 / 19.2 / 13.1
=================  =====================  ====================  ====================

The ports' own gates of int-eco-11 leave the shared gates' data legs to the
logic inside, and the reset legs of ``axi_arvalid``, ``axi_rready``,
``axi_awvalid`` and ``axi_bready`` come out 4 to 8 ps further ahead at SS.
views-int12's timing-model check fails at every corner: on the nine
outputs' 20 ps bound (17, 16 and 13 figures at SS, TT and FF) and on
``axi_rready``'s latest clock to output, which flat timing reads 5.7 to
6.3 ps later than the model (SS 528.2 against 522.5 ps), over the 5 ps of a
named port, as a long output net read as a lumped load (W-7). The abstract,
derived technology and GDS layer checks pass, and the netlist equals the
final one. The check stopped at the first failing corner, so the TT and FF
figures come from running it by hand on the flat tables that the run wrote.
``scripts/views.mk`` now checks every corner before it fails (after release
1.1; views-int13 ran so).

The spread fell by up to a factor of 8, but misses the 20 ps target on every
output except ``ahb_hreadyout`` at TT and FF. The earliest change now comes
through the new synchronizer: its second stage drives only the gate and its
copied chain, while the output flop is a scan flop that also drives the
logic behind it (``bready_q`` 13 loads), so the reset leg arrives 40 to 115
ps before the data leg at SS. For ``axi_bready`` this is more than the old
spread. The fix is a delay in each reset leg, sized at SS from the two
arrivals at the gate, which the ECO does not do yet.

The timing-model check now writes each startpoint's latest and earliest
arrival at the nine and splits the spread (run legs-h: its flat session at
SS on int-eco-7's database and views-int's SPEF, then the check's INFO
lines), in ps, rise / fall:

=================  =============  ==============  ===============================
output             spread         flop leg alone  reset leg's earliest against
                                                  the flop leg's
=================  =============  ==============  ===============================
``lookup_ready``   69.7 / 77.1    37.1 / 37.8     -32.7 / -39.3
``release_ready``  35.8 / 43.6    26.4 / 27.0     -9.4 / -16.5
``context_valid``  50.1 / 63.1    33.7 / 35.6     -16.5 / -27.5
``axi_arvalid``    50.2 / 60.5    30.8 / 33.3     -19.4 / -27.2
``axi_rready``     38.0 / 42.0    33.4 / 34.0     -4.6 / -8.1
``axi_awvalid``    44.1 / 52.6    31.6 / 35.2     -12.4 / -17.3
``axi_wvalid``     77.3 / 100.7   29.2 / 33.2     -48.1 / -67.5
``axi_bready``     94.2 / 115.2   42.1 / 47.5     -52.1 / -67.8
``ahb_hreadyout``  32.0 / 16.7    14.2 / 14.0     +17.0 / +2.9
=================  =============  ==============  ===============================

The output flop's own leg spreads by 14 to 48 ps at SS, as every output's
path does between early and late timing (the other outputs up to 47.3 ps at
SS, 24.9 at TT and 18.8 at FF, median 29.3, 18.4 and 13.2, views-int). So
the 20 ps target can be met at FF only, and at SS the reachable figure is
each flop leg's own spread, with a reset-leg delay of about the offset in
the last column (up to 68 ps at SS for ``axi_wvalid`` and ``axi_bready``).

Release build rel11
-------------------

``make signoff`` ran in a clean clone of f98e119 with an empty ``build/``
(CPUs 0 to 7, 8 threads, ``SIGNOFF_FLAGS=--record``), in one piece, for 205
minutes: release 1.0's stages to GDS 135 (synthesis 4.1, floorplan 1.8,
placement 12.9, clock tree 6.6, global route 31.0, detailed route 71.3,
finishing 7.2), its timing ECO 14, the integration ECO 22, the whole
sign-off run rel11-int 23, then the own checks. Other runs shared the
machine's other cores. Release 1.0's routed database came out
byte-identical to the one that rel4 built, with the same router counts, and
the integration ECO's ``5_route.odb``, ``6_final.v``, equivalence reference
and records byte-identical to int-eco-12's (compared with ``cmp``)::

    integration ECO: router violations per iteration: 735 111 63 10 7 7 0 (9 min)
    SIGNOFF PASS tamarack_sac_integration: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Lock was N/A because the clone has no lock folder beside it, and record
because the run wrote ``runs/signoff.csv`` with ``--record``. The own checks
on the ECO's final database passed: the scan flush of 16 chains and 14,016
flops, the four-state check, the GDS layer check and the floorplan check
(starting utilization 52.07%, SLVT 3,552 of 72,295 standard cells or 4.9%,
M6 and M7 straps 11.2% and 18.6%, 72,295 standard cells, +0.4% from the
planned 72,000). Their self-tests then stopped: the four-state check's
self-test named ``rtl/sac_context_out.sv``, which the integration design,
reading ``build/eco/rtl``, does not list, and ``xcheck.py`` compared the
files without resolving the ``build`` link. So ``make`` ended with an error
after SIGNOFF PASS, and the frozen except check, the reset-offset run and
their self-tests did not run in that make. Both faults are fixed (commit
06ee7c4); on rel11's database, in the checkout of 205eb79 (run rel11-tail,
5 minutes), the own checks' self-tests, the frozen except check (97 names)
and its self-test, and the reset-offset run and its self-test all passed.
No output differed in 25,589 core and 11,371 fabric cycles of the
reset-offset run; its self-test, with ``axi_bready``'s synchronizer released
two edges late, found 10 differing cycles, as it must.

Figures of rel11-int (sign-off's reports):

=====  ========================  =====================
mode   setup SS / TT / FF (ps)   hold SS / TT / FF
=====  ========================  =====================
func   +14.5 / +174.8 / +253.9   +25.6 / +14.7 / +6.0
shift  +759.6 / +871.6 / +934.2  +25.6 / +14.7 / +6.0
=====  ========================  =====================

TNS is 0 at every corner. No endpoint is under the 6 ps hold reserve; the
worst is at FF, +6.034 ps (``runs/excerpts/rel11-int_worst_paths.txt`` holds
the worst setup and hold paths at SS and FF). Frozen: 59 cells added, 1
removed, 6 resized, 0 moved, 149 nets rerouted, and every other wire on M1
to M7 as released. Router violations 0; drc passes (0 violations, 63,351
markers in rules that stock blocks break too, not judged); antenna N/A (the
kit has no antenna rules; the ECO's ``check_antennas`` found 0); lvs passes.
IR drop 2.62% (VDD) at 44.0 mW; 72,908 placed cells; clock-pin slew 36.5 ps
at TT; port-register skew 47.6 ps at SS. The layout picture of this
database is ``runs/integration_layout.png``.

The release commit 289c95b adds the records above to f98e119's build
inputs, among them ``runs/signoff.csv`` as rel11-int wrote it. In its
working checkout, with ``build/`` pointed at rel11's build folder for the
run, ``signoff run signoff/tamarack_sac_integration.toml --release -D
variant=base-integration -D released=base-eco -j 7`` (run release-rel11,
CPUs 8 to 14, 26 minutes) ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tamarack_sac_integration: 30 passed; not applicable: antenna, rebuilt, levels, faults


Delay in the reset legs (int-eco-13, not in release 1.1)
--------------------------------------------------------

``make integration INT_LEG_DELAYS=eco/leg_delays.txt`` puts BUFx2 delay
cells (R flavour) into each reset leg after every other new cell is made:
one for ``lookup_ready``, ``context_valid``, ``axi_arvalid``,
``axi_rready`` and ``axi_awvalid``, two for ``axi_wvalid`` and three for
``axi_bready``, about one for each 25 ps of the reset leg's lead in
views-int12. Run int-eco-13 (results variant ``base-integration-legs``,
CPUs 8 to 14, 8 threads) placed the 10 cells and routed 180 nets clean
(808 140 66 9 1 0, 16 minutes). ``make views`` on it (run views-int13) gave,
in ps at SS / TT / FF, the largest spread of either edge:

=================  ====================  ====================
output             int-eco-12            int-eco-13
                   (views-int12)         (views-int13)
=================  ====================  ====================
``lookup_ready``   75.4 / 52.4 / 39.6    49.3 / 35.7 / 27.9
``release_ready``  40.9 / 28.0 / 21.1    39.9 / 27.3 / 20.6
``context_valid``  70.9 / 48.1 / 35.7    42.4 / 29.4 / 22.6
``axi_arvalid``    64.0 / 43.7 / 31.6    41.0 / 27.6 / 20.3
``axi_rready``     49.9 / 34.3 / 25.2    44.4 / 27.6 / 18.8
``axi_awvalid``    58.2 / 40.0 / 29.4    41.6 / 26.1 / 18.3
``axi_wvalid``     96.3 / 64.1 / 44.7    44.9 / 28.4 / 19.2
``axi_bready``     123.5 / 81.8 / 58.9   48.6 / 32.4 / 23.8
``ahb_hreadyout``  31.2 / 19.2 / 13.1    30.4 / 18.7 / 12.8
=================  ====================  ====================

Every reset leg now lies within 16 ps of its flop leg at SS, and
``axi_bready``'s spread is its flop leg's own. At FF four of the nine are
within 20 ps and two more within 1 ps of it; at SS none is and at TT only
``ahb_hreadyout``, as the
eight core outputs' flop legs alone spread by 26 to 49 ps at SS. One cell
is too much for ``axi_rready`` and ``axi_wvalid``'s rise (their reset legs
arrive up to 16 ps after the flop's), and ``lookup_ready`` would take a
second one. The timing-model check still fails on the 20 ps bound at every
corner (19, 17 and 8 figures at SS, TT and FF) and on ``axi_rready``'s late
clock to output. int-eco-13 had no sign-off run; it is the next step, not a
release.

Sign-off of the reset-leg delays (int-legs-full)
-------------------------------------------------

Commit ab6c9c7 makes ``eco/leg_delays.txt`` the default of ``make
integration`` and gives the integration configuration the ``[frozen]``
except list of int-eco-13's record: 116 names, the 97 of release 1.1 and 19
held nets that int-eco-13's route touched as well (``eco/frozen_except.py``
passes). ``signoff run signoff/tamarack_sac_integration.toml -D
variant=base-integration-legs -D released=base-eco -j 7`` on int-eco-13's
database (run int-legs-full, CPUs 8 to 14, 25 minutes, in the checkout of
ab6c9c7, where no lock folder lies beside it) ended::

    PASS  frozen       20 of 20 items passed, ...
    PASS  slack        39 of 39 items passed, ...
    PASS  equiv        6 of 6 items passed, ...
    PASS  rtl          7 of 7 items passed, 1506 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tamarack_sac_integration: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its figures against release 1.1's rel11-int, in ps (sign-off's report):

=====================================  ========================  ========================
figure                                 rel11-int (release 1.1)   int-legs-full
=====================================  ========================  ========================
setup func SS / TT / FF                +14.5 / +174.8 / +253.9   +14.7 / +174.7 / +253.5
hold func and shift SS / TT / FF       +25.6 / +14.7 / +6.0      +25.6 / +15.0 / +6.2
setup shift SS / TT / FF               +759.6 / +871.6 / +934.2  +759.6 / +871.6 / +934.2
output hold func SS / TT / FF          +47.2 / +30.3 / +18.1     +48.3 / +31.0 / +19.0
IR drop, worst rail                    2.62%                     2.62% (VDD), 2.39% (VSS)
routing, DRC, LVS                      0, pass, pass             0 of 74,236 nets open, 0 shorts; pass; pass
=====================================  ========================  ========================

The worst hold at FF is ``install_key_q[121]`` to key way 1's write data.
The make signoff of this commit's clean clone is the release build rel12
(section Release build rel12).

Release build rel12
-------------------

``make signoff`` ran in a clean clone of ab6c9c7 with an empty ``build/``
(CPUs 0 to 7, 8 threads, ``SIGNOFF_FLAGS=--record``), in one piece, for 143
minutes, and ended with status 0: release 1.0's stages to GDS 81 (synthesis
2.5, floorplan 1.1, placement 7.3, clock tree 4.6, global route 18.9,
detailed route 43.3, finishing 3.7), its timing ECO 9, the integration ECO
20, the whole sign-off run rel12-int 25, then the own checks and their
self-tests 8. Other runs used CPUs 8 to 14 meanwhile. Release 1.0's
``6_final.odb`` and ``6_final.v`` came out byte-identical to rel11's, and the
integration ECO's ``5_route.odb``, ``6_final.odb`` and ``6_final.v``
byte-identical to int-eco-13's (``sha256sum``; the GDS files differ)::

    integration ECO: router violations per iteration: 808 140 66 9 1 0 (8 min)
    SIGNOFF PASS tamarack_sac_integration: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SCAN FLUSH PASSED: 16 chains, 14016 flops (120 s)
    FROZEN EXCEPT CHECK PASSED: 116 names
    RESET OFFSET PASS

Lock was N/A because the clone has no lock folder beside it, and record
because the run wrote ``runs/signoff.csv`` with ``--record``. Every own
check passed: the scan flush, the four-state check (10 control outputs
known for 400 core and 180 fabric cycles after reset), the GDS layer check,
the floorplan check (starting utilization 52.07%, SLVT 3,552 of 72,305
standard cells or 4.9%, 72,305 standard cells, +0.4% from the planned
72,000), the frozen except check and the reset-offset run (0 differing
cycles in 25,589 core and 11,371 fabric cycles). Each self-test failed on
its bad input, as it must; the reset-offset one found 10 differing cycles.
rel12-int's figures are int-legs-full's (section Sign-off of the reset-leg
delays), since the database is the same: setup +14.7, +174.7 and +253.5 ps,
hold +25.6, +15.0 and +6.2 ps at SS, TT and FF in both modes, shift setup
+759.6, +871.6 and +934.2 ps, IR drop 2.62% at 44.0 mW, 72,918 placed
cells, 0 router violations, DRC and LVS pass.

Release 1.2 is commit b3ad11f, which adds only records and documents to
ab6c9c7. ``signoff run signoff/tamarack_sac_integration.toml --release -D
variant=base-integration -D released=base-eco -j 8`` in the working
checkout of b3ad11f, on rel12's database (run release-rel12, CPUs 0 to 7,
22 minutes) ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tamarack_sac_integration: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make views`` in rel12's clone (run views-rel12, CPUs 8 to 14, 14 minutes)
wrote the views of the release database. The derived technology and
abstract checks passed, and the timing-model check failed at SS, TT and FF
(19, 17 and 8 figures) with every INFO and FAIL line equal to views-int13's.
``make`` then stopped before the GDS layer check and the netlist ``cmp``,
which were run by hand on the same files and passed (the views' checks now
run those two first).

A buffer beside ``axi_rready``'s pin (int-eco-14, not in a release)
--------------------------------------------------------------------

``axi_rready``'s driver (``place8388``, BUFx24) stands at (81.2, 38.6) um,
about 100 um of wire from its pin at (20.6, 0.0), and the model reads that
net as a lumped load (W-7). ``make integration
INT_PORT_BUFFERS=eco/port_buffers.txt`` puts a BUFx2 (R flavour,
``int_port_axi_rready_buf``) beside the pin, after the reset-leg delays,
and the long wire becomes a net inside the block. Run int-eco-14 (variant
``base-integration-port``, CPUs 8 to 14, 8 threads, working checkout of
ab6c9c7 with the option added) placed it 0.85 um from the pin and routed
182 nets clean (886 151 71 0, 8 minutes; the stage 18 minutes). Its
``[frozen]`` except list is int-eco-13's with three more nets:
``axi_rready``, and ``axi_rid0`` and ``net1087`` over the new cell. ``make
views`` on it (run views-int14, 11 minutes):

=======  ===========================  ===========================
corner   views-int13: model, flat     views-int14: model, flat
=======  ===========================  ===========================
SS       533.6, 539.4 ps (fails)      580.0, 580.1 ps
TT       386.0, 392.0 ps (fails)      420.3, 420.5 ps
FF       303.4, 309.6 ps (fails)      329.4, 329.6 ps
=======  ===========================  ===========================

(``axi_rready``'s latest rising clock to output.) The model now agrees
with flat timing within 0.2 ps, and the check's failures are the nine's
20 ps bound alone (6, 17 and 15 figures at FF, SS and TT). The price is the
buffer's own delay: the port changes 41 ps later at SS and 20 ps later at
FF. The other eight outputs' spreads moved by up to 7 ps (``axi_arvalid``
48.1 ps at SS against 41.0): its reset leg reaches the gate 13.2 ps before
the flop leg's fall against 6.2 ps in views-int13, with the same cells in
the same places, so from the route of the touched nets; this was not
traced further.

Sign-off of the port buffer (int-port-full)
-------------------------------------------

``signoff run`` on int-eco-14's database with a scratch copy of the
integration configuration that carries int-eco-14's 119-name except list
(run int-port-full, CPUs 8 to 14, 7 jobs, 22 minutes) passed every check
but record, which failed only because ``runs/signoff.csv`` has no row for
the scratch configuration's name: frozen 20 of 20, slack with setup +14.6,
+174.9 and +253.4 ps and hold +25.6, +15.2 and +6.2 ps at SS, TT and FF,
electrical, drc, lvs, equiv and rtl all pass.

The ECO without its hints (int-eco-15, int-nohints-full)
--------------------------------------------------------

``make integration INT_PLACEMENT_HINTS= INT_ROUTE_HINTS=`` leaves out both
hand-made inputs (W-11). Run int-eco-15 (variant
``base-integration-nohints``, CPUs 8 to 14, 8 threads) routed 178 nets to
0 violations (785 109 55 11 7 7 0, 8 minutes) with 0 antenna violations.
Its sign-off run with a scratch configuration carrying its own 115-name
except list (int-nohints-full, 27 minutes) failed electrical: net
``net13285`` (driver ``place13285``, BUFx3), which only this run routes
again (the new cells take other sites without the placement hints; which
cell put it on the list was not traced), reaches 393.7 ps of slew at SS at the B pins of
``_064864_`` and ``_065147_``, over the 320 ps limit, at every corner and
in both modes. Every other check but record (no row for the scratch name)
passed. So the route no longer needs the hints to end clean, but without
them a net's second route comes out too long for the slew limit, and W-11
stays open.

Release 1.3's ECO: the port buffer, no hand-made hints, slew repair
-------------------------------------------------------------------

Run int-eco-16 (variant ``base-integration-16``, working checkout of 821b453
with release 1.3's ``flow/integration_eco.tcl`` but release 1.2's make
rules, so without the slew session; CPUs 0 to 7, 8 threads, 23 minutes) ran
``make integration INT_PORT_BUFFERS=eco/port_buffers.txt
INT_PLACEMENT_HINTS= INT_ROUTE_HINTS=``: the port buffer of int-eco-14
without either hint file. It routed 182 touched nets to 0 violations (755 98
46 7 7 0, 10 minutes) with 0 antenna violations and a legal placement. The
buffer ``int_port_axi_rready_buf`` sits 0.85 um from the pin.

``make views`` on it (run views-int16, working checkout with the restated
timing-model check, CPUs 0 to 6, 14 minutes) ended with status 0: the
derived technology, abstract, GDS layer, netlist and timing-model checks
pass, the last with 1,862 figures at each corner. ``axi_rready``'s latest
clock to output agrees with flat timing within 0.2 ps (586.1 against
586.3 ps rising at SS, 424.5 against 424.6 at TT, 332.7 against 332.9 at
FF). Each gated output's reset leg reaches the output at most 13.7 ps ahead
of its flop leg (``release_ready`` falling at SS); the whole spreads are
32.5 to 50.6 ps at SS, 20.1 to 36.7 at TT and 13.6 to 28.6 at FF, against
47.1, 24.9 and 18.8 ps at most among the 497 other outputs (integration
notes, section Timing models, has the table). ``scan_out[1]`` reads 10.7 to
11.4 ps early, within its 15 ps.
``make views-selftest`` on those views (run views16-selftest) shows every
view check failing on its bad inputs: with all nine reset legs moved 25 ps
early the timing-model check gives 10 failures of the restated bound, and
without the earliest clock-to-output rows it fails on the comparison with
the other outputs.

Run int-eco-17 (default variant ``base-integration`` in a checkout of
44657ad's content, CPUs 8 to 14, 8 threads, 25 minutes) is ``make
integration`` with the new defaults: the port buffer on, no hint files, the
slew repair and the learning attempts. Attempt 1 routed clean as int-eco-16
did, the slew session found every routed net within 288 ps at SS and
swapped nothing, and no second attempt ran. Its ``5_route.odb``,
``6_final.odb`` and ``6_final.v`` are byte-identical to int-eco-16's. The
ECO's own extraction reads the worst routed net at 224.3 ps (``net11877``,
sent back to the router by two reset-leg delay cells of ``axi_bready``),
and ``net13285``, routed again because ``int_hold3`` took a site under it,
at 168.9 ps (393.7 ps in int-eco-15). The ECO adds 70 cells (release 1.2's
69 and the port buffer), removes 1, resizes 6 and moves none, and 181 nets
have a changed wire; the ``[frozen]`` except list that
``eco/frozen_except.py`` derives has 118 names.

Its whole sign-off run with the committed configuration (int17-full, CPUs 8
to 14, 7 jobs, 25 minutes) ended with **SIGNOFF PASS**, 29 passed (lock,
antenna, rebuilt, levels and faults N/A): electrical with 0 pins over slew
(worst 276.3 ps at SS, as in release 1.2) or capacitance, frozen 20 of 20,
slack with setup +14.8, +174.8 and +253.4 ps and hold +25.5, +14.8 and
+6.15 ps at SS, TT and FF in both modes, routing with 0 violations and 0 of
74,237 nets open. ``axi_rready``'s output setup slack at SS against its
AXI4 budget (445 ps of output delay) falls from +424.0 ps in release 1.2
(int-legs-full) to +375.5 ps, 48.5 ps for the buffer and its wire; its
output hold at SS rises from +159.5 to +204.3 ps.

The ECO's attempts on forced bad inputs (int-eco-18, int-eco-19)
----------------------------------------------------------------

The release build's ECO routes clean in its first attempt, so the learning
between attempts was run on two forced bad inputs, each in a clone of its
own with release 1.0's database copied in (checkout of 44657ad's content).

int-eco-18 (``INT_SLEW_BOUND_PS=200``, CPUs 8 to 11, 4 threads, 62 minutes)
lowers the slew bound under what the release's routed nets reach. Attempt 1
routed as int-eco-17 did (755 98 46 7 7 0); its slew session swapped
``place15421`` to its SL twin, which brought ``net15421`` under the bound,
and ``place11877`` to SL, which left ``net11877`` at 214.2 ps, so the
session wrote ``net11877``, sent back to the router by two of
``axi_bready``'s reset-leg delay cells, to the keep list and stopped.
Attempt 2 kept that net as drawn (the two delay cells took sites 0.81 and 0.92 um
from their targets, against 0.38 and 0.76 um), routed
to 1 violation in 10 iterations, learned 2 held nets from it, and its
repair round routed clean (39 18 27 7 7 0); its slew session then found
``net13285`` at 217.5 ps after the SL swap and kept it. Attempt 3 kept both,
routed to 1 violation and clean after a repair round, and its slew session
found ``net15421``, routed again under ``int_5_gate`` and
``int_6_leg_delay1`` as in every attempt, at 206.1 ps with its SL driver
(it had come under the bound with that swap in attempt 1, whose route of it
was shorter). After three attempts the stage stopped with status
2. So each attempt took up what the one before learned, and a bound this
far under the release's own figures is not met by keeping nets one at a
time: each new placement sends another held net back to the router.

int-eco-19 (``INT_ROUTE_ITERATIONS=4 INT_REPAIR_ROUNDS=0``, CPUs 12 to 14,
3 threads, 46 minutes) cuts the route short. Attempt 1 left 7 violations
(755 98 46 7 7), all between held nets and none naming a new cell, so it
learned 6 held nets to route with the edits and no site; attempt 2 left 3
(765 86 47 3 3) and learned 3 more; attempt 3 left 8 (768 112 56 9 8), and
the stage stopped with status 2. With four iterations the route does not
settle whatever nets it takes along; the learned nets did not make the
route converge sooner, so this path of the learning is shown to run and to
feed the next attempt, not to repair a route.

What was not run
----------------

``make views`` was not run in rel11's clone; views-int12 was made in the
working checkout from int-eco-12, whose ``5_route.odb`` and ``6_final.v``
are byte-identical to rel11's. int-eco-13 had no sign-off run. The frozen
except check, the reset-offset run and their self-tests ran on rel11's
database after the fix of the self-test's path (rel11-tail), not inside
rel11's ``make signoff``.
