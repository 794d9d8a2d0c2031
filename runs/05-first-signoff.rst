05 Whole sign-off on the frozen RTL
===================================

The whole sign-off run on run 04's layout passed 27 checks and failed one.
Its figures are in ``runs/signoff.csv``. The worst items:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Path or place
   * - setup/func/SS
     - +61.9 ps
     - a lane's scale multiplier, ``scale_b[14]`` to ``u_scale.high_q[35]``
   * - output_setup/func/SS
     - +130.2 ps
     - ``u_bist.busy`` to ``wi_ready``
   * - hold/func/FF
     - +3.4 ps
     - a scan path inside the partial store
   * - output_hold/func/FF
     - +46.5 ps
     - ``front_data[96]`` to ``td_data[96]``
   * - port_skew/func/SS/core_clk
     - 33.4 ps (at most 55.6)
     - 881 port registers
   * - clock slew at TT
     - 29.1 ps (at most 60)
     - 10,236 clock pins
   * - drop/VDD, drop/VSS
     - 0.93%, 1.15% (at most 2.4)
     - the tile-queue SRAM's pins
   * - power
     - 58.3 mW, of which 33.4 mW in the SRAMs
     - ``workload``, 4,915 to 7,118 ns, TT
   * - coverage
     - lines and branches over 90%
     - all runs
   * - mutants
     - 2 of 2 items, 5 survivors listed
     - see below

The failure was the gate-level ``core_reset`` run on the final netlist, from
every start::

  fail final/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL:
  ring_out: word 677d with no frame (cycle 5124, 5693.217 ns)

The run shifts random data through the scan chains in test mode before both
resets. On the stitched netlist that scrambles every register, and the port
monitors flagged the garbage in the two cycles before the resets; the RTL and
the synthesized netlist have no chains, so they never showed it. The monitors
now rest from the shift until both resets, and the check that ``scan_out``
stays low in functional mode is gone, because a stitched chain's last flop
drives it.

The mutation check passed its bars with these survivors, which get better
tests in the testbench: an infinite operand read as a NaN in a lane's adder,
a bit of the adder's normalization shift, the adder's rounding carry into the
exponent, the ``LONG_SHARE`` count starting at 8 after a reset, the header's
sum register loading on every cycle, and the applied idle-read bit cleared on
a core reset alone. The last one changes only SRAM activity, which the pins
cannot see.
