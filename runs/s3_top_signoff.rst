.. ==========================================================================
.. s3_top_signoff.rst  Top to GDS and its first whole sign-off run
.. ==========================================================================

==========================================
Run S3: the routed top under sign-off
==========================================

Run S3 took the placed top through scan, the clock tree, routing and GDS on
the routed tile's views (run T6), and ran the sign-off command on it in full
(49 minutes). Six synchronizer flops of the APB handshake had been swapped to
scan flops with the rest. They were restored to plain flops and kept off the
chains. Chain 8 holds 3,627 flops and chain 9 holds 126. Every port that met
logic directly now has a buffer, after the electrical check failed on four
of them.

The ``clk`` tree is balanced to the tiles' internal register arrival. The
top's registers see a mean arrival of 526 ps at SS and 298 ps at FF, and the
tiles' internal registers arrive 34 to 54 ps later at SS. No early tap was
built for the fabric port registers (the specification's clock structure
section gives the reason). ``repair_design`` was left out after global
routing, because it buffered about 5,400 nets near the tiles against
coupling and cost 190 ps of setup.

.. table::

   ==============================  ============
   Figure                          S3
   ==============================  ============
   Cells, taps and fill excluded   15,316
   Setup slack at SS, func (ps)    +5.3
   Hold slack at FF, func (ps)     +2.8
   Setup slack at SS, shift (ps)   +238
   Router DRC                      0
   Die (um)                        544.3 x 252.5
   ==============================  ============

DRC, LVS, slack, clocks, electrical, equivalence, the RTL comparison,
structure and crossings pass. LVS is the wiring traced to the cell pins,
since the kit has no LVS deck, and the tiles are taken as their abstracts.
The worst hold is on a fabric input register: the 5% derate on about 540 ps
of tree leaves a window of a few picoseconds between setup and hold there.

Two items failed for causes outside the top's layout. The gate-level runs
tripped the tile's own assertions: the reset stations ahead of each tile
start from any state, so a tile ran on a random state for a few cycles
before its first reset. The assertions now wait until the tile has seen a
reset. The power, IR and levels checks found no whole tile run at the path
the top names, and the tile's run now writes there. The top's IR drop is
therefore still unmeasured.

Run S4 judged the top's power, IR drop and levels against the signed-off
tile (run T7). The power check needs the workload at the signed-off ``pclk``
of 10 ns, so the top's configuration names that run with its own ``pclk``,
and the bench now keeps a ``pclk`` it is given for the whole run. Levels and
power pass. The drop misses the top's share.

.. code-block:: text

   FAIL  power   ... (only the stale pending row)
   OPEN  ir      drop/VDD: 2.1071 % (at most 2), 14.7 mV at u_tile_6 (358.587, 59.503)
                 drop/VSS: 2.1361 % (at most 2), 15 mV at u_tile_2 (358.587, 192.483)
   PASS  levels  1 of 1 items passed

The top draws 416 mW at that workload, each tile counted with the 50.9 mW of
its own run. The worst points lie over the third tile column, farthest from
the grid's feeds. The bump map is not given to the sign-off command as power
sources yet, so the grid is fed over all its top straps, and the figure will
move once it is. Added to the tile's 0.44%, the rail budget of 2.5% is
exceeded by about 0.1 point.
