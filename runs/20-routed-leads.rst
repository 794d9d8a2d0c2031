20 SRAM leads on the routed wires, release 1.9
==============================================

Release 1.8 gave the wide-memory part 1,034 hold buffers, over the aim of 900
that it met in 1.6 (824) and 1.7 (863). This run finds where they went, mends
the cause in the ECO of every part where it acts, lays out the three parts
concerned again and releases them with the unchanged 900 MHz part as 1.9. The
RTL, pins, register map and ``VERSION`` (0x0101) are those of 1.8.

Where the buffers went
----------------------

A timing session on the stage databases read the hold slack at FF of every
SRAM input: on the clock tree stage's database with placement estimates, and
on the routed and ECO databases with their extracted parasitics. It also
followed each hold buffer, buffer by buffer, to the pin that it feeds. The
wide macros' write data (``wd_in``) made the difference between the two
releases:

.. list-table:: Write-data inputs of the four wide macros
   :header-rows: 1

   * - Figure
     - Run 18 (1.7)
     - Run 19 (1.8)
   * - Inputs under 12 ps of hold at FF, clock tree stage, estimated
     - 268
     - 446
   * - Inputs under 8 ps, routed, before the ECO
     - 153
     - 428
   * - Hold buffers that end at a wide macro's write data
     - 161
     - 442
   * - Hold buffers in all
     - 863
     - 1,034

The other inputs of the wide macros had 36 ps or more, and no hold buffer of
the 900 MHz part ends at an SRAM. The ECO's hold repair, which mends an input
to the 8 ps margin one path at a time, took 601 buffers in run 19 against 402
in run 18.

The worst write-data input of wide macro 3 in run 19 shows the cause (FF,
``gathered[832]`` to ``wd_in[160]``, ps):

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Clock tree stage, estimated
     - Routed
   * - Launch clock at ``gathered[832]``, through ``g_gather[5]``'s gate
     - 165.9
     - 152.4
   * - Clock-to-output and one ``OAI21`` to the pin
     - 54.1
     - 51.2
   * - Macro clock, through its tap and buffer
     - 164.7
     - 153.2
   * - Hold slack, after 8 ps uncertainty and 50 ps library hold
     - 5.5
     - 0.1

The registers that write a wide macro stand behind the gathered words' clock
gates, and their data reach the macro through a single gate. Routed on M5 to
M7, the clock wires are faster than the tree stage's estimate, and the launch
branch, two stages longer than the macro's own, gains 2 ps more. The short data
path gains another 3 ps. The tree stage leads each macro until its worst
input meets the ECO's 8 ps margin on estimated wires, so every input within
about 5 ps of that input ends under the margin once routed. Run 19's
placement put 446 inputs in that band, against 268 in run 18, and the ECO
buffered each of them.

Fix
---

The ECO now measures each SRAM's input hold at FF again on the extracted
wires before it repairs hold. An SRAM whose inputs miss the margin takes the
least lead that meets it, from the size of its clock buffer or from a tap up
to two levels nearer the root. Its input setup at SS must keep the ECO's
setup target and its output hold the 8 ps margin. The nets that a moved tap
leaves and joins are routed again with the ECO's other edits. Hold repair
then buffers only what still misses. The ECO's log gives each choice:

.. code-block:: text

   eco: gen_row[2].u_row_ram.u_macro/clk inputs hold 0.8 ps at FF; with BUFx4f_ASAP7_75t_L on clknet_1_1__f_clk_feeder5142, 12.3 ps, setup 318.8 ps at SS, outputs hold 147.4 ps
   eco: gen_row[3].u_row_ram.u_macro/clk inputs hold -0.5 ps at FF; with BUFx4f_ASAP7_75t_L on clknet_1_1__f_clk_feeder5142, 10.4 ps, setup 275.0 ps at SS, outputs hold 148.0 ps

.. list-table:: SRAMs that took more lead in the ECO
   :header-rows: 1

   * - Part
     - SRAM clock pins
     - Input hold at FF in the ECO, before and after (ps)
   * - 900 MHz
     - none; every SRAM input has 8 ps or more
     -
   * - 1 GHz
     - partial-row macro 0
     - 6.6, 8.9
   * - Compact
     - partial-row macros 6 and 7
     - 4.2 and 6.5, 8.5 and 8.8
   * - Wide-memory
     - wide macros 0 to 3, the tile queue's write clock
     - 2.0, 2.7, 0.8, -0.5 and 6.7; 12.2, 8.4, 12.3, 10.4 and 8.1

Wide macros 2 and 3 took their taps a level up, the others a larger clock
buffer. The clock tree stage, the routes before the ECO and the 900 MHz part
are unchanged. That part's ECO made no lead change, and its DEF equals the
sum of 1.8 in ``eco/base.sha256``, so its layout, sign-off record, hand-off
and figures are those of run 19.

Layouts
-------

``make final`` rebuilt the ECO and the stages after it in each part. Global
and detailed routing before the ECO are those of run 19.

.. list-table:: Run 19 and run 20
   :header-rows: 1

   * - Figure
     - 1 GHz
     - Compact
     - Wide-memory
   * - Hold buffers from the ECO, ``func`` + ``shift``
     - 267 + 0, 254 + 3
     - 176 + 0, 175 + 0
     - 601 + 13, 167 + 9
   * - Hold buffers in all
     - 699, 689
     - 529, 528
     - 1,034, 596
   * - Hold buffers at a wide macro's write data
     -
     -
     - 442, 9
   * - Setup at SS, ``func`` (ps)
     - +100.2, +100.2
     - +115.5, +115.5
     - +108.4, +108.4
   * - Hold at FF (ps)
     - +8.06, +8.06
     - +8.08, +8.08
     - +8.09, +8.14
   * - Standard-cell area (um\ :sup:`2`)
     - 8,417.6, 8,417.1
     - 8,227.6, 8,227.8
     - 8,253.7, 8,228.4
   * - Standard cells and clock tree (mW)
     - 24.94, 24.94
     - 21.92, 21.93
     - 22.14, 22.14

Every part now keeps the 900 MHz part's aim of at most 900 hold buffers, and
the row leaves ``signoff/pending``. The power of each part stays under its
figure of 1.6 (25.62, 22.32 and 22.54 mW).

.. image:: ../doc/images/wide/layout.png
   :width: 420
   :alt: routed layout of the wide-memory part of release 1.9

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran for the three parts in turn. Each
gave SIGNOFF PASS on 28 checks (frozen, antenna, rebuilt, levels, faults and
record not applicable), wrote its figures to ``runs/signoff.csv`` and ran the
project's own checks.

``make handoff`` built each of the three packages from its run 20 layout,
and every read-back and comparison passed. The models read the netlist within
-0.78 to +1.51 ps at every port and row in both modes and at every corner. The
1 GHz grade's reference arrivals and ``scan_en`` shortenings are those of run
19 to the 0.1 ps, and four of its model bounds moved by 0.01 ps. The
integration notes give the 1 GHz figures from this run and the 900 MHz
figures from run 19.

After the record was committed, ``signoff run --release`` ran on each
recorded layout, one part at a time, and ``make final`` rebuilt all four parts
from a clean checkout of the record's commit (``9e09e3b``) beside the lock:

.. list-table::
   :header-rows: 1

   * - Part
     - ``--release``
     - Figures against the record
     - Clean checkout's DEF
   * - 900 MHz
     - not run again, the layout of run 19
     -
     - equal to ``eco/base.sha256``
   * - 1 GHz
     - SIGNOFF PASS on 29
     - 30 of 30 equal, one of them to the record's rounding
     - equal
   * - Compact
     - SIGNOFF PASS on 29
     - 30 of 30 equal, one of them to the record's rounding
     - equal
   * - Wide-memory
     - SIGNOFF PASS on 29
     - 30 of 30 equal
     - equal

From the wide-memory part's release run::

    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       32 of 32 items passed
    SIGNOFF PASS canopus_ats_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI
--

On a fresh clone of the release commit (``6fc435d``) with an empty home,
alone on the machine, CI passed in 647 s.

Not run, and open
-----------------

* The 900 MHz part was not signed off again, since its DEF is that of run 19.
* ``make wide-wires-case`` ran again on the 900 MHz layout and gave the
  figures of run 19 (``clk_feeder5949`` 302.4 ohm by hand as drawn, 913.5 ohm
  extracted), so the extraction row stays open as a fault of the command.
* The other open items of 1.8 stand: capture with one clock at a time, typical-only SRAM views, the two or three mutant
  survivors, ``status_word`` without a bad-input copy of the current RTL and
  the longer ``STATUS`` delay checked only at 9 ring cycles.
* The timing session that counted the inputs and buffers above is not part
  of the flow. The ECO's log gives each lead that it chose, and ``make
  power-groups`` counts the hold buffers.
