# CI steps in three lanes that run side by side; each step is a plain command
# whose exit code decides. The flow lane takes 8 threads, the mutants 6, and
# the checks lane one or two. With the mutants in the checks lane, that lane
# took 2,729 s of the 2,729 s of CI at commit 4330945.

lane_flow() {
  # the tile's flow through global placement, with its own structural checks
  step tile-global-place make tile-global-place
  step tile-early signoff run signoff/mrt_tile.toml --early build/mrt_tile/3_1_global_place.odb --out build/signoff/ci_tile_early
  step floorplan-targets make tile-check-floorplan
  step floorplan-check-fails make check-floorplan-test

  # the top's synthesis, with its ECO, and its early checks
  step top-synth make top-synth
  step top-early signoff run signoff/mrt_top_ahb_crossing.toml --early build/mrt_top/1_synth.v --out build/signoff/ci_top_early
}

lane_checks() {
  # reference model and its generated cases
  step model make model-test
  step cases bash -c 'rm -rf build/ci/cases && python3 model/gen_cases.py --output build/ci/cases && diff -r build/ci/cases tests/cases'

  # the top's ECO: its copy of the sources
  step eco-tree make eco-tree

  # unit tests, the top's with and without its ECO
  step unit-wp make unit-wp
  step unit-tile make unit-tile
  step unit-top make unit-top
  step unit-top-eco make unit-top TOP_RTL_DIR=build/eco/ahb_crossing/rtl TOP_UNIT_DIR=build/unit/top_eco

  # four-state reset simulation of both levels, and its bad-input test
  step reset-x make reset-x
  step reset-x-test make reset-x-test

  # sign-off: sources, testbench and, from RTL freeze on, coverage
  step signoff-tile-bench signoff run signoff/mrt_tile.toml --only lock,design,bench,coverage --out build/signoff/ci_tile_bench
  step signoff-top-bench signoff run signoff/mrt_top.toml --only lock,design,bench,coverage --out build/signoff/ci_top_bench
  step signoff-top-eco-bench signoff run signoff/mrt_top_ahb_crossing.toml --only lock,design,bench,coverage --out build/signoff/ci_top_eco_bench
  step ahb-core-reset-test make ahb-core-reset-test

  # the bench's check that scan_en stays low in functional runs, seen to fail
  step sim-scan-en-test make sim-scan-en-test
}

lane_mutants() {
  # mutants at both levels
  step signoff-tile-mutants signoff run signoff/mrt_tile.toml --only mutants -j 6 --out build/signoff/ci_tile_mutants
  # the top's with its ECO, whose RTL is the one laid out
  step signoff-top-mutants signoff run signoff/mrt_top_ahb_crossing.toml --only mutants -j 6 --out build/signoff/ci_top_mutants
}
