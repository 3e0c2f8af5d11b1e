set facts [open $::env(FLAT_FACTS) w]
fconfigure $facts -buffering line

proc fact {args} {
  puts $::facts [join $args \t]
}

proc ns {seconds} {
  if {abs($seconds) > 1e-3} {
    return inf
  }
  return [format %.4f [expr {$seconds * 1e9}]]
}

# a property in the SDC's unit (ps), or INF
proc ns_from_ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return inf
  }
  return [format %.4f [expr {$value / 1000.0}]]
}

proc name_of {object} {
  if {$object in {NULL {}}} {
    return -
  }
  return [get_full_name $object]
}

if {[catch {
  suppress_msg 1212
  set corner $::env(FLAT_CORNER)
  set mode $::env(FLAT_MODE)
  set reports $::env(FLAT_REPORTS)
  fact session $mode $corner

  # libraries
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
    fact liberty $lib
  }

  # netlists
  set lane_netlist $::env(FLAT_LANE_OUT)/layout/final.v
  set top_netlist $::env(FLAT_TOP_OUT)/layout/final.v
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design rxeq_top
  fact netlist rxeq_top $top_netlist
  fact netlist rxeq_lane $lane_netlist
  set lanes {}
  foreach cell [get_cells -filter "ref_name == rxeq_lane" *] {
    lappend lanes [get_full_name $cell]
  }
  if {![llength $lanes]} {
    error "rxeq_top holds no rxeq_lane instance"
  }
  fact cells [llength [get_cells -hierarchical *]]

  # parasitics, the tile's once for each copy
  set top_spef $::env(FLAT_TOP_OUT)/parasitics/$corner.spef
  set lane_spef $::env(FLAT_LANE_OUT)/parasitics/$corner.spef
  read_spef $top_spef
  fact spef rxeq_top $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
    fact spef $lane $lane_spef
  }

  # constraints of the mode
  # The top's SDC counts the management ports from the mean arrival of
  # clk_core at the top's own registers, and sign-off leaves macros out of
  # that mean. The clock inputs of the tiles and SRAMs are cut while it is
  # read, so that the same registers make the mean.
  set cut_pins {}
  foreach lane $lanes {
    foreach pin [get_pins -quiet -of_objects [get_nets $lane/clk_core]] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
        lappend cut_pins $pin
      }
    }
  }
  set srams [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram_*"]
  foreach sram $srams {
    lappend cut_pins {*}[get_pins -of_objects $sram -filter "name == clk"]
  }
  if {[llength $cut_pins] <= [llength $srams]} {
    error "no leaf pin on the tiles' clk_core nets"
  }
  set_disable_timing $cut_pins
  set ::clock_tree_built 1
  foreach sdc $::env(FLAT_SDC) {
    source $sdc
  }
  set_propagated_clock [all_clocks]
  fact mean_arrival clk_core [format %.4f [expr {[mean_clock_arrival clk_core] / 1000.0}]]
  foreach chosen [array names ::clock_arrival::chosen] {
    fact reference {*}[split $chosen ,]
  }
  unset_disable_timing $cut_pins

  # tile crossings
  # The top's SDC sees each tile as a cell with no path between its clocks.
  # Flat, the tile's own crossing bounds apply, as its constraints set them
  # for its two-flop handshake synchronizers (Clocks, resets and modes in the
  # specification): one lane period without clock latency, and no hold.
  foreach clock [get_clocks clk_lane*] {
    set_max_delay -ignore_clock_latency -from $clock -to [get_clocks clk_core] 931.0
    set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to $clock 931.0
    # the clocks have no phase relation, so hold between them has no meaning
    set_false_path -hold -from $clock -to [get_clocks clk_core]
    # the clocks have no phase relation, so hold between them has no meaning
    set_false_path -hold -from [get_clocks clk_core] -to $clock
  }

  # The bounds are meant for the tiles alone. A crossing that ends outside
  # every tile would be a path of the top that they loosen, so each is listed.
  foreach {from to} [list [get_clocks clk_lane*] [get_clocks clk_core] [get_clocks clk_core] [get_clocks clk_lane*]] {
    foreach end [find_timing_paths -from $from -to $to -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
      set pin [name_of [$end pin]]
      if {[lsearch -exact $lanes [lindex [split $pin /] 0]] < 0} {
        fact crossing_outside $pin [name_of [get_property $end startpoint]]
      }
    }
  }

  # tightened periods for the failing case
  set scale [expr {[info exists ::env(FLAT_PERIOD_SCALE)] ? $::env(FLAT_PERIOD_SCALE) : 1.0}]
  if {$scale != 1.0} {
    foreach clock [get_clocks *] {
      set period [expr {[get_property $clock period] * $scale}]
      set sources [get_property $clock sources]
      create_clock -name [get_name $clock] -period $period -waveform [list 0 [expr {$period / 2}]] $sources
      set_propagated_clock [get_clocks [get_name $clock]]
    }
  }
  foreach clock [get_clocks *] {
    fact clock [get_name $clock] [format %.4f [expr {[get_property $clock period] / 1000.0}]]
  }

  # every endpoint, by check, capture clock and level
  foreach side {max min} {
    array unset worst
    array unset count
    array unset failing
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set pin [name_of [$end pin]]
      set scope [expr {[lsearch -exact $lanes [lindex [split $pin /] 0]] < 0 ? "top" : "tile"}]
      set key [list [$end check_role] [name_of [$end target_clk]] $scope]
      set slack [$end slack]
      incr count($key)
      if {$slack < 0} {
        incr failing($key)
      }
      if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
        set worst($key) [list $slack [name_of [get_property $end startpoint]] $pin]
      }
    }
    foreach key [lsort [array names worst]] {
      lassign $worst($key) slack from to
      set misses [expr {[info exists failing($key)] ? $failing($key) : 0}]
      fact endpoints $side {*}$key $count($key) $misses [ns $slack] $from $to
    }
  }

  # lane ports of the top
  set categories [dict create \
    phy_in [get_ports -filter "direction == input" phy*] \
    phy_out [get_ports {phy*_phase[*] phy*_mon_phase[*]}] \
    dec_out [get_ports dec*]]
  dict for {category ports} $categories {
    foreach port $ports {
      fact port $category [get_full_name $port] [ns_from_ps [get_property $port slack_max]] [ns_from_ps [get_property $port slack_min]]
    }
    set into [expr {$category eq "phy_in" ? "-from" : "-to"}]
    foreach side {max min} {
      set ends [find_timing_paths $into $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        fact worst_path $category $side none - - -
        continue
      }
      set end [lindex $ends 0]
      fact worst_path $category $side [name_of [$end target_clk]] [ns [$end slack]] \
        [name_of [get_property $end startpoint]] [name_of [$end pin]]
      report_checks $into $ports -path_delay $side -format full_clock_expanded \
        -fields {slew cap input_pin} -digits 1 >> $reports/ports_$side.rpt
    }
  }

  # the link between the top's core logic and the tiles
  set link_pins {}
  foreach lane $lanes {
    lappend link_pins {*}[get_pins $lane/link_*] {*}[get_pins $lane/eye_*]
  }
  foreach side {max min} {
    set ends [find_timing_paths -through $link_pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      fact worst_path link $side [name_of [$end target_clk]] [ns [$end slack]] \
        [name_of [get_property $end startpoint]] [name_of [$end pin]]
      report_checks -through $link_pins -path_delay $side -format full_clock_expanded \
        -fields {slew cap input_pin} -digits 1 >> $reports/ports_$side.rpt
    } else {
      fact worst_path link $side none - - -
    }
  }

  # worst path of every group
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 1 > $reports/setup.rpt
  report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 1 > $reports/hold.rpt

  # unconstrained endpoints
  # Register inputs and output ports with neither a setup nor a hold check.
  # Those that case analysis holds constant (scan enables in func) are
  # counted apart.
  set endpoints [all_registers -data_pins]
  foreach port [all_outputs] {
    lappend endpoints [sta::get_port_pin $port]
  }
  set unconstrained 0
  set constant 0
  set file [open $reports/unconstrained.rpt w]
  foreach pin $endpoints {
    if {[get_property $pin slack_max] ne "INF" || [get_property $pin slack_min] ne "INF"} {
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      incr constant
    } else {
      incr unconstrained
      puts $file [get_full_name $pin]
    }
  }
  close $file
  fact unconstrained [llength $endpoints] $unconstrained $constant

  # parasitic annotation
  # A driver whose net has no load (a dangling tree balancing buffer) needs
  # no parasitics, so only loaded nets count against the annotation.
  report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
  set loaded 0
  set floating 0
  set file [open $reports/annotation.rpt]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> number partial]} {
      fact annotation [expr {$partial eq "" ? "unannotated" : "partial"}] $number
    } elseif {[regexp {^\s+(\S+)$} $line -> pin_name]} {
      set loads 0
      foreach net [get_nets -quiet -of_objects [get_pins $pin_name]] {
        if {$net eq "NULL"} {
          continue
        }
        foreach pin [get_pins -quiet -of_objects $net] {
          if {[get_property $pin direction] eq "input"} {
            incr loads
          }
        }
      }
      if {$loads} {
        incr loaded
        fact unannotated_loaded $pin_name
      } else {
        incr floating
      }
    } else {
      error "unparsed line in $reports/annotation.rpt: $line"
    }
  }
  close $file
  fact annotation loaded $loaded
  fact annotation floating $floating
} message]} {
  fact error [string map {\n " "} $message]
  close $facts
  puts stderr "flat_timing: $message"
  exit 1
}

fact done
close $facts
exit 0
