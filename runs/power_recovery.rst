Release 3.0 power recovery
==========================

Release 3.0 respins release 2.1 from RTL to draw less power on the same
workload, with the function of 2.1.

Baseline breakdown
------------------

We measured the power of release 2.1 as sign-off reported it. The runs are
90 (lane), 86 (projection partition) and 91 (top), at the typical corner on
the workload's activity (7,677 ns at the 1 ns clock). Each run's power check
gives the total with a split by group and by kind. Its instance table holds
the internal, switching and leakage power of every leaf instance. Sign-off
adds the configuration's ``macro_mw`` constant to every SRAM, which is 1.2 mW
for each of the lane's three masters and 2.0 mW for ``fakeram_256x64``. The
top counts each partition copy at the power of that partition's own run.

``power_recovery/breakdown.py`` tabulates a run by group, kind, unit and SRAM
clock pin, and ``make power-breakdown`` writes its tables for the three runs
to ``build/power_recovery/breakdown``. The tables below are cut from that
output. Units are module paths to depth 2, and the cells that the tools
inserted are grouped by their names (``clkbuf``, ``hold``, ``rebuffer``,
``load_slew``, fill, tap and tie). The script fails if a group or kind
differs from the report by more than 0.5 % or 0.01 mW, whichever is larger,
or if a row, file or figure can't be read. It failed on each of ten bad
inputs: a garbled number, a row whose total is not its sum, 0.1 mW added to
a clock buffer, a missing SRAM row, a missing activity file, a missing
figure, a clock energy that depends on slew, missing constants, and a top
run without its partitions or with the wrong one.

Groups
~~~~~~

We form the groups as follows:

* macro holds the masters of the run's macro Liberty (the SRAMs, and in the
  top the partitions).
* clock holds the ICG cells and the clock tree buffers (``clkbuf_*``, with
  the ``clkbuf_sram_*`` buffers at the SRAM clocks).
* sequential holds the flip-flops and latches (``DFF*``, ``SDF*``, ``DHL*``,
  ``DLL*``), spare flip-flops included.
* combinational holds the rest.

On all three runs, this rule puts every instance in the same group as the
run's own record of clock and register instances. Every group and kind
agrees with the report to 0.0001 mW. The pad group is empty at every level.

Lane, run 90 (mW):

=============  ========  =========  =======  ========  ======
group          internal  switching  leakage  macro_mw   total
=============  ========  =========  =======  ========  ======
clock             0.785      1.809    0.001             2.595
sequential        6.718      0.394    0.006             7.119
combinational     1.436      2.229    0.043             3.708
macro            13.472      0.034    0.516     4.800  18.822
total            22.412      4.466    0.566     4.800  32.244
=============  ========  =========  =======  ========  ======

Projection partition, run 86 (mW):

=============  ========  =========  =======  ========  ======
group          internal  switching  leakage  macro_mw   total
=============  ========  =========  =======  ========  ======
clock             0.479      0.791    0.002             1.271
sequential        2.461      0.081    0.004             2.546
combinational     0.224      0.405    0.036             0.665
macro            10.761      0.011    0.516     8.000  19.288
total            13.925      1.288    0.557     8.000  23.769
=============  ========  =========  =======  ========  ======

Top, run 91 (mW). The macro group holds only the partitions, four lanes at
32.244 mW and the projection partition at 23.769 mW. The report of each
partition run is byte for byte the one that run 91 lists among its inputs.

=============  ========  =========  =======  ==========  =======
group          internal  switching  leakage  partitions    total
=============  ========  =========  =======  ==========  =======
clock             0.258      0.348    0.001               0.606
sequential        0.797      0.046    0.001               0.844
combinational     0.368      0.469    0.012               0.849
macro                                           152.746  152.746
total             1.423      0.863    0.014     152.746  155.045
=============  ========  =========  =======  ==========  =======

Units
~~~~~

The largest units of each partition (mW, share of the level's power). The
SRAM instances count in their units without the ``macro_mw`` constant.

===========================  =====  ==========  =============  ======  ======  ====
unit                         clock  sequential  combinational   macro   total     %
===========================  =====  ==========  =============  ======  ======  ====
lane
u_delay_line.u_delay_ram                 0.183                  5.531   5.714  17.7
u_canceller.antenna[1]                   1.585                  2.825   4.409  13.7
u_canceller.antenna[0]                   1.581                  2.824   4.405  13.7
u_beamformer.u_weight_ram                0.168                  2.842   3.010   9.3
unnamed logic                                           2.962           2.962   9.2
clkbuf (clock tree)          2.502                                      2.502   7.8
u_beamformer (own)                       1.078                          1.078   3.3
rebuffer*                                               0.560           0.560   1.7
projection
g_ram[0..3].u_ram, mean                  0.166                  2.822   2.988  12.6
clkbuf (clock tree)          1.196                                      1.196   5.0
cfr_projection (own)                     0.667                          0.667   2.8
u_engine (own)                           0.562                          0.562   2.4
u_gather                                 0.503                          0.503   2.1
unnamed logic                                           0.472           0.472   2.0
===========================  =====  ==========  =============  ======  ======  ====

Outside its partitions, the top draws most in its clock tree (0.598 mW), the
output merge (0.452 mW) and repair buffers (``load_slew`` 0.296 mW, ``hold``
0.154 mW).

The ``unnamed`` rows are synthesis-named cells (``_NNNNN_``) that carry no
module path. Their 2.962 mW in the lane can't be given to a unit by name, and
we did not trace them through the netlist.

SRAM clock pins
~~~~~~~~~~~~~~~

A pin's power is the Liberty's energy per edge times the toggle rate that the
power session annotated on that pin. Each SRAM copy of a run's Liberty
charges 1.345 pJ on the rise and on the fall of every clock pin. The figure
has no ``when`` condition and does not depend on slew.

.. code-block:: text

   pin(clk)   {
       direction : input;
       capacitance : 0.025;
       clock : true;
       min_period           : 0.157 ;
       internal_power(){
           rise_power(fakeram7_128x64_energy_template_clkslew) {
               index_1 ("0.009, 0.227");
               values ("1.345, 1.345")

Every SRAM clock pin toggles 2.000 times per ns in the activity, which is
the full clock over the whole workload. No SRAM clock is gated in 2.1.

============================================  ==================  ====  =======  ==========  =====
instance                                      master              pin   pJ/edge  toggles/ns     mW
============================================  ==================  ====  =======  ==========  =====
u_beamformer.u_weight_ram.u_macro             fakeram7_128x64     clk     1.345       2.000  2.690
u_canceller.antenna[0].u_table.u_ram.u_macro  fakeram7_256x32     clk     1.345       2.000  2.690
u_canceller.antenna[1].u_table.u_ram.u_macro  fakeram7_256x32     clk     1.345       2.000  2.690
u_delay_line.u_delay_ram.u_macro              fakeregfile_128x64  rclk    1.345       2.000  2.690
u_delay_line.u_delay_ram.u_macro              fakeregfile_128x64  wclk    1.345       2.000  2.690
g_ram[0..3].u_ram.u_ram (projection), each    fakeram_256x64      clk     1.345       2.000  2.690
============================================  ==================  ====  =======  ==========  =====

The rest of each SRAM is 0.130 to 0.152 mW. Most of it is leakage
(0.129 mW per SRAM), with output switching of up to 0.023 mW and at most
0.013 mW of internal power on the other pins. The report's lines:

.. code-block:: text

   u_beamformer.u_weight_ram.u_macro	fakeram7_128x64	0.00269005773589015	2.3388469344354235e-5	0.00012889999197795987	0.002842346206307411
   u_canceller.antenna[0].u_table.u_ram.u_macro	fakeram7_256x32	0.0026945925783365965	6.611282969970489e-7	0.00012889999197795987	0.0028241537511348724
   u_canceller.antenna[1].u_table.u_ram.u_macro	fakeram7_256x32	0.0026945925783365965	1.4038949984751525e-6	0.00012889999197795987	0.0028248964808881283
   u_delay_line.u_delay_ram.u_macro	fakeregfile_128x64	0.005392956547439098	8.83469601831166e-6	0.00012889999197795987	0.005530691239982843
   g_ram[0].u_ram.u_ram	fakeram_256x64	0.0026902712415903807	3.959926289098803e-6	0.00012889999197795987	0.0028231311589479446

Split against the estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 was planned on an estimate from the Liberty and the reports.
Each SRAM clock pin takes 1.345 pJ per edge, about 2.69 mW at 1 GHz. A lane
has five such pins (about 13.5 mW) and cells of about 14 mW. The projection
partition has four pins (about 10.8 mW) and cells of about 5 mW, and the
top's own cells draw 2.30 mW.

======================  ===============  =======  ===============  =======
part (mW)                          lane  4 lanes       projection     chip
======================  ===============  =======  ===============  =======
standard cells                   13.422   53.689            4.482   60.469
SRAM clock pins         13.450 (5 pins)   53.800  10.760 (4 pins)   64.560
SRAM rest                         0.572    2.288            0.528    2.816
``macro_mw`` constants  4.800 (4 SRAMs)   19.200  8.000 (4 SRAMs)   27.200
total                            32.244  128.977           23.769  155.045
======================  ===============  =======  ===============  =======

The chip column adds the top's own cells (2.299 mW) to the standard cells.

The estimate's SRAM figures hold. Every edge of every SRAM clock pin costs
1.345 pJ whatever the enable, which is 2.690 mW per pin at 1 GHz. The lane's
five pins draw 13.450 mW and the projection partition's four draw
10.760 mW. The top's own share is 155.045 - 4 x 32.244 - 23.769 = 2.299 mW,
as estimated. Over the chip, the 24 SRAM clock pins draw 64.56 mW
(41.6 %) and the 20 ``macro_mw`` constants 27.2 mW (17.5 %).

The estimate's cell figures are high, because they are what is left once the
clock pins and constants are taken away, and that remainder still holds the
SRAMs' leakage, switching and other pins. A lane's standard cells draw
13.422 mW, not about 14 mW (13.994 mW less the SRAM rest of 0.572 mW, 4.1 %
lower). The projection partition's standard cells draw 4.482 mW, not about
5 mW (5.009 mW less 0.528 mW, 10.5 % lower). Over the chip, the cells draw
60.47 mW, and the SRAM rest, 2.82 mW, is its own part.

The corrections leave every goal's footing as it was. The goals rest on the
SRAM clock pins, whose figures hold to the third decimal, and the cells
draw less than estimated, so no goal needs more from the cells than planned.

Not checked
~~~~~~~~~~~

* The activity comes from a simulation without cell delays, so sign-off
  leaves glitch power out. This breakdown does the same.
* The ``macro_mw`` constants (27.2 mW over the chip) are configuration
  values, not Liberty ones. They stay as they are whatever the RTL does,
  unless the configuration changes.
* The synthesis-named cells are not traced to units (2.962 mW in the lane,
  0.472 mW in the projection partition and 0.130 mW in the top).

SRAM clock gating
-----------------

The SRAM clock pins are the largest line of the baseline, 13.45 mW of a
lane's 32.24 and 10.76 of the projection partition's 23.77. The RTL patch
gates each pin in its wrapper by the project's clock gate on the registered
request (specification, Release 3.0: power recovery). The bench passes its
twelve entries on the patched RTL, and the gates' own bench finds an edge at
the macro in every request or reset cycle and in no other.

First attempts
~~~~~~~~~~~~~~

The first build hung the gates as synthesis left them, with their clock pins
off the tree during clock-tree synthesis and on the trunk after it, as 1.0
does with its SRAM buffers. Runs 92 (lane) and 93 (projection partition)
failed:

* ``electrical``: the one-drive gate, placed near its enable, drove the
  SRAM's pin with a slew of up to 578 ps at SS (limit 320), and the SRAM
  clock came 190 ps late. The lane's view then gave a clock-tree path of
  374 ps against 182 ps in 2.0, and the top built on it read -98.1 ps of
  setup at global route against +28.7 ps in 2.0.
* ``equiv``, ``rtl`` and ``gatesim`` in the projection partition: the leaf
  search took the nearest register's leaf buffer, which for ``g_ram[0]`` sat
  below another clock gate (``u_queue.g_entry[13]``). That SRAM was then
  clocked only when both gates were open, and the workload failed at cycle
  905.

The hook now takes only leaf buffers that trace back to the clock port
through buffers alone, makes each gate the eight-drive ``ICGx8DC``, moves it
beside the SRAM's clock pin and hangs it one level above the leaf buffer. A
four-drive gate still gave 100 ps of slew and 75 ps of delay, and on the leaf
buffer's input the SRAM was clocked 25 to 33 ps after 2.1.

===========================  =========  ===========  =================
lane SRAM clock at SS         2.1       first hook   kept hook
===========================  =========  ===========  =================
arrival (ps)                 208.7-211.6  369-409     201.9-219.2
slew (ps)                    36.5-36.8    399-466     41.2-42.2
===========================  =========  ===========  =================

The SRAM-fed paths (``make power-sram-paths``, sign-off parasitics of runs
90, 86, 94 and 95) keep their margins. The weight SRAM's read data into the
beamformer's products reads +51.6 ps at SS against +56.2 ps, the matrix
SRAMs' into the projection engine +31.8 to +46.1 ps against +23.2 to
+35.3 ps, and every path into an SRAM at least +17.9 ps at FF, as in 2.1.
Every gate enable has at least +343.8 ps at SS and +134.1 ps at FF.

Before and after
~~~~~~~~~~~~~~~~

Sign-off's power at the workload, 2.1 (runs 90, 86, 91) against 3.0 (runs
94, 95, 96), in mW:

The top's columns give its own cells by group and kind, and its total with
the partitions. The 3.0 top's groups are those of run 110, on the same
layout as run 96 and with the same figures.

=======================  ======  ======  ===========  ===========  =======  =======
group                    lane    lane    projection   projection   top      top
                         2.1     3.0     2.1          3.0          2.1      3.0
=======================  ======  ======  ===========  ===========  =======  =======
clock                     2.595   2.829        1.271        1.315    0.606    0.597
sequential                7.119   7.158        2.546        2.547    0.844    0.847
combinational             3.708   3.675        0.665        0.659    0.849    0.875
macro                    18.822  10.358       19.288        9.180
internal                 22.412  14.176       13.925        3.885    1.423    1.430
switching                 4.466   4.471        1.288        1.258    0.863    0.858
leakage                   0.566   0.573        0.557        0.556    0.014    0.030
SRAM clock pins          13.450   4.989       10.760        0.652
own cells                                                            2.299    2.319
total                    32.244  24.020       23.769       13.700  155.045  112.099
goal                             25.8                       16.6             121.9
=======================  ======  ======  ===========  ===========  =======  =======

The gated SRAM clocks toggle in the weight SRAM's 89% of cycles, the pulse
tables' 23%, the delay line's 25% on each port and the matrix SRAMs' 6%. The
saving, 8.46 mW a lane and 10.11 mW in the projection partition, is
estimated on the kit's abstract SRAM model, which charges every edge. The
cells draw 0.24 mW more in the lane (the gates and the tree's branch to
them) and 0.04 mW more in the projection partition. The top's own cells draw
2.32 mW against 2.30, so the top's own share misses its 2.07 mW target and
stands in ``signoff/pending``. Over the chip, the SRAM clock pins fall
from 64.56 to 20.61 mW, and the cells draw 61.49 mW against 60.47.

Ideas not yet tried
-------------------

Each goal of the partitions and the top is met by SRAM clock gating alone,
and these ideas wait for the closure work. Each line gives the line of the
3.0 breakdown that it would address.

* Registers loaded one cycle in four or less behind hold multiplexers, under
  grouped clock gates. The lane's sequential group is 7.16 mW, mostly the
  clock pins of its flip-flops. The 2,648 flip-flops that synthesis mapped
  with an enable draw 3.26 mW of it (run 94), 1,648 of them in the two
  antennas' generator banks (2.00 mW). Their load rates on the workload are
  not yet counted. This is the largest line left in the lane, to be judged at
  placement and after the tree with ``make power-estimate``.
* Isolating the beamformer's products on empty slots: the weight SRAM's
  gated clock runs in 89% of the workload's cycles, so only about a tenth of
  the slots are empty, and the products' switching can drop by that share at
  most.
* Operand isolation of the peak scaler outside its cycles and the
  projection engine between windows, by holding their input registers. The
  lane's combinational group is 3.68 mW and the projection partition's
  0.66 mW, so the projection engine has at most that to give, though it runs
  in about 864 of the 7,677 cycles. The generators stay as they are (design
  review G1).
* The top's own cells, 2.32 mW: the clock tree (0.59 mW), the output merge
  (0.54 mW, its data registers already gated) and 0.73 mW of repair and hold
  buffers. The antenna chain into the east column carries 672 repeaters in
  3.0 against 399 in 2.0, most of them hold buffers, which is the first lead.
  The 3.0 lane's timing views give a clock-tree path from 165.2 to 216.6 ps
  at SS and from 96.8 to 134.1 ps at FF (least load), against 155.7 to 181.8
  and 92.0 to 107.7 ps in 2.0: the gated SRAM pins, at 202 to 219 ps, now
  count in the view's latest path, where 2.0's SRAM buffers did not. The top's
  tree is built against those views, and the chain's setup into the east
  column rose from +209.7 to +423.8 ps while its hold stayed at about
  +24 ps, which points to a later clock at the east column bought with hold
  buffers. Not yet traced path by path.
* The lane's clock tree (2.78 mW in 359 buffers) and its repair buffers
  (0.46 mW of ``rebuffer`` cells) after the tree, judged on the same
  activity (design review G6).

Threshold voltage swaps are not on the list: leakage is 0.57 mW of the
lane's 24.02 mW at the typical corner.

Estimate at placement and after the tree
----------------------------------------

``make power-estimate`` simulates the workload on a partition's netlist at a
stage, annotates the activity and reports the router's power at TT with the
SRAM constants added. On the layouts of runs 94 and 95 it reads:

==========================  =====  =====  =====  ========
partition (mW)              place  tree   final  sign-off
==========================  =====  =====  =====  ========
3.0 lane                    21.32  24.00  23.95     24.02
3.0 projection partition    12.52  13.75  13.73     13.70
2.0 lane                    29.69  32.21  32.17     32.23
1.0 projection (2.0 bench)  22.63  23.81  23.81     23.77
==========================  =====  =====  =====  ========

At placement the estimate is 5 to 11% low, nearly all of it the clock tree
that does not exist yet, so an RTL idea is judged there by its difference
from the same stage's baseline, and a gating idea again after the tree,
where the estimate is within 0.3% of sign-off.

Whole make signoff
------------------

``make signoff SIGNOFF_CORES=5 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit 1a88243 with an empty build folder. It rebuilt releases
1.0 to 3.0 and ran the thirteen configurations in three streams, runs 98 to
110, each SIGNOFF PASS with the lock compared. Runs 108 to 110 repeat the 3.0
runs 94 to 96 figure for figure, and the ten configurations of releases 1.0
to 2.1 keep theirs, so ``runs/signoff.csv`` came out byte for byte as
committed. The make ended with exit 2 after 194 minutes, on the one check
below. From the 3.0 stream's log:

.. code-block:: text

   PASS  power        3 of 3 items passed, 782 s
   PASS  mutants      2 of 2 items passed, 1282 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS cfr_lane_3_0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS cfr_projection_3_0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cfr_top_3_0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=112.1 period_ns=1 setup_slack_ns=0.068509 hold_slack_ns=0.014615 ...
   own power share: OPEN, listed in signoff/pending, 2.32 mW against at most 2.07 mW (...)
   flat timing: PASS over 32 rows
   credit return: PASS over 12 rows

Every 3.0 own check and bad input behaved as it must but one. The 3.0 checks
then followed the 3.0 runs in their own stream, and the own power share's bad
input that reads release 2.1's runs found no 2.1 top report, since run 107
had not yet been written:

.. code-block:: text

   own power share: FAIL, the top report build/signoff/cfr_top_2_1/report.json is missing
   own power share (release_2_1): FAIL, the bad input failed for another reason
   release 3.0 checks: FAIL, power-own-share-bad-input

Run again in the same checkout after run 107, that bad input failed on its
2.30 mW as it must. Commit 32cfb58 runs the 3.0 checks after every stream
again; no whole make has yet run with that order.

Reset mend
----------

Releases 1.0 to 2.1 accept a beat in the cycle after ``rst_n`` is sampled
low. The input buffer's ``beam_ready`` register took ``enable_next`` alone,
which follows the pin through the west reset register one edge late, so in
that cycle ``beam_ready`` was still 1, the beat was written into the buffer,
and the buffer's reset cleared it an edge later. In 3.0 the register also
takes the pin (``beam_ready <= rst_n & enable_next & room``), a third
register on ``rst_n`` in the west column, beside the reset register. The
model, its reset test, the case generator's ``reset_ports`` and the bench's
case folder change with it (``power_recovery/reset.patch``).

The new reset-port bench found the fault on the 2.1 top in all twenty resets
and passes on the 3.0 top. It needs cycles in which a beat is accepted and
the buffer keeps room after it: with a beat offered in every cycle the buffer
is full in steady state, so each reset but the first follows a pause of the
source. The 3.0 bench passes all twelve entries on the mended RTL and cases.

Only the top's RTL changed, so the lanes' and the projection partition's
synthesis stamps held and their layouts are those of the first full pass.
The top was built again with the same settings at commit a06cd92. Synthesis
maps the register to a flip-flop with a synchronous reset, and the cell
count is 5,258 against 5,259.

.. list-table:: The 3.0 top before and after the mend
   :header-rows: 1

   * - figure
     - run 110
     - run 113
   * - setup at SS, hold at FF (ps)
     - +68.5, +14.6
     - +66.7, +13.8
   * - cell area (um2)
     - 2,193
     - 2,244
   * - wire (um)
     - 125,890
     - 125,125
   * - power in all, own cells (mW)
     - 112.10, 2.32
     - 112.13, 2.35
   * - flat least bus setup, hold (ps)
     - +316.9, +24.6
     - +248.6, +24.2
   * - credit return wire, repeaters
     - 1,983.5 um, 49
     - 1,842.6 um, 45

The pin's paths have room. At SS ``rst_n`` reaches its copy in the east
column with +133.7 ps and the west reset register with +151.3 ps, and
``beam_ready``'s register has +104.6 ps from ``beam_valid``. At FF the pin's
hold into that register is +38.9 ps. The beat bus from the west column lost
68 ps of flat setup and still has +248.6 ps. The top's cell area grew by
51 um2 and its own share by 0.03 mW, with the clock tree at 0.63 against
0.59 mW and repair and hold buffers at 0.66 against 0.73 mW. These changes
come with the new placement of the whole top; they were not traced to the
one new gate.

From run 113:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 60 s
   PASS  bench        15 of 15 items passed, 222 s
   PASS  gatesim      24 of 24 items passed, 283 s
   PASS  mutants      2 of 2 items passed, 1344 s
   PASS  drc          3 of 3 items passed, 2684 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cfr_top_3_0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Runs 111 and 112 repeat runs 94 and 95 figure for figure. The whole ``make
signoff`` was not run for the mend. The 3.0 runs were started one by one in
the working build, and after them ``make power-release-checks`` ran as one
make with exit 0 in 789 s: all 16 source checks, the SRAM gates' bench, the
partitions' equivalence, the layout checks, flat timing and the bus layers,
each with its bad inputs, the own power share reading OPEN at 2.35 mW.

SLVT share of the final layouts
-------------------------------

The SLVT checks of every release read the placed netlists, before the tree,
the repairs after it and the ECOs, which may choose SLVT cells. They now read
the final layout that each sign-off configuration names. Every level stays
under 32%. At the tops the share rises after placement (the 1.0 top from
2.63% to 5.93%), and in the partitions it falls (the 3.0 lane from 15.0% to
9.51%). The cause of the fall was not traced.

.. list-table:: SLVT share of the final layouts
   :header-rows: 1

   * - release
     - lane
     - projection partition
     - top
   * - 1.0 (runs 117 to 119)
     - 8.52%
     - 9.19%
     - 5.93%
   * - 1.1 (runs 120, 118, 121)
     - 8.51%
     - 9.19%
     - 5.93%
   * - 2.0 (runs 122, 114, 123)
     - 9.32%
     - 9.19%
     - 2.65%
   * - 2.1 (runs 115, 114, 116)
     - 9.32%
     - 9.19%
     - 2.65%
   * - 3.0 (runs 111 to 113)
     - 9.51%
     - 9.08%
     - 6.21%
