set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc finish {} {
  global failures
  if {$failures} {
    puts "flat_timing: $failures failures"
    exit 1
  }
  puts "flat_timing: all checks passed"
  exit 0
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    finish
  }
  return $::env($name)
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set instances [setting FLAT_GROUP_INSTANCES]
set clock_name [setting FLAT_CLOCK]
set reports [setting FLAT_REPORTS]
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_GROUP_NETLIST FLAT_GROUP_SPEF FLAT_SDC} {
  if {![file exists [setting $name]]} {
    fail "$name: no file [setting $name]"
  }
}
if {$failures} {
  finish
}
file mkdir $reports
set label "$mode $corner"

# DESIGN
foreach lib [setting FLAT_LIBS] {
  read_liberty $lib
}
read_verilog $::env(FLAT_GROUP_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design [setting FLAT_TOP]

# PARASITICS
# The group's parasitics are read once for every copy, under its instance name.
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  if {[get_cells -quiet $instance] eq ""} {
    fail "no instance $instance in the top netlist"
    continue
  }
  read_spef -path $instance $::env(FLAT_GROUP_SPEF)
}
foreach source [list $::env(FLAT_TOP_SPEF) $::env(FLAT_GROUP_SPEF)] {
  if {[file exists $source.source]} {
    set file [open $source.source]
    puts "NOTE parasitics of [file tail $source]: [string trim [read $file]]"
    close $file
  }
}

# CONSTRAINTS
# The mode's own constraints as sign-off reads them, on a built tree. The SRAM has only a typical view, so it
# takes 10% each way here, as in the group's constraints.
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  puts "NOTE constraints added from $::env(FLAT_EXTRA_SDC)"
  source $::env(FLAT_EXTRA_SDC)
}

# A driver without parasitics counts only where its net has a load. The tree's dummy loads and unread ports have none.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set file [open $reports/annotation.rpt]
set annotation [split [read $file] \n]
close $file
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> listed]} {
  fail "$label: the parasitic annotation report cannot be read"
} else {
  set loaded {}
  foreach line [lrange $annotation 1 $listed] {
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net in {"" NULL}} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    fail "$label: [llength $loaded] loaded drivers have no parasitics, first [lindex $loaded 0]"
  } else {
    puts "NOTE $listed drivers without parasitics drive no load"
  }
}

# SETUP AND HOLD
foreach side {max min} check {setup hold} {
  set worst [sta::worst_slack_cmd $side]
  set violations [sta::endpoint_violation_count $side]
  set total [sta::total_negative_slack_cmd $side]
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/$check.rpt
  set message [format "%s %s: worst slack %.1f ps, total %.1f ps, %d failing endpoints" $label $check \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $violations]
  if {$worst < 0} {
    fail $message
  } else {
    puts "PASS $message"
  }
}

# CLOCK SKEW
# Every register and SRAM clock pin on the clock, at the top and in every group. A pin's arrival is its latest
# rise, taken from the source edge that causes it.
if {![info exists ::env(FLAT_SKEW_LIMIT)] || $::env(FLAT_SKEW_LIMIT) eq ""} {
  puts "NOTE $label: skew is not judged in this mode"
  finish
}
set skew_limit $::env(FLAT_SKEW_LIMIT)
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  fail "$label: no clock $clock_name"
  finish
}
set period [sta::time_sta_ui [$clock period]]
set sinks [get_pins -quiet [all_registers -clock $clock_name -clock_pins]]
set macro_sinks {}
foreach {cell pin} [setting FLAT_MACRO_CLOCK_PINS] {
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $cell"] {
    lappend macro_sinks [get_pins [get_full_name $instance]/$pin]
  }
}
set arrivals {}
set missing 0
foreach pin [concat $sinks $macro_sinks] {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || ![regexp {\S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> tagged mark] || \
      $tagged ne $clock_name} {
    if {!$missing} {
      set first_missing "[get_full_name $pin] ([expr {$path eq "NULL" ? "no path" : [$path tag]}])"
    }
    incr missing
    continue
  }
  set arrival [sta::time_sta_ui [$path arrival]]
  if {$mark eq "v"} {
    set arrival [expr {$arrival - $period / 2.0}]
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
if {$missing} {
  fail "$label: $missing clock pins on $clock_name have no clock arrival, first $first_missing"
}
if {[llength $arrivals] < 2} {
  fail "$label: fewer than two $clock_name sinks"
  finish
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] early early_pin
lassign [lindex $arrivals end] late late_pin
set inside 0
foreach entry $arrivals {
  foreach instance $instances {
    if {[string match $instance/* [lindex $entry 1]]} {
      incr inside
      break
    }
  }
}
set output [open $reports/clock_arrivals.tsv w]
foreach entry $arrivals {
  puts $output [format "%.1f\t%s" {*}$entry]
}
close $output
set message [format "%s %s skew %.1f ps over %d sinks (%d in groups, %d SRAM pins): earliest %.1f ps at %s, latest %.1f ps at %s\
  (at most %s)" $label $clock_name [expr {$late - $early}] [llength $arrivals] $inside [llength $macro_sinks] $early $early_pin \
  $late $late_pin $skew_limit]
if {$late - $early > $skew_limit} {
  fail $message
} else {
  puts "PASS $message"
}
finish
