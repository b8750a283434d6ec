First whole sign-off run
========================

The design of variant passb was placed again with the four-cut rail vias
(place-3), given the reordered clock tree (cts stage of commit 1842dd9),
routed globally with the repairs of ``flow/grt_post.tcl`` (grt-3) and routed
in detail in 56 minutes on 8 threads, where the router reached no violation:

::

    [INFO DRT-0199]   Number of violations = 37925.
    [INFO DRT-0199]   Number of violations = 8080.
    [INFO DRT-0199]   Number of violations = 7028.
    [INFO DRT-0199]   Number of violations = 431.
    [INFO DRT-0199]   Number of violations = 30.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

The flow's ECO stage was then tried on this database and stopped (see below),
so variant passbr takes the routed database as it is through fill, the final
report and the GDS. ``signoff run signoff/tamarack_sac.toml -D
variant=passbr`` (run full-passbr) took 54 minutes with 8 jobs, as long as
its RTL comparison (3,219 s), and ended SIGNOFF FAIL. Every check that failed is listed here and in
``signoff/pending``.

Checks that passed
------------------

lock, design, bench (16 of 16 items, 1000 hit lookups per 1,000 cycles, hit
latency 5), coverage, mutants, gatesim (the bench on the synthesized and the
final netlist from three random starts and from all ones), size, equiv,
structure, crossings, placement, macros, grid, routing, antenna, drc, lvs,
power, parasitics, corners, sdc, constrained and exceptions. DRC ran on 79 of
the die's 392 windows, and ASAP7 has no LVS deck, so lvs traced the GDS's
metal and vias to the cells' pins. The SRAM macros are black boxes in both.

Checks that failed
------------------

==============  ==================================================================
check           miss
==============  ==================================================================
slack           setup -11.4 ps at SS on 8 of 30,111 endpoints (func); hold -4.0 ps
                at FF on 7 endpoints (func and shift)
electrical      26 pins over the 320 ps slew limit at SS (worst 385 ps), 8 scan
                outputs with no port buffer
clocks          clock-pin slew 142 ps at TT on 6 of 14,032 pins (limit 60)
ir              static drop 6.30% on VDD and 5.45% on VSS (limit 3%), with the
                kit's SRAM power; met with the specified SRAM power (ir-record)
rtl             5,456 of 13,170 next states differ through unpaired registers of
                four arrays that synthesis had merged into wide rows
                (record RTL comparison and register arrays)
==============  ==================================================================

The worst setup path runs from the core reset synchronizer through the
synchronous-reset tree of the tag array's line state (five buffer levels of
30 loads each) to ``u_tag_array.gen_row[70].plru_q[0]``. The hold misses are
write data into key memory 0. ``runs/excerpts/passbr_worst_paths.txt`` has
the worst setup and hold paths at SS and FF.

The slew misses are on long scan wires of the reordered chains, whose
estimate at global route was under the limit. Eight chains ended on a flop
that drove its scan output port straight, since the placement's port buffer
stayed on the old chain end. The clock-pin slew misses are on five port
registers that the tree stage moved to a leaf up to 68 um away, and on
``u_key_array.key_read_q[0]``, which sits 104 um from its leaf buffer.

The flow changed after this run: the reorder buffers a chain end that drives
its port, the repairs at global route keep 20% slew and capacitance margin,
15 ps of setup and 20 ps of hold margin, and port registers move only within
20 um. The far register on ``clknet_leaf_72`` is not explained yet.

IR drop
-------

The whole run read a static drop of 6.30% on VDD and 5.45% on VSS at
88.96 mW, of which 71.0 mW were the SRAMs. The kit's Liberty views of the
SRAMs carry made-up clock-pin energies (1.345 pJ an edge for a 64x256), and
sign-off adds the specification's power on top of whatever the views state.
The specification gives the SRAMs' power for IR analysis (3 mW for a 64x256,
1.5 mW for a 128x64, 1 mW for the 64x64), so ``scripts/macro_liberty.py`` now
writes the views without their power groups and the configuration names
them. Run ir-record (power and IR on the same database) then read:

==================  ==============  ==============
figure              full-passbr     ir-record
==================  ==============  ==============
power               88.96 mW        43.67 mW
SRAM power          70.99 mW        25.70 mW
drop on VDD         6.30%           2.47%
drop on VSS         5.45%           2.43%
==================  ==============  ==============

The worst drop is in the middle of the core under the north macros, 68 um
from the nearest edge pin (``runs/ir_drop_map.png``, from the flow's own
analysis with its default activity and the kit's views):

.. image:: ir_drop_map.png

The M7 straps have about 0.4 ohm a square, so the result holds only while the
SRAMs draw about what the specification assumes. The figures are estimates.

ECO
---

``flow/eco.tcl`` read the routed database and timed it on its own extraction:
setup +104.8 ps and hold -47.9 ps worst over the corners, with 1,466 hold
endpoints. Its repair met hold and touched 596 nets. The incremental global
route then found congestion (GRT-0116), and with ``-allow_congestion`` the
detailed router re-routed every net and counted 2,062,969 violations at 60%
of its first iteration, so the run was stopped. Sign-off's own extraction
saw far smaller misses (hold -4.0 ps on 7 endpoints), so the ECO's
extraction and the sign-off run differ as well, which is still open.

Hand-off views
--------------

``flow/views.tcl`` wrote the abstract LEF and one Liberty view a corner from
the database of passbr, each corner in a session of its own, into
``build/views``. The clock-to-output of ``context_valid`` reads 706 ps at
SS, 537 ps at TT and 442 ps at FF, so the fast view does not carry the slow
delays. The views were not compared with anything, and none is committed
yet.
