ECO 4: predictor restart, frames without a record, STATUS and clock insertion
=============================================================================

ECO 4 mends three faults of the RTL in the two revisions still to ship, the
base with ECOs 1 to 3 and the final revision with ECO 1, and checks clock
insertion on sign-off's parasitics (specification, Predictor restart, frames
without a record and STATUS). The levels are ``galium_acq_eco4``
(``REVISION=base_eco4``) and ``galium_acq_final_eco4``
(``REVISION=final_eco4``), on the locked limits of the base with ECOs 1 to 3
and of the final revision with ECO 1. Both are laid out in full on the
base's floorplan.

The faults and their cases
--------------------------

Each case was written from the filed input and added to an existing run. It
was run on the RTL before the mend with the new bench and model, and then on
the mended RTL. The lines below are from the make targets' simulator on the
committed patches (``eco/base-eco4-*.patch``, ``eco/eco4-*.patch``).

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Before the mend, base with ECOs 1 to 3
     - Before the mend, final revision with ECO 1
   * - look-back 0: the coast after a handoff starts from the corrected state
     - ``test=fades,seed=2``
     - ``check failed: look-back 0: coast after the handoff found bin 1, expected +2 as from the pre-fade state``, and the handoff record differs from the model's
     - ``check failed: look-back 0: coast after the handoff found bin 1 (model 2), expected 2 from the state before the fade``, and the handoff record differs
   * - a frame without a record leaves the predictor a frame off
     - ``test=records,seed=7``
     - input A: ``X_T puts the next header -1357 samples from the true one``; input B: ``seed_on_time`` assertion failed at 4,225,382 ns
     - input A: ``X_T puts the next header -1357 samples from the true one``; input B: ``seed_on_time`` assertion failed at 4,227,529 ns
   * - ``STATUS`` mixes two cycles at the end of a lost coast
     - ``test=ring,seed=5``
     - ``STATUS read at exit offset 0 shows coast with lost: 0000010a``
     - ``STATUS read 0000010a shows coast together with lost``, twice

With the mends every case passes: the second coast finds bin +2 in both
revisions, the next header is 0 samples from the true one after either
input with ``seed_on_time`` on, and no ``STATUS`` read shows coast with lost
(the base's three reads give 0x002, 0x002 and 0x108). The first version of
the final's ``STATUS`` sweep, with one phase of the ring clock, passed on the
unmended RTL and was replaced by a sweep over six phases and three launch
offsets before these results.

The first form of the frame step predicted at any sample past the due
point. In the late-window runs a record far behind the count then started
one prediction after another, each seeding a sample already past, so
``test=late_window,seed=12`` failed on ``seed_on_time`` in the base and the
final's ``test=interpolation,seed=12`` had to be rewritten. The step was
limited to the 256 samples after the due point, which leaves a state far
behind to the coast entry as ECO 1 specifies, and both runs pass unchanged.

Clock insertion
---------------

``make check-clocks`` now reads the views' extraction of each corner, with
the slow corner's capacitance scaled by 1.12 as sign-off scales it. On the
released layouts, rebuilt at the start of this work, it reads:

.. list-table::
   :header-rows: 1

   * - Level
     - Latest register, slow corner
     - On the flow's extraction before
   * - base
     - 2.951 ns
     - 2.860 ns
   * - final
     - 3.033 ns, over
     - 2.922 ns
   * - final with ECO 1
     - 3.097 ns, over
     - 2.953 ns
   * - base with ECO 1
     - 3.017 ns, over
     - 2.891 ns
   * - base with ECOs 1 and 2
     - 2.997 ns
     - 2.842 ns

The three misses stay as released and are listed in ``signoff/pending``.
The latest registers sit in the predictor, behind its register file's clock
gate or beside it. Every macro led its registers by 0.94 ns or more against
the 0.7 ns it needs. The attempts on the netlist of the final revision with
ECO 1, each a full layout from its placement:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Latest register
     - Least macro lead
     - Port register skew
   * - as released
     - 3.097 ns
     - 0.940 ns
     - +0.231 ns
   * - lead asked 0.95, 0.85 and 1.0 ns (two-port, capture, snapshot)
     - 2.987 ns
     - 0.683 ns, capture bank 2, over
     - +0.419 ns, over
   * - latency of -0.3 ns on the predictor's clock gate
     - 3.097 ns, layout unchanged
     - 
     - 
   * - copies of clock gates allowed
     - 3.097 ns, none made, because the gate cell is kept from use
     - 
     - 
   * - copies with the gate cell allowed, 7 made
     - 3.215 ns
     - 0.911 ns
     - +0.293 ns
   * - lead asked 0.95, 1.0 and 1.0 ns
     - 2.821 ns
     - 0.817 ns
     - +0.315 ns, over
   * - the same and a wide rule on every tree level above the leaves
     - 2.734 ns
     - 0.795 ns
     - +0.265 ns

Before routing the tree builder put the macros at 0.6 ns and the registers
at up to 2.64 ns; on sign-off's parasitics the macros came at 1.45 to
1.62 ns, so the lead asked was mostly spent on the registers' insertion.
Both levels with ECO 4 ask for the last lead. The final revision with ECOs 1
and 4 also takes the wide rule. In the base with ECOs 1 to 4 the wide rule
left 28 gcell edges over at global routing against the level's allowance of
20, and its port register skew has room without it.

Layout
------

The first layouts were made before the frame step was limited, and none
routed. The final revision with ECOs 1 and 4 at a density of 0.72 would not
route clean by the router's trial (4,061 violations foretold, 92 gcell edges
without tracks, at the snapshot channel's mouths and the predictor's east
end). Without the wide rule it left 94 edges over, and at 0.74 the trial
foretold 163% demand beside the snapshot pair. The base with ECOs 1 to 4
left 28 edges over with the wide rule and 27 without, and at a density of
0.68 its fill stage stopped on a clock gate's pin slew. With the limited
frame step both netlists routed at their levels' densities (0.72 and 0.70),
so these placements were not taken further.

Sign-off's slack and electrical checks on the routed base with ECOs 1 to 4
then failed on two drivers, ``fanout18185`` (``sg13g2_buf_1``, 313 fF) and
``rebuffer19146`` (``sg13g2_inv_1``, 307.8 fF), against their 300 fF limit.
The flow's repair bounds loads on its own extraction, which reads the slow
corner without sign-off's scale. The hold ECO stage of that level now gives
each driver over its limit on sign-off's parasitics the next size up; it
resized those two and routed their four nets again, and the check passed.

The layouts built at four threads for these trials and at eight in the
recorded run are equal byte for byte, and the base rebuilt with the changed
flow scripts equals the one built with the scripts before them.

Recorded sign-off
-----------------

Both levels were built and signed off from one clean clone of ``9cfb648``
beside the locked limits, with an empty build folder:
``make REVISION=base gds views``, then ``make REVISION=base_eco4
signoff-revision JOBS=7 SIGNOFF_FLAGS=--record`` beside ``make
REVISION=final_eco4 signoff-revision JOBS=4 SIGNOFF_FLAGS=--record``.

.. code-block:: text

   SIGNOFF PASS galium_acq_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS galium_acq_final_eco4: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base with ECOs 1 to 4
     - Final with ECOs 1 and 4
   * - setup, slow corner
     - +0.090 ns, ``peak.lane_energy[0][1]`` to ``peak.pair_energy[0][19]``
     - +0.041 ns, from ``predictor.e_alu``
   * - hold, fast, typical and slow corners
     - +0.022, +0.065 and +0.126 ns
     - +0.029, +0.094 and +0.199 ns
   * - clock insertion, least macro lead, port register skew (``make check-clocks``)
     - 2.639 ns, 0.872 ns (a BIST clock pin), +0.180 ns
     - 2.769 ns, 0.829 ns, -0.186 ns
   * - registers at the slow corner, views, min / mean / max
     - 2.065 / 2.179 / 2.429 ns
     - 2.148 / 2.334 / 2.556 ns
   * - power at the workload, static IR drop
     - 44.4 mW, 0.114%
     - 44.1 mW, 0.129%
   * - coverage, lines and branches
     - 99.24%, 99.03%
     - 99.28%, 99.04%
   * - mutants, all and control
     - 29 of 30, 17 of 20 (survivors 22, 90, 91, 105)
     - 29 of 30, 17 of 20 (survivors 23, 90, 91, 104)
   * - memory test faults found
     - 98 of 98
     -
   * - handoff latency, throughput
     - 70 cycles, 136.99 samples per us
     - 94 cycles, 136.99 samples per us
   * - synthesized cells, utilization synthesized and routed
     - 57,576, 52.6%, 59.1%
     - 60,186, 54.0%, 59.9%
   * - band and lane channels after placement
     - 65.7%, 73.9% and 74.8%
     - 67.7%, 65.4% and 69.8%
   * - frozen table against the base
     - ports, pins, pin order and outline, 0 changes
     - ports, pins, pin order and outline, 0 changes

The survivors are those of the earlier levels: a lane's ``read_issue``
reset, the NCO's ``derot_valid`` reset, and two bits of a lane's gate
enable, argued in the earlier records. The preparation's own checks passed
in both: ``check-views``, ``check-pins`` (309 pins, 0 differences),
``check-placed``, ``check-floorplan``, ``check-clocks``, the four-state
check, the scan shift through every chain, the latency probe and
``make utilization``. The figures are written to ``runs/signoff.csv``.

``.ci/run`` passed in 749 s from a clean clone of ``a742f63`` with an empty
HOME, beside the final level's sign-off.

Not run or not checked
----------------------

- No release run was made, and the released levels are unchanged.
- The model runs a missed frame's prediction at the due sample and does not
  model the predictor's busy time, which only a record far behind the count
  could expose.
- No case checks that snapshots written after a missed frame lie on the grid
  for a later restore.
- The base's ``STATUS`` case places its reads by two measured constants
  (read landing 39 and lost exit 27 cycles), settled only as a pair.
- The final revision with ECOs 1 and 4 meets setup by 0.041 ns.
- The base with ECOs 1 to 4 was not given the memory test's own power and IR
  run, which the base with ECOs 1 and 2 has.
