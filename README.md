# Tamarack-SAC

Tamarack-SAC is the IPsec security-association context cache of one inline
crypto cluster. The classifier sends a lookup per packet, and the cache
answers with a 288-bit context that holds the SA's key and every field of the
initial counter block, so the engine starts its keystream at once. It holds
512 SAs in 4 ways of 128 sets, fetches misses over AXI4 while hits go on at
one per cycle, protects keys with SEC-DED, and is configured over AHB-Lite.
The block is taken flat to layout in ASAP7 on a metal stack cut to M1-M7, at
900 MHz, with 13 SRAM macros.

![Routed signal wires of release 1.4's database (release build rel14)](runs/release_layout.png)

The current release is **release 1.4** (commit 68a678b, which adds records
and documents to e362ed3), and it is **signed off**: its release build rel14 ran `make signoff` from a clean clone of
e362ed3 in one piece (213 minutes, status 0), with **SIGNOFF PASS** in
its sign-off run rel14-spare and every own check passing, and `make views`
in that clone wrote the hand-off views and passed every view check
(views-rel14, status 0). `signoff run --release` in the checkout of the
release commit gave SIGNOFF PASS with lock and record (release-rel14).

Release 1.4 is release 1.3 with 60 groups of spare cells in its base layers,
so that a functional fix after tape-out can be wired in metal and vias alone:
**release 1.4 is the base-layer database on which later releases change only
metal and vias**. Every standard cell has a whole group within 25 um; a
group holds a scan flop, two inverters, a buffer, two NANDs, two NORs, an
XOR, an AOI22 and an OAI22 with its own tie cells, every input tied and every
output open (Tamarack-SAC design plan, Spare cells; `runs/spare.rst`).
Release 1.3 is an ECO on release 1.0's routed database: release 1.0 is the
block as the flow builds it, and the ECO gives each of the nine gated valid
and ready outputs a reset synchronizer beside its flop, keeps 6 ps of hold in
reserve for flat timing at the chip, and puts a buffer beside `axi_rready`'s
pin. Earlier releases, their builds and figures are in `runs/release.rst`.

## Targets

Every figure is release 1.4's, from the run named beside it (the table of
runs is `runs/index.rst`). The RTL is frozen at commit a71eb63 (Tamarack-SAC
design plan, RTL freeze); releases 1.1 to 1.4 are that RTL with
`eco/output_resets.patch`. Bold marks a miss or the verdict.

| target | requirement | release 1.4 | run |
|---|---|---|---|
| core clock, setup | 900 MHz at SS with OCV and 30 ps uncertainty | +14.8 ps at SS, +174.8 at TT, +253.4 at FF; TNS 0 | rel14-spare |
| hold | no violation at SS, TT and FF with 8 ps uncertainty; since release 1.1, 6 ps kept in reserve | +25.5 ps at SS, +14.8 at TT, +6.14 at FF in both modes | rel14-spare |
| shift mode | setup and hold at 100 MHz | setup +759.6 ps at SS, +871.6 at TT, +934.2 at FF; hold as in func | rel14-spare |
| fabric clock and port budgets | 400 MHz with 75 ps setup uncertainty; lookup, release and context 500 ps, AXI4 445 ps, AHB-Lite 1,250 ps | met in the slack check; `axi_rready`'s output setup +375.5 ps at SS in release 1.3, whose outputs release 1.4 leaves as they are | rel14-spare, rel13-int |
| port register skew | 55.6 ps from the mean arrival in mode func | clk_core 47.1 ps at SS, 34.1 at TT, 27.9 at FF; clk_fabric 4.4, 2.2, 1.9 ps | rel14-spare |
| clock-pin slew | at most 60 ps at TT | 36.7 ps; 0 of 14,048 pins over (the spare flops' clock pins are tied low) | rel14-spare |
| insertion delay (mean register arrival) | none set | clk_core 388 ps at SS, 281 at TT, 222 at FF; clk_fabric 146, 105, 82 ps | rel14-spare |
| slew and capacitance | 320 ps and the Liberty limits | 0 pins over (worst 276.3 ps at SS), 0 over capacitance | rel14-spare |
| hit throughput and latency | 1000 lookups per 1,000 cycles with 16 misses outstanding; at most 6 cycles | 1000 and 5 | rel14-spare (bench, goals) |
| outline | 2:1 rectangle, die 37,300 to 38,075 um2 | die 275.94 x 137.97 um (38,071 um2) | rel14-spare |
| starting utilization | 52% | 52.07% | rel14 (own checks) |
| SLVT share | at most 32% of cells | 5.7% (4,152 of 72,966 cells, the spare gates among them) | rel14 (own checks) |
| M7 and M6 strap tracks | at most 20% and 12% in the core | 18.6% and 11.2% | rel14 (own checks) |
| static IR drop | at most 3% per rail | VDD 2.62%, VSS 2.39% at 44.0 mW, an estimate with the specified SRAM power | rel14-spare |
| leakage | none set | 102.2 uW at TT, of which the spare set 6.15 uW (6.0%); 0.927 mW at SS (sign-off's power corner) | rel14 (`make spare-leakage`), rel14-spare |
| placed instances | about 50,000 (the plan's corrected 72,000 within 5%) | **73,699 placed**; 72,306 standard cells of the design, +0.4% from the plan, and the spare set of 780, the plan's own count | rel14-spare, rel14 |
| DRC and LVS | clean | drc passes; lvs 0 opens of 74,359 nets, 0 shorts; router 0 violations | rel14-spare, rel14 |
| spare cells | every standard cell within 25 um of a whole group; inputs tied, outputs open, no spare flop on a clock net or chain | 60 groups, 780 cells; largest distance 24.33 um | rel14 (`scripts/check_spares.py`) |
| the spare stage | on release 1.3's routed database, no placed cell moved, resized or removed, only the spare set's tie nets routed | 780 cells added, none removed, resized or moved; 123 nets routed: the 120 tie nets and 3 held nets across two spare flops' pins, for which no clear site lay within reach (frozen, 4 except names) | rel14-spare, rel14 |
| the integration ECO (release 1.3) | changes on release 1.0's routed database only where needed | 70 cells added, 1 removed, 6 resized, none moved; 181 nets with a changed wire (frozen, 118 except names); no hand-made input | rel13-int |
| gated outputs' reset leg | at most 20 ps ahead of the output flop's leg at each edge and corner (the ECO's own target) | at most 13.7 ps (`release_ready` falling at SS) | views-rel14 |
| gated outputs' whole spread | given to the chip, no bound | 32.5 to 50.6 ps at SS, 20.1 to 36.7 at TT, 13.6 to 28.6 at FF; other outputs at most 47.1, 24.9 and 18.8 ps | views-rel14 |
| timing models | setup, hold and insertion delay within 2 ps of flat timing; clock to output within 5 ps (named) and 15 ps | pass at SS, TT and FF (1,862 figures each) | views-rel14 |
| M8, M9 and their vias | none in the GDS | sign-off's GDS checks and `scripts/check_gds_layers.py` pass | rel14-spare, rel14, views-rel14 |
| testbench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 in control logic | 16 of 16, and 24 of 24 at gate level on release 1.4's netlist; 100% of lines and branches; 30 of 30 and 19 of 20 | rel14-spare |
| RTL and netlist equivalence | proved | rtl proves the final netlist, spare cells present, against the patched RTL; equiv against release 1.0's synthesis carrying the change (W-14) | rel14-spare |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** in rel14-spare and, with lock and record, in release-rel14 | rel14-spare, release-rel14 |

The placed-instance count is above the requirements' estimate, because the
estimate left out about 6,700 flops and the cells that the flow inserts; the
corrected planned size is derived in the plan (section Size), held by `make
size` with the spare set apart, and `signoff/pending` keeps the row open
against the estimate.

## Building and checking

`make signoff` rebuilds every result from the committed files: release 1.0
through every flow stage to GDS and its timing ECO, the integration ECO on
its routed database (release 1.3), the spare cells on that (release 1.4),
the whole sign-off run of `signoff/tamarack_sac_spare.toml` on the result,
then the own checks and their self-tests. A release build runs it from a clean clone with an
empty `build/`, pinned:

    make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record
    make views FLOW_CPUS=0-7 FLOW_THREADS=8

`build/` may be a link to a folder elsewhere. A stage is redone only when
the content of its inputs changed. In release 1.4's build `make signoff`
took 213 minutes (rel14) and `make views` 17 (views-rel14). The test command of continuous integration is `make
check`, which `.ci/run` calls after installing what it uses (17.4 minutes
from a clean clone with an empty HOME on 8 threads, ci14, beside the release
build).

| command | what it does |
|---|---|
| `make check` | design, bench, coverage and mutants of the sign-off command, the four-state simulation, the flow through global placement with its constraint, macro and supply checks, the floorplan and scan check, the early sign-off run and the quick own checks' self-tests, side by side on the CPUs of `FLOW_CPUS` (logs in `build/check`); `make check-selftest` shows a failing part failing it |
| `make lint`, `make bench`, `make model` | Verilator lint, the top-level testbench on the RTL, the Murphi models (outside CI) |
| `make synth` ... `make final` | the flow stages of release 1.0 into `build/flow` (`flow/stages.py`) |
| `make eco` | release 1.0's timing ECO: threshold-flavour swaps on the routed database, which move no cell and change no wire |
| `make integration` | the integration ECO on release 1.0's routed database (below) |
| `make spare` | the spare cells on release 1.3's routed database (below) |
| `make signoff` | all of the above and the sign-off run of release 1.4, own checks and self-tests |
| `make signoff-release-1.3`, `make signoff-release-1.0` | release 1.3's own whole sign-off run (`signoff/tamarack_sac_integration.toml`) and own checks; release 1.0's (`signoff/tamarack_sac.toml`) |
| `make views` | the hand-off views of release 1.4 and their checks; `make views-selftest` shows each view check failing on bad copies |
| `make spare-leakage` | the leakage at TT of the spare set and of the whole block, from the routed netlist in OpenSTA (a figure, no check) |
| `make own-checks`, `make reset-offset` | the own checks below; the white-box run that releases every output synchronizer one edge early and late |

The integration ECO (`eco/eco.mk`, `flow/integration_*.tcl`) adds the
output synchronizers, the ports' own gates, delay cells and the port buffer
at free sites without moving a placed cell, routes only the nets whose pins
changed with every other wire held, repairs the slew of what it routed, and
lets a failed attempt teach the next from its own reports (`runs/integration.rst`).

The spare stage (`eco/spare.mk`, `flow/spare_cells.tcl`, `eco/spare_plan.py`)
places groups of spare cells (`eco/spare_mix.txt`) on free filler sites of
release 1.3's routed database and routes only their tie nets, every other
wire held (Tamarack-SAC design plan, Spare cells; `runs/spare.rst`, with the
picture of the groups, `runs/spare_groups.png`).

The project needs these tools and contains none of them:

| tool | used for |
|---|---|
| OpenROAD-flow-scripts in `$FLOW_HOME`, with its ASAP7 platform | the flow stages, which read the platform through `flow/derive_tech.py` |
| OpenROAD | the flow, the ECOs, the hand-off views and the flat timing of their check |
| Yosys with the built-in `read_slang` | synthesis and the scan flush netlist |
| KLayout, and Python 3 with its `klayout` module (`$PYTHON_EXE`) | streaming the GDS, and the GDS layer check |
| Verilator | lint, and the bench as the sign-off command runs it |
| Icarus Verilog (`iverilog`, `vvp`) | the four-state check and the scan flush |
| `rumur` (Debian) and a C compiler | the Murphi models, outside CI |
| `signoff` | the sign-off command; only its SIGNOFF PASS signs the design off |
| GNU make, bash, `patch` and `taskset` (util-linux) | the Makefile, the RTL change of the ECO, CPU pinning |

## Own checks

The sign-off command does not measure these targets, so the project checks
them itself. Each check fails on a bad input in its self-test.

| check | what it holds | self-test |
|---|---|---|
| `scripts/check_floorplan.py` | utilization and the 2:1 outline, SLVT share, strap shares, macros, pins and their order, routing layers, scan chains; with `--plan` (`make size`) the design's standard cells within 5% of the planned 72,000 and the spare cells equal to the plan's spare set | a flop moved to another chain; the plan saying 50,000 |
| `scripts/scan_flush.py` | a pattern through all 16 chains of the final netlist | two chain links swapped, a scan input moved |
| `scripts/xcheck.py` | no control output unknown after reset of both domains | the context valid register without its reset |
| `scripts/check_gds_layers.py` | no shape on M8, M9, V7, V8 or V9, shapes on M1 to M7 | a GDS with a shape on M8 |
| `eco/frozen_except.py` | the `[frozen]` except list names exactly what the integration ECO or the spare stage added, removed or routed | a name left out, for each |
| `scripts/check_spares.py` | in the routed DEF: each group holds the whole mix at its masters; every spare input on its group's tie net, every spare output open; no spare flop on a clock net or in the chain list; every spare cell in a row, outside keep-outs and blockages; every standard cell within 25 um of a whole group (it prints the largest distance, the groups and the cells of each function) | an input left floating, an output joined to a design net, the flop's clock on a clock net, the flop in the chain list, a group removed; with `make size`, a plan one spare cell short |
| `scripts/check_abstract.py` | the abstract: class BLOCK, outline, one M5 pin a port, the south pins in the cluster's order, VDD and VSS on M7 at all four edges, nothing above M7 | a pin out of order, an edge pin removed, an obstruction on M8 |
| `scripts/check_timing_model.py` | each Liberty model against flat timing on the same SPEF: setup, hold and insertion delay within 2 ps, clock to output within 5 ps at the named outputs and 15 ps at the others, arcs on exactly the ports flat timing reaches; each gated output's reset leg at most 20 ps ahead of its flop leg, with its whole spread printed beside the other outputs' largest | a setup and a clock to output moved by 25 ps, the reset legs moved 25 ps early, no leg rows, no earliest clock-to-output rows, the wrong corner |
| `scripts/check_derived_tech.py` | the flow's platform copy holds no M8, M9, V7, V8 or V9 | the kit's own platform, a missing one |

The SDC sets no slew limit on clock paths, so clock-pin slew is left to
sign-off's clock check (60 ps at TT). The block is flat, so timing across
levels of a hierarchy does not apply.

## Hand-off views

`make views` writes into `build/views`, one session a corner: the GDS, the
abstract LEF, a Liberty model for SS, TT and FF from sign-off's SPEF of
each corner, the netlist (equal to the one that sign-off proves), the
physical netlist, the SPEF and each mode's SDC, and the scan chains. The
integration notes (section Timing models) tell the chip what the models
leave out. The netlist, the physical netlist and the GDS carry the spare
cells. In release 1.4's views (views-rel14) every check passes:
the derived technology, the abstract (outline 275.94 x 137.97 um, class
BLOCK, 1,088 pins on the south edge and 124 on the north), the GDS layers,
the netlist (`cmp`) and the three timing models against flat timing (1,862
figures at each corner; setup and hold within 0.01 ps, `axi_rready`'s
clock to output within 0.2 ps).

The nine gated outputs' reset leg reaches each output no more than
13.7 ps ahead of its flop leg at any corner and edge. Their whole
clock-to-output spread is 32.5 to 50.6 ps at SS, 20.1 to 36.7 at TT and
13.6 to 28.6 at FF, against the largest among the other outputs of
47.1, 24.9 and 18.8 ps: give them the hold margin of their
spread, as the integration notes give it per output and corner.

## Open items

- The placed-instance count, 73,699 in release 1.4 with the 780 spare cells
  (rel14-spare), stays open in `signoff/pending` against the requirements'
  estimate of about 50,000, which left out about 6,700 flops and the cells
  that the flow inserts; the design's own cells meet the plan's corrected
  72,000 within 0.4% (design review W-4).
- Release 1.4 routes three held nets of release 1.3 again (`_009685_`,
  `_041379_`, `_052243_`): no site for two spare flops is clear of held
  wires on M2 within reach of some cells in the dense logic (W-15).
- The spare flop and tie cells are LVT, the gates SLVT (W-16); the spare set
  leaks 6.0% of the block at TT.
- Joining a spare flop's clock to the nearest register-tree leaf moves that
  leaf by at most 1.6 ps for the 36 spare flops within 10 um of one, but by
  up to 7.5 ps, the flop 17.5 ps late, for the 17 in gate-clocked logic
  (spare-leaf-core, placement estimates at TT; W-17).
- The nine gated outputs' whole clock-to-output spread is up to 3.5, 11.8
  and 9.8 ps above the largest among the other outputs at SS, TT and FF
  (`lookup_ready`, views-rel14): each output flop's own early-to-late
  spread, which no reset structure removes; the chip margins it from the
  integration notes (section Timing models; W-6, W-13).
- The hold reserve of 6 ps holds at FF by 0.14 ps (+6.144 ps, rel14-spare).
- The integration ECO's learning between attempts has run only on forced
  bad inputs, where it did not converge in three attempts (int-eco-18,
  int-eco-19); learning a site has never run (W-11).
- The equivalence reference is release 1.0's synthesized netlist with the
  patch's change, and rtl leaves nine XOR registers to random runs (W-14).
- Static IR drop meets 3% only with the specified SRAM power (design plan,
  Power grid). The flow keeps the platform's layer RC, since the fitted one
  reads large nets' delay optimistically (`runs/release.rst`). Long output
  nets read early in the models within the check's 15 ps (`scan_out[1]`
  10.7 to 11.4 ps, views-rel14).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `macros/` | SystemVerilog RTL, one module per file; behavioural models of the kit's SRAM macros |
| `tb/`, `tests/cases/`, `model/` | the testbenches; stimulus files; the Python reference model and Murphi models |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | flow configuration, stage runner, technology derivation, hooks and the ECOs' scripts |
| `eco/` | the integration ECO's RTL change, its make rules and its inputs; the spare stage's make rules, planner and mix |
| `scripts/` | own checks, the views' checks and the layout picture |
| `signoff/` | sign-off configurations and the open items (`signoff/pending`) |
| `doc/` | plan, interface specification, integration notes, design review record |
| `runs/` | the table of runs, the records of each stage, the releases and report excerpts |
