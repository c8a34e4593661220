.. ==========================================================================
.. s6_scan_enable.rst  Scan enable timed in shift at both levels
.. ==========================================================================

==============================================
Runs T9, S6 and F3: the scan enable in shift
==============================================

Until run S5 both levels held ``scan_en`` by case analysis in both modes, at
0 in ``func`` and at 1 in ``shift``. Its tree, from the top's south edge to
about 43,700 SE pins, the clock gates' SE inputs and the SRAM enable gating,
was therefore timed in no mode, and the tile's views carried no arc on it.

The shift SDCs now leave ``scan_en`` free and time it as a scan input with
4,000 ps outside the block, 40% of the shift period, and 0 ps early. The
tile's views are written with ``scan_en`` free, so they carry its setup and
hold arcs (at SS about 91 ps setup and 137 ps hold at the tile's pin), and
the top times it into every tile.

The first top run (S6a, ``--only`` timing) gave ``scan_en`` an input delay
against both clocks and cut the cross-clock pairs with false paths.
``constrained`` failed on them:

.. code-block:: text

   fail crossings/shift: clk to pclk: no bound on the paths to
   u_apb_slave.access_q$_DFF_P_/SE ... pclk to clk: no bound on the paths to
   u_apb_bridge.acknowledge$_DFF_P_/SE and 3633 more

Timed against ``pclk`` into the ``clk`` registers instead, ``scan_en`` missed
hold by 183 ps at FF, because the ``pclk`` tree is about 250 ps shorter than
the ``clk`` tree. The tester drives both clocks in phase in shift, so
``scan_en`` is now timed against ``clk`` alone, into the ``pclk`` registers of
chain 9 as well. The crossing bounds of ``shift`` start at the registers, so
they no longer take the port paths. The second run (S6b) then failed
``crossings``, since with ``scan_en`` free every functional crossing shows in
``shift`` too. Every crossing entry now covers both modes, and ``scan_en``
has a static entry in ``shift``. The specification's section 5.3 states the
rule and the tester's sequence.

Neither layout changed. The ECO stages found nothing to repair (runs E1 and
E2), and the final DEFs are byte for byte those of T8 and S5. The sign-off
runs T9 and S6 passed every check but ``record``, whose endpoint and
exception counts moved with the new timing, and the top's ``levels``, which
follows the tile's verdict. The figures below are from those runs and from
the flat run F3.

.. table::

   ===================================  ============  ============
   Figure                               T8, S5, F2    T9, S6, F3
   ===================================  ============  ============
   Tile, timed endpoints                20,916        25,927
   Tile, shift setup at SS (ps)         \-            +5,637
   Tile, shift hold at FF (ps)          \-            +11.8
   Top, timed endpoints                 17,664        21,425
   Top, shift setup at SS (ps)          \-            +101.4
   Top, shift hold at FF (ps)           \-            +7.8
   Flat, shift endpoints                \-            134,297
   Flat, ``scan_en`` setup into tiles   not timed     +4,625 (SS)
   Flat, ``scan_en`` hold into tiles    not timed     +83 (FF)
   ===================================  ============  ============

A dash marks a figure that the earlier run did not keep. Flat timing in
``func`` times 90,568 endpoints, so ``shift`` now adds the SE pins and the
paths of ``scan_en``.

The top's ``scan_en`` tree is 14 buffers deep and arrives about 1.3 ns after
the port at SS, well inside the 6 ns that the budget leaves. Flat timing in
``shift`` passed at SS and FF in every tile. Its worst hold is the functional
+7.05 ps of the fabric input ``s_axis_tvalid``, the same as in ``func``.
