r12: the top's netlist in gate-level simulation
===============================================

Before the first route of the top could finish, ``signoff run`` was run on
a copy of the clock-tree database of r10 with ``--only
size,equiv,rtl,structure,crossings,gatesim`` (a configuration outside the
repository that points files.odb at that copy).

Findings
--------

::

   PASS  equiv        6 of 6 items passed, 133 s
   PASS  rtl          7 of 7 items passed, 1069 s
           note: not a full proof: 1343 of 51122 compare points rest on 20000 random cycles (u_core.gen_group[0].u_pixel_convert.g_bank[0].g_entry[0].value[0], ...)
   FAIL  gatesim      0 of 22 items passed, 397 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: fused frame 1 pixel 0 (y 0, x 0) beat 1: expected data 100b1614090e18221c17180e1c101813 ..., got data 02000611ff010f1a130a0afd0c040a0e ...
           fail synth/test=ring: fails from seed2, seed3: %Error: group_address_generator.sv:32: Assertion failed in dfa_tb.dut.u_u_group_0.u_address_generator.index_in_range: 'assert' failed.

Every run failed on both netlists, while the netlist was equivalent to the
RTL as the equivalence checks read it. Two causes were found.

**Softmax table index.** A print of the tap stream into ``u_group_0`` in both
simulations (a bound module outside the repository, workload run, seed 1)
showed the same offsets and different weights from the first pixel: the
netlist gave 0 to every tap but the largest, which took 1.0 (0x10000), where
the RTL gave 0x000a4, 0x0ff5c and so on. The exponent table of
``softmax_exponent`` was read as ``TABLE[16*(~code) +: 16]``. Inside that
expression ``code`` is widened to 32 bits before it is complemented, so the
index lies far past the table and the read is undefined in synthesis, which
let it fold the table away. The simulator of the bench took the 6-bit
complement and so hid the fault, and the equivalence checks, which take an
undefined RTL value as matching either value, passed. The complement now
goes to a 6-bit signal of its own before it indexes the table. The top's
flow synthesis grew from 60,717 to 63,179 cells, which is the table that
was missing.

**Assertions before reset.** The partition's assertions are disabled while
their reset is low, but in a run that starts from a random state the
partition's reset input is itself random until the core reset has passed
its synchronizer and the partition's reset register. The bench now turns
the design's assertions off from time zero until six ring cycles of reset
have passed (``$assertoff`` and ``$asserton``). The RTL bench, built as
sign-off builds it and started with ``+verilator+rand+reset+2`` for seeds 1,
2 and 3 and with all ones, then passed pixel18, ring and workload; before
the change the assertion fired at time zero.

The partition's RTL is unchanged: a reset flag inside the partition would
have served as well, but it changed the partition's synthesis result (35,609
cells against 35,588, a different mapping by ABC throughout), and the
partition is signed off on its present netlist.

Result
------

The flow synthesis of the fixed RTL (63,179 cells) was then run through
``signoff run --only size,structure,gatesim,rtl`` with files.synth and
files.odb at copies of its 1_synth.v and 2_floorplan.odb. The points of the
pixel converters' exponent store, which rested on random cycles before,
are now proved:

::

   PASS  gatesim      22 of 22 items passed, 439 s
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 8 of 50018 compare points rest on 20000 random cycles (u_core.u_fuse_unit.u_requant.upper[0], ...)
   FAIL  size         1 of 2 items passed, 36 s
           fail cells: 58676 cells (at most 54000), buffers and ties aside; 36000 planned

The structure check of that run flagged the unconnected top scan ports,
which the floorplan netlist has before its chains are stitched; the final
netlist is the one it judges.
