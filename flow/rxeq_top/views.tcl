set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)

source $::env(PLATFORM_TCL)

# Only this corner's Liberty is loaded. With several corners in one session
# the fast view gets the slow clock-to-output, which hides hold at the chip.
if {$corner eq "typical"} {
  set libs $::env(TC_NLDM_LIB_FILES)
  foreach lib $::env(ADDITIONAL_LIBS) {
    lappend libs [string map {_slow.lib _typical.lib} $lib]
  }
} else {
  set libs $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner])
}
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $source

# the top's constraints without input drivers
# A timing model counts the clock port's driving cell into every arc, so
# the constraints are read from a copy without set_driving_cell.
set file [open $::env(TOP_VIEW_SDC)]
set text [read $file]
close $file
set drivers [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
if {$drivers == 0} {
  error "views: no set_driving_cell in $::env(TOP_VIEW_SDC)"
}
set constraints $::env(VIEW_DIR)/rxeq_top_views.sdc
set file [open $constraints w]
puts -nonewline $file $text
close $file
read_sdc $constraints
unset_timing_derate

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef [file rootname $source].spef
set_propagated_clock [all_clocks]

# the model counts source latency into its arcs
set_clock_latency -source 0 [all_clocks]

set view $::env(VIEW_DIR)/rxeq_top_$corner.lib
write_timing_model -scene $corner -library_name rxeq_top_$corner -cell_name rxeq_top $view.new

# The resets end on asynchronous resets of synchronizers, but the model
# writes their recovery checks as setup checks, which the chip would leave
# unconstrained, so they are renamed back.
set file [open $view.new]
set text [read $file]
close $file
set resets {rst_core_n}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend resets rst_lane${lane}_n
}
foreach port $resets {
  set start [string first "pin(\"$port\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  if {$start < 0 || $end < 0} {
    error "views: no pin $port in the $corner model"
  }
  set body [string range $text $start [expr {$end - 1}]]
  regsub -all {timing_type : setup_rising;} $body {timing_type : recovery_rising;} body
  set text [string replace $text $start [expr {$end - 1}] $body]
}

# supplies belong to the abstract, not to the timing model
foreach port {VDD VSS} {
  set pattern [format {\n\s*pin\("%s"\) \{[^\}]*\}} $port]
  while {[regexp -indices $pattern $text span]} {
    set text [string replace $text {*}$span]
  }
}

set file [open $view.new w]
puts -nonewline $file $text
close $file
file rename -force $view.new $view

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rxeq_top.lef.new
  file rename -force $::env(VIEW_DIR)/rxeq_top.lef.new $::env(VIEW_DIR)/rxeq_top.lef
}
