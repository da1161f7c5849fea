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

![Top placed: eight tiles (grey) in mirrored pairs with their row SRAMs (green) and node SRAMs (blue)](runs/mrt_top_placed.png)

The top after placement (run "top 2" in `runs/runs.rst`): eight tiles in
mirrored pairs, each pair with its two row SRAMs outside and both node SRAMs
in the middle column, the slices' feeders beside their SRAMs and the AHB
slave in the west strip.

The design is **not signed off**. The state of every target is below; what
is open stands in `signoff/pending` and `tb/pending` with its figure.

## Targets and results

Figures come from the runs named: the tile on the RTL of commit 968db27
and the top on 9fb9f27; `runs/` has each run's record. Nothing is routed yet, so no
figure below rests on extracted parasitics.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sample interval, depth-4 trees | 28 cycles | 25 (every lane) | testbench `+test=workload` | met |
| Interval per further level | +4 cycles | +4 (depth 6: 33, depth 8: 41) | `+test=deep` | met |
| Residual to readable sample | 5 cycles | 5 (properties at edge 5) | tile schedule, specification | met by design |
| Bit-exact against the model | all cases | 45 groups, 11 runs pass | `make sim`, `signoff --only bench` | met |
| Mutants caught | 85% of 30, 70% of 20 | top 90% and 95%, tile 100% and 90% | `signoff --only mutants` | met |
| Tile cells | about 26,000 (ceiling 52,000) | 46,129 placed | tile 3 | over the estimate |
| Top's own cells | about 18,000 (ceiling 36,000) | 18,100 placed | top 2 | met |
| Tile setup at SS, placed | within 55 ps | +79.7 ps | tile 3 | met |
| Top setup at SS, placed | within 55 ps | +175.8 ps | top 2 (RTL 9fb9f27) | met |
| Hold at FF, placed | 0 | tile +9.3 ps, top -18.6 ps | tile 3, top 2 | open at the top (repair after the clock tree) |
| SLVT share | at most 25% | tile 19.1%, top 14.7% | tile 3, top 2 | met so far |
| Tile utilization | 58% | 56.6% | tile 3 | met |
| Early sign-off (constraints, taps) | PARTIAL with no failure | tile and top pass | `signoff run --early` | met |
| Clock tree, routing, DRC, LVS, IR drop, skew | limits files | not run | | open |
| Outline 6:1 | fixed at RTL freeze | die 901 x 169 um (5.3:1) at placement | top 2 | open |
| Full sign-off | SIGNOFF PASS | not run | | open |

## Open items

- The tile is 1.8 times the requirements' estimate of 26,000 cells. The
  weighted predictor is its largest unit; sharing its multipliers saved
  16%, and sharing more needs a longer latency, which slows root-leaf trees.
- Hold at FF after the top's placement is -18.6 ps; hold is repaired after
  the clock tree, which is not built yet.
- Scan chains are not stitched, and no clock tree, routing, GDS or full
  `signoff run` exists yet, so sign-off's layout, timing with parasitics,
  DRC, LVS, power and IR checks have not run. The project's own scripts
  (flat timing, skew, four-state reset simulation, scan shift, IR, the
  window file report) are not written yet.
- The top's mutant check passes with no margin (26 of 30 on the latest
  RTL): three survivors are proved or argued unobservable at the ports
  (a constant bit, power-only clock-gate enables, a port gate that opens
  while the tile is still in reset).
- CI takes about 55 minutes, over the 20 it aims at, mostly for the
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

It runs the model's self-tests, regenerates the test cases and compares them
with the committed ones, the unit tests, `signoff run --only
lock,design,bench` and the mutants at both levels, the tile's flow through
global placement with its structural checks, `signoff run --early` on the
placed tile and on the top's synthesized netlist, and the floorplan and scan
target check. It ends with a line `N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make sim`, `make sim-NAME` | the top-level testbench, all runs or one |
| `make unit-wp`, `unit-tile`, `unit-top` | unit tests |
| `make tile-synth` ... `tile-place`, `tile-abstract` | the tile's flow stages |
| `make top-synth` ... `top-place` | the top's flow stages |
| `make signoff` | every sign-off check at both levels (hours) |

Each flow stage writes its database under `build/` and is redone when the
content of its inputs changes. `build/` may be a link to a cache folder.
