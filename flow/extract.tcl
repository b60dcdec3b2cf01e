# Wires of a routed DEF extracted with the kit's rules. The technology LEF gives the cuts no
# resistance, so the platform's via and wire values are set first, and they need the library's
# units.

source flow/common.tcl
define_corners slow
foreach file [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $file
}
read_physical
read_def $::env(EXTRACT_DEF)
source $rc_script
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
