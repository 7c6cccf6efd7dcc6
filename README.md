# Greigite-OGF occupancy grid fuser

Greigite-OGF is the multi-resolution occupancy grid fuser of a parking SoC. It
turns radar and lidar rays into a vehicle-centred 128 x 128 fine map (10 cm
cells, 8-bit Dempster-Shafer masses) and a 64 x 64 coarse map (40 cm cells,
4-bit masses), which the path planner reads through a query port. The block
runs at 118 MHz in IHP SG13G2. Four identical hardened partitions
(`grid_tile`, each with four two-port 512x32 banks) sit under the top
(`grid_fuser`), which holds the stream ingest, two rasterizers, the update
crossbar, the scroll controller, the coarse map, the query router and the
AHB-Lite register file. The memory release used here has no two-port 1024x32
SRAM, so every bank is a two-port 512x32.

![Placed top: four tiles in the south, the top's strip in the north](runs/grid_fuser_placed.png)

The design is **not signed off**. It has been taken through placement at both
levels. Clock tree, routing, GDS and the full sign-off run are the next work.

## Targets and measured results

Every figure below was made at commit `0e47c5f` by the run named beside it.
Timing figures at placement use estimated parasitics and ideal clocks, so
they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained fine updates per cycle, workload | at least 6 | 6.573 | `signoff run signoff/grid_fuser.toml --only design,bench` (run test=workload,seed=1) |
| Query latency, request pin to response pin, no contention | at most 7 cycles | 6 | same run (bench latency) |
| Update latency, tile port to SRAM write, no contention | at most 10 cycles | 9 by design (bank write register added) | not yet measured by a committed check |
| Same-word forwarding into the combine input | within one cycle | by design (2-stage combine) | hazard run; no committed measurement |
| Withdrawn RM_IHPSG13_2P_1024x32_c2_bm_bist | 0 at every level | 0 in both synthesized netlists | `make ci` (check_withdrawn) |
| clk_map setup at the slow corner, tile, placed | 0 ns (aim at placement -0.42 ns) | -1.136 ns (hold -0.516 ns) | `make place-tile`, run 4 |
| clk_map setup at the slow corner, top, placed | 0 ns (aim at placement -0.42 ns) | -0.055 ns (hold -0.442 ns) | `make place-top`, run 5 |
| Hold, both corners | 0 ns | not repaired before the clock tree | |
| Tile outline | 1.5:1, 52% starting utilization | 1599.36 x 1065.96 um, 51.8% | `make floorplan-tile` |
| Block outline | 1.3:1 | 3882.24 x 2986.20 um | `make floorplan-top` |
| Channels between tiles | at most 40 um | 39.84 and 39.90 um | `make floorplan-top` |
| Static IR drop | 3% per rail (1.5% per level) | not run | |
| Setup and hold in both modes with OCV, routed | 0 ns | not run | |
| Mutants caught | 26 of 30 and 14 of 20 | bars met | same run as the first row |
| Tile cells (plan 16,000) | 48,000 by the sign-off limits | 21,378 logic cells | `make synth-tile` |
| Top cells (plan 15,000) | 45,000 by the sign-off limits | 39,527 logic cells | `make synth-top` |

The sign-off limits give 32,000 planned cells for the tile and 30,000 for the
top, twice the requirements' estimates of 16,000 and 15,000. The measured
counts exceed the requirements' estimates. The specification, section 1,
gives the cause (the two-cycle reciprocal combine in each lane, and the
per-tile update queues at the top) and corrects the planned sizes.

## What is closed and what is open

Closed: the specification, interface document and design review record; the
Murphi models of the lane pipeline and the coarse lanes; the reference model
and the twelve-run testbench, which passes on the RTL; mutants; the exhaustive
combine comparison; constraints by mode; the flow through placement at both
levels with content stamps; the withdrawn-shape and floorplan checks.

CI (`.ci/run`) passed on a clean clone of `05ebdbe` in 17 minutes.

Open, each listed in `signoff/pending` with its reason: every check that
needs the routed database, the GDS or the final netlist (clock tree,
routing, timing with extracted parasitics, power, IR drop, DRC, LVS,
equivalence, crossings, gate simulation), coverage, and the levels check.
The tile misses the placed setup aim (-1.136 ns against -0.42 ns) in the
second stage of the reciprocal combine, after two RTL attempts; the cause and
the next attempt are in `runs/README.rst`. Hold is not yet repaired at
either level, because hold repair follows the clock tree.

## Using the repository

| Command | Result |
|---|---|
| `make ci` | the CI checks: lock, design, bench and mutants at the top, the tile flow through global placement, the early sign-off run of both levels, the withdrawn-shape and floorplan checks and their planted faults |
| `make place` | both levels through placement, with the tile's views for the top |
| `make model` | the Murphi models (about 9 minutes, outside CI) |
| `make combine-check` | the exhaustive combine comparison against the reference model |
| `.ci/run` | what CI runs on a clean clone (`make ci`) |

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF
PASS counts as signed off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, KLayout, rumur for `make model`, and the IHP SG13G2 kit in
`$PDK_ROOT` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.
`build/` is not committed; `make` rebuilds every result from the checkout.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: clocks, resets, formats, walk, combine, scroll, partition pipeline, registers, floorplan |
| `doc/interface.rst` | the port and register view, with the outcome wherever requests meet |
| `doc/design_review.rst` | both reviews of the plan, with fixes and the runs that cover them |
| `flow/README.rst` | the flow stages, floorplan derivation, grid and flow checks |
| `model/murphi/README.rst` | the Murphi models, their findings and what they leave out |
| `runs/README.rst` | the table of runs and the record of each run that decided something |
