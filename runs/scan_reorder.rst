Scan reorder and the second clock tree
======================================

The tree of cts-2 needed 12,801 hold buffers, and every endpoint in its
first repair table was a scan input:

::

    cts-2  [INFO RSZ-0046] Found 8355 endpoints with hold violations.
           [INFO RSZ-0032] Inserted 12801 hold buffers.

The placement stitches the chains by location, but the tree builder does not
cluster by location alone, so 9,861 of the 14,000 chain hops joined flops on
different leaf nets. Across two leaves the hold check at SI carries the 5%
derate on the whole unshared part of both clock paths, 20 to 30 ps at SS for
leaves that part near the root. With SDFH's clock-to-QN of 28.5 ps and an SI
hold of 5.7 ps at FF, the 8 ps of hold uncertainty and the flow's 10 ps
margin, such a hop fails even at equal arrival.

``flow/scan_reorder.tcl`` now stitches the chains again once the tree is
built. It walks each clock's tree from the root, takes the flops of one leaf
net together by nearest neighbour, and at each fork takes the branch with the
latest registers first (branches within 5 ps of it by distance), so a scan
input is captured no later than its neighbour launches. The walk is cut into
15 equal chains on ``clk_core`` and one on ``clk_fabric``, which now change
leaf 1,228 times in all. The ends of each chain become port registers, so
each chain starts and ends on a flop within 35 ps of the register mean.

The same run (cts5, on the placement of place-2) also changed the tree around
the SRAMs. Each SRAM clock pin now has a BUFx12f beside the driver of its feed
net and a BUFx8 beside the macro, and the pair moves up the tree while that
brings the pin nearer the register mean. The old single buffer beside the pin
hung a long wire on a register leaf, which made both the pin and that leaf's
registers late. 26 leaf buffers that stood 35 to 45 um from their registers,
mostly on the gated fill-engine slot clocks, were moved onto them, which cured
the 62.7 ps clock-pin slew at TT.

Figures are from fresh sessions with one corner loaded and the flow SDC read
again. Latencies are the midway of early and late, as ``at_mean_arrival``
counts them. The port-register limit is 55.5 ps and the clock-pin slew limit
60 ps at TT.

==========================  ============  ============  ==================
figure                      cts-2 tree    cts5 tree     cts5 global route
==========================  ============  ============  ==================
hold buffers                12,801        1,750         1,880
cells                       82,503        71,497        71,710
setup WNS at SS (ps)        +1.2          +2.8          +1.2
hold WNS at SS (ps)         -20.1         +6.3          +8.6
hold WNS at FF (ps)         -17.9         +5.3          +4.8
worst port register, SS     +59.4         -42.6         -43.6
worst port register, TT     +45.0         -30.8         -32.2
worst clock-pin slew, TT    62.7          51.8          44.1
SRAM clock pins, SS (ps)    432 to 489    373 to 407    368 to 416
scan chain wire             20.2 mm       52.5 mm       52.5 mm
overflow                                                0
==========================  ============  ============  ==================

The chains are longer, but global routing grew only 1.7% with 11,000 fewer
cells. A rerun of the tree stage with the same scripts gave a byte-identical
database. ``scripts/check_floorplan.py`` and the scan flush simulation passed
on the netlists of both the tree and the global route.

Three points stayed open after this run. Nothing was extracted yet, so the
worst port register has 12 ps to its limit and the slew 16 ps. The clock-gate
enable paths are the setup limit (+1.2 ps at SS after repair). The longer
chain wires had not been through detailed routing.
