Flat timing and bus layers of the derivative G4
===============================================

We timed the derivative's top flat with its lane in the four places and the
projection partition, from sign-off runs 38 (``cfr_lane_g4``), 39
(``cfr_projection_g4``) and 40 (``cfr_top_g4``), all SIGNOFF PASS. The job
is that of release 1.1, in the router's timer, with every bus required to
have a path in both modes. It now also times the credit return's three
stations as endpoints, so ``make g4-flat-timing-1-1`` runs the same job on
the 1.1 runs 23, 14 and 24 for the comparison. The bus layers were measured
on the derivative's routed top (``build/g4/flow/top``), the database that
run 40 signed off.

The bus layers ran while run 40 was still at work, and the flat timing
after its report was written. Every figure below was made again at commit
d0a2392 and came out the same.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``g4-bus-layers``
     - 12 buses measured
     - 1 s
   * - ``g4-bus-layers-bad-input``
     - fails on ``beat_misnamed``, as it must
     - 1 s
   * - ``g4-flat-timing``
     - flat timing PASS over 32 rows, credit return PASS over 12 rows
     - 28 s
   * - ``g4-flat-timing-1-1``
     - both PASS, the bus summary equal to release 1.1's
     - 27 s
   * - ``g4-flat-timing-bad-input``
     - all three reports fail, as they must
     - 1 s

The three bad inputs are release 1.0's OpenSTA report with no path on the
antenna chain between lanes in mode ``shift``, the derivative's summary with
the east antenna chain's hold at FF made negative, and its station table with
station 1's hold path at FF taken out::

    flat timing: FAIL antenna_east func FF: hold slack -59.8 ps
    credit return: FAIL station1 func FF reads none

Least margins
-------------

Setup is read at SS and hold at FF, in ps. Each bus's figures are in the bus
plan (Flat slack, Derivative G4).

.. list-table::
   :header-rows: 1

   * - mode
     - setup, design
     - hold, design
     - setup, closest bus
     - hold, closest bus
   * - ``func``, 1.1
     - +21.4
     - +15.0
     - +209.8 (antenna chain east)
     - +34.2 (credit return, station 0)
   * - ``func``, G4
     - +23.3
     - +14.4
     - +160.2 (credit return, station 0)
     - +59.8 (antenna chain east)
   * - ``shift``, 1.1
     - +7,515.8
     - +15.0
     - +7,698.6 (credit return, station 0)
     - +34.2 (credit return, station 0)
   * - ``shift``, G4
     - +7,530.5
     - +14.4
     - +7,610.2 (credit return, station 0)
     - +59.8 (antenna chain east)

The design's worst setup in the derivative is in the projection partition::

    Startpoint: u_projection/g_ram[1].u_ram.read_data[50]$_DFF_P_
    Endpoint: u_projection/u_engine.partial_low[3][1][23]$_DFF_P_
             23.3   slack (MET)

Its worst hold, +14.4 ps, runs from ``u_input_buffer.g_entry[1].value[48]``
to ``u_slot_issue.slot_data[49]`` in the top's west column, the figure of run
40.

Credit return
-------------

The derivative's top was placed and routed anew, with its units held to the
regions of the bus plan. The regions hold the six station registers, whose
names start with ``u_credit_return.stage``, and they sit where the regions
put them: station 0 at x = 221.2 um, y = 180.4 um in the east column, station
1 at x = 121.3 um, y = 189.8 um in the north channel and station 2 at
x = 6.9 um, y = 124.7 um in the west column. The gate in front of each
station (the stations' reset NOR2 and, for station 0, the release logic's
AO33 and AND3) carries a synthesis name, so no region holds it. Global
placement put these gates beside the stations' shared reset inverter and the
release registers, in the south channel at x = 120 to 175 um, y = 125 um.

Every hop therefore runs through the south channel. From station 0 the wire
goes down the east column and west along the channel to station 1's gate at
x = 131 um, then north over the projection partition to station 1. From
there it comes back south to station 2's gate at x = 130 um and runs west
along the channel. The longest net (``net6120``, 73.8 um) is station 1's bit
0 input, from its gate's buffer at y = 126 um up to the north channel. In
release 1.1 each gate stood within 3 um of its station.

.. list-table:: Credit return, 1.1 against G4
   :header-rows: 1

   * - item
     - 1.1
     - G4
   * - wire, repeaters, longest net (``make bus-layers``)
     - 1,229.1 um, 24, 87.9 um
     - 2,080.6 um, 50, 73.8 um
   * - M2, M3, M4, M5, M6, M7 (um)
     - 277.2, 99.5, 410.0, 27.0, 364.2, 51.3
     - 442.4, 134.1, 927.5, 137.6, 147.0, 292.0
   * - release logic to station 0, bits 0 and 1
     - 73 and 80 um, no repeater
     - 152 and 155 um, 5 and 3 repeaters
   * - station 0 to 1, bits 0 and 1
     - 121 and 119 um, one repeater a bit
     - 240 um each, 5 repeaters a bit
   * - station 1 to 2, bits 0 and 1
     - 121 um each, one repeater a bit
     - 196 and 224 um, 6 and 5 repeaters
   * - slack into station 0, setup / hold (ps)
     - +248.6 / +34.2
     - +160.2 / +100.6
   * - slack into station 1 (ps)
     - +607.3 / +84.8
     - +430.1 / +157.2
   * - slack into station 2 (ps)
     - +616.3 / +90.0
     - +406.1 / +118.6

The slacks are those of ``make g4-flat-timing-1-1`` and ``make
g4-flat-timing`` in mode ``func``. Mode ``shift`` gives the same hold at every
station. The derivative's 50 repeaters are 31 from load and slew repair, 18
from rebuffering and one input buffer. In 1.1 the 24 were 11 from load and
slew repair, 9 from rebuffering, 3 hold buffers and the ECO's inverter. The
hop lengths and repeaters per bit were summed by hand over the whole routed
nets of each hop (a branch to another load counts too), from a query of the
database that no make target repeats.

Each hop still meets its cycle with at least 160 ps of setup, and hold
gained 28 to 72 ps from the longer wires. The hops are no longer the single
wires of at most 120 um that the specification gives for release 1.1
(Placement of the credit return and east reset). Holding each station's
input gate in the station's region would bring them back. That is a change
to the top's flow settings, which this record leaves open.

Bus layers
----------

``make g4-bus-layers`` on the routed top. No bus has wire on M1, M8 or M9.
Lengths are in um.

.. list-table:: Wire by layer, derivative G4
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
   * - beat bus, west column to lanes 0 and 2
     - 314
     - 585
     - 590.8
     - 6,550.8
     - 1,802.4
     - 7,795.8
     - 715.3
     - 4,855.1
     - 22,310.3
   * - beat bus, lane to lane
     - 314
     - 557
     - 1,295.5
     - 152.9
     - 1,496.4
     - 5.1
     - 78.3
     - 0.0
     - 3,028.2
   * - antenna chain, lane to lane
     - 128
     - 111
     - 327.5
     - 7.5
     - 661.4
     - 0.1
     - 4.3
     - 0.0
     - 1,000.8
   * - antenna chain, lanes 1 and 3 to the east column
     - 260
     - 762
     - 1,452.6
     - 1,888.0
     - 1,795.9
     - 2,020.2
     - 913.0
     - 688.3
     - 8,758.0
   * - peak
     - 272
     - 135
     - 26.8
     - 313.7
     - 46.0
     - 1,714.7
     - 4.3
     - 92.3
     - 2,197.9
   * - coefficient
     - 204
     - 115
     - 44.0
     - 292.1
     - 55.3
     - 1,212.7
     - 18.6
     - 136.2
     - 1,758.8
   * - matrix writes
     - 79
     - 92
     - 189.2
     - 1,172.1
     - 491.0
     - 1,192.8
     - 125.7
     - 858.1
     - 4,028.9
   * - credit return
     - 12
     - 50
     - 442.4
     - 134.1
     - 927.5
     - 137.6
     - 147.0
     - 292.0
     - 2,080.6
   * - beam stream, west ports
     - 138
     - 587
     - 319.9
     - 790.0
     - 355.1
     - 676.3
     - 32.3
     - 311.2
     - 2,484.9
   * - antenna stream, east ports
     - 258
     - 457
     - 1,250.9
     - 3,943.6
     - 2,158.0
     - 3,879.2
     - 1,335.0
     - 3,129.5
     - 15,696.2
   * - scan chains
     - 96
     - 243
     - 1,082.1
     - 786.4
     - 2,405.6
     - 1,260.5
     - 1,688.6
     - 999.9
     - 8,223.1
   * - ``scan_en``
     - 1
     - 555
     - 685.4
     - 1,273.0
     - 668.6
     - 439.7
     - 549.1
     - 751.6
     - 4,367.4

.. list-table:: Total wire (um), repeaters and longest net (um), 1.1 against G4
   :header-rows: 1

   * - bus
     - 1.1
     - G4
   * - beat bus, west column to lanes 0 and 2
     - 22,041.9, 607, 84.8
     - 22,310.3, 585, 81.3
   * - beat bus, lane to lane
     - 2,605.4, 415, 8.1
     - 3,028.2, 557, 8.1
   * - antenna chain, lane to lane
     - 1,009.9, 65, 8.2
     - 1,000.8, 111, 8.1
   * - antenna chain, lanes 1 and 3 to the east column
     - 8,949.2, 527, 71.8
     - 8,758.0, 762, 63.4
   * - peak
     - 2,185.4, 137, 8.2
     - 2,197.9, 135, 8.4
   * - coefficient
     - 1,667.4, 46, 8.3
     - 1,758.8, 115, 10.4
   * - matrix writes
     - 4,541.4, 100, 72.7
     - 4,028.9, 92, 56.6
   * - credit return
     - 1,229.1, 24, 87.9
     - 2,080.6, 50, 73.8
   * - beam stream, west ports
     - 3,499.5, 758, 40.5
     - 2,484.9, 587, 24.2
   * - antenna stream, east ports
     - 17,353.4, 435, 122.0
     - 15,696.2, 457, 99.7
   * - scan chains
     - 8,069.7, 240, 78.0
     - 8,223.1, 243, 79.5
   * - ``scan_en``
     - 3,886.6, 349, 71.7
     - 4,367.4, 555, 78.1

The buses between neighbouring partitions still cross their channels straight
(7.8 to 9.6 um a pin) and mostly on the pins' own layers. The beat bus between
lanes took 364 wire repeaters against 166 and grew by 1.3 um a pin. On its
worst path, into lane 3, that is one more repeater across the channel and one
more hold buffer inside the lane, 73.8 ps more data path, and most of the
82.1 ps of setup that it lost. The antenna chain into the east column has 612
hold buffers against 324, and gained 12.2 ps of hold. The 1.1 figures are
release 1.1's own ``make eco-bus-layers`` report, on its routed top.

What stays open
---------------

- The credit return's hops run through the south channel, about 200 to
  240 um each, because no region holds the stations' input gates (above).
- Station 0's 1.1 slack in the flat job, +248.6 / +34.2 ps, differs from the
  +235.1 / +45.0 ps that sign-off's slack check gave on the same layout
  (release 1.1's ECO record). Stations 1 and 2 agree within 0.1 ps. The
  difference was not examined.
- The second and third bad inputs of ``g4-flat-timing-bad-input`` change the
  derivative's own reports, so they need ``make g4-flat-timing`` first, and
  fail if it has not run.
- The new targets are not in CI or in the release checks.
