Release 1.1 ECO
===============

Release 1.1 adds the antenna bypass (specification, Release 1.1: antenna
bypass) to the lane and moves the top's credit-return stations and east
reset register to their places in the floorplan. Both are ECOs on the routed
1.0 databases. The frozen sources and the flow stay as they were, so ``make``
still rebuilds the 1.0 databases, and ``make eco-views-lane`` and ``make
eco-gds-top`` run the ECO stages after them (``eco/eco.mk``).

Estimate before the runs
------------------------

Lane. The patch logic (``eco/cfr_lane_bypass_patch.sv``) was synthesized
alone before any layout run and gave 41 gates. With the 4 new registers and
at most two hold buffers on each of the 4 new scan hops, the estimate was at
most 53 added cells. It touches 46 new nets (22 inside the patch, 20 patch
outputs and 4 register outputs) and at most 55 nets of 1.0: 25 register
outputs that gain a load, 16 register inputs that now feed the patch, 4
scan-chain nets, 4 scan-enable nets, 2 clock leaves and 4 spare. With two
nets for each hold buffer, at most 117 nets are routed again. No 1.0 cell may
move or go. The 1.1 lane's ``[[goal]]`` entries hold these bounds.

Top. The three station groups and the reset register were counted from the
routed 1.0 top: 12 cells to move (the two stations and their own gates and
hold buffer, and the register) and the 6 buffers of the old crossing into
station 0 to remove. About 8 cells were to be added, all repeaters. The 1.1
top's goals allow 12 moved, 6 removed and 12 added.

Lane script
-----------

``eco/lane_bypass.tcl`` runs in the router on the routed 1.0 lane
(``6_final.odb``), with ``eco/bypass_patch.tcl``, which the 1.0 synthesis
netlist also takes (``eco/synth_bypass.tcl``):

1. Extract and report setup and hold at both corners.
2. Start an incremental global route, remove the fillers, and list every 1.0
   cell.
3. Find the 1.0 registers by their RTL names, create the four new registers
   under the names that synthesis gives them, and join the patch's ports to
   the registers' inverted outputs. The 16 register inputs that the patch
   masks (two ``arm`` bits and 14 bits of the scaler's record buffer) are cut
   from their nets and fed by the patch.
4. Place each new cell at the mean of the 1.0 pins on its nets. Each new
   register takes the clock leaf, scan enable net and chain place of its
   nearest 1.0 register on the ungated clock, ahead of that register.
5. Lock every 1.0 cell, legalize, repair hold at a 15 ps margin with the 1.0
   cells under ``dont_touch``, and legalize again.
6. Destroy the wires of the changed nets, end the incremental global route,
   and route in detail on M2 to M6.
7. Fill, extract and report again, and list every added cell.

The patch joins 25 register outputs. The bypass register follows register 2
in decoding (``in_token``, ``in_config``, ``in_target``, ``in_address``,
``in_lane`` against the strap, ``in_broadcast``, ``in_data[1:0]``, the
lane's ``reset``), the held copy is loaded when ``in_token`` is high with
``in_slot[2:0]`` = 0, and the record mask is the held copy that
``second_record`` selects, with ``record_valid``.

Results
-------

The lane figures are from whole sign-off runs: 1.0 is run 17 of the clean
``make signoff`` at commit 778dbb4, 1.1 a run in the working build at commit
cbf2c49 with ``--record`` (``runs/signoff.csv``).

.. list-table:: Lane
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup at SS, mode ``func`` (ps)
     - +27.2
     - +27.2
   * - hold at FF (ps)
     - +14.7
     - +14.1
   * - power (mW)
     - 30.00
     - 30.01
   * - IR drop
     - 0.69%
     - 0.69%
   * - cell area (um2)
     - 4,350.8
     - 4,355.9
   * - wire (um)
     - 149,349
     - 149,839
   * - cells added, removed, moved, resized
     -
     - 45, 0, 0, 0
   * - nets routed again
     -
     - 105
   * - router violations after detailed route
     - 0
     - 0

The ECO added the 4 registers and 41 gates and no hold buffer, since the
repair found no hop under its margin. The router reached 0 violations on 100
nets. The worst hold path is that of 1.0, from ``scan_in[7]`` to
``u_peak_detector.previous_data[52]``, 0.6 ps less than in run 17. The new
scan hops are not among the three worst. The clock tree's cells kept their
places and masters, since sign-off's ``frozen`` reads no moved, removed or
resized cell. The tree gained the four new registers as sinks, two on each
of the leaves ``clknet_leaf_16_clk`` and ``clknet_leaf_18_clk``.

The added registers sit in chains 2 and 6. ``make eco-checks`` passed the
floorplan and scan check (8 chains through 5,363 scan flip-flops), the scan
shift of the lane and of the 1.1 top, and the four-state reset simulation
with every lane from the ECO netlist (21,360 values known), each with its
bad inputs failing.

What failed on the way
----------------------

- Sign-off's ``frozen`` check could not read the router's database as its
  start (``incompatible database schema revision``), so the start is the 1.0
  lane's DEF, written from that database.
- The first equivalence reference was a whole new synthesis of the patched
  RTL. It holds 24,138 cells against 23,643, because the synthesis rebuilt
  its multipliers in another form, and sign-off's ``equiv`` left 120 of
  5,363 registers undecided, all behind multipliers (beamformer, generators,
  scaler, detector). At ``patience = 6`` the proof was still at work after
  45 minutes and was stopped. The reference is now the 1.0 synthesis netlist
  with the same patch, which ``equiv`` decides in 32 s (6 of 6). Sign-off's
  ``rtl`` check compares the routed netlist with the patched RTL itself and
  passed, with 602 of 16,750 points resting on random runs, as in 1.0.
- The equivalence tool's own proof of the routed ECO netlist against the
  patched RTL, with the hints of the 1.0 synthesis, ended inconclusive after
  1,349 s, and again after 1,633 s with eight threads and the unset
  registers chosen after reset, which its diagnosis had proposed. The same
  job proved the routed 1.0 lane equal to the 1.0 RTL in seconds, so the
  routing was not the cause: the 1.0 stages, the stepping stones of the
  search, hold none of the bypass logic and carry the 1.0 RTL's names.
  With the stages of the whole synthesis of the patched RTL added beside
  them as a second set of hints, the proof passed in 230 s (EQUIVALENT,
  exit 0, registers free, from the reset, scan_en held at 0), and in 95 s,
  that synthesis included, as ``make eco-equiv-lane`` now runs it on four
  threads. Its bad input, the patched RTL with the bypass register's
  two data bits swapped, ended NOT-EQUIVALENT (exit 1). Both now run in
  ``make eco-release-checks``; the clean ``make signoff`` at ac7d34a ran
  neither.
- The database escapes the brackets of a register name that is no bus, so
  the first script found no ``in_lane[0]``.
- The reset bench of 1.0 passed with a new register's reset gate tied off,
  because no control output shows the bypass bits within its 400 cycles.
  The 1.1 reset check therefore also judges the four new registers of every
  lane.

Top
---

``eco/top_stations.tcl`` moves the registers to the places that the
specification names, removes the old crossing's buffers, puts one repeater a
bit on each hop between stations, hangs the moved registers on copies of
their nearest leaf clock buffers placed beside the originals, and routes the
changed nets again. Eight tries failed on the way, each for a cause that the
next try fixed:

- the first leaf rule also took clock-gate and partition clock nets (hold
  -27.6 ps at global route);
- moved registers wired straight onto the FIFO control's leaves raised that
  leaf's slew from 20 to 79 ps and cut the top's worst path from +29.7 to
  +14.5 ps, and a leaf copy at the target cost 23 ps through its parent net,
  until the copies were placed beside the original leaf buffers;
- ``rst_n_east``'s scan input hangs on ``ring_count[2]``'s output, which
  lost 78.5 ps until an isolation buffer took the scan load;
- rebuilding the ``rst_n`` chain dropped its slack to +25.7 ps, so the
  chains that lead toward the target are kept;
- the nearest-branch rule hung the reset on a hold buffer's output until it
  was limited to branches within 20 um;
- the isolation buffer's own net under ``dont_touch`` was left at 349 ps of
  slew against 320;
- repair's placement moved two neighbours by one site, until the other cells
  were locked before repair;
- station 0's reset first crossed the die (260 um, 5 repeaters), until an
  inverter took it from the reset branch in the channel.

.. list-table:: Credit return and east reset, setup at SS / hold at FF, mode ``func``
   :header-rows: 1

   * - item
     - 1.0
     - 1.1
   * - credit return in ``make bus-layers``: wire, repeaters, longest net
     - 694.7 um, 21, 69.6 um
     - 1,229.1 um, 24, 87.9 um
   * - release logic to station 0
     - 164 and 156 um, 2 and 4 repeaters
     - 73 and 80 um, none
   * - station 0 to 1, station 1 to 2
     - about 1.5 um each
     - about 120 um each, one repeater a bit
   * - slack into station 0 (ps)
     - +116.0 / +64.9
     - +235.1 / +45.0
   * - slack into stations 1 and 2 (ps)
     - +606.3 / +33.8, +606.0 / +35.9
     - +607.2 / +84.7, +616.3 / +90.0
   * - ``rst_n`` into ``rst_n_east`` (ps)
     - +149.8 / +53.8
     - +135.1 / +58.2
   * - ``rst_n_east`` to the FIFO's reset loads (ps)
     - +660.3 / +36.8
     - +523.9 / +98.1

The slacks are from sign-off's ``slack`` check on the layout before and after
the station ECO, with the 1.0 lane's views. The bus-layers figure grows
because it counts the stations' whole input cone, scan and reset wires
included, which now cross the die; each data hop is at most 120 um. The
unchanged scan order now runs west, east, middle and west again, about
480 um, and was not stitched again, as that would change the netlist.

The release logic and the output FIFO's reset loads were placed in the
north channel near x = 156 um, not in the east column. Station 0 and
``rst_n_east`` are therefore about 70 um from the logic next to them. Placing
them beside that logic would have kept ``rst_n`` at +149.8 ps and saved the
two clock copies, but it is not the place that the specification and the
bus plan give.

Clean make signoff
------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` from a clean
checkout of commit ac7d34a, with an empty build folder, rebuilt the 1.0
databases, ran the lane and top ECO stages, and gave SIGNOFF PASS in runs 25
to 29 (``cfr_lane``, ``cfr_projection``, ``cfr_top``, ``cfr_lane_1_1``,
``cfr_top_1_1``), with every own check and bad input of both releases
passing, in 175 minutes. The ECO stages gave the same 45 and 10 added cells,
and ``--record`` wrote ``runs/signoff.csv`` unchanged, so every figure of
runs 23 and 24 stands. ``make handoff-1.1`` in that checkout at commit
71bf7f2 built 39 files (490.0 MB), and its 15 bad inputs failed.

Release runs
------------

Runs 31 and 32 are ``signoff run --release -j 14`` on ``cfr_lane_1_1`` and
then ``cfr_top_1_1``, at commit 68f7c72 in the same checkout and build
folder, with the reference copy of the locked limits beside the checkout so
that ``lock`` compared it (in runs 25 to 30 it read n/a, as the copy was
missing there). Both read SIGNOFF PASS:

- run 31, ``cfr_lane_1_1``: 30 checks passed, ``lock``, ``frozen``,
  ``goals`` and ``record`` among them, 17 minutes; setup +27.2 ps at SS,
  hold +14.1 ps at FF, 30.01 mW.
- run 32, ``cfr_top_1_1``: 31 checks passed, ``lock``, ``frozen`` (8 of 8),
  ``levels`` (reading run 31's lane report), ``goals`` (6 of 6) and
  ``record`` (19 of 19) among them, 45 minutes, of which DRC took 2,673 s;
  setup +51.6 ps, hold +15.5 ps, 145.99 mW.

Sign-off's DRC ran on a draw of the top's windows, as for 1.0 (134 of 667 in
run 24).

After release
-------------

Later commits add the held-copy check to the 1.1 bench (compiled only with
``CFR_CHECKS``, which sign-off does not define), the bypass mutants, the
bench's move to the team's simulator and the two-synthesis equivalence
proof. None changes a layout or a build input of the ECO stages. In the
working build, ``signoff run --only lock,design,bench,coverage,mutants`` on
``cfr_lane_1_1`` at commit 7e356b0 and on ``cfr_top_1_1`` at commit 07468ff
(the same bench patch) passed all five checks each with the figures of runs 31 and
32: mutants 27 of 30 and 18 of 20 in the lane and 27 of 30 and 17 of 20 at
the top, coverage 100% in the lane and 744 of 746 lines and 230 of 231
branches at the top. These are partial runs, not sign-offs. A clean clone
of commit 27d2e74 with an empty HOME passed CI's 31 checks in 884 s.
