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
outline of 3675.84 x 2827.44 um (10,393,217 um2, 11.0% below the released
outline), with only the top's floorplan, pins, grid, clock tree, routing and
last repairs changed.

![Routed top of run 66: the tile cluster in the south, the top's strip along the north edge](runs/grid_fuser_routed.png)

The current design is release 1.2, whose RTL keeps the coarse map continuous
where a world coordinate wraps from 0x7FFF to 0x8000 (*Greigite-OGF grid
fuser interface*, section 4). Both tops and the tile were built again from
that RTL by `make`, on a machine with an empty build folder, and each was
taken through its whole sign-off run:

- the tile (run 62) gives **SIGNOFF PASS** on all 29 checks, DRC with every
  rule deck of the kit and LVS among them;
- the top `grid_fuser` (run 66) gives **SIGNOFF PASS** on 30 checks, DRC with
  the main rules and the density deck on the filled layout, LVS with the
  tiles inside and `levels` over the tile's run among them;
- the compact derivative (run 68) gives **SIGNOFF PASS** on 30 checks, with the tile of run 62.

Flat timing across both levels and every own check on the final files
pass for both tops (runs 66 and 68).

## Targets and measured results, `grid_fuser`

Every figure below comes from the build of release 1.2 on a machine with an
empty build folder: `make views-tile signoff-tile` at `5d4c1bb` (run 62),
`make gds-top` at `5d4c1bb` and, in the same build, from its trim stage at
`45ef434`, then `make -k -o signoff-tile signoff-top own-signoff-checks
flat-timing-of-record SIGNOFF_RUN_FLAGS=--record` (run 66; run records,
section 42), unless its row names another run. The sign-off figures of both
runs are recorded in `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained fine updates per cycle, workload | at least 6 | 6.573 (the top's bench, which both runs use) | top sign-off, bench, run 66 |
| Query latency, request pin to response pin, no contention | at most 7 cycles | 6 cycles (bench); 6 on the RTL and on the final netlists of both levels (`check_latency`, block pins) | run 66 (bench); `make check-latency`, `make check-latency-netlist` in run 66 |
| Update latency, tile port to SRAM write, no contention | at most 10 cycles | 9 edges in both lanes, on the RTL and on the final netlists | `make check-latency`, `make check-latency-netlist`, runs 62 and 66 |
| Same-word forwarding into the combine input | within one cycle | 1 cycle, no stall at distance 2; one stall cycle at distance 1, on the RTL and on the final netlists | same |
| Coarse map across the 0x7FFF/0x8000 line | continuous, as the fine map | rays, hit beats and a -30 cell move across the line on both axes give the masses and clears of a continuous map (bench test `coarse_wrap`, which fails on the RTL of releases 1.0 and 1.1) | top sign-off, bench, run 66 |
| Withdrawn RM_IHPSG13_2P_1024x32_c2_bm_bist | 0 at every level | 0 in the synthesized and final netlists of both levels and in sign-off's layout netlists | `check_withdrawn`, runs 62 and 66 |
| Tile setup / hold, every corner and mode, extracted, 5% OCV | 0 ns | setup +0.154 ns (slow, `func`), hold +0.046 ns (fast, `func`) | tile sign-off, run 62 |
| Top setup / hold, every corner and mode | 0 ns | setup +0.089 ns (slow, `func`), hold +0.047 ns (fast, `func`) | top sign-off, run 66 |
| Flat setup / hold, top with four tiles | 0 ns | setup +0.089 ns (slow, `func`), +0.895 ns on paths across the tile boundary; hold +0.046 ns (fast, `func`) | `make flat-timing`, runs 66 and 62 |
| Tile outline | 1.5:1, 52% starting utilization | 1610.40 x 1073.52 um, fixed at RTL freeze; 52.2% with run 62's cells | `make check-utilization-tile`, run 66 |
| Block outline | 1.3:1 | 3897.12 x 2997.54 um (1.30:1) | top floorplan, run 66 |
| Channels between tiles | at most 40 um | 39.84 um across, 39.90 um up | `check_channels`, run 66 |
| SRAM clock offset, slow corner | 0.50 +/- 0.15 ns | tile 0.547 ns; top 0.492 ns | `make check-clocks-tile`, `make check-clocks-top`, run 66 (tile of run 62) |
| Tile clock offset at the top, slow corner | tile insertion +/- 0.15 ns | 2.031 ns against the tile's insertion of 1.952 ns | `make check-clocks-top`, run 66 |
| Register clock skew, each corner | at most 0.50 ns | tile 0.299 ns (slow), 0.191 ns (typical), 0.130 ns (fast); top `clk_map` 0.351 ns (slow), 0.234 ns (typical), 0.154 ns (fast), `hclk` 0.144 ns (slow) | same |
| Clock-pin slew, every tree pin, each corner | at most 150 ps | tile 144.9 ps at the slow corner, none over; top 137.6 ps at the slow corner, none over | same |
| Static IR drop | 3% per rail (1.5% per level) | tile VSS 0.055% (0.655 mV), VDD 0.050% (0.604 mV); top VSS 0.051% (0.617 mV), VDD 0.054% (0.644 mV) | sign-off `ir`, runs 62 and 66 |
| DRC and LVS (kit decks) | no error | tile: both pass, every rule deck with the fill; top: both pass, DRC with the main rules and the density deck on the filled layout, LVS with the tiles inside (12 of 12 items); the extra rules left out, see below | sign-off `drc` and `lvs`, runs 62 and 66 |
| Scan chains shift every bit | every chain | tile: chains of 600 and 599 flops; top: 12 chains, 13,212 flops; every bit shifts on the final netlists | `make scan-shift-tile`, `make scan-shift-top`, run 66 |
| No unknown control output after reset (four-state) | none | none (10 of 10 outputs known) | `make four-state`, run 66 |
| Mutants caught | 26 of 30 and 14 of 20 | tile 28 of 30 and 18 of 20; top 28 of 30 and 19 of 20; survivors with their reasons in the run records, section 25 | runs 62 and 66 |
| Coverage | 90% lines and branches | tile 100.0% lines and 99.1% branches; top 99.6% lines and 99.1% branches | runs 62 and 66 |
| Tile cells (estimate 16,000) | 48,000 logic cells (1.5 times the 32,000 of the sign-off limits) | 23,439 logic cells, the count that `size` reads (buffers and ties aside), of 25,260 synthesized | run 62 (`size`) |
| Top cells (estimate 15,000) | 45,000 logic cells (1.5 times the 30,000 of the sign-off limits) | 39,499 logic cells, the count that `size` reads (buffers and ties aside), of 48,272 synthesized | run 66 (`size`) |
| Density, kit rules | within the kit's limits | the top passes the density deck on its filled layout | sign-off `drc`, run 66 (the tile's configuration leaves density to the top) |

## Targets and measured results, compact derivative

The derivative `grid_fuser_compact` was built in the same build folder as
release 1.2's top: `make gds-compact` at `5d4c1bb` (run 64), continued from
its trim stage at `45ef434` (run 67) and from its SRAM branch and hold
stages at `255c616`, then `make -k -o signoff-tile signoff-compact-top
own-signoff-checks-compact flat-timing-compact SIGNOFF_RUN_FLAGS=--record`
(run 68; run records, section 42). Its tile is run 62, so the tile's rows of
the table above hold for it. Its sign-off figures are recorded in
`runs/signoff.csv` under `grid_fuser_compact`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outline | 1.3:1, at most 10,400,000 um2 | 3675.84 x 2827.44 um, 10,393,217 um2 (1.3001:1) | sign-off `goals` and `make check-floorplan-compact`, run 68 |
| Sustained fine updates per cycle, workload | at least 6 | 6.573 (the same bench on the RTL, and on its synthesized and final netlists in `gatesim`) | sign-off bench, run 68 |
| Query latency, request pin to response pin, no contention | at most 7 cycles | 6 cycles (bench); 6 on the final netlists of the derivative with four copies of the tile's (`check_latency`, block pins) | run 68 |
| Update latency, tile port to SRAM write, no contention | at most 10 cycles | 9 edges in both lanes on the final netlists | `make check-latency-netlist`, run 68 |
| Same-word forwarding into the combine input | within one cycle | 1 cycle, no stall at distance 2, on the final netlists | same |
| Coarse map across the 0x7FFF/0x8000 line | continuous, as the fine map | as for `grid_fuser` (bench test `coarse_wrap`) | sign-off bench, run 68 |
| Withdrawn RM_IHPSG13_2P_1024x32_c2_bm_bist | 0 at every level | 0 in the synthesized, final and sign-off layout netlists | `check_withdrawn`, run 68 |
| Top setup / hold, every corner and mode, extracted, 5% OCV | 0 ns | setup +0.014 ns (slow, `func`), hold +0.036 ns (fast, `func`) | sign-off `slack`, run 68 |
| Flat setup / hold, top with four tiles | 0 ns | setup +0.014 ns (slow, `func`), +0.653 ns on paths across the tile boundary; hold +0.036 ns (fast, `func`) | `make flat-timing-compact`, runs 68 and 62 |
| Channels between tiles | at most 40 um | 39.84 um across, 39.90 um up | `check_channels` and sign-off `placement`, run 68 |
| Top cells over the free area above the cluster | none (reported) | 46.9% at the floorplan, 62.7% on the final database; no cell in the columns, 12 cells (483 um2) in the channels between the tiles | `make check-utilization-compact`, run 68 |
| SRAM and tile clock offsets, slow corner | 0.50 +/- 0.15 ns; tile insertion +/- 0.15 ns | SRAM 0.524 ns; tile 2.035 ns against the tile's 1.952 ns | `make check-clocks-top` on the derivative, run 68 |
| Register clock skew, each corner | at most 0.50 ns | `clk_map` 0.436 ns (slow), 0.270 ns (typical), 0.202 ns (fast); `hclk` 0.279 ns (slow) | same |
| Clock-pin slew, every tree pin, each corner | at most 150 ps | 137.4 ps (slow), 100.5 ps (typical), 91.6 ps (fast), none over | same |
| Static IR drop, top | 1.5% per rail | VDD 0.083% (1.00 mV), VSS 0.061% (0.73 mV), each tile counted at the 15.27 mW of its run | sign-off `ir`, run 68 |
| DRC and LVS (kit decks) | no error | both pass, DRC with the main rules and the density deck on the filled layout, LVS with the tiles inside (12 of 12 items) | sign-off `drc` and `lvs`, run 68 |
| Scan chains shift every bit | every chain | 12 chains, 13,212 flops, every bit shifts on the final netlists | `make scan-shift-top` on the derivative, run 68 |
| No unknown control output after reset (four-state) | none | none (10 of 10 outputs known), on the RTL that both outlines share | `make four-state`, run 68 |
| Mutants and coverage | 26 of 30 and 14 of 20; 90% | sign-off `mutants` 2 of 2 items and `coverage` 99.6% lines and 99.1% branches | run 68 |

## Releases

| Release | Commit | Contents | Sign-off |
|---|---|---|---|
| 1.0 | `3c84127` | the block in its released outline | tile run 51 and top run 52, release runs 54 and 55 |
| 1.1 | `c590ea1` | release 1.0 and the compact derivative | derivative run 59, release run 61 |
| 1.2 | the commit of this README | both outlines with a coarse map that stays continuous where a world coordinate wraps | tile run 62, top run 66, derivative run 68 |

Releases 1.0 and 1.1 hold a fault that release 1.2 mends. Their coarse
map takes coarse differences as 15- and 16-bit values, so once the vehicle
has crossed the line where a world coordinate wraps from 0x7FFF to 0x8000,
3.3 km from where `map_rst_n` was released, coarse cells beyond the line read
unknown, hit beats across it write cells that their rays never cross, and a
move back across it clears the whole coarse map. Their layouts and views are
superseded by release 1.2's.

### Release 1.2

Release 1.2 was built from its RTL by the flow and not patched. The RTL
change is at the top only, and the tile was rebuilt from unchanged files on
a new machine. The commits at which each part of the build was made are
given below. Later commits change no input of those stages but a comment of
the trim stage's script, with which both trim stages were run again and gave
byte-identical databases, so `make` finds each stage current at the commit
of this README (run records, section 42).

| Level | Stages | Commit |
|---|---|---|
| `grid_tile` | every stage, views included | `5d4c1bb` |
| `grid_fuser` | synthesis to the ECO round | `5d4c1bb` |
| `grid_fuser` | trim stage, final, stream and fill | `45ef434` |
| `grid_fuser_compact` | synthesis to the second ECO round | `5d4c1bb` |
| `grid_fuser_compact` | trim stage | `45ef434` |
| `grid_fuser_compact` | SRAM branch and hold stages, final, stream and fill | `255c616` |

Every ECO script in the tree is a stage of this build: `flow/eco.tcl` for
the ECO rounds, `flow/eco_trim.tcl` for the trim stage of both tops, and
`flow/eco_sram.tcl` and `flow/eco_hold.tcl` for the derivative's last two
stages. No script or patch of an earlier ECO or metal change stands outside
the build.

With no row in `signoff/pending`, each level was signed off again with
`signoff run --release` on its run of record, which applies the release bars
and compares every figure with the record in `runs/signoff.csv` (run
records, section 42).

| Level | Release run | Verdict | Record |
|---|---|---|---|
| `grid_tile` | run 71, on run 62 | SIGNOFF PASS, 30 checks, `record` 17 of 17 | `runs/grid_tile/release_run62.txt` |
| `grid_fuser` | run 69, on run 66 | SIGNOFF PASS, 31 checks, `record` 18 of 18 | `runs/grid_fuser/release_run66.txt` |
| `grid_fuser_compact` | run 70, on run 68 | SIGNOFF PASS, 31 checks, `record` 18 of 18 | `runs/grid_fuser_compact/release_run68.txt` |

The hand-off target is `make handoff`, with `make check-handoff`. It writes
to `build/handoff/` the GDS of `grid_fuser` with its tiles and SRAMs, its
LEF abstract with the antenna areas of its pins, its Liberty at the slow,
typical and fast corners in `func`, the final netlists of both levels, the
SPEF of both levels at the slow and fast corners from sign-off's
extraction, and the SDC of both modes for the top and the tile. Written from
run 66, the views pass their check (336 and 109 pins) and the planted
faults of `make check-cases-handoff` are each found. `make handoff-compact`
and `make check-handoff-compact` do the same for the derivative in
`build/handoff_compact/` (written from run 68, 336 and 109 pins, no miss). The integration datasheet
(`doc/integration.rst`) and the rebank note (`doc/rebank_note.rst`) give the
figures of release 1.2.

## What is closed and what is open

The following items are closed:

- RTL freeze (specification, section 15) with the outlines fixed
- the coarse map across the wrap of world coordinates, with its bench test
  `coarse_wrap`, which fails on the RTL of releases 1.0 and 1.1
- scan chains at both levels with their shift simulation
- the four-state simulation
- both levels of release 1.2 from RTL to GDS by `make` from an empty build
  folder and through their whole sign-off runs (runs 62 and 66, SIGNOFF PASS
  at both levels), recorded in `runs/signoff.csv`
- flat timing across both levels
- the tile placed at a density of 0.72, which keeps the combine recurrence of
  each lane compact
- register clock balance in the tree stage of both levels (run records,
  section 35)
- the clock repairs of the top in its tree stage, and the trim stage after
  the ECO round at both tops
- the capacitance room of the ECO round for re-routed nets (run records,
  section 37)
- antenna areas in both abstracts
- the density fill in the gds stages
- the hand-off views (`make handoff`) with their own check
- the rebank note and the integration notes
- the own checks of every target that the sign-off command does not measure,
  each with a planted fault
- the compact derivative in release 1.2, through its trim, SRAM branch and
  hold stages, signed off with the tile (runs 68 and 62), with flat timing,
  every own check and its hand-off views

`signoff/pending` holds no row.

The top's configuration leaves out the kit's extra rule decks (its maximal
rule set), as a release of over 10,000 cells does, and sign-off prints that
on every run. Two of them, the front-end maximal set and the latchup rules
LU.c and LU.c1, run flat on one thread and had not ended after 170 minutes
on the top of run 26. The other four ended there with no error, and the whole
run of the tile passes all six (run records, sections 23 and 24).

CI (`.ci/run`) passed on a clean clone of `be5d368` with an empty `HOME` in
6 minutes, beside the release runs; later commits change only documents and
records. It runs lock, design, bench, mutants and coverage at the top, the
tile flow through global placement, the early runs of the tile, the top and
the compact derivative (on its synthesized netlist), the derivative's
floorplan settings against its outline, the four-state simulation and the
planted faults of the CI checks.

The following weaknesses were found on the way. None of them is a sign-off
miss.

- The top's hold slack (+0.047 ns) keeps less than the ECO round margin of
  0.05 ns, and its setup slack is +0.089 ns.
- The tile's worst clock-pin slew, 144.9 ps against 150 ps, is below a
  size-1 clock gate of its query queue. The tile has no trim stage, and its
  build was left as it is.
- The incremental global route of the ECO stages writes its congestion
  reports to files named `-end_incremental` and
  `global_route -start_incremental` in the root of the checkout, which
  `.gitignore` lists.
- The derivative's setup (+0.014 ns) and hold (+0.036 ns) slacks keep less
  than the ECO round margins of 0.05 ns.
- The trim, SRAM branch and hold stages repeat the ECO stage's bookkeeping
  of touched nets and each other's legalization and routing steps, and the
  trim and SRAM branch stages the ECO stage's removal of branch buffers,
  because those scripts are inputs of stages of record and were left as
  built (`duplicates` lists the pairs). The trim and SRAM branch stages
  judge the clock edits that they make by sign-off's extraction of the nets
  as they were, so their effect is seen only in the next extraction.
- Two sign-off runs of a top beside the own checks of another do not fit in
  the machine's 48 GB: run 67's sign-off was killed by the out-of-memory
  handler. The tops are signed off one at a time.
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
  of the released top and was left as built.
- In the derivative, the flow SDC's budget on `scan_en` into the `hclk`
  registers misses by up to 0.082 ns on the estimate of its last stages.
  Sign-off holds `scan_en` constant in both modes, so it times no such path.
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
