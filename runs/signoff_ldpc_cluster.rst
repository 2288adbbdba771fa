Sign-off runs of the top
========================

The top's final database and GDS of ``route_ldpc_cluster.rst`` (nine routing passes on the partition's tree views)
were judged with ``signoff run signoff/ldpc_cluster.toml`` (signoff 1.6d) and the routed partition's views
(``final_views``). The database holds 6,239,969 filler cells. A whole run does not fit in the machine's 47 GB, so the
checks were run in six ``--only`` runs, each with its own ``--out`` and each ending in PARTIAL or FAIL rather than a
verdict of the whole. Every check but ``routing``, ``drc`` and ``lvs`` reported. Those three read the layout's
shapes in the command's own process, which grew to 46.1 GB and was stopped by the kernel before any of them reported.

.. list-table:: Checks by run
   :header-rows: 1

   * - Run (``--out build/signoff/...``)
     - Checks
     - Result
     - Time
   * - ``top_funclogic`` (``--only function,logic -j 3``)
     - size, design, structure, equiv, rtl, bench, coverage, gatesim, mutants, crossings
     - all 10 pass
     - 36 min
   * - ``top_timing`` (``--only timing,crossings -j 2``)
     - corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - 5 pass; slack, clocks and electrical fail (crossings failed here on the old entry names, see below)
     - 1 h 53 min
   * - ``top_layout`` (``--only placement,macros,grid,antenna,power,ir -j 1``)
     - placement, grid, power, ir pass; antenna N/A; macros fails
     - 4 pass, 1 fail
     - 1 h 37 min
   * - ``top_decks`` (``--only drc,lvs -j 2``)
     - drc, lvs
     - stopped by the kernel at 20.9 GB beside other runs
     - 6 min
   * - ``top_route_decks`` (``--only routing,drc,lvs -j 2``, alone)
     - routing, drc, lvs
     - stopped by the kernel at 46.1 GB, nothing reported
     - 34 min

   * - ``top_project`` (``--only lock,levels,goals,faults,rebuilt,record -j 2``)
     - lock passes; levels fails; goals and record give an error; faults and rebuilt N/A
     - 1 pass, 1 fail, 2 errors
     - 3 min

The final stage now fills the rows with decoupling cells ahead of plain fillers (``flow/final.tcl``), which took the
top's fill from 6,239,969 to 668,649 cells and the command's shape table from 578 MB to 158 MB. ``--only
routing,drc,lvs -j 2 --out build/signoff/top_route_decks2`` on that database ran beside the partition's second
detailed route (about 20 GB); the command's process reached 29.4 GB and was stopped by the kernel after 24 minutes,
before any of the three reported.

The top's GDS was then merged again with the partition's GDS of its second route (``route_ldpc_core.rst``), and
``--only routing,drc,lvs -j 2 --out build/signoff/top_route_decks3`` ran with nothing else large beside it for its
first hour:

- ``lvs`` (1,987 s): 6 of 7 items pass; 22 shorts traced in the GDS, among them ``VSS`` and ``VDD`` to nets of
  ``u_staging`` (``ram_wdata[238]`` of both banks) and ``u_sched_store`` to ``u_staging``, in the spine. The
  partition is traced to its pins only.
- ``routing`` (3,452 s): 4 of 6 items pass; 46 shorts, all named ones on M2 around x 472 to 475 um, y 411 to 415 um
  in ``u_staging``. The rules item failed with an error: one of the command's tile sessions (``tile17-5``) was killed
  by the kernel when a run of the partition's next build was started beside it, so the rule markers of the top
  have no count. That run was stopped, and ``--only routing --out build/signoff/top_routing4`` was started alone
  with the drc check of ``top_route_decks3``; neither had reported when this record was written.
- ``drc`` had not reported after two and a half hours.

``levels`` fails because the partition's own run (``signoff_ldpc_core.rst``) ends in FAIL. ``goals`` and ``record``
need the figures of a whole run: the bench figures that ``goals`` judges were measured in ``top_funclogic`` (4,067
cycles an iteration at 32 lanes against 4,300, and 20,320 BIST cycles against 25,000), but not in the same run.

Timing
------

Setup and hold per mode and corner (``top_timing``, ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``, ``capture``, ``bist``
     - -0.258 (254 endpoints)
     - -0.009 (1)
     - 0.000
     - -0.301 (156)
     - -0.265 (247)
     - -0.246 (1,255)
   * - ``shift``
     - +2.184
     - +2.311
     - +2.390
     - -0.301 (176)
     - -0.265 (268)
     - -0.246 (1,276)

The figures equal the flow's final report of the same database (``route_ldpc_cluster.rst``) and the flat timing of
``own_checks.rst`` at the top level. The worst setup path runs inside ``u_ingress`` (``stage_data[195]`` to
``entry_data[3]``), the worst hold path is a scan path from ``u_staging/bank_wdata[204]`` into
``u_ingress/stage_data[231]/SI``. Recovery, output budgets, pulse width and minimum period pass in every mode.

Clocks: the tree reaches all 8,450 clock pins. Clock slew is 159.3 ps at TT against 60 at five pins, the
lockup latches' clock pins (``scan_lockup_0_0``). Port registers lie up to 68.7 ps from the mean arrival of
708.2 ps at SS against 50 (4 of 342, ``u_egress/hd_data_q[81]``). Skew over the top's registers is 696.4 ps.

Electrical: 272 pins over the 0.32 ns slew limit at SS and 100 at TT (worst ``u_ingress/_3082_/A``, 0.62 ns; the
TAP's ``state[11]`` set pin at 0.56 ns), and 11 ports meet logic with no buffer between (``m_axis_tready``,
``s_axis_tdata[22]`` and ``[29]``, ``scan_out[0]`` to ``[7]``): the repairs after placement took out the port buffers
that the flow inserts.

Layout
------

- ``ir``: 0.78% on VDD and 0.79% on VSS against 2.5%, static at the workload's power (1,118.7 mW with each partition at
  its own run's 261.4 mW), worst at the egress SRAMs ``u_egress/u_half1`` and ``u_half0``. SRAM power rests on
  typical views and ``power.macro_mw``, so the figure is an estimate.
- ``macros``: the partition's LEF differs from the one the top was laid out with in ten layers' obstructions (LVTN,
  LVTP, RVTN, RVTP, M1 and five more). The top's floorplan and placement take the placed partition's abstract
  (``build/ldpc_core/views``), and the check compares the routed one (``final_views``). The top's back end must take the
  routed abstract, or its routing is checked against obstructions that the partition no longer has.
- ``placement``, ``grid`` and ``power`` pass; ``antenna`` is N/A (the kit has no antenna rules).

Crossings
---------

The first ``top_timing`` run failed ``crossings``: synthesis names the TAP's and BIST controller's handshake
registers after the top-level nets they drive (``bist_req``, ``bist_ack``, ``bist_result``, ``test_ctrl``, and bit 8
of TEST_CTRL as ``u_bist_ctrl.inject_bist``), so the entries that named them by instance path matched nothing, and
308 crossings in each functional mode had no entry. With the netlist names in ``signoff/ldpc_cluster.toml``,
``top_funclogic`` passes all 13 items.

Function and logic
------------------

All ten checks pass in ``top_funclogic``. ``equiv`` and ``rtl`` hold ``scan_en``, ``test_mode`` and the partitions'
``scan_in`` pins at 0, since the top's stitching drives those pins from a top segment or a lockup latch where the RTL
chains the partitions directly. ``rtl`` proves all but 2 of 27,976 compare points
(``u_egress.half_status[0][29]`` and ``[1][29]`` rest on 20,000 random cycles). ``mutants`` reaches 90% of all mutants
and 100% of the control ones; three survivors stand in its log (a reset stuck at 1 in ``u_dispatch`` and in a core's
March unit, and an inverted BIST address bit on an LLR SRAM).

Open
----

- ``routing``, ``drc`` and ``lvs`` of the top have not reported. The shapes list of this database is 578 MB, most of
  it the supply pins of the 6.2 million fillers. Filling with decap cells ahead of detailed routing would take the
  count of fill instances down several times.
- Hold in every mode, setup at SS, slew, port buffers and the lockup latches' clock slew.
- The top's back end on the routed partition's abstract and views.

Second build of the top
-----------------------

The top's second build (``route_ldpc_cluster.rst``, "Second build") was judged in two ``--only`` runs from the second
checkout it was built in, beside each other: ``--only function,logic -j 3 --out build/signoff/top2_funclogic`` and
``--only timing,crossings -j 4 --out build/signoff/top2_timing``. The layout, grid, power, ir, routing, drc and lvs
checks and a whole run were not made on this build.

- Function and logic: size, design, structure, equiv, rtl, bench, coverage, gatesim, mutants and crossings all pass
  (``equiv`` compares with ``scan_en``, ``test_mode`` and the partitions' ``scan_in`` pins at 0).
- ``slack``: setup -39.4 ps at SS in ``func``, ``capture`` and ``bist`` (101 endpoints, ``u_dispatch/llr_data[248]``
  into ``u_core0``); hold -63.6 ps at SS (394 endpoints, a scan path inside ``u_ingress``), -77.6 ps at TT and -91.7
  ps at FF (2,179 endpoints, ``s_axis_tdata`` into the ingress port registers), the same in ``shift``. The first
  build read setup -257.8 ps and hold -300.9 / -264.8 / -246.3 ps. The figures equal the flow's final report.
- ``electrical``: 103 pins over the slew limit at SS, 50 at TT, 51 at FF, the worst on the set pins of the TAP's
  synchronizers (0.611 ns at SS); the ports item passes, every switching port now having a buffer (11 had none on the
  first build).
- ``clocks``: clock slew passes (159.3 ps at TT on the first build); port registers lie up to 123.1 ps from the mean
  arrival of 1,208 ps at SS (40 of 342 over 50 ps, the latest ``u_egress/hd_data_q[92]`` at 1,331 ps), 108.3 ps at TT
  and 98.6 ps at FF.
- ``parasitics``, ``corners``, ``sdc``, ``constrained``, ``exceptions`` (with the new false path through the
  partitions' ``scan_in`` pins) and ``crossings`` pass. The timing run took 31 min, the function run 25 min.

The layout decks were then run on the second build alone (``--only routing,drc,lvs -j 2 --out
build/signoff/top2_decks``), and stopped after an hour to free the machine for the third build:

- ``lvs`` passes every item (1,704 s): no open, short or port fault in the GDS's metal traced to the cells' pins,
  with the partition traced to its pins only and the three top SRAMs as black boxes. Its only failure is the pending
  row ``ldpc_cluster:lvs``, which now names nothing that fails. The first build had 22 shorts.
- ``routing`` had checked one tile strip, in six parts, when it was stopped: two M2 spacing markers at (331.8,
  354.5) um between the obstruction of ``u_core0``'s abstract and a top net. The rest of the die was not checked.
- ``drc`` had run 20 of its 1,331 windows (a fifth of the die's 10 um windows, each cut to a GDS of about 15 MB) in
  30 minutes; a pair of windows took 1 minute at first and 9 minutes once the machine's memory was short. The 20
  windows' reports already hold markers of rules outside the stock list of ``signoff help decks``: M4.S.2 (236, in
  four windows, most of them pairs of M4 edges 24 nm apart along x = 477.4 um near y = 400 um), GCUT.AUX.1 (148,
  spread over 18 windows) and M2.A.1 (19), beside the stock via and spacing rules, so the check would not have
  passed. The command gave no verdict. At that pace it needs the machine to itself, with more windows side by side.

Third build of the top
----------------------

The third build (``route_ldpc_cluster.rst``, "Third build") was judged in parts from the checkout it was built in:
``--only timing,crossings -j 4 --out build/signoff/top3_timing`` and ``--only function,logic -j 3 --out
build/signoff/top3_funclogic`` side by side (31 and 26 min), then ``--only lvs -j 2`` and ``--only drc -j 6``, each
with an ``--out`` of its own.

- Function and logic: all ten checks pass again on the new netlist (52 tie cells, the feeds, trunk and 10,204 hold
  buffers); ``mutants`` passes with three survivors in its log, as on the first build (a reset stuck at 1 in
  ``u_dispatch`` and in a core's March unit, and an inverted BIST address bit on an LLR SRAM).
- ``slack``: setup -70.2 ps at SS in ``func``, ``capture`` and ``bist`` (67 endpoints, TNS -1,156 ps,
  ``u_staging/read_bank_2[0]`` into ``read_data[146]``); hold passes at SS and TT and misses by 9.8 ps at FF in
  every mode (14 endpoints, TNS -41.9 ps, scan paths inside ``u_dispatch``). The second build read setup -39.4 ps
  and hold -63.6 / -77.6 / -91.7 ps.
- ``clocks``: clock slew and the tree pass; one port register of 342 lies over 50 ps from the mean,
  ``u_egress/hd_data_q[92]``, at 80.1 ps at SS (mean 994.4 ps), 69.9 ps at TT and 63.2 ps at FF. The second build
  had 40 over, up to 123.1 ps.
- ``electrical``: 58 pins over the slew limit at SS (worst ``u_staging/_7179_/A2``, 0.420 ns, the staging read
  multiplexer's select), and one at TT and FF (``wire18219/A``, 0.325 ns); the TAP's set pins, the worst on the
  second build at 0.611 ns, now have tie cells of their own. Every switching port has a buffer.
- ``crossings``, ``parasitics``, ``corners``, ``sdc``, ``constrained`` and ``exceptions`` pass.
- ``lvs`` passes every item (1,422 s); its only failure is the pending row, which is removed with this record.
- ``drc`` (``--only drc -j 6``, 7,266 s, beside the own checks and the fourth build's tree) ran on 1,292 of the die's
  6,460 windows and is open on one rule: M4.S.2 (minimum horizontal M4 spacing, 40 nm), 2 markers at (736.73,
  426.78) and (736.76, 426.78) um in the top's own shapes over ``u_core1``. 2,217,913 markers lie in 17 rules that
  stock blocks also break and are not judged. The partial run on the second build had shown M4.S.2 at an SRAM's pins
  and GCUT.AUX.1 at cell abutments; the judged run of the third build names neither.
- ``routing`` was started alone and stopped unfinished, to free memory for the fourth build's detailed route;
  ``placement``, ``macros``, ``grid``, ``power`` and ``ir`` were not run on this build.

Fourth build of the top
-----------------------

The fourth build (``route_ldpc_cluster.rst``, "Fourth build") was judged in the same parts from its own checkout:
``--only timing,crossings -j 4 --out build/signoff/top4_timing`` (30 min) and ``--only function,logic -j 3 --out
build/signoff/top4_funclogic`` side by side. The layout checks were not run on it.

- Function and logic: all ten checks pass.
- ``slack``: setup -85.5 ps at SS in ``func``, ``capture`` and ``bist`` (26 endpoints, TNS -0.58 ns), on the scan hop
  from ``u_core1/scan_out[0]`` into ``scan_lockup_0_core2``, then the staging read multiplexer (-63.6 ps); hold -13.9
  ps at FF in every mode (106 endpoints in ``func``, TNS -0.36 ns, ``u_dispatch/buffer[461]`` into
  ``u_dispatch/llr_data[157]``). Those modes' SDCs now set the scan hop false (``route_ldpc_cluster.rst``).
- ``clocks``: the tree and clock slew pass (32.5 ps at TT); one port register of 342 lies over 50 ps from the mean,
  ``u_egress/hd_data_q[92]`` again, at 89.5 ps at SS, 78.1 ps at TT and 70.5 ps at FF.
- ``electrical``: 29 pins over the slew limit at SS (third build 58), worst ``u_staging/_6481_/A2`` at 0.403 ns, in
  the staging read multiplexer; none at TT or FF.
- ``crossings``, ``parasitics``, ``corners``, ``sdc``, ``constrained`` and ``exceptions`` pass.

The fourth build after its repair and second route (``route_ldpc_cluster.rst``, "Fourth build repaired") was judged in
the same two parts (``--out build/signoff/top5_timing`` and ``top5_funclogic``, 31 min), with this commit's ``func``,
``capture`` and ``bist`` SDCs:

- Function and logic: all ten checks pass.
- ``slack``: setup -112.9 ps at SS in ``func``, ``capture`` and ``bist`` (79 endpoints, TNS -3.59 ns), on
  ``s_axis_tvalid`` into ``u_ingress/port_taken`` through the repair's hold buffers; hold -1.0 ps at FF in every mode
  on one endpoint (``u_ingress/stage_data[206]`` into the scan input of ``u_egress/hd_valid_q[2]``). The scan hop into
  the lockup latch is no longer timed in those modes.
- ``clocks``: ``u_egress/hd_data_q[92]`` again, 88.4 ps from the mean at SS, 77.0 ps at TT and 69.5 ps at FF.
- ``electrical``: 38 pins over the slew limit at SS (worst ``u_staging/_6425_/A2``, 0.360 ns), none at TT or FF.
- ``crossings``, ``parasitics``, ``corners``, ``sdc``, ``constrained`` and ``exceptions`` pass.
- ``lvs`` (``--only lvs -j 2 --out build/signoff/top5_lvs``, 1,428 s) fails on one short, VSS to ``net17133`` at
  ``u_staging/_1070_``, one of the 23 violations that the second route left (M3 spacing to VSS); the second and third
  builds, routed to no violation, passed. Run beside the partition's first route, it took memory that the route
  needed (20 GB each), and the route was stopped by the kernel and started again.

Fifth build of the top
----------------------

The fifth build (``route_ldpc_cluster.rst``, "Fifth build"), laid out on the partition's fifth build after its
``fix`` stage, was judged in parts from its own checkout: ``--only function,logic -j 3 --out
build/signoff/topc_funclogic``, then ``--only timing,crossings -j 4 --out build/signoff/topc_timing`` (30 min) once the
partition's own run had ended, ``--only lvs -j 2 --out build/signoff/topc_lvs`` (1,335 s) beside it, and
``--only placement,macros,grid,power,ir -j 3 --out build/signoff/topc_phys``. The rows ``ldpc_cluster:slack``,
``electrical`` and ``lvs`` were then reported as having nothing left under them and are removed.

- Function and logic: all ten checks pass (``rtl`` 7 of 7, ``gatesim`` 24 of 24, ``mutants``).
- ``slack`` passes: setup +4.6 ps at SS in ``func``, ``capture`` and ``bist`` (``u_staging/read_bank_2[0]`` into
  ``u_staging/read_data[66]``), hold +40.6 ps at SS and +9.5 ps at FF (``m_axis_tready`` into
  ``u_egress/m_axis_tdata[12]``); ``shift`` setup +2,644.7 ps at SS, hold +9.5 ps at FF.
- ``electrical`` passes: no pin over the slew or capacitance limit in any mode or corner (worst slew 0.286 ns at SS,
  ``u_staging/_6943_/A2``), and every switching port has a buffer.
- ``clocks``: the tree and clock slew pass (32.7 ps at TT); one port register of 342, ``u_egress/hd_data_q[92]``,
  lies 85.9 ps after the mean arrival of 991.7 ps at SS (74.4 ps at TT, 67.0 ps at FF), behind a leaf buffer fed over
  a long repair wire (``wire18317``), as on the fourth build.
- ``lvs`` passes on all its items; the second route's seven router violations are metal spacing without a short.
- ``crossings``, ``parasitics``, ``corners``, ``sdc``, ``constrained`` and ``exceptions`` pass.
- ``placement``, ``grid`` and ``power`` pass; ``ir`` passes at 0.72% VDD and 0.76% VSS against 2.5% (5.03 mV at
  ``sram_clock_buffer_0``, (538.2, 672.6) um; workload power 72.9 mW at TT, an estimate on typical-only SRAM views).
  ``macros`` (18 of 19 items, 24 min) stays open: the partition's LEF differs in ten layers' obstructions (LVTN, LVTP,
  RVTN, RVTP, M1 and five more) from the one that the top's layout holds, which its database keeps from its
  placement, made with an earlier build of the partition.
- ``routing`` and ``drc`` were not run on this build.

Sixth build of the top
----------------------

The sixth build (``route_ldpc_cluster.rst``, "Sixth build"), made from synthesis at commit ``6c1cefc`` on the
partition's fifth build after its ``fix`` stage, was judged in parts from its own checkout with the pending rows of
the fifth build: ``--only function,logic -j 3 --out build/signoff/top6_funclogic`` (26 min), ``--only
timing,crossings -j 4 --out build/signoff/top6_timing`` (32 min) beside it, ``--only
placement,macros,grid,power,ir -j 3 --out build/signoff/top6_phys`` (38 min) and ``--only lvs -j 2 --out
build/signoff/top6_lvs`` (25 min).

- Function and logic: all ten checks pass (``rtl`` 7 of 7, ``gatesim`` 24 of 24, ``mutants``).
- ``slack`` fails on one endpoint: ``shift`` output setup -12.4 ps at SS from the TAP's ``tdo`` register to the
  ``tdo`` port. Every other item passes: setup +3.9 ps at SS in ``func``, ``capture`` and ``bist``
  (``m_axis_tready`` into ``u_egress/m_axis_tdata[9]``), hold +32.4 ps at SS, +20.8 ps at TT and +0.02 ps at FF
  (``m_axis_tready`` into ``u_egress/fifo_read[1]``).
- ``electrical`` fails on three pins over the 0.32 ns slew limit at SS (``place16562/A`` 0.367 ns,
  ``place14586/A`` 0.341 ns), one of them at TT; capacitance passes.
- ``clocks``: the tree and clock slew pass (45.0 ps at TT); 79 of 342 port registers lie more than 50 ps from the
  mean arrival of 1,006 ps at SS, the worst ``u_ingress/port_data[1]`` at 1,074 ps (90 of 342 at TT, 100 at FF).
- ``macros`` passes all its own items, so the row ``ldpc_cluster:macros`` reported nothing left under it: the top's
  database now holds the partition's current abstract.
- ``placement``, ``grid`` and ``power`` pass; ``ir`` passes at 0.68% VDD and 0.75% VSS against 2.5% (5.23 mV at
  ``u_egress/u_half0``'s SRAM; workload power 72.8 mW at TT, an estimate on typical-only SRAM views).
- ``crossings``, ``parasitics``, ``corners``, ``sdc``, ``constrained`` and ``exceptions`` pass.
- ``lvs`` fails on two shorts (6 of 7 items, 25 min, a first start ended by the kernel for memory at 26 GB beside
  the partition's reroute): VDD to ``u_staging/net12611``, and VSS to ``net19163`` and ``u_sched_store/_0475_``, the
  router's short markers at the staging pair's channel mouth. Every other item passes.
- ``routing`` and ``drc`` were not run on this build; its second route left 21 router violations, five of them
  shorts, at the staging pair's channel mouth.

Seventh build of the top: the current RTL
-----------------------------------------

The seventh build (``route_ldpc_cluster.rst``, "Seventh build"), the first of the current RTL, laid out on the
partition's sixth build without the repair on the extracted route, the second route or the ``reroute`` stage, was judged
in parts from this checkout with the constraints of commit ``10e9031`` (``scan_in`` paths false in ``func``,
``capture`` and ``bist``): ``--only function,logic -j 3 --out build/signoff/top7_funclogic`` (38 min) and ``--only
timing,crossings -j 4 --out build/signoff/top7_timing`` (44 min) side by side, ``--only placement,macros,grid,power,ir
-j 3 --out build/signoff/top7_phys`` beside them, then ``--only lvs -j 2 --out build/signoff/top7_lvs``. An earlier
start of the first two, on the constraints before ``10e9031``, was stopped once the flow's final report showed the
``scan_in`` paths timed at 1 GHz.

- Function and logic: all ten checks pass (``rtl`` 7 of 7, ``gatesim`` 24 of 24, ``bench`` 16 of 16, ``coverage``,
  ``crossings`` 13 of 13, ``equiv``). ``mutants`` passes with three survivors: 5 (``top_rst_n`` stuck at 1 in
  ``dispatch.sv``'s ``sched_read_valid`` reset), 9 (a BIST address bit inverted in ``sram_sp.sv``'s address
  multiplexer of one ``u_llr_mem`` SRAM of ``u_core0``) and 17 (``core_bist.sv``'s March engine reset stuck inactive in
  ``u_core3``).
- ``slack`` open, 69 of 78 items: ``func`` and ``bist`` setup +3.6 ps at SS (``u_ingress/lookup_slot[1]`` into
  ``u_ingress/columns[6]``), ``shift`` setup +95.2 ps at SS (the ``tdo`` output path, -12.4 ps on the sixth build),
  hold +10.0 ps at SS in every mode; ``capture`` setup -22.9 ps at SS on ``rst_n`` into ``top_rst_n`` (2 endpoints); hold -19.4
  ps at FF in every mode (301 endpoints, ``u_ingress/stage_data`` into ``u_staging/bank_wdata``) and -6.8 ps at TT (14
  endpoints). The build has no repair on its extracted route, the stage that mends these hold misses at the top.
- ``electrical`` open: 89 pins over the 0.32 ns slew limit at SS, 12 at TT, 11 at FF (worst
  ``u_ingress/stage_data[88]$_DFF_P_/D``, 0.434 ns at SS), most in ``u_staging`` and on placement buffers.
- ``clocks`` open, 29 of 32 items: the tree and clock slew pass (36.7 ps at TT); port registers pass in ``func``,
  ``shift`` and ``bist`` (``func``: 33.2 ps from the mean of 976.8 ps at SS, 0 of 337 over 50 ps); in ``capture`` 2
  of 339 lie over, the worst ``top_rst_n`` at 1,062 ps, 85.6 ps after the mean (75.6 ps at TT, 68.8 ps at FF).
- ``crossings``, ``parasitics``, ``corners``, ``sdc``, ``constrained`` and ``exceptions`` pass.
- ``placement``, ``grid``, ``power`` and ``macros`` (19 of 19) pass; ``power`` reads 1,142 mW on the workload run at
  TT, each partition counted with the 267.5 mW of its own run. ``ir`` passes at 0.78% VDD (5.48 mV at
  ``u_egress/u_half1``'s SRAM) and 0.79% VSS (5.55 mV at ``sram_clock_buffer_0``) against 2.5%, over the 248 and 246
  feed points of the bump list; both figures are estimates, since the top's SRAMs have typical views and Liberty
  power only (54 min).
- ``lvs`` open, 6 of 7 items (31 min, 27 GB at peak): 4 shorts, VDD to ``u_staging/net12275``, VSS to
  ``u_staging/net11675``, ``u_staging/_1147_`` to ``_1190_`` and ``_1155_`` to ``_1157_``, the first route's four
  short markers; no net open and every wire of the database in the GDS.
- ``routing`` and ``drc`` were not run on this build.
