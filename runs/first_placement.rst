First placements
================

place-1 was the first placement of the whole RTL (``PIN_DEPTH`` 64). After
global placement and resizing, the worst path was the salt select behind the
tag compare in P2, and thousands of endpoints missed:

::

    u_tag_array.p3_salt_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1052.96 1156.75 -103.78 (VIOLATED)
    tns max -145095.1

The flow had no setup repair after detailed placement then. We added
``place_repair.tcl`` (``repair_timing -setup`` on the legal placement, then
detailed placement again), and the core RTL shed about 11,000 cells before
place-2. place-2 met setup with ideal clocks. Its worst register-to-register
path is the key select in P2 (``runs/excerpts/place_a71eb63_worst_paths.txt``):

::

    Startpoint: u_pipeline.p2_op[47]$_SDFF_PN0_
    Endpoint: u_key_array.p3_key_q[107]$_DFF_P_
                                  64.1   slack (MET)

The worst setup endpoint of all is the scan-enable input at +45.2 ps, which
the flow times with a 555 ps budget so that shift paths get hold repair.

=====================  ==========  ==========
figure                 place-1     place-2
=====================  ==========  ==========
setup WNS (ps)         -104        +45.2
setup TNS (ps)         -145,095    0
hold WNS (ps)          -7.8        -9.8
placed cells           80,000      67,128
core (um)              280 x 140   271.6 x 135.8
utilization            52.0%       52.07%
=====================  ==========  ==========

cts-1 was a trial of the clock tree on place-2. The tree builder took the 341
clock gates as macro sinks and built them a tree of their own, which gave
289 ps of skew, -53.5 ps of setup on the key memories' data inputs and
-71.7 ps of hold on scan inputs. The tree structure was the next fix. Hold
before the tree is not repaired and was not judged.
