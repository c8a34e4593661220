.. ==========================================================================
.. t1_first_synthesis.rst  First tile synthesis and the choice of TREES
.. ==========================================================================

=========================================
Run T1: first tile synthesis and TREES
=========================================

The first synthesis of the whole tile at ``TREES`` = 16, with 288 clock gates
(one for each split-feature cache byte and hot-tier record), gave 17,159
cells, 4,991 of them registers. Placement at 112 x 106 um added 250 port
buffers and the scan swap, and ended at 18,730 cells with a worst setup slack
of +5.95 ps at SS and 52.4% utilization.

The specification plans 23,000 cells in a tile and accepts ``TREES`` from 12
to 16. Fewer trees only remove cells, so 16, the largest value, is the one
nearest 23,000, and it stays. The shortfall came mostly from the gated
register banks, whose flops needed no enable multiplexers (run T2 changes
that).

The worst path ran from a hot-tier decision register into the lane's
level-2 address, where synthesis built the 10-bit pointer increment as a
seven-stage AND2 carry chain:

.. code-block:: text

   u_hot_tier.g_lane[1].g_tree[12].decision[0] -> u_lane_b.tree_address[128]   +6 ps

.. table::

   ===========================  ========
   Figure                       T1
   ===========================  ========
   Cells after synthesis        17,159
   Registers                    4,991
   Cells after placement        18,730
   Setup slack at SS (ps)       +5.95
   Hold slack at FF (ps)        +3.09
   Utilization                  52.4%
   ===========================  ========
