Mutation runs mutants-0 and mutants-1
=====================================

``signoff run signoff/cimbalom_mud.toml --only mutants`` draws 30 mutants over
all modules and 20 more in control logic, and runs the nine bench runs on
each.

mutants-0
---------

The first run could not start: with no mutant on, the workload, detection,
filtering and stalls runs failed on the RTL as ``signoff`` reads it, on the
coefficient-set field of the first output header::

    error run: with no mutant on, run test=workload of cimbalom_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL

The same RTL passed every run in Verilator, and so did a netlist written by
Yosys from the same read script. Keeping the delay-spread unit out of the
mutation (a scratch configuration with ``[[mutants.keep]]`` on it) let the run
pass, so the difference lay in that unit's reading. The unit was rewritten in
plainer, equivalent forms: an unsigned test in place of a signed compare with
zero, continuous assignments in place of variables local to a clocked block, a
loop of constant part-selects in place of a variable one, and a two's
complement in place of a signed negation. Which of the four forms the
mutation netlist misread was not isolated.

mutants-1
---------

After the rewrite and two directed cases (a candidate on the detection edge
and a port on the delay-spread edge), with the workload run failing above the
30,000-cycle budget:

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
   * - all
     - 29 of 30 (96.7%), 2 proved equivalent
     - 85%
   * - control
     - 16 of 20 (80%), 2 proved equivalent
     - 70%

Survivors, with the reason each looks unobservable (not proved):

* ``port_detector.sv:827``, ``state == LEAK`` stuck at 1 in the leak step's
  carry: ``digit`` is 3 outside that state only in the cycle after a reset in
  it, and what is written then is overwritten before it is read.
* ``sequential_divider.sv:36``, ``remaining[0]`` stuck at 1: the divider
  restarts after it finishes, but the floor is taken once, at its first idle
  cycle.
* ``despreader.sv:316``, the reset of the issue register lost: the register
  is a seven-cycle shift register that empties during any legal reset of 35
  cycles.
* ``lane_sequencer.sv:338``, the reset value of a bank's arriving flag
  inverted: the next block's fetch reloads it before it is used.
* ``lane_sequencer.sv:226``, the buffer select taken every cycle: it swaps
  which estimate buffer a block uses, and the lanes and the egress stay in
  step.

A later core-reset sweep over the detector's leak step (``core_leak`` in the
``reset_core`` case) did not catch the first survivor either. Four of the
five are now proved unobservable at the block's outputs with SymbiYosys
(``make mutant-proofs``, tests/mutants/README.rst), under the assumptions and
facts read from the RTL that the README lists. The despreader's proof needs
resets of at least 8 cycles, against the specified 35. The leak-step survivor
is argued, not proved. The mutation figures are unchanged.

Coverage in the same run: 99.3% of lines (1,457 of 1,467) and 98.8% of
branches (600 of 607).
