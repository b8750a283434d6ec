Clock-domain crossing constraints
=================================

Apart from the resets, the only crossing in the block is the register access between ``clk_fabric``
and ``clk_core`` in ``u_ahb_regs.u_cdc``. The fabric raises a request through
a 2-flop synchronizer and holds command, index and write data under it, and
the core answers with an acknowledge through a second synchronizer and holds
the response under it. Both mode SDCs used to bound every path between the
two clocks, both ways, with ``set_max_delay 1111 -ignore_clock_latency`` and
``set_false_path -hold`` on the clocks. A path that an RTL change added
between the domains without a synchronizer would have been bounded and
reported as met. The exceptions now name the crossing's own registers, so
any other path between the clocks is timed against both clock waveforms.

Crossing paths
--------------

We listed the paths in fresh OpenROAD sessions on the routed database of run
base, with the SS Liberty views and propagated clocks but without parasitics
(run cons-query). For each direction ``find_timing_paths`` gave every endpoint
reached from the other clock, and then every start register of each endpoint.
The functional and shift SDCs give the same 108 register pairs on 76
endpoints, before and after the change.

.. list-table::
   :header-rows: 1

   * - direction
     - from
     - to
     - pairs
     - worst slack (ps)
   * - clk_fabric to clk_core
     - ``u_cdc.request``
     - ``u_cdc.u_sync_request.first_stage``
     - 1
     - +992.4
   * - 
     - ``u_cdc.held_write``
     - ``u_cdc.command_write``
     - 1
     - +1,008.1
   * - 
     - ``u_cdc.held_index[*]``
     - ``u_cdc.command_index[*]``
     - 5
     - +988.3
   * - 
     - ``u_cdc.held_wdata[*]``
     - ``u_cdc.command_wdata[*]``
     - 32
     - +1,008.0
   * - clk_core to clk_fabric
     - ``u_cdc.acknowledge``
     - ``u_cdc.u_sync_acknowledge.first_stage``
     - 1
     - +1,007.5
   * - 
     - ``u_cdc.response_error``
     - ``ahb_hrdata[*]``
     - 32
     - +802.5
   * - 
     - ``u_cdc.response_error``
     - ``ahb_hresp``
     - 1
     - +847.7
   * - 
     - ``u_cdc.response_error``
     - ``ahb_state[*]``
     - 2
     - +895.5
   * - 
     - ``u_cdc.response_error``
     - ``hreadyout_q``
     - 1
     - +797.6
   * - 
     - ``u_cdc.response_rdata[*]``
     - ``ahb_hrdata[*]``
     - 32
     - +933.1

Register names are under ``u_ahb_regs``. The reset synchronizers
(``u_reset_sync_*``) take their input from the reset ports, which keep their
own bound. The two synchronizers in ``u_cdc`` that carry the other domain's
reset are fed from a reset synchronizer on their own clock. Neither has a
path from the other clock. Sign-off's crossing check finds the same 108
pairs and the 8 crossings from the reset ports.

The flow's SDC leaves scan enable live and times it on ``clk_core``, so in the
flow 84 more pairs reach ``clk_fabric``: ``scan_en`` to the scan enable of
every fabric scan flop and of the launch clock gate.

The flow keeps the clock-pair bounds. Its scan swap rebuilds every register
of the lists except the synchronizer stages under its own name, and the
exceptions read before the swap keep empty register lists. The first release
run (rel1) stopped at macro placement, because the floorplan stage had
written those empty lists into its SDC and the next step could not read it.
The functional SDC therefore bounds the two clock pairs when the flow reads
it (``::flow_scan_free`` set) and names the registers otherwise. The clock
pairs in the flow also cover the ``scan_en`` paths above. Since the flow's
repair sees no more of the crossing than before, a new unsynchronized path
is caught by sign-off, not by the flow.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - SDC
     - before
     - after
   * - func
     - max delay and hold false path from ``clk_core`` to ``clk_fabric`` and back (4)
     - a max delay and a hold false path for each of the four groups: request to its first stage, acknowledge to
       its first stage, held command to the command registers, response to the AHB response registers (8)
   * - shift
     - the same (4)
     - the same (8)
   * - flow
     - those of func (4)
     - the clock pairs, as before (4)

The bound stays at 1,111 ps with ``-ignore_clock_latency``, and hold stays
cut. Every register list comes from ``get_cells`` on the flat names, which
match the same cells in the database after global placement (38 held
command, 38 command, 33 response and 38 AHB response registers, one of each
for request and acknowledge and their first stages).

To show that the bound no longer hides a new path, we added a
``DFFHQNx1_ASAP7_75t_R`` in a session, clocked from the fabric leaf net of
``hreadyout_q`` and fed from ``u_cdc.command_valid``, a core register outside
the lists (run cons-demo, no parasitics):

::

    old SDC, max_delay/setup group path delay
    demo_unsynchronized/D (DFFHQNx1_ASAP7_75t_R) 1086.26   74.60 1011.66 (MET)

    new SDC, max_delay/setup group clk_fabric
    demo_unsynchronized/D (DFFHQNx1_ASAP7_75t_R) 10010.25 10399.39 -389.15 (VIOLATED)

OpenSTA finds no common period for 1,111 and 2,500 ps (STA-1010) and times
the new path from the core edge at 9,999 ps to the fabric edge at 10,000 ps,
so an unsynchronized crossing fails setup plainly. Its hold check is timed
too (+179.2 ps).

Sign-off
--------

``signoff run signoff/tamarack_sac.toml --only
sdc,constrained,exceptions,crossings,slack -D variant=base --out
build/signoff/cons-1 -j 2`` (run cons-1, on the database of run base):

=============  ===============================  ===============================
check          full-base2                       cons-1
=============  ===============================  ===============================
sdc            pass                             pass, 23 of 23 items
constrained    pass                             pass, 19 of 19 items
exceptions     pass, 16 exceptions              pass, 24 exceptions
crossings      pass, 116 crossings              pass, 116 crossings
slack          open, hold -3.9 ps at FF         open, hold -3.9 ps at FF
=============  ===============================  ===============================

The verdict is SIGNOFF PARTIAL, as ``--only`` leaves the other checks out.
The exceptions cover 324 endpoints in both runs, so narrowing them dropped
no crossing endpoint, and each of the 24 matches paths. The constrained check
finds every path between the clocks timed or bounded in both modes.

Slack is the same as in full-base2 at every corner (setup +8.7 ps at SS, hold
-3.9 ps at FF on the 12 key memory inputs that stand open). The worst
crossing path is ``u_cdc.response_error`` to ``ahb_hrdata[30]`` at +758.8 ps
at SS against the 1,111 ps bound, +871.4 ps at TT and +934.1 ps at FF, as in
full-base2.

Not checked
-----------

The CI check of the placed database was not run on the register lists at the
time of cons-1, although they match the same cells after global placement;
the release build runs it again. The slack
figures of cons-query and cons-demo are without parasitics. Sign-off's
crossing check does not search the shift mode, and it leaves the stability of
the held data to the testbench, as before. The comment above the held-data
exceptions in the functional SDC was reworded after cons-1, with the commands
unchanged.

Planned size
------------

The size part of ``scripts/check_floorplan.py`` reads the planned size and its
tolerance from the Tamarack-SAC design plan (section Size) and counts the
standard cells of the routed database. On run base it gives 71,661 cells,
-0.5% from the planned 72,000 within 5% (run cons-size, ``make size``). Its
self-test (``make selftest-size``) fails as it must on a copy of the plan with
the requirements' 50,000 (+43.3%) and on a copy without the sentence.
The whole floorplan check with the size, as ``make own-checks`` runs it,
passes on the routed database of run base (run cons-floorplan).
