.. ==========================================================================
.. c1_project_checks.rst  Project checks on the signed-off build
.. ==========================================================================

=================================================
Run C1: the project's own checks and their faults
=================================================

The project's own checks ran on the build of runs T8 and S5 (commit 1ea7e5a).
Each was also run once on a bad input, to see it fail. The figures and the
failing cases are listed below.

.. table::

   ======================  ===============================  ==================================================
   Check (make target)     Figure on T8 and S5              Bad input and what the check printed
   ======================  ===============================  ==================================================
   ``check-broadcast``     5 edges at all eight tiles       a limit of 4 edges: ``broadcast latency FAIL``
   check-floorplan-        53.0% placed, pins, macros,      a DEF copy with node bank 0 in N:
   tile                    chains, layers all pass          ``orientation N, wanted FN``, 1 check failed
   ``check-outline-top``   2.156:1, channels 8.12 um,       a DEF copy with ``u_tile_4`` in N and
                           lower row MX                     ``u_tile_5`` moved east: orientation, channel,
                                                            outline and pin-side checks FAIL
   ``check-slvt``          0% at both levels                a tile DEF copy with RVT cells renamed SLVT:
                                                            ``gbdt_tile 92.10% ... FAIL``
   ``check-reset``         no control output unknown for    an RTL copy without the reset of the result
                           600 clk and 56 pclk cycles       valid: ``m_axis_tvalid is 0000000x``, 301
                                                            unknown outputs, FAIL
   ``check-scan``          11 chains, every length and      SI of one tile flop tied low: ``FAIL (stuck at
                           peek as traced                   0)``; an inverter ahead of a chain 9 flop:
                                                            ``FAIL (inverted)``; a chain file one flop short:
                                                            ``FAIL (length)``
   ``check-ir-sum``        1.74% VDD, 1.64% VSS             the top's report of run S4: ``2.545% ... FAIL``;
                                                            a report with no IR check: FAIL
   ``flat-timing``         all met, worst +17.1 ps setup    top SPEF without the nets of ``u_tile_3``: 253
                           and +7.1 ps hold                 nets without parasitics, FAIL; a false path
                                                            through a tile pin: no setup path, FAIL; a
                                                            minimum slack of 5 ps: hold 3.37 ps, FAIL
   ``check-clock``         skew 22.9 ps, offset 24.3 ps,    limits of 30, 35 and 540 ps on run F1's
                           insertion 542 ps                 figures: all three FAIL
   ``budget-revision``     table of run F1                  a cut tile report: ``cut short``; a port
                                                            missing from the flat table: FAIL
   ======================  ===============================  ==================================================

The bad inputs are copies under ``build/``, never the committed sources.

The scan shift simulation runs without cell delays, so it checks the order
and polarity of each chain, not the shift timing, which the sign-off
command's ``shift`` mode covers. The SDCs set no clock-path slew limit, so no
clock slew script is needed; the sign-off command's clock check holds the
clock slew at TT to 60 ps (35.2 ps at the top, 35.8 ps in the tile).
