# Tamarack-SAC

Tamarack-SAC is the IPsec security-association context cache of one inline
crypto cluster. The classifier sends a lookup per packet, and the cache
answers with a 288-bit context that holds the SA's key and every field of the
initial counter block, so the engine starts its keystream at once. It holds
512 SAs in 4 ways of 128 sets, fetches misses over AXI4 while hits go on at
one per cycle, protects keys with SEC-DED, and is configured over AHB-Lite.
The block is taken flat to layout in ASAP7 on a metal stack cut to M1-M7, at
900 MHz, with 13 SRAM macros.

![Routed signal wires of release 1.5's database (release build rel15)](runs/release_layout.png)

The current release is **release 1.5** (commit 3efc2f9, which adds records
and documents to 4aeef77), and it is **signed off**: its release build rel15
ran `make signoff` from a clean clone of 4aeef77 in one piece (226 minutes,
status 0), with **SIGNOFF PASS** in its sign-off run rel15-fix and every own
check passing, and releases 1.0 to 1.4 rebuilt in it byte for byte; `make
views` in that clone wrote the hand-off views and passed every view check
(views-rel15, 16 minutes, status 0). `signoff run --release` in the
checkout of the release commit gave **SIGNOFF PASS** with lock and record
(release-rel15).

**Release 1.5 changes only metal and vias on release 1.4.** It wires 23 of
release 1.4's spare cells to the design's nets and routes only the 56 nets
whose pins changed; no cell is added, removed, moved or resized, and the
GDS differs from release 1.4's on M1 to M7 and V1 to V6 alone (the masks
that release 1.5 changes), with no layer below M1 changed. At the ports
nothing changes. At the registers two things do (Tamarack-SAC interface
specification, Registers): a write to `ERR_INJECT` with `DOUBLE` set and
bit A equal to bit B is answered ERROR and ignored, every field keeping its
value, where releases 1.0 to 1.4 armed a single-bit error that reads as
`ok_corrected`; and `ID` reads 0x5AC0_0002 (version 2), where releases 1.0
to 1.4 read 0x5AC0_0001. The procedure of a metal-only fix and the spare
cells that this one took are in the design plan (section Metal-only fixes),
its runs in `runs/fix.rst`.

Release 1.4 is release 1.3 with 60 groups of spare cells in its base layers,
so that a functional fix after tape-out can be wired in metal and vias alone:
release 1.4 is the base-layer database of every later metal-only release.
Every standard cell has a whole group within 25 um; a group holds a scan
flop, two inverters, a buffer, two NANDs, two NORs, an XOR, an AOI22 and an
OAI22 with its own tie cells, every input tied and every output open
(Tamarack-SAC design plan, Spare cells; `runs/spare.rst`). Release 1.3 is an
ECO on release 1.0's routed database: release 1.0 is the block as the flow
builds it, and the ECO gives each of the nine gated valid and ready outputs
a reset synchronizer beside its flop, keeps 6 ps of hold in reserve for
flat timing at the chip, and puts a buffer beside `axi_rready`'s pin.
Earlier releases, their builds and figures are in `runs/release.rst`.

## Targets

Every figure is release 1.5's, from the run named beside it (the table of
runs is `runs/index.rst`). The RTL is frozen at commit a71eb63 (Tamarack-SAC
design plan, RTL freeze); releases 1.1 to 1.4 are that RTL with
`eco/output_resets.patch`, and release 1.5 adds `eco/inject_double.patch`.
Bold marks a miss or the verdict.

| target | requirement | release 1.5 | run |
|---|---|---|---|
| core clock, setup | 900 MHz at SS with OCV and 30 ps uncertainty | +10.1 ps at SS (release 1.4: +14.8), +174.3 at TT, +253.9 at FF; TNS 0 | rel15-fix |
| hold | no violation at SS, TT and FF with 8 ps uncertainty; since release 1.1, 6 ps kept in reserve | +25.7 ps at SS, +15.2 at TT, +6.48 at FF in both modes | rel15-fix |
| shift mode | setup and hold at 100 MHz | setup +681.3 ps at SS (the crossings' 1,111 ps bound through the new ID gates), +820.1 at TT, +896.8 at FF; hold as in func | rel15-fix |
| slack through the new cells | reported at each corner | setup +10.1 ps at SS (the refused write's gates on the command-error path), +358.6 at TT, +550.9 at FF; hold +34.0 ps at FF, +52.5 at TT, +77.5 at SS | rel15 (`make fix-paths`) |
| fabric clock and port budgets | 400 MHz with 75 ps setup uncertainty; lookup, release and context 500 ps, AXI4 445 ps, AHB-Lite 1,250 ps | met in the slack check | rel15-fix |
| port register skew | 55.6 ps from the mean arrival in mode func | clk_core 47.2 ps at SS | rel15-fix |
| clock-pin slew | at most 60 ps at TT | 36.7 ps (the spare flops' clock pins are tied low) | rel15-fix |
| insertion delay (mean register arrival) | none set | clk_core 388 ps at SS, 281 at TT, 222 at FF; clk_fabric 146, 105, 82 ps | rel15-fix |
| outline | 2:1 rectangle, die 37,300 to 38,075 um2 | die 275.94 x 137.97 um (38,071 um2), release 1.4's | rel15-fix |
| static IR drop | at most 3% per rail | VDD 2.62% at 44.0 mW, an estimate with the specified SRAM power | rel15-fix |
| slew and capacitance | 320 ps and the Liberty limits | 0 pins over (worst 276.3 ps at SS), 0 over capacitance | rel15-fix |
| hit throughput and latency | 1000 lookups per 1,000 cycles with 16 misses outstanding; at most 6 cycles | 1000 and 5 | rel15-fix (bench, goals) |
| starting utilization | 52% | 52.07% | rel15 (own checks) |
| SLVT share | at most 32% of cells | 5.7% (4,152 of 72,966 cells, the spare gates among them) | rel15 (own checks) |
| M7 and M6 strap tracks | at most 20% and 12% in the core | 18.6% and 11.2% | rel15 (own checks) |
| leakage | none set | 0.927 mW at SS (sign-off's power corner), as release 1.4 | rel15-fix |
| placed instances | about 50,000 (the plan's corrected 72,000 within 5%) | **73,699 placed**, release 1.4's: 72,306 standard cells of the design and the spare set of 780, of which 23 now carry the fix | rel15-fix, rel15 |
| the metal-only fix | on release 1.4's routed database, metal and vias only; base layers kept | cells added, removed, resized and moved 0; 56 nets routed (23 new, 22 design nets, 11 tie nets), the except list's 56 names; `[frozen]` keeps ports, base layers, placement, clock tree, pins, pin order, outline and every other wire on M1 to M7 | rel15-fix, rel15 |
| masks | only metal and vias differ from release 1.4 | M1 to M7 and V1 to V6 differ; no layer below M1 | rel15 (`make check-gds-diff`) |
| spare cells | taken cells as the record says; every unused spare tied and open | 23 taken (7 XOR2, 7 NOR2, 4 NAND2, 4 INV, 1 AOI22) in groups 45, 48, 50, 51, 54, 55, 56, 57; 757 unused, all tied and open; a whole unused group within 67.8 um of every standard cell (52 whole groups; reported, not bound) | rel15 (`make check-spares-fix`) |
| DRC and LVS | clean | drc passes; lvs passes; router 0 violations | rel15-fix, rel15 |
| testbench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 in control logic | release 1.5's twelve runs at version 2, the refused-write cases in the errors run, pass on the RTL and at gate level on release 1.5's netlist; 100% of lines and branches; 30 of 30 and 19 of 20; the five mutants of the new term caught (`make inject-mutants`, in CI) | rel15-fix, ci15 |
| gated outputs' reset leg | at most 20 ps ahead of the output flop's leg at each edge and corner (the integration ECO's own target) | at most 13.7 ps, as in release 1.4 | views-rel15 |
| timing models | setup, hold and insertion delay within 2 ps of flat timing; clock to output within 5 ps (named) and 15 ps | pass at SS, TT and FF (1,862 figures each) | views-rel15 |
| M8, M9 and their vias | none in the GDS | sign-off's GDS checks and `scripts/check_gds_layers.py` pass | rel15-fix, rel15, views-rel15 |
| RTL and netlist equivalence | proved; equiv against a fresh synthesis of the patched RTL | rtl proves the final netlist against the patched RTL; equiv passes against release 1.4's reference with the change spliced in; **against a fresh synthesis, seven XOR-tree registers stay undecided** (W-14) | rel15-fix, fix-equiv-fresh4 |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** in rel15-fix and, with lock and record, **SIGNOFF PASS** (30 passed) in release-rel15 | rel15-fix, release-rel15 |

Release 1.4's own figures (rel14-spare, views-rel14) are in
`runs/release.rst` (section Release 1.4) and `runs/spare.rst`; release
1.5's before and after are in `runs/fix.rst`. The placed-instance count is
above the requirements' estimate, because the estimate left out about 6,700
flops and the cells that the flow inserts; the corrected planned size is
derived in the plan (section Size), held by `make size` with the spare set
apart, and `signoff/pending` keeps the row open against the estimate.

## Building and checking

`make signoff` rebuilds every result from the committed files: release 1.0
through every flow stage to GDS and its timing ECO, the integration ECO on
its routed database (release 1.3), the spare cells on that (release 1.4),
the metal-only fix on that (release 1.5), the whole sign-off run of
`signoff/tamarack_sac_fix.toml` on the result, then the own checks and
their self-tests. A release build runs it from a clean clone with an
empty `build/`, pinned:

    make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record
    make views FLOW_CPUS=0-7 FLOW_THREADS=8

`build/` may be a link to a folder elsewhere. A stage is redone only when
the content of its inputs changed. In release 1.5's build `make signoff`
took 226 minutes (rel15) and `make views` 16 (views-rel15). The test command of continuous integration is `make
check`, which `.ci/run` calls after installing what it uses (16.7 minutes
from a clean clone with an empty HOME on 8 threads, ci15, beside the release
build).

| command | what it does |
|---|---|
| `make check` | design, bench, coverage and mutants of the sign-off command, the four-state simulation, the flow through global placement with its constraint, macro and supply checks, the floorplan and scan check, the early sign-off run and the quick own checks' self-tests, side by side on the CPUs of `FLOW_CPUS` (logs in `build/check`); `make check-selftest` shows a failing part failing it |
| `make lint`, `make bench`, `make model` | Verilator lint, the top-level testbench on the RTL, the Murphi models (outside CI) |
| `make synth` ... `make final` | the flow stages of release 1.0 into `build/flow` (`flow/stages.py`) |
| `make eco` | release 1.0's timing ECO: threshold-flavour swaps on the routed database, which move no cell and change no wire |
| `make integration` | the integration ECO on release 1.0's routed database (below) |
| `make spare` | the spare cells on release 1.3's routed database (below) |
| `make fix-rtl`, `make fix` | release 1.5's patched RTL and `design.json`; the metal-only fix on release 1.4's routed database (below) |
| `make signoff` | all of the above and the sign-off run of release 1.5, own checks and self-tests |
| `make signoff-release-1.4`, `make signoff-release-1.3`, `make signoff-release-1.0` | release 1.4's own whole sign-off run (`signoff/tamarack_sac_spare.toml`) and own checks; release 1.3's (`signoff/tamarack_sac_integration.toml`); release 1.0's (`signoff/tamarack_sac.toml`) |
| `make views` | the hand-off views of release 1.5 and their checks; `make views-selftest` shows each view check failing on bad copies |
| `make fix-paths` | the worst setup and hold slack through each spare cell that the fix took, at SS, TT and FF in both modes, on sign-off's layout, parasitics and Liberty (a report, part of `make signoff`) |
| `make inject-mutants` | five mutants of release 1.5's refused `ERR_INJECT` write, each run on `+test=inject_double +version=2`; every one must fail and the unmutated design pass (in CI) |
| `make fix-equiv-fresh` | equiv of release 1.5 against a fresh synthesis of the patched RTL: a listed miss, seven XOR-tree registers undecided (W-14) |
| `make spare-leakage` | the leakage at TT of the spare set and of the whole block, from the routed netlist in OpenSTA (a figure, no check) |
| `make own-checks`, `make reset-offset` | the own checks below; the white-box run that releases every output synchronizer one edge early and late |

The integration ECO (`eco/eco.mk`, `flow/integration_*.tcl`) adds the
output synchronizers, the ports' own gates, delay cells and the port buffer
at free sites without moving a placed cell, routes only the nets whose pins
changed with every other wire held, repairs the slew of what it routed, and
lets a failed attempt teach the next from its own reports (`runs/integration.rst`).

The metal-only fix (`eco/fix.mk`, `flow/metal_fix.tcl`) wires the gates of
`eco/inject_double_gates.txt`, written by hand in the spare functions, from
the nearest free spare cells of release 1.4, routes only the nets whose pins
changed and writes the connections that it made into `fix_record.txt`, from
which `eco/frozen_except.py` derives the sign-off configuration's except
list (Tamarack-SAC design plan, Metal-only fixes; `runs/fix.rst`).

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
| `eco/frozen_except.py` | the `[frozen]` except list names exactly what the integration ECO, the spare stage or the metal-only fix added, removed or routed | a name left out, for each |
| `scripts/check_gds_diff.py` | release 1.5's GDS against release 1.4's, layer by layer with KLayout's XOR: lists every layer that differs and fails on any layer below M1, a layer in one file only, another top cell, outline or database unit | a copy of release 1.4's GDS with one standard cell moved by three sites |
| `scripts/check_spares.py --taken` | after a metal fix: the taken cells and their pins as the fix's record says, every unused spare still tied and open, the largest distance to a whole unused group (reported, not bound) | a connected input left on its tie net; an untaken spare's output on a design net |
| `scripts/inject_mutants.py` | every mutant of the refused write fails the directed run and the unmutated design passes | the workload run, which writes no `ERR_INJECT`: 0 of 5 caught |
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
cells. In release 1.5's views (views-rel15) every check passes:
the derived technology, the abstract (outline 275.94 x 137.97 um, class
BLOCK, 1,088 pins on the south edge and 124 on the north), the GDS layers,
the netlist (`cmp`) and the three timing models against flat timing (1,862
figures at each corner; setup and hold within 0.1 ps as printed,
`axi_rready`'s clock to output within 0.2 ps).

The nine gated outputs' reset leg reaches each output no more than
13.7 ps ahead of its flop leg at any corner and edge. Their whole
clock-to-output spread is 32.5 to 50.6 ps at SS, 20.1 to 36.7 at TT and
13.7 to 28.6 at FF, against the largest among the other outputs of
47.1, 24.9 and 18.8 ps: give them the hold margin of their
spread, as the integration notes give it per output and corner.

## Open items

- The placed-instance count, 73,699 in release 1.5 as in release 1.4, with
  the 780 spare cells (rel15-fix), stays open in `signoff/pending` against the requirements'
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
  (`lookup_ready`, views-rel15): each output flop's own early-to-late
  spread, which no reset structure removes; the chip margins it from the
  integration notes (section Timing models; W-6, W-13).
- The hold reserve of 6 ps holds at FF by 0.48 ps (+6.479 ps, rel15-fix).
- The refused write's gates sit on the command-error path to `base_low`'s
  clock gate, which loses 144 ps at SS and is now the block's worst setup
  path, +10.1 ps (rel15-fix; release 1.4's worst was +14.8). The spare
  picker weighs every joined pin alike and put the AOI22 and inverter in
  group 45, between the comparison and the decode; a pick beside the decode
  would win most of it back (`runs/fix.rst`, design plan, Metal-only fixes).
- Held M2 wires may cross a spare gate along a pin; release 1.5 avoids one
  such spare, `spare_51_xor2_0`, by hand in its gate file after the router
  left a short there (fix-dev3, W-19).
- The integration ECO's learning between attempts has run only on forced
  bad inputs, where it did not converge in three attempts (int-eco-18,
  int-eco-19); learning a site has never run (W-11).
- The equivalence reference is release 1.4's reference with release 1.5's
  change spliced in (release 1.0's synthesized netlist carrying both
  patches), and rtl leaves nine XOR registers to random runs (W-14).
- tool: equiv against a fresh synthesis of release 1.5's patched RTL, which
  release 1.5 is to pass, fails: sign-off's equiv leaves seven SEC-DED and tag
  write-data registers undecided, whose XOR trees the fresh synthesis pairs
  differently (fix-equiv-fresh4 on fix-dev4's database; `make
  fix-equiv-fresh` stays as the listed miss). The release's own equiv, on
  the spliced reference, and rtl against the patched RTL pass (rel15-fix).
- Static IR drop meets 3% only with the specified SRAM power (design plan,
  Power grid). The flow keeps the platform's layer RC, since the fitted one
  reads large nets' delay optimistically (`runs/release.rst`). Long output
  nets read early in the models within the check's 15 ps (`scan_out[1]`
  10.7 to 11.4 ps, views-rel14; not read again for release 1.5).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `macros/` | SystemVerilog RTL, one module per file; behavioural models of the kit's SRAM macros |
| `tb/`, `tests/cases/`, `model/` | the testbenches; stimulus files; the Python reference model and Murphi models |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | flow configuration, stage runner, technology derivation, hooks and the ECOs' scripts |
| `eco/` | the integration ECO's RTL change, its make rules and its inputs; the spare stage's make rules, planner and mix; release 1.5's patch, gate file, equivalence reference and make rules |
| `scripts/` | own checks, the views' checks and the layout picture |
| `signoff/` | sign-off configurations and the open items (`signoff/pending`) |
| `doc/` | plan, interface specification, integration notes, design review record |
| `runs/` | the table of runs, the records of each stage, the releases and report excerpts |
