# Procedures shared by the SDC views' writer and their check (scripts/sdc_view.tcl, scripts/sdc_view_check.tcl).
# Times are in ps. An empty result means that nothing of the clock reaches the port.

# The earliest (min) or latest (max) arrival of a rising input at a port, from a rise of the clock.
proc port_arrival {port clock min_max} {
  sta::worst_slack_cmd max
  set arrival ""
  set pin [sta::get_port_pin_error port [get_ports $port]]
  set paths [[lindex [$pin vertices] 0] path_iterator rise $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ \\S+ \\S+ [string map {. \\.} $clock] \\^ " [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      set arrival [expr {$arrival eq "" ? $time : [tcl::mathfunc::$min_max $arrival $time]}]
    }
  }
  $paths finish
  return $arrival
}

# The required time at an output port for setup (max) or hold (min) against the clock.
proc port_required {port clock min_max} {
  foreach end [find_timing_paths -to [get_ports $port] -path_delay $min_max] {
    if {[$end target_clk] ne "NULL" && [get_name [$end target_clk]] eq $clock} {
      return [sta::time_sta_ui [$end data_required_time]]
    }
  }
  return ""
}
