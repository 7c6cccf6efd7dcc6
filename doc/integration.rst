=====================================
Greigite-OGF grid fuser integration
=====================================

1 Design
========

``grid_fuser`` is delivered as a hard block with its GDS, its final DEF and its
gate netlist, together with the netlist and parasitics of the tile for flat
timing. It contains four hardened ``grid_tile`` partitions in a 2 x 2 cluster
in the south of the die, and the logic and SRAMs of the top in a strip along
the north edge. The behaviour at the pins is given in *Greigite-OGF grid fuser
interface*, and the design in *Greigite-OGF occupancy grid fuser*.

All figures in this datasheet are of the block of record of release 1.2,
which is the top of run 66 built with the tile of run 62, unless a row names
another run. Both levels are signed off. The whole run of the tile (run 62)
ends with SIGNOFF PASS on all 29 of its checks, with a setup slack of
+0.154 ns and a hold slack of +0.046 ns. The whole run of the top (run 66)
ends with SIGNOFF PASS on all 30 of its checks, with +0.089 ns and +0.047 ns
(section 11). Flat timing of both levels passes in both modes at the slow and
fast corners (runs 62 and 66, section 9). The release runs of both
levels pass too (runs 71 and 69). Section 12 gives the compact derivative,
whose run 68 ends with SIGNOFF PASS on 30 checks and whose release run
(run 70) passes.

2 Outline and pins
==================

2.1 Outline
-----------

The outline is given below, read from the final DEF of the top.

============ ======================================================================
Figure       Value (run 66)
============ ======================================================================
Die          3897.12 x 2997.54 um (11,681,773 um2), origin at the lower-left corner
Core         3876.96 x 2974.86 um
Aspect ratio 1.30:1
Macros       4 x ``grid_tile``, 2 x RM_IHPSG13_2P_512x32_c2_bm_bist,
             2 x RM_IHPSG13_1P_256x32_c2_bm_bist
Layers used  Metal1 to TopMetal1 for signals, TopMetal2 for the supply
============ ======================================================================

2.2 Signal pins
---------------

Every signal pin is a rectangle at the die edge, 0.20 x 0.72 um on Metal4 on
the north edge and 0.72 x 0.20 um on Metal3 on the west and east edges. No pin
is on the south edge. The pins of each interface are given below with their
span along the edge, measured from the lower-left corner of the die (x on the
north edge, y on the west and east edges). The pins of one edge are interleaved
within these spans. The figures are the output of ``scripts/pin_table
build/grid_fuser/final.def`` on run 66.

===== ================= ======== ====== ========================
Edge  Interface         In / out Layer  Span along the edge (um)
===== ================= ======== ====== ========================
North Test              14 / 12  Metal4 1862.40 to 2035.20
North AHB-Lite          52 / 34  Metal4 1902.72 to 2031.36
North Clocks and resets 4 / 0    Metal4 1927.68 to 2030.40
East  Map query         18 / 34  Metal3 2238.18 to 2281.02
West  Radar stream      66 / 1   Metal3 2239.02 to 2973.18
West  Lidar stream      66 / 1   Metal3 2242.38 to 2985.78
West  Ego-motion        33 / 1   Metal3 2286.06 to 2313.78
===== ================= ======== ====== ========================

The clock, reset and test control pins are placed as given below (run 66).

============= === ===== =======
Pin           Dir Edge  x (um)
============= === ===== =======
``clk_map``   in  North 2030.40
``hclk``      in  North 1944.00
``map_rst_n`` in  North 1927.68
``hresetn``   in  North 1960.32
``scan_en``   in  North 2029.44
``scan_mode`` in  North 2024.64
============= === ===== =======

3 Supplies
==========

3.1 Supply pins
---------------

The block has one supply, VDD at 1.2 V nominal, and its ground VSS. Both are
pins on TopMetal2, the kit's top metal, as straps that run east to west across
the whole die. The SoC connects its grid to the end of each strap at the west
and east edges, on TopMetal2. The straps are given below
(``scripts/pin_table``, run 66).

=== ========= ====== ========== ========== ================
Net Layer     Straps Width (um) Pitch (um) Centres, y (um)
=== ========= ====== ========== ========== ================
VDD TopMetal2 59     4.00       50.40      49.14 to 2972.34
VSS TopMetal2 59     4.00       50.40      23.94 to 2947.14
=== ========= ====== ========== ========== ================

One more VSS strap lies at y = 1098.00 um, over the channel between the tile
rows, from x = 1936.38 to 3602.58 um (run 66). It does not reach an edge and
needs no connection. Inside the block, TopMetal2 joins the TopMetal1 grid of
the top and the TopMetal1 supply pins of each tile.

3.2 IR drop
-----------

The static IR-drop limit of 3% of each rail is shared as 1.5% in the tile and
1.5% in the top. The drops found by sign-off are given below. All figures are
estimates, because the analysis is static, with ideal supplies at the pins
and the power of the workload at the typical corner alone. The figures of the
top also count each tile as its abstract, with the 15.27 mW of run 62.

==================== ===== ================== ================== ==========
Level                Share VDD drop, estimate VSS drop, estimate Run
==================== ===== ================== ================== ==========
Tile (``grid_tile``) 1.5%  0.050% (0.60 mV)   0.055% (0.66 mV)   62
Top (``grid_fuser``) 1.5%  0.054% (0.64 mV)   0.051% (0.62 mV)   66
Block                3%    0.104% (1.25 mV)   0.106% (1.27 mV)   62 and 66
==================== ===== ================== ================== ==========

The block draws 104.5 mW on the workload at the typical corner (run 66, an
estimate resting on the tiles' abstracts and on activity without cell delays).

4 Clocks
========

The block has two asynchronous clocks, ``clk_map`` at 8.47 ns (118 MHz) and
``hclk`` at 10.0 ns, both at 40 ns in scan shift. The insertion delay from each
clock pin to the registers of the top and the register skew are given below for
each corner, from ``make check-clocks-top`` on run 66 with the flow's
extraction. The limit on skew is 0.50 ns at every corner.

=========== ====================== ==================== ===================== =========
Clock       Corner                 Insertion, mean (ns) Insertion, range (ns) Skew (ns)
=========== ====================== ==================== ===================== =========
``clk_map`` slow (1.08 V, 125 C)   3.797                3.658 to 4.009        0.351
``clk_map`` typical (1.20 V, 25 C) 2.446                2.351 to 2.586        0.234
``clk_map`` fast (1.32 V, -40 C)   1.708                1.647 to 1.801        0.154
``hclk``    slow                   0.650                0.592 to 0.735        0.144
``hclk``    typical                0.417                0.380 to 0.472        0.092
``hclk``    fast                   0.286                0.259 to 0.324        0.066
=========== ====================== ==================== ===================== =========

The port budgets of section 6 count from the mean clock arrival at the port
registers. The SoC therefore times each port against the arrival at the clock
pin plus the mean insertion delay of the table. The tiles' registers are not in these
figures. Their clock pins are fed by a branch that leads the registers of the
top by the insertion delay of the tile, so that both levels are clocked
together. That branch and the SRAM branch are given below (run 66).

========================================================= ================================ ======== ========
Figure                                                    Slow                             Typical  Fast
========================================================= ================================ ======== ========
Tile clock pins ahead of the top's registers              2.031 ns (target 1.952 +/- 0.15) 1.273 ns 0.864 ns
Tile registers, mean insertion from the tile pin (run 62) 1.982 ns                         1.266 ns 0.879 ns
SRAM clock pins ahead of the top's registers              0.492 ns (target 0.50 +/- 0.15)  0.315 ns 0.203 ns
Worst clock-pin slew (limit 150 ps)                       137.6 ps                         92.8 ps  68.4 ps
========================================================= ================================ ======== ========

5 Resets
========

Both resets are active low. Each must be held low for the time given below with
both clocks running, so that each domain clears its half of every crossing
(*Greigite-OGF occupancy grid fuser*, section 2.2).

============= ================== ============ ======================= =======================
Reset         Clears             Assertion    Release                 Minimum low time
============= ================== ============ ======================= =======================
``map_rst_n`` ``clk_map`` domain asynchronous at any time, two-flop   8 cycles of ``clk_map``
                                              synchronizer inside     and 8 of ``hclk``
``hresetn``   ``hclk`` domain    asynchronous synchronous to ``hclk`` 8 cycles of ``clk_map``
                                              (AMBA)                  and 8 of ``hclk``
============= ================== ============ ======================= =======================

``map_rst_n`` has no input delay and is timed to arrive at the reset
synchronizers within one ``clk_map`` period. ``hresetn`` is timed as an
AHB-Lite input. After ``map_rst_n`` is released, the map ports become ready 512
to 600 ``clk_map`` cycles later, once the banks are swept.

6 Port budgets
==============

Each budget is the part of the period used outside the block, counted from the
mean clock arrival at the port registers. The time left inside is the period
less the budget and the setup uncertainty (0.25 ns on ``clk_map``, 0.30 ns on
``hclk``). Inputs are timed as driven by an ``sg13g2_buf_4``, and outputs drive
20 fF. The budgets are given below by interface.

======================= ========================== =========== ============ =============
Interface               Clock                      Period (ns) Outside (ns) Inside (ns)
======================= ========================== =========== ============ =============
Radar and lidar streams ``clk_map``                8.47        3.4          4.82
Ego-motion              ``clk_map``                8.47        3.8          4.42
Map query               ``clk_map``                8.47        5.5          2.72
AHB-Lite, ``hresetn``   ``hclk``                   10.0        5.0          4.70
Scan ports in ``func``  ``clk_map`` (bits 0 to 10) 8.47        4.2          4.02
Scan ports in ``func``  ``hclk`` (bit 11)          10.0        4.2          5.50
All ports in ``shift``  both, 25 MHz               40.0        10.0         29.75 / 29.70
======================= ========================== =========== ============ =============

Every input is registered beside its pin and every output is driven by a
register beside its pin, except ``query_rsp_ready``, ``query_req_valid``,
``query_req_addr`` and the AHB-Lite address-phase inputs, which are used before
their first register within the time inside. The port register skew at the slow
corner is 0.213 ns on ``clk_map`` and 0.089 ns on ``hclk`` (sign-off, run 66).

7 Scan
======

Scan is mux-D with twelve chains, one per bit of ``scan_in`` and ``scan_out``.
No chain crosses between a tile and the top. The chains are given below with
their lengths as the scan shift simulation measured them on the final netlists
of runs 62 and 66 (``make scan-shift-top``, 13,212 flops).

============================== ========================================== =========== =====
``scan_in`` / ``scan_out`` bit Chain                                      Clock       Flops
============================== ========================================== =========== =====
0, 2, 4, 6                     first chain of ``u_tile0`` to ``u_tile3``  ``clk_map`` 600
1, 3, 5, 7                     second chain of ``u_tile0`` to ``u_tile3`` ``clk_map`` 599
8, 9                           top                                        ``clk_map`` 2,768
10                             top                                        ``clk_map`` 2,767
11                             top                                        ``hclk``    113
============================== ========================================== =========== =====

The two modes are given below. ``scan_en`` and ``scan_mode`` are static within
a mode. A full load of the longest chain takes 2,768 shifts on runs 62 and 66,
or 110.7 us at 25 MHz.

========= ============= =========== ================== ===============================================
Mode      ``scan_mode`` ``scan_en`` Clocks             Other settings
========= ============= =========== ================== ===============================================
``func``  0             0           8.47 / 10.0 ns     ``scan_in`` ignored, ``scan_out[7:0]`` low,
                                                       ``scan_out[11:8]`` not defined
``shift`` 1             1           40 ns on both, one ``map_rst_n`` and ``hresetn`` held high,
                                    source, in phase   SRAM enables off, internal resets held inactive
========= ============= =========== ================== ===============================================

8 Keep-outs and routing blockages
=================================

The block routes its signals on Metal1 to TopMetal1 and its supply on TopMetal2
over the whole outline, and the routes from the top to the south tiles cross
the north tiles on TopMetal1. The SoC therefore places no cell and routes no
wire inside the outline on any layer. Signal pins are reached from outside the
edge on the layer of the pin, and the supply straps at the west and east edges on
TopMetal2. The placement blockages in the DEF are internal and do not concern
the SoC.

9 Flat timing
=============

Sign-off of the top times each tile by its Liberty view, which leaves out the
paths inside the tiles. The hierarchy is timed flat by ``make flat-timing``,
which reads the sign-off layouts and parasitics of both levels. Its inputs are
named by ``FLAT_TOP_NETLIST``, ``FLAT_TILE_NETLIST``, ``FLAT_TOP_SPEF`` and
``FLAT_TILE_SPEF``, where a SPEF entry is a folder that holds one file per
corner. For each mode and corner the check reads the standard-cell and SRAM
Liberty of the corner, reads the tile netlist and then the top netlist, and
links ``grid_fuser`` with no black boxes. It reads the SPEF of the top, then
that of the tile once for each of ``u_tile0`` to ``u_tile3`` with ``-path``,
each with the hierarchy divider of its file. The SDC of the mode is read
with propagated clocks, and the parasitics are read again after it. An SoC that
times the block flat does the same with its own constraints around the block.
The results on runs 62 and 66 are given below, where the boundary figures count
only the paths that cross the edge of a tile.

=============== ===================== =================== ========= ==================
Mode, corner    Setup WNS             Setup WNS, boundary Hold WNS  Hold WNS, boundary
=============== ===================== =================== ========= ==================
``func``, slow  +0.089 ns, in the top +0.895 ns           +0.105 ns +0.391 ns
``func``, fast  +1.712 ns             +2.898 ns           +0.046 ns +0.107 ns
``shift``, slow +25.206 ns            +26.863 ns          +0.184 ns +0.391 ns
``shift``, fast +27.954 ns            +28.491 ns          +0.047 ns +0.107 ns
=============== ===================== =================== ========= ==================

The worst setup path runs in the top, from
``u_crossbar.g_tile[0].g_sensor[0].u_queue.read_ptr[1]`` to
``g_raster[1].u_rasterizer.tile_count[3]``, and is the one that sign-off of
the top reports.

The block's Liberty views (``make handoff``) hold neither the 5% derates nor
the clock uncertainty. An SoC that times the block by its view must therefore
add both. ``make compare-port-arcs`` compares the slow view of run 66 with flat
timing of runs 62 and 66 on 11 inputs and 9 outputs. The view is 0.30 to 0.50
ns optimistic on its setup arcs and 0.10 to 0.22 ns on its clock-to-output
arcs, and within 0.04 ns on outputs once the late derate is taken out of the
flat figure.

10 Antenna data
===============

The antenna check of the SoC needs, for each pin, the gate area that its net
reaches inside the block and the diffusion that protects it. The hand-off LEF
of the block (``make handoff``, run 66) gives both on each of its 336 signal
pins, as ANTENNAGATEAREA and ANTENNADIFFAREA with ANTENNAMODEL OXIDE1. The same
areas were measured on run 66 by ``scripts/pin_antenna``, which reads the net
of every signal pin from ``build/grid_fuser/final.odb`` and adds up the
ANTENNAGATEAREA and ANTENNADIFFAREA that the kit's LEF gives for each cell pin
on it. Its figures agree with the LEF on all pins. None of them depends on the
abstract of the tile, because no block pin reaches a tile pin directly. The
gate area of each input pin group is given below (run 66).

============================================== ====== ======================= =====================================================
Pins                                           Bits   Gate area per pin (um2) Cells on the pin net
============================================== ====== ======================= =====================================================
AHB-Lite inputs                                52     0.181                   ``sg13g2_buf_1``, ``ahb_htrans[0]`` is unread (0)
``hresetn``                                    1      0.181                   ``sg13g2_buf_1``
``map_rst_n``                                  1      0.181                   ``sg13g2_buf_1``
``clk_map``, ``hclk``                          1 each 1.451                   ``sg13g2_buf_16``
Stream controls (``tvalid``, ``tlast``)        4      0.109 to 0.181          ``sg13g2_buf_1``, ``sg13g2_dlygate4sd3_1`` on
                                                                              ``radar_tvalid`` and ``lidar_tlast``
Stream data (``radar_tdata``, ``lidar_tdata``) 128    0.109 to 0.181          ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1`` on eight bits
                                                                              of ``lidar_tdata``, bits 63 to 49 are unread (0)
Ego-motion inputs                              33     0.109 to 0.181          ``sg13g2_buf_1``, ``sg13g2_dlygate4sd3_1``
Map query inputs                               18     0.181 to 0.213          ``sg13g2_buf_1``, ``_2``,
                                                                              ``query_req_addr[14:13]`` are unread (0)
``scan_en``                                    1      0.725                   ``sg13g2_buf_8``
``scan_mode``                                  1      0.939                   ``sg13g2_buf_2`` and ``sg13g2_buf_8``
``scan_in``                                    12     0.109 to 0.725          ``sg13g2_buf_1``, ``_2``, ``_8`` and
                                                                              ``sg13g2_dlygate4sd3_1``
============================================== ====== ======================= =====================================================

Every output is driven by an ``sg13g2_buf_1`` with 0.709 um2 of diffusion,
except ``scan_out``, whose drivers give 0.709 to 5.654 um2. The metal area of
each pin's net inside the block was not measured.

The abstract of the tile (run 62) gives the antenna gate and diffusion areas
of its pins, taken from the layout of the tile. The antenna check of the top
therefore also covers the nets into the tiles. The top places an
``sg13g2_antennanp`` diode beside the tiles on each net into a tile input. On
runs 62 and 66, 317 nets reach tile inputs and carry 317 diodes, and no net
breaks the antenna ratio of the kit. Without the diodes 33 of these nets would
break it, the worst with a ratio of 1261.4 against the limit of 200.0 on
Metal4 (``scripts/tile_input_antennas.tcl``, run by ``make handoff``).

11 Sign-off coverage
====================

Both levels were taken through the whole sign-off run, the tile in run 62 and
the top in run 66, and both runs end with SIGNOFF PASS. The tile passes all 29
of its checks. The top passes all 30 of its checks, among them ``levels``,
which takes the verdict of the tile run. What the two runs covered and what
they left out is given below.

======== =============================================== =====================================================
Area     Covered (runs 62 and 66)                        Left out or open
======== =============================================== =====================================================
Function 12 testbench runs on the RTL and on the         crossings by structure only, and not in ``shift``
         synthesized and final netlists of both levels,
         coverage, mutants, crossings
Logic    equivalence of the RTL, synthesized and final   compared with ``scan_en`` and ``scan_mode`` at 0 only
         netlists, cell count, structure
Timing   setup, hold, slew, capacitance and fanout at    tiles timed by their Liberty view at the top, not
         three corners in both modes, on the extraction  flat, and extraction nominal, with +/-12% for the
         of sign-off                                     slow and fast corners
Layout   placement, macros, supply grid, routing,        activity without cell delays, IR with ideal supplies
         antenna with the tile inputs at the top, power
         and static IR drop
DRC      tile with the main and extra rules of the kit   the six extra rule decks at the top
         (run 62), top with the main rules and, on the
         filled layout, the density rules (run 66)
LVS      both levels, with the SRAMs of the kit trusted, the inside of the SRAMs
         and the tile trusted at the top
Levels   the top run reads the report of the tile run    nothing
======== =============================================== =====================================================

The top run leaves out the extra rule decks of the kit (its maximal rule set),
as a release of over 10,000 cells does. Two of them, the front-end maximal set
and the latchup rules LU.c and LU.c1, each run flat on one thread and take
longer than is practical on the top. They had not ended after 170 minutes
on the layout of run 26, while on the tile of run 51 they took 48 and 76
minutes. The other four extra decks ended on run 26 with no error, and the tile
run 62 passes all six.

The density rules of the kit run in the top run, on the layout after fill,
which holds the filled tiles. They pass on run 66, with Activ the closest at
37.75% against its 35% minimum. The tile run leaves density to the top,
because the tile leaves TopMetal1 and TopMetal2 unfilled for the wires and
straps of the top and alone stays under the 25% minimum of the kit on them.

The targets that sign-off does not measure are held by the separate checks
given below.

====================== ============================== =================================================
Target                 Check                          Result
====================== ============================== =================================================
Flat timing            ``make flat-timing``           setup +0.089 ns, +0.895 ns across the
                                                      boundary, hold +0.046 ns (runs 62 and 66)
Clock trees            ``make check-clocks-top``,     skew, slew and branch offsets met
                       ``make check-clocks-tile``     (runs 62 and 66)
Scan shift             ``make scan-shift-top``        12 of 12 chains, 13,212 flops (runs 62 and 66)
Latency                ``make check-latency``,        met on the RTL and on the final netlists
                       ``make check-latency-netlist`` (runs 62 and 66)
Withdrawn SRAM         ``make check-withdrawn``       no instance in 6 netlists (runs 62 and 66)
Channels               ``make check-channels``        39.84 um across, 39.90 um up (run 66)
TopMetal2 spacing      ``make check-tm2-spacing``     no pair within the rule (run 66)
Four-state after reset ``make four-state``            no unknown control output (RTL)
====================== ============================== =================================================

12 Compact derivative
=====================

``grid_fuser_compact`` is the same block in a smaller outline, built with the
same RTL and the tile of run 62. Its ports, budgets, resets, scan chains and
keep-outs are those of sections 2 to 8, and the outline, the pin positions
along the edges, the supply straps, the clock and power figures and the
antenna data differ. The figures below are those of its run of record, run
68, which gives SIGNOFF PASS on all 30 of its checks with setup at +0.014 ns
and hold at +0.036 ns. Flat timing with the four tiles gives the same two
slacks.

12.1 Outline and pins
---------------------

The outline is given below, read from the final DEF of the derivative.

============ ======================================================================
Figure       Value (run 68)
============ ======================================================================
Die          3675.84 x 2827.44 um (10,393,217 um2), origin at the lower-left corner
Core         3655.68 x 2804.76 um
Aspect ratio 1.30:1
Macros       as in section 2.1
Layers used  Metal1 to TopMetal1 for signals, TopMetal2 for the supply
============ ======================================================================

The pins have the layers and shapes of section 2.2 and lie on the same
edges. Their spans along the edges are given below (``scripts/pin_table
build/grid_fuser_compact/final.def``, run 68).

===== ================= ======== ====== ========================
Edge  Interface         In / out Layer  Span along the edge (um)
===== ================= ======== ====== ========================
North Test              14 / 12  Metal4 1751.04 to 1924.80
North AHB-Lite          52 / 34  Metal4 1792.32 to 1920.96
North Clocks and resets 4 / 0    Metal4 1802.88 to 1920.00
East  Map query         18 / 34  Metal3 2238.18 to 2281.02
West  Radar stream      66 / 1   Metal3 2239.02 to 2803.50
West  Lidar stream      66 / 1   Metal3 2240.70 to 2816.10
West  Ego-motion        33 / 1   Metal3 2284.38 to 2312.10
===== ================= ======== ====== ========================

The clock, reset and test control pins are placed as given below (run 68).

============= === ===== =======
Pin           Dir Edge  x (um)
============= === ===== =======
``clk_map``   in  North 1920.00
``hclk``      in  North 1875.84
``map_rst_n`` in  North 1802.88
``hresetn``   in  North 1817.28
``scan_en``   in  North 1919.04
``scan_mode`` in  North 1914.24
============= === ===== =======

12.2 Supplies
-------------

VDD and VSS are TopMetal2 straps across the whole die, as in section 3.1. They
are given below (``scripts/pin_table``, run 68).

=== ========= ====== ========== ========== ================
Net Layer     Straps Width (um) Pitch (um) Centres, y (um)
=== ========= ====== ========== ========== ================
VDD TopMetal2 55     4.00       50.40      49.14 to 2770.74
VSS TopMetal2 56     4.00       50.40      23.94 to 2795.94
=== ========= ====== ========== ========== ================

One more VSS strap lies at y = 1098.00 um, over the channel between the tile
rows, from x = 172.38 to 1838.58 um (run 68). It does not reach an edge and
needs no connection.

The drops found by sign-off are given below. As in section 3.2, they are
estimates from a static analysis with ideal supplies at the pins, and each
tile counts as its abstract with the power of run 62.

==================================== ===== ================== ==================
Level                                Share VDD drop, estimate VSS drop, estimate
==================================== ===== ================== ==================
Top (``grid_fuser_compact``, run 68) 1.5%  0.083% (1.00 mV)   0.061% (0.73 mV)
==================================== ===== ================== ==================

The derivative draws 112.8 mW on the workload at the typical corner (run 68),
an estimate on the same terms as that of section 3.2.

12.3 Clocks and timing
----------------------

The insertion delay from each clock pin to the registers of the top and the
register skew are given below for each corner, from ``make check-clocks-top``
on run 68 with the flow's extraction.

=========== ====================== ==================== ===================== ================
Clock       Corner                 Insertion, mean (ns) Insertion, range (ns) Skew (ns)
=========== ====================== ==================== ===================== ================
``clk_map`` slow (1.08 V, 125 C)   3.871                3.684 to 4.120        0.436
``clk_map`` typical (1.20 V, 25 C) 2.499                2.385 to 2.654        0.270
``clk_map`` fast (1.32 V, -40 C)   1.744                1.657 to 1.859        0.202
``hclk``    slow                   1.261                1.123 to 1.402        0.279
``hclk``    typical                0.815                0.723 to 0.913        0.190
``hclk``    fast                   0.565                0.501 to 0.641        0.140
=========== ====================== ==================== ===================== ================

The branches to the tiles and to the SRAMs are given below (run 68).

============================================ ================================ ======== ========
Figure                                       Slow                             Typical  Fast
============================================ ================================ ======== ========
Tile clock pins ahead of the top's registers 2.035 ns (target 1.952 +/- 0.15) 1.280 ns 0.869 ns
SRAM clock pins ahead of the top's registers 0.524 ns (target 0.50 +/- 0.15)  0.333 ns 0.211 ns
Worst clock-pin slew (limit 150 ps)          137.4 ps                         100.5 ps 91.6 ps
============================================ ================================ ======== ========

Flat timing of the derivative with the four tiles, on the sign-off layout
netlists and extraction of runs 68 and 62, gives the slacks below
(``make flat-timing-compact``).

====== ============ ============================ ============================
Mode   Corner       Setup (boundary paths)       Hold (boundary paths)
====== ============ ============================ ============================
func   slow         +0.014 ns (+0.653 ns)        +0.105 ns (+0.326 ns)
func   fast         +1.645 ns (+2.730 ns)        +0.036 ns (+0.110 ns)
shift  slow         +25.376 ns (+26.458 ns)      +0.190 ns (+0.326 ns)
shift  fast         +28.014 ns (+28.268 ns)      +0.036 ns (+0.110 ns)
====== ============ ============================ ============================

The hand-off views of the derivative are written by ``make handoff-compact``
into ``build/handoff_compact/`` and checked by ``make check-handoff-compact``,
as those of section 9 are. ``make compare-port-arcs-compact`` finds the slow
view of run 68 0.40 to 0.55 ns optimistic on its setup arcs and 0.09 to
0.32 ns on its clock-to-output arcs against flat timing, so the derates and
the clock uncertainty must be added here too.

12.4 Antenna data
-----------------

The hand-off LEF of the derivative (``make handoff-compact``, run 68) gives
ANTENNAGATEAREA and ANTENNADIFFAREA with ANTENNAMODEL OXIDE1 on each of its
336 signal pins. ``scripts/pin_antenna`` on the final database of run 68
(``build/grid_fuser_compact/final.odb``) agrees with the LEF on all pins, and
no block pin reaches a tile pin directly. The areas differ from those of
section 10 on ``hclk``, on the scan pins and on some data bits. The gate area
of each input pin group is given below (run 68).

============================================== ====== ======================= =====================================================
Pins                                           Bits   Gate area per pin (um2) Cells on the pin net
============================================== ====== ======================= =====================================================
AHB-Lite inputs                                52     0.109 to 0.181          ``sg13g2_buf_1``, ``sg13g2_dlygate4sd3_1`` on three
                                                                              bits of ``ahb_hwdata``, ``ahb_htrans[0]`` is
                                                                              unread (0)
``hresetn``, ``map_rst_n``                     1 each 0.181                   ``sg13g2_buf_1``
``clk_map``                                    1      1.451                   ``sg13g2_buf_16``
``hclk``                                       1      0.725                   ``sg13g2_buf_8``
Stream controls (``tvalid``, ``tlast``)        4      0.109 to 0.181          ``sg13g2_buf_1`` on ``radar_tvalid`` and
                                                                              ``radar_tlast``, ``sg13g2_dlygate4sd3_1`` on
                                                                              ``lidar_tvalid`` and ``lidar_tlast``
Stream data (``radar_tdata``, ``lidar_tdata``) 128    0.109                   ``sg13g2_dlygate4sd3_1``, bits 63 to 49 are
                                                                              unread (0)
Ego-motion inputs                              33     0.109 to 0.181          ``sg13g2_buf_1``, ``sg13g2_dlygate4sd3_1``
Map query inputs                               18     0.109 to 0.213          ``sg13g2_buf_1``, ``_2``, ``sg13g2_dlygate4sd3_1``,
                                                                              ``query_req_addr[14:13]`` are unread (0)
``scan_en``, ``scan_mode``                     1 each 0.181                   ``sg13g2_buf_1``
``scan_in``                                    12     0.181 to 0.725          ``sg13g2_buf_1``, ``_2`` and ``_8``, an
                                                                              ``sg13g2_antennanp`` diode on ``scan_in[7:6]``
============================================== ====== ======================= =====================================================

Every output is driven by an ``sg13g2_buf_1`` with 0.709 um2 of diffusion,
``scan_out`` included. Of the inputs, only ``scan_in[7:6]`` carry diffusion,
2.015 um2 each. The metal area of each pin's net inside the block was not
measured.

As in section 10, the top places an ``sg13g2_antennanp`` diode beside the
tiles on each net into a tile input. On run 68 with the tile of run 62, 320
nets reach tile inputs and carry 320 diodes, and no net breaks the antenna
ratio of the kit. Without the diodes 49 of these nets would break it, the
worst with a ratio of 1415.5 against the limit of 200.0 on Metal4
(``make antenna-tile-inputs-compact``).
