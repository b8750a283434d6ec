# Tamarack-SAC

Tamarack-SAC is the IPsec security-association context cache of one inline
crypto cluster. The classifier sends a lookup per packet, and the cache
answers with a 288-bit context that holds the SA's key and every field of the
initial counter block, so the engine starts its keystream at once. It holds
512 SAs in 4 ways of 128 sets, fetches misses over AXI4 while hits go on at
one per cycle, protects keys with SEC-DED, and is configured over AHB-Lite.
The block is taken flat to layout in ASAP7 on a metal stack cut to M1-M7, at
900 MHz, with 13 SRAM macros.

![Routed layout of run base](runs/routed_layout.png)

The design is **not signed off**. It has been built from synthesis to GDS
with the committed flow (run base) and run through the whole sign-off
command (run full-base2, SIGNOFF OPEN: 25 checks pass, and slack, clocks
and electrical fail only on items that `signoff/pending` lists). Setup is met at every corner; hold misses by 3.9 ps
at FF on 12 SRAM inputs, 48 pins are over the slew limit and 4 clock pins
over the clock slew limit. The ECO stage repairs the hold misses on
sign-off's parasitics but cannot yet route its edits on this design
(`runs/eco.rst`), so it hands the routed database on unchanged.
`signoff/pending` lists every miss with its figure.

## Targets

Figures name their run (`runs/index.rst`). The layout runs are on the RTL of
commit a71eb63, where the RTL is frozen (`doc/plan.rst`, RTL freeze); run
base was built with the flow of commit 4a1c928, and its ECO (eco2-base) with
that of 3005496.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup | 900 MHz at SS with OCV and 30 ps uncertainty | +8.7 ps at SS, +180.3 at TT, +261.5 at FF | full-base2 |
| hold, SS and FF | no violation, 8 ps uncertainty | -3.9 ps at FF on 12 of 30,070 endpoints (key memory enable and write data), +15.5 ps at SS, +6.4 ps at TT | full-base2 |
| fabric clock | 400 MHz, 75 ps setup uncertainty | met | full-base2 |
| port budgets | lookup and release in 500 ps, context out 500 ps, AXI 445 ps, AHB-Lite 1,250 ps | met in the slack check | full-base2 |
| port register skew | sign-off's clock check, 55.6 ps from the mean arrival in mode func | 49.0 ps at SS, 35.6 ps at TT, 28.3 ps at FF (clk_core); 4.0 ps (clk_fabric) | full-base2 |
| clock-pin slew | at most 60 ps at TT (sign-off's clock check) | 65.5 ps on 4 of 14,032 pins | full-base2 |
| hit throughput | 1 lookup per cycle with 16 misses outstanding (1000 per 1,000 cycles) | 1000 | full-base2, bench |
| hit latency | at most 6 core cycles | 5 | full-base2, bench |
| starting utilization | 52% | 52.07% | full-base2 (`scripts/check_floorplan.py`) |
| outline | 2:1 rectangle | core 271.62 x 135.81 um, die 275.94 x 137.97 um | full-base2 (`scripts/check_floorplan.py`) |
| SLVT share | at most 32% of cells | 4.9% (3,525 of 71,661 cells) | full-base2 (`scripts/check_floorplan.py`) |
| M7 strap tracks | at most 20% in the core | 18.6% | full-base2 (`scripts/check_floorplan.py`) |
| M6 strap tracks | at most 12% in the core | 11.2% | full-base2 (`scripts/check_floorplan.py`) |
| static IR drop | at most 3% per rail | VDD 2.61%, VSS 2.35% at 43.9 mW, an estimate with the specified SRAM power | full-base2 |
| M8, M9 and their vias in the GDS | none | none (`scripts/check_gds_layers.py`) | full-base2 |
| placed instances | about 50,000 | 71,661 after routing | full-base2 (`scripts/check_floorplan.py`) |
| DRC and LVS | clean | drc: no judged marker in 79 of the 392 windows (63,351 markers in 17 rules that stock blocks break too are not judged); lvs: metal and vias traced, 0 opens, 0 shorts (ASAP7 has no LVS deck); router: 0 violations | full-base2 |
| testbench | every run passes | 16 of 16 items | full-base2 |
| coverage | 90% of lines and branches | 100% of 1,273 lines and 489 branches | mut-coverage-2 |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | mut-mutants-1 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN (25 checks pass; slack, clocks and electrical open), every miss listed | full-base2 |

## Using it

The tools are those of the machine image: OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, KLayout, Verilator, Icarus
and the sign-off command `signoff`, which the project needs and does not
contain. The Murphi models need Debian's `rumur`.

| command | what it does |
|---|---|
| `make check` | the tests of continuous integration: design, bench, coverage and mutants of the sign-off command, the four-state simulation, the flow through global placement with its constraint, macro and supply checks, the floorplan and scan check, the early sign-off run, and the self-tests of the quick own checks |
| `make lint` | Verilator lint of the RTL |
| `make bench` | the top-level testbench on the RTL |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stages into `build/flow`; a stage is redone only when the content of its inputs changed (`flow/stages.py`) |
| `make eco` | the timing ECO on the routed database into the variant `NAME-eco`: sign-off's parasitics of the routed result, repair on them, and a route of the touched nets (`flow/eco.tcl`); where its route does not settle it fails, and the routed database goes on unchanged with `eco_failed.txt` saying so |
| `make views` | the hand-off views of the ECO's result in `build/views`: GDS, abstract LEF, Liberty at the slow, fast and typical corners (one session each), netlist, SPEF and SDC |
| `make signoff` | every stage to GDS, the ECO, the whole sign-off run on the ECO's result (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`), then the own checks and their self-tests |
| `make own-checks` | scan flush simulation, four-state simulation, GDS layer check and the floorplan check on the final database |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files. `FLOW_VARIANT` names a results folder, and the sign-off
configuration takes it as `-D variant=NAME`.

## Own checks

The sign-off command does not measure the targets below, so the project
checks them itself. Each check fails on a bad input in its self-test.

| check | what it holds | self-test |
|---|---|---|
| `scripts/check_floorplan.py` | starting utilization and the 2:1 outline, SLVT share, M6 and M7 strap shares, macros and keep-outs, pin sides and order, routing layers, scan chains | a chain list with a flop moved to another chain |
| `scripts/scan_flush.py` | a pattern shifted through all 16 chains of the final netlist, with the inversion of every stage | two chain links swapped, and one scan input moved |
| `scripts/xcheck.py` | no control output unknown in Icarus after reset of both domains | the context valid register without its reset |
| `scripts/check_gds_layers.py` | no shape on M8, M9, V7, V8 or V9 in the GDS, and shapes on M1 to M7 | a GDS with a shape on M8 |

The SDC sets no slew limit on clock paths, so clock-pin slew is left to the
sign-off command's own clock check (60 ps at TT on ASAP7). The block is flat,
so timing across levels of a hierarchy does not apply.

## Open items

- Hold at FF misses by 3.9 ps on 12 SRAM inputs of the key memory
  (full-base2). The ECO repairs them on sign-off's parasitics with five
  buffers, but its route of the 629 touched nets first stopped on pins
  without access (DRT-1231) and then settled at 3,356 violations (eco2-base),
  and routing the whole design again lost 187 ps of setup (full-base). The
  ECO therefore hands the routed database on unchanged (`runs/eco.rst`).
- 48 pins are over the 320 ps slew limit at SS (worst 376 ps, long
  wires) and the scan input `scan_in[10]` meets its first flop without a
  buffer (full-base2); the scan reorder buffers scan outputs only.
- Clock-pin slew is 65.5 ps on 4 pins at TT against 60 ps (full-base2).
- Static IR drop meets 3% only with the specified SRAM power; the SRAMs'
  real power decides the margin (`doc/plan.rst`, Power grid).
- The run time of `make signoff` from a clean checkout was not measured in
  one piece; the stages of run base took 1 h 50 min (synthesis to the clock
  tree 21 min, global route 22.1, detailed route 62.4, finishing 4.7) on 8
  threads, the ECO 62 min (eco2-base, stopped by hand in its last round; the
  limit of ten router iterations now ends such a round), and the whole
  sign-off run 22 minutes on 8 cores (full-base2), followed by the own
  checks.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the kit's SRAM macros |
| `tb/` | the self-checking top-level testbench and the four-state testbench |
| `model/` | Python reference model and Murphi models |
| `tests/cases/` | stimulus files that the reference model generates |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | flow configuration, stage runner, technology derivation and hooks |
| `scripts/` | own checks and the layout picture |
| `signoff/` | sign-off configuration and the open items |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | the table of runs and their records |
