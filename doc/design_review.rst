Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone. The review worked concrete cases through it (ordinary operation,
limits and mode changes, budgets) and kept only faults that a failing case
shows, DR-01 to DR-24. The plan as changed by those fixes was reviewed again in
the same way, which found SR-1 to SR-5 and settled DR-25. Every fix below is
now part of :doc:`specification` or :doc:`interface`.

The last column names the testbench run (``+test=NAME``) or the layout run
that covers each case, and its outcome in the sign-off run recorded in
``runs/signoff.csv``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - With ``mo_ready`` registered before use, the sender cannot tell in time
       whether its last beat was taken and sends every other cycle, so a final
       row takes 64 cycles at LANES = 4.
     - serious
     - ``td_ready`` and ``mo_ready`` drive the load enable of a two-entry
       output skid buffer.
     - ``workload``, ``stalls``: pass
   * - DR-02
     - The kit's SRAM models OR a write into the stored word, so March C- and
       a second merge into a slot read corrupted data, and idle reads give
       unknowns.
     - serious
     - Project models for the four macro types, with a plain write
       and read data held until the next read.
     - ``bist``, ``bist_fault``, ``mixed`` on the RTL and both netlists:
       pass (gate-level runs in sign-off)
   * - DR-03
     - Once long tiles hold every credit, a decode waits for a long tile to
       finish and then queues behind the next one in the same slot.
     - serious
     - Reserved slots (1 at reset) take only one-tile tiles, and a one-tile
       tile goes only to a slot with no long tile outstanding.
     - ``mixed`` (decode wait at most 93 cycles with every long credit
       taken): pass
   * - DR-04
     - A gap on ``pr_valid`` moves a read onto a write-back already scheduled
       in the same single-port partial-row macro.
     - serious
     - A one-word write buffer per partial-row macro that yields to reads.
     - ``stalls``, two seeds: pass
   * - DR-05
     - In normal traffic a partial-row macro is accessed 2 cycles in 8 and the
       queues about 2 in 32, so the virus run cannot reach every SRAM each
       cycle.
     - serious
     - The idle-read bit makes every SRAM read on each idle cycle, and macro
       clocks are not gated.
     - ``workload`` with the wrappers' access assertion: pass
   * - DR-06
     - A clock trunk on the centre line crosses the partial-row macros, and
       taps fed from one end leave the east port registers 120 to 180 ps late.
     - serious
     - An untapped feeder to the sinks' centroid in the lane band, and one
       tree balanced from that root.
     - runs 07 and 08: port registers within 11.4 ps of their mean at SS,
       insertion 289.4 ps and skew 25.4 ps; sign-off clocks pass
   * - DR-07
     - The stage budget summed to 1,113 ps against 1,111, and the scan flop
       needs 117 ps and OCV with skew 100 ps.
     - serious
     - 850 ps of logic per stage and 750 ps into a clock-gate enable.
     - run 01: placed WNS +62.8 ps at SS
   * - DR-08
     - The IR analysis added the SRAM estimates on top of the power the views
       already charge, 57.8 mW against 24.8.
     - serious
     - The power in the views is used and nothing is added.
     - power and IR run: 33.4 mW of SRAM power from the views alone
   * - DR-09
     - A ready output asserted after a clock edge stays high until the next
       edge after a reset, so the sender counts an item that the reset drops.
     - serious
     - Every ready and valid output is gated by its domain's asynchronously
       asserted reset.
     - ``core_reset``, ``ring_reset`` on the RTL and both netlists: pass
   * - DR-10
     - A clock gate held off by back-pressure blocks the synchronous reset,
       so ``mo_valid`` stays high through a core reset.
     - serious
     - The clock-gate wrapper opens while its domain's reset is low.
     - ``core_reset``; four-state reset run on the final netlist, 0 unknown
   * - DR-11
     - A long item refused at the in-order work-item port stops the decodes
       behind it.
     - serious
     - A separate ``wi_long_ready`` output, changed by SR-1.
     - ``mixed``: pass
   * - DR-12
     - Uniform random maxima make ``g`` underflow in most merges, so the lanes
       hardly switch and IR is judged on too little power.
     - serious
     - Random signs and mantissas, maxima of one slot within 40, sums 1 to
       4,096, 2 to 4 parts.
     - ``workload`` and power run: 58.3 mW, lanes merging in every cycle
   * - DR-13
     - Two bump grids offset by 25 um put VDD and VSS bumps 35 um apart.
     - serious
     - One 50 um array with VDD and VSS alternating.
     - power and IR run: 8 VDD and 7 VSS bumps, 0.93% and 1.15%
   * - DR-14
     - The cell limit of 104,000 lets synthesis reach far above the planned
       size.
     - minor
     - None. The limit is a ceiling against runaway synthesis, and size is held
       by ``LANES`` and the area at RTL freeze.
     - sign-off size: 54,255 cells synthesized
   * - DR-15
     - At LANES = 2 a beat's last values leave 3 cycles after its first.
     - minor
     - Header decode in the port register cycle, so the worst case is 23.
     - ``latency`` at LANES = 4 (21 cycles); merge unit bench at LANES = 2
   * - DR-16
     - An outline from synthesized area ends at 56 to 59% once hold buffers,
       taps and tree repair are placed.
     - minor
     - The outline is set from the first routed run.
     - utilization script: 53.0% on the final outline
   * - DR-17
     - A one-cycle BIST strobe is seen by the ring clock about 11% of the time.
     - minor
     - Done and pass cross as held levels.
     - ``bist``, ``bist_fault``: pass
   * - DR-18
     - BIST rewrites the work-queue macros while the queue pointers still
       count items.
     - minor
     - BIST holds the functional units in reset, changed by SR-3.
     - ``bist`` (refused under traffic): pass
   * - DR-19
     - A core reset alone loses the applied configuration.
     - minor
     - The configuration replay first planned is replaced by SR-5.
     - ``core_reset``: pass
   * - DR-20
     - Two empty partials give ``g`` as NaN and ``r`` as 1/0.
     - minor
     - An empty partial contributes nothing, and a final row with zero sum
       leaves as zeros.
     - ``vectors``, ``stalls``: pass
   * - DR-21
     - A ring frame that arrives just after a ring reset ends has no stated
       outcome.
     - minor
     - Frames within 4 ring cycles of release are dropped, and the
       specification states it.
     - ``ring_reset``: pass
   * - DR-22
     - The work-queue organization was stated two ways.
     - minor
     - One item per address across both macros.
     - ``mixed``: pass
   * - DR-23
     - At LANES = 2 the lanes give two values per cycle, half a merged beat.
     - minor
     - Two cycles of lane values make one beat.
     - merge unit bench at LANES = 2 only; the top-level bench runs at 4
   * - DR-24
     - Rows return in the order the array's slots finish them, not in
       dispatch order.
     - minor
     - Order is kept at dispatch only, and the specification says so.
     - ``mixed``, ``stalls``: pass

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SR-1
     - ``wi_long_ready`` is registered, so it is still high in the cycle after
       a long item filled the long region, and a second long item is accepted
       into a full region.
     - serious
     - ``wi_long_ready`` high in cycle c promises room for long items in
       cycles c and c+1, and a long item may be presented in c+1 only if it
       was high in c.
     - ``mixed``: pass, no long item dropped
   * - SR-2
     - The return header carries only the slot and flags, so two query rows of
       one sequence cannot be told apart in a slot or at ``mo_``.
     - serious
     - The header carries sequence and row position, the merged tag is both,
       and a split item must have chunk length 1 or it is dropped.
     - ``mixed``, ``vectors``: pass
   * - SR-3
     - BIST in mid-traffic resets the tile but not the array, whose credits
       and row beats then arrive out of frame.
     - serious
     - BIST is refused, with the refused bit in ``STATUS``, once any item was
       transferred since the last core reset.
     - ``bist``: pass
   * - SR-4
     - A first part is only stored and an unsplit row is not merged, so no
       steady stream keeps every lane merging and ``mo_`` at full rate.
     - serious
     - The virus run fills all 64 slots first and measures only while the last
       parts merge and leave back to back, with the window printed as
       ``FIGURE`` lines.
     - ``workload`` window and power and IR run: pass
   * - SR-5
     - The replay after a core reset can load staged words that were never
       applied, or reset values after a ring reset.
     - serious
     - The applied configuration lives in core-domain registers cleared only
       when both resets are low together, and there is no replay.
     - ``core_reset``, ``ring_reset``: pass

Tile record
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-25
     - A tile record needs 79 bits, more than one 64-bit word of the tile
       queue.
     - serious
     - A record takes two words, 32 records and 16 per class. The two-cycle
       read matches the two-cycle dispatch loop.
     - ``dispatch``, ``workload``: pass

Clock pin and SRAM clocks
-------------------------

The move of ``core_clk`` to the height of the lane band, and the sizing of
tree drivers that carry SRAM clock buffers (run 07), were reviewed in the same
way, from the requirements and the changed plan, pin order and clock-tree
stage.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SR-6
     - Each SRAM's 30 ps lead was aimed at its leaf registers after the SRAM
       buffers had made them late, the driver sizing then moved the leaf
       again, and nothing measured the result. A macro with no buffered level
       above its leaf went onto the leaf with no lead at all.
     - serious
     - The clock-tree stage measures each macro's lead over its leaf's
       registers once every macro and driver stands, and stops outside 10 to
       50 ps. A macro without a buffered level stops the stage, and drivers
       are sized from the root down.
     - run 07: leads 11.6 to 27.8 ps at the clock-tree stage
   * - SR-7
     - Counted over SRAM clock pins too, a 40 ps skew target leaves only
       10 ps for the flops once the SRAMs lead by 30 ps.
     - minor
     - The skew target counts flops only, as the project's clock report
       measures it, and the SRAM lead is a target of its own.
     - ``make clock-report``, run 07
   * - SR-8
     - The specification and the integration notes still placed ``core_clk``
       at the middle of the west edge, 38 um from its pin.
     - minor
     - Both give y = 120.3 um, and the integration notes list the west edge
       in order.
     - pin-order file and LEF abstract
   * - SR-9
     - The integration notes put ``wi_long_ready`` after ``wi_data[127]``,
       while the pin-order file puts it third.
     - minor
     - The notes follow the pin-order file.
     - pin-order file and LEF abstract

Shift-mode timing
-----------------

Release 1.0.1 was measured in ``shift`` mode with a stock timer, one corner a
session, on its routed layout (run 10). These faults were found, and are
fixed in release 1.0.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SR-10
     - The ``shift`` constraints held ``scan_en`` and ``test_mode`` at 1 at
       the ports. Their AND is every clock gate's test enable, and the timer
       passes no clock edge through a gate whose SE or ENA is held at 1, so
       the router and the hand-off's ``shift`` constraints left the 8,851
       registers behind the 30 gates untimed (1,397 of 10,248 clocked, 1,004
       of 10,211 scan inputs timed). Sign-off's own session clocked all of
       them and did not flag the constraints.
     - serious
     - ``test_mode`` is held at its port and scan enable at every scan flop's
       SE pin. The gates' test enable stays free. ``func`` is unchanged.
     - ``make clocked-registers`` in ``make signoff``, seen to fail on the old
       constraints (``make clocked-registers-bad-input``);
       ``make clock-gate-case``; run 10
   * - SR-11
     - The layout repaired only ``func`` mode, so nothing repaired or timed
       what ``shift`` alone times: scan enable into the gates, and the chains'
       ends at ``scan_out``.
     - minor
     - The clock-tree and routing stages repair ``shift`` after ``func``, and
       the ECO stage times it and stops under its hold margin.
     - run 10: no hold buffer needed by ``shift`` alone; sign-off hold
       +8.37 ps at FF in both modes
   * - SR-12
     - Chains stitched by location alone hopped between the branches of two
       clock gates, which share little clock path. At FF those hops took
       1,634 of the 1,684 hold buffers between chained flops.
     - minor
     - Each chain region is stitched branch by branch of the clock.
     - run 10: 103 hops between branches with 37 buffers, against 2,651 with
       1,634

Timing correlation and recovery
-------------------------------

Release 1.0.2 was measured against sign-off end by end on its routed layout,
and its margins, clock leads and repairs were revisited for power and area
(run 11). These faults and findings were dealt with in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SR-13
     - The constraints accepted a mode ``both``, and their comment said that
       the layout's repair uses it from the clock tree on. No stage did, since
       the stages switch from ``func`` to ``shift``.
     - minor
     - The file accepts ``func`` and ``shift`` only, and its comment says
       what the stages do.
     - sign-off ``sdc``
   * - SR-14
     - The ECO timed ``shift`` and stopped on a miss, because a timing session
       switches mode once.
     - minor
     - ``shift`` has an ECO stage of its own after the functional one, on the
       functional ECO's parasitics.
     - run 11b: the ``shift`` ECO mended 2 ends from +7.7 ps to its 8 ps
       margin; run 11: nothing to mend
   * - SR-15
     - The router's timer times the inputs of a gate that carry one signal as
       switching together. On sign-off's parasitics it read setup up to
       17.4 ps and hold up to 2.6 ps below sign-off on the worst 1,000 ends.
     - minor
     - Every layout session times each input alone.
     - ``make correlation-cases``: a NOR read 2.1 ps less setup and 8.1 ps
       less hold, and equal slacks with each input timed alone; ``make
       timing-correlation``
   * - SR-16
     - The router's own extraction read 9.5% more capacitance and 40% less
       coupling than sign-off's. Setup read up to 25 ps worse and hold at FF
       up to 4.75 ps better on the worst 1,000 ends, so the ECO's margin had
       been raised to 11 ps.
     - serious
     - Routed stages take OpenROAD's extraction of their DEF with the
       platform's cut resistances, which writes sign-off's SPEF to the byte.
     - ``make timing-correlation``: worst 1,000 within 0.23 ps in setup and
       0.81 ps in hold outside the ports (run 11); seen to fail on the
       router's extraction
       (``make timing-correlation-bad-input``)
   * - SR-17
     - The router's session holds SS and FF together, and a port's budget
       counts from one reference register for both, where sign-off takes the
       register nearest the mean at each corner. Ports read up to 30 ps less
       setup and 16 ps less hold than sign-off.
     - minor
     - None. The router is only pessimistic at the ports, and the comparison
       fails if a port reads over 1 ps more slack than sign-off.
     - ``make timing-correlation``
   * - SR-18
     - The extraction that sign-off runs reads the clock feeder's wide wires
       (0.12 um on M5, 0.16 um on M6 and M7) at the least width, 931.5 ohm on
       ``clk_feeder4826`` with or without the wide rule. That case showed
       nothing about width, and SR-23 gives the evidence that stands.
     - minor
     - None in the design. The fault is the tool's and stands open in
       ``signoff/pending``. The feeder's delay is common to every register
       and port check.
     - ``make wide-wires-case``
   * - SR-19
     - The repair margins were allowances for the gap to sign-off: setup
       towards 100 ps, and 11 ps of hold at the ECO.
     - minor
     - Each stage's margin is derived from the floors, the 1 ps residual and
       the stage's measured change to the routed layout (specification,
       Clocks and modes).
     - run 11: sign-off setup +109.2 ps, hold +8.07 ps at FF
   * - SR-20
     - Every SRAM led its registers by 30 ps, and 646 hold buffers stood on
       SRAM inputs (run 11a).
     - minor
     - Each macro's lead takes what its inputs' hold at FF asks, within its
       setup and output hold.
     - run 11d: 222 buffers on SRAM inputs against 646 in run 11a, 887 in
       all against 1,422 in run 11b
   * - SR-21
     - Hold repaired to 2 ps on estimated wires, ahead of an ECO that repairs
       on extracted ones, added buffers that the routed layout did not need.
     - minor
     - The tree and global-route stages repair hold to 0 ps.
     - runs 11c and 11: 1,377 and 554 buffers, against 1,422 and 560 at 2 ps
   * - SR-22
     - Registers take 11.5 mW and the clock tree about 4.3 mW of the 25 mW
       of standard cells in the virus window, and 6,405 of the 10,211 scan
       flops are clocked on every edge of it. No layout lever moved the
       standard cells' power by more than 1.3%.
     - minor
     - None. The aim of 10% below 1.0.2 stays open in ``signoff/pending``
       with its attempts.
     - runs 11b to 11k

Speed grade and review of 1.1
-----------------------------

Release 1.1 was reviewed again, and a 1 GHz grade of the same design was
built beside the 900 MHz part (run 12). These faults and findings were dealt
with in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SR-23
     - The wide-wires case cleared the feeder's rule as an OpenDB attribute.
       Each routed wire keeps the rule that it was read with, so both
       extractions saw the same wires and their equal ohms showed nothing
       about width.
     - minor
     - The case works out the feeder's ohms by hand from its segments and
       extracts a DEF copy drawn at the least width. On the layout of 1.1 the
       two feeder nets come to 300 and 318 ohm by hand as drawn and 889 and
       913 ohm at the least width, and extract to 899 and 927 ohm as drawn
       and within 1% of that from the narrow copy. The fault stands, and its
       row in ``signoff/pending`` gives these figures.
     - ``make wide-wires-case``
   * - SR-24
     - The timer settings set their option only where the command existed,
       and every recipe got them, so a session without the command went on
       silently.
     - minor
     - Only the router's sessions get the settings, which call the command
       unguarded.
     - ``make timer-settings-bad-input`` (sta stops on them),
       ``make correlation-cases``
   * - SR-25
     - The area aim's pending row listed layout levers only, while the
       synthesized netlist holds 8,465 of the 8,874 um2.
     - minor
     - The row says that no synthesis setting was tried.
     - ``signoff/pending``
   * - SR-26
     - The constraints fixed the functional period at 1,111 ps and sign-off's
       configuration bound the scan ports at 0.222 ns, so a faster grade would
       have needed copies of both.
     - minor
     - The grade sets the period in the constraints, and the scan ports are
       bound at 20% of their clock's period.
     - run 12: sign-off ``sdc`` in both grades
   * - SR-27
     - Sign-off's power check runs the workload at the first clock's period in
       ``design.json``, 1.111 ns, and fails a grade that its constraints sign
       off at 1 ns.
     - minor
     - The grade's workload passes ``+period_ns=1.000``, which the testbench
       takes ahead of the period that sign-off appends.
     - run 12: sign-off ``power`` at 1 GHz
   * - SR-28
     - At 1 GHz the register nearest the mean at both corners, which the
       router's sessions took as the port budgets' reference, spread 1 ps less
       from early to late arrival than sign-off's choice. The router read port
       budgets up to 1.18 ps more optimistically than sign-off, and the timing
       comparison failed (run 12b).
     - minor
     - The grade's layout sessions pick the register that stands least inside
       the arrivals of the registers near the mean at each corner
       (``flow/port_reference.tcl``). The 900 MHz part keeps the stock choice,
       so that it rebuilds to the layout of 1.1.
     - run 12: ``make timing-correlation GRADE=1000``, ports at most 0.80 ps
       optimistic
   * - SR-29
     - The 1 GHz grade's clock skew at SS is 37.9 ps against the plan's 40 ps,
       where the 900 MHz part has 23.0 ps. The leaves of registers beside the
       SRAMs are delayed by 11 to 15 ps so that each SRAM leads them.
     - minor
     - None. The skew is inside the plan, and each grade bounds it by a goal.
     - ``make clock-report``, sign-off ``goals``

Spare cells and review of 1.2
-----------------------------

Release 1.2 held no spare cell, so a late fix to a part whose base layers are
made would have needed a new full mask set. Release 1.3 adds spares to both
grades (run 13) and deals with these findings on release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SR-30
     - Neither grade's layout held a spare cell. A functional fix after the
       base layers are made could only be a new full mask set.
     - serious
     - 28 spare groups on a grid over the core, denser over the balancer and
       the ring, each with gates of the usual kinds, a scan flip-flop on its
       clock's tree and chain, and tie cells (specification, Spare cells).
       Both grades take the same groups from the same script.
     - ``make place-check`` spare items, ``make spares-bad-input``; run 13
   * - SR-31
     - ``flow/port_reference.tcl`` served the 1 GHz grade alone, so the two
       grades took two paths through the layout sessions.
     - minor
     - Both grades source it. The 900 MHz layout changes with the spares
       anyway.
     - run 13: ``make timing-correlation`` in both grades
   * - SR-32
     - At 1 GHz the skew at SS was 37.9 ps, against 23.0 ps at 900 MHz, and
       the hold buffers rose from 554 to 851. On the bases with spares the
       20 latest flops of the 1 GHz grade all lay below a tree net that
       carried six SRAM lead buffers and their wires. With those loads taken
       out of the parasitics its skew fell from 26.3 to 13.8 ps. The rest
       came from leaves at different depths, and none from placement (5 ps
       inside one leaf). The extra hold buffers sat at the SRAM inputs (411
       against 89), whose clock arrived 13 ps late against the registers that
       write them.
     - minor
     - Each SRAM's buffer is fed through a ``BUFx4f`` tap beside the driver
       of the net that it hangs on, so the macro's wire no longer loads the
       tree. Skew at SS is 19.4 ps at 900 MHz and 21.3 ps at 1 GHz, with 484
       and 656 hold buffers.
     - run 13: ``make clock-report``, the finish stage's count, sign-off
       ``goals``

Change order of 1.3.1
---------------------

The change order of release 1.3.1 (``CREDIT_ERROR`` in ``STATUS[6]``, and
``VERSION`` 0x0101) was read against the specification and the RTL before any
RTL was written, for reset, BIST, same-cycle and apply cases. Each case was
run on trial copies of the changed RTL with the testbench and a directed
bench. These findings were dealt with in the change's patch (``eco/``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SR-33
     - A credit pulse in the cycle of a transfer to a slot with no other
       outstanding tile. The interface said that both count and the pulse ends
       the oldest outstanding tile, but the balancer counts a tile from the
       cycle after its transfer, so it ignored the pulse and kept the slot
       full until the next one. A flag set on every ignored pulse would then
       flag the case that the change order exempts.
     - serious
     - The change order's exemption stands: a pulse on a slot with no tile
       transferred before its cycle sets ``CREDIT_ERROR`` unless a tile goes
       to that slot in the same cycle. The interface now states the
       balancer's order: a tile is outstanding from the cycle after its
       transfer, and a pulse in the transfer's cycle ends only older tiles.
     - bench ``stalls`` (both seeds): the same-cycle pulse leaves the flag
       clear, a pulse on an idle slot in another slot's transfer cycle sets
       it
   * - SR-34
     - ``VERSION`` 0x0101 fails the testbench's ``ring`` run, which expects
       0x0100.
     - serious
     - The change's patch sets the bench's expected value with the RTL's.
     - bench ``ring`` on the change's copy
   * - SR-35
     - No testbench run read ``STATUS[6]``, so the base RTL, which has no
       flag, passed all twelve runs with the new ``VERSION`` alone.
     - serious
     - The patch adds checks of ``CREDIT_ERROR`` to the runs that drive
       credits and read ``STATUS``: the dispatch monitor's expectation,
       ``stalls``, ``core_reset``, ``bist`` and ``bist_fault``. The patched
       bench fails six runs on the base RTL.
     - the change's bench; sign-off ``bench`` and ``mutants`` of 1.3.1
   * - SR-36
     - Pulses while the core reset is low, in the 3 cycles after it rises,
       and during BIST are dropped and set no flag.
     - minor
     - The interface states the windows; a pulse from the first cycle that
       ``wi_ready`` can be high counts.
     - bench ``core_reset``: a pulse in the first cycle of ``wi_ready`` sets
       the flag
   * - SR-37
     - A refused BIST frame keeps ``CREDIT_ERROR``, which the text on
       clearing done, pass and ``BIST_FAIL`` left open.
     - minor
     - The interface says that a refused frame clears no error flag.
     - bench ``bist``
   * - SR-38
     - No latency was given from an error to a read of ``STATUS`` that shows
       it. A read whose command word lands at the first ring edge after the
       pulse can miss it.
     - minor
     - The interface gives the bound for ``ITEM_ERROR`` and
       ``CREDIT_ERROR``: every read whose command word reaches the tile two or
       more ring cycles after the event.
     - none; the bench's reads come later
   * - SR-39
     - Synthesis folded ``VERSION`` into the read logic, so bit 0 has no tie
       cell to swap, and the new read terms must also be qualified by the ring
       reset, as the existing ones are.
     - minor
     - The patch builds both read terms from the command register and the
       ring reset's synchronizer, and the specification no longer offers the
       tie cell for ``VERSION``.
     - sign-off ``equiv`` and ``rtl`` of 1.3.1
   * - SR-40
     - ``VERSION`` had no stated meaning, and 0x0101 could be read as release
       1.1.
     - minor
     - The interface calls it the register map's revision, and the README's
       releases table lists it for each release.
     - README

Hand-off views of 1.3.2
-----------------------

Release 1.3.2 changes no layer of 1.3.1. Its plan named four shortfalls of
the 1.3.1 package, SR-41 to SR-44. The plan and the 1.3.1 package were then
reviewed before any view was written, working each case on the package's
netlist and SPEF in a timer, which gave SR-45 to SR-53. SR-54 and SR-55 came
up while the unit benches were brought to the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SR-41
     - The package has no timing model of ``shift``, so a top that times its
       scan shift from the models has no arc at the 34 scan ports.
     - serious
     - A ``shift`` model and its constraints at each corner, compared at
       every port with the netlist as the ``func`` models are.
     - ``make handoff``; ``make views-bad-inputs``
   * - SR-42
     - The package does not describe the scan chains, so a chip's test flow
       can neither stitch nor drive the tile's 17 chains from it.
     - serious
     - A scan DEF and a chain table with the registers off the chains and
       the test setup, written from the patched netlist and read back over
       the package's layout.
     - ``make scan-description``, ``make scan-shift`` and their bad inputs
   * - SR-43
     - The package holds no interface page, and the 1.3.1 register map is
       found only after ``make change-source``.
     - serious
     - ``doc/interface_1_3_1.rst``, generated from the change's patch and
       checked against it, and the same page in the package.
     - ``make change-interface-check`` in CI until 1.3.2; from 1.4 the
       page is ``doc/interface.rst`` itself
   * - SR-44
     - The README's targets and slack gave the base of 1.3 while
       ``make signoff`` builds 1.3.1.
     - minor
     - The README gives the 1.3.1 figures, with the base's where they
       differ.
     - README
   * - SR-45
     - ``scan_en`` into the 10,241 ``SE`` pins is timed in neither mode.
       Released in ``shift`` mode, the worst hold is +0.63 ps at FF at
       900 MHz (``spare_05_scan/SE``), under the 6.0 ps floor, and chain
       16's 87 ``SE`` pins have no hold check.
     - serious
     - Release 1.4: the ``shift`` constraints time ``scan_en`` against both
       clocks and hold no ``SE`` pin, and repair builds scan enable as a tree
       of equal depth. Worst ``SE`` hold +117.13 ps at FF at 900 MHz and
       +115.03 ps at 1 GHz; chain 16 +182.99 and +200.20 ps (run 15).
     - ``make test-timing``, which fails on the constraints of 1.3.2;
       ``make clocked-registers``
   * - SR-46
     - With both clocks pulsed at one capture edge, 14 paths from
       ``ring_clk`` into ``core_clk`` miss hold at FF and SS in both grades,
       by up to 119.1 ps at FF and 181.5 ps at SS.
     - serious
     - The test setup pulses one clock per capture cycle and holds both
       resets high for two edges of each clock first.
     - ``make test-timing`` (capture table); the chain table's text
   * - SR-47
     - A top that reads the ``func`` and ``shift`` models into one session
       links its instance to the first library read, so the ``shift`` scene
       finds no path at ``scan_out`` or ``scan_en`` and only warns. A
       ``shift`` model written by the same step as the ``func`` one would
       also overwrite it.
     - serious
     - The ``shift`` model has files and a library name of its own, and the
       integration notes time one mode a session.
     - ``make handoff`` reads each model in a session of its own
   * - SR-48
     - The ``func`` model already holds the ``scan_in`` checks, though the
       documents said it had no scan arc, and the comparison skipped the
       scan ports.
     - minor
     - The comparison holds both models to every scan port, and the text
       says what the ``func`` model holds.
     - ``make handoff``
   * - SR-49
     - The reset bounds are set with ``-ignore_clock_latency``. Into the
       reset synchronizer the model reads 234.7 ps more than the netlist
       (+1,302.05 against +1,067.35 ps at SS), because its check arc holds
       the clock latency. Each reset port's worst path goes to an output,
       so the port comparison passes.
     - minor
     - Release 1.4: the model constraints bound each reset into its
       synchronizers less their early clock insertion (244.3 ps for the core
       at SS at 900 MHz), and the comparison has a row for each. The model
       reads +0.22 to +0.29 ps more than the netlist for ``core_rst_n`` and
       +1.09 to +1.31 ps for ``ring_rst_n`` (run 15).
     - ``make handoff``; ``make views-bad-inputs``, where the model without
       those lines reads +244.51 ps
   * - SR-50
     - The specification kept only the first stages of the reset
       synchronizers off scan, but both stages that the pin clears are off
       chain, and a first-stage spare of release 1.3 became the first stage
       of the ``CREDIT_ERROR`` crossing in 1.3.1.
     - minor
     - The specification names all three kinds, and the chain table gives
       each of the 29 registers off the chains its reason. Its writer fails
       where the registers do not add up.
     - ``make scan-description``
   * - SR-51
     - Read with ``-floorplan_initialize``, the router's DEF reader skips
       ``SCANCHAINS``, so a missing instance passes, and a chain without
       ``+ PARTITION`` stops the reader.
     - minor
     - The read-back uses ``read_def -incremental``, every chain has a
       partition, and the clock, edge and length stand in the chain table.
     - ``make scan-description-bad-inputs``
   * - SR-52
     - The constraints' comments say that ``test_mode`` loads only the clock
       gates, though it also gates the 17 ``scan_out`` ports, and mention a
       bypass of the reset in test mode that the RTL does not have.
     - minor
     - Corrected in release 1.4. The chain table states both facts.
     - none; comments
   * - SR-53
     - The integration notes gave 10,211 scan flops, but there are 10,241
       since the spares of 1.3.
     - minor
     - Corrected.
     - ``make scan-description``
   * - SR-54
     - The infrastructure bench's stubs lacked ``port_rst_n`` on both paths
       and ``item_arrived`` on the dispatch path, so ``STUBS=1`` did not
       build, and the unit benches could not take the change's new port.
     - minor
     - The stubs carry every port of their units, a script compares the
       port lists, and the change's bench edits are a second patch
       (``eco/credit_error_unit.patch``) applied to a copy. From 1.4 the
       edits are in the tree.
     - ``make unit`` and ``make unit-bad-input`` in CI
   * - SR-55
     - The merge bench's vector array held 192 rows, but the vector file
       has 199, so its vector runs stopped at the read.
     - minor
     - The array takes 199 rows.
     - ``make unit``

New base of 1.4
---------------

Release 1.4 makes a new base from RTL that carries the change of 1.3.1. Its
work was reviewed as it went, and each fault below showed on a run or a
reading of one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SR-56
     - Synthesis with a weight on power used ``scan_en``, which the ``func``
       constraints hold at 0, as a constant input of a ``NAND2xp33``, so the
       logic would change whenever scan enable rose.
     - serious
     - No weight on power in synthesis. The scan enable tree stops the flow
       when ``scan_en`` drives anything but an ``SE`` pin or the test
       enable's AND.
     - the repair stage (``flow/scan_enable.tcl``); sign-off ``equiv`` and
       ``rtl``
   * - SR-57
     - Timing-driven placement buffered ``scan_en`` for ``func``, where it is
       held, so the scan enable tree found 36 loads and hung its leaves below
       placement's buffers.
     - serious
     - Placement leaves the net whole, and the tree script counts its loads.
     - the repair stage's log (10,245 loads); ``make test-timing``
   * - SR-58
     - With both clocks on one edge, ``scan_en`` as budgeted from
       ``ring_clk`` reaches ``SE`` pins of the core at FF under the 6.0 ps
       floor: 31 at 900 MHz (+3.15 ps) and 172 at 1 GHz (+0.49 ps).
     - minor
     - None: these are crossings under the constraints, and the test
       protocol pulses one clock per capture cycle, as the specification
       states.
     - ``make test-timing`` (capture table)
   * - SR-59
     - With the fractional-drive cells the 900 MHz layout needs 51.0% of the
       frozen core, and the utilization check failed a layout that needs less
       room than the outline gives.
     - minor
     - The check keeps the frozen core and the band's upper edge, and
       reports the lower figure; the specification says why.
     - ``make utilization`` and its bad inputs
   * - SR-60
     - The power reading of 1.3 found 1,419 registers clocked on every edge,
       where run 11 gave 6,405: five clock gates of the merge path stand open
       for the whole virus window, and run 11 counted their registers as
       clocked on every edge.
     - minor
     - The reading gives both counts.
     - ``make power-reading``
   * - SR-61
     - The first build of the 1.4 base took 31 spare groups and 502 cells,
       not the planned 28 and 454, because the second grid followed the
       balancer's registers, which moved with the new synthesis.
     - serious
     - The second grid covers the boxes of the spares' freeze, fixed in the
       settings, and the floorplan check holds the planned count.
     - ``make ci-floorplan``; ``make spares-bad-input``, with a list a group
       short
   * - SR-62
     - The merge unit bench's lint stopped on the gathered words, which three
       blocks now write, one behind each word's clock gate (Verilator's
       MULTIDRIVEN). Sign-off's design check and the top-level bench passed.
     - minor
     - The lint takes the several drivers as expected, with the reason in
       its Makefile; each block writes its own word.
     - ``make unit`` in CI

Compact part of 1.5
-------------------

Release 1.5 adds a compact part, the 900 MHz netlist of 1.4 in a shorter
outline, and closes two open items of 1.4. Each fault below showed on a run,
a probe or a reading of one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SR-63
     - The bump feed points of sign-off's power configuration stood in the
       file that every part includes, as numbers for the 164.7 um die. A
       compact part that kept that file would have fed its grid at bump rows
       5.94 um higher against its own north edge than any chip places them.
     - serious
     - One feed-point file per die, written by ``make bumps``. The compact
       part's rows hang from its north edge at the standard part's 32.35 um,
       because a chip keeps that edge on one line for either part.
     - compact sign-off ``ir``, 0.95% and 1.14% (run 16)
   * - SR-64
     - ``u_ring.credit_error_q`` built without its reset passed every run of
       the testbench. It differs only between the second and third core edges
       of a core reset, and a ``STATUS`` read sampled there shows it. The same
       held for ``item_error_q`` and ``row_error_q``.
     - minor
     - From release 1.7 the flags have no copies in the ring and cross in the
       status word (CR-3). The infrastructure bench reads ``STATUS`` after a
       core reset with each flag set.
     - ``make unit`` (``status_clear``, ``status_clear_item``,
       ``status_clear_row``), each seen failing in ``make unit-bad-input``
   * - SR-65
     - The first bad input of ``make base-check`` wrote a 0 over the first
       digit of the part's checksum, which left the 1 GHz grade's
       (``05a71f...``) unchanged, so the check passed on it.
     - minor
     - The bad input flips the first digit.
     - ``make base-check-bad-input`` for all three parts
   * - SR-66
     - The ``shift`` model read ``scan_en``'s cross-clock setup up to 139.6 ps
       (``ring_clk`` budget into core registers) and 54.3 ps (``core_clk``
       budget into the ring's) more optimistically than the netlist at SS at
       900 MHz. The crossings' bounds drop the capture latency that the
       model's arcs have already taken off, and no comparison row held these
       paths.
     - serious
     - The model constraints bound each path through ``scan_en``, shorter by
       the insertion worked out over its capturing registers, and a top
       restates them with its instance pin.
     - ``make handoff`` rows ``scan_en@ring_clk>core_clk`` and
       ``scan_en@core_clk>ring_clk``; ``make views-bad-clock-rows``

Wide-memory part of 1.6
-----------------------

Release 1.6 adds the wide-memory part, whose partial rows stand in four
256x256 SRAMs. Its plan (the specification's Wide-memory part) was reviewed
before the RTL changed, from the requirements and the plan alone, by working
cases through it: a read and a write-back on one macro in one cycle at both
lane counts, gaps on ``pr_valid`` and stalls from ``mo_ready`` in a cycle
model of the schedule over 30 random seeds at each lane count, a row that
follows a row of the same slot, a core reset in mid-row, BIST with a stuck
bit in either half, idle reads, the pin escape of one macro edge, and the
area, register and power figures. The schedule held in every case. WR-1 to
WR-6 were fixed in the plan before the RTL was written. WR-7 and WR-8 showed on
the first layouts, in the equivalence check and the clock-tree stage.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - WR-1
     - With the units of channel and macro in place of the pairs, the gap
       between units 1 and 2 is 8.6 um. The slot-state macro, placed by the
       other parts' rule at the middle of that gap, would cover the west
       4 um of channel 2 from y = 91 um and take 113 of its 770 vertical
       tracks, putting 80% of them under load against the plan's 68%.
     - serious
     - The slot-state macro stands with its east edge and halo west of
       channel 2, over the pinless east part of wide macro 1, and so does its
       own pin channel.
     - ``make MEMORY=wide place-check``; global route of run 17
   * - WR-2
     - The spare grid drops a point only on a macro or within 4 um of one. In
       the wide row, points at x = 160.43 um (y = 14.58, 41.58, 68.58 um) and
       (52.43, 68.58) um land in channels 2 and 0, among the data-input pins
       where the hold buffers go, and the part would have 32 groups.
     - minor
     - A point is also dropped when its group would land in a pin channel's
       blockage, and the floorplan check holds the part to 454 cells in 28
       groups.
     - ``make MEMORY=wide spares-bad-input``; floorplan check of run 17
   * - WR-3
     - The plan bounded a write-back at 17 cycles after the first read of
       its word and compared that with a row time. A gap of 40 cycles on
       ``pr_valid`` after the beat that holds the word's first element makes
       it 57 cycles or more. The conclusion holds, the argument did not.
     - minor
     - The plan argues by places in the pipeline. The next row for a slot
       trails by at least 128 / LANES - 7 places, so it reaches stage 2 only
       after the earlier write-back has passed stage 11 and its deferred cycle.
     - merge unit bench at ``LANES`` 4 and 2 with gaps, stalls and slot reuse
   * - WR-4
     - A write deferred in the cycle in which ``core_rst_n`` falls lands in
       the first cycle of the reset, since the synchronized reset reaches the
       store one edge later. The plan said that it was dropped.
     - minor
     - The plan says that it may land. Its word is complete and is never
       read, because the slot table starts empty.
     - ``+test=core_reset`` on the wide RTL
   * - WR-5
     - The wide ``BIST_FAIL`` table named lanes by macro, true only at
       ``LANES`` = 4.
     - minor
     - The table names the wide macros alone.
     - :doc:`interface`, Memory test
   * - WR-6
     - The trial synthesis figures gave 52,913 cells for the compact part's
       RTL, against 52,901 in the release, and put 96 um\ :sup:`2` down to
       selects of the gathered words, which are loaded through clock gates
       with no select.
     - minor
     - The 12 macros were counted among the cells, and the macros' LEF area
       was taken off a total that synthesis counts with their Liberty area.
       The plan gives standard cells alone, 10 um\ :sup:`2` more once the
       capture select of WR-7 was fixed, and the layout's own area is in the
       record of run 17.
     - synthesis and ``make MEMORY=wide utilization`` in run 17
   * - WR-7
     - At one macro a lane the store's captured macro index is a constant bit
       with no reset. Read as a variable, a start value of 1 selected the
       next lane's port, past the lane's own. The equivalence check ended
       undecided on the wide netlist, synthesis kept a select across lanes
       (57 um\ :sup:`2`), and global route found 104% under the read-data
       pins of each wide macro.
     - minor
     - The index is taken modulo the macros of a lane, so it is a constant
       and selects the lane's own port.
     - ``make MEMORY=wide place-equiv`` proves the wide netlist; global route
       of run 17
   * - WR-8
     - The registers that write a wide macro stand behind the gathered words'
       clock gates and are clocked about 20 ps before the free leaves, so
       every wide macro's inputs asked for 21 to 32 ps more lead. Wide macro 3
       sits on a deep branch whose five levels could not give it, the stage
       stopped, and with the lead that it reached the layout took 1,090 hold
       buffers against the floor of 900.
     - serious
     - A macro off its aim takes every buffered level up to the feeder and
       all are aimed again, and one still off keeps what it reached. The
       released parts meet every aim on the first pass.
     - run 17, 824 hold buffers; ``make base-check`` for the three released
       parts

Ring window, BIST start and status crossing of 1.7
--------------------------------------------------

Three faults of the RTL of every part broke rules of :doc:`interface`. CR-1 to
CR-3 give them with their fixes. The changed plan was then reviewed from the
requirements and the plan alone, by working cases through both clocks at every
phase: a ring or core reset at each point of a status exchange, two changes
close together, ``ring_clk`` stopped and restarted, power-up, scan shift, the
1 GHz grade, BIST frames during a core reset, after it and during a run, and
frames across a ring reset. No read showed a mix of two states and no
exchange stalled. CR-4 to CR-10 are what the review found, each fixed in the
plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - CR-1
     - After a ring reset the drop window masked words, not frames. A frame
       whose command word came at the 4th ring edge after the rise lost its
       command word alone, and its data word opened a new frame, so a data
       word that decoded as a write, apply or BIST frame acted.
     - serious
     - The ring frames every word, in reset or not, and the window stops only
       the execution and forwarding of a frame whose command word falls in
       it.
     - ``make unit`` (``ring_window``), ``+test=ring_reset``
   * - CR-2
     - A work item transferred at the core edge at which a BIST start reached
       the memory test was not counted, because the queue's port register
       shows a transfer one cycle late. The run's reset then cleared the item,
       and no tile for it ever left.
     - serious
     - The start request closes the work-item port for one cycle, and the
       memory test decides at the next edge, when the item is seen and
       refuses the run.
     - ``make unit`` (``bist_item``, 0 to 20 ns in 100 ps steps),
       ``+test=bist``
   * - CR-3
     - Each bit of ``STATUS`` and ``BIST_FAIL`` crossed to the ring through
       its own synchronizer, so a read could show done with the old pass, or
       busy beside the old done, for a ring cycle.
     - serious
     - The core holds both registers as one word and sends it by a toggle
       that the ring answers.
     - ``make unit`` (``status_word``, with a synchronizer model that delays
       each change by a random ring cycle)
   * - CR-4
     - A core reset and then a BIST frame, the order that the interface asks
       for, leaves the cleared word on its way when the start arrives. Busy
       then waits for the exchange, and a read 3 ring cycles after the
       frame still shows the cleared word. The same holds for every figure
       after an earlier change.
     - serious
     - :doc:`interface` gives 7 ring cycles for any event that follows a
       change of the word by less than 5 ring cycles.
     - worked case; the unit bench checks the figures without an earlier
       change
   * - CR-5
     - The plan did not say that the core ignores the apply and BIST toggles
       while ``ring_running`` is low, nor that their core side has no reset.
       Read as written, a ring reset that clears a toggle applies the reset
       values or starts a run, and a frame executed at the edge of a ring
       reset acts without its response.
     - serious
     - The specification states both. The RTL had them already, so a frame
       at a ring reset is lost whole.
     - ``+test=ring_reset``, ``make unit`` (ring resets)
   * - CR-6
     - The drop window and the release move by one edge when the reset pin
       rises within the setup time of a ring edge.
     - minor
     - :doc:`interface` counts cycles from the first edge that samples the
       pin high.
     - :doc:`interface`, Resets
   * - CR-7
     - A BIST frame that arrives during a run had no stated outcome.
     - minor
     - It is ignored, and ``STATUS`` does not change.
     - :doc:`interface`, Memory test
   * - CR-8
     - The plan gave 2 or 3 ring edges for the ring to take the word and
       about 5 ring cycles for an exchange. The structure gives the 3rd or
       4th edge and at most 3.5 ring cycles.
     - minor
     - Figures corrected.
     - :doc:`specification`, Clocks and modes
   * - CR-9
     - The plan did not say that framing has no reset. Framing reset with the
       ring would pair a run of frames wrongly after a fast release.
     - minor
     - The Resets table lists the ring input register and framing as not
       reset.
     - ``make unit`` (``ring_window``)
   * - CR-10
     - After scan a core reset alone leaves the shifted status word in the
       ring, because no exchange starts.
     - minor
     - :doc:`interface` asks for both resets together after a scan test.
     - :doc:`interface`, Resets
