Open items
==========

Releases 1.0, 1.1, 2.0 and 2.1 of Teruel-CFR are signed off (Release notes). The
items below stay open or are known weaknesses of those releases. Each gives
its figure and the run that made it, or the reason it stands. No sign-off run
of those releases depends on any of them. Release 3.0 is at its first full
pass, and its items close this list, with the one row of ``signoff/pending``.

Timing
------

- Release 2.0's least setup at the top, +67.1 ps (runs 50 and 72), is
  ``ant_ready`` into the output FIFO's clock gates, whose clock pins stand
  about 195 ps ahead of the port budget's reference pin.
- Release 2.0's beam stream inputs carry 420 hold buffers, about three a bit
  (runs 50 and 72). Their cause is the specification's input budget, a
  minimum input delay of 0 at the budget's reference pin. At FF the input
  buffer's registers, behind their own clock gates, are clocked 16.6 ps after
  that pin, so with 10 ps of uncertainty and the flow's 15 ps margin each bit
  needs about 45 ps of added delay. The budget was kept (Port budgets).
- In mode ``shift`` OpenSTA drops the kit clock gates' only rising arc. The
  1.0 flat timing, which runs in OpenSTA, therefore leaves the antenna chain
  between lanes untimed in that mode and reads other shift hold figures too
  high (Flat timing in mode shift). Release 1.1's flat timing runs in the
  router's timer and fails on any bus without a path.
- Release 1.0's flat timing (``make flat-timing``, OpenSTA) reads the top's
  SDC on the flat netlist. That SDC places the port budgets at an SRAM's
  clock pin in lane 1, 13.9 ps before sign-off's register at SS, so its port
  input paths read 13.9 ps better than sign-off's (``ant_ready`` +66.4
  against +52.6 ps in run 19). With sign-off's written constraints, as the
  1.1 and derivative jobs now read them, OpenSTA loses every port path in
  mode ``shift`` (Flat timing and bus layers of the derivative G4, Port
  budgets).
- No flat job applies the partitions' own SRAM derates.
- The SRAMs have typical timing views only, so sign-off's slack through them
  at SS and FF is an estimate. The kit's extraction rules have one RC model,
  so the SPEF of the slow and fast corners are the same.

Layout
------

- Release 2.0's credit return hop from station 1 to station 2 is about
  180 um between their registers, against the 120 um of the specification's
  release 1.1 floorplan. Station 2 stays beside the credit counter. At the
  north channel's west end the hops fit in 120 um, but on that layout the top
  read +48.3 ps of setup and 336 hold buffers on the antenna chain, while
  every path into station 2 keeps at least +435 ps of setup where it is
  (specification, Derivative G4, and Derivative G4: closure of the top). No
  check bounds the hop's length.
- Release 2.0's top regions hold its placed layout, but they are released
  before the clock tree, so later repair and legalization may move a unit's
  cell a site or two.
- In release 1.1 the release logic and the FIFO's reset loads stand near
  x = 156 um in the north channel, so station 0 and ``rst_n_east`` are about
  70 um from them. ``rst_n`` into that register went from +149.8 to
  +135.1 ps, and the unchanged scan order now crosses the die twice (Release
  1.1 ECO).

Verification
------------

- Five proofs of surviving mutants found no answer and stay listed as
  failing jobs of ``tools/mutant_proof.sh``. They are 1.x's top 6 and 96,
  lane 11 and projection partition 22, and the derivative top's 102.
- Surviving mutants of release 1.x that no stream at the top's ports
  reaches: the lane's draw leaves five (11, 17 and 23 over all modules, 99
  and 105 in control logic), the projection partition's two (22, 102) and
  the top's six (4, 6, 8, 96, 98, 100). Mutants 23 and 105 of the lane and 4
  of the top are proved equivalent by ``tools/mutant_proof.sh``, and mutant
  102 of the projection partition is killed by the partition's own wait
  bench. The proofs of 6, 96, 11 and 22 found no answer, and the rest are
  reasoned from the RTL only (verification plan, Surviving mutants). CI runs
  none of the proofs.
- Surviving mutants of the derivative in runs 38 and 41: lane 11, 17, 29, 99
  and 105, and top 6, 8, 96, 100 and 102. Lane mutant 29 (a coefficient of 2
  in place of 0 when a generator has no hit) is proved equivalent (``make
  g4-mutant-proofs``). The proof of top mutant 102, the generator
  first-cycle reset mutant that 1.x drew as 98, found no answer. Only a
  testbench of one generator kills it (``make g4-generator-reset-check``,
  verification plan, Derivative G4).
- The drawn mutants of the 1.1 lane and top fall on no line of the bypass
  logic. ``make eco-mutants`` breaks each of its eleven decisions by hand,
  and the 1.1 bench kills all eleven (verification plan, Release 1.1). A lost
  reset of the held copy shows at no port, so only the bench's held-copy
  check kills it. That check reads the lane's register and is compiled with
  the RTL's own checks alone, and sign-off's runs do not have it. The 1.0
  reset bench sees no bypass bit at its outputs either, so the 1.1 reset
  check judges the four added registers directly.
- The projection partition's wait for queued matrix writes is reached only
  from the partition's own ports, never from the top (specification, Matrix
  writes). Its mutant's equivalence proof under the top's timing did not
  finish.
- The RTL's invariants are immediate assertions compiled only under
  ``CFR_CHECKS``. Our bench runs check them, but sign-off's gate simulation
  does not (verification plan, Assertions).

Release 2.1
-----------

- Releases 1.0 to 2.1 accept a beat in the cycle after ``rst_n`` is sampled
  low and lose it, although the front end is already in reset, against the
  requirements' rule that no port accepts a transfer while the logic behind
  it is in reset (specification, Reset). Their sources are frozen. The mend
  is in release 3.0, the next release to be handed over. Until then a source
  on 2.1 should treat a beat accepted in the cycle after it drives ``rst_n``
  low as lost. The 2.1 case ``reset_ports`` expects that beat to be taken,
  and is kept as 2.1's generator writes it.
- Compatibility with 2.0 holds only for sources that write lane register
  addresses 0 to 3. A source that wrote address 4, which 2.0 ignores, sets
  antenna 2k+1's pulse (specification, Release 2.1).
- The hold of the new paths is judged by the ECO script in mode ``func`` at
  FF (worst +35.9 ps), and by sign-off in both modes. The script stops below
  15 ps instead of inserting spare delay buffers, since none were needed.
- The worst hold of the 2.1 lane fell from +15.2 to +14.4 ps at FF (runs 76
  and 75). The two clock leaves that took the new flip-flops are about
  2.5 ps later, and the worst path is now a scan hop into bank 1's generator
  0 on one of them (Runs, release 2.1 lane ECO).
- The detailed router moved the wires of three nets whose pins did not
  change (``_13872_``, ``net1124``, ``net974``), beyond the ECO's own 79
  nets, and the first estimate of 79 failed in run 73. The goal allows one
  such net for every ten of the ECO's own, 87, and 82 were rerouted.
- The odd select's x1 spares drive up to 61 um; the budget's estimate of
  their slew at SS is 228 ps at most, against the kit's 320 ps. Sign-off's
  electrical check passed on the routed lane, and the routed slews of the
  new nets are not reported apart.
- The odd arming copies have no reset, as the even ones of 2.0, so the
  four-state reset check judges the three odd selects only.
- The floorplan check's bad inputs name the spares that this ECO chose. If
  a later ECO chooses others, those targets stop with an error, not a pass.
- No drawn mutant falls in the new logic, so its eleven decisions are
  broken by hand (``make pulse-select-mutants``). Four of them are killed by
  one run each: ``odd_address_low_bits`` and ``odd_enable_any_target`` by
  ``select_registers``, ``odd_select_no_reset`` by ``select_reset`` and
  ``arm_odd_live`` by ``select_arming``.
- The new scan stages do not invert, so chain 5 at the top holds 24 more
  flip-flops than in 2.0 but inverts as often (integration notes, Release
  2.1).

Physical checks
---------------

- DRC covers a draw of windows, not the whole die. Over three draws the
  top's DRC covers 263 of its 667 windows, the lane's 67 of 121 and the
  projection partition's 74 of 154 (Closure of the frozen design, DRC beyond
  the first draw).
- ASAP7 has no LVS deck, so no device was extracted.

Own checks and handoff
----------------------

- The floorplan check reports utilization but does not judge it on a routed,
  filled layout such as the 1.1 lane's (57.6% in run 65).
- ``make handoff-1.1`` ties the GDS, LEF and Liberty to the sign-off runs
  that read them, but not the netlists or the top's LEF, which no run reads.
- The SDC sources the sign-off command's port-budget procedures, so ``make
  handoff`` also gives each mode's SDC as sign-off wrote it out.
- ``make handoff`` gives the top's VDD and VSS as their 21 M9 straps each,
  cut out of the obstruction, and checks them in a trial parent. Via and bump
  cut layers and placements other than R0 are not checked.

Release 3.0
-----------

- The top's own cells draw 2.35 mW against their 2.07 mW target (run 113,
  ``signoff/pending``). No change of 3.0 addresses them yet. Their largest
  lines are the clock tree (0.63 mW), the output merge (0.54 mW) and 0.66 mW
  of repair and hold buffers, and the antenna chain into the east column
  carries 642 repeaters against 399 in 2.0. Before the reset mend the share
  was 2.32 mW (run 96).
- The saving of the SRAM clock gates is an estimate on the kit's abstract
  SRAM model, which charges every clock edge whatever the enable. A compiled
  SRAM that draws less while deselected would save less.
- Register clock gating, operand isolation, the clock tree and the repair
  buffers are not yet tried (run record, Release 3.0 power recovery, Ideas
  not yet tried).
- The top keeps 2.0's grid and bump array, sized for about 170 mW. A pitch
  for 112 mW is not yet derived.
- No drawn mutant falls in the SRAM clock gates. Their own bench (``make
  power-sram-gate-check``) kills a gate stuck open or closed, and the
  bench's bad input ties one gate low; the draw itself was not steered to
  the gates.
- The four-state reset check takes the top and the projection partition from
  the 3.0 RTL and only the lanes from their routed netlist.
- Run 96's folder was emptied by a mistaken make of the run streams in the
  working build before its groups were read. Its verdict and figures stand in
  its log and in ``runs/signoff.csv``, and the whole make signoff repeats it.
- Mutant 102 of the top, which had no proof in 2.0, is drawn again at the
  3.0 top and survives there with 6, 8, 96 and 100 (runs 96 and 113); the
  generator reset check kills it.
