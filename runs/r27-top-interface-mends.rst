r27: the top on the RTL with the four interface mends
=====================================================

The ninth pass of the top, from synthesis, on the RTL of commit 7611c01
(the flow and constraints as at 9bd5463: the stream spacing rule off, the
pulled clock leaves and the hold mend of r24 on, and the top's own views
and hand-off constraints built after the final stage). It ran on a new machine after the
partition's rebuild (r26). The stages ran on eight threads, the global and
detailed routes on 14. Synthesis to GDS took 2 h 50 min (16:21 to 19:11).

Cause
-----

Four faults of the RTL broke rules of the interface, each shown by a test
of the bench that failed on the RTL before the mend: the ingresses took a
frame-start beat before the other stream presented one, and took an aborted
frame's first beat as the next frame's start; the fuse unit dropped the
results of an aborted frame while the last pixel still loaded its parts;
and a COMMIT write with bit 1 alone changed the settings that frames use.
The commits of the mends give the causes and the failing runs. The top's
netlist changed with them, so the top was laid out again.

Fix
---

None in the flow. The RTL mends are in the ingresses, the fuse unit, the
ring registers, the settings sender and the settings core.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (TNS)
     - hold WNS at SS / FF
     - other
   * - synthesis
     - n/a
     - n/a
     - 64,334 cells (r22: 64,304)
   * - placement
     - -10.7 ps (-44.7 ps)
     - +18.8 / -65.7 ps (ideal clocks)
     - 68,302 cells
   * - clock tree
     - -35.9 ps (-281.5 ps)
     - +12.9 / -19.0 ps
     - five leaf buffers pulled to their registers
   * - global route, before repair
     - -174.2 ps (-12,204.7 ps)
     - -30.8 / -45.2 ps
     - 0 overflow, 1,099,547 um; worst path from
       ``u_result_buffer.read_entry[0]`` of group 0 to the fuse unit's
       ``lane_aligned[53]`` through three placement buffers with fanouts
       of 23 to 27
   * - global route, after repair
     - -16.4 ps (-52.3 ps)
     - -6.7 / -16.5 ps
     - setup repair on 543 endpoints; hold repair found 2,007 endpoints
       and inserted 3 buffers; the hold mend 92 and 16 buffers in its two
       rounds, leaving endpoints whose setup is too short
   * - detailed route
     - n/a
     - n/a
     - 36,915 violations after the first iteration, 0 at the end; 61 min
   * - final (flow)
     - -12.1 ps (-26.0 ps), worst ``offset_tdata[47]`` into the offset
       ingress's head register
     - -6.2 / -8.7 ps, worst a pixel converter's ``quarter_key[0]`` of
       group 3 at FF
     - 243 threshold swaps; port registers' clock mean 811.6 ps at SS,
       none over 35 ps from it; 83,569 cells, 2.2% SLVT

The hand-off constraints of each corner read the mean clock arrival at the
registers after the pin (func mode): core_clk 759.0, 547.7 and 424.6 ps,
ring_clk 324.9, 231.9 and 177.7 ps at SS, TT and FF.

The layout picture is runs/dfa_top_layout_r27.png.
