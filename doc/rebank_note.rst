=====================================
Greigite-OGF memory rebank note
=====================================

1 Change
========

The memory release used for the block withdrew the two-port
RM_IHPSG13_2P_1024x32_c2_bm_bist. Each tile holds a quarter of the fine map,
2,048 words of 32 bits, and the coarse map holds 1,024 words. With the
withdrawn shape these would have been two banks in each tile and one coarse
bank. Each tile now has four two-port RM_IHPSG13_2P_512x32_c2_bm_bist banks,
and the coarse map two, with one coarse lane per bank. The latency limits of
the specification are unchanged. The banks are compared below, with areas from
the kit's LEF sizes (685.49 x 385.37 um and 685.49 x 219.77 um).

=========================== ====================== ================================
Figure                      With the 1024x32 shape As built
=========================== ====================== ================================
Fine banks per tile         2 x 2P 1024x32         4 x 2P 512x32
Fine bank select            1 bit, 2:1             ``{wy[1], wx[1]}``, 4:1
Fine bank area per tile     528,335 um2            602,601 um2
Coarse banks                1 x 2P 1024x32         2 x 2P 512x32, ``cx[2] ^ cy[0]``
Coarse lanes (one per bank) 1                      2
Coarse bank area            264,167 um2            301,300 um2
=========================== ====================== ================================

2 Cost by level
===============

The cost of the rebank at each level is given below. Logic figures come from a
synthesis of the RTL of runs 51 and 52 that keeps the hierarchy
(``scripts/module_cells``, with an area-oriented mapping at the slow corner).
They give the share of each part and are estimates, because they differ from
the delay-oriented netlist of the flow (25,805 tile cells here against 25,260
in run 62). The 4:1 read select and the four-way bank arbitration lie inside
the lanes and the issue stage, and are not counted apart from them.

===== ================================== ================================= ==========================
Level Item                               Cost                              Source
===== ================================== ================================= ==========================
Tile  Bank macro area                    +74,266 um2 (+14%)                kit LEF sizes
Tile  Port registers and write select of 143 to 173 cells, 4,045 to        hierarchical synthesis,
      one bank                           4,317 um2, 70 flops               estimate
Tile  Two banks more                     323 cells, 8,494 um2, 140 flops   hierarchical synthesis,
                                         (1.2% of the tile's cells)        estimate
Tile  Write register beside each bank    one edge more, 9 edges from port  run records, runs 2 and 4
                                         to write instead of 8 (limit 10)
Tile  Forwarding                         one more source, the word in the  specification, section 8.3
                                         write register (distance 4)
Tile  Setup at the slow corner           +0.154 ns, met, with the worst    sign-off, run 62
                                         path ending in the result
                                         register of lane 1
Top   Bank macro area                    +37,133 um2 (+14%)                kit LEF sizes
Top   Second coarse lane with its        1,825 cells, 31,530 um2           hierarchical synthesis,
      combine                                                              estimate
Top   Coarse bank read outputs           A_DOUT[23] at 67.0 fF of 64 fF    sign-off, runs 26 and 66
                                         in run 26. A buffer at each SRAM
                                         output since, with the worst at
                                         24.9 fF of 64 fF in run 66
Top   Worst setup path                   +0.089 ns, crossbar queue to a    sign-off, run 66
                                         rasterizer's tile count, no bank
                                         on it
===== ================================== ================================= ==========================

The banks are placed in the four core corners, and the lane results come from
the middle band. In run 2 the result path to a corner bank missed setup by
1.0 ns, with 3.6 ns of it in repeaters. A write register was therefore added
beside each bank. With it, the tile meets setup (run 62), and its worst path lies
inside the combine of a lane. At the top, the worst setup path lies in the top
logic and does not pass through a tile or a bank.

3 Latencies
===========

The latencies are measured by ``make check-latency`` on the RTL of runs 62 and
66, and by ``make check-latency-netlist`` on the final netlists of run 62
(tile) and run 66 (top, simulated with four copies of the tile netlist of run
62). The netlist target takes the netlists as ``LATENCY_TILE_NETLIST`` and
``LATENCY_TOP_NETLIST``, which allows it to be run again on a later run of
record. Both simulations are cycle-based, with the functional SRAM and cell
models of the kit and no cell delays. They count cycles and leave timing to
sign-off. The edges of the update latency count the accepting edge as edge 1
and include the write edge, as the pipeline table of the specification does.
The results are given below. All figures meet their limits.

=============================================== =================== ==================== ======================
Figure                                          Limit               RTL                  Final netlists
=============================================== =================== ==================== ======================
Update latency, tile port to SRAM write         10 cycles or fewer  9 edges, both lanes, 9 edges (run 62)
                                                                    all 4 banks
Map query latency, request pin to response pin  7 cycles or fewer   6 cycles, fine and   6 cycles (run 66 with
                                                                    coarse               the tiles of run 62)
Same-word forwarding into the combine input     within one cycle    1 cycle, no stall at 1 cycle (run 62)
                                                                    distance 2
Same cell one edge behind                       one stall cycle     1 stall cycle        1 stall cycle (run 62)
                                                (specified)
Query at a tile, ``qry_valid`` to ``rsp_valid`` part of the 6 above 4 cycles             4 cycles (run 62)
=============================================== =================== ==================== ======================

The compact derivative (``grid_fuser_compact``) has the same RTL and tile.
``make check-latency-netlist`` on its final netlist of run 68, with four copies
of the tile netlist of run 62, gives the same figures as the final netlists
above: 9 edges from tile port to bank write in both lanes, 6 cycles from
request pin to response pin for fine and coarse queries, forwarding within 1
cycle with no stall at distance 2, one stall cycle at distance 1, and 4 cycles
at a tile. Its synthesized and final netlists hold no
RM_IHPSG13_2P_1024x32_c2_bm_bist.

4 Other figures
===============

The withdrawn shape, the macro counts and the throughput are given below. The
withdrawn-shape count is ``scripts/check_withdrawn`` on the netlists that
``make check-withdrawn`` reads.

============================================= ========================================= ==================
Figure                                        Value                                     Run
============================================= ========================================= ==================
Instances of RM_IHPSG13_2P_1024x32_c2_bm_bist 0 in each synthesized, final and sign-off 62 and 66
                                              netlist of both levels (6 netlists)
SRAM macros in the tiles                      16, 4 x 2P 512x32 in each of 4 tiles      62
SRAM macros in the top                        4, 2 x 2P 512x32 and 2 x 1P 256x32        66
Sustained fine updates per cycle, workload    6.573 (at least 6)                        66, whole sign-off
                                                                                        run (bench)
============================================= ========================================= ==================
