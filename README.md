# Tamarack-SAC

Tamarack-SAC is the IPsec security-association context cache of one inline
crypto cluster. The classifier sends a lookup per packet, and the cache
answers with a 288-bit context that holds the SA's key and every field of the
initial counter block, so the engine starts its keystream at once. It holds
512 SAs in 4 ways of 128 sets, fetches misses over AXI4 while hits go on at
one per cycle, protects keys with SEC-DED, and is configured over AHB-Lite.
The block is taken flat to layout in ASAP7 on a metal stack cut to M1-M7, at
900 MHz, with 13 SRAM macros.

![Routed layout of run passbr](runs/routed_layout.png)

The design is **not signed off**. It has been routed to GDS and run through
the whole sign-off command once (run full-passbr, SIGNOFF FAIL). Setup and
hold miss by a few picoseconds on 15 endpoints, a few clock and scan pins are
over their slew limits, and the comparison with the RTL cannot pair four
register arrays of that netlist. `signoff/pending` lists every miss with its
figure.

## Targets

Figures name their run (`runs/index.rst`). The layout runs are on the RTL of
commit a71eb63, where the RTL is frozen (`doc/plan.rst`, RTL freeze); the
routed design passbr was built with the flow of commit 1842dd9.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup | 900 MHz at SS with OCV and 30 ps uncertainty | -11.4 ps on 8 of 30,111 endpoints (reset synchronizer to PLRU state) | full-passbr |
| hold, SS and FF | no violation, 8 ps uncertainty | -4.0 ps at FF on 7 endpoints (key memory write data), met at SS | full-passbr |
| fabric clock | 400 MHz, 75 ps setup uncertainty | met | full-passbr |
| port budgets | lookup and release in 500 ps, context out 500 ps, AXI 445 ps, AHB-Lite 1,250 ps | met in the slack check | full-passbr |
| hit throughput | 1 lookup per cycle with 16 misses outstanding (1000 per 1,000 cycles) | 1000 | full-passbr, bench |
| hit latency | at most 6 core cycles | 5 | full-passbr, bench |
| starting utilization | 52% | 52.15% | passbr (`scripts/check_floorplan.py`) |
| outline | 2:1 rectangle | core 271.62 x 135.81 um, die 275.94 x 137.97 um | passbr (`scripts/check_floorplan.py`) |
| SLVT share | at most 32% of cells | 5.4% (3,860 of 71,456 cells) | passbr (`scripts/check_floorplan.py`) |
| M7 strap tracks | at most 20% in the core | 18.6% | passbr (`scripts/check_floorplan.py`) |
| M6 strap tracks | at most 12% in the core | 11.2% | passbr (`scripts/check_floorplan.py`) |
| static IR drop | at most 3% per rail | VDD 2.47%, VSS 2.43% at 43.7 mW, an estimate with the specified SRAM power | ir-record |
| M8, M9 and their vias in the GDS | none | none (`scripts/check_gds_layers.py`) | passbr |
| placed instances | about 50,000 | 71,456 after routing | passbr (`scripts/check_floorplan.py`) |
| testbench | every run passes | 12 of 12 runs, 16 of 16 items | full-passbr |
| coverage | 90% of lines and branches | 100% of 1,273 lines and 489 branches | mut-coverage-2 |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20 | mut-mutants-1 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, every miss listed | full-passbr |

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
| `make eco` | the timing ECO on the routed database (not yet in the chain of stages, see below) |
| `make views` | the hand-off views in `build/views`: GDS, abstract LEF, Liberty at the slow, fast and typical corners (one session each), netlist, SPEF and SDC |
| `make signoff` | every stage to GDS, the whole sign-off run, then the own checks and their self-tests |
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

- Static IR drop meets 3% only with the specified SRAM power; the SRAMs'
  real power decides the margin (`doc/plan.rst`, Power grid).
- The ECO script (`flow/eco.tcl`) repairs timing on extracted parasitics, but
  its detailed route re-routed every net, so it is not yet a stage of the
  flow.
- The flow now buffers the scan outputs, repairs with larger margins at
  global route, keeps port-register moves within 20 um and maps register
  arrays to flip-flops before synthesis. No routed design has been built with
  all of these yet.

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
