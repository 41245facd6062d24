Closure of the frozen design
============================

Every level had read SIGNOFF PASS on the frozen RTL in runs 9, 11 and 12.
This record covers what those runs and a read of their reports left open:
the worst paths of each level, the reset path across the top, the lane's
fed-through pins, a scan input that lost its port buffer, further DRC
draws, and the whole ``make signoff`` from a clean checkout.

Runs 13 to 16 were made in the working build, at the layouts of commit
0fb2263, whose build inputs are those of commit 778dbb4.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - options
     - verdict
   * - 13
     - ``cfr_lane``
     - ``--release``
     - SIGNOFF PASS, 29 passed
   * - 14
     - ``cfr_projection``
     -
     - SIGNOFF PASS, 29 passed
   * - 15
     - ``cfr_top``, before commit 0fb2263
     -
     - stopped once ``electrical`` had failed (``port_buffers``: ``scan_in[2]``)
   * - 16
     - ``cfr_top``
     -
     - every check but ``drc`` passed; stopped during ``drc`` for the run
       from a clean checkout (below), so it has no verdict

Reset across the top
--------------------

In run 12 three of the top's five worst setup paths at SS started at
``rst_n``. The pin has a 550 ps input delay on the west edge, and reached
the output FIFO's pointers at the east edge through their reset logic::

    rst_n -> u_output_merge.read_pointer[1]$_SDFFE_PP0P_    +16.8 ps
    rst_n -> u_output_merge.read_pointer[0]$_SDFFE_PP0P_    +19.2 ps
    rst_n -> u_output_merge.write_pointer[2]$_SDFFE_PP0P_   +41.9 ps

Commit 852cc87 registers ``rst_n`` once in each column, so that every reset
event at the ports comes one cycle later, in the same order. The
specification (Reset), the model and the bench moved with it, and the run
``reset_ports`` offers a beat in the first cycle after reset ends and in the
cycle that ``rst_n`` falls. In run 16 no reset path is among the top's worst
(next section), and the top's setup slack rose from +16.8 to +52.6 ps.

Lane fed-through pins
---------------------

``make bus-layers`` on run 12 found every lane's ``beam_out`` pin 22.608 um
(157 pin pitches) north of its ``beam_in`` pin, because the lane's floorplan
started the ``beam_out`` row where the ``beam_in`` row ended. Commit ccce71d
starts both rows at the same height, and the lane's floorplan check now fails
on a fed-through output off its input's height (157 of 221 on the old
layout). The beat bus between lanes, from ``make bus-layers``:

.. list-table::
   :header-rows: 1

   * - layout
     - wire, um
     - wire a pin, um
     - repeaters
   * - run 12
     - 9,860
     - 31.4
     - about 690
   * - commit 0fb2263 (runs 13 and 16)
     - 2,605
     - 8.3
     - 415

The lane's own setup slack fell from +33.4 to +27.2 ps (run 13), on paths
of the peak scaler that the pin change did not touch. The placement moved.

Port buffer of a scan input
---------------------------

After the reset change, timing repair in placement rebuffered ``scan_in[2]``
and left the port driving the scan select gate ahead of lane 0 with no buffer
between. Run 15 failed ``electrical``::

    FAIL  electrical   12 of 13 items passed, 232 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]

Commit 0fb2263 puts a buffer back on every input of the top but ``clk``
before the clock tree, and keeps port buffers from later repair. Three
inputs got one back; the partitions' layouts came out byte for byte the same.
Run 16 passed ``electrical``.

Worst paths
-----------

From ``make worst-paths`` on runs 13, 14 and 16, mode ``func``, setup at SS
and hold at FF, in ps. Register names lose Yosys's cell suffixes.

.. code-block:: none

   cfr_lane setup SS (run 13)
     +27.2  u_peak_scaler.u_sqrt.g_step[11].g_stage.partial_q[0] -> u_peak_scaler.u_sqrt.root[0]
     +29.4  u_peak_scaler.valid_pipe[9] -> u_peak_scaler.u_first_multiplier.low[11]
     +31.3  u_peak_scaler.u_sqrt.g_step[7].g_stage.partial_q[1] -> ...g_step[11].g_stage.remainder_q[12]
     +32.6  u_peak_scaler.u_sqrt.g_step[3].g_stage.partial_q[0] -> ...g_step[7].g_stage.remainder_q[9]
     +33.8  u_peak_scaler.valid_pipe[9] -> u_peak_scaler.u_first_multiplier.low[15]
   cfr_lane hold FF (run 13)
     +14.7  scan_in[7] -> u_peak_detector.previous_data[52] (SI)
     +15.0  chain_out[56] -> chain_out[57] (SI)
     +15.2  chain_out[60] -> chain_out[61] (SI)
     +15.3  own_pair[25] -> own_pair[26] (SI)
     +15.3  peak_data[20] -> peak_data[21] (SI)
   cfr_projection setup SS (run 14)
     +23.9  g_ram[1].u_ram.read_data[50] -> u_engine.partial_low[3][1][23]
     +28.1  u_engine.piece_high[1][0][0] -> u_engine.accumulate_high[1][0][19]
     +34.5  g_ram[1].u_ram.read_data[50] -> u_engine.partial_low[3][1][21]
     +34.6  g_ram[1].u_ram.read_data[50] -> u_engine.partial_low[3][1][22]
     +34.8  u_engine.operand[63] -> u_engine.partial_high[1][2][22]
   cfr_projection hold FF (run 14)
     +15.4  u_engine.piece_high[2][1][0] -> u_engine.piece_high[2][1][10] (SI)
     +15.5  coef_index[30] -> coef_index[31] (SI)
     +16.0  coef_data[112] -> coef_data[113] (SI)
     +16.0  coef_data[96] -> coef_data[97] (SI)
     +16.2  u_engine.piece_low[1][1][0] -> u_engine.piece_low[1][1][10] (SI)
   cfr_top setup SS (run 16)
     +52.6  ant_ready -> u_output_merge.g_ring[6].u_gate.u_icg (ENA)
     +62.3  ant_ready -> u_output_merge.g_ring[3].u_gate.u_icg (ENA)
     +63.8  ant_ready -> u_output_merge.g_ring[0].u_gate.u_icg (ENA)
     +66.2  u_output_merge.ring_count[2] -> u_output_merge.ant_data[203]
     +67.8  beam_valid -> u_input_buffer.g_entry[1].u_gate.u_icg (ENA)
   cfr_top hold FF (run 16)
     +15.5  u_output_merge.east_data[184] -> u_output_merge.east_data[185] (SI)
     +17.0  u_slot_issue.slot_set[0] -> u_slot_issue.slot_set[1] (SI)
     +17.4  u_output_merge.east_data[28] -> u_output_merge.east_data[29] (SI)
     +17.8  u_output_merge.g_ring[2].value[215] -> u_output_merge.g_ring[2].value[216] (SI)
     +17.9  u_output_merge.ant_data[15] -> u_output_merge.ant_data[160] (SI)

What dominates, level by level:

- Lane, setup. Adder chains of the peak scaler: the integer square root's
  remainder stages (7 to 14 full adders a path) and the first multiplier's
  low half. The SRAMs are not on these paths. For more margin we would first
  split a square-root stage in two, as the scaler has latency to spare
  within the peak loop (62 of 72 cycles), and then let synthesis map the
  multiplier's low half for delay.
- Projection partition, setup. The projection engine's multiply-accumulate:
  a matrix word from the read register through eleven or twelve full adders.
  The read register sits after the SRAM, so the SRAM's clock-to-output is
  not on the path. Next would be a pipeline register between the partial
  products and the accumulation, which the step schedule can absorb by one
  step.
- Top, setup. The antenna stream's ``ant_ready``, with 450 ps spent outside,
  into the clock gates of the output FIFO's entries. A clock gate is clocked
  about 190 ps before the registers it feeds, so its enable has that much
  less time. The fourth path is the FIFO's read select fanning out to 256
  output bits through thirteen repeaters. Next would be to register
  ``ant_ready`` in the east column (a change of the stream's protocol), or
  to compute the entry enables from the registered count one cycle early.
- Hold, every level. Scan hops from one flip-flop's QN to the next one's SI,
  with no logic between, held at the flow's hold margin of 15 ps by hold
  buffers. Nothing in mode ``func`` limits hold. More margin would come only
  from a larger margin in the flow, at the price of more hold buffers.
- No reset path and no scan select path is among the worst at any level.

Flat timing (``make flat-timing`` on runs 13, 14 and 16, both netlists read
flat with their parasitics) gives the same worst setup path as the
projection partition alone, +24.0 ps, and the worst hold +15.0 ps at a scan
hop inside lane 0 (``chain_out[56]`` to ``chain_out[57]``). Every bus is met
in both modes. The least bus margin is the antenna chain into the east
column, +213.2 ps setup and +47.5 ps hold.

DRC beyond the first draw
-------------------------

Sign-off's ``drc`` runs the deck on a draw of windows. Besides the draw of
each whole run (seed 0), we ran ``signoff run --only drc --seed 1`` and
``--seed 2`` at every level, side by side, each with its own ``--out``, on
the layouts of commit 0fb2263, whose routed DEFs the clean checkout rebuilt
byte for byte. ``scripts/drc_windows.py`` lists the windows
and the markers' rules of each draw. Every draw passed: every marker lies in
a rule that stock blocks break too, and sign-off judged none.

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - windows
     - new windows
     - markers
     - rules
   * - lane (121 windows)
     - 0 (run 13)
     - 36
     - 36
     - 13,210
     - 11
   * -
     - 1
     - 36
     - 20
     - 13,467
     - 11
   * -
     - 2
     - 36
     - 11
     - 13,574
     - 11
   * - projection (154 windows)
     - 0 (run 14)
     - 36
     - 36
     - 14,588
     - 11
   * -
     - 1
     - 36
     - 24
     - 14,340
     - 11
   * -
     - 2
     - 36
     - 14
     - 14,159
     - 9

   * - top (667 windows)
     - 0 (run 19)
     - 134
     - 134
     - 134,036
     - 14
   * -
     - 1
     - 134
     - 69
     - 133,464
     - 14
   * -
     - 2
     - 134
     - 60
     - 138,794
     - 14

The three draws together cover 67 of the lane's 121 windows, 74 of the
projection partition's 154 and 263 of the top's 667. The rules are
LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1,
V2.M3.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2, with GATE.S.1 in the projection
partition and the top, and V6.M7.AUX.2 and V7.M8.AUX.2 in the top, whose
grid reaches M9. The top's seeds took 105 and 110 minutes on three cores
each, beside the other runs. The lane's seeds 1
and 2 were also run on the lane's layout before commit ccce71d, and passed
the same way; those draws are not counted here.

One make signoff from a clean checkout
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=14`` ran in a fresh clone
of commit 778dbb4 with an empty build folder and an empty home folder. It
rebuilt every level from the RTL to GDS (the routed DEFs equal those of runs
13 to 16 byte for byte), ran the three whole sign-off runs in turn, and then
every own check with its bad input. It ended with exit 0 after 6,598 s (110
minutes), while the top's two extra DRC draws ran beside it at low priority.
The record that ``--record`` wrote is committed as 40a50ed.

.. code-block:: none

   SIGNOFF PASS cfr_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cfr_projection: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cfr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat timing: PASS over 32 rows
   make signoff exit 0 after 6598 s

Runs 17, 18 and 19 are these three runs. ``goals`` judged the frozen outlines
at every level and passed. ``lock`` was not applicable in the clone, since
the locked limits' master copy is not beside it; it passed in runs 13, 14
and 16 in the working checkout. ``record`` is not applicable in a run that
writes the record.

.. list-table::
   :header-rows: 1

   * - figure
     - lane (17)
     - projection (18)
     - top (19)
   * - setup at SS, ps
     - +27.2
     - +23.9
     - +52.6
   * - hold at FF, ps
     - +14.7
     - +15.4
     - +15.5
   * - IR drop, worst rail
     - 0.69%
     - 0.46%
     - 1.82%
   * - power, mW
     - 30.00
     - 23.77
     - 145.94 in all
   * - mutants caught, of 30 and of 20
     - 27 and 18
     - 29 and 19
     - 27 and 17
   * - coverage, lines and branches
     - 100% and 100%
     - 98.9% and 98.6%
     - 99.7% and 99.6%
   * - synthesized cells
     - 23,639
     - 21,415
     - 5,259
   * - cells after routing
     - 27,707
     - 26,780
     - 11,499
   * - DRC markers judged
     - 0
     - 0
     - 0

Release 1.0
-----------

Release 1.0 is commit 40a50ed, which adds the record of runs 17 to 19 to
commit 778dbb4 and changes no build input. In the same checkout, after
``make signoff`` had passed, each level had a run with ``--release``, the
partitions side by side on seven cores each and then the top on fourteen:

.. code-block:: none

   SIGNOFF PASS cfr_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cfr_projection: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cfr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

These are runs 20, 21 and 22. The top's took 38 minutes, 2,285 s of it in
``drc``. ``record`` passed 16 of 16 at every level, so every figure stood
within 2% of runs 17 to 19, and no bar failed that the sign-off runs had
passed. ``make handoff`` then built 39 files (489.0 MB) from these runs in 35
s, its manifest naming commit 40a50ed with a clean tree, and each of its six
bad inputs failed.

What these runs leave out
-------------------------

- Run 16 was stopped in ``drc``, so the top's seed-0 draw on these layouts
  comes from the clean checkout's run 19, whose routed DEF is byte for byte that of run 16.
- Every DRC draw covers part of the die only, and ASAP7 has no LVS deck.
- The SRAMs have typical timing views only.
