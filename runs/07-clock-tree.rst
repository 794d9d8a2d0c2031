07 Clock tree against its planned insertion and skew
====================================================

Run 06 missed the plan's clock-tree targets of 300 ps insertion and 40 ps skew
at SS, with 308.7 ps and 42.3 ps. Its three tries of the tree builder's skew
bound on one placement changed nothing. Two changes followed, each aimed at a
cause that the per-sink arrivals show, and each was judged on the global
routes (``make clock-report-global``) and after routing (``make
clock-report``) at SS, TT and FF. Both are kept, and together they meet the
targets.

Cause
-----

The arrivals at SS after routing were not spread evenly. About 9,600 flops
lay between 300 and 318 ps, and about 500 between 326 and 343 ps. The late
ones hung below three tree nets, ``clknet_4_7_0``, ``clknet_4_5_0`` and
``clknet_leaf_15``, and those are the nets that carry the SRAM clock buffers.
Each buffer stood beside its macro, so the tree net took the long wire to it.
``clknet_4_7_0``, driven by a BUFx4f, carried four of them to the
partial-row macros 4 to 7::

  clkbuf_4_7_0_clk_feeder5028    BUFx4f    (176.1, 137.7)  out 265.2
  clkbuf_5_5__f_clk_feeder5028   BUFx12f   (176.6, 137.7)  out 301.0
  clkbuf_leaf_88_clk_feeder5028  BUFx6f    (194.2, 155.2)  out 341.1

The same spread was there at the clock-tree stage's own estimate, so it is not
routing that takes the balance back. The tree builder balanced the tree
before the SRAMs were hung on it.

The insertion had a second cause. The feeder of four buffers took 131 ps
before the tree's root, and 28 ps of that was its first leg, which rose 38 um
along the west edge from the pin at y = 83 um to the lane band at y = 121 um.

Attempt 1: restore the loaded branches
--------------------------------------

The clock-tree stage now notes every register's arrival on the balanced tree
before the SRAMs are hung. After they are hung, the driver of each tree net
that carries an SRAM buffer is sized to bring its registers nearest to those
arrivals::

  cts: 225 registers below clknet_3_0__f_clk_feeder5028 moved +31.2 ps, +25.9 ps with ... as BUFx12f
  cts: 187 registers below clknet_4_5_0_clk_feeder5028 moved +32.8 ps, +11.8 ps with ... as BUFx12f
  cts: 101 registers below clknet_4_7_0_clk_feeder5028 moved +39.0 ps, +12.2 ps with ... as BUFx16f

A first version placed each SRAM buffer beside the tree net's driver, which
kept the wire off the tree but left it on the buffer. The far partial-row
macros then saw 206 to 235 ps of clock slew and arrived 58 to 73 ps after their
aim, so that version was dropped before routing.

Attempt 2: the clock pin at the height of the lane band
-------------------------------------------------------

The west edge's pins were reordered so that ``core_clk`` lies at y = 120.3 um,
1.2 um below the sinks' centroid. The test pins and the ring's input pins now
lie below it, and the ring's output pins above it. The feeder runs straight
east with three buffers::

  cts: 10131 core clock sinks, centroid at 126.1 121.5, port at 0.0 120.3
  cts: feeder buffer clk_feeder5335 at 3.1 120.3
  cts: feeder buffer clk_feeder5336 at 64.0 121.5
  cts: feeder buffer clk_feeder5337 at 126.1 121.5

SRAM leads
----------

A review of the change found that each SRAM's 30 ps lead over its leaf's
registers was aimed after the SRAM buffers had made the leaf late, and that
the driver sizing then moved it again, with nothing to measure the outcome
(SR-6 in the design review). The stage now measures every lead once all
macros and drivers stand, and stops outside 10 to 50 ps. On the first trials
it stopped as meant, on 5 and then 1 macros out of range. The kept layout
gives leads of 11.6 to 27.8 ps.

Sign-off's worst hold path at FF, +1.9 ps, runs from the partial store's
write buffer to ``gen_row[5]``'s ``wd_in[46]``. The write buffer sits on a
gated branch that runs early, so an aim taken from the registers that drive
each macro's inputs was tried as well. It gave leads of 9.2 to 46.9 ps over
those registers and 1,747 hold buffers, but setup fell from +82.9 to +71.2 ps
and the SRAM input paths still ended at the flow's hold margin (worst +5.2 ps
in both layouts), so it was not kept.

That margin is what sets the figure. The flow read the path above at +6.3 ps
and sign-off at +1.9 ps: the macro's clock arrives 3.2 ps later and the data
2.1 ps sooner in sign-off's extraction. The ECO's hold margin was raised from
5 to 9 ps to cover that gap, which took 1,002 more hold buffers.

Results
-------

Insertion, skew and the largest distance of a port register from the port
registers' mean, in ps. The rows of run 06 are its layout rebuilt at the
start of this run, which gave the same figures.

.. list-table::
   :header-rows: 1

   * - Layout
     - Parasitics
     - SS
     - TT
     - FF
   * - run 06
     - global routes
     - 319.1, 40.4, 31.3
     - 234.0, 25.9, 17.2
     - 186.3, 21.9, 12.9
   * - run 06
     - extracted
     - 308.7, 42.3, 32.7
     - 225.9, 26.4, 19.2
     - 179.3, 19.8, 13.8
   * - attempt 1
     - global routes
     - 318.0, 24.9, 13.3
     - 233.3, 19.8, 11.0
     - 185.8, 18.0, 9.2
   * - attempt 1
     - extracted
     - 307.7, 23.9, 13.1
     - 225.3, 19.8, 10.4
     - 178.9, 16.8, 8.7
   * - attempts 1 and 2
     - global routes
     - 302.9, 24.6, 11.3
     - 222.8, 25.3, 12.1
     - 177.9, 27.6, 12.7
   * - attempts 1 and 2
     - extracted
     - **289.4, 25.4, 11.4**
     - 212.5, 21.1, 9.0
     - 169.3, 21.3, 8.9

Slack in ps from the flow's own reports, which time SS and FF in one session,
and from sign-off:

.. list-table::
   :header-rows: 1

   * - Layout
     - Global routes, repaired (setup, hold)
     - Final (setup, hold)
     - Sign-off (setup SS, hold FF)
     - Hold buffers
   * - run 06
     - +41.5, +2.3
     - +47.9, +5.0
     - +61.9, +3.4
     - 2,407
   * - attempt 1
     - +68.0, +2.3
     - +73.8, +5.1
     - +82.7, +3.3 (timing checks only)
     - 2,245
   * - attempts 1 and 2
     - +74.1, +2.2
     - +82.9, +5.0
     - +95.3, +1.9 (whole sign-off)
     - 1,899
   * - attempts 1 and 2, ECO hold margin 9 ps
     - +74.1, +2.2
     - +82.9, +8.6
     - +95.4, +6.5 (timing checks only)
     - 2,901

Setup slack at sign-off rose by 21 ps with attempt 1 and by 33 ps with both.
The whole sign-off of attempts 1 and 2 in the project's checkout passed every
check but the record of figures, which still held run 06's setup slack. Its
hold at FF was +1.9 ps, on the SRAM input path described above, and the ECO
margin of 9 ps took it to +6.5 ps. Run 08 is the whole sign-off of the result.

The plan's targets are met at SS, so the row in ``signoff/pending`` is
removed. The third candidate, a non-default rule and wire model for the
tree's upper levels, was not tried, because the routed tree now matches the
global routes within 14 ps of insertion and 1 ps of skew at SS.
