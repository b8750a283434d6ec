Detailed routing
================

Run route-2 took the global route of grt-1 with the port hold repair of
``flow/grt_post.tcl`` (variant ``grtfix``, commit 84e4f47) into detailed
routing on 8 threads. It converged quickly after the third iteration:

::

    [INFO DRT-0199]   Number of violations = 40165.
    [INFO DRT-0199]   Number of violations = 7875.
    [INFO DRT-0199]   Number of violations = 6824.
    [INFO DRT-0199]   Number of violations = 460.
    [INFO DRT-0199]   Number of violations = 105.
    [INFO DRT-0199]   Number of violations = 58.
    [INFO DRT-0199]   Number of violations = 48.
    [INFO DRT-0199]   Number of violations = 47.
    Viol/Layer          M3
    Metal Spacing       47

The last 47 did not move, and in the stubborn-tile iteration that followed
the router grew from 14 GB to 41 GB in eight minutes. We stopped it there,
since the machine has 47 GB, so route-2 wrote no database.

Every one of the 47 was an M3 wire against VSS, and their x positions step by
5.09 um, the pitch of the M5 straps. The grid connected the M2 rails to the
0.504 um M5 straps with a via array under the whole strap width
(``VIA23_1_14_36_36``, 14 cuts), so each rail crossing left an M3 landing
0.504 um wide. With a crossing every 1.08 um along each strap, no M3 wire
could pass under a strap, which closed about a fifth of the M3 tracks. The
nets that failed were mostly scan-enable buffer nets with 40 to 60 scan
flops each, whose pins sat right beside the landings.

``flow/pdn.tcl`` now limits those stacks to four cuts a crossing
(``VIA23_1_4_36_36``), so a landing blocks about 4 M3 tracks in place of 14.
The rails are 0.018 um wide, so their own resistance already limits how much
current a crossing can carry, and four cuts a crossing keep 9,314 crossings
on each rail layer.

==========================  ===========================  ==========================
                            route-2                      after the change
==========================  ===========================  ==========================
V2 cuts a rail crossing     14                           4
M3 landing width            0.504 um                     about 0.13 um
violations left             47, M3 spacing to VSS         see the next route
peak memory                 44.7 GB, stopped             
==========================  ===========================  ==========================

The change comes before placement, so the design was placed again (variant
``passb``). The effect on IR drop is measured by the sign-off run of the
routed design.

The first global route of the new placement (grt-2) stopped in the flow's
own repair:

::

    [INFO RSZ-0038] Inserted 358 buffers in 196 nets.
    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire17048
    [ERROR DPL-0036] Detailed placement failed.

The reordered scan chains cross the macro columns, and ``repair_design``
places its buffers along the route, so one landed over a macro stack, farther
from a row than the 27 um that the stage lets the legalizer move a cell. The
stage's own repair is now skipped (``SKIP_INCREMENTAL_REPAIR``), and
``flow/grt_post.tcl`` runs the same repairs with a 60 um limit, after reading
the SDC again. In grt-3 the same 358 buffers were legalized. Setup repair
went from -138.0 ps (a key memory's read data into ``u_key_array.p3_key_q``)
to +0.5 ps, and hold repair added 134 buffers and ended at +10.0 ps at SS,
with no overflow (usage 30.1%, M3 44.6%).
