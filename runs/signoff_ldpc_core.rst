First full sign-off run of the partition
========================================

``signoff run signoff/ldpc_core.toml -j 6`` (signoff 1.6d) ran on the partition's final database and GDS of
``route_ldpc_core.rst``: the second floorplan, hold repaired at the tree only, and a detailed route stopped after two
passes with 9,397 router violations. It was run from a second checkout of this repository, where no lock folder
stands beside it, so ``lock`` reported N/A; the lock is compared in CI (``make test``).

Verdict: ``SIGNOFF FAIL ldpc_core (not signed off): 19 passed; failed: routing, ir, drc, lvs, slack, clocks,
electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults``, after 2 h 1 min. The
run read ``FAIL`` rather than ``OPEN`` because ``routing`` and ``record`` were not yet in ``signoff/pending`` when it
ended; both are listed now, with the other six.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``size``
     - pass
     - 2 of 2
   * - ``structure``
     - pass
     - 7 of 7; 19 listed unread inputs
   * - ``design``
     - pass
     - 14 of 14
   * - ``equiv``
     - pass
     - 6 of 6, with scan_en and test_mode at 0
   * - ``bench``
     - pass
     - 15 of 15, through the top's bench as u_core0 to u_core3
   * - ``coverage``
     - pass
     - 3 of 3
   * - ``crossings``
     - pass
     - 6 of 6
   * - ``gatesim``
     - pass
     - 24 of 24, on the synthesized and the final netlist (BIST pass and fail runs among them)
   * - ``rtl``
     - pass
     - 6 of 6
   * - ``placement``
     - pass
     - 4 of 4
   * - ``mutants``
     - pass
     - 2 of 2; six survivors noted
   * - ``grid``
     - pass
     - 7 of 7
   * - ``power``
     - pass
     - 3 of 3 (macro power from Liberty only, an estimate)
   * - ``parasitics``
     - pass
     - 3 of 3
   * - ``corners``
     - pass
     - 17 of 17
   * - ``exceptions``
     - pass
     - 3 of 3
   * - ``constrained``
     - pass
     - 33 of 33
   * - ``sdc``
     - pass
     - 38 of 38
   * - ``macros``
     - pass
     - 15 of 15
   * - ``lvs``
     - fail
     - 6 of 7: 409 shorts, VDD to VSS among them
   * - ``drc``
     - fail
     - 3 of 13: M4 to M6 spacing and bend, V4 and V5 spacing, in 218 of 1,089 windows
   * - ``electrical``
     - fail
     - 12 of 25: 122 data pins over the slew limit at SS, worst 1.066 ns against 0.32 ns
   * - ``slack``
     - fail
     - 57 of 72: setup -64.7 ps (SS); hold -188.5 (SS), -183.8 (TT), -180.3 ps (FF)
   * - ``clocks``
     - fail
     - 7 of 20: clock slew 268.2 ps at TT against 60 ps; port registers 92.0 ps from the mean at SS against 50 ps
   * - ``routing``
     - fail
     - 4 of 33: no open net, but 8,807 rule markers (M3 metal spacing 2,891, M2 end-of-line keep-out 1,971, M3
       shorts 926) and 1,157 shorted nets
   * - ``record``
     - error
     - ``runs/signoff.csv`` has no row for ``ldpc_core`` yet
   * - ``ir``
     - fail
     - 0 of 2: 0.59% on VDD, 0.60% on VSS against 0.5%
   * - ``antenna``
     - N/A
     - the kit has no antenna rules
   * - ``levels``, ``goals``, ``faults``
     - N/A
     - no hardened block inside, no goal bound, no fault listed
   * - ``lock``, ``frozen``, ``rebuilt``
     - N/A
     - no lock folder beside this checkout; nothing frozen or rebuilt

Every failure stands in ``signoff/pending`` under ``ldpc_core:CHECK``. The slack figures equal the flow's final
report to 0.1 ps (setup -64.7 ps, hold -188.5 ps at SS), so the flow's view of the routed partition can be trusted
for the next rounds.

Causes
------

- ``routing``, ``drc`` and ``lvs`` come from the unfinished route. The deck ran on 218 of the 1,089 windows it draws and found
  spacing, bend and cut-spacing markers on M4 to M6 (52 ``M4.AUX.3``, 80 ``M4.S.2``, 36 ``V4.S.1-2-3`` among them),
  and the trace of the GDS found 409 shorts, one of them between VDD and VSS.
- ``slack``: setup misses by 64.7 ps at SS on 42 endpoints, from ``u_layer_seq`` into ``u_cn_lanes/posterior``.
  Hold misses in every mode, by 188.5 ps at SS and 180.3 ps at FF (1,036 endpoints at FF), on scan paths between
  FIFO registers and ``u_cn_lanes/parity``, whose clock arrives 250 ps later at FF. The tree spreads its registers'
  arrivals over 365 ps at SS, and no hold repair follows routing.
- ``electrical``: 122 pins over the slew limit at SS, the worst 1.066 ns at ``u_cn_lanes/posterior[0][69]`` against
  0.32 ns. No repair has run since global routing.
- ``clocks``: 666 of 10,158 clock pins are over the 60 ps clock slew at TT (268.2 ps at
  ``u_cn_lanes/g_position[7].position[31]``), and 183 of the 414 port registers stand more than 50 ps from the mean
  arrival at SS (``bist_fail[20]`` 92.0 ps early).
- ``ir``: 0.59% on VDD and 0.60% on VSS, at the FIFO SRAMs ``u_vfifo/g_part[3]`` and ``[2]``, against 0.5%, with
  the sign-off command's workload power. The project's own IR check, at 1.25 times the larger draw, read 0.36% VDD
  and 0.41% VSS for BIST (203 mW) but 0.75% on VSS for decode (87.8 mW), at a filler near (196.6, 158.8) um, which
  points at a weak VSS spot rather than at the load (``own_checks.rst``).

- ``record``: the figures file is written by a run with ``--record`` once they settle; CI cannot write it.

Not judged here: the SRAM paths rest on typical-only timing views, so every figure on them is an estimate, and the
power and IR figures rest on the macros' Liberty power alone.

Second full sign-off run
------------------------

``signoff run signoff/ldpc_core.toml -j 6 --record`` (signoff 1.6d, from this checkout, with the lock folder beside
it) ran on the final database and GDS of the repaired and rerouted partition (``route_ldpc_core.rst``, "Repair on the
extracted route, and a second route"), with decoupling fill. Verdict, after 1 h 8 min:

.. code-block:: text

   SIGNOFF FAIL ldpc_core (not signed off): 20 passed; failed: record; open: routing, ir, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``record`` failed only because its pending row was still listed after the run had written ``runs/signoff.csv`` (16
figures); the row is removed, so the same run reads OPEN. The 20 passes are the 19 of the first run and ``lock``.

.. list-table:: Open checks, first run against second
   :header-rows: 1

   * - Check
     - First run (two-pass route)
     - Second run (repair, second route)
   * - ``routing``
     - 8,807 rule markers, 1,157 shorted nets, no open
     - 334 rule markers in 21 rules, 73 shorts, no open; 295 of the markers lie between x 238 and 269 um, y 112
       and 121 um (the FIFO stack beside the spine edge), most of the rest are M2 spacing to SRAM edges
   * - ``drc``
     - M4 to M6 spacing and bend, V4 and V5 spacing, in 218 of 1,089 windows
     - 18 markers in six rules (``M4.AUX.3`` 6, ``M4.S.2`` 6, ``M5.S.2`` 2, ``V3.W.1`` 2, ``V4`` and ``V5``
       spacing 1 each), all at x 241 to 250 um, y 113 to 120 um, in the same 218 windows
   * - ``lvs``
     - 409 shorts, VDD to VSS among them
     - 33 shorts; VDD is shorted to clock nets there, and VSS to signal nets
   * - ``slack``
     - setup -64.7 ps (SS, 42 endpoints); hold -188.5 (SS), -183.8 (TT), -180.3 ps (FF)
     - setup -110.5 ps (SS, 164 endpoints, ``u_cn_lanes/check_message[96]`` to ``u_syndrome.failed[1]``); hold
       -23.1 (SS, 6 endpoints), -27.5 (TT, 37), -44.3 ps (FF, 128, into the FIFO SRAM's write data), the same in
       every mode
   * - ``clocks``
     - clock slew 268.2 ps at TT; port registers 92.0 ps from the mean at SS (183 of 414)
     - clock slew 238.2 ps at TT (711 of 10,158 pins); port registers 100.7 ps from the mean at SS (250 of 414),
       83.2 at TT, 73.6 at FF (``bist_fail[20]`` early)
   * - ``electrical``
     - 122 pins over the slew limit at SS (worst 1.066 ns); 7 ports without a buffer
     - 52 pins over at SS, 12 at TT, 7 at FF (worst 0.609 ns at ``u_llr_mem/_6300_/A2``); 4 ports without a buffer
       (``scan_out[2]``, ``[4]``, ``[5]``, ``[6]``)
   * - ``ir``
     - 0.59% VDD, 0.60% VSS
     - 0.59% VDD, 0.60% VSS, at the FIFO SRAMs ``u_vfifo/g_part[3]`` and ``[2]``

The recorded figures (``runs/signoff.csv``) include setup slack -0.110 ns, hold slack -0.044 ns, 262.0 mW, 101,268
timed endpoints and 1,104,240 um of wire. The slack figures equal the flow's final report to 0.1 ps again.

Causes, as far as they were read: the route's remaining markers, drc windows and lvs shorts are the router's last
violations over the FIFO stack (design review F2), where the second route's global route kept its overflow. Setup
and most of the hold misses follow the gated-branch imbalance of the tree (``route_ldpc_core.rst``). The port
registers' spread and the leaf slew are those of the tree as built, which the repair does not touch. The four
``scan_out`` ports are driven straight from their chains' last cells, since the flow places no port buffers. The IR figure is unchanged, since the grid and the SRAM currents are.

Third full sign-off run
-----------------------

``signoff run signoff/ldpc_core.toml -j 6 --record`` (signoff 1.6d) ran on the final database and GDS of the
partition's third build (``route_ldpc_core.rst``, "Third build"), after the net renaming of ``flow/final.tcl``. A first
start on the same database before the renaming was stopped: every check that reads the netlist ended in a Yosys error
("Cannot add cell ... a signal with the same name"), and ``parasitics`` found 384 nets without parasitics. The run was
made in a second checkout of the same files outside ``/work``, where no lock folder lies beside it, so ``lock`` read
not applicable and ``record`` wrote ``runs/signoff.csv`` without comparing it; ``signoff run signoff/ldpc_core.toml
--only lock`` from this checkout then passed (2 of 2). Verdict, after 54 min:

.. code-block:: text

   SIGNOFF OPEN ldpc_core (not signed off): 19 passed; open: routing, ir, drc, lvs, slack, clocks, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Open checks, second run against third
   :header-rows: 1

   * - Check
     - Second run (second route)
     - Third run (third build)
   * - ``routing``
     - 334 rule markers in 21 rules, 73 shorts, no open
     - 141 rule markers in 14 rules, 34 shorts, no open; 67 markers at x 100 to 120 um, y 60 to 80 um, 30 at x 60
       to 80 um, y 160 to 180 um, 13 over the FIFO stack
   * - ``drc``
     - 18 markers in six rules, over the FIFO stack
     - 4 markers in two rules (``M4.AUX.3`` 2 at x 112.0 um, y 75.1 um; ``M4.S.1`` 2 at x 68.9 um, y 171.7 um), in
       218 of 1,089 windows
   * - ``lvs``
     - 33 shorts
     - 19 shorts, VDD and VSS to signal nets among them, at the routing markers' places
   * - ``slack``
     - setup -110.5 ps (SS, 164 endpoints); hold -23.1 (SS), -27.5 (TT), -44.3 ps (FF, 128 endpoints)
     - setup -82.2 ps (SS, 280 endpoints, ``llr_data[47]`` to ``llr_data_q[47]``); hold -135.4 (SS, 142
       endpoints), -144.8 (TT, 495), -165.0 ps (FF, 1,321, ``u_vfifo`` write address into ``u_cn_lanes/hard_read``
       scan inputs), the same in every mode; output hold -19.9 ps at FF (11 of 89, ``scan_out[6]``)
   * - ``clocks``
     - clock slew 238.2 ps at TT (711 of 10,158 pins); port registers 100.7 ps from the mean at SS (250 of 414)
     - clock slew 109.8 ps at TT (13 of 10,158 pins); port registers 129.7 ps from the mean at SS (416 of 416,
       ``bist_fail[0]`` early), 109.4 at TT, 98.2 at FF
   * - ``electrical``
     - 52 pins over the slew limit at SS (worst 0.609 ns); 4 ports without a buffer
     - 118 pins over at SS, 70 at TT, 67 at FF, the worst on clock nets (``wire15394/A`` 0.913 ns,
       ``sram_clock_buffer_16/A`` 0.893 ns); every switching port has a buffer
   * - ``ir``
     - 0.59% VDD, 0.60% VSS, at the FIFO SRAMs
     - 0.59% VDD, 0.60% VSS, at the FIFO SRAMs ``u_vfifo/g_part[3]`` and ``[2]``

The recorded figures (``runs/signoff.csv``) include setup slack -0.082 ns, hold slack -0.165 ns, 262.3 mW and
1,121,560 um of wire. The partition's own checks on the same database: floorplan and scan targets 16 of 16 (98,047
cells, SLVT 0%, 8 chains of 1,269 to 1,270), and every chain shifts (``own_checks.rst``).

Read against the second run: the port buffers closed the ports item of ``electrical``; the split leaves took clock
slew from 238.2 to 109.8 ps; the router's markers, the drc windows' markers and the lvs shorts fell by half or more
and moved away from the FIFO stack. Hold and the port registers' spread got worse: the ungated port registers arrive
130 ps before the mean, and the second route moved the gated branches apart after the repair on the first route had
closed hold (``route_ldpc_core.rst``). The slew misses that ``electrical`` lists first are on clock nets that the
tree stage hung from long wires (an SRAM's clock buffer and a repair buffer ahead of it). The IR figure is unchanged:
the row-end strap fix acts on the project check's worst point, not on sign-off's, which lies at the FIFO SRAMs.

Fourth full sign-off run
------------------------

``signoff run signoff/ldpc_core.toml -j 6 --record`` (signoff 1.6d) ran on the final database and GDS of the
partition's fourth build (``route_ldpc_core.rst``, "Fourth build routed"), made by the flow of commits ``f477c4d``
and ``0178be3``, in a second checkout of the same files outside ``/work``; ``lock`` was again compared in a run of
its own from this checkout (``--only lock``, 2 of 2 passed). Verdict, after 51 min:

.. code-block:: text

   SIGNOFF FAIL ldpc_core (not signed off): 19 passed; failed: clocks; open: routing, ir, drc, lvs, slack,
   electrical; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

``clocks`` failed on its pending item alone ("nothing fails under the pending row ldpc_core:clocks: remove the row"):
every clock item passed, and the row is removed, so the same run reads OPEN with 20 checks passed.

.. list-table:: Open checks, third run against fourth
   :header-rows: 1

   * - Check
     - Third run (third build)
     - Fourth run (fourth build)
   * - ``routing``
     - 141 rule markers in 14 rules, 34 shorts, no open
     - 60 rule markers in 9 rules (26 M2 spacing at SRAM pins, 14 M3 spacing to VDD, 8 M3 and 3 M2 shorts), 11
       shorts, no open; the shorts at x 196 to 198 um, y 85 to 87 um in ``u_llr_mem`` and on M3 under VDD
   * - ``drc``
     - 4 markers in two rules
     - 2 markers of ``M4.S.2`` at x 197.2 um, y 85.5 um, in 218 of 1,089 windows
   * - ``lvs``
     - 19 shorts
     - 5 shorts (VDD to SRAM read data nets, a scan enable net to ``u_llr_mem`` read data, three among
       ``u_llr_mem`` nets)
   * - ``slack``
     - setup -82.2 ps (SS); hold -135.4 (SS), -144.8 (TT), -165.0 ps (FF)
     - setup -37.3 ps at SS in ``func``, ``capture`` and ``bist`` (158 endpoints, 1.838 ns in all;
       ``u_vfifo/g_part[1]`` read data to ``u_syndrome.failed[1]``), +71.7 ps at TT; hold +3.6 (SS), +5.3 (TT),
       -2.0 ps (FF, 9 endpoints, ``u_sched_mem.g_macro[1]`` chip enable register into its SRAM) in every mode;
       ``shift`` setup +7,628.2 ps
   * - ``clocks``
     - clock slew 109.8 ps at TT; port registers 129.7 ps from the mean at SS
     - passes: clock slew 35.6 ps at TT (0 of 10,158 over); port registers 35.8 ps from the mean at SS, 32.1 at TT,
       30.5 at FF (0 of 416 over)
   * - ``electrical``
     - 118 pins over at SS, the worst on clock nets
     - 52 pins over at SS, 37 at TT, 35 at FF: 45 inputs of ``u_cn_lanes`` position-clock tree buffers and their
       leaf split copies (up to 0.506 ns), 7 data pins (worst ``u_llr_mem/_6447_/B2`` 0.954 ns)
   * - ``ir``
     - 0.59% VDD, 0.60% VSS at the FIFO SRAMs
     - 0.59% VDD, 0.59% VSS at ``u_vfifo/g_part[2]`` (262.6, 16.1 um)

The recorded figures (``runs/signoff.csv``) include setup slack -0.037 ns, hold slack -0.002 ns, 268.0 mW, 1,093,844
um of wire and 11,805.7 um2 of cell area; sign-off counted 93,226 placed cells (57.6%) and 60 router violations. The
partition's own checks on the same database: floorplan and scan targets 16 of 16, every chain shifts
(``own_checks.rst``).

Read against the third run: balancing the gated branches and hanging the SRAMs on chains closed ``clocks`` and took
hold from -165.0 to -2.0 ps; the second route on the first route's guides kept the repair's hold. Moving the FIFO
macros two by two cut the routing and lvs shorts, but the new south-edge position keeps the IR drop at 0.59%. The
slew misses now sit at the inputs of the position clocks' tree buffers and their split copies; the split feeds each
copy from the net that fed the leaf buffer, which adds the copies' input load and wire to that net (read from
``flow/cts.tcl``, not measured apart).

Fifth full sign-off run
-----------------------

``signoff run signoff/ldpc_core.toml -j 6 --record`` (signoff 1.6d) ran on the final database and GDS of the
partition's fifth build (``route_ldpc_core.rst``, "Fifth build"), made by the flow of commit ``02862a4`` in a second
checkout, where ``lock`` reads N/A. Verdict, after 51 min:

.. code-block:: text

   SIGNOFF FAIL ldpc_core (not signed off): 19 passed; failed: rtl, ir, drc, lvs, electrical; open: routing,
   slack; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

``ir``, ``drc``, ``lvs`` and ``electrical`` failed on their pending items alone ("nothing fails under the pending row:
remove the row"): every other item of the four passed, and the rows are removed.

.. list-table:: Fourth run against fifth
   :header-rows: 1

   * - Check
     - Fourth run (fourth build)
     - Fifth run (fifth build)
   * - ``slack``
     - setup -37.3 ps at SS (158 endpoints); hold -2.0 ps at FF (9 endpoints)
     - setup -5.1 ps at SS in ``func``, ``capture`` and ``bist`` (2 endpoints, 6.8 ps in all;
       ``u_layer_seq/update_pos[1]`` into the enable of ``u_cn_lanes`` position 6's clock gate), +207.6 ps at TT;
       hold passes in every mode and corner (+28.5 ps SS, +24.4 ps TT, +8.8 ps FF); ``shift`` setup +7,635.5 ps
   * - ``ir``
     - 0.59% VDD, 0.59% VSS at the FIFO register files
     - passes: 0.29% VDD (2.06 mV at ``clock_pad_365``, 257.0, 161.7 um), 0.31% VSS
   * - ``electrical``
     - 52 slew pins at SS (45 on clock tree buffer inputs)
     - passes: no pin over the slew or capacitance limit in any mode or corner (worst slew 0.290 ns at SS)
   * - ``drc``
     - 2 markers of ``M4.S.2`` at (197.2, 85.5) um
     - passes (0 markers beside the 119,491 stock ones)
   * - ``lvs``
     - 5 shorts
     - passes
   * - ``routing``
     - 60 rule markers, 11 shorts
     - 15 M2 spacing markers, no short, no open, at the pins of ``u_llr_mem/g_bank[0].g_half[0]`` near (194.9,
       51.4) um: the router's 15 violations left after nine passes
   * - ``clocks``
     - passes (slew 35.6 ps, port registers 35.8 ps)
     - passes: clock slew 43.1 ps at TT, port registers 31.2 ps from the mean at SS (0 of 416 over)
   * - ``rtl``
     - passes
     - fails: 108 of 10,164 registers' next states differ from the RTL (``u_cn_lanes.check_new[1][*]``,
       ``check_old[1][*]`` and others), and 60 RTL registers are reported unmatched (``check_message``,
       ``final_message``, ``minimum_pos``, ``variable_word``, ``hard_read``)

The ``rtl`` result stands against three facts: the synthesized netlist is byte for byte the fourth build's, whose
``rtl`` check passed with no register unmatched; ``equiv`` proves this final netlist equal to the synthesized one
(6 of 6, with ``scan_en`` and ``test_mode`` at 0), and ``gatesim`` passes 24 of 24 on it. The unmatched registers
exist by name in both final netlists. The cause has not been found; the item stays open in ``signoff/pending``.
The recorded figures (``runs/signoff.csv``) include setup slack -0.005 ns, hold slack +0.009 ns, 268.6 mW, 1,067,879
um of wire and 11,574.7 um2 of cell area; sign-off counted 89,452 placed cells (57.4%) and 15 router violations.
Mutants: 86.7% of all and 90% of control mutants killed (``mutants`` passes).

Sixth full sign-off run
-----------------------

The sixth run (``signoff run signoff/ldpc_core.toml -j 5 --record --out build/signoff/ldpc_core_fix``, 54 min, 14 GB
at peak) judged the fifth build after the ``fix`` stage of commit ``173160a`` (three cells swapped to LVT,
``route_ldpc_core.rst``, "Threshold swaps on the routed database"), in the same second checkout. The
``ldpc_core:slack`` row was removed and the ``rtl`` row rewritten as a ``tool:`` row ahead of the run. Verdict:

.. code-block:: text

   SIGNOFF OPEN ldpc_core (not signed off): 24 passed; open: rtl, routing; not applicable: lock, frozen, antenna,
   rebuilt, levels, goals, faults, record

.. list-table:: Fifth run against sixth
   :header-rows: 1

   * - Check
     - Fifth run (routed database)
     - Sixth run (after ``fix``)
   * - ``slack``
     - setup -5.1 ps at SS (2 endpoints)
     - passes, 72 of 72 items: setup +1.0 ps at SS (``u_layer_seq/issue_link[0]`` into the advance clock gate's
       enable), +207.6 ps at TT, +278.0 ps at FF; hold +28.5 ps SS, +24.4 ps TT, +8.8 ps FF
   * - ``lvs``
     - passes
     - passes, 7 of 7 (no short, 0 of 93,325 nets open, every wire of the database in the GDS)
   * - ``ir``, ``electrical``, ``clocks``, ``drc``
     - pass
     - pass: IR 0.29% VDD, 0.31% VSS; worst slew 0.290 ns at SS; clock slew 43.1 ps, port registers 31.2 ps from
       the mean at SS (0 of 416 over 50 ps)
   * - ``routing``
     - 15 M2 spacing markers
     - the same 15 markers, between ``u_llr_mem/g_bank[0].g_half[0]``'s SRAM and its read data nets
       (``rdata[120]`` and others) near (194.9, 51.4) um; no short, no open
   * - ``rtl``
     - fails, 108 registers
     - the same 108 registers, open under its ``tool:`` row

An earlier start of this run, on the ``fix`` stage's first version, which wrote its database after extraction,
failed ``lvs`` on ``gds/wires`` (nine wires of the database missing from the GDS, on M2 at (320.334, 10.845) um and
eight more); the run was stopped and the stage changed before this one. An earlier start beside the top's second
detailed route was ended by the kernel for memory.

The ``rtl`` item ran twice on the fifth build's routed netlist with the same ``points.txt`` (185 lines: 60 RTL
registers unmatched, 48 differing, 76 netlist registers without an RTL partner, one undecided). The unmatched and
differing registers are all in lanes 1 to 3 of ``u_cn_lanes`` (lane 1's check, message and posterior registers and
the minimum registers of lanes 1 to 3). The netlist names these lanes by their flattened position
(``check_new[0][6]`` for the RTL's ``check_new[1][0]``), so the check pairs them by function. ``equiv`` proves this
netlist equal to the synthesized netlist, the fourth build's final netlist from the same synthesized netlist passed
``rtl`` with nothing left unproved, and ``scripts/gate_bench.sh`` runs the partition's testbench on this netlist with
the RTL's results in every run. The row is kept as a fault of the check's register pairing, with the testbench run
standing in. Whether a synthesis that keeps the RTL's array names would let the check pair these registers by name
has not been tried.

A third ``rtl`` run alone on the same netlist (``signoff run signoff/ldpc_core.toml --only rtl --out
build/signoff/core_rtl_retry``, signoff 1.6d, 162 s, 2.8 GB) ended the same way: 108 of 10,164 registers differ, and
its ``points.txt`` is line for line the sixth run's.

Seventh full sign-off run: the partition routed again around its markers
-------------------------------------------------------------------------

The seventh run (``signoff run signoff/ldpc_core.toml -j 5 --record --out build/signoff/ldpc_core_reroute``, 57 min,
14 GB at peak) judged the fifth build after the ``reroute`` and ``fix`` stages of commit ``13d09c0``
(``route_ldpc_core.rst``, "Routing again around the router's markers"), in a second checkout with the pending rows of
commit ``91d404b``. Verdict:

.. code-block:: text

   SIGNOFF OPEN ldpc_core (not signed off): 24 passed; open: rtl, routing; not applicable: lock, frozen, antenna,
   rebuilt, levels, goals, faults, record

- ``routing``: 6 markers in place of 15, all on M4 at the pin edges of the mirrored SRAMs of ``u_llr_mem`` banks 0 and
  1 (five metal spacing, one end-of-line, between the SRAM and ``rdata[33]``, ``rdata[109]``, ``net10399`` and
  ``net12420``); none on M2, no short, no open.
- ``slack`` passes, 72 of 72: setup +1.0 ps at SS, +205.4 ps at TT, +277.3 ps at FF; hold +28.7 / +24.5 / +7.7 ps.
- ``clocks`` (slew 41.8 ps at TT, port registers 31.3 ps from the mean at SS), ``electrical`` (worst slew 0.282 ns at
  SS), ``ir`` (0.29% VDD, 0.31% VSS), ``drc``, ``lvs`` (7 of 7), ``macros``, ``grid``, ``power``, ``gatesim``,
  ``mutants`` and the other checks pass as in the sixth run.
- ``rtl`` reads the same 108 registers, open under its ``tool:`` row.

It wrote ``runs/signoff.csv`` (setup 1.03 ps, hold 7.7 ps). The run's ``lock`` reads N/A in the second checkout.


Eighth full sign-off run: the sixth build, from the current RTL
----------------------------------------------------------------

The eighth run (``signoff run signoff/ldpc_core.toml -j 5 --record --out build/signoff/ldpc_core_six``, signoff 1.6d,
68 min) judged the partition's sixth build, the first from the current RTL (``route_ldpc_core.rst``, "Sixth build:
from the mended RTL"), in this checkout, with the pending rows as they stood before the run. Verdict:

.. code-block:: text

   SIGNOFF FAIL ldpc_core (not signed off): 24 passed; failed: electrical; open: rtl, routing; not applicable:
   frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Eighth run (sixth build, current RTL)
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - passes, 72 of 72: setup +3.6 ps at SS (``bist_data`` into the write data of a ``u_vfifo`` register file), +187.3
       ps at TT, +267.8 ps at FF; hold +19.1 ps at SS, +19.8 ps at TT, +4.9 ps at FF (``u_cn_lanes`` position 15 into
       ``final_message[206]``); ``shift`` setup +7,619.5 ps
   * - ``electrical``
     - fails: one pin over the 0.32 ns slew limit in every mode, ``u_cn_lanes/check_old[0][0]$_SDFF_PP0_/D`` at 0.338
       ns at SS (0.327 TT, 0.321 FF). Its driver, ``place10237``, is an LVT BUFx6f that reaches the flop through a
       long wire, so the ``fix`` stage, which swaps thresholds only, cannot mend it; the flow's own measure on the
       ``fix`` stage's extracted database reads 338.2 ps too. Listed in ``signoff/pending`` as ``ldpc_core:electrical``
       after the run.
   * - ``routing``
     - 4 M4 markers, no short and no open (0 of 91,383 signal nets): end-of-line and metal spacing between
       ``u_llr_mem`` bank 0 ``g_half[0]``'s SRAM and ``u_llr_mem/net14060`` at (194.924, 81.036) um, and metal spacing
       at the ``u_cm_mem`` SRAMs ``g_tier[2].g_column[2]`` (``u_cm_mem/net11043``, 161.439, 125.676) and
       ``g_tier[0].g_column[2]`` (``final_message[410]``, 150.662, 77.532): the ``reroute`` stage's last markers
   * - ``rtl``
     - open under its ``tool:`` row: 89 of 10,179 registers' next states differ from the RTL, all in ``u_cn_lanes``
       lanes 1 to 3 (``check_new[1][*]`` and others), 49 final-netlist registers unpaired; fifth build 108 of 10,164
   * - ``clocks``
     - passes: clock slew 39.9 ps at TT; port registers 30.7 ps from the mean at SS (``llr_data_q[10]`` at 661.3 ps,
       mean 630.6 ps), 0 of 415 over 50 ps
   * - ``ir``
     - passes: 0.27% VDD (1.89 mV at ``clock_pad_476``), 0.24% VSS (at a ``u_vfifo`` register file)
   * - ``drc``
     - passes on 218 of the die's 1,089 windows (0 markers beside the stock ones)
   * - ``lvs``
     - passes, 7 of 7 (no short, 0 of 91,385 nets open, every wire of the database in the GDS)
   * - ``mutants``
     - passes: 86.7% of all and 90% of control mutants killed; survivors 5 (an inverted read data bit of a message
       SRAM in ``cm_mem.sv``), 12 (``bist_ce & ~bist_we`` stuck at 1 in ``rf_1r1w.sv``) and 15 (``core_bist.sv``'s
       March engine reset stuck inactive)
   * - others
     - ``lock``, ``size``, ``structure``, ``design``, ``placement``, ``equiv``, ``bench``, ``coverage``, ``grid``,
       ``power``, ``parasitics``, ``corners``, ``gatesim``, ``macros``, ``exceptions``, ``constrained``, ``sdc``,
       ``crossings`` pass

It wrote ``runs/signoff.csv`` (setup 3.6 ps, hold 4.9 ps, 267.5 mW, 1,078,705 um of wire, 11,425.6 um2 of cell area,
87,524 placed cells). The project's checks on the same database pass: ``scripts/check_floorplan.tcl`` with
``LEVEL=ldpc_core STAGE=final`` (17 of 17, SLVT 0 of 87,524 cells), ``scripts/scan_shift.sh`` on the final netlist (8
chains of 1,269 to 1,270 cycles) and ``scripts/gate_bench.sh`` on the final netlist (7 of 7 runs).

Seventh build: checks run alone
-------------------------------

The partition's seventh build (``route_ldpc_core.rst``, "Seventh build") was judged by single checks only, signoff
1.6d, each with its own ``--out`` in this checkout: no whole run, so no verdict and no ``runs/signoff.csv`` row.

.. list-table:: Seventh build, checks run alone
   :header-rows: 1

   * - Run
     - Result
   * - ``--only routing``
     - fails: 7 markers, no short and no open, 1,077,600 um of wire: 5 M4 metal spacing between an SRAM and a net
       beside its pin edge (``u_llr_mem`` bank 0 ``g_half[0]`` at (194.942, 25.788), (194.942, 70.620) and (194.942,
       79.260) um, bank 3 ``g_half[0]`` at (239.222, 76.908) um, ``u_cm_mem`` ``g_tier[2].g_column[2]`` at (161.439,
       120.684) um) and 2 M3 metal spacing between ``net13335`` and a VSS via stack at (155.332, 119.897) and
       (155.332, 120.404) um
   * - ``--only electrical,slack,clocks -j 2`` (45 min)
     - ``slack`` passes, 72 of 72: setup +3.2 ps at SS (``u_layer_seq/layer_word[3][0]`` into ``read_bank[1]``),
       +207.3 ps at TT, +267.9 ps at FF; hold +33.6 ps at SS, +24.8 ps at TT, +10.7 ps at FF. ``clocks`` passes, 20
       of 20: port registers 31.7 ps from the mean at SS (``bist_fail[4]``, 0 of 416 over), clock slew 36.0 ps at
       TT. ``electrical``: no pin over a slew or capacitance limit (worst slew 0.283 ns at SS on
       ``u_cn_lanes/check_new[0][51]``'s SE); the check fails only on its pending row ``ldpc_core:electrical``, under
       which nothing fails
   * - ``--only rtl`` (238 s)
     - passes, 6 of 6, compared with ``scan_en`` and ``test_mode`` at 0; the note says that nothing fails under the
       ``tool:`` row ``ldpc_core:rtl:registers``. The sixth build's final netlist, from the same synthesized
       netlist, left 89 registers unpaired; the row stays until a whole run of the build in hand reads it

Ninth build: checks run alone
-----------------------------

The partition's ninth build (``route_ldpc_core.rst``, "Ninth build") was judged by checks run alone, signoff 1.6d, in
one run (``signoff run signoff/ldpc_core.toml --only routing,slack,clocks,electrical,rtl -j 5 --out
build/signoff/ldpc_core_nine_parts``): no whole run, so no verdict and no ``runs/signoff.csv`` row. The run shared the
machine with a CI run and the top's placement.

.. list-table:: Ninth build, checks run alone
   :header-rows: 1

   * - Check
     - Result
   * - ``slack`` (1,056 s)
     - passes, 72 of 72: setup +3.2 ps at SS (``u_layer_seq/layer_word[2][1]`` into ``issue_rotation[1]``), +191.5 ps
       at TT, +255.3 ps at FF; hold +23.1 ps at SS and TT (an SRAM of ``u_cm_mem`` into its ``bist_err`` register),
       +8.3 ps at FF; paths that touch an SRAM are estimates on its typical-only view
   * - ``electrical`` (1,054 s)
     - no pin over a slew or capacitance limit (worst slew 0.290 ns against 0.32 ns at SS on the SE pin of a
       ``u_llr_mem`` write data register); the check fails only on its pending row ``ldpc_core:electrical``, under
       which nothing fails, and the row is removed
   * - ``rtl`` (383 s)
     - open, 5 of 6, under the ``tool:`` row ``ldpc_core:rtl:registers``: 89 of 10,179 registers' next states differ
       from the RTL, all in ``u_cn_lanes`` lanes 1 to 3, with 49 registers of the final netlist unpaired, as on the
       sixth build; compared with ``scan_en`` and ``test_mode`` at 0. ``scripts/gate_bench.sh`` on the final netlist
       passes 7 of 7 runs
   * - ``clocks`` (2,873 s)
     - passes, 20 of 20 (its figures were not read out of the run's folder before the run was stopped)
   * - ``routing``
     - not finished: the run was stopped after 50 minutes, with ``routing`` in its tiled marker check; no result is
       taken, and it waits for the build's whole sign-off run

Ninth full sign-off run: the tenth build
----------------------------------------

The ninth whole run (``signoff run signoff/ldpc_core.toml -j 5 --record --out build/signoff/ldpc_core_ten``, signoff
1.6d, 3,564 s for its last check) judged the partition's tenth build (``route_ldpc_core.rst``, "Tenth build") in this
checkout, at commit ``d1ca165`` with its pending rows. The top's placement, tree and global route ran beside it.
Verdict:

.. code-block:: text

   SIGNOFF FAIL ldpc_core (not signed off): 25 passed; failed: routing, ir; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

.. list-table:: Ninth run (tenth build, current RTL)
   :header-rows: 1

   * - Check
     - Result
   * - ``ir``
     - fails: static drop 0.519% of VDD (3.63 mV, at most 0.5%) at ``sram_clock_pad_19_0``, a buffer of the SRAM
       clock chains at (71.28, 181.71) um; VSS 0.260% (1.82 mV at ``clock_pad_543``); with ideal supplies over the
       1,800 M6 pin shapes of each net, and SRAM power only as their views state, so an estimate. Listed in
       ``signoff/pending`` as ``ldpc_core:ir`` after the run
   * - ``routing``
     - 0 rule violations, 0 shorts, 0 of 91,796 signal nets open, nothing above M6, 1,076,814 um of wire; it fails
       only on its pending row ``ldpc_core:routing``, under which nothing fails, and the row is removed
   * - ``slack``
     - passes, 72 of 72: setup +3.1 ps at SS (``u_layer_seq/layer_word[3][0]`` into ``issue_rotation[1]``), +196.8
       ps at TT, +292.0 ps at FF; hold +25.2 ps at SS (an SRAM of ``u_cm_mem`` into its ``bist_err`` register), +19.6
       ps at TT, +11.4 ps at FF; paths that touch an SRAM are estimates on its typical-only view
   * - ``electrical``
     - passes, 25 of 25: no pin over a limit, worst slew 0.292 ns at SS on ``u_cn_lanes/check_old[0][4]``'s D
   * - ``clocks``
     - passes, 20 of 20: port registers 25.1 ps from the mean at SS (``bist_fail[4]``), 21.2 ps at TT and FF, 0 of
       416 over; clock slew 37.8 ps at TT
   * - ``rtl``
     - passes, 6 of 6, compared with ``scan_en`` and ``test_mode`` at 0; the note says that nothing fails under the
       ``tool:`` row ``ldpc_core:rtl:registers``, and the row is removed
   * - ``drc``
     - passes on 218 of the die's 1,089 windows (0 markers beside the 118,620 stock ones)
   * - ``lvs``
     - passes, 7 of 7 (no short, 0 of 91,798 nets open, every wire of the database in the GDS)
   * - ``mutants``
     - passes: 26 of 30 (86.7%) and 18 of 20 control mutants (90%) caught; survivors 5 (an inverted read data bit of
       a message SRAM, ``cm_mem.sv``), 12 (``bist_ce & ~bist_we`` stuck at 1, ``rf_1r1w.sv``), 15 (the March engine's
       reset stuck inactive, ``core_bist.sv``), 17 (a constant bit of ``layer_degree``'s reset value in
       ``layer_seq.sv``), and control survivors 97 (``!sched_busy`` stuck at 1 in ``decode_start``,
       ``ldpc_core.sv``) and 107 (``busy && cmp`` stuck at 1 in the March engine's ``done``)
   * - others
     - ``lock``, ``size``, ``placement``, ``structure``, ``design``, ``equiv``, ``grid``, ``coverage``,
       ``crossings``, ``bench``, ``power``, ``parasitics``, ``corners``, ``macros``, ``gatesim``, ``exceptions``,
       ``constrained``, ``sdc`` pass

It wrote ``runs/signoff.csv`` (setup 3.1 ps, hold 11.4 ps, 267.6 mW, 1,076,814 um of wire, 11,460 um2 of cell area).
Against the sixth build's run (``ir`` 0.27% VDD), the drop doubled. Read from the check's node voltages
(``ir/VDD.voltage.csv``): the 25 lowest nodes all lie at x 70.4 to 71.8 um, the east ends of the rows in the channel
west of the SRAM column at x 72.9 um, under clock and SRAM clock chain buffers (two of them, ``sram_clock_pad_11_0``
and ``sram_clock_pad_19_0``, at the worst node, (71.28, 181.71) um). No mend has been tried. The survivors 17, 97 and 107 call for sharper tests of the partition's bench; none has been written yet.
