Power grid and static IR drop
=============================

The grids below are not yet in the flow: ``flow/pdn_core.tcl`` and ``flow/pdn_cluster.tcl`` still build the earlier
ones, from which every placed and routed figure in ``runs/`` comes.

The partition grid is M1 and M2 rails, M5 straps and M6 straps that are also the partition's supply pins. The top adds
the same rails, M5 and M6 in the spine and channels, M7 straps over the whole die landing on the partitions' M6 pins,
and an M8 and M9 mesh fed from the 50 um bump checkerboard. The limits are 0.5% inside the partition and 2.5% at the
top, checked by ``scripts/ir_check.sh`` at 1.25 times the larger of the decode and BIST draws.

Every figure here is an estimate: placed databases, logic power from OpenSTA's vectorless activity at TT, macro access
power from the limits. The grids were rebuilt on copies of the placed databases (the partition's of 23:49, the top's
of 00:19). On each copy the supply wires and pins were removed, the grid script was run again, and the IR script's
own Tcl was run on the result. The draws are 107.7 mW (decode) and 175.7 mW (BIST) in the
partition and 524.3 mW and 823.3 mW at the top.

Partition
---------

The worst pins were the endcaps and a tie cell at the east end of the rows in the channel between the posterior bank
and the FIFO column:

.. code-block:: text

   FAIL  ir/bist/VDD   9.04 mV, 1.291% of 0.70 V, worst cell pin PHY_EDGE_ROW_75_12_Right_7443/VDD at (248.8860, 21.3300) um
   FAIL  ir/bist/VSS   9.51 mV, 1.359% of 0.70 V, worst cell pin u_vfifo/_4704_/VSS at (248.7510, 21.0600) um

The drop is the same in both draws, so it is local to the logic. Along that row it rises from 2.1 mV at the one M5
strap of the channel (x = 244.6 um) to 9.0 mV at the row end 4.3 um away. The rails are 0.018 um wide and carry
28 ohm/um with M1 and M2 together, and the estimate puts single cells of 30 to 50 uW (before the factor) on them: the
tie cell ``u_vfifo/_4704_`` (31.7 uW of switching on its constant output), the clock gates, which drive their whole
register group before the clock tree exists, and large placement buffers. A 57 uA cell 4 um along a rail loses 6.5 mV there.
The other hot spots were also row ends beside macros (x = 240.35 um, 5.1 mV) or clock gates midway between straps.

We changed two things:

- M5 straps at 2.7 um instead of 5.4 um, so every cell stands within 1.35 um of a via stack.
- One more M5 pair over the endcaps at every row end that faces a macro. The script finds the ends from the rows, and
  the floorplan gives 14 of them. The six channels repeat every 44.28 um (41 times 1.08 um), so only a 1.08 um pitch
  would put a strap at both ends of every channel.

With 5.4 um straps and the end pairs alone, the clock gate ``u_cm_mem/u_read_gate.u_icg`` in the band between tiers
still read 3.56 mV (0.509%). With 2.7 um straps alone the tie cell read 3.79 mV (0.541%). Both changes together pass:

.. code-block:: text

   PASS  ir/bist/VDD   2.52 mV, 0.360% of 0.70 V, worst cell pin u_llr_mem/u_read_gate.u_icg/VDD at (243.6480, 175.2300) um
   PASS  ir/bist/VSS   2.42 mV, 0.346% of 0.70 V, worst cell pin u_llr_mem/u_read_gate.u_icg/VSS at (243.6480, 174.9600) um

The M6 straps stay as they were. The supply pins are now cut into 10.8 um pieces along each M6 strap, for the top's
analysis (below). The pieces cover the straps exactly, so the partition's own analysis, fed over its pins, is unchanged
by them.

Top
---

Two causes stood behind the top's figures.

- The BIST worst pin was ``u_core0/VDD`` itself (48.0 mV, 6.86%). The IR analysis joins an instance's current to the
  centre of each of its pin shapes. The partition's pins were 60 whole M6 straps per rail, so every core's 251 mA
  entered along its vertical centre line, through 0.288 um of M6 and the few M7 straps near that line. With the pins
  in 10.8 um pieces and the old top grid, the partitions read 10.7 to 12.2 mV, and the worst pin moved to the spine.
- In both draws the spine's worst pins are the egress CRC trees at (523, 615) um. The estimate gives their XOR cells up
  to 110 uW each, 4.5 mW in a 20 um square. The drop falls from 15 mV at the cluster to 4 mV 10 um away, so it sits
  in the rails, the M2 to M5 via stacks, the two-cut M5 to M6 vias and the M6 run to the next M7 strap. The bump
  mesh adds about 2 mV.

Steps were judged on VDD alone (one solve, 7 to 12 minutes each), with the partition's new pins. The last two rows
are full runs of the IR script:

=========================================================== ============ ==========
Top grid                                                    decode VDD   BIST VDD
=========================================================== ============ ==========
old grid, old pins                                          4.643%       6.857%
old grid, pins in pieces                                    4.757%       5.000%
M5 2.7, M7 pitch 5.4, M8 2.0 um at 6 um                     2.214%       2.243%
same, M9 3.2 um wide                                        2.071%       2.100%
M5 2.16, M7 pitch 5.4, M8 1.6 um at 6 um                    2.014%
same, M7 pitch 10.8                                         2.243%
M5 2.16, M7 pitch 5.4, M8 1.6 um at 6 um, M9 3.2 um wide    1.871%       1.886%
M5 1.35, M7 pitch 5.4, M8 1.6 um at 6 um, M9 3.2 um wide    1.557%       1.571%
=========================================================== ============ ==========

VSS reads worse than VDD at the CRC cluster (2.200% and 2.257% with M5 at 2.16 um), because the cluster stands
10 um from a VDD bump and 40 um from the nearest VSS bump. We therefore chose the last row: the spine's M5 at 1.35 um,
M7 at 5.4 um, M8 at 6 um and M9 at 3.2 um. M8 and M9 carry no signals, so they take what margin they can first. M8
stays at the 1.6 um width that passed sign-off, with the 1.0 um wide-metal spacing. M9 keeps its bump alignment
(strap centres 5 um apart under each pad) with 1.8 um gaps. M7 is capped at 0.544 um by its width table, so only a
denser pitch helps there, and it gave 1.6 mV. The 1.35 um M5 pitch takes a quarter of the spine's M5 tracks. If the
spine's global route overflows on M5, the 2.16 um pitch still passes the limit at 2.257%.

Results
-------

================== ======= ======= ================ ================
Level and draw     Rail    Limit   Before           After
================== ======= ======= ================ ================
partition, decode  VDD     0.5%    1.291%           0.360%
partition, decode  VSS     0.5%    1.359%           0.346%
partition, BIST    VDD     0.5%    1.291%           0.360%
partition, BIST    VSS     0.5%    1.359%           0.346%
top, decode        VDD     2.5%    4.643%           1.557%
top, decode        VSS     2.5%    4.543% (1)       1.700%
top, BIST          VDD     2.5%    6.857%           1.571%
top, BIST          VSS     2.5%    5.114% (1)       1.757%
================== ======= ======= ================ ================

(1) From the run of 23:59 on the previous top placement, with the same grid and draws. Its VDD figures equal those of
the new placement to the last digit.

Routing tracks taken by supply wires, in percent of the track length of each signal layer (rails, straps and via
landings, with the minimum spacing around them). At the top the figures are for the spine, channels and margins, since
M2 to M6 are closed over the partitions. M7 is counted over the whole die.

======= ================== ================== ================== ==================
Layer   Partition before   Partition after    Top before         Top after
======= ================== ================== ================== ==================
M2      13.4               13.4               23.4               23.4
M3      0.2                0.4                0.3                1.2
M4      0.7                1.2                0.6                2.3
M5      9.4                14.3               6.8                25.9
M6      14.4               14.4               13.8               14.2
M7      (not routed)       (not routed)       11.9               23.4
======= ================== ================== ================== ==================

Flow changes that come with the grid
------------------------------------

- The partition's supply pins are pieces, so its abstract carries 1,800 rectangles a rail. The views and the top must
  be rebuilt from the new partition database. The top's partition grid is unchanged and connects its M7 straps to
  every piece they cross.
- M7 now carries twice the straps, over the partitions too (23% of its tracks). Top signals cross the partitions on M7
  alone, so the top's global route must be checked for overflow there and on M5 in the spine.

Not run and open
----------------

- No global or detailed route was run with the new grids, so their cost to routability is known only as track counts.
  Signoff's ``drc`` was not run. The 3.2 um M9 straps and the 1.4 um M8 gaps follow the technology LEF, but only the
  1.6 um straps have passed the deck before.
- Signoff's own ``ir`` check was not run.
- The analysis ties all of a partition's pin pieces to one node through 1 mOhm each, so the top's figure for a
  partition (1.8 to 2.4 mV under BIST, either rail) is a conductance-weighted mean over its area, not its worst point. Cells in the
  die margins beside the partitions read at most 2.3 mV under BIST, which suggests that the mesh above them adds
  little to it.
- The worst pins of both levels are single cells whose vectorless power has little to do with operation: a tie cell,
  clock gates before the clock tree, and XOR trees at default activity. The workload power of the routed design will
  move the hot spots.

A VSS strap missing at one row end of the partition
---------------------------------------------------

The project IR check of the routed partition (``own_checks.rst``) reads its worst VSS drop in decode at (196.6,
158.8) um, 0.75% against 0.5%, while VDD reads 0.22% at the same currents. The point lies in the 10.8 um channel
between the SRAMs ``u_llr_mem/g_bank[1].g_half[0]`` (x 178.20 to 194.92 um) and ``g_half[1]`` (from x 205.74 um),
whose rows start at x = 196.02 um. Read from the grid stage's database (``build/ldpc_core/pdn``) with a probe script
outside the flow, the M5 straps there are:

.. code-block:: text

   west row end 196.02 um   VDD 196.232 (592 stack vias)  VDD 195.912 (592)  VSS 195.720 (114, west of these rows)
   any other row end        VSS and VDD of the end pair, each with 592 or 593 stack vias

The end pair of ``flow/pdn_core.tcl`` would put its VSS strap at 196.04 to 196.16 um, 0.008 um from the regular VDD
strap at 195.912 to 196.032 um, and the grid builder dropped it without a message. The nearest VSS stack to those rows
is then the regular strap at 198.42 um, 2.4 um in, where every other row end has one within 0.1 um. The other 13 row
ends keep both straps.

On the grid stage alone, moving such an end pair past the regular pair gave the missing strap back once it stood
0.172 um from the regular VDD strap; at 0.072 and 0.132 um the builder dropped it again. With that rule the end at
196.02 um reads ``VSS 196.204 (593)`` and ``VDD 196.396 (592)``, and the other row ends are unchanged. The rule is
in ``flow/pdn_core.tcl``; where the regular pair already stands on the row, the end pair is left out. The third
build of the partition (``route_ldpc_core.rst``) is the first on this grid: its grid stage reported 12 end pairs, one
of them moved. On its final database the project IR check reads VSS 0.266% in decode and 0.296% in BIST (0.74% and
0.41% on the route before), and VDD 0.231% and 0.291% (``own_checks.rst``). The top's grid (``flow/pdn_cluster.tcl``)
was not changed.

The sign-off ``ir`` check of the partition reads its worst points elsewhere, at the FIFO SRAMs ``u_vfifo/g_part[2]``
and ``[3]`` near x = 254 um (0.60% VSS and 0.59% VDD against 0.5%, ``signoff_ldpc_core.rst``), so the missing strap
is not the whole of the partition's excess.

Wider straps over the FIFO register files
-----------------------------------------

On the fourth build the sign-off ``ir`` check reads 0.59% on VDD (4.13 mV) and 0.60% on VSS, at the centres of the
four FIFO register files (``fakeregfile_64x64``, 8.37 x 28.08 um, at the south edge). Each draws 7.09 mW in the
sign-off's workload power, about 10 mA, seven times the current density of a 256x128 RAM. Since every M6 strap of
the partition is a supply pin, the drop at a macro lies in its own M4 bars, the V4 cuts, the M5 straps over it and the
V5 cuts to M6.

We solved the grid stage alone for that: the fourth build's floorplan database through ``flow/pdn_core.tcl``, then
OpenROAD's static solver with the macros' sign-off powers and each net fed at its M6 pin pieces, standard cells
drawing nothing. On the fourth build's grid this reads 4.13 mV on VDD and 4.10 mV on VSS at the register files, the
sign-off's figure on VDD and 0.01 points under it on VSS.

============================================================== ========== ========== ==============
Grid over the register files                                   VDD        VSS        256x128 RAMs
============================================================== ========== ========== ==============
M5 0.12 um pairs at 2.7 um (fourth build)                      0.590%     0.586%     0.112%
M5 0.12 um pairs at 1.35 um, offset 0.675 um                   0.457%     0.455%     0.112%
M5 0.12 um pairs at 1.35 um, offset 1.35 um                    0.419%     0.417%     0.112%
M5 0.216 um pairs at 2.7 um                                    0.244%     0.238%     0.112%
============================================================== ========== ========== ==============

The 0.216 um straps double the V5 cuts at every M6 crossing and halve the strap resistance, and take about 12 M5
tracks more per macro column and no strap more. The 1.35 um pitch at a 1.35 um offset put a strap on the macro's edge,
where the builder inserted no via in 36 places. ``flow/pdn_core.tcl`` now gives the register files a grid of their
own with 0.216 um straps; nothing outside the FIFO block changes. These are estimates of the grid alone, and the
fifth build's sign-off ``ir`` run is the measure; its routing and layout checks will show whether the wider straps
cost anything.
