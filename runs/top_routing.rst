Routing of the top
==================

The top was built with ``make gds-top`` on the partitions' routed views
(LEF and one Liberty file a corner, written from the final databases without
the port drivers) and their GDS, from the RTL of commit 25b7470. The
partitions are placed as blocks, lanes 2 and 3 mirrored about x, and the
tree balances their clock pins by the insertion delay that their views give.

Clock tree
----------

The tree reaches the partition clock pins at 177 to 184 ps (the projection
partition's at 136 ps), and the partitions add their own trees behind them.
The top's own registers lie 72.9 ps apart by the timer, derates included,
within the 20 ps bound that the tree was built to plus its reserve for
routing. Setup and hold of the paths into and out of the partitions are timed
by their Liberty views, not flat.

Power straps at the partitions' edges
-------------------------------------

The first top run routed with 18 violations left, all on M5 at the south
edges of lanes 0 and 1::

    violation type: Metal Spacing
        srcs: net:_03608_ net:VSS
        bbox = (54.2160, 178.8570) - (54.2400, 178.8850) on Layer M5
    violation type: Short
        srcs: net:_03609_ inst:u_lane0
        bbox = (54.3250, 179.0080) - (54.3940, 179.0400) on Layer M6

Every marker sat at an x of the top's M5 straps (0.3 + 5.4k um) where the
strap ended flush against the lane's outline, right beside the lane's peak
and coefficient pins on M5. The router could not reach those pins on M5 and
tried M6, which is the lane's obstruction. The partition grid of
``pdn_top.tcl`` now has a halo of 1 um, as the rows do, so the straps up to M6
stop short of the partitions. The second run routed clean.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - router violations
     - 18
     - 0
   * - setup, slow corner, after the ECO (ps)
     - +37.1
     - +32.6
   * - hold, fast corner, after the ECO (ps)
     - +15.5
     - +15.9
   * - cells (own)
     - 11,661
     - 11,498

Sign-off of the second run
--------------------------

The whole run passed 24 checks, among them slack (+39.9 ps setup, +15.4 ps
hold), clocks, drc and lvs. It failed on the static drop::

    fail drop/VDD: 6.9653 % (at most 2), 48.8 mV at u_lane3 (169.11, 51.495)
    fail drop/VSS: 6.7786 % (at most 2), 47.4 mV at u_lane1 (169.11, 229.185)

The analysis draws each partition's current from the middle of every one of
its M6 supply pins, and M7, M8 and M9 all have 0.4 ohm a square. Currents of
4.6 mA ran along the M6 pins to those middles, and up to 8.8 mA along the
1.6 um M9 straps away from each single-point bump. Run 7 therefore has M7 at
a pitch of 5.5 um with a VDD strap over the middle of every partition, M8
and M9 straps of 2.0 um (the widest allowed) at 10.8 um, and each bump fed at
five points over its 16 um pad. A run of power and ir alone passed on it, but
that run counted no power for the partitions (2.2 mW in all), so the drop of
run 7 is not judged yet.

The same run also failed equiv and rtl on the eight ``u_lane0/scan_in`` pins,
which the top's own chains now drive. They are added to the top's
``[[inserted]]`` ports, not yet confirmed by a run. Run 7 also places the
partitions on the 48 nm grid with a die 0.054 um narrower, so that the west
column and the lane channels are 7.968 and 7.956 um (they were 8.016 and
8.004, over the 8 um limit).
