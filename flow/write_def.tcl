# The DEF of a saved stage, such as the routed design for its extraction

source flow/common.tcl
open_stage $::env(DEF_STAGE)
write_def $::env(DEF_OUT)
