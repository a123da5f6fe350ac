r10: the top's clock tree
=========================

``make top-cts`` was run on eight threads on the placed top of r09, with the
scripts of commit 7232342.

Tree
----

The tree builder splits ``core_clk`` into a macro tree and a register tree:

::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 255 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 4137 sinks.

The macro tree holds the four partition pins and the 251 clock gates (the
builder puts every clock pin that is not a register there), and the
register tree holds the 4,137 ungated registers. The partitions' views
carry their insertion delay, so the register tree gets a chain of nine
``BUFx12`` delay buffers at its root to meet it; the mean latency of the
ungated registers is 742 ps at SS. The gated registers hang below their
gates, which sit on the macro tree. The skew report of the flow pairs a
register at 796.5 ps with a partition pin at 278.5 ps, which is the
partition's own insertion delay and not a skew.

Timing before and after the stage's repair
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after setup and hold repair
   * - setup WNS at SS, flow constraints
     - -301.5 ps, 920 endpoints
     - -153.5 ps, 656 endpoints, TNS -16.8 ns
   * - hold WNS at SS / FF
     - 11,034 endpoints failing
     - -207.0 ps / -100.5 ps, TNS -40.2 ns / -40.3 ns
   * - cells
     - 63,002 placed
     - 79,493, of them 12,424 hold buffers

::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12424 hold buffers.
   slow setup worst slack -153.5 ps, total negative slack -16824.6 ps
   slow hold worst slack -207.0 ps, total negative slack -40235.2 ps
   fast setup worst slack 56.0 ps, total negative slack 0.0 ps
   fast hold worst slack -100.5 ps, total negative slack -40281.6 ps

The worst setup endpoints after the repair are clock-gate enables
(``u_fused_egress.u_output_gate``, ``u_feature_ingress.u_head_gate``): a
gate is clocked at its own pin, ahead of the registers below it, so its
enable has less of the cycle. The remaining hold misses are scan inputs
(1,925 endpoints at FF, 913 at SS) and data inputs (993 at FF, 724 at SS),
counted on the saved database. The worst hold paths at FF are input ports
whose budget counts from the mean register latency (384 ps at FF) into
registers clocked at 488 ps: the latency of the top's registers spreads
by some 200 ps.

Trials
------

Three variants of the tree were built on the placed database and timed
before any repair (SS setup WNS; SS and FF hold WNS and TNS):

.. list-table::
   :header-rows: 1

   * - variant
     - setup SS
     - hold SS
     - hold FF
   * - ``-balance_levels``
     - -284.1 ps
     - -131.3 ps, TNS -141.6 ns
     - -101.1 ps, TNS -156.3 ns
   * - ``-balance_levels -no_insertion_delay``
     - -353.8 ps
     - -306.2 ps, TNS -237.2 ns
     - -206.3 ps, TNS -194.6 ns
   * - the flow's tree, then a chain of buffers in front of each clock gate
       whose registers are early on average
     - -302.8 ps
     - -108.5 ps, TNS -135.6 ns
     - -100.7 ps, TNS -160.2 ns

Only 29 of the 251 gates had registers earlier than the ungated mean by
more than 20 ps, so the gates are not the cause of the spread. Neither
variant is taken into the flow. The spread of the register tree itself
(nine delay buffers at the root, a 70 ps leaf stage on long wires) and the
partitions' 369 ps insertion delay are the next things to work on: a
partition view with a smaller insertion delay, or a tree that is built with
the partitions' pins detached and hung at the matching level afterwards.

The routed stage starts from this database, with its misses, so that the
layout's other sign-off results are known (the top's route gate is set to
-1,000 ps for this pass).
