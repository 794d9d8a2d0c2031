17 A wide-memory part, release 1.6
===================================

This run builds the wide-memory part, the compact part with its partial rows
in four ``fakeram7_256x256`` macros instead of eight ``fakeram_256x128``, and
releases it beside the three parts of 1.4 and 1.5 as 1.6. ``MEMORY=wide``
builds it under ``build/wide`` from a netlist of its own, with the define
``CANOPUS_WIDE_MEMORY``, and ``signoff/canopus_ats_wide.toml`` signs it off.
Pins, register map, ``VERSION``, budgets, test protocol, die and clock are the
compact part's.

Store and review
----------------

The specification (Wide-memory part) gives the organization. Lane i owns wide
macro i at ``LANES`` = 4, and half h of a wide word holds the lane's word
2v + h, so half h of wide macro j holds what 256x128 macro 2j + h holds in the
other parts. Each lane gathers seven merged elements and writes a whole
256-bit word with the eighth, a write that meets a read on its macro goes on
the next cycle from a buffer that keeps only the eighth element, and each wide
word is read twice so that the read registers stay at two words a lane. In
steady flow every write-back meets a read. The merge unit bench counts the
deferred writes and requires some: 1,587 of 5,155 write-backs at ``LANES`` = 4
and 3,317 of 10,256 at ``LANES`` = 2, over 2,000 rows with gaps, stalls, slot
reuse and a reset, every row checked to the bit.

On the wide RTL all twelve runs of the top-level testbench pass, and its
``bist_fault`` run expects 0x0FF0 from a stuck bit in each half of every wide
macro. The infrastructure unit bench shows each half alone (0x0550 and
0x0AA0) and fails on a copy whose BIST compares only the low halves. Sign-off's
mutants on the wide RTL passed both bars. Three survive, and no pin can show
any of them: the applied idle-read bit and the header sum's enable, which
survive in the other parts too, and the reset term of the seventh gathered
word's clock gate, whose registers have no reset and are always written before
a write-back reads them. Coverage passed.

The plan was reviewed before the RTL changed (WR-1 to WR-6 in the design
review). The schedule held in every case. The fixes moved the slot-state macro
out of channel 2, dropped spare points in pin channels, and corrected the
plan's wording and synthesis figures. The first layouts found two more faults,
WR-7 and WR-8 below.

Without the define the RTL synthesizes to the released netlist to the byte,
and ``make base-check`` gave the recorded DEF of all three released parts from
this run's scripts, after the constraints, the flow settings and the checks
had been changed to find the macros by query. The derate of the constraints
now takes the library cells of the design's memory instances, so the same
text derates the wide macros, and sign-off's constraint checks fail on the
wide part with the old fixed list.

Synthesis of the wide RTL gave 52,990 standard cells and 10,367 registers
against the compact part's 52,901 and 10,240, and 6,903.1 against
6,893.0 um\ :sup:`2` of standard cells.

Floorplan
---------

.. list-table:: Macro places, lower-left corner in um
   :header-rows: 1

   * - Macro
     - Master
     - Orientation
     - Place
   * - ``u_queue_ram_low``, ``u_queue_ram_high``
     - ``fakeram_256x64``
     - MY, R0
     - (3.080, 3.120), (31.800, 3.120), as in the compact part
   * - ``u_tile_ram``
     - ``fakeregfile_64x64``
     - MY
     - (11.440, 49.104), as in the compact part
   * - ``gen_row[0]`` to ``[3]``
     - ``fakeram7_256x256``
     - R0, pins west
     - x = 64.520, 118.370, 172.220, 226.070, y = 3.120
   * - ``u_slot_ram``
     - ``fakeram7_128x64``
     - R0
     - (141.500, 91.104), west of channel 2

Each wide macro has a 12 um channel of its own on its west side, at
x = 52.52, 106.37, 160.22 and 214.07 um, from y = 3.08 to 87.12 um, under a
soft blockage, and 8.6 um lie between a macro's east edge and the next
channel. The slot-state macro's east edge with its halo meets channel 2's west
edge, and its own 6 um channel lies over wide macro 1. The spare stage placed
454 cells in 28 groups on the compact part's 27 grid points; the four points
that fall in channels 0 and 2 are dropped, as on the compact part's macros,
and the ring's group stands at (9.42, 104.39) um. ``make MEMORY=wide
place-check`` passed, with 52.5% after placement, and so did ``make
MEMORY=wide spares-bad-input``.

Global route
------------

The floorplan was judged at global route with the router's figures, the worst
paths and the wire-demand map. Both layouts routed with no overflow, so no
floorplan change was needed for routing.

.. list-table:: Global route, compact part (run 16) and the wide part's two layouts
   :header-rows: 1

   * - Figure
     - Compact
     - Wide, first layout
     - Wide, run 17
   * - Overflow of the first routes
     - 9,487 tracks on 4,638 edges
     - 9,647 tracks on 5,050 edges
     - 2,744 tracks on 1,787 edges
   * - Overflow at the end
     - 0
     - 0
     - 0
   * - Router's tightest area
     - 91%, at (140.2, 145.9) um
     - 104%, at (124.3, 5.7) um
     - 95%, at (161.9, 150.5) um
   * - Map: highest 2.3 um cell, die over 80%
     - 95%, 0.17%
     - 101%, 0.80%
     - 102%, 0.10%
   * - Setup WNS (SS) on global routes, before and after repair
     - +96.9, +86.1 ps
     - +94.9, +95.5 ps
     - +81.3, +91.0 ps
   * - Hold WNS on global routes, before repair
     - -5.5 ps
     - -9.4 ps
     - -16.6 ps

In the first layout the crowded cells stood in strips beside each channel, at
y = 16 to 27 um, the height of the macros' read-data pins. The read registers
of each lane stood there, and a select that reached across lanes (WR-7) wired
each lane's registers to two macros. With the select fixed the strips cooled
to under 60%, and the one crowded spot is under the north edge at x = 162 um,
where the west half of the ``pr_`` pins meets the slot-state logic, as in the
compact part. The worst paths on global routes are logic, not wire: the
balancer's slot load (+91.0 ps) and the lanes' multiply-add (+94.2 ps).
Detailed routing ended with no marker in both layouts.

.. image:: ../doc/images/wide/congestion.png
   :width: 520
   :alt: wire demand on the wide part's global routes

Faults of the first layouts
---------------------------

WR-7. The equivalence check ended undecided (exit 2) on the wide netlist. At
one macro a lane the store's captured macro index is a constant bit with no
reset, and read as a variable it selected the next lane's port at a start
value of 1. Synthesis kept the select (57 um\ :sup:`2`), which also crowded
the read-data pins. The index is now taken modulo the macros of a lane, and
``make MEMORY=wide place-equiv`` proves the placed netlist equal to the RTL.

WR-8. The registers that write the wide macros stand behind the gathered
words' clock gates, whose branches arrive about 20 ps before the free leaves.
Every wide macro's inputs then missed hold at FF by 4 to 11 ps at the first
30 ps of lead, and asked for 21 to 32 ps more. Wide macro 3 sits on a deep
branch, and its five levels could not give it: the clock-tree stage stopped.
Keeping the 27.6 ps that it reached left 208 hold buffers on its inputs and
1,090 in all, over the floor of 900. A macro off its aim now takes every
buffered level up to the feeder, and wide macro 3 reached 60.3 ps of lead
against its aim of 61.6 ps. The released parts meet every aim on the first
pass and rebuild to their DEFs.

.. list-table:: Hold buffers, each counted by the end that its chain serves
   :header-rows: 1

   * - Ends
     - Compact
     - Wide, macro 3 at 27.6 ps
     - Wide, run 17
   * - partial-row SRAM inputs
     - 14
     - 429 (13, 79, 129 and 208 by macro)
     - 231 (9, 91, 131 and 0 by macro)
   * - all
     - 512
     - 1,090
     - 824

In run 17 the other 593 serve register data and scan inputs (559) and port
buffers and logic (34), about as many as in the compact part (498). The wide
macros' inputs still take the largest share, because the lead reaches the
worst input of each macro at the clock-tree stage and routing moves the others
under the ECO's 8 ps margin again.

Sign-off
--------

``signoff run signoff/canopus_ats_wide.toml --record`` gave SIGNOFF PASS on
28 checks (frozen, antenna, rebuilt, levels, faults and record not
applicable) and wrote the part's 30 figures to ``runs/signoff.csv``. The
project's own checks passed on the same layout: ``make MEMORY=wide
backend-checks clocked-registers ir-map timing-correlation power-groups
test-timing-report``, with the utilization check's bad inputs.

.. list-table:: Wide part beside the compact part
   :header-rows: 1

   * - Figure
     - Compact (run 16)
     - Wide (run 17)
   * - Macros
     - 12, 13,236 um\ :sup:`2`
     - 8, 13,172 um\ :sup:`2`
   * - Utilization (``make utilization``)
     - 53.0%
     - 52.8%, band 52 to 54%
   * - Setup at SS, ``func`` and ``shift``
     - +94.7 ps, +5.662 ns
     - +100.9 ps, +5.768 ns (floor +55.6 ps)
   * - Hold at FF and SS, both modes
     - +8.04, +17.5 ps
     - +7.50, +23.1 ps (floor +6.0 ps)
   * - ``scan_en`` hold at FF, core and ring ``SE`` pins
     - +118.45, +181.55 ps
     - +121.81, +187.05 ps
   * - Clock insertion and skew at SS
     - 279.2, 16.9 ps
     - 282.8, 22.5 ps (plan 300, 40 ps)
   * - Port registers from their mean
     - 10.4 ps
     - 11.9 ps (limit 55.6 ps)
   * - Standard-cell area, hold buffers
     - 8,164.7 um\ :sup:`2`, 512
     - 8,204.8 um\ :sup:`2`, 824 (floor 900)
   * - SLVT share
     - 5.4%
     - 4.0% (limit 28%)
   * - Wire length
     - 429,601 um
     - 374,020 um
   * - Standard cells and clock tree in the virus window
     - 22.32 mW
     - 22.54 mW
   * - SRAMs in the virus window
     - 33.5 mW from the views
     - 33.0 mW, of it 9.8 mW added (4 x 2.45 mW)
   * - Power in the virus window
     - 55.8 mW
     - 55.6 mW
   * - Static drop, VDD and VSS
     - 0.95%, 1.14%
     - 0.93%, 1.12% (limit 2.4%)
   * - Timing of the router against sign-off, setup and hold
     - +94.69 against +94.73 ps, +8.05 against +8.04 ps
     - +100.84 against +100.87 ps, +8.09 against +7.50 ps

The four wide macros take the specification's 5.0 mW each in the analysis,
of which the views give 2.55 mW. The standard cells and clock tree take
0.22 mW more than in the compact part. ``make MEMORY=wide power-groups`` puts
11.28 mW in registers, 7.24 mW in logic, 3.96 mW in the clock tree (3.95 mW in
the compact part) and 0.06 mW in hold buffers. Both drops peak at
the tile queue (15.6, 63.0 um), the compact part's hot spot, and not over the
wide macros.

.. image:: ../doc/images/wide/ir_drop_vss.png
   :width: 420
   :alt: static drop on VSS of the wide part

The capture measurement of ``make test-timing`` reads 14 ring-to-core ends
that miss with one capture edge on both clocks, as in the other parts, so
capture must still pulse one clock at a time. The scan shift run loaded 17
chains of up to 643 cells and flushed them with no mismatch, and the
four-state reset run found no unknown control output.

The layout's DEF, recorded in ``eco/base.sha256`` as ``canopus_ats_wide``::

    ad14156a17d4dd08ef751d1fe921c9b22ea246efbfdfe944e83a2d6e43037abd

.. image:: ../doc/images/wide/layout.png
   :width: 420
   :alt: routed layout of the wide part

Hand-off
--------

``make handoff MEMORY=wide`` built the wide part's package in
``build/wide/handoff``. Its read-back found every file and all 17 chains, and
its models read the netlist within -0.72 to +0.97 ps at every port and row in
both modes and at every corner, +0.15 to +0.94 ps on the ``scan_en``
cross-clock rows. The written constraints read +0.00. The package differs
from the compact part's in its macros, the ``BIST_FAIL`` table, its abstract,
every view made from its layout, and the power of its wide macros in the IR
maps, and the integration notes (Wide-memory part) list what stays the same.

CI ran on a fresh clone with an empty home and passed in 1,108 s, under the
20 minutes that it aims at. The wide part's stages took 287 s of it:

.. list-table:: CI by stage, seconds
   :header-rows: 1

   * - Stage
     - 900 MHz
     - Compact
     - Wide-memory
   * - lock, design, bench, coverage and mutants
     - 132
     - not run
     - 153
   * - unit benches and their bad inputs, all parts
     - 405
     -
     -
   * - synthesis and placement, with the placement gate
     - 37
     - 17
     - 28
   * - equivalence of the placed netlist
     - 17
     - 14
     - 18
   * - early sign-off
     - 96
     - 94
     - 85
   * - floorplan check
     - 2
     - 3
     - 3

The compact part's function checks are the 900 MHz part's, since both parts
hold one netlist. The model tests took 4 s.

Release runs
------------

These ran from clean checkouts of ``e6c59e4`` beside the lock, with the
release's figures compared with ``runs/signoff.csv`` figure by figure:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make MEMORY=wide signoff SIGNOFF_ARGS=--release``
     - SIGNOFF PASS on 29 checks, all 30 recorded figures equal; the
       project's own checks passed
   * - ``make MEMORY=wide handoff``
     - passed, every model row equal to the record's (-0.72 to +0.97 ps)
   * - ``make base-check`` for the 900 MHz, 1 GHz, compact and wide parts
     - each DEF equal to ``eco/base.sha256``
   * - ``signoff run --only timing`` of ``canopus_ats``,
       ``canopus_ats_1000`` and ``canopus_ats_compact``
     - 8 checks passed for each, the 7 recorded timing figures of each equal
       to their records, after the constraints file changed

From the release sign-off's summary::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        12 of 12 items passed
    SIGNOFF PASS canopus_ats_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Tool row
--------

The extraction row was tried again with sign-off 1.6d on the 900 MHz base of
1.4, rebuilt in this run to its recorded DEF. ``make wide-wires-case`` works
out the feeder nets ``clk_feeder6067`` and ``clk_feeder6068`` by hand at 302.5
and 335.7 ohm as drawn and 903.0 and 933.7 ohm at the least width, and the
extraction gives 912.6 and 951.1 ohm as drawn and 907.4 and 939.7 ohm from the
copy drawn at the least width. It still reads the drawn wide wires at the
least width's resistance, so the row stays open.
