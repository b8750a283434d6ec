# Tamarack-SAC

Tamarack-SAC is the IPsec security-association context cache of one inline
crypto cluster. The classifier sends a lookup per packet, and the cache
answers with a 288-bit context that holds the SA's key and every field of the
initial counter block, so the engine starts its keystream at once. It holds
512 SAs in 4 ways of 128 sets, fetches misses over AXI4 while hits go on at
one per cycle, protects keys with SEC-DED, and is configured over AHB-Lite.
The block is taken flat to layout in ASAP7 on a metal stack cut to M1-M7,
with 13 SRAM macros.

![Routed signal wires of release 2.0's signed-off database in run rel27](runs/rel27_layout.png)

**Release 2.0 is the 1 GHz grade**: a new implementation of release 1.5's
function, from synthesis to GDS, with `clk_core` at 1.000 ns and the same
die, outline, signal pins and pin order, so that the chip swaps it in where
release 1.5 sits. Every other target of the requirements is as for release
1.5. The grade is the flow variant `ghz` (`make ghz-GOAL`, configuration
`flow/config_ghz.mk`, sign-off configuration `signoff/tamarack_sac_ghz.toml`)
and reads the same constraint files, whose core period comes from
`CORE_PERIOD_PS` (Tamarack-SAC design plan, section Speed grades). Two
RTL patches follow release 1.5's two. `eco/gate_enables.patch` takes the
late terms off the enables of the context queue's and the pin table's clock
gates. `eco/wake_invalidate.patch` wakes a waiting miss only by events of
its own set, so misses waiting for a victim no longer take the hits' slots,
and holds an invalidate in the overflow list only for lookups of its own SA
(design review W-24 and W-25). The ports and registers are release 1.5's.

**Release 2.0 passed sign-off in rel27** (SIGNOFF PASS, 28 checks; the
own checks pass with the plan of c15a856), a build of the tree stage of
05c3fa9 with the timing ECO of c15a856, on the placement of the release
build of 82a1a9b (rel25); rel26, the same ECO on rel25's routed database,
passed too. The stamps check passes at c15a856. rel24 and rel25 had failed
only sign-off's 6 ps hold reserve, at +3.7 ps at FF on `scan_in[7]`, which
the ECO's session had read 8 ps too high; the grade's swap ECO now reads
hold as sign-off does (`runs/ghz.rst`, section Hold at the fast corner).
rel25's and rel26's views fail their timing-model check: release 1.2's reset-leg
delay cells do not fit the grade's layout, and `axi_bready`'s long output
net is read as a lumped load. 05c3fa9 sizes the grade's own leg cells and
buffers `axi_bready` beside its pin (section Reset legs and views), and
rel27 builds it: its views pass every check but one figure of the timing
model, `lookup_ready`'s falling reset leg 32.8 ps ahead at SS and 22.4 ps
at TT (bound 20 ps; its rising leg is 6.9 ps behind). A
release build of the last commit from an empty folder, the abstract's
comparison with release 1.5 and `signoff run --release` have not run.

**Release 1.5** (commit 3efc2f9) stays the signed-off 900 MHz grade (SIGNOFF
PASS in rel15-fix and, with lock and record, in release-rel15). Its chain,
releases 1.0 to 1.5, stays buildable and unchanged: `make
signoff-release-1.5` and `make views-release-1.5` build it, and `make
ghz-stamps` shows that no input of its stages changed. Its RTL has the two
faults that release 2.0's fourth patch mends, in the same places: an
invalidate waits while the overflow list holds a lookup of any SA, and
misses that wait for a victim or a draining line retry on events anywhere
in the cache, ahead of the hits. Release 1.5 is not changed. Earlier releases,
release 1.5's targets table and open items are in `runs/release.rst`;
release 2.0's runs and its before and after against release 1.5 are in
`runs/ghz.rst`, every run in `runs/index.rst`.

## Targets

Bold marks a miss or the verdict.

Release 2.0's column is its sign-off run rel27 and rel27's own checks,
release 1.5's is rel15-fix and rel15's own checks. The
before and after with every corner and mode is in `runs/ghz.rst`.

| target | requirement | release 2.0 (rel27) | release 1.5 (rel15-fix) |
|---|---|---|---|
| core clock, setup | 1.000 ns (release 1.5: 1.111 ns) at SS with OCV and 30 ps uncertainty | +5.8 ps at SS, +147.1 at TT, +206.8 at FF | +10.1, +174.3, +253.9 ps |
| hold | no violation at SS, TT, FF; 6 ps kept in reserve | +11.1 ps at FF, +17.1 at TT, +29.4 at SS | +6.48, +15.2, +25.7 ps |
| shift mode | setup and hold at 100 MHz | setup +541.2 ps at SS, hold as in functional mode | +681.3 ps |
| port register skew | 5% of the period from the mean arrival | 37.5 ps at SS against 50 (0 of 888) | 47.2 ps against 55.6 |
| slew | 320 ps | 0 over (sign-off `electrical`); clock pins 39.5 ps at TT (60) | 0 over |
| function | equiv, rtl and gate-level runs pass | pass (equiv 6 of 6, gatesim 24 of 24) | pass |
| static IR drop | at most 3% per rail | VDD 2.72%, VSS 2.48% at 46.1 mW | VDD 2.62%, VSS 2.39% at 44.0 mW |
| leakage at SS | none set | 0.948 mW (`make corner-power`) | 0.927 mW |
| placed instances | about 50,000 (the plan's corrected 72,000 within 5%) | **74,789 standard cells** and the 793 spares (sign-off: 76,211 placed) | **73,699**, with 780 spares |
| hit throughput and latency | 1000 lookups a kcycle; at most 6 cycles | 1000 and 5 | 1000 and 5 |
| coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 30 of 30, 19 of 20 | the same |
| DRC, LVS, router | clean | pass; 0 router violations | pass |
| spare cells | every standard cell within 25 um of a whole group | 22.57 um | 25 um met at release 1.4 |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 passed), not yet with `--release` | **SIGNOFF PASS**, and with lock and record in release-rel15 |

Release 2.0's outline, die, signal pins and their order are release
1.5's by construction (`flow/floorplan_ghz.tcl`); the check of the
abstract against release 1.5's (`make compare-abstract`) runs with the
grade's views.

## Building and checking

`make signoff` rebuilds release 2.0 from the committed files: the patched
RTL, every flow stage to GDS with the spare set and the timing ECO, the whole
sign-off run of `signoff/tamarack_sac_ghz.toml`, then the own checks and their
self-tests. A release build runs it from a clean clone with an empty
`build/` (which may be a link to a folder elsewhere), pinned:

    make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record
    make views FLOW_CPUS=0-7 FLOW_THREADS=8

A stage is redone only when the content of its inputs changed, each
constraint file read as its grade reads it. Release 1.5's build took 226 minutes (rel15). The test command of
continuous integration is `make check`, which `.ci/run` calls after
installing what it uses; it runs on release 2.0's variant (7 of 7 parts in 978 s from a clean clone with an empty HOME, ci20b).

| command | what it does |
|---|---|
| `make check` | design, bench, coverage and mutants, the four-state simulation, the grade's flow through global placement with its constraint, macro and supply checks, the floorplan and scan check, the early sign-off run and the quick own checks' self-tests, side by side on the CPUs of `FLOW_CPUS` (logs in `build/check`); `make check-selftest` shows a failing part failing it |
| `make lint`, `make bench`, `make model` | Verilator lint, the testbench on the RTL, the Murphi models (outside CI) |
| `make ghz-synth` ... `make ghz-final`, `make ghz-eco` | release 2.0's flow stages into `build/flow` (`flow/stages.py`), and its timing ECO: threshold-flavour swaps on the routed database |
| `make signoff`, `make views` | release 2.0's whole sign-off run, own checks and self-tests; its hand-off views and their checks |
| `make ghz-stamps` | the stamps and inputs of releases 1.0 to 1.5 against release 1.5's commit (`flow/release15_stamps.json`) |
| `make compare-abstract` | release 2.0's abstract against release 1.5's (`RELEASED_LEF`) |
| `make corner-power` | standard-cell power at TT and SS of a signed-off database with its workload activity (a figure for the records) |
| `make signoff-release-1.5`, `make views-release-1.5` | release 1.0 through the timing ECO, the integration ECO (1.3), the spare cells (1.4) and the metal-only fix (1.5), with release 1.5's sign-off and own checks; its views |
| `make signoff-release-1.4`, `-1.3`, `-1.0` | the earlier releases' own sign-off runs and own checks |
| `make fix-paths`, `make inject-mutants`, `make fix-equiv-fresh` | release 1.5's slack through its taken spare cells; the five mutants of its refused `ERR_INJECT` write (in CI); its listed equivalence miss (W-14) |

The project needs these tools and contains none of them:

| tool | used for |
|---|---|
| OpenROAD-flow-scripts in `$FLOW_HOME`, with its ASAP7 platform | the flow stages, which read the platform through `flow/derive_tech.py` |
| OpenROAD | the flow, the ECOs, the hand-off views and the flat timing of their check |
| Yosys with the built-in `read_slang` | synthesis and the scan flush netlist |
| KLayout, and Python 3 with its `klayout` module (`$PYTHON_EXE`) | streaming the GDS, and the GDS layer and difference checks |
| Verilator | lint, and the bench as the sign-off command runs it |
| Icarus Verilog (`iverilog`, `vvp`) | the four-state check and the scan flush |
| `rumur` (Debian) and a C compiler | the Murphi models, outside CI |
| `signoff` | the sign-off command; only its SIGNOFF PASS signs the design off |
| GNU make, bash, `patch` and `taskset` (util-linux) | the Makefile, the RTL patches, CPU pinning |

## Own checks

The sign-off command does not measure these targets, so the project checks
them itself. Each check fails on a bad input in its self-test.

| check | what it holds | self-test |
|---|---|---|
| `scripts/check_floorplan.py` | utilization and the 2:1 outline, SLVT share, strap shares, macros, pins and their order, routing layers, scan chains; with `--plan` (`make size`) the design's standard cells within 5% of the planned 72,000 and the spare cells equal to the plan's spare set | a flop moved to another chain; the plan saying 50,000 |
| `scripts/scan_flush.py` | a pattern through all 16 chains of the final netlist | two chain links swapped, a scan input moved |
| `scripts/xcheck.py` | no control output unknown after reset of both domains | the context valid register without its reset |
| `scripts/check_gds_layers.py` | no shape on M8, M9, V7, V8 or V9, shapes on M1 to M7 | a GDS with a shape on M8 |
| `scripts/check_spares.py` | in the routed DEF: each group holds the whole mix; every spare input on its group's tie net, every output open; no spare flop on a clock net or chain; every spare cell in a row, outside keep-outs; every standard cell within 25 um of a whole group | an input floating, an output on a design net, the flop on a clock net or chain, a group removed; with `make size`, a plan one spare cell short |
| `flow/release_stamps.py` | the stamps of releases 1.0 to 1.5's flow stages and the inputs of their ECO stages against release 1.5's commit (`make ghz-stamps`) | the constraints read at 1,000 ps |
| `tb/reset_offset_tb.sv` | every output synchronizer released one edge early and late, white-box, at the grade's period (`make reset-offset`); release 2.0 runs it under `tb/reset_offset_version_tb.sv`, which sets the ID register's version to 2 | the `axi_bready` synchronizer released two edges late |
| `scripts/check_abstract.py` | the abstract: class BLOCK, outline, one M5 pin a port, the south pins in the cluster's order, VDD and VSS on M7 at all four edges, nothing above M7 | a pin out of order, an edge pin removed, an obstruction on M8 |
| `scripts/compare_abstract.py` | release 2.0's abstract against release 1.5's: the outline and every signal pin's layer and shapes; whether a supply pin moved is reported | one signal pin moved by an M5 track |
| `scripts/check_view_period.py` | each SDC view gives `clk_core` and every `set_max_delay` at the grade's period | the views read at the other grade's period |
| `scripts/check_timing_model.py` | each Liberty model against flat timing on the same SPEF (setup, hold, insertion delay within 2 ps, clock to output within 5 and 15 ps); each gated output's reset leg at most 20 ps ahead of its flop leg | figures moved by 25 ps, the reset legs moved 25 ps early, missing rows, the wrong corner |
| `scripts/check_derived_tech.py` | the flow's platform copy holds no M8, M9, V7, V8 or V9 | the kit's own platform, a missing one |

The release 1.5 chain's own checks (`eco/frozen_except.py`,
`scripts/check_gds_diff.py`, `scripts/check_spares.py --taken`,
`scripts/inject_mutants.py`) stay in `make signoff-release-1.5` and are
described in `runs/release.rst`. Clock-pin slew is left to sign-off's clock
check (60 ps at TT), since the SDC sets no slew limit on clock paths. The
block is flat, so timing across levels of a hierarchy does not apply.

## Hand-off views

`make views` writes into `build/views`, one session a corner: the GDS, the
abstract LEF, a Liberty model for SS, TT and FF from sign-off's SPEF of
each corner, the netlist, the physical netlist, the SPEF, each mode's SDC
at the grade's period, and the scan chains; `make views-release-1.5`
writes release 1.5's into `build/views-release-1.5`. The integration notes
(section Timing models) tell the chip what the models leave out. Release
1.5's views (views-rel15) pass every check. Release 2.0's views of rel27
pass every check but one figure of the timing model's at SS and TT (see
Open items).

## Open items

- Release 2.0's sign-off (rel27) is of a build of 05c3fa9's tree stage on
  rel25's placement, from a commit whose tree procedures still stood in
  `flow/clock_tree.tcl` (c15a856 moves them, unchanged, to a file of their
  own), so the last commit's stamps differ from rel27's: its release build
  from an empty folder, its sign-off with `--release` and `make
  compare-abstract` have not run.
- rel27's views fail the timing-model check at SS and TT on one figure
  each: `lookup_ready`'s falling reset leg leads its flop leg by 32.8 ps at
  SS and 22.4 ps at TT (bound 20 ps), while its rising leg trails by 6.9
  ps at SS; FF passes, and `axi_bready` and `release_ready` pass at every
  corner. rel25's and rel26's views, with release 1.2's leg cells, failed
  6 of 1,862 figures at each corner. The leg's rise and fall differ by
  about 40 ps, so one more delay cell alone would not centre both.
- The placed-instance count stays open in `signoff/pending` against the
  requirements' estimate of about 50,000, which left out about 6,700 flops
  and the cells that the flow inserts (design review W-4).
- The scan reorder of the 900 MHz chain keeps its walk through shared
  repeaters (W-21): releases 1.0 to 1.5 pass equiv and gatesim, and their
  stage inputs stay unchanged, so only the 1 GHz grade cuts the paths.
- Static IR drop meets 3% only with the specification's SRAM power, given
  for 900 MHz; the plan estimates the drop with it scaled to 1 GHz (design
  plan, section Speed grades).
- Release 1.5's open items are in `runs/release.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `macros/` | SystemVerilog RTL, one module per file; behavioural models of the kit's SRAM macros |
| `tb/`, `tests/cases/`, `model/` | the testbenches; stimulus files; the Python reference model and Murphi models |
| `constraints/` | SDC of the functional and scan-shift modes, read at either grade's period |
| `flow/` | flow configurations of both grades, stage runner, technology derivation, hooks and the ECOs' scripts |
| `eco/` | the RTL patches of releases 1.1, 1.5 and 2.0; the ECO stages' make rules and inputs; the spare planner and mix |
| `scripts/` | own checks, the views' checks and the layout picture |
| `signoff/` | sign-off configurations of every release and the open items (`signoff/pending`) |
| `doc/` | plan, interface specification, integration notes, design review record |
| `runs/` | the table of runs, the records of each stage, the releases and report excerpts |
