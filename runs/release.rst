Releases and release builds
===========================

A release is a commit whose database a release build made and the sign-off
command signed off. A release build is ``make signoff`` from a clean clone
of a commit with an empty ``build/`` folder, pinned to eight threads on CPUs
0 to 7 (``FLOW_CPUS=0-7 FLOW_THREADS=8 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record``). It runs every stage, the ECOs, the whole sign-off
run and the own checks. The clone has no lock folder beside it, so sign-off's
lock check reads N/A there, and ``signoff run --release`` in the checkout of
the release commit judges the lock and the record.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - release build (commit built)
     - what it is
   * - 1.5
     - 3efc2f9
     - rel15 (4aeef77)
     - release 1.4 with the refused ``ERR_INJECT`` write and ``ID`` version
       2, wired from 23 of its spare cells in metal and vias alone (section
       Release 1.5)
   * - 1.4
     - 68a678b
     - rel14 (e362ed3)
     - release 1.3 with 60 spare groups (780 cells) in its base layers, the
       base for metal-only fixes (section Release 1.4)
   * - 1.3
     - 216cd5a
     - rel13 (44657ad)
     - release 1.2 with a buffer beside ``axi_rready``'s pin, an ECO that
       learns its site and net hints from its own run, and the reset-leg
       target restated (section Release 1.3)
   * - 1.2
     - b3ad11f
     - rel12 (ab6c9c7)
     - release 1.1 with delay cells in the nine outputs' reset legs
   * - 1.1
     - 289c95b
     - rel11 (f98e119)
     - the integration ECO on release 1.0's routed database: a reset
       synchronizer beside each gated output's flop, 6 ps of hold reserve
   * - 1.0
     - a1d3929
     - rel4 (0fbc8f4)
     - the block as built by the flow, with its timing ECO

Each release's section gives its steps and runs and its figures against
the release before. The sections on rel1 to rel4 after them record the
release builds that led to release 1.0.

Release 1.0
-----------

Release 1.0 is commit a1d3929. It differs from commit 0fbc8f4, whose clean
clone ran the release build, only in records: ``runs/signoff.csv``, which that
build's sign-off run wrote with ``--record``, and the layout picture.

.. list-table::
   :header-rows: 1

   * - step
     - run
     - result
   * - ``make signoff`` from a clean clone of 0fbc8f4, empty ``build/``, CPUs 0 to 7 with 8 threads
     - rel4 (its sign-off run rel4-full)
     - 165 minutes in one piece: stages to GDS 114, ECO 13, whole sign-off run 30, own checks 9; **SIGNOFF PASS** (28 passed, lock and record N/A in the clone), every own check and self-test passes
   * - ``signoff run signoff/tamarack_sac.toml --release -D variant=base-eco`` in the working checkout of a1d3929, on rel4's database
     - release-rel4 (8 jobs, 29 minutes)
     - **SIGNOFF PASS**: 30 passed (lock and record among them), antenna, rebuilt, levels and faults N/A
   * - ``make views`` in the clone of rel4
     - views-rel4 (CPUs 8 to 14, 19 minutes)
     - every view written and every view check passes (README, section Hand-off views)

Closed: timing at every corner in both modes, slew and capacitance,
clock-pin slew, port-register skew, IR drop, DRC, the metal trace, the
equivalence proofs, the bench, coverage and mutants, the outline goal, and
the hand-off views. Open: the README's open items at the time, none of which sign-off judges as
failing (the placed-instance row in ``signoff/pending`` names the requirements'
estimate, which no sign-off check measures).

Release 1.1
-----------

Release 1.1 is an ECO on release 1.0's routed database. It answers what a
chip integrator sends back from the hand-off (record Integration ECO).
Each of the eight core-domain valid and ready outputs gets a reset
synchronizer of its own beside its flop, so that its gate's reset no longer
comes from the end of the reset tree. ``ahb_hreadyout``'s synchronizer mux
and gate become one cell. Hold gets a reserve of 6 ps at every corner for
flat timing at the chip. The cell-inserting ECO routes its edits clean.
Where release 1.0's synthesis shares an output's gate with logic inside,
that gate keeps the domain's reset and the port gets a copy of it, so the
logic inside stays release 1.0's.

The RTL change is ``eco/output_resets.patch``, which ``make`` applies to a
copy. The frozen RTL and release 1.0's scripts are unchanged, so ``make eco``
and ``make signoff-release-1.0`` still build and judge release 1.0.

Release 1.1 is commit 289c95b. It differs from commit f98e119,
whose clean clone ran the release build, only in documents and records: the
README, ``doc/``, ``runs/`` (with ``runs/signoff.csv`` as that build's sign-off
run wrote it with ``--record``, and the layout picture) and the wording of
the placed-instance row in ``signoff/pending``. Later commits fix an own check's
self-test and add optional reset-leg delays (record Integration ECO);
release 1.1's build does not use them.

.. list-table::
   :header-rows: 1

   * - step
     - run
     - result
   * - ``make signoff`` from a clean clone of f98e119, empty ``build/``, CPUs 0 to 7 with 8 threads
     - rel11 (its sign-off run rel11-int)
     - 205 minutes in one piece: release 1.0 to GDS 135 and its timing ECO 14 (byte-identical to rel4's), the integration ECO 22, the whole sign-off run 23 with **SIGNOFF PASS** (28 passed, lock and record N/A in the clone), the own checks. **make then stopped with an error** in the own checks' self-tests: the four-state self-test named a file that the integration design does not list (fixed in 06ee7c4), so the frozen except check and the reset-offset run did not run in that make
   * - the rest of that make on rel11's database, with the fix
     - rel11-tail
     - 5 minutes (checkout of 205eb79): the own checks' self-tests pass (the four-state one included), the ``[frozen]`` except list equals the ECO's record (97 names) and its check fails without ``int_*``, and the reset-offset run and its self-test pass
   * - ``signoff run signoff/tamarack_sac_integration.toml --release -D variant=base-integration -D released=base-eco`` in the working checkout of 289c95b, on rel11's database
     - release-rel11 (26 minutes)
     - **SIGNOFF PASS**: 30 passed (lock and record among them), antenna, rebuilt, levels and faults N/A
   * - the RTL change reviewed before the patch
     - design review record, section Review of the output reset change
     - 8 findings (RC-1 to RC-8); ``ahb_hreadyout`` keeps the fabric synchronizer (RC-1), each core output gets a whole synchronizer (RC-2)
   * - bench on the patched RTL, with the new reset cases
     - the bench item of rel11-int (also tb11-bench-eco)
     - 16 of 16 runs pass; gatesim 24 of 24 on the ECO's netlist
   * - forced release offsets on the patched RTL
     - ``make reset-offset`` in rel11-tail (first reset-offset-tb11)
     - no output differs in 25,589 core and 11,371 fabric cycles; the self-test, with ``axi_bready``'s synchronizer two edges late, fails as it must
   * - threshold swaps, one corner and mode a session
     - int-swap-ff and its judge and report sessions
     - hold at FF read +3.47 ps as sign-off does (+3.468); 6 swaps kept, 4 endpoints left for delay buffers
   * - the ECO's route
     - int-eco-7 to int-eco-12, and rel11
     - 59 cells added (16 synchronizer flops, 10 repeaters on their reset and set nets, 4 port gates, 4 delay buffers and their small cells), 1 removed, 6 resized, none moved, 149 nets with a changed wire and every other wire held: **0 router violations**, 0 antenna violations
   * - equivalence
     - int-full, int-equiv2, int-equiv3, int-full3, int-equiv-se, rel11-int
     - rtl proves the ECO's netlist against the patched RTL, with nine XOR registers resting on random runs as in release 1.0. equiv against a fresh synthesis left six XOR registers undecided (W-14); it passes against release 1.0's synthesized netlist carrying the change (``flow/synth_eco.tcl``)
   * - views of the ECO's database
     - views-int12 (working checkout, the same database)
     - abstract, derived technology, GDS layers and netlist pass. **The timing-model check fails** on the nine outputs' 20 ps bound at every corner, and on ``axi_rready``'s late clock to output (5.7 to 6.3 ps over its named 5 ps bound, a long output net read as a lumped load)

Figures of rel11-int and release 1.0's rel4-full (sign-off's reports, ps):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup func SS / TT / FF
     - +14.4 / +174.7 / +253.1
     - +14.5 / +174.8 / +253.9, TNS 0
   * - hold func and shift SS / TT / FF
     - +13.6 / +8.1 / +3.5
     - +25.6 / +14.7 / **+6.0** (the 6 ps goal met by 0.03 ps)
   * - setup shift SS / TT / FF
     - +759.6 / +871.6 / +934.2
     - +759.6 / +871.6 / +934.2
   * - placed cells
     - 72,850
     - 72,908
   * - IR drop (worst rail) and power
     - 2.62% at 44.0 mW
     - 2.62% at 44.0 mW
   * - DRC, LVS, router
     - pass, pass, 0
     - pass, pass, 0

The nine outputs' clock-to-output spread, late less earliest of either edge,
in ps at SS / TT / FF, from the views' flat timing:

.. list-table::
   :header-rows: 1

   * - output
     - release 1.0 (views-rel4)
     - release 1.1 (views-int12)
   * - ``lookup_ready``
     - 166.0 / 137.2 / 122.0
     - 75.4 / 52.4 / 39.6
   * - ``release_ready``
     - 115.6 / 99.7 / 89.4
     - 40.9 / 28.0 / 21.1
   * - ``context_valid``
     - 211.0 / 172.2 / 150.8
     - 70.9 / 48.1 / 35.7
   * - ``axi_arvalid``
     - 283.0 / 211.2 / 171.1
     - 64.0 / 43.7 / 31.6
   * - ``axi_rready``
     - 346.2 / 251.1 / 202.9
     - 49.9 / 34.3 / 25.2
   * - ``axi_awvalid``
     - 316.7 / 236.6 / 189.6
     - 58.2 / 40.0 / 29.4
   * - ``axi_wvalid``
     - 237.0 / 183.2 / 152.1
     - 96.3 / 64.1 / 44.7
   * - ``axi_bready``
     - 101.2 / 79.7 / 71.4
     - 123.5 / 81.8 / 58.9
   * - ``ahb_hreadyout``
     - 76.9 / 50.2 / 35.6
     - 31.2 / 19.2 / 13.1

The target of 20 ps is missed on every output but ``ahb_hreadyout`` at TT and
FF. Two causes remain, which the timing-model check now prints apart. The
new synchronizer's leg reaches the gate up to 75 ps before the output flop's
at SS, because it drives only the gate. And an output flop's own path
spreads by 14 to 49 ps at SS between early and late timing, as every
output's does (up to 47.3 ps at SS and 18.8 ps at FF among the other
outputs). So 20 ps can be reached at FF at best (design review W-6, W-13).

Closed: the hold reserve, the clean cell-inserting ECO, the swap step's
agreement with sign-off (W-8), the equivalence of the ECO's netlist, and
sign-off of the release build (rel11-int and release-rel11). Left open in
release 1.1 and taken up by release 1.2: the nine outputs' spread, and a
``make signoff`` that also ends without error in one piece, since rel11's
stopped in an own check's self-test after SIGNOFF PASS.

Release 1.2
-----------

Release 1.2 is release 1.1 with BUFx2 delay cells (R flavour) in seven of
the nine outputs' reset legs: one each for ``lookup_ready``, ``context_valid``,
``axi_arvalid``, ``axi_rready`` and ``axi_awvalid``, two for ``axi_wvalid`` and
three for ``axi_bready``, about one for each 25 ps by which the reset leg
reached its gate ahead of the output flop's leg at SS in release 1.1
(``eco/leg_delays.txt``, now the default of ``make integration``). The RTL
change and everything else of the ECO are release 1.1's, and so is the
interface's reset behaviour.

Release 1.2 is commit b3ad11f. It differs from commit ab6c9c7, whose clean
clone ran the release build, only in documents and records:
``runs/signoff.csv`` as that build's sign-off run wrote it with ``--record``,
``runs/``, ``doc/`` and the wording of the placed-instance row in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - step
     - run
     - result
   * - sign-off of the same database before the release build
     - int-legs-full (int-eco-13's database, 7 jobs, 25 minutes)
     - **SIGNOFF PASS**, 29 passed; frozen 20 of 20 with the except list of 116 names that ``eco/frozen_except.py`` derives from the ECO's record
   * - ``make signoff`` from a clean clone of ab6c9c7, empty ``build/``, CPUs 0 to 7 with 8 threads
     - rel12 (its sign-off run rel12-int)
     - **143 minutes in one piece, ending without error**: release 1.0 to GDS 81 and its timing ECO 9 (both byte-identical to rel11's), the integration ECO 20 (byte-identical to int-eco-13's; router 808 140 66 9 1 0), the whole sign-off run 25 with **SIGNOFF PASS** (28 passed, lock and record N/A in the clone), then every own check and self-test in 8: scan flush, four-state, GDS layers, floorplan, frozen except (116 names) and reset offset (0 differing cycles in 25,589 core and 11,371 fabric cycles) pass, and each self-test fails on its bad input
   * - ``signoff run signoff/tamarack_sac_integration.toml --release -D variant=base-integration -D released=base-eco`` in the working checkout of b3ad11f, on rel12's database
     - release-rel12 (8 jobs, 22 minutes)
     - **SIGNOFF PASS**: 30 passed (lock and record among them), antenna, rebuilt, levels and faults N/A
   * - views of the release database
     - views-rel12 (in rel12's clone, CPUs 8 to 14, 14 minutes)
     - abstract, derived technology, GDS layers (checked by hand after make stopped) and netlist (``cmp``, by hand) pass; **the timing-model check fails** at SS, TT and FF (19, 17 and 8 figures) on the nine's 20 ps bound and on ``axi_rready``'s late clock to output, with every figure as in views-int13

Figures of rel12-int against release 1.1's rel11-int (sign-off's reports, ps):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (rel11-int)
     - release 1.2 (rel12-int)
   * - setup func SS / TT / FF
     - +14.5 / +174.8 / +253.9
     - +14.7 / +174.7 / +253.5, TNS 0
   * - hold func and shift SS / TT / FF
     - +25.6 / +14.7 / +6.0
     - +25.6 / +15.0 / +6.2
   * - output hold func SS / TT / FF
     - +47.2 / +30.3 / +18.1
     - +48.3 / +31.0 / +19.0
   * - setup shift SS / TT / FF
     - +759.6 / +871.6 / +934.2
     - +759.6 / +871.6 / +934.2
   * - endpoints under +6 ps hold
     - none
     - none (worst +6.21 ps at FF, ``install_key_q[121]`` to key way 1's write data)
   * - cells added, removed, resized, moved
     - 59, 1, 6, 0
     - 69, 1, 6, 0
   * - nets with a changed wire
     - 149
     - 178
   * - placed cells
     - 72,908
     - 72,918
   * - IR drop (worst rail) and power
     - 2.62% at 44.0 mW
     - 2.62% at 44.0 mW
   * - DRC, LVS, router, antenna
     - pass, pass, 0, 0 (the ECO's check)
     - pass, pass, 0, 0 (the ECO's check)

The nine outputs' clock-to-output spread, late less earliest of either edge,
in ps at SS / TT / FF, from the views' flat timing (views-int13 on the
database that rel12 rebuilt byte for byte):

.. list-table::
   :header-rows: 1

   * - output
     - release 1.1 (views-int12)
     - release 1.2 (views-int13)
   * - ``lookup_ready``
     - 75.4 / 52.4 / 39.6
     - 49.3 / 35.7 / 27.9
   * - ``release_ready``
     - 40.9 / 28.0 / 21.1
     - 39.9 / 27.3 / 20.6
   * - ``context_valid``
     - 70.9 / 48.1 / 35.7
     - 42.4 / 29.4 / 22.6
   * - ``axi_arvalid``
     - 64.0 / 43.7 / 31.6
     - 41.0 / 27.6 / 20.3
   * - ``axi_rready``
     - 49.9 / 34.3 / 25.2
     - 44.4 / 27.6 / 18.8
   * - ``axi_awvalid``
     - 58.2 / 40.0 / 29.4
     - 41.6 / 26.1 / 18.3
   * - ``axi_wvalid``
     - 96.3 / 64.1 / 44.7
     - 44.9 / 28.4 / 19.2
   * - ``axi_bready``
     - 123.5 / 81.8 / 58.9
     - 48.6 / 32.4 / 23.8
   * - ``ahb_hreadyout``
     - 31.2 / 19.2 / 13.1
     - 30.4 / 18.7 / 12.8

Every reset leg now lands within 16 ps of its output flop's leg at SS, and
what remains is mostly the flop leg's own spread between early and late
timing (14 to 49 ps at SS, up to 24 ps at FF), which every output has. At FF
four of the nine are within 20 ps and two more within 1 ps of it; at SS
none is, and at TT only ``ahb_hreadyout``. The 20 ps target can be met at FF
at best (design review W-13), so the views' timing-model check still fails.

Closed in release 1.2: a clean ``make signoff`` in one piece that ends
without error, with SIGNOFF PASS and every own check passing (rel12), and
the release run (release-rel12); the reset legs' lead over the flop legs.
Open: the nine outputs' 20 ps target, ``axi_rready``'s lumped-load reading in
the model (W-7) and the README's open items at the time.

Release 1.3
-----------

Release 1.3 is release 1.2 with three changes to the integration ECO and
none to the RTL or to release 1.0: a BUFx2 (R flavour) beside
``axi_rready``'s pin, so that the timing model reads its 100 um wire as a
net inside the block (``eco/port_buffers.txt``, now a default); no
hand-made hint files, the ECO learning what it needs from its own reports
between attempts and repairing the slew of every net that it routes
(``flow/integration_slew.tcl``); and the gated outputs' target restated as
the reset leg's lead on the output flop's leg, at most 20 ps, which
``scripts/check_timing_model.py`` holds, with each whole spread printed
beside the largest among the other outputs.

Release 1.3 is commit 216cd5a. It differs from commit 44657ad,
whose clean clone ran the release build, only in documents, records and
``scripts/leg_table.py``, which writes the leg tables of the records. The
layout picture of the README, ``runs/release_layout.png``, is written by
``scripts/layout_image.tcl`` with ``VIEW=routing`` from rel13's
``6_final.odb``, whose signal wires it draws.

.. list-table::
   :header-rows: 1

   * - step
     - run
     - result
   * - sign-off of the same database before the release build
     - int17-full (int-eco-17's database, 7 jobs, 25 minutes)
     - **SIGNOFF PASS**, 29 passed; frozen 20 of 20 with the except list of
       118 names that ``eco/frozen_except.py`` derives from the ECO's record
   * - views of the same database before the release build
     - views-int16 (int-eco-16's database, byte-identical to int-eco-17's)
     - every view check passes, ``make views`` status 0
   * - ``make signoff`` from a clean clone of 44657ad, empty ``build/``, CPUs
       0 to 7 with 8 threads, first try
     - rel13-diskfull
     - stopped after 84 minutes in release 1.0's detailed route: the
       machine's disk was full (``No space left on device``, which also
       stopped ci13's first try). Scratch folders of earlier runs were
       deleted (52 GB free) and the build was started again from an empty
       ``build/``
   * - ``make signoff`` from a clean clone of 44657ad, empty ``build/``, CPUs
       0 to 7 with 8 threads
     - rel13 (its sign-off run rel13-int)
     - **183 minutes in one piece, status 0**: release 1.0 to GDS 106 (synthesis 3.2, floorplan 1.5, placement 9.8, clock tree 5.7, global route 21.7, detailed route 59.0, finishing 4.6) and its timing ECO 11, whose final database is byte-identical to rel12's; the integration ECO 24 in one attempt (route 755 98 46 7 7 0; ``5_route.odb``, ``6_final.odb`` and ``6_final.v`` byte-identical to int-eco-17's); the whole sign-off run 31 with **SIGNOFF PASS** (28 passed, lock and record N/A in the clone); then every own check and self-test in 8: scan flush (16 chains, 14,016 flops), four-state, GDS layers, floorplan (starting utilization 52.07%, SLVT 3,552 of 72,306 standard cells, +0.4% from the planned 72,000), frozen except (118 names) and reset offset (0 differing cycles in 25,589 core and 11,371 fabric cycles) pass, and each self-test fails on its bad input. The detailed route ran the same iterations as rel12's with the same violation counts, but took 59.0 minutes against 43.3: the machine was slower that night
   * - ``make views`` in rel13's clone
     - views-rel13
     - 21 minutes, **status 0**, every view check run by make: derived technology, abstract (outline 275.94 x 137.97 um, 1,088 pins on the south edge and 124 on the north), GDS layers, netlist (``cmp``) and the timing models against flat timing (1,862 figures at SS, TT and FF; largest reset-leg lead 13.7 ps; ``axi_rready`` within 0.2 ps), every line of the timing-model check as in views-int16. ``make views-selftest`` in the same clone (views-rel13-selftest) shows every view check failing on its bad inputs
   * - ``signoff run signoff/tamarack_sac_integration.toml --release -D
       variant=base-integration -D released=base-eco`` in the checkout of
       the release commit, on rel13's database
     - release-rel13
     - CPUs 8 to 14, 7 jobs, 34 minutes: **SIGNOFF PASS**, 30 passed (lock and record among them); antenna, rebuilt, levels and faults N/A

Figures of rel13-int against release 1.2's rel12-int (sign-off's reports,
ps):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (rel12-int)
     - release 1.3 (rel13-int)
   * - setup func SS / TT / FF
     - +14.7 / +174.7 / +253.5
     - +14.8 / +174.8 / +253.4, TNS 0
   * - hold func and shift SS / TT / FF
     - +25.6 / +15.0 / +6.2
     - +25.5 / +14.8 / +6.1
   * - output hold func SS / TT / FF
     - +48.3 / +31.0 / +19.0
     - +49.1 / +30.7 / +19.0
   * - setup shift SS / TT / FF
     - +759.6 / +871.6 / +934.2
     - +759.6 / +871.6 / +934.2
   * - ``axi_rready`` output setup SS / TT / FF
     - +424.0 / +489.8 / +525.1
     - +375.5 / +454.9 / +498.5
   * - cells added, removed, resized, moved
     - 69, 1, 6, 0
     - 70, 1, 6, 0
   * - nets with a changed wire
     - 178
     - 181
   * - placed cells
     - 72,918
     - 72,919
   * - IR drop (worst rail) and power
     - 2.62% at 44.0 mW
     - VDD 2.62%, VSS 2.39% at 44.0 mW
   * - DRC, LVS, router, antenna
     - pass, pass, 0, 0 (the ECO's check)
     - pass, pass, 0, 0 (the ECO's check)

The nine gated outputs at SS / TT / FF, in ps: the reset leg's largest lead
on the output flop leg's earliest arrival over both edges (negative where
it comes later), and the whole spread, latest less earliest clock to
output (views-int13 for release 1.2, views-rel13 for release 1.3):

.. list-table::
   :header-rows: 1

   * - output
     - lead SS / TT / FF, before
     - lead SS / TT / FF, after
     - spread SS / TT / FF, before
     - spread SS / TT / FF, after
   * - ``lookup_ready``
     - +10.9 / +9.1 / +8.4
     - +12.2 / +10.1 / +9.2
     - 49.3 / 35.7 / 27.9
     - 50.6 / 36.7 / 28.6
   * - ``release_ready``
     - +12.8 / +9.3 / +7.5
     - +13.7 / +10.0 / +8.0
     - 39.9 / 27.3 / 20.6
     - 40.8 / 27.9 / 21.1
   * - ``context_valid``
     - +6.4 / +5.4 / +4.8
     - +10.7 / +8.5 / +7.2
     - 42.4 / 29.4 / 22.6
     - 46.7 / 32.5 / 24.9
   * - ``axi_arvalid``
     - +6.2 / +4.2 / +3.1
     - +6.3 / +4.3 / +3.1
     - 41.0 / 27.6 / 20.3
     - 41.1 / 27.9 / 20.1
   * - ``axi_rready``
     - -4.8 / -3.1 / -1.9
     - -6.1 / -4.0 / -2.5
     - 44.4 / 27.6 / 18.8
     - 46.4 / 29.3 / 20.1
   * - ``axi_awvalid``
     - -1.1 / -0.5 / -0.2
     - -4.0 / -2.4 / -1.5
     - 41.6 / 26.1 / 18.3
     - 44.5 / 28.1 / 19.2
   * - ``axi_wvalid``
     - +10.9 / +5.3 / +2.3
     - +9.2 / +4.2 / +1.8
     - 44.9 / 28.4 / 19.2
     - 45.4 / 28.1 / 19.6
   * - ``axi_bready``
     - -7.6 / -3.9 / -2.5
     - -9.3 / -5.1 / -3.3
     - 48.6 / 32.4 / 23.8
     - 49.3 / 32.7 / 24.1
   * - ``ahb_hreadyout``
     - -1.6 / -1.1 / -1.1
     - -3.3 / -2.3 / -2.0
     - 30.4 / 18.7 / 12.8
     - 32.5 / 20.1 / 13.6

Release 1.4
-----------

Release 1.4 is release 1.3 with a spare set in its base layers and no other
change: 60 groups of 13 cells placed by ``make spare`` at free sites of
release 1.3's routed database, every input tied to its group's tie cells and
every output open, so that every standard cell has a whole group within
25 um (design plan, section Spare cells; ``runs/spare.rst``). No placed cell
of release 1.3 moves, changes or goes, and only the tie nets and three held
nets across two spare flops' pins are routed. Release 1.4 is the base-layer
database on which later releases change only metal and vias.

Release 1.4 is commit 68a678b. It differs from commit e362ed3, whose clean
clone ran the release build, only in documents, records and
``scripts/spare_leaf_cost.tcl``, which writes a record. The layout
pictures of the README are written by ``scripts/layout_image.tcl`` from
rel14's ``6_final.odb``: ``runs/release_layout.png`` with ``VIEW=routing``
(signal wires) and ``runs/spare_groups.png`` with ``VIEW=spare`` (the spare
cells in highlight).

.. list-table::
   :header-rows: 1

   * - step
     - run
     - result
   * - sign-off of the same stage before the release build
     - spare-full2 (spare-dev7's database, 7 jobs, 29 minutes)
     - **SIGNOFF PASS**, 28 passed; own checks and self-tests on the same
       database pass; its views (views-spare4) pass every check
   * - ``make signoff`` from a clean clone of e362ed3, empty ``build/``, CPUs
       0 to 7 with 8 threads
     - rel14 (its sign-off run rel14-spare)
     - **213 minutes in one piece, status 0**: release 1.0 to GDS 122 (synthesis 4.0, floorplan 0.8, global placement 8.8, clock tree 5.9, global route 26.0, detailed route 66.2, with ci14 and other runs on CPUs 7 to 14 beside it) and its timing ECO 11; the integration ECO 22 in one attempt (route 755 98 46 7 7 0; ``6_final.odb`` and ``6_final.v`` byte-identical to rel13's); the spare stage 13 (route 170 26 24 7 7 0; ``5_route.odb``, ``6_final.def`` and ``6_final.v`` byte-identical to spare-dev7's); the whole sign-off run 30 with **SIGNOFF PASS** (28 passed, lock and record N/A in the clone); then every own check and self-test in 11: scan flush (16 chains, 14,016 flops), four-state, GDS layers, floorplan and size (72,306 standard cells of the design, +0.4% from the planned 72,000; 780 spare cells, the plan's spare set), spare set (60 groups, largest distance 24.33 um), spare leakage, frozen except (4 names) and reset offset pass, and each self-test fails on its bad input
   * - ``make views`` in rel14's clone
     - views-rel14
     - 17 minutes, **status 0**, every view check run by make: derived technology, abstract (outline 275.94 x 137.97 um, 1,088 pins on the south edge and 124 on the north), GDS layers, netlist (``cmp``) and the timing models against flat timing (1,862 figures at SS, TT and FF; largest reset-leg lead 13.7 ps). The netlist, the physical netlist, the abstract and the three Liberty models are byte-identical to views-spare4's; the netlists hold the 780 spare cells, and the GDS 60 more SDFHx1 (LVT) and 60 more OAI22x1 (SLVT) than release 1.3's
   * - ``signoff run signoff/tamarack_sac_spare.toml --release -D
       variant=base-spare -D released=base-integration`` in the checkout of
       68a678b, on rel14's database
     - release-rel14
     - CPUs 8 to 14, 7 jobs, 31 minutes: **SIGNOFF PASS**, 30 passed (lock and record among them); antenna, rebuilt, levels and faults N/A
   * - ``.ci/run`` (``make check``) from a clean clone of e362ed3 with an
       empty HOME, CPUs 7 to 14, while rel14 ran on CPUs 0 to 7
     - ci14
     - 7 of 7 parts pass in 1,043 s (17.4 minutes)

The figures before and after the spare set, rel13-int against rel14-spare,
are in ``runs/spare.rst`` (section Before and after).

Release 1.5
-----------

Release 1.5 is release 1.4 with a functional fix in metal and vias alone:
a ``DOUBLE`` write to ``ERR_INJECT`` with bit A equal to bit B is answered
ERROR and ignored, and ``ID`` reads 0x5AC0_0002 (interface specification,
Registers; design review W-18). ``make fix`` wires 23 of release 1.4's spare
cells to the design's nets on release 1.4's routed database and routes only
the 56 nets whose pins changed; no cell is added, removed, moved or resized,
and release 1.4's base layers stand (design plan, Metal-only fixes;
``runs/fix.rst``).

Release 1.5 is commit 3efc2f9. It differs from commit 4aeef77, whose
clean clone ran the release build, only in documents, records,
``scripts/gds_same.py`` (which compares two GDS files apart from their
header dates), the layout view ``VIEW=fix`` and ``scripts/fix_paths.tcl``
with its make rule, which writes a report: the release build's own ``make fix-paths`` read the kit's
Liberty and the first path group, so its shift-mode column is superseded by
fix-paths-rel15, the corrected script on rel15's database. The layout
picture of the README is written by ``scripts/layout_image.tcl`` with
``VIEW=routing`` from rel15's ``6_final.odb``.

.. list-table::
   :header-rows: 1

   * - step
     - run
     - result
   * - the stage and its sign-off before the release build
     - fix-dev4, signoff fix-dev4 (``runs/fix.rst``)
     - route 131 11 5 0; 27 passed, design failed on 13 bench runs (at
       most 12), which 4aeef77 answers by running the refused-write cases
       at the end of the errors run; own checks of the fix pass on the same
       database; its views (views-fix-dev4) pass every check
   * - ``make signoff`` from a clean clone of 4aeef77, empty ``build/``, CPUs
       0 to 7 with 8 threads
     - rel15 (its sign-off run rel15-fix)
     - **226 minutes in one piece, status 0**: release 1.0 to GDS (synthesis
       2.7, floorplan 1.3, global placement 9.3, clock tree 6.2, global
       route 24.4, detailed route 57.9, finishing 5.3, with ci15 on CPUs 7
       to 14 beside it) and its timing ECO 11; the integration ECO 24 in one
       attempt (route 755 98 46 7 7 0); the spare stage 12 (route 170 26 24
       7 7 0); the metal fix 10 (route 131 11 5 0); the whole sign-off run
       30 with **SIGNOFF PASS** (28 passed, lock and record N/A in the
       clone); then every own check and self-test in 28: scan flush (16
       chains, 14,016 flops), four-state, GDS layers, floorplan and size
       (72,306 standard cells, 780 spare cells), spare set after the fix
       (23 taken, 757 unused tied and open, 67.80 um to a whole unused
       group), GDS against release 1.4's (M1 to M7 and V1 to V6 differ,
       nothing below M1), frozen except (56 names), the slack through the
       taken cells and reset offset pass, and each self-test fails on its
       bad input
   * - the releases before, rebuilt in rel15
     - rel15 against rel14 (md5 of the files, ``scripts/gds_same.py``)
     - ``6_final.odb``, ``6_final.v`` and ``6_final.def`` of release 1.0
       (``base``), its timing ECO (``base-eco``), the integration ECO
       (``base-integration``) and the spare stage (``base-spare``) are
       byte-identical to rel14's (``base-spare/6_final.odb`` md5
       473adda8dd11 in both). The GDS files differ only in the dates that
       the writer stamps into the library and structure headers (223 or 225
       of about 12.5 million records): every other record is the same byte
       for byte (``excerpts/rel15_gds_same.txt``; the script fails on the
       self-test copy with one cell moved). ``base-fix`` is byte-identical
       to fix-dev4's in its database, netlist and DEF, and sign-off gave
       the same figures but the RTL simulation time
   * - ``make fix-paths`` in the release build
     - rel15
     - written with 4aeef77's script, which read the kit's Liberty and the
       first path group through each cell: its shift-mode setup column
       reads +8,080.7 ps at SS through the ID gates, where sign-off's own
       worst shift setup is +681.3 ps; the release commit's script reads
       sign-off's Liberty list and takes the least slack of every group
       (table in ``runs/fix.rst``, from fix-paths-rel15 on rel15's
       database)
   * - ``make views`` in rel15's clone
     - views-rel15
     - 16 minutes, **status 0**, every view check run by make: derived
       technology, abstract, GDS layers, netlist (``cmp``) and the timing
       models against flat timing (1,862 figures at SS, TT and FF; largest
       reset-leg lead 13.7 ps). The netlist, the physical netlist, the
       abstract, the SDC and the three Liberty models are byte-identical to
       views-fix-dev4's; the SPEF files differ only in their date line and
       the GDS only in its header dates (``scripts/gds_same.py``)
   * - ``signoff run signoff/tamarack_sac_fix.toml --release -D
       variant=base-fix -D released=base-spare`` in the checkout of
       3efc2f9, on rel15's database
     - release-rel15
     - CPUs 8 to 14, 7 jobs, 27 minutes: **SIGNOFF PASS**, 30 passed (lock and record among them); antenna, rebuilt, levels and faults N/A
   * - ``.ci/run`` (``make check``) from a clean clone of b1f0c57 with an
       empty HOME, CPUs 7 to 14, while rel15 ran on CPUs 0 to 7
     - ci15
     - 7 of 7 parts pass in 1,001 s (16.7 minutes); the function part runs
       ``make inject-mutants`` (5 of 5 caught) beside the sign-off
       command's function checks, and the quick checks its self-test

rel1: the SDC after the scan swap
---------------------------------

Commit fe24e8a stopped after 3 minutes, in the macro placement step:

::

    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
    Error: 2_1_floorplan.sdc, 2433 STA-0562

The crossing exceptions had just been narrowed to the crossing's own
registers. The scan swap at the floorplan rebuilds those registers under
their own names, the exceptions read before the swap lost their register
lists, and ``write_sdc`` then wrote ``-from`` with nothing after it. The
flow now keeps the clock-pair bounds and sign-off alone reads the register
lists (record Clock-domain crossing constraints).

rel2: the fitted layer RC
-------------------------

Commit cb3a633 ran every stage in 114 minutes (synthesis 2.9, floorplan
1.5, placement 11.1, clock tree 8.4, global route 26.1, detailed route 59.0,
finishing 5.4). Global route ended without overflow, and its repairs
inserted exactly the buffers of the trial exp2 on the same flow, where global
route read setup +13.8 ps and hold +3.4 ps. The detailed
route ended at 0 violations after eight iterations (36,972, 7,577, 6,598,
302, 46, 12, 8, 8, 0).

The ECO stage's extraction of the finished design (sign-off's parasitics
check) then showed a setup miss that no estimate had shown. We read its SS
SPEF in a session set up as sign-off's timing check:

::

    worst slack max -62.0
    tns max -1589.0
    u_key_array.gen_way[2].u_sram.u_macro/wd_in[202] (fakeram7_64x256) 1422.12 1484.17  -62.04 (VIOLATED)

The failing paths start at ``u_pipeline.p2_op[47]`` and fan out through a
buffer tree of five levels (fanouts 42, 40, 34, 37 and 79) to the write data
of all four key ways. On the global-route database the fitted RC read that
endpoint at +25.1 ps, and the platform's values at -16.7 ps (worst -54.4 ps,
TNS -582.1 ps). The fit matches each layer's total R and C (record Wire
parasitics of the estimates against sign-off's extraction), but the delay of
a large net depends on the resistance between its driver and its far pins,
which the global route's trees put low. The platform's values carry about
20% more capacitance on nets of 32 loads and more, which made up for that in run base
(setup +8.7 ps at sign-off). We stopped the run in its ECO stage and went
back to the platform's values (commit 4fa9596).

The same design was then judged by sign-off on the checks that the other
changes of this build aim at (run rel2-check, ``--only
slack,clocks,electrical``):

=================================  ======================  ======================
sign-off item                      full-base2 (base)       rel2-check (rel2)
=================================  ======================  ======================
setup, func, SS                    +8.7 ps                 -62.0 ps, 88 endpoints
setup, func, TT and FF             +180.3, +261.5 ps       +165.0, +234.0 ps
hold, func, SS, TT and FF          +15.5, +6.4, -3.9 ps    +11.1, +11.3, +2.1 ps
pins over the slew limit (SS)      48, worst 376 ps        0, worst 302 ps
scan inputs without a port buffer  1 (``scan_in[10]``)     0
clock-pin slew at TT               65.5 ps, 4 pins over    40.5 ps, 0 over
port-register skew, SS, clk_core   49.0 ps                 64.1 ps, 284 of 880
                                                           over 55.6 ps
port-register skew, TT and FF      35.6, 28.3 ps           48.9, 41.6 ps
=================================  ======================  ======================

So the changes aimed at hold, slew, scan inputs and clock-pin slew did what
they were meant to, with the hold of the SRAM inputs at FF going from -3.9 to
+2.1 ps (the worst hold is now on a pin-table flop, not an SRAM). The port
registers of ``clk_core`` moved late at SS, the worst ``u_lookup_in.out_used[1]``
at 453 ps against a mean of 389 ps. This was not traced. The tree edits
place port registers on leaves by their estimated arrival, and with the
fitted RC the clock wires were estimated at 26 ohm/um in place of M5's 19,
which is the likeliest cause. rel3 goes back to the M5 estimate that base
passed with (49.0 ps). The ``electrical`` check failed only because its
pending row now matched nothing, which is what the row's removal is for.

rel3: the platform's RC
-----------------------

Commit 4fa9596 ran every stage in 107 minutes (synthesis 2.9, floorplan 1.4,
placement 9.0, clock tree 5.0, global route 22.7, detailed route 60.2,
finishing 5.4). The tree edits moved 80 far sinks onto 41 leaf buffers. Global
route ended without overflow and read setup +15.0 ps and hold -1.4 ps (a
session on its database), and the detailed route ended at 0 violations after
eight iterations (37,806, 7,907, 6,920, 419, 31, 6, 4, 4, 0).

The routed database, before the ECO, was judged whole by sign-off from a
checkout of commit ef56065, whose flow files equal those of 4fa9596, with
only the ``placed_instances`` row pending (run rel3-full, 7 jobs on CPUs 8 to
14, 36 minutes). SIGNOFF FAIL, with 26 checks passing:

::

    FAIL  slack        36 of 39 items passed, 368 s
            fail setup/func/SS: -0.01015 ns (at least 0), u_pipeline.p3_op[71]$_SDFF_PN0_/QN to u_pipeline.wb_req_seq[45]$_DFF_P_/D; 2 of 30111 endpoints miss, by 0.01056 ns in all
            fail hold/func/FF: -0.001648 ns (at least 0), u_key_array.install_key_q[98]$_DFF_P_/QN to u_key_array.gen_way[1].u_sram.u_macro/wd_in[98]; 1 of 30070 endpoints miss, by 0.001648 ns in all
            fail hold/shift/FF: (the same endpoint)
    FAIL  record       17 of 18 items passed, 0 s
            fail exceptions: 24, recorded as 16 (within 0.02)

Everything else passes: electrical (0 pins over the slew limit, worst
276 ps at SS, every port buffered), clocks (clock-pin slew 36.5 ps at TT,
port-register skew 47.5 ps at SS), IR (VDD 2.62%, VSS 2.39%), drc, lvs,
routing, rtl, equiv, gatesim, bench, coverage, mutants and the goals with the
outline (38,071 um2). The record check fails because ``runs/signoff.csv``
holds full-base2's figures and the narrowed constraints now give 24
exceptions. The worst paths are in
``runs/excerpts/rel3-full_worst_paths.txt``.

The ``make signoff`` of rel3 went on into its ECO stage with the ECO script of
4fa9596. Its repair on sign-off's parasitics swapped two cells to a faster
threshold flavour for the setup misses and inserted three hold buffers, and
its route of the edits then stopped on pins without access points (DRT-1231)
in its first and second rounds. That run did not finish: it was ended with
every other run when the working session stopped, and its log ends on
DRT-1231 in the second round. Its run time in one piece was therefore not
measured.

The routed database of rel3 then served the threshold-flavour ECO (runs
eco-swap-rel3 and eco-swap-check, record Timing ECO on the routed database),
and a whole sign-off run of its result (eco-rel3-full, below).

eco-rel3-full: the swapped database of rel3, judged whole
---------------------------------------------------------

The database of eco-swap-rel3 was judged whole from a checkout of commit
90b7d9f (run eco-rel3-full, 7 jobs on CPUs 8 to 14, 31 minutes, beside the
release build rel4). SIGNOFF FAIL, with 28 checks passing, lock, antenna,
rebuilt, levels and faults N/A, and only record failing, for the stale
``runs/signoff.csv`` as in rel3-full:

::

    PASS  slack        39 of 39 items passed, 270 s
    PASS  frozen       20 of 20 items passed, 374 s
    PASS  clocks       16 of 16 items passed, 1124 s
    PASS  electrical   13 of 13 items passed, 258 s
    FAIL  record       17 of 18 items passed, 0 s
            fail exceptions: 24, recorded as 16 (within 0.02)

Setup +14.4 ps at SS, +174.7 at TT, +253.1 at FF; hold +13.6, +8.1 and +3.5 ps
(``scan_in[5]`` to ``u_tag_array.gen_row[80].leaving_q[3]/SI``); shift setup
+759.6, +871.6 and +934.2 ps with hold as func. Slew 0 pins over (worst
276 ps at SS), capacitance 0 over. Clock-pin slew 36.5 ps at TT; port-register
skew of clk_core 47.5, 34.3 and 28.2 ps at SS, TT and FF (limit 55.6), of
clk_fabric 4.4, 2.2 and 1.9 ps. IR drop VDD 2.62%, VSS 2.39% at 44.0 mW.
DRC, LVS (0 opens of 74,170 nets, 0 shorts), routing (0 violations), equiv,
rtl, gatesim, bench, coverage, mutants and the goals pass. The frozen check
found no change of ports, logic, placement, clock tree, pins, pin order or
outline against the routed database of rel3, nor of the wires on M1 to M7.
SLVT cells are 3,551 of 72,850 (4.87%), counted in the final netlist.

rel4: the release
-----------------

Commit 0fbc8f4 (a clean clone, empty ``build/``, CPUs 0 to 7 with 8
threads; the command in the first paragraph with ``SIGNOFF_FLAGS=--record``)
ran ``make signoff`` in one piece in 165 minutes, from 19:14:45 to 22:00:24
UTC, and ended with status 0:

============================  ========  ==============================================
step                          minutes   result
============================  ========  ==============================================
stages to GDS                 114       synthesis 3.7, floorplan 1.7, placement 10.7,
                                        clock tree 5.6, global route 26.1, detailed
                                        route 60.3, finishing 5.6; route 0 violations
                                        after eight iterations, as in rel3
timing ECO                    13        sign-off's extraction, 60 threshold swaps (the
                                        same as eco-swap-rel3), finishing and GDS
whole sign-off run rel4-full  30        SIGNOFF PASS
own checks and self-tests     9         all pass; each self-test fails on its bad input
============================  ========  ==============================================

Its routed database is byte for byte that of rel3 (``5_route.odb`` compared
with ``cmp``), and its ECO made the same swaps. An earlier clone of af9bb79
(rel4-stopped) was ended after 12 minutes, since its ``signoff/pending`` still
held the slack row that the ECO had made stale.

The sign-off run rel4-full (8 jobs) ended::

    SIGNOFF PASS tamarack_sac: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Lock was N/A because the clone has no lock folder beside it (the release run
release-rel4 below compared it in the working checkout), and record because the
run wrote ``runs/signoff.csv`` with ``--record``. Its figures equal those of
eco-rel3-full above: setup +14.4 ps at SS, +174.7 at TT, +253.1 at FF; hold
+13.6, +8.1 and +3.5 ps; shift setup +759.6, +871.6 and +934.2 ps, hold as
func; 0 pins over the slew and capacitance limits; clock-pin slew 36.5 ps at
TT; port-register skew 47.5 ps at SS; IR drop 2.62% (VDD) and 2.39% (VSS) at
44.0 mW; 72,850 placed cells; die 38,071 um2. The own checks on its final
database: scan flush of 16 chains and 14,016 flops, the four-state check, the
GDS layer check, and the floorplan check (starting utilization 52.07%, SLVT
3,551 of 72,245 standard cells or 4.9%, M6 and M7 straps 11.2% and 18.6%,
72,245 standard cells, +0.3% from the planned 72,000).

The worst setup and hold paths at SS and FF are in
``runs/excerpts/rel4-full_worst_paths.txt``. The clock-pin slew at each
corner, read on rel4-full's database, SPEF and functional SDC with one corner
loaded at a time (run clkslew-rel4, ``scripts/clock_pin_slew.sh``): 43.3 ps at SS, 36.5 at TT and 34.4 at
FF, all at ``u_fill_engine.wseq_q[53]/CLK``, with none of 14,357 clock pins
over 60 ps.

release-rel4 and views-rel4
---------------------------

``runs/signoff.csv`` as rel4-full wrote it and rel4's layout picture were
committed (a1d3929), and ``signoff run signoff/tamarack_sac.toml --release
-D variant=base-eco --out build/signoff/release -j 8`` ran in the working
checkout of a1d3929 with its ``build/`` link pointed at rel4's build folder
for the run (CPUs 0 to 7, 29 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tamarack_sac: 30 passed; not applicable: antenna, rebuilt, levels, faults

Beside it, ``make views`` in the clone of rel4 (CPUs 8 to 14, 19 minutes,
run views-rel4) kept the ECO's result as it was, extracted it again with
sign-off and wrote and checked the views: the abstract check, the timing
model check at SS, TT and FF (1,858 figures each, setup and hold within
0.01 ps of flat timing), the GDS layer check, the derived technology check
and the netlist comparison all pass. Release 1.0 is commit a1d3929.

