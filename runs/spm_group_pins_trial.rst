Bank group: pins spread over the south edge, trial to global route
===================================================================

The group's 2,631 pins (the clock's slot included) lie on M3 at two tracks a pin over the
middle 189.4 um of the south edge, from x 19.125 to 208.485 um. At the top, each trunk
climbs over the group at its pin's x, so the trunks come to 13.8 a um where M7 has 11.3
free tracks a um, and the top's global route overflows over that span
(``glen_spm_placed.rst``).

In this trial the pins keep their order and the clock keeps its slot and its M6 pin, but
each pin takes the M3 track nearest its even share of the edge between x 4.005 and
223.641 um, one macro halo (4 um) in from either end. Neighbours are two or three tracks
apart (2.32 on average), and the gap across the clock's slot is five tracks. Only
``flow/spm_group/floorplan.tcl`` changes. No other script reads the pin pitch. The rows
already start above the 0.3 um pins, the port buffers are moved onto their pins wherever
those are, the chains are stitched by flop location, and ``scripts/check_floorplan.tcl``
checks only the edge, which passes on the trial's placement.

We ran a copy of ``flow/spm_group`` from synthesis to global route with four threads, as
the committed group's second run was. Synthesis gave the same netlist, byte for byte.
Post-tree figures of both runs come from one script on each ``4_cts.odb`` (placement
parasitics, M5 clock wires, propagated clock), since the flow's own tree step reports
only the repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed, pins centred
     - Pins spread
   * - Pin row
     - x 19.1 to 208.5 um
     - x 4.0 to 223.6 um
   * - Setup at SS, placed (ideal clock): WNS / TNS
     - +8.3 ps / 0
     - -5.4 ps / -16.0 ps
   * - Setup at SS after the tree's repair
     - -4.6 ps / -32.8 ps
     - -1.2 ps / -5.7 ps
   * - Hold at FF after the tree's repair
     - -6.6 ps / -119.4 ps
     - -9.7 ps / -89.6 ps
   * - Setup at SS, global route after repair
     - -21.6 ps / -96.0 ps
     - -3.5 ps / -16.0 ps
   * - Hold at FF, global route after repair
     - +4.7 ps
     - +5.0 ps
   * - Hold buffers at global route
     - 206
     - 274
   * - Utilization (core), placed / global route
     - 48% / 50% (8,345 um2)
     - 49% / 50% (8,354 um2)
   * - Cells at global route (taps left out)
     - 19,246
     - 19,258
   * - Pin to farthest input load: mean / 95th percentile
     - 23.2 / 51.9 um
     - 28.6 / 79.9 um
   * - Wirelength, first global route
     - 358,342 um
     - 378,050 um
   * - Global route usage, M2 / M3 / M4 / M5 / M6
     - 39.8 / 36.0 / 43.2 / 16.7 / 34.0%
     - 44.3 / 38.2 / 46.3 / 14.9 / 36.9%
   * - Congested gcells at iteration 5, final overflow
     - 8, none
     - 19, none
   * - Synthesis to global route (4 threads)
     - 662 s
     - 586 s

Timing
------

The placed miss is on lane 1's bank bits. Their pins moved 13.4 um west, to x 16.5 um, and
each passes the bank decode into the request flops of three banks:

.. code-block:: text

   -5.4  req_bank[8] -> lane_req_q[1]$_SDFF_PN0_     (3_place, ideal clock)
   -3.5  req_wdata[233] -> lane_wdata[233]$_DFF_P_   (5_1_grt)
   -3.5  req_wdata[427] -> lane_wdata[427]$_DFF_P_
   -2.1  dma_wr_data[40] -> dma_wr_data_q[40]$_DFF_P_

Repair after the tree recovers that path, and at global route the trial reads better than
the committed run. In both runs the worst paths are input buffers (BUFx2) driving a
``lane_wdata`` register that the placer put near the banks. ``req_wdata[233]`` enters at
x 44.8 um and its register stands at x 144.3 um, 118 um away, with 57 ps of wire and
253 ps of slew at the D pin. One run of each cannot tell the pins' effect from the
placer's spread between runs, so we take the gain as noise and read only that the group
does not lose. The return registers stay by their pins (6.5 and 6.4 um mean from
register to pin), and their worst setup margin after the tree is +27 ps in both runs.
``scan_out[3]`` drops from +4.2 to +2.7 ps.

Hold after the tree is 3 ps worse on the bank bits (``req_bank[61]`` to ``lane_req_q[60]``,
-9.7 ps). Repair at global route closes it to the 5 ps margin with 68 more buffers.

Routing
-------

The extra 19,700 um of wire is the pins' own move, 7.6 um on average over 2,631 pins or
19,900 um in all. Both routes need nine extra iterations and end with no overflow. At the
fifth iteration the trial has 19 congested gcells against 8. Fourteen of them (seven
before) lie where they were, at the inner corners of the two macro blocks just under the
macros (x 76 to 80 and 146 to 150 um, y 31 to 35 um). The trial adds three at x 73 um
low in the rows (y 4 to 11 um) and one at x 154 um. The pin row itself gets lighter in the
middle and busier at the ends. Nets per global-route cell (mean / 99th percentile) for
y below 6 um:

.. code-block:: text

                               M2        M3        M4
   committed, middle 189 um    11.4/20   11.4/19   7.7/13
   committed, outer 19 um       5.9/18    4.6/11   1.5/3
   spread, middle 189 um       10.8/19    9.9/17   7.5/11
   spread, outer 19 um          8.2/20    8.9/17   3.7/10

The lowest rail (VSS at y 0.54 um) keeps all 85 of its via stacks with the pins at the
ends, so the ground drop found at the first sign-off does not return.

At the top
----------

Over 219.6 um the 2,616 trunks come to 11.9 a um, 105% of the free M7 tracks, so about
130 of them must step aside instead of about 480. Spreading does not change the total over
G0 (about 2,990 nets on 2,563 tracks), so the west strip still takes about as many nets
as before to keep M7 at 80%. The clock pin moves 36 nm, to x 114.057 um. The top reads it
from the group's LEF, so its M6 window follows.

The change
----------

The trial ran on a copy of the group's scripts. The committed ``floorplan.tcl`` still
centres the pins, since the group's layout and sign-off were made with it. The change
below goes in with the next group layout.

.. code-block:: diff

   --- a/flow/spm_group/floorplan.tcl
   +++ b/flow/spm_group/floorplan.tcl
   @@ -109,21 +109,35 @@
      error "pin order lists $ordered pins, the design has $ports ports"
    }
    
   -# Two M3 tracks a pin, centred on the edge. The clock keeps its slot in the row but is drawn on M6.
   -set track 0.036
   -set pin_pitch [expr {2 * $track}]
   -set x [expr {0.009 + round(($die_width - $ordered * $pin_pitch) / 2 / $track) * $track}]
   +# The pins are spread over the whole edge, so that the top's trunks over a group are no denser than its
   +# free M7 tracks. Each pin takes the M3 track nearest its even share of the edge, at least two tracks
   +# from the next, and both ends stay a macro halo inside the die. The clock keeps its slot in the row but
   +# is drawn on M6.
   +set edge_tracks {}
   +foreach track_x [[$block findTrackGrid [[ord::get_db_tech] findLayer M3]] getGridX] {
   +  if {$track_x >= $halo_x * $microns && $track_x <= ($die_width - $halo_x) * $microns} {
   +    lappend edge_tracks $track_x
   +  }
   +}
   +set track_step [expr {double([llength $edge_tracks] - 1) / ($ordered - 1)}]
   +if {$track_step < 2.0} {
   +  error "$ordered pins need two M3 tracks each, the edge has [llength $edge_tracks]"
   +}
   +set index 0
    foreach name $order {
      if {[$block findBTerm $name] eq "NULL"} {
        error "no port $name"
      }
   +  set x [expr {[lindex $edge_tracks [expr {round($index * $track_step)}]] / double($microns)}]
      if {$name eq "clk_core"} {
        set clock_x $x
      } else {
        place_pin -pin_name $name -layer M3 -location [list $x 0] -pin_size {0.018 0.3} -force_to_die_boundary
      }
   -  set x [expr {$x + $pin_pitch}]
   +  incr index
    }
   +puts [format "%d pins from x %.3f to %.3f um, %.2f M3 tracks apart" $ordered \
   +  [expr {[lindex $edge_tracks 0] / double($microns)}] [expr {[lindex $edge_tracks end] / double($microns)}] $track_step]
    
    # CLOCK PIN
    # The top's trunk stays on M6 and M7 and drops onto the clock pin from M7 by V6, so the pin lies on the

Not done or not checked
-----------------------

* No detailed route, ECO or sign-off of the spread group, so pin access at the ends of the
  edge, the routed setup (20 to 25 ps below global route in the committed group) and IR
  drop are not checked.
* The top has not been run with views of the spread group.
* ``runs/spm_group/place_summary.txt`` is from an earlier run (16,829 cells, +11.3 ps) than
  the build's placement compared here (16,864 cells, +8.3 ps).
