Runs
====

Every run of the flow or of the sign-off command that decided something.
Slack is at the slow corner (SS, 0.63 V, 100 C) in ps; before the clock tree
the clocks are ideal and the parasitics are placement estimates. Hold before
the tree is not repaired yet and is only listed. Area is the standard-cell
area without the 9,026.7 um2 of macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - synth-64
     - core RTL before commit ea31924, ``PIN_DEPTH`` 64
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 88,454
     - 11,247
     - ``pin_depth.rst``
   * - synth-32
     - same, ``PIN_DEPTH`` 32
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 69,371
     - 9,144
     - ``pin_depth.rst``
   * - place-1
     - core RTL before commit ea31924, ``PIN_DEPTH`` 64
     - placement
     - -104
     - -145,095
     - -7.8
     - 
     - 
     - 80,000
     - 11,593
     - ``first_placement.rst``
   * - place-2
     - a71eb63 (``PIN_DEPTH`` 48)
     - placement
     - +45.2
     - 0
     - -9.8
     - about 3% of tiles (estimate)
     - 
     - 67,128
     - 10,301
     - ``first_placement.rst``
   * - cts-1
     - a71eb63
     - clock tree (trial)
     - -53.5
     - 
     - -71.7
     - 
     - 
     - 
     - 
     - ``first_placement.rst``
   * - cts-2
     - a71eb63
     - clock tree and repair
     - +1.2
     - 0
     - -20.1 (SS), -17.9 (FF)
     - 
     - 
     - 82,503
     - 11,795
     - ``clock_tree.rst``
   * - grt-1
     - a71eb63
     - global route
     - +1.0
     - 0
     - -17.6 (SS), -1.2 (FF)
     - 0
     - 
     - 83,782
     - 11,897
     - ``clock_tree.rst``
   * - route-1
     - a71eb63
     - detailed route (not finished)
     - 
     - 
     - 
     - 
     - 6,347 after the second iteration
     - 83,782
     - 
     - ``clock_tree.rst``
   * - route-2
     - a71eb63
     - detailed route, stopped at 44.7 GB
     - 
     - 
     - 
     - 
     - 47 (M3 spacing to VSS)
     - 83,866
     - 
     - ``detailed_route.rst``
   * - cts5
     - a71eb63, placement of place-2
     - clock tree with scan reorder, global route
     - +1.2
     - 0
     - +8.6 (SS), +4.8 (FF)
     - 0
     - 
     - 71,710
     - 11,020
     - ``scan_reorder.rst``
   * - place-3
     - a71eb63, four-cut rail vias
     - placement
     - no violation
     - 0
     - 
     - 
     - 
     - 67,155
     - 
     - ``detailed_route.rst``
   * - grt-2
     - a71eb63
     - global route (stopped by DPL-0036)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``detailed_route.rst``
   * - grt-3
     - a71eb63
     - clock tree and global route, repair in ``grt_post.tcl``
     - +0.5
     - 0
     - +10.0 (SS)
     - 0
     - 
     - 
     - 
     - ``detailed_route.rst``
   * - route-3
     - a71eb63, flow of 1842dd9
     - detailed route and fill (variant passb)
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``signoff_passbr.rst``
   * - eco-1
     - a71eb63, flow of 1842dd9
     - ECO on route-3, stopped in its detailed route
     - +104.8 (own extraction, worst corner)
     - 0
     - -47.9 (own extraction, worst corner)
     - congestion (GRT-0116)
     - 2,062,969 at 60% of the first iteration
     - 
     - 
     - ``signoff_passbr.rst``
   * - full-passbr
     - a71eb63, flow of 1842dd9
     - GDS and the whole sign-off run (SIGNOFF FAIL)
     - -11.4
     - -0.073 ns over 8 endpoints
     - -4.0 (FF)
     - 
     - none in 79 of 392 windows (drc); router check clean
     - 71,456
     - 
     - ``signoff_passbr.rst``
   * - ir-record
     - a71eb63, flow of 1842dd9
     - power and IR on the database of full-passbr, SRAM views without power
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``signoff_passbr.rst``
   * - rtlfix-1
     - a71eb63, synthesis with arrays mapped first
     - synthesis and the RTL comparison
     - 
     - 
     - 
     - 
     - 
     - 66,242
     - 
     - ``rtl_check.rst``
   * - grt-base20
     - a71eb63, flow of 014fb03 to e3d468a (variant base)
     - global route, hold repair at a 20 ps margin, stopped
     - +15.0 (global route)
     - 0
     - +12.6 (SS), still at 1,163 buffers of 8,808 endpoints
     - 0
     -
     -
     -
     - ``eco.rst``
   * - eco-2 to eco-5
     - a71eb63, flow of 1842dd9 (database of passbr)
     - ECO trials, see the record; eco-5 repaired and stopped in its detailed route
     - +12.2 on sign-off SPEF (eco-5)
     - 0
     - +10.1 on sign-off SPEF (eco-5)
     -
     - DRT-1231 in three rounds
     -
     -
     - ``eco.rst``
   * - base
     - a71eb63, flow of 4a1c928
     - synthesis to GDS in 1 h 50 min (grt 22.1, route 62.4, finish 4.7 min)
     - +15.0 at global route; +8.7 on sign-off SPEF
     - 0
     - +10.0 at global route; -5.1 on sign-off SPEF (worst corner)
     - 0
     - 0 after 8 iterations
     -
     -
     - ``eco.rst``
   * - eco-base
     - a71eb63, flow of 4a1c928
     - ECO on base: 5 hold buffers, 1 resize; DRT-1231, whole design routed again; finish (73 min)
     -
     -
     -
     -
     - 0 after 11 iterations
     -
     -
     - ``eco.rst``
   * - full-base
     - a71eb63, flow of 4a1c928
     - the whole sign-off run on eco-base (SIGNOFF FAIL), 25 min on 8 cores
     - -187.1 (15 endpoints)
     - -0.732 ns over 15 endpoints
     - -4.0 (FF, 4 endpoints)
     -
     - 0 judged in 79 of 392 windows (drc); router check clean
     - 71,977
     - 11,165 (sign-off cell area)
     - ``signoff_base.rst``
   * - pre-eco-base
     - a71eb63, flow of 4a1c928
     - slack, electrical and clocks on base before the ECO
     - +8.7
     - 0
     - -3.9 (FF, 12 endpoints)
     -
     -
     -
     -
     - ``signoff_base.rst``
   * - eco2-base
     - a71eb63, flow of 3005496
     - ECO on base: same repair; four rounds of routing the touched nets, the last stopped at 3,356 violations; edits dropped (62 min)
     -
     -
     -
     -
     - 3,356 when stopped
     -
     -
     - ``eco.rst``
   * - full-base2
     - a71eb63, flow of 3005496
     - the whole sign-off run on base-eco2, that is base unchanged (SIGNOFF OPEN), 22 min on 8 cores
     - +8.7
     - 0
     - -3.9 (FF, 12 endpoints)
     -
     - 0 judged in 79 of 392 windows (drc); router check clean
     - 71,661
     - 11,132 (sign-off cell area)
     - ``signoff_base.rst``
   * - rc-before, rc-after2
     - a71eb63, flow of dc28828 (database of base)
     - global-route parasitics of base against sign-off's SPEF, before and after the fitted layer RC
     -
     -
     - ce_in of key way 1 at FF: +23.2 and +22.8 estimated, -9.7 extracted
     -
     -
     - 73,549 nets compared
     -
     - ``parasitics.rst``
   * - cons-1
     - a71eb63, constraints of b672f1c (routed database of base)
     - sign-off's sdc, constrained, exceptions, crossings and slack with the narrowed crossing exceptions
     - +8.7
     - 0
     - -3.9 (FF, 12 endpoints, as full-base2)
     -
     -
     -
     -
     - ``constraints.rst``
   * - exp1
     - a71eb63, flow of 280525e without the fitted RC, with a fanout limit of 40 and 20 ps of SRAM hold uncertainty
     - clock tree and global route from base's placement
     - +15.2 (global route)
     - 0
     - -0.3 (global route, after 325 hold buffers)
     - 0
     -
     - 73,315 (legalizer count)
     -
     - ``clock_tree.rst``
   * - exp2
     - a71eb63, flow of 280525e
     - placement, clock tree and global route from base's floorplan
     - +13.8 (global route)
     - 0
     - +3.4 (global route, after 136 hold buffers)
     - 0
     -
     - 73,244 (legalizer count)
     -
     - ``parasitics.rst``
   * - cons-query, cons-demo, cons-size
     - a71eb63, constraints of b672f1c (routed database of base)
     - the crossing paths listed by query (108 register pairs), a made-up unsynchronized path timed (-389.1 ps), and the size check (71,661 cells, -0.5% from the planned 72,000)
     -
     -
     -
     -
     -
     - 71,661
     -
     - ``constraints.rst``
   * - views-base
     - a71eb63, flow of d56f923 (routed database of base, SPEF of full-base2)
     - hand-off views and their checks, all passing
     -
     -
     -
     -
     -
     -
     -
     - README, Hand-off views
   * - rel1
     - a71eb63, flow of fe24e8a, clean checkout
     - stopped at macro placement: the floorplan stage wrote empty register lists of the crossing exceptions after the scan swap
     -
     -
     -
     -
     -
     -
     -
     - ``constraints.rst``
   * - base-eco-1 to base-eco-5
     - a71eb63, ECO scripts before 9a67d00 (routed database of base)
     - ECO trials: delay cells, then BUFx2 on filler sites, untouched nets held; each stopped on pin access (DRT-1231) or on router violations (68 and 41 after the last iteration of base-eco-3 and base-eco-4)
     - +8.7 (as read by the ECO)
     - 0
     - +4.1 after repair, as read by the ECO
     - 
     - not routed clean
     - 97 cells added
     - 
     - ``eco.rst``
   * - base-eco-6, base-eco-7
     - a71eb63, ECO script before 9a67d00 (routed database of base)
     - ECO with 540 nearby nets routed again (727 touched nets): 23 violations after 5 iterations, 21 after 10
     - +8.7 (as read by the ECO)
     - 0
     - +4.1 after repair, as read by the ECO
     - 
     - 21 router violations left
     - 97 cells added
     - 
     - ``eco.rst``
   * - ecotest-base
     - a71eb63 (routed database of base)
     - self-test of the untouched-net check: a wire shifted by one M2 pitch on net13204 stops the ECO, which names that net alone
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``eco.rst``
   * - rel2
     - a71eb63, flow of cb3a633, clean checkout
     - every stage to GDS in 114 min on 8 threads, stopped in the ECO stage
     - -62.0 (SS extraction)
     - -1,589
     - +2.1 (FF)
     - 0
     - router 0 violations after 8 iterations
     - 
     - 
     - ``release.rst``
   * - rel2-check
     - a71eb63, flow of cb3a633 (final database of rel2)
     - sign-off's slack, clocks and electrical checks
     - -62.0
     - -1,589 (88 endpoints)
     - +2.1 (FF), +11.1 (SS)
     - 
     - 
     - 
     - 
     - ``release.rst``
   * - base-eco-8, base-eco-9
     - a71eb63, ECO script of 9a67d00 (routed database of base)
     - ECO with fillers removed, a free site beside each new cell and every net near a touched cell routed again (5,104 nets in base-eco-9; base-eco-8 stopped at the start of its route)
     - +8.7 (as read by the ECO)
     - 0
     - +4.1 after repair, as read by the ECO
     - 
     - 54 router violations left after 20 iterations (base-eco-9), 67 min, untouched-net check passed
     - 97 cells added
     - 
     - ``eco.rst``
   * - rel3
     - a71eb63, flow of 4fa9596, clean checkout
     - every stage to GDS in 107 min on 8 threads; make signoff then in its ECO stage
     - +15.0 (global route)
     - 0
     - -1.4 (global route)
     - 0
     - router 0 violations after 8 iterations
     - 
     - 
     - ``release.rst``
   * - rel3-full
     - a71eb63, flow of 4fa9596 (routed database of rel3, before the ECO)
     - the whole sign-off run, SIGNOFF FAIL (26 pass; slack and record fail), 36 min with 7 jobs
     - -10.2 (SS, 2 endpoints)
     - -10.6
     - -1.6 (FF, 1 endpoint)
     - 
     - drc passes, lvs 0 opens and 0 shorts, router 0
     - 72,850 (sign-off's count)
     - 11,188 (sign-off cell area)
     - ``release.rst``
   * - eco-swap-rel3
     - a71eb63, ECO of af9bb79 on the routed database of rel3
     - ``make eco``: sign-off's extraction, 60 threshold-flavour swaps, finishing stage and GDS, 14 min on 8 threads
     - +14.4 (as the session reads it; -10.1 before)
     - 0 (-10.6 before)
     - -5.1 (FF; three scan-input paths that sign-off reads at +3.5 and above)
     - 
     - no wire changed
     - 
     - 
     - ``eco.rst``
   * - eco-swap-check
     - a71eb63, database of eco-swap-rel3
     - sign-off ``--only frozen,slack,electrical,clocks``, 15 min with 6 jobs; frozen, electrical, clocks pass, slack passes every timing item and fails only on its stale pending row
     - +14.4 (SS)
     - 0
     - +3.5 (FF)
     - 
     - frozen: placement, clock tree and wires M1 to M7 unchanged
     - 
     - 
     - ``eco.rst``
   * - eco-probe-ff
     - a71eb63, routed database of rel3
     - timing only: functional constraints and sign-off's FF SPEF with the fast corner alone loaded
     - 
     - 
     - -1.65 (FF, key way 1 ``wd_in[98]``); ``scan_in[5]`` to ``leaving_q[3]/SI`` +1.50
     - 
     - 
     - 
     - 
     - ``eco.rst``
   * - eco-rel3-full
     - a71eb63, database of eco-swap-rel3, configuration of 90b7d9f
     - the whole sign-off run, SIGNOFF FAIL on record only (28 pass, 5 N/A; ``runs/signoff.csv`` still held full-base2's 16 exceptions against 24), 31 min with 7 jobs
     - +14.4 (SS)
     - 0
     - +3.5 (FF)
     - 
     - drc passes, lvs 0 opens and 0 shorts, router 0, frozen passes
     - 72,850 (sign-off's count)
     - 11,188 (sign-off cell area)
     - ``release.rst``
   * - rel4-stopped
     - a71eb63, flow of af9bb79 (clean clone)
     - stopped by hand after 12 minutes in synthesis, since its ``signoff/pending`` still held the slack row that eco-swap-check showed fixed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release.rst``
   * - rel4
     - a71eb63, flow of 0fbc8f4 (clean clone, empty ``build/``)
     - ``make signoff`` in one piece, 165 min on 8 threads: stages 114, ECO 13 (60 threshold swaps), sign-off 30, own checks 9; status 0
     - +14.4 (SS)
     - 0
     - +3.5 (FF)
     - none at global route
     - router 0 violations after eight iterations; routed database byte-identical to rel3's
     - 72,245 standard cells (own check), 72,850 placed (sign-off)
     - 11,188 (sign-off cell area)
     - ``release.rst``
   * - rel4-full
     - a71eb63, database of rel4's ECO, configuration of 0fbc8f4
     - the whole sign-off run with ``--record``, SIGNOFF PASS (28 pass; lock, antenna, rebuilt, levels, faults and record N/A), 30 min with 8 jobs
     - +14.4 (SS), +174.7 (TT), +253.1 (FF)
     - 0
     - +13.6 (SS), +8.1 (TT), +3.5 (FF)
     - 
     - drc passes, lvs 0 opens and 0 shorts, router 0, frozen passes
     - 72,850 (sign-off's count)
     - 11,188 (sign-off cell area)
     - ``release.rst``
   * - release-rel4
     - a71eb63, database of rel4's ECO, checkout of a1d3929
     - ``signoff run --release``, SIGNOFF PASS (30 pass with lock and record; antenna, rebuilt, levels, faults N/A), 29 min with 8 jobs
     - +14.4 (SS)
     - 0
     - +3.5 (FF)
     - 
     - as rel4-full
     - 72,850
     - 11,188
     - ``release.rst``
   * - clkslew-rel4
     - a71eb63, database and SPEF of rel4-full
     - clock-pin slew per corner, functional SDC, one corner a session: 43.3 ps (SS), 36.5 (TT), 34.4 (FF), 0 of 14,357 pins over 60 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release.rst``
   * - views-rel4
     - a71eb63, database of rel4's ECO
     - ``make views`` in rel4's clone: every view written, every view check passes, 19 min on CPUs 8 to 14
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release.rst``
   * - ci11-base
     - bcbc7f8
     - make check, parts one after another (CPUs 7-14, 8 threads): 29.5 min
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - README.md (Open items)
   * - ci11-par
     - 245e440
     - make check with its parts side by side, .ci/run from a clean clone: 19.4 min; make check-selftest fails on a failing part
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - README.md (Open items)
   * - tb11-bench
     - a71eb63 and the reset cases
     - sign-off bench: 16 of 16 runs pass, core_reset 33,600 and reset_min 51,400 cycles
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``tb/README.rst``
   * - tb11-bench-eco
     - patched RTL (eco/output_resets.patch)
     - sign-off bench on the patched RTL: 16 of 16 pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``tb/README.rst``
   * - reset-offset-tb11
     - patched RTL
     - make reset-offset: 7 releases, every output synchronizer one edge early and late, no output differs; self-test fails
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``tb/README.rst``
   * - int-synth
     - patched RTL
     - synthesis of the patched RTL for equiv: 24 synchronizer flops (8 before)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``integration.rst``
   * - int-swap-ff
     - release 1.0 database (rel4)
     - hold sessions one corner and mode each: FF hold +3.47 ps (sign-off +3.468); 6 swaps kept at SS and TT; 4 endpoints for delay buffers
     - +14.4
     - 0
     - +3.5 FF
     - 
     - 
     - 
     - 
     - ``integration.rst``
   * - int-eco-1
     - patched
     - integration ECO: DRT-0218, guides miss the pins of the BUFx4 drivers
     - 
     - 
     - 
     - 
     - failed
     - 
     - 
     - ``integration.rst``
   * - int-eco-2
     - patched
     - integration ECO, one free site beside new cells: 16 router violations left
     - 
     - 
     - 
     - 
     - 16
     - 
     - 
     - ``integration.rst``
   * - int-eco-3, 3c, 4d
     - patched
     - two and three free sites, clear sites first: 9 violations each
     - 
     - 
     - 
     - 
     - 9
     - 
     - 
     - ``integration.rst``
   * - int-eco-4, 5
     - patched
     - held nets named by int-eco-3 routed again: 5 violations; int-repair-5 left the same 5
     - 
     - 
     - 
     - 
     - 5
     - 
     - 
     - ``integration.rst``
   * - int-eco-6
     - patched
     - sites of int-eco-5's failures avoided: 1 violation; int-repair-6 left it
     - 
     - 
     - 
     - 
     - 1
     - 
     - 
     - ``integration.rst``
   * - int-eco-7, 7m
     - patched
     - delay buffer moved, new cells' orientation set before location: 0 router violations, legal placement; 45 cells added, 1 removed, 122 nets routed; the same database through make integration (25 min)
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``integration.rst``
   * - int-full
     - patched, int-eco-7
     - whole sign-off run of the integration configuration: electrical fails (24 pins at up to 0.80 ns), frozen fails (logic item, unmatched names); bench, gatesim, slack, routing, drc, lvs and the rest pass
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``integration.rst``
   * - views-int
     - patched, int-eco-7
     - make views: the nine outputs' spread 21 to 115 ps at SS, 13 to 55 at FF; the timing-model check fails on them
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``integration.rst``
   * - int-eco-8
     - patched
     - repeaters from repair_design on the reset and set nets: DRT-0218 on seven of them
     - 
     - 
     - 
     - 
     - failed
     - 
     - 
     - ``integration.rst``
   * - ci-final
     - cb2d61f
     - make check through .ci/run from a clean clone, empty HOME, CPUs 7-14, 8 threads: 18.2 min, 7 of 7 parts pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - README.md (Open items)
   * - int-frozen2
     - patched, int-eco-7
     - sign-off frozen on the corrected configuration: 20 of 20 items; 45 cells added, 1 removed, 6 resized, 0 moved, 121 nets
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``integration.rst``
   * - int-eco-9
     - patched
     - repeaters on the reset and set nets, BUFx2 only: 10 repeaters, route of 132 nets clean in 14 min
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``integration.rst``
   * - int-j
     - patched, int-eco-9
     - sign-off --only electrical,slack,routing,clocks,placement: electrical (but for its stale pending row), slack, routing and placement pass; hold +25.5/+15.1/+6.2 ps SS/TT/FF
     - +14.7
     - 0
     - +6.2 FF
     - 
     - 0
     - 
     - 
     - ``integration.rst``
   * - int-equiv2
     - patched (handshakes on the domain reset), int-eco-9
     - sign-off --only equiv,rtl: equiv's points list 252 differing read-side registers; stopped before its rtl check ended
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``integration.rst``
   * - int-equiv3
     - patched (read side and events on the ports' gates), int-eco-9
     - sign-off --only equiv,rtl: both fail, 13 miss-table registers differ (``entry_state``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``integration.rst``
   * - legs-h
     - patched, int-eco-7
     - flat timing of the timing-model check at SS with leg rows (views-int's SPEF): flop legs of the nine 14 to 48 ps, reset legs up to 68 ps early
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``integration.rst``
   * - int-eco-10
     - patched
     - ``make integration`` with the committed ECO script: database byte-identical to int-eco-9, 30 min
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``integration.rst``
   * - int-eco-11
     - patched (every handshake inside on the domain reset)
     - ports' own gates where a gate drives logic inside: 59 cells added, 150 nets routed clean (735 111 63 10 7 7 0), 32 min
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``integration.rst``
   * - int-full3
     - patched, int-eco-11
     - whole sign-off: 27 pass; equiv ERROR (6 XOR registers undecided against the fresh synthesis), record (no row yet)
     - +14.5
     - 0
     - +6.0 FF
     - 
     - 0
     - 72,908 placed
     - 
     - ``integration.rst``
   * - int-equiv-p16
     - patched, int-eco-11
     - sign-off --only equiv with patience 16: the same 6 undecided
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``integration.rst``
   * - int-equiv-se
     - patched, int-eco-11
     - sign-off --only equiv against release 1.0's synthesized netlist with the change (``flow/synth_eco.tcl``): pass, 50 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``integration.rst``
   * - int-eco-12
     - patched
     - ``make integration`` of f98e119 in the working checkout (CPUs 8 to 14, 8 threads): the ECO of int-eco-11 with the equivalence reference, route clean (735 111 63 10 7 7 0), 35 min
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``integration.rst``
   * - int-full4
     - patched, int-eco-12
     - whole sign-off, 7 jobs: 28 pass, equiv among them; record fails (no row for the configuration yet)
     - +14.5
     - 0
     - +6.0 FF
     - 
     - 0
     - 72,908 placed
     - 
     - ``integration.rst``
   * - views-int12
     - patched, int-eco-12
     - ``make views``: abstract, derived technology, GDS layers and netlist pass; the timing-model check fails at SS (19 figures), and by hand at TT (18) and FF (15): the nine's 20 ps bound and ``axi_rready``'s late clock to output
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``integration.rst``
   * - int-eco-13
     - patched
     - ``make integration INT_LEG_DELAYS=eco/leg_delays.txt`` (variant ``base-integration-legs``): 10 delay cells in seven reset legs, route of 180 nets clean (808 140 66 9 1 0); no sign-off run
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``integration.rst``
   * - views-int13
     - patched, int-eco-13
     - ``make views``: the nine outputs' spread 30 to 49 ps at SS, 19 to 36 at TT, 13 to 28 at FF; the timing-model check fails at every corner (19, 17 and 8 figures)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``integration.rst``
   * - rel11
     - patched, clean clone of f98e119
     - ``make signoff`` from an empty ``build/`` (CPUs 0 to 7, 8 threads), 205 min in one piece: release 1.0 to GDS 135 and its ECO 14, the integration ECO 22 (route 735 111 63 10 7 7 0), sign-off 23, own checks; ended with an error in the four-state self-test after SIGNOFF PASS
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``integration.rst``
   * - rel11-int
     - patched, rel11
     - whole sign-off in rel11 with ``--record``: SIGNOFF PASS, 28 passed (lock and record N/A)
     - +14.5
     - 0
     - +6.0 FF
     - 
     - 0
     - 72,908 placed
     - 
     - ``integration.rst``
   * - release-rel11
     - patched, rel11's database, checkout of 289c95b
     - ``signoff run --release``, 7 jobs, 26 min: SIGNOFF PASS, 30 passed with lock and record
     - +14.5
     - 0
     - +6.0 FF
     - 
     - 0
     - 72,908 placed
     - 
     - ``integration.rst``
   * - rel11-tail
     - patched, rel11's database, checkout of 205eb79
     - the own checks' self-tests, the frozen except check and its self-test, the reset-offset run and its self-test that rel11's make did not reach: all pass (frozen except 97 names; reset-offset 0 differing cycles in 25,589 core and 11,371 fabric cycles), 5 min
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``integration.rst``
   * - int-legs-full
     - patched, int-eco-13, checkout of ab6c9c7
     - whole sign-off, 7 jobs, 25 min: SIGNOFF PASS, 29 passed (lock N/A); frozen 20 of 20 with the 116-name except list
     - +14.7
     - 0
     - +6.2 FF
     - 
     - 0
     - 72,918 placed
     - 
     - ``integration.rst``
   * - rel12
     - patched, clean clone of ab6c9c7
     - ``make signoff`` from an empty ``build/`` (CPUs 0 to 7, 8 threads), 143 min in one piece, status 0: release 1.0 to GDS 81 and its ECO 9, the integration ECO 20 (route 808 140 66 9 1 0, byte-identical to int-eco-13), sign-off 25, own checks and self-tests 8
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``integration.rst``
   * - rel12-int
     - patched, rel12
     - whole sign-off in rel12 with ``--record``: SIGNOFF PASS, 28 passed (lock and record N/A)
     - +14.7
     - 0
     - +6.2 FF
     - 
     - 0
     - 72,918 placed
     - 
     - ``integration.rst``
   * - release-rel12
     - patched, rel12's database, checkout of b3ad11f
     - ``signoff run --release``, 8 jobs, 22 min: SIGNOFF PASS, 30 passed with lock and record
     - +14.7
     - 0
     - +6.2 FF
     - 
     - 0
     - 72,918 placed
     - 
     - ``integration.rst``
   * - views-rel12
     - patched, rel12
     - ``make views`` in rel12's clone, 14 min: derived technology and abstract pass; the timing-model check fails at SS, TT and FF (19, 17 and 8 figures, as views-int13), after which the GDS layer check and the netlist ``cmp`` were run by hand and pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``integration.rst``
   * - ci12
     - e46708d
     - make check through .ci/run from a clean clone, empty HOME, CPUs 7-14, 8 threads: 655 s (10.9 min), 7 of 7 parts pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - int-eco-14
     - patched
     - ``make integration INT_PORT_BUFFERS=eco/port_buffers.txt`` (variant ``base-integration-port``): a BUFx2 beside ``axi_rready``'s pin after the reset-leg delays, route of 182 nets clean (886 151 71 0), 18 min
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``integration.rst``
   * - views-int14
     - patched, int-eco-14
     - ``make views``: ``axi_rready``'s latest clock to output within 0.2 ps of flat timing at every corner (529.5 to 580.1 ps at SS, +41 ps); the check fails only on the nine's 20 ps bound (17, 15 and 6 figures at SS, TT and FF), 11 min
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``integration.rst``
   * - int-port-full
     - patched, int-eco-14
     - whole sign-off with a scratch copy of the configuration carrying int-eco-14's except list (119 names), 7 jobs, 22 min: every check passes but record (no row for the scratch name)
     - +14.6
     - 0
     - +6.2 FF
     - 
     - 0
     - 72,919 placed
     - 
     - ``integration.rst``
   * - int-eco-15
     - patched
     - ``make integration INT_PLACEMENT_HINTS= INT_ROUTE_HINTS=`` (variant ``base-integration-nohints``): route of 178 nets clean without the hints (785 109 55 11 7 7 0), 17 min
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``integration.rst``
   * - int-nohints-full
     - patched, int-eco-15
     - whole sign-off with a scratch configuration carrying int-eco-15's except list (115 names), 7 jobs, 27 min: electrical fails (``net13285`` 393.7 ps of slew at SS at two pins, limit 320), record fails (no row for the scratch name), every other check passes
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``integration.rst``
   * - int-eco-16
     - patched, working checkout of 821b453 with release 1.3's ECO script
     - ``make integration INT_PORT_BUFFERS=eco/port_buffers.txt INT_PLACEMENT_HINTS= INT_ROUTE_HINTS=`` (variant ``base-integration-16``, release 1.2's make rules, CPUs 0 to 7, 8 threads): port buffer without the hint files, 182 nets routed clean (755 98 46 7 7 0), 23 min
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``integration.rst``
   * - views-int16
     - patched, int-eco-16
     - ``make views`` (CPUs 0 to 6, 14 min), status 0: every view check passes; the restated timing-model check passes at SS, TT and FF (1,862 figures each), largest reset-leg lead 13.7 ps, ``axi_rready`` within 0.2 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``integration.rst``
   * - int-eco-17
     - patched, checkout of 44657ad's content
     - ``make integration`` with release 1.3's defaults (CPUs 8 to 14, 8 threads, 25 min): one attempt, route 755 98 46 7 7 0, slew session swapped nothing (worst routed net 224.3 ps at SS); byte-identical to int-eco-16; 70 cells added, 181 nets with a changed wire, except list 118 names
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``integration.rst``
   * - int17-full
     - patched, int-eco-17
     - whole sign-off with the committed integration configuration (CPUs 8 to 14, 7 jobs, 25 min): SIGNOFF PASS, 29 passed; ``axi_rready`` output setup +375.5 ps at SS (+424.0 in int-legs-full)
     - +14.8
     - 0
     - +6.15 FF
     - 
     - 0
     - 72,919 placed
     - 
     - ``integration.rst``
   * - int-eco-18
     - patched, checkout of 44657ad's content
     - ``make integration INT_SLEW_BOUND_PS=200`` (forced bad input, CPUs 8 to 11, 4 threads, 62 min): each attempt's slew session kept one held net (``net11877``, then ``net13285``) for the next, the third found ``net15421`` at 206.1 ps; stopped after 3 attempts, status 2
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``integration.rst``
   * - int-eco-19
     - patched, checkout of 44657ad's content
     - ``make integration INT_ROUTE_ITERATIONS=4 INT_REPAIR_ROUNDS=0`` (forced bad input, CPUs 12 to 14, 3 threads, 46 min): 7, 3 and 8 violations left in three attempts, each learning held nets from the last (6, 3, 4) and no site; stopped, status 2
     - 
     - 
     - 
     - 
     - 7, 3, 8
     - 
     - 
     - ``integration.rst``
   * - views16-selftest
     - patched, views-int16
     - ``make views-selftest`` on views-int16's views (working checkout of 44657ad's content): every view check fails on its bad inputs; the reset legs moved 25 ps early give 10 FAIL lines of the restated bound, flat timing without earliest rows fails on the other outputs' comparison
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``integration.rst``
   * - rel13-diskfull
     - patched, clean clone of 44657ad
     - ``make signoff`` from an empty ``build/`` (CPUs 0 to 7, 8 threads): stopped after 84 min in release 1.0's detailed route, the machine's disk full (``No space left on device``); ci13's first try stopped on the same in 31 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release.rst``
   * - ci13
     - 44657ad
     - make check through .ci/run from a clean clone, empty HOME, CPUs 7-14, 8 threads, beside the release build on CPUs 0 to 7: 809 s (13.5 min), 7 of 7 parts pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel13
     - patched, clean clone of 44657ad
     - ``make signoff`` from an empty ``build/`` (CPUs 0 to 7, 8 threads), 183 min in one piece, status 0: release 1.0 to GDS 106 and its ECO 11, the integration ECO 24 in one attempt (route 755 98 46 7 7 0, byte-identical to int-eco-17), sign-off 31, own checks and self-tests 8
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``release.rst``
   * - rel13-int
     - patched, rel13
     - whole sign-off in rel13 with ``--record``: SIGNOFF PASS, 28 passed (lock and record N/A); ``axi_rready`` output setup +375.5 ps at SS
     - +14.8
     - 0
     - +6.15 FF
     - 
     - 0
     - 72,919 placed
     - 
     - ``release.rst``
   * - views-rel13
     - patched, rel13
     - ``make views`` in rel13's clone after ``make signoff`` (CPUs 0 to 7), 21 min, status 0: derived technology, abstract, GDS layers, netlist and timing model (1,862 figures at SS, TT and FF) pass, every log line of the timing-model check as in views-int16; largest reset-leg lead 13.7 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release.rst``
   * - views-rel13-selftest
     - patched, views-rel13
     - ``make views-selftest`` in rel13's clone: every view check fails on its bad inputs (10 failures of the reset-leg bound with the legs moved 25 ps early)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release.rst``
   * - release-rel13
     - patched, rel13's database, checkout of 216cd5a
     - ``signoff run --release``, CPUs 8 to 14, 7 jobs, 34 min: SIGNOFF PASS, 30 passed with lock and record
     - +14.8
     - 0
     - +6.15 FF
     - 
     - 0
     - 72,919 placed
     - 
     - ``release.rst``
   * - spare-dev1 to spare-dev3
     - patched, release 1.3's database
     - spare stage, plan only: sites clear of held wires on M1 and M2; no group fits in the dense logic south of the centre memories (1,618 runs of free sites in the core take the scan flop)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``spare.rst``
   * - spare-dev4
     - patched, release 1.3's database
     - spare stage: M2 clear only at the access points' pads; 52 groups, 676 cells, 24.62 um; route 155 18 12 2 2 0
     - 
     - 
     - 
     - 
     - 0
     - 72,919 + 676 spare
     - 
     - ``spare.rst``
   * - spare-full1
     - patched, spare-dev4
     - sign-off of release 1.4: FAIL, lvs 45 shorts and routing 103 markers on M2 between held nets and spare flops' pins; equiv, rtl and gatesim pass
     - +14.8
     - 0
     - +6.14 FF
     - 
     - 103 (routing)
     - 73,595 placed
     - 
     - ``spare.rst``
   * - spare-dev5
     - patched, release 1.3's database
     - spare stage: the spare cells' own M2 shapes 18 nm from held M2; stopped, no flop site within 12 um of 156.2, 61.2 um
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``spare.rst``
   * - spare-dev6
     - patched, release 1.3's database
     - spare stage: the flop within 25 um of the target, else the site with the fewest held nets in its way; 59 groups, 767 cells, 24.79 um, 2 held nets routed again; route 165 24 18 5 5 0
     - 
     - 
     - 
     - 
     - 0
     - 72,919 + 767 spare
     - 
     - ``spare.rst``
   * - spare-dev6-check
     - patched, spare-dev6
     - sign-off lvs and routing only: lvs passes; routing 9 end-of-line keep-out markers on M2 at spare flops' pins
     - 
     - 
     - 
     - 
     - 9 (routing)
     - 
     - 
     - ``spare.rst``
   * - spare-dev7
     - patched, release 1.3's database
     - spare stage: the kit's M2 end-to-end (40 nm) and corner (25 nm) spacing, no clock net routed again; 60 groups, 780 cells, 24.33 um, 3 held nets routed again; route 170 26 24 7 7 0; 10 min
     - 
     - 
     - 
     - 
     - 0
     - 72,919 + 780 spare
     - 
     - ``spare.rst``
   * - spare-full2
     - patched, spare-dev7
     - sign-off of release 1.4, CPUs 8 to 14, 7 jobs: SIGNOFF PASS, 28 passed; own checks and self-tests on the same database pass
     - +14.8
     - 0
     - +6.14 FF
     - 
     - 0
     - 73,699 placed
     - 11,283
     - ``spare.rst``
   * - views-spare4
     - patched, spare-dev7
     - the hand-off views and their checks on spare-dev7's database: status 0, 19 min, every check passes; 780 spare cells in the netlists
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``spare.rst``
   * - int13-split
     - patched, release 1.3's database (int-eco-17)
     - release 1.3's own sign-off with its configuration split into the shared ``tamarack_sac_releases.toml``: SIGNOFF PASS, 29 passed with the record
     - +14.8
     - 0
     - +6.15 FF
     - 
     - 0
     - 72,919 placed
     - 
     - ``spare.rst``
   * - spare-leaf-core
     - patched, spare-dev7
     - ``scripts/spare_leaf_cost.tcl``, each spare flop's clock joined to the nearest clk_core register-tree leaf at TT with placement estimates: 36 of 60 within 10 um (leaf moves at most 1.6 ps, flop at most 2.4 ps late), 17 beyond 25 um (up to 7.5 and 17.5 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``spare.rst``
   * - spare-leaf-fabric
     - patched, spare-dev7
     - the same for clk_fabric's four register-tree leaves: nearer than clk_core's for 3 spare flops
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``spare.rst``
   * - rel14
     - patched, clean clone of e362ed3
     - release build: ``make signoff``, CPUs 0 to 7, 8 threads, 213 min in one piece, status 0; integration ECO byte-identical to rel13's, spare stage byte-identical to spare-dev7's; every own check and self-test passes
     - 
     - 
     - 
     - 
     - 0
     - 73,699 placed
     - 11,283
     - ``release.rst``
   * - rel14-spare
     - patched, rel14
     - its sign-off run of release 1.4: SIGNOFF PASS, 28 passed, every figure as in spare-full2
     - +14.8
     - 0
     - +6.14 FF
     - 
     - 0
     - 73,699 placed
     - 11,283
     - ``release.rst``
   * - ci14
     - clean clone of e362ed3
     - ``.ci/run`` with an empty HOME, CPUs 7 to 14 beside rel14: 7 of 7 parts pass in 1,043 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release.rst``
   * - views-rel14
     - patched, rel14
     - ``make views`` in rel14's clone: 17 min, status 0, every view check passes; netlists and models byte-identical to views-spare4's
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release.rst``
   * - release-rel14
     - patched, rel14's database, checkout of 68a678b
     - ``signoff run --release``, CPUs 8 to 14, 7 jobs, 31 min: SIGNOFF PASS, 30 passed with lock and record
     - +14.8
     - 0
     - +6.14 FF
     - 
     - 0
     - 73,699 placed
     - 
     - ``release.rst``
   * - rel15
     - release 1.5, clean clone of 4aeef77
     - ``make signoff``, CPUs 0 to 7, 8 threads: 226 min in one piece, status 0; releases 1.0 to 1.4 byte-identical to rel14's (GDS apart from header dates); metal fix route 131 11 5 0; every own check and self-test passes
     - 
     - 
     - 
     - 
     - 0
     - 73,699 placed
     - 
     - ``release.rst``
   * - rel15-fix
     - release 1.5, rel15's database
     - its sign-off run: SIGNOFF PASS, 28 passed (lock and record N/A in the clone)
     - +10.1
     - 0
     - +6.48 FF
     - 
     - 0
     - 73,699 placed
     - 11,283
     - ``release.rst``
   * - views-rel15
     - release 1.5, rel15
     - ``make views`` in rel15's clone: 16 min, status 0, every view check passes; netlists, abstract, SDC and models byte-identical to views-fix-dev4's
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release.rst``
   * - release-rel15
     - release 1.5, rel15's database, checkout of 3efc2f9
     - ``signoff run --release``, CPUs 8 to 14, 7 jobs, 27 min: SIGNOFF PASS, 30 passed with lock and record
     - +10.1
     - 0
     - +6.48 FF
     - 
     - 0
     - 73,699 placed
     - 
     - ``release.rst``
   * - fix-paths-rel15
     - release 1.5, rel15-fix
     - the release commit's ``make fix-paths`` on rel15's database: the same table as on fix-dev4; worst +10.1 ps setup at SS, +34.0 ps hold at FF
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``fix.rst``
   * - ci15
     - clean clone of b1f0c57
     - ``.ci/run`` with an empty HOME, CPUs 7 to 14 beside rel15: 7 of 7 parts in 1,001 s (16.7 min), ``make inject-mutants`` among them
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release.rst``
   * - fix-dev1
     - release 1.5 (patched twice), the development build's ``base-spare``
     - metal fix, first gate file (21 spare cells): route 120 4 2 0, 7 min; the start database was spare-full1's failing one
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``fix.rst``
   * - fix-dev1-logic, fix-dev1-layout
     - release 1.5, fix-dev1
     - sign-off in two halves: rtl passes; equiv fails against a fresh synthesis (seven XOR-tree registers undecided) and against the spliced reference on ``ahb_hrdata[0]``, ``[1]``; lvs and routing fail on the wrong start database
     - +14.8
     - 0
     - +6.19 FF
     - 
     - 
     - 
     - 
     - ``fix.rst``
   * - fix-dev2
     - release 1.5, rel14's ``base-spare``
     - metal fix: route 120 4 2 0, stopped by hand once the ID gates were rewritten
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``fix.rst``
   * - fix-dev3
     - release 1.5, rel14's ``base-spare``
     - metal fix, 23 gates: route 162 15 12 6 2 1 1 1 1, one M2 short left at ``spare_51_xor2_0``'s Y pin against a held clock leaf wire; the stage stops
     - 
     - 
     - 
     - 
     - 1 short
     - 
     - 
     - ``fix.rst``
   * - fix-dev4
     - release 1.5, rel14's ``base-spare``
     - metal fix with ``avoid spare_51_xor2_0``: route 131 11 5 0, 10.6 min; 23 spare cells, 56 nets routed
     - 
     - 
     - 
     - 
     - 0
     - 73,699 placed
     - 
     - ``fix.rst``
   * - signoff fix-dev4
     - release 1.5, fix-dev4
     - sign-off of release 1.5, CPUs 8 to 14, 7 jobs, 31 min: 27 passed; design fails on 13 bench runs (at most 12), record on no row before ``--record``
     - +10.1
     - 0
     - +6.48 FF
     - 
     - 0
     - 73,699 placed
     - 11,283
     - ``fix.rst``
   * - fix-paths on fix-dev4
     - release 1.5, signoff fix-dev4
     - slack through the 23 taken cells per corner and mode; worst +10.1 ps setup at SS (``refused_n``, ``refused``), +34.0 ps hold at FF (``id_load_n``, ``id_bit_1``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``fix.rst``
   * - views-fix-dev4
     - release 1.5, fix-dev4
     - ``make views`` on fix-dev4's database, CPUs 8 to 14, 7 threads: 15.8 min, status 0; every view check passes (timing models 1,862 figures at each corner, largest reset-leg lead 13.7 ps)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``fix.rst``
   * - fix-equiv-fresh4
     - release 1.5, fix-dev4
     - ``make fix-equiv-fresh``: equiv against a fresh synthesis of the patched RTL fails, 7 of 14,048 registers undecided (``u_key_array.u_dec.parity_error_q``, ``syndrome_q[0..2]``, ``u_tag_array.tag_wdata_q[54]`` and 2 more), 94 s; the listed miss
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``fix.rst``
   * - tb15-v1, tb15-v2
     - frozen RTL with ``eco/output_resets.patch``; release 1.5's RTL
     - the bench's thirteen runs then in the list (``inject_double`` a run of its own) at version 1 and 2: all pass, 26.2 and 26.7 s of processor time; ``inject_double`` fails at version 2 on the former and at version 1 on the latter
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``tb/README.rst``
   * - im-cold
     - release 1.5 RTL
     - ``make inject-mutants`` from an empty work folder, 4 threads: six builds of 73 to 80 s, the unmutated design passes ``+test=inject_double +version=2``, 5 of 5 mutants caught, 2.6 min; its self-test on the workload run fails with 0 of 5 caught
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``fix.rst``
   * - im-errors
     - release 1.5 RTL
     - ``scripts/inject_mutants.py`` on the errors run with ``+with_inject_double``: unmutated passes in 7.2 s, 5 of 5 mutants caught
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``fix.rst``

   * - ghz1
     - release 1.5 RTL
     - clock tree (stopped by ODB-0369), then global route (stopped by hand)
     - -33.8 after the tree
     - -163.8 (9 ends)
     - repaired after the tree
     - 
     - 
     - 
     - 
     - ``ghz.rst``
   * - ghz2-function
     - release 2.0 RTL, first half of the patch
     - sign-off function checks: lock, design, bench, coverage, mutants pass; hit latency 5, 1000 lookups a kcycle
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ghz.rst``
   * - ghz2
     - release 2.0 RTL, first half of the patch
     - global route (stopped by hand)
     - -35.5 after the tree (analysis session)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ghz.rst``
   * - ghz3
     - same, mapped for 800 ps
     - clock tree (stopped by hand: netlist identical to ghz2's)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ghz.rst``
   * - ghz4-function
     - release 2.0 RTL
     - sign-off function checks: 5 of 5 pass; hit latency 5, 1000 lookups a kcycle
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ghz.rst``
   * - ghz4
     - release 2.0 RTL
     - global route: no overflow, setup and hold repaired with their margins
     - +1.8 after the tree
     - 0
     - repaired after the tree (1,956 buffers)
     - 0
     - 
     - 
     - 
     - ``ghz.rst``
   * - ci20a
     - release 2.0 flow, first commit
     - ``.ci/run``: 7 of 7 parts pass in 1,134 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ghz.rst``
   * - equiv-ghz4 (bisect)
     - release 2.0 RTL
     - sign-off equiv on each stage's database of ghz4: passes on the placed one, fails on the tree, global route and final ones
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ghz.rst``
   * - ghz4-signoff
     - release 2.0 RTL
     - ``make signoff`` on ghz4: SIGNOFF FAIL (equiv, rtl, gatesim, electrical, clocks, goals); status 2
     - +4.5
     - 0
     - +4.4 (under the 6 ps reserve)
     - 0
     - 0
     - 
     - 
     - ``ghz.rst``
   * - equiv-ghz5-cts
     - release 2.0 RTL
     - sign-off equiv on ghz5's tree database: 6 of 6
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ghz.rst``
   * - ci20b
     - release 2.0 flow, commit 363b394
     - ``.ci/run``: 7 of 7 parts pass in 978 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ghz.rst``
   * - ghz5
     - release 2.0 RTL
     - global route: no overflow, setup and hold repaired with their margins; detailed routing stopped by the end of the session, and the databases were lost with the machine
     - +1.8 after the tree
     - 0
     - +14.0 after the hold pass
     - 0
     - 
     - 
     - 
     - ``ghz.rst``
   * - func6
     - release 2.0 RTL
     - sign-off function checks on release 2.0's RTL with the first form of the fourth patch: 4 of 4 pass; hit latency 5, 1000 lookups a kcycle
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ghz.rst``
   * - func7
     - release 2.0 RTL
     - sign-off function checks on the committed fourth patch with the new bench cases: 4 of 4 pass; one new control mutant survived
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ghz.rst``
   * - func8
     - release 2.0 RTL
     - sign-off function checks with the late-lookup case: 4 of 4 pass; 100% lines and branches, mutants 30 of 30 and 19 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ghz.rst``
   * - rel20
     - release 2.0 RTL, first form of the fourth patch
     - release build: global route with no overflow and setup and hold repaired; detailed routing stopped at 46 violations in its fourth iteration
     - +1.1 after the tree
     - 
     - +14.0 after the hold pass
     - 0
     - 
     - 
     - 
     - ``ghz.rst``
   * - rel21
     - release 2.0 RTL
     - release build to sign-off: FAIL, port skew 55.6 ps at SS (184 of 888 over) and hold 2.8 ps at FF against the 6 ps goal
     - +9.3
     - 0
     - +2.8 at FF
     - 0
     - 0
     - 75,830
     - 11,481.6
     - ``ghz.rst``
   * - rel22
     - release 2.0 RTL
     - rel21 from the tree with buffered early port registers: routed clean; sign-off cut off after 19 checks, ``clocks`` failed (slew 75.6 ps at TT on 174 pins, port skew 50.7 ps on one register)
     - +5.2
     - 
     - +8.5 at FF
     - 0
     - 
     - 
     - 
     - ``ghz.rst``

The bench's workload run decided ``PIN_DEPTH`` (``pin_depth.rst``):

=============  =====================================
``PIN_DEPTH``  ``hit_lookups_per_kcycle`` (goal 1000)
=============  =====================================
32             976
48             999
64             999
=============  =====================================
