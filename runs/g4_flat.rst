Flat timing and bus layers of the derivative G4
===============================================

We timed the derivative's top flat with its lane in the four places and the
projection partition, from sign-off runs 38 (``cfr_lane_g4``), 39
(``cfr_projection_g4``) and 41 (``cfr_top_g4``), all SIGNOFF PASS. Run 41 is
the top's second pass, at commit b73c32a, and replaced run 40 (the first
pass, commit 362b67b) in the top's sign-off folder. The job is that of
release 1.1, in the router's timer, with every bus required to have a path in
both modes. It also times the credit return's three stations as endpoints,
so ``make g4-flat-timing-1-1`` runs the same job on the 1.1 runs 23, 14 and 24
for the comparison. The bus layers were measured on the derivative's routed
top (``build/g4/flow/top``), the database that run 41 signed off.

Every second-pass figure was made at commit 50a23ae after run 41's report was
written. The 1.1 figures are unchanged from commit d0a2392, as their runs are,
so ``g4-flat-timing-1-1`` was not run again then. The first pass's figures are
kept below where they explain the second, in the credit return.

The job then placed the top's port budgets at another clock pin than sign-off
does (Port budgets, below). The figures of paths from or to a top port, the
credit return's station 0 and the whole design's worst in some modes, were
made again with the corrected job of commit 1fa8ccc, on the runs of the clean
checkout of the whole ``make signoff`` at commit 9213e66: runs 47 to 49 for
the derivative and 45, 43 and 46 for 1.1, whose recorded figures equal those
of runs 38, 39 and 41 and of runs 28, 26 and 29. Every partition bus read the
same as before, to 0.1 ps. The first pass's port-path figures were read by
the earlier job and are marked so.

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
     - 37 s
   * - ``g4-flat-timing-1-1``
     - both PASS, the bus summary equal to release 1.1's (commit d0a2392)
     - 27 s
   * - ``g4-flat-timing-bad-input``
     - all three reports fail, as they must
     - 1 s

The three bad inputs are release 1.0's OpenSTA report with no path on the
antenna chain between lanes in mode ``shift``, the derivative's summary with
the east antenna chain's hold at FF made negative, and its station table with
station 1's hold path at FF taken out::

    flat timing: FAIL antenna_east func FF: hold slack -62.5 ps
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
     - +45.0 (credit return, station 0)
   * - ``func``, G4
     - +23.2
     - +14.4
     - +26.5 (credit return, station 0)
     - +62.5 (antenna chain east)
   * - ``shift``, 1.1
     - +7,501.7
     - +15.0
     - +7,684.5 (credit return, station 0)
     - +45.0 (credit return, station 0)
   * - ``shift``, G4
     - +7,476.5
     - +14.4
     - +7,476.5 (credit return, station 0)
     - +62.5 (antenna chain east)

In the first pass the derivative read +23.3 and +14.4 ps over the design,
and its closest bus in mode ``func`` was station 0 for setup (+160.2 ps,
earlier job) and the east antenna chain for hold (+59.8 ps). The design's worst setup is
still in the projection partition::

    Startpoint: u_projection/g_ram[1].u_ram.read_data[50]$_DFF_P_
    Endpoint: u_projection/u_engine.partial_low[3][1][23]$_DFF_P_
             23.2   slack (MET)

Its worst hold, +14.4 ps, runs from ``u_input_buffer.g_entry[1].value[97]``
to ``u_input_buffer.g_entry[0].value[102]`` in the top's west column, the
figure of run 41. In mode ``shift`` the design's worst setup is station 0's
path from ``ant_ready`` (below).

Credit return
-------------

The regions of the bus plan hold the six station registers, whose names
start with ``u_credit_return.stage``, and they stand in the same places in
both passes: station 0 at x = 221.2 um, y = 180.6 um in the east column,
station 1 at x = 120.4 um, y = 189.8 um in the north channel and station 2 at
x = 6.9 um, y = 125.3 um in the west column.

In the first pass the gate in front of each station (the stations' reset NOR2
and, for station 0, the release logic) carried a synthesis name, so no region
held it. Global placement put these gates in the south channel at x = 120 to
175 um, y = 125 um, and every hop ran through that channel. In the second
pass a gate that feeds only a region's registers, up to six deep, joins that
region. Each NOR2 now stands within 3 um of its station, and the release
logic (AND2, OR3, AO33 and AND3) within 3 um of station 0. The hop from
station 0 to station 1 is back to 113 um. The hop from station 1 to station 2
is still 188 to 205 um, because station 2 stands at y = 125 um beside the
reset register, 178 um from station 1 by its coordinates alone.

.. list-table:: Credit return, 1.1 against the first and second pass
   :header-rows: 1

   * - item
     - 1.1
     - first pass (run 40)
     - second pass (run 41)
   * - wire, repeaters, longest net (bus layers)
     - 1,229.1 um, 24, 87.9 um
     - 2,080.6 um, 50, 73.8 um
     - 1,878.3 um, 67, 65.0 um
   * - M2, M3, M4, M5, M6, M7 (um)
     - 277.2, 99.5, 410.0, 27.0, 364.2, 51.3
     - 442.4, 134.1, 927.5, 137.6, 147.0, 292.0
     - 446.3, 263.8, 639.5, 187.7, 178.4, 162.6
   * - release logic to station 0, bits 0 and 1
     - 73 and 80 um, no repeater
     - 152 and 155 um, 5 and 3 repeaters
     - under 1 um, no repeater
   * - release registers and ``ant_ready`` through the release logic to
       station 0, bits 0 and 1
     - 299 and 298 um, 4 repeaters
     - not measured
     - 458 and 457 um, 22 repeaters
   * - station 0 to 1, bits 0 and 1
     - 121 and 119 um, one repeater a bit
     - 240 um each, 5 repeaters a bit
     - 113 and 112 um, 3 repeaters a bit
   * - station 1 to 2, bits 0 and 1
     - 121 um each, one repeater a bit
     - 196 and 224 um, 6 and 5 repeaters
     - 188 and 205 um, 5 repeaters a bit
   * - slack into station 0, setup / hold (ps)
     - +234.5 / +45.0
     - +160.2 / +100.6 (earlier job)
     - +26.5 / +115.6
   * - slack into station 1 (ps)
     - +607.3 / +84.8
     - +430.1 / +157.2
     - +507.4 / +95.3
   * - slack into station 2 (ps)
     - +616.3 / +90.0
     - +406.1 / +118.6
     - +457.7 / +132.9

The slacks are those of ``make g4-flat-timing-1-1`` and ``make
g4-flat-timing`` in mode ``func``; station 0's of 1.1 and the second pass are
those of the corrected job, and the earlier job read them at +248.6 / +34.2
and +54.4 / +98.6 ps. Mode ``shift`` gives the same hold at every
station. The first row is ``make g4-bus-layers`` (``make bus-layers`` for
1.1), which takes the stations' whole input cone with their reset. The hops
were summed over the whole routed nets of each hop (a branch to another load
counts too) and leave the reset out. For the second pass and 1.1 they come
from a query of the database that no make target repeats. The first pass was
summed by hand before its database was rebuilt, without the release logic's
inputs, so that row is not measured there.

The second pass's 67 repeaters are 37 from load and slew repair, 18 from
rebuffering, 11 hold buffers and one input buffer (the first pass had 31, 18,
none and one). The stations' data nets take 1,076.8 um of wire and 38 of the
repeaters, against 783.5 um and 8 in 1.1. The rest, 801.5 um against 445.6 um,
is mostly the reset, which now runs from the reset register at x = 5 um to the
gates beside each station.

The release logic beside station 0 is now fed from three output-merge
registers at x = 167 um, y = 125 um, along the channel and up the east
column, and from ``ant_ready`` on the east edge at y = 139 um. That port's
minimum input delay is 0, and its path now carries eight hold buffers. At FF
they add 98.8 ps to a path whose hold slack is +115.6 ps, so without them
about 17 ps would be left, near the flow's 15 ps hold margin, and at SS they
cost 235.8 ps. The corrected job reads it as sign-off does (+27.2 ps in run
41's slack check)::

    Startpoint: ant_ready (input port clocked by clk)
    Endpoint: u_credit_return.stage[0][0]$_DFF_P_
      426.6  426.6   clock network delay (propagated)
      450.0  876.6 v input external delay
       26.5  905.1 v input137/Y (BUFx3_ASAP7_75t_SL)
       41.8  946.9 v load_slew4986/Y (BUFx2_ASAP7_75t_L)
       36.2  983.1 v hold1978/Y (BUFx2_ASAP7_75t_L)
       ...
       28.7 1182.8 v hold9777/Y (BUFx2_ASAP7_75t_R)
       34.2 1216.9 v _08912_/Y (AND2x2_ASAP7_75t_R)
       11.8 1228.8 ^ _08913_/Y (INVx1_ASAP7_75t_L)
       44.3 1273.1 ^ _08917_/Y (AO33x2_ASAP7_75t_R)
             26.5   slack (MET)

Every station meets its cycle, with at least 26.5 ps of setup and 95.3 ps of
hold. Stations 1 and 2 gained 77 and 52 ps of setup over the first pass, and
station 0 lost 105.8 ps on its port path, both passes read by the earlier
job.

Bus layers
----------

``make g4-bus-layers`` on the second pass's routed top. No bus has wire on M1,
M8 or M9. Lengths are in um.

.. list-table:: Wire by layer, derivative G4, second pass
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
     - 589
     - 645.1
     - 6,529.3
     - 1,885.2
     - 7,844.7
     - 734.0
     - 4,811.0
     - 22,449.4
   * - beat bus, lane to lane
     - 314
     - 557
     - 1,293.4
     - 152.5
     - 1,484.7
     - 8.3
     - 86.4
     - 0.0
     - 3,025.3
   * - antenna chain, lane to lane
     - 128
     - 117
     - 344.1
     - 7.9
     - 643.8
     - 0.1
     - 4.3
     - 0.0
     - 1,000.1
   * - antenna chain, lanes 1 and 3 to the east column
     - 260
     - 1,259
     - 1,702.4
     - 2,094.1
     - 2,170.1
     - 2,135.6
     - 861.3
     - 730.1
     - 9,693.6
   * - peak
     - 272
     - 137
     - 27.3
     - 291.9
     - 48.9
     - 1,723.7
     - 5.5
     - 106.8
     - 2,204.1
   * - coefficient
     - 204
     - 115
     - 49.6
     - 289.5
     - 65.6
     - 1,243.2
     - 16.7
     - 117.3
     - 1,782.0
   * - matrix writes
     - 79
     - 97
     - 189.4
     - 978.1
     - 546.8
     - 1,303.8
     - 142.2
     - 1,099.3
     - 4,259.6
   * - credit return
     - 12
     - 67
     - 446.3
     - 263.8
     - 639.5
     - 187.7
     - 178.4
     - 162.6
     - 1,878.3
   * - beam stream, west ports
     - 138
     - 604
     - 316.3
     - 772.3
     - 317.1
     - 692.1
     - 26.6
     - 323.2
     - 2,447.5
   * - antenna stream, east ports
     - 258
     - 457
     - 1,133.9
     - 3,867.4
     - 2,374.8
     - 3,999.7
     - 1,237.0
     - 3,075.5
     - 15,688.4
   * - scan chains
     - 96
     - 247
     - 1,310.1
     - 760.6
     - 2,289.0
     - 1,376.3
     - 1,628.2
     - 927.2
     - 8,291.5
   * - ``scan_en``
     - 1
     - 320
     - 560.0
     - 1,172.0
     - 651.5
     - 514.6
     - 612.4
     - 570.4
     - 4,081.0

.. list-table:: Total wire (um), repeaters and longest net (um), 1.1 and both passes
   :header-rows: 1

   * - bus
     - 1.1
     - first pass
     - second pass
   * - beat bus, west column to lanes 0 and 2
     - 22,041.9, 607, 84.8
     - 22,310.3, 585, 81.3
     - 22,449.4, 589, 84.5
   * - beat bus, lane to lane
     - 2,605.4, 415, 8.1
     - 3,028.2, 557, 8.1
     - 3,025.3, 557, 8.1
   * - antenna chain, lane to lane
     - 1,009.9, 65, 8.2
     - 1,000.8, 111, 8.1
     - 1,000.1, 117, 8.1
   * - antenna chain, lanes 1 and 3 to the east column
     - 8,949.2, 527, 71.8
     - 8,758.0, 762, 63.4
     - 9,693.6, 1,259, 90.5
   * - peak
     - 2,185.4, 137, 8.2
     - 2,197.9, 135, 8.4
     - 2,204.1, 137, 8.3
   * - coefficient
     - 1,667.4, 46, 8.3
     - 1,758.8, 115, 10.4
     - 1,782.0, 115, 10.2
   * - matrix writes
     - 4,541.4, 100, 72.7
     - 4,028.9, 92, 56.6
     - 4,259.6, 97, 57.1
   * - credit return
     - 1,229.1, 24, 87.9
     - 2,080.6, 50, 73.8
     - 1,878.3, 67, 65.0
   * - beam stream, west ports
     - 3,499.5, 758, 40.5
     - 2,484.9, 587, 24.2
     - 2,447.5, 604, 23.9
   * - antenna stream, east ports
     - 17,353.4, 435, 122.0
     - 15,696.2, 457, 99.7
     - 15,688.4, 457, 93.8
   * - scan chains
     - 8,069.7, 240, 78.0
     - 8,223.1, 243, 79.5
     - 8,291.5, 247, 74.3
   * - ``scan_en``
     - 3,886.6, 349, 71.7
     - 4,367.4, 555, 78.1
     - 4,081.0, 320, 84.5

The buses between neighbouring partitions still cross their channels straight
(7.8 to 9.6 um a pin) and mostly on the pins' own layers. The beat bus between
lanes took 364 wire repeaters against 166 and grew by 1.3 um a pin. In the
first pass its worst path, into lane 3, had one more repeater across the
channel and one more hold buffer inside the lane, 73.8 ps more data path,
and most of the setup that it lost (81.1 ps in the second pass). The antenna
chain into the east column has 1,112 hold buffers, against 612 in the first
pass and 324 in 1.1, and 935.6 um more wire than in the first pass. It gained
14.9 ps of hold over 1.1 and lost 56.7 ps of setup over the first pass. The
1.1 figures are release 1.1's own ``make eco-bus-layers`` report, on its
routed top.

Port budgets
------------

Sign-off's slack check on run 41 read ``ant_ready`` into station 0 at +27.2
ps and ``rst_n`` into the east reset register at +23.8 ps, where the flat job
read +54.4 and +51.7 ps; in 1.1 station 0 read +235.1 / +45.0 ps in sign-off's slack check
against +248.6 / +34.2 ps flat. The top's SDC places each port budget at
``at_mean_arrival clk``: the clock pin of the register nearest the layout's
mean clock arrival. Sign-off evaluates it on the top with its partitions as
blocks, over the top's own 2,981 registers (mean 399.7 ps at SS in the flat
probe below), and picked ``u_output_merge.g_ring[2].value[252]$_DFF_P_/CLK``
at SS, which the clock reaches at 426.6 ps late. The flat job read the same SDC on the flat netlist
before its parasitics: the mean then took in the partitions' 31,343
registers, whose clocks arrive earlier (mean 360.7 ps), and the pin that it
chose, ``u_reset_pipe.lane_rst_n[0]$_DFF_P_/CLK``, arrives at 398.7 ps late
once the parasitics are read. Every input budget therefore started 27.9 ps
earlier than in sign-off, and every output budget ended 27.9 ps earlier: the
flat job read port inputs 27.9 ps too well and port outputs too badly. A
probe of the clean checkout's runs 47 to 49 with sign-off's own written
constraints (``timing/func/SS/effective.sdc`` of the top's run) read
``rst_n`` into the east reset register at +23.8 ps, sign-off's figure, where
the job read +51.7 ps.

With ``FLAT_CONSTRAINTS=signoff``, which ``make g4-flat-timing``,
``g4-flat-timing-1-1`` and ``eco-flat-timing`` now set (commit 1fa8ccc),
``scripts/flat_timing.tcl`` reads the constraints that the top's sign-off run
wrote for each mode and corner, and fails where the run wrote none (seen
once, on a top's run folder without its timing reports, in the router's
timer and in OpenSTA). With it, on the runs of the clean checkout:

.. list-table:: Port-path figures, earlier job against the corrected one (ps)
   :header-rows: 1

   * - figure
     - earlier
     - corrected
     - sign-off
   * - G4, ``ant_ready`` into station 0, setup SS / hold FF
     - +54.4 / +98.6
     - +26.5 / +115.6
     - +27.2 setup (run 41)
   * - G4, ``rst_n`` into the east reset register, setup SS
     - +51.7
     - +23.8
     - +23.8 (run 41)
   * - 1.1, ``ant_ready`` into station 0, setup SS / hold FF
     - +248.6 / +34.2
     - +234.5 / +45.0
     - +235.1 / +45.0 (slack check after the station ECO, ``eco_1_1.rst``)
   * - whole design, setup at FF in ``func``: 1.1, G4
     - 239.3, 230.5
     - 227.2, 209.4
     -
   * - whole design, setup at SS in ``shift``: 1.1, G4
     - 7,515.8, 7,504.4
     - 7,501.7, 7,476.5
     -

Every partition bus in both modes and corners, the whole design's setup at
SS in ``func`` and its hold everywhere read the same in both jobs, as their
worst paths run from register to register.

Release 1.0's job (``make flat-timing``, in OpenSTA) keeps the top's SDC and
its figures. With sign-off's written constraints, OpenSTA in mode ``shift``
gives sign-off's pin (``u_output_merge.east_data[37]``, behind a clock gate)
no rising clock, as it drops the kit clock gates' rising arc with ``scan_en``
at 1, and a probe on runs 42 to 44 of the clean checkout found no path from
``ant_ready`` or ``beam_valid`` or to a scan output there. The top's SDC,
evaluated by OpenSTA on the same flat netlist,
takes an SRAM's clock pin in lane 1 (``u_lane1/u_canceller.antenna[0].u_table.u_ram.u_macro/clk``,
415.8 ps at SS) where sign-off takes that register (429.7 ps), so the 1.0
job reads input paths 13.9 ps better than sign-off in mode ``func`` at SS:
``ant_ready`` into the output FIFO's clock gate at +66.4 ps, against +52.6 ps
with sign-off's constraints and in run 19.

The partitions' own SRAM derates are not applied in the flat job, which reads
only the top's constraints.

What stays open
---------------

- The hop from station 1 to station 2 is 188 to 205 um, above the 120 um
  that the specification gives for release 1.1 (Placement of the credit
  return and east reset), because station 2 stands beside the reset register
  at y = 125 um. A station 2 near y = 190 um would shorten it, and was not
  tried.
- Station 0's setup fell to +26.5 ps on ``ant_ready`` through eight hold
  buffers (corrected job; sign-off's slack check reads +27.2 ps).
- Why the second pass's repair put 500 more hold buffers on the antenna chain
  into the east column, and took 57 ps of setup from it and from the beat bus
  out of the west column, was not examined.
- The second and third bad inputs of ``g4-flat-timing-bad-input`` change the
  derivative's own reports, so they need ``make g4-flat-timing`` first, and
  fail if it has not run.
- The new targets are not in CI or in the release checks.
