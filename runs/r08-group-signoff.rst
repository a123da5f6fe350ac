r08: sign-off of the partition
==============================

``signoff run signoff/dfa_group.toml -j 8`` was run on the routed partition
of r06, in both modes at every corner.

The first run failed the routing, DRC and LVS checks, while the router had
reported no violation:

::

   fail rules/Min_Area/M2: 13213 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 13826 of 'enclosure of V1 by M2 on one side : 5nm'
   fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 56.277 um

The final stage had extracted parasitics to print the routed slack before
it saved the database, and extraction drops the router's patches (the
small metal pieces that mend minimum area and via enclosure). The final
stage now extracts only after the database and the DEF are saved. The
second run, with ``--record``, then passed every check that ran, with the
four pending rows of routing, DRC, LVS and the run record left standing,
which the tool reports as covering nothing that fails. A third run on
commit 495051c, with those rows removed, ended in the verdict below.

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dfa_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - routing rule violations
     - 19,956
     - 0
   * - DRC violations
     - 15,140
     - 0
   * - setup slack, func, SS / TT / FF (ps)
     - +12.5 / +170.2 / +248.8
     - +12.5 / +170.2 / +248.8
   * - hold slack, func, SS / TT / FF (ps)
     - +41.1 / +26.2 / +14.3
     - +41.1 / +26.2 / +14.3
   * - setup slack, shift, SS (ns)
     - +9.075
     - +9.075
   * - clock latency / skew (ps)
     - 369 / 79
     - 369 / 79
   * - clock-pin slew at TT (ps)
     - 55.0
     - 55.0
   * - static IR drop, workload activity
     - 0.11% (0.78 mV)
     - 0.11%
   * - power at TT over the peak window (mW)
     - 44.5
     - 44.5

The kit has no LVS deck, so LVS traced the GDS's metal and vias to the
cells' pins and extracted no device, and the bank macros are black boxes
taken as their LEF pins. The kit has no antenna rules, so that check is
not applicable.

The own checks on the same database (``make check-scan-shift check-slvt
check-clock-tree check-flat-timing CHECK_LEVELS=dfa_group``) passed: one
chain of 3,999 flops shifted over 8,062 cycles, SLVT 1.5% of 45,124 cells,
no clock-path slew limit broken, and flat setup and hold WNS of +12.5 and
+14.3 ps, equal to the sign-off run's.

The IR maps of the third run (``make check-ir-maps CHECK_LEVELS=dfa_group``,
which reads the run's ir folder) put the worst drop at 0.78 mV (0.112%) on
VDD and 0.72 mV (0.103%) on VSS, both at about (33.1, 130) um, against the
partition's share of 0.5%. The maps are runs/dfa_group_ir_VDD.png and
runs/dfa_group_ir_VSS.png, drawn by checks/ir_maps.py. They carry no
bumps, because the top has no DEF yet.
