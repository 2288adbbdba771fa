Project checks
==============

These scripts cover what the sign-off command does not measure. Each exits non-zero on a miss and on anything it
cannot read or run, and each was seen failing on a bad input, as listed. The table gives the results on the placed
databases, and an estimate where it says so. The routed levels follow below it.
``scripts/signoff.sh`` (``make signoff``) runs all of them after the sign-off command.

.. list-table::
   :header-rows: 1

   * - Script
     - What it checks
     - Result on the placed levels
     - Seen failing on
   * - ``scripts/fourstate.sh``
     - Icarus, four-state, RTL with X-initialized memories: no control output (``s_axis_tready``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``tdo``, ``scan_out``) is X or Z after the resets, through idle cycles, an IDCODE read and
       one decode
     - pass, 4,103 cycles (RTL, no layout needed)
     - ``--inject``: a copy of the RTL with the reset of ``m_axis_tlast`` removed (``m_axis_tlast is x`` at cycle 16)
   * - ``scripts/scan_shift.sh``
     - shifts a random stream through every chain of a level's netlist with ``scan_en`` and ``test_mode`` high, and
       compares delay and polarity with the chain traced in the netlist; at the top, ``scan_out`` must read 0 once
       ``scan_en`` falls
     - core 8 chains of 1,269 to 1,270 cycles; top 8 chains of 6,126 to 6,131 cycles (top segment and four cores),
       all pass
     - ``--inject``: two scan inputs of chain 3 swapped (6,121 cycles against 6,131); a top gate bypassed or with its
       enable tied low
   * - ``scripts/check_floorplan.tcl``
     - ``STAGE=place`` or ``final``: utilization, keep-outs, pin sides, macro orientation, aspect, channels, SLVT share,
       chains traced in the database (count, balance within 5%, a lockup latch at every level or clock crossing, no
       segment ending on a synchronizer's first stage, the top's ``scan_out`` gates), routing layers
     - core 16 of 16, top 29 of 29; SLVT 0%; 33 crossings at the top, all through lockup latches
     - a database with one scan input cut, one lockup latch bypassed, one wire moved to M7, one top gate with its
       enable tied off; the top's placed database with ``scan_out_gate_2``'s input B moved to an undriven net
       (``takes scan_en on 0 inputs``, 28 of 29)
   * - ``scripts/check_floorplan.tcl``, items ``scan/in_selects`` (partition) and ``scan/partition_enables`` (top)
     - the two facts behind the false path through the partitions' ``scan_in`` pins in the top's ``func``,
       ``capture`` and ``bist`` constraints: each ``scan_in`` port of the partition reaches, through buffers and
       inverters only, nothing but SI pins of scan flops whose SE follows ``scan_en`` with no inversion; the top
       drives each partition's ``scan_en`` pin from its ``scan_en`` port with no inversion
     - partition: 8 ports reach 8 SI pins, on the fourth build's placed and final databases; top: 4 of 4 on the
       top's second placement
     - the fourth build's final database with the SE pin of ``scan_in[0]``'s flop moved to a NAND2 output and
       ``scan_in[1]`` also wired to a flop's D pin (``8 scan_in ports reach 7 scan inputs``, both named, 16 of 17);
       the top's placed database with ``u_core2/scan_en`` moved to the ``test_mode`` net (29 of 30)
   * - ``scripts/check_floorplan.tcl``, item ``scan/partition_outputs`` (top)
     - the fact behind the flow SDC's bound on paths through the partitions' ``scan_out`` pins: each of them reaches,
       through repeaters and lockup latches, only the next partition's ``scan_in`` pin or a ``scan_out`` port's gate
     - 32 pins reach 32 ends on the top's second build (final database)
     - that database with ``u_core1/scan_out[2]`` also wired to a dispatch register's D pin (``reaches
       u_dispatch/buffer[0]$_DFF_P_/D``, 30 of 31)
   * - ``scripts/flat_timing.sh``
     - ``sta`` on both netlists, each core copy by its path, every mode at SS and FF, one session each; item
       ``boundary``: every load across a partition's edge from its driver is reached through the parasitics of both
       levels and sees wire delay
     - estimate (placement parasitics, ideal clocks): setup -3.9 ps at SS in ``func``, ``capture`` and ``bist``,
       +223 ps in ``shift``; hold -6.4 ps at SS and -8.7 ps at FF in every mode, before any hold repair
     - a missing partition SPEF; for ``boundary``, the script's former order, which read the top's SPEF again after
       the SDC (``1720 of 1720 loads across 1716 partition pins lack the far side's parasitics``)
   * - bump list (``scripts/signoff.sh``, step ``bump_list``)
     - the committed ``signoff/ldpc_cluster.bumps.toml``, which the top's sign-off reads as its IR feed points, equals
       the list that the top's grid stage writes (``cmp``)
     - equal on the top's second placement
     - a copy with one feed point moved by 1 um (``differ: byte 243, line 5``)
   * - ``scripts/gate_bench.sh``
     - the core testbench (``tests/core``, the five runs and eight vector sets of ``tests/core/run.sh``) on a
       partition netlist instead of the RTL, in Verilator with cell models from the kit's Liberty (flops, latches and
       the clock gate written as processes), ``scan_en``, ``test_mode`` and ``scan_in`` at 0; the netlist's ports
       must equal the bench's connections in name and width; each run must print one ``CORE PASS`` and no
       ``CORE FAIL`` within 600 s
     - pass, 5 of 5 runs on the placed netlist that ``scripts/test.sh`` writes, each decode with the RTL's iteration and
       cycle counts (compile 95 s, 1.1 GB); it stands in for the sign-off ``rtl`` check on the partition
       (``signoff/pending``)
     - a copy of the fifth build's final netlist with ``u_cn_lanes/_14496_`` (NOR2x1, in the D cone of
       ``u_cn_lanes/check_new[0][6]``, lane 1) changed to NAND2x1: runs 1, 3 and 4 fail (``word 0: got 2422ed30
       expected a0ab05ba``), 3 of 5; a port list with ``scan_en`` removed and ``scan_in`` 7 bits wide (both named)
   * - ``scripts/ir_check.sh``
     - static IR per rail at 1.25 times the larger of decode on all cores and BIST on all 160 macros, fed from the
       bumps at the top and the partition's pins in the core
     - estimate (vectorless logic power at TT): core 1.29% VDD and 1.36% VSS against 0.5%, top 4.64% (decode) and
       6.86% (BIST) against 2.5%; the reworked grids of ``power_grid.rst`` read 0.36% and 1.76%
     - a power table with a malformed line, and one with instances missing

Before the top's ``scan_out`` ports were gated by ``scan_en``, the flat estimate failed setup by -522.4 ps at SS in
``func``, ``capture`` and ``bist``, on the path from ``u_core3`` to ``scan_out[2]`` against the 400 ps port budget.
The gate holds those ports low outside shift, and the path is now timed only in ``shift``.

Routed levels
-------------

The final databases of ``route_ldpc_core.rst`` (two routing passes, and where a row says so the second route after
repair, or the third build) and ``route_ldpc_cluster.rst`` (nine passes, on the partition's tree views) were checked as
follows. The flat timing of both levels has not been run on the partition's second route or third build; it was run
in ``func`` and ``shift`` on the fourth build with the top's second build.

.. list-table::
   :header-rows: 1

   * - Script
     - Result on the final databases
   * - ``scripts/check_floorplan.tcl STAGE=final``
     - core 16 of 16 (83,495 cells, SLVT 0%, M6 highest signal layer), and 16 of 16 on the second route (92,500
       cells); top 29 of 29 (70,543 cells, SLVT 0%, M7
       highest signal layer, 8 chains of 1,050 to 1,051 top flops, 33 crossings through lockup latches)
   * - ``scripts/scan_shift.sh`` on ``build/ldpc_core/final/ldpc_core.v``
     - pass, 8 chains of 1,269 to 1,270 cycles with the netlist's polarity, on the first and on the second route
   * - ``scripts/scan_shift.sh --fast-flops`` on the top's final netlist
     - pass, 8 chains of 6,126 to 6,131 cycles (1,050 to 1,051 top flops and 4 x 1,269 to 1,270), three with
       inverted polarity as traced, every ``scan_out`` low with ``scan_en`` low (6,195 shift cycles, 239 s)
   * - ``scripts/flat_timing.sh``
     - on the netlists without fillers (404,683 leaf instances, each core copy with its SPEF): ``func``, ``capture``
       and ``bist`` setup -257.8 ps at SS and -10.5 ps at FF, hold -300.9 ps at SS and -246.3 ps at FF; ``shift``
       setup +238.6 ps at SS, hold -225.2 ps at SS and -209.4 ps at FF. Crossings between levels: setup -239.4 ps at
       SS (``u_dispatch/llr_data[209]`` to ``u_core1``), hold -24.1 ps at FF (``u_dispatch/llr_data[34]`` to
       ``u_core0``). The first ``bist`` sessions and ``capture`` at FF were killed for memory and run again alone
   * - ``scripts/ir_check.sh --levels ldpc_core``
     - fails: decode draw 87.8 mW and BIST 203.3 mW after the factor of 1.25; VDD 0.22% (decode) and 0.36% (BIST),
       VSS 0.75% (decode, worst at a filler near (196.6, 158.8) um) and 0.41% (BIST), against 0.5%. A second run
       gave the same figures. On the second route (``--out build/checks/ir_core3``, with the second sign-off run's
       power table) it fails the same way: decode 88.7 mW, BIST 206.0 mW; VDD 0.23% and 0.36%, VSS 0.74% (decode,
       worst at ``clkbuf_1_1_0_clk`` at (196.56, 158.76) um, beside the row end whose VSS strap the grid builder
       dropped, ``power_grid.rst``) and 0.41%
   * - ``scripts/ir_check.sh`` (both levels, the top's decode power from the sign-off power check of
       ``signoff_ldpc_cluster.rst``)
     - top: decode draw 380.4 mW and BIST 959.5 mW after the factor of 1.25 (BIST the larger, 650.5 mW of it in the
       partitions); VDD 0.36% (decode) and 1.79% (BIST, worst in ``u_egress`` at (523.5, 609.4) um) against 2.5%. The
       first run's VSS solve was stopped by the kernel at 35.1 GB, when another run started beside it (status 137).
       Run again alone (``--out build/checks/ir_top2``, 2 h 21 min): the top passes all four, VDD 0.364% and 1.786%,
       VSS 0.316% (decode) and 1.743% (BIST, worst in ``u_egress`` at (524.4, 603.7) um); the partition repeated its
       figures, so the script still ends failed on the partition's decode VSS
   * - the three scripts above on the partition's third build (``route_ldpc_core.rst``, "Third build")
     - ``check_floorplan.tcl STAGE=final`` 16 of 16 (98,047 cells, SLVT 0%, 8 chains of 1,269 to 1,270);
       ``scan_shift.sh`` pass (1,334 shift cycles, every chain with its netlist's length and polarity);
       ``ir_check.sh --levels ldpc_core --out build/checks/ir_next`` (power table of the third sign-off run) passes
       all four: decode 89.0 mW and BIST 202.6 mW after the factor of 1.25; VDD 0.231% (decode) and 0.291% (BIST),
       VSS 0.266% (decode) and 0.296% (BIST), against 0.5%. The decode VSS worst point, 0.74% on the second route
       beside the row end whose VSS strap was dropped, is gone with the row-end fix (``power_grid.rst``)
   * - the three scripts above on the partition's fourth build (``route_ldpc_core.rst``, "Fourth build routed")
     - ``check_floorplan.tcl STAGE=final`` 17 of 17 (93,226 cells, SLVT 0%, 8 chains of 1,269 to 1,270, 97,066 routed
       nets up to M6, 8 ``scan_in`` ports reaching only SI pins selected by ``scan_en``); ``scan_shift.sh`` pass (1,334
       shift cycles, every chain with its netlist's length and polarity); ``ir_check.sh --levels ldpc_core --out
       build/checks/ir_fifo`` (power table of the fourth sign-off run) passes all four: decode 96.1 mW and BIST 206.5 mW
       after the factor of 1.25; VDD 0.353% (decode) and 0.340% (BIST), VSS 0.317% (decode) and 0.360% (BIST), against
       0.5%. The worst points moved to the balance buffers of the tree stage (``clock_pad_273`` at (262.3, 167.1) um)
       and a placement buffer at (242.2, 193.9) um
   * - the partition's fifth build (``route_ldpc_core.rst``, "Fifth build")
     - ``check_floorplan.tcl STAGE=final`` 17 of 17 (89,452 cells, SLVT 0%, utilization 53.7%, 8 chains of 1,269 to
       1,270, 93,302 routed nets up to M6); ``scan_shift.sh`` pass (1,334 shift cycles, every chain with its netlist's
       length and polarity). ``ir_check.sh`` and flat timing were not run on this build. After the threshold swaps
       (``route_ldpc_core.rst``, "Threshold swaps on the routed database"): ``check_floorplan.tcl STAGE=final`` 17 of
       17 (SLVT 0%), ``scan_shift.sh`` pass; ``gate_bench.sh`` on its final netlist passes 5 of 5 runs, with the
       RTL's iteration and cycle counts in each decode (compile 90 s, 1.2 GB; the runs take about a second each)
   * - the top's second build on the partition's fourth build (``route_ldpc_cluster.rst``, "Second build")
     - ``check_floorplan.tcl STAGE=final`` 30 of 30 (60,459 cells, SLVT 0%, aspect 1.401, M7 highest signal layer, 8
       chains of 1,050 to 1,051 top flops, 33 crossings through lockup latches, 4 of 4 partitions on ``scan_en``);
       ``scan_shift.sh --fast-flops`` pass: 8 chains of 6,126 to 6,131 cycles (top segment and 4 x 1,269 to 1,270),
       five with inverted polarity as traced, every ``scan_out`` low with ``scan_en`` low (6,195 shift cycles, 169 s);
       ``flat_timing.sh --modes "func shift" --jobs 2 --out build/checks/flat2`` (433,523 leaf instances, each core copy
       with the fourth build's SPEF) fails: ``func`` setup -88.5 ps at SS (``u_dispatch/job_words[1]`` into
       ``u_core3``), +109.1 ps at FF; hold -225.0 ps at SS and -150.8 ps at FF, the worst on the crossing from
       ``u_core3/bist_fail[11]`` into ``u_dispatch/core_bist_fail[125]``; ``shift`` setup +15.1 ps, hold as ``func``.
       The top's timing against the partition's views reads -39.4 ps and -63.6 / -91.7 ps, so flat timing finds 49 ps
       more setup miss, and 161 ps (SS) and 59 ps (FF) more hold miss, on paths across the levels. The cause was
       the script: it read the top's SPEF a second time after the SDC, and that read rebuilt every net across a
       partition's edge from its top part alone (the clock net into ``u_core1`` and ``u_core3`` fell from 56.8 to
       32.9 fF of wire, and the wire arcs into the partitions read 0). With each SPEF read once and the new item
       ``boundary`` (``--modes func --corners "SS FF" --jobs 1``): setup -192.4 ps at SS, on
       ``u_dispatch/llr_data[248]`` into ``u_core0``, where the top's part of the net carries 226.1 ps of wire and 685
       ps of slew into a hold buffer inside the partition, which the partition's view (a setup time without
       input-slew dependence) does not see;
       hold -63.6 ps at SS, equal to the view-based figure, and -85.1 ps at FF (views -91.7 ps); the crossing from
       ``u_core3/bist_fail[11]`` now reads -39.1 ps (views -47.5 ps). ``boundary`` passes (0 of 1,720 loads).
       ``capture`` and ``bist`` were not run on this build
   * - the top's third build on the partition's fourth build (``route_ldpc_cluster.rst``, "Third build")
     - ``check_floorplan.tcl STAGE=final`` 31 of 31 (52,576 cells, SLVT 0%, 8 chains of 1,050 to 1,051 top flops, 33
       crossings through lockup latches, 32 partition ``scan_out`` pins reaching 32 ends); ``scan_shift.sh
       --fast-flops`` pass: 8 chains of 6,126 to 6,131 cycles, five with inverted polarity as traced, every ``scan_out``
       low with ``scan_en`` low (176 s); ``flat_timing.sh --jobs 2 --out build/checks/flat3`` (every mode at SS and FF,
       the fixed script) fails: ``func`` setup -156.6 ps at SS (TNS -20,354.8 ps), on ``u_dispatch/llr_data[250]`` into
       ``u_core0``, where a top buffer drives 51.5 fF of wire to the partition's pin, and the partition's first cell, 3
       um inside it, sees 796.6 ps of slew after 263.1 ps of wire; the partition's view gives the pin no slew limit and
       no input-slew dependence, so the top's view-based -70.2 ps misses it. Hold +25.2 ps at SS and -9.8 ps at FF
       (equal to the view-based figure); ``shift`` setup +100.5 ps, hold +31.3 / -7.9 ps (the only passing session is
       ``shift`` at SS); ``capture`` and ``bist`` read as ``func`` (capture setup TNS -20,380.9 ps); ``boundary`` passes
       in every session (0 of 1,720 loads)
   * - the top's fourth build on the partition's fourth build (``route_ldpc_cluster.rst``, "Fourth build")
     - ``check_floorplan.tcl STAGE=final`` 31 of 31; ``flat_timing.sh --modes "func shift" --jobs 2 --out
       build/checks/flat4`` fails: ``func`` setup -86.1 ps at SS (TNS -17,298.2 ps) on the scan hop into
       ``scan_lockup_0_core2``, which ``func`` no longer times, so the dispatch nets into the partitions no longer lead
       (third build -156.6 ps); hold +25.2 ps at SS and -13.8 ps at FF; ``shift`` setup +65.4 ps, hold +13.6 ps at
       SS and -8.8 ps at FF (``u_dispatch/sch_valid[1]`` into ``u_core1``); ``boundary`` passes. ``capture``, ``bist``
       and ``scan_shift.sh`` were not run on this build
   * - the top's fourth build after repair and a second route (``route_ldpc_cluster.rst``, "Fourth build repaired")
     - ``check_floorplan.tcl STAGE=final`` 31 of 31 (56,045 cells, SLVT 0%); ``scan_shift.sh --fast-flops`` pass:
       8 chains of 6,126 to 6,131 cycles (top segments of 1,050 to 1,051 and 4 x 1,269 to 1,270), five with inverted
       polarity as traced, every ``scan_out`` low with ``scan_en`` low; ``flat_timing.sh --modes "func shift" --jobs
       2 --out build/checks/flat5`` fails: ``func`` setup -188.1 ps at SS (TNS -22,571.4 ps) on ``s_axis_tvalid``
       into ``u_ingress/port_taken`` through the repair's hold buffers, where the port budget counts from the flat
       netlist's mean register arrival (1,128.7 ps, the partitions' registers included, against 1,055.4 ps with the
       partition's views), hold +25.2 ps at SS and -2.0 ps at FF;
       the worst crossing into a partition reads -25.2 ps (``u_dispatch/llr_data[252]`` into ``u_core0``); ``shift``
       setup +57.8 ps, hold +20.1 ps at SS and -2.0 ps at FF; ``boundary`` passes
   * - the top's fifth build on the partition's fifth build after ``fix`` (``route_ldpc_cluster.rst``, "Fifth build")
     - ``check_floorplan.tcl STAGE=final`` 31 of 31 (55,756 cells, SLVT 0%, aspect 1.401, 33 crossings through lockup
       latches); ``scan_shift.sh --fast-flops`` pass: 8 chains of 6,126 to 6,131 cycles, five with inverted polarity
       as traced, every ``scan_out`` low with ``scan_en`` low (6,195 shift cycles, 166 s); ``flat_timing.sh --modes
       "func shift" --jobs 2 --out build/checks/flat_topc`` fails one session of four: ``func`` setup -77.5 ps at SS
       (TNS -12,568.2 ps) on ``m_axis_tready`` into 19 egress registers, where the flat port budget counts from
       1,137.7 ps (every register, the partitions' included) against 1,054.5 ps with the partition's views, and the
       worst crossing into a partition -31.8 ps (``u_dispatch/llr_data[234]`` into ``u_core0/llr_data_q[234]``, seven
       hold buffers inside the partition); hold +28.5 ps at SS and +8.8 ps at FF; ``shift`` setup +97.9 ps, hold
       +26.7 / +9.2 ps; ``boundary`` passes
   * - the top's sixth build, from synthesis on the partition's fifth build after ``fix``
       (``route_ldpc_cluster.rst``, "Sixth build")
     - ``check_floorplan.tcl STAGE=final`` 31 of 31 (58,008 cells, SLVT 0%, aspect 1.401, 8 chains of 1,050 to 1,051
       top flops, 33 crossings through lockup latches); ``scan_shift.sh --fast-flops`` pass (6,195 shift cycles,
       every chain with its netlist's length and polarity, every ``scan_out`` low with ``scan_en`` low);
       ``flat_timing.sh --modes "func shift" --jobs 2 --out build/checks/flat_top6`` passes two sessions of four:
       ``func`` setup -77.1 ps at SS (TNS -15,185.0 ps) on ``m_axis_tready``, whose flat port budget counts from
       1,150.4 ps (a partition register's arrival, the mean of all registers), and the worst crossing into a partition
       -61.6 ps (``u_dispatch/sch_data[18]`` into ``u_core1/sch_data_q[18]``), which the view-based sign-off passes;
       ``shift`` setup -12.4 ps at SS on ``tdo``, as at sign-off; hold +28.5 / +5.5 ps (``func``), +34.3 / +3.7 ps
       (``shift``); ``boundary`` passes
   * - the partition's sixth build, the first of the current RTL (``route_ldpc_core.rst``, "Sixth build")
     - ``check_floorplan.tcl STAGE=final`` 17 of 17 (87,524 cells, SLVT 0%, ``scan/in_selects`` 8 ports to 8 scan
       inputs); ``scan_shift.sh`` pass (8 chains of 1,269 to 1,270 cycles); ``gate_bench.sh`` on the final netlist
       pass, 7 of 7 runs, with the RTL's iterations and cycles. Not run: ``ir_check.sh``
   * - the top's seventh build, the first of the current RTL (``route_ldpc_cluster.rst``, "Seventh build")
     - ``check_floorplan.tcl STAGE=final`` 32 of 32 (55,089 cells, SLVT 0%), with ``scan/in_selects`` now judged at
       the top too: 8 ``scan_in`` ports reach 8 scan inputs, chain 0 through the scan mux of the TAP's ``tdo``
       register; seen failing on a copy of the database with ``u_ingress/port_data[0]``'s D pin moved onto
       ``scan_in[0]`` (31 of 32, ``scan_in[0] reaches u_ingress/port_data[0]$_DFF_P_/D``). ``scan_shift.sh
       --fast-flops`` pass (6,193 shift cycles, chains of 6,124 to 6,129 cycles, 1,048 to 1,049 top flops and 4 x
       1,269 to 1,270, every ``scan_out`` low with ``scan_en`` low, 333 s). Not run: ``flat_timing.sh``,
       ``ir_check.sh``

On the top's first final database the gate checks of ``check_floorplan.tcl`` and ``scan_shift.sh`` failed on four of
the eight ``scan_out`` gates: timing repair had swapped the AND2's inputs, so the chain came in on B and ``scan_en``
on A. The swap is legal, and both checks now accept the chain on either input with ``scan_en`` on exactly the other.
Both were seen failing after that change on a copy with gate 2's input B on an undriven net (``takes scan_en on 0
inputs``; the shift then also found chain 2 broken).

The final netlists hold every filler and tap cell (6,239,969 fillers at the top), which took the top's shift
preparation and the flat timing sessions out of memory. Both ran on copies without those cells (``grep -v`` of their
instance lines, which connect nothing).

The gate-level bench is a simulation, not a proof. It runs without delays and in two states, holds scan off and
leaves ``scan_out`` uncompared. The Zc = 384 runs use all 32 lanes, while the Zc = 52, 72 and 16 runs use 26, 24 and 16,
so lanes 26 to 31 are exercised by two runs only. A decode that converges can hide a wrong check message in one lane:
the changed NOR2 above passed runs 2 and 5, and only the random and full-range sets, decoded for a fixed number of
iterations, caught it. With the clock gate modelled as a plain AND of clock and enable every run timed out, so the
runs depend on the gate's latch.

The BIST draw of the IR check has no bench activity (its logic power is OpenSTA's vectorless default). Its decode
draw counts each SRAM at its access rate, so a partition draws 87.8 mW there against the 261.4 mW of the sign-off
power check, which counts the SRAMs at their Liberty and budgeted power. The
four-state run starts from Icarus's all-X state only.
