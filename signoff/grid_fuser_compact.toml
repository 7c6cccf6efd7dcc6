# ============================================================================
# grid_fuser_compact.toml : sign-off configuration of the compact derivative
# ============================================================================
include = "signoff/grid_fuser_compact.limits.toml"
design  = "designs/grid_fuser_compact.json"

# The decks and netlist simulations of the whole block outlast the default
# time-outs.
patience = 4

# Each ECO round repairs on sign-off's own extraction of the database before it,
# which a parasitics run with -D routed=8_route or -D routed=8_eco writes.
[vars]
routed = "final"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# As for the released top, the main rules and the density rules on the
# filled layout run, and the kit's extra decks, which take hours on a top of
# this size (run records, section 23), are left out.
[decks]
extra_rules = false
density     = true

[files]
synth = "build/grid_fuser_compact/synth.v"
odb   = "build/grid_fuser_compact/$routed.odb"
gds   = "build/grid_fuser_compact/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/grid_fuser_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grid_fuser_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# hresetn is released by the system synchronously to hclk, so it is timed as
# an AHB input with the bus budget.
[[timing.port]]
name     = ["hresetn"]
modes    = ["func"]
input_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit set-up in build/kit copies these views unchanged, so the kit's own
# are named and sign-off does not wait for the flow.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "grid_tile"
lef  = "build/grid_tile/grid_tile.lef"
gds  = "build/grid_tile/final.gds"
lib  = { slow = "build/grid_tile/grid_tile_slow.lib", typical = "build/grid_tile/grid_tile_typ.lib", fast = "build/grid_tile/grid_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Names are those of the synthesized flops, which keep the name of the net
# that they drive, so a CTRL bit goes by the d input of its synchronizer.
[[crossing]]
scheme = "reset"
from   = ["map_rst_n"]
modes  = ["func"]
reason = "the raw map reset pin reaches only the clk_map reset synchronizers of the top and the register file"

[[crossing]]
scheme = "reset"
from   = ["*u_regfile.u_bus_reset.stage2*", "*u_map_reset.stage2*"]
modes  = ["func"]
reason = "each domain's synchronized reset clears the other half of the register file crossing through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_regfile.req*", "*u_sync_radar_enable.d*", "*u_sync_lidar_enable.d*"]
reason = "four-phase request and the CTRL stream enables, each through sync_2ff into clk_map"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_regfile.ack*", "*u_sync_map_ready.d*", "*u_sync_map_idle.d*", "*u_sync_scroll_busy.d*"]
reason = "four-phase acknowledge and the map status bits, each through sync_2ff into hclk"

[[crossing]]
scheme = "qualified"
from   = ["*u_regfile.hold_addr*", "*u_regfile.hold_write*", "*u_regfile.hold_wdata*"]
reason = "request fields held in hclk and taken in clk_map only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["*u_regfile.rdata_hold*"]
reason = "read data held in clk_map and taken in hclk only after the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["radar_tdata[49]", "radar_tdata[50]", "radar_tdata[51]", "radar_tdata[52]", "radar_tdata[53]", "radar_tdata[54]", "radar_tdata[55]", "radar_tdata[56]", "radar_tdata[57]", "radar_tdata[58]", "radar_tdata[59]", "radar_tdata[60]", "radar_tdata[61]", "radar_tdata[62]", "radar_tdata[63]",
          "lidar_tdata[49]", "lidar_tdata[50]", "lidar_tdata[51]", "lidar_tdata[52]", "lidar_tdata[53]", "lidar_tdata[54]", "lidar_tdata[55]", "lidar_tdata[56]", "lidar_tdata[57]", "lidar_tdata[58]", "lidar_tdata[59]", "lidar_tdata[60]", "lidar_tdata[61]", "lidar_tdata[62]", "lidar_tdata[63]"]
reason = "bits 63 to 49 of a stream beat are reserved and ignored, so that the beat stays 64 bits wide for later fields"

[[allow]]
what   = "unread_input"
names  = ["query_req_addr[13]", "query_req_addr[14]"]
reason = "bits 14 and 13 of a query address are ignored at both levels: a fine address ignores bits 14 to 13 and a coarse one bits 14 to 10"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ start the same single transfer, so only htrans[1] tells an active transfer from IDLE or BUSY"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after placement"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
# The main bench again, with a check bound to every two-port bank macro that
# fails on a read sampled on the edge that writes the same word. The main
# bench keeps to the ports, because sign-off's design check counts a bind as
# reaching inside the design.
[[extra_bench]]
top      = "grid_fuser_tb"
files    = ["model/grid_model_pkg.sv", "tb/grid_tb_pkg.sv", "tb/sram_collision_check.sv", "tb/grid_fuser_tb.sv"]
plusargs = ["+test=hazard +seed=5", "+test=scroll +seed=4", "+test=mixed +seed=12"]
