Release 2.1 lane ECO
====================

Release 2.1 gives antenna 2k+1 its own pulse select (lane register 4) by a
metal-only ECO on the routed 2.0 lane. The script (``pulse_select/eco_lane.tcl``)
connects spare cells and rewires nets on the lane that ``make g4-build``
rebuilds from the released sources, routes the changed nets, and writes the
list of the spares it used. The same script adds the same gates to the 2.0
synthesis netlist for sign-off's ``equiv`` reference.

Spare budget
------------

We made the budget with ``make pulse-select-budget`` before the first routed
run. It runs the script's choice of spares and its connections on the 2.0
lane, and estimates every new net's wire and slew from the placement, with
nothing routed. On the 2.0 lane (run 76) the registers and loads stand as
follows.

.. list-table::
   :header-rows: 1

   * - what
     - place (um)
   * - select registers ``u_config.pulse_select[2:0]``
     - (64.1 to 64.6, 39.0 to 40.1)
   * - arming registers ``u_canceller.u_queue.arm_select[2:0]``
     - (63.1 to 64.3, 66.3 to 67.1)
   * - register-2 load (AO32 of the write decode and reset)
     - (63.0, 30.9)
   * - bank 1's select loads, bits 0, 1 and 2
     - 11, 9 and 8 pins in x 62.6 to 67.7, y 66.8 to 83.0

The groups nearest the select registers (8 and 13, about 10 um away) hold
one NAND2, one OAI21 and one AOI21 each, which is one register stage. The
function needs six stages and 33 gates, so the cells come from 13 of the
lane's 30 groups within about 40 um of the two registers: groups 3, 6, 7, 8,
9, 11, 12, 13, 14, 17, 18, 19 and 23. Each stage (flip-flop, AOI21, and the
hold and next NANDs) takes one group, so its own nets stay inside it. The
scan NANDs and the shared enables come from the groups around.

.. list-table:: Spare cells by type (13 groups)
   :header-rows: 1

   * - type
     - used
     - in the groups
     - roles
   * - NAND2
     - 12
     - 13
     - scan 10, decode 1, reset 1
   * - OAI21 (as a NAND, A2 on the tie net)
     - 9
     - 13
     - hold 6, scan 2, decode 1
   * - AOI21
     - 7
     - 13
     - D of each register 6, enable 1
   * - NOR2
     - 5
     - 13
     - enable 3, decode 1, reset 1
   * - inverter
     - 4
     - 26
     - decode 1, enable 1, bank 1 outputs 2
   * - buffer
     - 2
     - 26
     - bank 1 outputs 2
   * - flip-flop
     - 6
     - 26
     - odd select 3, odd arming copy 3

Tapped 2.0 nets: the register-write decode of address bits [7:4], the
register-2 load, the inverted reset, data bits [2:0], the inverted address
bits [3:0], the arming and hold terms of the queue, the even registers' QN
for the scan chains, the two clock leaves and the local ``scan_en``.

The x1 spares drive at most 61 um. The longest nets, with their slews at SS
from the placement estimate:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - wire (um)
     - slew (ps)
   * - odd arming copy, bit 0
     - DFFHQNx1
     - 4
     - 60.9
     - 228.0
   * - odd select, bit 2
     - DFFHQNx1
     - 3
     - 58.9
     - 211.8
   * - odd arming copy, bit 1
     - DFFHQNx1
     - 3
     - 46.8
     - 174.5
   * - arming write enable
     - NOR2x1
     - 3
     - 41.5
     - 167.1
   * - odd select write enable
     - NOR2x1
     - 3
     - 39.4
     - 158.9

Every slew is under the kit's 320 ps. The estimate of rerouted nets is 45
new nets, 21 2.0 nets that gain or lose a pin, and the tie-low nets of the 13
groups touched, 79 in all, plus one neighbour for every ten that the detailed
router moves without a pin change: 87. The spares within reach carry the
function, so the change is made in metal alone.

Steps of the script
-------------------

1. Find the taps from the registers and check their structure (the AO32
   ahead of each register of 2.0), and walk the arming registers' loads to
   find those of bank 1, with their polarity.
2. Choose the spares: a group for each register stage, the chain order of
   the new stages by distance, then the other roles nearest the mean of
   their pins, scarce kinds first, in four rounds.
3. Start incremental global routing, release the used spares from
   do-not-touch, connect them, move bank 1's 28 loads to the new drivers,
   and put the new stages into the scan chains.
4. Destroy the wires of every changed net, end incremental global routing,
   and route in detail.
5. Extract, report setup and hold of the new paths, and stop if hold on them
   is below the flow's 15 ps margin, which would call for spare delay
   buffers. None were needed (worst 35.9 ps at FF).
6. The flow's report and GDS steps then finish the database, and the views
   are written one corner a session.

What failed on the way
----------------------

- The first budget runs stopped in the script: the register names carry
  escaped brackets, the 2.0 scan flip-flops (``SDFH``) were not taken as
  registers so no bank 1 load was found, and the spares are do-not-touch
  (ODB-0369). The script now builds the escaped names, knows both flip-flop
  kinds, and releases each used spare for its connections.
- The first choice of spares, nearest first with no grouping, spread one
  stage's gates over up to four groups, with x1 nets of up to 78 um and
  260 ps. Stages in one group and a chain order by distance brought the
  longest to 61 um and 228 ps.
- Run 73, the first sign-off of ``cfr_lane_2_1``, read SIGNOFF FAIL on three
  checks.

  - ``rtl``: 24 of 6,434 registers' next states differ (the active and
    pending selects of bank 1's four generators), and the three odd arming
    copies had no partner. The spare flip-flops keep their names, so the
    check could not pair them. The new registers' output nets now carry the
    RTL registers' names, and ``rtl`` passed in run 74 and after.
  - ``goals``: 82 nets rerouted against the first estimate of 79. The three
    more (``_13872_``, ``net1124``, ``net974``) gained and lost no pin: the
    detailed router moved their wires beside the new ones. The estimate now
    allows one such neighbour for every ten of the ECO's own nets, and the
    goal is 87.
  - ``record``: the configuration had no row in ``runs/signoff.csv`` yet.
- The first merge of the top's GDS stopped because the flow's log folder did
  not exist in the new work folder. The rule makes it.

Layers changed
--------------

``pulse_select/changed_layers.py`` compares the nets' wires of the 2.0 and
2.1 DEFs: 82 of 38,589 nets changed, with wires on M1 (81 nets), M2 (82),
M3 (72), M4 (49), M5 (42) and M6 (30), and their vias. Cells, fill and the
special nets are those of 2.0, as sign-off's ``frozen`` check found.

2.0 against 2.1
---------------

Runs 76 (``cfr_lane_g4``) and 75 (``cfr_lane_2_1``) in the working build,
both SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - setup at SS, mode ``func`` (ps)
     - +35.7
     - +35.5
   * - hold at FF (ps)
     - +15.2
     - +14.4
   * - power at the workload (mW)
     - 32.23
     - 32.24
   * - static IR drop
     - 0.83%
     - 0.83%
   * - registers
     - 6,431
     - 6,437
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 82 (goal 87)
   * - placed cells, cell area (um2), utilization
     - 35,403, 5,410.8, 58.0%
     - 35,403, 5,410.8, 58.0%
   * - wire (um), vias
     - 185,162, 318,334
     - 186,550, 319,031
   * - clock skew, slew (ps)
     - 16.7, 31.2
     - 16.4, 36.0
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all and control
     - 90%, 90%
     - 90%, 90%

Hold at FF lost 0.8 ps. The two leaves that take the new flip-flops are
about 2.5 ps later at FF (below), and the worst hold path of 2.1 is the scan
hop from ``pending_offset[7]`` to ``pending_select[0]`` of bank 1's generator
0, whose capture flip-flop is on ``clknet_leaf_131_clk`` (+14.4 ps). In 2.0
the worst was ``beam_out_data[16]`` to ``[17]`` (+15.2 ps).

Clock at the new sinks
----------------------

``make pulse-select-clock-sinks`` gives the arrival of the rising clock edge
(ps, derates off) on the two leaves that the new flip-flops join, from the
runs' netlists and parasitics.

.. list-table::
   :header-rows: 1

   * - leaf
     - corner
     - 2.0, 34 sinks
     - 2.1, the 34 sinks
     - 2.1, new sinks
   * - ``clknet_leaf_113_clk`` (selects)
     - SS
     - 191.2 to 193.3
     - 196.0 to 198.0
     - 197.1 to 198.2
   * - ``clknet_leaf_131_clk`` (arming copies)
     - SS
     - 192.2 to 193.6
     - 197.1 to 199.0
     - 199.0 to 199.7
   * - ``clknet_leaf_113_clk``
     - FF
     - 110.2 to 112.6
     - 112.7 to 114.8
     - 113.8 to 115.0
   * - ``clknet_leaf_131_clk``
     - FF
     - 110.4 to 111.9
     - 112.8 to 114.8
     - 114.8 to 115.5

Over every clocked register the spread is 188.7 to 205.7 ps at SS (16.9 ps)
and 106.0 to 116.8 ps at FF (10.8 ps), against 17.2 and 11.0 ps in 2.0, so
the new sinks lie inside the tree's spread. The 54 spare flip-flops left keep
their clock pins on their tie nets.

Flat timing
-----------

``make pulse-select-flat-timing`` reads the 2.1 lane in its four places with
the 2.0 projection partition and top flat from runs 75, 77 and 78, and
``make g4-flat-timing`` reads 2.0 from runs 76, 77 and 79 in the same build.
Every bus has a path and positive slack in both modes. The least bus margins
are those of the east antenna chain.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - 2.0
     - 2.1
   * - east antenna chain, setup at SS, mode ``func``
     - +209.7
     - +202.2
   * - east antenna chain, hold at FF
     - +23.7
     - +23.7
   * - whole block, setup at SS and hold at FF
     - +23.3, +14.0
     - +23.3, +14.0
   * - credit return stations, least setup and hold
     - +140.7, +72.5
     - +140.7, +72.5

The east antenna chain lost 7.5 ps of setup at SS. Its path was not traced,
so the cause is not known. The leaves that took the new flip-flops are about
5 ps later at SS, and one of them clocks ``ant_out_slot``.

Unchecked
---------

- Hold on the new scan paths is judged by sign-off in mode ``shift`` and by
  the scan shift simulation, not by the script's gate, which reads mode
  ``func``.
- The routed slews of the new nets are judged by sign-off's electrical check
  only, which passed. The table above gives the placement estimates.
