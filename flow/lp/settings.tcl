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

# Vt recovery keeps 16 ps of setup in the flow. With the gates as leaves the worst path at sign-off
# crosses from the west wing to the centre on long wires, where sign-off read 9.0 ps less than the
# flow (run r29), against 4.8 ps in release 1.0.
set vt_setup_guard 16.0

# Release 3.0's echo-tap guides stay off: with the gates as leaves they left the wings' zone skew
# over the clock plan (run r32)
set echo_tap_guides 0
set echo_tap_gate ICGx3_ASAP7_75t_R
