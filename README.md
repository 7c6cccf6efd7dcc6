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

![Routed tile: four banks in the corners, the lanes in the middle band](runs/grid_tile_routed.png)

The design is **not signed off**. The tile has been taken from the frozen RTL
to GDS, and its whole sign-off run passes every check except timing (setup
-0.473 ns, hold -0.024 ns at the slow corner), with DRC and LVS clean. The top
has been taken to its final database and GDS with the tile's views; its
sign-off run has not been made. Every open item stands in `signoff/pending`
with its figure.

## Targets and measured results

RTL figures were made at commit `11b5549` (RTL freeze), layout figures by the
runs named beside them, which are recorded in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained fine updates per cycle, workload | at least 6 | 6.573 | `signoff run signoff/grid_fuser.toml --only lock,design,bench,mutants,coverage` at `11b5549` |
| Query latency, request pin to response pin, no contention | at most 7 cycles | 6 (bench), 6 (`check_latency`, block pins) | same run; `make check-latency` (`runs/grid_tile/latency_rtl_freeze.txt`) |
| Update latency, tile port to SRAM write, no contention | at most 10 cycles | 9 edges in both lanes | `make check-latency` |
| Same-word forwarding into the combine input | within one cycle | 1 cycle, no stall at distance 2; one stall cycle at distance 1 | `make check-latency` |
| Withdrawn RM_IHPSG13_2P_1024x32_c2_bm_bist | 0 at every level | 0 in the synthesized and final netlists of both levels | `scripts/check_withdrawn`, run 8 |
| Tile setup / hold, slow corner, extracted, 5% OCV | 0 ns | -0.473 ns / -0.024 ns (107 and 1 endpoints) | `signoff run signoff/grid_tile.toml`, run 8 |
| Tile setup / hold, fast and typical corners | 0 ns | met / -0.007 ns (typical, one SRAM pin) | same run |
| Top setup / hold, all corners and modes | 0 ns | flow extraction, nominal RC: setup -1.817 ns, only on the tile chains' pass-through to `scan_out` in `func`; hold -0.163 ns (fast) at `scan_in` into the tiles and -0.079 ns from the crossbar; sign-off run not made | `flow/final.tcl`, run 9 (`runs/grid_fuser/final_run9.txt`) |
| Tile outline | 1.5:1, 52% starting utilization | 1610.40 x 1073.52 um, 51.8% | `make check-utilization-tile`, run 8 |
| Block outline | 1.3:1 | 3897.12 x 2997.54 um (1.30:1) | top floorplan, run 9 |
| Channels between tiles | at most 40 um | 39.84 um across, 39.90 um up | `scripts/check_channels build/grid_fuser/final.odb`, run 9 |
| SRAM clock offset, slow corner | 0.50 +/- 0.15 ns | tile 0.607 ns; top 0.789 ns after the tree (miss) | `make check-clocks-tile`, run 8; top: `flow/cts.tcl` report, run 9 |
| Register clock skew, each corner | at most 0.50 ns | tile 0.332 ns (slow); top not yet measured on the routed top | same |
| Clock-pin slew, every tree pin, each corner | at most 150 ps | tile 128.8 ps (slow); top not yet measured on the routed top | same |
| Static IR drop | 3% per rail (1.5% per level) | tile passes `ir`; top not run | run 8 |
| DRC and LVS (kit decks) | no error | tile: both pass; top: not run | run 8 |
| Scan chains shift every bit | every chain | tile: 600 and 599 flops pass; top: 12 chains, 13,212 flops pass (netlist of the top after global routing) | `make scan-shift-tile`, run 8; `scripts/scan_shift grid_fuser`, run 9 |
| No unknown control output after reset (four-state) | none | none on 996 edges | `make four-state` |
| Mutants caught | 26 of 30 and 14 of 20 | passed at the top (bars met) | first row's run |
| Coverage | 90% lines and branches | passes | first row's run |
| Tile cells (plan 16,000) | 48,000 by the sign-off limits | 24,245 synthesized (22,336 logic) | run 8 (`size`) |
| Top cells (plan 15,000) | 45,000 by the sign-off limits | 48,253 synthesized (39,461 logic) | |

## What is closed and what is open

Closed: RTL freeze (specification, section 15) with the outlines fixed;
scan chains at both levels with their shift simulation; the four-state
simulation; the tile from RTL to GDS with its clock tree, SRAM clock offset,
routing, antenna repair, fill, GDS and views, and its whole sign-off run; the
own checks of every target that the sign-off command does not measure, each
with a planted fault; flat timing across the levels as a script; and
`make signoff`.

CI (`.ci/run`) passed on a clean clone of `395f567` in 8 minutes. It runs lock, design, bench, mutants and coverage, the tile flow
through global placement, both early runs, the four-state simulation and the
planted faults of the CI checks.

Open, each in `signoff/pending`:

- Tile setup -0.473 ns at the slow corner (107 endpoints), all from the
  forwarding select `g_lane[1].u_lane.s5_fwd2[0]`, whose fan-out to the
  combine operand takes four buffer levels, and hold -0.024 ns on one SRAM
  write-data pin. A repair on the routed database crashed the resizer (run
  records, section 9). The next fix is one copy of the select register for
  each operand byte.
- The top's sign-off run, its DRC and LVS, its own clock checks and flat
  timing have not been run on its final database and GDS. With the flow's
  nominal extraction, setup misses by up to 1.817 ns only on the tile chains'
  pass-through to `scan_out` (4.2 ns budget in `func`; gating `scan_out` with
  `scan_mode` would remove those paths), and hold misses by up to 0.163 ns at
  the fast corner into the tiles. The tile clock branch leads the top's
  registers by 0.945 ns against the tiles' insertion of 1.754 ns, and the SRAM
  branch ended 0.789 ns ahead (target 0.5 +/- 0.15 ns).

The sign-off limits give 32,000 planned cells for the tile and 30,000 for the
top, twice the requirements' estimates of 16,000 and 15,000. The measured
counts exceed the requirements' estimates, and the specification, section 1,
gives the cause.

## Using the repository

| Command | Result |
|---|---|
| `make ci` | the CI checks: lock, design, bench, mutants and coverage at the top, the tile flow through global placement, the early sign-off run of both levels, the four-state simulation, the withdrawn-shape and floorplan checks and their planted faults |
| `make views-tile` | the tile from RTL to GDS, with its abstract, layout and timing views for the top |
| `make gds-top` | the top from RTL to GDS, after the tile |
| `make signoff` | both levels rebuilt to GDS, `signoff run` at both levels, then every own check (hours, outside CI) |
| `make own-checks`, `make own-check-cases` | the own target checks on the final files, and their planted faults |
| `make model` | the Murphi models (about 9 minutes, outside CI) |
| `make combine-check` | the exhaustive combine comparison against the reference model |
| `.ci/run` | what CI runs on a clean clone (`make ci`) |

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF
PASS counts as signed off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout with its Python module, rumur for
`make model`, and the IHP SG13G2 kit in `$PDK_ROOT` with
OpenROAD-flow-scripts' platform files and utilities in `$FLOW_HOME`.
`build/` is not committed; `make` rebuilds every result from the checkout.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: clocks, resets, formats, walk, combine, scroll, partition pipeline, registers, floorplan, clock trees, RTL freeze |
| `doc/interface.rst` | the port and register view, with the outcome wherever requests meet |
| `doc/design_review.rst` | both reviews of the plan, with fixes and the runs that cover them |
| `flow/README.rst` | the flow stages, floorplan derivation, grid and flow checks |
| `model/murphi/README.rst` | the Murphi models, their findings and what they leave out |
| `runs/README.rst` | the table of runs and the record of each run that decided something |
