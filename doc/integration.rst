.. ==========================================================================
.. integration.rst  Notes for integrating the scorer into the chip
.. ==========================================================================

========================================
Rotala-GBDT scorer: integration notes
========================================

1 Design
========

``gbdt_scorer`` is a hardened block that scores documents against a
quantized tree ensemble of up to 128 trees. It takes 32-beat documents on
the ``s_axis_`` stream from the fabric router, returns one int32 score for
each document on ``m_axis_`` in arrival order, and has its model loaded over
APB. It contains eight placed copies of the tile ``gbdt_tile``, each with
seven SRAM macros of the ASAP7 kit, 56 in all. The die is 544.32 x 252.45 um
and each tile 115.0 x 109.0 um. From release 2.1 a tall derivative of the
same block, 248.40 x 518.67 um, serves a slot about 1:2 in width to height
(section 11).

The ports, registers and resets are specified in *Rotala-GBDT scorer:
interface*, and the floorplan, clocking and budgets in *Rotala-GBDT scorer:
specification*. These notes gather what the chip integrator must provide and
connect, and what the delivered views rest on.

2 Hand-off files
================

``make handoff`` builds the files below into ``build/handoff/`` from the
routed databases of both levels, with a SHA-256 sum of each in
``SHA256SUMS``. Every file is generated, and none is committed. From release
2.0 one layout serves two speed grades, 1060 MHz (943 ps) and 1200 MHz (833
ps), signed off at each (section 3). Layout, abstracts, netlists, parasitics
and timing views do not depend on the grade, since a view holds arcs and no
period. The constraints and the flat timing reports do, and stand in a
folder for each grade, ``grade_1060/`` and ``grade_1200/``, with the level
folders below them.

.. table::

   =========================================  ==============================================================
   File                                       Content
   =========================================  ==============================================================
   ``gbdt_scorer/gbdt_scorer.gds``            layout of the top with the tiles' layouts merged in, SRAM
                                              cells empty
   ``gbdt_scorer/gbdt_scorer.lef``            abstract: outline, signal pins, ``VDD`` and ``VSS`` on M9,
                                              M1 to M9 obstructed apart from the supply pins
   ``gbdt_scorer/gbdt_scorer_ss.lib``         timing view at SS, 0.63 V, 100 C
   ``gbdt_scorer/gbdt_scorer_tt.lib``         timing view at TT, 0.70 V, 25 C
   ``gbdt_scorer/gbdt_scorer_ff.lib``         timing view at FF, 0.77 V, 0 C
   ``gbdt_scorer/gbdt_scorer.v``              routed netlist of the top, tiles as instances of ``gbdt_tile``
   ``gbdt_scorer/gbdt_scorer.def``            routed layout of the top
   ``gbdt_scorer/gbdt_scorer.spef``           parasitics extracted from the routed top alone
   ``grade_G/gbdt_scorer/gbdt_scorer``        constraints at grade G in plain SDC, one file for each of
   ``.MODE.CORNER.sdc``                       ``func`` and ``shift`` at ``ss``, ``tt`` and ``ff``
   ``gbdt_scorer/gbdt_scorer.scan_chain_8``   flops of chain 8 in shift order, with the inversion parity
   ``.txt``                                   at each SI pin
   ``gbdt_scorer/gbdt_scorer.scan_chain_9``   flops of chain 9, likewise
   ``.txt``
   ``gbdt_tile/gbdt_tile.gds``                layout of the tile, SRAM cells empty
   ``gbdt_tile/gbdt_tile.lef``                abstract of the tile, ``VDD`` and ``VSS`` on M6, M1 to M6
                                              obstructed apart from the supply pins
   ``gbdt_tile/gbdt_tile_ss.lib``,            timing views of the tile at SS, TT and FF
   ``_tt.lib``, ``_ff.lib``
   ``gbdt_tile/gbdt_tile.v``                  routed netlist of the tile
   ``gbdt_tile/gbdt_tile.spef``               parasitics extracted from the routed tile alone
   ``grade_G/gbdt_tile/gbdt_tile.MODE``       the tile's constraints at grade G in plain SDC, one set for
   ``.CORNER.sdc``                            all eight placements, for each mode and corner (section 4)
   ``gbdt_tile/gbdt_tile.scan_chain.txt``     flops of a tile chain in shift order
   ``grade_G/flat/summary.txt``               flat timing of both levels at grade G by mode, corner and
                                              tile
   ``grade_G/flat/ports.txt``                 flat slack at every port of every tile
   ``grade_G/flat/clock.txt``                 clock arrival, skew and offset of each tile in the flat run
   ``grade_G/flat/MODE_CORNER_setup.rpt``,    worst setup and hold paths of each flat session
   ``_hold.rpt``
   ``checks/constraints.txt``                 delivered constraints against the committed ones, both grades
   ``checks/views.txt``                       each timing view of the top against its routed netlist, both
                                              grades
   ``checks/lef_gbdt_scorer.txt``,            each abstract read with the kit's technology LEF, with no
   ``lef_gbdt_tile.txt``                      supply pin under an obstruction
   =========================================  ==============================================================

Every stream and APB port is registered inside the block, so the timing
views carry register arcs to ``clk`` or ``pclk``, the scan arcs, and the
asynchronous clear of ``s_axis_tready`` from ``rst_n``. The views hold no
derate in their delay arcs apart from the tiles' further 5% for their
typical-only SRAM views. The chip must apply its own on-chip variation to the
scorer, as to any cell.

Each delivered SDC names its reference registers by ``-reference_pin`` and
needs no other file. The reference register differs by corner, so each
corner has its own set. Read back on the delivered netlist and SPEF, each
set gives the same worst slacks as the project's own constraints (run R4).

3 Clocks and resets
===================

The integrator must provide the clocks below.

.. table::

   ==========  =================  ====================================================
   Clock       Frequency          Notes
   ==========  =================  ====================================================
   ``clk``     1.06 GHz (943 ps)  core clock, west edge; 1.2 GHz (833 ps) at the faster
                                  grade
   ``pclk``    100 MHz            APB clock, asynchronous to ``clk``, south edge
   both        100 MHz            in scan shift, driven in phase by the tester
   ==========  =================  ====================================================

The block's constraints carry 28 ps of setup and 8 ps of hold uncertainty on
every clock, which must cover the jitter of the clocks delivered to the pins.
At 1200 MHz the fabric ports keep 65% of the period outside the block, 542
ps, and the constraints of that grade must be used. The constraint files of
the repository take the grade from the environment variable ``SPEED_GRADE``
(1060 or 1200); the delivered sets are written out for each grade and need
no variable.

Both resets are active low and may be asserted and released without regard
to the clocks, because each is synchronized inside the block. Each must be
held low for at least 40 ns with both clocks running. Their effects, release
latencies and the first access after each are given in *Rotala-GBDT scorer:
interface*, section 7, and summarized below.

.. table::

   ===========  ========  ============  ===================  ===================================
   Reset        Domain    Min. length   Released at          Effect
   ===========  ========  ============  ===================  ===================================
   ``rst_n``    ``clk``   40 ns         3rd ``clk`` edge     core reset, drops documents in
                                        after it rises       flight, keeps the model
   ``presetn``  ``pclk``  40 ns         3rd ``pclk`` edge    APB reset, closes admission, lets
                                        after it rises       admitted documents finish
   ===========  ========  ============  ===================  ===================================

An APB access that starts 4 ``pclk`` cycles or more after ``rst_n`` rises
always completes normally, and the first access after ``presetn`` rises
completes normally. Its ``apb_pready`` rises at the fourth ``pclk`` edge
after ``presetn`` rises at the earliest, so it completes at the fifth at the
earliest.

Both resets must be held high during scan shift and capture.

``rst_n`` drops the documents and results in flight. To stop ``clk`` or
reset the core without losing results, software clears ``enable`` and reads
``STATUS`` until ``empty`` (bit 1, from release 1.2) is 1, which means every
admitted document's result has been taken from ``m_axis_``. ``pclk`` may be
stopped between APB accesses, and scoring goes on.

4 Ports, budgets and pins
=========================

The block's port budgets are listed below. The outside share is what the
chip may use before a port's input register or after its output register,
counted from the mean clock arrival at the block's port registers.

.. table::

   ======================  =====================  ===================  ===============
   Ports                   Outside the block      Modelled driver      Modelled load
   ======================  =====================  ===================  ===============
   ``s_axis_*``            613 ps input delay     BUFx4                10 fF
   ``m_axis_*``            613 ps output delay    BUFx4                10 fF
   ``apb_*``               4.5 ns                 BUFx2                10 fF
   ``scan_*``              4 ns, in shift only    BUFx2                10 fF
   ======================  =====================  ===================  ===============

The scorer's signal pins are on its west and south edges, as listed below
(positions along the edge from the die's lower left corner). The table is
printed by ``scripts/pin_map.py`` from the routed top, and the abstract gives
each pin's shape. The abstracts of both levels keep every pin and the size of
release 1.2's, which ``make handoff`` checks against pin tables written from
that release's abstracts.

.. table::

   ======================================  ======  =====  ======  ================
   Pins                                    Edge    Layer  Count   Position (um)
   ======================================  ======  =====  ======  ================
   ``m_axis_tdata``                        west    M4     64      112.28 to 125.15
   ``m_axis_tvalid``, ``_tready``,         west    M4     3       119.68 to 120.44
   ``_tlast``
   ``rst_n``                               west    M4     1       125.72
   ``clk``                                 west    M4     1       126.59
   ``s_axis_tdata``                        west    M4     64      127.26 to 133.50
   ``s_axis_tlast``, ``_tready``           west    M4     2       131.48 to 131.96
   ``s_axis_tuser``                        west    M4     16      133.60 to 135.04
   ``s_axis_tvalid``                       west    M4     1       135.13
   ``apb_paddr``                           south   M5     12      7.26 to 31.16
   ``presetn``, ``pclk``                   south   M5     2       23.48 to 23.58
   ``apb_pwrite``, ``apb_pwdata``          south   M5     33      23.68 to 26.75
   ``apb_pslverr``, ``_psel``,             south   M5     3       26.84 to 27.04
   ``_pready``
   ``apb_prdata``, ``apb_penable``         south   M5     33      27.13 to 30.20
   ``scan_in``, ``scan_out``               south   M5     20      35.20 to 422.17
   ``scan_en``                             south   M5     1       47.10
   ======================================  ======  =====  ======  ================

The tile's pins are all on its south edge on M5, as listed below for a tile
in its own orientation. The lower row of tiles is flipped about the spine
(MX), so that every tile faces the spine with its south edge.

.. table::

   ======================================  ======  ================
   Pins                                    Count   Position (um)
   ======================================  ======  ================
   ``scan_in``, ``scan_out``, ``scan_en``  3       4.19 to 8.99
   ``feat_data``                           64      35.68 to 47.77
   ``feat_beat``, ``_valid``, ``_slot``,   8       47.96 to 49.31
   ``_lane``
   ``rst_n``, ``clk``                      2       56.99 to 57.37
   ``score_data``, ``score_valid``         33      58.52 to 64.67
   ``load_rvalid``, ``_valid``,            13      67.55 to 69.85
   ``_write``, ``_addr``
   ``load_rdata``                          64      70.04 to 82.14
   ``load_space``                          2       82.33 to 82.52
   ``load_wdata``                          64      82.72 to 94.81
   ======================================  ======  ================

The tile's delivered constraint set is the one that it is signed off with.
It does not bound every tile port in the delivered tops. The ports listed
in *Rotala-GBDT scorer: specification*, section 6.3, take more outside the
tile than their budget in at least one placement, and the README gives each
one's figure. Flat timing across both levels bounds them, and
``grade_G/flat/ports.txt`` gives every port's flat slack in each placement.
A chip flow that times the tile alone against the delivered set must take
these ports from the flat reports.

The block takes documents at the rate that *Rotala-GBDT scorer: interface*,
section 3.4, gives for the model's placement. It may hold ``s_axis_tready`` low between
documents while admission is closed, and a stalled ``m_axis_`` closes
admission once the result path is full.

5 Power
=======

The block has one supply, ``VDD``, with ground ``VSS``. Its power on the
sustained workload at TT, taken over the stream of documents, is 322.3 mW
at 1060 MHz, about 2.3 W/mm2, of which each tile draws 39.56 mW, and 341.7
mW at 1200 MHz, 41.89 mW a tile (release 2.0, run R15). Release 1.5 drew
321.0 mW, 39.48 mW a tile (run R11). With the clock
running and no document in flight, as while the model loads, a tile of
release 1.3 drew 23.5 mW (run T16). Release 1.3 drew 331.8 mW, 40.35 mW a
tile. Release 1.2's figure of 416 mW took each tile's power over a run that
was mostly the model load; over the stream it would have been about 437
mW. The figures rest on the estimates of section 9. The layers are used
as below.

.. table::

   ===========  ==========================================================
   Layers       Use
   ===========  ==========================================================
   M1 to M7     signals of the top, M1 to M6 inside the tiles
   M8           power only, horizontal
   M9           power only, vertical, the block's supply pins
   ===========  ==========================================================

The supply pins are the M9 stripes, 2 um wide, of each rail every 6.4 um. The
abstract obstructs M1 to M9 over the whole die apart from these stripes, so
the pins stay free on M9 also in a flow that does not let a pin override an
obstruction. The chip's bumps must land on them at the positions of
*Rotala-GBDT scorer: specification*, section 7.2: 84 ``VDD`` bumps at
(16 + 40 i, 21 + 40 j) and 78 ``VSS`` bumps at (26 + 40 i, 41 + 40 j), in um
from the die's lower left corner, as 10 um pads. Nothing of the chip may be
routed over the block.

Static IR drop is held to 2.5% of the supply on each rail, counted from the
bumps inward. It is shared as 2.0% in the top, measured from the bumps to the
tiles' M6 supply pins, and 0.5% in the tile, measured from those pins to the
cells. The drops measured at each grade's power on release 2.0's layout are
listed below.

.. table::

   ============  =================  =================  ========
   Level         ``VDD`` 1060 MHz   ``VDD`` 1200 MHz   Run
   ============  =================  =================  ========
   Top           1.01%              1.07%              R15
   Tile          0.34%              0.36%              R15
   Sum           1.35%              1.43%              R15
   ============  =================  =================  ========

``VSS`` drops 0.32% in the tile and 0.96% in the top at 1060 MHz, and 0.34%
and 1.01% at 1200 MHz.

Decap cells stand in the standard-cell whitespace of both levels, 20.3 pF in
each tile and 53.1 pF in the top, sized by the supply's target impedance at
the core clock (*Rotala-GBDT scorer: specification*, section 7.5). They
decouple the standard cells only. The SRAM views are abstracts without
layout and carry no decoupling, so the SRAM macros that replace them must
bring their own, and the chip's package and bumps must supply the rest of
the block's current steps.

6 Scan
======

Scan is full and the block has ten chains, listed below. The synchronizer
flops of the resets and of the APB handshake are the only flops outside the
chains.

.. table::

   =========  ===================================  ==================================
   Chain      Through                              Length
   =========  ===================================  ==================================
   0 to 7     ``u_tile_0`` to ``u_tile_7``         4,991 flops each
   8          the top's ``clk`` registers          3,627 flops
   9          the top's ``pclk`` registers         126 flops
   =========  ===================================  ==================================

The scan flop has an inverting output, so the chain files give the inversion
parity at each flop. A tile chain takes about 50 us to load at 100 MHz.

The tester shifts with ``scan_en`` at 1, lowers ``scan_en`` within 4,000 ps
after the last shift edge, gives one or more capture edges one shift period
later or more, at the functional period or slower, and raises ``scan_en``
again within 4,000 ps after the last capture edge. The sequence and the
timing of ``scan_en`` are given in *Rotala-GBDT scorer: specification*,
section 5.3. SRAM write and chip enables are held off while ``scan_en`` is 1,
so the node and leaf banks survive a scan shift. The hot tier (*Rotala-GBDT
scorer: interface*, section 5.4, space 2) is held in flops of the chains, so
a shift replaces its contents. From release 1.3 every SRAM clock pin has a
clock gate of its own, which ``scan_en`` opens: in shift each SRAM clock
toggles at every edge with the macro idle, and in capture a macro is clocked
only in a cycle that accesses it, as in function (*Rotala-GBDT scorer:
specification*, section 5.4). A ``clk`` edge with ``scan_en`` at 0 therefore
carries out a model write that the scan-loaded registers of a tile's load
port hold. In functional operation ``scan_en`` must be held at 0.

7 Model load
============

The model is written through the APB window of *Rotala-GBDT scorer:
interface*, section 5, one tile at a time. After power-up the memories hold
unknown values, so every record of every tree must be written before the
first document. An unused tree needs zero leaves and records that lead only to
them. After ``rst_n`` alone the model is kept and needs no reload. After a
scan test the hot tier (space 2) must be written again, because the shift
has replaced it (section 6). The node and leaf banks must be written again
as well unless every pattern, and the state left by the last shift, loads
no model write into a tile's load port. The procedure is as follows.

1. Write 0 to ``CTRL`` to clear ``enable`` and close admission.
2. Read ``STATUS`` until ``drained`` is 1.
3. Write ``LOAD_ADDR`` with the tile, the space and the first address.
4. For each word, write bits 63:32 to ``LOAD_DATA_HI`` where the space needs
   them (leaf bank), then bits 31:0 to ``LOAD_DATA``. Each accepted write to
   ``LOAD_DATA`` stores the word and steps the address by one.
5. Repeat from step 3 for each space and tile.
6. Read back: write ``LOAD_ADDR`` again, and for each word read
   ``LOAD_DATA`` (bits 31:0) and then ``LOAD_DATA_HI`` (bits 63:32).
7. Write 1 to ``CTRL`` to set ``enable``.

A model access that ends with ``apb_pslverr`` while the core is out of reset
has written nothing and left ``LOAD_ADDR`` unchanged, and must be repeated
once ``drained`` is 1. Across a core reset a model write may or may not have
been carried out, and the reset clears ``LOAD_ADDR`` (*Rotala-GBDT scorer:
interface*, section 7.1), so the load goes on from step 3 with that word once
the core is out of reset. Each access completes within 16 ``pclk`` cycles. A tile
takes about 1,600 accesses (1,024 node records, 256 leaf words of two writes
and 64 hot places), so a full load of eight tiles takes at most about 2 ms at
100 MHz, and the read-back as long again.

8 Metal-only fixes
==================

Both levels are prepared for a functional fix in metal alone. They carry
groups of spare cells, and the ``REVISION`` register can be changed in metal
to tell a fixed die from the one before.

Each spare group contains two ``INVx2``, two ``BUFx2``, two ``NAND2x1`` and
two ``NOR2x1`` cells, one each of ``AOI21x1``, ``OAI21x1`` and ``XOR2x1``, one
``SDFHx1`` scan flop, and its own ``TIEHIx1`` and ``TIELOx1`` cells. All are
RVT but the XOR2, which is LVT. The spares are instances
``spare_<group>_<kind>`` (``spare_07_nand2_1``, ``spare_07_flop``), and their
inputs are on the group's tie nets ``spare_<group>_high`` and
``spare_<group>_low``. Their outputs are open. The groups of each level are
listed below, with the farthest placed cell from the centre of a group.

.. table::

   ======  ======  ===========  =========  =============  =====
   Level   Groups  Spare cells  Tie cells  Farthest cell  Run
   ======  ======  ===========  =========  =============  =====
   Tile    26      312          52         26.5 um        R11
   Top     24      288          48         37.5 um        R11
   ======  ======  ===========  =========  =============  =====

A fix takes a spare's inputs off its tie net onto the fix's signals and
routes its output, and the changed paths are timed again in both modes at SS
and FF. The spare flop's clock pin is tied low, so it draws no clock power
and the clock trees are built without it. To use it, its clock pin is joined
to the nearest leaf net of ``clk``, which gains one sink, and that leaf is
timed again. Its scan pins stay tied, so a flop added this way is not
scanned.

``REVISION`` read 0x00010100 in release 1.1, 0x00010101 in release 1.2,
0x00010300 in release 1.3 and 0x00010400 in releases 1.4 and 1.5, whose
design is the same, and reads 0x00020000 in release 2.0 (*Rotala-GBDT
scorer: interface*, section 5.5). Each of its bits 23:0 is
driven by one cell of a pair of tie cells, ``u_apb_slave.gen_revision[k].u_revision_bit.u_tie_high``
and ``..._tie_low``, which stand side by side in a block beside the APB read
data registers, six pairs to a row. A fix moves the net of each bit that
changes from one cell of its pair to the other, and steps the ``metal_fix``
field by one. In the RTL, the parameter ``VALUE`` of each
``gbdt_revision_bit`` names the cell that drives the bit, and the fix's RTL
patch changes it to match.

Release 1.2 is such a fix, on the top of release 1.1 (*Rotala-GBDT scorer:
specification*, section 4.4). It adds ``STATUS.empty`` with five cells of
top group 03 (``nor2_1``, ``nand2_1``, ``nand2_2``, ``inv_1`` and
``oai21``), and moves ``REVISION`` bit 0 to its tie-high cell. Every cell
and its place, the pins, the outline and M5 to M9 with their vias are those
of release 1.1. Only M1 to M4 and vias V1 to V3 changed, on 14 nets. A chip
that taped out the base layers of release 1.1 takes release 1.2 as new
masks for M1 to M4 and V1 to V3 alone.

Release 1.3 changes the base layers of both levels and lays them out anew,
so every spare cell of the table above is unused again, and a fix in metal
on release 1.3 starts from its own final layouts. The stages of release
1.2's fix build from that release's commit (*Rotala-GBDT scorer:
specification*, section 4.4).

9 Estimates
===========

The figures below rest on models or samples rather than on a full check, and
are estimates.

- The SRAM macros have typical timing and power views only. Timing through
  them carries a 10% derate at SS and FF, and the power and IR drop take
  typical SRAM power at every corner.
- Each level is extracted alone. No coupling between the top's wires and the
  tiles' wires is in any SPEF or timing figure, flat timing included.
- In the top's IR check, each tile's current is placed on the tile's middle
  line by the sign-off command's model of a hardened block.
- The DRC deck runs on the windows that the sign-off command samples, 286
  of 1,430 at the top and 36 of 132 in the tile, not on the whole die.
- The scan shift simulation of the chains has no delays.
- The decap targets rest on the standard cells' share of the workload power
  of release 1.0, with the SRAMs left out (*Rotala-GBDT scorer:
  specification*, section 7.5).
- The power saving of the SRAM clock gates of release 1.3 rests on the SRAM
  views, which charge a fixed energy on every clock edge whatever the
  enables, and on the fixed 3 mW estimate for each SRAM. A vendor's macro
  that draws less while deselected would show a smaller saving.

10 Sign-off status
==================

The README holds the sign-off status, the release and the tables of targets
against measured results for both tops, and ``signoff/pending`` lists each
open item with its figure.

11 Tall derivative
==================

The tall derivative is the same scorer for a slot about 1:2 in width to
height. It has the released top's RTL, synthesized netlist, ports, budgets,
registers and behaviour, and eight copies of the released tile, with that
tile's layout, abstract and timing views. Only the top's floorplan and
layout differ (*Rotala-GBDT scorer: specification*, section 4.5). The die
is 248.40 x 518.67 um (128,838 um2), with the tiles in four rows of two.
The cell in every file of its set is ``gbdt_scorer``, as in the released
set, and only the file names carry ``_tall``. A chip takes one of the two
tops for each slot, never both under one name.

``make handoff`` writes the derivative's set into
``build/handoff/gbdt_scorer_tall/`` beside the released one, with its own
``SHA256SUMS``. The files are those of section 2 for the top, named
``gbdt_scorer_tall``: layout with the tiles merged in, abstract, timing
views at SS, TT and FF, routed netlist, DEF, SPEF, the chains 8 and 9, the
constraints of each grade in ``grade_G/``, and the flat timing reports of
each grade in ``grade_G/flat/``, which also hold each tile interface's
worst slack (``interfaces.txt``) and the same figures beside the released
top's (``interfaces_both.txt``). The pin table ``gbdt_scorer_tall.pins.txt``
is written from the routed layout. The tile's files are those of the
released set. The checks of section 2 are made on the derivative's set too
(``checks/``): constraints and views against the routed netlist at both
grades, the abstract against the kit's technology LEF with no supply pin
covered, and the abstract's pin names, directions and uses against release
1.2's.

The derivative's pins are listed below (positions along the edge from the
die's lower left corner, from run R17). The fabric port and the clock stay
within the band of top logic between the second and third tile rows, and
APB and scan leave by the south edge.

.. table::

   ======================================  ======  =====  ======  ================
   Pins                                    Edge    Layer  Count   Position (um)
   ======================================  ======  =====  ======  ================
   ``m_axis_tdata``                        west    M4     64      248.41 to 257.24
   ``m_axis_tvalid``, ``_tready``,         west    M4     3       250.24 to 251.77
   ``_tlast``
   ``rst_n``                               west    M4     1       258.88
   ``clk``                                 west    M4     1       258.97
   ``s_axis_tready``, ``_tuser``,          west    M4     19      260.32 to 262.52
   ``_tlast``, ``_tvalid``
   ``s_axis_tdata``                        west    M4     64      261.85 to 268.57
   ``scan_in``, ``scan_out``               south   M5     20      3.90 to 142.14
   ``scan_en``                             south   M5     1       130.43
   ``apb_prdata``, ``apb_penable``,        south   M5     37      184.28 to 191.10
   ``apb_pready``, ``apb_psel``,
   ``apb_pslverr``, ``apb_pwdata``,
   ``apb_pwrite``, ``pclk``, ``presetn``
   ``apb_paddr``                           south   M5     12      183.23 to 239.10
   ======================================  ======  =====  ======  ================

The chains of the tiles in the west column (0, 2, 4 and 6) leave the die at
x 3.9 to 4.6, those of the east column at the channel between the columns,
and chains 8 and 9 and ``scan_en`` beside them. The port budgets, modelled
drivers and loads are those of section 4, and the resets, scan, model load
and metal-only fixes are those of sections 3 and 6 to 8. The supply is fed
as in section 5 from 78 VDD and 72 VSS bumps on the same 40 um grid,
staggered by 20 um, over the new outline (``signoff/gbdt_scorer_tall.bumps.toml``).
The figures of the derivative at both grades stand in the README, and the
estimates of section 9 hold for it as for the released top.

