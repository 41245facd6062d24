First synthesis and the generator count
=======================================

The specification leaves ``PULSE_GENERATORS`` between 2 and 6 and asks for
the value that brings a lane nearest its planned 24,000 cells. We synthesized
the whole lane at the slow corner with the three threshold flavours, registers
kept, before scan and placement, once for each value near the plan, from the
RTL of commit 0bfa695 with only the package constant changed.

.. list-table::
   :header-rows: 1

   * - ``PULSE_GENERATORS``
     - cells
     - registers
     - area (um2)
     - estimated worst slack (ps)
   * - 2
     - 24,268
     - 5,359
     - 4,934
     - -76
   * - 3
     - 27,330
     - 5,893
     - 5,375
     - -82
   * - 4
     - 30,753
     - 6,427
     - 5,817
     - -2 (with the lane's own port budgets)

Each step of the parameter moves the lane by about 3,100 cells, not the
plan's 2,200, because a generator holds an active and a pending pulse, two
prefetched table words and its own multiplier. The beamformer, detector and
scaler also came out larger than planned (5.3k, 3.6k and 3.5k against 6k,
2k and 2.5k).

We set ``PULSE_GENERATORS`` = 2. Each antenna can then cancel two peak
windows per 64 samples, and a third is dropped. The ``density`` run shows no
drop at two peak windows per 64 samples and exactly one at three, and the
``threshold_crest`` run's four crests in 64 samples now drop two
coefficients on every antenna while still giving one peak per crest.

The slack column is the synthesis estimate without placement. The runs at 2
and 3 used the lane SDC as it stood when they ran; the figure at 4 came from
an earlier run with the same script. Placement figures are in the run table.
