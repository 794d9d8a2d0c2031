14 Hand-off views of the 1.3.1 part, release 1.3.2
===================================================

Release 1.3.1 signs off both grades, but its hand-off package had no timing
model of ``shift``, no description of the scan chains and the register map of
1.0. This run completes the views of that part and releases them as 1.3.2. No
layer changes: the base layers, the metal patch, the pins and ``VERSION``
(0x0101) are those of 1.3.1. The inputs of every stage that builds the base
and the patch stay byte for byte as they were: synthesis through the finish
stage, the GDS and the extraction, the change's synthesis and metal patch,
``flow/settings.tcl``, the timer and repair settings, the source constraints,
the RTL, the locked testbench, ``eco/credit_error.patch`` and
``eco/base.sha256``. The views stage, the hand-off scripts, the documents and
the unit benches changed.

Layouts
-------

Release 1.3.1 was rebuilt from its commit (``b597187``) with ``build``
linked to an empty folder before anything changed. Each grade's base came
out with the DEF that release 1.3 recorded, and its patch with the DEF below,
which ``eco/change.sha256`` now holds. Every build of this run, the release's
included, gave the same four files.

.. list-table:: sha256 of the DEFs
   :header-rows: 1

   * - Grade
     - DEF
     - sha256
   * - 900 MHz
     - base of 1.3
     - ``badff08fc1172de8ee357ae2d61a170d9e1f52bedfa8c9f13c98b9d77ae72e67``
   * - 900 MHz
     - patched, 1.3.1 and 1.3.2
     - ``b8b0d70fa6c1e14ef00fd32bb58a00ec5bac3f54ced7c9961b09f015a4915acf``
   * - 1 GHz
     - base of 1.3
     - ``e08bfc3a2fdd79d5f7ae46a2ef00a766f11fa338324e8013ce8535923aa473dd``
   * - 1 GHz
     - patched, 1.3.1 and 1.3.2
     - ``2f8fe7138b233612dd8199d155214ac83fdb730ce8f2ac2959fd381daa3ae160``

Release 1.2 still builds from ``f0dac3d``, to the DEFs of run 12
(``53cdeba4da6de4d64b96b4a34a57374bce1311ca23814983cfed2b3ddd20498d`` at
900 MHz, ``ac43ff98336f096bfb20a9efe4d773e3ee9354395b0819cc6c694aa148ce7abb``
at 1 GHz).

Review first
------------

Before any view was written, the plan and the 1.3.1 package were reviewed
by working each case on the package's netlist and SPEF in a timer. The
findings are SR-45 to SR-53 of the design review's section on the hand-off
views of 1.3.2. Four of them shaped the job:

* ``scan_en`` into the ``SE`` pins is timed in neither mode (SR-45). Held at
  the port in ``func`` and at the pins in ``shift``, the path that a tester
  drives whenever it switches from shift to capture has no check. It is
  measured below and stays open, since the source constraints are frozen.
* With both clocks pulsed at one capture edge, 14 paths from ``ring_clk``
  into ``core_clk`` miss hold at FF (SR-46). The test setup pulses one clock
  per capture cycle.
* A top that reads both modes' libraries into one session links its
  instance to the first library read (SR-47). The ``shift`` model got files
  and a library name of its own, and the integration notes time one mode a
  session.
* The ``func`` model already held the ``scan_in`` checks, while the
  comparison skipped every scan port (SR-48). Both models are now compared
  at all 34.

Timing model of ``shift``
-------------------------

The views stage writes ``canopus_ats_shift_CORNER.lib`` (library
``canopus_ats_shift_CORNER``) and ``canopus_ats_model_shift_CORNER.sdc`` at
SS, TT and FF, each corner in a session of its own, as the ``func`` models
are written. The ``shift`` model holds the setup and hold checks of
``scan_in`` against ``core_clk`` for chains 0 to 15 and against ``ring_clk``
for chain 16, the clock-to-output arcs of ``scan_out``, the checks of
``scan_en`` at the clock gates' test enable, and every functional arc that
the ``shift`` constraints time. ``test_mode`` is held at its port and has no
arc. Its model constraints restate the shift budgets: both clocks at 10 ns,
2 ns outside the tile at the scan ports and ``scan_en``, and the reference
arrivals of the ``func`` constraints, which the ``shift`` constraints share.

``make handoff`` reads each model under a one-instance wrapper and compares
every port that the mode times, at each corner, in setup and hold, each
port's slack from its worst path, with the netlist and its SPEF under the
source constraints, at the tolerances of ``func`` (2 ps optimistic, 15 ps
pessimistic). Both grades passed.

.. list-table:: Worst difference of the models from the source constraints (ps), run 14
   :header-rows: 1

   * - Grade and corner
     - ``func`` setup
     - ``func`` hold
     - ``shift`` setup
     - ``shift`` hold
   * - 900 MHz, SS
     - -0.55 to +0.26
     - -0.49 to +0.31
     - -0.55 to +0.26
     - -0.49 to +0.31
   * - 900 MHz, TT
     - -0.63 to +0.13
     - -0.30 to +0.21
     - -0.73 to +0.13
     - -0.30 to +0.30
   * - 900 MHz, FF
     - -0.50 to +0.15
     - -0.32 to +0.17
     - -0.67 to +0.15
     - -0.32 to +0.22
   * - 1 GHz, SS
     - -0.46 to +0.20
     - -0.49 to +0.41
     - -0.46 to +0.61
     - -0.49 to +0.41
   * - 1 GHz, TT
     - -0.57 to +0.13
     - -0.36 to +0.20
     - -0.77 to +0.34
     - -0.36 to +0.21
   * - 1 GHz, FF
     - -0.53 to +0.15
     - -0.32 to +0.15
     - -0.73 to +0.36
     - -0.32 to +0.34

A negative figure is the model reading less slack than the netlist. The
written constraints of both modes read the source constraints' slack
exactly (0.00 ps) at every port. Loaded as three corners of one session,
each model gave every port the slack of its corner alone.

Seen failing, in ``make views-bad-inputs`` on the 900 MHz base:

* the ``func`` model of SS served as the ``shift`` model, that is a model
  written under the ``func`` constraints: 36 misses, all at ``scan_en`` and
  the 17 ``scan_out`` ports in setup and hold, since ``func`` holds
  ``test_mode`` low and every ``scan_out`` with it; the read-back fails too,
  as the model lacks the arcs of ``scan_en``;
* the ``shift`` model constraints of TT with chain 3's input budget made
  20 ps optimistic: ``scan_in[3]`` reads 20.02 ps more setup and 20.10 ps
  more hold than the netlist, the only two misses;
* as before, a ``func`` model written without the derates, and written
  constraints that count the ``core_clk`` budgets from an SRAM's clock pin.

Scan chains in the package
--------------------------

After the flow, ``make scan-description`` writes the chains of the netlist
that the package holds, for 1.3.2 the patched one, into
``canopus_ats_scan.def`` (a DEF with a ``SCANCHAINS`` section alone) and
``canopus_ats_scan.txt`` (the chain table, the registers off the chains with
their reasons, and the test setup). The routed DEF is not touched. Its
writer checks each chain against the netlist, from ``scan_in`` through every
cell's ``SI`` and ``QN`` to the ``scan_out`` gate, and fails if a register is
neither on a chain nor explained. The package's read-back loads the layout,
reads the scan DEF with ``read_def -incremental``, and fails on any instance
or pin not found (ODB-0421) or a chain that differs from the table.

.. list-table:: Chains of the 1.3.1 part, both grades
   :header-rows: 1

   * - Chain
     - Ports
     - Clock, edge
     - Length
   * - 0, 2, 4, 8, 10, 12
     - ``scan_in[k]``, ``scan_out[k]``
     - ``core_clk``, rising
     - 634
   * - 1, 3, 5, 6, 7, 9, 11, 13, 14, 15
     - ``scan_in[k]``, ``scan_out[k]``
     - ``core_clk``, rising
     - 635
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``ring_clk``, rising
     - 87

Every cell is an SDFH scan flop that passes its ``QN`` to the next ``SI``.
There is no lock-up element. The chains hold 10,241 cells, and 29 registers
are off them, 10,270 in all, as the netlist counts:

.. list-table:: Registers off the chains
   :header-rows: 1

   * - Registers
     - Count
     - Reason
   * - first stages of the synchronizers into ``ring_clk`` and ``core_clk``
     - 21
     - may go metastable; each second stage is on a chain
   * - first and second stages of the two reset synchronizers
       (``DFFASRHQN``)
     - 4
     - cleared at once by the reset pin, and no scan flop of the kit has a
       clear; each third stage is on a chain
   * - spare first stages of release 1.3
     - 4
     - ``spare_ring_first_0`` carries ``CREDIT_ERROR`` into ``ring_clk`` from
       1.3.1; the other three are unused

The shift test simulates the patched netlist from the two files alone. It
drives ``test_mode``, ``scan_en`` and the resets as the description states,
pulses both clocks for 635 cycles a load, shifts 14 loads and a flush, and
after each load compares every cell's state with the bit that the
description places there (143,374 cell states and 151,684 ``scan_out`` bits
in both grades). Seen failing: a scan DEF with a missing instance or pin
stops the read-back with ODB-0421; a description with two neighbouring cells
of chain 3 swapped fails on both cells; one with chain 5 a cell short fails
on 1,275 ``scan_out`` bits.

Test timing
-----------

``make test-timing`` measures the two paths that the constraints leave to
the test program, on the package's netlist and SPEF at SS and FF:

.. list-table:: Test timing of the 1.3.1 part, run 14
   :header-rows: 1

   * - Path
     - 900 MHz
     - 1 GHz
   * - ``scan_en`` to ``core_clk`` ``SE`` pins, hold at FF
     - +0.63 ps (``spare_05_scan/SE``)
     - +6.06 ps
   * - the same at SS
     - +15.71 ps
     - +14.34 ps
   * - ``scan_en`` to ``SE`` pins, setup
     - over 6.6 ns
     - over 6.6 ns
   * - ``scan_en`` to the 87 ``ring_clk`` ``SE`` pins, hold
     - no check
     - no check
   * - ``ring_clk`` into ``core_clk`` with both clocks at one capture edge,
       hold at FF
     - 14 ends, -81.85 to -108.42 ps
     - 14 ends, -72.25 to -119.07 ps
   * - the same at SS
     - 14 ends, -115.30 to -170.06 ps
     - 14 ends, -97.62 to -181.46 ps

The hold floor is 6.0 ps, so ``make test-timing`` fails on the first row at
900 MHz and on the missing ring checks in both grades. This is SR-45, the
pending row ``scan_enable_timing`` and an open item: the fix is a constraint
and a layout change, which waits for a release that may change the layout.
Until then the test setup changes ``scan_en`` only while the clocks are
stopped. The capture misses are avoided by pulsing one clock per capture
cycle (SR-46). ``make test-timing-bad-input`` shows the measurement failing
on constraints that hold ``scan_en`` at its port and on ones that declare
the clocks asynchronous.

The package's interface page
----------------------------

``doc/interface_1_3_1.rst`` is the 1.3.1 interface page and register map,
with ``CREDIT_ERROR`` in ``STATUS[6]`` and ``VERSION`` 0x0101, generated by
``make change-interface`` from ``doc/interface.rst`` and the change's patch
and marked as generated. ``make change-interface-check`` fails where it
differs from the patched page, and CI runs it and its bad input (a copy
that reads 0x0100). The package holds it as ``canopus_ats_interface.rst``.

Unit benches
------------

The infrastructure bench's stubs now carry every port of their units
(SR-54), and ``tests/unit/infra/check_stub_ports.py`` compares the port
lists before a build. ``make unit`` runs the infrastructure bench with the
real units and with ``STUBS=1``. The change's edits to the benches for the
new port are a second patch, ``eco/credit_error_unit.patch``, which
``make change-unit`` applies to a copy of ``tests/unit`` in the change's
build and runs there. CI runs both. The merge bench's vector array was one
short of the vector file (SR-55). Seen failing: a stub without
``wi_long_ready``; the base's benches on the changed RTL (``VERSION`` reads
0x0101); the change's benches on the base RTL (``VERSION`` reads 0x0100 and
``STATUS[6]`` never sets); and the change's dispatch bench on RTL that takes
a credit pulse in its own slot's transfer cycle for an error.

The tool row
------------

``extraction_wide_wires`` was tried again on this run's 900 MHz base with
``make wide-wires-case``. The clock feeder's two nets work out by hand at
300.1 and 335.8 ohm as drawn and 888.6 and 936.0 ohm at the least width, and
extract to 898.6 and 953.3 ohm as drawn and 893.5 and 941.9 ohm from a copy
drawn at the least width, as in run 13: the extraction still ignores the
drawn width. The row stays open.

Release
-------

Release 1.3.2 is commit ``596816c``. A clean checkout of it beside the
specification's limits, with ``build`` linked to an empty folder, ran
``make signoff SIGNOFF_ARGS=--release`` and ``make handoff`` for both grades,
one sign-off at a time:

* Each grade rebuilt its base to the DEF of 1.3 (``badff08f...`` at
  900 MHz, ``e08bfc3a...`` at 1 GHz), passed the checksum, and made the
  patch to the DEF above (``b8b0d70f...`` and ``2f8fe713...``).
* Sign-off of each change configuration gave SIGNOFF PASS on 30 checks with
  the lock, ``record`` passing all 32 figures of run 13, and the project's
  own checks passed, ``make clocked-registers`` in both modes at every
  corner among them. ``make test-timing-report`` gave the table above.
* ``make handoff`` passed in both grades, with both modes' models and
  written constraints compared at every port and corner, each model loaded
  as three corners of one session, and the scan DEF read back over the
  package's layout; their comparisons equal those of the builds above to the digit.

Excerpts of the two release sign-offs, eight of their checks and the verdict:

::

   PASS  lock         2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       32 of 32 items passed
   SIGNOFF PASS canopus_ats_change: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       10 of 10 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       32 of 32 items passed
   SIGNOFF PASS canopus_ats_1000_change: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run``) passed on a fresh clone of the same commit with an empty
home folder.

What was not checked
--------------------

* The ``shift`` model has the ``func`` model's limits: its clock-to-output
  arcs carry no derate, and its reset bound into the synchronizers is
  optimistic by their clock arrival (SR-49). Both are in the integration
  notes.
* The scan DEF was read back by the router's reader alone. No chip test
  tool on this machine reads it, so stitching at a top was not tried.
* The shift test runs the patched netlist without delays. Shift timing rests
  on sign-off's ``shift`` mode and the models.
* The constraints' comments on ``test_mode`` and the reset in test mode are
  stale (SR-52). They stay, as the constraints are frozen.
