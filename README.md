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
node pins on the east edge. The routed top of run "top 6", on the same
outline with a tile of run "tile 6" inside, is below: the eight tiles in
mirrored pairs with their row and node SRAMs, the feeders beside the SRAMs
and the AHB slave in the west strip.

![Top routed: tiles (grey), row SRAMs (green), node SRAMs (blue), feeders and slices (orange), AHB slave (pink)](runs/mrt_top_routed.png)

The tile is signed off on the frozen outline: run "tile 7" gives SIGNOFF
PASS, 27 checks passing and the rest not applicable. The top is not signed off. Its last routed run,
"top 6", failed setup on the scan inputs, hold, clock slew and port skew
in a partial sign-off, and its last full sign-off, on run "top 5", was on
the trial outline. Run "top 7", which carries the fixes for those classes,
reached global route and was stopped there: its hold repair had not
finished its first pass after 105 minutes. Run "top 8", the top on the
routed tile of run "tile 7", was taken to its clock tree only (setup
+3.2 ps, hold -37.4 ps at FF after the tree's repair). The state of every
target is below; what is open stands in `signoff/pending` with its figure.

## Targets and results

Figures come from the runs named. The RTL is frozen at commit 432ac3f's
`rtl/`. Run "tile 7" is that RTL on the frozen outline, built by the
scripts of commit ad63044 and signed off at commit b311740. Run
"top 6" was built by the scripts of commit 7f73d32 on views of the tile of
run "tile 6" written from its global-route database (the record in
`runs/backend.rst` gives the commands), and had a partial sign-off at
commit cd717f9. Run "top 7" (scripts of commit 4860ee8) was built on the
views of the routed tile of run "tile 6". Top figures of the checks that
run "top 6" did not reach are those of run "top 5" (trial outline, scripts
of commit 631ae5e, sign-off at commit d199c06). `runs/` has each run's
record, and `runs/closure.rst` the closure work by violation class.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sample interval, depth-4 trees | 28 cycles | 25 (every lane) | testbench `+test=workload` | met |
| Interval per further level | +4 cycles | +4 (depth 6: 33, depth 8: 41) | `+test=deep` | met |
| Bit-exact against the model | all cases | 46 groups, 11 runs pass | `make sim`, `signoff --only bench` | met |
| Coverage | 90% lines and branches | met at both levels | tile 7 sign-off, top `--only coverage` in CI | met |
| Mutants caught | 85% of 30, 70% of 20 | tile 100% and 90%, top 90% and 95% | `signoff --only mutants` | met, survivors listed |
| Four-state reset simulation | no unknown control output | 44 tile and 391 top signals known | `make reset-x` | met |
| Scan shift through every chain | every chain whole | 6 tile chains (tile 7, routed netlist), 53 top chains (top 5) | `make scan-shift-tile`, `scan-shift-top` | met; no routed top of the frozen outline checked |
| Outline 6:1 | fixed at RTL freeze | tile 76.896 x 144.45 um (11,108 um2), die 945.918 x 157.68 um (149,152 um2) | tile 7 sign-off, top 6 floorplan | met |
| Tile cells | about 26,000 (ceiling 52,000) | 50,668 routed | tile 7 | over the estimate |
| Tile setup at SS, hold at FF | 0 | +14.5 ps, +7.9 ps | tile 7 sign-off | met |
| Tile clock slew at TT | 60 ps | 49.6 ps | tile 7 sign-off | met |
| Tile electrical | Liberty | no pin over a limit (135 over slew in tile 6) | tile 7 sign-off | met |
| Tile DRC, LVS, routing | clean | clean | tile 7 sign-off | met |
| Tile power, static drop | 0.75% | 1.88 mW, 0.16% | tile 7 sign-off | met |
| Tile port register spread | 25 ps (review R7) | 24.3 ps at SS (26.4 ps in tile 6); 34.0 ps inside the top with tile 6 | tile 7 sign-off; flat timing | met alone, open inside the top |
| SLVT share | at most 25% | tile 17.55% (tile 7), top 8.33% (top 5) | own report | met |
| Window file | every flop on scan, box and slack reported | 1,138 flops, all on chains, 57.4 x 81.5 um, 577.4 ps at SS | tile 7, `runs/window_file.rst` | met |
| Top clock tree | balanced to the tiles | lane groups 1,011.8 to 1,039.2 ps at SS; 1 register clock net wider than 60 um (51 in top 6) | top 7 clock tree | built, not routed |
| Top routing | no overflow, no violation | no overflow, 0 router violations | top 6 | met in the flow |
| Top setup in mode func | 0 | -170.4 ps, all from scan inputs, whose setup the constraints now leave out of mode func; scan outputs -76.6 ps at top 7's global route, left out as well | top 6 partial sign-off, top 7 | open |
| Top hold at FF | 0 | -20.2 ps (100 endpoints); the repair at top 7's global route did not finish | top 6 partial sign-off, top 7 | open |
| Top electrical | Liberty | clean | top 6 partial sign-off | met |
| Top clock slew, port skew | 60 ps at TT, 55.6 ps | 304.0 ps on 205 pins, 66.6 ps; cause read and fixed at top 7's clock tree | top 6 partial sign-off | open |
| Top DRC, LVS | clean | pass | top 5 sign-off | met on the trial outline |
| Top static drop | 1.75% | within on both rails with the centred bumps | top 6 partial sign-off | met |
| Top placement, grid, power, parasitics, corners | sign-off | pass | top 6 partial sign-off | met |
| Flat timing (own script) | clock spread 100 ps, port spread 25 ps, SRAM window 20 ps, 0.1% unannotated | 178.2 ps, top 85.2 ps and tile 34.0 ps, SRAM 61.3 ps, 0.0% | top 6 with tile 6 | open (37 of 60 figures fail) |

## Open items

- Top hold. At the clock tree of run "top 7", 4,818 endpoints miss hold
  by up to 91.6 ps before repair, on SI and D paths between top flops,
  because the registers behind one lane root still spread over up to
  100 ps. The repair there reaches -33.0 ps at its 30% buffer limit, and
  the one at global route, which works through incremental routing, did
  not end in useful time. Less skew inside the groups is needed (scan
  chains reordered by clock leaf after the tree, and trees of our own over
  the lanes' sparse registers), not more buffers.
- The top's post-route ECO (`make top-eco`) is written and was tried on the
  routed top 6. Its incremental route had not ended after 40 minutes, with
  3,119 nets to reroute and 1,603 cells counted as added against the 183
  buffers that its repairs reported. It is not a flow stage yet.
- Top clock slew and port skew: the cause, wide leaf nets of the builder's
  trees over the lanes' sparse registers, is fixed at the clock tree of run
  "top 7", which has not been routed.
- SRAM clocks and hold: in the flat timing of top 6 an SRAM is clocked up
  to 49.2 ps after a flop that drives it, where the plan allows 0 to 20 ps
  before. The balance now aims each SRAM at the top flops that drive it,
  but 1,362 SRAM input pins still miss hold at the clock tree of run
  "top 8": the SRAMs' 50 ps hold time needs four or five BUFx2 a pin. The
  delay cells HB1xp67 to HB4xp67, barred by the flow's dont-use list, and
  the 20 ps SRAM lead that review R8 allows are the next steps: a trial of
  both at the clock tree of top 8 (outside the flow, `runs/closure.rst`)
  closed hold there at +5.2 ps with 3,196 hold buffers, against -37.4 ps
  with 5,218.
- The top has not been built on the routed tile of run "tile 7", and has no
  full sign-off on the frozen outline.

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
regenerated test cases against the committed ones, the unit tests, the
four-state reset simulation and its bad-input test, `signoff run --only
lock,design,bench,coverage` at both levels and the bench's scan enable
check on a bad input. One takes the mutants of both levels. The third
takes the tile's flow through global placement with its structural checks,
`signoff run --early` on the placed tile and on the top's synthesized
netlist, and the floorplan and scan target check. It ends with a line
`N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make sim`, `make sim-NAME` | the top-level testbench, all runs or one |
| `make unit-wp`, `unit-tile`, `unit-top` | unit tests |
| `make tile-synth` ... `tile-place`, `tile-stitch`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final`, `tile-gds`, `tile-abstract` | the tile's flow stages |
| `make top-synth` ... `top-gds` | the top's flow stages |
| `make layout` | both levels to GDS |
| `make signoff` | both levels to GDS, sign-off of each, then the own checks below (hours) |
| `make reset-x`, `reset-x-test` | four-state reset simulation of both levels, and its bad-input test |
| `make scan-shift-tile`, `scan-shift-top`, `scan-shift-test` | scan shift through every chain of a stitched netlist |
| `make reports`, `reports-test` | SLVT share, utilization and channels, window file report |
| `make sim-scan-en-test` | the bench's check that `scan_en` stays low, on a run that raises it |
| `make mutants-replay` | the sign-off survivors replayed on copies of the RTL, with the clock gate checker and reset-x |
| `make top-eco` | the post-route ECO on a routed top, by hand (not a flow stage yet) |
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
