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
   * - spare-dev7
     - the kit's M2 end-to-end spacing (31 nm, kept as 40 along the track)
       and corner spacing (20 nm, kept as 25) between a spare cell's shapes
       and held shapes on M2; a clock net is never routed again
     - see below
