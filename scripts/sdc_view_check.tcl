proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set sdc [setting CHECK_SDC]
set label [file rootname [file tail $sdc]]
set tolerance [setting CHECK_TOLERANCE]
foreach file [list $sdc [setting CHECK_NETLIST] [setting CHECK_PORTS] {*}[setting CHECK_LIBS]] {
  if {![file exists $file]} {
    puts "FAIL $label: no file $file"
    exit 1
  }
}
source [file join [file dirname [info script]] port_delays.tcl]

# DESIGN
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design [setting CHECK_DESIGN]

# PLAIN READ
# A plain SDC sources nothing, so any source in it fails here, whatever the file.
set failures 0
rename ::source ::check_source
proc ::source {args} {
  error "sources [lindex $args end]"
}
sta::redirect_string_begin
set code [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
rename ::source {}
rename ::check_source ::source
if {$code} {
  puts "FAIL $label: read_sdc stopped: $message"
  incr failures
}
set warnings [regexp -all -line -inline {^Warning.*$} $text]
foreach warning $warnings {
  puts "FAIL $label: $warning"
}
incr failures [llength $warnings]

set file [open $sdc]
set references [regexp -all -line {^set_(input|output)_delay .*-reference_pin } [read $file]]
close $file
if {$references} {
  puts "FAIL $label: $references delays keep a reference pin"
  incr failures
}

# PORT DELAYS
# Each figure that the writing session recorded, against the same figure here.
set compared 0
if {!$code} {
  set file [open $::env(CHECK_PORTS)]
  set lines [split [string trim [read $file]] \n]
  close $file
  foreach line $lines {
    lassign $line direction port clock min_max expected
    set time [expr {$direction eq "input" ? [port_arrival $port $clock $min_max] : [port_required $port $clock $min_max]}]
    set what [expr {$direction eq "input" ? "arrival" : "required"}]
    if {$time eq ""} {
      puts "FAIL $label: $direction $port $min_max $what none, written from $expected ps"
      incr failures
    } elseif {abs($time - $expected) > $tolerance} {
      puts [format "FAIL %s: %s %s %s %s %.4f ps, written from %s ps" $label $direction $port $min_max $what $time $expected]
      incr failures
    }
    incr compared
  }
  if {$compared == 0} {
    puts "FAIL $label: no port figures in $::env(CHECK_PORTS)"
    incr failures
  }
}

if {$failures} {
  puts "FAIL $label: $failures faults, $compared port figures compared"
  exit 1
}
puts "PASS $label: read plain without warnings, $compared port figures within $tolerance ps"
