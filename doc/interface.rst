.. ==========================================================================
.. interface.rst  Ports, registers and transfer rules of the scorer
.. ==========================================================================

=================================
Rotala-GBDT scorer: interface
=================================

1 Scoring function
==================

The scorer evaluates an ensemble of ``8 x TREES`` binary trees of depth 6 on
each document and returns the sum of one int16 leaf per tree. ``TREES`` is the
number of trees in each tile (16).

A document is 256 features of 8 bits. Bin value 255 means a missing feature.
Every split holds a feature index, an 8-bit threshold and a missing-direction
flag, and chooses its child as follows:

.. code-block:: text

   x = feature[index]
   go_right = (x == 255) ? flag : (x >= threshold)

Levels 0 and 1 of each tree sit in the tile's hot tier. Levels 2 to 5 sit in the
node banks, and the 64 leaves of a tree sit in the leaf bank. A walk runs:

.. code-block:: text

   d0 = go_right(hot[t][0])
   d1 = go_right(hot[t][1 + d0])
   a  = hot[t][1 + d0].pointer + d1            level 2 node address
   repeat for levels 2, 3, 4:
       a = node[a].pointer + go_right(node[a])
   leaf = 2 * node[a].pointer + go_right(node[a])     level 5 record
   tile_score += sign_extend(leaf_value[leaf])

The sums ``pointer + go_right`` and ``2 * pointer + go_right`` are taken
modulo 1024.

The tile's partial score is the int32 sum over its ``TREES`` trees. The
scorer's result is the sum of the eight partial scores, modulo 2^32, as a
two's complement int32. A tree that the model leaves unused must carry zero
leaves.

2 Top-level ports
=================

The top level ``gbdt_scorer`` has the ports below. Every stream and APB output
is driven by a register, and no input reaches an output without passing a
register, apart from the asynchronous clear of ``s_axis_tready`` (section 7).

.. table::

   ===================  =====  =====  ======  ==========================================
   Port                 Dir    Width  Clock   Description
   ===================  =====  =====  ======  ==========================================
   ``clk``              in     1      \-      Core clock, 1.06 GHz
   ``rst_n``            in     1      async   Core reset, active low
   ``s_axis_tvalid``    in     1      clk     Feature stream valid
   ``s_axis_tready``    out    1      clk     Feature stream ready
   ``s_axis_tdata``     in     64     clk     Eight features, byte j of beat k is feature 8k+j
   ``s_axis_tuser``     in     16     clk     Document tag, read on beat 0
   ``s_axis_tlast``     in     1      clk     Last beat of a document
   ``m_axis_tvalid``    out    1      clk     Result valid
   ``m_axis_tready``    in     1      clk     Result ready
   ``m_axis_tdata``     out    64     clk     Result word (section 4)
   ``m_axis_tlast``     out    1      clk     Always 1, one beat a result
   ``pclk``             in     1      \-      APB clock, 100 MHz, asynchronous to ``clk``
   ``presetn``          in     1      async   APB reset, active low
   ``apb_psel``         in     1      pclk    APB select
   ``apb_penable``      in     1      pclk    APB access phase
   ``apb_pwrite``       in     1      pclk    APB write
   ``apb_paddr``        in     12     pclk    Byte address, bits 1:0 ignored
   ``apb_pwdata``       in     32     pclk    Write data
   ``apb_prdata``       out    32     pclk    Read data
   ``apb_pready``       out    1      pclk    Access complete
   ``apb_pslverr``      out    1      pclk    Access refused, valid with ``apb_pready``
   ``scan_en``          in     1      \-      Scan shift enable, 0 in functional mode
   ``scan_in``          in     10     \-      Scan chain inputs
   ``scan_out``         out    10     \-      Scan chain outputs
   ===================  =====  =====  ======  ==========================================

Scan chains 0 to 7 run through tiles ``u_tile_0`` to ``u_tile_7``, chain 8
through the top's ``clk`` registers and chain 9 through its ``pclk`` registers.
In the RTL the scan outputs are driven low and the chains are stitched in the
layout.

3 Feature stream
================

3.1 Documents and framing
-------------------------

A document is 32 beats on ``s_axis_``. Beat k carries features 8k to 8k+7, with
feature 8k+j in bits 8j+7:8j. The tag is taken from ``s_axis_tuser`` on beat 0
and ignored on later beats. ``s_axis_tlast`` ends the document.

A document whose ``tlast`` comes on beat 31 is well formed. The other cases are
completed as follows, and the result then carries the framing error flag:

.. table::

   ========================  ===================================================
   Case                      Handling
   ========================  ===================================================
   ``tlast`` on beat n < 31  beats n+1 to 31 are filled with 0xFF (all missing)
   no ``tlast`` on beat 31   beats 32 onwards are accepted and discarded up to
                             and including the beat with ``tlast``, and the
                             result may leave before ``tlast``
   ========================  ===================================================

Either way the document is scored, its result has bit 48 set and the
``FRAME_ERRORS`` counter counts it. The next document starts on the beat after
``tlast``, so one framing fault affects one result only.

3.2 Admission and ready
-----------------------

A document is admitted before its beat 0 is taken. It is admitted when
``CTRL.enable`` is set, the core is out of reset, the tile slot that it will
use is free in every tile and the result path has room for it. Once beat 0 of
a document has been taken, every beat of that document up to and including
the one with ``tlast`` is taken in the cycle in which it is offered. The
scorer may hold ``s_axis_tready`` low between documents for as long as
admission is closed, and while it fills a short document with missing beats.

Document n after reset goes to lane n mod 2 and slot (n div 2) mod 2 in every
tile. A slot is free once the scores of its previous document have left all
eight tiles and entered the reduction.

3.3 Broadcast latency
---------------------

A beat taken from ``s_axis_`` is loaded into the fabric input register and
reaches the feature stores of all tiles at the same edge, five edges after the
edge that loaded the fabric input register. The limit is six, equal at every
tile. The stations are the root, spine and column stations in the top and the
port register in the tile. The fabric input register is loaded at the edge
after the one that took the beat from ``s_axis_``, so the feature stores are
written six edges after a beat is taken.

3.4 Rate
--------

With a continuous feature stream and ``m_axis_tready`` high, the scorer takes
one document every 40 cycles or fewer on average, for models whose node
records are placed at random over the four banks, or by the model compiler.
Any other model placement scores correctly at a lower rate.

4 Result stream
===============

Each document gives one beat on ``m_axis_``, in the order in which the
documents arrived. ``m_axis_tlast`` is 1 on every beat. The result word is laid
out as below.

.. table::

   ========  ===========================================
   Bits      Field
   ========  ===========================================
   31:0      Score, two's complement int32
   47:32     Tag of the document
   48        Framing error (section 3.1)
   63:49     Zero
   ========  ===========================================

``m_axis_tvalid`` stays high with the word unchanged until it is taken. From
release 2.0 it is low for one cycle after each word is taken, so results
leave at one in two cycles at most, against one in 40 on the sustained
stream. Back pressure on ``m_axis_`` closes admission once the result path
is full, and never stalls a document that has been admitted.

5 APB registers
===============

5.1 Protocol
------------

The APB slave follows the APB3 protocol on ``pclk``. Every access except ``ID``
and ``REVISION`` is carried into the ``clk`` domain by a request and
acknowledge handshake and completes with wait states, within 16 ``pclk``
cycles from the start of its setup phase. An access to an address that is
not listed, a write to a read-only register and every access other than
``ID`` and ``REVISION`` while the core is in reset (section 7) end with
``apb_pslverr`` and change nothing. Refused reads return zero.

5.2 Register map
----------------

The registers are listed below with their values after a core reset. Bits
that a register does not name read zero.

.. table::

   ======  ================  ====  ==========  ======================================================
   Offset  Name              Type  Reset       Fields
   ======  ================  ====  ==========  ======================================================
   0x000   ``ID``            RO    0x47424454  Identification, read in ``pclk`` only
   0x004   ``CTRL``          RW    0           bit 0 ``enable``: admission open
   0x008   ``STATUS``        RO    0x3         bit 0 ``drained``, bit 1 ``empty`` (section 5.3)
   0x00C   ``FRAME_ERRORS``  RO    0           Documents with a framing error, wraps at 2^32, counted
                                               when the document's 32 beats are complete, before its
                                               result leaves
   0x010   ``DOC_COUNT``     RO    0           Results sent on ``m_axis_``, wraps at 2^32
   0x014   ``TREES``         RO    ``TREES``   Trees in each tile
   0x018   ``REVISION``      RO    0x00020000  Revision, read in ``pclk`` only (section 5.5)
   0x020   ``LOAD_ADDR``     RW    0           bits 9:0 ``address``, 13:12 ``space``, 18:16 ``tile``
   0x024   ``LOAD_DATA_HI``  RW    0           Bits 63:32 of model data
   0x028   ``LOAD_DATA``     RW    \-          Model access window (section 5.4)
   ======  ================  ====  ==========  ======================================================

Every register except ``ID`` and ``REVISION`` lives in the ``clk`` domain.
``CTRL``, ``LOAD_ADDR`` and ``LOAD_DATA_HI`` are cleared by either reset, and
``FRAME_ERRORS`` and ``DOC_COUNT`` by ``rst_n`` only.

5.3 Drained and empty status, and the model access rule
-------------------------------------------------------

``drained`` is 1 when ``enable`` is 0, no document is being received, every
tile slot is free and the reduction holds no score. Results waiting on
``m_axis_`` do not count. ``drained`` is a register in ``clk``: its value in
cycle *n* is formed from ``enable``, the input and the reduction as they were
in cycle *n* - 1, and it is 1 in core reset. A model access is an access to
``LOAD_DATA``. It is accepted or refused in ``clk``, with the value that
``drained`` has in the cycle in which the access arrives, and one that is
refused ends with ``apb_pslverr``. ``LOAD_ADDR`` and ``LOAD_DATA_HI`` are
accepted whether or not the scorer is drained. A document taken on
``s_axis_`` just before ``enable`` falls is admitted and scored, and model
accesses are refused until it has left the tiles.

``empty`` (from release 1.2) is 1 when ``drained`` is 1 and no result is
waiting on ``m_axis_``, neither the one offered nor one held behind it in
the output register slice. It is the one bit that says every admitted
document's result has left the scorer, which software reads before it stops
``clk`` or resets the core. Like ``drained`` it is computed in ``clk`` and
read with the values of the cycle in which the access arrives: a ``STATUS``
read that arrives in cycle *n* returns in bit 1 the AND of ``drained`` of
cycle *n* and the absence in cycle *n* of any result in the output register
slice, offered or held behind (in release 1.5 and before, the inverse of
``m_axis_tvalid``, which the slice of release 2.0 can hold low for a cycle
while a result waits behind it). The cycle in
which an access arrives is set by the request synchronizer and is not fixed
against ``pclk``. A result taken on ``m_axis_`` in
cycle *n* (``m_axis_tvalid`` and ``m_axis_tready`` both 1) no longer counts
from cycle *n* + 1 on, so a read arriving in cycle *n* + 1 sees ``empty`` 1 if
no other result waits and ``drained`` is 1. While a result is held on
``m_axis_`` with ``m_axis_tready`` low, ``STATUS`` reads 0x1 once the rest of
the scorer has drained. ``STATUS`` reads 0x3 after a core reset. An APB reset
alone clears ``enable`` and leaves documents and results in flight, so
``STATUS`` reads 0x3 after it once they have left. A write to ``STATUS`` ends
with ``apb_pslverr`` and changes nothing.

5.4 Model access window
-----------------------

``LOAD_ADDR`` selects a tile, a space and an address. A write to ``LOAD_DATA``
writes the 64-bit word ``{LOAD_DATA_HI, pwdata}`` to the model. A read of
``LOAD_DATA`` reads the model word, returns bits 31:0 and loads bits 63:32 into
``LOAD_DATA_HI``. After an accepted ``LOAD_DATA`` access ``LOAD_ADDR.address``
increments by one, wrapping within 10 bits. A refused access writes nothing and leaves
``LOAD_ADDR`` and ``LOAD_DATA_HI`` unchanged.

The spaces hold the following records. Address bits above a space's size are
ignored, and bits of a word that a record does not use are ignored on a write
and read as zero.

.. table::

   =====  ==========  =======  =============================================
   Space  Name        Address  Word
   =====  ==========  =======  =============================================
   0      node banks  9:0      node record at node address (bank = bits 1:0)
   1      leaf bank   7:0      leaves 4w to 4w+3, leaf 4w+i in bits 16i+15:16i
   2      hot tier    5:0      hot record, address = 4 x tree + node
   3      reserved    \-       access refused with ``apb_pslverr``
   =====  ==========  =======  =============================================

A node record and a hot record share one format.

.. table::

   =======  =============  ===============================================
   Bits     Field          Use
   =======  =============  ===============================================
   7:0      ``feature``    Feature index
   15:8     ``threshold``  Split threshold
   16       ``flag``       Direction of a missing value, 1 is right
   26:17    ``pointer``    Child-pair pointer, or leaf-pair index at level 5
   31:27    \-             Zero
   =======  =============  ===============================================

In the hot tier, node 0 of a tree is its level-0 root and nodes 1 and 2 are its
left and right level-1 records. The root's ``pointer`` is not stored and reads
as zero. Node 3, and trees ``TREES`` and above, are not stored: writes there
are ignored and reads return zero. Each lane holds its own copy of the hot
tier, and a write updates both.

5.5 Revision
------------

``REVISION`` gives the design's revision in three fields, listed below. It
read 0x00010100 in release 1.1 and 0x00010101 in release 1.2, the first fix
in metal alone of release 1.1, 0x00010300 in release 1.3, 0x00010400 in
release 1.4 and in release 1.5, which changes the verification alone, and
reads 0x00020000 in release 2.0, the 1200 MHz speed grade. Like ``ID``, it
is read-only, answered in ``pclk`` and readable while the core is in reset.
A write to it ends with ``apb_pslverr`` and changes nothing.

.. table::

   ======  =============  ===========  ===========  ===========  ===========  ===========  ===========  ==========================================
   Bits    Field          Release 1.1  Release 1.2  Release 1.3  Release 1.4  Release 1.5  Release 2.0  Changed by
   ======  =============  ===========  ===========  ===========  ===========  ===========  ===========  ==========================================
   31:24   \-             0            0            0            0            0            0            reads zero
   23:16   ``major``      1            1            1            1            1            2            new base layers, the release's major number
   15:8    ``minor``      1            1            3            4            4            0            new base layers, the release's minor number
   7:0     ``metal_fix``  0            1            0            0            0            0            a change in metal alone
   ======  =============  ===========  ===========  ===========  ===========  ===========  ===========  ==========================================

``major`` and ``minor`` give the number of the release that laid out the base
layers, and ``metal_fix`` counts the fixes in metal alone on it. Release
number 1.2 went to the first fix in metal of release 1.1, so ``minor`` steps
from 1 to 3 with the new base layers of release 1.3 (design review finding
G4). Release 1.5 changes neither the base layers nor the metal, so it reads
release 1.4's value. Release 2.0 lays out new base layers for a faster speed
grade of the same scorer and reads 2.0.0 (design review finding N11).

Each bit of bits 23:0 is driven by one cell of its own pair of tie-high and
tie-low cells, which are placed side by side. A metal fix moves a bit to the
other cell of its pair, so every field can change without new base layers.

6 Where requests meet
=====================

The outcome is fixed wherever two requests can meet on one resource, as listed
below, or the order is stated to be free.

.. table::

   ==============================================  ==============================================================
   Case                                            Outcome
   ==============================================  ==============================================================
   both lanes read one node bank in one cycle      one is granted, the other replays through its miss queue; order free, scores equal
   both lanes read the leaf bank in one cycle      as above, the losing level-5 step replays from its node read
   load port and a lane on one bank                the load port is granted; cannot occur under the drained rule
   feature store write and read in one cycle       both proceed; they never share a slot (section 3.2)
   model access and an admitted document           access refused with ``apb_pslverr``
   ``CTRL`` write and beat 0 in one ``clk`` cycle   beat 0 is admitted if ``enable`` was set in that cycle
   APB access and ``rst_n``                        refused with ``apb_pslverr``, or ended as section 7.1 gives for an access that the ``clk`` side had completed. A model write in flight may or may not have been written.
   APB access and ``presetn``                      abandoned without response; the ``clk`` side finishes or drops it
   ==============================================  ==============================================================

7 Resets
========

7.1 Core reset
--------------

``rst_n`` asserts asynchronously and releases through a two-flop synchronizer
in ``clk`` and one further plain register, which drives the core's synchronous
resets and, through four reset stations, the tiles. ``s_axis_tready`` falls in
the same instant as ``rst_n``, through the synchronizer's asynchronous clear.
``m_axis_tvalid`` falls at the second ``clk`` edge after ``rst_n`` falls, with
its data, so a result taken before then is whole. ``rst_n`` alone:

* drops every document and result in flight, which give no result beat,
  and the first beat taken after the reset starts a new document,
* clears ``CTRL``, ``LOAD_ADDR``, ``LOAD_DATA_HI``, ``FRAME_ERRORS`` and
  ``DOC_COUNT``,
* keeps the model whole: node banks, leaf bank and hot tier are not reset, so
  scoring resumes with the same model once ``enable`` is set again,
* refuses every APB access other than ``ID`` and ``REVISION`` until the core
  is out of reset,
  and ends an access in flight with ``apb_pslverr``.

A model write that is in flight when ``rst_n`` asserts ends with
``apb_pslverr`` and may or may not have been written. An access that the
``clk`` side had already completed when ``rst_n`` asserted gets ``apb_pready``
at the third ``pclk`` edge after ``rst_n`` falls at the latest. It ends
normally if the ``clk`` side completed it at least one ``pclk`` cycle before
``rst_n`` fell. Otherwise it can end with ``apb_pslverr`` although the ``clk``
side carried it out.

7.2 APB reset
-------------

``presetn`` asserts asynchronously and releases through a two-flop
synchronizer in ``pclk``, and reaches the ``clk`` side of the APB logic
through a synchronizer in ``clk``. ``presetn`` alone:

* returns ``apb_pready`` and ``apb_pslverr`` to 0 from the second ``pclk``
  edge after ``presetn`` falls, and abandons an access in flight,
* clears ``CTRL``, ``LOAD_ADDR`` and ``LOAD_DATA_HI``, so admission closes
  and ``s_axis_tready`` is low between documents from the second ``clk`` edge
  after ``presetn`` falls,
* lets every admitted document finish and leave on ``m_axis_``.

7.3 Minimum length and first access
-----------------------------------

Each reset must be held low for at least 40 ns with both clocks running. The
``clk`` side needs 8 edges (2 synchronizer, 1 resample, 4 stations, 1 tile
register), about 8 ns. The ``pclk`` side must see the core's reset to end an
APB access, which takes 3 edges, and one more period covers the phase of the
two clocks, so 40 ns.

After ``rst_n`` rises, ``s_axis_tready`` stays low until ``enable`` is set.
The core leaves reset at the third ``clk`` rising edge after ``rst_n`` rises.
An APB access other than ``ID`` and ``REVISION`` is refused with
``apb_pslverr`` and no effect
when that edge comes after the ``pclk`` edge that ends the access's setup
phase (the edge at which ``apb_penable`` rises), and proceeds normally when it
comes before. An access that starts 4 ``pclk`` cycles or more after ``rst_n``
rises therefore always completes normally.

The APB slave leaves reset at the third ``pclk`` rising edge after ``presetn``
rises. For an ``ID`` or ``REVISION`` read whose setup phase starts in the
``pclk`` cycle in which ``presetn`` rises, ``apb_pready`` rises at the fourth
``pclk`` edge after ``presetn`` rises, so the access completes at the fifth.
An access to any other register waits for the handshake as well, and no
access gets ``apb_pready`` earlier. The first access after ``presetn`` rises
completes normally.

8 Tile ports
============

``gbdt_tile`` has the ports below. Inputs are registered at the tile edge and
outputs leave from registers. All signals are on ``clk``.

.. table::

   ================  ===  =====  =================================================
   Port              Dir  Width  Description
   ================  ===  =====  =================================================
   ``clk``           in   1      Core clock
   ``rst_n``         in   1      Synchronous reset, active low, from the top
   ``feat_valid``    in   1      Feature beat valid
   ``feat_lane``     in   1      Lane, 0 is A
   ``feat_slot``     in   1      Document slot within the lane
   ``feat_beat``     in   5      Beat number
   ``feat_data``     in   64     Eight features
   ``load_valid``    in   1      Model access, one for each tile
   ``load_write``    in   1      1 for a write
   ``load_space``    in   2      Space (section 5.4)
   ``load_addr``     in   10     Address in the space
   ``load_wdata``    in   64     Write data
   ``load_rvalid``   out  1      Read data valid, one cycle
   ``load_rdata``    out  64     Read data
   ``score_valid``   out  1      Partial score valid, one cycle
   ``score_data``    out  32     Partial score, int32
   ``scan_en``       in   1      Scan shift enable
   ``scan_in``       in   1      Scan chain input
   ``scan_out``      out  1      Scan chain output
   ================  ===  =====  =================================================

The top sends the 32 beats of a document in order, one a cycle or with gaps.
The tile starts to walk a document after its beat 31 is written. Both lanes
take their documents in slot order 0, 1, 0, 1 from reset, and the tile returns
one ``score_valid`` pulse for each document, in the order lane A slot 0, lane
B slot 0, lane A slot 1, lane B slot 1, and so on. A slot is released when its
score leaves, and the top writes a slot only after its release.

A model access is one ``load_valid`` cycle. The top starts one at most every
16 cycles, and only while the tile's lanes are idle. A write is complete 8
cycles after ``load_valid``. A read returns one ``load_rvalid`` pulse within 12
cycles, with the word laid out as in section 5.4.

The tile's ``rst_n`` is held low for at least 4 cycles. It clears every valid
bit, queue and accumulator and the document order. It does not clear the hot
tier, the split-feature cache or the memories.
