=================================
Greigite-OGF grid fuser interface
=================================

1 Design
========

The grid fuser ``grid_fuser`` keeps two occupancy maps of the area around a
parking vehicle, a fine map of 10 cm cells and a coarse map of 40 cm cells. A
radar and a lidar deliver rays on two AXI4-Stream ports, the vehicle's motion
arrives as ego-motion words, and the path planner reads cells through the map
query port. An AHB-Lite slave holds the control and status registers and the two
sensor model tables. The map ports run on ``clk_map`` and the AHB-Lite slave on
``hclk``.

After reset, software loads both sensor model tables and sets the stream enable
bits in ``CTRL``. Each ray accepted on a stream is walked through both maps, and
the cells that it crosses are combined with masses from the table of its sensor. An
ego-motion word moves the maps' window with the vehicle and clears the cells that
come into view. A query returns cells by their storage address. The walk, the
range bins and the combine arithmetic are defined in the specification,
*Greigite-OGF occupancy grid fuser*, sections 5 and 6, and are not repeated here.
Section numbers below refer to this document unless the specification is named.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The two clocks are asynchronous to each other. Their figures are given below.

=========== ================== ====== ============= ============ ========================================
Clock       Functional         Shift  Setup uncert. Hold uncert. Ports
=========== ================== ====== ============= ============ ========================================
``clk_map`` 8.47 ns (118 MHz)  40 ns  0.25 ns       0.05 ns      streams, ego-motion, map query, scan
                                                                 chains 0 to 10
``hclk``    10.0 ns (100 MHz)  40 ns  0.30 ns       0.05 ns      AHB-Lite slave, ``hresetn``, scan chain
                                                                 11
=========== ================== ====== ============= ============ ========================================

Either clock may run slower than its functional frequency, in any ratio. The
cycle counts that span both clocks (sections 5.1, 7.5, 8.1, 9 and 10) hold at
the functional periods.

2.2 Resets
----------

``map_rst_n`` resets the clk_map domain and ``hresetn`` resets the hclk domain.
Both are active low and asserted asynchronously. ``map_rst_n`` can be released at
any time, because it is synchronized inside the block. ``hresetn`` must be
released synchronously to ``hclk``, as AMBA requires, and a transfer whose address
phase falls on the first ``hclk`` edge after the release is captured.

Each reset must be held low for at least 8 cycles of ``clk_map`` and 8 cycles of
``hclk``, with both clocks running. A shorter reset leaves the block in an
undefined state. The effect of each reset is given in section 9.

2.3 Modes
---------

The two modes are given below.

========== ============= =========== ==================================================
Mode       ``scan_mode`` ``scan_en`` Use
========== ============= =========== ==================================================
``func``   0             0           normal operation, ``scan_in`` ignored,
                                     ``scan_out[7:0]`` low, ``scan_out[11:8]``
                                     not defined
``shift``  1             1           scan shift at 25 MHz on both clocks, internal
                                     resets held inactive, SRAM enables off
========== ============= =========== ==================================================

In ``shift`` each bit of ``scan_in`` and ``scan_out`` carries one mux-D chain. The
chains are assigned as given below, and no chain crosses between a tile and the
top.

============== ============================================================ ===========
Bits           Chain                                                        Clock
============== ============================================================ ===========
``2t+1:2t``    the two chains of tile ``t`` (``u_tile0`` to ``u_tile3``),   ``clk_map``
               gated by ``scan_mode`` at the top
``10:8``       the top chains                                               ``clk_map``
``11``         the top chain                                                ``hclk``
============== ============================================================ ===========

3 Ports
=======

3.1 Port list
-------------

The block ports are listed below. Widths are in bits, and the delay is the port's
input or output budget in ``func`` (section 3.2). The value in reset is the value
of an output while the reset of its domain is low.

===================== ==== ====== ======== =============== ==========
Port                  Dir  Width  Clock    Value in reset  Delay (ns)
===================== ==== ====== ======== =============== ==========
``clk_map``           in   1
``hclk``              in   1
``map_rst_n``         in   1      async                    none
``hresetn``           in   1      hclk                     5.0
``radar_tvalid``      in   1      clk_map                  3.4
``radar_tready``      out  1      clk_map  0               3.4
``radar_tdata``       in   64     clk_map                  3.4
``radar_tlast``       in   1      clk_map                  3.4
``lidar_tvalid``      in   1      clk_map                  3.4
``lidar_tready``      out  1      clk_map  0               3.4
``lidar_tdata``       in   64     clk_map                  3.4
``lidar_tlast``       in   1      clk_map                  3.4
``ego_valid``         in   1      clk_map                  3.8
``ego_ready``         out  1      clk_map  0               3.8
``ego_data``          in   32     clk_map                  3.8
``query_req_valid``   in   1      clk_map                  5.5
``query_req_ready``   out  1      clk_map  0               5.5
``query_req_addr``    in   16     clk_map                  5.5
``query_rsp_valid``   out  1      clk_map  0               5.5
``query_rsp_ready``   in   1      clk_map                  5.5
``query_rsp_data``    out  32     clk_map  not defined     5.5
``ahb_hsel``          in   1      hclk                     5.0
``ahb_haddr``         in   12     hclk                     5.0
``ahb_htrans``        in   2      hclk                     5.0
``ahb_hwrite``        in   1      hclk                     5.0
``ahb_hsize``         in   3      hclk                     5.0
``ahb_hwdata``        in   32     hclk                     5.0
``ahb_hready``        in   1      hclk                     5.0
``ahb_hreadyout``     out  1      hclk     1               5.0
``ahb_hrdata``        out  32     hclk     not defined     5.0
``ahb_hresp``         out  1      hclk     0               5.0
``scan_en``           in   1      static                   4.2
``scan_mode``         in   1      static                   4.2
``scan_in``           in   12     chain                    4.2
``scan_out``          out  12     chain    not defined     4.2
===================== ==== ====== ======== =============== ==========

Every input is registered beside its pin and every output is driven by a
register beside its pin, with two exceptions. ``query_rsp_ready`` enables the
response output register and pops the response queue. ``ahb_hsel``,
``ahb_htrans`` and ``ahb_hready`` are decoded in the address phase, so that
``ahb_hreadyout`` can add wait states and the ERROR response. ``scan_en`` and
``scan_mode`` are static within a mode.

``query_rsp_data`` is defined only while ``query_rsp_valid`` is 1, ``ahb_hrdata``
only in the last cycle of the data phase of a read that ends with OKAY, and
``scan_out`` only in ``shift``. For timing, the inputs are driven by an
``sg13g2_buf_4`` and the outputs drive 20 fF.

3.2 Timing budgets
------------------

A delay is the part of the period used outside the block, counted from the mean
clock arrival at the port registers. The time left inside is the period less the
delay and the setup uncertainty, and it bounds the logic between a pin and its
register. The figures are derived below.

========================= ======== ============ =========== ============ ===========
Ports                     Clock    Period (ns)  Delay (ns)  Uncert. (ns) Inside (ns)
========================= ======== ============ =========== ============ ===========
Radar and lidar streams   clk_map  8.47         3.4         0.25         4.82
Ego-motion                clk_map  8.47         3.8         0.25         4.42
Map query                 clk_map  8.47         5.5         0.25         2.72
AHB-Lite, ``hresetn``     hclk     10.0         5.0         0.30         4.70
Scan, in ``func``         clk_map  8.47         4.2         0.25         4.02
Scan, in ``func``         hclk     10.0         4.2         0.30         5.50
All ports, in ``shift``   clk_map  40.0         10.0        0.25         29.75
All ports, in ``shift``   hclk     40.0         10.0        0.30         29.70
========================= ======== ============ =========== ============ ===========

The two inputs that are used ahead of their first register fit in this time,
with 2.72 ns for ``query_rsp_ready`` and 4.70 ns for the AHB-Lite address-phase
controls. ``hresetn`` is timed as an ``hclk`` input with the AHB-Lite budget.
``map_rst_n`` is asynchronous and has no budget.

4 Maps
======

The block keeps two maps, whose figures are given below. A mass at full scale
stands for 1. The sum limit is the largest free plus occupied mass that a
combine writes, and no cell reads with a larger sum.

======= ========== ========== ========================== =========== ============ ==========
Level   Cells      Cell size  Cell format                Full scale  Unknown      Sum limit
======= ========== ========== ========================== =========== ============ ==========
Fine    128 x 128  10 cm      ``{occ[7:0], free[7:0]}``  255         ``16'h0000`` 251
Coarse  64 x 64    40 cm      ``{occ[3:0], free[3:0]}``  15          ``8'h00``    14
======= ========== ========== ========================== =========== ============ ==========

The origin (``ox``, ``oy``) is the world fine cell of the vehicle. World
coordinates are 16 bits wide on each axis and wrap, and windows are tested on
the wrapped difference from the origin. The coarse world coordinate is the fine
one shifted right arithmetically by 2. Coarse coordinates are 14 bits wide and
wrap, so the coarse map is continuous where the fine coordinates wrap. Each map
keeps the cells of its window, and each cell is stored at its world coordinate
modulo the map size, which is its storage coordinate. The window and the storage
coordinate in x are given below. The y axis follows the same rule with ``oy``.

======= ==================== ==================================== ====================
Level   World coordinate     Window in x                          Storage coordinate
======= ==================== ==================================== ====================
Fine    ``wx``               ``ox-64`` to ``ox+63``               ``wx[6:0]``
Coarse  ``cx = wx >>> 2``    ``(ox>>>2)-32`` to ``(ox>>>2)+31``   ``cx[5:0]``
======= ==================== ==================================== ====================

Each window is as wide as its map, and each storage coordinate holds one cell of
the window. The fine cell at vehicle-frame offset (``vx``, ``vy``) is stored at
(``(ox+vx)[6:0]``, ``(oy+vy)[6:0]``). When the map domain leaves reset, all cells
of both maps are unknown.

5 Ray streams
=============

5.1 Handshake
-------------

The radar and lidar ports are identical AXI4-Stream slaves. A beat is
transferred on a rising edge of ``clk_map`` at which ``tvalid`` and ``tready`` are
both 1. ``tready`` is 0 in the following cases:

* while the map domain is in reset or sweeping,
* while the stream's enable bit in ``CTRL`` is 0,
* while the stream's ray queue is full.

A scroll does not stop the streams. Beats accepted during a scroll wait in the
ray queue until the scroll ends, and ``tready`` falls only when the queue is
full. A write to an enable bit reaches ``tready`` within 4 ``clk_map`` cycles of
the ``hclk`` edge that ends the write. Clearing the bit stops acceptance only,
and rays already accepted are walked.

5.2 Beat format
---------------

Each beat is one ray in the vehicle frame, whose origin is the vehicle's cell and
whose axes are those of the map. Coordinates are signed two's complement in fine
cells. The beat layout is given below.

====== ============ ============================================================
Bits   Field        Meaning
====== ============ ============================================================
11:0   ``start_x``  sensor cell x, signed
23:12  ``start_y``  sensor cell y, signed
35:24  ``end_x``    end cell x, signed
47:36  ``end_y``    end cell y, signed
48     ``hit``      1 when the end cell holds a detection, 0 when the ray
                    reached the sensor's range without a return
63:49  reserved     ignored
====== ============ ============================================================

``tlast`` marks the last ray of a sensor scan. It does not change the walk and
only increments the sensor's scan counter (``RADAR_SCANS`` or ``LIDAR_SCANS``).

5.3 Effect on the maps
----------------------

A ray updates the fine cells of its walk from the start cell to the end cell, and
the coarse cells of the coarse walk from the coarse start cell to the coarse end
cell. Each walk stops at the first cell outside the window of its level. A ray
therefore does not wrap round to the far side of a map, and a ray whose start cell
lies outside a window changes nothing on that level. Because the coarse window is
four times as wide as the fine one, a ray can update coarse cells beyond the point
where its fine walk stopped.

The end cell of a ray with ``hit`` at 1 takes the hit masses of its range bin,
and the other cells take the pass masses. A coarse cell takes the fine masses
shifted right by 4. The new value of a cell is the combine of its old value with
these masses, and each fine cell updated counts once in ``UPDATES``. The cells
of each walk, the range bin of each step and the combine are defined bit for bit
in the specification, sections 5.2 to 5.4 and 6.

6 Ego-motion and scrolling
==========================

6.1 Handshake
-------------

A word is transferred on a rising edge of ``clk_map`` at which ``ego_valid`` and
``ego_ready`` are both 1. ``ego_ready`` is 0 while the map domain is in reset or
sweeping and while a scroll is in progress, and it stays 1 after a word that
starts no scroll.

``ego_ready`` falls on the edge after a word that starts a scroll, so one more
word can be accepted on that edge. That word waits in the block and is handled
when the scroll ends, like a word accepted then. If it starts a scroll,
``ego_ready`` and ``query_req_ready`` are each 1 for one cycle between the two
scrolls (section 6.3, step 4).

6.2 Word format
---------------

The word carries the vehicle's displacement since the previous word, as given
below.

====== ======== ======================================================================
Bits   Field    Meaning
====== ======== ======================================================================
15:0   ``dx``   displacement in x since the previous word, signed, in 1/64 fine cell
31:16  ``dy``   displacement in y since the previous word, signed, in 1/64 fine cell
====== ======== ======================================================================

The block adds ``dx`` and ``dy`` to two 22-bit accumulators with 16 integer and 6
fraction bits, which wrap. The origin is the integer part of each accumulator,
and the accumulators and the origin are 0 after ``map_rst_n``. One word can move
the origin by up to 512 cells on each axis.

6.3 Scroll
----------

A word that leaves the integer origin unchanged only updates the accumulators.
Any other word starts a scroll, which runs as follows.

1. ``ego_ready`` falls on the edge after the word and ``query_req_ready`` on the
   edge after that (sections 6.1 and 7.1), and ``STATUS`` shows
   ``scroll_busy``. The streams go on accepting beats, which wait in the ray
   queues.
2. The rays accepted up to the edge of the word are walked and written, and the
   queries accepted before ``query_req_ready`` fell are answered.
3. The cells that enter the windows are cleared.
4. The origin moves. ``ego_ready`` rises on the same edge and
   ``query_req_ready`` on the next.

After the scroll, a cell that has entered a window reads unknown until a later
ray updates it, and a cell that stays in its window keeps its value. A
move of 128 fine cells or more on either axis clears the whole fine map, and a
move of 64 coarse cells or more clears the whole coarse map. The coarse map
scrolls whenever the coarse origin (``ox>>>2``, ``oy>>>2``) changes. ``ORIGIN``
shows the old origin until step 4.

The length of a scroll is counted from the edge of its word until ``ego_ready``
is 1 again. It is at most the time to finish the earlier rays and queries, plus
the sum of its strip times and 16 cycles. With nothing in flight, a move of one
fine column takes 48 cycles and a move of one fine row 32. Strips of different
tile pairs and of the two levels are cleared side by side, so a longer move takes
less than the sum, and the order of the strips is not specified. A strip is a
cleared column or row of one map, and the time of each is given below.

============== ====== ====================
Strip          Cells  Clear time (cycles)
============== ====== ====================
Fine column    128    32
Fine row       128    16
Coarse column  64     32
Coarse row     64     8
============== ====== ====================

7 Map query
===========

7.1 Request
-----------

A query is transferred on a rising edge of ``clk_map`` at which
``query_req_valid`` and ``query_req_ready`` are both 1. ``query_req_ready`` is 0
in the following cases:

* while the map domain is in reset or sweeping,
* during a scroll, from the third edge after the ego-motion word until it rises
  on the edge after the one that moves the origin,
* in the cycle after each accepted query, so that at most one query is accepted
  in any two consecutive cycles,
* while the response queue is full, and for one cycle after a place is freed.

A query can still be accepted on the two edges after the ego-motion word of a
scroll. The response queue has four places, and a query holds one from its
acceptance until its response is loaded onto the pins. One more response can
wait on the pins, and five queries can therefore be accepted while
``query_rsp_ready`` is held at 0. ``query_req_ready`` is 1 in every other cycle.

7.2 Addressing
--------------

Query addresses are storage coordinates (section 4). Bit 15 selects the level. A
fine query names two neighbouring cells in x, and a coarse query names one word
of four coarse cells. The address fields are given below.

======= ========= ============ ==================== =================== ==============================
Level   ``[15]``  Ignored      Row                  Column group ``X``  Cells named
======= ========= ============ ==================== =================== ==============================
Fine    0         ``[14:13]``  ``[12:6]`` = ``wy``  ``[5:0]``           ``wx`` = ``2X`` and ``2X+1``
Coarse  1         ``[14:10]``  ``[9:4]`` = ``cy``   ``[3:0]``           ``cx`` = ``4X`` to ``4X+3``
======= ========= ============ ==================== =================== ==============================

7.3 Response
------------

Each query gets one response beat, transferred on a rising edge at which
``query_rsp_valid`` and ``query_rsp_ready`` are both 1, and responses leave in
request order. ``query_rsp_ready`` can change in any cycle. While it is 0 the
response stays on the pins unchanged, and responses queued behind it can leave on
consecutive edges once it returns to 1. The response layout is given below.

======= ============================== ========================================================
Level   Bits of ``query_rsp_data``     Contents
======= ============================== ========================================================
Fine    ``[15:0]``                     cell (``2X``, ``wy``) as ``{occ[7:0], free[7:0]}``
        ``[31:16]``                    cell (``2X+1``, ``wy``) as ``{occ[7:0], free[7:0]}``
Coarse  ``[8i+7:8i]``, ``i`` = 0 to 3  cell (``4X+i``, ``cy``) as ``{occ[3:0], free[3:0]}``
======= ============================== ========================================================

7.4 Latency
-----------

Latency is counted from the edge that accepts the query to the edge from which
``query_rsp_valid`` is 1. A query accepted on edge 0 without contention has
``query_rsp_valid`` at 1 from edge 6, and with ``query_rsp_ready`` at 1 its
response is taken on edge 7. The latency in each case is given below.

=========================================================================== ==================
Condition                                                                   Latency (cycles)
=========================================================================== ==================
No contention                                                               6
One bank hold                                                               7
``h`` bank holds                                                            ``6 + h``
Response waiting behind earlier responses, or ``query_rsp_ready`` at 0      longer by the wait
=========================================================================== ==================

A bank read is held for one cycle when its word is written on the edge that
would sample it. A held query blocks new updates of its word until it has read,
which bounds its holds by the writes to that word already in flight. The two
cells of a fine query are read in two tiles, and the later of the two sets the
latency. The specification's limit of 7 cycles applies to a query without
contention, and a query with one hold meets it.

7.5 Values returned
-------------------

A query reads each of its cells once, in the cell's bank, and returns the cell as
last written before that read. Seen from the pins, each cell of a response holds
a value from the history of that cell, one that it had at some time before the
response. The history is the unknown value after the sweep, the result of each
update and the unknown value after each clear. Both masses of a cell come from the
same value. The two cells of a fine query are read in different tiles and need not
come from the same cycle, while the four cells of a coarse query are read
together in one word.

When no beat, ray, update or clear is in flight, a query returns the current map
exactly. The map domain is known to be in this state when a read of ``STATUS``
returns ``map_ready`` 1, ``idle`` 1 and ``scroll_busy`` 0, and the read's address
phase comes at least 8 ``hclk`` cycles after the last beat, ego-motion word or
query was accepted. Each ``STATUS`` bit shows the map domain as it was at most 8
``hclk`` cycles before the address phase. The rule holds from 8 ``hclk`` cycles
after ``hresetn`` is released, and ``STATUS`` can read 0 before then.

8 AHB-Lite slave
================

8.1 Transfers
-------------

The slave follows AHB-Lite with a 12-bit byte address and 32-bit data. A
transfer starts with an address phase on an ``hclk`` edge at which ``ahb_hsel``
is 1, ``ahb_htrans`` is NONSEQ or SEQ and ``ahb_hready`` is 1. Only word transfers
(``ahb_hsize`` = 2 with ``ahb_haddr[1:0]`` = 0) are legal. The slave has no burst,
protection or lock inputs, and each beat of a burst is handled as a single
transfer. The responses are given below, with the length of the data phase in
``hclk`` cycles.

========= ======== ======================================================================
Response  Cycles   Transfer
========= ======== ======================================================================
OKAY      1        ``IDLE`` or ``BUSY`` transfer, which has no effect
OKAY      1        read or write of ``ID``, ``CTRL`` or ``STATUS``, except ``CTRL`` and
                   ``STATUS`` just after ``hresetn`` is released (below)
OKAY      2 to 20  read of a map-domain register, or read or write of a table word, with
                   the map domain ready
ERROR     2        size not a word, address not word aligned or not mapped, or write to a
                   read-only register
ERROR     2 to 24  map-domain register or table word while the map domain is in reset or
                   sweeping, or when ``map_rst_n`` falls during the transfer, within the
                   limits of sections 9.1 and 10
========= ======== ======================================================================

Wait states hold ``ahb_hreadyout`` at 0. An access to a map-domain register or
table word crosses to ``clk_map`` and back. Without contention it takes at most
12 cycles, which holds when no reset meets it and the previous map-domain access
ended at least 8 cycles before its address phase. An access directly behind
another can wait up to 8 cycles more while the crossing returns to idle. No
transfer takes more than 24 cycles.

The ERROR response has two cycles, the first with ``ahb_hresp`` at 1 and
``ahb_hreadyout`` at 0, and the second with both at 1. A write that ends with
ERROR changes nothing, except a table write interrupted by ``map_rst_n``
(section 10).

A transfer whose address phase falls on one of the first 4 ``hclk`` edges after
``hresetn`` is released is captured, and its data phase can take up to 4 more
wait states while the rest of the register file and its synchronizers leave
reset. This applies to ``CTRL``, ``STATUS`` and the map domain, and ``ID``
answers without wait states.

8.2 Registers
-------------

The registers are listed below. Offsets are byte addresses, and an offset that is
not listed maps to no register.

=============== ================= ======= ======== ============== =================
Offset          Name              Access  Domain   Reset          Reset value
=============== ================= ======= ======== ============== =================
0x000           ``ID``            RO      hclk                    ``32'h4F474631``
0x004           ``CTRL``          RW      hclk     ``hresetn``    ``32'h00000000``
0x008           ``STATUS``        RO      hclk     ``hresetn``    ``32'h00000000``
0x00C           ``ORIGIN``        RO      clk_map  ``map_rst_n``  ``32'h00000000``
0x010           ``RADAR_SCANS``   RO      clk_map  ``map_rst_n``  ``32'h00000000``
0x014           ``LIDAR_SCANS``   RO      clk_map  ``map_rst_n``  ``32'h00000000``
0x018           ``UPDATES``       RO      clk_map  ``map_rst_n``  ``32'h00000000``
0x400 to 0x7FC  radar table       RW      clk_map  none           not initialised
0x800 to 0xBFC  lidar table       RW      clk_map  none           not initialised
=============== ================= ======= ======== ============== =================

The hclk registers answer without wait states. A read of a map-domain register
returns its value on one ``clk_map`` edge during the transfer. The fields are
given below.

================ ====== ================= =======================================================
Register         Bits   Field             Meaning
================ ====== ================= =======================================================
``ID``           31:0                     constant ``32'h4F474631``
``CTRL``         0      ``radar_enable``  1 lets the radar stream accept beats
                 1      ``lidar_enable``  1 lets the lidar stream accept beats
                 31:2   reserved          read as 0, writes ignored
``STATUS``       0      ``map_ready``     map domain out of reset and swept
                 1      ``idle``          no beat, ray, ego-motion word, update, clear or query
                                          in flight in the map domain. A query is in flight
                                          until its response is taken.
                 2      ``scroll_busy``   a scroll is in progress
                 31:3   reserved          read as 0
``ORIGIN``       15:0   ``ox``            origin x, world fine cell
                 31:16  ``oy``            origin y, world fine cell
``RADAR_SCANS``  31:0                     radar beats accepted with ``tlast`` at 1, wraps
``LIDAR_SCANS``  31:0                     lidar beats accepted with ``tlast`` at 1, wraps
``UPDATES``      31:0                     fine cell updates accepted by the tiles, wraps
================ ====== ================= =======================================================

8.3 Sensor model tables
-----------------------

Each sensor has a table of 256 words, one per range bin of 10 cm. A word is
laid out as given below.

====== ============== ============================================================
Bits   Field          Use
====== ============== ============================================================
7:0    ``pass_free``  free mass of a cell that the ray passes
15:8   ``pass_occ``   occupied mass of a cell that the ray passes
23:16  ``hit_free``   free mass of the end cell of a ray with ``hit`` at 1
31:24  ``hit_occ``    occupied mass of the end cell of a ray with ``hit`` at 1
====== ============== ============================================================

Every word value is legal. A word whose free and occupied masses sum above 255 is
reduced by the combine (the specification, section 6.1). The tables are SRAM,
which is not initialised at power-up and keeps its contents through both resets.
Software must therefore load all 256 words of a table before setting that
stream's enable bit.

9 Resets
========

While a reset is low, no port of its domain accepts a transfer. The handshake
outputs during and after each reset are given below. Map ready means that the
map domain is out of reset and has swept both maps, which ``STATUS`` shows in
``map_ready``.

=================== =============== ========================== ================ ======================
Port                ``map_rst_n``   After ``map_rst_n``        ``hresetn`` low  After ``hresetn``
                    low             release                                     release
=================== =============== ========================== ================ ======================
``*_tready``        0               0 until map ready, then as 0 within 4       0 until an enable bit
                                    ``CTRL`` allows            clk_map cycles   is set
``ego_ready``       0               0 until map ready          not affected     not affected
``query_req_ready`` 0               0 until map ready          not affected     not affected
``query_rsp_valid`` 0               0 until a query is         not affected     not affected
                                    answered
``ahb_hreadyout``   not affected    not affected               1                1, first transfer
                                                                                captured
``ahb_hresp``       not affected    not affected               0                0
=================== =============== ========================== ================ ======================

9.1 Map reset alone
-------------------

When ``map_rst_n`` falls, the clk_map registers are cleared at once. The origin
and the accumulators return to 0, queued beats, rays and updates are dropped, and
queries in flight get no response. An AHB-Lite access to a map-domain register
or table word that is in progress ends with ERROR or, if it ends just after the
fall, with OKAY (section 10).

After the release the tiles and the coarse map sweep their banks to unknown. The
stream, ego-motion and query ports become ready between 512 and 600 ``clk_map``
cycles after ``map_rst_n`` rises. A map-domain access whose address phase comes
up to 3 ``hclk`` cycles after the map ports become ready can still end with
ERROR. Software therefore waits for ``map_ready`` in ``STATUS`` before it
accesses the map domain. The sensor model tables keep their contents, and so do
``CTRL`` and the other hclk registers. A stream whose enable bit is still 1
resumes accepting beats when the map is ready.

9.2 Bus reset alone
-------------------

When ``hresetn`` falls, the hclk registers are cleared. ``CTRL`` returns to 0,
and both streams stop accepting beats within 4 ``clk_map`` cycles. An AHB-Lite
access in progress is abandoned. The clk_map half of its crossing is cleared as
well, and the access is not performed later. The maps, the origin, the counters and the rays already
accepted are kept, and those rays are walked. The ego-motion and query ports go
on working.

After the release a transfer in the first cycle is captured (section 8.1). The
streams stay stopped until software sets their enable bits again.

9.3 Both resets
---------------

With both resets low, the effects of sections 9.1 and 9.2 both apply. After both
releases the block is in its reset state, except that the sensor model tables
keep their contents.

10 Requests that meet
=====================

The outcome wherever two requests can meet on one cell, word or resource is given
below. Where the order is free, any order is correct.

========================== ==========================================================================================
Requests                   Outcome
========================== ==========================================================================================
One cell, one sensor       Updates of one sensor to one cell take effect in the order in which their rays were
                           accepted at the stream port, on both levels.
One cell, two sensors      The order between radar and lidar updates of one cell is free, also for beats accepted on
                           the same edge. Each update is applied once, and between clears the history of the cell is
                           an interleaving of its radar sequence and its lidar sequence. Because the combine does not
                           commute exactly, the final value can be the result of any such interleaving.
Two cells of one word      The two fine cells of a word (same ``wy``, ``wx`` differing only in bit 2) and the four
                           coarse cells of a word are written with masks. An update of one cell does not change
                           another cell of its word, whatever the timing of the two updates.
Update and query           A query returns each cell as it was before or after an update that meets it on its word,
                           never a mixture of the two. Which of the two it returns is free (section 7.5). A query
                           that meets a write to its word is held for one cycle (section 7.4).
Two queries                At most one query is accepted in any two consecutive cycles. Responses leave in request
                           order, whatever the level, the tiles and the holds of each query.
Clear and update           Every update of a ray accepted on or before the edge of the scroll's ego-motion word is
                           written before the clears of that scroll, and a cell that enters a window reads unknown
                           after the scroll. Updates of later rays are written after the clears.
Query and scroll           A query accepted before ``query_req_ready`` falls for a scroll is answered without any of
                           that scroll's clears. A query accepted after ``query_req_ready`` rises again sees all
                           clears of that scroll.
Ray and ego word           A ray is walked under the origin left by the ego-motion words accepted on earlier edges. A
                           ray accepted before the word or on the same edge uses the old origin, and a ray accepted
                           on a later edge uses the new one. This holds for both streams.
Second ego word            A word accepted on the edge after a word that starts a scroll waits in the block and is
                           handled when that scroll ends (section 6.1). The origin, the clears and every cell are
                           those of the two words applied in turn. A ray accepted on the edge of the second word uses
                           the origin of the first, and later rays use the origin of the second.
Table access and walk      Each table read or write from the AHB-Lite slave stalls the walk of that sensor for one
                           cycle. A ray accepted after the edge that ends the data phase of a table write uses the
                           new word. A ray accepted earlier can use the old or the new word, but each step reads its
                           word once, and the cells of one step do not mix the two.
AHB-Lite and map reset     A map-domain access while the map domain is in reset or sweeping ends with ERROR
                           (section 9.1). An access in progress when ``map_rst_n`` falls also ends with ERROR, and a
                           table write that it carried has either been made completely or not at all. An access that
                           ends within 3 ``hclk`` cycles after ``map_rst_n`` falls can still end with OKAY. A read
                           then returns the value from before the reset, and a write has been made. ``ID``, ``CTRL``
                           and ``STATUS`` are not affected.
AHB-Lite and ``hresetn``   An access in progress when ``hresetn`` falls is abandoned and not performed later. A table
                           write that had already been handed to clk_map is completed, and the word holds either its
                           old or its new value.
Enable bit and beats       A beat can still be accepted up to 4 clk_map cycles after the edge that ends the write
                           clearing its enable bit, or after ``hresetn`` falls. Such a beat is walked normally.
Response stall             While ``query_rsp_ready`` is 0, responses queue up and ``query_req_ready`` falls once the
                           response queue is full. The streams and the updates are not affected, but a scroll can
                           wait at step 2 until the responses to earlier queries have been taken.
Query and map reset        A query in flight when ``map_rst_n`` falls gets no response, and a response waiting at the
                           pins is lost because ``query_rsp_valid`` falls with the reset.
========================== ==========================================================================================

11 Throughput
=============

The rates at the ports are given below. The sustained rate is the number of fine
updates written per cycle over a window in which both streams are kept busy, and
it matches one 64-cell ray from each sensor every 21 cycles.

============= =============== ======================================================================
Quantity      Rate            Condition
============= =============== ======================================================================
Beats         1 per cycle     at most, per stream
Fine updates  8 per cycle     peak, 4 tiles with ``LANES`` = 2 lanes each
Fine updates  6 per cycle     at least, sustained on the testbench's detection workload (the
                              specification's goal)
Fine updates  4 per cycle     about, for two axis-aligned or diagonal rays on one tile pair
Queries       1 per 2 cycles  at most
============= =============== ======================================================================

A ray along an axis or a diagonal puts its cells in two of the four tiles, and
two such rays that share a tile pair run at the lower rate.

12 Partition ports
==================

12.1 Port list
--------------

Each tile (``u_tile0`` to ``u_tile3``) is a hardened ``grid_tile`` that owns a
quarter of the fine map. Its ports are listed below. Every port is on
``clk_map`` and registered inside the tile. Each top-side driver of a tile input
is a register, which leaves about half a cycle on each side of a tile port.
``map_rst_n`` is the top's synchronized map reset.

=============== ==== ============ =============== ========================================================
Port            Dir  Width        Value in reset  Use
=============== ==== ============ =============== ========================================================
``clk_map``     in   1                            clock
``map_rst_n``   in   1                            map reset, synchronized by the top
``upd_valid``   in   ``LANES``                    one bit per lane
``upd_ready``   out  ``LANES``    0               one bit per lane
``upd_cell``    in   ``12*LANES``                 tile-local cell index, lane ``l`` in bits ``12l+11:12l``
``upd_free``    in   ``8*LANES``                  update free mass, lane ``l`` in bits ``8l+7:8l``
``upd_occ``     in   ``8*LANES``                  update occupied mass, lane ``l`` in bits ``8l+7:8l``
``clr_valid``   in   1                            strip clear request
``clr_ready``   out  1            0
``clr_axis``    in   1                            0 column (``wx`` fixed), 1 row (``wy`` fixed)
``clr_index``   in   7                            storage index of the column or row
``qry_valid``   in   1                            query, no back-pressure
``qry_cell``    in   12                           tile-local cell index
``rsp_valid``   out  1            0               one pulse per query
``rsp_data``    out  16           not defined     cell as ``{occ[7:0], free[7:0]}``
``init_done``   out  1            0               1 from the end of the sweep until the next reset
``scan_en``     in   1
``scan_mode``   in   1
``scan_in``     in   2                            the tile's two chains
``scan_out``    out  2            not defined     the tile's two chains
=============== ==== ============ =============== ========================================================

12.2 Cell placement
-------------------

Fine cells are spread over tiles, banks and word halves by the low bits of their
storage coordinates (``wx``, ``wy``), as given below. The tile-local cell index on
the tile ports is ``cell[11:0]`` = ``{wy[6:1], wx[6:1]}``.

====== ======================== ============================= ==========================================
Field  World bits               Tile-local bits               Use
====== ======================== ============================= ==========================================
Tile   ``{wy[0], wx[0]}``                                     tile 0 to 3
Bank   ``{wy[1], wx[1]}``       ``{cell[6], cell[0]}``        bank 0 to 3 in the tile
Word   ``{wy[6:2], wx[6:3]}``   ``{cell[11:7], cell[5:2]}``   9-bit bank address
Half   ``wx[2]``                ``cell[1]``                   bits 15:0 (0) or 31:16 (1) of the word
====== ======================== ============================= ==========================================

12.3 Handshakes
---------------

``upd_ready`` and ``clr_ready`` are registered outputs. An update or clear is
accepted on an edge at which its valid and its ready are both 1. Both readies
stay 0 after reset until ``init_done`` rises. This happens once the sweep has
written unknown to all words of the four banks, about 512 cycles after the tile's
``map_rst_n`` is released.

An update is written to its bank 9 cycles after acceptance without contention,
against the specification's limit of 10. Two updates of one cell accepted on
consecutive edges cost one cycle, because the second waits for the result of the
first, and updates of one cell two or more cycles apart cost none.

A clear is accepted only when no update accepted before it is left in the tile's
port or issue stage, and ``upd_ready`` stays 0 from then until the clear's last
write has been sent to the banks. The tile clears the local column with
``cell[5:0]`` = ``clr_index[6:1]`` (``clr_axis`` at 0) or the local row with
``cell[11:6]`` = ``clr_index[6:1]`` (``clr_axis`` at 1). A column takes 32 cycles
and a row 16. Because the tile does not know its number, the top sends each
clear only to the two tiles that own the strip, those whose ``wx[0]`` (column) or
``wy[0]`` (row) equals ``clr_index[0]``.

A query has no back-pressure. A query presented on the tile port is registered
on the next edge, and ``rsp_valid`` is 1 four cycles after that edge, one cycle
later for each hold. The tile holds up to four queries and answers them in order, and the top
keeps one credit per slot, returned by ``rsp_valid``.

12.4 Order at the tile ports
----------------------------

Updates of one cell take effect in the order of their acceptance, lane 0 first
for two accepted on the same edge. The writes of a clear follow the writes of all
updates accepted before it.

A query returns each cell as last written before its bank read. An update of the
cell accepted on the same edge as the query or later is never included, because
the query wins the bank's read port and a held query blocks new updates of its
word. An update accepted at least 9 cycles before the query is included when it
was not stalled on its way to the bank. For an update accepted less than 9
cycles before the query the order is free. A read whose word is written on the
edge that would sample it is held for one cycle, and no read returns a collided
word.
