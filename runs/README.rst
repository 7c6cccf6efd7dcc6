=====================================
Greigite-OGF run records
=====================================

1 Runs
======

Every run that decided something is listed below, failed ones too. Timing is
at the slow corner for setup and the worse corner for hold, with 5% derates
and the SDC's uncertainties. Placement runs use estimated parasitics and ideal
clocks. Sign-off runs use the sign-off command's extraction at each corner.
Overflow is the global router's, and the DRC count is the detailed router's
final count, or the kit deck's where it ran. Area is the standard-cell area at
the floorplan (synthesis for runs 1 to 5).

=== ======= ============= ============== ====== ======== ======= ======== ========= ============
No  Level   Stage reached Netlist        WNS ns TNS ns   Hold ns Overflow DRC count Area um2
=== ======= ============= ============== ====== ======== ======= ======== ========= ============
1   tile    placement     generic ABC    -4.296 -263.61  -0.189  n/a      n/a       233,971
2   tile    placement     no generic ABC -1.006 -71.25   -0.326  n/a      n/a       247,345
3   top     placement     no generic ABC -0.254 -0.46    -0.433  n/a      n/a       784,588
4   tile    placement     write register -1.136 -77.92   -0.516  n/a      n/a       253,220
5   top     placement     write register -0.055 -0.06    -0.442  n/a      n/a       782,794
6   tile    sign-off      write register -1.341 -97.38   met     0        0         251,610
7   tile    placement     combine fix    -0.055 -0.20    -0.535  n/a      n/a       262,941
8   tile    sign-off      RTL freeze     -0.473 -17.01   -0.024  0        0         262,941
9   top     GDS           RTL freeze     -1.817 -13.65   -0.163  0        0         814,724
10  tile    tree          RTL freeze     -0.551 -32.66   0.050   n/a      n/a       262,941
11  tile    global route  output load    -1.190 -185.04  0.099   n/a      n/a       262,941
12  tile    sign-off      run 8, ECO     -0.379 -7.81    0.046   0        0         262,941
13  top     sign-off      scan gated     -0.374 -16.15   0.050   0        0         815,112
14  tile    sign-off      run 8, ECO     -0.115 -1.28    0.046   0        0         262,941
15  tile    sign-off      run 8, ECO     -0.171 -1.87    0.053   0        0         262,941
17  tile    sign-off      make rebuild   -0.084 -0.52    0.042   0        0         262,941
18  top     ECO, stopped  run 13 routed  -0.259 -8.46    0.050   n/a      n/a       815,112
19  tile    sign-off      run 17 routed  -0.102 -0.57    0.048   0        0         262,941
20  top     sign-off      run 13 routed  0.129  0.00     0.027   0        0         815,112
21  tile    sign-off      run 19 routed  -0.080 -0.31    0.051   0        0         262,941
22  tile    sign-off      run 17 routed  -0.058 -0.29    0.051   0        0         262,941
23  tile    sign-off      run 17 routed  -0.052 -0.19    0.054   0        0         262,941
24  tile    sign-off      run 17 routed  -0.064 -0.42    0.053   0        0         262,941
=== ======= ============= ============== ====== ======== ======= ======== ========= ============

Runs 10 and 11 estimate wires as sign-off extracts them (section 13). Runs
12, 14 and 15 are run 8's routed tile taken through three versions of the
ECO stage (section 14); run 15 was timed by sign-off's ``slack`` check
alone. Run 16 kept only the buffers whose endpoint gained and was judged by
its own estimate, before routing. Run 17 is the tile as ``make`` builds it
from an empty build folder (section 17). Run 13 is the top with the gated
scan outputs (section 16); its sign-off run left out ``drc`` and ``lvs``,
and its DRC count is the detailed router's. Runs 19 and 21 to 24 take run
17's routed tile through versions of the two-round ECO stage (section 18),
and runs 19, 21, 22 and 24 were timed by sign-off's ``parasitics`` and
``slack`` checks alone. Run 18 took run 13's routed top through the old ECO
stage and was stopped in detailed routing, so its figures are the stage's
own estimate. Run 20 takes run 13's routed top through both rounds (section
19); its whole sign-off run had not ended its DRC (section 21), so its DRC
count is the detailed router's. Run 23 is the tile of record and run 20 the
top of record.

The function runs are listed below.

=== ================================================ ======================================================
No  Run                                              Result
=== ================================================ ======================================================
F1  bench, twelve runs, on the RTL                   16 of 16 items, updates_per_cycle 6.573, latency 6
F2  mutants, first try                               no mutant drawn: workload failed on the Yosys view
F3  mutants, after the coarse byte fix               bars met, five survivors noted (section 4)
F6  mutants, after two new bench checks              28 of 30 and 19 of 20 caught, three survivors
F4  lane pipeline and coarse lane models             10 of 10 runs pass after two rules were added
F5  exhaustive combine, fine and coarse              0 mismatches
=== ================================================ ======================================================

2 Tile placement (runs 1 and 2)
===============================

The first placed tile missed setup by 4.3 ns. The worst path ran from the
combine's first-stage register through the reciprocal multiply and the limit
into the bank's write register, in 60 stages.

::

   [INFO FLW-0060] corner  setup_wns    setup_tns   hold_wns     hold_tns
   [INFO FLW-0060] slow       -4.296     -263.605     -0.189       -1.719

Two causes were found. The generic ABC pass inside Yosys's ``synth`` mapped the
multiplier as slow logic and took twenty minutes, so synthesis now runs with
``-noabc`` and a delay-driven ABC script at the clock period. The combine was
also split again, so that the first stage ends at a one-hot table index and
the table look-up moves to the second stage. Run 2 then missed by 1.0 ns on
the same path: about 3.6 ns of it is repeaters carrying the result from the
lanes in the middle band to the bank register in a corner.

The result register was then kept in the lane and a write register added
beside each bank, so the bank samples the write 9 edges after the port
instead of 8 (limit 10), with one more forwarding source. Run 4 shows that
the wire was not the whole cause: the placer now keeps the result register
beside the combine, but the second combine stage alone arrives at 9.0 ns in
70 stages.

::

   [INFO FLW-0060] corner  setup_wns    setup_tns   hold_wns     hold_tns
   [INFO FLW-0060] slow       -1.136      -77.915     -0.516      -34.957

=================================== ========= =========
Figure (tile, slow corner)          Run 2     Run 4
=================================== ========= =========
Setup WNS                           -1.006 ns -1.136 ns
Setup TNS                           -71.25 ns -77.92 ns
Write latency, port to SRAM         8 edges   9 edges
Flops                               1,005     1,157
=================================== ========= =========

The miss stays open. Before synthesis the stage read 7.1 ns at the slow
corner. Placement adds about 2 ns through scan flops, derates and wire load.
A third combine stage would meet timing but break the specification's
forwarding limit of one cycle, so the next attempt is a faster reciprocal
product, for example the table look-up moved fully into stage 1 with the
multiplier split into partial products there.

3 Top placement (run 3)
=======================

The top met the placement aim at -0.254 ns. Its worst path starts at the
``query_req_valid`` input (5.5 ns of input delay) and ends at the scroll
controller's state and ``query_req_ready`` through ``query_idle``, which the
router masks with the request accepted on the same edge. The first top run
also showed 27,274 supply pins of repair buffers and tie cells left
unconnected, which ``check_power_grid`` alone did not catch. The flow now runs
``global_connect`` after every repair and counts unconnected supply pins.

4 Mutants (runs F2 and F3)
==========================

The mutation check simulates the RTL as Yosys writes it back. The workload run
failed there before any mutant was drawn:

::

   BENCH FAIL test=workload seed=1 map_cycle=8887 ... query bc9c accepted at
   map cycle 8880: coarse (49, 9) read 0000, expected final value {00a0}

The coarse lane wrote its result byte with a variable part-select on the left
of an assignment. Yosys writes that back as a select with a negative offset,
which Verilator 5.046 reads as byte 0, so every coarse update to bytes 1 to 3
was written as 0 in that view. The RTL was correct. The select is now made of
constant part-selects chosen by comparison, and all twelve runs pass on both
views with an unchanged workload summary. The next mutation run met both bars.
Five mutants survived that run. The bench then gained two checks from the
interface document: every map port must be not ready 0.5 ns after
``map_rst_n`` falls, and held queries to two cells of one tile, each written by
one sensor only, are swept over every delay. The next run
(``--only design,bench,mutants``) caught 28 of 30 over all modules and 19 of
20 in control logic. The table below gives each survivor and its state.

=========================================================================== ======= ==================================================
Survivor                                                                    Draw    State
=========================================================================== ======= ==================================================
``u_crossbar.g_tile[2].u_lanes.prefer`` stuck at 1                          all     survives: changes only the order between sensors,
                                                                                    which the specification leaves free
clock-gate test enable stuck at 1 (rasterizer 1, gate c)                    all     survives: the stage reloads the same values, no
                                                                                    effect at the ports
``u_tile1.u_query_queue.read_ptr[1]`` inverted                              all     caught by the hazard run
``u_scroll.ego_ready`` never reset                                          control caught by the reset_map run
``g_raster[0].u_rasterizer.walk_continue`` stuck at 1 in ``advance``        control survives: one cycle of walk timing when a
                                                                                    queue is one entry from full
=========================================================================== ======= ==================================================

The two timing-only survivors would need a stated fairness or walk-rate rule
before a test could catch them.

5 Models (run F4)
=================

The Murphi models of the lane pipeline found two faults in the rules as first
written. A clear accepted beside an update still in the port could land first
and be overwritten, and a younger update in one lane could overtake an older
update to the same cell still in the other lane's skid buffer. Both rules are
now in the specification (sections 8.3 and 8.4), and the RTL follows them.
The records are in the models' own document.

6 Combine speed-up (run 7)
==========================

The second combine stage was rebuilt without a third stage. The reciprocal
table now holds each entry as six radix-8 digits, so each product has six
rows and three adder levels instead of nine and four. The limit of 251 is
worked out for all four carry pairs from the low product bits in parallel,
and the carries pick one result at the end. In the first stage the leading
one is found from the normalizer's two partial-sum rows beside its final
adder, and the one-hot index halves are decoded before the shift. Placement
in run 7 gave the figures below.

=================================== ========== ==========
Figure (tile, slow corner, placed)  Run 4      Run 7
=================================== ========== ==========
Setup WNS                           -1.136 ns  -0.055 ns
Setup TNS                           -77.92 ns  -0.20 ns
Second-stage worst arrival          9.022 ns   7.855 ns
First-stage worst arrival           8.563 ns   7.912 ns
Logic cells                         21,378     22,336
Flops                               1,157      1,199
=================================== ========== ==========

The exhaustive comparison (``make combine-check``) gave 2,089,156,608 fine
and 30,720 coarse combinations with no mismatch, the bench passed 16 of 16
items with ``updates_per_cycle`` 6.573, and the mutation check caught 27 of
30 and 19 of 20. One new survivor sits in the index window decoder, which
acts only for normalizers below 32 that the bench never produces. The
exhaustive comparison covers it. The first stage now binds, through the
forwarding select's fan-out to the operand and the leading-one select.

7 First routed tile (run 6)
===========================

The netlist of run 4 was taken through the new clock tree, routing, fill and
stream stages to find the faults of the flow before the final netlist. The
tree met hold at both corners after repair (0.201 ns slow, 0.037 ns fast).
Global routing had no overflow. Detailed routing went from 1,420 violations
after the first pass to none, and one round of antenna repair cleared four
nets. A sign-off run of that layout (``signoff run`` on a copy of the tile
configuration) passed placement, grid, macros, routing, antenna, LVS,
clocks, sdc, constrained and exceptions, and found the faults below.

================================================================ =====================================================
Finding                                                          Fix
================================================================ =====================================================
``port_buffers``: 91 ports meet logic with no buffer between     ``buffer_ports`` after placement
SRAM ``B_DIN[31]`` slew 0.679 ns (limit 0.595), two ``A_DOUT``   repair with 20% slew and capacitance margins
loads 70.0 and 67.9 fF (limit 64)
bench does not build at tile level (no table macro model)        the table SRAM named in the tile configuration
``unread_input`` ``clr_index[0]``                                 listed with its reason (the tile's own parity bit)
GDS merge: eight SRAM bit-cell kit cells empty                   allowed by name, since the kit's layouts leave them empty
================================================================ =====================================================

The SRAM clock branch of this run was one buffer feeding a trunk to the four
corners, and its slew reached 366 ps at the slow corner. The branch now gets
repeaters every 250 um. With those it arrived 0.30 ns ahead of the
registers instead of 0.5 ns, so the clock tree script now adds buffers in
front of the register tree roots as well as in front of a branch.

8 Routed tile (run 8)
=====================

The frozen tile went from placement to GDS with the stages of section 7
fixed. The clock tree script added five buffers in front of the register
tree before the SRAM branch led by 0.54 ns, and hold was met at both corners
after the tree. Global routing had no overflow, detailed routing ended with no
violation after 27 minutes on six threads, and no antenna violation was left.

::

   [INFO FLW-0081] round 5, sram: registers 1.901 ns, branch 1.358 ns, offset 0.543 ns
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0060] slow       -0.229       -1.885     -0.037       -0.053

The whole sign-off run (``signoff run signoff/grid_tile.toml``) passed every
check of function, logic, layout and LVS except timing. Its setup slack at
the slow corner, with 12% more capacitance than the flow's nominal
extraction, is -0.473 ns over 107 endpoints, all in lane 1 from the
forwarding select ``s5_fwd2[0]``, whose fan-out to the combine operand is
buffered in four levels. One SRAM write-data pin misses hold by 24 ps at the
slow corner. The table below compares the stages.

============================= ========= ========= ========= ============ ===========
Figure (tile)                 Placed    Tree      Global    Final (flow) Sign-off
============================= ========= ========= ========= ============ ===========
Setup WNS, slow               -0.055 ns -0.090 ns -0.593 ns -0.229 ns    -0.473 ns
Setup TNS, slow               -0.20 ns  -0.21 ns  -61.88 ns -1.89 ns     -17.01 ns
Hold WNS, worse corner        -0.535 ns 0.048 ns  0.050 ns  -0.037 ns    -0.024 ns
============================= ========= ========= ========= ============ ===========

The own checks on the routed tile passed: register skew 0.332 ns at the slow
corner (limit 0.5 ns), SRAM clock offset 0.607 ns (0.5 +/- 0.15 ns), worst
clock-pin slew 128.8 ps at the slow corner, both scan chains (600 and 599
flops) shift every bit, utilization 51.8% at the floorplan, and no instance
of the withdrawn SRAM in the final netlist.

9 Repair on the routed tile (failed)
====================================

A repair stage on the routed database was tried for the last setup and hold
misses. With an incremental global route open, ``repair_timing`` stopped on
a net whose routes it could not follow, also after a fresh global route:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_39778_/Y'
   and net '_08964_' at grid (558000, 702000): found route to 1 pins, expected 2

Without the incremental route, working from the extracted wires, the resizer
crashed (signal 11) in its first setup pass. The stage was taken out of the
flow, and the misses stand in the pending list. The next attempt is in the
RTL: one copy of the forwarding select register for each operand byte, so
that no select drives more than about 16 loads.

10 Routed top (run 9)
=====================

The frozen top was placed with the routed tile's views and met setup at
placement (+0.053 ns), because the query request pins no longer reach the
scroll controller. Its hold misses at placement (-0.447 ns at the sensor
model table inputs) were repaired after the tree.

The first clock tree left the tile clock pins on the register tree. The tree
builder then balanced them by the tiles' insertion delay, 1.754 ns, by
delaying every register of the top to a mean of 5.3 ns. On a branch of its
own with ``sg13g2_buf_8`` repeaters every 250 um, the tile branch arrived at
2.73 ns, and the loop raised the register trees to 4.7 ns to make up for it.
With ``sg13g2_buf_16`` repeaters every 400 um the branch arrived at 2.47 ns.
The register trees were then capped at five delay buffers (3.41 ns), which
leaves the tiles' registers 0.8 ns behind the top's, and the SRAM branch
ended 0.789 ns ahead after the loop's last round.

::

   [INFO FLW-0081] round 20, sram: registers 3.411 ns, branch 2.623 ns, offset 0.789 ns
   [INFO FLW-0081] round 20, tiles: registers 3.411 ns, branch 2.466 ns, offset 0.945 ns

Hold repair after global routing found 343 endpoints, most of them tile
inputs at up to -0.87 ns, and made no progress in 20 minutes on its single
thread, so repair at global route was switched off at the top. Global
routing had no overflow. Detailed routing reached no violation, and the
antenna rounds took 9 nets and then 1, and one net was left after the third
round. The figures below are the flow's own, with estimated wires and, for the
final database, its nominal extraction.

============================= =========== =========== =========== ===========
Figure (top)                  Placed      Tree        Global      Final
============================= =========== =========== =========== ===========
Setup WNS, slow               +0.053 ns   -0.528 ns   -1.750 ns   -1.817 ns
Setup TNS, slow               0.00 ns     -0.75 ns    -49.63 ns   -13.65 ns
Hold WNS, worse corner        -0.447 ns   +0.043 ns   -0.818 ns   -0.163 ns
============================= =========== =========== =========== ===========

The worst setup paths after the tree run from the tiles' last scan flops to
``scan_out``, whose 4.2 ns output budget in ``func`` the pass-through can
not meet from a register inside a tile. Gating ``scan_out`` with
``scan_mode`` at the top, which the ``func`` mode holds at 0, would remove
those paths. The scan shift simulation passes on the top netlist after global
routing (12 chains, 13,212 flops). The final database and GDS were written,
the channels measure 39.84 and 39.90 um on it, and its netlist holds no
withdrawn SRAM. The top's own clock checks, flat timing and sign-off run were
not made in this pass.

11 CI
=====

A clean clone of commit ``395f567`` ran ``.ci/run`` with an empty ``HOME`` in
8 minutes 16 seconds and exited 0, and one of commit ``6c694bf``, with the
gated scan outputs, the ECO stage and the tile's output load, in 8 minutes
3 seconds, also with exit 0. A clone of ``6bfb628``, with run 17's records,
passed in 8 minutes 14 seconds. Design, bench, mutants and coverage passed
at the top, the tile flow reached global placement, both early runs gave
SIGNOFF PARTIAL with their checks passing, and the four-state simulation, the
withdrawn-shape and floorplan checks and the planted faults of all three
passed. The lock check reads as not applicable in a clone that has no
locked copy beside it.

12 Top sign-off (run 9)
=======================

The whole sign-off run of the routed top (``signoff run
signoff/grid_fuser.toml -j 8``) was started on the final database and GDS of
run 9, with the run 8 tile's views. It did not finish. Its DRC processes took
15 and 20 GB each while other runs shared the machine, and the kernel's
out-of-memory killer stopped the run itself and two of its KLayout processes
26 minutes in. ``drc``, ``lvs``, ``ir`` and ``rtl`` therefore gave no result,
and the run wrote no report or record. A run of the top's decks needs the
machine's memory to itself.

The checks that had printed their results before then passed as follows:
bench 16 of 16, gate simulation 24 of 24, equivalence, crossings, coverage,
mutants, placement, macros, grid, routing, power and the timing set-up checks
(``corners``, ``clocks``, ``constrained``, ``sdc``). The checks that failed
are given below with the tool's own lines.

::

   FAIL  structure  33 unread inputs not listed under [[allow]] what = "unread_input":
                    ahb_htrans[0], lidar_tdata[49], lidar_tdata[50], ...
   FAIL  antenna    coarse_qry_addr[3] on Metal3 at place22616/A (ratio 367.05, at most 200.00)
   FAIL  electrical slew/func/slow_1p08V_125C: 193 pins over; worst place21738/X 4.857 ns
                    capacitance/func/slow_1p08V_125C: 145 pins over; worst place21738/X 770 fF
                    fanout: u_crossbar.g_tile[3].u_lanes.present_0[18]$_DFF_PN0_/Q 9 (at most 8)
   OPEN  slack      setup/func/slow_1p08V_125C: -1.5176 ns, u_tile1/rsp_data[0] to query_rsp_data[16]
                    output_setup/func/slow_1p08V_125C: -2.185 ns, u_tile1/scan_out[0] to scan_out[2]
                    hold/func/fast_1p32V_m40C: -0.095057 ns, scan_in[7] to u_tile3/scan_in[1]
   FAIL  exceptions 1 of 10 exceptions match no path in any mode: set_max_delay at
                    constraints/grid_fuser.sdc:163

The unread inputs are the reserved bits 63 to 49 of both stream beats, query
address bits 14 and 13, which both levels ignore, and ``ahb_htrans[0]``.
They are now listed under ``[[allow]]`` with those reasons. The unmatched
exception bounded ``map_rst_n`` into ``hclk``, which the raw reset never
reaches, and was removed.

The slew and capacitance misses are all on nets between the top and the
south tiles, which run over the north tiles on TopMetal1. The worst,
``place21738``, is a ``sg13g2_buf_1`` driving 1,159 um to
``u_tile1/upd_occ[15]``. Placement estimated such a net at about 200 fF, and
the extraction gives 770 fF. The same holds in the other direction: the tile's
own output buffer ``u_tile1/output17490`` (``sg13g2_buf_1``) drives 0.743 pF
in 3.24 ns on the worst setup path. The tile's SDC now loads every output
with 0.75 pF, and the ECO stage (section 13) repairs slew and capacitance on
the extracted wires.

The ``scan_out`` misses are the tile chains' pass-through in ``func``, which
the RTL now gates with ``scan_mode`` (specification, section 15).

13 Estimates at sign-off's corner scaling (runs 10 and 11)
==========================================================

Sign-off extracts with the technology LEF's via resistance (20 ohm a cut on
Via1 to Via4) and scales the nominal capacitance by 1.12 at the slow corner.
The platform's estimates use 2 ohm a cut and the nominal capacitance, and
``set_layer_rc`` writes the via values into every saved database. Run 10
repeated the tile from synthesis with estimates made as sign-off extracts;
run 11 added the 0.75 pF output load as well.

============================= ========= ========= =========
Figure (tile, slow corner)    Run 8     Run 10    Run 11
============================= ========= ========= =========
Setup WNS, placed             -0.055 ns -0.540 ns -0.758 ns
Setup WNS, after the tree     -0.090 ns -0.551 ns -0.796 ns
Setup WNS, global route       -0.593 ns stopped   -1.190 ns
============================= ========= ========= =========

The estimates came closer to sign-off's figure, but the repairs did not gain
what they lost, and both runs were stopped before detailed routing. The tile
keeps the platform's estimates (setting ``signoff_estimates``), and the ECO
stage and the timing views use sign-off's scaling. Two further placements
held each lane's registers in one half of the band with an inclusive region,
because lane 1's combine registers lay 680 um east of its operand registers;
the global placer diverged both times (GPL-0307), also with a smaller step
limit, and the regions were dropped.

14 ECO on the routed tile (runs 12, 14, 15 and 16)
==================================================

The ECO stage (``flow/eco.tcl``) works on the routed database with the
parasitics that sign-off extracts from it, one file for each corner, so that
it starts from sign-off's own slack. It first runs a full global route, since
without it the resizer's moves crashed (signal 11 in the pin swap and in
buffer removal). A changed net is estimated from placement, because a global
route rebuilt from a routed database misses pins on some nets and the resizer
then stops:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place14399/X'
   and net 'net14399' at grid (500400, 522000): found route to 2 pins, expected 3
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The resizer's buffering moves fail in both ways, so setup is repaired by
sizing and pin swaps, and hold by buffers, which the resizer places without
those routes. Each touched net loses its wires and is routed again with the
rest kept.

On run 8's routed tile, sizing met hold and left setup at -0.379 ns (run 12).
The worst paths then ran through ``sg13g2_nand3_1`` and ``sg13g2_nand4_1``
gates, of which the kit has one drive, pulling 25 to 49 fF of wire with edges
of 0.49 to 0.68 ns, and the slow edge at the endpoint also raised the flop's
setup time to 0.49 ns. The stage therefore puts a ``sg13g2_buf_8`` beside
each such gate on a failing path, in rounds with sizing between them.

=============================== ========== ========== ========== ==========
Figure (tile, sign-off, slow)   Run 8      Run 12     Run 14     Run 15
=============================== ========== ========== ========== ==========
Setup WNS                       -0.473 ns  -0.379 ns  -0.115 ns  -0.171 ns
Failing endpoints               107        66         18         36
Hold WNS                        -0.024 ns  +0.046 ns  +0.046 ns  +0.053 ns
Buffers beside slow gates       none       none       29         67
=============================== ========== ========== ========== ==========

Run 14 buffered gates whose edge was over 0.25 ns on nets spanning over
40 um, in three rounds. Run 15 went down to 0.20 ns and 30 um in up to eight
rounds, and the extra buffers cost more than they saved. Run 16 keeps a
buffer only where the path's endpoint gains.

Run 12 was also signed off in full: every check passed except slack, with
DRC (75 minutes) and LVS clean.

15 Flat timing and the top's own checks (run 9)
===============================================

Flat timing (``make flat-timing``) read the top's and the run 8 tile's
netlists with sign-off's parasitics of each level, at the slow and fast
corners in both modes. It failed in ``func``:

::

   FAIL  func   slow  setup       WNS   -1.893 ns  TNS   -118.572 ns
   FAIL  func   slow  hold        WNS   -0.018 ns  TNS     -0.072 ns
   FAIL  func   fast  hold        WNS   -0.038 ns  TNS     -0.038 ns
   PASS  shift  slow  setup       WNS   23.837 ns
   FAIL  shift  fast  hold        WNS   -0.038 ns

The worst setup paths are the tile chains' pass-through to ``scan_out`` and
the query responses from the tiles (-1.518 ns at
``query_rsp_data[16]``), on which the tile's registers were clocked at
4.37 ns against the top's 3.16 ns, and the tile's ``sg13g2_buf_1`` output
buffer drove the route over the north tile. The hold misses run from the
crossbar's ``present_0`` registers into ``u_tile3``'s skid buffers.

The top's clock check (``make check-clocks-top``) on the same database passed
skew (0.434 ns at the slow corner, 0.053 ns on hclk) and failed the rest:
19 tree pins over 150 ps, the worst 732 ps on a repeater of the tile branch
where it crosses a tile, one tree driver without parasitics in the flow's
extraction, the SRAM offset at 0.823 ns and the tile offset at 1.017 ns
against the tiles' 1.754 ns. The TopMetal2 check on the top's GDS passed: its
119 TopMetal2 shapes are all 4 um wide. Excerpts are in
``runs/grid_fuser/``.

16 Top with gated scan outputs (run 13)
=======================================

The top was rebuilt from synthesis with ``scan_out[7:0]`` gated by
``scan_mode``, without the unmatched reset exception, with estimates at
sign-off's corner scaling, and with the clock tree loop changed so that a
round delays the register trees and every late branch together, up to 14
register tree buffers. Placement and routing used run 8's tile views, and the
ECO stage and GDS run 14's. The tree stage ended with the SRAM branch 0.506 ns
and the tile branch 1.603 ns ahead of the registers.

::

   [INFO FLW-0081] round 23, sram: registers 3.784 ns, branch 3.278 ns, offset 0.506 ns
   [INFO FLW-0081] round 23, tiles: registers 3.784 ns, branch 2.181 ns, offset 1.603 ns

Detailed routing ended with no violation and two antenna nets after three
rounds. On sign-off's extraction, the ECO stage found 114 slew, 21
capacitance and 4 fanout misses and 55 failing setup endpoints, repaired them
to +0.051 ns, and then added 76 hold buffers, which took setup back to
-0.259 ns in its own estimate. Its antenna rounds left none.

A sign-off run without ``drc`` and ``lvs`` passed 22 checks, bench, gate
simulation, mutants, coverage, equivalence, crossings, antenna, clocks and
exceptions among them. Against run 9, the ``scan_out`` and tile response
paths are gone, hold is met at every corner, and slew is within its limits.

::

   FAIL  electrical   capacitance/func/slow_1p08V_125C: 28 pins over; worst place22032/X 758.4 fF (at most 600)
   OPEN  slack        setup/func/slow_1p08V_125C: -0.37376 ns, query_req_valid to
                      u_router.slot_have_high[2]$_DFFE_PN0P_/D; 77 of 17528 endpoints miss
   FAIL  ir           drop/VSS: 1.5929 % (at most 1.5), 19.1 mV at wire31337 (2726.16, 1122.27)

The worst setup path enters at ``query_req_valid`` through a
``sg13g2_dlygate4sd3_1`` (0.59 ns) that hold repair put on the input, and the
router's registers are clocked 0.45 ns before the mean arrival that the input
budget counts from. With the cell, the query inputs keep 0.29 ns of hold slack
at the fast corner (``tile_qry_valid[0]``, ``u_router.tag_write[4]``), about
what the cell adds there, so it cannot simply go: the delay belongs on those
short paths alone. The drop peaks at a repeater of the tile clock branch in
the channel between the tiles.

The own checks on run 13 gave the channels at 39.84 and 39.90 um, no
withdrawn SRAM in any netlist, TopMetal2 lines all 4 um wide, register skew
0.443 ns, and the tile clock offset at 1.909 ns against the tiles' 1.780 ns.
The SRAM offset grew to 0.747 ns after routing, 160 tree pins exceed 150 ps
of slew (753.7 ps at the worst, on the tile branch where it crosses the
tiles), and one tree driver has no parasitics in the flow's extraction.
Flat timing with run 14's tiles met hold everywhere and missed setup in
``func`` at the slow corner by 0.871 ns, from ``u_map_reset.stage2`` to the
tiles' SRAM enable registers, over a ``sg13g2_buf_2`` driving 0.63 pF into
``u_tile0``'s input delay cell. The tile's timing view does not show this
path's internal part as flat timing does.

17 Tile rebuilt by make (run 17)
================================

Run 14 is run 8's routed database taken through the ECO stage, and run 8 was
routed before the tile's outputs carried the 0.75 pF load. ``make
views-tile`` was therefore run from an empty build folder on the committed
flow, as a clean checkout would run it. It took 72 minutes on six threads, 21
of them in detailed routing and 14 in the ECO stage.

============================= ==========
Figure (tile, slow corner)    Run 17
============================= ==========
Setup WNS, placed             -0.116 ns
Setup WNS, after the tree     -0.113 ns
Setup WNS, global route       -0.558 ns
Setup WNS, routed (sign-off)  -0.521 ns
Setup WNS, ECO estimate       -0.023 ns
Setup WNS, sign-off           -0.084 ns
Hold WNS, sign-off            +0.042 ns
============================= ==========

Global routing had no overflow and detailed routing no violation. The ECO
stage buffered 37, 6 and 1 slow drivers in its three rounds. The whole sign-off run (``signoff run signoff/grid_tile.toml
--record``) gave SIGNOFF OPEN: every check passed, DRC and LVS among them,
except slack. 16 endpoints miss, by 0.52 ns in all, the worst from lane 1's
``free_s1[10]`` into the bank write register ``g_bank[0].lane_data[22]``.
The own checks on it passed: register skew 0.321 ns, clock-pin slew
136.7 ps and SRAM offset 0.596 ns at the slow corner, utilization 51.8% at
the floorplan, both scan chains on the final netlist, and no withdrawn SRAM.
Excerpts are in ``runs/grid_tile/signoff_run17.txt`` and
``runs/grid_tile/own_checks_run17.txt``.

18 ECO rounds on the tile (runs 19 and 21 to 24)
================================================

Every tile run below starts from run 17's routed database and its sign-off
extraction, so the detailed routes before the ECO stage are those of run 17.
In run 17 the ECO stage estimated -0.023 ns and sign-off then measured
-0.084 ns. The worst paths end at bank 0's write registers
(``g_bank[0].u_bank.lane_data``), whose clock arrives 0.27 ns before the
launching combine register's once the derates are applied, while their own
paths keep 0.1 to 0.2 ns.

::

   Startpoint: g_lane[1].u_lane.u_combine.free_s1[10]$_DFF_P_
   Endpoint: g_bank[0].u_bank.lane_data[22]$_DFF_P_
                     0.0396    0.0004    2.0467 ^ g_lane[1].u_lane.u_combine.free_s1[10]$_DFF_P_/CLK
                     0.0501    0.0013   10.2464 ^ g_bank[0].u_bank.lane_data[22]$_DFF_P_/CLK
                                        -0.0845   slack (VIOLATED)

Three changes followed. A clock buffer delays the capture register of a
failing or marginal path where its own paths and its input can give the
delay (useful skew). Unchanged cells are locked while new and resized ones
are legalized, so that fewer nets lose their routes. And a second ECO round
repairs on sign-off's extraction of the first round's result, because each
round's estimate came out about 0.1 ns better than the routed result.

=== ===================================================== ============= ============ ==========
Run ECO stage                                             ECO estimate  Sign-off     Endpoints
=== ===================================================== ============= ============ ==========
17  one round, no skew                                    -0.023 ns     -0.084 ns    16
19  one round, skew where capture leads launch by 30 ps   +0.005 ns     -0.102 ns    18
21  run 19 and a second round                             +0.021 ns     -0.080 ns    18
22  two rounds, skew within 0.05 ns, 0.10 ns charged      +0.053 ns     -0.058 ns    13
23  two rounds, skew within 0.15 ns, 0.10 ns charged      +0.038 ns     -0.052 ns    8
24  two rounds, skew within 0.15 ns, 0.20 ns charged      +0.053 ns     -0.064 ns    16
=== ===================================================== ============= ============ ==========

Sign-off figures are the ``slack`` check of ``signoff run
signoff/grid_tile.toml --only parasitics,slack`` on each final database.
Hold stayed between +0.048 and +0.054 ns. The first round re-routed 2,928 to
3,121 nets and the second 97 to 306. In run 23 the first round delayed 51
capture clocks on 23 leaves and the second 37 on 23. Its worst path then ran
out of a delayed register, ``lane_data[18]``, into lane 1's combine
(``free_s1[8]``): a ``sg13g2_buf_2`` on a leaf of eight registers adds
0.19 ns at the slow corner, not the 0.10 ns charged. Charging 0.20 ns in run
24 delayed fewer registers (20 and 4) and left the bank write registers
themselves 12 ps worse, so the stage charges 0.10 ns.

The miss stays open at -0.052 ns (run 23). Each round's estimate of a
changed net is its placement estimate, whose capacitance came out within 7%
of sign-off's on the median net of run 22, yet each re-route cost the
repaired paths 0.09 to 0.11 ns. The cause of that gap was not found.

19 Top ECO with diodes and setup-first hold repair (runs 18 and 20)
===================================================================

Run 18 took run 13's routed top through the unchanged ECO stage with run
17's tile views. Its estimate repeated run 13's: sizing reached +0.051 ns,
and 80 hold buffers then took setup to -0.259 ns, because hold repair with
setup misses allowed put the delay on ``query_req_valid`` ahead of the input
buffer that feeds both the short and the long paths. It was stopped in
detailed routing.

Run 20 took the same database through the new ECO stage. Hold repair now
first keeps the setup margin, and only a second pass may break setup.

::

   [INFO FLW-0093] 316 block inputs given a diode
   [INFO FLW-0094] 116 buffers and inverters sized for their span
   [INFO RSZ-0046] Found 80 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 61 hold buffers.
   [INFO FLW-0060] slow        0.051        0.000      0.167        0.000
   [INFO FLW-0060] fast        1.719        0.000      0.050        0.000

The diodes stand beside the 79 inputs of each tile. The tile abstract has no
antenna areas, so neither the router's antenna check nor sign-off's sees the
gates behind those pins, which the top reaches over about a millimetre of
TopMetal1. The sized drivers are the buffers and inverters on nets into the
tiles, sized for 0.70 fF per um of span, after run 13's 0.59 pF route into
``u_tile1`` came back at 0.76 pF when it was routed again.

The first round re-routed 1,312 nets. On its sign-off extraction the flow
SDC's worst path was ``u_tile1`` to ``scan_out[2]`` at -0.150 ns, a path that
exists only with ``scan_mode`` free, as the flow leaves it: sign-off's
``func`` mode holds it at 0 and its ``shift`` mode times it at 25 MHz. Six
diodes had been left on the far side of new buffers; they go back to their
pins at the start of each round and again after repair.

The second round ran with run 22's tile views and a skew budget of 0.20 ns,
as in run 24. It brought the SRAM branch from 0.776 to 0.479 ns ahead of the
registers in three buffers, delayed 50 capture clocks on 29 leaves, added 19
hold buffers and re-routed 1,354 nets.

::

   [INFO FLW-0095] sram, round 0: offset 0.776 ns, target 0.500 ns
   [INFO FLW-0095] sram, round 3: offset 0.479 ns, target 0.500 ns
   [INFO FLW-0095] tiles, round 0: offset 1.837 ns, target 1.778 ns
   [INFO FLW-0060] slow        0.053        0.000      0.168        0.000

20 Whole sign-off of the tile (run 23)
======================================

The whole sign-off run of run 23 (``signoff run signoff/grid_tile.toml
--record``) gave SIGNOFF OPEN: 26 checks passed, DRC (77 minutes, extra
rules included) and LVS among them, and only slack stayed open.

::

   PASS  electrical   19 of 19 items passed, 90 s
   OPEN  slack        41 of 42 items passed, 91 s
           fail setup/func/slow_1p08V_125C: -0.052446 ns (at least 0),
           g_bank[0].u_bank.lane_data[18]$_DFF_P_/Q to g_lane[1].u_lane.u_combine.free_s1[8]$_DFF_P_/D;
           8 of 2746 endpoints miss, by 0.1935 ns in all
   PASS  lvs          10 of 10 items passed, 474 s
   PASS  drc          3 of 3 items passed, 4596 s
   SIGNOFF OPEN grid_tile (not signed off): 26 passed; open: slack

=========================== ========== ==========
Figure (tile, sign-off)     Run 17     Run 23
=========================== ========== ==========
Setup WNS, slow             -0.084 ns  -0.052 ns
Setup TNS, slow             -0.52 ns   -0.19 ns
Failing endpoints           16         8
Hold WNS                    +0.042 ns  +0.054 ns
Cell area                   361,129    361,657
Power                       14.65 mW   14.80 mW
=========================== ========== ==========

The own checks on run 23 passed: register skew 0.383 ns (0.321 ns in run 17,
the difference being the useful skew), clock-pin slew 136.7 ps and SRAM
offset 0.607 ns at the slow corner, both scan chains on the final netlist,
no withdrawn SRAM, and 51.8% utilization at the floorplan. Excerpts are in
``runs/grid_tile/signoff_run23.txt`` and ``runs/grid_tile/own_checks_run23.txt``.

21 Sign-off of the top (run 20)
===============================

The whole sign-off run of run 20 (``signoff run signoff/grid_fuser.toml -j 2
--record``) was started beside the tile's whole run of run 23. The decks
decide which macros they trust once, when the run starts, and the tile's run
had not yet written its report then. The top's DRC therefore checked the
inside of the four tiles as well: its extra rules ran as one flat KLayout
process that grew to 30 GB, and its front-end rules had read 3.4 million
poly shapes. Its LVS could not judge the tiles' insides. With the machine's
memory and a temporary swap file nearly full, the run was stopped after 130
minutes, its DRC not ended, so it gave no verdict and no record.

::

   OPEN  lvs          12 of 13 items passed, 6461 s
           error inside/grid_tile: nothing shows that this macro is clean: give its SPICE as
           netlist, or give its gds and sign that off first

The checks that ended in the whole run passed, except those below. The
timing, electrical and LVS checks were also run on their own once the tile's
report existed (``--only``), and the ``ir``, ``routing``, ``macros``,
``rtl``, ``bench``, ``gatesim``, ``mutants`` and ``coverage`` checks in a
third run.

::

   PASS  design, size, structure, equiv, placement, crossings, grid, power, parasitics, corners
   OPEN  electrical   capacitance/func/slow_1p08V_125C: 2 pins over; worst place21624/X 629.9 fF
                      (at most 600), u_coarse.g_lane[0].u_lane.u_bank.u_macro/A_DOUT[23] 65.6 fF (at most 64)
   FAIL  slack        pending/*: nothing fails under the pending row grid_fuser:slack: remove the row
   PASS  antenna, exceptions, clocks, constrained, sdc (the run of its own)
   FAIL  lvs          pending/*: nothing fails under the pending row grid_fuser:lvs: remove the row
                      (the run of its own: every LVS item passed with the tile trusted, and the
                      thirteenth item is the pending row)

The third run passed ``routing``, ``macros``, ``rtl``, ``coverage``,
``bench`` (16 of 16), ``gatesim`` (24 of 24) and ``mutants``, and the IR drop
came within the top's share: VDD 0.15% and VSS 1.21% (14.5 mV), against
1.593% in run 13, whose peak was at a tile branch repeater. Its ``ir`` check
then failed only on the pending row.

::

   FAIL  ir           2 of 3 items passed, 1339 s
           fail pending/*: nothing fails under the pending row grid_fuser:ir: remove the row

Setup and hold are met at every corner in both modes, so the slack, LVS and
IR rows are gone from ``signoff/pending``.

===================================== =========== =========== ===========
Figure (top, sign-off)                Run 9       Run 13      Run 20
===================================== =========== =========== ===========
Setup WNS, slow, ``func``             -1.518 ns   -0.374 ns   +0.129 ns
Hold WNS, fast, ``func``              -0.095 ns   met         +0.027 ns
Capacitance misses, slow              many        28          2
IR drop, VSS                          not ended   1.593%      1.21%
LVS                                   not ended   not run     clean
DRC                                   not ended   not run     not ended
===================================== =========== =========== ===========

The worst setup path now runs from ``query_req_addr[15]`` to the router's
tag register. One capacitance miss is a ``sg13g2_buf_2`` that carries
``u_tile0``'s ``upd_ready[0]`` over the north tile: the span sizing of the
ECO stage took only nets that touch a tile, and now also takes buffers whose
input comes from one. The other is a coarse bank's read data pin driving
65.6 fF against the macro's 64 fF.

The own checks on run 20 gave the channels at 39.84 and 39.90 um, TopMetal2
lines all 4 um wide, no withdrawn SRAM, register skew 0.437 ns, the SRAM
offset at 0.431 ns and the tile offset at 1.854 ns against the tiles'
1.787 ns, and all 12 scan chains (13,212 flops) shifting on the final
netlists. Clock-pin slew still fails on the tile branch: the repeater
``wire31337`` in the channel between the tile rows drives 1,184 um of wire
across ``u_tile3`` to the strip, and ``wire31335`` at its far end sees
834.7 ps. The tree stage also left ``wire31308`` and the repeater before it
without loads. Flat timing with run 23's tiles missed setup only inside the
tiles (-0.052 ns in each), kept +0.366 ns across the boundary and met hold
(+0.026 ns), where run 13 with run 14's tiles had missed by 0.871 ns on the
map reset into the tiles. Excerpts are in ``runs/grid_fuser/``, and the
routed top is pictured in ``runs/grid_fuser_routed.png``.

A whole run of the top should start only after the tile's whole run has
written its report, as ``make signoff`` orders them, and with the machine to
itself.
