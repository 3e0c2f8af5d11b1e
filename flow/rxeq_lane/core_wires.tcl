# core_wires_outside block xmin xmax
# Counts the signal nets with a wire or via shape west of xmin or east of
# xmax (database units) and prints each. The shapes are read path by path,
# since dbWire getBBox returns a type that the Tcl binding can't read.
proc core_wires_outside {block xmin xmax} {
  set pitr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set pshape [odb::new_dbWirePathShape]
  set outside 0
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $pitr begin [$net getWire]
    set low $xmin
    set high $xmax
    while {[$pitr getNextPath $path]} {
      while {[$pitr getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        incr shapes
        if {[$shape xMin] < $low} {set low [$shape xMin]}
        if {[$shape xMax] > $high} {set high [$shape xMax]}
      }
    }
    if {$low < $xmin || $high > $xmax} {
      puts "core wires: net [$net getName] spans x = $low to $high, outside $xmin to $xmax"
      incr outside
    }
  }
  if {!$shapes} {
    error "core wires: no wire shape read"
  }
  puts "core wires: $shapes shapes read, $outside nets outside x = $xmin to $xmax"
  return $outside
}

# as a script: CORE_WIRES_ODB, and CORE_WIRES_MARGIN (um) that narrows the
# core's width on both sides, which the check's failing case uses
if {[info exists ::env(CORE_WIRES_ODB)]} {
  read_db $::env(CORE_WIRES_ODB)
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {round([expr {$::env(CORE_WIRES_MARGIN)}] * [$block getDbUnitsPerMicron])}]
  if {[core_wires_outside $block [expr {[$core xMin] + $margin}] [expr {[$core xMax] - $margin}]]} {
    exit 1
  }
}
