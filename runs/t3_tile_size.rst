.. ==========================================================================
.. t3_tile_size.rst  Tile outline from the placed cell area
.. ==========================================================================

=================================
Run T3: tile outline of 115 x 109
=================================

Run T2 placed 6,360 um2 of cells and macros in the 112 x 106 um outline, 56%
of its core. The specification asks for 53%, so the core must hold
6,360 / 0.53 = 12,000 um2. With the 1.08 um core margin, 115 x 109 um gives a
core of 112.84 x 106.84 um (12,056 um2), near square.

.. table::

   ==========================  ============  ============
   Figure                      T2            T3
   ==========================  ============  ============
   Outline (um)                112 x 106     115 x 109
   Utilization                 56%           53%
   Setup slack at SS (ps)      +28.35        +44.45
   Hold slack at FF (ps)       \-            -1.89
   ==========================  ============  ============

The clock tree and hold buffers for the SRAM inputs will add about three
points when the tile is routed. The top's outline follows from the tile's
LEF, so it grows to about 544 x 252 um.
