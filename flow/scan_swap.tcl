# Scan flops in place of the plain registers

source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/libraries.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS)/2_floorplan.odb

# Each DFFHQNxN becomes the SDFHxN of the same drive and threshold, under the
# same name. Both have QN only, so the function is unchanged with scan_en low.
# Until the chains are stitched by location, each scan input reads the flop's
# own output, which keeps it timed without pulling the placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} { flow_fail "scan_en drives nothing" }

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set scan [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" && $pin eq "QN"} { set net [odb::dbNet_create $block ${name}_qn] }
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en
    [$scan findITerm SI] connect [[$scan findITerm QN] getNet]
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
puts "scan flops: $swapped"

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
if {$left} { flow_fail "$left registers have no scan twin" }

write_db $::env(RESULTS)/2_scan.odb
