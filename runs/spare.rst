Spare cells
===========

Release 1.4 is release 1.3 with a set of spare cells in its base layers, so
that a functional fix after tape-out can be wired in metal and vias alone.
The mix, the number of groups and the placement rules are derived in the
design plan (section Spare cells). This record gives the stage's runs, its
reports' lines and the figures before and after.

The stage
---------

``make spare`` (``eco/spare.mk``) runs ``flow/spare_cells.tcl`` on release
1.3's routed database, ``6_final.odb`` of ``base-integration``, as a variant
of its own (``base-spare``), then the finishing stage and the GDS:

1. It records the wires and pins of every signal net.
2. It writes what the plan reads (``sites.txt``): rows, fillers, standard
   cells, the macros' keep-outs and the placement blockages, the pin access
   of placed cells of each spare master, the spare masters' own shapes on
   M2, every held wire and via on M1 by row, and every held shape on M2 with
   its net.
3. ``eco/spare_plan.py`` places the groups (design plan, section Spare
   cells) and writes ``spare_plan.txt``: each spare cell's group, function,
   master and site, and the held nets that a cell sends back to the router.
4. The script creates the cells at those sites, removes only the fillers
   under them, copies each cell's pin access from a placed cell of its
   master, orientation and offset, and joins each group's inputs to its tie
   cells (NAND and OAI inputs to the tie-high cell, all others to the
   tie-low cell); outputs stay open.
5. It routes the tie nets, and the held nets that the plan sent back, with
   every other net held as a special net (the integration ECO's
   ``route_nets``), fills the gaps again (``spare_fill_*``), checks that
   every other wire is as drawn and that every routed net has wires, checks
   antennas and placement, and writes ``5_route.odb``, ``spare_cells.txt``
   (cells added and fillers removed), ``spare_nets.txt`` (nets routed) and
   ``spare_cleared.txt`` (held nets and the cell that sent each back).

The route's messages carry the prefix ``integration ECO:``, since the stage
uses the integration ECO's procedures (``flow/integration_procs.tcl``)
unchanged.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - spare-dev1 to spare-dev3
     - first plans, every site clear of held wires on M1 and M2
     - no group could be placed in the dense logic south of the centre
       memories: only 1,618 runs of free sites in the whole core take the
       scan flop with its gaps when M2 must be clear, and none lay within
       8 um of the cell at 117.9, 58.7 um
   * - spare-dev4
     - M2 clear only at the pads of the connected pins' access points; the
       flop within twice the reach of the target, the others around it
     - 52 groups, 676 cells, largest distance 24.62 um; route 155 18 12 2 2 0;
       stage 12 minutes
   * - spare-full1
     - sign-off of spare-dev4 (``signoff/tamarack_sac_spare.toml``)
     - **FAIL**: lvs 45 shorts and routing 103 markers on M2, held nets
       across the spare flops' pins, which reach M2 (SDFHx1's D, SE and SI,
       and its clock); every other check passed, equiv, rtl (9 of 45,322
       points on random runs, as before) and gatesim (24 of 24) with the
       spare cells present
   * - spare-dev5
     - the spare masters' own shapes on M2 kept 18 nm from held shapes on M2
     - stopped: no flop site within 12 um of the cell at 156.2, 61.2 um
   * - spare-dev6
     - the flop within 25 um of the target; where no clear site lies within
       reach, the flop site with the fewest held nets in its way, and those
       nets routed again
     - 59 groups, 767 cells, 24.79 um, 2 held nets routed again; route
       165 24 18 5 5 0
   * - spare-dev6-check
     - sign-off's lvs and routing on spare-dev6's database
     - lvs passes; routing fails with 9 end-of-line keep-out markers on M2
       between held nets and spare flops' pins (``_000048_`` and
       ``spare_5_low`` at 82.78, 2.74 um), the 18 nm clearance being short of
       the kit's 31 nm end-to-end rule
   * - spare-dev7
     - the kit's M2 end-to-end spacing (31 nm, kept as 40 along the track)
       and corner spacing (20 nm, kept as 25) between a spare cell's shapes
       and held shapes on M2; a clock net is never routed again
     - 60 groups, 780 cells, largest distance 24.33 um, 3 held nets routed
       again; route 170 26 24 7 7 0; stage 6 minutes and 10 with the
       finishing stage and the GDS
   * - spare-full2
     - sign-off of spare-dev7's database, 7 jobs on CPUs 8 to 14
     - **SIGNOFF PASS**, 28 passed (lock N/A in a clone; record written)
   * - views-spare4
     - ``make`` view-parasitics, view-files and view-checks on spare-dev7's
       database, CPUs 8 to 14
     - 19 minutes, status 0, every view check passes (1,862 timing-model
       figures at each corner; largest reset-leg lead 13.7 ps, as in
       views-rel13); the netlist and the physical netlist hold the 780 spare
       cells, and the GDS 60 more SDFHx1 (LVT) and 60 more OAI22x1 (SLVT)
       than release 1.3's
   * - int13-split
     - release 1.3's own sign-off (``make signoff-release-1.3``'s run) with
       its configuration now including ``tamarack_sac_releases.toml``, on
       int-eco-17's database (release 1.3's), CPUs 8 to 14
     - **SIGNOFF PASS**, 29 passed, the record within 2% of release 1.3's
       rows: the split leaves release 1.3 judged as before
   * - spare-leaf-core, spare-leaf-fabric
     - ``scripts/spare_leaf_cost.tcl`` on spare-dev7's database, at TT with
       placement estimates: each spare flop's clock joined in turn to the
       nearest leaf of ``clk_core``'s and of ``clk_fabric``'s register tree
     - 36 of 60 spare flops lie within 10 um of a ``clk_core`` leaf's clock
       pin: the leaf moves by at most 1.55 ps, the flop arrives at most
       2.44 ps after its mean; 43 within 25 um: 3.36 and 3.58 ps; the
       farthest, 74.6 um away in gate-clocked logic: 7.48 and 17.50 ps.
       ``clk_fabric``'s four leaves are nearer for 3 flops
       (``excerpts/spare-leaf_cost.txt``)
   * - own checks on spare-dev7's database
     - what ``make signoff`` runs after the sign-off run
     - all pass, and every self-test fails on its bad input: scan flush,
       four-state, GDS layers, floorplan (72,306 standard cells, +0.4% from
       the plan; 780 spare cells, the plan's spare set), spare set, frozen
       except (4 names)

The stage's lines in spare-dev7
-------------------------------

::

    spare cells: 74202 routed signal nets recorded (0 min)
    spare cells: 72919 standard cells, 1064881 wire shapes on M1 and M2 (0 min)
    spare_plan: 60 groups, 780 cells, largest distance 24.33 um (54 on the lattice, 15 added, 9 dropped), 3 held nets routed again
    spare cells: 780 cells in 60 groups, 746 fillers removed, 3 held nets to route again (0 min)
    spare cells: 123 nets to route, 3 of them held nets (0 min)
    integration ECO: 123 nets to route, 74199 held, 108476 fillers set aside (4 min)
    integration ECO: router violations per iteration: 170 26 24 7 7 0 (5 min)
    [INFO DPL-0001] Placed 1757 filler instances.
    spare cells: done in 6 min

The held nets routed again (``spare_cleared.txt``): ``_009685_`` for
``spare_9_sdff_0`` at 81.97, 12.69 um in the south band, and ``_041379_``
and ``_052243_`` for ``spare_29_sdff_0`` at 103.30, 59.67 um, south of the
centre memories.

``scripts/check_spares.py`` on spare-dev7's DEF::

    spare groups: 60; cells: sdff 60, inv 120, buf 60, nand2 120, nor2 120, xor2 60, aoi22 60, oai22 60, tielo 60, tiehi 60, 780 in all
    largest distance from a standard cell to a whole group: 24.33 um, at the cell centred at 173.85 1.22 um (72919 standard cells)
    SPARE CHECK PASSED

``make spare-leakage``::

    spare_leakage: 780 spare cells leak 6.154 uW of the block's 102.180 uW at TT

Before and after
----------------

Sign-off's figures of release 1.3 (rel13-int) and of release 1.4 (spare-full2
on spare-dev7's database, and rel14-spare on the release build's, which is
byte-identical to it and gave every figure alike); slack in ps, TNS 0
wherever the worst slack is positive:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (rel13-int)
     - release 1.4 (spare-full2, rel14-spare)
   * - setup func SS / TT / FF
     - +14.830 / +174.838 / +253.355
     - +14.784 / +174.836 / +253.354
   * - setup shift SS / TT / FF
     - +759.556 / +871.577 / +934.187
     - +759.556 / +871.577 / +934.187
   * - hold func and shift SS / TT / FF
     - +25.545 / +14.824 / +6.147
     - +25.545 / +14.836 / +6.144
   * - clock-pin slew at TT, worst
     - 36.51 ps
     - 36.73 ps
   * - port-register skew, clk_core SS / TT / FF
     - 47.1 / 34.1 / 27.9
     - 47.1 / 34.1 / 27.9
   * - TNS, setup and hold, every corner and mode
     - 0
     - 0
   * - placed cells (sign-off's count)
     - 72,919
     - 73,699 (780 spare cells)
   * - standard cells of the design (own count, ties aside)
     - 72,306
     - 72,306
   * - cell area
     - 11,197.8 um2
     - 11,282.6 um2
   * - leakage at TT (``make spare-leakage``)
     - 96.03 uW
     - 102.18 uW, of which the spare set 6.15 uW (6.0%)
   * - leakage at SS (sign-off's power corner)
     - 0.889 mW
     - 0.927 mW
   * - power at SS on the workload
     - 44.00 mW
     - 44.04 mW
   * - static IR drop VDD / VSS
     - 2.62% / 2.39%
     - 2.62% / 2.39%
   * - wire length, vias
     - 757,401 um, 876,789
     - 758,138 um, 879,979
   * - cells added, removed, resized, moved against the start
     - 70, 1, 6, 0 (against release 1.0)
     - 780, 0, 0, 0 (against release 1.3)
   * - nets with a changed wire against the start
     - 181 (against release 1.0)
     - 123 (against release 1.3): 120 tie nets and 3 held nets
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass (0 opens of 74,359 nets, 0 shorts)

Setup at SS moved by 0.046 ps and hold at FF by 0.003 ps. The worst paths
are the same as release 1.3's and the spare set is on none of them; the new
tie wires and spare pins beside their nets change the coupling that the
extraction adds: on the worst setup path at SS the load of
``u_sequence.read_set_q[1]``'s output rose from 15.795 to 15.802 fF, and its
delay by 0.1 ps (excerpts ``rel13-int_worst_paths.txt`` and
``spare-full2_worst_paths.txt``). The hold reserve of +6 ps holds at every corner
(+6.144 ps at FF). The block's leakage at TT without the spare set is its
release 1.3 value (102.18 less 6.15 uW); the spare set's share is the price of
SLVT gates and sits in the design plan's section Spare cells.
