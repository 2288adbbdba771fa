Clock tree and routing of the top
=================================

The sections up to "Second build" describe the top's first build; the second, on the routed partition's views,
follows them.

The top was placed again for the partition's second floorplan (``make ldpc_cluster-place``; die 943.92 x 673.92 um,
1.401, partition side 321.84 um, spine 280.24 um). Its tree and global route were then run with
``CORE_VIEWS=cts_views``: the partition's views written from its tree database with placement parasitics
(``make ldpc_core-cts_views``), since the routed partition's views did not exist yet. Every figure below therefore
rests on estimated partition latencies and is an estimate. Slack is from ``constraints/ldpc_cluster/flow.sdc`` with
propagated clocks, SS and FF loaded together. Figures are in ps.

An earlier trial tree on the early views (written from the placed partition, with no tree) gave the partitions a clock
insertion of 0 to 3,216 ps, and the tree builder inserted 4,151 delay buffers against it; it was stopped. The views
of the tree database give a partition insertion of 393.9 ps at SS (``min_clock_tree_path``).

Clock tree
----------

``make ldpc_cluster-cts CORE_VIEWS=cts_views``, 635 s. The tree builder put 91 delay buffers on the ungated branch,
which the flow bypasses as in the partition. Register arrivals then had a mean of 760.4 ps and ran from 546.4 ps
(``u_dispatch``) to 1,362.5 ps (``u_ingress``), 816 ps of skew. The clock port's net carries four buffers
(``wire17933`` to ``wire17936``, about 240 ps at SS) made by the timing-driven global placement, ahead of a tree of
ten levels. Hold repair inserted 21,882 buffers.

.. list-table:: Top tree (flow SDC, partition views of the tree database)
   :header-rows: 1

   * - Step
     - Setup WNS / TNS at SS
     - Hold WNS / TNS at SS
     - Hold WNS / TNS at FF
   * - before repair
     - -984.5 / -83,968
     - -611.9 / -566,759
     - -397.8 / -542,540
   * - after repair
     - -883.0 / -29,330
     - -321.9 / -25,589
     - -252.3 / -26,664

Global route
------------

``make ldpc_cluster-grt CORE_VIEWS=cts_views ALLOW_CONGESTION=1``, 2,726 s. No overflow after 20 passes, 6.6% of
the resources used; no antenna violation (the kit has no antenna rules). Hold repair is skipped where
``ALLOW_CONGESTION`` is set.

.. list-table:: Top global route (flow SDC)
   :header-rows: 1

   * - Step
     - Setup WNS / TNS at SS
     - Hold WNS / TNS at SS
     - Hold WNS / TNS at FF
   * - before repair
     - -1,098.9 / -71,776
     - -353.1 / -25,403
     - -282.0 / -44,209
   * - after setup repair
     - -822.6 / -38,770
     - -414.6 / -29,849
     - -335.2 / -61,210

Detailed route
--------------

The detailed route ran on that global route with ``DRT_END_ITERATION=8`` (passes 0 to 8), eight threads, on its own:
2 h 25 min, 39.7 GB at its peak. An earlier attempt beside the partition's detailed route was killed for memory.
The recipe of ``make ldpc_cluster-drt CORE_VIEWS=cts_views ALLOW_CONGESTION=1 DRT_END_ITERATION=8 THREADS=8`` was
run directly, since the stage stamps of global route name ``flow/global_route.tcl`` before its last comment edits.

.. list-table:: Router violations after each pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Violations
     - 28,655
     - 7,746
     - 6,419
     - 1,203
     - 614
     - 436
     - 303
     - 226
     - 206
   * - Minutes
     - 48
     - 48
     - 18
     - 14
     - 6
     - 3
     - 2
     - 2
     - 2

The 206 left are on M3 (105, mostly metal spacing and shorts), M2 (26), M5 (31), M4 (20), M6 (4) and the cuts
between them (20). Filler placement put 6,239,969 filler cells in the free rows, so the final database is 1.7 GB.

Final database
--------------

``make ldpc_cluster-final`` (same settings; 307 s, then one report a mode). Extracted with the kit's rules, flow
SDC, SS and FF with the one SPEF, partition timing from its tree views:

.. list-table:: Top after detailed route (ps)
   :header-rows: 1

   * - Mode
     - Setup WNS / TNS at SS
     - Setup WNS at FF
     - Hold WNS / TNS at SS
     - Hold WNS / TNS at FF
   * - ``func``, ``capture``
     - -257.8 / -8,296
     - 0.0
     - -300.9 / -22,196
     - -246.3 / -35,518
   * - ``shift``
     - +238.6
     - +539.0
     - -225.2 / -3,159
     - -209.4 / -8,347

With the flow SDC the setup miss is -651.9 ps at SS. The clock still has 812.6 ps of skew at SS (505.5 ps at
``u_dispatch`` to 1,318.0 ps at ``u_ingress``). The top holds 36,093 repair buffers, 8,438 registers and 19,984
other logic cells beside the four partitions, 70% of the core area with fillers counted as free.

The final stage was run again on the same route with the fill of ``flow/final.tcl`` (decoupling cells from DECAPx10
down, then fillers; ``make -o build/ldpc_cluster/drt/ldpc_cluster.odb -o build/ldpc_core/final/ldpc_core.gds
ldpc_cluster-final CORE_VIEWS=cts_views THREADS=4``, 246 s): 668,649 fill cells in place of 6,239,969, and the same
flow view (setup -651.9 ps at SS, hold -300.9 ps at SS and -246.3 ps at FF). Its GDS holds the partition's GDS of the
two-pass route.

Second build: on the routed partition's views
---------------------------------------------

The top was built again from synthesis on the fourth build of the partition (``route_ldpc_core.rst``), laid out with its
routed abstract and timed by its routed views (``CORE_VIEWS=final_views``, now also for the floorplan and placement), in
a second checkout whose flow equals this commit's, except that global placement and placement read the flow SDC before
its bound on the partitions' ``scan_in`` pins (``make ldpc_cluster-grt THREADS=8``, then ``ldpc_cluster-drt``; the tree
and later stages were run again with ``make -o`` on the placed database). The floorplan first stopped: the macro order
of design review F3 read indices only in brackets, and the top's schedule store and egress macros carry theirs at the
end of a name part (``u_bank0``); such a trailing number now counts too. Placement: 986 s of global placement, 828 s of
placement with 267 input and 78 output port buffers.

Clock tree (``flow/cts.tcl``, 361 s). Three changes act at the top:

- The delay-buffer bypass now matches the last part of an instance name, and took out 171 of the tree builder's delay
  buffers (91 before, when the 22 ahead of the ingress gate and the rest below module gates were missed).
- The gated-branch balance of the partition now runs at the top too, with each partition as a group of its own: its
  clock pin's arrival plus the mean latency of its 416 port registers, which ``flow/final_views.tcl`` writes beside
  each view (``ldpc_core_ss.latency``: 642.2 ps at SS). Before padding the groups' means ran from 661.6 ps (the
  top's) to 1,299.7 ps (a partition's); 430 tree buffers at the gates and the ungated root brought every group,
  partitions included, to 1,294.6 to 1,331.4 ps at SS (placement parasitics). On the first build the top's registers
  ran from 505.5 to 1,318.0 ps, against partition registers at about 1,100 to 1,160 ps.
- In shift the tester drives tck with clk's waveform. Once clk was padded, tck's registers arrived 933.1 ps before
  clk's, and shift hold from ``test_ctrl`` into ``core_inject_sel`` missed by 808 ps on a trial of the tree; the tck
  root now gets a chain too (41 buffers, tck's mean 29.5 ps after clk's).

Measured on the tree database with each sign-off mode's SDC, placement parasitics, one corner a session: ``func`` setup
-84.3 ps at SS (``u_egress`` ``m_axis_tdata`` registers), hold -24.5 ps at SS and -72.5 ps at FF (``u_ingress``
port registers); before the false path through the partitions' ``scan_in`` pins the worst ``func`` setup was -261.1
ps on ``u_core2/scan_in[3]``, a scan hop from ``u_core1`` across the die through a lockup latch. The flow's hold repair
at the tree inserted 17,936 buffers and stopped at -69.8 ps on the ingress port registers (RSZ-0064), whose clock
arrives 145 ps after the port budgets' reference register at FF on the late side. A likely cause, not confirmed: on
1.3 ns of clock the 5% derates part the reference register's early arrival from the port register's late one by about
100 ps, and the repair keeps the paths' setup margin.

Global route: with hold repair (``ALLOW_CONGESTION=0``), the repair found 5,705 hold endpoints (-154.5 ps at FF) and
recorded no progress in 17 minutes, so the stage was stopped and run without it (``ALLOW_CONGESTION=1``, no overflow
on either run).

Detailed route (``make ldpc_cluster-drt THREADS=8 ALLOW_CONGESTION=1 DRT_END_ITERATION=8``, 6,242 s, eight threads,
alone): 26,271, 6,490, 5,016, 345, 126, 18, 9, 9 and 2 violations in passes 0 to 8 (the first build left 206). The
final stage (112.5 s) placed 661,412 fill cells and renamed 523 nets apart from instances; the top holds 60,459 cells
beside the four partitions, 70% of the core area, SLVT 0%.

.. list-table:: Second build of the top, final database (each mode's SDC, extracted, partition's routed views)
   :header-rows: 1

   * - Mode
     - Setup WNS / TNS at SS
     - Setup WNS at FF
     - Hold WNS / TNS at SS
     - Hold WNS / TNS at FF
   * - ``func``, ``bist``
     - -39.4 / -1,297.5
     - 0.0
     - -63.6 / -6,044.3
     - -91.7 / -44,863.1
   * - ``capture``
     - -39.4 / -1,323.4
     - 0.0
     - -63.6 / -6,044.3
     - -91.7 / -44,863.1
   * - ``shift``
     - +15.1 / 0
     - +500.5
     - -47.5 / -2,595.2
     - -83.1 / -10,645.1

Against the first build's final database (``func`` setup -257.8 ps, hold -300.9 / -246.3 ps; ``shift`` hold -225.2
ps), every figure improved. The worst setup paths now run from ``u_dispatch/llr_data[248]`` into ``u_core0`` (-39.4 ps),
from ``top_bist_expect`` into a staging bank's BIST error register (-37.3 ps), inside ``u_staging`` (-36.6 ps) and from
``m_axis_tready`` into the egress data registers (-34.4 ps). The worst hold paths are the ``s_axis_tdata`` inputs into
the ingress port registers (-91.7 ps at FF), which the tree's hold repair could not pad (above); apart from them the
worst ``func`` hold is -1.2 ps inside the TAP. Clock latency at SS runs from 547.1 ps (``u_core0``'s pin) to 1,423.2 ps
(a lockup latch); tck's registers arrive at 1,186.7 to 1,430.7 ps. ``make ldpc_cluster-final`` also wrote the GDS with
the partition's fourth build merged. ``scripts/check_floorplan.tcl STAGE=final`` passes 30 of 30, among them
``scan/partition_enables`` and 33 crossings through lockup latches.

The flow SDC still times ``scan_in[0]`` into the TAP's ``tdo`` flop against the JTAG crossing bound of 1 ns, while
the port's budget counts from the 1.3 ns clock arrival: -1,316.6 ps in the flow's reports, which no repair can meet.
The sign-off modes do not time that path (``func`` holds ``scan_en`` at 0, and ``shift`` has no crossing bound).

Third build: partitions fed early, one padding trunk
----------------------------------------------------

The third build takes the second build's placed database and the partition's fourth-build views, and runs the tree,
global route, detailed route and final stage again with this commit's flow in a checkout of its own (``make -o`` on
the placed database and the views). Its placement therefore predates the flow SDC's bounds on the scan paths, as the
second build's did. The second build's tree and route pointed at four causes:

- The tree builder clustered the four partitions' clock pins with the clock gates. One leaf buffer drove two
  partitions 155 um away, with 447 ps of slew at their pins and 147 ps of wire on the placement estimate, so the
  partitions' registers landed near 1.3 ns and every top group was padded to them.
- Each group had its own padding chain of 24 to 27 buffers at its gate or the ungated root. The chains and the
  wires between them scaled apart at FF: two dispatch rows differed by 168 ps there, and 1,280 of the hold misses at
  FF lay between dispatch rows.
- Global routing put clock nets on M2 to M7, while the tree and every estimate before it take M5.
- Synthesis leaves one tie cell a module; one TIEHI drove 51 unused set pins of the TAP and its neighbours, with
  611 ps of slew at sign-off.

Changes in ``flow/cts.tcl`` and ``flow/global_route.tcl``:

- The partitions' clock pins leave the net before the tree is built, and each is fed afterwards from the tree net that
  gives it the earliest estimated arrival, through repeaters every 50 um and a buffer beside the pin.
- At the top, the padding that every register group needs goes into one trunk ahead of the split into the gate and
  register trees; the partitions' feeds leave before it. The per-group balance then pads only the remainder.
- Each tie load gets a tie cell of its own (``repair_tie_fanout``).
- Hold repair at the tree runs twice; the first pass stops early (RSZ-0064).
- Clock nets at the top are routed on M5 to M7 (``CLOCK_BOTTOM``), the partition's on M2 to M6 as before.
- The flow SDC bounds two more shift-only paths by half the shift period: ``scan_in`` into the TAP's ``tdo`` register
  (the -1,316.6 ps of the second build's flow reports) and paths through the partitions' ``scan_out`` pins (-471.7
  ps on a trial of the tree, ``u_core3/scan_out[0]`` across the die to ``scan_out[0]``). The structural fact behind
  the second, that a partition's ``scan_out`` reaches only the next partition's ``scan_in`` or a port's gate, is the
  item ``scan/partition_outputs`` of ``scripts/check_floorplan.tcl`` (32 of 32 on the second build; seen failing on a
  database with one of those nets tied to a register's D pin).

Tree (``make ldpc_cluster-cts THREADS=4``, 240 s; the committed script has the buffer creation of the four chains in
one procedure since, and a rerun of it on the same database gave the same tree and setup TNS within 0.6 ps):

- 52 tie cells in place of two. The tree builder left 9 delay buffers to bypass (171 on the second build, when it
  balanced the partitions' pins as sinks).
- The partitions' pins were fed from the port's wire-repeater nets: ``u_core0`` and ``u_core2`` 49 and 140 um away,
  ``u_core1`` 294 um away through 7 buffers, ``u_core3`` from ``u_core1``'s chain. Their pins arrived at 299 to
  538 ps with 22 to 23 ps of slew (second build's tree: 654 to 691 ps, with up to 447 ps of slew).
- With the partitions at 642.2 ps of port-register latency, the balance target fell from 1,299.7 to 1,180.3 ps. The
  trunk took 15 buffers (the earliest group was 384.5 ps short), and the balance added 87 more at the gates, the
  ungated root and the early partitions' pins (430 on the second build). Groups and partitions ended within 1,169.2
  to 1,193.4 ps at SS. tck was padded with 35 buffers (41).
- Before repair: setup -217.9 ps at SS, hold -165.6 ps at SS and -137.5 ps at FF (TNS -31,272.6 and -35,445.8 ps;
  on the second build's tree -175.7 / -135.2 ps with TNS -128,244.9 and -155,200.0 ps). The first hold pass left
  -72.1 ps on the ingress port registers (RSZ-0064), the second reached -8.0 ps. After repair and legalization:
  setup -52.6 ps at SS, hold +32.9 ps at SS and -0.0 ps at FF (placement estimate, flow SDC).

Tried on the same placed database and not taken:

- A leaf fanout of 5 or 8 for the tree builder (``set_max_fanout`` before the tree, which the builder reads as its
  stop criterion) left as many long clock nets as the default of 15 (95 to 102 nets over 40 um, against 99).
- Feeding the leaf buffers of late port registers again from a tree net chosen for their arrival (as the SRAMs are
  fed) took the port registers over 50 ps from the mean from 49 of 337 down to 2 in the best variant, but the load
  that the new taps put on shared nets moved other leaves late by up to 120 ps in the others; no variant was
  robust.

Global route: with clock nets on M2 to M7 the route read setup -219.5 ps and hold -121.9 / -224.8 ps before repair
(TNS at FF -58,684.4 ps), against -95.6 ps and +30.4 / -12.6 ps with clock nets on M5 to M7 (no overflow on either,
6.3% of the tracks used). The stage's hold repair (``ALLOW_CONGESTION=0``) found 1,090 endpoints inside its margin
and recorded no progress in 12 minutes, as on the second build, so the stage ran with ``ALLOW_CONGESTION=1``, which
leaves it out (``make ldpc_cluster-grt THREADS=8 ALLOW_CONGESTION=1``, 414 s, no overflow). After its setup repair:
setup -59.9 ps at SS (5 endpoints, scan hops into ``SI`` pins, which the flow SDC times at 1 GHz), hold +28.8 ps at
SS and -11.2 ps at FF (TNS -94.0 ps).

Detailed route (``make ldpc_cluster-drt THREADS=8 ALLOW_CONGESTION=1 DRT_END_ITERATION=8``, 6,143 s, eight threads,
37 GB): 23,773, 5,761, 4,074, 392, 89, 14, 10, 10 and 0 violations in passes 0 to 8 (the second build left 2). The
final stage (115 s) placed 659,272 fill cells and renamed 206 nets apart from instances; the top holds 52,576 cells
beside the four partitions, 10,204 of them hold buffers (17,936 on the second build), with 15 trunk, 15 feed, 122
balance and tck, and 54 SRAM clock buffers, and 52 tie cells.

.. list-table:: Third build of the top, final database (each mode's SDC, extracted, partition's routed views)
   :header-rows: 1

   * - Mode
     - Setup WNS / TNS at SS
     - Setup WNS at FF
     - Hold WNS / TNS at SS
     - Hold WNS / TNS at FF
   * - ``func``, ``capture``, ``bist``
     - -70.2 / -1,155.6
     - 0.0
     - +31.3 / 0
     - -9.8 / -41.8
   * - ``shift``
     - +100.5 / 0
     - +554.4
     - +31.3 / 0
     - -0.6 / -0.6

Against the second build (``func`` setup -39.4 ps, hold -63.6 / -91.7 ps; ``shift`` hold -83.1 ps at FF), hold is nearly
closed and setup is 30.8 ps worse. Register clock latency at SS now runs from 889.8 ps (an egress SRAM's clock pin) to
1,142.1 ps (``u_egress/hd_data_q[80]``), against up to 1,423.2 ps; the partitions' clock pins from 434.6 ps
(``u_core1``). The worst setup paths lie inside ``u_staging``, from ``read_bank_2[0]`` through three placement buffers
(the last drives 49 loads with 231 ps of slew) and the read multiplexer into ``read_data[146]`` (-70.2 ps), with the
launch register's clock 49.1 ps later than the capture register's once common path is counted. Next comes a scan hop
from ``u_core1``'s ``scan_out[0]`` into the lockup latch ahead of ``u_core2`` (-64.1 ps with 368.5 ps borrowed), which
``func`` times since the latch is clocked there too. The global route had read -59.9 ps on the scan hops alone, so the
staging paths lost their margin to the routed wires. ``scripts/check_floorplan.tcl STAGE=final`` passes 31 of 31.

Fourth build: a slew limit on the whole top
--------------------------------------------

The flow SDC now sets the cells' slew limit (320 ps) on the whole design, so that the repair sees the partitions'
pins. On the third build's placed database, in a checkout of commit ``53913de``'s flow with that line added, the tree's
``repair_design`` found 441 nets over the limit and inserted 862 buffers (9 nets and 14 buffers on the third build);
the tree is otherwise the third build's (setup -52.6 ps at SS, hold +32.9 / -0.0 ps on the placement estimate). The
global route (``ALLOW_CONGESTION=1``, 444 s, no overflow) read setup -87.0 ps and hold +30.3 / -12.2 ps before repair
and -52.5 ps and +26.9 / -12.9 ps after it (third build -59.9 ps and +28.8 / -11.2 ps).

Detailed route (``DRT_END_ITERATION=8``, 6,050 s, eight threads, 38.3 GB peak): 23,818, 5,484, 4,317, 464, 94, 30, 18,
18 and 0 violations in passes 0 to 8. The final stage placed 658,971 fill cells; the top holds 53,458 cells beside
the partitions, fill and taps aside (third build 52,576), 18,784 of them repair buffers.

.. list-table:: Fourth build of the top, flow reports of the final stage (extracted, partition's routed views)
   :header-rows: 1

   * - Mode
     - Setup WNS / TNS at SS
     - Hold WNS at SS
     - Hold WNS / TNS at FF
   * - ``func``, ``capture``, ``bist``
     - -85.5 / -580.7
     - +31.6
     - -13.8 / -363.7
   * - ``shift``
     - +65.4 / 0
     - +13.6
     - -2.6 / -3.2

Setup TNS halved against the third build (-1,155.6 ps), and the flat timing's worst path across the partition's edge
went from -156.6 to -86.1 ps (``own_checks.rst``): the dispatch nets into the partitions are buffered now. The worst
path is the scan hop from ``u_core1/scan_out[0]`` into the lockup latch ahead of ``u_core2``, -85.5 ps with the
latch's borrow counted, which ``func`` timed because the latch is clocked there. It carries nothing in ``func``,
``capture`` or ``bist``, where ``scan_en`` is held at 0, so those modes' SDCs now set paths through the partitions'
``scan_out`` pins false, on the fanout that ``scan/partition_outputs`` checks; ``shift`` times them. Next come the
staging read multiplexer (-63.6 ps, ``u_staging/read_bank_2[0]`` into ``read_data[173]``) and hold at FF (-13.8 ps,
106 endpoints, ``u_dispatch/buffer`` into ``u_dispatch/llr_data``). Register clock latency at SS runs from 889.5 ps
to 1,161.8 ps (third build 889.8 to 1,142.1 ps).

Fourth build repaired on its route and routed again
----------------------------------------------------

The partition's ECO stages were run on the top's fourth build in its checkout (``make ldpc_cluster-eco`` and
``ldpc_cluster-edrt`` with ``ECO_LEVELS="ldpc_core ldpc_cluster" ECO_END_ITERATION=8 THREADS=8``, then the final
stage), with the net renaming of ``flow/scenes.tcl`` ahead of extraction: before it, 206 tree nets named like their
drivers lost their parasitics in the repair's SPEF (STA-1652 on over 1,000 nodes, among them the partitions' feeds
and the trunk).

Extracted before repair the top read setup -63.6 ps at SS and hold -22.1 ps at FF (TNS -705.9 ps). The repair (176 s)
buffered 34 nets for slew, inserted hold buffers (166 by its message, which undercounts; the stage added 2,587 cells in
all) and resized 21 cells for setup, and read setup +0.3 ps and hold +21.9 / -36.8 ps on its own estimate: the hold
repair ended 14.7 ps worse than it began. The second detailed route on the first route's guides took 6,239 s (24,359,
5,887, 4,481, 350, 92, 26, 22, 23 and 23 violations in passes 0 to 8; the first route ended at 0).

.. list-table:: Fourth build of the top after repair and a second route, flow reports of the final stage
   :header-rows: 1

   * - Mode
     - Setup WNS / TNS at SS
     - Hold WNS at SS
     - Hold WNS / TNS at FF
   * - ``func``, ``capture``, ``bist``
     - -114.8 / -3,735.8
     - +37.0
     - -1.0 / -1.0
   * - ``shift``
     - +57.8 / 0
     - +20.1
     - +3.9 / 0

Hold is nearly closed and the staging read multiplexer passes, but input port paths now miss setup: ``s_axis_tvalid``
into ``u_ingress/port_taken`` runs through eight hold buffers (-114.8 ps), and ``m_axis_tready`` into the egress
output registers through four (-68.5 ps). The cause is in the repair's own timing. Nets that it adds or changes lose
their extracted parasitics, and with no estimate to fall back on they were timed on wire load models, which carry no
wire (EST-0027). A buffer inserted into a long net therefore made the paths through that net faster in the repair's
view, so it kept inserting, and the routed wires then added the delay back on the setup side.

``flow/eco.tcl`` now starts the incremental global route and estimates parasitics from it before the SPEF is read,
so that changed nets are timed on their global route. On the same routed database the repair stage alone then found
the same 1,668 hold endpoints, fixed them with 34 resized cells and 14 buffers by its message, and read setup +1.7 ps and hold
+35.9 / -11.4 ps on its estimate, with no wire load fallback. That repair has not been routed; the top's next build
will be on the partition's fifth build.

Fifth build: on the partition's fifth build
-------------------------------------------

The fifth build takes the fourth build's placement and the partition's fifth build (its final database and views,
the latter written one corner a session), in a checkout of commit ``171a2b8``'s flow with the ``fix`` stage added,
and runs the repair on the extracted route with global-route estimates (``ECO_LEVELS="ldpc_core ldpc_cluster"``).

.. list-table:: Fifth build of the top, stage by stage (flow SDC, SS setup / FF hold, ps)
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS at SS
     - Hold WNS at SS / FF
     - Notes
   * - tree, after repair
     - 314 s
     - -44.2 / -134.5
     - +31.6 / -8.7
     - placement estimate
   * - global route, before / after repair
     - 537 s
     - -93.5 / -53.7
     - +34.0 / -12.1, +29.0 / -13.0
     - no overflow
   * - first detailed route
     - 6,030 s
     - 
     - 
     - 23,420, 5,751, 4,331, 418, 45, 19, 16, 16 and 4 violations
   * - repair on the extracted route, before / on its estimate
     - 581 s
     - -47.7 / 0.0
     - +18.8 / +40.9, -18.3 / +6.1
     - 2,158 cells added, 62 resized or moved
   * - second detailed route
     - 5,855 s
     - 
     - 
     - 21,059, 5,790, 4,159, 404, 137, 65, 8, 7 and 7 violations, all metal spacing
   * - ``fix``
     - 54 s
     - -12.2 to +4.6
     - +40.6 / +9.6
     - five cells to LVT, none for hold

The first route's detailed passes took 38 GB at peak, so each ran alone. The repair and the global route read the SDC
before their parasitics, and so measured the port budgets without wire (see ``route_ldpc_core.rst``,
"Threshold swaps on the routed database"); the hold misses that they report at FF include that error. The repair now
reads the SDC after the SPEF; on this build's first route it then found 1,441 hold endpoints instead of 1,479 and
added 2,134 cells instead of 2,158 (a scratch run, not routed).

.. list-table:: Fifth build of the top, final database (each mode's SDC, extracted, partition's routed views)
   :header-rows: 1

   * - Mode
     - Setup WNS / TNS at SS
     - Hold WNS at SS
     - Hold WNS at FF
   * - ``func``, ``capture``, ``bist``
     - +4.6 / 0
     - +40.6
     - +9.6
   * - ``shift``
     - +97.9 / 0
     - +26.7
     - +11.2

Setup and hold are met in every mode on the final stage's reports. The final stage's own flow report still reads
hold -7.9 ps at FF, because ``flow/final.tcl`` reads the flow SDC ahead of the SPEF. Register clock latency at SS
runs from 885.3 to 1,146.0 ps, the latest registers again being egress port registers (``u_egress/hd_data_q[80]``).
The final netlist holds 12,407 hold buffers by name (fourth build after repair 12,919).

Sixth build: from synthesis on the partition's fifth build
----------------------------------------------------------

The sixth build was made from synthesis in a checkout of commit ``6c1cefc`` (both levels repaired on their extracted
route, the repair and the final stage reading the SDC after the SPEF), on the partition's fifth build after its
``fix`` stage, so that the top's database holds the partition's current abstract. The synthesized netlist is the
fifth build's. Each detailed route ran alone (39 GB at peak).

.. list-table:: Sixth build of the top, stage by stage (flow SDC, SS setup / FF hold, ps)
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS at SS
     - Hold WNS at SS / FF
     - Notes
   * - global placement, placement
     - 898 s, 784 s
     - 
     - 
     - a new placement (the fifth build reused the fourth's)
   * - tree, after repair
     - 230 s
     - -68.7 / -1,471.0
     - +15.4 / -30.0
     - placement estimate
   * - global route, before / after repair
     - 523 s
     - -155.3 / -33.0
     - +32.6 / -3.6, +33.3 / -5.1
     - no overflow
   * - first detailed route
     - 5,826 s
     - 
     - 
     - 24,732, 6,014, 4,683, 451, 107, 15, 7, 7 and 0 violations
   * - repair on the extracted route, before / on its estimate
     - 547 s
     - -52.9 / +2.9
     - +17.9 / -22.2, +33.2 / -0.7
     - 1,442 hold endpoints at the start
   * - second detailed route
     - 6,587 s
     - 
     - 
     - 26,390, 6,233, 4,920, 475, 166, 82, 44, 40 and 21 violations
   * - ``fix``
     - 65 s
     - -1.9 to +3.9
     - +32.4 / -5.6 to -0.1
     - six cells to LVT in ``u_staging``; three hold swaps, all taken back

.. list-table:: Sixth build of the top, final database (each mode's SDC, extracted, partition's routed views)
   :header-rows: 1

   * - Mode
     - Setup WNS / TNS at SS
     - Hold WNS at SS
     - Hold WNS at FF
   * - ``func``, ``capture``, ``bist``
     - +3.9 / 0
     - +32.4
     - -0.1
   * - ``shift``
     - -12.4 / -12.4
     - +37.1
     - +3.7

The build is no better than the fifth, and three of its faults are new:

- All 21 violations that the second route left lie at the north mouth of the channel between the staging pair
  ``u_staging/g_bank[0]`` and ``g_bank[1]`` (x 471 to 476 um, y 410 to 426 um): M3 metal spacing, end-of-line and
  five shorts, most of them against the VDD and VSS pads of the M2 to M5 via stacks, which stand every 1.35 um
  across the channel in every row. Five of the fifth build's seven violations lay in the same place. Each SRAM of
  the pair has 525 pins on the edge that faces the 10.8 um channel, 0.144 um apart on M4.
- ``shift`` misses setup on ``tdo`` by 12.4 ps at SS: the TAP changes ``tdo`` on the falling edge of ``tck``, which
  leaves half the 10 ns shift period against a 4 ns output budget, while the flow SDC set ``tck`` at the 20 ns of the
  other modes, so no repair stage saw the path. The register's falling clock edge arrives at 1,353.7 ps, the
  output budget counts from a rising arrival of 1,152.3 ps, and four BUFx3 carry the register's output to the port.
- The input port registers ``u_ingress/port_data`` arrive from 996 to 1,074 ps at SS against a mean of 1,006 ps over
  all registers, so 79 of 342 port registers are more than 50 ps late (``clocks``); on the fifth build's placement
  one register was.

Sign-off figures of this build are in ``signoff_ldpc_cluster.rst``, "Sixth build of the top". The flow now sets
``tck`` at the shift period in ``constraints/ldpc_cluster/flow.sdc``, widens the top's SRAM pair channels to 16.2 um
(``PAIR_CHANNEL``), and routes again around any router marker (``flow/reroute.tcl``, stage ``reroute``); no top
build has been made with them yet.

Trial of the mended RTL on the partition's tree views
-----------------------------------------------------

The top of commit ``e2965b3`` (mended ingress and reset synchronizer, ``scan_in`` bounded by half the shift period in
the flow SDC) was carried to global route in a checkout of its own on the sixth partition build's tree views
(``make THREADS=4 CORE_VIEWS=cts_views ldpc_cluster-grt``, the views copied in and held with ``-o``). It is a trial,
not a build of record: the top will be laid out again on the partition's routed views.

.. list-table:: Trial on the tree views (flow SDC)
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis (19 s), placement (global 881 s, detailed and repair 816 s)
     - as the sixth build's flow
   * - tree (233 s)
     - 14 trunk buffers, 109 balance buffers, group means 1,148.9 to 1,171.4 ps at SS; after repair setup -63.7 ps
       at SS (``rst_n`` into ``top_rst_n``), -43.1 ps (``m_axis_tready`` into egress), hold +40.9 ps at SS and +1.8 ps
       at FF
   * - global route (592 s)
     - no overflow, 1,090,012 um; after its repair setup -61.7 ps at SS (``rst_n`` into ``top_rst_n``) and -29.8 ps
       (``rst_n`` into the synchronizer's first stage), the worst input port path -1.9 ps; hold -21.3 ps at FF
       (``m_axis_tready`` into egress), left to the repair on the extracted route

The ``rst_n`` paths are timed at the 1 GHz input bound in the flow SDC for the capture bypass. ``top_rst_n`` is clocked
at 996.9 ps while the port budget counts from the mean arrival of 1,127.0 ps, and the wire from the pin takes six
buffers (about 400 ps), so the register sits far from the pin on an early leaf.

Port registers on the tree database, measured with the sign-off rule's inputs (registers that ``s_axis_*`` and
``m_axis_tready`` reach, and those that drive ``m_axis_*`` and ``s_axis_tready``; an own script, not the sign-off
check): 337 registers, mean 1,190.4 ps at SS, 1,145.3 to 1,245.2 ps, 7 more than 50 ps from their own mean, all
``u_ingress/port_data`` bits near the north edge of the spine (y 640 to 672 um) on leaves whose input arrives at
1,177 ps. The sign-off rule counts from the mean arrival of all registers, which the tree stage gives as 1,166.7 ps:
against it 88 of the 337 lie more than 50 ps out (counted later from the same script's output).
Four trials on this database, none usable as it stands (own scripts, not in the flow):

- The port registers hung on a buffer of their own ahead of the tree builder: the tree stage left them outside every
  padded group ("tree below clk").
- The tree builder run again on that buffer's net alone (``clock_tree_synthesis -clk_nets``) after the main tree:
  OpenROAD stopped with a segmentation fault.
- Leaf groups of their own (at most 12 registers within 30 um, 64 leaves), each moved one level up the tree while late
  and padded while early: the leaves alone gave 25 registers over 50 ps, and moving up added the wire from a distant
  driver, 239 over 50 ps after six rounds.

- The same leaves, each fed from the tree net whose driver arrival plus 0.3 ps an um of wire to the leaf and pads of
  23 ps came nearest the target: 26, 50 and 50 registers over 50 ps after three rounds (41 after legalization),
  since a new load slows its feed's other sinks and the wire estimate misses the feed's own route.

A fifth trial changed a copy of ``flow/cts.tcl`` so that the port registers hang on a buffer of their own before the
tree builder and the balance pads that buffer's group like a gate's. The tree builder gave them an H-tree of 42 leaf
buffers at path depths 3 and 4, the group's mean came to 1,151.0 ps against a target of 1,155.2 ps, and after repair
the 337 registers arrived from 1,039.3 to 1,194.3 ps around their own mean of 1,154.7 ps, 27 of them more than 50 ps
from it, in two bands 50 ps apart (the two depths). The SRAM clock step also fed an egress SRAM from the new net.
Setup after repair -52.2 ps at SS, hold -15.9 ps at FF (was +1.8 ps); with ``-balance_levels`` added to the tree builder's call
every figure came out the same. The subtree needs leaves of one depth before the step can go
into the flow, and a change to ``flow/cts.tcl`` makes the partition's tree stage run again on its next build.

Seventh build: from synthesis on the partition's sixth build (current RTL)
--------------------------------------------------------------------------

The seventh build is the first of the current RTL: ``make THREADS=8 ldpc_cluster-grt`` at commit ``1dbb5f9`` on the
partition's sixth build (``route_ldpc_core.rst``, "Sixth build"), its routed abstract and its views written one corner a
session, then ``make THREADS=8 ECO_LEVELS=ldpc_core ldpc_cluster-final``: the repair on the extracted route and the
second route were left out at the top so that its final database and sign-off would fit in the session. That run
reached its detailed route; the ``reroute`` stage, which routes the whole top again around the route's markers (about
1.7 hours here), was stopped at its start, and the recipes of ``fix`` and ``final`` were run by hand with the detailed
route's database as their input, so the build has no ``reroute`` stage and no stage stamps for ``fix`` and ``final``
(a later ``make`` runs all three again).

The floorplan fences the reset synchronizer, the distribution register ``top_rst_n`` and the gate that feeds it from
``rst_n`` with the TAP (commit ``1dbb5f9``): in capture the bypass takes ``rst_n`` from its west pin through that gate
to ``top_rst_n`` within one 1 GHz cycle, and on the trial of the mended RTL the register sat in the middle of the
spine, 550 um from the pin (-63.7 ps after the tree's repair). Synthesis merges the four per-partition copies
``core_rst_n`` into ``top_rst_n``, so one register drives the partitions' ``rst_n`` pins and the top's resets.

.. list-table:: Seventh build of the top, stage by stage (flow SDC, SS setup / FF hold, ps)
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS at SS
     - Hold WNS at SS / FF
     - Notes
   * - synthesis
     - 31 s
     -
     -
     - 34,716 cells
   * - global placement, placement
     - 804 s, 1,106 s
     - +0.6 at placement (``rst_n`` into ``top_rst_n`` +4.2)
     -
     - 260 input and 78 output port buffers; 470 instances in the test control fence
   * - tree, before / after repair
     - 277 s
     - -189.8 / -25.2 (TNS -393.0)
     - -199.1, -161.4 / -7.1, -33.5
     - 15 trunk and 98 balance buffers, group means 1,145.8 to 1,170.9 ps; register mean 1,161.1 ps
   * - global route, before / after repair
     - 1,018 s
     - -187.1 / -181.0 (TNS -2,017.9)
     - +23.0, +4.9 / +20.2, +4.4
     - no overflow, 1,090,522 um, 5.65% of the resources; worst on ``rst_n`` into ``top_rst_n``
   * - detailed route
     - 8,447 s
     -
     -
     - 28,836, 7,712, 6,162, 572, 141, 74, 36, 28 and 28 violations in passes 0 to 8, 38 GB at peak
   * - ``fix`` on the route (by hand)
     - 68 s
     - -68.4 / -22.0 (TNS -22.6)
     - +10.0 / -19.4 (TNS -1,550.3)
     - 18 cells to LVT for setup, 3 to RVT for hold; 406 hold endpoints left under 2 ps at FF
   * - final (by hand)
     - 149 s
     -
     -
     - 70% utilization with fill counted free; 652,975 fill cells

The 28 router markers: 22 at x 469.9 to 473.9 um, y 399.3 to 408.3 um in ``u_staging`` (metal spacing, end-of-line
and cut spacing on M3 to M5, and four shorts: ``u_staging/net12275`` to VDD and ``net11675`` to VSS on M3,
``_1155_`` to ``_1157_`` on M3 and ``_1147_`` to ``_1190_`` on M5), 4 at (337.9 to 338.8, 349.9 to 354.0) um at the
west end of the spine beside the test control fence, and one at (542.7, 627.5) um.

The ``rst_n`` path did not hold its placement figure. The fences are taken out during global placement (see
``flow/global_place.tcl``) and their members moved in afterwards, but the timing-driven passes had already buffered
``rst_n`` towards the gate's free position: three of the stage's buffers (``place16047`` to ``place16049``) stay at x
428 um, y 359 to 400 um, and the path runs from the pin at x 0 to them and back to the gate at x 350 um (597 ps from
the pin on the global route's parasitics). On that estimate the register's capture clock arrived about 70 ps before
the register that the path's report took as the port budget's reference; at sign-off its clock arrives 85.6 ps after
the mean of all registers in ``capture`` (``signoff_ldpc_cluster.rst``).

On the tree database, with placement parasitics and the tree stage's register mean of 1,161.1 ps, the own script of
the trial above counted 106 of 337 port registers more than 50 ps out, the worst ``u_ingress/port_data[30]`` at
1,248.5 ps: its leaf buffer stands 92 um from the level-5 buffer that drives it and 18 other loads, 143 ps from that
buffer's output to the leaf's, against 60 ps for a leaf beside its driver. The partition's clock level step, which
splits such nets, runs only in the partition. Sign-off on the final database counts otherwise: in ``func`` every port
register lies within 33.2 ps of the mean of 976.8 ps at SS (0 of 337 over 50 ps), so the estimate at the tree is not
a measure of the rule.

The flow's final report read ``func`` setup -220.5 ps at SS on ``scan_in[6]`` into the SI pin of ``top_bist_flip[6]``:
since commit ``e2965b3`` the flow SDC bounds ``scan_in`` paths by half the shift period, so no stage buffered them for
1 GHz, while ``func``, ``capture`` and ``bist`` still timed them at 1 GHz. Those modes now declare paths from the
``scan_in`` ports false (commit ``10e9031``), with ``scan/in_selects`` checking at the top that each port reaches one
register's scan input selected by ``scan_en`` (32 of 32 on this build; failing on a copy of its database with an
ingress register's D pin moved onto ``scan_in[0]``).

Trial of the eighth build's placement and tree steps, on the partition's sixth build
------------------------------------------------------------------------------------

Two top-only steps were added after the seventh build and tried from its synthesized netlist and the partition's
sixth-build views, in a scratch build folder with the flow of this commit, four threads a stage
(``make THREADS=4 ldpc_cluster-grt`` with the partition's views marked up to date): global placement 718 s,
placement 915 s, tree 315 s, global route 1,324 s. The trial was stopped at global route, since the partition's next
build changes its views and the top is then built again from its floorplan.

- Global placement now takes out the buffers that its own timing-driven passes put on the nets of the fence members
  before the members are moved into the fence (``flow/fence_buffers.tcl``, sourced by ``flow/global_place.tcl`` at
  the level with fences): 55 buffers. Placement then buffers ``rst_n`` along a straight line from its pin at x 0 to
  the fenced gate at x 350 um (an input buffer and three long-wire buffers at x 58, 153 and 249 um), with no buffer
  east of the fence. ``rst_n`` into ``top_rst_n`` in ``capture`` at SS with ideal clocks and placement parasitics:
  +182.3 ps.
- The tree stage runs ``flow/cts_cluster.tcl`` on the built tree: the two registers that ``rst_n`` reaches through
  logic alone (``u_reset_sync.u_sync.stage1`` and ``top_rst_n``), which ``capture`` makes port registers, get a
  leaf of their own, fed by a chain of tree buffers from the register tree net and place whose estimated arrival lies
  nearest the register mean. Here they were clocked at 1,249.2 ps against the mean of 1,163.7 ps on the tree's
  leaves; the chain of seven buffers from ``clknet_1_0_2_clk_regs``, 179.5 um away, the last one added because the
  first estimate left them 20 ps early, put them at 1,167.1 ps against 1,163.9 ps.

.. list-table:: Trial against the seventh build, same netlist and views (ps, SS unless named)
   :header-rows: 1

   * - Figure
     - Seventh build
     - Trial
   * - ``rst_n`` into ``top_rst_n``, ``capture``, tree database after repair
     - -28.2
     - +61.2
   * - clock of ``top_rst_n`` after the register mean, tree database after repair (placement estimate)
     - +72.9 (1,242.5 against 1,169.6)
     - +4.7 (1,174.5 against 1,169.8)
   * - flow SDC after the tree's repair: setup WNS (TNS); hold WNS at SS / FF
     - -25.2 (-393.0); -7.1 / -33.5
     - +0.6 (0.0); -7.0 / -33.3
   * - global route after its repair: setup WNS (TNS); hold WNS at SS / FF
     - -181.0 (-2,017.9); +20.2 / +4.4
     - -21.3 (-345.8); +20.7 / -1.2
   * - global route: overflow, wire length
     - none, 1,090,522 um
     - none, 1,089,321 um

The ``capture`` and clock figures were read by own scripts on each tree database (not in the tree): the views and
both corners loaded as in ``flow/scenes.tcl``, clock wires on M5, placement parasitics,
``constraints/ldpc_cluster/capture.sdc`` read after the tree so that its port budgets count from the tree's arrivals,
then ``report_checks -through rst_n`` and the clock pins' arrivals against the mean of every register of ``clk``
outside the partitions.
The other rows come from the stages' own reports.

Eighth build through global route, on the partition's seventh build
--------------------------------------------------------------------

``make THREADS=8 ldpc_cluster-final`` with the flow of commit ``852913c`` and the global route stage of ``7b8577e``
(SRAM pin edge via keep-out), on the partition's seventh build, stopped by hand when it reached the first detailed
route: the partition is built again (its eighth build) and its views change, so the top is built again from its
floorplan. Synthesis and the steps before global placement were made again from the same RTL.

.. list-table:: Eighth build through global route (flow SDC, ps, SS unless named)
   :header-rows: 1

   * - Stage
     - Result
   * - global placement (793 s)
     - 470 instances moved into the test control fence; 56 of global placement's buffers on their nets taken out
   * - placement (1,160 s)
     - legal, repaired
   * - tree (401 s)
     - trunk of 15 buffers, 97 balance buffers, group means 1,132.1 to 1,173.4 ps; the reset leaf from
       ``clknet_4_2_0_clk_regs`` (driver at 1,073.8 ps, 36.8 um away, 2 chain buffers) put ``top_rst_n`` and
       ``u_reset_sync.u_sync.stage1`` at 1,233.1 ps against the mean of 1,164.1 ps, 69.0 ps late; after the tree's
       repair setup -3.9 ps (TNS -16.6), hold +36.9 ps at SS and +1.0 ps at FF
   * - global route (855 s)
     - 8 SRAM pin edges kept free of vias, no overflow, 1,104,520 um; setup -109.3 ps before its repair and -10.1 ps
       after (TNS -58.7, ``m_axis_tready`` into ``u_egress/m_axis_tdata``), hold +21.3 ps at SS and +2.1 ps at FF

The reset leaf was chosen by the arrival at its tap net's driver, and the tap pin stood at the far end of a long
level-4 net. Since commit ``f47e1ad`` each candidate pin is timed from its own arrival, and the chain is shortened as
well as lengthened by measure. A harness that takes the stage's reset leaf out of this build's tree database and runs
the new step on it (own script, not in the flow) put both registers at 1,173.9 ps against the mean of 1,172.1 ps, from
``clknet_1_0_2_clk_regs`` at 927.8 ps, 184.4 um away, with 7 chain buffers; with the chain forced 3 buffers too long,
the step shortened it from 9 to 7 and ended at the same arrival.

The egress output registers that ``m_axis_tready`` reaches hang on leaves of the fifth tree level and arrive about
120 ps before the register mean at the tree's estimate (1,038.9 to 1,049.2 ps against 1,167.7 ps), as on the seventh
build's tree (1,027.1 ps against 1,167.0 ps), whose sign-off found every port register within 33.2 ps of the mean.

Open
----

- Router violations: the sixth build's second route left 21 at the staging pair's channel mouth (five shorts), the
  fifth build's 7. The ``reroute`` stage and the wider pair channel have not been tried at the top.
- Port registers: ``u_ingress/port_data`` 67.2 ps after the mean at SS on the sixth build (79 of 342 over 50 ps);
  ``u_egress/hd_data_q[92]`` 85.9 ps after it on the fifth, behind a leaf whose input wire is long. The tree builder
  balances neither; the pads of ``flow/cts.tcl`` move group means only.
- ``shift`` setup on ``tdo``: -12.4 ps on the sixth build (flow SDC changed since, not yet built).
- Hold at FF: +0.02 ps at sign-off on the sixth build, after the ``fix`` stage could not mend the last endpoint
  without losing setup.
- Flat timing finds dispatch paths into the partitions that the partition's view passes (-31.8 ps on the fifth
  build, -61.6 ps on the sixth, ``own_checks.rst``).
- Layout checks: ``lvs`` passed on the second, third and fifth builds and fails on the sixth (two of the router's
  shorts); ``drc`` ran on a fifth of the third build's windows (``signoff_ldpc_cluster.rst``); ``routing`` has not
  finished on any build, for memory.
