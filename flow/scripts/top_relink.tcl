# Link the top's database to the partition's LEF of PARTITION_DIR
#
# The database keeps the partition's master as it was read at the
# floorplan. Once the partition is routed, its abstract obstructs more: its
# router uses the margin between its core and its outline (answer_data runs
# there on M2), which the abstract from global routing left open to the
# top's router. The LEF is read as a library of its own, each copy is
# swapped to its master, and the old library is dropped, so that the ECO's
# router, the final stage and sign-off all see the same obstructions. A
# round trip through DEF would lose the netlist's hierarchy.

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl

read_db [build_path $::env(RELINK_IN).odb]
set db [ord::get_db]
set old [$db findMaster pdaf_part]
if {$old eq "NULL"} {
  error "no pdaf_part master in [build_path $::env(RELINK_IN).odb]"
}

# The library takes the file's name, which must differ from the old one's.
# The copy is removed once read: KLayout's DEF reader takes every LEF beside
# the DEF and stops on a second pdaf_part.
file mkdir [build_path relink]
set lef [build_path relink/pdaf_part_$::env(RELINK_OUT).lef]
file copy -force $::env(PARTITION_DIR)/pdaf_part.lef $lef
read_lef -library $lef
file delete $lef
set new [[$db findLib [file rootname [file tail $lef]]] findMaster pdaf_part]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $old} {
    if {![$inst swapMaster $new]} {
      error "[$inst getName] could not take the new pdaf_part master"
    }
    incr swapped
  }
}
if {$swapped != 4} {
  error "$swapped copies of pdaf_part swapped, not 4"
}
odb::dbLib_destroy [$old getLib]
foreach box [[$db findMaster pdaf_part] getObstructions] {
  puts [format "pdaf_part obstruction on %s: %.3f %.3f %.3f %.3f um" [[$box getTechLayer] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
write_stage $::env(RELINK_OUT).odb
