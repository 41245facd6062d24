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

Release 1.1 change
------------------

The antenna bypass of release 1.1 was reviewed before its design, against
the requirements and the 1.0 specification, in the same way. Rows E1 to E5
are its serious findings and E6 to E10 its minor ones. The runs named are
the 1.1 bench's (verification plan, Release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The detector's record cycles come a fixed time after the deciding
       token, so a bypass bit read from the register there sees a write of
       slot 8w+9 at full rate and misses it when credits hold that token
       back. The outcome then depends on backpressure.
     - serious
     - The bits are taken into a held copy with token 8w+8, and the arming
       reads the register with token 8w+28.
     - ``bypass_backpressure`` (B1): windows 16 and 28 agree, and a read at
       record time would change 118 antenna beats; ``make eco-mutants``:
       the mutants that take the copy with another token or read the
       register are killed
   * - E2
     - The new registers are added after the chains were stitched, so a
       plain or unstitched flip-flop would leave the lane untestable.
     - serious
     - The ECO adds scan flip-flops and stitches each ahead of its nearest
       1.0 register, with hold repair on the new hops.
     - ``make eco-checks``: floorplan and scan check and scan-shift
       simulation on the ECO database, each failing on its bad input
   * - E3
     - The projection still computes a bypassed antenna's coefficient and
       the lane drops it, so the correction of the other seven antennas
       leaves the beams' space and the nulls leak.
     - serious
     - A property of training mode, stated in the specification and the
       integration notes with its size.
     - ``bypass_traffic`` (B3): ``FIGURE null_leak_db``
   * - E4
     - An ECO that edits the flow or the frozen sources changes how the 1.0
       databases rebuild, so 1.0 would no longer be the layout signed off.
     - serious
     - The frozen files stay as they are; every 1.1 change is a patch in
       ``eco/`` applied to a copy, and the ECO stages start from the 1.0
       databases.
     - ``make signoff`` rebuilds 1.0 and signs off both releases in one run
   * - E5
     - The top ECO moves, removes and adds cells and changes the clock tree,
       so a ``[frozen]`` table without every one of them either fails or
       hides a change.
     - serious
     - The 1.1 top's table lists every moved and removed cell and the clock
       tree's copies under ``except``, and names the added buffers in its
       reason.
     - the 1.1 top's sign-off ``frozen`` check
   * - E6
     - The first access after reset was not said to be a header with its
       data word in the next slot, so a bypass write right after reset was
       untested.
     - minor
     - The bench plays it.
     - ``bypass_reset`` (B6)
   * - E7
     - The lane registers' table is the specification's Targets table, which
       still said that addresses above 2 are ignored.
     - minor
     - Targets table and the rule changed with register 3.
     - specification, Configuration packets
   * - E8
     - The 1.0 model rejects writes to lane-register addresses above 2, so
       it cannot model a write to address 4.
     - minor
     - The model ignores writes above 3.
     - ``bypass_registers`` (B8); the model's tests
   * - E9
     - The stations' target places were not named, so the top ECO had
       nothing to be checked against.
     - minor
     - The specification names each station's place and the east reset
       register's.
     - specification, Placement of the credit return and east reset
   * - E10
     - The slack of ``rst_n`` into the east reset register was not on
       record, so moving the register could cost it unseen.
     - minor
     - Recorded before and after the move.
     - run record of the 1.1 ECO

Derivative G4
-------------

The four-generator derivative was reviewed before its design, against the
requirements, the plan and the released design's specification, records and
RTL. Row D1 is its serious finding and D2 to D4 its minor ones.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - D1
     - A spare flip-flop with tied inputs can't sit on a chain. Made before
       the scan swap it would be chained by location and fail the scan-shift
       simulation, and made after it the floorplan check fails it as plain or
       unstitched.
     - serious
     - Spares are placed after global placement under the prefix
       ``spare_``. The scan target is every functional flip-flop, and the
       swap, the stitch and the floorplan check leave the prefix out. Spare
       flip-flops pass equivalence, timing and electrical checks as unused
       cells with every input tied low.
     - ``make g4-floorplan-check`` and ``g4-scan-shift-check`` on the
       derivative's layouts, with bad inputs (an unprefixed plain flip-flop,
       one taken off its chain); sign-off runs of ``cfr_lane_g4`` and
       ``cfr_top_g4``
   * - D2
     - The top's region rule in the shared floorplan check would fail the
       1.0 and 1.1 tops, whose release logic and FIFO reset loads sit in the
       north channel near x = 156 um.
     - minor
     - The region rule applies only with the derivative top's settings.
     - the 1.x floorplan checks in ``make signoff``; the derivative's region
       bad input
   * - D3
     - Spare groups every 20 um along the top's 8 um strips give about 66
       groups, but 1% of the top is 53 to 115 cells, so most groups would hold
       one cell.
     - minor
     - The top has 32 groups of seven spare cells about 40 um apart (224
       cells), counted in its estimate.
     - spare count and spacing in ``make g4-floorplan-check``
   * - D4
     - The bench reads its cases from a folder that it names itself, so an
       unchanged bench at four generators would load the 1.x cases, which
       expect a coefficient that four generators cancel.
     - minor
     - A bench patch of the derivative reads its own case folder.
     - ``make g4-bench`` on the derivative's cases; ``g4-bench-bad-input``,
       in which exactly the 10 entries that drop a coefficient fail on the
       1.x cases

Release 2.1 change
------------------

The pulse select per antenna of release 2.1, a metal-only ECO on the routed
2.0 lane, was reviewed before its design, against the requirements, the plan
and release 2.0's specification, records and layout. Rows F1 to F3 are its
serious findings and F4 and F5 its minor ones.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - F1
     - 2.0's case of ignored register writes writes 3 to lane register 4 in
       every lane and to addresses 4 to 7 in lane 1, with only pulse 1
       written, and expects pulse 1 on every antenna. On 2.1 antennas 1, 3,
       5 and 7 play pulse 3, which was never written, so a claim that every
       2.0 case passes, or that any 2.0 source sees 2.0's behaviour, is false.
     - serious
     - Compatibility is claimed only for sources that write addresses 0 to
       3. The case is generated again from the 2.1 model, and its 2.0 copy is
       a case that the 2.1 bench must fail.
     - ``make pulse-select-bench`` on the regenerated case;
       ``pulse-select-bench-bad-input``, in which the 2.0 copy fails on odd
       antennas alone; ``pulse-select-cases-check``, which holds the 16 other
       2.0 runs unchanged
   * - F2
     - The plan made a whole synthesis of the patched RTL the equivalence
       reference. In release 1.1 such a reference left 120 of 5,363
       registers behind the multipliers undecided after 45 minutes, and the
       2.0 lane has eight generators with their own multipliers.
     - serious
     - Sign-off's reference is the 2.0 lane's synthesis netlist with the
       ECO's gates added by the same script, and ``rtl`` compares with the
       patched RTL. The whole synthesis serves only as hints for the
       equivalence tool's own proof.
     - sign-off ``equiv`` and ``rtl`` on ``cfr_lane_2_1``; ``make
       pulse-select-equiv-lane`` and its bad input, which ends in a
       difference
   * - F3
     - The spare budget counted flip-flops. A group has one NAND2, one NOR2,
       one AOI21 and one OAI21, and each new flip-flop needs an enable, an
       output inverter and a scan multiplexer, so about 40 gates need 10 to
       12 groups over about 60 x 80 um, where the groups beside the two
       registers hold 8 to 16 such gates.
     - serious
     - A budget by cell type against named groups within reach, with the
       longest net that each x1 spare drives and its slew, is made before
       the script. If the spares within reach could not carry the function,
       the work would stop for a decision with the budget, and no function is
       dropped.
     - ``make pulse-select-budget`` and its record (Runs, release 2.1 lane
       ECO); sign-off slew, capacitance and timing on ``cfr_lane_2_1``
   * - F4
     - The floorplan and scan check, unchanged, fails a correct 2.1 lane: a
       used spare's inputs leave its tie net, the chain trace stops at a NAND2
       of a scan multiplexer, and the spare prefix that the check skips hides
       the new functional flip-flops.
     - minor
     - The ECO writes a list of used spares and their roles. The check judges
       unused spares as before, holds used flip-flops to a chain and walks a
       multiplexer from its scan input.
     - ``make pulse-select-checks``: the floorplan and scan check, the scan
       shift simulation and the four-state reset simulation on the 2.1 lane,
       with bad inputs for each new rule (a used flip-flop off its chain, a
       scan multiplexer's inputs swapped, a used spare missing from the list,
       a listed cell of another master, an unused spare off its tie net, an
       inverter ahead of a new stage, the lane without its list)
   * - F5
     - Sign-off's ``layers`` key names layers that must stay unchanged, so
       listing the metal and via layers fails on the first rewired net, and a
       top whose layout is the 2.0 file itself can't be its own ``frozen``
       start.
     - minor
     - The lane keeps base layers, pins, pin order and outline with no
       touched layer listed. The top has no ``[frozen]`` table, and its record
       shows that its files are 2.0's.
     - the lane's ``frozen`` check and goals; ``make pulse-select-top-record``
       and its bad input

Release 3.0 change
------------------

The power recovery of release 3.0, respun from RTL, was reviewed before its
design, against the requirements, the plan and release 2.1's specification,
records, scripts and RTL and sign-off's power check. Rows G1 to G3 are its
serious findings and G4 to G6 its minor ones, and the goals were set from the
corrected split.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - test or run that covers it
   * - G1
     - Isolating idle generators by holding their operands breaks the
       function. An idle generator's operands are already zero, and the bank
       subtracts every generator's products in every cycle without a mask.
       In the reset run with 16 pulses playing, held mid-pulse operands leave
       a nonzero product that is subtracted from every later beat.
     - serious
     - No generator operand is isolated. Wherever results are summed without
       a mask, a zero operand stays (specification, Release 3.0, Generators).
     - the locked bench's reset runs on the 3.0 RTL (``make power-bench``) and
       on the 3.0 netlists (sign-off ``bench`` and ``gatesim`` of
       ``cfr_lane_3_0``); ``make power-generator-reset-check`` on the 3.0
       copy, with mutant 102 as its bad input
   * - G2
     - The plan counted macro power as a constant and the rest as cells. The
       SRAM Liberty charges 1.345 pJ on every clock edge whatever the enable,
       2.69 mW for each clock pin on the ungated ``clk``, so a lane's cells
       draw about 14 mW, not 27.4, and the projection partition's about 5 mW,
       not 15.8. A projection goal of 21.4 mW needed 47% of its cells' power.
     - serious
     - SRAM clock gating per port in the SRAM wrappers, enabled by the
       registered request, is the main change, and its saving is marked as an
       estimate on the abstract SRAM model. The goals are set from the
       corrected split (lane 25.8, projection partition 16.6, top 121.9 mW).
     - the baseline breakdown of runs 90, 86 and 91 before any change
       (``make power-breakdown``, run record Release 3.0 power recovery);
       sign-off ``power`` and ``goals`` of the 3.0 runs; the SRAM paths
       before and after (``make power-sram-paths``)
   * - G3
     - Holding the beat bus on empty slots adds an enable whose stuck-open
       mutant restores 2.1's values on lane ports that no top port shows.
       Sign-off's proof can't answer it, since an output changes, and the
       locked bench can't take a better test.
     - serious
     - No port field is held. A surviving enable mutant of internal gating
       gets an own test beside the locked bench, and a draw under its bar is
       listed with its figure.
     - sign-off ``mutants`` on the 3.0 RTL at every level (verification plan,
       Release 3.0)
   * - G4
     - The top's goal assumed 2.1 mW for the top's own cells, but 2.1
       measures 2.30 mW (155.05 - 4 x 32.24 - 23.77), so partitions exactly at
       their goals would fail the top's goal.
     - minor
     - The top's own cells get a target of their own, 2.07 mW, and the top's
       goal is the sum of the partitions' goals and that target.
     - sign-off ``goals`` at the top; ``make power-own-share``, with its row
       in signoff/pending while it misses
   * - G5
     - The interface notes state every data field, beats passed on exactly two
       cycles later included, so an exception for data while valid is low was
       empty, and a bus hold broke the plan's own port rule. Lane 0's antenna
       input is tied to 0 and every lane copy counts at one lane's power, so
       the hold could not show in any figure.
     - minor
     - Every port carries exactly 2.1's values, and the bus hold is dropped.
     - the locked bench on the 3.0 RTL and netlists; the interface notes,
       unchanged; ``make power-bench-section``
   * - G6
     - The placed netlist has no clock tree and no hold repair, so ideas on
       the tree, repair and hold buffers and the gates' share of the tree
       can't be judged at placement.
     - minor
     - Those ideas are judged after clock-tree synthesis and repair on the
       same workload activity. RTL ideas are judged at placement.
     - ``make power-estimate`` at placement and after the tree; the run
       record's line for each idea
