Port budgets
============

Every partition port but ``clk`` and ``scan_en`` is registered just inside the
partition's edge, and every partition input comes from a register of a
neighbour: a port register of another partition or a station register of the
top. A path across a partition edge therefore has three parts, the
neighbour's register and its path to its pin, the channel wire, and our path
from the pin to our register. We split the 1000 ps period of mode ``func``,
less the 30 ps of setup uncertainty, among them:

.. list-table::
   :header-rows: 1

   * - part
     - share (ps)
   * - clock to output and path to the pin, in the driving partition
     - 370
   * - channel wire and its repeaters, between the two pins
     - 230
   * - path from the pin to the register, with its setup, in the receiving partition
     - 370

An input delay is then the driver's share and the wire (370 + 230 = 600 ps),
and an output delay is the wire and the receiver's share (230 + 370 = 600 ps).
Both ends of every wire use the same figures, so two partitions that each meet
their own budgets meet the path between them. The budgets count from the mean
clock arrival at the partition's registers, as the SDC sets them with
``at_mean_arrival``.

The minimum delays are 0 ps. This takes the neighbour's clock to output and
the wire as nothing, which is the worst case for hold at our register.

In mode ``shift`` the clock runs at 10 ns and every partition port gets 2000 ps
in both directions, as the top's ports do, which leaves each side far more
than it needs.

Lane partition
--------------

.. list-table::
   :header-rows: 1

   * - port group
     - neighbour
     - delay (ps)
     - reason
   * - ``beam_in_*``
     - west column station (lanes 0 and 2), ``beam_out_*`` port register of lane 0 or 2 (lanes 1 and 3)
     - input 600
     - register to register across the channel
   * - ``beam_out_*``
     - ``beam_in_*`` port register of lane 1 or 3, none for lanes 1 and 3
     - output 600
     - register to register across the channel
   * - ``ant_in_data``
     - ``ant_out_data`` port register of lane 0 or 2, tied at lanes 0 and 2
     - input 600
     - register to register across the channel
   * - ``ant_out_*``
     - ``ant_in_data`` port register of lane 1 or 3, east column station
     - output 600
     - register to register across the channel
   * - ``peak_*``
     - ``peakL_*`` port register of the projection partition
     - output 600
     - register to register across the channel
   * - ``coef_*``
     - ``coefL_*`` port register of the projection partition
     - input 600
     - register to register across the channel
   * - ``rst_n``, ``lane_index``
     - reset pipeline register and strap of the top
     - input 600
     - a register or a constant at the top
   * - ``scan_in``, ``scan_out``
     - chain neighbours at the top or in the next partition
     - input 600, output 600
     - the chains run through port registers too
   * - ``scan_en``
     - the top's ``scan_en`` port, through the top's buffer tree
     - input 600
     - held at 0 by case analysis in sign-off, timed only where the flow leaves it free

Projection partition
--------------------

.. list-table::
   :header-rows: 1

   * - port group
     - neighbour
     - delay (ps)
     - reason
   * - ``peak0_*`` to ``peak3_*``
     - ``peak_*`` port registers of the four lanes
     - input 600
     - register to register across the channel
   * - ``coef0_*`` to ``coef3_*``
     - ``coef_*`` port registers of the four lanes
     - output 600
     - register to register across the channel
   * - ``cfg_*``
     - matrix write station of the west column
     - input 600
     - register to register from the west column
   * - ``rst_n``
     - reset pipeline register of the top
     - input 600
     - a register at the top
   * - ``scan_in``, ``scan_out``
     - ``scan_out`` of lane 3, the top's ``scan_out`` port
     - input 600, output 600
     - the chains run through port registers too
   * - ``scan_en``
     - the top's ``scan_en`` port, through the top's buffer tree
     - input 600
     - held at 0 by case analysis in sign-off, timed only where the flow leaves it free

Top
---

The top's own port budgets are the specification's: 550 ps on the beam
stream and ``rst_n`` at the west edge, 450 ps on the antenna stream at the
east edge, 500 ps on the scan ports in mode ``func``, and 2000 ps on every port
in mode ``shift``. Each port is driven by a BUFx4_ASAP7_75t_R and loaded with
4 fF. The top's paths to and from the partitions are timed against the
partitions' placed views, which hold the partitions' own halves of the budgets
above.

``rst_n`` ends at two D pins with no logic before them, the west column's
reset register and its copy in the east column. The 450 ps left after its
input delay, less setup and uncertainty, covers the wire across the die to
the east column.
