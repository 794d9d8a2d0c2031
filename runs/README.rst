Runs
====

Each row is one run of the flow that decided something. Slack is in ps at the
corner named, area is the standard-cell area with taps (macros add
13,236 um2), and DRC counts the router's markers unless the row says
otherwise. The records below the table give the paths, the diagnosis and the
fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (SS)
     - TNS (SS)
     - Hold WNS (FF)
     - Overflow
     - DRC
     - Area (um2)
   * - 01 trial placement
     - placement repair, ideal clocks
     - +62.8
     - 0
     - not timed
     - not routed
     - not routed
     - 8,764
   * - 02 first route
     - GDS, 256 x 160 um die
     - +64.8 (sign-off)
     - 0
     - +1.7 (sign-off)
     - 0
     - 0, but 88 deck markers on the power grid
     - 9,257
   * - 03 reset and outline
     - GDS, 262.4 x 164.7 um die
     - +71.5
     - 0
     - +5.1
     - 0
     - 0
     - 9,149
   * - 04 power grid
     - GDS, IR on the virus window
     - +47.9
     - 0
     - +5.0
     - 0
     - 0
     - 9,183
   * - 05 first whole sign-off
     - SIGNOFF FAIL, gate-level core_reset only
     - +61.9 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 0
     - 0
     - 9,000
   * - 06 clean sign-off
     - SIGNOFF PASS, ``make signoff`` from a clean clone
     - +61.9 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 0
     - 0
     - 9,000

   * - 07 clock tree
     - GDS, clock pin at the lane band, SRAM branches resized, ECO hold
       margin 9 ps
     - +95.4 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 0
     - 0
     - 9,009

   * - 08 release
     - SIGNOFF PASS, ``make signoff`` from a clean clone, and the release run
     - +95.4 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 0
     - 0
     - 9,009

   * - 09 views
     - SIGNOFF PASS, ``make signoff`` and ``make handoff`` from a clean clone,
       views within tolerance at every port
     - +95.4 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 0
     - 0
     - 9,009

   * - 10 shift timing
     - SIGNOFF PASS, ``make signoff`` and ``make handoff`` from a clean clone,
       every register timed in both modes, chains stitched by clock branch
     - +123.4 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 8,946
   * - 11a correlated timing
     - GDS, the router timing and extracting as sign-off does, old margins
     - +124.8 (sign-off)
     - 0
     - +11.1 (sign-off)
     - 0
     - 0
     - 8,938
   * - 11d SRAM leads
     - GDS, derived margins, each SRAM's lead from its paths
     - +108.2 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 8,881
   * - 11 release 1.1
     - SIGNOFF PASS on the record run, power weighted in placement and repair, 554
       hold buffers
     - +109.2 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0
     - 8,874
   * - 12a 1 GHz, same RTL
     - GDS at 1,000 ps, targets from 1.1's measured changes; sign-off timing,
       power and IR only
     - +101.7 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 9,002
   * - 12b 1 GHz, derived margins
     - SIGNOFF PASS on 28 checks; the router's timing read ports up to
       1.18 ps more optimistically than sign-off
     - +100.0 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 9,009
   * - 12 release 1.2
     - SIGNOFF PASS on the record run of each grade; the 1 GHz grade picks
       the port budgets' reference over both corners
     - +86.0 at 1 GHz, +109.2 at 900 MHz (sign-off)
     - 0
     - +7.8 and +8.1 (sign-off)
     - 0
     - 0
     - 9,012 and 8,874
   * - 13a spares on the tree of 1.2
     - sign-off of the 900 MHz part without a record; every check passed but
       the record of 1.2's figures
     - +102.7 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0
     - 8,925
   * - 13 release 1.3
     - SIGNOFF PASS on the record run of each grade, with spares
     - +90.7 at 1 GHz, +120.2 at 900 MHz (sign-off)
     - 0
     - +8.0 and +8.1 (sign-off)
     - 0
     - 0
     - 9,065 and 8,925
   * - 13 release 1.3.1
     - SIGNOFF PASS on the record run of each grade's change configuration,
       ``frozen`` with no cell changed; the change in 79 spares
     - +82.3 at 1 GHz, +120.0 at 900 MHz (sign-off)
     - 0
     - +8.0 and +8.1 (sign-off)
     - 0
     - 0
     - 9,065 and 8,925

Records:

.. toctree::
   :maxdepth: 1

   01-trial-placement
   02-first-route
   03-reset-and-outline
   04-power-grid
   05-first-signoff
   06-clean-signoff
   07-clock-tree
   08-release
   09-views
   10-shift-timing
   11-correlation-and-recovery
   12-speed-grade
   13-spares-and-change-order
