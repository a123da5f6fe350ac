r03: four-state reset check of the top
======================================

The check simulates ``dfa_top`` in Icarus with every input at a known
value, both resets low for their minimum length, and then looks for
unknown values on the control outputs (stream valid, ready, TLAST and
TUSER, ring valid and start, link valid and credit, scan outputs) 4 ns and
200 ns after release. Its first run on the RTL failed.

::

   FAIL 4 ns after release: core control output unknown: offset_tready=0 feature_tready=0 fused_tvalid=0 fused_tlast=x fused_tuser=xxxx
   FAIL 200 ns after release: core control output unknown: offset_tready=1 feature_tready=1 fused_tvalid=0 fused_tlast=x fused_tuser=xxxx
   RESET-X FAIL 2

The fused stream's TLAST and TUSER registers had no reset, so they stayed
unknown until the first pixel left, although TVALID was low. They now
reset to 0, and the check passes. The bench's ten runs pass on the
changed RTL.

::

   RESET-X PASS
