# Release 3.0, the 1.1 GHz speed grade: release 1.0's settings with its own period, spares, clock
# targets and guards

source flow/settings.tcl

# Functional constraints at 909 ps
set func_sdc constraints/func_fast.sdc

# Spare groups on a grid of about 40 um over the logic that the macro row leaves: columns along
# the band under the macros, columns between the wings in the upper half, and one group in each
# channel between facing banks
set spare_pitch 40.0
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 10
set spare_group {
  SDFHx1_ASAP7_75t_R 4
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R 3
  AOI21x1_ASAP7_75t_R 3
  OAI21x1_ASAP7_75t_R 3
  AOI22x1_ASAP7_75t_R 2
  OAI22x1_ASAP7_75t_R 2
  INVx2_ASAP7_75t_R 3
  BUFx4_ASAP7_75t_R 3
}

# Every logic site lies within this distance of a group's centre
set spare_reach 32.0

# Spare flops shift with the chain of their band, so that the scan flush covers them
set spare_flops_on_chains 1

# The floorplan check expects the starting utilization with the spares within one point
set utilization 0.54

# Clock plan at 909 ps: release 1.0's figures, each met with 2 ps to spare on the routed design
set clock_spare 2.0

# SRAM clock lead (R46). In run r18 routing moved the leads that the tree had built by 1.7 to
# 13.9 ps, 8.6 ps on average, so the tree aims that much short of the 50 ps lead. It adds a delay
# buffer of 17.6 to 25 ps in front of a pin's clock gate while the pin leads by more than the aim
# and the tolerance, so it leaves each pin between one step under 53 ps and 53 ps, where release
# 1.0's tree stopped too. Half a step (10 ps) put the tap store's pin at 37.0 ps after routing,
# short of the 37 ps that the clock report needs with its 2 ps to spare (run r21).
set sram_tree_lead 41.4
set sram_clock_tolerance 11.6

# Each echo tap's cone in a guide under its own history copy, its clock gates the stronger
# echo_tap_gate, and clock gates split by copy and tap (runs r19, r20 and r23)
set echo_tap_guides 1
set echo_tap_gate ICGx3_ASAP7_75t_R

# Vt recovery and the final timing read OpenROAD's extraction of the routed DEF (FLOW_EXTRACTION in
# flow/fast/fast.mk), which gives the sign-off's parasitics: on the layout tool's own extraction the
# flow read the worst path 12.0 ps above the sign-off, past the 12 ps guard (run r45). On those
# wires two of copy 3's SRAM pins lead by 36.6 and 34.7 ps, under the plan's 37 ps, so the clock
# balance of release 5.0 runs at the start of Vt recovery with release 5.0's aims.
set clock_balance_skew 26.0
set clock_balance_sram_band 9.0
