source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(LINKFIX_SOURCE).odb
set block [ord::get_db_block]

# The changed registers took their new synthesis names in the patch, where a
# new reset value or enable changes the suffix. They keep the names of the
# start database, so that every register of the tile keeps its name.
set linkfix_names {}
source $::env(LINKFIX_RENAMES)
if {![llength $linkfix_names]} {
  utl::error FLW 955 "linkfix: no registers to rename in $::env(LINKFIX_RENAMES)"
}
foreach {new old} $linkfix_names {
  set inst [$block findInst $new]
  if {$inst eq "NULL"} {
    utl::error FLW 956 "linkfix: no register $new"
  }
  $inst rename $old
  puts "linkfix: $new keeps its start name $old"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(LINKFIX_SOURCE).sdc $::env(RESULTS_DIR)/6_1_fill.sdc
