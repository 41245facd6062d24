Derivative G4: closure of the top
=================================

The second pass of the derivative's top (run 41, rebuilt as run 49) signed
off with +23.8 ps of setup, against +51.6 ps in release 1.1, and left four
items: 1,112 hold buffers on the antenna chain into the east column, eight
hold buffers on ``ant_ready`` into station 0, ``rst_n`` into the east reset
register at +23.8 ps, and a hop of about 180 um from station 1 to station 2.
The outlines, the lane's pins, the port budgets and the regions stayed as
they were. Each idea was judged on the routed top with sign-off's slack check
alone (``signoff run --only slack``, about 35 s), and the layout that closed
was then signed off whole. Figures in ps at SS for setup and at FF for hold.

Hold buffers on the antenna chain into the east column
------------------------------------------------------

We read the clock at both ends of the chain on run 49's layout. The lanes'
clock pins hang on leaves of the main tree at 102 to 116 ps at FF, and each
lane reaches its registers 92 ps later (``min_clock_tree_path`` of its fast
view). The capture registers of the output merge (``east_data``, ``ant_data``
and the FIFO's rings) sit behind clock gates at 250 to 270 ps. Without a hold
buffer a lane-to-east path meets hold by about 0 ps at FF, so one or two
buffers give the flow's 15 ps margin. The paths carried three to eight::

    101.8 ^ u_lane3/clk (cfr_lane)
    257.9 v u_lane3/ant_out_data[65] (cfr_lane)
     17.3 hold7770 ... 16.1 hold9253          (six hold buffers, 79.4 ps)
    251.7 ^ u_output_merge.east_data[193]$_DFF_P_/CLK
     79.4   slack (MET)                       (FF, extracted)

The surplus came from the repair after global routing. Timed on run 49's
global-routing database, the branch from ``clkbuf_2_1__f_clk`` at x = 173 um
to ``clkbuf_3_1__f_clk`` in the east column (82 um of clock wire into a
``BUFx4``) took 79.1 ps at FF, against 50.3 ps extracted, so the capture clock
of the east column stood at 310.3 ps in place of 250. Hold repair at that
step found 1,079 ends under its margin and inserted 2,580 hold buffers, most
of them on the chain, for a skew that routing then gave back. The platform's
layer values price every wire that the router estimates; the kit's
extraction rules, read for the estimates, give 49.8 ps for the same branch
and put the capture clock at 242.7 ps. Station 0 stands in the east column on
the same branch, which is also why ``ant_ready`` into station 0 took eight
hold buffers. The regions hold the FIFO's registers in the east column and
the channels' east ends, all behind that branch, and were kept.

The fix reads the extraction rules for every estimate of the top before
routing (``g4/flow/cfr_top/config.mk``, Estimates, and the router hook in
tools/). Release 1.0's clock-tree hook sets the clock wires' values by hand,
so the top's own hook reads the rules again after it. The lane and release
1.x keep their settings.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (run 29)
     - second pass (run 41)
     - estimates from the rules
   * - hold buffers, antenna chain into the east column
     - 324
     - 1,112
     - 269
   * - wire of that bus (um)
     - 8,949.2
     - 9,693.6
     - 8,078.5
   * - hold buffers inserted after global routing (whole top)
     - n/a
     - 2,580
     - 1,107
   * - capture clock of ``east_data[193]`` at FF, global routes / extracted
     - n/a
     - 310.3 / 250.4
     - 242.7 / 250.4
   * - least hold slack at FF, sign-off
     - +15.5
     - +14.4
     - +14.0

The wire and buffer figures are ``make g4-bus-layers`` on each routed top.
The beam stream's input hold buffers (466 in run 41, 420 now) come from the
input ports' minimum delay of 0 at the repair after the tree, not from the
estimates, and were not changed.

``ant_ready`` into station 0
----------------------------

The port's budget starts at a register clocked 426.6 ps late at SS (389.8 ps
on the new tree), and its minimum input delay is 0, so hold at FF compares
the port's data with station 0's clock. At global routing that clock came
through the east branch 60 ps late, and repair padded the path with eight
buffers, 235.8 ps at SS. With the estimates from the rules the path takes no
hold buffer.

.. list-table::
   :header-rows: 1

   * - ``ant_ready`` into ``u_credit_return.stage[0][0]``
     - run 41
     - closed layout (slack check)
   * - hold buffers on the path
     - 8
     - 0
   * - setup at SS
     - +27.2
     - +141.6
   * - hold at FF
     - +115.6 (flat job)
     - +78.2

``rst_n`` into the east reset register
--------------------------------------

Run 41's path crossed the die from the west edge in one repeated wire of 11
stages and 312 ps, against a budget that starts at a clock pin 426.6 ps late,
and met by +23.8 ps. The east reset register sits on the main tree, clocked
about 50 ps before the gated registers that set the budget's reference pin,
and sign-off times the reference late and the capture early by its 5%
derates. The same holds for ``ant_ready`` into the output FIFO's count and
clock gates, and for the scan inputs into the lanes, which became the least
paths once the hold padding was gone (+37.2 ps, ``ant_ready`` into
``ring_count[2]``).

The flow's ECO had a setup margin of 0, so it repaired nothing above 0 in its
own timer. The top's ECO now repairs setup up to 80 ps (``ECO_SETUP_MARGIN_top``
in ``g4/g4.mk``), which sizes and rebuffers these port paths and routes late
long nets again on faster layers. It also holds ``scan_en`` at 0 while it
repairs (``PNR_ECO_REPAIR_top``), as sign-off does in mode ``func``: with
``scan_en`` free, the flow times the scan enable's tree into every scan
flip-flop at 1 GHz, and on one placement those paths alone, at -78 ps in the
flow's timer, had every round undone. Hold of the shift paths is repaired
after the tree and after global routing, and sign-off checks it in mode
``shift`` (+14.0 ps at FF). Neither an RTL change nor a layer assignment by
hand was needed, so the reset distribution and the specification's reset
section are unchanged. A margin of 60 ps gave +54.6 ps at sign-off, and on
the trial placement below one of 100 ps read 3.2 ps less than 80. A clock tree allowed 60 ps of skew with 30 ps of
useful skew was tried first. Its registers lay 100.7 ps apart by the tree
builder's timer and sign-off read +31.7 ps, on ``ant_ready`` into a FIFO
clock gate's enable, so it was dropped.

.. list-table::
   :header-rows: 1

   * - sign-off slack check
     - run 41
     - rules, ECO margin 0
     - margin 80
     - margin 80, ``scan_en`` at 0
   * - ``rst_n`` into ``rst_n_east``
     - +23.8
     - +44.7
     - +85.1
     - +86.2
   * - ``ant_ready``, least path into the output FIFO
     - +29.6
     - +37.2
     - +63.5
     - +67.1
   * - least setup, and its path
     - +23.8, ``rst_n``
     - +37.2, ``ant_ready``
     - +62.3, ``scan_in[3]`` into lane 0
     - +67.1, ``ant_ready`` into a FIFO clock gate

The least paths now end at the output FIFO's clock gates. Their enables come
from ``ant_ready`` through seven gates (213 ps at SS), and a gate's clock pin
stands before its own subtree, about 195 ps ahead of the budget's reference
pin, which sits behind another gate.

Credit return, station 1 to station 2
-------------------------------------

Station 2 stands with the slot issue's credit counter in the west column at
y = 125 um, and station 1 in the middle of the north channel at y = 190 um,
so the hop between their registers is 180 um (115 um in x and 65 um in y).
The three hops of the return must cover 272 um from station 0 to the credit
counter, so with station 1 where it is only a station 2 at the north
channel's west end keeps every hop under 120 um. We tried it as a region of
its own (x below 7.968 um, y = 188.73 to 196.56 um), with the closure's other
settings. The hops became 108, 116 and 67 um between registers, but the tree
builder then made another tree: the budget's reference pin moved from 390
to 420 ps at SS, and sign-off read +48.3 ps (``ant_ready`` into a FIFO clock
gate's enable) against +67.1 ps, with 336 hold buffers on the antenna chain
into the east column against 269, above release 1.1's 324. Without the
``scan_en`` hold in the ECO, the same placement missed setup by 26.3 ps. The
station paths themselves have margin either way (every path into station 2
meets setup by +435 ps or more at SS with the long hop), so the layout keeps station 2
beside the credit counter, and the specification (Derivative G4, Floorplan)
gives the hop of about 180 um with this reason. The credit return's station
table (``make g4-flat-timing``) is part of ``g4-release-checks``; no check
bounds the hop's length.

Whole run and flat timing
-------------------------

Run 50 signed off the closed top of commit c813a1a in the working build,
with ``levels`` reading runs 38 and 39: every check passed but ``goals``,
whose die bound is on the pending list (specification, Outline freeze), so
it reads SIGNOFF OPEN. It read +67.1 ps of setup and +14.0 ps of hold,
154.98 mW and 1.76% of drop, with 14,542 placed cells against 16,288.
``make g4-flat-timing`` at commit 0ddafc5 on runs 38, 39 and 50 met every
bus in both modes, and the credit return's twelve station rows (bus plan,
Derivative G4).

.. list-table:: ``make g4-bus-layers``: wire (um), repeaters, hold buffers
   :header-rows: 1

   * - bus
     - second pass (run 41)
     - closed (run 50)
   * - beat bus, west column to lanes 0 and 2
     - 22,449.4, 589, 0
     - 22,285.9, 568, 0
   * - beat bus, lane to lane
     - 3,025.3, 557, 0
     - 2,968.5, 548, 0
   * - antenna chain, lanes 1 and 3 to the east column
     - 9,693.6, 1,259, 1,112
     - 8,078.5, 399, 269
   * - credit return
     - 1,878.3, 67, 11
     - 1,944.2, 50, 0
   * - beam stream, west ports
     - 2,447.5, 604, 466
     - 2,486.7, 558, 420
   * - antenna stream, east ports
     - 15,688.4, 457, 8
     - 16,714.5, 433, 0
   * - ``scan_en``
     - 4,081.0, 320, 56
     - 4,263.6, 278, 0

Whole make signoff (runs 51 to 58)
----------------------------------

``make signoff SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit aabbf11 with an empty build folder and the reference copy
of the locked limits beside it. It rebuilt every level of 1.0, ran the 1.1
ECO stages and built the derivative, then signed off both releases in two
streams and ran every own check.

.. list-table:: Runs of the whole make signoff at commit aabbf11
   :header-rows: 1

   * - run
     - configuration
     - verdict, checks passed
     - time
   * - 51
     - ``cfr_lane``
     - PASS, 28
     - 8.5 min
   * - 52
     - ``cfr_projection``
     - PASS, 28
     - 9.2 min
   * - 53
     - ``cfr_top``
     - PASS, 29
     - 28.9 min
   * - 54
     - ``cfr_lane_1_1``
     - PASS, 29
     - 8.8 min
   * - 55
     - ``cfr_top_1_1``
     - PASS, 30
     - 27.9 min
   * - 56
     - ``cfr_lane_g4``
     - PASS, 28
     - 10.3 min
   * - 57
     - ``cfr_projection_g4``
     - PASS, 28
     - 8.5 min
   * - 58
     - ``cfr_top_g4``
     - OPEN, 28 (``goals`` open)
     - 32.5 min

``lock`` passed in every run, and the lane's die goal passed in run 56. The
records left ``runs/signoff.csv`` byte for byte as committed: release 1.x
equals runs 42 to 46, and the derivative equals runs 47, 48 and 50. Every own
check of both releases passed and each bad input failed as it must, the
generator reset bench and the credit return's station table among them. The
make ended with exit status 2 after 127 minutes, because run 58 is not
SIGNOFF PASS (``make signoff: cfr_top_g4 is not SIGNOFF PASS``), which is the
stream's verdict check seen to fail on a real open item.

Release runs (runs 59 to 61)
----------------------------

In the same checkout and build, updated to commit a591742, ``signoff run
--release`` ran on ``cfr_lane_g4`` and ``cfr_projection_g4`` side by side and
then on ``cfr_top_g4``.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - verdict
     - time
   * - 59
     - ``cfr_lane_g4``
     - SIGNOFF PASS, 29 checks, ``record`` 19 of 19
     - 9.9 min
   * - 60
     - ``cfr_projection_g4``
     - SIGNOFF PASS, 29 checks, ``record`` 19 of 19
     - 9.7 min
   * - 61
     - ``cfr_top_g4``
     - SIGNOFF FAIL on ``goals`` alone, 29 checks passed
     - 18.8 min

Run 61's only failure is the die goal::

    fail die_area_um2: 72100 (at most 72100) [open: the locked goal bounds the
    die at 72,100.0 um2, ...]

``make handoff-2.0`` in that checkout wrote every view and both spare-cell
tables (330 spares in the lane, 256 at the top), passed the top LEF and GDS
checks, and then stopped, as it must, on ``FAIL sign-off run
build/signoff/cfr_top_g4: verdict FAIL``, with nothing copied. ``make
handoff-2.0-bad-input`` passed, every bad input failing for its own reason.
Release 2.0 was therefore not handed over at commit a591742.

The bound that runs 58 and 61 judged, 72,100.0 um2, was the frozen area
rounded down. The locked limits now bound the die at 72,100.1 um2, the area
rounded up to one decimal as at every other level, and the pending row is
removed. On the routed top of the working build, ``signoff run
signoff/cfr_top_g4.toml --only lock,placement,bench,goals`` then read::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
            pass bench_cycles_per_sample: 3.997 (at most 4)
            pass bench_latency_cycles: 269 (at most 400)
            pass die_area_um2: 72100 (at most 72100)

The report rounds both sides for display; its figure is 72,100.03914 um2
against the locked bound of 72,100.1 um2.

Release 2.0 (runs 62 to 72)
---------------------------

Commit 06020be copies the locked limits with the die bound of 72,100.1 um2,
empties ``signoff/pending`` and corrects the documents; no other build input
changed against commit 3e6dbf5. ``make signoff SIGNOFF_CORES=7
SIGNOFF_FLAGS=--record`` ran from a clean checkout of it with an empty build
folder and the reference copy of the locked limits beside it.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - verdict, checks passed
     - minutes
   * - 62
     - ``cfr_lane``
     - PASS, 28
     - 8.7
   * - 63
     - ``cfr_projection``
     - PASS, 28
     - 7.7
   * - 64
     - ``cfr_top``
     - PASS, 29
     - 29.9
   * - 65
     - ``cfr_lane_1_1``
     - PASS, 29
     - 8.2
   * - 66
     - ``cfr_top_1_1``
     - PASS, 30
     - 28.0
   * - 67, 68
     - ``cfr_lane_g4``, ``cfr_projection_g4``
     - PASS, 28 each
     - 18.8 for both
   * - 69
     - ``cfr_top_g4``
     - PASS, 29
     - 33.2

The minutes run from each run's first written file to its report; the lane
and projection partition of the derivative are given together, since their
folders were emptied by the release runs. ``lock`` was compared in every
run. Every own check of both releases ran and each bad input failed as it
must. The make ended with exit 0 after 126 minutes (125 min 40 s), and the
records left ``runs/signoff.csv`` byte for byte as committed. Against runs
50 and 58, run 69 reads the same figures: +67.1 ps of setup at SS, +14.0 ps
of hold at FF, 154.98 mW, 1.76% of drop, 14,542 placed cells, the die at
72,100.04 um2; the only change is the ``goals`` verdict. The flat timing,
station and bus-layer tables of that make are byte for byte those of the
make at aabbf11 (runs 51 to 58).

In the same checkout and build, ``signoff run --release`` then ran on
``cfr_lane_g4`` (run 70, 9.9 min) and ``cfr_projection_g4`` (run 71,
8.6 min) side by side, and on ``cfr_top_g4`` (run 72, 18.7 min, 14 threads):

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - verdict
     - ``lock``, ``levels``, ``goals``, ``record``
   * - 70
     - ``cfr_lane_g4``
     - SIGNOFF PASS, 29 checks
     - pass, not applicable (no hardened block), 1 of 1, 19 of 19
   * - 71
     - ``cfr_projection_g4``
     - SIGNOFF PASS, 29 checks
     - pass, not applicable (no hardened block), 1 of 1, 19 of 19
   * - 72
     - ``cfr_top_g4``
     - SIGNOFF PASS, 30 checks
     - pass, 2 of 2 (runs 70 and 71), 3 of 3, 19 of 19

Run 72's verdict and goals::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cfr_top_g4: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff-2.0`` in that checkout after run 72 wrote 41 files (552.1 MB)
into ``build/handoff_2_0``, its manifest tied to commit 06020be with a clean
tree: for each level GDS, LEF, Liberty at SS, TT and FF, the routed netlist,
SPEF at each corner and the SDC of both modes as committed and as sign-off
wrote it, and the spare-cell tables of the lane (330 spares) and the top
(256). The top LEF carries 21 M9 straps each of VDD and VSS and passed in a
trial parent, and every run it names read SIGNOFF PASS and the files handed
over. ``make handoff-2.0-bad-input`` passed, each of its 18 bad inputs
failing for its own reason.

What stays open
---------------

- The top's least setup is +67.1 ps in the slack check, above release 1.1's
  +51.6 ps. It is limited by ``ant_ready`` into the output FIFO's clock gates,
  whose clock pins stand about 195 ps ahead of the budget's reference pin.
- The beam stream's inputs carry 420 hold buffers, about three a bit. Their
  minimum input delay is 0 at the budget's reference pin, and at FF the
  input buffer's registers, behind their own clock gates, are clocked 16.6 ps
  after that pin with the derates, so with 10 ps of uncertainty and the
  flow's 15 ps margin each bit needs about 45 ps (``beam_data[47]``: three
  hold buffers, +32.8 ps in run 50). The budget is the specification's and
  was kept.
- The hop from station 1 to station 2 stays above the 120 um of release 1.1.
- Top mutant 102 has no proof; the one-generator bench kills it.
- The top's regions are released before the clock tree.
