04 Power grid and static IR drop
================================

The first whole sign-off run on run 03's layout measured 58.0 mW on the
power-virus window of the ``workload`` run (4,920 to 7,123 ns, all 64 slots
merging and leaving back to back) and failed the drop limit on both rails::

  fail drop/VDD: 9.4856 % (at most 2.4), 66.4 mV at u_tile_ram.u_macro (15.62, 63.024)
  fail drop/VSS: 10.712 % (at most 2.4), 75 mV at u_tile_ram.u_macro (15.62, 63.024)

The map showed a drop of about 15 mV even over quiet logic near the bumps and
a band of 45 mV over the lanes, so most of the loss lay in the upper mesh and
the M5 straps, not in the rails. Sign-off's resistances are 0.40 ohm a square
on M8 and M9, 0.46 on M5 and 11.8 ohm a cut on V4 and V5, and the grid had
one 1.6 um strap per net every 12.8 um on M8 and M9 and 0.12 um straps every
10.8 um on M5. Each 16 um bump pad met only one or two straps of its net.

Three changes followed, all within the deck's width limits (2.0 um on M8 and
M9, 0.48 um on M5, 0.64 um on M6):

* M8 and M9 straps of 2.0 um every 6.4 um per net, so each pad meets two or
  three straps and the mesh has 2.5 times the metal.
* M5 straps of 0.216 um every 5.4 um, and M6 straps of 0.576 um.
* The SRAM grid's M5 straps every 2.7 um, and stacked vias from them to M8,
  because the small SRAMs on the west edge drew their current through the M6
  straps alone.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS drop
     - Worst place
     - Setup WNS after routing
   * - first grid
     - 9.49% (66.4 mV)
     - 10.71% (75.0 mV)
     - tile-queue SRAM
     - +71.5 ps
   * - denser mesh and M5
     - 2.86% (20.0 mV)
     - under 2.4%
     - tile-queue SRAM
     - +58.3 ps
   * - SRAM straps to M8
     - 0.93% (6.5 mV)
     - 1.15% (8.0 mV)
     - tile-queue SRAM
     - +47.9 ps

The wider straps cost about 24 ps of setup slack through the M5 tracks they
take, and the denser M5 pitch removes 645 row slivers in the narrow channels
beside the macros that no full-width strap reaches. The SRAM power is the
typical views' own (33.4 mW of the 58.3 mW), so the drop is an estimate in the
sense that sign-off gives.
