Bank group: sign-off runs
=========================

The bank group went to GDS twice, and each layout got the whole sign-off with
``signoff run signoff/spm_group.toml``. The first run (eight threads) gave SIGNOFF FAIL with five
misses. We read the cause of each from the reports, changed the flow and ran it again with five
threads, this time with an ECO stage on the routed database (``make group-final`` now ends in the
flow variant ``eco``). Synthesis ran again only because ``rtl/glen_pkg.sv`` had changed. Excerpts
of the reports are in ``runs/spm_group/``.

Causes and fixes
----------------

Ground rail at the south edge
   The VSS drop of 17% sat on one rail, the lowest at y = 0.27 um, worst in the middle of the die.
   The signal pins are drawn on M3 from y = 0 to 0.3 um, and pdngen leaves out every rail via that
   would touch one, so that rail kept 14 of its 85 via stacks, all outside the pin row (x below
   16.5 um and above 210.9 um), and was fed from its two ends. VDD's lowest rail is at 0.54 um and
   kept all of its stacks. The rows now start at 0.54 um (``flow/spm_group/die.tcl``).

Scan ports
   ``buffer_ports`` runs before the chains are stitched, while the scan inputs have no load and the
   scan outputs are tied, so no scan port got a buffer. Stitching then hung ``scan_out[2]`` on the
   return flop ``rsp_rdata[710]``, which drove 19 fF of pin wire in 161 ps: that was the output
   miss. ``buffer_scan_port`` (``flow/common/scan.tcl``) now puts a BUFx2 on every bare scan port
   after stitching, and it is moved onto its pin with the other port buffers.

Lane registers to the macros
   The SRAM clock buffer hung on the leaf of the nearest flop, so with the climb to the pins the
   macros were clocked about 60 ps after their flops. The SRAM pins' 50 ps of hold then took about
   110 ps of data delay, and hold repair at global route put 385 buffers into the select chains that
   the arbitration paths share: setup went from -16.3 ps to -51.8 ps in that one step, and the worst
   routed path carried 153 ps of hold cells. The buffer is now fed two levels nearer the root
   (``flow/spm_group/post_cts.tcl``). Hold repair at global route then needed 206 buffers and setup
   stayed at -21.6 ps, led by input paths.

Slew and the last setup misses
   Global-route repair leaves a few long nets with a weak driver (a BUFx3 driving one inverter
   124 um away, buffers feeding eight return selects over 85 um), and routed parasitics put setup
   20 to 25 ps below the global-route estimate. ``flow/spm_group/eco.tcl`` extracts the routed
   database, reads the SPEF into both corners (it then equals sign-off's figures) and moves cells on
   failing setup paths and drivers of failing slew pins from LVT to SLVT. A swap that brings a hold
   check under 5 ps is taken back, and clock buffers keep their flavour. The layouts of the two
   flavours are equal, so every wire stays.

   We tried a full repair first. It closed setup to +5.2 ps before routing, but detailed route on
   the routed block redrew its nets over their old wires and reached about 700,000 violations, also
   with guides left only on the 225 changed nets (``runs/spm_group/eco_trials.txt``), so buffering
   and sizing after route are not available yet.

Clock pin
   ``clk_core`` is drawn on M6, on the first unreserved track from the south edge (y = 0.08 um),
   0.32 um long at x = 114.02 um, in its slot of the pin row. The top reaches it from M7 by V6, so
   its trunk stays on M6 and M7. ``scripts/check_floorplan.tcl`` counts a pin for an edge within
   0.3 um of it, the depth of the M3 pins.

Results
-------

The second layout gives SIGNOFF FAIL with two misses left, both small, and its figures are now
recorded in ``runs/signoff.csv``. The other failures of that run were the four pending rows whose
checks now pass, and those rows are removed. Timing comes from sign-off's own extraction, with
the SRAM paths resting on the typical-only macro view, so those are estimates.

=============================== ============================ ============================
check                           first layout                 second layout
=============================== ============================ ============================
setup at SS (func)              -42.5 ps, 67 endpoints       -1.7 ps, 1 endpoint
output setup at SS (func)       -22.4 ps, 2 outputs          met
hold (worst corner)             +1.7 ps                      +2.0 ps
slew over 0.32 ns at SS         16 pins, worst 0.397 ns      3 pins, worst 0.322 ns
port buffers                    4 scan ports bare            met
IR drop, VSS                    17.0% (119 mV)               0.27% (1.9 mV)
routing, drc, lvs               pass                         pass
placed cells                    20,093                       19,246
=============================== ============================ ============================

The routed database before the ECO read -45.4 ps of setup and 9 slew pins, 20 to 25 ps worse than
the global-route estimate. The ECO moved 727 cells to SLVT and took 11 swaps back for hold. It left
one input path (``req_wdata[425]`` to ``lane_wdata[425]``, -1.7 ps) and three return-select pins
at 0.322 ns, which only a larger driver or a repeater would mend. The lane registers sit up to
100 um from their pins because they also feed all four banks, so the input paths are the ones to
fix in placement next. The tool's lines are in ``spm_group/signoff_second_run.txt`` and
``spm_group/eco_trials.txt``, and the global-route figures in ``spm_group/second_run_grt.txt``.

Detailed route took 19 iterations and about two hours on four threads. It stalled at 86
violations for three iterations, all at the south edge where the pin escapes meet the rail vias of
the row at 0.54 um, and the stubborn-tile passes cleared them.

Views
-----

The views are written by ``make group-abstract``, one openroad session for each corner, from
``eco/6_final.odb`` and its SPEF, with scan_en low and no input drivers. They go to
``build/spm_group/views.next``, and ``make group-views`` moves them to ``build/spm_group/views`` only
when the sign-off report names the database they came from. The clock pin is on M6 in the new LEF.
Each view session prints the mean clock arrival at the registers: 164.5 ps slow, 128.5 ps typical
and 108.1 ps fast, against 193, 146 and 120 ps in sign-off's figures, which add the 5% late derate.
Clock to output in the views runs from 271 to 363 ps slow and from 161 to 222 ps fast. The
first layout's views have the clock pin on M3 and arrivals of 190, 143 and 117 ps.

Not run or not checked
----------------------

- After the pending list was brought up to date, the whole sign-off ran once more on the same
  database and read SIGNOFF OPEN (27 checks passed, slack and electrical open under their
  pending rows, record within its 2%), in ``spm_group/signoff_third_run.txt``.
- The project's own scripts ran on the second layout afterwards: the scan shift (4 chains of
  680 flops, pattern exact, functional check after reset) and the four-state reset simulation
  pass, SLVT is 4.6% and utilization 50.1%, and the rule report finds 8 clock trunk wires off
  M5 and M6 at the root buffers (listed in ``signoff/pending``). The IR sum of both levels waits
  for the top's IR run.
- ``group-check`` passes on the placed database. On the global-routed database it fails the supply
  check, because cells added by global-route repair get their supply connections only in the final
  report. ``global_connect`` in ``flow/spm_group/report_route.tcl`` would mend it.
- The hold margin of 5 ps was kept by the flow and the ECO, but the worst hold at FF is +2.0 ps,
  on paths that were already under the margin before the ECO.
