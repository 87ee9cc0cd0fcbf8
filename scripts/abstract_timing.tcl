proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set view [setting CHECK_VIEW]
set label "[setting CHECK_MODE] [setting CHECK_CORNER] $view"
set instances [setting CHECK_GROUP_INSTANCES]
set inputs {CHECK_TOP_NETLIST CHECK_TOP_SPEF CHECK_SDC}
if {$view eq "abstract"} {
  lappend inputs CHECK_GROUP_LIB
} elseif {$view eq "flat"} {
  lappend inputs CHECK_GROUP_NETLIST CHECK_GROUP_SPEF
} else {
  puts "FAIL CHECK_VIEW is $view, not abstract or flat"
  exit 1
}
foreach name $inputs {
  if {![file exists [setting $name]]} {
    puts "FAIL $label: $name names no file ([setting $name])"
    exit 1
  }
}
file delete -force [setting CHECK_RESULT]

# DESIGN
# The group is either its Liberty view or its netlist with its own parasitics under every instance name.
foreach lib [setting CHECK_LIBS] {
  read_liberty $lib
}
if {$view eq "abstract"} {
  read_liberty $::env(CHECK_GROUP_LIB)
} else {
  read_verilog $::env(CHECK_GROUP_NETLIST)
}
read_verilog $::env(CHECK_TOP_NETLIST)
link_design [setting CHECK_TOP]

read_spef $::env(CHECK_TOP_SPEF)
if {$view eq "flat"} {
  foreach instance $instances {
    read_spef -path $instance $::env(CHECK_GROUP_SPEF)
  }
}

# CONSTRAINTS
# As scripts/flat_timing.tcl reads them, in both views.
set ::clock_tree_built 1
source $::env(CHECK_SDC)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# GROUP BOUNDARY
# Every path that enters or leaves a group, through its signal pins: leaf pins of the Liberty cell in the
# abstract view, hierarchical pins in the flat one.
set boundary {}
foreach instance $instances {
  set pins [get_pins -quiet $instance/* -filter "direction != internal"]
  if {![llength $pins]} {
    puts "FAIL $label: no pins on $instance"
    exit 1
  }
  foreach pin $pins {
    if {[get_property $pin name] ni {clk_core VDD VSS}} {
      lappend boundary $pin
    }
  }
}

puts "$label: [llength $boundary] signal pins on the group boundary"

proc worst {side through} {
  set slack ""
  if {$through eq ""} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $side -through $through -group_path_count 1 -endpoint_path_count 1]
  }
  foreach path $paths {
    set value [sta::time_sta_ui [$path slack]]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

set result [open [setting CHECK_RESULT].part w]
foreach side {max min} check {setup hold} {
  set all [worst $side ""]
  set across [worst $side $boundary]
  if {$across eq ""} {
    puts "FAIL $label: no $check path crosses a group boundary"
    exit 1
  }
  report_checks -path_delay $side -through $boundary -format full_clock_expanded -digits 1 \
    > [file rootname [setting CHECK_RESULT]].$check.rpt
  puts $result [format "%s boundary %.1f all %.1f" $check $across $all]
  puts [format "%s %s: worst %.1f ps across the group boundary, %.1f ps in the design" $label $check $across $all]
}
close $result
file rename -force [setting CHECK_RESULT].part [setting CHECK_RESULT]
