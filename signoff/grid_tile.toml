# ============================================================================
# grid_tile.toml : sign-off configuration of the tile partition
# ============================================================================
include = "signoff/grid_tile.limits.toml"
design  = "designs/grid_tile.json"

# Each ECO round repairs on sign-off's own extraction of the database before it,
# which a parasitics run with -D routed=8_route or -D routed=8_eco writes.
[vars]
routed = "final"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The tile's density is judged in the top's run, which reads the tiles' layout
# with its own.  TopMetal1 and TopMetal2 over the tile carry the top's wires
# and straps, so the tile leaves both unfilled and alone stays under the kit's
# 25% global minimum on them (11.7% and 0%).  Every other density rule passes
# on the tile of run 23 with its fill, and its main rules and LVS stay clean.
[decks]
density = false

[files]
synth = "build/grid_tile/synth.v"
odb   = "build/grid_tile/$routed.odb"
gds   = "build/grid_tile/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/grid_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grid_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every tile port is registered inside the tile and faces a register of the
# top, so the 8.47 ns cycle is split about evenly. 4.0 ns outside covers the
# top's clock-to-output or setup and its wire to the tile edge, and 4.47 ns
# inside covers the tile's own wire, uncertainty and setup.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit set-up in build/kit copies these views unchanged, so the kit's own
# are named and sign-off does not wait for the flow.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The tile is tested where it stands, in the top's testbench, whose sensor
# model tables need their model too.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["clr_index[0]"]
reason = "bit 0 of the strip index is the parity that picked the tile at the top, so the tile reads only bits 6 to 1; the port keeps the world index of the map organisation"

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
# The tile's own ports, driven directly: lane order with skid buffer entries,
# peak rate, held queries, clears beside updates and the combine's hard cases.
[[extra_bench]]
top      = "grid_tile_tb"
files    = ["model/grid_model_pkg.sv", "tb/tile_cases_pkg.sv", "tb/sram_collision_check.sv", "tb/grid_tile_tb.sv"]
plusargs = ["+test=order +seed=1", "+test=hold +seed=2", "+test=combine +seed=3", "+test=random +seed=4"]
