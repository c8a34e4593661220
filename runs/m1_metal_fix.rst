.. ==========================================================================
.. m1_metal_fix.rst  Metal fix stage of release 1.2, runs M1 to M6
.. ==========================================================================

==============================================
Runs M1 to M6: the fix in metal on release 1.1
==============================================

1 Start and changed cones
=========================

The start is the final layout of release 1.1, rebuilt by that release's own
make in ``build/release_1.1/src``, a tree exported from commit 47b0a45. The
rebuild took 1 minute 44 seconds on 8 cores, and both final DEFs had the
SHA-256 of run R4's build, which is committed in ``flow/release_1.1.sha256``.
The tile of the current build has the same sum. The start check was seen to
fail on each bad input below.

.. code-block:: text

   release_start: gbdt_scorer: /tmp/.../final.def has SHA-256 3f64cd81..., the release has 213cf4fb...
   release_start: gbdt_tile: cannot read /tmp/.../missing.def ([Errno 2] No such file or directory)
   release_start: commit 47b0a454351f7005b1ec6aef5c7960fc4de24fa2 is not in this repository's history
   release_start: /dev/null holds no sum

``cones-top`` compared the cone leaves of 3,866 register, port and macro
ends between the 1.2 synthesis and the 1.1 netlist. Exactly the two ends
that the RTL change reaches differ.

.. code-block:: text

   cone_diff: register u_apb_bridge.response_rdata[1]$_DFFE_PP_/D changed, 69 gates and 31 leaves before, 56 gates and 32 leaves after
       leaf added    u_stream_output.out_valid$_DFF_P_/QN
   cone_diff: register u_apb_slave.apb_prdata[0]$_DFFE_PP_/D changed, 29 gates and 20 leaves before, 30 gates and 20 leaves after
       leaf dropped  u_apb_slave.gen_revision[0].u_revision_bit.u_tie_low/L
       leaf added    u_apb_slave.gen_revision[0].u_revision_bit.u_tie_high/H
   cone_diff: 3866 ends compared, 2 changed

It failed, as it must, when given the 1.1 synthesis and the 1.1 netlist,
which differ in no end (``changed ends differ from the 1 expected``).

2 Routing the changed nets
==========================

The patch (``flow/gbdt_scorer/fix_1_2.tcl``) changes 15 nets: 5 new ones,
the 7 nets it taps or whose load it moves, and the tie nets of group 03.
Each routing trial below ran in a session of its own, with every other net
held as special wire, and was read by comparing each changed net's wire on
M5 to M9 with the start.

.. table::

   ====  ===================================================  ====================================================
   Run   Routing session                                      Result
   ====  ===================================================  ====================================================
   M1    changed nets on M2 to M4                             ``_05183_`` and ``_05330_`` routed anew below M5: their
                                                              M5 wire and VIA45 gone
   M2    changed nets on M2 to M7                             old wire kept, but new branches on M5 to M7 (10 VIA45)
   M3    M5 wire of changed nets held as special wire of the  the router joined the rest below M5 and left the held
         same net, M2 to M4                                   M5 wire and its VIA45 pads floating (5 min-area marks)
   M4    kept wire of each changed net held, a tap pin on     0 rule violations, but 12 wiring faults: overlaps at
         the nearest kept shape joined to each new pin        the taps and dead ends of the cut tie nets
   M5    taps at segment ends and via pads, dead ends         0 wiring faults and 0 rule violations in the splice;
         pruned before and after routing, min-area patches,   the routing session itself left 45 marks, all at pins
         new wire cut back along kept wire                    that left their net for that session
   M6    wire on those pins left out of the session           0 marks in the session; the layout of release 1.2
   ====  ===================================================  ====================================================

The router routes anew any net with wire above its top layer (M1), and does
not count a net's special wire as joining its pins (M3). Holding the whole
kept wire and routing only from the new pins to a tap on it keeps every
shape of the start and adds only new wire (M4 to M6). In M6 the stage took
40 seconds in all. The stage's log gives the wire kept and added for each
net.

.. code-block:: text

   metal_wires splice: _03734_                    18 elements,    6 routed,    0 pruned, 0 patches
   metal_wires splice: _05183_                    14 elements,    6 routed,    0 pruned, 0 patches
   metal_wires splice: _05382_                     0 elements,   11 routed,    0 pruned, 0 patches
   metal_wires splice: spare_03_low               44 elements,    0 routed,    0 pruned, 0 patches
   wiring_check: no open, dead end, ring or overlap
   [INFO DRT-9903] check_drc: 0 violations.

The sign-off ``frozen`` check on M6 gave the figures below.

.. code-block:: text

   PASS  frozen       13 of 13 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=14

Base layers, pins, outline, M5 to M9 and V4 to V8 have 0 changes. 14 nets
have new wire (``_10404_`` changed cell but has none). The new wire lies on
M1 (via pads), M2, M3 and M4, with vias V1 to V3, so those seven masks
change. The patched region is drawn in
``doc/figures/gbdt_scorer_fix_1_2.png``.

3 Timing
========

The stage times both modes at SS and FF with the constraints of release 1.1.
Through the five spare cells, the worst setup is +142.4 ps at SS and the
worst hold +42.5 ps at FF, in ``func``. Sign-off on M6 gave the figures
below, beside those of release 1.1 from the same sign-off command on the
start.

.. table::

   ================================  ======  ======  ==============================================
   Figure (ps)                       1.1     1.2     Cause of a change over 1 ps
   ================================  ======  ======  ==============================================
   Setup, func at SS                 +11.3   +9.8    reference register of the port budgets moved
   Hold, func at FF                  +7.0    +7.0
   Setup, shift at SS                +241.2  +214.3  new path through the fix
   Hold, shift at FF                 +7.0    +7.0
   Setup, func at TT                 +103.5  +103.5
   Setup, func at FF                 +150.4  +150.4
   Hold, func at SS                  +27.7   +27.7
   Hold, func at TT                  +14.7   +14.6
   Setup, shift at TT                +467.5  +449.7  new path through the fix
   Setup, shift at FF                +591.9  +577.8  new path through the fix
   Request to ``response_rdata[1]``  \-      +214.3  new path, ``max_delay`` 943 ps of the crossing
   ================================  ======  ======  ==============================================

The worst ``func`` setup path is the same in both, ``s_axis_tdata[50]`` to
``u_stream_input.port_data[50]``, with the same delays. Its input budget
counts from the register whose ``clk`` arrival lies nearest the mean. The
new wire couples to two clock nets beside the bridge
(``clknet_9_1__f_clk`` +0.13 fF, ``clknet_leaf_122_clk`` +0.07 fF), which
moved the mean by 0.01 ps. The nearest register changed from
``u_score_collect.g_column[0].u_station.station_rdata[42]`` (549.2 ps) to
``u_score_collect.g_tile[0].u_fifo.read_pointer[0]`` (550.7 ps), so every
fabric input budget starts 1.5 ps later. The new ``shift`` worst is the
patched path from ``u_apb_slave.request_addr[1]`` through ``_11315_``,
``spare_03_inv_1`` and ``spare_03_oai21`` into ``response_rdata[1]``, timed
against the crossing's ``max_delay`` of 943 ps.

4 Not covered here
==================

The routing session reports no violation, but its layout is not the
product: the spliced layout is checked again by the stage (wiring, rules,
antennas) and by sign-off. The stage was built on this fix alone. A fix
that needs a spare flop would also join the flop's clock pin to a leaf of
the tree and time that leaf again, which no run has tried.
