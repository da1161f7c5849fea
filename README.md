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

The tile after routing (run "tile 5" in `runs/runs.rst`): the reconstruct
unit under the north edge, the window file in the middle with the weighted
predictor around it, the walker by the node pins on the east edge. The
routed top (run "top 5", built on the tile of run "tile 5") is below: the
eight tiles in mirrored pairs with their row and node SRAMs, the feeders
beside the SRAMs and the AHB slave in the west strip.

![Top routed: tiles (grey), row SRAMs (green), node SRAMs (blue), feeders and slices (orange), AHB slave (pink)](runs/mrt_top_routed.png)

The tile is **signed off**: `signoff run signoff/mrt_tile.toml` gives
SIGNOFF PASS on run "tile 5" (27 checks pass, the rest not applicable). The
top is **not signed off**: its full sign-off on run "top 5" gives SIGNOFF
FAIL, with 23 checks passing (DRC, LVS and levels among them) and slack,
electrical, clocks and ir open. The state of every target is below; what is
open stands in `signoff/pending` with its figure.

## Targets and results

Figures come from the runs named. The RTL is frozen at commit 432ac3f's
`rtl/`. Run "tile 5" is that RTL, and its sign-off ran at commit 80cb317.
Run "top 5" is the same RTL with the tile of run "tile 5" inside, built by
the scripts of commit 631ae5e; its sign-off ran at commit d199c06. `runs/` has each
run's record.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sample interval, depth-4 trees | 28 cycles | 25 (every lane) | testbench `+test=workload` | met |
| Interval per further level | +4 cycles | +4 (depth 6: 33, depth 8: 41) | `+test=deep` | met |
| Bit-exact against the model | all cases | 46 groups, 11 runs pass | `make sim`, `signoff --only bench` | met |
| Coverage | 90% lines and branches | met at both levels | tile 5, top 5 sign-off | met |
| Mutants caught | 85% of 30, 70% of 20 | tile 100% and 90%, top 90% and 95% | `signoff --only mutants` | met, survivors listed |
| Four-state reset simulation | no unknown control output | 44 tile and 391 top signals known | `make reset-x` | met |
| Scan shift through every chain | every chain whole | 6 tile chains, 53 top chains | `make scan-shift-tile`, `scan-shift-top` (stitched netlists) | met |
| Tile cells | about 26,000 (ceiling 52,000) | 50,347 routed | tile 5 | over the estimate |
| Tile setup at SS, hold at FF | 0 | +14.3 ps, +2.8 ps | tile 5 | met |
| Tile clock slew at TT | 60 ps | 56.4 ps | tile 5 | met |
| Tile DRC, LVS, routing, electrical | clean | clean | tile 5 | met |
| Tile power, static drop | 0.75% | 1.82 mW | tile 5 | met |
| Tile port register spread | 25 ps (review R7) | 52.0 ps | tile 5 | open |
| SLVT share | at most 25% | tile 17.6%, top 8.3% (flow report) | tile 5, top 5 | met |
| Top clock tree | balanced to the tiles | lane groups 971 to 998 ps at SS | top 5 | met at the group means |
| Top routing, DRC, LVS | no overflow, no violation, clean | 0 overflow, 0 violations, DRC and LVS pass | top 5 sign-off | met |
| Top setup and hold | 0 | setup -49.6 ps on lane 7's scan ports in mode func; hold -15.6 ps at FF (155 endpoints) | top 5 sign-off | open |
| Top electrical | Liberty | 30 pins over slew at SS, worst 0.399 ns against 0.32 | top 5 sign-off | open |
| Top clock slew, port skew | 60 ps at TT, 55.6 ps | 325.1 ps on 274 pins, 67.6 ps | top 5 sign-off | open |
| Top static drop | 1.75% | VDD 1.83%, VSS within | top 5 sign-off | open |
| Flat timing (own script) | clock spread 100 ps, port spread 25 ps, SRAM window 20 ps | 182.5 ps, 79.1 ps, SRAM 100.7 ps | top 5 with tile 5 | open |
| Outline 6:1 | fixed at RTL freeze | derived: die 945.918 x 157.68 um (149,152 um2); the runs use the trial 901 x 169 um | RTL freeze | derived, not built |

## Open items

- The top's lane clock trees: the builder put a lane's leaf buffers in one
  column at its root and ran leaf wires of up to 80 um to the feeders in
  the SRAM channels (clock slew 325 ps), and registers of one lane arrive
  over about 90 ps at FF. That costs thousands of hold buffers, the clock
  spread of flat timing (182.5 ps) and the port skew. The next run moves
  each leaf buffer to the centre of its sinks before the balance.
- Hold misses of up to 15.6 ps at FF on port inputs into the tiles and the
  node SRAMs' inputs: no hold repair runs after global route. A post-route
  ECO stage (`flow/scripts/eco.tcl`) is written but not in the flow, and no
  test run of it on run "top 4" has finished its detailed route yet.
- Setup of -49.6 ps on lane 7's scan ports in mode func, which the
  architecture uses only in mode shift.
- The static drop of 1.83% at the east edge's row SRAM, 32 um beyond the
  last bump column.
- The tile's port register spread of 52.0 ps against the review's 25 ps.
- The runs use the trial outline. The frozen outline (die 945.918 x
  157.68 um) needs a new tile and top run.
- CI runs in two lanes side by side; it took about 45 minutes in one lane
  before.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design, schedule, arithmetic, field widths, floorplan and clocking |
| `doc/interface.rst` | ports and registers of both levels, word formats, resets, simultaneous events |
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

It runs two lanes side by side. One takes the model's self-tests, the
regenerated test cases against the committed ones, the unit tests, the
four-state reset simulation and its bad-input test, `signoff run --only
lock,design,bench,coverage` and the mutants at both levels. The other takes
the tile's flow through global placement with its structural checks,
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
| `make reports`, `reports-test` | SLVT share, utilization and channels, window file report, static IR estimate |
| `make flat-timing`, `flat-timing-test` | flat timing and clock skew across the hierarchy in sta |

Each flow stage writes its database under `build/` and is redone when the
content of its inputs changes. `build/` may be a link to a cache folder.
