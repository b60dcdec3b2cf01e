# Release 1.1: release 1.0's settings, with the clock balance of release 5.0 on the routed design

source flow/settings.tcl

# Vt recovery and the final timing read OpenROAD's extraction of the routed DEF (FLOW_EXTRACTION in
# eco/eco1.mk), which gives the sign-off's parasitics. On those wires the tree that release 1.0's
# stages built for release 1.1 spread to 31.1 ps in the centre zone and 34.6 ps in the east, over
# the plan's 30 ps, where the layout tool's own extraction read 24.7 and 28.3 ps (run r45), so the
# balance runs at the start of Vt recovery with release 5.0's aims.
set clock_balance_skew 26.0
set clock_balance_sram_band 9.0
