Testbench and mutants
=====================

Bench
-----

``signoff run signoff/ldpc_cluster.toml --only lock,design,bench`` builds ``tb/ldpc_cluster_tb.sv`` around the RTL in
Verilator and runs its 12 runs. All 16 items pass::

    PASS  bench        16 of 16 items passed
    figures: bench_cycles=79806 bench_iteration_cycles=4067 bench_lanes=32 bench_bist_cycles=20320

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - cycles of one BG1 iteration at Zc = 384, 32 lanes
     - 4,067
     - 4,300
   * - March C- on all 160 macros, start to done
     - 20,320
     - 25,000

The workload run measures the iteration from the latency of blocks that run to their limit at 4 and 8 iterations. The
reference cycle model gives 3,944 for the same case, and the core bench (``tests/core/run.sh``) measures 3,944 inside
the partition, as does a single block at the ports; the workload's 123 more come from a block that waits for
dispatch ("Measured cycle figures" below). Small lifting sizes with W = 1 run about 8% slower
in the RTL than in the model, because the next layer's schedule entries are not always fetched in time.

The first version of the request sweep expected no BIST after a clk reset that falls inside a BIST request. The RTL
serves a request that is still pending in the TAP when the reset ends, and the interface now specifies that. The run
checks that such a BIST is aborted cleanly by a second reset and leaves no result.

Mutants
-------

``signoff run signoff/ldpc_cluster.toml --only mutants`` (default seed) first left four survivors. The bench then gained
malformed configurations, four-core blocks that run to their iteration limit, a reset during a schedule load and a BIST
after an aborted BIST. The second run caught 27 of 30 mutants over all modules and 20 of 20 in control logic.

.. list-table:: Survivors
   :header-rows: 1

   * - Mutant
     - Why no port-level test shows it
   * - ``u_reset_sync.top_rst_n`` stuck at 1 in ``dispatch.sched_read_valid``
     - the register clears one cycle later, still inside the 16-cycle minimum reset, and the read it starts dies there
   * - ``rst_n`` stuck at 1 in ``u_core3.u_bist.u_march``
     - the bus registers follow ``march_busy``, which clears one cycle later inside the reset
   * - bit 2 of the BIST address inverted for one posterior macro of core 0
     - it only reorders the March addresses of a fault-free macro, and an injected fault is the same at every address

Coverage
--------

``signoff run signoff/ldpc_cluster.toml --only lock,design,bench,coverage`` counts the twelve runs together. Before
the checks below were added it read 99.49% of lines (1,931 of 1,941) and 97.41% of branches (791 of 812); after them
99.79% (1,937 of 1,941) and 99.75% (810 of 812). The partition's own configuration reads 100% of its 861 lines and
318 branches. The additions, all judged against the interface and not against the RTL's behaviour:

- TAP paths through Pause-IR and Pause-DR, Capture-IR straight to Update-IR, and ``trst_n`` while ``test_mode`` is
  high (the TAP must keep its instruction).
- ``rst_n`` in ``test_mode`` invalidates the slots, and ``trst_n`` clears ``TEST_CTRL`` so that a written injection
  leaves the next BIST clean.
- The injected BIST fault moved over cores 1 to 3 and the top's macros.
- Two generated cases: ``short_packets`` (header-only packets, K' = 0 and 1, a header-only configuration) and
  ``lanes_and_fill`` (P below the largest divisor, up to W = 12, with junk in every ignored field).

The two lines left are the unused codes of the ingress and egress state registers, which no input reaches. The
twelve runs take 35.6 s of simulation together, against the 40 s that the sign-off command asks for, so there is little room
for more. The same three mutants survive. Coverage now runs in CI.

Tests of the RTL fixes
----------------------

Each fault mended in ``rtl/`` after 1c3363a has a test in the bench, run by ``signoff run signoff/ldpc_cluster.toml
--only design,bench -j 4`` in worktrees of the commits named below with the new ``tb``, ``model``, ``tests/cases``
and ``design.json`` copied in. The sign-off command allows 12 bench runs, so the new tests share runs with old ones.

.. list-table::
   :header-rows: 1

   * - Test (run)
     - What it checks
     - Before the fix
     - After
   * - ``one_circulant`` (``sizes,schedules``)
     - a one-circulant layer ahead of layers of 8, 2 and 3 circulants, base graph 2 columns, Zc = 8, 2 lanes, 2
       iterations, typed in from the failing input
     - 1c3363a: bit 26 wrong, ``parity_ok`` 0
     - 0173989: passes
   * - ``random_schedules`` (``sizes,schedules``)
     - 32 seeded small blocks, about a third of the layers of one circulant, some of 17 to 19, random order and map
     - 1c3363a: 5 of 32 blocks wrong; 0173989: 3 of 32
     - 51d78e5: passes
   * - ``wide_rows_last`` (``sizes,schedules``)
     - BG1, Zc = 384, rows 4 to 45 and then 0 to 3, offsets 0 to 2, 3 iterations, each also in graph order
     - 1c3363a: the 3 reordered blocks wrong (128 to 132 of 133 beats), graph order right
     - 0173989: passes
   * - ``ingress_rate`` (``errors,ingress_rate``)
     - headers taken by edge 2, body beats one an edge, discarded packets (a) to (e) one beat an edge, blocks 819
       cycles apart
     - 1c3363a: 13 misses (headers at edge 7, discarded beats one in three cycles, blocks 826 apart)
     - 5febdfa: passes
   * - ``reset_edges`` (``clk_reset,reset_edges``)
     - ``rst_n`` falls 1, 30, 250, 500, 750 and 970 ps before an edge while both streams move; both handshake
       outputs change only at rising edges and are low from the third edge with ``rst_n`` low through the fifth with
       ``rst_n`` high
     - 1c3363a: both outputs change between edges at all six offsets
     - 5febdfa: passes

The edge check of ``reset_edges`` watches every run after the first reset, so ``clk_reset`` fails on 1c3363a as well.
``random_schedules`` found two faults that the first core fix left: the idle lanes' messages of a one-edge row and the
column walk's preload, both mended in 51d78e5 (``idle_lanes`` and ``last_entry`` below). At 5febdfa with these tests
the bench passes 16 of 16 items. ``--only design,bench,coverage,mutants -j 5`` on the RTL and bench of fde2085 reads
99.59% of lines and 99.64% of branches, and the mutants catch 27 of 30, 20 of 20 in control logic, with the three
survivors of the table above.

Schedules of their own
----------------------

Two directed cases in the ``sizes,schedules`` run check schedules that are not a 5G base graph's. Both are decoded by
the reference model (``model/packet_cases.py``) and add about 2,000 cycles to the run.

- ``last_entry``: three BG2 jobs at Zc = 64 whose last schedule entry names column 0, 1 or 2, the only entry of that
  column, at a place that the job before gives to another column. The bench sends each block once the one before
  has left, so all three run on core 0.
- ``idle_lanes``: two BG2 jobs on 8 and 16 lanes (Zc = 40 and 64), three iterations, with four one-circulant layers
  on information columns between wider layers. Every one-edge shift holds a lane rotation of 1 to P / 2, so the
  inverse rotation moves lanes both ways.

We ran them with ``scripts/measure.sh schedules sizes,schedules`` in worktrees of the core fixes, which differ only in
``rtl/core``:

.. list-table::
   :header-rows: 1

   * - Case
     - 0173989
     - 51d78e5 and 3cfd829
   * - ``idle_lanes``
     - fails, 6 of 8 and 6 of 11 egress beats wrong
     - passes
   * - ``random_schedules``
     - fails, blocks 0b42, 0b52 and 0b5b
     - passes
   * - ``last_entry``
     - passes
     - passes

``last_entry`` passes before the fix as well, because the fault cannot be reached at the ports. The core read a
stale location only when the last schedule entry and the first LLR word came in adjacent cycles, and dispatch sends
the first LLR word 8 cycles after the last entry (seen in the core's table writes on a copy of the RTL with
``$display`` added). The partition's own testbench, which drives the core directly, is where that fault showed. The
case stays as a check of the rule.

Layered schedules on the core bench
-----------------------------------

The partition's testbench (``tests/core/run.sh``) drives one core directly and sends the first LLR word in the
cycle after the last schedule entry, so it reaches the column walk's preload, which dispatch never does. It now
holds five vector sets on random layered schedules, written by ``python3 model/ldpc_model.py core-vectors
--schedule random`` (function ``random_layered``). About a third of their layers hold one circulant whose shift
has a lane rotation of 1 to P - 1, the layers come in random order, and the columns sit at random legal places.

.. list-table::
   :header-rows: 1

   * - Vector set
     - Job
     - Run in ``core_runs``
   * - ``bg2_40_layered``
     - BG2, Zc = 40, P = 8, W = 5, 12 layers, 3 iterations
     - 2, after ``bg1_384_awgn``, with gaps
   * - ``bg1_36_layered``
     - BG1, Zc = 36, P = 12, W = 3, 8 layers, 2 iterations
     - 6, first
   * - ``bg2_64_last_0``, ``_1``, ``_2``
     - BG2, Zc = 64, P = 32, W = 2, 5 layers, 2 iterations, column 0, 1 or 2 named once, by the last entry, at
       base 31
     - 5 after ``bg2_72_awgn``, 6 after ``bg1_36_layered``, 7 alone

Such a schedule carries no code, so every column takes uniform random LLRs. The first version kept the 5G
puncturing of columns 0 and 1, and ``bg2_64_last_0`` and ``_1`` then passed on the faulty RTL, because a column of
zero LLRs loaded into the wrong words leaves its own words at zero as well.

We ran ``bash tests/core/run.sh`` in worktrees with the new ``model/ldpc_model.py`` and ``tests/core`` copied in,
and each new set alone (``+first=SET``) on the same builds. Two worktrees hold one half of 51d78e5 on 0173989, and
one holds the ``rtl/core`` of e2965b3 with ``layer_seq.sv`` and ``cm_mem.sv`` of 1c3363a, so that only the
one-circulant fault is left. The figures are the bench's error counts.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``bg2_40_layered``
     - ``bg1_36_layered``
     - ``bg2_64_last_0`` to ``_2``
     - ``run.sh``
   * - 1c3363a
     - 8
     - 8
     - 16, 8, 13
     - runs 2, 5, 6 and 7 fail
   * - 0173989
     - 6
     - 8
     - 16, 8, 13
     - runs 2, 5, 6 and 7 fail
   * - 0173989 with the idle-lane fix only
     - passes
     - passes
     - 16, 8, 13
     - runs 5, 6 and 7 fail
   * - 0173989 with the preload fix only
     - 6
     - 8
     - pass
     - runs 2 and 6 fail
   * - e2965b3 with the one-circulant fault put back
     - 4
     - passes
     - pass
     - run 2 fails
   * - 51d78e5, and e2965b3 (``rtl/core`` as 3cfd829)
     - passes
     - passes
     - pass
     - 7 of 7 runs pass

``bg2_40_layered`` therefore catches the one-circulant fault and the idle-lane fault, ``bg1_36_layered`` the
idle-lane fault, and each ``bg2_64_last`` set the preload fault on its column. ``bg1_36_layered`` at W = 3 does not
show the one-circulant fault. The generator has its own tests in ``model/test_model.py``, and the eight earlier
vector sets and every file of ``tests/cases`` come out of the changed model byte for byte as before.

The additions cost 2,887 simulated cycles, from 86,247 to 89,134 over all runs (a copy of the bench that prints
``$time`` at the end). Five passes of all runs on the RTL build took 0.69 s before and 0.78 s after (medians).
``scripts/gate_bench.sh`` on a copy of the synthesized netlist of ``build/ldpc_core/synth`` passes 7 of 7 runs with
the RTL's iteration and cycle counts (compile 100 s, 1.0 GB), and its runs took 2.57 s before and 2.73 s after on
a shared machine. The placed netlist that ``scripts/test.sh`` hands to the gate-level bench was not run.

Measured cycle figures
----------------------

``scripts/measure.sh`` builds the testbench with Verilator in ``build/measure`` and runs its tests
``iteration_maps``, ``throughput`` and ``ingress_figures``, which design.json leaves out. Every figure below is taken
at the ports of ``ldpc_cluster`` with a 1 ns clock, on the RTL of commit 3cfd829 (the same figures on 51d78e5). The
cases are BG1 at Zc = 384 with 32 lanes and W = 12, and uniform random LLRs, so that no block stops early.

The iteration is measured as in the workload run, from the latency (``tlast`` of the LLR packet to the status beat)
of one block at 2 and one at 6 iterations, divided by 4. Each block goes into an idle cluster.

.. list-table::
   :header-rows: 1

   * - Bank map
     - Cycles an iteration
   * - default (bank = column mod 4, base = column / 4)
     - 4,217
   * - default, circulants of each layer in random order (4 seeds)
     - 4,204 to 4,260
   * - ``bank_map`` of the reference model
     - 3,944
   * - random legal maps (8 seeds)
     - 4,194 to 4,300, none over 4,300

``bank_map`` gives the 3,944 cycles of the cycle model and of the core bench. The workload run's 4,067 comes from
the same map, but its four first blocks go in back to back. Outside its iterations the block at 8 iterations takes
3,293 cycles of latency and the one at 4 takes 2,799, against 2,697 for a block alone. We take the difference to be
the wait behind the dispatch of the blocks ahead, and it adds 123 cycles to the workload figure.

The throughput is taken from 24 blocks at 5 iterations sent back to back to four cores, over the 16 status beats
that follow the fifth block's: (t(21) - t(5)) / 16. From the first block on, each core repeats its four-block
period to the cycle, and the cores finish 2,333 cycles apart, the time dispatch takes to load one core.

.. list-table::
   :header-rows: 1

   * - Bank map
     - Cycles a block
     - Gbit/s at 1 GHz (8,448 bits a block)
   * - ``bank_map``
     - 5,511.5
     - 1.533
   * - default
     - 5,853.75
     - 1.443

Ingress was timed with the cluster otherwise idle: a configuration packet of 40 schedule beats and then the header of
an LLR packet, offered in the cycle after ``tlast``. Edges count from the first rising edge at which a beat is offered
(edge 0). We timed the ingress of commit 3cfd829 and the reworked ``rtl/top/ingress.sv`` of the working tree
(md5 352220d6fa48ed591bad89a874324916).

.. list-table::
   :header-rows: 1

   * - Figure
     - 3cfd829
     - reworked ingress
   * - edge at which the configuration header is taken
     - 7
     - 2
   * - cycles between schedule beats taken
     - 11
     - 11
   * - edge at which the LLR header after ``tlast`` is taken
     - 13
     - 8
