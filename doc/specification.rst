=====================================
Greigite-OGF occupancy grid fuser
=====================================

1 Design
========

The grid fuser turns radar and lidar detections into two occupancy maps that
the parking path planner reads. The fine map holds 128 x 128 cells of 10 cm
with 8-bit free and occupied masses. The coarse map holds 64 x 64 cells of
40 cm with 4-bit masses. Both maps are stored by world cell coordinate modulo
the map size, so the window follows the vehicle by clearing the strips that
come into view and never moves data.

The block is one top, ``grid_fuser``, with four instances of one hardened
partition, ``grid_tile``. Each tile owns a quarter of the fine map and combines
up to ``LANES`` cell updates per cycle by Dempster-Shafer combination. The top
holds the stream ingest, two rasterizers, the update crossbar, the scroll
controller, the coarse map, the query router and the AHB-Lite register file.
The block is implemented in IHP SG13G2. The memory release used here has no
two-port 1024x32 SRAM, so the fine banks and the coarse map use the two-port
512x32 SRAM, and the RM_IHPSG13_2P_1024x32_c2_bm_bist shape has no instance at
any level.

The levels are listed below with their sizes. The requirements estimated
16,000 cells for each tile and 15,000 for the top. The first synthesis (logic
cells, buffers and ties aside) gave the figures below, and the estimated size
is corrected to them.

========= ============== ========================== ====== ====================================
Level     Module         Instances                  Cells  Macros
========= ============== ========================== ====== ====================================
Partition ``grid_tile``  ``u_tile0`` to ``u_tile3`` 21,400 4 x RM_IHPSG13_2P_512x32_c2_bm_bist
Top       ``grid_fuser`` one                        39,500 2 x RM_IHPSG13_2P_512x32_c2_bm_bist,
                                                           2 x RM_IHPSG13_1P_256x32_c2_bm_bist
========= ============== ========================== ====== ====================================

Each fine combine takes about 9,700 cells, because the reciprocal multiply of
section 6.1 must finish within two cycles to meet the forwarding limit, so the
two lanes are most of the tile. At the top, the eight per-tile update queues
(8 entries of 58 bits each) take about 8,400 cells, the two rasterizers with
their dividers about 8,900, and the coarse combine and lanes about 3,500.

The sizing parameter ``LANES`` (package ``grid_pkg``) is the number of combine
lanes per tile. It is 2, and peak throughput is ``4 x LANES`` = 8 fine cell
updates per cycle.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The two clocks are asynchronous to each other. Their figures are given below.

======= =========== ================= ============ ====================== =====================================
Clock   Port        Functional period Shift period Setup / hold uncert.   Contents
======= =========== ================= ============ ====================== =====================================
clk_map ``clk_map`` 8.47 ns (118 MHz) 40 ns        0.25 / 0.05 ns         everything except the bus interface
hclk    ``hclk``    10.0 ns (100 MHz) 40 ns        0.30 / 0.05 ns         AHB-Lite slave and register file
======= =========== ================= ============ ====================== =====================================

Setup is timed at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners, with 5% on-chip variation on cells and nets.

2.2 Resets
----------

``map_rst_n`` resets the clk_map domain and ``hresetn`` resets the hclk domain.
Both are active low and asserted asynchronously. ``map_rst_n`` may be released
at any time and is released inside the block through a two-flop synchronizer in
clk_map. ``hresetn`` is released synchronously to ``hclk`` by the system, as
AMBA requires. The AHB address-phase logic and ``ahb_hreadyout`` take
``hresetn`` directly, so that a transfer in the first cycle after release is
captured. The rest of the register file is released through a two-flop
synchronizer, and its synchronizers from clk_map need two more edges to show the
map domain. The data phase of a transfer to ``CTRL``, ``STATUS`` or the map
domain that comes before then is extended with wait states (the interface,
section 8.1).

Each reset must be held low for at least 8 cycles of ``clk_map`` and 8 cycles
of ``hclk``, with both clocks running. This length lets the other domain see
the reset through its own two-flop synchronizer and clear its half of every
crossing. A shorter reset leaves the state of the block undefined.

The effect of each reset alone is given below. In every case no port accepts
a transfer while the logic behind it is in reset.

=========================== ================================================================================
Reset                       Effect
=========================== ================================================================================
``map_rst_n`` alone         Every clk_map register is cleared. The origin and the ego-motion accumulators
                            return to zero, queued rays and updates are dropped, and queries in flight get
                            no response. After release every tile and the coarse map sweep their banks to
                            unknown (512 cycles). The stream, ego-motion and query ports stay not ready until
                            the sweep ends. The sensor model tables keep their contents. A register-file
                            access that needs clk_map and is in progress ends with an ERROR response, and the
                            table write that it carried has either completed or not started. An access that
                            ends just after the fall can still end with OKAY (the interface, section 10).
                            The hclk registers (``CTRL``) keep their values.
``hresetn`` alone           Every hclk register is cleared, so ``CTRL`` returns to zero and both streams stop
                            accepting beats within 4 clk_map cycles. An access in progress is abandoned, and
                            the clk_map half of its crossing is cleared, so it is never performed later. A
                            table write that had been handed to clk_map before the reset has completed.
                            The maps, the origin and rays already accepted are kept and walked.
Both                        As both rows above.
=========================== ================================================================================

Each crossing between the domains has one half in each domain. Each half is
cleared by its own domain's reset and by the other domain's reset, which it
receives through a two-flop synchronizer for both assertion and release and
applies as a synchronous clear. No register is cleared asynchronously by the
reset of the other domain.

Registers that drive SRAM inputs take a synchronous reset only, so that an
asynchronous reset cannot disturb an SRAM access in its setup window.

2.3 Modes
---------

Two modes are defined. In ``func`` both ``scan_mode`` and ``scan_en`` are held
at 0. In ``shift`` both are held at 1 and both clocks run at 25 MHz. Scan is
mux-D, with chains per clock domain, and no chain crosses a level. Each tile
has two chains on clk_map. The top has three chains on clk_map and one on
hclk, and the block's scan ports carry the tile chains straight through. With
``scan_mode`` at 1 the internal resets are held inactive and the SRAM enables
are off. Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper,
with ``scan_en`` on the test enable.

During shift, ``map_rst_n`` and ``hresetn`` are held high, because the AHB
address-phase registers take ``hresetn`` directly and ``scan_mode`` does not
hold them. Both clocks are taken from one 25 MHz source in phase. A chain's
length is the number of scan flops between its ``scan_in`` and ``scan_out``
bits, and every scan flop is on exactly one chain.

3 Block ports
=============

3.1 Port list
-------------

The block ports are grouped by edge and interface below. Budgets count from
the mean clock arrival at the port registers.

===== =============== ============================================================================ ======= ================
Edge  Interface       Ports                                                                        Clock   In / out delay
===== =============== ============================================================================ ======= ================
West  Radar stream    ``radar_tvalid``, ``radar_tready``, ``radar_tdata[63:0]``, ``radar_tlast``   clk_map 3.4 / 3.4 ns
West  Lidar stream    ``lidar_tvalid``, ``lidar_tready``, ``lidar_tdata[63:0]``, ``lidar_tlast``   clk_map 3.4 / 3.4 ns
West  Ego-motion      ``ego_valid``, ``ego_ready``, ``ego_data[31:0]``                             clk_map 3.8 / 3.8 ns
East  Map query       ``query_req_valid``, ``query_req_ready``, ``query_req_addr[15:0]``,          clk_map 5.5 / 5.5 ns
                      ``query_rsp_valid``, ``query_rsp_ready``, ``query_rsp_data[31:0]``
North AHB-Lite        ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,      hclk    5.0 / 5.0 ns
                      ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``,
                      ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
North Clocks, resets  ``clk_map``, ``hclk``, ``map_rst_n``, ``hresetn``                            both
North Test            ``scan_en``, ``scan_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``            both    10 / 10 ns shift
===== =============== ============================================================================ ======= ================

Every output is driven by a register beside its pin, and every input is
registered beside its pin, with three exceptions that are used before their
first register within their budgets. ``query_rsp_ready`` enables the response
output register and pops the response queue (2.72 ns available).
``query_req_valid`` and ``query_req_addr`` select the tiles before the request
register, because that register drives the tile ports directly (2.97 ns
available). They reach only the router's own registers. The scroll
controller takes the router's registered idle state, and only while
``query_req_ready`` is low, so a query accepted on the edge after the scroll
starts is still counted. The AHB address-phase inputs (``ahb_hsel``, ``ahb_htrans``,
``ahb_hready``, ``ahb_haddr``, ``ahb_hsize`` and ``ahb_hwrite``) are decoded
before their first register, so that ``ID``, ``CTRL`` and ``STATUS`` answer
without wait states and ``ahb_hreadyout`` can insert wait states and start the
two-cycle ERROR response in the first data-phase cycle (4.7 ns available).

3.2 Stream beats
----------------

Both streams are AXI4-Stream with a transfer on each rising edge of
``clk_map`` where ``tvalid`` and ``tready`` are both 1. Each beat is one ray in
the vehicle frame, whose origin is the vehicle's cell and whose axes are
aligned with the map. Coordinates are signed two's complement in fine cells
(10 cm). The beat layout is given below.

======= ============= ==========================================================
Bits    Field         Meaning
======= ============= ==========================================================
11:0    ``start_x``   sensor cell x, signed
23:12   ``start_y``   sensor cell y, signed
35:24   ``end_x``     end cell x, signed
47:36   ``end_y``     end cell y, signed
48      ``hit``       1 when the end cell holds the detection, 0 for a ray that
                      reached the sensor's range without a return
63:49   reserved      ignored
======= ============= ==========================================================

``tlast`` marks the last ray of a sensor scan. It does not change the walk and
only increments the scan counter of that sensor. ``tready`` is 0 while the map
domain is in reset or sweeping, while the stream's enable bit in ``CTRL`` is 0,
and while the stream's ray queue is full.

3.3 Ego-motion word
-------------------

``ego_data`` carries the vehicle's displacement since the previous word, with
``dx`` in bits 15:0 and ``dy`` in bits 31:16, signed, in units of 1/64 fine cell.
The scroll controller adds them to two 22-bit accumulators (16 integer and 6
fraction bits) that wrap. The origin is the integer part, a 16-bit world cell
coordinate of the vehicle, and is 0 after reset. ``ego_ready`` is 0 while the
map domain is in reset or sweeping and while a scroll is in progress. One more
word can be accepted on the edge after a word that starts a scroll, and it waits
in the block until the scroll ends (the interface, section 6.1).

3.4 Map query
-------------

A query is a 16-bit address accepted when ``query_req_valid`` and
``query_req_ready`` are 1. Addresses are storage coordinates (world cell
coordinate modulo the map size). Bit 15 selects the level, as given below.

====== =========================================================== ================================================================
Level  Address                                                     Response ``query_rsp_data``
====== =========================================================== ================================================================
Fine   ``[15]`` = 0, ``[14:13]`` ignored, ``[12:6]`` = ``wy``,     ``[15:0]`` cell (``2*X``, ``wy``), ``[31:16]`` cell
       ``[5:0]`` = X, naming cells ``wx`` = ``2*X`` and ``2*X+1``  (``2*X+1``, ``wy``), each ``{occ[7:0], free[7:0]}``
Coarse ``[15]`` = 1, ``[14:10]`` ignored, ``[9:4]`` = ``cy``,      bits ``8*i+7:8*i`` hold coarse cell (``4*X+i``, ``cy``)
       ``[3:0]`` = X, naming cells ``cx`` = ``4*X`` to ``4*X+3``   as ``{occ[3:0], free[3:0]}``, ``i`` = 0 to 3
====== =========================================================== ================================================================

Responses leave in request order, each as one beat on ``query_rsp_valid`` and
``query_rsp_ready``. The router accepts at most one query in any two consecutive
cycles, and only when its response queue has room for the response. Without
contention the response is valid at the pin 6 cycles after the request is
accepted (request accepted at edge 0, ``query_rsp_valid`` 1 after edge 6). A
query held by a bank collision (section 8.3) answers after 7 cycles, which is
the limit. Under contention each further hold adds one cycle (6 + h cycles for
h holds), because writes to both halves of a word can hold a query on two
successive edges. The limit of 7 cycles applies without contention.
``query_req_ready`` is 0 while the map domain is in reset or sweeping and
during a scroll (section 7), in the cycles given in the interface, section 7.1.

A query returns each cell as last written in its bank before the query's bank
read. A fine update or clear is included when it was written at least one
cycle before that read. When no ray, update or clear is in flight, a query
therefore returns the current map. While updates are in flight the order
between a query and an update of the same cell accepted at the tile port
within 9 cycles of the query is free, and the response is a value that the cell
has held.

3.5 AHB-Lite slave
------------------

The slave follows AHB-Lite with a 12-bit byte address and 32-bit data. Only word
transfers (``ahb_hsize`` = 2, address bits 1:0 zero) are legal. ``ahb_hsel``,
``ahb_htrans`` and ``ahb_hready`` qualify the address phase. A transfer ends
with OKAY, with wait states where the register lives in clk_map, or with the
two-cycle ERROR response in the cases listed in section 9.

4 Map organisation
==================

Fine cells are spread over tiles, banks and word halves by the low bits of the
world cell coordinates ``wx[6:0]`` and ``wy[6:0]``, as given below.

========= ======================== ==========================================
Field     Bits                     Use
========= ======================== ==========================================
Tile      ``{wy[0], wx[0]}``       tile 0 to 3
Bank      ``{wy[1], wx[1]}``       bank 0 to 3 in the tile
Word      ``{wy[6:2], wx[6:3]}``   9-bit bank address
Half      ``wx[2]``                bits 15:0 (0) or 31:16 (1) of the word
========= ======================== ==========================================

The tile-local cell index on the tile ports is ``cell[11:0]`` =
``{wy[6:1], wx[6:1]}``, so the bank is ``{cell[6], cell[0]}``, the word is
``{cell[11:7], cell[5:2]}`` and the half is ``cell[1]``.

A fine cell is ``{occ[7:0], free[7:0]}``, with 255 standing for a mass of 1. The
unknown state is ``16'h0000``. Every fine write is masked to the half that it
changes.

Coarse cells are 4 x 4 fine cells. The coarse world coordinate is the fine one
shifted right by 2 (arithmetic). A coarse cell is ``{occ[3:0], free[3:0]}``,
with 15 standing for 1. A coarse word holds four cells along x, cell ``cx[1:0]``
in bits ``8*cx[1:0]+7`` to ``8*cx[1:0]``. The coarse bank is ``cx[2] ^ cy[0]``
and the word address is ``{cy[5:0], cx[5:3]}``. Every coarse write is masked to
the byte that it changes.

5 Ray walk
==========

5.1 Windows
-----------

The origin ``(ox, oy)`` is the world fine cell of the vehicle. The fine window
covers world cells ``ox-64`` to ``ox+63`` in x and ``oy-64`` to ``oy+63`` in y, that
is vehicle-frame cells -64 to 63. The coarse window covers world coarse cells
``(ox>>>2)-32`` to ``(ox>>>2)+31`` and likewise in y. World coordinates are 16 bits
and wrap, so window tests use the wrapped difference from the origin. Coarse
coordinates are 14 bits and wrap, so the coarse map is continuous where the fine
coordinates wrap.

5.2 Fine walk
-------------

A ray runs from the start cell ``s`` to the end cell ``e``, both in the vehicle
frame. With ``dx = e_x - s_x`` and ``dy = e_y - s_y``, the major axis is x when
``|dx| >= |dy|`` and y otherwise. The step count is ``n = |d_major|`` and the
slope is ``slope = trunc(d_minor * 65536 / n)``, rounded toward zero, or 0 when
``n`` is 0. The walk visits cells ``k = 0`` to ``n``. Cell ``k`` has major coordinate
``s_major + k * sign(d_major)`` and minor coordinate
``s_minor + ((k * slope + 32768) >>> 16)``. The last cell is exactly ``e``.

The walk stops at the first cell that lies outside the fine window, and no
later cell of that ray is emitted on the fine level. A ray whose start cell is
outside the fine window emits no fine cell. Cells are emitted in groups of four,
group ``j`` holding cells ``4j`` to ``4j+3``, one group per cycle. A fine cell's
world coordinate is the origin plus its vehicle-frame coordinate, and its
storage index is the low 7 bits of that.

5.3 Coarse walk
---------------

The coarse walk applies the same rule to the coarse start and end cells,
``(o + s) >>> 2`` and ``(o + e) >>> 2`` in world coarse coordinates, with its own
major axis, step count ``n_c`` and slope, against the coarse window. It emits one
coarse cell ``j`` per cycle, beside fine group ``j``. The ray is finished when
both walks have stopped or ended.

5.4 Range bins and masses
-------------------------

Each rasterizer has a sensor model table of 256 words, one per range bin of
10 cm. A word is given below.

======= =============== ===================================================
Bits    Field           Use
======= =============== ===================================================
7:0     ``pass_free``   free mass of a cell that the ray passes
15:8    ``pass_occ``    occupied mass of a cell that the ray passes
23:16   ``hit_free``    free mass of the hit cell
31:24   ``hit_occ``     occupied mass of the hit cell
======= =============== ===================================================

The range step is ``rstep = RSTEP[|slope| >> 12]``, the Euclidean length of one
major-axis step in 1/256 cell, from the table below (``round(256*sqrt(1+(i/16)^2))``).

=== ===== === ===== === ===== === ===== === =====
i   RSTEP i   RSTEP i   RSTEP i   RSTEP i   RSTEP
=== ===== === ===== === ===== === ===== === =====
0   256   4   264   8   286   12  320   16  362
1   256   5   268   9   294   13  330
2   258   6   274   10  302   14  340
3   261   7   280   11  311   15  351
=== ===== === ===== === ===== === ===== === =====

Step ``j`` reads table word ``bin(j) = min(255, (4 * j * rstep) >> 8)``, and that
word serves both fine group ``j`` and coarse cell ``j``. A fine cell ``k < n``, and
the end cell of a ray with ``hit`` = 0, take the pass masses. The end cell
``k = n`` of a ray with ``hit`` = 1 takes the hit masses. A coarse cell takes the
same choice with ``j = n_c`` as its end, and its masses are the fine ones shifted
right by 4.

A table write from the register file takes the table's single port for one
cycle and stalls that rasterizer's walk for that cycle. A table read from the
register file does the same. The walk never reads a word that a write in the
same cycle changes, so the order between a table write and the rays that it
affects is the order of the write's completion and the step's table read.

5.5 Order
---------

Updates of one sensor to one cell take effect in the order of their rays'
acceptance at the stream port. The crossbar keeps this order per cell rather
than per tile: a refused update is offered again a cycle later, and a newer
update of the same sensor to that cell waits behind it. The order between radar
and lidar updates of one cell is free. Each cell's history is therefore an interleaving of its radar and
lidar sequences between clears.

6 Combine
=========

6.1 Fine
--------

A fine update with masses ``(f2, o2)`` is combined into a cell ``(f1, o1)`` as
follows. All arithmetic is on unsigned integers.

1. If ``f2 + o2 > 255``, ``o2`` is replaced by ``255 - f2``.
2. ``u1 = 255 - f1 - o1`` and ``u2 = 255 - f2 - o2``.
3. The conflict is ``K = f1*o2 + o1*f2`` and the normalizer is ``N = 65025 - K``.
4. If ``N`` is 0 (total conflict) the cell is written back unchanged.
5. ``Fn = f1*(f2 + u2) + u1*f2`` and ``On = o1*(o2 + u2) + u1*o2``.
6. ``z`` is the number of leading zeros of ``N`` as a 16-bit value, and
   ``idx = ((N << z) >> 7) & 255``.
7. ``f = min(255, ((Fn << z) * RECIP[idx]) >> 24)`` and
   ``o = min(255, ((On << z) * RECIP[idx]) >> 24)``, where
   ``RECIP[i] = ceil(255 * 2^24 / (32768 + 128*i))`` (130560 for i = 0,
   65408 for i = 255).
8. If ``f + o > 251``, the larger mass is reduced so that the sum is 251
   (``f = 251 - o`` when ``f >= o``, else ``o = 251 - f``).

The reciprocal is rounded up and the product truncated, so each mass is the
exact Dempster-Shafer value rounded toward zero or one above it. A vacuous
update (0, 0) leaves every cell unchanged. The limit of 251 keeps an unknown
mass of at least 4, so that a saturated cell can still change state. For
example a cell at (251, 0) hit by (0, 230) becomes (219, 32), and five such hits
take it to (0, 251).

6.2 Coarse
----------

The coarse combine follows the same steps with 15 for 255, 225 for 65025 and 14
for 251, and with exact division in step 7: ``f = floor(15*Fn/N)`` and
``o = floor(15*On/N)``.

7 Scrolling and strip clears
============================

Ego-motion and rays are ordered by port acceptance. Each ray carries the count
of ego-motion words accepted before it and not yet applied, and only a ray
whose count is zero is walked. A ray accepted at or before
the edge that accepts an ego-motion word is walked under the old origin. A ray
accepted after it is walked under the new origin.

An ego-motion word that leaves the integer origin unchanged only updates the
accumulators. Otherwise the scroll controller runs a scroll, as follows.

1. ``ego_ready`` falls, and ``query_req_ready`` one edge later (the interface,
   section 6.3). Rays accepted after the ego word wait in the ray queues.
2. Every ray accepted before the word is walked, and every update is accepted
   by the tiles and the coarse lanes. Every query in flight is answered.
3. The strip clears are issued and every clear write completes.
4. The origin moves, and ``ego_ready`` and ``query_req_ready`` are released.

With ``d = new - old`` in fine cells on one axis, the cells that come into view
are cleared. For ``0 < d < 128`` these are the columns (rows for y) with storage
index ``(old + 64 + i) & 127`` for ``i = 0`` to ``d-1``, and for ``-128 < d < 0``
those with index ``(old - 65 - i) & 127`` for ``i = 0`` to ``|d|-1``. If either
axis moves by 128 or more, every fine row is cleared. The coarse map applies
the same rule to the coarse origin with 64, 32 and 33 in place of 128, 64 and
65.

A fine column is cleared in the two tiles that own it, 32 words in each of two
banks, in 32 cycles. A fine row takes 16 cycles. A coarse column takes 32 cycles
and a coarse row 8.

8 Partition
===========

8.1 Ports
---------

Every tile port is registered inside the tile, and every top-side driver of a
tile port is a register, so a tile port has about half a cycle on each side. The
ports are given below.

============ ================================================================================ ================
Interface    Ports                                                                            Direction (tile)
============ ================================================================================ ================
Update lanes ``upd_valid[LANES-1:0]``, ``upd_cell[12*LANES-1:0]``, ``upd_free[8*LANES-1:0]``, in
             ``upd_occ[8*LANES-1:0]``
Update lanes ``upd_ready[LANES-1:0]``                                                         out
Strip clear  ``clr_valid``, ``clr_axis`` (0 column, 1 row), ``clr_index[6:0]``                in
Strip clear  ``clr_ready``                                                                    out
Query        ``qry_valid``, ``qry_cell[11:0]``                                                in
Query        ``rsp_valid``, ``rsp_data[15:0]``                                                out
Status       ``init_done``                                                                    out
Clock, test  ``clk_map``, ``map_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[1:0]``         in
Clock, test  ``scan_out[1:0]``                                                                out
============ ================================================================================ ================

``upd_ready`` and ``clr_ready`` are registered outputs and describe the next
cycle: an update or clear presented while ready is 1 is accepted.
``map_rst_n`` on the tile is the synchronized map reset. ``qry_cell`` uses the
tile-local cell index. The tile has no query back-pressure: it holds up to four
queries, and the router keeps one credit per slot, returned by ``rsp_valid``.
Responses leave in request order.

8.2 Update pipeline
-------------------

Each lane carries one update per cycle. The pipeline is given below, one row
per clock edge after the update reaches the tile port.

==== ========== ===========================================================================================
Edge Stage      Work
==== ========== ===========================================================================================
1    port       lane input registered in a skid buffer
2    issue      bank arbitration against the other lane, the query and the clears, hazard check, address
                registered toward the bank
3               bank samples the read address on port A
4    read       read word captured in the bank's read register beside the macro's pins
5    select     bank and forwarding select, computed in edges 2 to 4 from addresses only
6    combine 1  products, conflict and normalizer, shift and one-hot table index decode
7    result     table read, scaled-mass adders, products with the reciprocal, limit, result registered
8    write      result moved into the write register beside the bank, with its half mask
9               bank samples the write on port B
==== ========== ===========================================================================================

The write lands 9 cycles after the port without contention, against a limit of
10. The write register beside the bank was added after the first placement,
where the result path from the lanes in the middle band to a bank in a corner
missed setup by 1.0 ns. The result register feeds the combine operand directly, so an update two
cycles behind another to the same cell combines with its result without delay,
and an update directly behind another to the same cell waits one cycle.

8.3 Hazards
-----------

The two-port banks do not define a read sampled on the edge that writes the
same word, whichever half the write changes. The issue stage therefore
compares each read's word with the operations issued 6 edges earlier in both
lanes and with clear writes, and holds a matching read for one cycle. A query
held in this way reaches the pins one cycle later. A held query blocks new
updates to its word until it issues, so a hold lasts at most one cycle for each
write already in flight.

A read sampled before a write of its word is stale. For an update it is
replaced by forwarding, per half word: the select stage compares the update's
word with every write still in flight in both lanes and takes each half from
the newest source that wrote that half, else from the read register. The
sources are given below by the distance ``d`` in edges between the issue of the
earlier update and of the later one to the same word.

=== ===========================================================
d   Operand of the later update
=== ===========================================================
1   same cell: waits one cycle, then as d = 2
2   the result register, fed straight into the combine input
3   the result register
4   the copy of the word in the bank write register
5   the copy of the word as written at the macro
6   read held one cycle (updates and queries)
7+  the bank read
=== ===========================================================

Updates to one cell take effect in the order of their acceptance at the tile
port, lane 0 first for two accepted on the same edge. Bank arbitration gives
port A to the query first, then to the older update, then lane 0. An update
also waits while the other lane's port or skid buffer holds an older update to
the same cell, because arbitration between the two port registers alone lets a
younger update overtake an older one that is still in the skid buffer. Without
contention the write lands 9 cycles after the port. Updates that queue behind
others to one cell can take longer, which the limit of 10 cycles, stated
without contention, allows.

8.4 Clears and sweep
--------------------

A tile accepts a clear only when no update accepted before it is left in its
port or issue stage, and holds ``upd_ready`` low from then until its last clear
write is issued. The first clear write is issued only when no update is left
anywhere in either lane, because a clear accepted beside an update still in the
port could otherwise land first and be overwritten. The clear writes therefore
follow every earlier write. The
tile does not know its own position, so the scroll controller sends a clear
only to the two tiles that own cells of the strip (tiles with ``t[0] = wx[0]``
for a column, ``t[1] = wy[0]`` for a row) with the storage index unchanged. The
tile clears local x ``clr_index[6:1]`` at every local y for a column, and local
y ``clr_index[6:1]`` at every local x for a row. After reset
the tile writes unknown to every word of its four banks and then sets
``init_done``.

9 Register map
==============

The registers are given below. Addresses are byte offsets.

=============== =============== ====== ===== ================================================================
Offset          Name            Access Clock Contents
=============== =============== ====== ===== ================================================================
0x000           ``ID``          RO     hclk  ``32'h4F474631``
0x004           ``CTRL``        RW     hclk  bit 0 radar enable, bit 1 lidar enable, reset 0
0x008           ``STATUS``      RO     hclk  bit 0 map ready, bit 1 idle, bit 2 scroll in progress,
                                             each through a two-flop synchronizer
0x00C           ``ORIGIN``      RO     map   bits 15:0 ``ox``, bits 31:16 ``oy``
0x010           ``RADAR_SCANS`` RO     map   radar beats with ``tlast``, wraps
0x014           ``LIDAR_SCANS`` RO     map   lidar beats with ``tlast``, wraps
0x018           ``UPDATES``     RO     map   fine updates accepted by the tiles, wraps
0x400 to 0x7FC  radar table     RW     map   sensor model table word ``(offset - 0x400) / 4``
0x800 to 0xBFC  lidar table     RW     map   sensor model table word ``(offset - 0x800) / 4``
=============== =============== ====== ===== ================================================================

``STATUS`` idle is 1 when no beat, ray, ego-motion word, update, clear or query
is in flight in the map domain, and a query is in flight until its response is
taken. A transfer gets the two-cycle ERROR response when its size is not a word,
its address is not word aligned or maps to no register, it writes a read-only
register, or it needs the map domain while the map domain is in reset or
sweeping or has just become ready (the interface, section 9.1). An access to a
map-domain register or table crosses to clk_map by a four-phase handshake and
completes with wait states, within 12 hclk cycles without contention. A
four-phase level is used rather than a toggle because a toggle cleared by the
reset of one domain alone looks like a new request or acknowledge. Port-level
timing of each access is given in the interface, section 8.1.

10 Memories and timing
======================

Every SRAM sits behind a wrapper (``sram_2p_512x32``, ``sram_1p_256x32``) that ties
the BIST inputs off and ``A_DLY`` and ``B_DLY`` to 1. Their use is given below.

================== ============ ===== ======================================== ===============================
Memory             Macro        Count Port A                                   Port B
================== ============ ===== ======================================== ===============================
Fine bank          2P 512x32    16    update and query reads                   update, clear and sweep writes
Coarse bank        2P 512x32    2     coarse update and query reads            coarse update and clear writes
Sensor model table 1P 256x32    2     walker reads, register-file accesses
================== ============ ===== ======================================== ===============================

At the slow corner the 2P 512x32 read takes about 6.6 ns and the 1P 256x32 read
about 5.1 ns, so no logic lies between a read output and its register. The
SRAM clock pins are clocked about 0.5 ns ahead of the register leaves, which
covers part of the SRAM input hold time. The rest is met by delay cells at the
SRAM inputs.

11 Throughput
=============

Peak throughput is 8 fine updates per cycle. An axis-aligned or diagonal ray
uses only two of the four tiles, so two such rays that load the same tile pair
run at 4 updates per cycle. Over random directions a pair of 64-cell rays puts
a median of 33 cells on its busiest tile, against 42 that two lanes take in 21
cycles. Per-sensor tile queues of 8 entries carry the imbalance from one ray
pair to the next, and the sustained rate on the testbench's detection workload
must be at least 6 updates per cycle.

12 Verification
===============

The lane pipeline of section 8 and the coarse lanes are model-checked in
Murphi (``make model``) with two lanes, two banks, two words and both halves.
Masses are abstracted to the count of updates applied to each cell, so a lost,
repeated, stale or reordered update shows as a wrong operand. The models
found that a clear could land before an earlier update and that a younger
update could overtake an older one in the other lane's skid buffer. The two
rules added in sections 8.3 and 8.4 close both. The models leave out the
combine arithmetic, the sweep, resets and the top's units, and run with at
most four updates, one clear and two queries, so the four query slots never
fill.

The Dempster-Shafer combine of section 6 is checked exhaustively against the
reference model over every valid cell value and every update pair, for both
levels. The testbench checks the block against the reference model through
its ports in twelve runs, which the interface document and the design review
record name.

13 Floorplan
============

The outlines are derived at the floorplan from the synthesized netlist, with
the synthesis buffers removed and the scan flops in. The figures below are
those of the frozen RTL (section 15), and they are fixed.

13.1 Partition
--------------

The tile is a 1.5:1 rectangle whose core holds the standard cells and the
four banks at a starting utilization of 52%. With a margin ``m`` around the
core, the die height ``H`` solves ``(1.5 H - 2m)(H - 2m) = (cells + banks) / 0.52``.
The frozen netlist gives the figures below.

================================ ========================================
Figure                           Value
================================ ========================================
Cell area at the floorplan       262,941 um2
Bank area (4 x 685.49 x 219.77)  602,601 um2
Die                              1610.40 x 1073.52 um (1,728,797 um2)
Core                             1590.24 x 1050.84 um (1,671,088 um2)
Utilization                      51.8%
================================ ========================================

Utilization is the cell and bank area over the core. The core is rounded up to
whole sites and rows, so it lands just under 52%.

The banks sit in the core corners. The north pair is in R0 and the south pair
in MX, so every pin row faces the logic band in the middle, where the lanes
and forwarding logic lie. Each bank keeps a placement halo of 40 um on its pin
side and 20 um on its inner side. Every tile port is on the north edge in the
gap between the north banks. Signals route on Metal1 to Metal5. The grid is on
Metal5 and TopMetal1, with TopMetal1 straps (3.0 um at 50.4 um) as the supply
pins and Metal5 stripes across each bank's Metal4 supply pins.

13.2 Top
--------

The four tiles form a 2 x 2 cluster in the south of the block, all in R0,
tile 0 south-west, 1 south-east, 2 north-west and 3 north-east, with channels
of 39.84 um across and 39.90 um up (at most 40 um). The cells and macros of
the top fill a strip along the north edge, with the sensor model tables at its
west end and the coarse banks at its centre. The strip is sized from these
cells and macros at 50% utilization, which makes it about 748 um
high, so the 1.3:1 outline is wider than the cluster, which is centred with
soft blockages at its sides. The strip's utilization counts the cells and
macros over the strip's height across the cluster's width. The frozen netlist
gives the figures below.

================================ ========================================
Figure                           Value
================================ ========================================
Tile cluster                     3260.64 x 2186.94 um
Top cell area at the floorplan   814,724 um2
Die                              3897.12 x 2997.54 um (11,681,773 um2)
Core                             3876.96 x 2974.86 um (11,533,413 um2)
Utilization (tiles as macros)    70.5%
================================ ========================================

Stream and ego-motion pins are on the west edge,
query pins on the east edge, and the AHB, clock, reset and scan pins on the
north edge. The top routes signals up to TopMetal1, and its routes to the
south tiles' ports run over the north tiles on TopMetal1. Its grid is on
TopMetal1 and TopMetal2 (4.0 um lines, below the 5 um width at which the
kit's TM2.bR spacing applies), with Metal5 straps over its own SRAMs, and it
joins each tile's TopMetal1 supply pins from TopMetal2. The static IR-drop
limit of 3% per rail is shared as 1.5% in the tile and 1.5% in the top.

13.3 Compact derivative
-----------------------

``grid_fuser_compact`` is the released block in a smaller 1.3:1 outline of at
most 10,400,000 um2. It has the same RTL, testbench, tile and limits. Only the
top's floorplan, pins, grid, clock tree and routing differ, and its flow
settings and floorplan stage are its own.

The released die leaves two columns beside the cluster without logic, 307.68
and 308.64 um wide over the cluster's 2186.94 um height (1.35 mm2, 11.5% of the
die). The die less these columns is 10.33 mm2. With the released core margins
(10.08 um at the sides, 11.34 um at the top and bottom), 742 rows are the most
whose 1.3:1 die stays within 10,400,000 um2, and 743 rows give 10,420,702 um2.
The outline is given below.

================================ ========================================
Figure                           Value
================================ ========================================
Die                              3675.84 x 2827.44 um (10,393,217 um2)
Core                             3655.68 x 2804.76 um (10,253,305 um2)
Rows                             742
Aspect ratio                     1.3001
Tile cluster                     3260.64 x 2186.94 um, centred at the south edge
Columns beside the cluster       197.28 um (west) and 197.76 um (east)
Strip                            577.92 um high, above a 39.90 um row over the cluster
Utilization (tiles as macros)    79.3%
================================ ========================================

The cluster keeps the released layout and channels (39.84 um across, 39.90 um
up). The top's cells go in the strip and in the row above the cluster, where
the released top has them, and the columns keep their soft blockages. A column
meets the rest of the top at its north end and at the horizontal channel. A
cell near a column's south end is up to 2,190 um of wire from the strip, and
the horizontal channel's tracks are those that the routes to the south tiles
use. Only a small unit with few, registered connections would suit a column.
The strip is tried first, and a unit moves into a column only where the
congestion map or the worst paths of that trial ask for it.

The regions are compared below with the released top at the floorplan. Free
area is the strip and the row above the cluster, less the macros and their
placement halos (518,757 um2 in both outlines). The top's cells are 815,112 um2
at the floorplan and 1,079,500 um2 after the flow of run 52 (814,724 um2 at
RTL freeze, before the tile scan outputs were gated), and its four macros are
400,278 um2.

============================================= ====================== ======================
Region                                        Release 1.0            Derivative
============================================= ====================== ======================
Core                                          11,533,413 um2         10,253,305 um2
Tile cluster                                  7,130,824 um2          7,130,824 um2
Columns (soft blockage)                       1,347,855 um2          863,929 um2
Strip                                         748.02 um, 2,900,044   577.92 um, 2,112,691
Row above the cluster                         154,691 um2            145,862 um2
Free area                                     2,535,977 um2          1,739,795 um2
Top cells over free area, floorplan           32.1%                  46.9%
Top cells over free area, after the flow      42.6%                  62.1%
============================================= ====================== ======================

The strip therefore carries the top at about 47% at the floorplan and 62%
after the flow. On the final database of run 68 it holds 1,091,643 um2 of the
top's cells, 62.7% of the free area, the columns hold none and the channels
between the tiles 12 cells of 483 um2. Every macro stays flush with the north core edge in R0: the
sensor model tables at the west end, the coarse banks at the centre with the
116 north pins (174 um at 1.5 um) between them. The 168 stream and ego-motion
pins take 252 um of the strip's 578 um on the west edge, and the 52 query pins
78 um on the east edge, both in the strip's height.

The grid is the released one over the whole core, columns included:
TopMetal1 straps of 3.0 um and TopMetal2 lines of 4.0 um, both at 50.4 um,
Metal5 straps over the top's SRAMs, and TopMetal2 joining each tile's TopMetal1
supply pins. The top's share of the IR-drop limit stays 1.5%. The released top
dropped 0.048% on VDD and 0.050% on VSS with the tiles' power counted (run 52),
and the derivative draws the same current over a denser strip, so its drop is
expected below 0.1%.

The clock tree keeps its structure and targets (section 14). The ``clk_map``
pin moves down with the north edge, 170 um nearer the cluster, so the path to
the tile branch's root at the channel crossing shortens from about 1,880 um to
1,710 um. The tree stage still sets the tile branch to lead the top's
registers by the tile's insertion delay, within 0.15 ns. The branch root
stays at the crossing, although the north pair's branch then runs back up the
vertical channel, because every tile's clock buffer is then the same distance
from it and the four tiles are clocked together without balancing. A root at
the channel's north end would put the south pair about 1,110 um further out
than the north pair, about 0.4 ns apart at the slow corner against a window of
0.15 ns. The tile port budgets stay the release's. The clock paths of the top
and a tile share only the root buffer, so 5% OCV takes about 0.4 ns of a
top-to-tile path, and the branch's wire delay, which scales less than the
cells, puts the tiles' registers up to about 0.2 ns later than the top's at the
fast corner. Flat timing of both levels at the slow and fast corners, with
OCV, covers both.

The routes to the tiles are those of the release. Each tile has 109 signal
ports on its north edge, in the 219.26 um gap between its north banks. The
north tiles' ports face the row above the cluster, and the south tiles' face
the horizontal channel, which the top reaches on TopMetal1 over the north
tiles. TopMetal1's width and space of 1.64 um allow one line every 3.28 um, so
only every other 2.28 um track can be used: 353 over a tile, of which the
tile's own straps leave 242 to 298. The 109 routes to a south tile use 37% to
45% of them. Only about 48 usable tracks lie over the port gap itself, so about
70 of those routes come down beside it and run along the horizontal channel,
which has 95 tracks on each of Metal3 and Metal5. The vertical channel has 83
tracks on each of Metal2 and Metal4 and 8 usable on TopMetal1. It carries the
tile clock branch and one TopMetal1 strap of each supply, which feed the
Metal1 rails of the rows between the tiles. Whether both straps fall inside
the channel depends on the strap phase, and the grid stage's check stops on
any rail that is left unconnected. The longest route from the top to a tile
port, from the query router at the east end to tile 0, shortens from about
4,120 um to 3,840 um of Manhattan length.

14 Clock trees
==============

Each level's clk_map tree is built after placement. Because the kit's Liberty
limits every net to a fanout of 8, clock nets included, each leaf cluster has
at most 8 sinks, with ``sg13g2_buf_16`` at the root and ``sg13g2_buf_8``,
``_4`` and ``_2`` in the tree. The hclk tree at the top is built the same way.
In the tile, the registers of each lane hang on one ``sg13g2_buf_16`` of
their own before the tree is built, because the lane's combine loop closes in
two cycles and skew inside it only moves slack between its stages.

The SRAM clock pins are taken off the register tree and fed by a branch of
their own: a driver on the clock net feeds one ``sg13g2_buf_8`` beside each
macro's clock pins, with repeaters at most 250 um apart. The branch is
clocked ahead of the registers by the offset given below, measured at the
slow corner midway between early and late arrival, as the port budgets are.
The offset adds its time to every read path and covers part of the macros'
input hold. The rest of that hold is met by delay cells at the macro inputs.
Where a branch arrives too early, buffers are added in front of it. Where it
arrives too late, buffers are added in front of the register trees instead.

At the top, the four tile clock pins get a branch of the same kind, which
leads the top's registers by the tile's own register insertion delay, so that
the registers of both levels are clocked together. The run that writes the
slow view of the tile also writes that delay for the tree of the top. The top's branches use
``sg13g2_buf_16`` repeaters at most 400 um apart. Its tile branch arrives
about 2.2 ns after the clock root, so up to 14 buffers go in front of the
top's register trees, and in each round every branch that leads by too much
is delayed as well.

The tile branch is laid by the tree stage itself, because repeaters placed on
straight lines across the cluster and then legalized off the tiles left hops
of about 1,200 um that routed around a tile. The branch runs from its root at
the channel crossing along the vertical channel to the row of each tile's
clock buffer, and then along that row, the north pair's above the tiles and
the south pair's in the horizontal channel, with ``sg13g2_buf_16`` repeaters
spaced evenly at most 400 um apart. Each macro's branch buffer stands just
outside the macro's edge. A root buffer beside the ``clk_map`` pin drives the
three branches that leave it, and tree buffers whose loads see an edge over
130 ps are taken up a size.

Routing slows the register trees more than the branches. After routing, a
branch that leads by more than its window gets one buffer more in front of
each macro (``sg13g2_buf_2`` in the tile, ``sg13g2_buf_4`` at the top), round
by round, until it is within 0.05 ns of its target. A branch that trails by
more than its window loses those buffers again, one at a time. A register
that captures a failing or marginal path, and whose own paths and input have
slack to give, is clocked later through a ``sg13g2_buf_2`` on its leaf
(useful skew), within the register skew limit.

The clock targets are given below. They hold at each level, in both modes.

================================ ==================================== ===============
Figure                           Limit                                Corner
================================ ==================================== ===============
SRAM clock offset                0.50 +/- 0.15 ns ahead of registers  slow
Tile clock offset (top)          tile insertion +/- 0.15 ns           slow
Register skew, each clock        at most 0.50 ns                      every corner
Clock-pin slew                   at most 150 ps at every tree pin     every corner
================================ ==================================== ===============

The skew limit keeps every port register within the 0.5 ns of the mean
arrival that the port budgets allow with macros present.

15 RTL freeze
=============

The RTL was frozen at the commit that takes the scroll controller's query idle
from registers. Every change since the trial netlist is listed below with the
report line that asked for it. From now on an RTL change needs a reason from a
report, a review or a failing test.

=============================== ===================================================== =================================================
Change                          Report line                                           Effect
=============================== ===================================================== =================================================
Faster fine combine             tile placed setup -1.136 ns, ``low_s1[4]`` to the     tile placed setup -0.055 ns
                                lane result register
Query idle from registers       top placed setup -0.209 ns, ``query_req_valid`` to    request pins reach only the router
                                ``u_scroll.state[1]``
Tile scan outputs gated         top sign-off output setup -2.185 ns in ``func``,      no path from a tile to ``scan_out`` in ``func``
                                ``u_tile1/scan_out[0]`` to ``scan_out[2]``
=============================== ===================================================== =================================================
