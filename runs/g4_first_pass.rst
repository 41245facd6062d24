Derivative G4: first full pass
==============================

The derivative was built from its sources to GDS at every level in the
working build, and each level had a whole sign-off run (runs 38 to 40, at
commit 362b67b). Every figure below is from the flow's own reports unless a
run is named.

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - cells
     - registers
     - area (um2, with SRAMs)
     - slack by the estimate
   * - lane, 1.0
     - 24,000
     - 23,643
     - 5,359
     - 4,893.9
     - +1 ps
   * - lane, G4
     - 30,000
     - 30,209
     - 6,431
     - 5,786.6
     - met
   * - top, G4
     - 5,500 with spares
     - 5,264
     - 2,981
     - 1,096.4
     - met

Neither estimate needed a correction. The lane grew by 6,566 cells and
892.7 um2, about 3,300 cells a generator an antenna, as the sizing record
foresaw. The top's logic does not depend on the generator count.

Lane
----

From release 1.0's placed area (55.1% of 9,980 um2) and the added area, 443
rows (119.61 um) give 56% with the spares. The first placement read 56.1%
and +9.0 ps at the slow corner in mode ``func`` with scan flip-flops, clock
gates, uncertainty and the flow's derate, so the lane went on to routing
with no RTL change.

One hook failed on the spares: release 1.0's tree hook hangs each SRAM clock
pin on the leaf of the nearest flip-flop, found a spare flip-flop whose clock
pin is on a tie net, and stopped on its missing leaf buffer. The derivative's
own hook takes the spares' clock pins off their tie nets while release 1.0's
hook runs and ties them again after (``g4/flow/scripts/cts_post.tcl``).

After the ECO stage the lane read +27.3 ps of setup at SS and +15.8 ps of
hold at FF. Sign-off run 38 read +35.7 and +15.2 ps, 32.23 mW and 0.83% of
drop.

Top
---

The top took ten placements before it routed, each a minute or two. Each was
judged at placement or at global routing.

.. list-table::
   :header-rows: 1

   * - placements
     - setup placed (ps)
     - what limited them
     - fix in the next
   * - 1: regions from the floorplan, the columns' whole height
     - -1,270.3
     - chains stitched before the units reached their regions (no register
       counted as east), and the FIFO's repair buffers far from their loads
     - chains stitched after global placement; the columns cut to
       y = 90 to 226 um
   * - 2, 3
     - -279.9, -192.8
     - chains ordered by height alone zig-zagged across the east side's
       channels, then ran along them; global routing still asked for 920,000
       tracks against 202,000 in 1.0, because the detailed placer kept every
       cell outside a group out of the regions and pushed the FIFO's repair
       and port buffers up to 100 um from their loads
     - buffers left inside a region join its group
   * - 4, 5
     - -163.9, -209.9
     - with regions from the floorplan, global placement spread each unit
       over its region and put the FIFO's read control at the far end of the
       north channel, 80 um from the antenna ports
     - a free global placement, as in 1.0, then the regions
   * - 6, 7
     - -215.4, -151.9
     - cells that global placement left over the projection partition were
       pushed past the east region; then the chains, stitched at global
       placement, ran through places that legalization changed
     - cells over a partition within 40 um of a region join it; chains
       stitched after detailed placement; station 0 and ``rst_n_east`` in a
       box of their own
   * - 8
     - (failed)
     - the station 0 box overlapped the east region (DPL-0036)
     - the east region leaves that box out
   * - 9, 10
     - -135.2, -139.9
     - global routing overflowed in the east column near y = 90 um; with the
       columns from y = 60 to 256 um it routed
     - none

The last paths at placement were the slot issue's credit adders, which
global placement left beside the credit return's stations at x = 128 um,
120 um east of the credit registers in the west column. Repair after the
tree recovered them, and the ECO stage read +22.2 ps of setup at SS and
+15.1 ps of hold at FF. Sign-off run 40 read +70.3 and +14.4 ps, 155.04 mW in
all and 1.76% of drop on VDD and 1.32% on VSS at the 40 um bump rows.

Second pass of the top
----------------------

The regions matched cells by name, so the gates ahead of the credit return's
stations and of the credit counter, which carry synthesis names, were left
free. The flat timing of run 40 found them in the south channel, between 120
and 175 um in x, so every hop of the credit return ran through that channel
(2,080.6 um of wire and 50 repeaters against 1,229.1 um and 24 in 1.1).
Commit b73c32a lets each gate that feeds only a region's registers, up to six
deep, join that region, and a gate that also drives other logic, such as the
reset's, stays free. A first try without that limit took a reset gate to a
station and read -654.1 ps placed.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (run 40)
     - second pass (run 41)
   * - setup placed at SS
     - -139.9 ps
     - -59.0 ps
   * - setup after the ECO stage (scan_en free)
     - +22.2 ps
     - -4.7 ps
   * - sign-off setup at SS
     - +70.3 ps
     - +23.8 ps
   * - sign-off hold at FF
     - +14.4 ps
     - +14.4 ps
   * - power
     - 155.04 mW
     - 155.11 mW
   * - IR drop (VDD)
     - 1.76%
     - 1.76%

The ECO stage times scan paths in mode ``func``, so its -4.7 ps is not a
sign-off figure. Sign-off's worst path in run 41 is ``rst_n`` into the east
reset register (+23.8 ps over 11 stages, 312 ps of data), followed by
``ant_ready`` into station 0 (+27.2 ps) and into the output FIFO's read
pointer (+29.6 ps), both within the 450 ps port budget.

Not done in this pass
---------------------

- The east reset register's input runs from the west edge across the die in
  one repeated wire; a register on the way, as station 1 is for the credits,
  was not tried.

Whole make signoff (runs 42 to 49)
----------------------------------

``make signoff SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit 9213e66 with an empty build folder and the reference copy
of the locked limits beside it. It built every level of release 1.0, ran the
1.1 ECO stages and built the derivative (``g4-build``), then ran the sign-off
command in two streams of seven cores side by side, and then the own checks
of both releases (``g4-release-checks`` among them).

.. list-table:: Runs of the whole make signoff at commit 9213e66
   :header-rows: 1

   * - run
     - configuration
     - checks passed
     - time
   * - 42
     - ``cfr_lane``
     - 28
     - 7.7 min
   * - 43
     - ``cfr_projection``
     - 28
     - 7.6 min
   * - 44
     - ``cfr_top``
     - 29
     - 24.9 min
   * - 45
     - ``cfr_lane_1_1``
     - 29
     - 8.8 min
   * - 46
     - ``cfr_top_1_1``
     - 30
     - 25.3 min
   * - 47
     - ``cfr_lane_g4``
     - 27
     - 9.0 min
   * - 48
     - ``cfr_projection_g4``
     - 28
     - 7.9 min
   * - 49
     - ``cfr_top_g4``
     - 29
     - 29.2 min

Each read SIGNOFF PASS, and ``lock`` passed in each. The times are when each
run's last check ended, as the run printed it. The runs' ``--record`` wrote
``runs/signoff.csv`` byte for byte as committed, so the derivative's rebuilt
lane and top equal runs 38 and 41 in every recorded figure (setup, hold,
power, cell area, wire length, endpoints), and release 1.x equals runs 25 to
29. Every own check of both releases passed and each bad input failed as it
must. The make ended with exit status 0 after 115 minutes.

Commit 1fa8ccc then changed the 1.1 and derivative flat jobs to read the
constraints that the top's sign-off run wrote (``runs/g4_flat.rst``, Port
budgets); it changes no build input. ``make signoff-checks`` at commit
ea2e775 on the same checkout and build ran every own check of both releases
again and ended with exit status 0 after 33.5 minutes, each bad input failing
as it must.
