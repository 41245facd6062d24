Bus plan
========

Seven buses cross the top level. Every one runs from a register to a
register: a partition's port register, or a station register in the top's
west or east column. A bus therefore costs whole cycles, fixed by the RTL,
and its timing is one wire between two registers, budgeted in the port budget
note. The lanes' beat and antenna buses pass through lanes as feedthroughs,
identical in all four lanes, so that no lane-to-lane bus runs in the 8 um
channels.

.. list-table::
   :header-rows: 1

   * - bus
     - path
     - bits
     - feedthrough
     - stations
     - cycles
     - layers, routed
   * - beat bus
     - west column to lanes 0 and 2
     - 157
     - none
     - one in the west column
     - 2, slot register to lane pins
     - M5 35%, M3 33%, M7 20%, M4 7%
   * - beat bus
     - lane 0 to lane 1, lane 2 to lane 3
     - 157
     - lanes 0 and 2 (``beam_in_*`` to ``beam_out_*``)
     - the lanes' port registers
     - 2
     - M2 51%, M4 45%
   * - antenna chain
     - lane 0 to lane 1, lane 2 to lane 3
     - 64
     - none
     - port registers
     - 2
     - M4 73%, M2 22%
   * - antenna chain
     - lanes 1 and 3 to the east column
     - 130
     - lanes 1 and 3 (``ant_in_data`` to ``ant_out_data[63:0]``)
     - the east column's input register
     - 1 after the lane's port register
     - M4 25%, M5 24%, M3 21%, M2 12%
   * - peak
     - each lane to the projection partition, across a channel
     - 68
     - none
     - port registers at both ends
     - 2
     - M5 78%, M3 14%, M7 5%
   * - coefficient
     - projection partition to each lane, across a channel
     - 51
     - none
     - port registers at both ends
     - 2
     - M5 82%, M3 10%, M7 5%
   * - matrix writes
     - west column to the projection partition's west edge
     - 79
     - none
     - one in the west column
     - 2, slot register to partition pins
     - M5 36%, M3 32%, M7 17%, M4 7%
   * - credit return
     - east column to west column
     - 2
     - none
     - two, after the east column's release register
     - 3
     - M4 37%, M2 24%, M6 21%, M3 8%

The beat bus carries the slot token, the sample and configuration flags,
the set, the sample index, a lane write's target, lane, broadcast flag and
address, and 128 bits of data. The antenna chain carries a slot strobe, a
valid flag and two or four antennas. The peak bus carries one antenna's record
a cycle, two cycles a window. The coefficient bus likewise carries one
antenna's coefficient a cycle.

Layers
------

The partitions route on M1 to M6. Their pins are on M4 on the west and east
edges and on M5 on the north and south edges, three tracks apart. The top
routes signals on M2 to M7 and straps power on M8 and M9. Of the top's
signal layers, M3, M5 and M7 run north to south and M2, M4 and M6 east to
west.

The routed wires of each bus are measured on the top's final database by
``make bus-layers`` (``scripts/bus_layers.tcl``). A bus is found by the
partition pins and top ports that it joins, and its nets run from there
through the repeaters that the flow inserted to the next logic cell,
register or partition pin. The partitions' own wires, from a pin to its port
register, are not counted. The credit return joins no partition pin, so it is
taken as the whole input cone of its three stations. The beat bus into lanes
0 and 2 and the matrix writes share the west station's nets for the address
and the low 64 data bits, and these count in both rows. Repeaters are the
buffers and inverters that the flow added. The inverters that synthesis put
behind registers' inverted outputs are not counted. Summed over
every net of the top, the same measurement gave the layer lengths of the
top's sign-off run 12 exactly (119,050.3 um in all).

The figures below are those of the top built at commit 0fb2263 and signed
off in run 16, with the partitions of runs 13 and 14. No bus has wire on M1,
M8 or M9. A pin is one bus bit at one partition pin or port, so the beat bus
into lanes 0 and 2 has twice 157 pins.

.. list-table:: Wire length in um by layer, sign-off run 16
   :header-rows: 1

   * - bus
     - pins
     - repeaters
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
     - longest net
   * - beat bus, west column to lanes 0 and 2
     - 314
     - 607
     - 719.9
     - 7,183.6
     - 1,489.4
     - 7,646.3
     - 521.9
     - 4,480.8
     - 22,041.9
     - 84.8
   * - beat bus, lane to lane
     - 314
     - 415
     - 1,320.1
     - 65.8
     - 1,161.9
     - 0.6
     - 57.0
     - 0.0
     - 2,605.4
     - 8.1
   * - antenna chain, lane to lane
     - 128
     - 65
     - 222.8
     - 3.3
     - 739.3
     - 0.5
     - 44.1
     - 0.0
     - 1,009.9
     - 8.2
   * - antenna chain, lanes 1 and 3 to the east column
     - 260
     - 527
     - 1,082.2
     - 1,891.8
     - 2,259.2
     - 2,188.2
     - 767.4
     - 762.0
     - 8,950.8
     - 73.6
   * - peak
     - 272
     - 137
     - 23.7
     - 307.4
     - 35.1
     - 1,713.0
     - 4.5
     - 101.8
     - 2,185.3
     - 8.2
   * - coefficient
     - 204
     - 46
     - 16.4
     - 164.6
     - 35.1
     - 1,365.4
     - 5.8
     - 80.2
     - 1,667.4
     - 8.3
   * - matrix writes
     - 79
     - 100
     - 208.8
     - 1,433.4
     - 332.9
     - 1,654.7
     - 134.3
     - 777.3
     - 4,541.4
     - 72.7
   * - credit return
     - 12
     - 21
     - 166.8
     - 58.5
     - 255.7
     - 25.9
     - 144.6
     - 43.2
     - 694.7
     - 69.6
   * - beam stream, west ports
     - 138
     - 758
     - 437.0
     - 1,074.6
     - 512.2
     - 907.2
     - 33.2
     - 535.3
     - 3,499.5
     - 40.5
   * - antenna stream, east ports
     - 258
     - 435
     - 1,780.8
     - 4,228.1
     - 2,626.4
     - 3,903.5
     - 1,592.8
     - 3,216.1
     - 17,347.6
     - 121.9
   * - scan chains
     - 96
     - 240
     - 1,122.9
     - 706.5
     - 2,321.0
     - 1,137.0
     - 1,642.1
     - 1,138.0
     - 8,067.6
     - 78.0
   * - ``scan_en``
     - 1
     - 349
     - 706.1
     - 1,222.7
     - 633.4
     - 322.5
     - 512.9
     - 483.8
     - 3,881.5
     - 71.5

The buses between neighbouring partitions cross their channels straight. The
antenna chain between lanes averages 7.9 um a pin, the peak bus 8.0 um, the
coefficient bus 8.2 um and the beat bus between lanes 8.3 um. The antenna
chain, the peak bus and the coefficient bus run mostly on the pins' own layer
(M4 at the lanes' west and east edges, M5 at the north and south edges), and
the beat bus between lanes about half on M4 and half on M2. The flow put 0.23
repeaters a pin on the coefficient bus, 0.5 on the antenna chain and the peak
bus, and 1.3 on the beat bus between lanes.

The 22.608 um offset between each lane's ``beam_out_*`` pins and the next
lane's ``beam_in_*`` pins, which had lengthened this bus to 31.4 um a pin, was
fixed in commit ccce71d.

The credit return's three stations were all placed in the west column, at
x = 4.1 to 5.5 um. Its east-to-west wire is therefore the east column's
release logic driving the first station across the die, not a wire between
two station registers. The bus has 21 repeaters and its longest net is
69.6 um. This path is timed only by the top's own sign-off run.

Wires that run along the columns take the north-south layers. M3, M5 and M7
hold 88% of the beat bus into lanes 0 and 2, 85% of the matrix writes, 54% of
the antenna chain into the east column and 65% of the antenna stream at the
east ports.

Latency shares
--------------

The peak loop, from the decision token at lane 0 to the last coefficient at a
lane, has the shares below. The measured figure is the peak-loop monitor's
over every bench run.

.. list-table::
   :header-rows: 1

   * - share
     - budget (cycles)
     - design (cycles)
   * - lane: decision token to the second peak record at the pins
     - 34
     - 31
   * - peak bus, with lanes 1 and 3 two cycles behind
     - 4
     - 4
   * - projection: last record to last coefficient at the pins
     - 30
     - 29
   * - coefficient bus
     - 2
     - 2
   * - reserve
     - 2
     - 
   * - total
     - 72
     - 62 measured

From input to output, without backpressure, a sample waits for its slot (1 to
7 cycles), reaches lane 0 two cycles after its slot's issue, spends 4D = 244
cycles in the delay line and the lane's 12 cycles from token to antenna beat,
passes lane 1 (2 cycles at the beat bus and 2 on the chain, which overlap)
and the east column's register and FIFO (2 cycles), for 263 to 269 cycles
against the 400 allowed.

Flat slack
----------

We time the top flat with its five partitions, from the final netlists and
the parasitics that the sign-off runs extracted (each partition's read under
its instance path), with the top's SDC of each mode and the clock trees
propagated (``make flat-timing``, ``scripts/flat_timing.tcl``). Setup is taken
at SS and hold at FF. The figures come from sign-off runs 13 (lane), 14
(projection partition) and 16 (top), as the run records (Whole sign-off runs
of every level) give them, on the layouts built at commit 0fb2263. The credit
return runs inside the top and is timed by the top's own sign-off run.

.. list-table:: Slack in ps
   :header-rows: 1

   * - bus
     - setup, ``func``
     - hold, ``func``
     - setup, ``shift``
     - hold, ``shift``
   * - beat bus, west column to lanes 0 and 2
     - 357.6
     - 80.2
     - 9393.0
     - 129.4
   * - beat bus, lane to lane
     - 478.6
     - 77.3
     - 9480.9
     - 84.1
   * - antenna chain, lane to lane
     - 583.0
     - 58.6
     - none
     - none
   * - antenna chain, lanes 1 and 3 to the east column
     - 213.2
     - 47.5
     - 9213.2
     - 124.4
   * - peak
     - 544.4
     - 67.0
     - 9544.4
     - 67.0
   * - coefficient
     - 403.3
     - 68.6
     - 9403.3
     - 68.6
   * - matrix writes
     - 464.5
     - 68.2
     - 9624.2
     - 70.9
   * - whole flat design
     - 24.0
     - 15.0
     - 7535.9
     - 15.0

In mode ``shift`` OpenSTA finds no path on the antenna chain between lanes,
and its shift hold figures of the buses that start or end behind a clock
gate are too high. With ``scan_en`` at 1 it drops the clock gates' only
rising arc, whose condition the kit's Liberty writes for the falling arcs, so
every register behind a clock gate loses its clock in that mode
(``runs/shift_timer.rst``). The 1.1 figures below are timed in the router's
timer, which keeps the arc. The closest margins are the antenna chain into the east
column (setup +213.2 ps, hold +47.5 ps). The whole design's worst setup is
+24.0 ps at SS, in the projection partition, and its worst hold +15.0 ps at
FF, a scan hop in ``u_lane0``. The partitions' own runs give +23.9 ps and
+14.7 ps.

This job reads the top's SDC, whose port budgets OpenSTA places on the flat
netlist at an SRAM's clock pin in lane 1, 13.9 ps before sign-off's register
at SS, so paths from the top's input ports read 13.9 ps better here than in
sign-off (``ant_ready`` into the output FIFO's clock gate +66.4 against +52.6
ps; run record Flat timing and bus layers of the derivative G4, Port
budgets). With sign-off's written constraints OpenSTA would lose every port
path in mode ``shift``, so 1.0 keeps this job.

Release 1.1
~~~~~~~~~~~

``make eco-flat-timing`` times the 1.1 top with the 1.1 lane in its four
places and the projection partition of 1.0, in the router's timer, and fails
on a bus without a path in either mode. The figures come from the working
build's sign-off runs 23 (``cfr_lane_1_1``), 14 (``cfr_projection``) and 24
(``cfr_top_1_1``). The 1.0 columns are those of the table above. Since
commit 1fa8ccc the job reads the constraints that the top's sign-off run
wrote; on the clean checkout's runs 45, 43 and 46 every figure of this table
read the same.

.. list-table:: Slack in ps, 1.0 against 1.1
   :header-rows: 1

   * - bus
     - setup ``func``, 1.0
     - setup ``func``, 1.1
     - hold ``func``, 1.0
     - hold ``func``, 1.1
     - hold ``shift``, 1.1
   * - beat bus, west column to lanes 0 and 2
     - 357.6
     - 357.7
     - 80.2
     - 80.2
     - 80.2
   * - beat bus, lane to lane
     - 478.6
     - 478.5
     - 77.3
     - 77.0
     - 77.0
   * - antenna chain, lane to lane
     - 583.0
     - 583.2
     - 58.6
     - 58.5
     - 58.5
   * - antenna chain, lanes 1 and 3 to the east column
     - 213.2
     - 209.8
     - 47.5
     - 47.6
     - 47.6
   * - peak
     - 544.4
     - 544.0
     - 67.0
     - 67.0
     - 67.0
   * - coefficient
     - 403.3
     - 403.2
     - 68.6
     - 68.6
     - 68.6
   * - matrix writes
     - 464.5
     - 465.1
     - 68.2
     - 68.0
     - 68.0
   * - whole flat design
     - 24.0
     - 21.4
     - 15.0
     - 15.0
     - 15.0

Every bus is met in both modes. Setup in mode ``shift`` is at least 9,209.8
ps on every bus. The whole design's worst setup reads 21.4 ps in the router's
timer against 24.0 ps in OpenSTA on the same path in ``u_lane1``'s square
root, a difference of delay calculation on its first XOR gate, not of the
release. The credit return is timed by the top's own run (``runs/eco_1_1.rst``):
its wire is now 1,229.1 um with 24 repeaters and a longest net of 87.9 um,
against 694.7 um, 21 and 69.6 um in 1.0, because the stations' whole input
cone, scan and reset included, now crosses the die, while each data hop is
at most 120 um.

Derivative G4
~~~~~~~~~~~~~

``make g4-flat-timing`` times the derivative's top with its lane in the four
places and the projection partition, in the router's timer under the same
rule that every bus must have a path in both modes. It also times the credit
return's three stations as endpoints of their own, since that bus joins no
partition pin. It reads the constraints that each top's sign-off run wrote,
so that the port budgets start at sign-off's clock pin. The G4 figures come
from sign-off runs 38 (``cfr_lane_g4``) and 39 (``cfr_projection_g4``), each
SIGNOFF PASS, and run 50 (``cfr_top_g4``, the closed top of commit c813a1a,
SIGNOFF OPEN then on the die goal's earlier bound of 72,100.0 um2 alone),
made at commit 0ddafc5. The 1.1
figures are ``make g4-flat-timing-1-1`` on runs 23, 14 and 24 at commit
d0a2392, which repeats the 1.1 table above exactly and adds the credit
return, with station 0's from the job that reads sign-off's constraints.

.. list-table:: Slack in ps, 1.1 against G4
   :header-rows: 1

   * - bus
     - setup ``func``, 1.1
     - setup ``func``, G4
     - hold ``func``, 1.1
     - hold ``func``, G4
     - hold ``shift``, G4
   * - beat bus, west column to lanes 0 and 2
     - 357.7
     - 331.5
     - 80.2
     - 89.2
     - 89.2
   * - beat bus, lane to lane
     - 478.5
     - 395.1
     - 77.0
     - 71.6
     - 71.6
   * - antenna chain, lane to lane
     - 583.2
     - 555.9
     - 58.5
     - 67.8
     - 67.8
   * - antenna chain, lanes 1 and 3 to the east column
     - 209.8
     - 209.7
     - 47.6
     - 23.7
     - 23.7
   * - peak
     - 544.0
     - 540.8
     - 67.0
     - 71.0
     - 71.0
   * - coefficient
     - 403.2
     - 353.9
     - 68.6
     - 78.6
     - 78.6
   * - matrix writes
     - 465.1
     - 470.8
     - 68.0
     - 87.7
     - 87.7
   * - credit return, worst of its stations
     - 234.5
     - 140.7
     - 45.0
     - 72.5
     - 72.5
   * - whole flat design
     - 21.4
     - 23.3
     - 15.0
     - 14.0
     - 14.0

Every bus is met in both modes. Setup in mode ``shift`` is at least 9,209.7
ps on every partition bus and 7,516.7 ps over the whole design. The antenna
chain into the east column is still the closest partition bus in setup
(+209.7 ps) and is now the closest in hold (+23.7 ps at FF), since the hold
repair no longer pads it for a clock branch that global routing priced
60 ps late: it carries 269 hold buffers against 1,112 in the second pass
(run 41) and 324 in 1.1 (run record, Closure of the derivative's top). The
second pass read +191.4 and +62.5 ps there, and the beat bus from the west
column +263.8 ps of setup against +331.5 ps now; the other buses moved by at
most 9.8 ps.

The whole design's worst setup, +23.3 ps at SS, is in the projection
partition's engine, and its worst hold, +14.0 ps at FF, in the top. The
credit return's worst setup is station 0's, +140.7 ps on ``ant_ready``,
which no longer passes through hold buffers (+26.5 ps in the second pass),
and its worst hold is station 0's too, +72.5 ps at FF. The hop from station 1
to station 2 is about 180 um between their registers; the specification
(Derivative G4, Floorplan) gives the reason.

Release 3.0
~~~~~~~~~~~

``make power-flat-timing`` times the 3.0 top with the 3.0 lane in its four
places and the 3.0 projection partition under the same job and rule as
release 2.0, the credit return's three stations included. The 3.0 figures
come from sign-off runs 111 (``cfr_lane_3_0``), 112 (``cfr_projection_3_0``)
and 113 (``cfr_top_3_0``), each SIGNOFF PASS, on the layouts of commit
a06cd92 with the reset mend. The G4 columns are those of the table above.

.. list-table:: Slack in ps, G4 against 3.0
   :header-rows: 1

   * - bus
     - setup ``func``, G4
     - setup ``func``, 3.0
     - hold ``func``, G4
     - hold ``func``, 3.0
     - hold ``shift``, 3.0
   * - beat bus, west column to lanes 0 and 2
     - 331.5
     - 248.6
     - 89.2
     - 91.0
     - 91.0
   * - beat bus, lane to lane
     - 395.1
     - 427.2
     - 71.6
     - 59.5
     - 59.5
   * - antenna chain, lane to lane
     - 555.9
     - 578.2
     - 67.8
     - 62.5
     - 62.5
   * - antenna chain, lanes 1 and 3 to the east column
     - 209.7
     - 379.7
     - 23.7
     - 24.2
     - 24.2
   * - peak
     - 540.8
     - 555.3
     - 71.0
     - 71.1
     - 71.1
   * - coefficient
     - 353.9
     - 381.6
     - 78.6
     - 70.4
     - 70.4
   * - matrix writes
     - 470.8
     - 432.9
     - 87.7
     - 95.5
     - 95.5
   * - credit return, worst of its stations
     - 140.7
     - 177.7
     - 72.5
     - 43.4
     - 43.4
   * - whole flat design
     - 23.3
     - 28.4
     - 14.0
     - 13.8
     - 13.8

Every bus is met in both modes. Setup in mode ``shift`` is at least 9,248.6
ps on every partition bus and 7,516.4 ps over the whole design. The antenna
chain into the east column is still the closest bus in hold (+24.2 ps at
FF), and it now carries 642 repeaters against 399 in 2.0, over 8,964.1 um of
wire against 8,078.5 um (``make power-bus-layers`` and ``make
g4-bus-layers`` on the routed tops). Its setup rose from +209.7 to +379.7 ps.
The credit return keeps its stations: 1,842.6 um of wire with 45 repeaters,
against 1,944.2 um with 50 in 2.0, and its worst setup and hold are station
0's, +177.7 ps at SS and +43.4 ps at FF. The whole design's worst setup is
+28.4 ps at SS, against +34.8 and +30.9 ps in the partitions' own runs, and
its worst hold +13.8 ps at FF, as in the top's own run.
