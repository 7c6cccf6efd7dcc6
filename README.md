# Greigite-OGF occupancy grid fuser

Greigite-OGF is the multi-resolution occupancy grid fuser of a parking SoC. It
turns radar and lidar rays into a vehicle-centred 128 x 128 fine map (10 cm
cells, 8-bit Dempster-Shafer masses) and a 64 x 64 coarse map (40 cm cells,
4-bit masses), which the path planner reads through a query port. The block
runs at 118 MHz in IHP SG13G2. Four identical hardened partitions
(`grid_tile`, each with four two-port 512x32 banks) sit under the top
(`grid_fuser`), which holds the stream ingest, two rasterizers, the update
crossbar, the scroll controller, the coarse map, the query router and the
AHB-Lite register file. Each bank is a two-port 512x32, because the memory
release used here has no two-port 1024x32 SRAM. A compact derivative,
`grid_fuser_compact`, holds the same RTL, testbench and tile in a smaller 1.3:1
outline of 3675.84 x 2827.44 um (10,393,217 um2, 11.0% below release 1.0), with
only the top's floorplan, pins, grid, clock tree and routing changed
(release 1.1).

![Routed top of run 52, built by make signoff from a clean clone: the tile cluster in the south, the top's strip along the north edge](runs/grid_fuser_routed.png)

Both levels are **signed off**. One `make -k signoff` ran on a clean clone
with an empty build folder and ended with status 0 after 5 hours 20 minutes
(runs 51 and 52). The tile (run 51) gave **SIGNOFF PASS** on all 29 checks,
DRC with every rule deck of the kit and LVS among them, and the top (run 52)
gave **SIGNOFF PASS** on 30 checks, DRC with the main rules and the density
deck on the filled layout, LVS with the tiles inside and `levels` over the
tile's run among them. Flat timing across both levels and every own check on
the final files pass.

The compact derivative is **signed off** too. Its run of record is one
`make -k signoff-compact SIGNOFF_RUN_FLAGS=--record` on a clean clone with an
empty build folder, continued from a new trim stage after its first sign-off
run (runs 57 to 59, run records, sections 40 and 41). Its sign-off (run 59)
gave **SIGNOFF PASS** on 30 checks, and its release run (run 61) on 31.
Flat timing with the four tiles and every own check on its final files pass.

## Targets and measured results, release 1.0

Every figure below comes from one `make -k signoff SIGNOFF_RUN_FLAGS=--record`
on a clean clone of `35b393d` with an empty build folder (runs 51 and 52 in
`runs/README.rst`, section 37), unless its row names another run. During the
tile's detailed route, before any sign-off run had started, the clone was
fast-forwarded to `3c84127`, which removes the pending row of the top and
changes no input of any stage. Every stage of that build is therefore current
at `3c84127`. Run 51 is the tile and run 52 the top. The sign-off figures of
both runs are recorded in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained fine updates per cycle, workload | at least 6 | 6.573 (the top's bench, which both runs use) | top sign-off, bench, run 52 |
| Query latency, request pin to response pin, no contention | at most 7 cycles | 6 cycles (bench); 6 on the RTL and on the final netlists of both levels (`check_latency`, block pins) | run 52 (bench); `make check-latency`, `make check-latency-netlist` in run 52 |
| Update latency, tile port to SRAM write, no contention | at most 10 cycles | 9 edges in both lanes, on the RTL and on the final netlists | `make check-latency`, `make check-latency-netlist`, runs 51 and 52 |
| Same-word forwarding into the combine input | within one cycle | 1 cycle, no stall at distance 2; one stall cycle at distance 1, on the RTL and on the final netlists | same |
| Withdrawn RM_IHPSG13_2P_1024x32_c2_bm_bist | 0 at every level | 0 in the synthesized and final netlists of both levels and in sign-off's layout netlists | `check_withdrawn`, runs 51 and 52 |
| Tile setup / hold, every corner and mode, extracted, 5% OCV | 0 ns | setup +0.154 ns (slow, `func`), hold +0.046 ns (fast, `func`) | tile sign-off, run 51 |
| Top setup / hold, every corner and mode | 0 ns | setup +0.027 ns (slow, `func`), hold +0.016 ns (fast, `func`) | top sign-off, run 52 |
| Flat setup / hold, top with four tiles | 0 ns | setup +0.027 ns (slow, `func`), +0.810 ns on paths across the tile boundary; hold +0.016 ns (fast, `func`) | `make flat-timing`, runs 52 and 51 |
| Tile outline | 1.5:1, 52% starting utilization | 1610.40 x 1073.52 um, fixed at RTL freeze; 52.2% with run 51's cells | `make check-utilization-tile`, run 51 |
| Block outline | 1.3:1 | 3897.12 x 2997.54 um (1.30:1) | top floorplan, run 52 |
| Channels between tiles | at most 40 um | 39.84 um across, 39.90 um up | `check_channels`, run 52 |
| SRAM clock offset, slow corner | 0.50 +/- 0.15 ns | tile 0.547 ns; top 0.450 ns | `make check-clocks-tile`, run 51; `make check-clocks-top`, run 52 |
| Tile clock offset at the top, slow corner | tile insertion +/- 0.15 ns | 1.962 ns against the tile's insertion of 1.952 ns | `make check-clocks-top`, run 52 |
| Register clock skew, each corner | at most 0.50 ns | tile 0.299 ns (slow), 0.191 ns (typical), 0.130 ns (fast); top `clk_map` 0.394 ns (slow), 0.266 ns (typical), 0.191 ns (fast), `hclk` 0.140 ns (slow) | same |
| Clock-pin slew, every tree pin, each corner | at most 150 ps | tile 144.9 ps at the slow corner, none over; top 148.8 ps at the slow corner, none over | same |
| Static IR drop | 3% per rail (1.5% per level) | tile VSS 0.055% (0.655 mV), VDD 0.050% (0.604 mV); top VSS 0.050% (0.598 mV), VDD 0.048% (0.571 mV) | sign-off `ir`, runs 51 and 52 |
| DRC and LVS (kit decks) | no error | tile: both pass, every rule deck with the fill; top: both pass, DRC with the main rules and the density deck on the filled layout, LVS with the tiles inside (12 of 12 items); the extra rules left out, see below | sign-off `drc` and `lvs`, runs 51 and 52 |
| Scan chains shift every bit | every chain | tile: chains of 600 and 599 flops; top: 12 chains, 13,212 flops; every bit shifts on the final netlists | `make scan-shift-tile`, `make scan-shift-top`, runs 51 and 52 |
| No unknown control output after reset (four-state) | none | none (10 of 10 outputs known) | `make four-state`, run 52 |
| Mutants caught | 26 of 30 and 14 of 20 | tile 28 of 30 and 18 of 20; top 28 of 30 and 19 of 20; survivors with their reasons in the run records, section 25 | runs 51 and 52 |
| Coverage | 90% lines and branches | tile 100.0% lines and 99.1% branches; top 99.6% lines and 99.1% branches | runs 51 and 52 |
| Tile cells (estimate 16,000) | 48,000 logic cells (1.5 times the 32,000 of the sign-off limits) | 23,439 logic cells, the count that `size` reads (buffers and ties aside), of 25,260 synthesized | run 51 (`size`) |
| Top cells (estimate 15,000) | 45,000 logic cells (1.5 times the 30,000 of the sign-off limits) | 39,575 logic cells, the count that `size` reads (buffers and ties aside), of 48,357 synthesized | run 52 (`size`) |
| Density, kit rules | within the kit's limits | the top passes the density deck on its filled layout | sign-off `drc`, run 52 (the tile's configuration leaves density to the top) |

## Targets and measured results, compact derivative

The derivative `grid_fuser_compact` was built by one
`make -k signoff-compact SIGNOFF_RUN_FLAGS=--record` on a clean clone with an
empty build folder (runs 57 and 58, run records, section 40), continued in the
same clone and build from its trim stage (run 59, section 41). Its tile, run
57, is byte-identical to run 51 and passes the same 29 checks, so the tile's
rows of the table above hold for it. The derivative's sign-off figures are
recorded in `runs/signoff.csv` under `grid_fuser_compact`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outline | 1.3:1, at most 10,400,000 um2 | 3675.84 x 2827.44 um, 10,393,217 um2 (1.3001:1) | sign-off `goals` and `make check-floorplan-compact`, run 59 |
| Sustained fine updates per cycle, workload | at least 6 | 6.573 (the same bench on the RTL, and on its synthesized and final netlists in `gatesim`) | sign-off bench, run 59 |
| Query latency, request pin to response pin, no contention | at most 7 cycles | 6 cycles (bench); 6 on the final netlists of the derivative with four copies of the tile's (`check_latency`, block pins) | run 59 |
| Update latency, tile port to SRAM write, no contention | at most 10 cycles | 9 edges in both lanes on the final netlists | `make check-latency-netlist`, run 59 |
| Same-word forwarding into the combine input | within one cycle | 1 cycle, no stall at distance 2, on the final netlists | same |
| Withdrawn RM_IHPSG13_2P_1024x32_c2_bm_bist | 0 at every level | 0 in the synthesized, final and sign-off layout netlists | `check_withdrawn`, run 59 |
| Top setup / hold, every corner and mode, extracted, 5% OCV | 0 ns | setup +0.054 ns (slow, `func`), hold +0.024 ns (fast, `func`) | sign-off `slack`, run 59 |
| Flat setup / hold, top with four tiles | 0 ns | setup +0.054 ns (slow, `func`), +0.922 ns on paths across the tile boundary; hold +0.028 ns (fast, `func`) | `make flat-timing-compact`, runs 59 and 57 |
| Channels between tiles | at most 40 um | 39.84 um across, 39.90 um up | `check_channels` and sign-off `placement`, run 59 |
| Top cells over the free area above the cluster | none (reported) | 46.9% at the floorplan, 61.0% on the final database; no cell in the columns | `make check-utilization-compact`, run 59 |
| SRAM and tile clock offsets, slow corner | 0.50 +/- 0.15 ns; tile insertion +/- 0.15 ns | SRAM 0.513 ns; tile 1.979 ns against the tile's 1.952 ns | `make check-clocks-top` on the derivative, run 59 |
| Register clock skew, each corner | at most 0.50 ns | `clk_map` 0.446 ns (slow), 0.289 ns (typical), 0.218 ns (fast); `hclk` 0.329 ns (slow) | same |
| Clock-pin slew, every tree pin, each corner | at most 150 ps | 145.8 ps (slow), 99.0 ps (typical), 91.7 ps (fast), none over | same |
| Static IR drop, top | 1.5% per rail | VDD 0.082% (0.98 mV), VSS 0.081% (0.97 mV), each tile counted at the 15.27 mW of its run | sign-off `ir`, run 59 |
| DRC and LVS (kit decks) | no error | both pass, DRC with the main rules and the density deck on the filled layout, LVS with the tiles inside (12 of 12 items) | sign-off `drc` and `lvs`, run 59 |
| Scan chains shift every bit | every chain | 12 chains, 13,212 flops, every bit shifts on the final netlists | `make scan-shift-top` on the derivative, run 59 |
| No unknown control output after reset (four-state) | none | none (10 of 10 outputs known), on the RTL that both outlines share | `make four-state`, run 59 |
| Mutants and coverage | 26 of 30 and 14 of 20; 90% | sign-off `mutants` 2 of 2 items and `coverage` 99.6% lines and 99.1% branches, on the RTL of release 1.0 | run 59 |

## Release 1.0

Release 1.0 is the design at commit `3c84127`, from which the build of
record (runs 51 and 52) was made. The commits after it change only
documents, records and pictures. Every stage of that build is therefore
current at the release. With no row in `signoff/pending`, both levels were signed off
again with `signoff run --release` on that build, which applies the release
bars and compares every figure with the record in `runs/signoff.csv`
(run records, section 38).

| Level | Release run | Verdict | Record |
|---|---|---|---|
| `grid_tile` | run 54, on run 51 | SIGNOFF PASS, 30 checks, `record` 17 of 17 | `runs/grid_tile/release_run51.txt` |
| `grid_fuser` | run 55, on run 52 | SIGNOFF PASS, 31 checks, `record` 18 of 18 | `runs/grid_fuser/release_run52.txt` |

The hand-off target is `make handoff`, with `make check-handoff`. It writes
to `build/handoff/` the GDS of `grid_fuser` with its tiles and SRAMs, its
LEF abstract with the antenna areas of its pins, its Liberty at the slow,
typical and fast corners in `func`, the final netlists of both levels, the
SPEF of both levels at the slow and fast corners from sign-off's
extraction, and the SDC of both modes for the top and the tile. The
integration datasheet (`doc/integration.rst`) and the rebank note
(`doc/rebank_note.rst`) give the figures of this build.

Closed at the release: every target in the table above, both levels'
sign-off and release runs, flat timing and every own check. Open: nothing
in `signoff/pending`. The weaknesses listed under the next heading stand,
none of them a sign-off miss.

## Release 1.1

Release 1.1 adds the compact derivative `grid_fuser_compact`: the block of
release 1.0 with the same RTL, testbench, tile and limits in a 1.3:1 outline of
3675.84 x 2827.44 um (10,393,217 um2, 11.0% less than release 1.0), against a
limit of 10,400,000 um2. Only the top's floorplan, pins, grid, clock tree,
routing and last repairs differ. The specification, section 13.3, derives the
outline, and the design review, section 5, holds its review. The derivative's
build of record is runs 57 to 59: a clean clone with an empty build folder,
started at `6293e91` for the tile and `27673a7` for the derivative,
continued from the ECO stage at `f870aa4` and from the trim stage at
`5d7e922`, each time on the same build, whose earlier stages were found
current by their content digests.

| Configuration | Build of record | Verdict |
|---|---|---|
| `grid_tile` | run 51 (release 1.0), and run 57 of the derivative's build, byte-identical to it | SIGNOFF PASS, 29 checks (both runs) |
| `grid_fuser` | runs 51 and 52 (release 1.0), every stage current at the last commit on main at this stop | SIGNOFF PASS, 30 checks; release run PASS |
| `grid_fuser_compact` | run 59, with the tile's run 57 | SIGNOFF PASS, 30 checks; release run PASS (run 61, 31 checks, `record` 18 of 18) |

The derivative's targets are `make signoff-compact` (its run of record, with
`SIGNOFF_RUN_FLAGS=--record`), and `make handoff-compact` with
`make check-handoff-compact` for its hand-off views in
`build/handoff_compact/`, which were written from run 59 and pass their check
(336 and 109 pins). `make signoff` still builds release 1.0: at the last
commit on main at this stop the content digest of each of its 32 stages
equals that of the build of runs 51 and 52 (run records, section 41).

Closed for release 1.1: the outline with its review and trial, the
derivative's flow with its trim stage, make targets and CI checks, its
sign-off and every own check on its final files, flat timing with the four
tiles, its hand-off views and their check, and its release run (run 61,
`runs/grid_fuser_compact/release_run59.txt`). Nothing of release 1.1 is open.
`signoff/pending` holds no row.

## What is closed and what is open

The following items are closed:

- RTL freeze (specification, section 15) with the outlines fixed
- scan chains at both levels with their shift simulation
- the four-state simulation
- both levels from RTL to GDS and through their whole sign-off runs by one
  `make signoff` of a clean clone (runs 51 and 52, SIGNOFF PASS at both
  levels), recorded in `runs/signoff.csv`
- flat timing across both levels
- the tile placed at a density of 0.72, which keeps the combine recurrence of
  each lane compact
- register clock balance in the tree stage of both levels (run records,
  section 35)
- the clock repairs of the top in its tree stage
- the capacitance room of the ECO round for re-routed nets (run records,
  section 37)
- antenna areas in both abstracts
- the density fill in the gds stages
- the hand-off views (`make handoff`) with their own check
- the rebank note and the integration notes
- the own checks of every target that the sign-off command does not measure,
  each with a planted fault
- the compact derivative of release 1.1, signed off with its tile (runs 57 and
  59), with flat timing, its hand-off views and its release run (run 61)

`signoff/pending` holds no row. The release runs of both levels of release
1.0 pass (section Release 1.0), and so does the derivative's (section
Release 1.1).

The top's configuration leaves out the kit's extra rule decks (its maximal
rule set), as a release of over 10,000 cells does, and sign-off prints that
on every run. Two of them, the front-end maximal set and the latchup rules
LU.c and LU.c1, run flat on one thread and had not ended after 170 minutes
on the top of run 26. The other four ended there with no error, and the whole
run of the tile passes all six (run records, sections 23 and 24).

CI (`.ci/run`) passed on a clean clone of `98f68fb` with an empty `HOME` in
8 minutes, and on one of `a40e6e3` in 12 minutes beside the derivative's
sign-off run 59. Later commits change only documents and records. It runs lock, design, bench,
mutants and coverage at the top, the tile flow through global placement, the
early runs of the tile, the top and the compact derivative (on its
synthesized netlist), the derivative's floorplan settings against its outline,
the four-state simulation and the planted faults of the CI checks.

The following weaknesses were found on the way. None of them is a sign-off
miss.

- The setup (+0.027 ns) and hold (+0.016 ns) slacks of the top keep less than
  the ECO round margins of 0.05 ns.
- The worst clock-pin slew of the top, 148.8 ps against 150 ps, is below a
  size-1 clock gate.
- The incremental global route of the ECO stage writes its congestion report
  to a file named `-end_incremental` in the root of the checkout, and in the
  derivative's build to one named `global_route -start_incremental`.
- The derivative's hold slack (+0.024 ns) keeps less than the ECO round
  margin of 0.05 ns, and its setup slack is +0.054 ns.
- The derivative's trim stage repeats the ECO stage's bookkeeping of touched
  nets and its removal of branch buffers, and the tree stage's query of
  register arrivals, because those scripts are inputs of the stages of
  release 1.0 and were left as built (`duplicates` lists both pairs). It judges the clock
  edits that it makes before routing by sign-off's extraction of the nets as
  they were, so their effect is seen only in the next extraction.
- The extra rule decks of the top have not been run to their end.
- The Liberty views of the block hold no derate or clock uncertainty
  (*Greigite-OGF grid fuser integration*, section 9).
- The coupling of the fill is not in any timing figure, since sign-off
  extracts from the database.
- The balance of the tree stage is measured with the clock wire values of that
  stage, which read the spread of the top 0.135 ns narrower than sign-off does
  (run records, section 35).
- Seven mutants survive at the sign-off bars, four in the tile and three at
  the top. Five are equivalent by the reasoning of the run records, section
  25, and two change only what the specification leaves free (crossbar
  sensor order, the walk rate at a nearly full queue).
- The derivative's floorplan stage repeats the netlist, scan and pin steps of
  the released floorplan stage, because that stage is an input of every stage
  of release 1.0 and was left as built.
- In the derivative, the flow SDC's budget on `scan_en` into the `hclk`
  registers misses by up to 0.152 ns on the trim stage's estimate (0.084 ns
  in run 58). Sign-off holds `scan_en` constant in both modes, so it times
  no such path.
- Some comments in the constraints and flow scripts still explain routine
  lines or point at tables of the specification. They were left as built,
  because an edit would make the build of record stale.
- The bank collision check runs in the extra benches and own targets, not in
  the gate simulation of sign-off.

The sign-off limits give 32,000 planned cells for the tile and 30,000 for the
top, twice the requirements' estimates of 16,000 and 15,000. The measured
counts exceed the requirements' estimates, and the specification, section 1,
gives the cause.

## Using the repository

| Command | Result |
|---|---|
| `make ci` | the CI checks: lock, design, bench, mutants and coverage at the top, the tile flow through global placement, the early sign-off runs of the tile, the top and the compact derivative, the four-state simulation, the withdrawn-shape and floorplan checks (the derivative's settings included) and their planted faults |
| `make views-tile` | the tile from RTL to GDS, with its abstract, layout and timing views for the top |
| `make gds-top` | the top from RTL to GDS, after the tile |
| `make signoff` | both levels rebuilt to GDS, `signoff run` at both levels, then every own check (hours, outside CI) |
| `make gds-compact`, `make signoff-compact` | the compact derivative to GDS on the tile, and its whole sign-off with the tile's, its own checks and flat timing (hours, outside CI) |
| `make handoff-compact`, `make check-handoff-compact` | the derivative's hand-off views in `build/handoff_compact/`, and their check |
| `make own-checks`, `make own-check-cases` | the own target checks on the final files, and their planted faults |
| `make handoff`, `make check-handoff` | the hand-off views of both levels in `build/handoff/`, and the check of their pins against the GDS and netlists |
| `make check-latency-netlist` | the latencies on the final netlists of both levels |
| `make collision-rtl`, `make collision-netlist` | the bank collision check on RTL and netlists |
| `make model` | the Murphi models (about 9 minutes, outside CI) |
| `make combine-check` | the exhaustive combine comparison against the reference model |
| `.ci/run` | what CI runs on a clean clone (`make ci`) |

Tools needed: the `signoff` command (the sign-off of the project, in which
only SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout with its Python module, rumur for
`make model`, and the IHP SG13G2 kit in `$PDK_ROOT` with
OpenROAD-flow-scripts' platform files and utilities in `$FLOW_HOME`.
`build/` is not committed, and `make` rebuilds all results from the checkout.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: clocks, resets, formats, walk, combine, scroll, partition pipeline, registers, floorplan, clock trees, RTL freeze |
| `doc/interface.rst` | the port and register view, with the outcome wherever requests meet |
| `doc/design_review.rst` | both reviews of the architecture and the review of the compact floorplan, with fixes and the runs that cover them |
| `doc/rebank_note.rst` | the memory rebank, its cost and the measured latencies against the limits |
| `doc/integration.rst` | the integration datasheet: outline, pins, supplies, clocks, resets, budgets, scan, flat timing, antenna data |
| `flow/README.rst` | the flow stages, floorplan derivation, grid and flow checks |
| `model/murphi/README.rst` | the Murphi models, their findings and what they leave out |
| `runs/README.rst` | the table of runs and the record of each run that decided something |
