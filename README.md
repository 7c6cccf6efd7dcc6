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

![Routed tile of run 17: four banks in the corners, the lanes in the middle band](runs/grid_tile_routed.png)

The design is **not signed off**. The tile, built by `make` from an empty
build folder (run 17), passes every check of its whole sign-off run except
setup at the slow corner: -0.084 ns on 16 endpoints of the fine combine. The top,
rebuilt with the tile scan outputs gated (run 13), passes every check of a
sign-off run without the decks except setup (-0.374 ns on 77 endpoints),
capacitance on 28 pins and its VSS drop (1.593% against its 1.5% share); its
DRC and LVS have not been run. Every open item stands in `signoff/pending`
with its figure.

## Targets and measured results

Function figures were made at commit `11b5549` (RTL freeze) and again on the
top of run 13 and the tile of run 17. Layout figures name their run, recorded
in `runs/README.rst`. Run 17 is the tile as `make views-tile` builds it at
commit `db97e24`, whose flow and tile sources equal those of this commit. Run 13 is the top with the RTL and constraints of
commit `107d4dd`, the flow of `1b5ea68` up to routing and the ECO stage of
`bfd6014`, with run 8's tile views up to routing and run 14's after it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained fine updates per cycle, workload | at least 6 | 6.573 | `signoff run signoff/grid_fuser.toml`, run 13 (bench) |
| Query latency, request pin to response pin, no contention | at most 7 cycles | 6 (bench), 6 (`check_latency`, block pins) | run 13 (bench); `make check-latency` (`runs/grid_tile/latency_rtl_freeze.txt`) |
| Update latency, tile port to SRAM write, no contention | at most 10 cycles | 9 edges in both lanes | `make check-latency` |
| Same-word forwarding into the combine input | within one cycle | 1 cycle, no stall at distance 2; one stall cycle at distance 1 | `make check-latency` |
| Withdrawn RM_IHPSG13_2P_1024x32_c2_bm_bist | 0 at every level | 0 in the synthesized and final netlists of both levels | `make check-withdrawn`, runs 13, 14 and 17 |
| Tile setup / hold, slow corner, extracted, 5% OCV | 0 ns | -0.084 ns (16 endpoints) / +0.042 ns | `signoff run signoff/grid_tile.toml`, run 17 |
| Tile setup / hold, fast and typical corners | 0 ns | met / met | same run |
| Top setup / hold, all corners and modes | 0 ns | setup -0.374 ns (slow, 77 endpoints, query request input); hold met | `signoff run signoff/grid_fuser.toml` without `drc` and `lvs`, run 13 |
| Flat setup / hold, top with four tiles | 0 ns | setup -0.871 ns (slow, map reset into the tiles' SRAM enables); hold met | `make flat-timing`, runs 13 and 14 |
| Tile outline | 1.5:1, 52% starting utilization | 1610.40 x 1073.52 um, 51.8% | `make check-utilization-tile`, run 17 |
| Block outline | 1.3:1 | 3897.12 x 2997.54 um (1.30:1) | top floorplan, run 13 |
| Channels between tiles | at most 40 um | 39.84 um across, 39.90 um up | `make check-channels`, run 13 |
| SRAM clock offset, slow corner | 0.50 +/- 0.15 ns | tile 0.596 ns; top 0.747 ns (miss) | `make check-clocks-tile`, run 17; `make check-clocks-top`, run 13 |
| Tile clock offset at the top, slow corner | tile insertion +/- 0.15 ns | 1.909 ns against 1.780 ns | `make check-clocks-top`, run 13 |
| Register clock skew, each corner | at most 0.50 ns | tile 0.321 ns, top 0.443 ns (slow) | same |
| Clock-pin slew, every tree pin, each corner | at most 150 ps | tile 136.7 ps; top 753.7 ps on the tile branch (miss, 160 pins) | same |
| Static IR drop | 3% per rail (1.5% per level) | tile passes; top VSS 1.593% (miss) | runs 17 and 13 |
| DRC and LVS (kit decks) | no error | tile: both pass; top: not run | run 17 |
| Scan chains shift every bit | every chain | tile: 600 and 599 flops pass on the final netlist; top: 12 chains, 13,212 flops pass on the final netlists | `make scan-shift-tile`, run 17; `make scan-shift-top`, run 13 (`runs/grid_fuser/scan_shift_run13.txt`) |
| No unknown control output after reset (four-state) | none | none on 996 edges | `make four-state` |
| Mutants caught | 26 of 30 and 14 of 20 | passed at both levels | runs 13 and 17 |
| Coverage | 90% lines and branches | passes | runs 13 and 17 |
| Tile cells (plan 16,000) | 48,000 by the sign-off limits | 24,245 synthesized (22,336 logic) | run 17 (`size`) |
| Top cells (plan 15,000) | 45,000 by the sign-off limits | 48,357 synthesized | run 13 (`size`) |

## What is closed and what is open

Closed: RTL freeze (specification, section 15) with the outlines fixed;
scan chains at both levels with their shift simulation; the four-state
simulation; both levels from RTL to GDS with their clock trees, SRAM clock
offsets, routing, antenna repair, fill and the ECO stage; the tile's whole
sign-off run; the own checks of every target that the sign-off command does
not measure, each with a planted fault; flat timing across the levels; and
`make signoff`.

CI (`.ci/run`) passed on a clean clone of `6bfb628` with an empty `HOME` in 8
minutes. It runs lock, design, bench, mutants and coverage at the top, the
tile flow through global placement, both early runs, the four-state
simulation and the planted faults of the CI checks.

Open, each in `signoff/pending`:

- Tile setup, -0.084 ns on 16 endpoints of the fine combine (run 17). On
  run 8's routed tile, sizing on the routed database took it from -0.473 to
  -0.379 ns, and buffers beside the kit's single-drive three- and four-input
  gates to -0.115 ns (run records, sections 14 and 17).
- The top's setup on the query request input (-0.374 ns) passes a hold delay
  cell that the tree stage added, capacitance on the routes over the north
  tiles, VSS drop at the tile branch's repeaters, the SRAM clock offset after
  routing and clock slew on the tile branch. The top's DRC and LVS have not
  been run: the whole run of run 9 was stopped by the out-of-memory killer
  (run records, section 12).
- Flat timing finds -0.871 ns from the top's map reset synchronizer into the
  tiles' SRAM enable registers, which the tile's timing view does not show.

The top of run 13 was built with the tile views of runs 8 and 14, not with
those of run 17, which its next run will use.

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
