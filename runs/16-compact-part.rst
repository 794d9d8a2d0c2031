16 A compact part, release 1.5
==============================

Release 1.4 recovered logic area in synthesis, and its 900 MHz layout needs
51.0% of the core that RTL freeze sized at 53%. The standard outline stays
frozen, because a chip floorplan is planned around it. This run builds a
derivative part from the same netlist in an outline sized at 53% for that
logic, and releases it beside the 1.4 parts as 1.5. Its sign-off
configuration is ``signoff/canopus_ats_compact.toml``, and ``OUTLINE=compact``
builds it under ``build/compact``.

Outline
-------

The specification derives the outline (Floorplan, Compact outline) from the
900 MHz layout of run 15: cells, taps and macros take 21,592 um\ :sup:`2`, so
53% asks for a core of 40,740 um\ :sup:`2`. At the standard core's width of
260.23 um that is 579.8 rows, and 580 rows give a core of 260.23 x 156.60 um
and a die of 262.4 x 158.76 um (41,659 um\ :sup:`2`, about 1.65:1), inside the
limits' band of 41,250 to 42,000 um\ :sup:`2`. The width is kept so that every
north pin stands where 1.4 puts it, and the height comes out of the lane band,
which is 68 um high instead of 74.

The compact part takes the 900 MHz part's synthesized netlist and stages
(``rsync`` of ``build/flow/synth``), so both parts hold one netlist, 52,901
cells. One set of scripts builds all three parts. ``flow/settings.tcl`` picks
the die height by ``OUTLINE``, and every other place, size and point is found
by query from the core.

Floorplan
---------

The core keeps its origin, width and macro row, so the floorplan stage put
every macro where it stands in 1.4. Nothing moved:

.. list-table:: Macro places, lower-left corner in um, both outlines
   :header-rows: 1

   * - Macro
     - Master
     - Orientation
     - Place
   * - ``u_queue_ram_low``, ``u_queue_ram_high``
     - ``fakeram_256x64``
     - MY, R0
     - (3.080, 3.120), (31.800, 3.120)
   * - ``u_tile_ram``
     - ``fakeregfile_64x64``
     - MY
     - (11.440, 49.104)
   * - ``gen_row[0]`` to ``[7]``
     - ``fakeram_256x128``
     - MY, R0 in pairs
     - x = 52.520, 81.240, 106.307, 135.027, 160.093, 188.813, 213.880,
       242.600, y = 3.120
   * - ``u_slot_ram``
     - ``fakeram7_128x64``
     - R0
     - (147.560, 91.104)

The 753 north pins stand at the x of 1.4 to the database unit (a comparison of
the two DEFs' pin places), and the 74 west pins keep their order from
y = 3.0 to 155.7 um, with ``core_clk`` at 116.0 um. The spare stage placed 454
cells in 28 groups. All 27 points of the two grids equal 1.4's, since the top
grid row (y = 149.58 um) lies under the shorter core's edge. The ring's group
follows the ring's registers in each layout, as in both 1.4 grades, and stands
at (10.57, 101.97) um against (8.80, 105.54) um at 900 MHz and
(7.65, 105.44) um at 1 GHz. ``make place-check`` passed, with 52.4% after
placement.

Global route
------------

The floorplan was judged at global route, with the router's figures, the
worst paths and a map of wire demand (``make congestion-map``, which bins the
router's guides against each gcell's tracks after the layer adjustments).
One attempt routed, so no second was made.

.. list-table:: Global route, 900 MHz part of 1.4 (run 15) and compact part
   :header-rows: 1

   * - Figure
     - 1.4, 900 MHz
     - Compact
   * - Overflow of the first routes
     - 11,971 tracks on 5,264 edges
     - 9,487 tracks on 4,638 edges
   * - Overflow at the end
     - 0
     - 0
   * - Router's tightest area
     - 89%, at (148.2, 150.5) um
     - 91%, at (140.2, 145.9) um
   * - Map: highest 2.3 um cell, die over 80%
     - 88%, 0.10%
     - 95%, 0.17%
   * - Setup WNS (SS) on global routes, before and after repair
     - +82.8, +82.4 ps
     - +96.9, +86.1 ps
   * - Hold WNS on global routes, before repair
     - -3.0 ps
     - -5.5 ps

.. image:: ../doc/images/compact/congestion.png
   :width: 520
   :alt: wire demand on the compact part's global routes

The crowded spots of both parts lie under the north edge at x = 140 to
160 um, where the west half of the ``pr_`` pins meets the slot-state macro's
logic. They are 2 to 5 um across and take under a fifth of a percent of the
die, so the 6 um taken off the lane band moved them but did not spread them.
The worst paths on global routes are the same in both parts, the reciprocal's
error product in ``merge_scalar`` (``error_2`` into ``correction_high_3``,
+86.1 ps in the compact part), which is logic and not wire. Detailed routing
started with no overflow and ended with no marker.

Sign-off
--------

``signoff run signoff/canopus_ats_compact.toml --record`` gave SIGNOFF PASS
on 28 checks (frozen, antenna, rebuilt, levels, faults and record not
applicable) and wrote the part's 30 figures to ``runs/signoff.csv``. The
project's own checks passed on the same layout (``make OUTLINE=compact
backend-checks clocked-registers timing-correlation test-timing-report ir-map
power-groups``).

.. list-table:: Compact part beside the 900 MHz part of 1.4
   :header-rows: 1

   * - Figure
     - 1.4, 900 MHz (run 15)
     - Compact (run 16)
   * - Die, core
     - 262.4 x 164.7 um, 42,297 um\ :sup:`2`
     - 262.4 x 158.76 um, 40,751 um\ :sup:`2`
   * - Utilization (``make utilization``)
     - 51.0%
     - 53.0%, band 52 to 54%
   * - Setup at SS, ``func`` and ``shift``
     - +96.6 ps, +5.679 ns
     - +94.7 ps, +5.662 ns (floor +55.6 ps)
   * - Hold at FF, both modes
     - +7.52 ps
     - +8.04 ps (floor +6.0 ps)
   * - ``scan_en`` hold at FF, core and ring ``SE`` pins
     - +117.13, +182.99 ps
     - +118.45, +181.55 ps
   * - Clock insertion and skew at SS
     - 284.8, 20.1 ps
     - 279.2, 16.9 ps (plan 300, 40 ps)
   * - Port registers from their mean
     - 10.3 ps
     - 10.4 ps (limit 55.6 ps)
   * - Standard-cell area, hold buffers
     - 8,173.1 um\ :sup:`2`, 581
     - 8,164.7 um\ :sup:`2`, 512 (aim 900)
   * - SLVT share
     - 2.8%
     - 5.4% (limit 28%)
   * - Wire length
     - 432,412 um
     - 429,601 um
   * - Standard cells and clock tree in the virus window
     - 22.41 mW
     - 22.32 mW
   * - Power in the virus window
     - 55.9 mW
     - 55.8 mW
   * - Static drop, VDD and VSS
     - 0.92%, 1.14%
     - 0.95%, 1.14% (limit 2.4%)
   * - Timing of the router against sign-off, setup and hold
     - within 0.1 ps
     - +94.69 against +94.73 ps, +8.05 against +8.04 ps

The standard cells and clock tree take 22.32 mW, under the 900 MHz part's aim
of 22.4 mW. The clock tree takes 3.95 mW, 0.07 mW less than in 1.4, and 69
fewer hold buffers were needed. Both drops peak at the tile queue
(15.6, 63.0 um), the same place as in 1.4.

.. image:: ../doc/images/compact/ir_drop_vss.png
   :width: 420
   :alt: static drop on VSS of the compact part

The capture measurement of ``make test-timing`` reads 14 ring-to-core ends
that miss with one capture edge on both clocks, as in 1.4, so capture must
still pulse one clock at a time.

The layout's DEF, recorded in ``eco/base.sha256`` as ``canopus_ats_compact``::

    380b8fa544437e2d49eb67d59fb8009a2de5797b43b06fc4adf8fb78e191bef4

.. image:: ../doc/images/compact/layout.png
   :width: 420
   :alt: routed layout of the compact part

Hand-off
--------

``make handoff OUTLINE=compact`` built the compact part's package in
``build/compact/handoff`` and passed. Its read-back found every file, and its
models read the netlist within -0.76 to +1.51 ps at every port and row in both
modes and at every corner, the highest on the new ``scan_en@core_clk>ring_clk``
row at FF. The written constraints read +0.00, and the three corners of one
session read each alone within 0.05 ps. The package differs from the 900 MHz
part's in its outline, its west pin places, its abstract and every view made
from its layout, and the integration notes (Compact part) list what stays the
same.

Open items of 1.4
-----------------

``scan_en``'s cross-clock paths. The crossings' ``set_max_delay
-ignore_clock_latency`` drops the capture clock's latency from the netlist's
check, while the model's setup arc at ``scan_en`` has already taken off each
capturing register's insertion. The worst register of one need not be the
worst of the other, so one insertion figure would not do (27.7 ps
pessimistic at 900 MHz and TT). ``flow/views_sdc.tcl`` now works out, over
every capturing register, the least of slack plus early insertion less the
least slack, and writes a bound through ``scan_en`` shorter by that amount.
The rows ``scan_en@ring_clk>core_clk`` and ``scan_en@core_clk>ring_clk``
compare both paths in every package. Written constraints read +0.00 on both.
Hold has no check in any view, because the crossings' false path removes it.

.. list-table:: Model less source on the new rows, setup, ps (1.4 layouts)
   :header-rows: 1

   * - Grade and corner
     - ring into core, 1.4 constraints
     - ring into core, bounded
     - core into ring, 1.4 constraints
     - core into ring, bounded
   * - 900 MHz SS, TT, FF
     - +139.57, +109.02, +90.06
     - +0.54, +0.28, +0.30
     - +54.27, +39.96, +32.19
     - +1.16, +1.19, +1.23
   * - 1 GHz SS, TT, FF
     - +131.56, +102.29, +84.10
     - +0.19, +0.04, +0.52
     - +54.19, +39.67, +31.88
     - +1.39, +1.19, +1.33

``make views-bad-clock-rows`` sees the rows fail on the 1.4 model
constraints with the core bound 20 ps longer (+109.02 and +21.19 ps), on the
ring budget made 20 ps optimistic (+20.28 ps on the new row), and on written
constraints that make the ring-to-core paths false (no slack).

``credit_error_q`` without its reset. The probe's claim holds in part. The
flag and its copy in the ring clear at the second core edge after
``core_rst_n`` falls (the first edge takes the synchronizer's last stage low),
and a copy without the reset keeps the old value one core cycle longer. The
status crosses to the ring through two stages, and a read returns the value
that stood when its command word was sampled, so a read sampled between the
second and third core edges tells the two apart. The infrastructure bench's
``status_clear`` run takes that phase (0.76 ns after the second edge and
0.35 ns before the third), and fails on the copy (``reads 0040, expected
0000``). ``ITEM_ERROR`` and ``ROW_ERROR`` had the same gap, since no run set
them before a core reset, and ``status_clear_item`` and ``status_clear_row``
now cover them on the real units. The interface states the rule (Resets).

Continuous integration
----------------------

CI now places the compact part after the 900 MHz part and runs its
equivalence, early sign-off and floorplan check. ``.ci/run`` prints each
stage's time. On a fresh clone with an empty home, at commit ``9cf8b3b``, it
passed in 625 s:

.. list-table:: CI time by stage, seconds
   :header-rows: 1

   * - Stage
     - 900 MHz part
     - Compact part
   * - ``model-test``
     - 3
     -
   * - ``ci-function``
     - 132
     -
   * - ``unit``, ``unit-bad-input``
     - 134, 104
     -
   * - ``ci-flow``
     - 28
     - 16
   * - ``ci-equiv``
     - 16
     - 15
   * - ``ci-early``
     - 92
     - 79
   * - ``ci-floorplan``
     - 3
     - 3

The compact part's stages take 113 s, since its synthesis is the 900 MHz
part's, so nothing is left out of CI. At the release commit ``dc5b724`` CI
passed again in 510 s on a fresh clone with an empty home.

Checks added and seen to fail
-----------------------------

* ``make utilization`` judges the compact part on the whole band and its own
  core. It failed on the compact DEF with the standard core's 22 rows added
  (``core 260.23 x 162.54 um is not the frozen 260.23 x 156.60 um`` and
  ``51.0% is under the band's lower edge of 52.0%``), as well as on the two
  bad inputs of 1.4.
* ``make base-check-bad-input`` changes the part's checksum in a copy of
  ``eco/base.sha256``. Its first version wrote a 0 over the first digit,
  which left the 1 GHz grade's row (``05a71f...``) as it was, so the check
  passed on it. It now flips the digit, and fails for all three parts.
* ``make spares-bad-input OUTLINE=compact`` fails on a list a group short.
* The bump feed points moved out of the shared sign-off file into one file per
  die, since a compact configuration that kept the shared file would have fed
  its grid at the standard die's bump rows, 5.94 um too high against its own
  north edge. ``scripts/bump_sources.py`` fails when the rows would put a pad
  off the die.

Release runs
------------

Release 1.5 is commit ``dc5b724``. Two clean checkouts of it beside the
specification's limits, each with ``build`` linked to an empty folder, ran:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff OUTLINE=compact SIGNOFF_ARGS=--release``
     - SIGNOFF PASS on 29 checks, figures equal to the record's; the
       project's own checks passed
   * - ``make handoff OUTLINE=compact``
     - passed, models -0.76 to +1.51 ps
   * - ``make handoff``
     - passed, models -0.67 to +1.23 ps
   * - ``make handoff GRADE=1000``
     - passed, models -0.71 to +1.39 ps
   * - ``make base-check`` for the three parts
     - each DEF equals ``eco/base.sha256``

Not run, or open
----------------

* The figures rest on the SRAMs' typical-only views and are estimates, as
  in 1.4.
* The map of wire demand counts guide runs against tracks and leaves out the
  tracks that the power straps take. Its worst cell reads within 4 points of
  the router's tightest area in both parts, and it is used only to see where
  crowding lies.
