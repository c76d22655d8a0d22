Testbench, coverage and mutants
===============================

The eleven bench runs pass on the RTL in Verilator, as sign-off runs them,
and in the four-state simulator. Together they simulate for about 16 s. The
workload run prints:

.. code-block:: text

   FIGURE sample_rate_msps 136.986
   FIGURE handoff_cycles 70

Sign-off's coverage check read 99.0% of lines and 98.5% of branches before
the last tests were added.

The first mutant check passed its bars but left eight survivors. Three of
them got better tests, and each new check was seen to fail under its mutant:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Test added
   * - 4
     - ``meas_ready`` rises again while the predictor is still busy
     - ``meas_ready`` must stay low after a record in idle or tracking, and in the cycle of ``handoff_valid``
   * - 9
     - bit 11 of the copied threshold inverted
     - a quiet search whose peak lies between 1 and 0x800 with ``THRESHOLD`` at 0x800 must not detect
   * - 96
     - control takes the predictor as free in the cycle after a command
     - a locked record taken at the edge that raises ``handoff_valid`` must update the state, read back over the ring

The final mutant check caught 28 of 30 mutants over all modules (bar 26) and
17 of 20 in control logic (bar 14). Five survivors remain. None of them
changes an output at the pins, by the reasoning below, so no test at the pins
can catch them. These arguments were not proved by a tool.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no output changes
   * - 31, 91
     - a lane's clock gate enable stuck open
     - extra clock edges only reload data-path registers that are loaded again before use; every conditional register loads on arm, busy or a read request, which already open the gate
   * - 20
     - a lane's ``read_issue`` loses its reset
     - its input is 0 at every edge in reset, so it differs only for part of a cycle after the reset asserts, and any memory read it starts is overwritten before an output uses it; the reset sweep reads a bin-2 energy word, so the lane-0 case rests on this reasoning alone
   * - 90
     - ``derot_valid`` loses its reset
     - its input is in reset, and every user before the first edge is itself in reset or gated by an enable that is
   * - 103
     - lane 4 keeps a running maximum on every header, not only the last
     - the maximum is cleared at every arm and the last header is always armed, so the final maximum is the same

Mutant 9 inverts bit 11 of the threshold register ``pair_threshold`` in the
peak logic. In a copy of the RTL with that bit inverted where the register
is read, ``test=energy,seed=4`` failed in its quiet window, where the
threshold of 0x800 becomes 0 and the quiet peak of 0x46A detects:

.. code-block:: text

   [2650447.5 ns] check failed: handoff 40d6fc020803688601394e0e20000000 with none expected
   [2650454.8 ns] check failed: status went to 0001, model at 0010 next 0010
   BENCH FAIL: 10 checks failed in energy

The same bit inverted in the threshold copy of the control logic failed with
the same first line, and the unchanged copy passed with ``quiet window peak
0000046a against a threshold of 800``. The bench's own guard on that step,
which holds the quiet peak between 1 and 0x800 so that only bit 11 decides
the detection, checks the stimulus and not the design. It failed as it
should in a copy whose quiet window kept the normal noise level:

.. code-block:: text

   [2650535.1 ns] check failed: quiet window left a peak of 00006255, outside 1 to 800

Sign-off's mutant lists of the later runs give mutant 9 as caught by
``test=energy,seed=4``.
