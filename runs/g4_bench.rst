Bench of the derivative G4
==========================

The derivative G4 is release 1.1 with four pulse generators per antenna. Its
model, cases and bench come from the copy that ``make g4-source`` patches in
build/g4/source, so rtl/, model/, tb/ and the 1.x cases stay as released. The
copy's generator writes every run of release 1.x again at four generators
into tests/cases/g4, and the copy's bench reads them there.

All runs below were made on commit c7ecf20, with g4/g4.mk, g4/rtl.patch,
g4/model.patch and g4/bench.patch in the checkout but not yet committed.
The two patches, the cases and the make targets were then committed
unchanged in fd2f7ce. A layout run of the derivative was in progress on
the same machine, so the entry times are loaded and only roughly comparable.

Model patch
-----------

At four generators the generator stopped in ``bypass_traffic``::

    bypass_traffic: scenario did not happen: the bit is set in slot 437, when
    antenna 5 has 3 active pulses and one pending, which starts in slot 440

The run loads antenna 5 with three fixed peaks before the bypass bit is set,
so that two generators are busy and a third pulse waits as pending. With four
generators the third pulse took a free generator and nothing was pending.
The patch places one peak for each generator, 16 samples apart, ahead of the
pending one at sample 315. At four generators the expectation now reads "the
bit is set in slot 437, when antenna 5 has 4 active pulses and one pending".
No other run needed a change.

The ``density`` run builds its crests from the generator count. At four it
gives these expectations, so the rating is tested at its edge:

- no drop at 4 peak windows per 64 samples (every 16 samples)
- 5 peak windows in 64 samples drop exactly one coefficient on every
  antenna, the one of sample 348
- all 4 generators of an antenna play at once

Checks
------

Each check ran once by its make target, as CI runs it.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``g4-source``
     - copy up to date
     - 0 s
   * - ``g4-model-check``
     - 9 passed, 0 failed
     - 1 s
   * - ``g4-cases-check``
     - 17 runs match their generator
     - 5 s
   * - ``g4-cases-bad-input``
     - line 40 of ``density/expected.hex`` changed, the check fails
     - 5 s
   * - ``g4-bench``
     - 12 of 12 entries pass
     - 14 s
   * - ``g4-bench-bad-input``
     - 10 entries fail on the 1.x cases, 2 pass, as required
     - 9 s

In the bad input the derivative's bench reads the 1.x cases. Every entry
whose 1.x cases drop a coefficient for want of a generator fails at its first
differing antenna beat, because four generators play that coefficient. These
are ``workload``, ``radio_rate``, ``matrix_rewrite,bypass_slots``,
``backpressure,bypass_backpressure``, ``density,bypass_traffic``,
``full_scale``, ``reset_traffic,bypass_reset``, ``reset_packet``,
``threshold_crest`` and ``reset_ports``. The entries
``set_change,bypass_registers`` and ``table_reset`` drop nothing in 1.x and
pass. The target requires exactly this split. For example::

    density,bypass_traffic   5.35 s  BENCH FAIL test density cycle 1881: antenna beat 304 data, ...

Bench figures
-------------

The G4 column is ``make g4-bench``. The 1.1 column is the 1.1 bench
(``tb/run.sh``) on the 1.1 RTL and cases, run in a copy of build/eco/source
directly after it. Both ran in the team's simulator with 8 entries side by
side. They took 67.1 s (1.1) and 89.7 s (G4) of entry time together.

.. list-table::
   :header-rows: 1

   * - entry
     - 1.1 (s)
     - G4 (s)
     - FIGURE lines, both releases
   * - ``workload``
     - 9.16
     - 9.57
     - cycles_per_sample 3.997, latency_cycles 269
   * - ``radio_rate``
     - 5.80
     - 5.52
     - cycles_per_sample 5.772, latency_cycles 266
   * - ``set_change,bypass_registers``
     - 8.80
     - 8.47
     - cycles_per_sample 4.000, latency_cycles 264
   * - ``matrix_rewrite,bypass_slots``
     - 6.36
     - 11.20
     - cycles_per_sample 5.216, latency_cycles 264
   * - ``backpressure,bypass_backpressure``
     - 8.58
     - 11.81
     - cycles_per_sample 7.990, latency_cycles 342
   * - ``density,bypass_traffic``
     - 6.48
     - 11.28
     - cycles_per_sample 4.000, latency_cycles 264, null leak below
   * - ``full_scale``
     - 5.58
     - 6.83
     - cycles_per_sample 4.000, latency_cycles 264
   * - ``reset_traffic,bypass_reset``
     - 5.77
     - 9.95
     - cycles_per_sample 5.135, latency_cycles 269
   * - ``reset_packet``
     - 3.00
     - 5.28
     - cycles_per_sample 5.230, latency_cycles 264
   * - ``threshold_crest``
     - 2.84
     - 4.43
     - cycles_per_sample 4.407, latency_cycles 264
   * - ``reset_ports``
     - 2.67
     - 3.49
     - cycles_per_sample 4.364, latency_cycles 417
   * - ``table_reset``
     - 2.10
     - 1.84
     - cycles_per_sample 4.000, latency_cycles 264

Rate and latency are the same in every entry. Only the null leak of
``bypass_traffic`` moved, because its G4 case loads antenna 5 with two more
peaks before the bit is set.

.. list-table::
   :header-rows: 1

   * - FIGURE
     - 1.1
     - G4
   * - null_leak_db
     - -12.75
     - -15.13
   * - null_leak_worst_db
     - -4.78
     - -4.78
   * - null_leak_clear_db
     - -62.94
     - -64.49

Coefficients dropped
--------------------

From the runs' summaries in tests/cases and tests/cases/g4, per antenna
(every antenna drops the same number in these runs).

.. list-table::
   :header-rows: 1

   * - run
     - 1.1 armed, dropped
     - G4 armed, dropped
   * - ``workload``
     - 328, 13
     - 432, 0
   * - ``radio_rate``
     - 88, 2
     - 104, 0
   * - ``matrix_rewrite``
     - 80, 3
     - 104, 0
   * - ``backpressure``
     - 88, 2
     - 104, 0
   * - ``density``
     - 64, 1
     - 128, 1
   * - ``full_scale``
     - 120, 45
     - 232, 31
   * - ``reset_traffic``
     - 128, 4
     - 160, 0
   * - ``reset_packet``
     - 72, 2
     - 88, 0
   * - ``threshold_crest``
     - 56, 2
     - 72, 0
   * - ``reset_ports``
     - 80, 1
     - 88, 0
   * - ``bypass_traffic``
     - 145, 0
     - 160, 0

Nine runs drop fewer coefficients at four generators. ``threshold_crest``
now cancels all four crests in 64 samples, and ``full_scale`` still drops 31
per antenna. ``density`` drops one in both releases, but not in the same
case: its G4 case has twice the crest rate and sits at the edge of four
generators. ``set_change``, ``table_reset`` and the bypass runs other than
``bypass_traffic`` drop nothing in either release, and their hex files are
the same as in 1.1.

Open
----

- The bench does not check the generator count that a case was written for
  (the ``PULSE_GENERATORS`` line of its summary). Cases that drop nothing
  pass on both releases, so only the ten entries above tell the two apart.
- The copy's model tests hold no test of the generator count and have no bad
  input of their own in the derivative. The count is covered by the cases
  check and the bench's bad input.
- In the bad input the entry ``density,bypass_traffic`` stops in
  ``density``, so the 1.x ``bypass_traffic`` case was not played on the
  derivative's RTL.
