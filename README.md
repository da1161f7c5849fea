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
routed top (run "top 4", built on the tile of run "tile 4") is in
`runs/mrt_top_routed.png`: the eight tiles in mirrored pairs with their row
and node SRAMs, the feeders beside the SRAMs and the AHB slave in the west
strip.

The tile is **signed off**: `signoff run signoff/mrt_tile.toml` gives
SIGNOFF PASS on run "tile 5" (27 checks pass, the rest not applicable). The
top is **not signed off**. The state of every target is below; what is open
stands in `signoff/pending` with its figure.

## Targets and results

Figures come from the runs named. Run "tile 5" is commit 432ac3f's RTL, and
its sign-off ran at commit 80cb317. Run "top 4" is the same RTL with the
tile of run "tile 4" inside (the tile's RTL before the weighted predictor's
high row lost its two zero bits, which is proved equal), built by the
scripts of commit d0abbf7 and a final stage of commit 9a7d43d; its
sign-off ran at commit 9a7d43d. `runs/` has each run's record.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sample interval, depth-4 trees | 28 cycles | 25 (every lane) | testbench `+test=workload` | met |
| Interval per further level | +4 cycles | +4 (depth 6: 33, depth 8: 41) | `+test=deep` | met |
| Bit-exact against the model | all cases | 46 groups, 11 runs pass | `make sim`, `signoff --only bench` | met |
| Coverage | 90% lines and branches | met at both levels | tile 5, top 4 sign-off | met |
| Mutants caught | 85% of 30, 70% of 20 | tile 100% and 90%, top 90% and 95% | `signoff --only mutants` | met, survivors listed |
| Four-state reset simulation | no unknown control output | 44 tile and 391 top signals known | `make reset-x` | met |
| Scan shift through every chain | every chain whole | 6 tile chains, 53 top chains | `make scan-shift-tile`, `scan-shift-top` (stitched netlists) | met |
| Tile cells | about 26,000 (ceiling 52,000) | 50,347 routed | tile 5 | over the estimate |
| Tile setup at SS, hold at FF | 0 | +14.3 ps, +2.8 ps | tile 5 | met |
| Tile clock slew at TT | 60 ps | 56.4 ps | tile 5 | met |
| Tile DRC, LVS, routing, electrical | clean | clean | tile 5 | met |
| Tile power, static drop | 0.75% | 1.82 mW | tile 5 | met |
| Tile port register spread | 25 ps (review R7) | 52.0 ps | tile 5 | open |
| SLVT share | at most 25% | tile 17.6%, top 9.2% | tile 5, top 4 | met |
| Top clock tree | balanced to the tiles | lane groups 935 to 960 ps at SS; hold +3.5 ps after 2,596 buffers | top 4 | met at the tree |
| Top routing | no overflow, no violation | 0 overflow, 0 violations | top 4 | met |
| Top setup and hold | 0 | setup -1.30 ns on 20 scan inputs in mode func; hold -12.6 ps (157 SI endpoints at FF) | top 4 sign-off | open |
| Top electrical | Liberty | 20 scan input buffers over slew, 4 over capacitance | top 4 sign-off | open |
| Flat timing (own script) | clock spread 100 ps, port spread 25 ps, SRAM window 20 ps | 121.9 ps, 55.8 ps, SRAM 37 ps late | top 4 with tile 4 | open |
| Outline 6:1 | fixed at RTL freeze | die 901 x 169 um (5.3:1) | top 2 | open |

## Open items

- The top misses setup in mode `func` on the scan inputs that feed the
  tiles, and slew and capacitance on their port buffers: the scan stitch
  wires each port to its tile after placement's repair, and nothing
  buffers those nets again. The flow needs `repair_design` after the
  stitch, and the scan ports' setup timed at the functional clock.
- Hold misses by up to 12.6 ps on scan paths between neighbouring lanes, and
  the flat script finds the clock spread (121.9 ps), the top's port
  register spread (55.8 ps) and a node SRAM clocked 37 ps after the tile flop
  that drives it over their targets. The tap tree balances each group's
  mean, not its spread, and an SRAM whose inputs a tile drives needs the
  tile's insertion in its target.
- The top was built on the tile of run "tile 4"; its next run takes the
  signed-off tile of run "tile 5".
- RTL freeze and the 6:1 outline are not declared yet.
- CI takes about an hour, over the 20 minutes it aims at, mostly for the
  mutants and the tile's global placement.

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
