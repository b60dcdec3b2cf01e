# Low-power build: release 3.0's floorplan, with its echo-tap guides where the settings ask

source flow/fast/floorplan.tcl
