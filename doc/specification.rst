Canopus-ATS specification
=========================

Canopus-ATS sits in front of one attention array of the accelerator, and the
accelerator carries 16 of them. The tile takes work items from the batch
manager, cuts them into tiles of 16 query rows and dispatches the tiles to the
array's 8 slots by credit, to the least-loaded slot first. The array returns
unnormalized output rows with their running maximum and sum. The tile merges
the partial rows of split sequences by log-sum-exp, normalizes each final row
and sends it out. A register ring on its own clock configures the tile and
starts the memory test.

The tile is hardened flat as one level, ``canopus_ats``, in ASAP7 at 900 MHz.
What you can see at its pins is given in :doc:`interface`, and the merge
arithmetic to the bit in :doc:`arithmetic`. This page covers how the tile is
built and laid out. Where it and those two pages differ, those pages hold.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Planned instances
   * - Work queue
     - ``work_queue``
     - takes 128-bit items into two 256x64 SRAMs, with one-tile and long
       items in two regions
     - 1,500
   * - Tile splitter and balancer
     - ``tile_balancer``
     - cuts items into tiles, queues them in the tile queue and picks the slot
     - 3,500
   * - Causal offset generator
     - ``causal_gen``
     - computes the causal limit of each row and packs the 192-bit descriptor
     - 1,500
   * - Partial-state store
     - ``partial_store``
     - eight 256x128 SRAMs for rows and one 128x64 SRAM for the slot state
     - 4,000
   * - Merge datapath
     - ``merge_lane`` (LANES of them), ``merge_scalar``
     - FP32 merge lanes and the shared exponent and reciprocal unit
     - 38,000
   * - Ring, configuration, BIST
     - ``cfg_ring``, ``mem_bist``
     - register ring on ``ring_clk``, BIST of the 12 SRAMs on ``core_clk``
     - 3,000
   * - Wrappers
     - ``sram_*``, ``clock_gate``, ``sync_cell``, ``reset_sync``
     - keep the kit's cells out of the RTL
     - 500

The total is 52,000 instances, macros included, counted on the synthesized
netlist. The lanes are about three quarters of it, so ``LANES`` is the
parameter that sizes the tile. It is planned at 4, and 2 is accepted. Trial
synthesis sets it to whichever value lands nearer 52,000 instances. A lane
count of 3 does not divide the 4-element SRAM word and is not allowed.

Each lane holds one multiplier and one adder for ``O_hi + g * O_lo`` and a
second multiplier for the scale by ``r``, and merges one element per cycle.
Lane i takes elements i, i + LANES, i + 2 * LANES and so on, so each returned
beat feeds all lanes and a row takes 128 / LANES cycles (32 at LANES = 4).
``merge_scalar`` computes one exponent per row and one reciprocal per final
row, so one unit serves all lanes.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Size (um)
     - Organization
   * - Work queue
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - one item per address across both macros (bits 63 to 0 in the low
       macro, 127 to 64 in the high one), one-tile and long items in two
       circular regions of 128
   * - Tile queue
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - 32 tile records of two words each, 16 for each class in two circular
       regions
   * - Partial rows
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - lane i owns macros i * (8 / LANES) to (i + 1) * (8 / LANES) - 1, and a
       word is 4 elements of one lane's slice
   * - Slot state
     - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - two words per slot s, max and sum at 2s, sequence, row position, parts
       and arrivals at 2s + 1

A tile record needs 79 bits before its causal fields, more than one 64-bit word
of the tile queue. A record therefore takes two words, and reading it takes
two cycles, which matches the two-cycle dispatch loop.

The partial rows hold 64 slots of 128 FP32 elements, which is 262,144 bits,
the capacity of the eight macros. Each macro holds 4 words of each slot at
either lane count, 256 words in all.

Every macro is single-ported except the tile queue, which has one read and one
write port on ``core_clk``. A read of an address in the cycle it is written
returns the old word. Read data is valid in the cycle after the read, and the
units capture it then. Macro clock pins are not gated, so each macro is
clocked on each core edge.

The kit's simulation models OR each write into the stored word, and some do
not match the LEF. The project therefore models the four macro types itself,
with a plain write, the LEF's pin names and read data held until the
next read.

Data flow
---------

A work item enters ``work_queue`` through the ``wi_`` port register and is
written into its class region. ``tile_balancer`` reads items in order, cuts
them into tiles and writes tile records into the tile queue. Every second cycle
it picks one tile and one slot against the credits and loads of the 8 array
slots. ``causal_gen`` adds the row limits and the descriptor leaves through a
two-entry skid buffer on ``td_``. Credit pulses on ``td_credit`` return to the
balancer. A pulse on a slot with no outstanding tile ends nothing and sets the
sticky flag ``CREDIT_ERROR``, which crosses to the ring with the other status
bits. The one exception, a pulse in the cycle of a transfer to its own slot, is
under Where requests meet in :doc:`interface`.

A returned row enters through the ``pr_`` port register, where its header is
decoded. The slot state is read, and ``merge_scalar`` computes ``g`` and, for
a final row, ``r``. The data beats go straight into the lanes and wait there for
the scalars. A row that is not final is written back to the partial rows and
the slot state, and skips the scale. A final row is scaled by ``r`` and leaves
through a two-entry skid buffer on ``mo_``.

Gaps on ``pr_valid`` move reads but not the write-backs already scheduled, so a
read and a write could meet in one single-port macro. Each partial-row macro
has a one-word write buffer that yields to a read and drains on the next free
cycle. A macro is busy for at most 2 cycles per 8 / LANES words, so one
entry is enough. The same word is not read again within a row time, so no
forwarding is needed.

Merge pipeline
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Done at cycle
   * - Return port register with header decode
     - 1
     - 1
   * - Slot-state read
     - 2
     - 3
   * - Max compare and difference
     - 2
     - 5
   * - Exponent, ``g``
     - 5
     - 10
   * - Denominator ``l_hi + g * l_lo``
     - 4
     - 14
   * - Reciprocal, ``r``
     - 4
     - 18
   * - Lane scale by ``r`` and output skid register
     - 3
     - 21

The scalar chain takes 21 cycles from the header. A data beat arrives at least
one cycle after its header and passes the lane pipeline in a fixed 20 cycles,
so ``g`` and ``r`` reach the lanes in time. A data beat carries 8 elements, which the lanes take over
8 / LANES cycles. The beat's last values therefore leave 20 + 8 / LANES - 1
cycles after it was accepted:

.. list-table::
   :header-rows: 1

   * - LANES
     - Last values of a beat (cycles)
     - Limit (cycles)
   * - 4
     - 20 + 2 - 1 = 21
     - 24
   * - 2
     - 20 + 4 - 1 = 23
     - 24

At LANES = 2 the merged beat of 4 values collects two cycles of values from
each lane.

The return port is rate-matched to the lanes. A data beat is accepted only when
the lanes can take it, and the next header takes the spare cycle while the
lanes finish the last data beat, so rows follow back to back at 128 / LANES
cycles. Two rows for one slot are therefore at least a row time apart, which is
longer than the write-back of the first, so the second reads merged state.

Scheduling
----------

One-tile items (decodes among them) and long items live in separate regions of
the work queue and the tile queue. A one-tile tile goes ahead of a waiting long
tile, and ``LONG_SHARE`` bounds how many can pass it, so long items are not
starved. The first ``RESERVED_SLOTS`` slots take only one-tile tiles, and a
one-tile tile goes only to a slot with no long tile outstanding, so a decode
does not wait behind a prefill. The open slot with the least load wins. A slot's
load is rows times KV blocks of its outstanding tiles, added at dispatch and
removed at the credit. At most one tile leaves in two cycles. The exact
rules are under Tiles and dispatch in :doc:`interface`.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
   * - ``core_clk``
     - 1.111 ns (900 MHz)
     - 10 ns
   * - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns

The tile is built in two speed grades from one RTL and one set of scripts.
The 900 MHz part is the default. The 1 GHz grade runs ``core_clk`` at
1.000 ns in ``func`` mode, and you build it by adding ``GRADE=1000`` to any
make target. It has its own build folder (``build/grade1000``), its own
repair margins and its own sign-off configuration
(``signoff/canopus_ats_1000.toml``). The constraints take the period from
the grade. Everything else is the same in both: the ring and ``shift``
clocks, the uncertainties, the derates and the port budgets, which are delays
outside the tile and do not shrink with its period.

.. list-table:: Floors of each grade
   :header-rows: 1

   * - Floor
     - 900 MHz
     - 1 GHz
   * - Setup at SS in ``func`` mode, 5% of the period
     - +55.6 ps
     - +50.0 ps
   * - Hold at every corner, both modes
     - +6.0 ps
     - +6.0 ps
   * - Port registers from their mean clock arrival, 5% of the period
     - 55.6 ps
     - 50.0 ps
   * - Clock insertion and skew at SS (plan)
     - 300 ps and 40 ps
     - 300 ps and 40 ps
   * - Static drop at the grade's own virus power
     - 2.4% per rail
     - 2.4% per rail

Setup uncertainty is 33 ps and hold uncertainty 8 ps in both modes. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), with
5% OCV. The ``shift`` constraints hold ``test_mode`` high at its port and
time ``scan_en`` as an input against both clocks, so every ``SE`` pin and
clock gate test enable has setup and hold against the clock of its cell. The
gates' test enable, ``scan_en`` and ``test_mode`` together, must not be held
high in timing, because the timer then passes no clock edge through the gate
and every register behind it goes untimed. The scan shift simulation drives
``scan_en`` and ``test_mode`` high, which selects ``SI`` at every scan flop
and opens every gate.

The layout repairs timing towards margins above the floors that sign-off must
read: setup at SS in ``func`` mode of 5% of the period, and +6.0 ps of hold at
FF in both modes. The router's timer reads the same slack as
sign-off within 1 ps on the worst 1,000 ends of each check (``make
timing-correlation``), so a stage's margin is the floor, plus that 1 ps, plus
the worst change that an end sees from the stage's wires to the routed
layout's extraction. The changes below were measured end by end on the first
routed layout of each grade (runs 11a and 12a), over the ends within 200 ps of
setup or 30 ps of hold.

.. list-table:: Margins of the 900 MHz part
   :header-rows: 1

   * - Stage
     - Wires
     - Worst change to the routed layout
     - Setup target
     - Hold margin
   * - Clock tree
     - placement estimates
     - setup -24.9 ps, hold -12.9 ps
     - 55.6 + 1 + 24.9 = 81.5, taken as 82 ps
     - 0 ps
   * - Global route
     - global-route estimates
     - setup -2.1 ps, hold -12.7 ps
     - 55.6 + 1 + 2.1 = 58.7, taken as 60 ps
     - 0 ps
   * - ECO
     - extracted, new wires estimated
     - about 1 ps where the ECO reroutes
     - 55.6 + 1 + 1 = 57.6, taken as 58 ps
     - 6.0 + 1 + 1 = 8 ps

.. list-table:: Margins of the 1 GHz grade
   :header-rows: 1

   * - Stage
     - Wires
     - Worst change to the routed layout
     - Setup target
     - Hold margin
   * - Clock tree
     - placement estimates
     - setup -24.0 ps on register ends, hold -36.2 ps
     - 50.0 + 1 + 24.0 = 75 ps
     - 0 ps
   * - Global route
     - global-route estimates
     - setup -0.4 ps, hold -13.2 ps
     - 50.0 + 1 + 0.4 = 51.4, taken as 52 ps
     - 0 ps
   * - ECO
     - extracted, new wires estimated
     - about 1 ps where the ECO reroutes
     - 50.0 + 1 + 1 = 52 ps
     - 6.0 + 1 + 1 = 8 ps

At the clock tree of the 1 GHz grade two port ends from ``mo_ready`` moved
by -45.3 and -43.0 ps, because the port budgets count from the tree's mean
arrival once it is built. They ended 140 ps above the floor, so the target
follows the register ends.

Hold on estimated wires comes out anywhere from 13 ps worse to 45 ps better
once routed, so no margin before routing would hold the floor. The tree and
global-route stages therefore repair hold to 0 ps, and the ECO repairs the
rest on extracted parasitics. Its new wires are estimated until they are
routed, which moved the worst hold by 0.7 ps at most. The router's setup
repair sizes every cell together and leaves 90 to 115 ps at the tree stage
whatever its target, so the lower targets gave back little area.

The ring and core domains exchange only these signals:

* apply and BIST start cross from ring to core as toggles through ``sync_cell``,
  each followed by one more core register whose change makes the pulse,
* the staged configuration crosses as held data, taken by the core on the
  synchronized apply,
* ``STATUS`` and ``BIST_FAIL`` cross back as one 19-bit word, held in the
  core and taken by the ring on a synchronized toggle, which the ring answers
  with a toggle of its own.

The BIST unit changes several bits of the word at one core edge (busy with
done and pass at the end of a run, done, pass and ``BIST_FAIL`` with busy or
refused at a start), and a core reset clears the error flags together. Bits
that crossed through synchronizers of their own could each settle a ring cycle
apart, and a read would then show a state that the core never held, such as
done with the old pass. The core therefore sends the word only when the ring
has answered the last toggle, and holds it still until the ring answers again.
The ring takes the word at the 3rd ring edge after the core edge that sends
it, or the 4th when the toggle misses the setup time of the first, and a whole
exchange takes at most 3.5 ring cycles. While the ring is in reset both sides
restart the exchange, the ring with an empty word and the core with a cleared
copy, so the first frame that acts after a ring reset reads the core's present
state.

The core sees the ring's reset through a synchronizer of the ring's
synchronized reset (``ring_running``). A ring reset clears the apply and BIST
toggles, which the core would take for requests. ``ring_running`` falls one
core edge before such a change reaches the pulse register, and the core
ignores both toggles while it is low. The core's side of each toggle has no
reset, so a core reset alone makes no false request.

The memory test decides whether to run one core cycle after the start request
reaches it. The request closes the work-item port for that cycle, so an item
transferred at the request's own edge, which the queue's port register shows
only a cycle later, is counted and refuses the run. Without the wait the run's
reset would clear that item from the port register.

The ring frames every word that arrives, in reset or not, and the drop window
after a ring reset applies to frames: a frame whose command word falls in the
window neither executes nor leaves, and its data word is still taken as a data
word.

Resets
------

Each domain has a ``reset_sync`` of three stages. The first two are cleared
by the pin at once, and the third, which has no clear, drives the synchronous
resets, so the raw reset reaches the rest of the design only at clock edges and
the crossing check sees it enter the synchronizer alone. Release takes 3 cycles
of the domain's clock. Every other flop resets synchronously, because ASAP7's
scan flops have no asynchronous reset. Each ready and valid output is the AND
of its register with the reset pin and with the synchronized reset, so it
falls in the same instant as the pin and rises only once the logic behind it is
out of reset. The third stage is a scan flop, so scan controls the reset in test
mode and no bypass is needed. The clock
gates open while their domain's reset is low, so the synchronous reset reaches
gated flops.

.. list-table::
   :header-rows: 1

   * - Registers
     - Domain
     - Cleared by
   * - queues, tiles in flight, credits, loads, slot table, error flags
     - core
     - core reset, and a BIST run
   * - ``STATUS`` BIST bits, ``BIST_FAIL``
     - core
     - core reset
   * - status word exchange
     - both
     - ring reset
   * - staged registers, drop window
     - ring
     - ring reset
   * - ring input register and framing
     - ring
     - none, an idle cycle restarts framing
   * - applied configuration
     - core
     - both resets low together

The functional reset of the dispatch and merge paths is the core reset or BIST
busy. The applied configuration lives in core-domain registers that are cleared
only when both resets are low together, as at power-up, so a core reset alone
keeps it and nothing has to be replayed. The array is reset with the core. The
outcome of each reset alone and of both together, as seen at the pins, is under
Resets in :doc:`interface`.

Test
----

Full scan covers every flop except the first stages of the synchronizers, the
first two stages of each reset synchronizer, which the reset pin clears at
once and for which the kit has no scan flop, and the first-stage spares. There
are 17 chains:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
   * - 0 to 15
     - ``core_clk``
     - the core-domain flops, the 16 chains balanced within 5% of each other
   * - 16
     - ``ring_clk``
     - the ring-domain flops

The ring domain holds far fewer flops than the core, so chain 16 is shorter
than the others and sets no balance. The chains are stitched by location after
the first global placement, branch by branch of the clock within each chain's
region, so that a chain crosses between the branches of two clock gates as
seldom as it can. Such a hop shares little clock path, and at FF it needs
hold buffers.

Every pipeline group with an enable, 32 bits wide or more, is clocked through
``clock_gate``, which wraps ``ICGx2_ASAP7_75t_L``. Its test enable holds the
gate open during shift. Narrower groups use a plain enable. From release 1.4
the three gathered write-back words of the merge path each have a gate of
their own. They load only while a partial row is written back, and in the
power-virus window of release 1.3 their 384 flops were clocked on every edge
and held their value, for 0.43 mW.

Groups that load once or twice a row have gates of their own too: the merge
path's context of each row in flight (behind the header's gate), its outcome
registers and its table of occupied slots, and the partial store's two
slot-state words. The core's copy of the status word loads only when the
status changes, so its 20 flops also have a gate, although the group is
narrower than 32 bits. There are 37 clock gates in all.

Scan enable reaches 10,244 ``SE`` pins and, through an AND with
``test_mode``, the test enable of the clock gates. It is distributed as a
tree of equal depth, built after placement: a leaf buffer (``BUFx4``) over
each group of up to 48 nearby pins, a branch buffer (``BUFx8``) over each
group of up to 16 leaves, and one trunk buffer (``BUFx12f``) at the centroid
of the branches, fed by the port buffer. That gives 256 leaves and 16
branches. Most of the delay lies in the levels that every pin shares, so the
earliest pin is not much earlier than the rest, and hold at the ``SE`` pins is
met with no buffer at any pin. Before release 1.4, repair buffered scan enable
as a chain of up to 14 levels, and the pins one level from the port met hold
by 0.63 ps at FF.

The test protocol is as follows.

* Shift pulses both clocks together, in phase, at 10 ns. Scan enable is a
  synchronous input like the other scan ports: it may change from the rising
  edge of the shift clocks until a fifth of the period (2 ns) after it, so it
  settles well before the next edge. The ``shift`` constraints time it into
  every ``SE`` pin and clock gate test enable against the clock of that cell,
  ``core_clk`` for chains 0 to 15 and ``ring_clk`` for chain 16.
* ``test_mode`` is held high through shift and capture.
* Capture pulses one clock per cycle, ``core_clk`` or ``ring_clk``, never both
  at one edge. Paths from ``ring_clk`` into ``core_clk`` are asynchronous
  crossings without a hold check, and with both clocks on one edge 14 of them
  miss hold (``make test-timing`` gives them).
* Both resets are held high for at least two edges of each clock before the
  first capture, since the first two stages of each reset synchronizer are off
  the chains.

``mem_bist`` runs March C- on all 12 SRAMs in parallel at the core clock,
through BIST ports of the wrappers. March C- takes 10 operations per word, so
the 256-word macros set the run at about 2,600 cycles. The ring starts the run
and reads a pass or fail bit per macro. BIST is refused if any work item was
transferred since the last core reset, because the array keeps its state
across a run. BIST must pass in simulation on the final netlist.

Floorplan
---------

The outline is a rectangle of about 1.6:1 whose area puts standard cells and
macros at 53% of the core. The first estimate comes from the planned count and
the macro sizes:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Standard cells
     - 51,988 cells x 0.16 um\ :sup:`2` = 8,318 um\ :sup:`2`
   * - Macros
     - 1,404 + 234 + 11,236 + 361 = 13,236 um\ :sup:`2`
   * - Cells and macros
     - 21,554 um\ :sup:`2`
   * - Core at 53%
     - 21,554 / 0.53 = 40,668 um\ :sup:`2`
   * - Width at 1.6:1
     - sqrt(40,668 x 1.6) = 255.1 um
   * - Height
     - 255.1 / 1.6 = 159.4 um
   * - First estimate
     - 255 x 160 um, 40,800 um\ :sup:`2`, 52.8%

The average cell of 0.16 um\ :sup:`2` assumes a scan flop (``SDFHx1``,
0.36 um\ :sup:`2`) in about one cell of six and 0.12 um\ :sup:`2` for the
rest. Hold buffers (about 1.2 points), taps and clock-tree repair would put the
placed design at 56 to 59% of an outline taken from synthesized area. The
outline is therefore fixed at RTL freeze from the area of the first routed run,
with its clock tree, hold buffers and taps. Utilization is kept at 53% rather
than packed tighter because the lanes sit under the tracks of the return and
merged buses, and dense clusters exhaust local tracks (see Wirelength,
Congestion and Timing).

The outline was fixed at RTL freeze from the first routed run on the trial
outline, whose cells, clock tree, hold buffers and taps took 9,149 um\ :sup:`2`
(fill and decap excluded):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells with taps, and macros
     - 9,149 + 13,236 = 22,385 um\ :sup:`2`
   * - Core at 53%
     - 22,385 / 0.53 = 42,236 um\ :sup:`2`
   * - Core at 1.6:1
     - 260.0 x 162.5 um
   * - Core on the site and row grid
     - 4,819 sites of 0.054 um by 602 rows of 0.27 um, 260.2 x 162.5 um,
       42,297 um\ :sup:`2`
   * - Die, with a 1.08 um margin
     - 262.4 x 164.7 um, 43,217 um\ :sup:`2`
   * - Utilization of the final layout
     - 53.0%

The band's lower edge, 52%, sized this outline at RTL freeze. From then on the
locked die area holds the outline, and the utilization check keeps the frozen
core (260.23 x 162.54 um) and the band's upper edge of 54%. A layout that needs
less room falls below the band and is reported, not failed. From release 1.4
synthesis maps to the kit's fractional-drive cells, and the 900 MHz layout
stands at 51.0% and the 1 GHz grade at 51.6% (run 15).

Compact outline
~~~~~~~~~~~~~~~

The compact part is the 900 MHz netlist of release 1.4 in an outline of its
own, sized at 53% for that logic. It keeps the width of 262.4 um, so every
north pin stands where the standard outline puts it, and the array's side of
a chip floorplan is the same for both parts. The width is also what the
macro row needs, because the eight partial-row macros and the work queue span
it from 3.1 to 259.3 um. The area comes out of the height, which the lane band
above the macros gives up. The figures are those of the 900 MHz layout of
release 1.4 (run 15):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells, clock tree and hold buffers
     - 8,173.1 um\ :sup:`2`
   * - Taps
     - 183 um\ :sup:`2`
   * - Macros
     - 13,236 um\ :sup:`2`
   * - Cells, taps and macros
     - 21,592 um\ :sup:`2`
   * - Core at 53%
     - 21,592 / 0.53 = 40,740 um\ :sup:`2`
   * - Core height at the standard core's width of 4,819 sites (260.23 um)
     - 40,740 / 260.23 = 156.55 um, or 579.8 rows of 0.27 um
   * - Core on the row grid
     - 580 rows, 260.23 x 156.60 um, 40,751 um\ :sup:`2`, 52.99%
   * - Die, with the 1.08 um margin
     - 262.4 x 158.76 um, 41,659 um\ :sup:`2`, about 1.65:1

579 rows would give 53.08%, and 580 comes nearer the aim. The core keeps its
origin, width and macro row, so every macro stands where it stands in the
standard outline, and the lane band above the partial-row macros is 6 um
shorter (68 um instead of 74). The west pins keep their order and spread over
the shorter edge. The compact part's utilization check keeps its own frozen
core (260.23 x 156.60 um) and the whole band of 52 to 54%.

The eight partial-row macros stand in a row along the south edge, in mirrored
pairs whose pin edges face a shared channel. The row is 8 x 16.72 = 134 um of
macro, 166 um with 2 um halos, plus the four pin channels. This leaves about
255 - 166 = 89 um, less the channels, for the control path in the west. The
macros reach y = 86 um with their halo, so the lane band above them is
160 - 86 = 74 um high. The lanes and the store's logic, about
(38,000 + 4,000) x 0.16 = 6,720 um\ :sup:`2`, fill about 55% of that band.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - South, east two thirds
     - partial-row macros in four mirrored pairs
   * - Lane band, above the macros
     - lane i directly above its macros, under the ``pr_`` and ``mo_``
       pins
   * - Boundary of the two halves
     - ``merge_scalar`` and the slot-state macro, because the scalars fan out
       to all lanes
   * - West third, south
     - work-queue macros and tile queue
   * - West third, north
     - balancer and causal generator, under the ``wi_`` and ``td_`` pins
   * - West edge
     - ring, BIST control, test and clock pins

Because lane i takes elements i and i + 4 of each data beat, it takes two
32-bit fields of ``pr_data`` (bits 32i to 32i + 31 and 32i + 128 to
32i + 159 at LANES = 4). Half of the return bus therefore crosses over to its
lane in the band below the pins. The ``mo_data`` field of lane i is contiguous.

Port registers are placed within 20 um of their pins. Macros keep 2 um halos.
Their pin channels carry soft blockages, so logic does not crowd them, and
keep room for about five hold buffers on each SRAM input.

Wide-memory part
----------------

The wide-memory part holds the partial rows in four ``fakeram7_256x256``
macros (33.25 x 84.0 um) in place of eight ``fakeram_256x128``. A 256x256
macro holds what two 256x128 macros hold in about the same area, so the tile
has 8 SRAMs instead of 12 and half as many macro edges in the south row. The
part is a drop-in for the compact part. Its pins, their order and places,
the register map, ``VERSION``, the port budgets, the test protocol, the outline
and the 900 MHz clock are the compact part's, at LANES = 4. What changes is
the partial-row store, the memory test behind it, the macro row and what
follows from them.

You build it with ``MEMORY=wide``, which implies the compact outline and
900 MHz and builds in ``build/wide``. The RTL selects the organization with
the define ``CANOPUS_WIDE_MEMORY``, which ``design_wide.json`` names and which
synthesis, equivalence, mutants and this part's unit benches are given.
Without the define the RTL elaborates exactly as in release 1.4, instance
names included, and the synthesized netlist of the other parts is unchanged
to the byte.

Store organization
~~~~~~~~~~~~~~~~~~

A lane reads and writes its slice of a row as words of 4 elements, word w
holding elements 4w to 4w + 3 of the slice, as in the other parts. A 256-bit
macro word holds two of them. Word w lies in half w mod 2 of wide word
v = w / 2, the low half in bits 127 to 0, and element k of a half in bits
32k + 31 to 32k. The wide words of a lane are spread over its macros:

.. list-table::
   :header-rows: 1

   * - LANES
     - Macros of lane i
     - Words of a slot
     - Wide word v of slot s
   * - 4
     - macro i
     - 8, in wide words 0 to 3
     - macro i, address 4s + v
   * - 2
     - macros 2i and 2i + 1
     - 16, in wide words 0 to 7
     - macro 2i + (v mod 2), address 4s + v / 2

Each slot takes 4 addresses of each macro, 256 in all, at either lane count.
Half h of wide macro j holds exactly what partial-row macro 2j + h holds in
the compact part, at both lane counts, so the memory test names the halves by
the compact part's macro numbers.

Read and write-back schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane merges one element per cycle. As in the other parts, the store
reads one word of each lane at stage 2 of the lane pipeline when the word's
first element is there, and captures it in the cycle after the read, into the
half of the lane's two-word read register that matches the word's parity. The
lane picks its stored element from that register at stage 6.

In this part every such read is a 256-bit read of the wide word, and only
the half that holds the word is captured. Each wide word is therefore read
twice in a row, once for each half. One read per wide word would need a third
word of read register per lane, because the capture lands while the first
element of the new wide word is at stage 3 or 4, and the last four elements of
the previous wide word, which the lane takes from the other half of the
register, are then still at stages 4 to 7. Reading twice keeps the read
register at two words per lane for one more macro access per 8 elements.

The wide macro has no write mask, so a write-back is a whole 256-bit word. Each
lane gathers the first seven merged elements of a wide word in registers as
they leave stage 11 and writes all eight in the cycle that the eighth is at
stage 11. A macro then sees two reads and one write in each 8 elements of its
lane.

Reads take the elements whose index is 0 mod 4 at stage 2, and write-backs
those whose index is 7 mod 8 at stage 11. Without gaps stage 11 is 9 elements
behind stage 2, so a write-back of wide word v meets the read of wide word
v + 2 in the same cycle. That word lies in the same macro at either lane
count, so in steady flow every write-back meets a read on its macro. Gaps on
``pr_valid`` and stalls from ``mo_ready`` freeze or spread both stages and
move the meetings, but never put two reads closer than 4 cycles or two
write-backs closer than 8, because at most one element a cycle enters each
stage.

A write-back yields to a read. When a read takes its macro in the same cycle,
the write goes to the macro on the next cycle from a one-word write buffer.
The buffer holds the macro, the address and the eighth element of each lane,
because the merged output moves on. The seven gathered elements stay in their
registers for that cycle, since the next element can overwrite the first of
them only at the end of it. A deferred write cannot meet a read, because reads
are at least 4 cycles apart, nor another write-back, which is at least 8
cycles later. An assertion in the store checks both, so one entry is enough
and a write is never delayed by more than one cycle.

The two reads of wide word v in a row take place when elements 8v and 8v + 4
are at stage 2, before its write-back when element 8v + 7 is at stage 11. The
next row for the same slot follows at least a whole row behind, so its element
8v trails element 8v + 7 of the earlier row by at least 128 / LANES - 7
places in the pipeline (25 at LANES = 4). When it reaches stage 2 the earlier
element is at stage 27 or later, past stage 11 and the one cycle of a deferred write,
whatever the gaps and stalls between them. The next row therefore reads merged
data, and no forwarding is needed. The beat latency and the row rate are those of
the other parts, because the read stage and the lane stages are unchanged and
the write-back is off the path to ``mo_``.

A core reset clears the buffer's valid flag. A write deferred in the cycle in
which ``core_rst_n`` falls can still land in the first cycle of the reset,
because the synchronized reset reaches the store one edge later. Its word is
complete, and it is never read, because the slot table starts empty after the
reset and no stored word of an earlier row is read again.

The organization changes these registers at LANES = 4:

.. list-table::
   :header-rows: 1

   * - Registers
     - Compact part
     - Wide-memory part
     - Change
   * - gathered elements
     - 4 lanes x 3 x 32 = 384
     - 4 lanes x 7 x 32 = 896
     - +512
   * - write buffer data
     - 4 lanes x 128 = 512
     - 4 lanes x 32 = 128
     - -384
   * - write buffer address, macro and valid
     - 10
     - 10
     - 0
   * - all
     -
     -
     - +128

Synthesis of the wide RTL, with the settings of the release, gave 52,990
standard cells and 10,367 registers, 89 cells and 127 registers more than the
compact part's netlist (52,901 cells), and 10 um\ :sup:`2` more of standard
cells (6,903.1 against 6,893.0 um\ :sup:`2`). The new registers take about
37 um\ :sup:`2` as synthesized and 47 um\ :sup:`2` once scan replaces them,
and the write buffer's narrower data path gives most of that back. The
captured macro's index is constant at one macro a lane and needs no register.

Memory test
~~~~~~~~~~~

March C- runs on the wide macros with the same sweep of 256 addresses, each
a 256-bit word of all zeros or all ones, so BIST takes as long as in the
other parts. The two halves of each read word are compared apart, and
``BIST_FAIL`` keeps its 12 bits. Bits 0 to 3 keep their macros, and bit
4 + 2j + h is set when half h of wide macro j reads wrong, so a stuck bit in
either half of any wide macro shows. The table is under Memory test in
:doc:`interface`.

Macro row and channels
~~~~~~~~~~~~~~~~~~~~~~

A ``fakeram7_256x256`` has all 523 signal pins (256 data inputs, 256 data
outputs, 8 address bits, write enable, chip enable and clock) on its left
edge on M4, at a pitch of 0.144 um over its 84 um height. A
``fakeram_256x128`` has 267 on the same edge at 0.288 um. M1 to M4 are blocked
over the macro, so every net leaves the edge on M4 and must turn to a vertical
layer beside it, in the channel, before it can run north to the lanes over
the macros on M5 and M7 or in the channel.

The routing layers give these tracks across a 12 um channel:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch
     - Tracks in 12 um
   * - M4
     - horizontal
     - 0.048 um
     - (pin layer, one pin on every third track)
   * - M3
     - vertical
     - 0.036 um
     - 333
   * - M5
     - vertical
     - 0.048 um
     - 250
   * - M6
     - horizontal
     - 0.064 um
     - (over the macro)
   * - M7
     - vertical
     - 0.064 um
     - 187

That is 770 vertical tracks, less those of the M5 power straps. In the compact
part two 256x128 macros face a shared 12 um channel with 534 pins, 69% of its
vertical tracks, and that row routed with no overflow. One wide macro edge has
523 pins, so a wide macro with a 12 um channel of its own loads it as the
compact part loads a shared one. Two wide edges facing one channel would put
1,046 pins on it and need about 24 um to keep the same load. That takes the
same width of the row as two channels of 12 um, but it doubles the via stacks
and pin stubs in one place, where the M4 track at each pin height carries a
pin from either side and the hold buffers of both macros' inputs compete for
one strip. Each wide macro therefore has a channel of its own.

All four wide macros are placed in orientation R0, pins to the west, each with
its 12 um channel on its west side, in lane order from west to east. The
channel of lane 0 faces the work queue's east edge, which has no pins. The four
units of channel and macro take 4 x (12 + 33.25) = 181.0 um, against
4 x 45.44 = 181.8 um for the compact part's four pairs, so the units stand
where the pairs stand, with equal gaps between them, and lane i's logic sits
above its macro and channel under the ``pr_`` and ``mo_`` pins. Each channel
carries a soft blockage, as in the other parts.

The slot-state macro stays between the lane halves, but not where the other
parts put it. There it is centred on the gap between pairs 1 and 2 and stands
over the back of a mirrored macro, which has no pins. In this part that gap is
8.6 um, narrower than the 16.72 um macro, and the same place would cover the
west 4 um of channel 2 from y = 91 um, taking 113 of its M3 tracks. The
slot-state macro is therefore placed with its east edge and halo west of
channel 2, over the east part of wide macro 1, whose east edge has no pins,
and its own pin channel lies over wide macro 1 too.

The spare groups keep their grid. A grid point is dropped when its group would
land on a macro, within 4 um of one, or in a pin channel's blockage, so no group
sits among the SRAM pins where the hold buffers go.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The part keeps the compact die (262.4 x 158.76 um) and core
(260.23 x 156.60 um, 40,751 um\ :sup:`2`). Its macros take
2 x 702.2 + 234.1 + 361.2 + 4 x 2,793.0 = 13,171.7 um\ :sup:`2`, about 64 um\ :sup:`2`
less than the compact part's 13,236 um\ :sup:`2`. The synthesized standard
cells take 10 um\ :sup:`2` more, so the estimate from the compact part's
layout (run 16) is:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Cells, clock tree and hold buffers of run 16, and the added cells
     - 8,164.7 + 10 = 8,175 um\ :sup:`2`
   * - Taps
     - 183 um\ :sup:`2`
   * - Macros
     - 13,171.7 um\ :sup:`2`
   * - Cells, taps and macros
     - 21,530 um\ :sup:`2`
   * - Utilization of the compact core
     - 21,530 / 40,751 = 52.8%

The part is held to the band of 52 to 54% of the compact core by ``make
utilization``, and its layout's own figure is in the record of run 17.

Power
~~~~~

A 256x256 access moves twice the bits of a 256x128 access, so the
specification's estimate for the IR analysis is twice the 2.5 mW of the
256x128, 5.0 mW a wide macro. Its views charge 2.55 mW at 900 MHz, and the
sign-off configuration adds the other 2.45 mW to each. The smaller macros keep
the views' power, which covers their estimate of 1.2 mW.

.. list-table::
   :header-rows: 1

   * - Macros
     - Compact part
     - Wide-memory part
   * - partial rows
     - 8 x 2.55 = 20.4 mW
     - 4 x 5.0 = 20.0 mW
   * - work queue, slot state, tile queue
     - 3 x 2.55 + 5.0 = 12.7 mW
     - 12.7 mW
   * - all
     - 33.1 mW
     - 32.7 mW

The grid keeps its layers, widths and pitches, and the die is the compact
part's, so the feed points are the compact part's, from the same file. The
static drop is held to 2.4% per rail at the virus window's power, as in the
other parts.

Spare cells
-----------

Spare cells let a late fix to a part whose base layers are made be a change
of metal and vias alone. They are placed by the spare stage after the first
global placement, before the scan chains are stitched and before the clock
tree is built, and both speed grades take the same spares from the same
script and settings.

Each group holds one row of gates and, above it, one row of flip-flops:

.. list-table::
   :header-rows: 1

   * - Cell
     - In each group
     - Reason
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any AND, OR or decode term; two of each, because a term and its
       complement or a two-level function take a pair
   * - ``INVx1``
     - 2
     - polarity, and the complement of a select
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - a buffer of either strength to mend slew or hold on a patched net, or to
       drive a long patch wire
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - the set and clear terms of a sticky flag or an enable in one cell
   * - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - compares, parity and count fixes
   * - ``AO22x1``
     - 1
     - the 2:1 select, with a spare inverter on the select, because the kit
       has no multiplexer cell
   * - ``SDFHx1``
     - 1
     - a new state bit on the group's clock, already on a scan chain
   * - ``TIEHIx1``
     - 1
     - a constant one for a patch gate's unused input, or for a constant that
       synthesis left on a tie cell. Constants that synthesis folded into logic,
       such as the bits of ``VERSION``, change by a gate term instead
   * - ``TIELOx1``
     - 1
     - holds every input of the group

The ring's group takes, in place of the one ``SDFHx1``, two ``SDFHx1`` and
two ``DFFHQNx1`` on ``ring_clk`` and one ``SDFHx1`` and two ``DFFHQNx1`` on
``core_clk``. The plain flops serve as the first stage of a new
synchronizer in either direction, since the ring is where the two domains
meet.

The share follows from what a late change takes and from the outline. A
status flag with its crossing and its read path, or a fix to a decode, takes
20 to 40 gates and one to four flip-flops. The six groups added over the balancer hold
78 gates, room for two such changes there. The outline allows about
9,420 um\ :sup:`2` of cells, and the 1 GHz grade's base without spares took
9,011.6 um\ :sup:`2` (run 12), so the spares take 51.7 um\ :sup:`2`, 0.6%
of the cell area and 0.8% of the instances, an eighth of the room left (run
13). The rest stays for the hold buffers that a patch may need.

The groups stand on a regular grid of 36 um by 27 um over the whole core. A
point whose group would land on a macro, or within 4 um of one, is dropped, so
no group sits in a pin channel. The balancer, the work queue and the ring,
where late changes are likeliest, get a second grid of half the pitch over
the middle 80% of their registers, as they lay on the 900 MHz layout of
release 1.3, where the spares were frozen. That grid is offset from the first
by a quarter pitch and fixed to the core, so every layout takes the same
points. From release 1.4 the boxes are fixed in the settings, since the
balancer's registers moved with the new synthesis and would have taken three
groups more. The
work queue's box is narrower than the second grid's pitch and takes no point of
its own, so its groups are the two of the balancer's that lie at its east edge.

.. list-table::
   :header-rows: 1

   * - Band
     - Groups
   * - West third, north: balancer, work queue, causal generator
     - 12, six of them on the second grid
   * - Lane band, over the partial-row macros: lanes, store, scalar unit
     - 14
   * - West edge: ring
     - 2, one on the second grid and one with the ring's flip-flops

The compact part keeps this plan. Its core has the same origin, width and
macro row, and the grid's top row of points (y = 149.58 um) lies under its
core's top edge, so all 27 points of the two grids stand where the boxes of
the freeze put them in the standard outline, and none moved. The ring's group
is placed at the middle of the ring's registers in each layout, as in both
grades of 1.4, and lies at (10.57, 101.97) um in the compact part.

The wide-memory part keeps the compact part's core and its 27 points. Four
grid points fall in the channels of its macro row, at x = 160.43 um
(y = 14.58, 41.58 and 68.58 um, channel 2) and at (52.43, 68.58) um
(channel 0). The spare stage drops a point whose group would land in a
partial-row macro's channel, so none of them takes a group, and none moved.
Each of the four falls on a 256x128 macro in the other parts and is dropped
there too, so the wide part has the same 454 cells in 28 groups at the same
points. Its ring group lies at (9.42, 104.39) um.

Every input of a spare is tied to its group's ``TIELOx1`` and not to a rail,
so a metal edit can free it, and every output is left open. The spare
flip-flops are connected to their clock's root before the tree is built, so
the tree builder clocks them like any other sink. The ``SDFHx1`` spares are
stitched into their clock's chains with the other scan flops. Only the
first-stage spares stay off scan, as a synchronizer's first stage does. A
patch therefore adds no clock sink and no unscanned register.

The spare gates, the tie cells and the tie nets are ``dont_touch``, so repair
can neither size, buffer nor remove them. The spare flip-flops are not,
because a ``dont_touch`` flip-flop stops the tree builder and the scan
stitching, which must connect their clock and scan pins. Their data inputs
are tied, and their outputs reach only the next scan input, so repair finds
no path through them to change. The spare stage writes its list to
``spares.txt`` in the build folder, and the floorplan check reads it. The
check passes when every listed spare stands with its master, each data input
is held by a tie cell, no output drives a load other than the scan chain, and
each spare flip-flop is clocked from its clock's port. It also takes the
first-stage spares as the only plain flops besides the synchronizers' first
stages.

Clock tree
----------

``core_clk`` enters the west edge at y = 120 um, the height of the centroid of
the core's sinks, which lies in the lane band above the partial-row macros. A
placed feeder of three buffers with no taps runs straight east from the pin on
M5 to M7, at double width and spacing, to that centroid. The tree builder then
balances all sinks from that one root. Separate trees from several taps would
not be balanced against each other, and a trunk on the centre line would cross
the macros. The pin first stood at the middle of the edge (y = 83 um), where
the feeder had to rise 38 um and took a fourth buffer.

SRAM clock pins hang on the register tree, each through a buffer of its own
near the macro, fed by a small tap buffer (``BUFx4f``) beside the driver of
the nearest register leaf or of a net up to five levels above it. The tap
takes the macro's long wire off the tree net, which would otherwise load it.
In release 1.2 that load set the latest registers, and at 1 GHz it made the
SRAM inputs see their clock 13 ps late against the registers that write them
(run 13). The tap's level and the macro buffer's size first aim to put the
macro 30 ps ahead of its leaf's registers, which helps the SRAM inputs to
their 50 ps of hold. The weak ``BUFx2`` and ``BUFx3`` are among the sizes,
because a macro on its leaf's own net can still come too early. Each macro's
lead then grows by the hold that its inputs miss at FF, up to the ECO's 8 ps
margin, scaled by the ratio of the macro's clock arrivals at SS and FF. The
growth stops where the setup on the macro's inputs at SS would fall to the
tree's target, or the hold on its outputs at FF to the ECO's margin. Before
the leads grow, the SRAM inputs have 160 ps of setup or more to spare and
their outputs 150 ps of hold, so hold decides every lead. A macro that ends
over 20 ps off its aim takes every buffered level up to the feeder, and all
macros are aimed again. One still off keeps the lead that it reached, never
less than the first 30 ps, and hold repair buffers the inputs that then miss.
The stage stops only if a macro ends over 20 ps short of 30 ps. The released
parts meet every aim on the first pass. In the wide-memory part the registers
that write the wide macros stand behind the gathered words' clock gates, whose
branches arrive about 20 ps before the free leaves, so every wide macro needs
21 to 32 ps more lead, and wide macro 3, on a deep branch, reaches it only from
above its five levels (run 17). The tap still loads its net a little,
so that net's driver is sized again until the registers below it come back
to the arrival that the tree builder gave them. The root's driver is the
feeder's last buffer, which is kept as it is.

The routed layout's ECO measures each SRAM's input hold at FF again on the
extracted wires, before it repairs hold. Routed wires shorten a short
write-data path and its gated launch branch by a few ps more than the SRAM's
own clock. A wide macro's write data come from the gathered words through a
single gate, so hundreds of its inputs can fall under the 8 ps margin at
once. An SRAM whose inputs miss the margin there takes the least lead that
meets it, from the size of its clock buffer or from a tap up to two levels
nearer the root. Its input setup at SS must keep the ECO's setup target and
its output hold the 8 ps margin. Hold repair then buffers only the inputs
that still miss. In release 1.9 (run 20) this moves the four wide macros and
the tile queue's write clock in the wide-memory part, two partial-row macros
in the compact part and one in the 1 GHz grade. The SRAMs of the 900 MHz
part meet the margin, and its layout is that of 1.8.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Checked by
   * - Insertion delay at SS
     - 300 ps
     - the project's clock script
   * - Skew at SS, over flops
     - 40 ps
     - the project's clock script
   * - SRAM clock ahead of its leaf's registers
     - 30 ps plus the lead that its inputs' hold needs, within 20 ps of that
       aim where the tree can give it, and never under 30 ps by more than
       20 ps; on the routed wires, the least lead at which its inputs meet
       the 8 ps hold margin
     - the clock-tree stage and the ECO
   * - Port registers from the mean arrival
     - 5% of the period, 56 ps
     - sign-off

``ring_clk`` gets a small separate tree in the west.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1, M2
     - standard-cell rails
   * - M5, M6
     - narrow straps at a wide pitch, stitching the rails to the upper grid and
       reaching the SRAMs' M4 power pins
   * - M7
     - no strap, kept for signals
   * - M8, M9
     - power mesh, densest over the lanes and partial-row macros
   * - bumps
     - one array at a 50 um pitch, VDD and VSS alternating

A 50 um array, centred on the die, puts 5 columns by 3 rows of bumps over
262.4 x 164.7 um, 15 in all: 8 VDD and 7 VSS. A feed point is wherever an M9
strap crosses a bump's 16 um landing pad, and ``scripts/bump_sources.py``
lists them from the final DEF. The first grid, with one 1.6 um strap per net
every 12.8 um on M8 and M9 and 0.12 um M5 straps every 10.8 um, dropped 10.7%.
The grid now has 2.0 um M8 and M9 straps every 6.4 um per net, 0.216 um M5
straps every 5.4 um and 0.576 um M6 straps every 10.8 um, all within the
deck's width limits, and the SRAM grid's M5 straps reach M8 by stacked vias.
The mesh is uniform, because the SRAMs on the west edge, not the lanes, set
the worst drop. The wider M5 straps cost about 24 ps of setup slack through
the tracks they take.

The compact part keeps the layers, widths and pitches, and its own feed points
stand in a file of their own. Its die is 5.94 um shorter, so an array
centred on it would stand 2.97 um lower against its north edge than the
standard part's. A chip floorplan keeps the north edge, which faces the array,
on one line for either part, so the compact part's analysis hangs the rows
from the north edge at the standard part's distance of 32.35 um. Its bumps
then stand at y = 26.41, 76.41 and 126.41 um, the south pads 18.4 um inside
the die, at the same places from the north edge as over the standard part.
The feed points of the standard outline are unchanged.

The static drop limit of the specification is 3% per rail at 1.25 times the
power of the power-virus run. Static drop scales with power, so the run's own
power is held to 3% / 1.25 = 2.4%, at the typical corner (16.8 mV of 0.70 V).
In a hierarchy this limit would be shared out between the levels, because
their drops add. This tile is flat and is the only level, so the whole 2.4%
applies to it.

The SRAM power in the analysis is taken from the views, and nothing is added
(DR-08 in :doc:`design_review`). The figures rest on typical-only views and
are estimates:

.. list-table::
   :header-rows: 1

   * - Macro
     - From the views
     - Specification's estimate
   * - single-port (11)
     - 1.345 pJ x 2 edges x 900 MHz + 0.13 mW = 2.55 mW each
     - 2.5 mW (256x128), 1.2 mW (smaller)
   * - register file (1), two clocks
     - 5.0 mW
     - 1.2 mW
   * - all 12
     - 33.1 mW
     - 24.8 mW

The virus run sets the idle-read bit, so each SRAM is accessed on each
cycle. It first fills all 64 partial slots with all parts but the last of
each sequence. It then measures power only in a window while the last parts
merge and leave on ``mo_`` back to back at full rate, 64 rows of 128 / LANES
cycles, with the other ports busy at the rate their handshake allows. The
testbench prints the window as ``FIGURE`` lines, so sign-off's power window
can name them. Its data has random signs and mantissas, maxima of one slot
within 40 of each other, sums from 1 to 4,096 and 2 to 4 parts, so that all
multipliers and adders switch.

Sign-off run 08 found the following static drop at the virus window's power
of 58.2 mW (4,915 to 7,118 ns of the workload run), at TT, with the bumps of
the plan as sources. The figures rest on the typical-only SRAM views and are
estimates. ``make ir-map`` draws each rail's map from sign-off's voltage file,
with its scale in mV and the worst point marked.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Place of the worst drop
     - Mean drop over the cell pins
     - Limit
   * - VDD
     - 6.48 mV, 0.93%
     - x = 15.6 um, y = 63.0 um, at the tile queue's register file
     - 2.14 mV
     - 16.8 mV, 2.4%
   * - VSS
     - 8.03 mV, 1.15%
     - x = 15.6 um, y = 63.0 um, at the tile queue's register file
     - 2.30 mV
     - 16.8 mV, 2.4%

.. image:: images/ir_drop_vss.png
   :width: 600
   :alt: static IR drop on VSS

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - SS budget, 900 MHz (ps)
     - SS budget, 1 GHz (ps)
   * - Period
     - 1,111
     - 1,000
   * - Setup uncertainty
     - 33
     - 33
   * - Scan flop clock-to-Q and setup
     - 117
     - 117
   * - OCV on the data path and uncommon clock, with skew
     - 100
     - 100
   * - Left for logic and wire
     - 1,111 - 33 - 117 - 100 = 861
     - 1,000 - 33 - 117 - 100 = 750
   * - Budget for logic and wire in one stage
     - 850, leaving 11 ps
     - 750
   * - Budget into a clock-gate enable
     - 850 - 100 = 750
     - 750 - 100 = 650
   * - SRAM clock-to-output, 218 ps with the 10% typical-view derate
     - 240 (estimate)
     - 240 (estimate)

The RTL was pipelined for the 900 MHz budget. The same RTL meets the 1 GHz
floor once the layout's repair has sized the slowest stages and given them
SLVT cells, 12.4% of all cells against 8.5% at 900 MHz (run 12).

The 100 ps holds the 40 ps skew target and the 5% derates on the data path
(about 43 ps on 850 ps) and on the clock branches that the two flops do not
share. A clock gate is clocked ahead of the flops it feeds, by the buffers
between them, so its enable gets 100 ps less. SRAM read data arrives 240 ps
into the cycle, so you register it or use it only through shallow logic. A
full FP32 multiplier takes two stages and an adder two or three.

Port budgets count from the mean clock arrival at the port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside, before the flop's setup or clock-to-Q
   * - ``td_``, ``pr_``, ``mo_``
     - 444 ps
     - 1,111 - 444 - 33 = 634 ps at 900 MHz, 1,000 - 444 - 33 = 523 ps at 1 GHz
   * - ``wi_``
     - 555 ps
     - 1,111 - 555 - 33 = 523 ps at 900 MHz, 1,000 - 555 - 33 = 412 ps at 1 GHz
   * - ``ring_in_``, ``ring_out_``
     - 4 ns
     - 10,000 - 4,000 - 33 = 5,967 ps

Every data input therefore lands in a flop with no logic ahead of it, and
every output leaves a flop through at most the reset gate. A registered ready
would halve the rate of a sending port, so ``td_ready`` and ``mo_ready`` drive
the load enable of a two-entry output skid buffer. The receiving ports keep a
two-entry skid behind their registered ready.

The flow uses LVT cells. SLVT is allowed on at most 28% of cells and comes in
only through repair of critical paths. Placed timing with scan, clock gates,
OCV and uncertainty should come within 5% of the period before RTL freeze.

Status
------

RTL freeze is declared. ``LANES`` is 4, set from the first synthesis count
(55,677 cells against 41,722 at ``LANES`` = 2), and the outline above is fixed.
A later RTL change needs a reason from a report, a review or a failing test.

The first RTL change after freeze was the change order of release 1.3.1. A
stray credit pulse used to be dropped without a trace, so an array that
returned more credits than it had taken tiles went unseen. The change adds
``CREDIT_ERROR`` to ``STATUS`` and raises ``VERSION`` to 0x0101. Release
1.3.1 built it from spare cells on the routed base of 1.3 (see Spare cells).
From release 1.4 the change is in the RTL, and the layout is a new base.

Release 1.6 adds the wide-memory organization of the partial-row store behind
the define ``CANOPUS_WIDE_MEMORY``. The reason is a derivative part, and the
plan was reviewed before the RTL changed (Wide-memory part, and the design
review). Without the define the RTL of 1.6 synthesized to the netlist of 1.4
to the byte.

Release 1.7 mends three faults of the RTL that broke rules of
:doc:`interface`: frames cut in two by the ring-reset window, a work item
lost at the edge of a BIST start, and ``STATUS`` bits that crossed to the ring
one by one (CR-1 to CR-3 in the design review). The changed plan was
reviewed before the layouts. Every part is laid out again from the mended
RTL, with the floorplans, pins and scripts of 1.6.
