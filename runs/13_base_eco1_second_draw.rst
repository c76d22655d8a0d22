A second draw of mutants on the base with ECO 1
===============================================

The recorded sign-off of the base with ECO 1 (``runs/11_base_eco1.rst``) drew
its mutants with sign-off's default seed. To see how well the bench holds
beyond that draw, the mutant check ran once more with another draw on the
same sources:

.. code-block:: text

   signoff run signoff/galium_acq_eco1.toml --only mutants --seed 2 -j 6 --out build/signoff/mutants_beco1_seed2

on commit ``4234a4f``, which holds the bench of release 1.2. It failed its bar
over all modules:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 277 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
           note: survivor 7 (all): acq_bin_lane.sv:85: lane[0].unit.busy is never reset
           note: survivor 13 (all): acq_registers.sv:127: registers.lane_bin[2] inverted (Yosys's $aldff, pin Q, bit 2 of 3)
           note: survivor 24 (all): acq_nco.sv:76: nco.staged_sample[21] stuck at 0 in 'if (seed_load) begin'
           note: survivor 27 (all): acq_control.sv:217: bit 1 of a constant inverted in 'COAST_WAIT: begin', in the logic of control.consume
           note: survivor 31 (all): acq_control.sv:427: bit 0 of the value after 'end else if (state == WINDOW) begin' stuck at 0, in the logic of control.done_seen
           note: survivor 93 (control): acq_capture.sv:224: bit 0 of a constant inverted in 'fetch_valid <= 1'b0;'

(paths shortened). Control logic passed with 19 of 20.

New checks
----------

Two of the survivors change what the pins show, and the bench of the base
with ECO 1 (``eco/base-eco1-bench.patch``) gained a check for each:

- Survivor 7 keeps lane 0 busy through a core reset that cuts a window. With
  the samples held after the reset, the lane never writes its last offset,
  and every register read of its energy words fails. The run
  ``test=resets`` now reads one energy word of each of the eight bins right
  after the core reset in a window, with the samples held, and checks that
  each is answered with the response code that the model expects. The data
  are undefined until the next search and are not compared.
- Survivor 27 changes the state match that gives the coast wait its record
  drop, so that a record that arrives while the predictor runs a coast is
  kept instead of dropped. If that coast ends as lost, the kept record
  starts a track from idle. The far-ahead cases of
  ``test=late_window`` now send a locked record 30 samples after the coast
  entry, while the predictor's passes run, and the run's status check
  requires the lost status in idle as before.

Each new check was seen to fail on a scratch copy of the RTL, and both pass
on the sources as committed (``test=resets`` with seeds 6 and 11 and
``test=late_window,seed=12``):

.. list-table::
   :header-rows: 1

   * - Copy
     - First failing lines
   * - every lane's ``busy`` without its reset
     - ``core reset in a window: energy read of bin 0 answered 01, expected 0`` (seeds 6 and 11)
   * - no record drop in the coast wait
     - ``status went to 0001, model at 1000 next 1000`` in ``test=late_window,seed=12``

With the new checks the same draw passes, and both mutants are caught by the
runs named:

.. code-block:: text

   signoff run signoff/galium_acq_eco1.toml --only lock,design,bench,mutants --seed 2 -j 6 --out build/signoff/mutants_beco1_new_seed2
   PASS  bench        16 of 16 items passed, 61 s
   PASS  mutants      2 of 2 items passed, 357 s
   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught
   7,all,caught,"test=resets,seed=6"
   27,all,caught,"test=late_window,seed=12"

The default draw on the same commit passes as before, with the same
survivors as the recorded run (20 and 30 over all modules, 90, 91, 103 and
108 in control):

.. code-block:: text

   signoff run signoff/galium_acq_eco1.toml --only lock,design,bench,mutants -j 6 --out build/signoff/mutants_beco1_new_seed1
   PASS  mutants      2 of 2 items passed, 424 s

The twelve runs took 21.95 s of simulation together, against 21.9 s before.

Whole sign-off with the new checks
----------------------------------

On commit ``4c4b2f7``, which adds the two checks, the level's whole sign-off
ran with the release bars on a layout rebuilt from the committed files,
whose ``6_final.def`` is byte for byte the release run's
(``signoff run signoff/galium_acq_eco1.toml --release -j 4``, 63 minutes,
beside the release run):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 469 s
   PASS  coverage     3 of 3 items passed, 1215 s
   PASS  gatesim      24 of 24 items passed, 3451 s
   PASS  mutants      2 of 2 items passed, 3756 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS galium_acq_eco1: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal the recorded run's: setup +0.122 ns, hold +0.049 ns,
41.3 mW, IR drop 0.160%, coverage 99.11% of lines and 98.86% of branches,
mutants 28 of 30 and 16 of 20 in control with the same survivors.

Survivors left
--------------

None of these was proved equivalent; each rests on the reasoning given.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no run sees it
   * - 13
     - ``registers.lane_bin[2]`` inverted
     - The drawn mutant inverts the register's output, and its hold path, the next state while no read is loaded, takes that inverted output (sign-off's ``mutants/mutated.v``: ``_2688_ = _2689_ ? _2682_ : {_3300_, _2401_[1:0]}`` with ``_3300_ = _2401_[2] ^ on[13]``). So after a read of bin *b* loads the register, the select reads bin *b* xor 4 in the first cycle, *b* in the second, and so on in turn. A lane answers a read two cycles after the request reaches it when a window holds it (failed) and four cycles after when it reads its memory, both even, so the acknowledge, the fail flag and the data are always taken from lane *b*. The scratch copy of the earlier reading inverted the select without the turn and was caught. Rerun with the simulator of the make targets on ``mutated.v`` with this mutant on, ``test=energy,seed=4`` passed, and the select differed from the stored bit in all 394,075 core cycles. No input changes the lanes' even latency, so no bench can see this mutant; this rests on reading the netlist and the lane, not on a proof.
   * - 24
     - bit 21 of the seed's sample index cleared when the seed is staged
     - A seed whose sample index has bit 21 set is applied at once, about 2\ :sup:`21` samples early. The sample index counts from 0 at each core reset, so this needs a search after 2,097,152 samples (15.3 ms), about 15 s of simulation for one run, against the bench's 40 s for all twelve. A long counter, as sign-off's bars allow for.
   * - 31
     - ``done_seen[0]`` never set during a window
     - The window ends when every lane has reported done, counting the done pulses of the current cycle. All eight lanes are armed in one cycle, take the same samples and have the same pipeline, and register reads during a window fail at once without holding a lane, so their done pulses coincide and the kept bits are never needed.
   * - 93
     - the capture's fetch flag set, not cleared, at the end of a replay
     - The stray fetch returns two cycles after the replay has ended, and the buffer takes a returned word only while a replay is active. The next replay starts only after another search and handoff, hundreds of cycles later.

The base's bench and the final revisions' benches do not carry the two new
checks; those levels are released as they stand.
