.. ==========================================================================
.. e1_eco_stage.rst  First runs of the routed ECO stage
.. ==========================================================================

==========================================
Runs E1 to E3: the routed ECO stage
==========================================

Both levels now have an ECO stage between routing and the final database
(``flow/gbdt_tile/eco.tcl`` and ``flow/gbdt_scorer/eco.tcl``, with the
procedures they share in ``flow/eco.tcl``). It reads the routed database,
extracts it, and times ``func`` and ``shift`` at SS and FF in one session,
with one scene for each mode and corner. It repairs only the kinds of miss
that are left (slew, capacitance and fanout by ``repair_design``, setup and
hold by ``repair_timing``), with incremental placement, global and detailed
routing, and fill. The finish stage reads its database. Its report
``eco_before.rpt`` gives the figures of every scene, ``eco_after.rpt`` the
figures after repair and ``eco_changes.rpt`` every cell added, removed or
resized.

Runs E1 (tile) and E2 (top) were the first runs, on the routed databases of
runs T8 and S5, with ``scan_en`` timed in ``shift``. Neither found anything
to repair, so each kept its routed database byte for byte, and the final
layouts are those of T8 and S5. The log says so.

.. code-block:: text

   eco: nothing to repair in any mode or corner; the routed database is kept

.. table::

   ==========  ======================  ======================
   Scene       E1 tile (ps)            E2 top (ps)
               setup / hold            setup / hold
   ==========  ======================  ======================
   func SS     +29.5 / +21.3           +15.2 / +31.8
   func FF     +228.8 / +12.1          +156.8 / +7.2
   shift SS    +5,634.6 / +21.3        +97.9 / +31.8
   shift FF    +5,764.3 / +12.1        +536.5 / +7.2
   ==========  ======================  ======================

No scene had a slew, capacitance or fanout violation. These are the
router's own figures after extraction, a few ps below sign-off's (the tile's
setup at SS is +51.8 ps in sign-off).

Run E3 showed the repair path on a bad input. The tile's routed database was
timed with a copy of the functional SDC whose clock was cut from 943 to
900 ps, in a scratch folder. The stage found 13 setup misses at SS, resized
23 cells, routed the changed nets again (no violation left after the third
pass of the detailed router) and placed the fill again.

.. table::

   ==========  ======================  ======================
   Scene       E3 before (ps)          E3 after (ps)
               setup / hold            setup / hold
   ==========  ======================  ======================
   func SS     -13.5 / +21.3           +5.7 / +21.3
   func FF     +185.8 / +12.1          +185.8 / +11.3
   shift SS    +5,634.6 / +21.3        +5,634.6 / +21.3
   shift FF    +5,764.3 / +12.1        +5,764.3 / +11.3
   ==========  ======================  ======================

The setup TNS at SS went from -42.5 ps to 0. E3's database was not used
further. The stage has not yet repaired a hold, slew, capacitance or fanout
miss on a real database, because none was left at either level.
