#==============================================================================
# extract.tcl   Wire parasitics of a routed DEF
#==============================================================================
source [file join [file dirname [info script]] common.tcl]

read_platform_lefs
foreach lef [env_or EXTRACT_LEFS ""] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Via resistances
# The technology LEF leaves the cuts without resistance, which left the
# extracted wires with 43% of their resistance. The platform's values, in
# kohm for the timer, go into the technology in ohm.
set via_count 0
set file [open $platform_dir/setRC.tcl r]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
    incr via_count
  }
}
close $file
if {$via_count == 0} {
  error "no via resistance found in $platform_dir/setRC.tcl"
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
