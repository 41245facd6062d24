First routing of the partitions
===============================

Both partitions were taken from placement through clock tree, global route,
detailed route, the ECO on the routed database, fill and GDS with
``make gds-lane`` and ``make gds-projection``, and then through a whole
sign-off run each. The lane's first run used the RTL of commit 9c4d504, its
second that of commit 4ee95ca (reset of the beat bus's flags). The
projection's RTL is that of commit e1f9fe4 in both runs.

Clock tree
----------

The tree is built with its skew bounded at 20 ps, since the tree builder
otherwise spends skew on timing and sign-off holds the registers on port paths
close to the mean arrival. It came out at 18.6 ps in the lane (latency 187 to
205 ps) and 6.0 ps in the projection partition (260 to 266 ps).

The first lane run hung each SRAM clock pin straight on the leaf net of the
nearest register. Sign-off's clock check failed on it::

    fail slew/func/TT: 87.572 ps (at most 60),
      u_canceller.antenna[1].u_table.u_ram.request_data[26]$_DFF_P_/CLK; 38 of 5359 pins over

The 38 pins were the registers on the three leaves that had taken an SRAM
clock pin (the delay line's register file puts two on one leaf). The SRAM pins
lie at the north edge of the core, so each one added its pin and up to 10 um
of wire to a leaf buffer already sized for its registers. We now give every
SRAM clock pin a buffer of its own, of the leaf buffer's size and fed from
the same net as that leaf buffer, so the SRAM is still clocked with its
registers and the leaf keeps its load (``flow/scripts/cts_post.tcl``).

Hold after routing
------------------

Global-route repair leaves hold met with its 15 ps margin, but extraction
after detailed routing moves it. The ECO stage repairs both corners on the
extracted database and routes the changed nets again:

.. list-table::
   :header-rows: 1

   * - level
     - setup slow before (ps)
     - setup slow after (ps)
     - hold fast before (ps)
     - hold fast after (ps)
   * - lane, second run
     - +24.0
     - +23.8
     - +9.7
     - +15.6
   * - projection, second run
     - +14.4
     - +14.4
     - -3.0
     - +16.0

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - lane, first run
     - lane, second run
     - projection
   * - setup slack, SS (ps)
     - +38.6
     - +33.4
     - +23.9
   * - hold slack, FF (ps)
     - +14.6
     - +14.9
     - +15.4
   * - clock slew at registers, TT (ps)
     - 87.6
     - 32.3
     - 28.8
   * - clock skew (ps)
     - 36.1
     - 19.6
     - 14.0
   * - IR drop (limit 1.0%)
     - 0.73%
     - 0.86%
     - 0.46%
   * - router and deck violations
     - 0
     - 0
     - 0

The projection partition's structure check named twelve unread inputs
(``peak1_window`` to ``peak3_window``). Every lane sends the same window
tag and the gather reads lane 0's alone, so they are listed under
``[[allow]]`` with that reason.

The lane's second run ended OPEN, with 25 checks passed and only
``gatesim`` and ``mutants`` open. What still fails in both partitions lies ahead of layout and stands in
``signoff/pending``: the gate-level runs of the top bench stop in cycle 1 on
an assertion of the partition that runs as RTL (the projection engine's
``a_window_spacing`` in the lane's run, the peak scaler's in the projection
partition's), from random start states, and from all ones the first antenna
beat leaves in cycle 0 instead of 864. The synthesized netlists fail the same
way. The mutant score is under its bar (80% in the lane, 76.7% in the
projection partition, at least 85%).
