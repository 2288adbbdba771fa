Specification
=============

The cluster ``ldpc_cluster`` decodes 5G NR LDPC code blocks in the PUSCH path
of a base-station baseband SoC, which carries three of them. It contains four
layered QC-LDPC decoder cores and a top level with ingress parsing, one staging
buffer, a schedule store, dispatch, egress and test control. The core
``ldpc_core`` is one partition, hardened once and placed four times as
``u_core0`` to ``u_core3``. The kit is ASAP7 and the clock is 1.0 GHz at the
SS corner (0.63 V, 100 C).

Ports, packet formats, registers, resets and the outcome of requests that meet
on one resource are given in the Interface page and are not repeated here.

Data flow
---------

Configuration packets and LLR packets share the 256-bit ingress stream.
``ingress`` writes each schedule into its slot of ``sched_store`` and each LLR
beat into ``staging``. When a whole LLR packet is staged and its length has
been checked, ``dispatch`` sends the job header to the lowest-numbered idle
core. It then streams the schedule, unless the core already holds a valid copy
of that slot, and the staged LLRs through a corner turn into the core's strided
word order.

The core decodes and offers its hard decisions. ``egress`` grants one core at a
time, turns the words back into natural bit order, collects the block in one
half of its ping-pong buffer and checks CRC-24B (3GPP TS 38.212, section 5.1)
over the first K' bits when the header asks for it. That is the case only for a
segmented transport block (C > 1, section 5.2.2), because a single code block
carries the transport-block CRC, which the neighbour checks. The block leaves
on the 64-bit egress stream with a status beat. Blocks leave in completion
order and each keeps the tag of its header.

Ingress lowers ``s_axis_tready`` after every ``tlast``, which it sees at the
pins. The input register
samples the waiting header without accepting it, and ``tready`` rises again
unless the header is a configuration for a slot with staged or streaming jobs.
This keeps ``tready`` on a register next to its pin and costs two cycles a
packet.

Top level
---------

=============== =============================================================
Unit            Contents
=============== =============================================================
``ingress``     AXI4-Stream slave, packet split, header and length checks
``sched_store`` 2 x 2048x39, eight slots of 512 entries with (39,32) SECDED,
                a valid bit and a staged-or-streaming job count per slot
``staging``     4 x 256x256, 1,024 words of 32 LLRs
``dispatch``    idle-core choice, per-core record of the slot held, job
                header, schedule and LLR streams, corner turn of one column
                block (up to 384 LLRs)
``egress``      grant to one core, reverse corner turn (384 bits), 2 x 256x64
                ping-pong, CRC-24B, status beat, AXI4-Stream master
``tap``         IEEE 1149.1 TAP with the registers of the Interface page
``bist_ctrl``   start and done crossings, March C- for the 8 top macros,
                160-bit result register, fault injection
``reset_sync``  ``rst_n`` synchronizer and reset distribution
=============== =============================================================

A rewrite of a slot clears every core record that names the slot, so the next
job on that slot streams the new schedule. A core that is decoding keeps its
own copy until the job ends. A single-bit schedule error is corrected and
reported in the status word, and a double-bit error is reported with error code
3.

Core
----

One cycle handles one slice of 32 rows of a circulant. With P active lanes and
W = Zc / P words per column block, a layer of degree d takes W x d issue
cycles. Column blocks are stored strided, so word w of a column holds rows w +
W x k in lane k. A cyclic shift then maps each word onto one other word with a
lane rotation of q or q + 1, and each read is a single SRAM word. Row groups
are taken in turn, and within a row group the circulants of the layer are
issued one a cycle. P must divide Zc, and W is at most 12 over the 51 lifting
sizes (3GPP TS 38.212, section 5.3.2).

=============== =============================================================
Unit            Contents
=============== =============================================================
``layer_seq``   schedule walk, issue order within a row group, scoreboard of
                pending write-backs, hazard stalls, degree-drop idle cycles
``llr_mem``     posterior, 4 banks of 2 x 256x128 (256-bit words), bank and
                base of each column taken from the schedule
``shifter``     forward and inverse rotation of 32 lanes of 8 bits, two
                pipeline stages each way
``cn_lanes``    32 lanes of v2c = L - c_old and a running two-minimum with
                index and signs
``cm_mem``      24 x 256x128 as 8 wide by 3 deep, 1,024-bit words of 32 bits
                a row
``vfifo``       4 x 64x64 1R1W, 64 entries of 256 bits of v2c
``vn_update``   c_new from the row message, L = v2c + c_new
``syndrome``    exact parity check of the hard decisions, early stop
``sched_mem``   2 x 256x32, 512 schedule entries
``hd_out``      one 32-bit strided hard-decision word a cycle
``core_bist``   March C- for the 38 core macros, one fail flag each
=============== =============================================================

Each posterior bank takes one access a cycle. When a read and a write-back
would meet on one bank, the write-back goes ahead and ``layer_seq`` issues
another circulant of the row group whose bank differs and whose word has no
pending write-back. When none is left, the cycle is a bubble. The message
memory is read and written once per row group and defers its write through a
one-entry buffer.

Fixed-point widths
~~~~~~~~~~~~~~~~~~

====================== ====== ================================================
Quantity               Bits   Range and use
====================== ====== ================================================
channel LLR            8      clipped to ±15 when loaded as the posterior
posterior L            8      saturates at ±127
L - c_old              9      internal, ahead of the v2c clip
v2c                    8      saturates at ±127, the FIFO entry per lane
hard decision          1      sign of L as read, kept beside the FIFO
check magnitude        5      0 to 31
message index          4 or 5 position of the smallest magnitude in the row
row message            32     up to 16 signs, index and two magnitudes
two-word row message   64     19 signs, index and two magnitudes
====================== ====== ================================================

A row of more than 16 edges (the first four rows of BG1, 19 edges each) keeps
its message in two words. The first words of these layers take message words 0
to 4W - 1 in decoding order, and the other layers follow from word 4W. The
second words take the 48 extension words at the top of the third tier (words
720 to 767), so there is room for four such layers, in any place in the order.
Check messages stay within 31, so a saturated v2c or
posterior keeps its sign and a magnitude above any message, which is what the
saturation fault of the plan lacked (case S1).

The FIFO lane holds all 8 bits of v2c, so the hard decision of each posterior
as read goes into a 24-entry flop store beside the FIFO macros. The stopping
rule compares it with the sign written back.

Cycle budget
------------

One BG1 iteration at Zc = 384 issues 316 circulants of 12 words each, which is
316 x 12 = 3,792 cycles. The target is 4,300 cycles, so 508 cycles remain, 11
for each of the 46 layers. They must cover the cycles in which nothing issues:

- Degree drops. A row group's write-backs follow one a cycle on the single write
  path, so a layer of degree d' after one of degree d > d' starts d - d' cycles
  late. Over BG1 these idle cycles add up to 31, and 16 of them follow the
  fourth 19-edge row.
- Hazard stalls, when all remaining circulants of the row group read a word
  with a pending write-back.
- Bank bubbles, when all remaining circulants read the bank being written.
- Pipeline fill, about 10 cycles at the start of a block.

The bank map carried in the schedule sets the bubble count. With the default
map (bank = column mod 4) the reference cycle model counts 378 bubbles and
4,230 cycles for an iteration and the fill. The map of ``bank_map`` in the
reference model spreads each layer over the four banks, and with it the model
counts 108 bubbles and 3,957 cycles (``runs/model_cycles.rst``). At the ports
the testbench measures 4,217 cycles an iteration with the default map and 3,944
with ``bank_map``, from one block at 2 and one at 6 iterations into an idle
cluster (``runs/verification.rst``). Its workload run reads 4,067 with
``bank_map``, since one of its blocks also waits for dispatch. The 4,300-cycle
budget holds for the default map and for maps that spread each layer, such as
``bank_map``. It is not promised for other legal maps, of which eight random
ones measured 4,194 to 4,300.

The budget scales as 32 / ``LANES``. Since P must divide 384, only three values
keep the scaled budget, and only 32 is built:

======== ==== ==== ============= ========
LANES    P    W    issue cycles  budget
======== ==== ==== ============= ========
32       32   12   3,792         4,300
24       24   16   5,056         5,733
16       16   24   7,584         8,600
======== ==== ==== ============= ========

A value of 28 would run with P = 24 and need 5,056 cycles against 4,914.

Latencies
---------

The two-minimum recurrence closes in one cycle. To keep that stage short, the
stored message is decoded into c_old one cycle ahead. A row group's first
write-back lands at most 10 cycles after its last read, and the others follow
one a cycle, without stalls. The 10 cycles are address and SRAM read (2),
forward shift (2), subtract and two-minimum (1), FIFO read and c_new select
(1), add (1), inverse shift (2) and write (1).

One block at BG1, Zc = 384 passes through the cluster as follows:

================================================== ===========================
Step                                               Cycles
================================================== ===========================
ingress, 1 + 68 x 12 beats                         817
job header and schedule, when the core lacks it    1 + 316
LLR words to the core, 68 x 12                     816
decoding                                           at most 4,300 an iteration
hard-decision words from the core, 22 x 12         264
egress, ceil(8,448 / 64) data beats and status     133
================================================== ===========================

At five iterations, for example, a core returns 8,448 bits about every 22,900
cycles, which is an estimated 0.37 Gbit/s a core and 1.5 Gbit/s for the
cluster. A sustained workload of 24 such blocks on four cores measures 5,512
cycles a block (1.53 Gbit/s) with ``bank_map`` and 5,854 (1.44 Gbit/s) with the
default map (``runs/verification.rst``). In that run a core waits 2,333 cycles
for dispatch to load each block, against the 817 to 1,133 of the table. Ingress
can deliver a block every 819 cycles while staging has room.

Capacities
----------

================= ============================================ =============
Memory            Need at BG1, Zc = 384                        Available
================= ============================================ =============
posterior         68 x 12 = 816 words                          1,024 words
posterior bank    21 columns x 12 = 252 words at most          256 words
check messages    (46 + 4) x 12 = 600 words                    768 words
v2c FIFO          two row groups, 2 x 19 = 38 entries at most  64 entries
local schedule    316 entries (BG2 197)                        512 entries
staging           68 x 12 = 816 words                          1,024 words
schedule store    8 slots of 512 entries                       4,096 entries
egress buffer     ceil(8,448 / 64) = 132 words a block         256 a half
================= ============================================ =============

The last v2c entry of a row group leaves the FIFO before the row group two
places later writes its first one, so at most two row groups are held. Staging
holds one block and leaves 208 words for the next packet to start filling.

Clocking
--------

Each level has one clock tree from ``clk``. The top balances its registers
against the clock latency of the partitions, taken from their timing views.
``tck`` reaches only the TAP and the TAP side of the crossings.

========= ========== ============================= ========= ===========
Mode      ``clk``    ``tck``                       scan_en   test_mode
========= ========== ============================= ========= ===========
func      1.0 ns     20 ns, asynchronous           0         0
shift     10 ns      10 ns, same edge as ``clk``   1         1
capture   1.0 ns     20 ns, asynchronous           0         1
bist      1.0 ns     20 ns, asynchronous           0         0
========= ========== ============================= ========= ===========

In ``shift`` the tester drives ``tck`` with the waveform of ``clk``, and the
shift constraints define both clocks from that edge, so the lockup-latch hop
into the TAP segment is timed for hold. Clock gates are kit ICG cells behind
``clock_gate``, with the test enable on ``scan_en``.

Between ``tck`` and ``clk`` only the BIST control crosses. The start request is
a level held until acknowledged, with two-flop synchronizers both ways, and
BIST starts on the rising edge of the synchronized request. Done, running and
refused reach the TAP through two-flop synchronizers. The 160 result bits are
stable while done is high, and the TAP copies them when done arrives.
``TEST_CTRL`` changes only while the cluster is idle, and because a TAP reset
clears it at once, the TAP is reset during a decode or a BIST only with
``TEST_CTRL`` at 0. The ``clk`` side therefore reads its bits as static values
under a one-period bound.

Setup is timed at SS and hold at SS and FF, with 30 ps setup and 8 ps hold
uncertainty and 5% OCV. SLVT cells stay at or below 28%.

Reset
-----

Control registers have a synchronous reset, because ASAP7 has no scan flop with
an asynchronous one. Datapath registers have none. The exceptions are:

- The TAP uses the kit's asynchronous-reset flop. In ``test_mode`` its clear
  is held inactive, so it shifts like any other flop.
- The BIST request synchronizer in the ``clk`` domain has no reset, and its edge
  register loads the synchronized value during reset, so neither reset alone
  can start BIST.
- The 160-bit result register is not reset by ``rst_n``. It is cleared only when
  the next start is accepted.

``rst_n`` enters a two-flop synchronizer of plain flops, so both of its edges
take effect at ``clk`` edges. The synchronizer's output gates ``s_axis_tready``
and ``m_axis_tvalid`` and loads the distribution registers, which reach the
control registers of the top at the next edge and those of a core through two
more registers (one at the top next to the partition pin and the input
register of the core). The ports therefore close two edges before the logic
behind them enters reset. A control register needs one edge with reset
asserted, so 5 cycles suffice, 6 when ``rst_n`` falls in the setup window of
an edge. The 16-cycle minimum of ``rst_n`` leaves 10 cycles of margin for
distribution stages that timing may add. A core holds ``job_ready`` and ``hd_valid`` low in reset, and dispatch
starts a job only on a ``job_ready`` it has seen, so no job reaches a core that
is still in reset. ``trst_n`` is asynchronous and needs two ``tck`` periods.

Scan
----

Every flop of both levels is on a chain. Each level has 8 chains, balanced
within 5% and ordered by placement, stitched by our own script. Top chain i
runs from ``scan_in[i]`` through top segment i, then through chain i of
``u_core0``, ``u_core1``, ``u_core2`` and ``u_core3``, to ``scan_out[i]``. A
lockup latch closes each segment that leaves a level or a clock domain, the TAP
segment included.

The core holds about 6,900 flops, so a core chain is about 860 flops and a top
chain about 3,450 plus its top segment (estimates until the first synthesis).
One load at 100 MHz then takes about 40 us.

Memory BIST
-----------

A ``BIST_CTRL`` request runs March C- on all 160 macros at once at core speed.
``core_bist`` drives the 38 macros of its core and ``bist_ctrl`` the 8 top
macros. Each wrapper (``sram_sp``, ``rf_1r1w``) compares its read data with the
expected background and holds a fail flag, so each macro reports directly.

BIST starts only when the cluster is idle. On the rising edge of the request,
ingress is held, and idle is decided once the beats already accepted have been
processed. It requires that no core is busy, staging is empty, egress has
nothing left to send and ingress is between packets. A request at any other
time is refused and flagged. At the end the flags are loaded into the result
register, and then done rises. All schedule slots and core records are then
invalid, because March C- has overwritten the schedule memories, and ingress is
released.

March C- takes 10 operations a word, so the 2048x39 schedule store needs 10 x
2048 = 20,480 cycles and sets the test time. A smaller macro is tested in the
same address sweep and rests at addresses beyond its depth. All 160 macros
therefore draw at once in the first 64 cycles, which is the draw that the IR
check assumes. The BIST time counts from the accepted start to done.
Start distribution, the compare pipeline and the result load add about 20
cycles, for about 20,500 against the limit of 25,000. The TAP sees done about
40 cycles later, and reading the 160 result bits takes about 170 ``tck``
periods (3,400 cycles), so even the whole sequence ends near 24,000.

We considered the walking-one patterns and signature compaction of Daehn and
Mucha, "A Hardware Approach to Self-Testing of Large Programmable Logic
Arrays", Sections III and IV, for the wide buses of the message and staging
memories. March C- with a compare in each wrapper fits the same cycle budget
and reports each macro directly without a signature to unload, so we use it
instead.

``TEST_CTRL`` injects faults so that both outcomes can be shown from the pins.
``inject_bist`` inverts write-data bit 0 of one macro during BIST, which must
set the flag of that macro alone. ``ecc_flip1`` and ``ecc_flip2`` corrupt one
or two bits of every schedule codeword written, which shows SECDED correction
and the uncorrectable case in the status word.

Floorplan
---------

The partition is square. Its side follows from 54% utilization with the macros
counted:

  S = sqrt((A_cells + A_macros) / 0.54)

The 38 core macros cover 46,580 um2 (32 x 16.72 x 84, 4 x 8.36 x 28 and 2 x
8.36 x 42). The architecture plan estimated 305 um at 27,000 cells, which
corresponds to an average cell of 0.135 um2. This is an estimate, to be
replaced by the cell area of the first synthesis. The macros dominate, so
33,000 cells would give only 307 um. The 32 macros of 256x128 stand in eleven
columns of 16.72 um and three rows of 84 um. Together with one column of small
macros they take 192 um of the width and 252 um of the height.

- SRAMs keep their pins on vertical edges (orientations N and FN only) and face
  their pin edges across logic channels.
- Each group of 4 lanes has three message macros, which hold one address range
  each (``g_tier`` in the RTL) for the same lanes, and its read path selects
  among them. The three stand side by side in one row of macros, so that the
  read and write buses cross the row on M6 and leave M5 and M3 to the traffic
  between the rows. Eight slots to a row take no whole number of groups of
  three, so the groups follow a snake through the three rows (the lower row
  west to east, the middle one east to west, the upper one west to east), and
  each of the two groups that wrap has one macro directly above or below
  another of its own. In six groups one macro faces a different channel from
  the other two, two macro widths away.
- Stacked by address range in three rows instead, every pair of columns sent
  512 bus nets through the middle row, and global routing of the tree database
  overflowed by 34,430 in all, 86% of it over the middle row
  (``runs/route_ldpc_core.rst``).
- Posterior banks, shifters, sequencer, FIFO and schedule macros stand in the
  band next to the spine edge, which carries all 448 partition ports.
- Macros block M1 to M4, so buses cross them on M5 and M6.

The die is 1.4:1 with a vertical spine. ``u_core0`` stands north-west (R0),
``u_core1`` north-east (MY), ``u_core2`` south-west (MX) and ``u_core3``
south-east (R180), so all port edges face the spine and the LLR pins of all
four lie near the die centre. With S = 305 um, 10 um margins and a 10 um
channel (at most 12 um), the die is 2 x 305 + 10 + 2 x 10 = 640 um high and 1.4
x 640 = 896 um wide, which leaves a spine of 896 - 2 x 305 - 2 x 10 = 266 um.

Along the spine the north end holds the stream pins, the ingress registers and
parser, and the egress ping-pong and CRC. The centre holds the staging banks
and the dispatch registers that feed all four cores, and the south end the
schedule store. TAP and BIST control stand at the mouth of the west channel,
next to the test pins.

The 330 stream pins stand at the north end of the spine. The 23 test pins enter
on the west edge and run through the west channel. Over a partition the top
routes only on M7, which is vertical, so east-west top signals stay in the
spine or the channels.

Port and boundary budgets
-------------------------

Every functional partition port is registered next to its pin on both sides of
the boundary, so each side gets half a period. ``clk``, ``scan_en``,
``test_mode`` and the scan ports are exempt, because they are held by case
analysis or belong to a chain.

============================== ============== ================================
Path                           Outside        Inside, after 30 ps uncertainty
============================== ============== ================================
``s_axis`` inputs              400 ps         570 ps
``s_axis_tready``              400 ps         570 ps
``m_axis`` outputs             500 ps         470 ps
``m_axis_tready``              500 ps         470 ps
partition crossing, each side  500 ps         470 ps
============================== ============== ================================

Power and IR drop
-----------------

The 3% static IR limit is shared as 0.5% inside the partition and 2.5% at the
top, since the two drops add. IR is checked at 1.25 times the larger of two
draws, full-load decode on all cores or BIST on all 160 macros.

=============================== ========= ========= ========= =========
Draw                            Macros    Logic     Total     x 1.25
=============================== ========= ========= ========= =========
decode, four cores (estimate)   121 mW    132 mW    253 mW    316 mW
BIST, 160 macros                375.2 mW  see below 375.2 mW  469 mW
=============================== ========= ========= ========= =========

The BIST figure uses the macro access powers of the requirements. A core draws
32 x 2.5 + 4 x 1.2 + 2 x 1.2 = 87.2 mW, the top 4 x 4 + 2 x 4 + 2 x 1.2 = 26.4
mW, and 4 x 87.2 + 26.4 = 375.2 mW, which is 469 mW after the factor. For
decode we count per core two posterior accesses of two macros a cycle (10 mW),
two message accesses of eight macros per row group of 6.9 cycles on average
(5.8 mW), a FIFO read and write (9.6 mW) and a schedule read (1.2 mW). Four
cores and the top's staging, schedule and egress accesses give about 121 mW.
The logic figure assumes about 1 uW per cell at 1 GHz over 132,000 cells and
will be replaced by the activity of the workload run. BIST is the larger draw
even before its logic is counted, and its logic only adds to it.

The bumps stand on one 50 um array with VDD and VSS alternating as a
checkerboard, so the nearest bumps of one rail are 70.7 um apart. At 469 mW and
0.63 V the macros draw about 0.74 A. After the factor, a partition under BIST
draws about 1.2 W/mm2 on average and about 1.5 W/mm2 in its macro tiers, which
gives an estimated 2.4% at the top and 0.2% in the partition. The top margin is
thin, and the IR script will show whether the M8 and M9 straps must be widened.

Departures from the architecture plan
-------------------------------------

- Channel LLRs are clipped to ±15 and check magnitudes stay within 31, while
  v2c and the posterior saturate at ±127. The planned widths turned correct
  bits into wrong ones after saturation (case S1 of the design review). A
  first fix that clipped v2c to ±63 without saturating the posterior diverged
  in the reference model on clean channels, because a clipped v2c drops the
  other layers' messages that a later layer then subtracts. The hard decision
  read with each v2c moves to a flop store beside the FIFO.
- The schedule generation count is dropped. A slot rewrite clears every core
  record of that slot instead, because a wrapped count let a core reuse a stale
  schedule (S4).
- The core's schedule and LLR streams have no back-pressure, since the top
  sends at one word a cycle and the core stores at that rate. ``hd_ready`` is a
  grant from egress, held until ``hd_last``, so no per-word handshake crosses
  the boundary.
- The hard-decision port of the core is 32 bits with last, iteration and
  parity fields, because the core makes one 32-lane word a cycle and the
  reverse corner turn at the top builds the 64-bit beats. The job header
  carries only the decoding fields, and tag, K' and CRC type stay at the top.
- The BIST result register is loaded before done rises and is not reset by
  ``rst_n``, because a reset during the result transfer made failing memories
  read as passing (S3).
- BIST idle requires ingress to be between packets, because a start inside a
  paused configuration packet left a corrupt schedule marked valid (S2).
- An LLR packet for an invalid slot is accepted, discarded through ``tlast``
  and reported with error 1, where the plan left it undefined (S5).
- ``TEST_CTRL`` fault injection is added, so that a BIST fail and a SECDED
  correction can be shown from the pins.

Status of the figures
---------------------

The iteration figures rest on runs. A count of row degrees over the base graphs
of the reference model gives the 316 and 197 circulants and the degree drops of
31 cycles (BG1) and 21 (BG2). The reference cycle model counts the lost cycles
of each kind for both base graphs at every lifting size
(``runs/model_cycles.rst``). The testbench measures the BG1 iteration at the
ports in its workload run, and the March C- time as seen from the TAP in its
BIST run (``runs/verification.rst``).

The other figures on this page are derived by hand from the requirements, the
architecture plan and the macro sizes in the ASAP7 platform. Cell counts, the
partition side, logic power and IR drop are estimates, and the figures measured
on the built design are kept in ``runs/synthesis.rst``, ``runs/placement.rst``
and ``runs/power_grid.rst``.
