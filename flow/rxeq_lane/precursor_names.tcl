source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(PRECURSOR_SOURCE).odb
set block [ord::get_db_block]

# The changed registers keep the names of the start database. Unlike the
# register link ECO, this patch changes no reset value or enable, so its
# synthesis may give every changed register its start name already, and an
# empty list is no error here.
set linkfix_names {}
source $::env(PRECURSOR_RENAMES)
foreach {new old} $linkfix_names {
  set inst [$block findInst $new]
  if {$inst eq "NULL"} {
    utl::error FLW 957 "precursor: no register $new"
  }
  $inst rename $old
  puts "precursor: $new keeps its start name $old"
}
puts "precursor: [expr {[llength $linkfix_names] / 2}] registers renamed"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(PRECURSOR_SOURCE).sdc $::env(RESULTS_DIR)/6_1_fill.sdc
