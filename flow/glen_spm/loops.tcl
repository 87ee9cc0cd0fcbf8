# Manhattan length of a path's wire, in um
proc path_length {path_end} {
    set length 0.0
    set last ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            continue
        }
        if {$last ne ""} {
            lassign $last last_x last_y
            set length [expr {$length + (abs($x - $last_x) + abs($y - $last_y)) / double([ord::microns_to_dbu 1.0])}]
        }
        set last [list $x $y]
    }
    return $length
}

# Worst path of one planned budget, with its slack and wire
proc report_budget {file name args} {
    # A netlist without some of the named cells, such as one before the spine stages, has no such path.
    set ends {}
    if {[lsearch -exact [lmap {option objects} $args {llength $objects}] 0] < 0} {
        set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    }
    if {![llength $ends]} {
        puts $file [format "%-12s no path" $name]
        return
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set start [get_full_name [get_property [lindex [get_property $end points] 0] pin]]
    set stop [get_full_name [get_property [lindex [get_property $end points] end] pin]]
    puts $file [format "%-12s slack %8.1f ps  wire %6.0f um  %s -> %s" $name $slack [path_length $end] $start $stop]
}

proc report_budgets {stage} {
    set path $::env(REPORTS_DIR)/${stage}_budgets.rpt
    set file [open $path w]
    set port_registers [get_cells -quiet u_hub/g_port*]
    set replica [get_cells -quiet u_hub/u_replica/*]
    set dma_registers [get_cells -quiet {u_hub/u_dma_write/* u_hub/u_dma_read/*}]
    set spine_stages [get_cells -quiet {u_spine_west/* u_spine_east/*}]

    # replica loop and DMA hold loop (queue control, arbitration, head pointer and ready)
    report_budget $file replica -through $replica -to $port_registers
    report_budget $file dma_hold -through $replica -to $dma_registers
    # spine: hub queues to the column stages, then the stages to the group pins
    report_budget $file spine_hub -from $port_registers -to $spine_stages
    report_budget $file dma_hub -from $dma_registers -to $spine_stages
    report_budget $file spine_west -from [get_cells -quiet u_spine_west/*] -to [get_pins -quiet u_group*/req_*]
    report_budget $file spine_east -from [get_cells -quiet u_spine_east/*] -to [get_pins -quiet u_group*/req_*]
    report_budget $file dma_spine -from $spine_stages -to [get_pins -quiet u_group*/dma_*]
    # return: group pins to output register
    report_budget $file return -from [get_pins -quiet u_group*/rsp_rdata*]
    report_budget $file dma_return -from [get_pins -quiet u_group*/dma_rdata*]
    close $file

    report_checks -path_delay max -through $replica -to $port_registers -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_replica.rpt
    report_checks -path_delay max -from $port_registers -to $spine_stages \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_spine_hub.rpt
    report_checks -path_delay max -from $spine_stages -to [get_pins -quiet u_group*/req_*] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_spine.rpt
    report_checks -path_delay max -from [get_pins -quiet u_group*/rsp_rdata*] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_return.rpt
    puts "Wrote $path"
}
