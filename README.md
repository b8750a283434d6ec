# Tamarack-SAC

Tamarack-SAC is the IPsec security-association context cache of one inline
crypto cluster. The classifier sends a lookup per packet, and the cache
answers with a 288-bit context that holds the SA's key and every field of the
initial counter block, so the engine starts its keystream at once. It holds
512 SAs in 4 ways of 128 sets, fetches misses over AXI4 while hits go on at
one per cycle, protects keys with SEC-DED, and is configured over AHB-Lite.
The block is taken flat to layout in ASAP7 on a metal stack cut to M1-M7, at
900 MHz, with 13 SRAM macros.

![Placement density of run place-2](runs/place_density.png)

The design is **not signed off**. It has been placed; the clock tree,
routing and a whole sign-off run are still to come.

## Targets

Figures name their run (`runs/index.rst`) and the commit of the RTL.

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 900 MHz, setup uncertainty 30 ps, at SS with OCV | +45.2 ps setup slack after placement, ideal clocks | place-2, a71eb63 |
| fabric clock | 400 MHz, setup uncertainty 75 ps | met after placement | place-2, a71eb63 |
| hold, SS and FF | no violation | not repaired before the clock tree (-9.8 ps at SS) | place-2 |
| hit throughput | 1 lookup per cycle with 16 misses outstanding (1000 per 1,000 cycles) | 1000 | sign-off bench check, `workload` run, f9b3e80 |
| hit latency | at most 6 core cycles | 5 | sign-off bench check, `workload` run, f9b3e80 |
| starting utilization | 52% | 52.07% | place-2 |
| outline | 2:1 rectangle | core 271.62 x 135.81 um, die 275.94 x 137.97 um | place-2 |
| SLVT share | at most 32% of cells | 5.3% | place-2 |
| M7 strap tracks | at most 20% in the core | 18.6% | place-2 |
| M6 strap tracks | at most 12% in the core | 11.2% | place-2 |
| static IR drop | at most 3% per rail | not run | |
| M8, M9 and their vias in the GDS | none | no GDS yet | |
| placed instances | about 50,000 | 67,128 before the clock tree | place-2 |
| testbench | every run passes | 12 of 12 runs, 16 of 16 items | sign-off bench check, f9b3e80 |
| coverage | 90% of lines and branches | 99.07% of lines, 98.81% of branches | sign-off coverage check, f9b3e80 |
| mutants | 85% of 30, 70% of 20 in control logic | 24 of 30, 13 of 20 | sign-off mutant check, f9b3e80 |
| sign-off | SIGNOFF PASS | not run in full | |

## Using it

The tools are those of the machine image: OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus and the
sign-off command `signoff`, which the project needs and does not contain.
The Murphi models need Debian's `rumur`.

| command | what it does |
|---|---|
| `make check` | the tests of continuous integration: design and bench of the sign-off command (mutants join once every bench run passes), the flow through global placement with its constraint, macro and supply checks, the floorplan and scan check, the early sign-off run, and the floorplan check's self-test |
| `make lint` | Verilator lint of the RTL |
| `make bench` | the top-level testbench on the RTL |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route` | the flow stages into `build/flow` |
| `make signoff` | every stage, then the whole sign-off run |

`build/` may be a link to a folder elsewhere; every result is rebuilt from
the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the kit's SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC of the functional and scan-shift modes |
| `flow/` | flow configuration, technology derivation and hooks |
| `scripts/` | own checks and the layout picture |
| `signoff/` | sign-off configuration and the open items |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | the table of runs and their records |

The block is flat, so timing across a hierarchy does not apply.
