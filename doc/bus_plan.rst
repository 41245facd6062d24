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
     - M5 35%, M3 32%, M7 20%, M4 7%
   * - beat bus
     - lane 0 to lane 1, lane 2 to lane 3
     - 157
     - lanes 0 and 2 (``beam_in_*`` to ``beam_out_*``)
     - the lanes' port registers
     - 2
     - M5 30%, M3 30%, M4 16%, M7 12%
   * - antenna chain
     - lane 0 to lane 1, lane 2 to lane 3
     - 64
     - none
     - port registers
     - 2
     - M4 83%, M2 11%, M6 7%
   * - antenna chain
     - lanes 1 and 3 to the east column
     - 130
     - lanes 1 and 3 (``ant_in_data`` to ``ant_out_data[63:0]``)
     - the east column's input register
     - 1 after the lane's port register
     - M5 29%, M3 27%, M4 17%, M7 9%
   * - peak
     - each lane to the projection partition, across a channel
     - 68
     - none
     - port registers at both ends
     - 2
     - M5 78%, M3 16%
   * - coefficient
     - projection partition to each lane, across a channel
     - 51
     - none
     - port registers at both ends
     - 2
     - M5 80%, M3 10%, M7 8%
   * - matrix writes
     - west column to the projection partition's west edge
     - 79
     - none
     - one in the west column
     - 2, slot register to partition pins
     - M5 37%, M3 31%, M7 17%, M4 7%
   * - credit return
     - east column to west column
     - 2
     - none
     - two, after the east column's release register
     - 3
     - M4 34%, M6 20%, M7 18%, M2 15%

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
every net of the top, the same measurement gives the layer lengths of the
top's sign-off run 12 exactly (119,050.3 um in all).

The figures below are those of the layout signed off in run 12, which was
routed at commit e1ea627. No bus has wire on M1, M8 or M9. A pin is one bus
bit at one partition pin or port, so the beat bus into lanes 0 and 2 has
twice 157 pins.

.. list-table:: Wire length in um by layer, sign-off run 12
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
     - 587
     - 682.6
     - 7,241.4
     - 1,588.4
     - 7,693.2
     - 659.7
     - 4,419.2
     - 22,284.6
     - 79.2
   * - beat bus, lane to lane
     - 314
     - 692
     - 734.3
     - 2,929.1
     - 1,591.7
     - 3,001.6
     - 398.7
     - 1,210.6
     - 9,866.0
     - 32.3
   * - antenna chain, lane to lane
     - 128
     - 0
     - 107.9
     - 1.0
     - 846.9
     - 0.6
     - 70.1
     - 0.0
     - 1,026.5
     - 8.2
   * - antenna chain, lanes 1 and 3 to the east column
     - 260
     - 607
     - 1,038.4
     - 2,908.8
     - 1,792.7
     - 3,107.3
     - 978.9
     - 1,018.6
     - 10,844.7
     - 68.6
   * - peak
     - 272
     - 136
     - 22.8
     - 338.1
     - 31.0
     - 1,692.8
     - 4.0
     - 89.3
     - 2,178.1
     - 8.2
   * - coefficient
     - 204
     - 26
     - 5.1
     - 167.2
     - 20.4
     - 1,299.8
     - 7.6
     - 131.3
     - 1,631.3
     - 8.4
   * - matrix writes
     - 79
     - 104
     - 212.2
     - 1,398.2
     - 321.1
     - 1,696.5
     - 142.3
     - 760.1
     - 4,530.3
     - 66.8
   * - credit return
     - 12
     - 21
     - 128.9
     - 33.8
     - 298.3
     - 72.7
     - 176.6
     - 158.8
     - 869.2
     - 102.9
   * - beam stream, west ports
     - 138
     - 639
     - 391.1
     - 1,035.2
     - 308.0
     - 1,017.1
     - 53.3
     - 728.4
     - 3,533.1
     - 41.6
   * - antenna stream, east ports
     - 258
     - 579
     - 1,501.2
     - 3,897.6
     - 2,304.5
     - 4,268.6
     - 1,276.8
     - 2,981.8
     - 16,230.5
     - 84.2
   * - scan chains
     - 96
     - 271
     - 745.6
     - 784.4
     - 2,333.0
     - 1,481.2
     - 2,027.7
     - 1,453.3
     - 8,825.2
     - 70.3
   * - ``scan_en``
     - 1
     - 371
     - 663.6
     - 1,320.8
     - 899.9
     - 836.7
     - 437.7
     - 532.0
     - 4,690.8
     - 71.1

The antenna chain between lanes, the peak bus and the coefficient bus cross
their channels straight, 8.0 um a pin on the pins' own layer. The antenna
chain has no repeater, the peak bus 0.5 a pin and the coefficient bus 0.13.

The beat bus between lanes does not. Each of lane 0's ``beam_out_*`` pins
lies 22.608 um (157 pin pitches) north of the matching ``beam_in_*`` pin of
lane 1, and likewise south between the mirrored lanes 2 and 3, because the
lane's floorplan starts the ``beam_out_*`` group at the height where the
``beam_in_*`` group ends. The bus therefore averages 31.4 um and 2.2 slew and
wire repeaters a pin instead of a channel's width. It still has +397.5 ps of
setup slack (see Flat slack below), so the pins stay as they are until the
lane is laid out again.

The credit return's three stations were all placed in the west column, at
x = 3.9 to 5.5 um. Its east-to-west wire is therefore the east column's
release logic driving the first station across the die, through three to five
repeaters a bit, and not a wire between two station registers. Its longest
net is 102.9 um, mostly on M7. This path is timed only by the top's own
sign-off run.

Wires that run along the columns take the north-south layers. M3, M5 and M7
hold 87% of the beat bus into lanes 0 and 2, 85% of the matrix writes and
about two thirds of both antenna buses to and from the east column.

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
at SS and hold at FF. The figures come from the sign-off runs 9, 11 and 12
(``runs/signoff_runs.rst``), on the layouts rebuilt at commit e1ea627 from the
RTL of commit eb30711. The credit return runs inside the top and is timed by
the top's own sign-off run.

.. list-table:: Slack in ps
   :header-rows: 1

   * - bus
     - setup, ``func``
     - hold, ``func``
     - setup, ``shift``
     - hold, ``shift``
   * - beat bus, west column to lanes 0 and 2
     - 358.4
     - 91.6
     - 9359.7
     - 135.8
   * - beat bus, lane to lane
     - 397.5
     - 98.5
     - 9397.5
     - 106.1
   * - antenna chain, lane to lane
     - 580.3
     - 62.8
     - none
     - none
   * - antenna chain, lanes 1 and 3 to the east column
     - 179.7
     - 37.5
     - 9179.7
     - 121.9
   * - peak
     - 551.1
     - 64.2
     - 9551.1
     - 64.2
   * - coefficient
     - 482.0
     - 71.3
     - 9482.0
     - 71.3
   * - matrix writes
     - 463.7
     - 77.8
     - 9587.1
     - 88.9
   * - whole flat design
     - 24.0
     - 14.9
     - 7524.5
     - 15.3

In mode ``shift`` the antenna chain between lanes has no timed path, because
every register behind those pins is a scan flip-flop whose chain input
``scan_en`` selects. The closest margins are the antenna chain into the east
column (setup +179.7 ps, hold +37.5 ps). The whole design's worst setup is
+24.0 ps at SS and its worst hold +14.9 ps at FF, both inside the partitions,
as in their own runs.
