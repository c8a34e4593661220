.. ==========================================================================
.. s5_top_signoff.rst  Bump-fed grid, register slice fix, top signed off
.. ==========================================================================

=========================================================
Runs I1, I2 and S5: bump-fed grid and the top signed off
=========================================================

Run S4 had measured the top's IR drop with the grid fed over the whole length
of every M9 stripe, which is far better than any bump map, and it already
missed the top's 2.0% share (2.14% on VSS). The bumps of the specification's
bump map are now given to sign-off as power sources: 84 VDD and 78 VSS pads of
10 um on 40 um grids, rows staggered by 20 um, each fed at 15 points on the M9
stripes of its rail under the pad (``scripts/bump_map.py``, ``make
bump-map``).

The sign-off IR check takes each tile's current at the tile's middle, on
every M6 supply pin of the tile. So the current of a whole tile (73 mA) runs
laterally through the top's M6 to M9 to that line. M7, M8 and M9 all have the
same sheet resistance in the check (0.401 ohm a square), and the M8 and M9
stripes were 1.6 to 2 um wide every 20 um, so most of the drop lay in them.

.. code-block:: text

   I1  FAIL  ir  drop/VDD: 2.4486 % (at most 2), 17.1 mV at u_tile_2 (358.587, 192.867)
                 drop/VSS: 3.5819 % (at most 2), 25.1 mV at u_tile_7 (481.707, 59.887)
   I2  PASS  ir  drop/VDD 1.2981 % (at most 2), 9.09 mV at u_tile_2 (358.587, 192.867)
                 drop/VSS 1.2294 % (at most 2), 8.61 mV at u_tile_5 (235.467, 59.887)

Run I1 was the old grid (M7 every 10.8 um, M8 and M9 at 2 um every 20 um)
under the bump feeds. Run I2 has M7 straps of each rail every 5.4 um, and
M8 and M9 at their widest (2 um, the limit of the grid generator) with 1.2
um gaps, 6.4 um per rail. The stripe change moved the top's routing, and the
routed top then missed setup by 5.2 ps at SS from ``m_axis_tready`` to the
register slice's skid entry, which took the port in all 49 of its enables.
The skid entry now loads on every result (see the specification's RTL freeze
section), and the same top met +22 ps.

Run S5 is the whole sign-off run of the top on the tile of run T8, after the
tile port budget revision (run F1). It gives SIGNOFF PASS, with 29 checks
passed.

.. table::

   ==============================  ========  ========
   Figure                          S3, S4    S5
   ==============================  ========  ========
   Setup at SS, func (ps)          +5.3      +16.6
   Hold at FF, func (ps)           +2.8      +7.8
   Output setup at SS (ps)         \-        +93.9
   IR drop, VDD                    2.11%     1.30%
   IR drop, VSS                    2.14%     1.23%
   IR drop, tile and top, worst    2.58%     1.74%
   Power at TT, workload (mW)      416       415
   Port skew at SS (ps)            4.6       6.6
   Coverage, lines / branches      99.5% /   99.5% /
                                   99.1%     99.1%
   Mutants caught, all / control   26 of 30  26 of 30
                                   18 of 20  18 of 20
   Router violations, opens        0, 0      0, 0
   ==============================  ========  ========

The worst setup path is still the fabric port ``m_axis_tready`` into the
register slice, now at ``out_data[31]``, and the worst hold path the fabric
input ``s_axis_tvalid`` into ``u_stream_input.ready_q``. Both carry the 5%
derate of about 500 ps of tree on each side. The DRC deck ran on 286 of the
die's 1,430 windows, which the sign-off command draws, and found no marker
outside the rules that stock blocks break too. The IR figures rest on typical
SRAM power and on the sign-off command's model of a hardened tile, and are
estimates.
