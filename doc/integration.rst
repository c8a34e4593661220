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
APB. It contains eight placed copies of the tile ``gbdt_tile`` and 56 SRAM
macros of the ASAP7 kit. The die is about 532 x 242 um.

The ports, registers and resets are specified in *Rotala-GBDT scorer:
interface*, and the floorplan, clocking and budgets in *Rotala-GBDT scorer:
specification*. These notes gather what the chip integrator must provide and
connect.

2 Hand-off views
================

The hand-off views are built by ``make handoff`` into ``build/handoff/``,
from the routed databases of both levels. They are listed below.

.. table::

   ================  ============================================  ===============================================
   View              File                                          Content
   ================  ============================================  ===============================================
   Layout            ``gbdt_scorer.gds``                           merged GDS of the top, the tiles and the SRAMs
   Abstract          ``gbdt_scorer.lef``                           outline, pins, supply pins and obstructions
   Timing models     ``gbdt_scorer_ss.lib``                        SS, 0.63 V, 100 C
                     ``gbdt_scorer_ff.lib``                        FF, 0.77 V, 0 C
   Netlist           ``gbdt_scorer.v``                             top netlist with the tile netlist
   Parasitics        ``gbdt_scorer.spef``                          extracted from the routed top
   Constraints       ``gbdt_scorer.sdc``                           modes ``func`` and ``shift``
   Tile abstract     ``gbdt_tile.lef``, ``gbdt_tile_ss.lib``,      the tile's abstract and timing models
                     ``gbdt_tile_ff.lib``
   Tile constraints  ``gbdt_tile.sdc``                             the single tile constraint set
   Flat timing       ``timing/``                                   flat timing reports across both levels
   ================  ============================================  ===============================================

Every stream and APB port is registered inside the block, so the timing
models carry only register arcs to ``clk`` or ``pclk`` and the asynchronous
clear of ``s_axis_tready`` from ``rst_n``. The SRAM macros have typical views
only, and every timing figure that rests on them is an estimate, taken with a
10% derate.

3 Clocks and resets
===================

The integrator must provide the clocks below.

.. table::

   ==========  =================  ====================================================
   Clock       Frequency          Notes
   ==========  =================  ====================================================
   ``clk``     1.06 GHz (943 ps)  core clock, west edge
   ``pclk``    100 MHz            APB clock, asynchronous to ``clk``, south edge
   both        100 MHz            in scan shift, with ``scan_en`` at 1
   ==========  =================  ====================================================

The block's constraints carry 28 ps of setup and 8 ps of hold uncertainty on
every clock, which must cover the jitter of the clocks delivered to the pins.

Both resets are active low and may be asserted and released without regard
to the clocks, because each is synchronized inside the block. They are listed below.

.. table::

   ===========  ========  ================================================
   Reset        Domain    Effect
   ===========  ========  ================================================
   ``rst_n``    ``clk``   core reset, drops documents in flight, keeps the
                          model
   ``presetn``  ``pclk``  APB reset, closes admission, lets admitted
                          documents finish
   ===========  ========  ================================================

The minimum reset length, the behaviour of each reset alone and the first
access after a reset are given in *Rotala-GBDT scorer: interface*, section 7.
In short, each reset must be held low for at least 40 ns with both clocks
running. Both resets must be held high during scan shift and capture.

4 Ports, budgets and pins
=========================

The block's port budgets are listed below. The outside share is what the
chip may use before a port's input register or after its output register.

.. table::

   ======================  =====================  ===================  ===============
   Ports                   Outside the block      Modelled driver      Modelled load
   ======================  =====================  ===================  ===============
   ``s_axis_*``            613 ps input delay     BUFx4                10 fF
   ``m_axis_*``            613 ps output delay    BUFx4                10 fF
   ``apb_*``               4.5 ns                 BUFx2                10 fF
   ``scan_*``              4 ns, in shift only    BUFx2                10 fF
   ======================  =====================  ===================  ===============

The pins are on the two edges below. Their layers and positions are in the
abstract.

.. table::

   ===========  ============================================================
   Edge         Pins
   ===========  ============================================================
   West         ``clk``, ``rst_n`` at the spine's height, ``s_axis_*`` and
                ``m_axis_*`` around them, facing the fabric router
   South        ``pclk``, ``presetn``, ``apb_*`` and ``scan_*``, under the
                block's west column
   ===========  ============================================================

The block takes one document every 40 cycles or fewer with a continuous
stream and ``m_axis_tready`` high. It may hold ``s_axis_tready`` low between
documents while admission is closed, and a stalled ``m_axis_`` closes
admission once the result path is full.

5 Power
=======

The block has one supply, ``VDD``, with ground ``VSS``. Its power on the
sustained workload is 415 mW at TT, about 3 W/mm2 (run S5), with 3 mW for
each active SRAM, so the figure is an estimate. The layers are used as below.

.. table::

   ===========  ==========================================================
   Layers       Use
   ===========  ==========================================================
   M1 to M7     signals of the top, M1 to M6 inside the tiles
   M8           power only, horizontal
   M9           power only, vertical, the block's supply pins
   ===========  ==========================================================

The supply pins are the M9 stripes under the bump positions of *Rotala-GBDT
scorer: specification*, section 7.2, with the bumps of each rail at most 40 um
apart. The chip's bump map must place the block's bumps there. The block's
static IR drop is held to 2.5% of the supply on each rail, counted from the
bumps inward and shared as 2.0% in the top and 0.5% in the tiles. Nothing of
the chip may be routed over the block.

6 Scan
======

Scan is full and the block has ten chains, all shifted at 100 MHz with
``scan_en`` at 1. They are listed below.

.. table::

   =========  ===================================  ==================================
   Chain      Through                              Length
   =========  ===================================  ==================================
   0 to 7     ``u_tile_0`` to ``u_tile_7``         4,991 flops each
   8          the top's ``clk`` registers          3,627 flops
   9          the top's ``pclk`` registers         126 flops
   =========  ===================================  ==================================

A tile chain takes about 50 us to load at 100 MHz. The synchronizer flops of
the resets and of the APB handshake are the only flops outside the chains.
SRAM write and chip enables are held off while ``scan_en`` is 1, so the model
survives a scan shift. In functional operation ``scan_en`` must be held at 0.

7 Model load
============

The model is written through the APB window of *Rotala-GBDT scorer:
interface*, section 5, one tile at a time. After power-up the memories hold
unknown values, so every record of every tree must be written before the
first document. An unused tree needs zero leaves and records that lead only to
them. After ``rst_n`` alone the model is kept and needs no reload. The
procedure is as follows.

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

Every model access that ends with ``apb_pslverr`` has written nothing and left
``LOAD_ADDR`` unchanged, and must be repeated once ``drained`` is 1 and the
core is out of reset. Each access completes within 16 ``pclk`` cycles. A tile
takes about 1,600 accesses (1,024 node records, 256 leaf words of two writes
and 64 hot places), so a full load of eight tiles takes at most about 2 ms at
100 MHz, and the read-back as long again.

8 Sign-off status
=================

The design is not yet signed off. The README holds the current status and the
table of targets against measured results, and ``signoff/pending`` lists each
open item with its figure. Until sign-off, the hand-off views are built from
the best routed database.
