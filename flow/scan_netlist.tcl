# -----------------------------------------------------------------------------
# scan_netlist.tcl
# Placed netlist for the scan simulation
# -----------------------------------------------------------------------------

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
