First placement of every level
==============================

Every level was synthesized, floorplanned, scan-swapped, placed and
scan-stitched from the RTL of commit 730f8ef (``make place-LEVEL``), and
timed at the slow corner in mode ``func`` with ideal clocks, 5% OCV and 30 ps
setup uncertainty. The lane was placed twice, once in the working tree and
once in a clean clone, with the same figures.

.. list-table::
   :header-rows: 1

   * - level
     - cells placed
     - SLVT
     - utilization
     - WNS (ps)
     - TNS (ps)
   * - ``cfr_lane``
     - 25,857
     - 17.9%
     - 55.6%
     - +23.0
     - 0
   * - ``cfr_projection``
     - 23,593
     - 9.6%
     - 55.6%
     - +6.4
     - 0
   * - ``cfr_top`` (own cells)
     - 6,582
     - 3.3%
     - 87.8% of the columns and channels
     - +22.6
     - 0

Worst paths
-----------

- Lane: the integer square root of the peak scaler, four restoring steps in
  one cycle (``u_sqrt.g_step[7]`` to ``g_step[11]``, 26 cells of XOR, MAJ and
  AOI, mostly SLVT), +23.0 ps. The next is steps 3 to 7 at +26.8 ps.
- Projection: the stage 1 accumulator of the high product halves
  (``u_engine.piece_high`` to ``accumulate_high``, about 16 full adders),
  +6.4 ps, then the matrix SRAM's read register to the first partial product,
  +20.8 ps.
- Top: ``rst_n`` to the output FIFO's write pointer, +22.6 ps. The front end
  resets ``beam_ready`` and the FIFO control straight from the pin, so that the
  cycle in which reset is first sampled low loses its beat as the
  specification says, and the pin's 550 ps budget leaves 450 ps to cross the
  die to the east column through four buffers.

Before this run the lane had been placed with two generators per antenna at
-68.6 ps WNS and -3,344 ps TNS, although the synthesis estimate called the
clock met. Synthesis now maps against a late derate 10% above the SDC's, at
high effort, which moved the lane to +23.0 ps with the sign-off SDC unchanged.

Not judged here: clock trees, hold, routing and extraction. The top is timed
with the partitions' placed views, so its partition paths are estimates.
