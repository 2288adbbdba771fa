Placement of both levels
========================

Both levels were taken through synthesis, floorplan, power grid, scan swap, global placement, chain stitching and
legalization with ``make place``. Timing is setup at SS with ``constraints/LEVEL/flow.sdc``, placement parasitics and
ideal clocks, so clock skew and hold are not in these figures.

Partition
---------

The partition is 319.68 um square, sized at 54% utilization with its 46,582 um2 of macros counted. The eight columns of
message macros stand in three tiers with their pin edges facing across the logic channels, the posterior banks beside
them, and the FIFO and schedule macros in the last column next to the spine edge, where all ports sit.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Utilization
     - Worst path
   * - first placement
     - -46.1
     - -81,467
     - 56%
     - ``scan_en`` at 1 GHz into every scan enable
   * - BIST select per wrapper, ``scan_en`` bounded at half the shift period
     - -4.4
     - -53
     - 55%
     - ``u_layer_seq/add_key`` to ``layer_mask``, 21 levels

The first run was dominated by two causes. ``scan_en`` was timed as a 1 GHz input into the 10,124 scan enables,
although every sign-off mode holds it constant; the flow SDC now bounds it at 5 ns, half the shift period. Among
register paths, ``bist_en`` fanned out to every data bit of all 38 macros (-81.5 ps in one rerun); each wrapper now
registers its own select. Yosys merges those 38 equal select registers back into one, so the select still fans out
across the partition (-3.3 ps); keeping them apart is open. The 8 chains are 1,265 and 1,266 flops long.

Top
---

The die is 943.92 x 673.92 um (1.401) with a 280 um spine and 10 um channels. The four partitions stand around the
spine in R0, MY, MX and R180, the streams enter on the north edge and the test pins on the west edge. With the
partition's SS view, the worst functional path was -2.3 ps (``top_bist_expect`` into a schedule-store compare). The
worst overall paths, down to -414.6 ps, run from the top's lockup latches into ``u_core2/scan_in``: scan paths timed at
1 GHz by the flow SDC, which sign-off times at the 10 ns shift period. The top's 8 chains hold 1,050 top flops each.
Its legalization needs fences for the test control, which the flow restores after global placement.

Not yet run: clock tree, hold repair, routing, and every check after placement.
