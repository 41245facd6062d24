Teruel-CFR interface
====================

Teruel-CFR has one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Every port of every level is sampled or driven on the rising edge
of ``clk``. This note gives the ports of the three levels, the configuration
packet, what reset does, and the outcome wherever two requests can meet on one
address or resource. The arithmetic and the cycle timing are in the
specification.

Cycle convention
----------------

A register "holds a value in cycle c" when it took that value at the edge
that opens cycle c. An input "is sampled in cycle c" at the edge that closes
cycle c. A transfer on a valid/ready port happens in every cycle in which both
are 1.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - 1.0 GHz in mode ``func``, 100 MHz in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, taken by registers in the west and east columns at one edge, so the design acts on it one cycle later (specification, Reset)
   * - ``beam_valid``
     - in
     - 1
     - a beam beat is offered
   * - ``beam_ready``
     - out
     - 1
     - the input buffer takes the beat (a register)
   * - ``beam_data``
     - in
     - 128
     - sample beat: beam b I at [32b+15:32b], Q at [32b+31:32b+16]; configuration beat: the word
   * - ``beam_set``
     - in
     - 5
     - weight set of a sample beat
   * - ``beam_config``
     - in
     - 1
     - the beat is a configuration word
   * - ``beam_first``
     - in
     - 1
     - first word (header) of a configuration packet
   * - ``beam_last``
     - in
     - 1
     - last word of a configuration packet
   * - ``ant_valid``
     - out
     - 1
     - an antenna beat is offered (a register)
   * - ``ant_ready``
     - in
     - 1
     - the predistortion block takes the beat
   * - ``ant_data``
     - out
     - 256
     - antenna a I at [32a+15:32a], Q at [32a+31:32a+16]
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in mode ``func``
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

``beam_set``, ``beam_first`` and ``beam_last`` are read only where the beat
type uses them. A beat offered with ``beam_valid`` must stay unchanged until
it is taken.

Lane partition ports (``cfr_lane``)
-----------------------------------

Every port but ``clk`` and ``scan_en`` is registered just inside the lane's
edge. A beat on ``beam_in_*`` leaves on ``beam_out_*`` exactly two cycles
later, and ``ant_in_data`` leaves on ``ant_out_data[63:0]`` exactly two cycles
later.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and the top's pipelined reset
   * - ``lane_index``
     - in
     - 2
     - strap, tied at the top to the lane number
   * - ``beam_in_token``
     - in
     - 1
     - slot token, one cycle long, at least four cycles apart
   * - ``beam_in_sample``
     - in
     - 1
     - the slot carries a sample
   * - ``beam_in_config``
     - in
     - 1
     - the slot carries a lane configuration write
   * - ``beam_in_set``
     - in
     - 5
     - weight set of the sample
   * - ``beam_in_index``
     - in
     - 8
     - sample index, modulo 256
   * - ``beam_in_target``
     - in
     - 2
     - write target: 0 weights, 1 pulse table, 2 registers
   * - ``beam_in_lane``
     - in
     - 2
     - lane that takes the write
   * - ``beam_in_broadcast``
     - in
     - 1
     - every lane takes the write
   * - ``beam_in_address``
     - in
     - 8
     - write address
   * - ``beam_in_data``
     - in
     - 128
     - four beams (sample slot) or the write data in [63:0]
   * - ``beam_out_*``
     - out
     - as above
     - the same beat, two cycles later
   * - ``ant_in_data``
     - in
     - 64
     - antenna pair of the lane before in the chain, tied to 0 at lanes 0 and 2
   * - ``ant_out_slot``
     - out
     - 1
     - one cycle for every slot token, ``LANE_CHAIN_CYCLES`` after it
   * - ``ant_out_valid``
     - out
     - 1
     - the slot gives an antenna beat
   * - ``ant_out_data``
     - out
     - 128
     - [127:64] the lane's own antennas 2k+1 and 2k, [63:0] ``ant_in_data``
   * - ``peak_valid``
     - out
     - 1
     - a peak record for one antenna
   * - ``peak_antenna``
     - out
     - 1
     - 0 for antenna 2k, 1 for antenna 2k+1
   * - ``peak_hit``
     - out
     - 1
     - the antenna has a peak in the window
   * - ``peak_window``
     - out
     - 4
     - window number, modulo 16
   * - ``peak_index``
     - out
     - 8
     - sample index of the peak
   * - ``peak_set``
     - out
     - 5
     - weight set of the peak sample
   * - ``peak_excess``
     - out
     - 16
     - magnitude over threshold, m - T
   * - ``peak_data``
     - out
     - 32
     - excess e, I at [15:0], Q at [31:16]
   * - ``coef_valid``
     - in
     - 1
     - a coefficient for one antenna
   * - ``coef_antenna``
     - in
     - 1
     - 0 for antenna 2k, 1 for antenna 2k+1
   * - ``coef_window``
     - in
     - 4
     - window number of the projection
   * - ``coef_index``
     - in
     - 8
     - reference sample index n
   * - ``coef_set``
     - in
     - 5
     - the window's set
   * - ``coef_data``
     - in
     - 32
     - coefficient c, I at [15:0], Q at [31:16]
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - the lane's share of the eight chains

Lane registers
--------------

Each lane holds the registers below. They are written with target 2, by the
lane that the header names or by every lane with broadcast, and a write
replaces the whole register with the low bits of its data word. They cannot
be read back.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - width
     - reset
     - meaning
   * - 0
     - threshold of antenna 2k
     - 16
     - 65535
     - peak threshold T, unsigned
   * - 1
     - threshold of antenna 2k+1
     - 16
     - 65535
     - peak threshold T, unsigned
   * - 2
     - pulse select
     - 3
     - 0
     - pulse that armed coefficients play
   * - 3
     - bypass (release 1.1)
     - 2
     - 0
     - cancellation off, bit 0 for antenna 2k, bit 1 for antenna 2k+1

A write to an address above 3 is ignored (above 2 in release 1.0).

Release 2.1
~~~~~~~~~~~

Release 2.1 gives each antenna of the lane a pulse select of its own. It adds
register 4, and register 2 now sets the select of both antennas.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - width
     - reset
     - meaning
   * - 2
     - pulse select
     - 3
     - 0
     - pulse of antennas 2k and 2k+1
   * - 4
     - pulse select of antenna 2k+1
     - 3
     - 0
     - pulse of antenna 2k+1 alone

The generators of antenna 2k take antenna 2k's select when a coefficient is
armed, and those of antenna 2k+1 take antenna 2k+1's. Pulses that are active
or pending when a select is written play on with the pulse they were armed
with.

- Lane writes are taken one in each slot, in packet order, and the later word
  wins. Register 2 after register 4 puts both antennas on register 2's pulse.
  Register 4 after register 2 leaves antenna 2k on register 2's pulse and
  moves antenna 2k+1 to register 4's. A packet from address 2 with the words
  1, 0 and 2 thus clears the bypass bits and leaves antenna 2k on pulse 1 and
  antenna 2k+1 on pulse 2.
- A write to register 2 or 4 counts for coefficients armed from the next
  token on. The arming of window w at token 8w+28 reads both selects as they
  stood before that slot, so a write in the arming slot 8w+28 counts from
  window w+1's arming, and a write in slot 8w+27 counts for window w.
- A write to an address above 4 is ignored. A source that writes only
  addresses 0 to 3 sees exactly the behaviour of release 2.0, in which
  antenna 2k+1 follows register 2. One that wrote address 4, which release
  2.0 ignored, does not.
- Reset sets both selects to 0.
- A pulse is rewritten only when no generator plays it, and antennas on
  different pulses make the beam nulls leak (specification, Pulse
  generators).

Projection partition ports (``cfr_projection``)
-----------------------------------------------

Every port but ``clk`` and ``scan_en`` is registered just inside the edge.
``peakL_*`` (L = 0 to 3) has the fields of the lane's ``peak_*`` and
``coefL_*`` those of the lane's ``coef_*``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and the top's pipelined reset
   * - ``peak0_*`` to ``peak3_*``
     - in
     - 68 each
     - peak records of lanes 0 to 3
   * - ``coef0_*`` to ``coef3_*``
     - out
     - 51 each
     - coefficients to lanes 0 to 3
   * - ``cfg_valid``
     - in
     - 1
     - a matrix write
   * - ``cfg_matrix``
     - in
     - 1
     - 0 for P, 1 for W
   * - ``cfg_address``
     - in
     - 9
     - {set[4:0], k[2:0], half}
   * - ``cfg_data``
     - in
     - 64
     - two complex entries, [31:0] the first, [63:32] the second
   * - ``cfg_window``
     - in
     - 4
     - window number of the slot that carried the write
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - the partition's share of the eight chains
