13 Spare cells, release 1.3, and the change order of 1.3.1
===========================================================

Release 1.2 signs off both grades, but neither layout holds a spare cell, so a
late fix to a part whose base layers are made could only be a new mask set.
This run gives both grades a base with spare cells (release 1.3), traces the
1 GHz grade's clock skew and hold buffers on it, and then makes one change in
metal and vias alone (release 1.3.1). Pins, outline, macros and their places,
``LANES`` = 4, the modes, the clocks, the locked testbench and every floor of
1.2 are unchanged.

Spare cells
-----------

A new stage after global placement, ``flow/spares.tcl``, lays 28 groups of
spare gates, ties and flip-flops, as the specification's Spare cells section
derives them. Both grades take the same groups at the same points.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Where
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 56 each
     - two in every group
   * - ``BUFx2``, ``BUFx4``, ``AOI21x1``, ``OAI21x1``, ``XOR2x1``,
       ``XNOR2x1``, ``AO22x1``, ``TIEHIx1``, ``TIELOx1``
     - 28 each
     - one in every group
   * - ``SDFHx1`` on ``core_clk``
     - 28
     - one in each of 27 groups, one in the ring's group
   * - ``SDFHx1`` on ``ring_clk``
     - 2
     - the ring's group
   * - ``DFFHQNx1``, first stages
     - 2 on ``ring_clk``, 2 on ``core_clk``
     - the ring's group
   * - All
     - 454 cells, 51.7 um2
     - 0.8% of the instances, 0.6% of the cell area

.. image:: ../doc/images/spares.png
   :width: 600
   :alt: spare groups over the floorplan of the 900 MHz part

The floorplan check reads the stage's list and passes when every spare stands
with its master, its data inputs are on a tie cell, its outputs drive no load
but a scan input, and each spare flip-flop is clocked from its clock's port
(``make place-check``). ``make spares-bad-input`` shows it failing on a list
that names a scan-out gate and a first-stage spare under the wrong clock. The
same items pass on both grades' final DEFs, so no later stage sized, moved or
removed a spare.

The first build of the 900 MHz part with spares (run 13a) passed every
sign-off check but the record of 1.2's figures, at +102.7 ps of setup and
+8.07 ps of hold, with 51 um2 more cells.

Port budgets' reference (R4)
----------------------------

``flow/port_reference.tcl`` now serves both grades, since the 900 MHz layout
changes with the spares anyway. The router reads the port ends of the 900 MHz
part at most 0.16 ps more optimistically than sign-off (0.35 ps in 1.2).

Clock skew and hold buffers (R5)
--------------------------------

The trace timed both grades' bases with spares from their final DEFs and
sign-off's parasitics, and the layouts of 1.2 the same way, which gave back
1.2's 23.0 and 37.9 ps.

* The 20 latest flops of the 1 GHz base all lay below one tree net,
  ``clknet_leaf_3_clk_feeder5666``, which carried six SRAM lead buffers. Each
  lead buffer sits by its SRAM, so the net also drove the buffer's input and
  the long wire to it. With those wires and pins taken out of the parasitics,
  the skew fell from 26.3 to 13.8 ps at 1 GHz and from 27.8 to 26.0 ps at
  900 MHz. The flow's step that restores such branches can only size the net's
  driver, which was already the largest buffer.
* The rest of the skew lies between leaves at different depths: level-9 leaves
  arrive 8.8 ps after level-8 leaves in the 900 MHz tree. Placement sets
  none of it, since the flops of one leaf spread by 5 ps at most.
* The 1 GHz grade's extra hold cells sat at the SRAM inputs, 411 against 89
  on the 900 MHz base. There the SRAM clock arrived 13 ps later (median)
  against the registers that write it (``u_store.buffer_data``), and
  ``gen_row[4]`` to ``gen_row[7]`` lagged by 12 to 20 ps at FF. The margins
  are the same in both grades, and the cells on the 24 worst SRAM write paths
  are alike, so neither faster logic nor margins explain it.

The fix is in the tree's build (``flow/cts.tcl``). Each SRAM's lead buffer is
now fed through a ``BUFx4f`` tap beside the driver of the net that it hangs on,
so the wire no longer loads the tree, and the lead aim moves the tap between
levels. The leaf's own net and the weak ``BUFx2`` and ``BUFx3`` joined the
choices, because with the tap one 1 GHz macro still came 22 ps early from
every level above its leaf.

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz, 1.2
     - 900 MHz, spares
     - 900 MHz, 1.3
     - 1 GHz, 1.2
     - 1 GHz, spares
     - 1 GHz, 1.3
   * - Skew at SS over flops
     - 23.0 ps
     - 27.8 ps
     - 19.4 ps
     - 37.9 ps
     - 26.3 ps
     - 21.3 ps
   * - Insertion at SS
     - 277.8 ps
     - 275.3 ps
     - 275.9 ps
     - 277.6 ps
     - 268.7 ps
     - 281.3 ps
   * - Hold buffers
     - 554
     - 659
     - 484
     - 851
     - 938
     - 656

Skew and insertion are ``make clock-report``'s. "Spares" is the base with
spares on 1.2's tree. Its hold cells count those that the setup pass put in
too, and 1.2's and 1.3's are the finish stage's count.

Release 1.3
-----------

Each grade's record run of sign-off gave SIGNOFF PASS on 28 checks, and the
project's own checks passed (clock report, utilization, SLVT share, every
register clocked, scan flush through 17 chains, four-state reset, IR map, the
router's timing against sign-off's, power groups).

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz
     - 1 GHz
   * - Setup at SS, ``func``
     - +120.2 ps (floor +55.6)
     - +90.7 ps (floor +50.0)
   * - Hold at FF, both modes
     - +8.05 ps (floor +6.0)
     - +8.05 ps
   * - Clock at SS (sign-off)
     - 276.0 ps insertion, 19.5 ps skew
     - 281.4 ps insertion, 21.4 ps skew
   * - Port registers from their mean
     - 10.9 of 55.6 ps
     - 12.8 of 50.0 ps
   * - Standard-cell area
     - 8,924.9 um2, 52.8%
     - 9,065.1 um2, 53.2%
   * - SLVT
     - 5.9%
     - 11.7%
   * - IR at the virus run's power, VDD and VSS
     - 0.93% and 1.15% at 58.5 mW
     - 1.03% and 1.28% at 65.2 mW
   * - Standard cells and clock tree in the virus window
     - 25.00 mW
     - 28.19 mW
   * - The router's ports against sign-off's
     - at most 0.16 ps more slack
     - at most 0.07 ps more slack
   * - Base DEF, sha256
     - ``badff08fc1172de8ee357ae2d61a170d9e1f52bedfa8c9f13c98b9d77ae72e67``
     - ``e08bfc3a2fdd79d5f7ae46a2ef00a766f11fa338324e8013ce8535923aa473dd``

The standard-cell area holds the 51.7 um2 of spares. Without them the 900 MHz
part's logic takes 8,873.2 um2, against 8,873.5 in 1.1, and the area aim's row
in ``signoff/pending`` now counts the two apart.

``make wide-wires-case`` was run again on the 900 MHz base, and the tool fault
stands: the feeder's two nets come to 300 and 336 ohm by hand as drawn and
extract to 899 and 953 ohm, within 1% of a copy drawn at the least width.

Not checked in this run: the SRAM views are still typical only, and the deck
still samples 92 of 459 windows.

The change order (release 1.3.1)
--------------------------------

The change sets a sticky ``CREDIT_ERROR`` in ``STATUS[6]`` when a credit pulse
comes on a slot with no tile outstanding, outside the cycle of a transfer to
that slot, and makes ``VERSION`` read 0x0101. It was reviewed before any RTL
(design review, SR-33 to SR-40). The base's sources stay as released in 1.3.
``eco/credit_error.patch`` changes a copy of the RTL, interface,
specification, model and testbench, which ``make change-source`` writes to
``build/change/src``. The copy's testbench puts the new checks into the runs
that drive credits and read ``STATUS`` (``stalls``, ``core_reset``, ``bist``,
``bist_fault``, and ``ring`` for ``VERSION``), keeps its twelve runs and lists
each changed check in its README. It passes all twelve runs on the changed RTL
and fails six of them on the base's. On the copy, coverage is 1,099 of 1,099
lines and 579 of 579 branches, and the one mutant drawn in the new logic (the
flag's reset value) is caught by ``dispatch``.

The metal patch
~~~~~~~~~~~~~~~

``eco/credit_error_gates.tcl`` is the change as a netlist of spare gates and
flip-flops, written against the base's registers by name. A credit pulse
counts as stray when its slot's ``sent`` count is zero and the count's next
low bit, which is the transfer in that cycle, is zero too. The ring's read
terms for ``STATUS[6]`` and ``VERSION[0]`` decode the command register and
are qualified by the ring reset's synchronizer, as the existing terms are.
``flow/change_route.tcl`` loads the base's routed database, starts
incremental routing, and sources ``flow/change_connect.tcl``, which takes each
entry's spare nearest to its other ends (three passes), frees its inputs from
the tie net and wires it. It then takes up the wires of every net whose pins
changed, and routes them on M2 to M7. No cell is made, removed, sized or
moved, and fill stays. The router made the patch on both grades, with no
design rule marker, so no open tool stood in.

.. list-table::
   :header-rows: 1

   * - Spares
     - 900 MHz
     - 1 GHz
   * - Used, by type
     - 23 ``NAND2x1``, 26 ``NOR2x1``, 8 ``OAI21x1`` and 11 ``AOI21x1`` (as
       NAND and NOR), 6 ``INVx1``, 1 ``XNOR2x1``, 3 ``SDFHx1``, 1
       ``DFFHQNx1``: 79
     - the same types and counts
   * - Used, by region
     - balancer 28, work queue 26, ring 11, lanes' west end 9, causal
       generator 5, in 13 groups
     - balancer 30, work queue 25, ring 12, lanes' west end 8, causal
       generator 4, in 13 groups
   * - Left, by type
     - 375: 33 ``NAND2x1``, 30 ``NOR2x1``, 50 ``INVx1``, 20 ``OAI21x1``, 17
       ``AOI21x1``, 28 each of ``BUFx2``, ``BUFx4``, ``XOR2x1``, ``AO22x1``,
       ``TIEHIx1`` and ``TIELOx1``, 27 ``XNOR2x1``, 27 ``SDFHx1``, 3
       ``DFFHQNx1``
     - the same
   * - Left, by region
     - lanes, store, scalar and merge 247, balancer 68, work queue 38,
       causal generator 11, ring 11
     - lanes, store, scalar and merge 248, balancer 66, work queue 39,
       causal generator 12, ring 10

.. image:: ../doc/images/change/spares.png
   :width: 600
   :alt: spares of the 900 MHz part, those that the change uses in red

.. list-table::
   :header-rows: 1

   * - Patch
     - 900 MHz
     - 1 GHz
   * - Nets made
     - 76, every one named ``change_*`` or a spare flop's scan output
     - 76
   * - Nets rewired, the patch's own
     - 80: the tie nets of the used groups, the register outputs that the
       patch reads, the two ``ring_out_data`` data nets and the scan nets of
       the three used scan spares
     - 80
   * - Nets rewired beside the patch's own
     - 3 (``_009270_``, ``_009983_``, ``net2637``), each moved by the
       detailed router where a patch wire crosses its path
     - 1 (``_039030_``), next to ``change_version_0_out_n``
   * - Wire added
     - 2,317 um on M2 to M7
     - 2,294 um
   * - Router's markers
     - 0
     - 0
   * - Worst path through the spares, setup at SS
     - +290.3 ps, ``u_core_reset.third_stage`` to the flag
       (``spare_01_scan``)
     - +258.9 ps, ``g_slot[6].sent[1]`` to the flag (``spare_01_scan``)
   * - Worst hold through the spares at FF
     - +17.6 ps, into the synchronizer's second stage (``spare_ring_scan_0``)
     - +19.0 ps, the same end

``scripts/change_paths.tcl`` (``make change-paths``) times every path through
the change's spares, and fails where a used spare carries no path. On the
base, where the same spares are still tied, it fails on 76 of their 79
outputs (``make change-paths-bad-input``). ``scripts/rerouted_nets.py``
compares each net's wiring between the base's DEF and the patched one and
names, for a net outside the patch, the patch wires nearest to it.

Sign-off of 1.3.1
~~~~~~~~~~~~~~~~~

Each grade's change configuration names the copy's design file, the copy's
resynthesized netlist and the patched layout, and freezes the base of 1.3:
its cells, ports, pin shapes, pin order, outline and clock tree, and every
shape on M8, M9 and the vias to them.

Each grade's record run of its change configuration gave SIGNOFF PASS on 29
checks, ``frozen`` among them, and the project's own checks passed on the
patched layouts (clock report, utilization, SLVT share, every register
clocked, scan flush, four-state reset, IR map, the router's timing against
sign-off's, power groups, and the paths through the spares).

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz, 1.3
     - 900 MHz, 1.3.1
     - 1 GHz, 1.3
     - 1 GHz, 1.3.1
   * - ``frozen``: cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
     - 
     - 0, 0, 0, 0
   * - ``equiv`` and ``rtl`` against the copy
     - 
     - pass
     - 
     - pass
   * - Setup at SS
     - +120.2 ps
     - +120.0 ps
     - +90.7 ps
     - +82.3 ps
   * - Hold at FF
     - +8.05 ps
     - +8.06 ps
     - +8.05 ps
     - +8.03 ps
   * - Skew and insertion at SS (sign-off)
     - 19.5 and 276.0 ps
     - 19.6 and 276.0 ps
     - 21.4 and 281.4 ps
     - 21.4 and 281.4 ps
   * - Port registers from their mean
     - 10.9 ps
     - 11.0 ps
     - 12.8 ps
     - 12.8 ps
   * - IR, VDD and VSS
     - 0.93% and 1.15%
     - 0.93% and 1.15%
     - 1.03% and 1.28%
     - 1.03% and 1.28%
   * - Power in the virus window
     - 58.47 mW
     - 58.47 mW
     - 65.21 mW
     - 65.22 mW
   * - Standard-cell area, SLVT
     - 8,924.9 um2, 5.9%
     - the same cells
     - 9,065.1 um2, 11.7%
     - the same cells

At 1 GHz the worst setup end moved to ``g_slot[7].sent[2]`` into
``g_slot[7].load[15]``, whose source now also drives a spare gate of the
change, and lost 8.4 ps against 1.3. It stays 32.3 ps over the floor, so no
spare buffer was needed. Hold closed without one too. The change took its
single attempt: the first patch met every floor in both grades.

.. image:: ../doc/images/change/layout.png
   :width: 600
   :alt: the 900 MHz part of release 1.3.1, the change's spare cells marked

What was not checked: the change's testbench runs on the RTL copy and, in
sign-off's ``gatesim``, on the patched netlist, but the project's own unit
benches in ``tests/unit`` were not updated for the new port (their stub of
the dispatch path already lacked two ports). A probe of the copy's testbench
found that ``credit_error_q`` built without its reset still passes every run,
as ``item_error_q`` and ``row_error_q`` would. It only delays the clear by one
core cycle while the reset is held, which no interface rule pins. Run 14
brings the unit benches to the change's port for release 1.3.2.

Releases
~~~~~~~~

Each release was checked out clean beside the lock, with ``build`` linked to
an empty folder, and built with ``make signoff SIGNOFF_ARGS=--release`` and
``make handoff`` for both grades.

* 1.3 (``0fbc6a7``): both bases came out with the DEFs recorded above, and
  their figures equal the records to the CSV's digits. The 1 GHz grade gave
  SIGNOFF PASS on 29 checks with the lock. The 900 MHz run stood in a folder
  away from the lock and gave 28 with the lock not applicable, so
  ``--release`` was run again in the project's checkout, whose base sources
  equal 1.3's, and gave 29. Both hand-off packages passed their comparison.
* 1.3.1 (``b597187``): ``make signoff`` rebuilt each base to the DEF of 1.3,
  passed the checksum, and made the patch to the DEF of the record
  (``b8b0d70f...`` at 900 MHz). Sign-off of each change configuration gave
  SIGNOFF PASS on 30 checks with the lock, and the project's own checks
  passed.
* Release 1.2 still builds from ``f0dac3d`` to run 11's DEF (``53cdeba4...``)
  and run 12's (``ac43ff98...``).
