Release notes
=============

Teruel-CFR is released as a commit of this repository together with the
sign-off runs that judged it. Release 1.0 is the frozen design. Release 1.1
adds antenna bypass by ECO on the routed 1.0 databases, and release 2.0, the
derivative G4, has four pulse generators per antenna. Release 2.1 gives each
antenna of a lane its own pulse select by a metal-only ECO on the 2.0 lane.
Every release is built and signed off from the same checkout by ``make
signoff``, and a release is signed off only where the sign-off command read
SIGNOFF PASS. Run numbers are
those of the run table (Runs).

Release 1.0
-----------

Release 1.0 is commit 40a50ed. It adds the record of the clean ``make
signoff`` to commit 778dbb4 and changes no build input. The layouts are those
of commit 0fb2263, which that checkout rebuilt byte for byte in the routed
DEF.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit eb30711 with rectangular outlines, which ``make
channels-check`` and sign-off's ``goals`` hold.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - area (um2)
   * - lane partition ``cfr_lane``
     - 102.06 x 102.06
     - 10,416
   * - projection partition ``cfr_projection``
     - 212.112 x 61.29
     - 13,000
   * - die ``cfr_top``
     - 228.042 x 281.07
     - 64,096

One RTL change followed, for a reason from a report. Commit 852cc87 registers
``rst_n`` once in each column of the top, because sign-off run 12 put the
reset on three of the top's five worst setup paths (specification, RTL
freeze, and Closure of the frozen design, Reset across the top).

Sign-off
~~~~~~~~

``make signoff`` ran whole from a clean checkout of commit 778dbb4. It
rebuilt every level to GDS, and its sign-off runs 17 (``cfr_lane``), 18
(``cfr_projection``) and 19 (``cfr_top``), made with ``--record``, read
SIGNOFF PASS with the frozen outlines judged as goals. Every own check and
bad input passed. The sign-off runs took 110 minutes on 14 cores. The bench
figures come from the twelve runs at commit 778dbb4, and the flat timing is
that make's ``make flat-timing`` (Closure of the frozen design, One make
signoff from a clean checkout).

These runs closed the frozen design:

- The specification, the reference model, the RTL of every level at full
  size, and a testbench whose twelve runs pass bit-exact and cycle-exact
  against the model are complete.
- Every level is routed to GDS at 1.0 GHz and signed off in whole runs with
  gate simulation, mutants, IR drop on the top's bumps, DRC and LVS among
  their checks.
- The worst paths of every level are on record with what limits each, and no
  reset or scan select path is among them (Closure of the frozen design,
  Worst paths).
- Flat timing is met on every bus in both modes at SS and FF.
- DRC passes on three draws of windows at every level (Closure of the frozen
  design, DRC beyond the first draw).
- Our own checks each fail on their bad input: scan shift through every
  chain, four-state reset, SLVT share, channel widths and frozen outlines,
  floorplan and scan targets with the lane's fed-through pins, peak loop,
  flat timing, the clock trees, the buses' layers and the projection
  partition's wait for queued matrix writes.

Release runs
~~~~~~~~~~~~

In the same checkout, after ``make signoff`` had passed, ``signoff run
--release`` ran at every level, the partitions first. Run 20 (``cfr_lane``)
and run 21 (``cfr_projection``) read SIGNOFF PASS with 28 checks passed, and
run 22 (``cfr_top``) read SIGNOFF PASS with 29, the ``levels`` check among
them. Their ``record`` check found every figure within 2% of the record, and
no bar showed at the release that the sign-off runs had not shown. ``make
handoff`` then built every view from those runs (39 files, 489.0 MB, in
35 s), and each of its six bad inputs failed (``make handoff-bad-input``).
It gathers into ``build/handoff`` the GDS, LEF, Liberty at SS, TT and FF,
routed netlist, SPEF and the SDC of both modes, as written and with the port
budgets resolved, of every level with a manifest. It fails on a missing view
or on a sign-off run that did not pass or was made from another layout.

The ``lock`` check of runs 20 to 22 read n/a, because the reference copy of
the locked limits was not beside that checkout. Runs 33 to 35 repeated the
three release runs at commit 68f7c72 in the checkout of release 1.1 with the
lock compared, and each read SIGNOFF PASS with the same figures (29, 29 and
30 checks passed). Release 1.0 therefore stays signed off and releasable from
the checkout of release 1.1.

The whole ``make signoff`` of every release at commits 9213e66 (runs 42 to
49), aabbf11 (runs 51 to 58) and 06020be (runs 62 to 69) wrote the same 1.0
figures again.

Found late
~~~~~~~~~~

Two faults were found late. The lane's ``beam_out`` pins stood
22.608 um off their ``beam_in`` pins until commit ccce71d. The top's
floorplan check failed all chains from commit 2757ca0 to f2b0109, which was
not seen until the check ran in ``make signoff``.

Release 1.1
-----------

Release 1.1 is commit 68f7c72. It adds lane register 3, ``bypass``, which
switches cancellation off for one antenna at a time during predistortion
training (specification, Release 1.1: antenna bypass). In the 1.0 layout the
east column's reset register and the three credit return stations are not
where the specification puts them, and release 1.1 moves them to their
places in the floorplan (specification, Placement of the credit return and
east reset).

Both changes are ECOs on the routed 1.0 databases. The frozen RTL, model,
bench and flow stay as they are. Every source change is a patch in ``eco/``
that ``make eco-source`` applies to a copy, and the ECO stages
(``eco/eco.mk``) start from the 1.0 databases. The 1.1 lane and top have
sign-off configurations of their own (``signoff/cfr_lane_1_1.toml``,
``signoff/cfr_top_1_1.toml``) with the same locked limits, a ``[frozen]``
table against the routed 1.0 layout and goals on the frozen figures.
``make eco-bench`` runs the 1.1 bench on the patched copy in
``build/eco/source``, ``make eco-views-lane`` and ``make eco-gds-top`` run the
ECO stages, ``make eco-release-checks`` runs the 1.1 checks and ``make
handoff-1.1`` gathers the 1.1 views into ``build/handoff_1_1``. The lane's
goals allow 53 added cells and 117 rerouted nets, and the top's 12
moved, 6 removed and 12 added cells, each estimated before the runs (Release
1.1 ECO, Estimate before the runs).

Clean make signoff
~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean checkout of commit ac7d34a, with an empty build
folder, rebuilt the 1.0 databases and ran the ECO stages. It read SIGNOFF
PASS in runs 25 (``cfr_lane``), 26 (``cfr_projection``), 27 (``cfr_top``),
28 (``cfr_lane_1_1``) and 29 (``cfr_top_1_1``, with ``levels`` reading the
1.1 lane), and every own check and bad input passed, in 175 minutes. Its
``--record`` gave the rows of ``runs/signoff.csv`` unchanged. ``make
handoff-1.1`` then built the 1.1 views from that checkout at commit 71bf7f2
(39 files, 490.0 MB), and its 15 bad inputs failed.

.. list-table:: Release 1.1 against release 1.0 (runs 25 to 29 against runs 17 to 19)
   :header-rows: 1

   * - figure
     - lane 1.0
     - lane 1.1
     - top 1.0
     - top 1.1
   * - setup at SS (ps)
     - +27.2
     - +27.2
     - +52.6
     - +51.6
   * - hold at FF (ps)
     - +14.7
     - +14.1
     - +15.5
     - +15.5
   * - synthesized cells
     - 23,639
     - 23,684 (1.0 netlist with the patch)
     - 5,259
     - 5,259
   * - power (mW)
     - 30.00
     - 30.01
     - 145.94 in all
     - 145.99 in all
   * - IR drop
     - 0.69%
     - 0.69%
     - 1.82%
     - 1.82%
   * - cells added, removed, moved, resized
     -
     - 45, 0, 0, 0
     -
     - 10, 6, 12, 0
   * - nets routed again
     -
     - 105
     -
     - 121
   * - flat timing, least bus margin (ps)
     -
     -
     - +213.2 / +47.5
     - +209.8 / +47.6

The 1.1 bench plays the twelve 1.0 runs and five bypass runs in twelve
entries, bit-exact against the patched model. With antenna 5 bypassed it
measures the nulls' leak at -12.75 dB of the correction's power outside the
beams' space, worst beat -4.78 dB (verification plan, Release 1.1). Flat
timing of 1.1 runs in the router's timer, which times the antenna chain in
mode ``shift`` that OpenSTA drops (Flat timing in mode shift).

The equivalence tool proves the routed 1.1 lane equal to the patched RTL
(``make eco-equiv-lane``, 1 minute 35 s with its synthesis) once the stages
of a whole synthesis of the patched RTL guide it beside the 1.0 stages. A
copy of the RTL with the bypass bits swapped ends in a difference (``make
eco-equiv-lane-bad-input``). Both run in ``make signoff``'s 1.1 checks from
the next clean run on. At commit ac7d34a the proof was inconclusive (Release
1.1 ECO).

Release runs of 1.1
~~~~~~~~~~~~~~~~~~~

Runs 31 and 32 are ``signoff run --release`` on ``cfr_lane_1_1`` and then
``cfr_top_1_1`` at commit 68f7c72, in the clean checkout and build of the
``make signoff`` above. Both read SIGNOFF PASS, with 30 and 31 checks passed
and ``lock``, ``frozen``, ``levels``, ``goals`` and ``record`` among them
(Release 1.1 ECO, Release runs). ``make handoff-1.1`` in that checkout at
68f7c72, after run 32, built 39 files (490.0 MB) and tied them to runs 31
and 32 and the projection partition's run 26. Its 15 bad inputs failed.

Later commits add the bypass mutants and the held-copy check to our own bench
runs and move the bench to the team's simulator. They change no layout, and
sign-off compiles none of the added check.

Release 2.0
-----------

Release 2.0 is commit 06020be and is called the derivative G4 in the
records. It is release 1.1's function with four pulse generators per antenna
in place of two, for a rated density of four peak windows in any 64 samples
(specification, Derivative G4: four pulse generators).

The derivative is built beside release 1.x from the same checkout, and the
released sources stay as they are. ``make g4-source`` applies release 1.1's
patches and then those in ``g4/`` to a copy, the patched model writes the
derivative's cases into ``tests/cases/g4``, and ``make g4-build`` builds the
derivative's levels in ``build/g4`` by the project's flow rules with the flow
settings of ``g4/flow``. The projection partition is release 1.0's layout,
signed off under the derivative's sources as ``cfr_projection_g4``. The
configurations are ``signoff/cfr_lane_g4.toml``,
``signoff/cfr_projection_g4.toml`` and ``signoff/cfr_top_g4.toml``, with the
locked limits of ``cfr_lane_g4``, ``cfr_projection`` and ``cfr_top_g4``.
``make g4-release-checks`` runs the derivative's checks, and ``make
handoff-2.0`` gathers its views with the spare-cell tables into
``build/handoff_2_0`` (``make handoff-2.0-bad-input``).

The lane was synthesized to 30,209 cells (estimate 30,000) and placed at
56.1% utilization with +9.0 ps of setup at the slow corner. The top's units
are held to their regions of the bus plan from the first placement, and its
chains are stitched by column. Both levels carry spare cells, 30 groups of
ten in the lane and 32 of seven at the top. The top's bumps are 40 um apart
up, for the 2.0% IR share.

First full pass
~~~~~~~~~~~~~~~

The first full pass was built in the working build at commit 362b67b, and
its whole sign-off runs read SIGNOFF PASS: run 38 (``cfr_lane_g4``, 27
checks), run 39 (``cfr_projection_g4``, 28) and run 40 (``cfr_top_g4``, 29,
with ``levels`` reading runs 38 and 39). The top's second pass, at commit
b73c32a, holds the credit return's and the credit counter's input gates to
their registers' regions, and read SIGNOFF PASS in run 41 (29 checks). The
pass took the lane and the top to GDS with the derivative's own checks
(floorplan and scan with regions, spares and the 1.0 lane's pins, scan
shift, four-state reset, SLVT share, channels), each seen to fail on its bad
input (``make g4-release-checks``). The flat timing and the bus plan's
derivative column come from those layouts (Derivative G4: first full pass).

Runs 36 and 37, the first runs of the lane and the projection partition,
failed gate simulation and the bench, because the copy was rebuilt with the
derivative's bench patch while they ran. Nothing else changed before runs 38
and 39.

Outline freeze
~~~~~~~~~~~~~~

The outlines are frozen at commit 362b67b. The lane is 102.06 x 119.61 um
(12,207.4 um2), and the die is 228.042 x 316.17 um, which sign-off measures
at 72,100.04 um2 (runs 38 and 40). The locked limits hold both outlines as
goals. The lane's goal of at most 12,207.4 um2 is met. The die's is at most
72,100.1 um2, the frozen area rounded up to one decimal as at every other
level, and the frozen outline meets it (72,100 um2 in sign-off's figures, in
``--only lock,placement,bench,goals`` on the routed top of the working
build).

Runs 58 and 61 were judged against an earlier bound of 72,100.0 um2, the
area rounded down, which the frozen outline missed by 0.04 um2. That bound
was listed in ``signoff/pending`` as a limit that misstated the outline, and
it was the only item on which those runs failed (specification, Outline
freeze).

Whole make signoff at commit 9213e66
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` from a clean checkout of commit 9213e66, with an empty build
folder, rebuilt the 1.0 databases, ran the 1.1 ECO stages and built the
derivative. It signed off release 1.x and the derivative in two streams side
by side. Runs 42 to 46 (``cfr_lane``, ``cfr_projection``, ``cfr_top``,
``cfr_lane_1_1``, ``cfr_top_1_1``) and runs 47 to 49 (``cfr_lane_g4``,
``cfr_projection_g4``, ``cfr_top_g4``) each read SIGNOFF PASS with ``lock``
compared, and every own check and bad input of both releases passed, in 115
minutes. ``make signoff-checks`` passed again at commit ea2e775, after the
flat jobs' correction. The runs' ``--record`` left ``runs/signoff.csv`` byte
for byte as committed, so the figures of release 1.x stayed those of runs 25
to 29 and the derivative's those of runs 38, 39 and 41.

Closure of the top
~~~~~~~~~~~~~~~~~~

Runs 41 and 49 left four margins that are closed before hand-off, and
commits 9c2eb84 to c813a1a close them at their causes (Derivative G4:
closure of the top).

- The flow's wire estimates priced the clock branch into the east column at
  79 ps at FF on global routes against 50 ps extracted. Hold repair
  therefore padded the antenna chain into the east column and ``ant_ready``
  into station 0 for a skew that routing gave back. With the estimates taken
  from the kit's extraction rules the chain carries 269 hold buffers (1,112
  in run 41, 324 in 1.1) and station 0 none (eight before).
- The top's ECO now repairs setup up to 80 ps with ``scan_en`` at 0, as
  sign-off times mode ``func``. ``rst_n`` into the east reset register reads
  +86.2 ps (+23.8 before) with no RTL or layer change.
- Station 2 stays beside the credit counter, so the hop from station 1 stays
  about 180 um. At the north channel the hops fit in 120 um, but on that
  layout the top read +48.3 ps.

Run 50, the closed top in the working build at commit c813a1a, read +67.1 ps
of setup and +14.0 ps of hold, with every check passed but the die goal. The
flat timing of runs 38, 39 and 50 meets every bus in both modes, the closest
at +209.7 ps of setup and +23.7 ps of hold (the antenna chain into the east
column), and the credit return's stations at +140.7 and +72.5 ps (``make
g4-flat-timing``, bus plan, Derivative G4). The surviving mutants were
proved or killed, but for top mutant 102's proof (Open items).

Whole make signoff at commit aabbf11 and release runs 59 to 61
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the closure of the top, ``make signoff`` from a clean checkout of
commit aabbf11 with an empty build folder built and signed off every release
again in 127 minutes. Runs 51 to 57 (1.0, 1.1 and the derivative's lane and
projection partition) read SIGNOFF PASS, and run 58 (the derivative's top)
read SIGNOFF OPEN on its die goal alone. ``lock`` was compared in every run,
every own check and bad input passed, and the records left
``runs/signoff.csv`` unchanged. The make ended in failure on run 58, as a run
that is not SIGNOFF PASS must fail it.

In that checkout, at commit a591742, the release runs of ``cfr_lane_g4``
(run 59) and ``cfr_projection_g4`` (run 60) read SIGNOFF PASS with
``record`` compared (19 of 19 figures). The release run of ``cfr_top_g4``
(run 61) passed 29 checks and read SIGNOFF FAIL on the die goal alone.
``make handoff-2.0`` then wrote every view and the spare-cell tables and
stopped on run 61's verdict with nothing copied (Derivative G4: closure of
the top, Release runs). Release 2.0 was signed off and handed over at the
corrected die bound, as below.

Release
~~~~~~~

Commit 06020be copies the locked limits with the die goal at its corrected
bound of 72,100.1 um2, empties ``signoff/pending`` and corrects the
documents. It changes no other build input against commit 3e6dbf5.

``make signoff SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit 06020be, with an empty build folder and the reference copy
of the locked limits beside it. It rebuilt every level of 1.0, ran the 1.1
ECO stages, built the derivative and signed off all eight configurations in
two streams. Runs 62 to 66 (``cfr_lane``, ``cfr_projection``, ``cfr_top``,
``cfr_lane_1_1``, ``cfr_top_1_1``) and runs 67 to 69 (``cfr_lane_g4``,
``cfr_projection_g4``, ``cfr_top_g4``) each read SIGNOFF PASS with ``lock``
compared. Every own check and bad input of both releases behaved as it must,
and the make ended with exit 0 after 126 minutes. The records left
``runs/signoff.csv`` byte for byte as committed.

In that checkout and build, after ``make signoff`` had passed, ``signoff run
--release`` ran on ``cfr_lane_g4`` (run 70) and ``cfr_projection_g4`` (run
71) side by side and then on ``cfr_top_g4`` (run 72). All three read SIGNOFF
PASS, with 29, 29 and 30 checks passed. Each passed ``lock`` and ``record``
(19 of 19 figures) and ``goals`` with the frozen outlines met, the die at
72,100.04 um2 against at most 72,100.1. ``levels`` passed in the top's run,
reading runs 70 and 71, and is not applicable in the partitions' runs, which
hold no hardened block. ``make handoff-2.0`` then built the views of release
2.0 from runs 70 to 72 (41 files, 552.1 MB, manifest tied to commit 06020be
with a clean tree), and its 18 bad inputs failed as they must (Derivative
G4: closure of the top, Release 2.0, and the integration notes, Release
2.0).

.. list-table:: Release 2.0 against release 1.1 at each level
   :header-rows: 1

   * - figure
     - lane 1.1
     - lane 2.0
     - projection 1.1
     - projection 2.0
     - top 1.1
     - top 2.0
   * - setup at SS, mode ``func`` (ps)
     - +27.2
     - +35.7
     - +23.9
     - +23.9
     - +51.6
     - +67.1
   * - hold at FF (ps)
     - +14.1
     - +15.2
     - +15.4
     - +15.4
     - +15.5
     - +14.0
   * - power (mW)
     - 30.01
     - 32.23
     - 23.77
     - 23.77
     - 145.99 in all
     - 154.98 in all
   * - static IR drop (% of VDD)
     - 0.69
     - 0.83
     - 0.46
     - 0.46
     - 1.82
     - 1.76
   * - outline (um2)
     - 10,416.24
     - 12,207.40
     - 13,000.34
     - 13,000.34
     - 64,095.76
     - 72,100.04
   * - synthesized cells
     - 23,684
     - 30,205
     - 21,415
     - 21,415
     - 5,259
     - 5,259
   * - placed cells
     - 27,752
     - 35,403
     - 26,780
     - 26,780
     - 11,503
     - 14,542
   * - utilization, cells and SRAMs over the core
     - 57.6%
     - 58.0%
     - 58.2%
     - 58.2%
     - 88.5%
     - 89.0%
   * - least flat bus margin, mode ``func``, setup at SS / hold at FF (ps)
     -
     -
     -
     -
     - +209.8 / +47.6
     - +209.7 / +23.7
   * - least flat bus margin, mode ``shift``, setup at SS / hold at FF (ps)
     -
     -
     -
     -
     - +9,209.8 / +47.6
     - +9,209.7 / +23.7
   * - credit return: wire, repeaters
     -
     -
     -
     -
     - 1,229.1 um, 24
     - 1,944.2 um, 50
   * - credit return's stations, worst setup / hold (ps)
     -
     -
     -
     -
     - +234.5 / +45.0
     - +140.7 / +72.5
   * - mutants caught, all / control logic
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 27 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
     - 98.9% / 98.6%
     - 98.9% / 98.6%
     - 99.7% / 99.6%
     - 99.7% / 99.6%

The figures come from these runs and jobs:

- The sign-off figures (setup to coverage, but the flat and credit return
  rows) of release 2.0 come from release runs 70, 71 and 72. Those of
  release 1.1 come from runs 65 (``cfr_lane_1_1``), 63 (``cfr_projection``,
  release 1.0's partition, which 1.1 keeps) and 66 (``cfr_top_1_1``) of the
  same ``make signoff``, whose recorded figures equal release runs 31, 32
  and 26 of 1.1. Utilization is sign-off's figure on the routed layout,
  standard cells and SRAMs over the core, so the top's includes its
  partitions' abstracts. The powers at the top include the partitions'.
- The flat bus margins come from ``make eco-flat-timing`` (1.1, on runs 63,
  65 and 66) and ``make g4-flat-timing`` (2.0, on runs 67 to 69) in that
  ``make signoff``. Each is the least margin over the seven partition buses,
  which is the antenna chain from lanes 1 and 3 into the east column in both
  releases and modes, and every bus is met. The whole flat design's worst
  setup is +21.4 ps (1.1) and +23.3 ps (2.0), inside the partitions.
- The credit return's wire and repeaters come from ``make eco-bus-layers``
  and ``make g4-bus-layers`` in that ``make signoff``. The stations' margins
  are mode ``func``. For 2.0 they come from ``make g4-flat-timing`` on runs
  67 to 69, and for 1.1 from the 1.1 job of ``make g4-flat-timing`` on runs
  23, 14 and 24 at commit d0a2392 (bus plan, Derivative G4), which no later
  job repeated. The hop from station 1 to station 2 is about 180 um in 2.0
  against at most 120 um in 1.1 (Open items).

Release 2.1
-----------

Release 2.1 is commit 859716a. It adds lane register 4, the pulse select of
antenna 2k+1, so that the two antennas of a lane can play different pulses
(specification, Release 2.1: pulse select per antenna). Release 2.0 is taped
out, so the change is a metal-only ECO on its routed lane, from the spare
cells that 2.0 carries. The top and the projection partition keep their 2.0
layouts.

The released sources stay as they are. ``make pulse-select-source`` applies
the patches of 1.1, 2.0 and then those in ``pulse_select/`` to a copy, the
patched model writes the 2.1 cases into ``tests/cases/pulse_select``, and
``make pulse-select-build`` runs the ECO on the 2.0 lane that ``make
g4-build`` rebuilt, writes its views and the equivalence reference, and
merges the 2.0 top's GDS again with the 2.1 lane. The configurations are
``signoff/cfr_lane_2_1.toml``, with a ``[frozen]`` table against the 2.0 lane
and the ECO's own goals, and ``signoff/cfr_top_2_1.toml``, with the locked
limits of ``cfr_lane_g4`` and ``cfr_top_g4``. ``make
pulse-select-release-checks`` runs release 2.1's own checks, and ``make
handoff-2.1`` gathers its views (``make handoff-2.1-bad-input``).

The ECO connects 45 spare cells of 13 groups and rewires 28 select loads of
bank 1, with no cell added, removed, moved or resized and the fill kept, and
reroutes 82 nets against its estimate of 87. The spare budget, the script's
steps, what failed on the way and the figures are in the run record (Runs,
release 2.1 lane ECO).

Sign-off
~~~~~~~~

At commit 859716a, ``make signoff`` from a clean checkout with an empty
build folder (``SIGNOFF_CORES=7``, ``--record``, the reference copy of the
locked limits beside it) built every release and read SIGNOFF PASS at all
ten configurations in runs 80 to 89, with ``lock`` compared in each. Every
own check and bad input behaved as it must (59 bad inputs failed), and the
make ended with exit 0 after 134 minutes. The records left
``runs/signoff.csv`` as committed, so runs 88 and 89 equal runs 75 and 78 of
the working build in every recorded figure, and runs 80 to 87 the rows of
releases 1.0 to 2.0. Runs 90 (``cfr_lane_2_1``) and 91 (``cfr_top_2_1``)
are the release runs in the same checkout and build: SIGNOFF PASS, the
lane's ``frozen`` check (base layers, pins, pin order, outline) and its goals
passed, and the top's ``levels`` read runs 90 and 86. ``make handoff-2.1``
then wrote 41 files (552.8 MB) from runs 90, 86 and 91, its manifest tied to
commit 859716a with a clean tree, and all 20 bad inputs of ``make
handoff-2.1-bad-input`` failed as they must. Both release runs passed 30
checks, ``record`` comparing 19 figures in each.

- The lane's goals: 0 cells added, removed, moved and resized, 82 nets
  rerouted against the estimate of 87.
- Equivalence: sign-off's ``equiv`` against the 2.0 synthesis netlist with
  the ECO's gates, ``rtl`` against the patched RTL, and the equivalence
  tool's own proof (``make pulse-select-equiv-lane``), EQUIVALENT, with a bad
  input that ends NOT-EQUIVALENT.
- The top's DEF, netlist and database are those of 2.0, byte for byte
  (``make pulse-select-top-record``), and runs 87 and 89 read one DEF.
- Flat timing on the 2.1 netlists meets every bus in both modes (``make
  pulse-select-flat-timing``).

2.0 against 2.1
~~~~~~~~~~~~~~~

Figures for lane, projection partition and top, from release runs 70 to
72 (2.0) and 90, 86 and 91 (2.1). The projection partition is the same
layout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup at SS (ps)
     - +35.7, +23.9, +67.1
     - +35.5, +23.9, +67.1
   * - hold at FF (ps)
     - +15.2, +15.4, +14.0
     - +14.4, +15.4, +14.0
   * - power (mW)
     - 32.23, 23.77, 154.98 in all
     - 32.24, 23.77, 155.05 in all
   * - static IR drop
     - 0.83%, 0.46%, 1.76%
     - 0.83%, 0.46%, 1.76%
   * - outline (um2)
     - 12,207.40, 13,000.34, 72,100.04
     - 12,207.40, 13,000.34, 72,100.04
   * - registers of the lane
     - 6,431
     - 6,437
   * - synthesized cells
     - 30,205, 21,415, 5,259
     - 30,263 (the 2.0 netlist with the ECO's 58 spare cells), 21,415, 5,259
   * - cells added, removed, moved, resized; nets rerouted (lane)
     - 
     - 0, 0, 0, 0; 82
   * - least flat bus margin, setup / hold (ps)
     - +209.7 / +23.7
     - +202.2 / +23.7
   * - credit return stations, setup / hold (ps)
     - +140.7 / +72.5
     - +140.7 / +72.5
   * - lane clock skew at SS (ps), arrival at the new sinks
     - 17.2
     - 16.9, new sinks 197.1 to 199.7 ps inside the tree's 188.7 to 205.7 ps
   * - top scan chain 5
     - 4,303
     - 4,327
   * - mutants caught, all / control
     - 27 / 18, 29 / 19, 28 / 17
     - 27 / 18, 29 / 19, 28 / 17
   * - coverage, lines / branches
     - 100% / 100%, 98.9% / 98.6%, 99.7% / 99.6%
     - 100% / 100%, 98.9% / 98.6%, 99.7% / 99.6%

The flat figures come from the same make as runs 80 to 89: ``make
g4-flat-timing`` on runs 85 to 87 for 2.0 and ``make pulse-select-flat-timing``
on runs 88, 86 and 89 for 2.1. The skews are those of ``make
pulse-select-clock-sinks`` on runs 85 and 88 (Runs, release 2.1 lane ECO).
