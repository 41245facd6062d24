Whole sign-off runs of every level
==================================

Every level was rebuilt from the committed files with ``make -j2
signoff-build`` at commit e1ea627, from synthesis to GDS: the partitions side
by side, then their views one corner a session, then the top. The RTL is that
of commit eb30711, and the flow's inputs are those of the top's run 8
(commit 2757ca0). The whole build took 5 minutes. The lane's and the
projection partition's layouts came out with the figures of their earlier
sign-off runs (3 and 4), and the top with those of run 8, so the flow
repeats.

Each level then had a whole run with ``--record``: the two partitions side
by side at 7 cores each, and the top at 14 cores once both had passed, since
its ``levels`` check reads their runs.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - verdict
     - time
   * - 9
     - ``cfr_lane``
     - SIGNOFF PASS, 27 passed
     - 17.8 min
   * - 10
     - ``cfr_projection``
     - SIGNOFF FAIL: gatesim and record passed, and failed only because their pending rows stood
     - 16.5 min
   * - 11
     - ``cfr_projection``, the rows removed
     - SIGNOFF PASS, 27 passed
     - 9.8 min
   * - 12
     - ``cfr_top``
     - SIGNOFF PASS, 29 passed
     - 38.7 min

Figures
-------

From each run's report (``build/signoff/NAME/report.json``). Times in ps.

.. list-table::
   :header-rows: 1

   * - figure
     - lane (run 9)
     - projection (run 11)
     - top (run 12)
   * - setup, ``func`` at SS
     - +33.4
     - +23.9
     - +16.8
   * - hold, ``func`` at FF
     - +14.9
     - +15.4
     - +14.9
   * - clock skew, latency
     - 19.6, 175.9
     - 14.0, 239.7
     - 25.3, 385.0
   * - static IR drop
     - 0.86% (6.0 mV)
     - 0.46% (3.2 mV)
     - 1.82% (12.7 mV)
   * - power, workload
     - 29.93 mW
     - 23.77 mW
     - 145.69 mW, each partition from its own run
   * - utilization, routed
     - 57.3%
     - 58.2%
     - n/a
   * - cell area (um2)
     - 4,329.1
     - 4,368.9
     - 1,899.9
   * - lines and branches covered
     - 100% and 100%
     - 98.9% and 98.6%
     - 99.7% and 99.6%
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 27 of 30, 17 of 20
   * - DRC beyond a stock block's classes
     - 0
     - 0
     - 0

The top's IR drop is on the grid of commit 2c1baf1, fed at its bumps, with
each partition's power taken from that partition's own whole run. It replaces
the 6.97% of run 6 on the first grid. The partitions' utilization includes
the tree and repair buffers; at placement it is 55.0% (lane) and 55.6%
(projection), against the 56% of the floorplan, by the placement report of
``make place-lane`` and ``make place-projection``. The SLVT share of the
placed netlists (``make slvt-check``) is 14.3% in the lane, 9.6% in the
projection partition and 4.2% at the top.

Excerpts
--------

Run 9, the lane::

    PASS  slack        36 of 36 items passed, 191 s
    PASS  gatesim      20 of 20 items passed, 786 s
    PASS  ir           2 of 2 items passed, 990 s
            note: static, with ideal supplies: VDD over its 19 pin shapes on M6; VSS over its 19 pin shapes on M6
    PASS  mutants      2 of 2 items passed, 1060 s
    SIGNOFF PASS cfr_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Run 10, the projection partition, with its two old pending rows::

    FAIL  gatesim      20 of 21 items passed, 781 s
            fail pending/*: nothing fails under the pending row cfr_projection:gatesim: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row cfr_projection:record: remove the row

Run 11, the projection partition::

    PASS  gatesim      20 of 20 items passed, 415 s
    PASS  mutants      2 of 2 items passed, 460 s
            note: survivor 22 (all): rtl/cfr_peak_gather.sv:51: u_gather.collected[1] stuck at 1 in '&collected', ...
            note: survivor 102 (control): rtl/cfr_matrix_queue.sv:114: 'window_distance <= 4'd8' stuck at 0, ...
    SIGNOFF PASS cfr_projection: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Run 12, the top::

    PASS  gatesim      20 of 20 items passed, 139 s
    PASS  power        3 of 3 items passed, 457 s
            note: each cfr_lane counts with the 29.93 mW of its own run
            note: each cfr_projection counts with the 23.77 mW of its own run
    PASS  ir           2 of 2 items passed, 827 s
            note: static, with ideal supplies: VDD at the 150 points of power.sources; VSS at the 125 points of power.sources
    PASS  drc          3 of 3 items passed, 2318 s
            note: the deck ran on 134 of the die's 667 windows; --seed draws others
            note: 132422 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS cfr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From a clean checkout
---------------------

``make signoff`` ran in a fresh clone of commit 828bedd with an empty build
folder, on eight cores for the sign-off runs. It rebuilt every level from
the RTL to GDS and ran the three whole sign-off runs in turn (without
``--record``). Each read SIGNOFF PASS, with the same setup, hold, IR drop and
mutant figures as runs 9, 11 and 12, and its ``record`` check passed 16 of 16
items against ``runs/signoff.csv`` at each level. The whole target took 114
minutes. Its last stage, the project's own checks, failed on one: the top's
floorplan check did not follow the chains through the select gate ahead of
the partitions. Commit f2b0109 fixed that check. The same clone, brought to
commit fd211da, then rebuilt nothing in ``make signoff-build`` (every
stage's inputs were unchanged), and ``make signoff-checks`` passed every
check and bad input in 19 minutes. No single ``make signoff`` has run at
commit fd211da or later.

What these runs leave out
-------------------------

- DRC ran on a draw of windows at each level (36 of 121 for the lane, 36 of
  154 for the projection partition, 134 of 667 for the top); other windows
  need another ``--seed``.
- ASAP7 has no LVS deck: sign-off traced metal and vias to the cells' pins
  and extracted no device.
- The SRAMs have typical timing views only, so paths through them are
  estimates at SS and FF, and their power is only what their Liberty states.
- The ``rtl`` check rests 601 of the lane's 16,738 compare points and 693 of
  the projection partition's 17,309 on 20,000 random cycles, not on a proof;
  ``equiv`` proved the netlists whole.
- ``record`` wrote the figures to ``runs/signoff.csv`` and compared none.
