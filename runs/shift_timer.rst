Flat timing in mode shift: the router's timer against OpenSTA
==============================================================

The flat timing of the top (``scripts/flat_timing.tcl``) gave different
answers in mode ``shift`` in OpenSTA and in the router's timer. OpenSTA found
no path through the antenna chain between lanes, and the router's timer timed
it and gave every bus the hold slack of mode ``func``. We ran the script in
both timers on the netlists and parasitics of release runs 20 to 22, from the
same files, and traced the difference to the kit's integrated clock gates.

Runs
----

Each run is one session of the script, as ``make flat-timing`` starts it, with
four threads and with ``LIBS`` set to that recipe's ``flat_libs`` of the
corner::

  CORNER=SS MODE=shift LIBS="..." SIGNOFF_DIR=build/signoff REPORT_FILE=shift_SS.txt \
    sta -no_splash -threads 4 -exit scripts/flat_timing.tcl
  CORNER=SS MODE=shift LIBS="..." SIGNOFF_DIR=build/signoff REPORT_FILE=shift_SS.txt \
    $(PNR_EXE) -threads 4 -exit scripts/flat_timing.tcl

OpenSTA took 157 to 212 s a run and the router's timer 8 to 21 s. OpenSTA's
figures with the kit's Liberty files were the same as those in
``build/checks/flat`` to the last digit.

What was the same in both sessions
----------------------------------

- Both read ``constraints/cfr_top.shift.sdc`` once with ``read_sdc`` into a
  fresh session, after ``link_design`` and before the parasitics. No mode's
  SDC was read on top of another, and ``SCAN_EN_FREE`` and ``WRITE_VIEWS``
  were unset.
- Both defined one clock, ``clk``, with a period of 10000 ps.
- The case value of ``scan_en`` reached the same pins in both. The simulated
  value was 1 at the top's port buffer, at ``u_lane1/input365/Y`` inside the
  lane, at the ``SE`` pins of the lanes' scan flip-flops and at the ``SE`` pins
  of the clock gates of both the top and the lanes.
- At a scan flip-flop (``u_lane1/chain_data[27]``) both disabled the setup
  and hold checks of ``D`` whose condition holds ``!SE``, and both kept the
  check without a condition.

Cause
-----

In the kit's SEQ Liberty files an ``ICGx*`` cell has three timing groups from
``CLK`` to ``GCLK``. The one without ``when`` holds the only rising arc. The
two others hold falling arcs, with ``when : "(ENA) + (!ENA * SE)"`` and
``when : "(!ENA * !SE)"``. With ``SE`` at 1 the first condition is true
whatever ``ENA`` is. OpenSTA then takes the group without a condition as the
default arc and disables it, so only the falling clock edge passes the gate.
The router's timer keeps that group. The edges into ``u_lane0/u_pair_gate.u_icg/GCLK``
read as follows in the two sessions at SS:

.. list-table::
   :header-rows: 1

   * - group
     - OpenSTA
     - router's timer
   * - no condition (rising)
     - disabled by constants
     - enabled
   * - ``!ENA*!SE``
     - disabled by constants
     - disabled by constants
   * - ``ENA+(!ENA*SE)``
     - enabled
     - enabled

and the arrivals at that ``GCLK`` pin were::

  OpenSTA            (clk v) r ---:--- f 5315.82:5359.05
  router's timer     (clk ^) r 300.81:342.79 f ---:---
                     (clk v) r ---:--- f 5315.83:5359.05

In OpenSTA every register behind a clock gate therefore has no rising clock in
mode ``shift``, and launches and captures nothing. The antenna chain between
lanes starts at ``own_pair`` behind each lane's ``u_pair_gate``, so it had no
path. The worst paths of the router's timer that OpenSTA missed all start or
end at gated registers: ``in_data`` behind a lane's ``u_in_gate``,
``beam_out_data`` behind its ``u_out_gate``, ``east_data`` behind
``u_output_merge.u_east_gate``, and the beat station's ``out_data`` and
``out_matrix`` behind ``u_beat_station.u_field_gate``. The rows that agreed
(peak and coefficient) have ungated registers at both ends. The mean clock
arrival that the SDC's port budgets count from also moved, because OpenSTA
averaged over the ungated registers alone. The whole design's worst setup at
SS, from ``ant_ready`` to a clock gate of ``u_output_merge``, starts with a
clock network delay of 396.4 ps in OpenSTA and 415.8 ps in the router's
timer. In mode ``func`` ``scan_en`` is held at 0, the first condition
follows ``ENA``, and the two timers read the gates alike.

The two runs at SS, through ``u_lane0/own_pair[27]`` to
``u_lane1/chain_data[27]/D``, min::

  OpenSTA            No paths found.
  router's timer     Startpoint: u_lane0/own_pair[27]$_DFF_P_ ... 157.0 slack (MET)

Experiment
----------

We made a run-time copy of the six SEQ files of SS and FF outside the
repository, with the condition deleted where it follows a
``combinational_fall`` timing type (10 lines a file, the ``GCLK`` arc of each
``ICGx*`` cell), and pointed the SEQ entries of ``LIBS`` at the copy::

  awk '{ if (prev ~ /timing_type : combinational_fall;/ &&
             $0 ~ /when : "\(ENA\) \+ \(!ENA \* SE\)";/) { prev = $0; next }
         print; prev = $0 }' KIT.lib > COPY.lib

This is the same change as in the SEQ files of sign-off's own timing runs.
OpenSTA then agreed with the router's timer on all 32 figures of mode
``shift`` within 0.5 ps, and on the same start and end points of every bus
but one. At SS the hold of ``antenna_east`` ended at ``east_data[202]`` in
OpenSTA and at ``east_data[131]`` in the router's timer, 104.3 ps against
104.8 ps, both behind ``u_east_gate``. The router's timer gave the same
figures with the copy as with the kit's files, and OpenSTA gave the same
figures in mode ``func`` with both.

.. list-table:: Mode shift, setup slack at SS in ps
   :header-rows: 1

   * - bus
     - OpenSTA, kit's files
     - OpenSTA, copy
     - router's timer
   * - beat bus, west column to lanes 0 and 2
     - 9393.0
     - 9357.6
     - 9357.7
   * - beat bus, lane to lane
     - 9480.9
     - 9478.6
     - 9478.2
   * - antenna chain, lane to lane
     - none
     - 9583.0
     - 9582.8
   * - antenna chain, lanes 1 and 3 to the east column
     - 9213.2
     - 9213.2
     - 9213.3
   * - peak
     - 9544.4
     - 9544.4
     - 9544.2
   * - coefficient
     - 9403.3
     - 9403.3
     - 9403.0
   * - matrix writes
     - 9624.2
     - 9464.5
     - 9464.5
   * - whole flat design
     - 7535.9
     - 7516.4
     - 7516.5

.. list-table:: Mode shift, hold slack at FF in ps
   :header-rows: 1

   * - bus
     - OpenSTA, kit's files
     - OpenSTA, copy
     - router's timer
   * - beat bus, west column to lanes 0 and 2
     - 129.4
     - 80.2
     - 80.2
   * - beat bus, lane to lane
     - 84.1
     - 77.3
     - 77.2
   * - antenna chain, lane to lane
     - none
     - 58.6
     - 58.7
   * - antenna chain, lanes 1 and 3 to the east column
     - 124.4
     - 47.5
     - 47.5
   * - peak
     - 67.0
     - 67.0
     - 67.0
   * - coefficient
     - 68.6
     - 68.6
     - 68.7
   * - matrix writes
     - 70.9
     - 68.2
     - 68.1
   * - whole flat design
     - 15.0
     - 15.0
     - 15.0

Mode func
---------

In mode ``func`` the router's timer agreed with OpenSTA within 0.5 ps on
every bus at SS and FF, and on the whole design's worst hold (39.4 ps at SS,
15.0 ps at FF). Its worst setup of the whole design was lower: 21.4 ps
against 24.0 ps at SS, and 239.4 ps against 241.6 ps at FF. The router's
worst path is ``u_lane1``'s square root, from
``u_peak_scaler.u_sqrt.g_step[11].g_stage.partial_q[0]`` to
``u_sqrt.root[0]``, which OpenSTA gives 27.2 ps. The first gate after the
register (``u_lane1/_30075_``, an ``XOR2x2``) takes 51.6 ps in the router's
timer and 47.3 ps in OpenSTA. The ``XOR2`` cells have no group without a
condition, so this is a difference of delay calculation, not of arcs.

Open points
-----------

- ``make flat-timing`` still reads the kit's SEQ files, so its mode
  ``shift`` rows keep OpenSTA's figures from before the copy, the antenna
  chain between lanes without a path among them.
- Both timers keep a scan flip-flop's ``D`` check that has no condition while
  ``SE`` is 1. The buses in mode ``shift`` therefore show their functional
  paths at the 10 ns period, and no bus was timed through the scan inputs
  alone.
- The 5.8 ps difference on the square-root path in mode ``func`` was not
  traced further.
- The TT corner was not run.
