Teruel-CFR verification plan
============================

The reference model (``model/``) is bit-exact and cycle-exact at the ports.
It follows the specification, including the front end's cycle model, and
writes every run's stimulus and expected output into ``tests/cases/``. The
top testbench (``tb/``) drives the stimulus into ``cfr_top``, compares every
antenna beat in order, and checks the cycle of every accepted input beat and
every output beat. The partitions are tested where they stand.

Case files
----------

Each run has a folder ``tests/cases/RUN/`` with these files, all read with
``$readmemh``, one record a line, most significant field first.

.. list-table::
   :header-rows: 1

   * - file
     - record
     - fields
   * - ``counts.hex``
     - 32 bits, four lines
     - beats, events, expected beats, cycles to run
   * - ``beats.hex``
     - 176 bits
     - offer cycle [175:144], flags [143:136] = {5'b0, last, first, config}, set [135:128], data [127:0]
   * - ``accepts.hex``
     - 32 bits
     - the cycle beat i is accepted, or ffffffff if it never is
   * - ``events.hex``
     - 64 bits
     - cycle [63:32], kind [31:24], value [23:0]
   * - ``expected.hex``
     - 296 bits
     - segment [295:288], cycle [287:256], ``ant_data`` [255:0]

Cycles count rising edges from time 0, so cycle 0 is the first clock period.
Every run starts with ``rst_n`` low in cycles 0 to 9. Beat i is offered, with
``beam_valid`` = 1 and its fields, from cycle max(offer cycle, cycle after beat
i-1 was accepted) until it is accepted. ``ant_ready`` starts at 1. Event kind
1 sets ``ant_ready`` to the value from its cycle on. Event kind 2 drives
``rst_n`` low for ``value`` cycles from its cycle. A segment is the output
between two resets. An expected beat's cycle is the cycle in which it leaves
on ``ant_valid`` and ``ant_ready``. The run ends after the cycles to run, and
every expected beat must have left by then. ``beam_ready`` and ``ant_valid``
are not judged in cycles 0 and 1, before the column reset registers have
acted. After that they must be known, and they must be 0 from the second
cycle after ``rst_n`` is first sampled low up to the first enabled cycle.

Runs
----

At most twelve runs. ``tb/run.sh`` runs them in the team's simulator, in
four states from unknown registers, side by side in about 9 seconds; with
``BENCH_SIMULATOR=verilator`` it builds them in Verilator (two states), in
which sign-off runs the bench, and both give the same verdicts and figures.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
     - covers
   * - ``workload``
     - configuration, then samples offered in every cycle with peaks on random antennas; prints ``FIGURE cycles_per_sample`` and ``FIGURE latency_cycles``
     - throughput, latency, power activity
   * - ``radio_rate``
     - samples at 245.76 MS/s, a 64-word packet between two samples, a stream that stops and resumes
     - R1
   * - ``set_change``
     - set changes with peaks within 32 samples before and after, peaks at two instants of one window; sets 5 and 13, whose matrix words differ only in address bit 3
     - R5, R8, R9
   * - ``matrix_rewrite``
     - a set's matrices rewritten right after its last window, and inside a window whose peak is before the write; W rows rewritten inside an even window with its own peak, then a peak in the next window
     - R7, second review case 3
   * - ``backpressure``
     - random source gaps and random ``ant_ready``
     - R1, second review case 2
   * - ``density``
     - ``PULSE_GENERATORS`` peak windows per 64 samples, then one more
     - R6, R11
   * - ``full_scale``
     - full-scale beams and saturating weights; a coefficient just above -32768 after saturation
     - saturation and rounding
   * - ``reset_traffic``
     - reset in mid-traffic, a beat offered in the first cycle after reset
     - R2, R3
   * - ``reset_packet``
     - reset in mid-packet and the rest of the cut packet, a packet cut by ``beam_first``; a second reset between two windows' records, then thresholds, a peak and a matrix write inside the first window after it
     - R4
   * - ``threshold_crest``
     - a threshold raised while a candidate waits, crests across window boundaries, a late start after configuration slots; each antenna's threshold apart, equal excesses on two antennas at two instants of one window
     - second review cases 1 and 4
   * - ``reset_ports``
     - the first beat held from the cycle ``rst_n`` rises, after the first reset and after a later one; beats offered in the cycle ``rst_n`` falls and the next, accepted and lost, with an antenna beat leaving in the second and ``ant_ready`` toggling until the first beat after the reset; a reset with the output held back, whose beat offered in the falling cycle finds the buffer full and is the first processed after it
     - R2, R3
   * - ``table_reset``
     - a pulse-table word rewritten in the last slot before a reset, then that pulse selected and played on every antenna after it
     - R4, pulse-table writes at a reset

The peak-loop monitor (``tb/cfr_peak_loop_monitor.sv``) is bound to the
partition ports and prints ``FIGURE peak_loop_cycles``. The project's own check
runs it with the bench and holds it to 72.

Release 1.1
~~~~~~~~~~~

The antenna bypass (specification, Release 1.1: antenna bypass) is verified
on the patched copy that ``make eco-source`` builds. The model, its tests, the
case generator and the bench are patches in ``eco/``. The patched generator
writes five new runs and reproduces the twelve runs of 1.0 byte for byte.

The bench keeps to twelve runs, so a run may name several cases, such as
``+test=density,bypass_traffic``. The bench plays them in turn, with ``rst_n``
low for 16 cycles between them, and each case starts from its own cycle 0, so
it is checked exactly as in a run of its own. The run's ``FIGURE`` lines are
those of its first case. A single case runs as in 1.0.

.. list-table::
   :header-rows: 1

   * - run
     - played after
     - what it drives
     - covers
   * - ``bypass_traffic``
     - ``density``
     - antenna 5 bypassed in traffic while it holds two active pulses and a pending one, its crests while bypassed, then the bit cleared; prints the null leak
     - B2, B3, B4, B5
   * - ``bypass_backpressure``
     - ``backpressure``
     - writes in slot 8w+9 at full rate and with that token withheld by credits, in the deciding slot and in slot 8w+7 with the deciding token withheld
     - B1
   * - ``bypass_slots``
     - ``matrix_rewrite``
     - the bit set and cleared in the deciding slot 8w+8 and in the arming slot 8w+28
     - B7
   * - ``bypass_registers``
     - ``set_change``
     - a write to one lane, then a broadcast write; writes to lane-register addresses 4 to 7 and 0x83, one of them the second word of a packet at address 3
     - B8, B9
   * - ``bypass_reset``
     - ``reset_traffic``
     - a reset with a bit set, then a header accepted in the first enabled cycle whose bypass data word follows in slot 2
     - B6, B10

B1 (the held copy), B3 (the nulls' leak), B6 (the first access after reset)
and B8 (writes above address 3) are the findings of the change's review. We
added B2 (one antenna bypassed in traffic), B4 (a bypassed antenna's output
equals its delayed input once its pulses end, which the model asserts), B5
(clearing the bit), B7 (writes in the deciding and arming slots), B9
(broadcast) and B10 (reset clears the bit).

The generator also runs each bypass case through the model with the rules
read wrongly: the held copy taken after the deciding slot's write, arming
that counts a write of its own slot, and the register read at record time,
5 to 40 cycles after the deciding token. Each summary says which windows and
how many antenna beats would differ. In ``bypass_backpressure`` a read at
record time would change windows 16 and 40 and 118 antenna beats, and would
treat windows 16 and 28 differently although their writes differ only in how
long credits withhold the token.

``make eco-model-check``, ``eco-cases-check`` and ``eco-bench`` run these
checks, and each has a bad input that must fail. The 1.0 model fails three of
the new model tests, a changed digit in one expected beat fails the case
check, and the 1.0 RTL fails exactly the five runs that play a bypass case.

The nulls' leak is measured in ``bypass_traffic`` while antenna 5 passes its
input (antenna beats 347 to 594). For each antenna beat the correction
d = x - y of the eight antennas, delayed input less output, is split by
I - W·P, with set 5's matrices as the case writes them, into its part in the
beams' space and the rest. The leak is the rest's power relative to the power
of d.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - over
   * - ``null_leak_db``
     - -12.75 dB
     - the 248 beats' power together
   * - ``null_leak_worst_db``
     - -4.78 dB
     - the worst beat with a correction power of 4096 or more
   * - ``null_leak_clear_db``
     - -62.94 dB
     - beats 0 to 318, before the bit is set (rounding alone)

Per projection, the seven armed coefficients with antenna 5's dropped leak
-4.81 dB at worst and -8.24 dB on average (mean of the power ratios) over
the seven projections. The model computes the same beat figures, and the
summary of ``bypass_traffic`` gives both.

Sign-off's draws on the patched RTL with the twelve runs of release 1.1
(``signoff run signoff/cfr_lane_1_1.toml --only design,bench,coverage,mutants``
and the same for ``cfr_top_1_1``) give these figures.

.. list-table::
   :header-rows: 1

   * - level
     - all modules, of 30
     - control logic, of 20
     - lines
     - branches
   * - lane
     - 27
     - 18
     - 434 of 434
     - 125 of 125
   * - top
     - 27
     - 17
     - 744 of 746
     - 230 of 231

No drawn mutant lies in the bypass logic, and the survivors are those of
release 1.0 with the same numbers: 11, 17, 23, 99 and 105 in the lane, and
4, 6, 8, 96, 98 and 100 at the top, as discussed below. The top's two
uncovered lines set the projection's wait flag, which only the partition's
own ports reach (``make projection-wait-check``).

The bypass logic therefore has hand-made mutants of its own
(``eco/bypass_mutants.py``, ``make eco-mutants``): one for each of its
decisions, each in a copy of the patched sources under the 1.1 bench. A
mutant counts as killed only where the bench builds and at least one run
fails; an edit that does not match its source once, or a bench that does not
build, fails the check. All eleven are killed, in the team's simulator as
tabled and in Verilator (``BENCH_SIMULATOR=verilator make eco-mutants``),
where the two reset mutants fall to ``bypass_reset`` alone:

.. list-table::
   :header-rows: 1

   * - mutant
     - what it breaks
     - runs that kill it
   * - ``copy_every_token``
     - held copy taken with every token
     - ``bypass_slots``, ``bypass_backpressure``
   * - ``copy_slot_one``
     - held copy taken with the next token
     - ``bypass_slots``, ``bypass_backpressure``
   * - ``live_register``
     - records read the register, not the held copy
     - ``bypass_slots``, ``bypass_backpressure``
   * - ``arm_held_copy``
     - arming reads the held copy
     - ``bypass_traffic``
   * - ``no_record_mask``
     - a bypassed antenna still reports peaks
     - all five bypass runs
   * - ``record_mask_other``
     - the lane's other antenna is masked
     - all five bypass runs
   * - ``no_arm_mask``
     - a bypassed antenna still arms coefficients
     - all five bypass runs
   * - ``bypass_no_reset``
     - reset leaves the bypass register
     - all twelve (unknown bits from the start); in Verilator
       ``bypass_reset``
   * - ``copy_no_reset``
     - reset leaves the held copy
     - all twelve, by the bench's held-copy check only; in Verilator
       ``bypass_reset``
   * - ``address_low_bits``
     - a write to address 7 reaches the register
     - ``bypass_registers``
   * - ``bits_swapped``
     - data bit 0 bypasses antenna 2k+1
     - all five bypass runs

The reset of the held copy cannot be seen at the ports, because the lane
takes the copy again with token 8 before it sends the first records after a
reset. The 1.1 bench therefore reads each lane's held copy and fails if it
is not 0 in the cycle after one in reset. That check names registers of the
RTL, so it is compiled only with the RTL's own checks (``CFR_CHECKS``, see
Assertions): our bench runs have it, and sign-off's bench, gate simulation
and drawn mutants do not. Its bad input, ``make eco-mutants-bad-input``,
adds an edit that changes nothing (the held copy's reset value written as
``2'b00``); that mutant survives and the check fails, as it must.

Assertions
----------

The RTL's invariants (table-port conflicts, queue overflows, token spacing,
one record path for two lanes) are immediate assertions that are compiled
only where ``CFR_CHECKS`` is defined. ``tb/run.sh`` defines it, so every run
of ours checks them from the bench's known start. Sign-off's gate simulation
starts the other levels' RTL from random state, in which the invariants are
broken for the few cycles before the partitions' pipelined reset arrives, so
it runs without them.

Surviving mutants
-----------------

The top's draw, run again by sign-off on its mutants alone at the RTL with
the reset registered in each column and with the twelve runs (``signoff run
signoff/cfr_top.toml --only mutants``, seeded as in run 12), catches 27 of
30 mutants over all modules and 17 of 20 in control logic, above the bars.
It leaves the six survivors of run 12. No stream at the top's ports reaches
any of them, so none was answered with a run. One is proved equivalent by
the equivalence checker, and five are reasoned equivalent from the RTL:

- An idle generator's coefficient of 256 instead of 0 (mutant 4, in lane 1)
  is only ever multiplied by a zero sample, as for the lane's mutant 23
  below. Proved.
- A coefficient-queue entry that is not retired when armed (mutant 6, in
  lane 0) is retired by the next arming, before its position is written
  again. Its proof had no answer (below).
- Lane 2's window count one ahead after reset (mutant 8) is never read,
  because the projection partition takes the window tag of lane 0 alone.
- Lane 0's arming window loaded between tokens (mutant 96) holds the value
  of the last token when the arming token reads it, because the slot number
  changes only with a token and tokens are never in consecutive cycles. Its
  proof had no answer (below).
- A generator's first-cycle flag set by reset (mutant 98, in lane 1) makes
  products that no valid delayed sample takes, as the delay line holds none
  for 61 slots after reset.
- Lane 3's previous power loaded in every cycle (mutant 100) differs only at
  slot 0 after reset, which can never be a candidate.

The partitions' draws were answered with new situations in five runs
(set_change, matrix_rewrite, full_scale, reset_packet and threshold_crest),
each with its own assertion in the case generator. Their first draws had
caught 24 and 23 of 30. In the whole sign-off runs 9, 11 and 12 the draws
caught:

.. list-table::
   :header-rows: 1

   * - level
     - all modules, of 30
     - control logic, of 20
     - bars
   * - lane (run 9)
     - 26
     - 18
     - 26 and 14
   * - projection partition (run 11)
     - 29
     - 19
     - 26 and 14
   * - top (run 12)
     - 27
     - 17
     - 26 and 14
   * - lane (run 17)
     - 27
     - 18
     - 26 and 14
   * - projection partition (run 18)
     - 29
     - 19
     - 26 and 14
   * - top (run 19)
     - 27
     - 17
     - 26 and 14

Runs 17, 18 and 19 are the whole runs of ``make signoff`` from a clean
checkout of commit 778dbb4, with the twelve bench runs and the reset
registered in each column. They leave the survivors discussed below.

The lane's draw, run again by sign-off on its mutants alone with the twelve
runs (``signoff run signoff/cfr_lane.toml --only mutants``, seeded as in run
9), catches 27 of 30 and 18 of 20. The run ``table_reset`` catches the pulse
table's always-pending write (mutant 8). That mutant stores a pulse-table
word whose token was the last before a reset, which the specification
(Reset) defines as lost, so antenna beats of lane 0 differ after the reset.
The five other survivors of run 9 are left. No stream at the top's ports
reaches them. Two are proved equivalent by the equivalence checker, and
three are reasoned equivalent from the RTL:

- The threshold's reset value (mutant 11) is never used. The detector
  compares the power with the threshold's square, whose reset value 65535²
  no power reaches (at most 2·32768²), and a write sets the threshold and
  its square in the same cycle.
- With the beam-out clock gate held open by reset (mutant 17), lane 0's
  beam-out fields follow its port registers in every cycle. They differ only
  from the end of reset to the first token, and lane 1 loads them only with
  a token or in its own reset, which ends in the same cycle.
- Lane 1 takes the beam-out configuration flag (mutant 99, reset to 1) only
  with a token, and lane 0 loads the flag at the same edge as the token.
- The strobe delay without reset (mutant 105) is cleared within two cycles
  of reset, because the lane holds its token register at 0 in reset, which
  lasts at least five cycles. Proved.
- An idle generator's coefficient of 2 instead of 0 (mutant 23) meets only
  a zero sample. The sample register holds a fetched word only in the two
  cycles after a step with a hit, and steps are at least four cycles apart.
  Proved.

The reasons for mutants 11, 17 and 99 and for the top's unproved survivors
come from reading the RTL and are not proofs, so these stay weaknesses of
the bench.

Proofs of surviving mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tools/mutant_proof.sh`` runs the jobs listed in ``tests/mutants/proofs.txt``.
Each job compares the original RTL (the reference) with the mutated RTL
synthesized with every register kept, both inside a context module that
holds the inputs to the top's timing, from eight cycles of reset. The
mutation is a patch of the RTL. The contexts assume only this:

- ``generator_context``: one pulse generator behind the lane's reset
  register, with a step let through only three idle cycles after the one
  before, since tokens are at least four cycles apart. All other inputs are
  free.
- ``delay_context``: the delay line behind the top's own reset pipeline
  (``cfr_reset_pipe``) and the lane's reset and token registers, so that the
  lane's reset lasts at least five cycles. Tokens and data are free.

Both contexts fail on a bad input, also listed: with steps allowed in every
cycle, the checker finds a difference at the generator's products, and with
the lane's reset taken straight from ``rst_n``, one at ``delayed_strobe``
(exit 1 both). These five jobs took 14 minutes together and the three that
fail below may take 20 minutes each, so CI does not run them. The run of
``tools/mutant_proof.sh lane_23 lane_23_bad lane_105 lane_105_bad top_4``
at the RTL of commit 852cc87 gave:

.. code-block:: none

   lane_23       432 s  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
                        replace, with registers free (not paired one to one), assuming the run starts from a
                        reset, 8 ticks of clk: rst_n=0; the golden powers up in whatever state serves; ...
   lane_23_bad     5 s  Found difference for PO: product_high[1]; Verdict: NOT-EQUIVALENT (exit 1)
   lane_105        4 s  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
                        replace, with registers free (not paired one to one), assuming inputs held at
                        constants: scan_en=0; the run starts from a reset, 8 ticks of clk: rst_n=0; ...
   lane_105_bad    1 s  Found difference for PO: delayed_strobe; Verdict: NOT-EQUIVALENT (exit 1)
   top_4         366 s  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
                        replace, with registers free (not paired one to one), assuming the run starts from a
                        reset, 8 ticks of clk: rst_n=0; the golden powers up in whatever state serves; ...

The coefficient queue's two survivors (``top_6`` and ``top_96``, in a
context with the lane's slot count and tokens at least four cycles apart)
are listed too, and fail. So does the lane's threshold mutant (``lane_11``,
in a context of the lane registers and the peak detector). Run by hand with
a budget of 900 s before they were listed, the checker found no relation
between the registers for any of the three (exit 2, after 614, 659 and 839
s). The whole lane, compared in mode reset for mutant 11, had no answer
after 1,127 s either. The four jobs that stay listed (``top_6``,
``top_96``, ``lane_11``, ``projection_22``) were also run with the stages
of a synthesis of the original RTL as hints beside the mutant's, which
settled the release 1.1 lane's proof (``runs/eco_1_1.rst``). All four again found no
relation between the registers (exit 2, after 759, 881, 1,086 and 1,078
s), so that change was not kept: these mutants change state that the
outputs never show, and the search needs an invariant, not names.

The projection partition's survivors in run 11 are the window-full flag
with antenna 1's collected bit stuck at 1, and the matrix queue's distance
test stuck at 0. No stream at the top's ports reaches either of them, so the
top's bench cannot catch them. Only the partition's own ports reach them.
Sign-off's draw, run again on the projection's mutants alone with the twelve
runs (``signoff run signoff/cfr_projection.toml --only mutants``), still
catches 29 of 30 and 19 of 20 and leaves these two.

- The window-full mutant differs only when every record of a window but
  antenna 1's has arrived. Lanes 0 and 2 take every token in the same cycle,
  so antennas 1 and 5 always arrive together. If lane 0's second record comes
  after those of lanes 1 and 3, the mutant gathers the window one cycle early.
- The distance-test mutant never makes a projection wait for a queued write
  of an earlier window. The specification (Projection partition, Matrix
  writes) derives why the top never leaves such a write in the queue when a
  projection is requested, and which streams at the partition's ports do. If
  a write of window 0 arrives with window 1's last record, the original
  waits one cycle and projects with the new word, while the mutant starts at
  once with the old one and sends other coefficients one cycle early.

We saw both differences in a simulation of the partition alone, driven
through its ports. A monitor bound into the partition counted no cycle in
which either mutant would act, over the twelve bench runs and eight random
runs of 200,000 cycles at the top (dense matrix packets, peaks in most
windows, random ``ant_ready`` and five resets each, 19,581 projections), in
which the queue held at most 20 writes.

Each mutant has its own proof. The distance-test proof compares the
original RTL (the reference) with the mutated RTL synthesized with every
register kept, both inside a wrapper that drives the partition's inputs as
the top does, from eight cycles of reset with ``scan_en`` at 0. The wrapper
assumes only this: tokens at least four cycles apart, any of which carries
a matrix write tagged with its slot's window, and window w's records at the
partition's pins 30 to 33 cycles after token 8w+8 reached lane 0, lanes 1
and 3 two cycles behind lanes 0 and 2, the delay measured in the run
``workload``. The records' hit, index, set, excess and e are free. The proof
did not finish:

.. code-block:: none

   diagnosis: no trace: no run was found that reaches a case in which the designs part
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1415 s;
   no-proof no relation between the registers was found

A second run of that job, with the registers that no reset sets chosen after
the reset and a budget of 2700 s, ended the same way at 2536 s. A model
checker's PDR engine, given the same wrapper with the wait as a
property to hold, had no answer after 75 minutes either, while it proved
antennas 1 and 5 collected together in seconds, with lane 2's records in
the cycles of lane 0's. With a matrix write allowed in every cycle, the
checker finds a difference in the distance-test wrapper at a matrix SRAM's
write enable (exit 1). The partition simulation, the random runs, the
distance-test wrapper and its jobs are kept outside the repository, so CI
reruns none of them.

The window-full proof is run by ``tools/mutant_proof.sh`` as the jobs
``projection_22`` and ``projection_22_bad``, in the context
``gather_context``. The context holds lane 2's record valid and antenna
equal to lane 0's, with ``scan_en`` at 0. All other record fields, lanes 1
and 3, and the matrix writes are free. Its bad input takes lane 2's valid
and antenna from ports of their own. Runs of ``tools/mutant_proof.sh
projection_22 projection_22_bad`` at the RTL of commit 778dbb4 gave:

.. code-block:: none

   projection_22     1087 s  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up
                             its share at 1085 s; no-proof no relation between the registers was found; the reset
                             leaves registers unset, so it may hold with unset_registers: chosen_after_reset
   projection_22_bad   66 s  Found difference for PO: u_projection.g_ram[0].u_ram.u_ram.ce_in (index 0);
                             Verdict: NOT-EQUIVALENT (exit 1)

The bad input fails as it should, but the proof found no answer within its
1200 s budget, so ``projection_22`` is listed as a miss. A trial of the
same job with the mutant built for area (no clock in its constraints) ended
the same way at 1,088 s. An earlier run outside the repository had found the mutant
equivalent in 43 s, on a mutant netlist built for area from the RVT cells
alone with 5,215 registers, where the runner keeps all 5,598:

.. code-block:: none

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
   (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset, 8 ticks
   of clk: rst_n=0; the golden powers up in whatever state serves; ... boxes, compared at their pins alone: 4

That run cannot be repeated from the repository, so the window-full mutant
stays a weakness of the bench, reasoned equivalent above but not proved by
the project's own jobs. The jobs take about 20 minutes, so CI does not run
them.

Mutant 102, the distance test stuck at 0, is now killed by a testbench of the
partition alone (``tb/cfr_projection_wait_tb.sv``), which CI runs with
``make projection-wait-check``. It drives two streams at the partition's
ports. A write of window 0 arrives with window 1's last record, and sixteen
writes of window 3 arrive one a cycle, with window 4's records 32 cycles
after window 3's, so that three are still queued at window 4's request. The
waits (1 and 3 cycles) and the coefficients are computed with the reference
model's projection by ``tests/cases/projection_wait.py``. The original RTL
waits exactly that long, starts in the cycle after the last older write
leaves and sends the expected coefficients, with the last one 29 cycles after
the last record when it does not wait. ``make projection-wait-bad-input``
runs the same testbench on a copy of the RTL with the mutation applied. It
starts both projections at once and fails 36 checks, all 16 coefficients of
the two windows among them. Sign-off's draw runs only the top's bench, so it
still counts mutant 102 as a survivor. The window-full mutant is not driven
by this testbench. The figures are from both targets on the RTL of 852cc87.

Derivative G4
-------------

The derivative's bench is release 1.1's with its case folder moved to
``tests/cases/g4``, where the patched model at four generators writes every
1.x run again (``make g4-cases``). Its twelve entries pass, and on the 1.x
cases exactly the ten entries whose cases drop a coefficient for want of a
generator fail (``make g4-bench-bad-input``). The ``density`` run plays four
peak windows per 64 samples with no drop and five with exactly one drop on
each antenna (``runs/g4_bench.rst``).

Sign-off runs 38 and 41 drew their mutants on the derivative's RTL (run 40
read the same figures).

.. list-table::
   :header-rows: 1

   * - level
     - caught, all
     - caught, control
     - survivors
     - lines, branches covered
   * - lane (run 38)
     - 27 of 30
     - 18 of 20
     - 11, 17, 29, 99, 105
     - 434 of 434, 125 of 125
   * - top (run 41)
     - 28 of 30
     - 17 of 20
     - 6, 8, 96, 100, 102
     - 744 of 746, 230 of 231

Seven drawn mutants fell in generators 2 and 3, the logic that the
derivative adds (lane 3, 24, 27, 94 and 107, top 4 and 98), and the bench
caught all seven, so no survivor lies in the new logic. The derivative does
not change the pulse generator. Lane mutant 29 sets a generator's
coefficient operand to 2 in place of 0 in a step with no hit, as the lane's
mutant 23 of release 1.x does. Top mutant 102 sets a generator's
first-cycle flag at reset, the case that the 1.x draw gave as mutant 98.
The other survivors are those of release 1.x, with the reasons given above.

Both mutants have jobs in ``tools/mutant_proof.sh`` that read the copy made
by ``make g4-source``, and ``make g4-mutant-proofs`` runs them. Mutant 29 is
proved in ``generator_context``, as mutant 23 was. Mutant 102 needs a
context of its own, because the mutated generator shows products in the
first cycles after every reset:

- ``product_context``: the generator and step spacing of
  ``generator_context``, with the first step no earlier than three cycles
  after reset. The products are outputs only in the cycles in which a valid
  sample takes them, three cycles after the step for the I part and four for
  the Q part. In the lane the reset token and strobe registers keep the
  first step at least five cycles after reset.

Its bad input lets the first step come in the first cycle after reset. The
run of ``make g4-mutant-proofs`` at the RTL of commit b2f978e took 23
minutes.

.. list-table::
   :header-rows: 1

   * - job
     - time
     - result
   * - ``g4_lane_29``
     - 360 s
     - equivalent (exit 0), from eight cycles of reset
   * - ``g4_lane_29_bad``
     - 5 s
     - different at ``product_high[1]`` (exit 1)
   * - ``g4_top_102``
     - 1,024 s
     - no answer (exit 2), 338 compare points undecided when the budget ran
       out
   * - ``g4_top_102_bad``
     - 4 s
     - different at ``taken_high[11]`` (exit 1)

An earlier run of the same jobs took 147 s for ``g4_lane_29`` and ended
``g4_top_102`` the same way after 970 s. Two trials of the mutant 102 job by
hand, one with the registers that no reset sets chosen after the reset and
one in mode reset, had no answer either (exit 2, after 758 and 977 s). The
mutated flag and multiplier registers differ from the golden's in the first
cycles after each reset, and the coefficient register until the first
step, so the search would need an invariant over those cycles. ``g4_top_102``
stays listed as a failing job.

Mutant 102 is killed instead by a testbench of one generator
(``tests/mutants/generator_reset_tb.sv``), which CI runs on the copy with
``make g4-generator-reset-check``. A table model returns every requested
word three cycles after the request. The testbench arms one pulse and takes
six steps with a hit, four cycles apart, checking every product against the
coefficient and the table word. It then resets the generator in the cycle
after a seventh step, and the products must be zero from the fourth cycle
of the reset through twelve more steps without a pulse. The original RTL
passes all 82 checked cycles. ``make g4-generator-reset-bad-input`` runs the
same testbench on the copy with the mutation, which fails six checks, three
in the reset and three after it. Sign-off's draw runs only the top's bench,
so it still counts mutant 102 as a survivor. The generator is release 1.x's,
and the testbench fails in the same way on the 1.x RTL with its mutant 98.

Release 2.1
-----------

The pulse select per antenna (specification, Release 2.1: pulse select per
antenna) is verified by the 2.0 bench with its case folder moved to
``tests/cases/pulse_select``, where the model with the 2.1 patch writes every
run (``make pulse-select-cases``). The sixteen 2.0 runs that write no lane
register above address 3 come out file for file as in ``tests/cases/g4``,
and ``make pulse-select-cases-check`` holds them to that. ``bypass_registers``
writes 3 to lane register 4, so its 2.1 run is generated again, writes pulse
3 and expects it on antennas 2k+1. The 2.1 bench must fail the 2.0 copy of
that run on odd antennas alone (``make pulse-select-bench-bad-input``).

The bench keeps to twelve entries, so the four new runs join entries of 2.0.

.. list-table::
   :header-rows: 1

   * - run
     - entry
     - what it covers
   * - ``select_traffic``
     - ``radio_rate,select_traffic``
     - register 4 written while both antennas play, bit-exact on all eight
       antennas; register 2 after register 4 setting both again; one packet
       writing registers 2, 3 and 4; register 4 followed by register 2
   * - ``select_registers``
     - ``set_change,bypass_registers,select_registers``
     - a broadcast write of register 4 and a lane write; writes to
       addresses 5 to 7, 12 and 0x84 ignored; weight and pulse-table words at
       addresses 2 to 4, which set no select
   * - ``select_arming``
     - ``matrix_rewrite,bypass_slots,select_arming``
     - register 4 in the arming slot 8w+28 and in slot 8w+27, register 2 in
       an arming slot
   * - ``select_reset``
     - ``reset_traffic,bypass_reset,select_reset``
     - a reset while 16 pulses play, after which both selects read 0; a
       header in the first cycle after reset with its register-4 word in the
       next slot

The generator also runs each new case through the model with the rules
changed (one select for the lane as in 2.0, register 2 setting one antenna,
an arming that counts its own slot's write, a reset that keeps the odd
select) and requires each to change the output.

Sign-off's draw on the patched lane (run 75) caught 27 of 30 mutants and 18
of 20 in control logic, and the bench covered 100% of lines and branches.
The survivors are lane 11, 17, 29, 99 and 105, those of 2.0, in logic that
2.0 already had. No drawn mutant fell in the new logic, so each of its
decisions is broken by hand (``pulse_select/select_mutants.py``, ``make
pulse-select-mutants``), and the 2.1 bench kills all eleven. The bad input
adds an edit that changes nothing, which survives, so the script fails.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it breaks
     - killed by
   * - ``odd_address_low_bits``
     - register 4 decoded on address bits [2:0] only
     - ``select_registers``
   * - ``odd_address_five``
     - register 4 decoded at address 5
     - the four new runs
   * - ``odd_enable_no_register_two``
     - register 2 no longer sets antenna 2k+1
     - every entry
   * - ``odd_enable_no_register_four``
     - register 4 ignored, as in 2.0
     - the four new runs
   * - ``odd_enable_any_target``
     - weight and pulse-table words at addresses 2 and 4 set the select
     - ``select_registers``
   * - ``odd_data_bits``
     - two data bits swapped
     - nearly every entry
   * - ``odd_select_no_reset``
     - reset leaves the odd select
     - ``select_reset``
   * - ``arm_odd_from_even``
     - the arming copy takes the even select
     - the four new runs
   * - ``arm_odd_live``
     - antenna 2k+1's generators read the register, not the copy taken at
       arming
     - ``select_arming``
   * - ``odd_bank_even_select``
     - antenna 2k+1's generators take antenna 2k's select
     - the four new runs
   * - ``banks_swapped``
     - each antenna takes the other's select
     - the four new runs

Four mutants are killed by one run each, which is a weakness of the draw on
the new logic (Open items). The lane's gate simulation in sign-off runs the
same bench on the routed 2.1 netlist.

Release 3.0
-----------

Release 3.0 (specification, Release 3.0: power recovery) keeps 2.1's function
at every port in every cycle but one. In the cycle after ``rst_n`` is sampled
low, ``beam_ready`` is 0, where 2.1 accepts a beat and loses it
(specification, Reset). The 3.0 model has the same change, and the 3.0 cases
in ``tests/cases/power_recovery`` are written by its generator. ``make
power-cases-check`` holds them to it and holds every run but
``reset_ports`` to 2.1's, file for file. The 3.0 ``reset_ports`` offers a
register packet's header from the cycle after ``rst_n`` is sampled low and
expects it in the first enabled cycle after the reset, so the 2.1 design
fails it.

The 3.0 design descriptions carry 2.1's bench section (top, files, data,
plusargs, seconds), and ``make power-bench-section`` compares them with
2.1's, with the copies' prefixes made equal. The bench files must equal
2.1's but for the case folder, which must be ``tests/cases/power_recovery``.
The RTL files that the lane's and the projection partition's bench sections
name are the 3.0 copy's. Its bad inputs drop a plusarg, change the seconds
and ask for 2.1's case folder.

The reset-port bench (``tb/cfr_reset_ports_tb.sv``, ``make
power-reset-ports``) offers a beat in every cycle and drops ``rst_n`` for one
cycle, twenty times. Each reset falls in a cycle in which a beat is accepted
and the input buffer keeps room after it, so that without the reset
``beam_ready`` would stay 1. The bench checks that ``beam_ready`` is 0 from
the next cycle to r+8, so that no beat is accepted there, that ``ant_valid``
is 0 from f+2 to r+8, and that ``beam_ready`` is 1 again in r+9. On the 2.1
top it fails in cycle f+1 of every reset.

.. list-table::
   :header-rows: 1

   * - check
     - what it covers
     - bad input
   * - ``make power-bench``
     - the 2.1 bench's twelve entries on the 3.0 RTL and cases
     - the pulse table's SRAM gate tied low, which fails all twelve
   * - ``make power-cases-check``
     - every 3.0 case against its generator, and all but ``reset_ports``
       against 2.1's
     - one accept cycle of ``reset_ports`` moved
   * - ``make power-model-check``
     - the model's own tests, the reset timing among them
     - the copy's tests on the 2.0 model and on the 2.1 model, which fails
       the reset timing alone
   * - ``make power-reset-ports``
     - ``beam_ready`` 0 from the cycle after ``rst_n`` is sampled low, over
       twenty one-cycle resets with room in the input buffer
     - the 2.1 top
   * - sign-off ``bench`` and ``gatesim``
     - the same entries on the 3.0 netlists of each level
     - sign-off's own
   * - ``make power-sram-gate-check``
     - the four SRAM wrappers under random requests, idle runs and a reset:
       every read against a scoreboard, and every clock edge at the macro in
       a cycle of a registered request or reset, and none in another
     - the pulse table's gate stuck open (a fault that no port shows), the
       delay line's read gate stuck closed
   * - ``make power-generator-reset-check``
     - the generators' products clear from the fourth cycle of a reset, so
       their zero operands stay (design review G1)
     - the top's mutant 102
   * - ``make power-peak-loop``
     - the peak loop on the 3.0 cases, at most 72 cycles
     - release 1.0's known bad log
   * - ``make power-own-share``
     - the top's power less its partitions', at most 2.07 mW, or listed in
       ``signoff/pending`` while it misses
     - made-up reports, and release 2.1's runs at 2.30 mW

A gate stuck open changes no output, so the locked bench can't kill it, and
sign-off's proof answers such a fault where its draw takes it. The gates' own
bench counts the macro's clock edges, so it kills that fault without a
change to the design or the locked bench. The layout checks of 3.0 (floorplan
and scan, scan shift through every chain, four-state reset, SLVT share,
channels, and the top's drop with the larger partition's within 3%) run on
all three levels, the projection partition included, each with its bad
inputs (``make power-layout-checks``). The SLVT share is read from the final
layouts that the sign-off configurations name, after the tree, the repairs
and the ECOs, in every release (``make slvt-check``, ``make g4-slvt-check``
and ``make power-slvt-check``).
