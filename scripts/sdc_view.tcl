foreach name {SDC_DB SDC_LIBS SDC_MODE SDC_OUT SDC_PORTS SET_RC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set spef ""
if {[info exists ::env(SDC_SPEF)]} {
  set spef $::env(SDC_SPEF)
}
foreach file [list $::env(SDC_DB) $::env(SDC_MODE) {*}$::env(SDC_LIBS) {*}$spef] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}
file delete -force $::env(SDC_OUT) $::env(SDC_PORTS)
source [file join [file dirname [info script]] port_delays.tcl]

# DESIGN
# One corner a session, because with several loaded the clock arrivals mix them.
foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_db $::env(SDC_DB)
source $::env(SET_RC)

proc read_parasitics {} {
  if {$::spef ne ""} {
    read_spef $::spef
  } else {
    estimate_parasitics -placement
  }
}
read_parasitics

# CONSTRAINTS
# The parasitics are read again after the constraints, for the loads that they set.
set ::clock_tree_built 1
source $::env(SDC_MODE)
read_parasitics

# REFERENCE ARRIVALS
# The timer adds the late clock arrival at a reference pin to a -max delay and the early one to a -min
# delay, for inputs and outputs alike.
proc reference_arrival {pin_name clock min_max} {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    error "reference pin $pin_name not found"
  }
  sta::worst_slack_cmd max
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ \\S+ \\S+ [string map {. \\.} $clock] \\^ \\(clock prop\\)" [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      set arrival [expr {$arrival eq "" ? $time : [tcl::mathfunc::$min_max $arrival $time]}]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "no propagated rise of $clock reaches $pin_name"
  }
  return $arrival
}

# WRITE AND RESOLVE
# write_sdc keeps each delay's -reference_pin, a register inside this layout. Every such delay is
# written again without it: the reference's clock arrival at this corner is added to an input delay
# and taken from an output delay, so that the delay counts from the clock at its source.
set raw $::env(SDC_OUT).raw
if {[info exists ::env(SDC_RAW)] && $::env(SDC_RAW) ne ""} {
  set raw $::env(SDC_RAW)
}
write_sdc -no_timestamp -digits 4 $raw
set file [open $raw]
set lines [split [string trimright [read $file] \n] \n]
close $file
if {$raw eq "$::env(SDC_OUT).raw"} {
  file delete $raw
}

set arrivals {}
set resolved 0
set ports {}
set output {}
foreach line $lines {
  if {![regexp {^set_(input|output)_delay } $line]} {
    lappend output $line
    if {[string match "current_design *" $line]} {
      lappend output "set_units -time ps -capacitance fF"
    }
    continue
  }
  if {![regexp {^set_(input|output)_delay (\S+) (.*)\[get_ports \{([^\}]+)\}\]$} $line -> direction value options port]
      || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\] } $options -> clock]
      || [regexp {\-clock_fall} $options]} {
    error "delay not understood: $line"
  }
  dict set ports $direction $clock $port 1
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\] } $options -> reference]} {
    lappend output $line
    continue
  }
  set options [string map [list "-reference_pin \[get_pins \{$reference\}\] " ""] $options]
  set sides [regexp -all -inline {\-m(?:in|ax)\M} $options]
  set options [string trim [regsub -all {\-m(?:in|ax)\M ?} $options ""]]
  foreach side [expr {[llength $sides] ? $sides : {-min -max}}] {
    set min_max [string range $side 1 end]
    if {![dict exists $arrivals $reference $clock $min_max]} {
      dict set arrivals $reference $clock $min_max [reference_arrival $reference $clock $min_max]
    }
    set arrival [dict get $arrivals $reference $clock $min_max]
    set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    lappend output [format "set_%s_delay %.4f %s %s \[get_ports {%s}\]" $direction $delay $options $side $port]
    incr resolved
  }
}

set file [open $::env(SDC_OUT) w]
puts $file [join $output \n]
close $file
dict for {reference clocks} $arrivals {
  dict for {clock sides} $clocks {
    puts [format "Reference %s of %s: early %.1f ps, late %.1f ps" $reference $clock [dict get $sides min] [dict get $sides max]]
  }
}
puts "Resolved $resolved delays with a reference pin in $::env(SDC_OUT)"

# APPLIED PORT DELAYS
# Up to three ports of each clock and direction, the first, middle and last that the clock times, with the
# arrival that this session gives an input and the required time that it gives an output, for the check
# of the written file.
set file [open $::env(SDC_PORTS) w]
set recorded 0
dict for {direction clocks} $ports {
  dict for {clock names} $clocks {
    set names [lsort -dictionary [dict keys $names]]
    set middle [expr {[llength $names] / 2}]
    set order [lsort -unique -integer [list 0 $middle [expr {[llength $names] - 1}]]]
    for {set index 1} {$index < [llength $names]} {incr index} {
      lappend order [expr {($middle + $index) % [llength $names]}]
    }
    set found 0
    foreach index [lrange $order 0 50] {
      set port [lindex $names $index]
      set times {}
      foreach min_max {min max} {
        dict set times $min_max [expr {$direction eq "input" ? [port_arrival $port $clock $min_max] : [port_required $port $clock $min_max]}]
      }
      if {[dict get $times min] eq "" || [dict get $times max] eq ""} continue
      dict for {min_max time} $times {
        puts $file [list $direction $port $clock $min_max [format %.4f $time]]
        incr recorded
      }
      if {[incr found] == 3} break
    }
  }
}
close $file
puts "Recorded $recorded port figures in $::env(SDC_PORTS)"
