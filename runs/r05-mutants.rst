r05: mutants at both levels
===========================

The landing checks ran ``signoff --only lock,design,bench,mutants`` on a
clean checkout of commit ce7e490. All ten bench runs pass at both levels.
At the top the draw passed, with three survivors. At the partition it
caught 25 of 30 drawn mutants, one short of the bar.

::

   PASS  mutants      2 of 2 items passed, 592 s          (dfa_top)
   FAIL  mutants      1 of 2 items passed, 188 s          (dfa_group)
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - what it changes
   * - dfa_top
     - fuse_unit.sv:125, fuse_requant.sv:23
     - the reset of the requantizer's valid bits
   * - dfa_top
     - group_bank_arbiter.sv:162
     - the reset of the arbiter's delayed valid
   * - dfa_group
     - clock_gate.sv:8 in the result port, group_result_port.sv:27 and 38
     - clock-gate enables of the result port held on
   * - dfa_group
     - group_tap_fifo.sv:45
     - one data bit of tap FIFO entry 2 stuck at 0
   * - dfa_group
     - group_address_generator.sv:277
     - the outside-window status of corner 3 stuck at 1
   * - dfa_group
     - group_carry_save_tree.sv:30, group_prefix_adder.sv:32
     - one carry term of a lane's product tree and one propagate term of an
       accumulator adder

None of these was analysed further in this run. The partition's miss
stands in signoff/pending, and each survivor still needs a test that
catches it. The outside-window survivor is unexpected, because every run
reads STATUS against the model, and several frames expect bit 7 clear.
