=====================================
Greigite-OGF grid fuser design review
=====================================

1 Reviews
=========

Two reviews of the architecture are recorded. The first review was made before
design work, independently of the architecture work and from the requirements
and the architecture alone. Concrete cases were worked through the architecture
step by step, its budgets were recomputed, and only faults that could be shown
with a failing case were reported. The review looked for faults in limits,
errors and mode changes (cases L), in the budgets (cases B) and in ordinary
operation (cases O). The architecture was then fixed. The second review
examined the architecture with those fixes in place (cases R). A later change to the architecture gets the same review.
The floorplan of the compact derivative was reviewed in the same way, from the
requirements and its floorplan section alone (cases C, section 5).

Section numbers in the fixes refer to the specification, *Greigite-OGF occupancy
grid fuser*. The covering tests are testbench runs, Murphi models, the
exhaustive combine check, project checks and sign-off checks.
Section 4 gives each of them with the run that shows it on the design as it
stands, with the tile of run 62 and the top of run 66, both built by ``make``
from an empty build folder and signed off.

2 First review
==============

The cases of the first review of the architecture are listed below.

==== ============================================== ========= ============================================== ==============================
Ref  Case                                           Severity  Fix                                            Covered by
==== ============================================== ========= ============================================== ==============================
L1   An update reached its tile port one edge       serious   Queries pass through the issue stage and are   hazard, the lane pipeline
     before a query for the same bank. The query              arbitrated there with the lanes, query first.  model, the latency check
     took port A on the next edge, so the read                The query latency becomes 6 cycles pin to pin
     register of the update held the word of the              against the limit of 7.
     query, and the update combined that word into
     its cell.
L2   With ``hresetn`` alone after a completed       serious   Both halves of every handshake are cleared     reset_ahb, reset_map,
     access, the clk_map half saw its toggle fall             while either domain is in reset, an access     reset_both
     and wrote 0 to table word 0. With                        that needs the far side ends with ERROR until
     ``map_rst_n`` alone during a pending write,              that side is out of reset, and hold registers
     the write answered with ERROR was made after             are not cleared while a request is pending.
     the release.                                             The way the far reset is applied was changed
                                                              after case R4 of the second review.
L3   A query in the first cycle after ``map_rst_n`` serious   The stream, ego-motion and query ports stay    reset_map, reset_both
     release read a word that the sweep reached               not ready until every tile's ``init_done`` is
     about 40 cycles later, and returned the SRAM's           set and the coarse sweep has finished.
     power-up contents (free 255 and occupied 255
     in gate simulation).
L4   A planner that queried one cell pair every     serious   The query router accepts at most one query in  backpressure
     cycle kept port A of that bank busy in two               any two consecutive cycles.
     tiles. The lane blocked on a ray's cell in
     that bank, back-pressure reached both streams,
     and a scroll waited indefinitely with
     ``ego_ready`` at 0.
L5   With rounding to nearest, five updates of at   serious   Both masses are rounded toward zero, a total   tests/combine, combine
     most 0.9 ended at (43, 213), whose sum of 256            conflict leaves the cell unchanged, and a
     wraps the unknown mass. A table word of free             table word whose masses sum above full scale
     255 against a cell at occupied 255 gave a                has its occupied mass cut to full scale less
     normalizer of zero.                                      free (section 6.1).
L6   The scroll fence counted updates accepted by   minor     A tile accepts a clear only when no earlier    the lane pipeline model,
     the tiles rather than those written, so an               update is left in its port or issue stage.     scroll
     old-origin update waiting in a tile's skid
     buffer could be overtaken by a clear.
L7   A map reset asserted inside the setup window   minor     Registers that drive SRAM inputs take a        reset_map and reset_both check
     of a sensor model table could change its write           synchronous reset only.                        the tables after a reset. The
     enable and address, and the table is never                                                              setup window itself is not
     swept.                                                                                                  modelled in RTL simulation.
B1   A registered ``query_rsp_ready`` arrived a     serious   ``query_rsp_ready`` and ``ahb_hsel``,          backpressure, ahb, sign-off
     cycle late, so a response was taken twice.               ``ahb_htrans`` and ``ahb_hready`` are used     port timing
     Registered address-phase controls left                   before their first register, within 2.72 ns
     ``ahb_hreadyout`` unable to add the wait state           and 4.7 ns.
     of a read or the ERROR response.
B2   The 5-cycle query latency rested on a query    serious   As L1.                                         latency
     taking port A one cycle before arbitration.                                                             (``query_latency_cycles``),
     This is case L1 found from the timing side.                                                             the latency check
B3   The SRAM inputs need about 1.0 ns of hold at   minor     Delay cells at the SRAM inputs repair the      sign-off hold timing at the
     the slow corner. The 0.5 ns early SRAM clock             hold, and they are counted outside the logic   slow and fast corners
     plus clock-to-output leaves about 0.2 ns short           cells.
     on some 1,700 pins, and the offset shrinks to
     about 0.25 ns at the fast corner.
B4   The clock gate exists only in size 1 and       minor     The clock tree places buffers below every      the clock check on the routed
     cannot drive eight flops within a clock-pin              gate.                                          layout
     slew of 150 ps.
O1   Cells (8, 20) and (12, 20) share tile 0, bank  serious   The issue stage compares each read's word with hazard, the lane pipeline
     0 and word 81 in different halves. An update             the operations issued 5 edges earlier in both  model, the coarse lane model
     of (12, 20) issued 5 edges after one of (8,              lanes and with clear writes, and holds a
     20) sampled its read on the edge that wrote              matching read or query for one cycle. A held
     the word, and forwarding took the unwritten              query answers in 7 cycles. The distance is
     half from the collided read, which the macro             6 edges since the bank write register was
     does not define. A query can meet the same               added (specification 8.2).
     edge.
O2   With the tile chosen by ``{wy[0], wx[0]}``, a  serious   Per-sensor tile queues of at least 8 entries,  workload
     radar ray along y = 64 and a lidar ray along y           with walkers that stall only on the queues     (``updates_per_cycle``), axis
     = 66 put 64 updates on each of tiles 0 and 1.            they feed, carry the imbalance from one ray    (``axis_updates_per_cycle``)
     Two lanes take them in 32 cycles, so the pair            pair to the next. The specification states the
     runs at 4 updates per cycle, and no interleave           rate of such pairs, and the sustained rate is
     of the low coordinate bits that was tried                measured on the detection workload.
     spreads every ray over four tiles.
O3   With a free mass of 0.6, seven updates take a  serious   Free plus occupied is limited to 251 on the    combine, tests/combine
     cell to free 255 and unknown 0. A hit of                 fine map and 14 on the coarse map after
     occupied 0.9 then normalizes back to free 255,           rounding toward zero.
     so the cell never changes again. The 4-bit
     coarse map locks after four updates.
O4   The query's port A slot, found again from the  serious   As L1.                                         hazard, latency, the latency
     pipeline. This is case L1.                                                                              check
O5   With the coarse bank ``cx[2] ^ cy[0]``, a      minor     Each coarse lane has a queue of about 16       workload
     17-cell coarse ray at slope 1/4 puts 15 cells            entries.
     in one bank, and no XOR bank function that was
     tried does better.
==== ============================================== ========= ============================================== ==============================

Each case above is a design decision, tested by the runs and checks named in
the last column. All of them exist and pass (section 4).

3 Second review
===============

The cases of the second review are listed below.

==== ============================================== ========= ============================================== ==============================
Ref  Case                                           Severity  Fix                                            Covered by
==== ============================================== ========= ============================================== ==============================
R1   A query can be held for two or more cycles.    serious   The tile holds up to four queries, the router  hazard
     With room for one held query, the next query             keeps one credit per slot, and a held query
     overwrote it.                                            blocks new updates of its word, so every hold
                                                              is bounded (sections 8.1 and 8.3).
R2   After a scroll, a query could read old cells   serious   ``query_req_ready`` is 0 from the ego-motion   scroll
     of the opposite map edge before the strip                word until every clear write has completed and
     clear had finished.                                      the origin has moved (section 7).
R3   A ray accepted before an ego-motion word could serious   Rays and ego-motion words are ordered by port  scroll
     be walked from the new origin.                           acceptance. Rays accepted on or before the
                                                              word's edge use the old origin, and later rays
                                                              wait for the scroll (section 7).
R4   A reset of one domain asynchronously cleared   serious   Each half of a crossing is cleared             reset_ahb, reset_both,
     flops that fed running logic in the other                synchronously by the other domain's reset,     reset_map, sign-off crossing
     domain.                                                  seen through a two-flop synchronizer for both  check
                                                              assertion and release. Each reset lasts at
                                                              least 8 cycles of each clock (section 2.2).
R5   An AHB-Lite access in the first cycle after    serious   The system releases ``hresetn`` synchronously, reset_ahb
     ``hresetn`` release was lost behind the reset            as AMBA requires. The address-phase logic and
     synchronizer.                                            ``ahb_hreadyout`` take it directly, and the
                                                              data phase waits for the rest of the register
                                                              file (section 2.2).
R6   A ray leaving the fine window wrapped round    serious   Each walk stops at the first cell outside the  axis
     and marked cells on the other side of the                window of its level, tested on full-width
     vehicle.                                                 coordinates (sections 5.2 and 5.3).
==== ============================================== ========= ============================================== ==============================

These cases are also design decisions whose tests are the named runs and the
sign-off crossing check, each of which exists and passes (section 4).

4 Runs and checks
=================

Every run and check named above exists and passes on the design as it stands.
Testbench runs are the ``+test=`` names of ``tb/grid_fuser_tb.sv``, each listed
with its seed in the block's design file. Sign-off runs them on the RTL (check
``bench``) and on the synthesized and final netlists of each level (check
``gatesim``, 24 of 24 at both levels). The runs and checks are given below, with
the cases that each covers and the run that shows it.

======================= ================================== ============== ======================================
Name                    Kind and place                     Cases          Shown by
======================= ================================== ============== ======================================
workload                testbench, ``+test=workload``      O2, O5         whole sign-off runs 66 and 62,
                                                                          updates_per_cycle 6.573
latency                 testbench, ``+test=latency``       B2, O4         runs 66 and 62, query latency 6 cycles
axis                    testbench, ``+test=axis``          O2, R6         runs 66 and 62,
                                                                          axis_updates_per_cycle 3.762
scroll                  testbench, ``+test=scroll``        L6, R2, R3     runs 66 and 62
hazard                  testbench, ``+test=hazard``        L1, O1, O4, R1 runs 66 and 62
combine                 testbench, ``+test=combine``       L5, O3         runs 66 and 62
backpressure            testbench, ``+test=backpressure``  L4, B1         runs 66 and 62
ahb                     testbench, ``+test=ahb``           B1             runs 66 and 62
reset_map               testbench, ``+test=reset_map``     L2, L3, L7, R4 runs 66 and 62
reset_ahb               testbench, ``+test=reset_ahb``     L2, R4, R5     runs 66 and 62
reset_both              testbench, ``+test=reset_both``    L2, L3, L7, R4 runs 66 and 62
coarse_wrap             testbench, ``+coarse_wrap`` after  none           run 66; the coarse map across the
                        ``+test=scroll``                                  0x7FFF to 0x8000 line (specification,
                                                                          section 5.1)
the lane pipeline model Murphi, ``tile_lanes.m``,          L1, L6, O1     run F4: five tile runs pass and the
                        ``make model``                                    planted fault is found
the coarse lane model   Murphi, ``coarse_lanes.m``,        O1             run F4: four coarse runs pass
                        ``make model``
tests/combine           exhaustive combine,                L5, O3         run 7: 2,089,156,608 fine and 30,720
                        ``make combine-check``                            coarse cases, no mismatch
the latency check       project check,                     L1, B2, O4     the RTL, and the final netlists of
                        ``make check-latency`` and                        runs 62 and 66
                        ``make check-latency-netlist``
sign-off port timing    sign-off, ``slack``                B1             run 66: setup +0.089 ns and hold
                                                                          +0.047 ns, worst of both modes
sign-off hold timing    sign-off, ``slack``                B3             run 66 (+0.047 ns, fast corner) and
                                                                          run 62 (+0.046 ns)
sign-off crossing check sign-off, ``crossings``            R4             run 66, 8 of 8 items
the clock check         project check,                     B4             137.6 ps at the slow corner in run 66
                        ``make check-clocks-top`` and                     and 144.9 ps in run 62, no pin over
                        ``make check-clocks-tile``                        150 ps
======================= ================================== ============== ======================================

The mixed run (``+test=mixed``) covers no single case and runs every port at
once. The setup window of case L7 at the table inputs is not modelled in simulation
and rests on the static timing of run 66. The Murphi runs of F4 model the
pipeline as the specification describes it, not the RTL, and were not repeated
on the netlists.

5 Review of the compact derivative
==================================

The floorplan of ``grid_fuser_compact`` (specification, section 13.3) was
reviewed before its trials, with area and pin counts per region, the longest
new wires at the slow corner with OCV, channel and over-tile routing capacity,
clock offsets and IR drop worked through. Its cases are listed below.

==== ============================================== ========= ============================================== ==============================
Ref  Case                                           Severity  Fix                                            Covered by
==== ============================================== ========= ============================================== ==============================
C1   The Metal1 rails of the rows in the vertical   serious   None needed in this outline: the VDD strap at  the grid stage's supply check
     channel can be fed only by TopMetal1 straps              1826.42 um and the VSS strap at 1835.58 um     and sign-off ``grid``, run 58
     inside it. Placed 110.40 um further west than            both lie inside the channel (1817.76 to
     in the release, the channel was worked out to            1857.60 um). The case placed the channel
     hold at most one of the two straps.                      without the 10.08 um core margin. The
                                                              specification now states that the phase
                                                              decides it and that the grid stage stops on
                                                              an unconnected rail.
C2   TopMetal1's width and space of 1.64 um allow   minor     Capacities recounted at 3.28 um: 242 to 298    global route congestion of
     one line every 3.28 um, so only every other              free tracks over a tile, 37% to 45% used by    trial 1 (run 56), routing of
     2.28 um track is usable. About 70 routes to a            the routes to a south tile, and the sideways   run 58
     south tile come down beside its port gap and             runs counted against the horizontal channel's
     run along the horizontal channel, which the              95 tracks on Metal3 and Metal5.
     plan did not count.
C3   The tile branch's root at the channel          minor     Kept, with the reason now given: the root at   ``make check-clocks-top`` on
     crossing makes the north pair's branch run               the crossing puts every tile's clock buffer    run 58 (tile offset)
     back up the vertical channel, about 3,650 um             at the same distance, and a root at the
     in all, against 2,540 um from a root at the              channel's north end would clock the two pairs
     channel's north end.                                     about 0.4 ns apart, beyond the 0.15 ns window.
C4   The clock paths of the top and a tile share    minor     The tile port budgets stay the release's, and  flat timing of runs 58 and 57,
     only the root buffer, so 5% OCV takes about              flat timing of both levels with OCV at the     setup at the slow corner and
     0.4 ns of a top-to-tile path, and at the fast            slow and fast corners judges these paths.      hold at the fast corner across
     corner the tiles' registers are about 0.2 ns                                                            the boundary
     later than the top's.
C5   The plan kept the columns empty because a      minor     The reason is corrected: the horizontal        congestion map and worst
     column meets the top only at its north end,              channel's tracks are those that the routes to  paths of trial 1 (run 56)
     but the horizontal channel also meets both               the south tiles use, and the trial decides
     columns.                                                 whether a unit moves into a column.
C6   Figures disagreed: the released die            minor     Corrected to 11,681,773 um2 (die),             the specification, sections
     (11,681,888 um2 given, 11,681,773 um2 as the             11,533,413 um2 (core) and 1,728,797 um2
     product of its sides), its core and the                  (tile), with both cell areas explained, the    13.1 to 13.3, and the floorplan
     tile's die, two top cell areas, and the strip            strip's utilization defined, and 79.3% added   check of the derivative
     utilization of 50% against 32.1%. The                    to the outline table.
     derivative's utilization was not given.
==== ============================================== ========= ============================================== ==============================
