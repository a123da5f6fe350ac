r19: the top with its port cells pulled below their pins
=========================================================

The fourth pass of the top, on the RTL and synthesis of r17 and r18, with
the two fixes that r18 found (commit 535e978): every cell on a stream
port's net that stands outside the port-register band goes to the band's
top below its pin before each legalization after a repair
(``pull_port_cells``), and the global router gets M7 at full capacity
(``route_layer_adjustments {M7 0.0}``). The stages run on eight threads.

Placement
---------

``make top-place``. The first call after ``repair_design`` pulled 653
cells, the one before the last legalization none, and that legalization
moved no cell more than 1.6 um:

::

   port cells pulled to the band: 653
   port cells pulled to the band: 0
   slow setup worst slack -25.3 ps, total negative slack -31.7 ps     (3_place)
   fast setup worst slack 54.1 ps, total negative slack 0.0 ps

.. list-table::
   :header-rows: 1

   * - placement
     - setup at SS
     - TNS at SS
     - setup at FF
   * - r18
     - -157.2 ps
     - -6,689.5 ps
     - -80.0 ps
   * - r19
     - -25.3 ps
     - -31.7 ps
     - +54.1 ps

This is within the 5% of the period (-47 ps) that the placed design may
miss.

Clock tree
----------

``make top-cts``, with the tree of r18:

::

   [INFO RSZ-0046] Found 9243 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3122 hold buffers.
   slow setup worst slack -46.5 ps, total negative slack -8038.6 ps    (4_cts)
   slow hold worst slack 21.1 ps, total negative slack 0.0 ps
   fast setup worst slack 61.0 ps, total negative slack 0.0 ps
   fast hold worst slack 8.8 ps, total negative slack 0.0 ps

r18 read -117.4 ps at SS here, with 8,193 hold buffers.

Global route
------------

``make top-global-route`` on 14 threads. With M7 at full capacity the
overflow is 334 (r18: 4,050), 310 of it on M5 and 2 on M7, and before any
repair the paths read:

::

   slow setup worst slack -111.0 ps, total negative slack -13299.5 ps
   slow hold worst slack -27.4 ps, total negative slack -1609.7 ps
   fast setup worst slack 81.4 ps, total negative slack 0.0 ps
   fast hold worst slack -27.1 ps, total negative slack -1738.8 ps

(r18: -218.6 ps at SS and -172.6 ps at FF.) The worst path at SS is no
longer a port: it is the enable of a copy of the fused egress's output
clock gate, driven by an ``INVx1`` with 14 loads and 447 ps of slew, which
the stage's repair is there to mend; the fused outputs follow at -64.6 ps.
The stage's repair then mended the slew and most of setup, and its one
pass of hold repair found 654 endpoints and inserted 191 buffers. The
detailed route starts from:

::

   slow setup worst slack -31.9 ps, total negative slack -491.4 ps
   slow hold worst slack 10.7 ps, total negative slack 0.0 ps
   fast setup worst slack 91.5 ps, total negative slack 0.0 ps
   fast hold worst slack -9.8 ps, total negative slack -15.7 ps

(r18: -249.8 ps and -6,163.9 ps at SS, hold -15.6 ps.) The worst paths
left are ``offset_tdata`` into the offset ingress's head registers
(-31.9 ps) and ``fused_tready`` into the fused egress (-14.6 ps). The
detailed route and sign-off of this pass had not run when this record was
written.
