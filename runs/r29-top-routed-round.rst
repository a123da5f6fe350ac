r29: a repair round on the routed top (four trials, none completed)
====================================================================

Trials r29a to r29d ran the final stage of the top on the routed database of
r27 (5_route.odb, unchanged) with a repair round after the threshold swaps
(flow/dfa_top/routed_round.tcl), each in a copy of the build folder, on eight
threads. None of them wrote a final database, so nothing of r29 was signed off,
and the committed flow leaves the round off (eco.tcl). The layout of record
stays r27 (sign-off r28).

Cause
-----

Sign-off of r27 (r28) left setup -10.4 ps at SS on offset inputs, hold -8.3,
-7.7 and -8.7 ps at SS, TT and FF, and 104 pins over the slew limit at SS.
Read on r27 in OpenROAD with sign-off's parasitics, the slew misses fall in
two kinds:

* spine nets with a weak driver and many loads (a BUFx3 driving 18 loads over
  67 um, a BUFx10 driving 73 loads, a hold buffer 57 um from its register);
* 128 stream wires past their edge repeaters that the routing stage's global
  router sent down the west margin (42 offset wires), the north channel (73
  feature and fused wires) and the east margin (6 fused wires) on M7, where
  the detailed router laid them on neighbouring tracks for some 180 um, with
  detours of up to 60 um to reach them. offset_tdata[47]'s wire carried
  50.6 fF, 41.6 fF of it from its two neighbours, and 2.2 kohm on its M7 run:
  337.8 ps of slew at its far end at SS and 111.6 ps of wire delay, which is
  the setup miss of r28. Over the partitions M7 is free but for the supply
  straps and the wires that run straight down from their pins, one every
  three tracks.

The flow's own extraction gave every cut zero resistance, since the kit's
technology LEF gives none. With the platform's cut resistances (setRC.tcl)
set on the technology first, the flow's SPEF of r27 equals sign-off's
parasitics byte for byte after the header (flow/dfa_top/extract.tcl), and the
slews read in OpenROAD equal sign-off's to the picosecond (412.863 ps at
fused_tdata_93_edge/A).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - round
     - result
   * - r29a
     - swaps, then: the 128 wires unrouted after the start of the incremental
       global route, outputs' wire drivers sized to BUFx12f (26), repair_design
       (30 slew misses: 3 resized, 21 buffers in 28 nets), setup repair (-12.1
       to -2.6 ps, on the old wires' parasitics), hold repair (238 endpoints,
       232 buffers; -8.7 to -4.7 ps at FF, then no gain at the link's first
       registers)
     - the global router took the unrouted wires for unchanged and kept their
       old guides in the columns; the detailed router stopped in its first
       pass with DRT-1231 on u_slot_table.done_slot[14]'s SE pin, a net the
       round had not touched
   * - r29b
     - as r29a, with the nets of every cell within 1 um of a changed one
       unrouted (9,550) and the detailed route tried again after DRT-1231
     - DRT-1231 again on the same pin; the retry read the cell's name wrong
       and the stage failed
   * - r29c
     - the 128 wires unrouted before a full global route of their own with
       M3, M5 and M7 obstructed over the columns, parasitics read again after
       it; 9,717 neighbouring nets unrouted
     - every guide of the 128 wires left the columns (0 of their M7 guides in
       them); after the retry the detailed router stayed at about 1,520
       violations from its fifth pass to its eleventh, and the trial was
       stopped as not converging
   * - r29d
     - as r29c without the neighbouring nets, and no hold repair: one HB1xp67
       in front of each pin under 3 ps of hold where setup at SS keeps 30 ps
     - 56 endpoints under 3 ps, 33 buffers; 23 left for their setup (worst
       -3.7 ps at u_fused_egress.port_inverted[20] and quarter_key registers
       of group 2); 84 cells new, moved or resized, 256 nets unrouted; the
       detailed route (37 min after the retry, peak 45 GB) ended with 7
       violations; the placement check then failed (DPL-0033): the resized
       output wire drivers kept the lock of their old size and overlap their
       neighbours

The round now unlocks resized cells before legalization; that change has not
run. What the rerouted wires give at sign-off is not known, since no trial
wrote a routed database.

Also measured
-------------

* The hand-off SDCs of r27 rebuilt with the mean arrival derated as the
  reference register's clock is (commit 2325ed0), read in plain OpenSTA with
  the hand-off netlist, SPEF and Liberty: func setup -8.24 ps at SS (was
  -46.24 ps), +82.0 ps at TT, +135.6 ps at FF; func hold -1.07, -7.74 and
  -8.69 ps at SS, TT and FF; shift mode met at all three corners.
* The final stage run again in the project's build folder on the committed
  flow, round off (make top-final, eight threads, 4 minutes): its 6_final.def
  and 6_final.v equal r27's byte for byte (MD5 5d41180308c4039392069752ade3f213
  and cae781bb1d6890d93977ef0bb3a98281), and its report reads as r27's
  (-12.1 ps setup and -6.2 ps hold at SS, -8.7 ps hold at FF), so sign-off
  r28 stands for the committed flow.

Logs and databases of the trials stay in the build folder's copy and are not
committed.
