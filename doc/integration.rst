Integration notes
=================

Teruel-CFR sits between the beamformer, which feeds it four beams on a
128-bit stream at the west edge, and the predistortion block, which takes
eight antennas on a 256-bit stream at the east edge. It is one hard block of
228.042 x 281.07 um on ASAP7, with one clock, one synchronous reset and eight
scan chains. The views that integration takes (GDS, LEF, Liberty at SS, TT
and FF, netlist, parasitics and SDC of every level) are gathered by ``make
handoff``.

Every layout figure here is from the layouts built at commit 0fb2263, with
``rst_n`` registered in each column (commit 852cc87), and signed off in runs
13 (lane), 14 (projection partition) and 16 (top), as the run records (Whole
sign-off runs of every level) give them. Where a figure comes from one of the
project's own reports on those layouts, the make target is named. Run 16
passed every check it finished, but it was stopped during DRC, so it has no
verdict and no report of its own figures. Its figures here are read from the
outputs that its checks left. ``make signoff`` from a clean checkout of
commit 778dbb4 rebuilt the same layouts (the routed DEFs byte for byte) and
passed at every level in runs 17, 18 and 19, with the same timing, IR drop
and power figures (run records, Closure of the frozen design).

Outline
-------

The die is the core: it has no ring, no pad and no halo. The west column
holds the input buffer, the packet parser, the slot issue and the beat
station, and the east column holds the output merge and its FIFO. Between
them stand two rows of lanes with the projection partition between the rows.
Lanes 2 and 3 are mirrored about x, so that every lane's south edge faces the
projection partition.

.. list-table:: Outlines, in um from the die's lower left corner
   :header-rows: 1

   * - instance
     - size
     - lower left
     - orientation
   * - ``cfr_top`` (die)
     - 228.042 x 281.07
     - 0, 0
     - R0
   * - ``u_lane0``
     - 102.06 x 102.06
     - 7.968, 178.992
     - R0
   * - ``u_lane1``
     - 102.06 x 102.06
     - 117.984, 178.992
     - R0
   * - ``u_lane2``
     - 102.06 x 102.06
     - 7.968, 0.012
     - MX
   * - ``u_lane3``
     - 102.06 x 102.06
     - 117.984, 0.012
     - MX
   * - ``u_projection``
     - 212.112 x 61.29
     - 7.968, 109.92
     - R0

The columns and channels are 7.782 to 7.998 um wide (``make
channels-check``).

Pins
----

Every signal pin is on M4, 0.084 um deep and 0.024 um wide, at the west or
east edge of the die. Pins are 0.144 um apart (three M4 tracks) and are
placed from south to north in the order below, with bit 0 of a bus
southmost. The figures are the pin centres in the routed top's DEF.

.. list-table:: Signal pins
   :header-rows: 1

   * - group
     - edge
     - y, first to last (um)
     - order, south to north
   * - ``clk``, ``rst_n``, ``scan_en``
     - west
     - 129.228 to 129.516
     - ``clk``, ``rst_n``, ``scan_en``
   * - ``scan_in[7:0]``
     - west
     - 129.660 to 130.668
     - bit 0 to bit 7
   * - ``scan_out[7:0]``
     - west
     - 130.812 to 131.820
     - bit 0 to bit 7
   * - beam stream control
     - west
     - 131.964 to 132.540
     - ``beam_valid``, ``beam_ready``, ``beam_config``, ``beam_first``, ``beam_last``
   * - ``beam_set[4:0]``
     - west
     - 132.684 to 133.260
     - bit 0 to bit 4
   * - ``beam_data[127:0]``
     - west
     - 133.404 to 151.692
     - bit 0 to bit 127
   * - ``ant_valid``, ``ant_ready``
     - east
     - 121.980 to 122.124
     - ``ant_valid``, ``ant_ready``
   * - ``ant_data[255:0]``
     - east
     - 122.268 to 158.988
     - bit 0 to bit 255

The west group spans 22.5 um and the east group 37.0 um, each centred on the
die's height. In the DEF the supply pins are the ends of the M8 straps
(below) at both side edges, 26 a rail on each edge. The LEF of ``make
handoff`` also gives the ends of the M1, M2 and M6 rails and straps at those
edges.

Power
-----

The block runs from one supply, VDD at 0.7 V, and VSS. The top's grid has
rails on M1 and M2, straps on M5 and M6 in the columns and channels, M7 over
the whole die, and M8 and M9 up to the bump array. M8 and M9 carry nothing
but power.

.. list-table:: Upper straps, as drawn in the routed top
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - VSS centres
     - VDD centres
   * - M7
     - north-south
     - 0.544
     - 5.5
     - x = 3.338 + 5.5 k
     - x = 4.010 + 5.5 k
   * - M8
     - east-west, die wide
     - 2.0
     - 10.8
     - y = 4.0 + 10.8 k, 26 straps
     - y = 7.0 + 10.8 k, 26 straps
   * - M9
     - north-south, y = 3 to 278
     - 2.0
     - 10.8
     - x = 4.0 + 10.8 k, 21 straps
     - x = 7.0 + 10.8 k, 21 straps

The static IR analysis of the top assumed a bump on every fourth M9 strap of
each rail, 43.2 um apart across and 50 um up. A bump's 16 um pad covers
16 um of its strap and feeds it at five points 3.2 um apart, centred on the
bump. The supplies are ideal at those points, so the bumps' own resistance
and the package are outside the figures below.

.. list-table:: Bumps assumed by the IR analysis
   :header-rows: 1

   * - rail
     - bump x (um)
     - bump y (um)
     - bumps
   * - VDD
     - 7.0, 50.2, 93.4, 136.6, 179.8, 223.0
     - 30, 80, 130, 180, 230
     - 30
   * - VSS
     - 25.6, 68.8, 112.0, 155.2, 198.4
     - 30, 80, 130, 180, 230
     - 25

The drop from a bump to a cell is shared between the levels: 2.0% of VDD in
the top's grid, from the bumps to the partitions' pins, and 1.0% inside a
partition, so that no cell sees more than 3% on either rail. The partitions
were analysed with ideal supplies at their own M6 pins, and their locations
below are in their own outlines.

.. list-table:: Static IR drop
   :header-rows: 1

   * - level
     - limit
     - measured
     - where
     - run
   * - top, VDD
     - 2.0%
     - 1.82% (12.7 mV)
     - ``u_projection`` pin at (114.024, 138.897)
     - 16
   * - top, VSS
     - 2.0%
     - 1.79% (12.5 mV)
     - ``u_lane1`` pin at (169.014, 229.185)
     - 16
   * - lane, VDD
     - 1.0%
     - 0.52% (3.7 mV)
     - ``u_delay_line.u_delay_ram.u_macro`` at (70.222, 84.288)
     - 13
   * - lane, VSS
     - 1.0%
     - 0.69% (4.8 mV)
     - ``clkbuf_sram_3`` at (64.584, 99.36)
     - 13
   * - projection partition, VDD
     - 1.0%
     - 0.46% (3.2 mV)
     - ``clkbuf_0_clk`` at (76.572, 31.59)
     - 14
   * - projection partition, VSS
     - 1.0%
     - 0.36% (2.6 mV)
     - ``clkbuf_sram_0`` at (19.278, 59.94)
     - 14

Stacked rail by rail, a lane cell sees at most 2.48% (VSS) and a projection
cell 2.28% (VDD).

The power is that of the bench run ``workload`` in mode ``func`` at 1.0 GHz
and TT, with each partition taken from its own run. The activity comes from a
simulation without cell delays, so glitch power is left out.

.. list-table:: Workload power, sign-off run 16
   :header-rows: 1

   * - part
     - mW
   * - four lanes, 30.00 each (run 13)
     - 120.02
   * - projection partition (run 14)
     - 23.77
   * - top's own cells: clock network 0.57, registers 0.84, other logic 0.75
     - 2.15
   * - whole block
     - 145.94

The top's own share splits into 1.35 mW internal, 0.79 mW switching and
0.02 mW leakage, summed over the cells of run 16's power report. At 0.7 V
the whole block draws about 208 mA.

Clock
-----

``clk`` enters at the west edge (pin centre 0.042, 129.228 um) and drives
one tree, which feeds the top's 2,981 registers and the five partitions'
clock pins. Each partition has its own tree behind its pin. Mode ``func``
runs the clock at 1.0 ns and mode ``shift`` at 10.0 ns. Sign-off drove
``clk``, like every input, from a BUFx4_ASAP7_75t_R at the pin.

.. list-table:: Clock arrival after the edge at the ``clk`` pin, in ps
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - source
   * - mean arrival at the top's registers
     - 401.9
     - 298.2
     - 238.8
     - run 16
   * - largest offset of any of the top's registers from that mean
     - 20.4
     - 20.1
     - 20.0
     - run 16
   * - the top's own registers, read flat, least to most (mean)
     - 385.2 to 429.3 (408.9)
     -
     - 220.7 to 259.5 (242.3)
     - ``make clock-tree``
   * - the partitions' registers, read flat
     - 373.9 to 400.6
     -
     - 219.2 to 244.0
     - ``make clock-tree``

The whole tree's skew at the top is 39.9 ps at SS and the clock slew at the
register pins at most 26.7 ps at TT (run 16). The port registers are a subset
of the top's registers, so they lie within the offsets above. Run 16's clock
check passed, but the run stopped before it wrote the port registers' own
largest offset.

The port budgets below count from the mean arrival at the top's registers,
not from the ``clk`` pin. The SDC takes it at the register nearest that mean.
They hold where the integrator's clock meets these conditions.

- It reaches the neighbours' registers when it reaches our port registers,
  which is the insertion delay above after the edge at our ``clk`` pin, at
  every corner. The delay falls by 163 ps from SS to FF, so a neighbour whose
  own tree scales differently sees that difference as skew.
- Its jitter and the remaining skew to the neighbours stay within the 30 ps
  (setup) and 10 ps (hold) of clock uncertainty in the SDC, or any excess is
  taken out of the neighbour's share of the budget.
- Its period is at least 1.0 ns in mode ``func`` and 10.0 ns in mode
  ``shift``.

Port budgets
------------

Every top port but ``clk`` and ``scan_en`` starts or ends at a register
inside the block. The SDC of each mode (``constraints/cfr_top.func.sdc`` and
``constraints/cfr_top.shift.sdc``, and their written-out forms with every
budget resolved in ``make handoff``) gives the outside world the share below
of each cycle, counted from the mean arrival at the top's registers. The
budgets of the partitions inside the block are in the port budget note.

.. list-table:: Top port budgets, in ps
   :header-rows: 1

   * - ports
     - edge
     - ``func`` (1.0 ns), max and min
     - ``shift`` (10.0 ns), max and min
   * - ``beam_valid``, ``beam_data``, ``beam_set``, ``beam_config``, ``beam_first``, ``beam_last``
     - west
     - input 550, 0
     - input 2000, 0
   * - ``beam_ready``
     - west
     - output 550, 0
     - output 2000, 0
   * - ``rst_n``
     - west
     - input 550, 0
     - input 2000, 0
   * - ``scan_en``, ``scan_in``
     - west
     - input 500, 0
     - input 2000, 0
   * - ``scan_out``
     - west
     - output 500, 0
     - output 2000, 0
   * - ``ant_ready``
     - east
     - input 450, 0
     - input 2000, 0
   * - ``ant_valid``, ``ant_data``
     - east
     - output 450, 0
     - output 2000, 0

Every input was timed as driven by a BUFx4_ASAP7_75t_R at the pin, and every
output into 4 fF. Every input but ``clk`` enters the block through a port
buffer, which sign-off's electrical check held in run 16. The clock
uncertainty (30 ps setup, 10 ps hold) and 5% of on-chip variation are inside
the block's share. In mode ``shift`` ``scan_en`` is held at 1.

A neighbour must guarantee the following.

- At an input, its clock to output and its wire reach our pin within the
  budget (550 ps on the beam stream and ``rst_n``, 450 ps on ``ant_ready``,
  500 ps on the scan inputs in mode ``func``), and the pin does not change
  before the edge at our port registers.
- At an output, its wire from our pin and its own setup fit in the budget
  (450 ps on the antenna stream, 550 ps on ``beam_ready``, 500 ps on
  ``scan_out``). It needs no hold after the edge at our port registers,
  because our outputs are only held to change no earlier than that edge.
- Each input has a driver at least as strong as BUFx4_ASAP7_75t_R, and each
  output sees no more than 4 fF.

The least margins in run 16 are at inputs that feed clock gates, whose early
clock shortens the path. At SS ``ant_ready`` reaches the enable of an output
FIFO clock gate with +52.6 ps of setup, the top's worst setup path, and
``beam_valid`` reaches an input buffer clock gate with +67.8 ps (``make
worst-paths``). ``rst_n`` now ends at its two registers with +149.8 ps (the
output merge's copy) and +165.3 ps (the west column's). The outputs have
+111.2 ps of setup at SS (``scan_out[1]``) and +64.6 ps of hold at FF
(``ant_data[252]``). To meet the 0 ps minimum input delay, the flow put 620
hold buffers on the beam stream (bus plan, Layers).

Reset
-----

``rst_n`` is synchronous and active low. It reaches the west column's reset
register and its copy in the east column, and from release 3.0 also the input
buffer's ``beam_ready`` register in the west column, through one gate. All of
them take it at one edge, so the block acts on a reset one cycle after the
pin. A single cycle low is a full reset, and it holds the partitions in reset
for five cycles. Samples accepted before a reset are lost, and SRAM contents
are kept. The specification (Reset) gives the configuration packets that the
source writes again after a reset. The 550 ps input budget above ends at
these registers. In run 16's layout the copy (``u_output_merge.rst_n_east``) was placed in the
channel north of the projection partition, at x = 154.8 um, rather than in
the east column. ``scan_en`` must be 0 while ``rst_n`` is low, because the
reset acts through the registers' data inputs, which ``scan_en`` deselects.

The specification (Reset) gives the ports' behaviour around a reset, cycle
by cycle. Releases 1.0 to 2.1 accept a beat in the cycle after ``rst_n`` is
sampled low and lose it, and release 3.0 holds ``beam_ready`` at 0 there.
The bench run ``reset_ports`` of each release and, from release 3.0, the
reset-port bench hold the design to it.

Scan
----

The block has eight chains of the ASAP7 scan flip-flop. Chain k runs from
``scan_in[k]`` through the top's band k of registers, then through chain k of
``u_lane0``, ``u_lane1``, ``u_lane2``, ``u_lane3`` and ``u_projection`` in
that order, to ``scan_out[k]``. In every level the registers are cut into
eight bands from the level's south edge to its north edge, one band a chain,
and each band is stitched from west to east. A select gate ahead of
``u_lane0`` passes the top's band k into the partitions only while
``scan_en`` is 1. With ``scan_en`` at 0 the partitions' chains take
``scan_in`` directly, as the RTL connects them.

The flip-flop has only an inverted output, so a chain inverts at every
stage. A bit shifted into ``scan_in[k]`` leaves ``scan_out[k]`` after as
many edges as the chain is long, inverted where the length is odd.

.. list-table:: Chains
   :header-rows: 1

   * - chain
     - top
     - each lane
     - projection partition
     - length
     - ``scan_out`` against ``scan_in``
   * - 0
     - 372
     - 669
     - 699
     - 3,747
     - inverted
   * - 2, 5
     - 372
     - 670
     - 700
     - 3,752
     - same
   * - 1, 3, 4, 6, 7
     - 373
     - 670
     - 700
     - 3,753
     - inverted

The lengths and polarities are those that ``make scan-shift-check``
(``scripts/check_scan_shift.py``) shifts through the placed netlists of every
level at commit 0fb2263, with the partitions inside the top. ``scan_en``
selects the scan input of every flip-flop and holds every clock gate open
through its test enable. It is buffered by a tree of 349 repeaters in the top
(bus plan, Layers). Shifting runs at 10 ns (100 MHz), where the least setup
slack is 7.50 ns and the least hold slack +15.5 ps at FF (run 16). The check
holds ``rst_n`` high while it shifts, and we have not shifted with ``rst_n``
low. No pattern generation or fault grading has been done.

In release 1.1 each lane holds four more scan flip-flops, added by the ECO
ahead of their nearest 1.0 register: the two bypass bits in chain 2 and
their held copy in chain 6. ``make eco-scan-shift-check`` shifts every chain
of the 1.1 lane and of the top with the 1.1 lane in all four places.

.. list-table:: Chains of release 1.1
   :header-rows: 1

   * - chain
     - top
     - each lane
     - projection partition
     - length
     - ``scan_out`` against ``scan_in``
   * - 0
     - 372
     - 669
     - 699
     - 3,747
     - inverted
   * - 2
     - 372
     - 672
     - 700
     - 3,760
     - same
   * - 5
     - 372
     - 670
     - 700
     - 3,752
     - same
   * - 6
     - 373
     - 672
     - 700
     - 3,761
     - inverted
   * - 1, 3, 4, 7
     - 373
     - 670
     - 700
     - 3,753
     - inverted

Routing and keep-outs
---------------------

The top routes signals on M2 to M7, the clock from M4 up, and M7 also over
the partitions, which route on M1 to M6 themselves. M8 and M9 hold only the
power straps, over the whole die. The block's LEF obstructs M1 to M8 over the
whole outline, so chip wiring must stay off the block and reach its signal
pins at the west and east edges on M4. The IR analysis assumes that the
chip's supply reaches the M9 straps through the bumps, so the LEF gives every
M9 strap of the table above as a shape of its supply pin, 21 for VDD (USE
POWER) and 21 for VSS (USE GROUND). M9 is obstructed everywhere else. The
strap and rail ends at the side edges stay in the supply pins, under the
obstruction of their layers. ``make handoff`` reads the LEF into a trial
parent with the technology LEF and fails unless each supply's M9 pin shapes
match the straps of the routed top in count and position and lie clear of
the obstruction.

Inside the block, rows and the straps up to M6 stop 1 um short of every
partition. The gaps in the rows are filled with filler and decap cells. No
metal fill was drawn, because the kit has no metal density rules, and a
chip-level fill must keep out of the outline.

The buses between the partitions, their layers, repeaters and flat slack
are in the bus plan.

Open points
-----------

These rest on estimates or were not checked:

- The SRAMs have typical timing views only, so paths through them are
  estimates at SS and FF, and their power is only what their Liberty states.
- DRC ran on drawn windows of each layout, never on a whole die. Each level
  is checked in three draws of windows, which the run records (Whole
  sign-off runs of every level) list with their results. Runs 13 and 14
  covered 36 of the lane's 121 windows and 36 of the projection partition's
  154. Run 16 was stopped before its DRC finished. Markers of the rules that
  stock blocks break too (11 rules in each partition) are not judged.
- ASAP7 has no LVS deck, so no device was extracted. Sign-off traced metal
  and vias to the cells' pins only.
- Run 16 has no verdict and no report of its figures. The port registers'
  largest clock offset from the mean is therefore bounded by that of all the
  top's registers, not measured.
- The IR analysis is static, with ideal supplies at the bump points above.
  Dynamic drop, the bumps and the package were not analysed.
- Sign-off's antenna and fault checks did not apply in these runs.
- The power leaves out glitches and rests on one bench run.
- The credit return's three stations were all placed in the west column, so
  its east-to-west wire is combinational from the release logic. It meets
  timing in the top's own run, but it is not the register-to-register wire
  that the bus plan intends.

Release 1.1
-----------

Release 1.1 adds lane register 3, ``bypass``, which switches cancellation off
for single antennas during predistortion training (specification, Release
1.1: antenna bypass). It was made as an ECO on the routed 1.0 layouts, so
what integration sees is unchanged but for the points below.

- The lane's outline, pins and pin order are those of 1.0, and every 1.0
  cell of the lane is in place. The four lane placements in the top did not
  change.
- The top's credit return stations 0 and 1 and the east reset register were
  moved to the places that the specification gives. The top's outline, pins
  and pin order did not change.
- Each lane has four more scan flip-flops, so chains 2 and 6 are longer
  (Scan, above).
- While any antenna is bypassed the beam nulls leak, because the lane drops
  the bypassed antenna's coefficient that the projection computed with the
  others. The 1.1 bench measured -12.75 dB of the correction's power outside
  the beams' space with antenna 5 bypassed (worst antenna beat -4.78 dB),
  against -62.94 dB with no antenna bypassed (run ``bypass_traffic``). The
  radio unit should allow for this leak while it trains predistortion.

Release 2.0
-----------

Release 2.0 is the derivative G4: release 1.1's function with four pulse
generators per antenna, for four peak windows in any 64 samples
(specification, Derivative G4). Ports, registers, the stream, the latency,
the reset and the scan protocol are those of 1.1. Release 2.0 is commit
06020be. It is signed off in release runs 70 (``cfr_lane_g4``), 71
(``cfr_projection_g4``) and 72 (``cfr_top_g4``), each SIGNOFF PASS with the
locked limits compared and the frozen outlines met as goals, after a whole
``make signoff`` of that commit from a clean checkout passed every level of
1.0, 1.1 and 2.0 (runs 62 to 69). The figures below are those of the
release runs, which equal runs 38, 39 and 50 in every one of them.

- The block is 228.042 x 316.17 um, 35.1 um taller than 1.x. Each lane is
  102.06 x 119.61 um and keeps every pin of its south, west and east edges
  where the 1.0 lane has it. The projection partition is 1.0's, unchanged.
- The top's pins keep their edges, order and pitch, and every one stands
  17.568 um higher than in 1.x, the lanes' extra height: ``clk`` at y =
  146.796 um and ``beam_data`` from 150.972 to 169.260 um on the west edge,
  ``ant_valid`` at 139.500 um and ``ant_data`` from 139.788 to 176.508 um on
  the east edge. VDD and VSS stay 21 M9 straps each.
- The bumps stand on every fourth M9 strap of each rail, 43.2 um apart
  across as in 1.x, and 40 um apart up in eight rows at y = 18.1 to 298.1 um
  (50 um in 1.x).
- The block draws 154.98 mW at the workload (145.99 mW in 1.1), each lane
  32.23 mW. The drop is 1.76% of VDD at the top, within its 2.0% share, and
  0.83% inside a lane.
- The least port margins in run 50 are ``ant_ready`` into the output FIFO's
  clock gates (+67.1 ps of setup at SS), the scan inputs into lane 0
  (+74.9 ps), ``beam_valid`` into the input buffer's clock gates (+81.2 ps)
  and ``rst_n`` (+86.2 ps); in hold at FF, ``beam_valid`` (+31.9 ps) and
  ``beam_data`` (+32.8 ps). The budgets are those of the Port budgets section.
- The lane and the top hold groups of spare cells for a metal-only change:
  30 groups of ten in the lane and 32 of seven at the top, every input tied
  low and every output open, named ``spare_gNN_`` (specification, Spare
  cells).
- Each lane also holds the scan flip-flops of generators 2 and 3, so every
  chain is longer than in the table of release 1.1. ``make
  g4-scan-shift-check`` shifts through every chain of the derivative's
  placed netlists, the top with its partitions.

``make handoff-2.0`` gathers the views of release 2.0 into
``build/handoff_2_0`` as ``make handoff-1.1`` does for 1.1, from the
derivative's lane and top, release 1.0's projection partition and the runs
of ``cfr_lane_g4``, ``cfr_projection_g4`` and ``cfr_top_g4``; the handed-over
views come from release runs 70, 71 and 72 at commit 06020be. It adds a table
of the spare cells of the lane and of the top (``cfr_lane.spares.tsv``,
``cfr_top.spares.tsv``): each cell's instance, cell, lower left corner in um
and DEF orientation in the final layout. A table is written only if the level
has spares and every spare is placed, do-not-touch and has each input on a
tie net. As for 1.x, nothing is handed over unless every run reads SIGNOFF
PASS: the handoff stops on any other verdict before anything is copied.

Release 2.1
-----------

Release 2.1 adds lane register 4, the pulse select of antenna 2k+1, so that
the two antennas of a lane can play different pulses (specification,
Release 2.1: pulse select per antenna). A write to register 2 now sets the
select of both antennas, and a write to register 4 that of antenna 2k+1
alone. A source that writes lane register addresses 0 to 3 only sees the
behaviour of 2.0. While antennas play different pulses the beam nulls leak
(specification, Pulse generators). Ports, the stream, the latency, the reset
and the projection partition are those of 2.0. Release 2.1 is commit 859716a,
signed off in release runs 90 (``cfr_lane_2_1``) and 91 (``cfr_top_2_1``)
after a whole ``make signoff`` of that commit passed all ten configurations
of releases 1.0 to 2.1 (runs 80 to 89).

- The change is a metal-only ECO on the routed 2.0 lane from its spare
  cells: no cell of 2.0 is added, removed, moved or resized, and the fill is
  kept. The lane's LEF is that of 2.0, byte for byte. Its Liberty and GDS are
  new.
- The top is the 2.0 top: its DEF and netlist are the 2.0 files, byte for
  byte, and its GDS is merged again with the 2.1 lane in all four places.
- The lane draws 32.24 mW at the workload (32.23 mW in 2.0), and the block
  155.05 mW (154.98 mW). The drop is 1.76% of VDD at the top and 0.83%
  inside a lane, as in 2.0.
- Each lane has six more scan flip-flops, all on chain 5, whose stages do
  not invert. At the top chain 5 holds 4,327 flip-flops, 24 more than in
  2.0, and inverts as often as in 2.0, so a pattern's polarity at
  ``scan_out[5]`` is that of 2.0 while its length grows by 24. The other
  chains are those of 2.0.

.. list-table:: Top chains of release 2.1
   :header-rows: 1

   * - chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - flip-flops
     - 4,242
     - 4,247
     - 4,302
     - 4,303
     - 4,302
     - 4,327
     - 4,302
     - 4,303

``make handoff-2.1`` gathers the views of release 2.1 into
``build/handoff_2_1``: the 2.1 lane's views, the 2.0 top with its GDS merged
again and the 2.0 projection partition, from the runs of ``cfr_lane_2_1``,
``cfr_projection_g4`` and ``cfr_top_2_1``. The lane's spare table leaves out
the 45 spare cells that the ECO used, so 285 of its 330 spares remain, the
30 tie cells among them. The top's table is that of 2.0.

Release 3.0
-----------

Release 3.0 is the next release to be handed over, and is not yet handed
over. It keeps 2.1's function at every port in every cycle but one, where it
mends the reset: ``beam_ready`` is 0 in the cycle after ``rst_n`` is sampled
low, so no beat is taken and lost there (specification, Reset). It keeps
2.0's outlines (102.06 x 119.61 um, 212.112 x 61.29 um and 228.042 x
316.17 um), so it drops into 2.0's place in the chip. Signed off with the
mend in runs 111 to 113, it draws 24.02 mW a lane, 13.70 mW in the
projection partition and 112.13 mW in all at the workload, against 32.24,
23.77 and 155.05 mW in 2.1, with the saving estimated on the kit's abstract
SRAM model.

- ``rst_n`` now also reaches the input buffer's ``beam_ready`` register in
  the west column, through one gate. At SS its input paths have +133.7 ps
  (``rst_n_east``) and +151.3 ps (``rst_n_west``) of setup, and
  ``beam_ready``'s register +104.6 ps, from ``beam_valid``. At FF the pin's
  hold is +38.9 ps into ``beam_ready``'s register (run 113).
- The lane's pins on its south, west and east edges keep their places, as
  the floorplan check holds them against the 1.0 lane. The layouts are new,
  so every view is new.
- Scan chains are stitched by location again: the lane's eight chains hold
  804 or 805 flip-flops, the projection partition's 699 or 700, and the top's
  chains 4,246 to 4,307 (``make power-scan-shift-check``). Pattern lengths
  therefore differ from 2.1's.
- The projection partition now has 12 groups of spare cells, and the lane
  2.0's 30 groups again, none used.
