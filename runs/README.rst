Runs
====

Each row is one run of the flow that decided something. Slack is in ps at the
corner named, area is the standard-cell area with taps (macros add
13,236 um2, or 13,172 um2 in the wide-memory part), and DRC counts the router's markers unless the row says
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
   * - 14 release 1.3.2
     - the 1.3.1 layouts rebuilt to the same DEFs; ``shift`` models, scan
       DEF and interface page in the package, compared and read back
     - +82.3 at 1 GHz, +120.0 at 900 MHz (sign-off)
     - 0
     - +8.0 and +8.1 (sign-off)
     - 0
     - 0
     - 9,065 and 8,925
   * - 15 release 1.4
     - a new base in both grades: the change of 1.3.1 in the RTL, a scan
       enable tree, fractional-drive cells and gates on the gathered words
     - +80.0 at 1 GHz, +96.6 at 900 MHz (sign-off)
     - 0
     - +8.09 and +7.52 (sign-off)
     - 0
     - 0
     - 8,395 and 8,173
   * - 16 release 1.5
     - the compact part, 262.4 x 158.76 um, GDS and sign-off on the first
       attempt; ``scan_en``'s cross-clock paths bounded in the ``shift``
       model
     - +94.7 (sign-off)
     - 0
     - +8.04 (sign-off)
     - 0
     - 0
     - 8,165
   * - 17a wide-memory part, first layout
     - the wide part, GDS and sign-off but the record; a capture select
       across lanes, equivalence undecided
     - +102.9 (sign-off)
     - 0
     - +8.05 (sign-off)
     - 0 (104% at the read-data pins)
     - 0
     - 8,376
   * - 17 release 1.6
     - the wide part after the capture fix and the deeper clock leads, GDS
       and SIGNOFF PASS; 824 hold buffers
     - +100.9 (sign-off)
     - 0
     - +7.50 (sign-off)
     - 0
     - 0
     - 8,205
   * - 18 release 1.7
     - all four parts again from the RTL with the ring window, BIST start
       and ``STATUS`` word mended, GDS and SIGNOFF PASS for each
     - +109.2 at 900 MHz, +85.4 at 1 GHz, +112.7 compact, +98.5 wide
       (sign-off)
     - 0
     - +8.06, +8.05, +8.05, +7.97 (sign-off)
     - 0
     - 0
     - 8,246, 8,399, 8,226, 8,201
   * - 19 release 1.8
     - all four parts again from the RTL with clock gates on five register
       groups, GDS and SIGNOFF PASS for each
     - +115.1 at 900 MHz, +100.2 at 1 GHz, +115.5 compact, +108.4 wide
       (sign-off)
     - 0
     - +8.08, +8.06, +8.08, +8.09 (sign-off)
     - 0
     - 0
     - 8,251, 8,418, 8,228, 8,254
   * - 20 release 1.9
     - the 1 GHz, compact and wide-memory parts again from the ECO, which
       leads SRAMs whose inputs miss hold on the routed wires; GDS and
       SIGNOFF PASS for each; 596 hold buffers in the wide-memory part
     - +100.2 at 1 GHz, +115.5 compact, +108.4 wide (sign-off)
     - 0
     - +8.06, +8.08, +8.14 (sign-off)
     - 0
     - 0
     - 8,417, 8,228, 8,228

Releases
--------

Each release was checked out clean beside the specification's limits, with
``build`` linked to an empty folder, and built with ``make signoff`` and
``make handoff``. The ``VERSION`` register reads 0x0100 up to release 1.3,
whose register map is that of 1.0, and 0x0101 from release 1.3.1.

.. list-table::
   :header-rows: 1

   * - Version
     - Commit
     - ``VERSION``
     - Sign-off run
     - What changed
     - Open items
   * - 1.0
     - ``ccf1981``
     - 0x0100
     - run 08: ``make signoff`` from a clean checkout, SIGNOFF PASS on 28
       checks; ``--release`` in the project's checkout, SIGNOFF PASS on 29
     - first signed-off tile
     - typical-only SRAM views, 92 of 459 DRC windows, two unobservable
       mutants, the bench at ``LANES`` = 4 only; Liberty models 20 to 41 ps
       optimistic at the ports; written SDC 2.5 ps off in hold at FF
   * - 1.0.1
     - ``d39c292``
     - 0x0100
     - run 09: ``make signoff`` and ``make handoff`` from a clean checkout,
       SIGNOFF PASS on 28 checks, figures equal to run 08's; ``--release`` in
       the project's checkout, SIGNOFF PASS on 29
     - hand-off views: constraints for each mode and corner, model
       constraints, every port compared with the source constraints, and the
       build's prerequisites checked first; the layout is unchanged
     - as 1.0, without the model and SDC faults; ``shift`` constraints that
       leave the gated registers unclocked in a stock timer;
       ``report_slack`` 17 to 35 ps optimistic on five outputs
   * - 1.0.2
     - ``bd66169``
     - 0x0100
     - run 10: ``signoff run --record``, then ``make signoff`` and
       ``make handoff`` from a clean checkout, SIGNOFF PASS on 28 checks,
       figures equal to the record's; ``--release`` in the project's
       checkout, SIGNOFF PASS on 29
     - ``shift`` constraints hold scan enable at the scan flops, so every
       register is timed through its gate; the layout repairs ``shift`` as
       well as ``func``; chains stitched branch by branch of the clock;
       setup repaired towards 100 ps; the view comparison reads each port's
       worst path; ``make clocked-registers`` in ``make signoff``
     - the list above
   * - 1.1
     - ``4a8ad48``
     - 0x0100
     - run 11: ``signoff run --record``, then ``make signoff`` and
       ``make handoff`` from a clean checkout, SIGNOFF PASS on 28 checks,
       figures equal to the record's; ``--release`` in the project's
       checkout, SIGNOFF PASS on 29
     - the router times and extracts as sign-off does, and the comparison
       runs in ``make signoff``; margins derived from the floors; each SRAM's
       clock lead from its paths; ``shift`` repaired in an ECO session of its
       own; power weighted in placement and repair; 554 hold buffers,
       8,873.5 um2
     - the list above; the power and area aims
   * - 1.2
     - ``f0dac3d``
     - 0x0100
     - run 12: ``signoff run --record`` for each grade; ``make signoff`` and
       ``make handoff`` of the 1 GHz grade from a clean checkout, SIGNOFF
       PASS on 28 checks, figures and DEF equal to the record's; the 900 MHz
       part's flow gives run 11's DEF to the byte; ``--release`` in the
       project's checkout for each grade, SIGNOFF PASS on 29
     - a 1 GHz grade of the same RTL (``GRADE=1000``) with its own margins,
       build folder and sign-off configuration; each grade's floors are goals
       of its configuration; the grade's layout sessions pick the port
       budgets' reference over both corners; the router's own settings reach
       its sessions alone; the wide-wires case works the feeder out by hand
     - the list above; the power and area aims of the 900 MHz part
   * - 1.3
     - ``0fbc6a7``
     - 0x0100
     - run 13: ``signoff run --record`` for each grade; ``make signoff``
       with ``SIGNOFF_ARGS=--release`` and ``make handoff`` of both grades
       from a clean checkout, figures and DEFs equal to the record's;
       SIGNOFF PASS on 29 checks with the lock for the 1 GHz grade; for the
       900 MHz part the clean checkout stood away from the lock (28 checks),
       and ``--release`` in the project's checkout, whose base sources equal
       1.3's, gave SIGNOFF PASS on 29; release 1.2 still builds from
       ``f0dac3d`` to the DEFs of runs 11 and 12
     - 454 spare cells in 28 groups on both grades, the spare flip-flops on
       their clocks' trees and chains; each SRAM's clock fed through a tap
       buffer, which took the 1 GHz skew from 37.9 to 21.4 ps and its hold
       buffers from 851 to 656; both grades pick the port budgets' reference
       over both corners
     - the list above; the power and area aims of the 900 MHz part
   * - 1.3.1
     - ``b597187``
     - 0x0101
     - run 13: ``signoff run --record`` of each grade's change
       configuration, SIGNOFF PASS on 29 checks; ``make signoff`` with
       ``SIGNOFF_ARGS=--release`` and ``make handoff`` of both grades from a
       clean checkout beside the lock, which rebuilt each base to the DEF of
       1.3 and the patch to the recorded DEF, SIGNOFF PASS on 30 checks with
       figures equal to the record's
     - ``CREDIT_ERROR`` in ``STATUS[6]`` and ``VERSION`` 0x0101, made in metal
       and vias alone from 79 spares on the base of 1.3
     - as 1.3
   * - 1.3.2
     - ``596816c``
     - 0x0101
     - run 14: ``make signoff`` with ``SIGNOFF_ARGS=--release`` and
       ``make handoff`` of both grades from a clean checkout beside the
       lock, which rebuilt each base to the DEF of 1.3 and the patch to the
       DEF of 1.3.1, SIGNOFF PASS on 30 checks with figures equal to run
       13's; release 1.3.1 rebuilt from ``b597187`` and 1.2 from
       ``f0dac3d`` to their DEFs
     - views only, on the layers of 1.3.1: a ``shift`` timing model and its
       constraints at each corner, the scan chains as a scan DEF and a chain
       table, and the 1.3.1 interface page in the package; the unit benches
       brought to the change
     - as 1.3; ``scan_en`` into the ``SE`` pins untimed in both modes
   * - 1.4
     - ``d2f2d03``
     - 0x0101
     - run 15: ``make signoff`` with ``SIGNOFF_ARGS=--release`` and ``make
       handoff`` of both grades from a clean checkout beside the lock,
       SIGNOFF PASS on 29 checks with figures equal to the record's, make
       handoff passed; release 1.3.2 rebuilt from ``596816c`` and 1.2 from
       ``f0dac3d`` to their DEFs
     - a new base: the change of 1.3.1 in the RTL, ``scan_en`` timed in
       ``shift`` through a tree of equal depth, the fractional-drive cells in
       synthesis and a clock gate on each gathered word; pins, outline,
       macros and power grid as 1.3
     - the extraction row; capture pulses one clock at a time; the 900 MHz
       part's power aim
   * - 1.5
     - ``dc5b724``
     - 0x0101
     - run 16: ``signoff run --record`` of the compact part; from clean
       checkouts beside the lock, ``make signoff`` of the compact part with
       ``SIGNOFF_ARGS=--release``, SIGNOFF PASS on 29 checks with figures
       equal to the record's, and ``make handoff`` of all three parts, which
       passed; every DEF equal to ``eco/base.sha256``
     - the compact part (``OUTLINE=compact``), the 900 MHz netlist in a die
       sized at 53% for it, beside the unchanged 1.4 parts; ``scan_en``'s
       cross-clock paths bounded in the ``shift`` model's constraints and
       compared in rows of their own in every package; the error flags read in
       a core reset's first cycle
     - the extraction row; capture pulses one clock at a time; the 900 MHz
       part's power aim
   * - 1.6
     - ``e6c59e4``
     - 0x0101
     - run 17: ``signoff run --record`` of the wide-memory part; from clean
       checkouts beside the lock, ``make signoff`` of the wide part with
       ``SIGNOFF_ARGS=--release``, SIGNOFF PASS on 29 checks with its 30
       figures equal to the record's, and its ``make handoff``, which passed
       with the record's model figures; ``signoff run --only timing`` of the
       three released parts, figures equal to their records; every DEF of
       the four parts equal to ``eco/base.sha256``
     - the wide-memory part (``MEMORY=wide``), the partial rows in four
       256x256 SRAMs in the compact outline, beside the unchanged parts of
       1.4 and 1.5; macros found by query in the constraints and scripts;
       clock leads reached above five levels of the tree
     - the extraction row; capture pulses one clock at a time; the 900 MHz
       part's power aim
   * - 1.7
     - ``4bbcfa8``
     - 0x0101
     - run 18: ``make signoff SIGNOFF_ARGS=--record`` of each part; then
       ``signoff run --release`` of each part on the recorded layouts,
       SIGNOFF PASS on 29 checks with every recorded figure equal; ``make
       handoff`` of each part, which passed; ``make final`` of each part from
       a clean checkout beside the lock, every DEF equal to
       ``eco/base.sha256``
     - three faults of the RTL mended (the ring-reset window drops whole
       frames, a work item at a BIST start refuses the run, ``STATUS`` and
       ``BIST_FAIL`` cross as one word), every part laid out again;
       ``scan_out`` checked low in functional mode; the interface and
       specification corrected
     - the extraction row; capture pulses one clock at a time; the 900 MHz
       part's power aim, which the compact part now misses too
   * - 1.8
     - ``0a62580``
     - 0x0101
     - run 19: ``make signoff SIGNOFF_ARGS=--record`` of each part; then
       ``signoff run --release`` of each part on the recorded layouts,
       SIGNOFF PASS on 29 checks with every recorded figure equal; ``make
       handoff`` of each part, which passed; ``make final`` of each part from
       a clean checkout beside the lock, every DEF equal to
       ``eco/base.sha256``
     - clock gates on the merge path's once-a-row groups, the partial
       store's slot-state words and the core's status word, every part laid
       out again; the power aim met in the 900 MHz, compact and wide-memory
       parts; the unit benches side by
       side in CI
     - the extraction row; capture pulses one clock at a time; the
       wide-memory part's hold buffers over the aim
   * - 1.9
     - ``6fc435d``
     - 0x0101
     - run 20: ``make signoff SIGNOFF_ARGS=--record`` of the 1 GHz, compact
       and wide-memory parts; then ``signoff run --release`` of each on the
       recorded layout, SIGNOFF PASS on 29 checks with every recorded figure
       equal; ``make handoff`` of each, which passed; ``make final`` of all
       four parts from a clean checkout beside the lock, every DEF equal to
       ``eco/base.sha256``; the 900 MHz part's layout and records are those
       of run 19
     - the ECO sets each SRAM's clock lead again on the routed wires where
       its inputs miss hold, so the wide-memory part takes 596 hold buffers
       in place of 1,034; three parts laid out again from the ECO
     - the extraction row; capture pulses one clock at a time

Release 1.4 (run 15) carries the change of 1.3.1 in its RTL, so ``VERSION``
reads 0x0101 and the register map is that of 1.3.1. Its pins, pin order,
outline, macro placement and power grid are those of 1.3, so a chip's
floorplan needs no change. ``scan_en`` is timed in ``shift`` against both
clocks at every ``SE`` pin and clock gate test enable, and reaches them
through a tree of equal depth, so hold there is over +110 ps at FF in both
grades with no buffer at any pin. Synthesis maps to the kit's fractional-drive
cells, and each of the merge path's gathered words has its own clock gate. The
900 MHz part's standard cells and clock tree take 22.41 mW in the virus
window, down from 25.00 mW in 1.3.1 but 0.01 mW over the aim of 22.4 mW, and
its logic takes 8,121.4 um2, under the aim of 8,500 um2. The layout then needs
51.0% of the frozen core, which ``make utilization`` reports and does not
fail. The spares stand as planned in both grades, 454 cells in 28 groups on
their trees and chains. The models bound each reset into its synchronizers as
the netlist does, and the ``shift`` model's ``scan_en`` checks are compared
per clock.

Release 1.4 removed the change order's files, so a clean checkout of a commit
from 1.4 on builds the new base, and ``eco/base.sha256`` holds its DEFs.
Releases 1.3.1 and 1.3.2 build from their own commits.

Release 1.7 (run 18) mends three faults of the RTL, so every part is a new
layout from the same floorplans, pins and scripts, and ``eco/base.sha256``
holds the four new DEFs. The DEFs of 1.4, 1.5 and 1.6 rebuild from a clean
checkout of ``e6c59e4``, whose ``make base-check`` holds their checksums.

Release 1.8 (run 19) gates five register groups in the RTL, so every part is
again a new layout from the same floorplans, pins and scripts, and
``eco/base.sha256`` holds the four new DEFs. The DEFs of 1.7 rebuild from a
clean checkout of ``4bbcfa8``.

Release 1.9 (run 20) leads SRAMs again in the ECO, so the 1 GHz, compact and
wide-memory parts are new layouts from the ECO on, and the 900 MHz part keeps
the layout of 1.8. ``eco/base.sha256`` holds the four DEFs, and those of 1.8
rebuild from a clean checkout of ``0a62580``.

Commits after 1.3 add the change order's files beside the base's (``eco/``,
``flow/change_*.tcl``, ``tools/change.mk``, the change configurations and
scripts) and change no file that the base builds from, so each grade's base
rebuilds to the DEF that 1.3 recorded. Commits after a release's commit
change only records, documents, comments and the smallest cases in
``tests/cases``. Commits after 1.3.1 change the views stage, the hand-off
scripts, the documents and the unit benches, and no input of a stage that
builds the base or the patch.

Sign-off's session clocks registers behind a clock gate whose enable it holds,
because its copies of the sequential libraries drop the condition on the
gates' arcs. A stock timer passes no clock edge through such a gate. Releases
1.0 and 1.0.1 held scan enable at its port in ``shift`` mode, so their
signed-off figures cover the gated registers, but a stock timer reading their
written constraints leaves 8,851 registers unchecked. ``make
clocked-registers`` checks for this.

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
   14-views-and-test
   15-new-base
   16-compact-part
   17-wide-memory-part
   18-ring-bist-status
   19-gated-groups
   20-routed-leads
