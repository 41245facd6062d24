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
   * - beat bus
     - west column to lanes 0 and 2
     - 157
     - none
     - one in the west column
     - 2, slot register to lane pins
   * - beat bus
     - lane 0 to lane 1, lane 2 to lane 3
     - 157
     - lanes 0 and 2 (``beam_in_*`` to ``beam_out_*``)
     - the lanes' port registers
     - 2
   * - antenna chain
     - lane 0 to lane 1, lane 2 to lane 3
     - 64
     - none
     - port registers
     - 2
   * - antenna chain
     - lanes 1 and 3 to the east column
     - 130
     - lanes 1 and 3 (``ant_in_data`` to ``ant_out_data[63:0]``)
     - the east column's input register
     - 1 after the lane's port register
   * - peak
     - each lane to the projection partition, across a channel
     - 68
     - none
     - port registers at both ends
     - 2
   * - coefficient
     - projection partition to each lane, across a channel
     - 51
     - none
     - port registers at both ends
     - 2
   * - matrix writes
     - west column to the projection partition's west edge
     - 79
     - none
     - one in the west column
     - 2, slot register to partition pins
   * - credit return
     - east column to west column
     - 2
     - none
     - two, after the east column's release register
     - 3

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
routes on M1 to M7 and straps power on M8 and M9. The buses between
partitions cross the 8 um channels from pin to pin, so most of their wires are
about a channel's width long. The beat bus into lanes 0 and 2, the matrix
writes and the credit return leave the columns and run in the top's own
routing, which the router assigns to layers.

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
