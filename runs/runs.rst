Runs
====

Each row is one run that decided something. Slack is setup at SS with the flow's SDC (``constraints/LEVEL/flow.sdc``),
ideal clocks and placement parasitics, unless the row says otherwise. Hold, overflow and DRC are not measured before
routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - first synthesis (``synthesis.rst``)
     - both
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - core 59,809 cells, top 33,357 cells
   * - first placement (``placement.rst``)
     - ``ldpc_core``
     - global placement, legalized
     - -46.1
     - -81,467
     - not run
     - not run
     - not run
     - 319.68 um square, 56% with macros
   * - second placement (``placement.rst``)
     - ``ldpc_core``
     - global placement, legalized
     - -4.4
     - -53
     - not run
     - not run
     - not run
     - 319.68 um square, 55% with macros
   * - first placement (``placement.rst``)
     - ``ldpc_cluster``
     - global placement, legalized
     - -414.6 (scan lockups), -2.3 functional
     - -3,270
     - not run
     - not run
     - not run
     - 943.92 x 673.92 um, 1.401
   * - third placement, BIST select registers kept apart (``synthesis.rst``)
     - ``ldpc_core``
     - global placement, legalized
     - -3.9
     - -12.6
     - not run
     - not run
     - not run
     - 319.68 um square, 55% with macros, 64,572 cells at synthesis
   * - second placement, ``scan_out`` gated (``own_checks.rst``)
     - ``ldpc_cluster``
     - global placement, legalized
     - -2.6 (reset recovery)
     - -16.1
     - not run
     - not run
     - not run
     - 943.92 x 673.92 um, 1.401
   * - first clock tree (``route_ldpc_core.rst``)
     - ``ldpc_core``
     - clock tree, repaired
     - -21.8 (propagated clocks)
     - -40.9
     - -109.9 ps SS, -94.2 ps FF
     - not run
     - not run
     - 282 ps skew, 473 to 755 ps latency
   * - first global route (``route_ldpc_core.rst``)
     - ``ldpc_core``
     - global route, before repair
     - -123.7
     - -13,533
     - -98.5 ps FF
     - 34,430 (M5 22,625, M3 9,386)
     - not run
     - congestion allowed; detailed route not started
   * - second floorplan, message macros by group (``route_ldpc_core.rst``)
     - ``ldpc_core``
     - global placement, legalized; one global-route pass
     - +1.4
     - 0
     - not run
     - 606 (one pass, placed database)
     - not run
     - 321.84 um square, 53.7% with macros, 66,038 cells
   * - second tree, delay buffers bypassed (``route_ldpc_core.rst``)
     - ``ldpc_core``
     - clock tree, repaired
     - -13.8 (propagated clocks)
     - -34.1
     - -114.1 ps SS, -92.4 ps FF
     - not run
     - not run
     - 7,670 hold buffers, 57% utilization
   * - second global route (``route_ldpc_core.rst``)
     - ``ldpc_core``
     - global route, setup repaired
     - -70.5
     - -173.8
     - -219.1 ps SS, -206.6 ps FF (no hold repair)
     - 10 (M4 1, M5 7, M6 2)
     - not run
     - 1,274,088 um of wire
   * - first tree, partition tree views (``route_ldpc_cluster.rst``)
     - ``ldpc_cluster``
     - clock tree, repaired
     - -883.0 (estimate)
     - -29,330
     - -321.9 ps SS, -252.3 ps FF
     - not run
     - not run
     - 816 ps skew before repair, 21,882 hold buffers
   * - first global route (``route_ldpc_cluster.rst``)
     - ``ldpc_cluster``
     - global route, setup repaired
     - -822.6 (estimate)
     - -38,770
     - -414.6 ps SS, -335.2 ps FF (no hold repair)
     - 0
     - not run
     - 943.92 x 673.92 um, 70% with the partitions
   * - second detailed route, two passes (``route_ldpc_core.rst``)
     - ``ldpc_core``
     - detailed route, final database (extracted)
     - -64.7
     - -465.7
     - -188.5 ps SS, -180.3 ps FF
     - 10 at global route
     - 9,397 (router, after two passes)
     - 57% utilization
   * - first detailed route, nine passes (``route_ldpc_cluster.rst``)
     - ``ldpc_cluster``
     - detailed route, final database (extracted, partition tree views)
     - -257.8 (``func``)
     - -8,296
     - -300.9 ps SS, -246.3 ps FF
     - 0 at global route
     - 206 (router, after nine passes)
     - 812.6 ps skew, 36,093 repair buffers
   * - first full sign-off run (``signoff_ldpc_core.rst``)
     - ``ldpc_core``
     - sign-off command on the two-pass route
     - -64.7 (sign-off)
     - -465.7
     - -188.5 ps SS, -180.3 ps FF
     - not judged
     - drc and lvs fail (409 shorts)
     - IR 0.59% VDD, 0.60% VSS
   * - sign-off checks of the top in six parts (``signoff_ldpc_cluster.rst``)
     - ``ldpc_cluster``
     - sign-off command on the nine-pass route, routed partition views
     - -257.8 (sign-off)
     - -10,840
     - -300.9 ps SS, -246.3 ps FF
     - not judged
     - lvs 22 shorts, routing 46 shorts (decoupling fill); drc not reported
     - IR 0.78% VDD, 0.79% VSS
   * - repair on the extracted route, second route, six passes (``route_ldpc_core.rst``)
     - ``ldpc_core``
     - second detailed route, final database (extracted)
     - -110.5
     - -492.5
     - -23.1 ps SS, -44.3 ps FF
     - 35 at the second global route
     - 346 (router, after six passes)
     - 5,327 hold buffers; 213,384 fill cells with decaps
   * - third build: row-end straps, port buffers, leaf split; repair and second route (``route_ldpc_core.rst``)
     - ``ldpc_core``
     - second detailed route, final database (extracted)
     - -20.7 (flow SDC), -81.4 (``func``)
     - -280.9
     - -135.4 ps SS, -165.0 ps FF
     - 0 at both global routes
     - 151 (router, after six passes)
     - 7,180 hold buffers at ``eco``; 35,305 repair buffers in all
   * - fourth build: FIFO macros two by two, balanced gated branches, SRAM clock chains (``route_ldpc_core.rst``)
     - ``ldpc_core``
     - global route (global-route parasitics)
     - -108.2
     - -261.2
     - -62.5 ps SS, -95.1 ps FF
     - 8 (one gcell, M3)
     - not routed
     - 639 balance buffers, 2,680 hold buffers at the tree
   * - fourth build, second route on the first route's guides (``route_ldpc_core.rst``)
     - ``ldpc_core``
     - second detailed route, final database (extracted)
     - -37.3
     - -1,838
     - +1.8 ps SS, -2.5 ps FF (``func``)
     - not reported by the repair's incremental global route
     - 62 (router, after six passes)
     - 8,227 hold buffers at ``eco``
   * - fourth build, sign-off (``signoff_ldpc_core.rst``)
     - ``ldpc_core``
     - ``signoff run -j 6 --record``, all modes and corners
     - -37.3
     - -1,838
     - +3.6 ps SS, -2.0 ps FF
     - not applicable
     - 60 rule markers, 11 shorts
     - ``clocks`` passes; 20 checks pass
   * - fifth build: register file grid, clock levels, trunks on M4 to M6 (``route_ldpc_core.rst``)
     - ``ldpc_core``
     - first detailed route in two passes, repair on its extraction (extracted before repair)
     - -23.1
     - -78
     - -3.0 ps SS, -31.3 ps FF
     - 0 at global route
     - 8,178 (router, after two passes)
     - 305 clock level buffers, 15,675 hold buffers at the tree, 2,308 at ``eco``
   * - fifth build, second route on the first route's guides, final database (``route_ldpc_core.rst``)
     - ``ldpc_core``
     - second detailed route in nine passes, final database (``func``, extracted)
     - -5.1
     - -7
     - +28.5 ps SS, +8.8 ps FF
     - not reported by the repair's incremental global route
     - 15 (router, after nine passes)
     - 211,059 fill cells; 57% utilization
   * - fifth build, sign-off (``signoff_ldpc_core.rst``)
     - ``ldpc_core``
     - ``signoff run -j 6 --record``, all modes and corners
     - -5.1
     - -7
     - +28.5 ps SS, +8.8 ps FF
     - not applicable
     - 15 M2 spacing markers, no short
     - ``ir``, ``electrical``, ``drc``, ``lvs``, ``clocks`` pass; ``rtl`` fails (108 registers)
   * - fifth build after the ``fix`` stage, sixth sign-off (``signoff_ldpc_core.rst``)
     - ``ldpc_core``
     - three LVT swaps on the routed database; ``signoff run -j 5 --record``, all modes and corners
     - +1.0
     - 0
     - +28.5 ps SS, +8.8 ps FF
     - not applicable
     - 15 M2 spacing markers, no short
     - SIGNOFF OPEN, 24 checks pass; ``routing`` and ``rtl`` (``tool:`` row) open
   * - fifth build routed again around its markers (``route_ldpc_core.rst``, "Routing again")
     - ``ldpc_core``
     - stage ``reroute`` (macro edges obstructed, every wire taken out, 16 passes at most), ``fix``, final database
     - +1.0
     - 0
     - +28.7 ps SS, +7.7 ps FF
     - not applicable
     - 6 (router and sign-off), on M4 at the same SRAM edges
     - three LVT swaps, as before; seventh sign-off run SIGNOFF OPEN, 24 checks pass, ``routing`` and ``rtl`` open
   * - top, second build (``route_ldpc_cluster.rst``)
     - ``ldpc_cluster``
     - detailed route in nine passes, final database; sign-off ``timing`` in parts
     - -39.4
     - -1,346
     - -63.6 ps SS, -91.7 ps FF
     - 0 at global route
     - 2 (router, after nine passes)
     - 430 balance and 41 tck buffers, 17,936 hold buffers at the tree
   * - top, third build (``route_ldpc_cluster.rst``)
     - ``ldpc_cluster``
     - detailed route in nine passes, final database; sign-off ``timing``, ``function``, ``logic``, ``lvs`` in parts
     - -70.2
     - -1,156
     - +31.3 ps SS, -9.8 ps FF
     - 0 at global route (clocks on M5 to M7)
     - 0 (router, after nine passes)
     - 15 trunk, 15 feed, 87 balance and 35 tck buffers, 10,204 hold buffers
   * - top, fourth build: slew limit on the whole design (``route_ldpc_cluster.rst``)
     - ``ldpc_cluster``
     - detailed route in nine passes, final database; sign-off ``timing``, ``function``, ``logic`` in parts
     - -85.5
     - -581
     - +31.6 ps SS, -13.9 ps FF
     - 0 at global route (clocks on M5 to M7)
     - 0 (router, after nine passes)
     - 862 slew repair buffers at the tree, 18,784 repair buffers in all
   * - top, fourth build repaired on its extracted route and routed again (``route_ldpc_cluster.rst``)
     - ``ldpc_cluster``
     - second route in nine passes, final database; sign-off ``timing``, ``function``, ``logic`` in parts
     - -112.9
     - -3,591
     - +37.0 ps SS, -1.0 ps FF
     - 0 at global route
     - 23 (router, after nine passes)
     - 2,587 cells added by the repair, hold buffers on wire load timing among them
   * - top, fifth build on the partition's fifth build (``route_ldpc_cluster.rst``)
     - ``ldpc_cluster``
     - repair on the extracted first route with global-route estimates, second route in nine passes, five LVT swaps,
       final database (``func``, extracted)
     - +4.6
     - 0
     - +40.6 ps SS, +9.6 ps FF
     - 0 at global route
     - 7 (router, after nine passes)
     - 2,158 cells added by the repair; 12,407 hold buffers in the final netlist
   * - top, sixth build from synthesis on the partition's fifth build (``route_ldpc_cluster.rst``)
     - ``ldpc_cluster``
     - new placement, repair on the extracted first route, second route in nine passes, six LVT swaps, final database
       (``func``, extracted); sign-off in parts
     - +3.9 (``shift`` -12.4 on ``tdo``)
     - 0 (``shift`` -12.4)
     - +32.4 ps SS, -0.1 ps FF (+0.02 ps at sign-off)
     - 0 at global route
     - 21 (router, after nine passes), five of them shorts
     - 79 of 342 port registers over 50 ps from the mean; 3 slew pins over 320 ps
   * - partition, sixth build from the mended RTL (``route_ldpc_core.rst``)
     - ``ldpc_core``
     - second route, ``reroute``, 12 LVT swaps (``fix``), final database (``func``, extracted)
     - +3.6
     - 0
     - +19.1 ps SS, +4.9 ps FF
     - 0 at global route
     - 35 after the second route (one short), 4 after ``reroute`` (M4 at SRAM pin edges)
     - 64,786 cells at synthesis, 1,852 added by the repair
   * - top, trial of the mended RTL on the partition's tree views (``route_ldpc_cluster.rst``)
     - ``ldpc_cluster``
     - global route, repaired
     - -61.7 (``rst_n`` into ``top_rst_n``)
     - -93.6
     - +24.5 ps SS, -21.3 ps FF
     - 0
     - not run
     - 337 port registers 1,145.3 to 1,245.2 ps at the tree, 7 over 50 ps from their mean, 88 from the register
       mean of 1,166.7 ps
   * - partition, sixth build, eighth sign-off run (``signoff_ldpc_core.rst``)
     - ``ldpc_core``
     - ``signoff run -j 5 --record``, all modes and corners: SIGNOFF FAIL (``electrical``), open ``rtl`` and
       ``routing``
     - +3.6
     - 0
     - +19.1 ps SS, +4.9 ps FF
     - 0 at global route
     - 4 (M4 at SRAM pin edges)
     - one slew pin at 0.338 ns; IR 0.27% / 0.24%; port registers 30.7 ps from the mean
   * - top, seventh build from synthesis on the partition's sixth build (``route_ldpc_cluster.rst``)
     - ``ldpc_cluster``
     - first route in nine passes, no repair on the extracted route, no second route, no ``reroute``; ``fix`` and
       ``final`` by hand on the route; sign-off in parts
     - +3.6 (``capture`` -22.9 on ``rst_n`` into ``top_rst_n``)
     - -22.9 (``capture``)
     - +10.0 ps SS, -19.4 ps FF (301 endpoints)
     - 0 at global route
     - 28 (router, after nine passes), four of them shorts
     - 89 slew pins over 320 ps at SS; 106 of 337 port registers over 50 ps from the register mean at the tree

   * - partition, seventh build: grid of ``cbd8283`` from its grid stage (``route_ldpc_core.rst``)
     - ``ldpc_core``
     - final database; ``routing``, ``slack``, ``clocks``, ``electrical`` and ``rtl`` run alone
     - +3.2 at sign-off's ``slack``
     - 0
     - +33.6 ps SS, +10.7 ps FF
     - 0 at global route
     - 7 (sign-off ``routing``): 5 M4 at SRAM pin edges, 2 M3 at a VSS via stack
     - 57% utilization; no pin over a slew limit
   * - top, eighth build through global route on the partition's seventh build (``route_ldpc_cluster.rst``)
     - ``ldpc_cluster``
     - global route, stopped before detailed route
     - -10.1 (global route, after its repair)
     - -58.7
     - +21.3 ps SS, +2.1 ps FF (global route)
     - 0
     - not run
     - reset leaf 69.0 ps after the register mean at the tree
   * - partition, eighth build: SRAM pin edge via keep-out from global route (``route_ldpc_core.rst``)
     - ``ldpc_core``
     - final database (views and sign-off to come)
     - +3.6 (final report)
     - 0
     - +22.9 ps SS, +11.4 ps FF (final report)
     - 0 at global route
     - 0 (router, after ``reroute``); second route 4 at supply via stacks
     - 57% utilization
   * - partition, ninth build from synthesis, second route to 16 passes (``route_ldpc_core.rst``,
       ``signoff_ldpc_core.rst``)
     - ``ldpc_core``
     - final database, GDS and timing views; sign-off checks run alone
     - +3.2 (sign-off ``slack``)
     - 0
     - +23.1 ps SS, +8.3 ps FF (sign-off ``slack``)
     - 0 at global route
     - 0 (second route, twelfth pass); sign-off ``routing`` not finished
     - 57% utilization
   * - partition, tenth build from synthesis, the ninth build's flow (``route_ldpc_core.rst``,
       ``signoff_ldpc_core.rst``)
     - ``ldpc_core``
     - every stage to GDS and timing views; whole sign-off run: SIGNOFF FAIL on ``ir`` (0.519% VDD)
     - +3.1 (sign-off ``slack``)
     - 0
     - +25.2 ps SS, +11.4 ps FF (sign-off ``slack``)
     - 0 at global route
     - 0 (second route, thirteenth pass; sign-off ``routing`` 0)
     - 57% utilization
   * - top, trial on the partition's tenth-build tree views (``route_ldpc_cluster.rst``)
     - ``ldpc_cluster``
     - global route, databases not kept
     - -56.3 (global route, after its repair)
     - -2,627.8
     - -65.4 ps SS, -76.8 ps FF (global route)
     - 0
     - not run
     - reset leaf 6.2 ps from the register mean at the tree
   * - top on the partition's tenth build (``route_ldpc_cluster.rst``)
     - ``ldpc_cluster``
     - global route (detailed routes to come)
     - -25.3 (global route, after its repair)
     - -502.4
     - +21.0 ps SS, -2.6 ps FF (global route)
     - 0
     - not run
     - reset leaf 1.5 ps from the register mean at the tree

Other records: ``model_cycles.rst`` (cycle model by cause), ``verification.rst`` (testbench, coverage and mutants),
``own_checks.rst`` (the project's own checks), ``power_grid.rst`` (grids against the IR targets),
``signoff_ldpc_cluster.rst`` (the top's sign-off checks).
