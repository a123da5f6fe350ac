r30: two one-line faults that the bench missed, and the tests that catch them
=============================================================================

Two one-line faults of the top's RTL, seen at the ports of ``dfa_top``,
passed every bench run on commit ec1438c. The bench gained a test for each
in test=resets (commit 9d5727c). No RTL was changed.

Faults
------

.. list-table::
   :header-rows: 1

   * - place
     - RTL
     - fault
     - why no run showed it
   * - ring_settings_sender.sv, line 132
     - ``held_shift <= 5'd0;``
     - ``held_shift <= 5'd1;``: a ring reset returns the held set with
       shift 1
     - every run commits its own settings before its first frame, so no
       frame was processed with the registers' reset values
   * - feature_slot_table.sv, line 50
     - ``done_valid <= '0;``
     - the statement removed: the delayed row-done bits keep their value
       through a core reset or a flush
     - no core reset fell in the four cycles in which a finished coarse row
       waits to be marked as loaded; the nearest reset point of test=resets
       is 32 beats after the end of coarse row 0

Tests added
-----------

Both are in test=resets; the section names are those of the bench's
comments.

* After the ring reset alone (section "ring alone"), the core is reset
  alone and template 3 is sent with no commit. The core's copy is then the
  held set at its reset values (the interface, sections Register map,
  Settings and Resets), so the frame is processed at strips 1, row pairs 7,
  scale 1, shift 0 and zero point 0. model/gen_cases.py generates the frame
  with small features (coarse values within 60, lateral within 70), so
  that the fused channels are not saturated, and fails if the same frame's
  fused pixels are unchanged at scale 2, at shift 1 or at zero point 1.
* In six frames of template 0, the core is reset 0 to 5 core cycles after
  the port takes the last beat of coarse row 0 (feature beat 63); the next
  frame must then come out whole.

The templates 0 to 2 of the resets case are unchanged: the generator
appends template 3, and the case's hex files only grow.

Measured
--------

The bench was built with sign-off's own build line (bench/build.log.cmd of
a ``signoff run signoff/dfa_top.toml --only lock,design,bench`` run), once
on the RTL as it is and once with each fault applied to a copy of its file,
and test=resets was run at seed 1 and the 0.937 ns period.

.. list-table::
   :header-rows: 1

   * - RTL
     - test=resets
   * - as it is
     - BENCH PASS, 7.4 s (5.5 s before the tests were added)
   * - shift fault
     - BENCH FAIL at the first pixel of the reset-set frame (frame 135):
       fused data differs
   * - row-done fault
     - BENCH FAIL by the watchdog: 40,000 cycles with no transfer, in the
       frame after the reset (the first coarse row waits on slot 0, which
       the stale row-done bit has marked as loaded)

A probe copy of the bench that runs one delay at a time (not committed)
found each of the delays 1, 2, 3 and 4 alone to catch the row-done fault,
and the delays 0 and 5 not to: the reset then comes before the row's done
bit is taken or after it has left the line.

``make ci-function`` on the tree that 9d5727c commits, 14 cores, 10 minutes:

::

   dfa_top    PASS  bench      15 of 15 items passed   (runs 55 s in all, was 51 s)
              PASS  coverage   lines 99.855 %, branches 99.62 %
              PASS  mutants    28 of 30, 18 of 20 in control (survivors 13, 23, 107, 109)
   dfa_group  PASS  bench      5 of 5 items passed
              PASS  coverage   lines 100 %, branches 100 %
              PASS  mutants    28 of 30, 19 of 20 in control (survivors 8, 20, 106)

The draw's figures and survivors are those of r26 and r28. ``.ci/run`` on a
clean clone of 9d5727c with an empty HOME passed in 28 min 38 s (8 cores)
with the same bench, coverage and mutant results at both levels (its bench
runs took 62 s in all on the shared machine).

Not run
-------

Gate-level simulation of the changed bench (sign-off's gatesim) was not
run: it needs the final netlists, which this machine did not have built.
The fault runs above are RTL runs only.
