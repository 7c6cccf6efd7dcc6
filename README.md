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

![Routed top of run 50, built by make signoff from a clean clone: the tile cluster in the south, the top's strip along the north edge](runs/grid_fuser_routed.png)

The design is **not signed off**. One `make -k signoff` of both levels ran
on a clean clone of `ef484ad` with an empty build folder (runs 49 and 50),
with the tree stage's register balance. Its tile (run 49) reached its views
after 1 hour 39 minutes, and its whole sign-off run gave **SIGNOFF PASS** on
all 29 checks, DRC with every rule deck and LVS among them: setup +0.154 ns
and hold +0.046 ns on sign-off's extraction. Its own clock check passes at
every corner (register skew 0.299 ns and clock-pin slew 144.9 ps at the slow
corner, SRAM offset 0.547 ns).

The top (run 50) reached its GDS 4 hours 50 minutes after the start. Its
whole sign-off run fails `electrical` on one output over its capacitance
limit at the slow corner, `g_raster[0].u_rasterizer.tbl_wdata[10]` at
312.7 fF against 300 fF. The top's single ECO round routed that net again
and judged it on its placement estimate, and the net came out at 305 fF of
sign-off's extraction against 216 fF before the round. Its other checks had not all ended when this was written.

Every open item stands in `signoff/pending` with its figure.

## Targets and measured results

Function figures were made at commit `11b5549` (RTL freeze) and again in the
sign-off runs of the tile of run 23 and the top of run 27. Layout figures
name their run, recorded in `runs/README.rst`. Run 23 is run 17's routed
tile, which `make views-tile` built at commit `db97e24`, taken through both
ECO rounds of commit `a2c0029`. Since `db97e24` the tile's earlier stages
have changed only by procedures that do nothing in the tile. Run 27 is run
13's routed top (RTL and constraints of `107d4dd`, flow of `1b5ea68` up to
routing) taken through a first ECO round of an earlier version of the stage,
a second round of `a2c0029` with a skew budget of 0.20 ns (run 20), a third
round of `dabd9b1` (run 25), a fourth of `79e0d1b` (run 26) and a fifth of
`d08b35a`, and streamed with run 23's tile. Run 43 is the tile that
`make signoff-tile` built from an empty folder on a clean clone of
`7030060`, and signed off there with `--record`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained fine updates per cycle, workload | at least 6 | 6.573 | `signoff run signoff/grid_fuser.toml`, whole run, run 27 (bench) |
| Query latency, request pin to response pin, no contention | at most 7 cycles | 6 (bench), 6 (`check_latency`, block pins, RTL and final netlists) | run 27 (bench); `make check-latency` (`runs/grid_tile/latency_rtl_freeze.txt`); `make check-latency-netlist`, runs 27 and 23 |
| Update latency, tile port to SRAM write, no contention | at most 10 cycles | 9 edges in both lanes, RTL and final netlist | `make check-latency`; `make check-latency-netlist`, run 23 |
| Same-word forwarding into the combine input | within one cycle | 1 cycle, no stall at distance 2; one stall cycle at distance 1, RTL and final netlist | `make check-latency`; `make check-latency-netlist`, run 23 |
| Withdrawn RM_IHPSG13_2P_1024x32_c2_bm_bist | 0 at every level | 0 in the synthesized and final netlists of both levels | `check_withdrawn`, runs 27 and 23 |
| Tile setup / hold, slow corner, extracted, 5% OCV | 0 ns | +0.148 ns / +0.055 ns (worst hold, fast corner); tile of record: -0.052 ns (8 endpoints) / +0.054 ns | `signoff run signoff/grid_tile.toml`, whole run, run 43 (commit `7030060`); run 23 |
| Tile setup / hold, fast and typical corners | 0 ns | met / met (hold +0.055 ns, fast) | runs 43 and 23 |
| Top setup / hold, all corners and modes | 0 ns | setup +0.151 ns (slow, `func`), hold +0.050 ns (fast, `func`) | `signoff run signoff/grid_fuser.toml`, whole run, run 27 |
| Flat setup / hold, top with four tiles | 0 ns | setup -0.052 ns (slow, `func`, inside the tiles; +0.529 ns across the boundary); hold met (+0.050 ns) | `make flat-timing`, runs 27 and 23 |
| Tile outline | 1.5:1, 52% starting utilization | 1610.40 x 1073.52 um, fixed at RTL freeze; 52.2% with run 43's cells, 51.8% in run 23 | `make check-utilization-tile`, runs 43 and 23 |
| Block outline | 1.3:1 | 3897.12 x 2997.54 um (1.30:1) | top floorplan, run 27 |
| Channels between tiles | at most 40 um | 39.84 um across, 39.90 um up | `check_channels`, run 27 |
| SRAM clock offset, slow corner | 0.50 +/- 0.15 ns | tile 0.597 ns (run 43; 0.607 ns in run 23); top 0.425 ns | `make check-clocks-tile`, runs 43 and 23; `make check-clocks-top`, run 27 |
| Tile clock offset at the top, slow corner | tile insertion +/- 0.15 ns | 1.717 ns against 1.787 ns | `make check-clocks-top`, run 27 |
| Register clock skew, each corner | at most 0.50 ns | tile 0.512 ns at the slow corner, **missed** (run 43; 0.383 ns in run 23); top 0.451 ns on `clk_map`, 0.446 ns on `hclk` (slow) in run 27, and 0.581 ns on `clk_map`, **missed**, in run 40 | same; `check_clocks`, run 40 (`runs/grid_fuser/own_checks_run40.txt`) |
| Clock-pin slew, every tree pin, each corner | at most 150 ps | tile 156.7 ps on 3 of 1,838 pins at the slow corner, **missed** (run 43; 136.7 ps in run 23); top 143.4 ps | same |
| Static IR drop | 3% per rail (1.5% per level) | tile passes; top VDD 0.05%, VSS 0.05% | runs 23 and 27 |
| DRC and LVS (kit decks) | no error | tile: both pass, extra rules included, with the fill (run 43); top: both pass, main rules only, without fill (run 27; the extra rules left out, see below) | runs 43 and 27 |
| Scan chains shift every bit | every chain | tile: 600 and 599 flops pass on the final netlists of runs 43 and 23; top: 12 chains, 13,212 flops pass on the final netlists (`runs/grid_fuser/scan_shift_run27.txt`) | `make scan-shift-tile`, runs 43 and 23; `scripts/scan_shift` as `make scan-shift-top` runs it, run 27 |
| No unknown control output after reset (four-state) | none | none on 996 edges | `make four-state` |
| Mutants caught | 26 of 30 and 14 of 20 | tile 28 of 30 and 18 of 20 in the extra bench (run F8), 90% and 75% by the tile's own bench alone (run 43); top 28 of 30 and 19 of 20; seven survivors, each with its reason (run records, section 25) | run F8; tile run 43 |
| Coverage | 90% lines and branches | tile 100.0% lines and 99.1% branches (run 43); top 99.6% and 99.1% (run 40) | runs 43 and 40 |
| Tile cells (plan 16,000) | 48,000 logic cells (1.5 times the 32,000 of the sign-off limits) | 22,336 logic cells, the count that `size` reads (buffers and ties aside), of 24,245 synthesized | run 23 (`size`) |
| Top cells (plan 15,000) | 45,000 logic cells (1.5 times the 30,000 of the sign-off limits) | 39,575 logic cells, the count that `size` reads (buffers and ties aside), of 48,357 synthesized | run 27 (`size`) |
| Density, kit rules | within the kit's limits | not met by runs 23 and 27, which have no fill; with the gds stages' fill the tile passes all but TopMetal1 and TopMetal2 (left to the top) and the top passes the kit's density run | run records, section 29 |

## What is closed and what is open

Closed: RTL freeze (specification, section 15) with the outlines fixed;
scan chains at both levels with their shift simulation; the four-state
simulation; both levels from RTL to GDS; the top's whole sign-off run (run
27, OPEN on `levels` alone), recorded in `runs/signoff.csv`; the tile rebuilt
by `make` from an empty folder with its wires estimated as sign-off extracts
them and one clock branch per lane (run 32), and placed at a density of 0.72
(run 43), whose whole run is recorded in `runs/signoff.csv` as well; the
top's clock repairs in its tree stage (run 35); antenna areas in both abstracts; the density fill in the gds stages;
the hand-off views (`make handoff`) with their own check; the rebank note and
the integration notes; the own checks of every target that the sign-off
command does not measure, each with a planted fault; and flat timing across
the levels.

The top's configuration leaves out the kit's extra rule decks (its maximal
rule set), as a release of over 10,000 cells does, and sign-off prints that
on every run. Two of them, the front-end maximal set and the latchup rules
LU.c and LU.c1, run flat on one thread and had not ended after 170 minutes
on run 26's top; the other four ended there with no error, and the tile's
whole run passes all six (run records, sections 23 and 24). The top's
configuration now checks density, which the top of record does not pass,
since it was streamed before the fill (run records, section 29).

CI (`.ci/run`) passed on a clean clone of `7030060` with an empty `HOME` in
10 minutes, on a machine loaded by other runs; the commits after it change
only records. It runs lock, design, bench, mutants and coverage at the top,
the tile flow through global placement, both early runs, the four-state
simulation and the planted faults of the CI checks.

Open, each in `signoff/pending`:

- Register clock skew at the slow corner: the tile of run 43 spreads its
  bank registers over 0.512 ns, which its tree stage sets, and the top of
  run 40 its crossbar registers over 0.581 ns, both against 0.50 ns. The
  tile's clock-pin slew in run 43 (156.7 ps against 150 ps) is met by the
  ECO's clock-driver sizing that the tile now has (146.3 ps, run 44).
- The top's `levels` check, which stays open until a top is signed off over
  a signed-off tile.
- Flat timing: -0.027 ns inside the tiles of run 39 under the top of run
  40, with +0.670 ns across the boundary; no top has been built over the
  tile of run 43 yet.

Not yet run to its end: one `make signoff` of both levels with the tile at a
density of 0.72. On this machine it needs about 7 hours, of which the top's
three ECO rounds take 2 hours 12 minutes, and its top sign-off run must have
the machine's memory to itself.

Weaknesses found on the way, not sign-off misses: the top's extra rule decks
have not been run to their end; the block's Liberty views hold no derate or
clock uncertainty (*Greigite-OGF grid fuser integration*, section 9); the fill's coupling is not
in any timing figure, since sign-off extracts from the database; two mutants
survive whose difference the specification leaves free (crossbar sensor
order, the walk's rate at a nearly full queue), and the bank collision check
runs in the extra benches and own targets, not in sign-off's gate simulation.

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
| `make handoff`, `make check-handoff` | the hand-off views of both levels in `build/handoff/`, and the check of their pins against the GDS and netlists |
| `make check-latency-netlist` | the latencies on the final netlists of both levels |
| `make collision-rtl`, `make collision-netlist` | the bank collision check on RTL and netlists |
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
| `doc/rebank_note.rst` | the memory rebank, its cost and the measured latencies against the limits |
| `doc/integration.rst` | the integration datasheet: outline, pins, supplies, clocks, resets, budgets, scan, flat timing, antenna data |
| `flow/README.rst` | the flow stages, floorplan derivation, grid and flow checks |
| `model/murphi/README.rst` | the Murphi models, their findings and what they leave out |
| `runs/README.rst` | the table of runs and the record of each run that decided something |
