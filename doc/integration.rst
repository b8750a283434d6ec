Tamarack-SAC integration notes
==============================

Tamarack-SAC is delivered as a hard block, routed on M1 to M7 of the
seven-metal ASAP7 stack. The network processor carries four copies, one
beside each inline crypto cluster, with the block's long south edge facing
the cluster. These notes are for the engineer who places the four copies.
They say what the block expects around it and what the chip must provide.
The views themselves (GDS, abstract, timing models, netlists, SPEF, SDC and
scan chains) and what each was checked against are listed in the README,
section Hand-off views.

Outline and placement
---------------------

The block is a 2:1 rectangle of 275.94 x 137.97 um with its origin at the
lower left corner. Its core of 271.62 x 135.81 um sits 2.16 um inside the
east and west edges and 1.08 um (four rows) inside the north and south
edges. The strip between core and outline holds only the pin stubs and the
ends of the M7 straps.

The abstract obstructs M1 to M7 over all of the block but a strip of 0.4 um
at the west edge and 1.6 um at the east edge (run views-base), so the chip
routes no wire across it. The product has no M8 or M9, so nothing can pass over it
either. We ask for a placement halo of 2 um on every side, as the block
keeps around its own macros, so that the chip's rows and taps end clear of
the pin stubs. Along the south edge the chip needs a routing channel for
the 1,088 engine-side pins. The chip grid must not run a strap over the M5
pin stubs of either edge.

Pins
----

Every signal pin is a 0.024 x 0.5 um stub on M5 at the outline, placed on an
M5 track that the block's own power straps leave free. The engine-side pins
take the whole south edge, west to east in the crypto cluster's own pin
order, so that each interface meets its partner in the cluster straight
across the gap and no group crosses another. Every bus runs from bit 0 at
its west end. The abstract gives the exact coordinates. The ranges below are
the pin centres in run views-base.

=====================================  =====  ================
group                                  pins   x (um)
=====================================  =====  ================
AXI4 read address (AR)                 71     2.75 to 20.27
AXI4 read data (R)                     265    20.46 to 86.17
lookup                                 66     86.36 to 102.25
context                                290    103.16 to 174.78
release                                26     174.92 to 180.83
AXI4 write address (AW)                71     181.02 to 198.49
AXI4 write data (W)                    291    198.68 to 271.21
AXI4 write response (B)                8      271.40 to 272.65
=====================================  =====  ================

The 124 north pins sit in the middle of the north edge, from 121.69 to
154.67 um. From west to east they are ``scan_in``, ``test_mode``,
``scan_en``, the AHB-Lite inputs, ``rst_fabric_n``, ``clk_fabric``,
``clk_core``, ``rst_core_n``, the AHB-Lite outputs and ``scan_out``. The
clocks enter at 140.36 and 141.28 um, above the centre of the core.

Power
-----

Power enters on M7 only. Both VDD and VSS have a pin at each end of every
M7 strap, on the north and south edges, and their outermost straps are
pins along their whole length near the west and east edges (VDD at 2.18 and
269.12 um, VSS at 6.02 and 272.96 um). The chip grid must land on these
pins. Each net has 74 pin shapes.

The block's static IR drop is held to 3% of the supply at SS, and sign-off
measured 2.62% on VDD and 2.39% on VSS at 44.0 mW (run rel4-full). That
figure is an estimate, because it rests on the SRAM power that the
specification assumes (section SRAM power below). The drop of the chip grid
up to the block's pins comes on top of the block's own, so the chip must
hold its drop at these pins within what is left of the chip's budget once
the block's 3% is taken out.

Clocks
------

``clk_core`` runs at 900 MHz and ``clk_fabric`` at 400 MHz, asynchronous to
each other. Both run at 100 MHz in scan shift. The table gives each clock's
insertion delay from its pin to the block's registers, and the skew between
the earliest and the latest register. The figures are those of sign-off run
rel4-full of the release build, midway between early and late arrival with
the 5% derate, and count flops only (13,941 on ``clk_core``, 91 on
``clk_fabric``).

==============  ======  =========  =========  =========  ==========
clock           corner  mean (ps)  min (ps)   max (ps)   skew (ps)
==============  ======  =========  =========  =========  ==========
``clk_core``    SS      387.6      331.7      434.8      103.1
``clk_core``    TT      281.1      238.8      317.6      78.8
``clk_core``    FF      222.3      188.1      253.4      65.3
``clk_fabric``  SS      145.8      141.7      150.2      8.5
``clk_fabric``  TT      104.7      102.5      106.5      4.0
``clk_fabric``  FF      82.0       80.0       83.3       3.3
==============  ======  =========  =========  =========  ==========

Most of the ``clk_core`` skew is intended. The tree puts the 324 clock gates
on a tree of their own and lets the gates lead their registers (design
plan, section Clock tree). The registers at the ports stay within 47.5 ps
of the mean at SS, 34.3 ps at TT and 28.2 ps at FF, against sign-off's bar
of 55.6 ps (rel4-full).

Release 2.0, the 1 GHz grade
----------------------------

Release 2.0 runs ``clk_core`` at 1.000 ns (1 GHz) and is otherwise the
same block to the chip: the same die of 275.94 x 137.97 um, core and
outline, and every signal pin at the same place, layer and order, so that
it drops in where release 1.5 sits. The port budgets above are the same in
nanoseconds. Its power grid is built by the same scripts on the same die
(``flow/pdn.tcl`` and ``flow/power_pins.tcl``, which the grade does not
change), so the M7 straps and their pins are planned at the same places;
``make compare-abstract`` compares the grade's abstract with release 1.5's
and reports any supply pin that moved, and its result is recorded with
release 2.0's views. Release 2.0's insertion delays, skew and IR drop are
its own and come with its release build; until then the figures in these
notes are release 1.5's, at 900 MHz.

Port budgets
------------

The block was closed against the budgets below, which are the specification's.
The design plan (section Timing margins) shows what they leave inside the
block.
Each counts from the mean clock arrival at the block's registers, not from
the clock pin, so the budgets hold at the chip only if the neighbour's port
registers are clocked at that same moment. The chip's tree must therefore
reach the block's clock pin earlier than the neighbour's registers by the
block's insertion delay. The timing models carry that delay as the clock
pins' clock-tree-path values, which the chip's tree builder can balance to.

=================  ==============  ==================
interface          clock           outside the block
=================  ==============  ==================
lookup, release    ``clk_core``    500 ps
context            ``clk_core``    500 ps
AXI4               ``clk_core``    445 ps
AHB-Lite           ``clk_fabric``  1,250 ps
=================  ==============  ==================

Inputs are taken to be driven by a BUFx2_ASAP7_75t_R and outputs to see
4 fF. The minimum delay outside is 0 ps on every port. The scan pins get half a
period on each side in functional mode (555 ps on ``clk_core``, 1,250 ps on
``clk_fabric`` for chain 15), and 4 ns on each side in scan shift.

Timing models
-------------

There is one Liberty file for each corner (SS, TT and FF), each written in a
session of its own from the functional SDC and sign-off's own SPEF of that
corner. With several corners in one session the fast view got the slow
corner's clock-to-output. The models leave out what the chip adds itself:
they carry no port driver, no output load, no OCV derate and no clock
uncertainty. Every arc already includes the clock insertion delay. At SS,
for example, the setup of ``lookup_data[0]`` is -179.4 ps, so its data may
arrive up to 179.4 ps after the clock edge at ``clk_core``'s pin, because
the registers see that edge some 400 ps later. ``context_data[287]`` changes
454.1 ps after the edge at a 4 fF load (run views-base; the release views
were checked against flat timing in the same way, run views-rel4).

Three limits of the models need the chip's attention:

* A clock-to-output arc holds one delay, the longest path, so every output
  can change earlier than the model says, by its spread between early and
  late timing. The nine valid and ready outputs are gated with a
  synchronized reset after their flop, so their spread also holds the
  reset leg. In release 1.0 that leg made it up to 202.9 ps at FF and
  346.2 ps at SS (``axi_rready``, run views-rel4). Since release 1.1 each
  core output has a synchronizer of its own beside its flop, release 1.2
  delays the reset legs, and the reset leg now reaches each output no
  more than 20 ps ahead of the output flop's leg at any corner and edge,
  which the timing-model check holds. The table gives, for release 1.3, the
  reset leg's lead on the flop leg's earliest arrival at the rising and
  falling edge (negative where the reset leg comes later) and the output's
  whole spread, latest less earliest clock to output, in ps, with the
  largest spread among the other outputs (``scripts/leg_table.py`` from the
  check's logs of run views-rel13, on release 1.3's database; views-int16
  printed the same lines):

  .. list-table::
     :header-rows: 1

     * - output
       - SS: lead rise / fall, spread
       - TT: lead rise / fall, spread
       - FF: lead rise / fall, spread
     * - ``lookup_ready``
       - 7.0 / 12.2, 50.6
       - 5.4 / 10.1, 36.7
       - 4.4 / 9.2, 28.6
     * - ``release_ready``
       - 7.1 / 13.7, 40.8
       - 4.2 / 10.0, 27.9
       - 3.5 / 8.0, 21.1
     * - ``context_valid``
       - 2.9 / 10.7, 46.7
       - 3.3 / 8.5, 32.5
       - 3.7 / 7.2, 24.9
     * - ``axi_arvalid``
       - -6.5 / 6.3, 41.1
       - -1.8 / 4.3, 27.9
       - -0.3 / 3.1, 20.1
     * - ``axi_rready``
       - -15.7 / -6.1, 46.4
       - -8.5 / -4.0, 29.3
       - -5.2 / -2.5, 20.1
     * - ``axi_awvalid``
       - -14.6 / -4.0, 44.5
       - -7.3 / -2.4, 28.1
       - -4.1 / -1.5, 19.2
     * - ``axi_wvalid``
       - -15.9 / 9.2, 45.4
       - -7.5 / 4.2, 28.1
       - -4.5 / 1.8, 19.6
     * - ``axi_bready``
       - -16.9 / -9.3, 49.3
       - -8.2 / -5.1, 32.7
       - -5.2 / -3.3, 24.1
     * - ``ahb_hreadyout``
       - -17.6 / -3.3, 32.5
       - -10.1 / -2.3, 20.1
       - -6.7 / -2.0, 13.6
     * - largest spread among the other outputs
       - 47.1 (``context_data[231]``)
       - 24.9 (``scan_out[0]``)
       - 18.8 (``scan_out[14]``)

  Give each of the nine a hold margin of its spread, or time them flat
  with the block's netlist and SPEF; give every other output the largest
  spread of its corner.
* An output net is read as a lumped load, so a long output net changes
  later than the model says, by up to 11.4 ps on ``scan_out[1]`` at FF
  (10.7 ps at SS, 11.1 ps at TT, runs views-rel4 and views-rel13), within
  the check's 15 ps. ``axi_rready``'s driver stands about 100 um from its
  pin; release 1.3 drives the pin from a buffer beside it, and its model
  agrees with flat timing within 0.2 ps at every corner (W-7), where
  release 1.2 was 5.7 to 6.3 ps off.
* The models describe functional mode only. ``test_mode`` and ``scan_en``
  are held at 0 there and have no arcs, and neither do the 267 AXI4 outputs
  that the interface fixes or the 35 AXI4 and AHB-Lite inputs that the
  block does not read. ``VDD`` and ``VSS`` appear as pins without arcs.
  Scan shift is timed with the shift SDC on the netlist and SPEF.

The worst path of every port starts or ends at a flop, never at an SRAM,
so the models' figures do not rest on the SRAMs' typical-only timing. The
block's internal slack does, and so do the hold misses on the key memory's
inputs (design review record, section Weaknesses found since). Those
figures are estimates.

Resets
------

Both resets are active low, assert asynchronously and release through
synchronizers, so a release takes effect 2 to 3 cycles of the domain's own
clock later. Each must be held low for at least 4 cycles of the slower clock
of the mode, which is 10 ns in functional operation and 40 ns in scan
shift. Either domain may be reset alone, and both together act as both
alone. No port accepts a transfer while the logic behind it is in reset.
Three rules bind the neighbours:

* The memory fabric's AXI4 port for this block must be reset with
  ``rst_core_n``, which is the link's ARESETn. The block forgets every
  outstanding transaction.
* The crypto engine must be reset with ``rst_core_n`` and must never return
  a release for a context that it received before that reset. A release
  carries only the SA number, so an old one would take a reference of a
  newer context.
* The AHB-Lite master sees ``ahb_hreadyout`` low while ``rst_fabric_n`` is
  low, and should be reset with it.

Since release 1.1, each of the eight valid and
ready outputs of the core domain is gated by a two-flop reset synchronizer
of its own, placed beside the output flop, rather than by the domain's
synchronized reset at the end of its buffer tree. The gate's reset input
then comes from a flop beside it rather than from the end of the tree, so
the output's earliest and latest clock-to-output lie much closer (section
Timing models). The local synchronizers assert with ``rst_core_n`` and
release 2 to 3 cycles after it, as the domain's own does. Two synchronizers
can resolve one metastable release differently and so release one cycle
apart, but the flop behind each output is held by the domain's reset and is
0 in the first cycle after its release, so no output changes in any cycle.
``ahb_hreadyout`` keeps the fabric synchronizer, which already sits beside
its flop. In test mode every gate follows its reset port, as before. The
logic inside the block keeps the domain's reset: where release 1.0's netlist
shares an output's gate with the fill engine's handshakes or the read
request's ready, that gate stays as it was and the port gets a gate of its
own.

Software
--------

After ``rst_core_n`` the block sweeps its tags for 128 core cycles and then
sets ``STATUS.SWEEP_DONE``. A core reset clears ``CTRL.ENABLE``,
``SA_BASE``, ``AXI_ATTR`` and every counter, and it drops the sequence
numbers that the cache held. Before it sets ``CTRL.ENABLE`` again, software
must:

1. wait for ``STATUS.SWEEP_DONE``;
2. write ``SA_BASE_LO``, ``SA_BASE_HI`` and ``AXI_ATTR``;
3. give every outbound SA that may have been cached a new key, or write its
   record's stored number above any number already issued.

Without step 3 two packets could share a keystream. To change an SA record
at any time, software stops the classifier's lookups of that SA, writes its
index to ``INVALIDATE`` and waits for ``INVALIDATE_BUSY`` to clear. The
block then holds no copy of the SA, and its newest sequence number is in
memory.

Test
----

The block has full scan in 16 chains, each with its own ``scan_in`` and
``scan_out`` pin. Shift runs at 100 MHz on both clocks with ``scan_en`` and
``test_mode`` at 1, and with both resets held released, since ``test_mode``
takes each domain's reset straight from its pin.

========  ===============  ===============================
chains    clock            flops in each
========  ===============  ===============================
0 to 14   ``clk_core``     929 (928 in chains 0 and 7)
15        ``clk_fabric``   83
========  ===============  ===============================

A full load of the longest chain takes 929 shift cycles, 9.29 us. ASAP7's
scan flops have only an inverting output, so data inverts between each pair
of flops. The chain list of the hand-off gives the order of every chain
from ``scan_in`` to ``scan_out``, and ``scripts/scan_flush.py`` shifts a
pattern through all 16 on the final netlist with the inversion of every
stage. The clock gates are transparent while ``scan_en`` is 1.

Spare cells
-----------

From release 1.4 the block carries 60 groups of spare cells in its base
layers (780 cells, each named ``spare_<group>_<function>_<n>``), so that a
functional fix after tape-out changes only metal and vias: a scan flop, two
inverters, a buffer, two NAND2, two NOR2, an XOR2, an AOI22 and an OAI22
with their own tie cells in each group, every input tied and every output
open, within 25 um of every standard cell (Tamarack-SAC design plan, Spare
cells). The spare flops are on no clock net and no scan chain, so the scan
chains and their lengths above are release 1.3's. A fix is made in the
block's database and comes to the chip as new views with the same outline,
pins and base layers, so that the chip's fix needs new metal and via masks
only.
The spare set adds 6.15 uW of leakage at TT to the block's 102.2 uW.

SRAM power
----------

The SRAMs have no characterized power. The power and IR analysis takes the
specification's figure for each at full rate and nothing from the kit's
views.

======================  =====  ================  ===============
macro                   count  use               assumed power
======================  =====  ================  ===============
``fakeram7_64x256``     4      key               3 mW each
``fakeram7_128x64``     4      tag               1.5 mW each
``fakeregfile_128x64``  4      sequence number   1.5 mW each
``fakeregfile_64x64``   1      replay            1 mW
======================  =====  ================  ===============

That is 25.7 mW of the block's 44.0 mW at SS on the workload (rel4-full).
The IR margin depends on the SRAMs' real power. With the kit's views, whose
made-up clock-pin energies add about 45 mW, the drop read 6.30% (run
full-passbr).

What was not checked
--------------------

* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias against
  the database (0 opens, 0 shorts), which is not a device-level LVS.
* The SRAMs are black boxes. Their GDS cells are empty, so nothing inside
  them was checked by DRC or traced, and their timing is the kit's typical
  view at every corner, with twice the cells' derate.
* The views were built from the release build's final database and
  checked (run views-rel4); figures above that name views-base come from the
  earlier views of run base, on the same floorplan and pins.
* Four copies were never timed together, and the chip grid's drop up to the
  block's pins was not analysed.
