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

LAYOUT_PICTURE

The design is **not signed off**. The state of every target is below; what
is open stands in `signoff/pending` and `tb/pending` with its figure.

## Targets and results

RESULTS_TABLE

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
