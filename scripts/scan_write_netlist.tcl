# ============================================================================
# scan_write_netlist.tcl : gate netlist of a placed block
# ============================================================================
read_db $::env(ODB)
write_verilog $::env(NETLIST)
