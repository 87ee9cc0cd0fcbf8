set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc finish {} {
    global failures
    if {$failures} {
        puts "feed_check: $failures failures"
        exit 1
    }
    puts "feed_check: all checks passed"
    exit 0
}

foreach name {FEED_DB FEED_FILE} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "$name is not set or names no file"
        finish
    }
}
set nets [expr {[info exists ::env(FEED_NETS)] ? $::env(FEED_NETS) : "VDD VSS"}]

# SOURCES
# The file is read as sign-off reads it, by a TOML parser, one point a line: net, layer, x, y.
set reader {
import sys, tomllib
power = tomllib.load(open(sys.argv[1], "rb")).get("power", {})
for net, points in power.get("sources", {}).items():
    for layer, x, y in points:
        print(net, layer, x, y)
}
if {[catch {exec python3 -c $reader $::env(FEED_FILE)} text]} {
    fail "$::env(FEED_FILE) cannot be read: $text"
    finish
}
set sources [dict create]
foreach line [split $text "\n"] {
    if {[llength $line] == 4} {
        lassign $line net layer x y
        dict lappend sources $net [list $layer $x $y]
    }
}

set db [odb::dbDatabase_create]
odb::read_db $db $::env(FEED_DB)
set block [[$db getChip] getBlock]
set microns [$block getDbUnitsPerMicron]
puts "Feed points of $::env(FEED_FILE) on [$block getName] ($::env(FEED_DB))"

# POINTS ON THEIR NET
# A point counts when it lies on a wire of its own net on its own layer, edges included. The supply nets' wires
# are their special wires.
proc layer_boxes {net_name layer_name} {
    set boxes {}
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        return $boxes
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

foreach net $nets {
    if {![dict exists $sources $net]} {
        fail "$net has no feed point in $::env(FEED_FILE)"
        continue
    }
    set shapes [dict create]
    set off {}
    set points [dict get $sources $net]
    foreach point $points {
        lassign $point layer x y
        if {![dict exists $shapes $layer]} {
            dict set shapes $layer [layer_boxes $net $layer]
        }
        set px [expr {round($x * $microns)}]
        set py [expr {round($y * $microns)}]
        set on 0
        foreach box [dict get $shapes $layer] {
            lassign $box x0 y0 x1 y1
            if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                set on 1
                break
            }
        }
        if {!$on} {
            lappend off $point
        }
    }
    set layers [join [lsort [dict keys $shapes]] ", "]
    if {[llength $off]} {
        fail "$net: [llength $off] of [llength $points] points lie on no $net wire of their layer"
        foreach point [lrange $off 0 19] {
            lassign $point layer x y
            set others {}
            foreach other [dict keys $sources] {
                if {$other eq $net} continue
                foreach box [layer_boxes $other $layer] {
                    lassign $box x0 y0 x1 y1
                    set px [expr {round($x * $microns)}]
                    set py [expr {round($y * $microns)}]
                    if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                        lappend others $other
                        break
                    }
                }
            }
            puts "  $layer $x $y[expr {[llength $others] ? " is on [join $others {, }]" : ""}]"
        }
    } else {
        puts "PASS $net: [llength $points] points, each on a $net wire of $layers"
    }
}
finish
