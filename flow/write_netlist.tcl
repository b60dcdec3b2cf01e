# The netlist of a saved stage, such as the routed design before Vt recovery

source flow/common.tcl
open_stage $::env(NETLIST_STAGE)
write_verilog $::env(NETLIST_OUT)
