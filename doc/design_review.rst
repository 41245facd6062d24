Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each fault below comes with the concrete case that
shows it. Rows R1 to R11 came from the first round and were fixed in the plan
before the specification was written. Rows S1 to S4 came from a second
reading of the plan and were settled in the specification before the RTL.
The run names refer to the testbench runs of the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The pipeline advanced only on accepted samples, so a 64-word packet
       between two samples held 60 samples for 256 more cycles, and the last
       samples of a burst never left.
     - serious
     - Slot tokens every four cycles carry a sample, a word or nothing and are
       withheld only for backpressure. Valid flags in the delay line. Latency
       is fixed in cycles.
     - ``radio_rate``, ``backpressure``: every beat leaves at its predicted
       cycle, ``latency_cycles`` at most 400
   * - R2
     - Registers behind per-sample clock gates never saw the synchronous
       reset, so window and generator state stayed unknown after reset.
     - serious
     - Every clock-gate wrapper's enable includes the partition's reset.
     - ``reset_traffic``; four-state reset simulation
   * - R3
     - The delay line is not reset, so the first D beats after power-up or a
       reset were unwritten words or stale samples.
     - serious
     - Valid flags reset to 0. Samples accepted before a reset are lost.
     - ``reset_traffic``: beat count and first beats after reset, a beat
       offered in the first cycle after reset
   * - R4
     - A packet cut by reset resumed as a header, and its later words were
       written into a matrix set in use.
     - serious
     - Input ``beam_first``. After reset, words are dropped until a header,
       and a header inside a packet starts a new one.
     - ``reset_packet``
   * - R5
     - A pulse of one set was added to samples of the next set after a set
       change, filling the new set's nulls.
     - serious
     - The delay line keeps each sample's set, and a generator adds only to
       samples of its own set.
     - ``set_change``
   * - R6
     - A generator was held from arming to its last sample, so one peak in
       five was dropped at the rated density.
     - serious
     - A pending pulse per generator. The rating counts windows with a peak
       on any antenna.
     - ``density``: no drop at the rated density, exactly one above it
   * - R7
     - A set rewritten right after its last window was projected with a mix
       of old and new matrices.
     - serious
     - Window-tagged write queue in the projection partition.
     - ``matrix_rewrite``
   * - R8
     - The excess vector mixed instants, so a peak stayed and a correction
       landed where there was none.
     - serious
     - The vector is taken at the reference sample, and peaks at other
       instants of the window are not cancelled.
     - ``set_change``
   * - R9
     - Windows closed early at a set change, so two projections queued and
       the loop reached 74 cycles.
     - serious
     - Windows are always eight slots, one projection each.
     - peak-loop monitor, ``FIGURE peak_loop_cycles`` at most 72
   * - R10
     - The area estimate left out the SRAM hold buffers and the scan swap.
     - minor
     - Both counted. Outlines follow from the first placed run.
     - utilization check on the placed partitions
   * - R11
     - Six generators in phase needed six table reads in one slot.
     - minor
     - One prefetched word per generator, so a port serves at most three
       reads and a write a slot. Outlines follow the chosen parameter.
     - ``density``; table-port assertion in the pulse-table arbiter
   * - S1
     - A crest across a window boundary gave two peaks, one each side, which
       took two generators and starved later crests.
     - serious
     - A candidate must be a local maximum, compared with the samples of
       the neighbouring slots across window boundaries. The decision waits
       one slot, taken from the loop reserve.
     - ``threshold_crest``: four crests in 64 samples, one peak each, all
       cancelled
   * - S2
     - A late pulse start depended on when the coefficient arrived, so
       backpressure and the two-cycle lag of lanes 1 and 3 changed the
       output.
     - serious
     - Coefficients wait in a queue and are armed with a fixed token,
       8w+28, in every lane.
     - ``backpressure``, ``radio_rate``: output equal to the model at every
       ``ant_ready`` pattern
   * - S3
     - A matrix write inside an open window reached that window's
       projection, because the queue only waited for windows already closed.
     - serious
     - Writes carry the tag of their own window and wait until that window
       is projected, so a projection sees exactly the writes from before
       its window.
     - ``matrix_rewrite``
   * - S4
     - A threshold raised after detection made the excess negative and
       enlarged the peak.
     - serious
     - The threshold used in the comparison is kept with the candidate and
       used by the scaler.
     - ``threshold_crest``
