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
node pins on the east edge. The routed top of run "top 16", on the same
outline with that tile inside, is below: the eight tiles in mirrored pairs
with their row and node SRAMs, the feeders beside the SRAMs and the AHB
slave in the west strip.

![Top routed: tiles (grey), row SRAMs (green), node SRAMs (blue), feeders and slices (orange), AHB slave (pink)](runs/mrt_top_routed.png)

The tile is signed off on the frozen outline: run "tile 7" gives SIGNOFF
PASS, 27 checks passing and the rest not applicable, and did so again when
it was rebuilt from the committed files on a new machine, figure for
figure. The top: run "top 16" is run "top 14"'s routed database through
the post-route ECO stage of commit edcc26e, which balances the clock again
on the extracted parasitics before its hold repair. It gives SIGNOFF PASS
on those scripts, 29 checks passing (setup +30.8 ps at SS, hold +9.5 ps at
FF, DRC, LVS, equivalence, gate-level simulation, static drop and mutants
among them) and the rest not applicable.
Run "top 14" (SIGNOFF PASS, setup +28.2 ps, hold +8.6 ps) and run "top 15"
(SIGNOFF PASS, setup +29.8 ps, hold +9.5 ps) came before it
(`runs/closure.rst`). The two levels were signed off in separate runs,
not yet by one `make signoff` from a clean checkout. One such run, of
commit c72eb5d, rebuilt the tile figure for figure as run "tile 7"
(SIGNOFF PASS, and SIGNOFF PASS with `--release`) and the top to GDS
(run "top 17": setup +28.6 ps and hold +0.8 ps on the flow's
extraction, 0 router violations) with SIGNOFF PASS, 29 checks (setup
+28.6 ps at SS, hold +12.9 ps at FF, 98.7 mW); flat timing on its results,
run by hand, failed 15 of 60 figures, hold at FF among them, and the
run's own flat-timing step was stopped at landing (`runs/closure.rst`). The design is not
signed off as a whole: the own flat timing across the hierarchy fails 9
of 60 figures on run "top 16", the SRAM clock figures in every session and
the top's port register spread in mode shift at SS; the core clock spread
(94.0 ps at SS against 100), the port register spread in mode func, setup
and hold pass there. What is open stands in `signoff/pending` with its
figure.

## Targets and results

Figures come from the runs named. The RTL is frozen at commit 432ac3f's
`rtl/`. Run "tile 7" is that RTL on the frozen outline, built by the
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
| Bit-exact against the model | all cases | 46 groups, 11 runs pass | `make sim`, `signoff --only bench` | met |
| Coverage | 90% lines and branches | met at both levels | tile 7 sign-off, top `--only coverage` in CI | met |
| Mutants caught | 85% of 30, 70% of 20 | tile 100% and 90%, top 90% and 95% | `signoff --only mutants` | met, survivors listed |
| Four-state reset simulation | no unknown control output | 44 tile and 391 top signals known | `make reset-x` | met |
| Scan shift through every chain | every chain whole | 6 tile chains (tile 7, routed netlist), 53 top chains (top 16, routed netlist) | `make scan-shift-tile`, `scan-shift-top` | met |
| Outline 6:1 | fixed at RTL freeze | tile 76.896 x 144.45 um (11,108 um2), die 945.918 x 157.68 um (149,152 um2) | tile 7 and top 10 sign-off | met |
| Tile cells | about 26,000 (ceiling 52,000) | 50,668 routed | tile 7 | over the estimate |
| Tile setup at SS, hold at FF | 0 | +14.5 ps, +7.9 ps | tile 7 sign-off | met |
| Tile clock slew at TT | 60 ps | 49.6 ps | tile 7 sign-off | met |
| Tile electrical | Liberty | no pin over a limit (135 over slew in tile 6) | tile 7 sign-off | met |
| Tile DRC, LVS, routing | clean | clean | tile 7 sign-off | met |
| Tile power, static drop | 0.75% | 1.88 mW, 0.16% | tile 7 sign-off | met |
| Tile port register spread | 25 ps (review R7) | 24.3 ps at SS (26.4 ps in tile 6); 21.7 ps inside the top on flat timing | tile 7 sign-off; flat timing of top 16 | met |
| SLVT share | at most 25% | tile 17.55% (tile 7), top 9.5% (top 16, the flow's final report) | own report | met |
| Window file | every flop on scan, box and slack reported | 1,138 flops, all on chains, 57.4 x 81.5 um, 577.4 ps at SS | tile 7, `runs/window_file.rst` | met |
| Top clock tree | balanced to the tiles | tile port register means 983.8 to 996.7 ps at SS on flat timing (970.6 to 997.2 on top 14); the ECO stage planned 993.2 to 997.9 | top 16 ECO stage and flat timing | met in sign-off; spread within 100 ps on flat timing |
| Top routing | no overflow, no violation | no overflow, 0 router violations after the detailed route and after the ECO route, sign-off routing check passes | top 16 sign-off | met |
| Top setup in mode func | 0 | +30.8 ps at SS (+28.2 on top 14, -32.2 ps on 28 endpoints in top 13) | top 16 sign-off | met |
| Top hold at FF | 0 | +9.5 ps (+8.6 on top 14); +9.5 ps on the flow's extraction after the ECO | top 16 sign-off | met |
| Top electrical | Liberty | no pin over a limit (4 over slew on top 14 before its ECO) | top 16 sign-off | met |
| Top clock slew, port skew | 60 ps at TT, 55.6 ps | 16 of 16 clock items pass (22.1 ps and 36.9 ps on top 10; later runs' figures not read out) | top 16 sign-off | met |
| Top DRC, LVS | clean | pass (DRC on sign-off's windows; the SRAMs are black boxes) | top 16 sign-off | met |
| Top static drop | 1.75% | 1.42% on VDD, 1.39% on VSS | top 16 sign-off | met |
| Top placement, grid, power, parasitics, corners, equivalence, gate-level simulation | sign-off | pass, 98.7 mW | top 16 sign-off | met |
| Flat timing (own script) | clock spread 100 ps, port spread 25 ps, SRAM window 20 ps, 0.1% unannotated | clock spread 94.0 ps at SS (81.8 at FF); top port spread 18.8 ps in mode func, 30.4 ps in mode shift at SS; tile 21.7 ps; SRAM window 37.4 ps and lead -3.5 ps; 0.0%; setup +9.2 ps, hold +4.6 ps at FF | top 16 with tile 7 | open (9 of 60 figures fail; 12 on top 14, 15 on top 15) |

## Open items

- Flat timing (own script, run "top 16" with tile 7): 9 of 60 figures
  fail. The SRAM clock pins arrive up to 3.5 ps after a flop that drives
  them (lane 1's node SRAM), and within a window of up to 37.4 ps of their
  drivers against 20 (lane 6's row SRAM, whose drivers spread over 33.6
  ps); one SRAM of 16 meets both. The top's port register spread in mode
  shift at SS is 30.4 ps against 25, worst a tile flop that is a port
  register only through its scan path. The post-route clock balance moves
  whole groups and is planned once on the extracted parasitics; the SRAM
  figures need the drivers of each SRAM within 20 ps of each other, which
  a group balance does not give, and a second measurement after the route
  (`runs/closure.rst`, run "top 16"). Four attempts at these figures are
  recorded (runs "top 6", "top 10", "top 14", "top 16").
- The tile's timing views leave out its on-chip variation derate
  (`write_timing_model` does not apply `set_timing_derate`): the fast view
  holds `res_data[29]` for 100.4 ps where the tile's own derated timing
  needs 111.2 ps. Sign-off reads the views as written; the flow covers the
  gap with its own 12 ps at the tiles' clock pins and the ECO stage's 8 ps
  hold margin, and flat timing passes hold at FF by 4.6 ps on run "top 16"
  (it read -2.8 ps on run "top 15", with a 5 ps margin).
- The top's ECO route stops with DRT-1231 on one pin of an untouched net
  unless that net's wires are removed first; the pin is listed in
  `flow/mrt_top/eco_pins.txt`. A different placement may stop on another
  pin, which the stage then clears and routes again (up to four attempts
  in its 4-hour limit).
- Issue 11 ends with one `make signoff` from a clean checkout giving
  SIGNOFF PASS at both levels. Commit c72eb5d shortened its critical path
  (the top's first detailed route is a measuring route, the ECO stage
  routes every net again from the guides, 12 threads a stage, the top's
  sign-off at 14 jobs), and one run of it from a clean checkout
  (`runs/closure.rst`) reached the top's GDS in 4 hours 43 minutes:
  the tile to its views in 1 hour 43, the same as run "tile 7" figure
  for figure, with SIGNOFF PASS and SIGNOFF PASS under `--release`; the
  top to GDS in 3 hours, then SIGNOFF PASS at 02:05 (64 minutes). With the top's sign-off (about an
  hour) and flat timing after it, the run needs about six hours, more
  than a session may take before it lands. The sign-off runs checked the
  lock as N/A there, since the clone does not lie beside the
  specification's folder; the lock check on the same limits files in the
  working checkout passes at both levels. Release 1.0 waits for a whole
  run.
- With every net routed again in the ECO stage, hold after the stage came
  out at +0.8 ps on the flow's extraction (run "top 17", `res_valid[7]`
  into lane 7's tile), against +9.5 ps in run "top 16" and the stage's
  8 ps margin: the hold repair is judged on the measuring route's wires,
  which the route then replaces. A second hold measurement after the
  route, with a repair of the endpoints under the margin, is not written.
- `make views` ran on runs "tile 7" and "top 16" (30 files; the top's
  timing reports give setup +30.8 ps at SS and hold +9.5 ps at FF, as
  sign-off did), and its excerpts in `runs/` are from those runs. They
  are not yet the release's views, which wait for the run above.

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
