# Parasitics estimated from the placement of one level, as SPEF

source [file join [file dirname [info script]] corner_libraries.tcl]
if {$::env(LEVEL) eq "gtpu_encap"} {
    read_liberty $lib_dir/fakeram7_2048x39.lib
    read_liberty $::env(VIEWS)/gtpu_slice_[string tolower $corner].lib
}
read_db $::env(DB)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
