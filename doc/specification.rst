Teruel-CFR specification
========================

Teruel-CFR is the crest-factor reduction stage of an eight-chain
hybrid-beamforming radio unit. It takes four digital beams of 16-bit I/Q at
245.76 MS/s, forms eight antenna signals, finds their peaks, and subtracts
cancellation pulses whose coefficients are projected back into the beams'
space, so that the beam nulls survive. The result leaves as a 256-bit antenna
stream for the predistortion block. The block runs on one 1.0 GHz clock in
ASAP7 and has three levels.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells, estimate
     - cells, synthesized
     - cells, placed
     - SRAMs
   * - top
     - ``cfr_top``
     - 1
     - 5,500 own (first planned at 10,000)
     - 5,259
     - 6,653
     - none
   * - lane partition
     - ``cfr_lane``
     - ``u_lane0`` to ``u_lane3``
     - 24,000 each
     - 23,639
     - 25,167
     - 4 each
   * - projection partition
     - ``cfr_projection``
     - ``u_projection``
     - 20,000
     - 21,415
     - 23,593
     - 4
   * - whole design
     -
     -
     - about 126,000 (121,500 with the top's new estimate)
     - 121,230
     - 130,914
     - 20

The cell counts are estimates that size the floorplan, not limits. The
measured counts are at ``PULSE_GENERATORS`` = 2. Synthesized counts are the
sign-off runs' own synthesis (runs 17, 18 and 19, from a clean checkout of
commit 778dbb4, with the reset registered in each column). Placed
counts are the layouts' cells after placement, with the scan flip-flops and
the placer's repair buffers and without tap cells, clock-tree and hold
buffers. After routing the lane holds 27,707, the projection partition 26,780
and the top 11,499. The top's growth after placement is 2,277 hold buffers,
repair on its long wires (1,932 slew buffers and 344 wire repeaters) and 219
clock buffers.

The top was first planned at 10,000 cells and synthesizes to about half of
that, so its estimate is now 5,500. The top is mostly storage: 2,981 of its
5,259 cells are the flip-flops of the input buffer, the stations and the
output FIFO. Each entry is loaded through its own clock gate, so a stored
bit needs no enable multiplexer, and the top's only arithmetic is pointers
and counters. Nothing was cut or padded to reach either count.

Lane k drives antennas 2k and 2k+1. The ports of every level are in the
interface note. The sizing parameter ``PULSE_GENERATORS`` (generators per
antenna, accepted 2 to 6) is a constant of ``cfr_pkg``, so every level sees
the same value.

Slots
-----

The pipeline is driven by slots. The top issues a slot token at most once
every four cycles. A token carries a sample, one configuration word, or
nothing. Lanes and the projection partition advance by one slot for every
token and do nothing between tokens, so without backpressure the latency
from input to output is fixed in cycles, whatever mix of samples,
configuration words and empty slots the stream holds. Tokens are withheld
only for backpressure.

Slots are numbered from 0 after reset, by every unit that counts them. A
window is the eight slots 8w to 8w+7, and w modulo 16 is the window tag that
travels with peak records, coefficients and matrix writes. Samples are
numbered from 0 after reset, modulo 256, in the order they are accepted.

We use these constants.

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``SLOT_CYCLES``
     - 4
     - least spacing of tokens
   * - ``WINDOW_SLOTS``
     - 8
     - slots in a window
   * - ``DELAY_SLOTS`` (D)
     - 61
     - delay-line depth in slots
   * - ``ARM_SLOTS``
     - 28
     - window w's coefficients are armed with token 8w+28
   * - ``LANE_CHAIN_CYCLES``
     - 12
     - lane token in to its antenna beat out
   * - ``PORT_CYCLES``
     - 2
     - beat bus and antenna chain through a lane
   * - ``INPUT_DEPTH``
     - 2
     - input buffer entries
   * - ``OUTPUT_DEPTH``
     - 8
     - output FIFO entries
   * - ``CREDITS``
     - 8
     - tokens that may be in flight to the output FIFO
   * - ``CREDIT_RETURN_CYCLES``
     - 3
     - east column to west column
   * - ``ENABLE_CYCLES``
     - 8
     - release of the column reset registers to the first ``beam_ready``

Delay depth
~~~~~~~~~~~

A window's peak is decided with token 8w+8, because the local-maximum test of
slot 8w+7 needs the sample of slot 8w+8. The peak loop from that decision to
coefficients in every lane is budgeted at 72 cycles, which is 18 tokens at
full rate. We arm at token 8w+28, two tokens later, so that the coefficient
waits in the lane and the arming slot never depends on when it arrived.

A pulse around reference sample n covers samples n-32 to n+31. The worst
case is a peak in the window's first slot 8w. Sample n-32 was in slot
8w-32-g, where g is the number of slots without a sample among the 32 before
n, and it leaves the delay line in slot 8w-32-g+D. The whole pulse plays when
that is not before the arming slot 8w+28, that is D >= 60+g. At 245.76 MS/s
one slot in 59 is empty, so g = 1 in normal operation and D = 61. A pulse
whose start has passed when it is armed (after a run of configuration slots)
begins at the matching pulse offset.

Top
---

Input buffer and slot tokens
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's front end is exactly this cycle model, which the reference model
follows. Per cycle c, with register values as they are during c:

- ``beam_ready`` = enabled and count < 2, where count is the input buffer's
  occupancy.
- A beat is accepted when ``beam_valid`` and ``beam_ready`` are both 1.
- A token issues at the edge that ends cycle c when enabled, at least three
  cycles have passed since the previous token (``since`` = 3), and credits > 0.
  It takes the buffer head if count > 0, else it is an empty slot. A beat
  accepted in cycle c can leave in a token no earlier than the edge that ends
  cycle c+1.
- count, ``since`` (0 after a token, counting up to 3) and credits are updated
  at the same edge: credits(c+1) = credits(c) - issue(c) + returned(c).

A sample beat becomes a sample slot with the next sample index. A
configuration word becomes a lane write, a matrix write or an empty slot, as
the packet parser decides.

The token is in the top's slot register in cycle c+1 and, through one station
in the west column, at the pins of lanes 0 and 2 and the projection partition
in cycle c+2. Lanes 1 and 3 see it two cycles later through the lanes' port
registers.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet is a header word with ``beam_first`` = 1 followed by data words, the
last of which has ``beam_last`` = 1. A header with ``beam_last`` = 1 ends the
packet with no data. Every word uses one slot. The header's slot is empty. Each
data word is one write of ``beam_data[63:0]`` to the address in the header
plus the number of data words before it.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - [2:0]
     - target: 0 lane weights, 1 pulse table, 2 lane registers, 3 matrix P, 4 matrix W
   * - [4:3]
     - lane (targets 0 to 2)
   * - [5]
     - broadcast to all four lanes (targets 0 to 2)
   * - [17:8]
     - start address

Other bits of the header are ignored.

.. list-table:: Targets
   :header-rows: 1

   * - target
     - address
     - data
   * - 0 lane weights
     - {set[4:0], beam[1:0]}, 7 bits
     - antenna 2k weight I [11:0], Q [23:12]; antenna 2k+1 I [35:24], Q [47:36]
   * - 1 pulse table
     - {pulse[2:0], word[4:0]}, 8 bits
     - pulse samples 2·word [15:0] and 2·word+1 [31:16]; both copies are written
   * - 2 lane registers
     - 8 bits: 0 threshold of antenna 2k, 1 of antenna 2k+1, 2 pulse select, 3 bypass (release 1.1), 4 pulse select of antenna 2k+1 (release 2.1)
     - threshold [15:0] (unsigned), pulse select [2:0], bypass [1:0] (bit 0 antenna 2k, bit 1 antenna 2k+1)
   * - 3 matrix P
     - {set[4:0], k[2:0], half}, 9 bits
     - P[2·half][k] at [31:0], P[2·half+1][k] at [63:32]
   * - 4 matrix W
     - {set[4:0], k[2:0], half}, 9 bits
     - W[k][2·half] at [31:0], W[k][2·half+1] at [63:32]

Other bits of a data word are ignored.

A complex entry holds I at [15:0] and Q at [31:16] of its 32 bits. Addresses
wrap within their width. A header with a target above 4 drops the packet, and
a write to a lane register address above 3 is ignored (above 2 in release
1.0, above 4 in release 2.1, where register 2 sets the select of both
antennas). A ``beam_first`` inside
a packet ends that packet and starts a new one. Configuration words outside a
packet are dropped, and after reset every word is outside a packet until one
with ``beam_first``. A sample
beat inside a packet is a sample and leaves the packet open.

Lane writes travel on the beat bus and are taken by the lane that the header
names, or by all lanes with broadcast. Matrix writes travel on the ``cfg_*``
bus to the projection partition, with the window tag of their slot, in the
same cycle as the token would reach the partition.

Output merge and credits
~~~~~~~~~~~~~~~~~~~~~~~~

Every token gives one chain beat at the east column, from lanes 1 and 3 at
once, ``LANE_CHAIN_CYCLES`` after the token reached lane 1. The east column
registers the two 128-bit halves, so a token issued at the edge ending cycle c
arrives at the output FIFO's input in cycle c+17. A chain beat that carries
antenna data is pushed into the FIFO at the edge ending that cycle and can be
offered on ``ant_valid`` from cycle c+18. ``ant_valid`` is 1 whenever the FIFO
holds a beat, with the oldest on ``ant_data``, and a beat leaves in every
cycle with ``ant_valid`` and ``ant_ready``.

A credit is released in the cycle a chain beat without data arrives, and in
the cycle a beat leaves the FIFO, so two may be released in one cycle. A
credit released in cycle c is returned in cycle c+3 and can be used from cycle
c+4. Eight credits cover the round trip of 21 cycles at full rate, so
the top withholds tokens only when ``ant_ready`` holds the FIFO back.

Lane
----

Beamformer
~~~~~~~~~~

For a sample slot, antenna a of the lane (a = 2k or 2k+1) is

.. code-block:: none

   accI = sum over b of (sI[b]·wI[a][b] - sQ[b]·wQ[a][b])
   accQ = sum over b of (sI[b]·wQ[a][b] + sQ[b]·wI[a][b])
   xI = sat16((accI + 1024) >> 11)
   xQ = sat16((accQ + 1024) >> 11)

with beam samples s (16 bits signed), weights w of the sample's set (12 bits
signed, so 2048 is unity), ``>>`` an arithmetic shift (floor), and sat16
clipping to -32768..32767. The weight SRAM holds one word for each set and
beam, read on four cycles of the slot, and two complex multiply-accumulates
run each cycle. A weight write takes a slot without a sample, so a sample
uses the weights as written by every earlier slot.

Delay line and flags
~~~~~~~~~~~~~~~~~~~~

Every token writes the slot's antenna pair (64 bits, antenna 2k in [31:0]) to
the two-port SRAM and reads the pair written D tokens earlier. Beside the
SRAM, flip-flops hold for each of the D slots in flight a valid flag (the slot
carried a sample) and the sample's set. The valid flags are reset to 0, so an
empty slot, or one from before a reset, gives no antenna beat. The lane
counts the valid samples that leave the delay line, modulo 256, from 0 after
reset. That count is the delayed sample's index m.

Peak detector
~~~~~~~~~~~~~

For every slot and antenna, P = xI² + xQ² (unsigned, 32 bits) if the slot
carries a sample, else P = 0. The threshold T is the antenna's register as it
stands when the slot is processed (a write in an earlier slot counts). A
sample in slot s is a candidate when

- P(s) > T²,
- P(s) >= P(s-1), and
- P(s) > P(s+1),

where P of a slot before the first after reset is 0. The window's peak is the
candidate in slots 8w to 8w+7 with the largest P, the earliest on a tie. Its
sample index n, its set, I/Q and the threshold T used in its comparison are
kept with it.

A crest that spans a window boundary therefore gives one peak, at its
maximum. A candidate at the top of a plateau of equal samples is the last
sample of the plateau. A window with no candidate has no peak.

Peak scaler
~~~~~~~~~~~

The excess of the peak is e = x(1 - T/|x|). The magnitude is the integer
square root m = floor(sqrt(P)), so m >= T. The quotient q = T/m uses the
normalized reciprocal with one restoring division step first, as in
Accuracy Scalable Approximate Divider Based on Restoring Division, sections 2
and 3, with the Taylor series of 1/b to the seventh power of y = 1 - b, taken
as three factors:

.. code-block:: none

   k   = position of the leading one of m             (0..15)
   bn  = m << (15 - k)                                (b = bn / 2^16, 0.5 <= b < 1)
   y   = 65536 - bn                                   (1..32768)
   y2  = (y · y) >> 16
   y4  = (y2 · y2) >> 16
   f12 = ((65536 + y) · (65536 + y2)) >> 16
   r   = (f12 · (65536 + y4)) >> 16                   (about 2^16 / b)
   q1  = 1 if 2T >= m else 0                          (restoring step)
   R1  = 2T - q1·m
   q16 = (q1 << 15) + ((R1 · r) >> (k + 2))           (q · 2^16)
   s16 = 65536 - min(q16, 65536)
   eI  = (xI · s16 + 32768) >> 16
   eQ  = (xQ · s16 + 32768) >> 16
   excess = m - T

The series is cut after y^7, so r is low by y^8 relative plus truncation,
which is at most 0.39% (at m = 32771, next to a power of two) and far less
elsewhere. q is never above T/m. Over every m from 1 to 46341 and every T up
to m, q is low by at most 0.2% of q where 2T >= m, because the restoring step
takes half of q exactly, and by at most 0.42% of q plus one unit of 2^-16
where 2T < m. The clamp of q16 never binds. The lane sends one record for each
antenna, antenna 2k first, in consecutive cycles, with the window tag, hit,
n, set, excess and e. A window with no peak on an antenna gives a record with
hit = 0 and the other fields 0.

Coefficients and arming
~~~~~~~~~~~~~~~~~~~~~~~

Coefficient beats from the projection partition wait in a queue of four
windows. With token 8w+28, the lane arms the queued coefficients of window w
(tag w modulo 16) if they are there, one for each antenna. Arming happens
before the token's delayed sample is processed. A coefficient of an older
window still in the queue at that point is dropped. At full rate the
coefficients arrive at least 8 cycles before their arming token.

A pulse-select write takes effect for coefficients armed from the next token
on.

Pulse generators
~~~~~~~~~~~~~~~~

Each antenna has ``PULSE_GENERATORS`` generators. A generator holds an active
pulse and one pending pulse, each a coefficient c (complex, 16 bits), a
reference index n, a set, and the pulse select taken from the register when it
was armed. An armed coefficient takes

1. the lowest-numbered generator with no active pulse, else
2. the lowest-numbered generator with no pending pulse whose active pulse ends
   before the new one starts, that is (n_new - n_active) modulo 256 is in 64
   to 127, else
3. nothing: the coefficient is dropped.

For each valid delayed sample, with index m and set s, a generator's pulse
offset is o = (m - n + 32) modulo 256. If o < 64 and s equals the pulse's set,
the generator adds c·p[o] to the sample, where p is the selected pulse of 64
real samples (16 bits signed, 32768 is unity). Samples of another set get
nothing. When o = 63 the pulse ends and the pending pulse, if any, becomes
active from the next valid sample. An offset of 64 or more means the pulse has
not started yet.

A generator's next table word is prefetched, so a table port serves at most
three generator reads and one configuration write in a slot at any parameter
value up to 6.

A generator plays the pulse that was selected when its coefficient was armed,
to the pulse's end, and a pulse-table write to a pulse that a generator plays
gives that generator undefined samples. A pulse armed before a select write
has its reference sample before that write, so its last sample is at most the
31st sample after the write, and that sample leaves the delay line D = 61
slots later, at the latest in the slot of the 92nd sample after the write.
Reset clears the generators, and no coefficient is armed until a threshold is
written, because the thresholds' reset value makes no sample a peak. A peak in
any lane arms coefficients in every lane. The source therefore writes a
pulse's table words only after the 92nd sample that follows the select write
after which no antenna of the lane selects that pulse, or between a reset and
the first threshold write to any lane, and selects the pulse after its last
word.

The correction of antenna k is c[k]·p[o], which lies in the beams' space only
when every antenna plays the same p. The beam nulls therefore survive only
while all eight antennas play the same pulse, with equal tables in every lane.
Different selects or tables make them leak, as a bypassed antenna does
(Release 1.1: antenna bypass).

Combiner
~~~~~~~~

For each antenna, S = the sum over its generators of c·p[o] (I and Q
separately, exact), and

.. code-block:: none

   yI = sat16((xI·32768 - SI + 16384) >> 15)
   yQ = sat16((xQ·32768 - SQ + 16384) >> 15)

A valid delayed sample gives an antenna beat. The lane's own antenna pair
goes to ``ant_out_data[127:64]`` next to the chained pair from the lane
before it.

Projection partition
--------------------

Gather and reference
~~~~~~~~~~~~~~~~~~~~

The partition gathers the eight records of a window (lanes 1 and 3 arrive two
cycles after lanes 0 and 2). If no antenna has a hit, the window has no
projection. Otherwise the reference is the hit antenna with the largest
excess, the lowest antenna on a tie. Its index n and set are the window's.
The excess vector e has entry k equal to antenna k's e if antenna k has a hit
at index n, and 0 otherwise. Peaks at other instants of the window are not
cancelled.

Two stages
~~~~~~~~~~

.. code-block:: none

   b[j] = sat16((sum over k of P[j][k]·e[k] + 16384) >> 15)    j = 0..3
   c[k] = sat16((sum over j of W[k][j]·b[j] + 16384) >> 15)    k = 0..7

Complex products are exact, rounding applies to I and Q separately, and the
matrices are those of the window's set (16 bits signed, 32768 is unity). Four
complex multiply-accumulates run each cycle, one stage takes eight cycles,
and the two stages share the multipliers. Coefficient c[k] goes to lane k/2
as antenna k modulo 2, with the window tag, n and the set.

Matrix writes
~~~~~~~~~~~~~

A matrix write carries the tag of the window of its slot. It waits in a queue
until every window up to and including its own has been projected, or found
to have no peak, and then goes to its SRAM in a cycle when the stages are
idle. A projection of window w starts only when no queued write has a tag
before w. So window w is projected with every write from slots before 8w and
none from slot 8w on. The queue holds 24 writes, which covers a full-rate
packet across three windows.

No stream at the top's ports makes a projection wait for a write. The writes
of window w-1 come from its eight slots, so there are at most eight, and all
of them are queued before token 8w decides that window. Once the window is
finished they are released one a cycle: from the cycle after its projection
has read the last row of W, 19 cycles after the projection was requested, or,
for a window without a peak, from the third cycle after its last record
reached the partition. Window w's records follow those of window w-1 by at
least 32 cycles, because tokens are at least four cycles apart and the lanes
send their records a fixed time after the deciding token. So at least 13
idle cycles pass before window w's projection is requested, and no write of
an earlier window is left in the queue.

The wait is reached only from the partition's own ports. The projection of
window w waits when a write tagged with one of the eight windows before w is
still queued when the projection is requested, two cycles after window w's
last record reached the partition. That needs a stream which the top never
sends: a write that reaches ``cfg_*`` after the records of its own window,
more writes of one window than the idle cycles after its projection can
release (writes more often than once every four cycles), or window w's records
less than 32 cycles after window w-1's. The queue then releases the older
writes one a cycle, in cycles when the stages are idle, and the projection
starts in the cycle after the last of them has gone. It reads the matrices
with those writes in place, and its coefficients leave as many cycles later.
The partition's testbench ``tb/cfr_projection_wait_tb.sv`` drives the first
two of these streams and checks the wait, the start and the coefficients.
Records of a further window must not complete while a projection waits. A
write tagged with a window whose records never arrived, neither projected nor
found to have no peak, therefore holds the projection for good, and such a
stream is not defined.

Latency and throughput
----------------------

Every slot is at least four cycles, so the block takes at most one sample
every four cycles. Without backpressure a sample accepted in cycle a leaves
in a token at the edge ending cycle a+1 to a+4 if the input buffer was empty,
and its antenna beat is offered on ``ant_valid`` 4D + 18 cycles after that
edge, so the latency is 263 to 266 cycles. A source that offers a beat in
every cycle keeps one beat waiting in the buffer, which adds up to three
cycles, so the latency is at most 269 cycles against the 400 allowed.

The peak loop is measured from the cycle that token 8w+8 is at lane 0's
``beam_in_token`` to the cycle the last coefficient of window w is at a
lane's ``coef_valid``. It must be at most 72 cycles. The budget is below.

.. list-table::
   :header-rows: 1

   * - share
     - cycles
   * - lane: decision token at the pin to the second peak record at the pin
     - 34
   * - peak bus, with lanes 1 and 3 two cycles behind
     - 4
   * - projection: last record at the pin to the last coefficient at the pin
     - 30
   * - coefficient bus
     - 2
   * - reserve
     - 2

Arming with token 8w+28 leaves the coefficients 8 cycles beyond the 72 before
they are needed, so a loop of up to 80 cycles still cancels exactly. The
72-cycle figure is the specification's bound, and the testbench's monitor
holds the design to it.

Reset
-----

``rst_n`` is sampled on the clock by three registers, and no other register
reads it. The west column's reset register drives the front end's resets and
the reset pipeline to every partition, and its copy in the east column resets
the output FIFO. Both take the pin directly. The input buffer's
``beam_ready`` register, also in the west column, takes it through one gate,
so that ``beam_ready`` falls at the edge that samples the pin low. All three
take the pin at the same edge, so the whole block acts on a reset one cycle
after the pin, in the same order as from a single register. The top holds
``beam_ready`` low until every partition has left reset. Exactly, if ``rst_n`` is sampled low in cycle r-1 and high in cycle r,
the partitions leave reset in cycle r+8 and the front end is enabled from
cycle r + 1 + ``ENABLE_CYCLES``, with an empty input buffer, ``since`` = 3
and eight credits. So ``beam_ready`` can first be 1 in cycle r+9, and the
first token can issue at the edge that ends that cycle.

No port accepts a transfer while the logic behind it is in reset. If
``rst_n`` is first sampled low at the edge that ends cycle f, the output FIFO
resets at the edge that ends cycle f+1 and the input buffer at the edge that
ends cycle f+2, and the ports behave as follows.

.. list-table::
   :header-rows: 1

   * - port
     - cycle f
     - cycle f+1
     - cycles f+2 to r+8
     - from cycle r+9
   * - ``beam_ready``
     - as in normal operation, and a beat accepted is lost
     - 0
     - 0
     - 1 while the input buffer has room
   * - ``ant_valid``, ``ant_data``
     - as in normal operation
     - as in normal operation, and a beat taken is a valid beat from before
       the reset
     - 0
     - 0 until the first antenna beat after the reset
   * - ``ant_ready``
     - read as in normal operation
     - read as in normal operation
     - no effect
     - read as in normal operation

In releases 1.0 to 2.1 the ``beam_ready`` register does not take the pin, so
in cycle f+1 ``beam_ready`` is as in normal operation and a beat accepted
there is lost, although the front end is already in reset. Release 3.0 is
the first with the behaviour in the table.

A pulse of one cycle on ``rst_n`` is a full reset, and it holds the
partitions in reset for five cycles. Reset clears slot, packet, window,
queue, generator, delay-line flag, credit and FIFO state. Samples accepted
before a reset are lost, and so are matrix writes still queued. SRAM contents
are kept. The lane registers take their reset values: thresholds 65535, so no
sample is a peak, pulse select 0 and, from release 1.1, bypass 0 with its
held copy.

A pulse-table word is stored in a lane with the next token after its own,
which reaches lanes 1 and 3 two cycles after lanes 0 and 2. The word is
stored in every lane if that token issues at the edge that ends cycle f-2 or
earlier, and in lanes 0 and 2 alone if it issues at the edge that ends cycle
f-1 or f. If no later token issues up to cycle f, the write is lost in every
lane.

A weight word is stored with its own token, which also reaches lanes 1 and 3
two cycles after lanes 0 and 2. The word is stored in every lane if that
token issues at the edge that ends cycle f-3 or earlier, and in lanes 0 and 2
alone if it issues at the edge that ends cycle f-2 or f-1. If it issues later,
the word is stored in no lane. After such a reset the lanes can hold
different weights for one set.

A matrix word is kept if its SRAM write comes in cycle f+4 or earlier, the
cycle in which the projection partition takes the reset. The write waits for
the word's window to be projected, so its time depends on when the window was
decided and when its records arrived. Without backpressure the write comes at
most 96 cycles after the word is accepted: up to 7 cycles to its token, 32
from the first slot of a window to the token that decides it, and 57 from that
token to the write when the window is projected (39 when it has no peak).
Under backpressure a window stays undecided for as long as tokens are
withheld, and a word held up in this way is written at most 97 cycles after
``ant_ready`` returns to 1, if it stays 1 meanwhile.

After a reset the source writes the lane registers again, and every other
configuration packet with a word accepted in cycle s or later, where cycles s
to s+99 are the last 100 consecutive cycles before cycle f with ``ant_ready``
at 1. Without backpressure s = f-100. Every word accepted before s is then
stored by cycle f-3, seven cycles before the partition takes the reset.

Clock gates wrap the ASAP7 ICG cell with its test enable on ``scan_en``, and
every wrapper's enable includes the partition's reset, so a synchronous reset
reaches every gated register.

Clocking and floorplan
----------------------

There is one clock, ``clk``, and no asynchronous input. Mode ``func`` runs
it at 1.0 ns with ``scan_en`` = 0, mode ``shift`` at 10.0 ns with
``scan_en`` = 1. The top's tree drives its own registers and the five
partition clock pins, balanced with the insertion delay that each partition's
timing view reports. SRAM clock pins hang on the register tree.

The die has a west column (input, parser, distribution) and an east column
(antenna merge, FIFO, output), each 8 um wide, around two rows of lanes with
the projection partition between them. Lanes 2 and 3 are mirrored about x, so
every lane's south edge faces the projection partition. Lanes route on M1 to
M6, the top on M1 to M7, and M8 and M9 carry power. The outlines follow from
56% utilization and are frozen at RTL freeze. The port budgets are in the
port budget note.

RTL freeze
----------

The RTL is frozen at commit eb30711. The frozen outlines are rectangles: the
lane partition 102.06 x 102.06 um, the projection partition 212.112 x 61.29
um, and the die 228.042 x 281.07 um (64,096 um2), as the whole sign-off runs
9, 11 and 12 measured them. From the freeze on, an RTL change needs a reason
from a report, a review or a failing test.

These changes were made after the freeze:

- The reset is registered in each column (commit 852cc87). In sign-off run
  12 the top's setup report at SS in mode ``func`` put ``rst_n`` on three of
  the top's five worst paths, at +16.8, +19.2 and +41.9 ps into the output
  FIFO's pointers, because the pin reached them across the die through their
  reset logic. Every reset time at the ports moved one cycle later, as the
  reset section gives them.

Release 1.1: antenna bypass
---------------------------

During predistortion training the radio unit switches crest-factor reduction
off for one antenna at a time. Release 1.1 adds lane register 3, ``bypass``,
for this. Bit 0 bypasses antenna 2k and bit 1 antenna 2k+1, and both reset to
0, which is cancellation on. It is written like pulse select, by the lane that
the header names or by all lanes with broadcast, and a write replaces both
bits. The stream's slots, delay, latency and throughput do not change, and a
bypassed antenna still gives an antenna beat for every valid delayed sample.

A bypassed antenna reports no peaks and arms no coefficients. Its record of a
window is that of a window with no peak (hit = 0 and the other fields 0), so
the projection partition sees no peak from it. The detector goes on deciding
the antenna's peaks as before, and only the record is changed. A coefficient
for the antenna that is due at a bypassed arming token is dropped from the
queue as an older one would be. Pulses that are active or pending when the
bit is set play to their end. After the last of them, the antenna's combiner
adds nothing, so its output is its delayed input exactly
(yI = sat16((xI·32768 + 16384) >> 15) = xI).

A bit written in a slot takes effect one cycle after that slot's token. Two
points read it, each at a token, so the outcome does not depend on how far
backpressure holds the tokens apart.

- Records. The lane takes both bits into a held copy with token 8w+8, which
  decides window w, and the two records of window w use that copy. A write in
  slots up to 8w+7 counts for window w's records. A write in the deciding
  slot 8w+8 counts from window w+1's. The register itself is not read by the
  detector's record cycles, because they come a fixed time after the deciding
  token, so a register read there would see a write of slot 8w+9 at full rate
  and miss it when credits hold that token back.
- Arming. The arming of window w at token 8w+28 reads the register at that
  token. A write in slots up to 8w+27 counts for window w's arming, and a
  write in the arming slot 8w+28 counts from window w+1's arming.

The two points are twenty slots apart, so a write between them gives a window
whose records show the antenna's peak while its arming is already bypassed,
or the other way round when the bit is cleared. The first gives coefficients
that are computed with the antenna as a possible reference and then dropped by
that antenna alone. Clearing the bit brings back records from the first
window whose deciding token follows the write and arming from the first
arming token after it. Reset clears the register and its held copy together
with the other lane registers.

The projection partition is unchanged. With an antenna bypassed it still
computes that antenna's coefficient from the other antennas' peaks, and the
lane drops it. The correction that the other seven antennas radiate then no
longer lies in the beams' space, so the beam nulls leak for as long as an
antenna is bypassed. This is a property of training mode, where the bypassed
antenna's chain is being measured, and it ends with the last pulse armed
before the bit is cleared.

The leak is measured by the 1.1 bench in run ``bypass_traffic``, with
antenna 5 bypassed. For each antenna beat the correction of the eight
antennas (delayed input less output) is split by I - W·P, with the matrices
of the sample's set, into its part in the beams' space and the rest, and the
leak is the rest's power relative to the correction's power.

.. list-table::
   :header-rows: 1

   * - span of the run
     - leak
   * - antenna 5 bypassed, antenna beats 347 to 594
     - -12.75 dB, worst beat -4.78 dB
   * - before the bit is set, antenna beats 0 to 318
     - -62.94 dB (rounding alone)

The ECO adds the four registers as scan flip-flops, the two bypass bits in
the lane's chain 2 and the held copy in chain 6, so each lane holds 5,363
scan flip-flops in chains of 669, 670, 672, 670, 670, 670, 672 and 670, and
the top's chains 2 and 6 hold 3,760 and 3,761 flip-flops (integration
notes, Scan).

Placement of the credit return and east reset (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 the credit return's three stations were placed in the west
column, so the credits crossed the die from the release logic to station 0
in one unpipelined wire, and the east column's reset register stood in the
channel north of the projection partition. Release 1.1 moves them to the
places that the floorplan gives, by an ECO on the routed top.

- Station 0 is placed in the east column at the height of the release logic
  that feeds it.
- Station 1 is placed in the channel between lanes 0 and 1 and the
  projection partition, at the middle of the die in x.
- Station 2 stays in the west column beside the slot issue's credit counter.
- ``rst_n_east`` is placed in the east column at the height of the output
  FIFO's reset loads.

The columns are the strips between the die's edges and the partitions
(x below 7.968 um and above 220.08 um), and that channel spans y = 171.21 to
178.992 um. Each hop between stations is then one wire of at most 120 um. The
return still takes ``CREDIT_RETURN_CYCLES`` = 3 cycles, so the credit timing
of the output merge does not change. Note that the release logic itself and
the FIFO's reset loads were placed in that channel near x = 156 um, not in the
east column, so station 0 and ``rst_n_east`` are about 70 um from their
neighbours.

Derivative G4: four pulse generators (release 2.0)
--------------------------------------------------

Release 2.0 is release 1.1's function, the bypass register included, with
``PULSE_GENERATORS`` = 4 in place of 2. Ports, registers, the stream, the
delay D, the latency and the throughput are those of 1.1. Each antenna
cancels up to four peak windows in any 64 samples, which is the rated density
of the derivative, and a fifth window in that span drops exactly one
coefficient. The bench's ``density`` run tests both sides of that edge.

The released sources are not changed. The derivative is built from a copy of
release 1.1's sources with the generator count set by a patch of its own, and
its cases are written by the patched model into a folder of their own. Its
flow settings add to those of release 1.0 and apply only to its own builds.

Sizes
~~~~~

The first synthesis corrected no estimate.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - placed
   * - lane
     - 30,000
     - 30,209
     - 32,851
   * - top
     - 5,500 with its spares
     - 5,264 and 256 spare cells
     - 6,738

The lane's locked ceiling is 60,000 cells. The projection partition is
release 1.0's layout, unchanged.

Floorplan
~~~~~~~~~

The lane keeps its 1.0 width of 102.06 um and every pin on its south, west and
east edges where the 1.0 lane has it, so the projection partition and the
corridors between lanes keep their places. It grows north to 443 rows, from
56% utilization at its first placement (56.1% placed, with its spares). The
die keeps its 228.042 um width and grows by twice the lanes' extra height.

.. list-table::
   :header-rows: 1

   * - outline
     - size (um)
     - area (um2)
   * - lane
     - 102.06 x 119.61
     - 12,207.4
   * - projection partition (1.0)
     - 212.112 x 61.29
     - 13,000.3
   * - die
     - 228.042 x 316.17
     - 72,100.04

The columns and the channels keep their 1.0 widths (at most 8 um). The lanes
stand at y = 0 and 196.56 um, the projection partition at y = 127.44 um, and
the channels span y = 119.61 to 127.44 um (south) and 188.73 to 196.56 um
(north).

The top's own logic is placed by region. Global placement runs free, and the
detailed placer then brings each unit's cells into its region, together with
the repair and port buffers that stand in a region or over a partition within
40 um of one.

.. list-table::
   :header-rows: 1

   * - region
     - units
     - boxes (um)
   * - west
     - input buffer, packet parser, slot issue, beat station, reset pipe,
       credit return station 2
     - west column, y = 60 to 256
   * - east
     - output merge (antenna merge, output FIFO, credit release)
     - east column, y = 60 to 180 and 190 to 256, and both channels from
       x = 140 um to the east column
   * - station 0
     - credit return station 0, ``rst_n_east``
     - east column, y = 180 to 190
   * - station 1
     - credit return station 1
     - north channel, x = 104 to 124

The gates that feed only the credit return's stations or the slot issue's
credit counter, up to six deep, carry synthesis names that no pattern can
name, and join their registers' regions. The regions hold the placed layout.
Later steps add only clock and repair buffers and move cells by legalization
alone.

In the derivative, station 2 stays beside the slot issue's credit counter in
the west column, near y = 125 um, so the hop from station 1 is about 180 um
between the registers (115 um in x and 65 um in y), not the 120 um of release
1.1. The taller die puts station 1's channel 65 um above the credit counter.
A station 2 at the north channel's west end gives hops of 108, 116 and 67 um,
but on that layout the top's clock tree came out 30 ps later at the port
budgets' reference pin, and sign-off read +48.3 ps of setup against +67.1 ps,
with more hold buffers on the antenna chain, while every path into station 2
meets setup by +435 ps or more with the long hop. The return still takes
``CREDIT_RETURN_CYCLES`` = 3 cycles, and each station is timed by the
derivative's flat job.

Spare cells
~~~~~~~~~~~

The lane and the top carry groups of spare cells for a metal-only change after
tape-out. Every cell of a group has all its inputs on the group's tie-low
cell (``TIELOx1``), the flip-flops' clock and data included, so no spare cell
switches, and every output is open. A spare flip-flop is an unscanned
``DFFHQNx1`` and is never on a chain. Spares are named ``spare_gNN_``, are
placed after global placement and marked do-not-touch, and are counted in
utilization.

.. list-table::
   :header-rows: 1

   * - level
     - group
     - groups
     - spare cells
     - spacing
   * - lane
     - 2 inverters, 2 buffers, NAND2, NOR2, AOI21, OAI21, 2 flip-flops
     - 30
     - 300 and 30 tie cells (1% of the lane)
     - a grid of about 20 um
   * - top
     - inverter, buffer, NAND2, NOR2, AOI21, OAI21, flip-flop
     - 32
     - 224 and 32 tie cells
     - about 40 um along the columns and channels

A group that would fall on an SRAM moves beside it. The top's logic lies in
8 um strips, so its groups are smaller and further apart.

Scan
~~~~

The scan target is every functional flip-flop. The lane's 6,431 scan
flip-flops are stitched by location in eight chains of 803 or 804, as in
1.0. The top's 2,981 are stitched after detailed placement, each column's
registers together: chains 0 and 1 run up the west column (331 each) and the
channels, and chains 2 to 7 (386 or 387 each) along the north channel's east
end, down the east column and back along the south channel. Every chain then
continues through the partitions as in 1.0.

Power
~~~~~

The lane draws 32.2 mW at the workload against 30.0 mW in 1.1 (sign-off run
38), with 0.83% of drop against its 1.0% share. The top's grid is that of
1.0, with M8 and M9 straps of 2 um at a 10.8 um pitch. Its bumps stand on
every fourth M9 strap of each rail, 43.2 um apart across as in 1.0, and 40 um
apart up in place of 50 um, in eight rows at y = 18.1 to 298.1 um. At about
170 mW over the larger die the 1.0 pitch would have given a drop near 1.9% of
the 2.0% share, and the closer rows cut the area that each bump feeds by a
fifth. Sign-off run 50 measured 155.0 mW in all and a drop of 1.76% on VDD
(at the projection partition).

Outline freeze
~~~~~~~~~~~~~~

The derivative's outlines are frozen at commit 362b67b, as the whole sign-off
runs 38 and 40 measured them, and run 41 kept them: the lane 102.06 x
119.61 um (12,207.4 um2) and
the die 228.042 x 316.17 um (72,100.04 um2). From then on a change to the
derivative's RTL needs a reason from a report, a review or a failing test.

Sign-off's placement check measures the die at 72,100.04 um2, the product of
the two sides. The Floorplan table once gave 72,099.1 um2, a slip in the
product, not another outline. The locked goal bounds the die at 72,100.1
um2, the frozen area rounded up to one decimal as at every other level, so
the frozen outline meets it.

Release 2.1: pulse select per antenna
-------------------------------------

The two antennas of a lane feed subarrays whose transmit filters differ, so
release 2.1 lets each antenna of a lane play its own cancellation pulse.
Release 2.0 is taped out, and the change is made in metal alone on its routed
lane, from the spare cells that 2.0 carries.

Registers
~~~~~~~~~

Lane register 4 holds the pulse select of antenna 2k+1. Register 2 keeps its
address and now sets the select of both antennas of the lane.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - data
     - reset
   * - 2
     - pulse select of antennas 2k and 2k+1
     - [2:0]
     - 0
   * - 4
     - pulse select of antenna 2k+1
     - [2:0]
     - 0

Lane writes come one a slot in packet order, so two select writes never meet
in one cycle, and the later word wins: a write to register 4 after one to
register 2 leaves the two antennas on different pulses, and a write to
register 2 after one to register 4 sets both again. A write to a lane register
address above 4 is ignored (above 3 in releases 1.1 and 2.0). A source that
writes only addresses 0 to 3 sees exactly the behaviour of 2.0. A source that
wrote address 4, which 2.0 ignores, does not: 2.0's case of ignored register
writes writes 3 there and expects pulse 1 on every antenna, and 2.1 plays
pulse 3 on antennas 2k+1.

Antenna 2k's generators take the select of antenna 2k when they are armed,
and antenna 2k+1's that of antenna 2k+1, so the arming copy of the select is
kept for each antenna. A select write takes effect for coefficients armed from
the next token on, as in 2.0: a write in slots up to 8w+27 counts for window
w's arming, and a write in the arming slot 8w+28 counts from window w+1's.
Reset clears both selects. Antennas on different pulses make the beam nulls
leak, and a pulse is rewritten as Pulse generators gives. Ports, the stream,
the latency, the throughput, the projection partition and the top's function
are those of 2.0.

The sources of 1.0, 1.1 and 2.0 are not changed. Release 2.1's RTL, model and
bench changes are patches applied after those of 2.0 to a copy, and its cases
are written by the patched model into a folder of their own. Every 2.0 case
that writes no lane register above address 3 is unchanged, and the case of
ignored register writes is generated again.

Lane ECO
~~~~~~~~

The ECO is a script on the routed 2.0 lane that connects spare cells and
rewires nets. No cell is added, removed, moved or resized, and the fill stays,
so the base layers are those of 2.0 and only metal and via layers change. It
uses 45 spare cells of 13 of the lane's 30 groups:

- six flip-flops, three for the select of antenna 2k+1 and three for its
  arming copy;
- for each flip-flop, a NAND for its hold term, a NAND for the scan input, a
  NAND that joins them and an AOI21 into D (24 gates);
- the register-4 decode and the write and hold enables of both registers,
  with reset folded into the select's enables (nine gates and two inverters);
- two buffers and two inverters that drive antenna 2k+1's 28 select loads
  in bank 1, with their polarity.

A spare flip-flop has only QN and no scan input, so each new flip-flop stores
the inverse of its next state and QN is the register's value. Its D is
~(write & data | hold & q | scan_en & scan_in). A spare OAI21 with A2 left on
its tie-low net, or an AOI21 with B left on it, serves as a NAND. The new
flip-flops are clocked by the ungated leaf of the lane's tree that clocks the
register they copy. The spare budget, the cells chosen and the routed figures
are in the run record (Runs, release 2.1 lane ECO).

Scan
~~~~

The scan target stays every functional flip-flop. Each new flip-flop enters
a chain through its own scan multiplexer of spare gates, and with
``scan_en`` high a new stage passes its scan input on without inversion,
where every other stage of the lane inverts. The three odd selects sit
between ``u_config.pulse_select[0]`` and ``[1]``, and the three arming copies
between ``u_canceller.u_queue.arm_select[0]`` and ``[1]``.
Both pairs of registers lie on chain 5, so that chain grows by six and the
others keep their 2.0 lengths. The lane's 6,437 scan flip-flops stand in
chains of 803, 804, 804, 804, 804, 810, 804 and 804, and the three arming
stages follow ``arm_select[0]`` at positions 157 to 159, the three select
stages ``pulse_select[0]`` at 645 to 647. At the top, chain 5 passes
through chain 5 of each lane, so it holds 4,327 flip-flops, 24 more than in
2.0, and the other chains keep their 2.0 lengths (integration notes,
Release 2.1).

The ECO writes a list of the spares that it used, with their roles. The
floorplan and scan check reads it: unused spares are judged as before, used
flip-flops count as functional flip-flops that must be on a chain behind the
scan input that the list gives, and the chain trace walks a scan multiplexer
from its scan input. The scan shift simulation expects no inversion at a new
stage.

Release 3.0: power recovery
---------------------------

Release 3.0 is release 2.1's function at lower power on the same workload,
respun from RTL. Every top and partition port carries in every cycle exactly
what it carries in 2.1, but for ``beam_ready`` in the cycle after ``rst_n`` is
sampled low, which is 0 from release 3.0 on (Reset). No port field is held
on empty slots: the
interface notes give every data field a value, so a held bus would change a
port. Lane register 4 is now in the RTL, each antenna has four generators, and
the lane carries its full complement of spare cells again. Clock, corners,
uncertainty, port budgets, latency, throughput, peak loop, layers, SLVT share,
IR shares, channels and 56% utilization are those of the requirements.

The sources of 1.0 to 2.1 are not changed. The 3.0 changes are two patches,
applied after the 2.1 patches to a copy. The power patch changes the RTL
alone. The reset patch changes the RTL, the model and its case generator, and
the bench's case folder, which holds 2.1's cases with ``reset_ports``
generated again.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off measures power at the typical corner on the workload (7,677 ns),
with the activity of a simulation without cell delays. In 2.1 the SRAMs
dominate. Their Liberty charges 1.345 pJ on every edge of each clock pin
whatever the enable, which is 2.690 mW for each clock pin on the ungated
``clk``, and sign-off adds a constant for each SRAM (1.2 mW in the lane,
2.0 mW in the projection partition).

.. list-table:: Release 2.1 by share (mW)
   :header-rows: 1

   * - level
     - total
     - SRAM clock pins
     - rest of the SRAMs
     - SRAM constants
     - cells
   * - lane (run 90)
     - 32.24
     - 13.45 (5 pins)
     - 0.57
     - 4.80
     - 13.42
   * - projection partition (run 86)
     - 23.77
     - 10.76 (4 pins)
     - 0.53
     - 8.00
     - 4.48
   * - top's own cells (run 91)
     - 2.30
     -
     -
     -
     - 2.30

The top's own cells are the top's figure (155.05 mW) less four lanes and the
projection partition at their own runs. The delay line's two ports each idle
three cycles in four, the pulse tables about 78% of the workload and the
projection SRAMs over 90% (the engine runs about 864 of 7,677 cycles). The
weight SRAM is read in every cycle of a slot that holds a sample. The run
record (Release 3.0 power recovery) gives the full breakdown by group, kind,
unit and SRAM pin.

SRAM clock gating
~~~~~~~~~~~~~~~~~

This change addresses the SRAM clock pins, the largest line of the breakdown.
Each SRAM clock pin, and each port of the delay line's two-port register file
apart, is gated inside its wrapper by the project's clock gate.

.. list-table::
   :header-rows: 1

   * - wrapper
     - SRAM pin
     - gate enable
   * - weight SRAM (``cfr_weight_ram``)
     - ``clk``
     - ``request_enable``
   * - pulse table (``cfr_pulse_ram``), one for each antenna
     - ``clk``
     - ``request_enable``
   * - delay line (``cfr_delay_ram``)
     - ``wclk``, ``rclk``
     - ``request_write``, ``request_read``
   * - matrix SRAM (``cfr_matrix_ram``), four in the projection partition
     - ``clk``
     - ``request_enable``

The enable is the wrapper's registered request, which is also the SRAM's chip
or port enable. The gate's enable therefore has a whole cycle, and the SRAM
sees an edge exactly in the cycles in which it reads or writes, so every read
and write is as in 2.1. As for every clock gate of the design, reset opens the
gate and ``scan_en`` is its test enable. The wrappers gain a ``scan_en``
input, passed down from the beamformer, delay line, canceller and projection
partition.

The gate takes the place in the SRAM's clock branch of the buffer that 1.0
hangs on the register tree for each SRAM clock pin. Synthesis keeps the
wrapper's one-drive gate, and placed near its enable it drove the SRAM's pin
with a slew of 400 ps and a clock 190 ps late. Before the tree is built the
gate's clock pin leaves the clock net, and after it the gate is made the
eight-drive one (``ICGx8DC``), moved beside the SRAM's clock pin and hung on
the register tree one level above the leaf buffer of the registers clocked
nearest to it, below no other gate. The gate is about 20 ps slower than the
buffer that it replaces, and the level up makes up for it.

.. list-table:: SRAM clock arrival at SS, routed layouts (ps)
   :header-rows: 1

   * - SRAM pin
     - 2.1
     - 3.0
   * - lane weight SRAM
     - 209.4
     - 206.8
   * - lane pulse tables
     - 208.7, 211.6
     - 201.9, 219.2
   * - lane delay line ``rclk``, ``wclk``
     - 209.3, 209.3
     - 216.2, 215.9
   * - projection matrix SRAMs 0 to 3
     - 261.5, 258.5, 266.4, 260.4
     - 256.0, 265.8, 256.7, 256.4

The saving rests on the kit's abstract SRAM model, which charges every clock
edge whatever the enable. It is an estimate: a compiled SRAM draws less while
deselected, so gating its clock would save less.

Generators
~~~~~~~~~~

The generators keep their zero operands. An idle generator's multiplier
operands are already zero, and the bank subtracts every generator's products
in every cycle without a mask, so a held mid-pulse operand would leave its
product in every later beat. Wherever results are summed without a mask, a
zero operand stays, and no generator operand is isolated.

Floorplan and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 places at 55.8% in the lane and in the projection partition,
within 56% +-1, so the 2.0 outlines are kept and 3.0 drops into 2.0's place
in the chip: the lane 102.06 x 119.61 um, the projection partition
212.112 x 61.29 um and the die 228.042 x 316.17 um, with the columns, the
channels, the stations, the top's regions and the bump array of 2.0.

The lane has 2.0's 30 groups of spare cells again (300 and 30 tie cells), and
the top its 32 groups of seven. The projection partition, respun with the
rest, now carries 12 groups of the lane's ten cells, about 35 um apart (120
and 12 tie cells).

Power
~~~~~

Release 3.0 meets every goal of the locked limits, on the workload at the
typical corner (sign-off runs 111, 112 and 113, with the reset mend). The top
counts each partition at its own run's power.

.. list-table:: Power in mW
   :header-rows: 1

   * - level
     - 2.1
     - 3.0
     - goal
   * - lane
     - 32.24
     - 24.02
     - 25.8
   * - projection partition
     - 23.77
     - 13.70
     - 16.6
   * - top, in all
     - 155.05
     - 112.13
     - 121.9
   * - top's own cells
     - 2.30
     - 2.35
     - 2.07

The top's own cells miss their target, since no change yet addresses them,
and stand in ``signoff/pending``. The lane's drop is 0.43% and the projection
partition's 0.33% of their 1.0% shares. The top keeps 2.0's grid and bump
array, which was sized for about 170 mW.

Outline freeze
~~~~~~~~~~~~~~

Release 3.0's outlines are frozen as the first full pass measured them at
the RTL of commit 752ec16: the lane 102.06 x 119.61 um (12,207.40 um2, run
94), the projection partition 212.112 x 61.29 um (13,000.34 um2, run 95) and
the die 228.042 x 316.17 um (72,100.04 um2, run 96). They are 2.0's. From
then on a change to the 3.0 RTL needs a reason from a report, a review or a
failing test. The reset mend (Reset) is such a change, and the top laid out
again with it keeps the die (run 113).
