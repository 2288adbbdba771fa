Interface
=========

The cluster ``ldpc_cluster`` decodes 5G NR LDPC code blocks. Configuration and
channel LLRs enter on one 256-bit AXI4-Stream, hard decisions and a status word
leave on a 64-bit AXI4-Stream, and an IEEE 1149.1 TAP controls memory BIST.
This page gives what is seen at the ports and registers of both levels. All
numbers are decimal unless written in Verilog notation.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - ingress data, 32 LLRs or one header or 8 schedule entries
   * - ``s_axis_tuser``
     - in
     - 2
     - bit 0: configuration packet, bit 1: first beat of a packet
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - beat accepted when ``tvalid`` and ``tready`` are high at a rising edge
   * - ``m_axis_tdata``
     - out
     - 64
     - egress data, 64 hard decisions or the status word
   * - ``m_axis_tuser``
     - out
     - 2
     - bit 0: status beat, bit 1: first beat of a packet
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of a packet (always the status beat)
   * - ``m_axis_tvalid``
     - out
     - 1
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - sink ready
   * - ``tck``
     - in
     - 1
     - JTAG clock, 50 MHz, asynchronous to ``clk``
   * - ``tms``
     - in
     - 1
     - JTAG mode select, sampled on the rising edge of ``tck``
   * - ``tdi``
     - in
     - 1
     - JTAG data in, sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - JTAG data out, changes on the falling edge of ``tck``
   * - ``trst_n``
     - in
     - 1
     - TAP reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - scan test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

Both streams follow AXI4-Stream. A source never lowers ``tvalid`` or changes
the beat before it is accepted. Both streams stand on the north edge of the
block, ``s_axis`` to the west of ``m_axis``, each bus in ascending bit order
from west to east.

Ingress packets
---------------

Every packet starts with a header beat marked by ``tuser[1]``. ``tuser[0]`` is
1 on every beat of a configuration packet and 0 on every beat of an LLR packet.
Fields not listed are reserved and must be zero.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet writes one of eight schedule slots.

.. list-table:: Configuration header, beat 0
   :header-rows: 1

   * - Bits
     - Field
     - Range
     - Meaning
   * - 2:0
     - ``slot``
     - 0 to 7
     - schedule slot written
   * - 3
     - ``bg``
     - 0, 1
     - 0 for base graph 1, 1 for base graph 2
   * - 12:4
     - ``zc``
     - 2 to 384
     - lifting size
   * - 16:13
     - ``words``
     - 1 to 12
     - W, words per column block
   * - 22:17
     - ``lanes``
     - 1 to 32
     - P, active lanes, with P x W = Zc
   * - 28:23
     - ``rows``
     - 1 to 46 (BG1), 1 to 42 (BG2)
     - layers decoded, for a 5G code the first ``rows`` rows of the base graph
   * - 32:29
     - ``offset``
     - 0 to 15
     - min-sum offset
   * - 38:33
     - ``iter_max``
     - 1 to 63
     - iteration limit
   * - 48:39
     - ``sched_len``
     - 1 to 512
     - schedule entries that follow

The header is followed by ceil(``sched_len`` / 8) beats of schedule entries,
entry e in bits 32e+31 to 32e of its beat, first entry in the lowest bits. The
last beat carries ``tlast``. Bits beyond the last entry are ignored.

.. list-table:: Schedule entry, 32 bits
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``column``
     - column block of the base graph, 0 to 67
   * - 15:7
     - ``shift``
     - circulant shift, already reduced modulo Zc
   * - 17:16
     - ``bank``
     - posterior bank of the column
   * - 22:18
     - ``base``
     - place of the column in its bank; its words sit at ``base`` x W to ``base`` x W + W - 1
   * - 27:23
     - ``degree``
     - number of circulants in this layer, 1 to 19
   * - 28
     - ``layer_end``
     - 1 on the last circulant of a layer
   * - 31:29
     - reserved
     - zero

Entries come layer by layer in decoding order. The layers may come in any order,
and the schedule need not be that of a 5G base graph. It holds ``rows`` layers,
and none of them names a column twice. Every column block that the LLR packet
carries (0 to kb + ``rows`` - 1) appears in the schedule, and no other, so a 5G
schedule needs ``rows`` of at least 4. At most four layers have more than 16
circulants. A column keeps one ``bank`` and ``base`` in all its entries, no two
columns share a bank and a base, and ``base`` x W + W is at most 256. These
rules are not checked by the hardware, and the outcome of a schedule that breaks
one is undefined. The reference model computes the bank map that spreads each
layer over the four banks (``model/ldpc_model.py``, function ``bank_map``).

Accepting a configuration header makes its slot invalid, and the slot becomes
valid again at ``tlast``. The packet is discarded without a report, and the slot
stays invalid, when ``lanes`` x ``words`` differs from ``zc``, a field is out of
range, or ``tlast`` is not on beat ceil(``sched_len`` / 8).

Ingress checks each header before it accepts it, so ``s_axis_tready`` can be low
for up to two cycles at the start of every packet. A header that follows
discarded beats directly (beats without ``tuser[1]`` after a reset, or a
discarded packet without ``tlast``) is taken at once and checked in the next two
cycles, while ``tready`` stays low. Ingress writes the eight entries of each
schedule beat into the schedule store one a cycle before it takes the next beat,
so it takes one schedule beat every 11 cycles. It takes them more slowly while
dispatch streams a schedule from the same schedule macro (slots 0 to 3 share
one, slots 4 to 7 the other). A header that follows the packet's ``tlast``
waits until the last entries are written, 4 cycles more than the entries of the
last beat.

LLR packet
~~~~~~~~~~

An LLR packet carries one code block.

.. list-table:: LLR header, beat 0
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``tag``
     - returned in the status word
   * - 18:16
     - ``slot``
     - schedule slot to decode with
   * - 19
     - ``crc24``
     - 1 when the block carries a CRC-24B (C > 1), which egress then checks
   * - 33:20
     - ``kprime``
     - K', information bits including the CRC, 1 to kb x Zc

The header is followed by the channel LLRs of the column blocks 0 to kb + rows
- 1 in order, where kb is 22 for BG1 and 10 for BG2. Each column block starts
on a new beat and takes ceil(Zc / 32) beats. LLR i of a column block stands in
byte i mod 32 of beat floor(i / 32) of that block, bits 8b+7 to 8b for byte b,
as a two's complement number. Bytes after the last LLR of a column block are
ignored. A positive LLR favours bit value 0. The sender supplies every LLR,
with 0 for punctured bits and a large positive value for filler bits.

The packet is 1 + (kb + rows) x ceil(Zc / 32) beats long. A packet whose
``tlast`` comes on any other beat, or whose ``kprime`` is out of range, is
discarded and reported with error code 2. A packet that names an invalid slot
is accepted, discarded through ``tlast`` and reported with error code 1.

Egress packets
--------------

Each decoded block leaves as ceil(K' / 64) data beats and one status beat.
Bit i of the block, for i from 0 to K' - 1, stands in bit i mod 64 of data beat
floor(i / 64). Unused bits of the last data beat are zero. The first beat has
``tuser[1]`` set, the status beat has ``tuser[0]`` and ``tlast`` set. A
rejected LLR packet leaves as the status beat alone, with ``tuser`` = 2'b11.

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``tag``
     - from the LLR header
   * - 16
     - ``parity_ok``
     - the last iteration met the stopping rule, so the hard decisions are a codeword
   * - 17
     - ``crc_checked``
     - 1 when the header asked for CRC-24B
   * - 18
     - ``crc_ok``
     - CRC-24B over the K' bits gave a zero remainder (0 when not checked)
   * - 24:19
     - ``iterations``
     - iterations run, 1 to ``iter_max``
   * - 26:25
     - ``core``
     - core that decoded the block
   * - 29:27
     - ``error``
     - 0 decoded, 1 invalid slot, 2 length or field error, 3 uncorrectable schedule word
   * - 30
     - ``ecc_corrected``
     - a single-bit error was corrected in the schedule read for this block
   * - 63:31
     - reserved
     - zero

For error codes 1 and 2, ``tag`` is the header's and every other field is zero.
Error code 3 still returns the decoded data, which must not be trusted.

CRC-24B uses the generator D^24 + D^23 + D^6 + D^5 + D + 1 of 3GPP TS 38.212,
section 5.1, with bit 0 of the block first and a zero initial state.

Decoding
--------

Each core runs layered offset min-sum over the schedule of its slot. For each
iteration, layer and row r, with columns j of the row's circulants:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
   * - posterior start
     - L(j) = clip(channel LLR, -15, 15), filler bits included
   * - variable to check
     - v(j) = clip(L(j) - c_old(j), -127, 127)
   * - magnitudes
     - m1 and m2, the smallest and second smallest of abs(v(j)) over the row
   * - check to variable
     - c_new(j) magnitude min(31, max(0, (m2 if j holds m1 else m1) - offset)), sign the XOR of the other signs
   * - posterior update
     - L(j) = clip(v(j) + c_new(j), -127, 127)
   * - first iteration
     - c_old(j) = 0

A sign is 1 for a negative value. A value of 0 counts as positive, and the hard
decision of L is 1 when L is negative. Where two entries share the smallest
magnitude, m1 and m2 are equal, so the choice between them changes nothing. A
row of one edge has no second minimum, so its c_new is +31.
Check messages stay within 31, so a posterior or a v(j) that saturates at 127
keeps its sign and a magnitude above the largest message. This avoids the sign
errors that saturation causes where messages can be as large as the posterior.

Within one layer every read comes before every write of the same column block,
so the result equals a plain layer-by-layer order. The stopping rule is exact:
after each iteration the core stops when every row's parity, taken over the
hard decisions as read during that iteration, was even, and no hard decision
changed during that iteration. The hard decisions then form a codeword and
``parity_ok`` is 1. Otherwise decoding ends after ``iter_max`` iterations with
``parity_ok`` 0.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - configuration packet for a slot that a staged or streaming job uses
     - ``s_axis_tready`` stays low on its header until the slot's job count is 0
   * - configuration packet for a slot that a decoding core holds
     - accepted at once; the decoding job keeps its copy, and every core record of the slot is cleared so the next job streams the new schedule
   * - LLR packet for a slot being rewritten
     - cannot happen, packets are taken in stream order
   * - LLR packet for an invalid slot
     - accepted, discarded through ``tlast``, status with error 1
   * - two cores finish in one cycle
     - egress takes them in core order 0 to 3, then a pending error report
   * - several idle cores
     - dispatch takes the lowest-numbered one
   * - posterior read and write-back on one bank in one cycle
     - the write-back proceeds, the sequencer issues another circulant or a bubble
   * - BIST request while not idle
     - refused, status bit ``refused`` set, nothing else changes
   * - BIST request while BIST runs
     - refused
   * - error report while egress is busy
     - ingress holds ``tready`` low until egress has taken the report

Blocks leave in completion order, which can differ from ingress order.

Reset
-----

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` low
     - 16 ``clk`` cycles, with ``clk`` running
     - aborts every decode, empties staging and egress, invalidates all schedule slots and core records, clears the BIST state on the ``clk`` side
   * - ``trst_n`` low
     - 40 ns (two ``tck`` periods); ``tck`` may be stopped
     - TAP to Test-Logic-Reset, instruction IDCODE, ``TEST_CTRL`` cleared, a BIST request that has not yet
       left the TAP dropped and one that has left served

A reset of ``clk`` alone leaves the TAP and its copy of the BIST result alone.
A start request that is still pending in the TAP is therefore served after the
reset: its rising edge starts BIST if it reaches the ``clk`` side after the
reset ends, and is acknowledged without a start if it arrives during the reset.
It also leaves the 160-bit BIST result register of the ``clk`` domain alone,
which is cleared only when a BIST start is accepted. An egress packet cut by
the reset is left open, and the sink discards it at the next first-beat mark.
After the reset, ingress discards beats until one that carries ``tuser[1]``.
``s_axis_tready`` and ``m_axis_tvalid`` change only just after rising edges of
``clk``. They are low at every rising edge from the third with ``rst_n`` low
through the fifth with ``rst_n`` high. Since ``rst_n`` is asynchronous, a change
in the setup window of an edge can count from the next edge.

A reset of ``tck`` alone leaves decoding and a running BIST alone. It clears the
TAP's result-valid flag, which is set again from the ``clk`` side's done flag,
so a completed result stays readable. The TAP's 160-bit copy is not reset. After
a reset of ``clk`` followed by one of ``tck``, done is low and result-valid stays
0 until the next BIST completes. Because a TAP reset clears ``TEST_CTRL`` at
once, asynchronously to ``clk``, the TAP is reset during a decode or a BIST only
with ``TEST_CTRL`` at 0.

``rst_n`` does not clear ``TEST_CTRL``, which can come up with ``ecc_flip1`` or
``ecc_flip2`` set. Every schedule written would then carry flipped bits, and
every block would report a corrected error or error code 3. The TAP must
therefore be reset at power-up, with ``trst_n`` low or with ``tms`` high for five
rising edges of ``tck``, before the first configuration packet.

TAP
---

The instruction register is 4 bits. Capture-IR loads 4'b0001. Data registers
shift least significant bit first, from ``tdi`` toward ``tdo``.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Register
   * - 4'b0001
     - ``IDCODE``
     - 32 bits, 32'h1FEC4001, selected in Test-Logic-Reset
   * - 4'b0010
     - ``BIST_CTRL``
     - 1 bit; Update-DR with 1 raises the start request
   * - 4'b0011
     - ``BIST_STATUS``
     - 4 bits, captured at Capture-DR
   * - 4'b0100
     - ``BIST_RESULT``
     - 160 bits, the TAP's copy of the fail flags
   * - 4'b0101
     - ``TEST_CTRL``
     - 11 bits of fault injection, Capture-DR loads the current value
   * - 4'b1111 and all others
     - ``BYPASS``
     - 1 bit, captures 0

.. list-table:: BIST_STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``result_valid``
     - the TAP holds a result of a BIST that completed after the last request
   * - 1
     - ``running``
     - March C- is running
   * - 2
     - ``refused``
     - the last request was refused
   * - 3
     - ``pending``
     - a start request is waiting for its acknowledge

.. list-table:: TEST_CTRL
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 7:0
     - ``inject_macro``
     - macro index, as in the result register
   * - 8
     - ``inject_bist``
     - during BIST, invert write-data bit 0 of the named macro
   * - 9
     - ``ecc_flip1``
     - invert bit 0 of every schedule codeword written
   * - 10
     - ``ecc_flip2``
     - invert bit 1 as well

``TEST_CTRL`` is changed only while the cluster is idle. It is cleared in
Test-Logic-Reset, which ``trst_n`` or five rising edges of ``tck`` with ``tms``
high reach.

The TAP serves the embedded test functions only. The block has no boundary
register, so ``EXTEST`` and ``SAMPLE/PRELOAD`` are not implemented and select
``BYPASS``.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``tck``
   * - ``func``
     - 0
     - 0
     - 1.0 ns
     - 20 ns, asynchronous
   * - ``bist``
     - 0
     - 0
     - 1.0 ns
     - 20 ns, asynchronous
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns, the same waveform as ``clk``
   * - ``capture``
     - 1
     - 0
     - 1.0 ns
     - held low

In ``test_mode`` the reset synchronizer is bypassed, so ``rst_n`` drives the
internal reset, and ``trst_n`` is held inactive inside the TAP so that its
registers can shift. Every clock gate is enabled while ``scan_en`` is high.
Chain i of the top runs from ``scan_in[i]`` through the top's own segment i and
then chain i of ``u_core0`` to ``u_core3`` to ``scan_out[i]``.

Memory BIST
-----------

A 1 shifted into ``BIST_CTRL`` raises the request. The request leaves the TAP on
the second rising edge of ``tck`` after Update-DR is entered, and the ``clk``
side has sampled it two ``clk`` cycles later. A TAP reset before the request has
left drops it. Once the ``clk`` side has sampled it, the request is served as if
no TAP reset had come, and a ``trst_n`` that falls within those two ``clk``
cycles can have either outcome. ``pending`` in ``BIST_STATUS`` stays 1 until the
acknowledge has returned through its synchronizer, on the third rising edge of
``tck`` after the request left.

On the rising edge of the request in the ``clk`` domain, ingress is held
(``tready`` low), and four cycles later, once every accepted beat has been
processed, the cluster is idle when no core is busy, staging is empty, egress
has nothing left to send and ingress is between packets. March C- then runs on
all 160 macros at once. Otherwise the request is refused and ingress is
released. The test takes 20,480 cycles for the 2048-word macros plus a few
cycles of start and result transfer. When it ends, the fail flags are loaded
into the result register, done rises, every schedule slot and core record is
invalid, and ingress is released. A decode then needs a new configuration.

.. list-table:: Result register bit order
   :header-rows: 1

   * - Bits
     - Macros
   * - 38c to 38c + 37
     - core c (0 to 3): posterior 0 to 7, messages 8 to 31, FIFO 32 to 35, schedule 36 and 37
   * - 152 to 155
     - staging banks 0 to 3
   * - 156, 157
     - schedule store 0, 1
   * - 158, 159
     - egress buffers 0, 1

Core partition ports
--------------------

``ldpc_core`` has ``LANES`` = 32. Every input is registered next to its pin,
and every output comes from a register, except ``clk``, ``scan_en``,
``test_mode`` and the scan ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset from the top
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - scan
   * - ``job_valid``
     - in
     - 1
     - one-cycle job start
   * - ``job_ready``
     - out
     - 1
     - core idle
   * - ``job_bg``, ``job_zc``, ``job_words``, ``job_lanes``, ``job_rows``, ``job_offset``, ``job_iter_max``, ``job_sched_len``
     - in
     - 1, 9, 4, 6, 6, 4, 6, 10
     - job fields as in the configuration header
   * - ``job_sched_load``
     - in
     - 1
     - 1 when the schedule follows on ``sch_*``
   * - ``sch_valid``, ``sch_data``
     - in
     - 1, 32
     - schedule entries, one a cycle, no back-pressure
   * - ``llr_valid``, ``llr_data``
     - in
     - 1, 256
     - strided LLR words, lane k in bits 8k+7 to 8k, no back-pressure
   * - ``hd_ready``
     - in
     - 1
     - egress grant; held high until ``hd_last`` is seen
   * - ``hd_valid``, ``hd_data``, ``hd_last``
     - out
     - 1, 32, 1
     - strided hard-decision words
   * - ``hd_iterations``, ``hd_parity_ok``
     - out
     - 6, 1
     - valid with ``hd_last``
   * - ``bist_start``
     - in
     - 1
     - one-cycle BIST start
   * - ``bist_inject_en``, ``bist_inject_sel``
     - in
     - 1, 6
     - fault injection into core macro ``bist_inject_sel``
   * - ``bist_done``
     - out
     - 1
     - high from the end of March C- until the next start or ``rst_n``
   * - ``bist_fail``
     - out
     - 38
     - fail flag of each core macro, valid with ``bist_done``

A job is a ``job_valid`` cycle while ``job_ready`` is high, then
``job_sched_len`` schedule entries when ``job_sched_load`` is 1, then (kb +
rows) x W LLR words, column by column and word by word. Word w of a column
holds rows w + W x k in lane k for k below P, and zero above. Hard decisions
leave the same way for columns 0 to kb - 1 once ``hd_ready`` is seen, one word
a cycle without a gap, and ``hd_last`` marks the last word.
