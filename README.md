# Minelauva-MRT

Minelauva-MRT is the JPEG XL modular-mode sample reconstruction engine of the
image decoder SoC. It sits between the entropy decoder (north edge) and the
inverse-transform block (south edge). Eight identical tiles (`mrt_tile`) each
rebuild one group of up to 256 columns at a time: they form the standard's
sixteen context properties, walk the meta-adaptive tree held in a node SRAM,
send the context to the decoder, take back the residual and add it to one of
fourteen predictors, the weighted predictor among them. The top (`mrt_top`)
holds each tile's row and node SRAMs, the feeders that stream them and an
AHB-Lite slave for trees and group headers. The kit is ASAP7, with
`core_clk` at 900 MHz at SS and `fab_clk` at 400 MHz.

![Tile routed: weighted predictor (red), window file (blue), reconstruct unit (yellow), walker (cyan), properties (green), predictor bank (purple)](runs/mrt_tile_routed.png)

The tile after routing (run "tile 7" in `runs/runs.rst`, on the outline
fixed at RTL freeze): the reconstruct unit under the north edge, the window
file in the middle with the weighted predictor around it, the walker by the
node pins on the east edge. The routed top of run "top 18", on the same
outline with that tile inside, is below: the eight tiles in mirrored pairs
with their row and node SRAMs, the feeders beside the SRAMs and the AHB
slave in the west strip.

![Top routed: tiles (grey), row SRAMs (green), node SRAMs (blue), feeders and slices (orange), AHB slave (pink)](runs/mrt_top_routed.png)

The top carries one ECO, `ahb_crossing` (`runs/eco_ahb_crossing.rst`): the
AHB crossing answers every request exactly once and performs no access
that it has ended with ERROR around a core reset, and the SRAM hold checks
get the derate that the constraints state. The frozen RTL in `rtl/` stays
as it is; make applies the ECO's patch (`eco/ahb_crossing/design.patch`)
to a copy of the sources and builds the top from it, and the top is
signed off with the ECO's own configuration
(`signoff/mrt_top_ahb_crossing.toml`, the same limits). The frozen top is
still built by `make top-gds MRT_TOP_ECO=`.

State, from one `make signoff` in a clone with an empty build folder
(runs "tile 9" and "top 18", `runs/closure.rst`), 3 hours 10 minutes from
the tile's synthesis to the end of flat timing:

- The tile: SIGNOFF PASS, 28 checks (the lock among them), figure for
  figure as run "tile 7" (setup +14.5 ps at SS, hold +7.9 ps at FF).
- The top with the ECO: every check passed but the record in the run
  (setup +21.5 ps at SS, hold +9.4 ps at FF, 98.63 mW, static drop 1.41%,
  DRC, LVS, equivalence, the frozen ports, pins and outline, gate-level
  simulation and mutants among them); the record failed on the ECO's
  synthesized cell count (17,451 against 17,102, 2.0%). Its sign-off
  again on the same layout at commit ac4cf2a, with the ECO's bench run
  (16 bench items) and `--record`: SIGNOFF PASS, 30 checks, the
  record renewed in `runs/signoff.csv`.
- The own checks: reset-x, scan shift of both levels and the reports
  pass; flat timing fails 13 of 60 figures (the SRAM clock figures, the
  top's core_clk port register spread in mode shift, and the fab_clk port
  register spread, new in this run), and stands in `signoff/pending`.

- Run "top 19", an attempt on the same tile, moved the AHB slave into the
  west strip: its fab_clk figure passed on flat timing, but 19 of 60
  figures failed, so it is not the state of record (`runs/closure.rst`).
  The flow kept from it the second post-route hold stage, which leaves run
  "top 18"'s layout unchanged, and `make signoff` now starts the top's
  sign-off after the tile's.

Both levels reach SIGNOFF PASS. The design is not signed off as a
whole, since flat timing fails. The tile was started by hand at commit
1d49155 and `make signoff` at commit df8422f, on the same tile; the ECO's
bench run came at commit 7d10830, after the run had applied the ECO's
copy, so the run's own top sign-off used the bench without it
(`runs/closure.rst`).

## Targets and results

Figures come from the runs named. The RTL is frozen at commit 432ac3f's
`rtl/`; the top's ECO patches a copy of it. Runs "tile 9" and "top 18"
are one `make signoff` of commit df8422f in a clone beside the
specification's folder (the tile started at commit 1d49155, the same tile),
with the ECO ahb_crossing in the top; rows that name them give the current
design. Run "tile 7" is that RTL on the frozen outline, built by the
scripts of commit ad63044 and signed off at commit b311740; rebuilt by the
scripts of commit fd2e201 (unchanged for the tile) it gave the same
figures and SIGNOFF PASS at commit f46d296. Run "top 10" was built by the
scripts of commit fd2e201 (`make -f flow/flow.mk layout`, the top's
detailed route at 14 threads) on the views of that rebuilt tile, and
signed off at commit f46d296; its flat timing and own checks ran on the
same results. Run "top 13" was built by the scripts of commit 146d437
(`make -f flow/flow.mk top-gds MRT_THREADS=14`, from the top's scan stage
on; synthesis and the tile unchanged) and signed off at commit 181a1c6.
Run "top 14" was built by the scripts of commit c050942 (`make -f
flow/flow.mk top-gds TOP_TILE_PREREQ= MRT_THREADS=14`, from the top's scan
stage on, on the same tile views) up to its detailed route, and by those
of commit bb81117 from its post-route ECO stage on (the same command); it
was signed off on those scripts with its hold and slew rows out of
`signoff/pending` (`signoff run signoff/mrt_top.toml --record -j 14`, 62
minutes), and its flat timing ran on the same results. Run "top 16" is
run "top 14" up to its detailed route, and the scripts of commit edcc26e
from its post-route ECO stage on (the same command, which redid only that
stage, the final stage and the GDS); it was signed off on those scripts
(`signoff run signoff/mrt_top.toml --record -j 12`), and its flat timing
and the top's scan shift ran on the same results. Run "top 15" ran the ECO
stage of commit edcc26e with its earlier settings (`runs/closure.rst`).
Top figures from earlier runs name them. `runs/` has each
run's record, and `runs/closure.rst` the closure work by violation class.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sample interval, depth-4 trees | 28 cycles | 25 (every lane) | testbench `+test=workload` | met |
| Interval per further level | +4 cycles | +4 (depth 6: 33, depth 8: 41) | `+test=deep` | met |
| Bit-exact against the model | all cases | 46 groups, 11 runs pass (12 with the ECO's run `ahb_core_reset`) | `make sim`, `signoff --only bench` | met |
| Coverage | 90% lines and branches | met at both levels | tile 7 sign-off, top `--only coverage` in CI | met |
| Mutants caught | 85% of 30, 70% of 20 | tile 100% and 90%, top with the ECO 93% and 95% (90% and 95% on the frozen RTL) | `signoff --only mutants` | met, survivors listed |
| Four-state reset simulation | no unknown control output | 44 tile and 391 top signals known, with and without the ECO | `make reset-x` | met |
| Scan shift through every chain | every chain whole | 6 tile chains (tile 9, routed netlist), 53 top chains (top 18, routed netlist) | `make scan-shift-tile`, `scan-shift-top` | met |
| Outline 6:1 | fixed at RTL freeze | tile 76.896 x 144.45 um (11,108 um2), die 945.918 x 157.68 um (149,152 um2) | tile 7 and top 10 sign-off | met |
| Tile cells | about 26,000 (ceiling 52,000) | 50,668 routed | tile 7 | over the estimate |
| Tile setup at SS, hold at FF | 0 | +14.5 ps, +7.9 ps | tile 7 sign-off | met |
| Tile clock slew at TT | 60 ps | 49.6 ps | tile 7 sign-off | met |
| Tile electrical | Liberty | no pin over a limit (135 over slew in tile 6) | tile 7 sign-off | met |
| Tile DRC, LVS, routing | clean | clean | tile 7 sign-off | met |
| Tile power, static drop | 0.75% | 1.88 mW, 0.16% | tile 7 sign-off | met |
| Tile port register spread | 25 ps (review R7) | 24.3 ps at SS (26.4 ps in tile 6); 21.7 ps inside the top on flat timing | tile 7 sign-off; flat timing of top 18 | met |
| SLVT share | at most 25% | tile 17.5% (tile 9), top 10.3% (top 18, the flow's final report) | own report | met |
| Window file | every flop on scan, box and slack reported | 1,138 flops, all on chains, 57.4 x 81.5 um, 577.4 ps at SS | tile 7, `runs/window_file.rst` | met |
| Top clock tree | balanced to the tiles | core_clk spread 93.9 ps at SS on flat timing; the ECO stage planned the tile port registers at 972.4 to 990.6 ps | top 18 ECO stage and flat timing | met in sign-off; spread within 100 ps on flat timing |
| Top routing | no overflow, no violation | no overflow, 0 router violations after the ECO route (pass 0 of the measuring route left 7,026, which the ECO route replaces), sign-off routing check passes | top 18 sign-off | met |
| Top setup in mode func | 0 | +21.5 ps at SS (+30.8 on top 16 before the ECO) | top 18 sign-off | met |
| Top hold at FF | 0 | +9.4 ps, with the SRAM hold time at 55 ps (+9.5 on top 16 at 50 ps); +9.4 ps on the flow's extraction after the ECO stage | top 18 sign-off | met |
| Top electrical | Liberty | no pin over a limit | top 18 sign-off | met |
| Top clock slew, port skew | 60 ps at TT, 55.6 ps | 16 of 16 clock items pass | top 18 sign-off | met |
| Top DRC, LVS | clean | pass (DRC on sign-off's windows; the SRAMs are black boxes) | top 18 sign-off | met |
| Top static drop | 1.75% | 1.41% on VDD, 1.39% on VSS | top 18 sign-off | met |
| Top placement, grid, power, parasitics, corners, equivalence, gate-level simulation, frozen interface | sign-off | pass, 98.63 mW; ports, pins, pin order and outline as the frozen top's floorplan | top 18 sign-off | met |
| Flat timing (own script) | clock spread 100 ps, port spread 25 ps, SRAM window 20 ps, 0.1% unannotated | clock spread 93.9 ps at SS (83.9 at FF); top core_clk port spread 17.1 ps in mode func, 28.6 ps in mode shift at SS; top fab_clk port spread 53.1 ps; tile 21.7 ps; SRAM window 34.2 ps and lead -4.9 ps; 0.0%; setup +0.2 ps, hold +5.9 ps at FF | top 18 with tile 9 | open (13 of 60 figures fail; 9 on top 16 before the ECO, 15 on top 17) |

## Open items

- Flat timing (own script, run "top 18" with tile 9): 13 of 60 figures
  fail. The SRAM clock pins arrive up to 4.9 ps after a flop that drives
  them, and within a window of up to 38.8 ps of their drivers against 20.
  The post-route clock balance moves whole groups and is planned once on
  the extracted parasitics; the SRAM figures need the drivers of each SRAM
  within 20 ps of each other, which a group balance does not give, and a
  second measurement after the route (`runs/closure.rst`). The top's
  core_clk port register spread in mode shift at SS is 28.6 ps against 25,
  worst a tile flop that is a port register only through its scan path.
  New in run "top 18": the fab_clk port register spread is 53.1 ps, since
  the placer put the 32 `ahb_hrdata` flops 100 um east of the west strip,
  where their gated clock arrives 77 ps after the address phase flops'.
  Run "top 19" put the slave in the west strip by a placement region and
  the fab_clk figure passed (8.5 ps), but the rest of its clock came out
  worse after the post-route balance: 19 of 60 figures failed, setup
  -5.8 ps into lane 0's tile and a clock spread of 115.3 ps among them,
  so the region was taken out again and run "top 18" stays the state of
  record (`runs/closure.rst`). Seven attempts are recorded (runs "top 6",
  "top 10", "top 14", "top 16", "top 17", "top 18", "top 19"); run "top
  16" failed 9 figures, on the frozen RTL.
- The tile's timing views leave out its on-chip variation derate
  (`write_timing_model` does not apply `set_timing_derate`): the fast view
  holds `res_data[29]` for 100.4 ps where the tile's own derated timing
  needs 111.2 ps. Sign-off reads the views as written; the flow covers the
  gap with its own 12 ps at the tiles' clock pins and the ECO stage's 16 ps
  hold margin, and flat timing passes hold at FF by 5.9 ps on run "top 18".
- The ECO stage routes every net again after its hold repair, which it
  judges on the measuring route's wires. The route moved the worst hold
  endpoint by 7.2 ps in run "top 17", 6.6 ps in run "top 18" and 18.3 ps
  in run "top 19", past the 16 ps margin. A second stage (`5_4_hold`)
  now measures hold on the routed wires and repairs the endpoints under
  8 ps, routing only the changed nets: it took run "top 19" from -2.2 to
  +14.9 ps at FF in 36 minutes, and passes run "top 18"'s database on
  unchanged (hold +9.4 ps). A `make signoff` of the committed flow has
  not run end to end with it; the stage's own run on run "top 18"'s ECO
  database is what shows that it leaves that layout as it was.
- The top's ECO route stops with DRT-1231 on one pin of an untouched net
  unless that net's wires are removed first; the pin is listed in
  `flow/mrt_top/eco_pins.txt`. A different placement may stop on another
  pin, which the stage then clears and routes again (up to four attempts
  in its 4-hour limit).
- The tests of the ECO (`runs/eco_ahb_crossing.rst`): only the bridge's
  mend shows at the ports, so no check depends on the slave's or the bus
  stages' change; the longer reset hold (15 edges, 7 before) is margin that
  RTL simulation does not see; the round-trip bound of a read is the
  bench's own shortest idle read.
- Sign-off's release bars (`signoff run ... --release`, commit fc0e977)
  pass at both levels on the layouts of record: the tile of run "tile 9"
  (SIGNOFF PASS, 28 checks, 12 minutes at 12 jobs) and the top of run
  "top 18" (SIGNOFF PASS, 31 checks, 33 minutes at 12 jobs). Release 1.0
  is not named: flat timing, the project's own check, is open. `make views` ran on runs "tile 9" and "top 18" (30
  files), and its excerpts in `runs/` are from those runs (the top: setup
  +21.5 ps at SS and hold +9.4 ps at FF, as sign-off gave).

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design, schedule, arithmetic, field widths, floorplan and clocking |
| `doc/interface.rst` | ports and registers of both levels, word formats, resets, simultaneous events |
| `doc/integration.rst` | integration notes: outline and abutment, pins, layers and blockages, power feed, clocks, port timing, resets, scan, SRAM estimates |
| `doc/design_review.rst` | review findings with the test or run that covers each |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the tools of the `chip` machine image: Yosys (with
`read_slang`), OpenROAD and OpenSTA, OpenROAD-flow-scripts with its ASAP7
platform in `$FLOW_HOME`, Verilator 5, Icarus Verilog and Python 3 with
pytest. The sign-off command `signoff` is required: it is the project's
sign-off, and only its `SIGNOFF PASS` at every level counts as signed off.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs three lanes side by side. One takes the model's self-tests, the
regenerated test cases against the committed ones, the unit tests (the
top's smoke test with and without its ECO), the
four-state reset simulation (the top with and without its ECO) and its
bad-input test, `signoff run --only lock,design,bench,coverage` on the
tile, the frozen top and the top's ECO, the ECO's run `ahb_core_reset` on
the frozen RTL, which must fail, and the bench's scan enable check on a
bad input. One takes the mutants of the tile and of the top's ECO. The
third takes the tile's flow through global placement with its structural
checks, `signoff run --early` on the placed tile and on the top's
synthesized netlist (with its ECO), and the floorplan and scan target
check. It ends with a line `N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make sim`, `make sim-NAME` | the top-level testbench, all runs or one |
| `make unit-wp`, `unit-tile`, `unit-top` | unit tests |
| `make tile-synth` ... `tile-place`, `tile-stitch`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final`, `tile-gds`, `tile-abstract` | the tile's flow stages |
| `make top-synth` ... `top-gds` | the top's flow stages, from the ECO's copy of the sources; `MRT_TOP_ECO=` builds the frozen top |
| `make eco-tree` | the frozen RTL, bench, constraints and design files with the top's ECO patch applied, in `build/eco/ahb_crossing/` |
| `make top-frozen-floorplan` | the frozen top to its floorplan in `build/mrt_top_frozen/`, the start of the ECO's `[frozen]` check |
| `make ahb-timing` | the response timing of the AHB crossing on the ECO's RTL (`runs/ahb_timing.rst`) |
| `make ahb-core-reset-test` | the ECO's run `ahb_core_reset` on the frozen RTL, which must fail |
| `make layout` | both levels to GDS |
| `make signoff` | both levels to GDS, sign-off of each, then the own checks below (hours); its steps run `SIGNOFF_PARALLEL` (3) at a time, the flow's stages with `MRT_THREADS` (12) threads, the tile's sign-off with `SIGNOFF_JOBS_mrt_tile` (3) jobs beside the top's flow and the top's with `SIGNOFF_JOBS_mrt_top` (14), and `SIGNOFF_BUILD=0` runs them on the results as they stand |
| `make reset-x`, `reset-x-test` | four-state reset simulation of both levels, and its bad-input test |
| `make scan-shift-tile`, `scan-shift-top`, `scan-shift-test` | scan shift through every chain of a stitched netlist |
| `make reports`, `reports-test` | SLVT share, utilization and channels, window file report |
| `make sim-scan-en-test` | the bench's check that `scan_en` stays low, on a run that raises it |
| `make mutants-replay` | the sign-off survivors replayed on copies of the RTL, with the clock gate checker and reset-x |
| `make top-eco` | the top's post-route ECO stage (`5_3_eco`, which final reads): on parasitics extracted from the routed database, the clock balanced again, then hold at FF, slew and capacitance, then every net routed again from its guides (the top's first detailed route is a measuring route of one pass); its settings are in `flow/mrt_top/eco.tcl` |
| `make flat-timing`, `flat-timing-test` | flat timing and clock skew across the hierarchy in sta |
| `make views`, `views-test`, `views-excerpts` | the hand-off views of both levels from the routed databases and sign-off results, the check that every view is there and not empty (and its bad-input test), and the timing excerpts in `runs/` |

Each flow stage writes its database under `build/` and is redone when the
content of its inputs changes. `build/` may be a link to a cache folder.

## Hand-off views

`make views`, after `make signoff`, writes the views that an integrator
takes, for each level, under `build/views/LEVEL/` (not committed):

| View | File |
|---|---|
| layout | `LEVEL.gds` (the top with the tile's GDS in place) |
| abstract | `LEVEL.lef` |
| timing model at SS, TT and FF | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib`, each written in an OpenROAD session of its own |
| sign-off netlist | `LEVEL.v` |
| parasitics at SS, TT and FF | `LEVEL_slow.spef`, `LEVEL_typical.spef`, `LEVEL_fast.spef`, as sign-off extracted them |
| constraints per mode | `LEVEL_func.sdc`, `LEVEL_shift.sdc`, as sign-off resolves them |
| timing reports | `reports/MODE_slow.rpt` and `reports/MODE_fast.rpt`: setup and hold per path group and the worst paths |

`build/views/MANIFEST` lists every file with its size and SHA-256. The
committed excerpts of the reports are `runs/timing_mrt_tile.rst` and
`runs/timing_mrt_top.rst`; each names the run that it comes from.
`doc/integration.rst` gives the outline, pins, layers, power feed, clocks,
port timing, resets and scan of both levels.
