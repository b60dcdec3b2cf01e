# Release 4.0, the low-power build: release 1.0's settings at 1.0 GHz with release 3.0's spares

source flow/settings.tcl

# Spare groups on release 3.0's grid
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
set spare_reach 32.0
set spare_flops_on_chains 1

# The floorplan check expects the starting utilization with the spares within one point
set utilization 0.54

# Clock plan, each figure met with 2 ps to spare on the routed design
set clock_spare 2.0

# Clock gates of up to eight registers within 20 um drive them without a leaf buffer (run r29)
set clock_leaf_gate_fanout 8

# Vt recovery reads OpenROAD's extraction of the routed DEF (FLOW_EXTRACTION in flow/lp/lp.mk), on
# which the flow and the sign-off agree, so it keeps release 5.0's guards of 3 ps. On the layout
# tool's own extraction the sign-off read up to 9.0 ps less than the flow on the long west-to-centre
# paths (run r29), which a 16 ps guard covered.
set vt_setup_guard 3.0
set vt_hold_guard 3.0

# Release 3.0's echo-tap guides stay off: with the gates as leaves they left the wings' zone skew
# over the clock plan (run r32)
set echo_tap_guides 0
set echo_tap_gate ICGx3_ASAP7_75t_R

# Clock balance of release 5.0 on the routed design, with its aims. On the sign-off's parasitics the
# build's tree spread to 35.0 ps in the west zone and 33.7 ps in the centre (31.8 and 31.1 ps on the
# layout tool's own extraction), over the plan's 28 ps with its spare (run r45).
set clock_balance_skew 26.0
set clock_balance_sram_band 9.0
