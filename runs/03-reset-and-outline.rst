03 Reset structure and outline
===============================

Sign-off's crossing search on run 02 found 667 crossings without an entry,
565 of them from the raw core reset into ordinary flip-flops::

  fail unlisted/func: 667 crossings with no [[crossing]] entry: core_rst_n
  (asynchronous) to wi_valid_q (core_clk), ...

Every flip-flop but the reset synchronizers resets synchronously, because
ASAP7's scan flops have no asynchronous reset, and the synchronizer's output
was cleared asynchronously by the pin. The raw reset therefore reached the data
inputs of the whole design between clock edges. The synchronizer now has a
third stage without a clear, which drives every synchronous reset, so the raw
reset reaches only the synchronizer chain. To keep the ports falling in the
same instant as the reset pin, each ready and valid output is gated by the pin
itself and by the synchronized reset. This also removes the run 01 path from
the BIST busy flag through the high-fanout reset to ``wi_long_ready``.
Release now takes three cycles, and the ring drops frames within four ring
cycles of its release.

The outline was then sized from run 02's cells, taps and macros
(22,385 um2) for 53%: a 262.4 x 164.7 um die with a 260.2 x 162.5 um core,
1.60:1. The deck markers of run 02 came from the power vias stacked from M5 to
M8, which left M6 pads 1.536 um tall against a limit of 0.64 um; the via array
now keeps to four rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Core
     - 253.8 x 157.7 um
     - 260.2 x 162.5 um
   * - Utilization (own script)
     - 55.9%
     - 52.9%
   * - Setup WNS at SS, after the ECO stage
     - +49.6 ps
     - +71.5 ps
   * - Hold WNS, after the ECO stage
     - +5.0 ps
     - +5.1 ps
   * - Hold buffers
     - 1,754
     - 2,109
   * - Deck markers outside the stock rules
     - 88 (M6.W.2, V7.M7.EN.1)
     - 0 (92 of 459 windows)
