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

The quiet-window guard of survivor 9 (the peak must lie between 1 and 0x800)
has not been seen to fail.
