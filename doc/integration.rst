Tamarack-SAC integration notes
==============================

Tamarack-SAC is delivered as a hard block: a routed layout on M1-M7 with its
abstract, timing models for the slow and fast corners, the netlist, the
extracted parasitics and the constraints by mode. The network processor
carries four copies, one beside each inline crypto cluster. These notes list
what the chip must provide around each copy.

Placement and pins
------------------

The block is a 2:1 rectangle whose long south edge faces the crypto cluster.
Every engine-side signal pin is on that edge, west to east in the cluster's
pin order: AXI4 read channels (AR, R), lookup, context, release, AXI4 write
channels (AW, W, B). The AHB-Lite port, the clocks, the resets and the test
pins are on the north edge. The pin coordinates are in the abstract.

Power enters on M7 only, at the ends of the block's M7 straps along all four
edges. The chip grid must land on those pins; the block has no M8 or M9 and
nothing of the chip grid may pass over it on those layers. The static IR drop
inside the block is held to 3% of the supply at the slow corner. Since the
drops of the chip grid and the block add, the chip must keep its own drop at
the block's edge pins within the rest of the chip budget.

Clocks
------

===============  ==========  =================================================
clock            frequency   note
===============  ==========  =================================================
``clk_core``     900 MHz     lookup, context, release and AXI4 ports
``clk_fabric``   400 MHz     AHB-Lite port; asynchronous to ``clk_core``
scan shift       100 MHz     both clocks, with ``scan_en`` and ``test_mode`` at 1
===============  ==========  =================================================

The port budgets assume the neighbour's port registers are clocked from the
same clock tree level as the block's pins: 500 ps of the core cycle outside the
block on the lookup, context and release ports, 445 ps on the AXI4 ports, and
1,250 ps of the fabric cycle on the AHB-Lite port. Inputs are assumed to be
driven by a BUFx2 and outputs to see 4 fF.

Resets
------

Both resets are asynchronous and active low, and each must be held for at
least 4 cycles of the slower clock. Three rules bind the neighbours:

* The memory fabric's AXI4 port for this block must be reset with
  ``rst_core_n``. It is the link's ARESETn, and the block forgets every
  outstanding transaction.
* The crypto engine must be reset with ``rst_core_n`` and must never return a
  release for a context received before that reset. A release carries only
  the SA number, so an old one would take a reference of a newer context.
* The AHB-Lite master sees ``ahb_hreadyout`` low while ``rst_fabric_n`` is
  applied, and should be reset with it.

Software
--------

After ``rst_core_n`` the block sweeps its tags for 128 core cycles and then
sets ``STATUS.SWEEP_DONE``. Software then writes ``SA_BASE_LO``,
``SA_BASE_HI`` and ``AXI_ATTR``, and sets ``CTRL.ENABLE``. A core reset drops
the sequence numbers that the cache held, so before enabling, software must
give every outbound SA that may have been cached a new key, or a stored number
in memory above any that was issued.

To change an SA record, software stops the classifier's lookups of that SA,
writes its index to ``INVALIDATE`` and waits for ``INVALIDATE_BUSY`` to clear.
The block then holds no copy of the SA, and its newest sequence number is in
memory.

Test
----

The block has 16 scan chains: 15 on ``clk_core`` and one on ``clk_fabric``,
each with its own ``scan_in`` and ``scan_out`` pin. The scan flops have only
an inverting output, so a chain inverts data between each pair of flops; the
chain lists in the hand-off give the order and the polarity. The clock gates
are transparent while ``scan_en`` is 1, and ``test_mode`` makes the reset pins
drive the block's resets directly.
