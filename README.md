# Tamarack-SAC

Tamarack-SAC is the IPsec security-association context cache of one inline
crypto cluster. The classifier sends a lookup per packet, and the cache
answers with a 288-bit context that holds the SA's key and every field of the
initial counter block, so the engine starts its keystream at once. It holds
512 SAs in 4 ways of 128 sets, fetches misses over AXI4 while hits go on at
one per cycle, protects keys with SEC-DED, and is configured over AHB-Lite.
The block is taken flat to layout in ASAP7 on a metal stack cut to M1-M7, at
900 MHz, with 13 SRAM macros.

![Routed layout of the release build rel4](runs/routed_layout.png)

The design is **signed off**. The release build rel4 (commit 0fbc8f4) ran
`make signoff` from a clean clone with an empty build folder, in one piece:
every stage to GDS, the timing ECO, the whole sign-off run and the own
checks, in 165 minutes on 8 threads. Its sign-off run rel4-full ended
with **SIGNOFF PASS** at `tamarack_sac`, in modes func and shift, with 28
checks passing (lock, antenna, rebuilt, levels and faults N/A, record N/A
because that run wrote `runs/signoff.csv`). The clone has no lock folder
beside it, so the lock was compared in the working checkout by the release
run release-rel4, which also passed (section Release 1.0). The ECO of the release needed only threshold-flavour swaps, which move no
cell and change no wire (record Timing ECO on the routed database).

Release 1.1 (commit 289c95b), an ECO on release 1.0's routed database for
the chip's integration, is **signed off**: SIGNOFF PASS in its release
build's sign-off run rel11-int and in the release run release-rel11
(section Release 1.1). Its cell-inserting ECO routes clean, and hold keeps
6 ps at every corner. The nine gated outputs' clock-to-output spread fell
from up to 346 ps to 31 to 124 ps at SS and 13 to 59 ps at FF. The release
build's `make signoff` reached SIGNOFF PASS in 205 minutes, then stopped in
an own check's self-test, whose fault is fixed since.

Release 1.2 (commit b3ad11f) is release 1.1 with delay cells in the nine
outputs' reset legs, and is **signed off**: its release build rel12 ran
`make signoff` from a clean clone in one piece in 143 minutes and ended
without error, with **SIGNOFF PASS** in its sign-off run rel12-int and every
own check passing, and the release run release-rel12 gave SIGNOFF PASS
with lock and record (section Release 1.2). The nine outputs' spread is
now 30 to 49 ps at SS and 13 to 28 ps at FF, still above the 20 ps that the
ECO aims at, so the views' timing-model check fails.

## Targets

Figures name their run (the table of runs, Runs). The layout runs are on the
RTL of commit a71eb63, where the RTL is frozen (Tamarack-SAC design plan,
RTL freeze). Releases 1.1 and 1.2 are that RTL with
`eco/output_resets.patch`. Release 1.2's column gives rel12-int, the sign-off
run of the release build rel12 (a clean clone of ab6c9c7; release commit
b3ad11f, release run release-rel12); release 1.1's gives rel11-int, the
sign-off run of the release build rel11 (a clean clone of f98e119; release
commit 289c95b, release run release-rel11); and release 1.0's gives rel4-full, the sign-off run of the release build
rel4 (commit 0fbc8f4; release commit a1d3929).

| target | requirement | release 1.2: rel12-int | release 1.1: rel11-int | release 1.0: rel4-full |
|---|---|---|---|---|
| core clock, setup | 900 MHz at SS with OCV and 30 ps uncertainty | +14.7 ps at SS, +174.7 at TT, +253.5 at FF, TNS 0 | +14.5 ps at SS, +174.8 at TT, +253.9 at FF, TNS 0 | +14.4 ps at SS, +174.7 at TT, +253.1 at FF, TNS 0 |
| hold | no violation at SS, TT and FF, 8 ps uncertainty; release 1.1 keeps 6 ps more | +25.6 ps at SS, +15.0 at TT, +6.2 at FF | +25.6 ps at SS, +14.7 at TT, +6.0 at FF | +13.6 ps at SS, +8.1 at TT, +3.5 at FF |
| shift mode | setup and hold at 100 MHz | setup +759.6 ps at SS, +871.6 at TT, +934.2 at FF; hold as func | setup +759.6 ps at SS, +871.6 at TT, +934.2 at FF; hold as func | same |
| fabric clock and port budgets | 400 MHz with 75 ps setup uncertainty; lookup, release and context 500 ps, AXI 445 ps, AHB-Lite 1,250 ps | met in the slack check | met in the slack check | met in the slack check (worst output setup +106.8 ps at SS, `axi_rready`) |
| port register skew | 55.6 ps from the mean arrival in mode func | 47.2 ps at SS, 34.1 at TT, 27.8 at FF (clk_core); 4.4, 2.2, 1.9 ps (clk_fabric) | 47.6 ps at SS (clock tree as released) | 47.5 ps at SS, 34.3 at TT, 28.2 at FF (clk_core); 4.4, 2.2, 1.9 ps (clk_fabric) |
| clock-pin slew | at most 60 ps at TT | 36.5 ps at TT, 0 of 14,048 pins over | 36.5 ps at TT | 36.5 ps at TT, no pin over (43.3 ps at SS and 34.4 at FF, run clkslew-rel4) |
| insertion delay (mean register arrival) | none set | clk_core 388 ps at SS, 281 at TT, 222 at FF; clk_fabric 146, 105, 82 ps | clk_core 388 ps at SS, 281 at TT, 222 at FF; clk_fabric 146, 105, 82 ps | same |
| slew and capacitance | 320 ps and the Liberty limits | 0 pins over (worst 276 ps at SS), 0 over capacitance | electrical passes (the synchronizers' reset and set nets repeated) | 0 pins over (worst 276 ps at SS), 0 over capacitance, every port buffered |
| hit throughput and latency | 1000 lookups per 1,000 cycles with 16 misses outstanding; at most 6 cycles | 1000 and 5 (bench, goals) | 1000 and 5 (bench, goals) | 1000 and 5 |
| outline | 2:1 rectangle, die 37,300 to 38,075 um2 | die 275.94 x 137.97 um (38,071 um2) | die 275.94 x 137.97 um (38,071 um2) | same |
| starting utilization | 52% | 52.07% | 52.07% (`scripts/check_floorplan.py`) | 52.07% |
| SLVT share | at most 32% of cells | 4.9% (3,552 of 72,305 standard cells) | 4.9% (3,552 of 72,295 standard cells) | 4.9% (3,551 of 72,245) |
| M7 and M6 strap tracks | at most 20% and 12% in the core | 18.6% and 11.2% | 18.6% and 11.2% | 18.6% and 11.2% |
| static IR drop | at most 3% per rail | VDD 2.62%, VSS 2.39% at 44.0 mW | 2.62% on the worst rail at 44.0 mW, an estimate with the specified SRAM power | VDD 2.62%, VSS 2.39% at 44.0 mW |
| placed instances | about 50,000 (corrected plan 72,000 within 5%) | 72,918 placed; 72,305 standard cells, +0.4% from the plan | 72,908 placed by sign-off's count; 72,295 standard cells, +0.4% from the plan | 72,850 placed; 72,245 standard cells, +0.3% |
| DRC and LVS | clean | drc passes; lvs 0 opens of 74,238 nets, 0 shorts; router 0 violations | drc passes (0 violations; 63,351 markers in rules that stock blocks break too, not judged); lvs passes; router 0 violations | drc passes (63,279 stock markers); lvs 0 opens of 74,170 nets, 0 shorts; router 0 |
| ECO | fixes the last misses on the routed database | 69 cells added (release 1.1's 59 and 10 reset-leg delay cells), 1 removed, 6 resized, none moved, 178 nets with a changed wire; every other wire on M1 to M7 as released (frozen) | 59 cells added, 1 removed, 6 resized, none moved, 149 nets rerouted; every other wire on M1 to M7 as released (frozen) | 60 threshold-flavour swaps; no cell moved, no wire changed |
| the nine gated outputs' clock-to-output spread | at most 20 ps at every corner (release 1.1's own target) | **30 to 49 ps at SS, 19 to 36 at TT, 13 to 28 at FF** (views-int13, the same database) | **31 to 124 ps at SS, 19 to 82 at TT, 13 to 59 at FF** (views-int12) | 77 to 346 ps at SS, 36 to 203 at FF (views-rel4) |
| M8, M9 and their vias in the GDS | none | sign-off's GDS checks and `scripts/check_gds_layers.py` pass | sign-off's GDS checks and `scripts/check_gds_layers.py` pass | same |
| testbench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 in control logic | 16 of 16 and 24 of 24 at gate level; 100% lines and branches; 30 of 30 and 19 of 20 | 16 of 16 and 24 of 24 at gate level; 100% lines and branches; 30 of 30 and 19 of 20 | 16 of 16; 100%; 30 of 30 and 19 of 20 |
| RTL and netlist equivalence | proved | rtl and equiv pass, as in release 1.1 (W-14) | rtl passes against the patched RTL; equiv passes against release 1.0's synthesis with the change (W-14) | rtl and equiv pass |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** (rel12-int); **SIGNOFF PASS** (release-rel12) | **SIGNOFF PASS** (rel11-int); **SIGNOFF PASS** (release-rel11) | **SIGNOFF PASS** |

Bold figures miss their target, or mark the verdict. The placed-instance
count is above the requirements' estimate, because the estimate left out
about 6,700 flops and the cells that the flow inserts. The corrected planned
size is derived in the plan (section Size) and held by `make size`;
`signoff/pending` keeps the row open against the requirements' estimate.

## Release 1.0

Release 1.0 is commit a1d3929. It differs from commit 0fbc8f4, whose clean
clone ran the release build, only in records: `runs/signoff.csv`, which that
build's sign-off run wrote with `--record`, and the layout picture.

| step | run | result |
|---|---|---|
| `make signoff` from a clean clone of 0fbc8f4, empty `build/`, CPUs 0 to 7 with 8 threads | rel4 (its sign-off run rel4-full) | 165 minutes in one piece: stages to GDS 114, ECO 13, whole sign-off run 30, own checks 9; **SIGNOFF PASS** (28 passed, lock and record N/A in the clone), every own check and self-test passes |
| `signoff run signoff/tamarack_sac.toml --release -D variant=base-eco` in the working checkout of a1d3929, on rel4's database | release-rel4 (8 jobs, 29 minutes) | **SIGNOFF PASS**: 30 passed (lock and record among them), antenna, rebuilt, levels and faults N/A |
| `make views` in the clone of rel4 | views-rel4 (CPUs 8 to 14, 19 minutes) | every view written and every view check passes (section Hand-off views) |

Closed: timing at every corner in both modes, slew and capacitance,
clock-pin slew, port-register skew, IR drop, DRC, the metal trace, the
equivalence proofs, the bench, coverage and mutants, the outline goal, and
the hand-off views. Open: the items below, none of which sign-off judges as
failing (the placed-instance row in `signoff/pending` names the requirements'
estimate, which no sign-off check measures).

## Release 1.1

Release 1.1 is an ECO on release 1.0's routed database. It answers what a
chip integrator sends back from the hand-off (record Integration ECO).
Each of the eight core-domain valid and ready outputs gets a reset
synchronizer of its own beside its flop, so that its gate's reset no longer
comes from the end of the reset tree. `ahb_hreadyout`'s synchronizer mux
and gate become one cell. Hold gets a reserve of 6 ps at every corner for
flat timing at the chip. The cell-inserting ECO routes its edits clean.
Where release 1.0's synthesis shares an output's gate with logic inside,
that gate keeps the domain's reset and the port gets a copy of it, so the
logic inside stays release 1.0's.

The RTL change is `eco/output_resets.patch`, which `make` applies to a
copy. The frozen RTL and release 1.0's scripts are unchanged, so `make eco`
and `make signoff-release-1.0` still build and judge release 1.0.

Release 1.1 is commit 289c95b. It differs from commit f98e119,
whose clean clone ran the release build, only in documents and records: the
README, `doc/`, `runs/` (with `runs/signoff.csv` as that build's sign-off
run wrote it with `--record`, and the layout picture) and the wording of
the placed-instance row in `signoff/pending`. Later commits fix an own check's
self-test and add optional reset-leg delays (record Integration ECO);
release 1.1's build does not use them.

| step | run | result |
|---|---|---|
| `make signoff` from a clean clone of f98e119, empty `build/`, CPUs 0 to 7 with 8 threads | rel11 (its sign-off run rel11-int) | 205 minutes in one piece: release 1.0 to GDS 135 and its timing ECO 14 (byte-identical to rel4's), the integration ECO 22, the whole sign-off run 23 with **SIGNOFF PASS** (28 passed, lock and record N/A in the clone), the own checks. **make then stopped with an error** in the own checks' self-tests: the four-state self-test named a file that the integration design does not list (fixed in 06ee7c4), so the frozen except check and the reset-offset run did not run in that make |
| the rest of that make on rel11's database, with the fix | rel11-tail | 5 minutes (checkout of 205eb79): the own checks' self-tests pass (the four-state one included), the `[frozen]` except list equals the ECO's record (97 names) and its check fails without `int_*`, and the reset-offset run and its self-test pass |
| `signoff run signoff/tamarack_sac_integration.toml --release -D variant=base-integration -D released=base-eco` in the working checkout of 289c95b, on rel11's database | release-rel11 (26 minutes) | **SIGNOFF PASS**: 30 passed (lock and record among them), antenna, rebuilt, levels and faults N/A |
| the RTL change reviewed before the patch | design review record, section Review of the output reset change | 8 findings (RC-1 to RC-8); `ahb_hreadyout` keeps the fabric synchronizer (RC-1), each core output gets a whole synchronizer (RC-2) |
| bench on the patched RTL, with the new reset cases | the bench item of rel11-int (also tb11-bench-eco) | 16 of 16 runs pass; gatesim 24 of 24 on the ECO's netlist |
| forced release offsets on the patched RTL | `make reset-offset` in rel11-tail (first reset-offset-tb11) | no output differs in 25,589 core and 11,371 fabric cycles; the self-test, with `axi_bready`'s synchronizer two edges late, fails as it must |
| threshold swaps, one corner and mode a session | int-swap-ff and its judge and report sessions | hold at FF read +3.47 ps as sign-off does (+3.468); 6 swaps kept, 4 endpoints left for delay buffers |
| the ECO's route | int-eco-7 to int-eco-12, and rel11 | 59 cells added (16 synchronizer flops, 10 repeaters on their reset and set nets, 4 port gates, 4 delay buffers and their small cells), 1 removed, 6 resized, none moved, 149 nets with a changed wire and every other wire held: **0 router violations**, 0 antenna violations |
| equivalence | int-full, int-equiv2, int-equiv3, int-full3, int-equiv-se, rel11-int | rtl proves the ECO's netlist against the patched RTL, with nine XOR registers resting on random runs as in release 1.0. equiv against a fresh synthesis left six XOR registers undecided (W-14); it passes against release 1.0's synthesized netlist carrying the change (`flow/synth_eco.tcl`) |
| views of the ECO's database | views-int12 (working checkout, the same database) | abstract, derived technology, GDS layers and netlist pass. **The timing-model check fails** on the nine outputs' 20 ps bound at every corner, and on `axi_rready`'s late clock to output (5.7 to 6.3 ps over its named 5 ps bound, a long output net read as a lumped load) |

Figures of rel11-int and release 1.0's rel4-full (sign-off's reports, ps):

| figure | release 1.0 | release 1.1 |
|---|---|---|
| setup func SS / TT / FF | +14.4 / +174.7 / +253.1 | +14.5 / +174.8 / +253.9, TNS 0 |
| hold func and shift SS / TT / FF | +13.6 / +8.1 / +3.5 | +25.6 / +14.7 / **+6.0** (the 6 ps goal met by 0.03 ps) |
| setup shift SS / TT / FF | +759.6 / +871.6 / +934.2 | +759.6 / +871.6 / +934.2 |
| placed cells | 72,850 | 72,908 |
| IR drop (worst rail) and power | 2.62% at 44.0 mW | 2.62% at 44.0 mW |
| DRC, LVS, router | pass, pass, 0 | pass, pass, 0 |

The nine outputs' clock-to-output spread, late less earliest of either edge,
in ps at SS / TT / FF, from the views' flat timing:

| output | release 1.0 (views-rel4) | release 1.1 (views-int12) |
|---|---|---|
| `lookup_ready` | 166.0 / 137.2 / 122.0 | 75.4 / 52.4 / 39.6 |
| `release_ready` | 115.6 / 99.7 / 89.4 | 40.9 / 28.0 / 21.1 |
| `context_valid` | 211.0 / 172.2 / 150.8 | 70.9 / 48.1 / 35.7 |
| `axi_arvalid` | 283.0 / 211.2 / 171.1 | 64.0 / 43.7 / 31.6 |
| `axi_rready` | 346.2 / 251.1 / 202.9 | 49.9 / 34.3 / 25.2 |
| `axi_awvalid` | 316.7 / 236.6 / 189.6 | 58.2 / 40.0 / 29.4 |
| `axi_wvalid` | 237.0 / 183.2 / 152.1 | 96.3 / 64.1 / 44.7 |
| `axi_bready` | 101.2 / 79.7 / 71.4 | 123.5 / 81.8 / 58.9 |
| `ahb_hreadyout` | 76.9 / 50.2 / 35.6 | 31.2 / 19.2 / 13.1 |

The target of 20 ps is missed on every output but `ahb_hreadyout` at TT and
FF. Two causes remain, which the timing-model check now prints apart. The
new synchronizer's leg reaches the gate up to 75 ps before the output flop's
at SS, because it drives only the gate. And an output flop's own path
spreads by 14 to 49 ps at SS between early and late timing, as every
output's does (up to 47.3 ps at SS and 18.8 ps at FF among the other
outputs). So 20 ps can be reached at FF at best (design review W-6, W-13).

Closed: the hold reserve, the clean cell-inserting ECO, the swap step's
agreement with sign-off (W-8), the equivalence of the ECO's netlist, and
sign-off of the release build (rel11-int and release-rel11). Left open in
release 1.1 and taken up by release 1.2: the nine outputs' spread, and a
`make signoff` that also ends without error in one piece, since rel11's
stopped in an own check's self-test after SIGNOFF PASS.

## Release 1.2

Release 1.2 is release 1.1 with BUFx2 delay cells (R flavour) in seven of
the nine outputs' reset legs: one each for `lookup_ready`, `context_valid`,
`axi_arvalid`, `axi_rready` and `axi_awvalid`, two for `axi_wvalid` and
three for `axi_bready`, about one for each 25 ps by which the reset leg
reached its gate ahead of the output flop's leg at SS in release 1.1
(`eco/leg_delays.txt`, now the default of `make integration`). The RTL
change and everything else of the ECO are release 1.1's, and so is the
interface's reset behaviour.

Release 1.2 is commit b3ad11f. It differs from commit ab6c9c7, whose clean
clone ran the release build, only in documents and records:
`runs/signoff.csv` as that build's sign-off run wrote it with `--record`,
`runs/`, `doc/` and the wording of the placed-instance row in
`signoff/pending`.

| step | run | result |
|---|---|---|
| sign-off of the same database before the release build | int-legs-full (int-eco-13's database, 7 jobs, 25 minutes) | **SIGNOFF PASS**, 29 passed; frozen 20 of 20 with the except list of 116 names that `eco/frozen_except.py` derives from the ECO's record |
| `make signoff` from a clean clone of ab6c9c7, empty `build/`, CPUs 0 to 7 with 8 threads | rel12 (its sign-off run rel12-int) | **143 minutes in one piece, ending without error**: release 1.0 to GDS 81 and its timing ECO 9 (both byte-identical to rel11's), the integration ECO 20 (byte-identical to int-eco-13's; router 808 140 66 9 1 0), the whole sign-off run 25 with **SIGNOFF PASS** (28 passed, lock and record N/A in the clone), then every own check and self-test in 8: scan flush, four-state, GDS layers, floorplan, frozen except (116 names) and reset offset (0 differing cycles in 25,589 core and 11,371 fabric cycles) pass, and each self-test fails on its bad input |
| `signoff run signoff/tamarack_sac_integration.toml --release -D variant=base-integration -D released=base-eco` in the working checkout of b3ad11f, on rel12's database | release-rel12 (8 jobs, 22 minutes) | **SIGNOFF PASS**: 30 passed (lock and record among them), antenna, rebuilt, levels and faults N/A |
| views of the release database | views-rel12 (in rel12's clone, CPUs 8 to 14, 14 minutes) | abstract, derived technology, GDS layers (checked by hand after make stopped) and netlist (`cmp`, by hand) pass; **the timing-model check fails** at SS, TT and FF (19, 17 and 8 figures) on the nine's 20 ps bound and on `axi_rready`'s late clock to output, with every figure as in views-int13 |

Figures of rel12-int against release 1.1's rel11-int (sign-off's reports, ps):

| figure | release 1.1 (rel11-int) | release 1.2 (rel12-int) |
|---|---|---|
| setup func SS / TT / FF | +14.5 / +174.8 / +253.9 | +14.7 / +174.7 / +253.5, TNS 0 |
| hold func and shift SS / TT / FF | +25.6 / +14.7 / +6.0 | +25.6 / +15.0 / +6.2 |
| output hold func SS / TT / FF | +47.2 / +30.3 / +18.1 | +48.3 / +31.0 / +19.0 |
| setup shift SS / TT / FF | +759.6 / +871.6 / +934.2 | +759.6 / +871.6 / +934.2 |
| endpoints under +6 ps hold | none | none (worst +6.21 ps at FF, `install_key_q[121]` to key way 1's write data) |
| cells added, removed, resized, moved | 59, 1, 6, 0 | 69, 1, 6, 0 |
| nets with a changed wire | 149 | 178 |
| placed cells | 72,908 | 72,918 |
| IR drop (worst rail) and power | 2.62% at 44.0 mW | 2.62% at 44.0 mW |
| DRC, LVS, router, antenna | pass, pass, 0, 0 (the ECO's check) | pass, pass, 0, 0 (the ECO's check) |

The nine outputs' clock-to-output spread, late less earliest of either edge,
in ps at SS / TT / FF, from the views' flat timing (views-int13 on the
database that rel12 rebuilt byte for byte):

| output | release 1.1 (views-int12) | release 1.2 (views-int13) |
|---|---|---|
| `lookup_ready` | 75.4 / 52.4 / 39.6 | 49.3 / 35.7 / 27.9 |
| `release_ready` | 40.9 / 28.0 / 21.1 | 39.9 / 27.3 / 20.6 |
| `context_valid` | 70.9 / 48.1 / 35.7 | 42.4 / 29.4 / 22.6 |
| `axi_arvalid` | 64.0 / 43.7 / 31.6 | 41.0 / 27.6 / 20.3 |
| `axi_rready` | 49.9 / 34.3 / 25.2 | 44.4 / 27.6 / 18.8 |
| `axi_awvalid` | 58.2 / 40.0 / 29.4 | 41.6 / 26.1 / 18.3 |
| `axi_wvalid` | 96.3 / 64.1 / 44.7 | 44.9 / 28.4 / 19.2 |
| `axi_bready` | 123.5 / 81.8 / 58.9 | 48.6 / 32.4 / 23.8 |
| `ahb_hreadyout` | 31.2 / 19.2 / 13.1 | 30.4 / 18.7 / 12.8 |

Every reset leg now lands within 16 ps of its output flop's leg at SS, and
what remains is mostly the flop leg's own spread between early and late
timing (14 to 49 ps at SS, up to 24 ps at FF), which every output has. At FF
four of the nine are within 20 ps and two more within 1 ps of it; at SS
none is, and at TT only `ahb_hreadyout`. The 20 ps target can be met at FF
at best (design review W-13), so the views' timing-model check still fails.

Closed in release 1.2: a clean `make signoff` in one piece that ends
without error, with SIGNOFF PASS and every own check passing (rel12), and
the release run (release-rel12); the reset legs' lead over the flop legs.
Open: the nine outputs' 20 ps target, `axi_rready`'s lumped-load reading in
the model (W-7) and the items below.

## Using it

The project needs these tools and contains none of them:

| tool | used for |
|---|---|
| OpenROAD-flow-scripts in `$FLOW_HOME`, with its ASAP7 platform | the flow stages, which read the platform through `flow/derive_tech.py` |
| OpenROAD | the flow, the ECO, the hand-off views and the flat timing of their check |
| Yosys with the built-in `read_slang` | synthesis and the scan flush netlist |
| KLayout, and Python 3 with its `klayout` module (`$PYTHON_EXE`) | streaming the GDS, and the GDS layer check |
| Verilator | lint, and the bench as the sign-off command runs it |
| Icarus Verilog (`iverilog`, `vvp`) | the four-state check and the scan flush |
| `rumur` (Debian) and a C compiler | the Murphi models, outside CI |
| `signoff` | the sign-off command |
| GNU make, bash and `taskset` (util-linux) | the Makefile and CPU pinning |
| `patch` (GNU) | applying the RTL change of the integration ECO to a copy of `rtl/` |

| command | what it does |
|---|---|
| `make check` | the tests of continuous integration: design, bench, coverage and mutants of the sign-off command, the four-state simulation, the flow through global placement with its constraint, macro and supply checks, the floorplan and scan check, the early sign-off run, and the self-tests of the quick own checks, run side by side on the CPUs of `FLOW_CPUS` with a log a part in `build/check`; `make check-selftest` shows a failing part failing `make check` |
| `make lint` | Verilator lint of the RTL |
| `make bench` | the top-level testbench on the RTL |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stages into `build/flow`; a stage is redone only when the content of its inputs changed (`flow/stages.py`) |
| `make eco` | the timing ECO on the routed database into the variant `NAME-eco`: sign-off's parasitics of the routed result, then swaps of cells on the missing paths to their twins of another threshold flavour, which move no cell and change no wire (`flow/eco_swap.tcl`); endpoints still under zero are listed in `eco_misses.txt`, and only with `ECO_INSERT=1` does `flow/eco.tcl` repair them with new cells and route the touched nets (its route does not yet end clean, and where it fails the swapped database goes on with `eco_failed.txt` saying so) |
| `make integration-rtl`, `integration-synth` | the RTL change of release 1.1 (`eco/output_resets.patch`) applied to a copy in `build/eco`, and that copy synthesized for sign-off's equivalence checks |
| `make integration` | the integration ECO of release 1.1 on release 1.0's routed database, into the variant `NAME-integration`: the equivalence reference (release 1.0's synthesized netlist with the patch's change, `flow/synth_eco.tcl`), threshold swaps for hold found and judged one corner and mode a session, then `flow/integration_eco.tcl` (the output synchronizers, the ports' own gates where a gate is shared with logic inside, the merged `ahb_hreadyout` gate, the delay buffers, the repeaters, and the route of the touched nets with every other wire held), repair rounds in sessions of their own (`flow/integration_repair.tcl`) while violations are left, and the finishing stage. The delay cells in the reset legs (`INT_LEG_DELAYS`, by default `eco/leg_delays.txt`) are release 1.2's; `INT_LEG_DELAYS=` leaves them out and builds release 1.1's ECO. `INT_PORT_BUFFERS=eco/port_buffers.txt` puts a buffer beside `axi_rready`'s pin (run int-eco-14, in no release), and `INT_PLACEMENT_HINTS=` and `INT_ROUTE_HINTS=` leave out the hand-made hints (run int-eco-15) |
| `make reset-offset` | the white-box run of the patched RTL that releases every output synchronizer one edge before and after the core's own (tb/README.rst, Reset offset run); `make selftest-reset-offset` must fail |
| `make views` | the hand-off views of the integration ECO's result in `build/views` (GDS, abstract LEF, Liberty at SS, TT and FF from sign-off's SPEF of each corner, one session each, netlists, SPEF and each mode's SDC), then their checks; `make views-selftest` shows each view check failing on bad copies |
| `make signoff` | release 1.0 (every stage to GDS and its timing ECO), the integration ECO, the whole sign-off run of `signoff/tamarack_sac_integration.toml` on its result (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`), then the own checks and their self-tests |
| `make signoff-release-1.0` | release 1.0's own whole sign-off run (`signoff/tamarack_sac.toml`) and own checks |
| `make own-checks` | scan flush simulation, four-state simulation, GDS layer check and the floorplan check with the planned size on the final database; `make own-checks-selftest` shows each failing on a bad input |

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
| `scripts/check_floorplan.py --plan` (`make size`) | the placed standard cells of the final database within 5% of the planned 72,000 (Tamarack-SAC design plan, Size) | the plan saying 50,000, and the plan without the figure |
| `scripts/check_abstract.py` | the abstract: class BLOCK, 2:1 outline, one M5 pin at the edge for every port, the south pins in the cluster's order, VDD and VSS on M7 at all four edges, nothing above M7 | a pin out of order, a VSS edge pin removed, an obstruction on M8 |
| `scripts/check_timing_model.py` | the Liberty models against flat timing of the routed design on the same SPEF at each corner, the nine gated outputs' shortest clock-to-output within 20 ps of the model, and each of the nine's spread split into its output flop's leg and its reset leg | a setup moved by 25 ps, an output's clock-to-output moved by 25 ps, flat timing without the leg rows, the FF model against SS timing |
| `eco/frozen_except.py` | the integration configuration's `[frozen]` except list names exactly the cells and nets that the ECO run added, removed or routed | a name left out of the list |
| `scripts/check_derived_tech.py` | the flow's platform copy holds no M8, M9, V7, V8 or V9 and keeps M1 to M7 | the kit's own platform, and a missing platform |
| `scripts/compare_parasitics.py` | the flow's global-route parasitics against sign-off's extraction, per layer (a comparison, not a pass or fail; record Wire parasitics of the estimates against sign-off's extraction) | unreadable SPEF, length report or net list |

The SDC sets no slew limit on clock paths, so clock-pin slew is left to the
sign-off command's own clock check (60 ps at TT on ASAP7). The block is flat,
so timing across levels of a hierarchy does not apply.

## Hand-off views

`make views` writes the views of the integration ECO's result into
`build/views` and then runs their checks. `VIEWS_VARIANT` builds them from another results
folder. The views of release 1.0 were built by `make views` in the clone of
the release build rel4, from its ECO's final database (run views-rel4,
CPUs 8 to 14, 19 minutes).

| view | file | checked against |
|---|---|---|
| layout | `tamarack_sac.gds` | `scripts/check_gds_layers.py`: shapes on M1 to M7 and none on M8, M9, V7, V8 or V9. Sign-off's DRC and metal trace read the GDS streamed from the same database (rel4-full) |
| abstract | `tamarack_sac.lef` | `scripts/check_abstract.py`: class BLOCK, a 2:1 outline, one M5 pin at the edge for every port of the netlist, the south pins in the crypto cluster's order, VDD and VSS on M7 at all four edges, obstructions on M1 to M7 only |
| timing models | `tamarack_sac_SS.lib`, `_TT.lib`, `_FF.lib` | `scripts/check_timing_model.py`: flat timing of the routed design on the same SPEF at each corner. Setup and hold of every input and the clock insertion delay within 2 ps, clock-to-output within 5 ps at 12 named outputs and 15 ps at the others, and arcs on exactly the ports that flat timing reaches |
| netlist | `tamarack_sac.v` | equal (`cmp`) to the final netlist that sign-off's equivalence proof and gate-level runs read (rel4-full) |
| netlist with fill, tap and decap cells and supplies | `tamarack_sac_physical.v` | written from the same database, not checked further |
| parasitics | `tamarack_sac_SS.spef`, `_TT.spef`, `_FF.spef` | sign-off's own extraction. The timing model check confirms from the run's report that it extracted this very database and that its parasitics check passed |
| constraints | `tamarack_sac_func.sdc`, `tamarack_sac_shift.sdc` | the committed SDC of each mode, written out resolved at SS, so that they need neither our Tcl nor the sign-off helper. Sign-off's `sdc`, `constrained` and `exceptions` checks judge the committed files and passed in rel4-full. The written copies are not compared with them |
| scan chains | `tamarack_sac_scan_chains.txt` | `scripts/scan_flush.py` on the final netlist |

On the release every check passes (run views-rel4): the abstract (outline
275.94 x 137.97 um, 1,088 pins on the south edge and 124 on the north, VDD
and VSS with 74 M7 shapes each at all four edges), the three models against
flat timing (1,858 figures each; setup and hold within 0.01 ps), the GDS
layers and the netlist. Two limits remain, and the integration notes give
their figures (section Timing models). A clock-to-output arc keeps only the
longest path, so the nine valid and ready outputs can change earlier than
the model says, by up to 193.6 ps at FF and 328.2 ps at SS (`axi_rready`),
and long output nets read up to 11.4 ps early (`scan_out[1]` at FF). `make views-selftest` runs each check
on bad copies of its input (a pin moved out of the cluster's order, a VSS
edge pin removed, an obstruction on M8, a setup moved by 20 ps, the FF model
against the SS timing), on the kit's own platform and on missing files, and
expects every one to fail. The abstract and timing model self-tests need
built views. The derived platform's self-test (`selftest-derived-tech`)
needs only the kit, so CI could run it.

Release 1.2's views were built by `make views` in the clone of its release
build rel12 (run views-rel12). The abstract, derived technology, GDS layer
and netlist checks pass; `make` ran the last two only up to the failing
timing-model check, so they were run by hand on the same files. The
timing-model check fails at every corner, on the nine gated outputs' 20 ps
bound and on `axi_rready`'s latest clock to output (section Release 1.2),
with the same figures as views-int13.

Release 1.1's views (run views-int12, made in the working checkout from
int-eco-12's database, whose `5_route.odb` and `6_final.v` are
byte-identical to rel11's) pass the abstract, derived technology, GDS layer
and netlist checks. Their timing-model check fails at every corner: on the
nine gated outputs' 20 ps bound, and on `axi_rready`'s latest clock to
output, 5.7 to 6.3 ps over its named 5 ps bound (section Release 1.1).

## Open items

- The nine gated outputs' clock-to-output spread misses 20 ps at every
  corner in release 1.2 (30 to 49 ps at SS, 19 to 36 at TT, 13 to 28 at FF,
  views-int13 on rel12's database), so the views' timing-model check fails.
  Each reset leg now lands within 16 ps of its flop leg; what remains is
  each output flop's own spread between early and late timing, up to 49 ps
  at SS and 24 ps at FF, so 20 ps can hold at FF at best (design review
  W-6, W-13). The target is misstated for SS and TT. The integration notes
  (section Timing models) give the spreads.
- `axi_rready`'s latest clock to output reads 5.7 to 6.3 ps later in flat
  timing than in the model, over the 5 ps of a named output, because the
  model reads its long output net (about 100 um from driver to pin) as a
  lumped load (W-7). A buffer beside the pin brought it within 0.2 ps at
  every corner and passed every sign-off check but record, which failed
  only on the scratch configuration's name (runs int-eco-14, views-int14,
  int-port-full), at the price of 41 ps more clock to output at SS; no
  release carries it yet.
- The equivalence reference of release 1.1 is release 1.0's synthesized
  netlist with the patch's change (`flow/synth_eco.tcl`), not a fresh
  synthesis of the patched RTL, against which equiv cannot decide six
  SEC-DED and tag XOR registers (W-14). rtl proves the final netlist against
  the patched RTL but for nine XOR registers, which rest on random runs, as
  in release 1.0.
- The hold reserve of 6 ps holds at every corner in both modes, at FF by
  0.2 ps in release 1.2 (+6.214 ps; +6.034 ps in release 1.1).
- The cell-inserting ECO depends on two hand-made inputs from earlier runs:
  `eco/placement_hints.txt` (sites where new cells failed) and
  `eco/route_hints.txt` (held nets routed again). A different release 1.0
  database would need them found again (W-11). Without them the present
  script still routes clean (int-eco-15), but a net that only that run
  routes again reaches 393.7 ps of slew at SS, over the 320 ps limit, so
  sign-off's electrical check fails (int-nohints-full).
- The placed-instance count (72,850 in release 1.0, 72,908 in release 1.1,
  72,918 in release 1.2) stays open in `signoff/pending` against the
  requirements' estimate of about 50,000; the plan's corrected size of
  72,000 is met within 0.3% for release 1.0 and 0.4% for releases 1.1 and
  1.2.
- The layer RC fitted to sign-off's extraction matches each layer's totals
  but reads the delay of large nets optimistically, so the flow keeps the
  platform's values (records Wire parasitics of the estimates against sign-off's extraction, and Release builds).
- Static IR drop meets 3% only with the specified SRAM power. The SRAMs'
  real power decides the margin (Tamarack-SAC design plan, Power grid).
- CI (`.ci/run`) took 10.9 minutes on 8 threads (CPUs 7 to 14) from a clean
  clone of e46708d with an empty HOME, with no other run on the machine
  (ci12); earlier it took 18.2 minutes from a clean
  clone of cb2d61f with an empty HOME, with its parts side by side and the
  new reset cases in the bench (ci-final; 19.4 minutes for ci11-par), against
  29.5 minutes for the same parts one after another on the same machine that
  day (ci11-base). Other runs shared the machine during ci-final.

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
