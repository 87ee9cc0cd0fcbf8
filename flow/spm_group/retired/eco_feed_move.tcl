# NOT PART OF THE FLOW
# This block moved the feed buffer of a failing spine port down beside its input pin. It ran inside
# flow/spm_group/eco_edits.tcl (after the slew resizing) at commits fc9825e through b098383, and run Z9's
# first ECO round moved 43 feed buffers with it. A moved buffer then drove the whole climb to the north
# pin, on routes that the ECO's router detoured, and run Z9's signed database missed its spine outputs
# by more than run Z7's and failed the slew limit on two moved feeds. It needs eco_edits.tcl's context
# (block, microns, driver_of) and the settings
#   ECO_FEED_DISTANCE_UM = 10
#   ECO_FEED_SLACK_PS = 0
# and eco.tcl of those commits, which leaves ::eco_moved free in its detailed placement.

# FEED BUFFERS AT THE PIN
# The placer put every spine bit's feed buffer at the top of the logic rows, under the macro halo, about
# 27 um above its input pin, so the input port drives that climb as well as its lane logic. On run Z7
# req_valid[6] carried 14 fF, its driver took 60 ps of the 90 ps feed-through, and the bank decode behind
# req_bank[23] read its input late. A feed buffer that stands more than ECO_FEED_DISTANCE_UM above its pin,
# on a port with a path under ECO_FEED_SLACK_PS, moves down beside the pin: it then drives the climb and the
# port sees two buffer inputs. Like the other edits this runs in the first round only, since a round with
# edits routes without repairs, and three more moves in run Z9's second round kept it from repairing the
# first round's hold and slew. Moved cells stay free in the detailed placement below (eco.tcl).
# Only failing ports are taken. With the 190 ports under 5 ps, the global route took the wires of 1,076 nets
# and the detailed route still had 393 violations after 16 iterations of about 10 min.
set ::eco_moved {}
if {!$earlier_round} {
  set feed_distance [expr {$::env(ECO_FEED_DISTANCE_UM) * $microns}]
  set feed_row_y [expr {[[$block getCoreArea] yMin] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  foreach bterm [$block getBTerms] {
    if {![string match spine_out_* [$bterm getName]]} continue
    set feed [driver_of [$bterm getNet]]
    if {$feed eq "" || ![regexp {^(BUFx[0-9]+f?|HB[0-9]xp67)_ASAP7_75t_(R|L|SL)$} [[$feed getMaster] getName]]} {
      error "[$bterm getName] is driven by no feed buffer"
    }
    set input_net [[$feed findITerm A] getNet]
    set ports [$input_net getBTerms]
    if {[llength $ports] != 1} {
      error "the feed buffer of [$bterm getName] is fed by no single input port"
    }
    set port [lindex $ports 0]
    set pin_box [$port getBBox]
    lassign [$feed getLocation] feed_x feed_y
    if {$feed_y - [$pin_box yMax] <= $feed_distance} continue
    set slack 1e9
    foreach iterm [$input_net getITerms] {
      set slack [expr {min($slack, [get_property [get_pins [$iterm getName /]] slack_max])}]
    }
    if {$slack >= $::env(ECO_FEED_SLACK_PS)} continue
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$feed getMaster] getWidth] / 2}]
    $feed setLocation $x $feed_row_y
    lappend ::eco_moved [$feed getName]
    puts [format "%s: feed buffer %s moved down %.1f um beside %s, port paths %.1f ps" [$bterm getName] \
      [$feed getName] [expr {($feed_y - $feed_row_y) / double($microns)}] [$port getName] $slack]
  }
  puts "Feed buffers at the pin: [llength $::eco_moved] moved"
}
set edits [expr {$edits + [llength $::eco_moved]}]
