.. ==========================================================================
.. f4_speed_grade.rst  The 1200 MHz speed grade, from path table to release
.. ==========================================================================

========================================
Runs F4 to R16: the 1200 MHz speed grade
========================================

1 Scope
=======

Release 2.0 is a faster speed grade of the same scorer. One layout of each
level is closed at 833 ps (1200 MHz) at SS 0.63 V 100 C, with hold at FF,
and is signed off twice: at the specification's 943 ps (1060 MHz) under the
configurations ``gbdt_tile`` and ``gbdt_scorer``, with their limits as
locked, and at 833 ps under ``gbdt_tile_1200`` and ``gbdt_scorer_1200``. The
1200 MHz limits are the locked ones with the core clock at 833 ps, the
fabric budgets at 542 ps (65%), the crossings' bound at 833 ps and the power
goals scaled by 1200/1060 to 45.3 and 373.6 mW. The constraints take the
period and the port budgets from the environment variable ``SPEED_GRADE``
(1060 or 1200), which each sign-off mode sets and the flow sets to 1200.

2 Path table at 833 ps before any change (run F4)
=================================================

2.1 Method
----------

The routed layouts of release 1.5 (run R14) were timed at 833 ps with the
sign-off constraints at ``SPEED_GRADE`` 1200, at SS and FF, each level alone
and flat (``make path-table`` and ``make flat-timing`` with the builds of
run R14). The tile's port budgets at 1200 MHz start at 333 ps, 40% of the
period, as they did at 1060 MHz before the first flat run. The sign-off
command's own slack check at 833 ps on the same layouts gives the figures
below.

.. table::

   ======================  ===========  ============  ==========================================
   Level                   Setup (ps)   Endpoints     Worst path
                                        that miss
   ======================  ===========  ============  ==========================================
   tile                    -64.3        1,458         ``u_feature_input.port_beat[4]`` to a cache
                                                      byte (``stored[12]``)
   top                     -54.8        135           ``u_apb_bridge.doc_count_q[1]`` to
                                                      ``doc_count_q[29]``
   top, tile view          -78.4        8             minimum period of the tile's view
   ======================  ===========  ============  ==========================================

Hold is met at both levels (+8.0 ps in the tile and +4.1 ps at the top, at
FF). The flat run at 833 ps misses setup by 78.2 ps in every tile (about
1,620 endpoints a tile, -50.5 ns in all) and by 58.6 ps in the top (157
endpoints). Hold is met flat by 20.8 ps.

The project's own timing of the path table extracts with the flow's rules
and reads up to 14 ps worse than the sign-off command on the same paths, so
its order of paths differs from the sign-off report's near the top.

2.2 The 20 worst setup paths of each level
------------------------------------------

The table below was written by ``scripts/path_table.py`` from the reports of
``flow/path_table.tcl`` (levels alone) and ``flow/flat_timing.tcl`` (flat).
Depth counts the logic cells after the launching register or port. Wire is
the share of the data path's delay spent on wires. The threshold voltages
count every cell of the data path, the launching register included.

.. code-block:: text

   level  #    slack depth   delay  wire  vt             class        start -> end
   tile   1    -78.2    20   841.4    1%  L18 R3         synthesis    u_lane_a.tree_state[19] -> u_lane_a.s1_address[9]
   tile   2    -77.5    20   840.3    1%  L18 R3         synthesis    u_lane_a.tree_state[19] -> u_lane_a.s1_address[5]
   tile   3    -76.5    20   843.1    1%  L18 R3         synthesis    u_lane_a.tree_state[19] -> u_lane_a.s1_address[8]
   tile   4    -75.5    20   842.2    1%  L18 R3         synthesis    u_lane_a.tree_state[19] -> u_lane_a.s1_address[0]
   ...

The whole table is listed in section 2.4.

2.3 Classes of fix
------------------

Every path in the table is deep logic (14 to 23 cells) with 1 to 3% of its
delay in wires, in LVT with a few RVT cells, so neither placement nor the
floorplan can recover 60 to 80 ps. The netlists of release 1.5 were built by
synthesis for 943 ps, which sizes each operator and each tree of logic for
the clock that it is given. Each path falls in one of two classes:

* synthesis: logic inside a register stage that synthesis built for 943 ps,
  the walk lanes' issue step, the cache fill, the lanes' accumulators and
  the top's counters and adders,
* RTL: the top's fabric inputs, where ``s_axis_tvalid``, ``s_axis_tlast``
  and ``m_axis_tready`` pass logic and the delay cells that hold needs
  before their registers, in a window that shrinks from 302 to 263 ps.

The class of each path was checked by run T21 (section 3), which rebuilt
release 1.5's RTL at 833 ps without other change.

2.4 Whole table
---------------

The table of run F4, as ``scripts/path_table.py`` wrote it, follows.

.. code-block:: text

   level  #    slack depth   delay  wire  vt             class        start -> end
   tile   1    -78.2    20   841.4    1%  L18 R3         synthesis    u_lane_a.tree_state[19] -> u_lane_a.s1_address[9]
   tile   2    -77.5    20   840.3    1%  L18 R3         synthesis    u_lane_a.tree_state[19] -> u_lane_a.s1_address[5]
   tile   3    -76.5    20   843.1    1%  L18 R3         synthesis    u_lane_a.tree_state[19] -> u_lane_a.s1_address[8]
   tile   4    -75.5    20   842.2    1%  L18 R3         synthesis    u_lane_a.tree_state[19] -> u_lane_a.s1_address[0]
   tile   5    -74.6    18   800.4    2%  L16 R3         synthesis    u_feature_input.port_beat[4] -> u_feature_cache.g_lane[0].g_slot[1].g_group[1].stored[9]
   tile   6    -74.6    18   800.6    2%  L16 R3         synthesis    u_feature_input.port_beat[4] -> u_feature_cache.g_lane[0].g_slot[0].g_group[1].stored[9]
   tile   7    -73.1    18   812.3    2%  L16 R3         synthesis    u_feature_input.port_beat[4] -> u_feature_cache.g_lane[0].g_slot[0].g_group[1].stored[12]
   tile   8    -72.5    18   811.8    2%  L16 R3         synthesis    u_feature_input.port_beat[4] -> u_feature_cache.g_lane[0].g_slot[1].g_group[1].stored[12]
   tile   9    -68.8    16   821.1    3%  L14 R3         synthesis    u_feature_input.port_beat[4] -> u_feature_cache.g_lane[1].g_slot[0].g_group[2].stored[19]
   tile  10    -68.1    16   806.0    2%  L15 R2         synthesis    u_feature_input.port_beat[4] -> u_feature_cache.g_lane[0].g_slot[1].g_group[3].stored[6]
   tile  11    -67.8    19   846.2    2%  L18 R2         synthesis    u_lane_a.tree_state[19] -> u_lane_a.s1_address[2]
   tile  12    -67.8    20   841.7    1%  L15 R6         synthesis    u_lane_a.tree_state[19] -> u_lane_a.s1_level[1]
   tile  13    -67.7    20   834.5    1%  L19 R2         synthesis    u_lane_a.tree_state[19] -> u_lane_a.s1_address[3]
   tile  14    -67.4    20   834.1    1%  L19 R2         synthesis    u_lane_a.tree_state[19] -> u_lane_a.s1_address[6]
   tile  15    -67.0    18   791.9    2%  L16 R3         synthesis    u_feature_input.port_beat[4] -> u_feature_cache.g_lane[0].g_slot[0].g_group[1].stored[95]
   tile  16    -66.8    18   791.2    2%  L16 R3         synthesis    u_feature_input.port_beat[4] -> u_feature_cache.g_lane[0].g_slot[0].g_group[1].stored[22]
   tile  17    -66.5    16   821.6    3%  L14 R3         synthesis    u_feature_input.port_beat[4] -> u_feature_cache.g_lane[1].g_slot[1].g_group[2].stored[19]
   tile  18    -66.3    19   844.9    2%  L18 R2         synthesis    u_lane_a.tree_state[19] -> u_lane_a.s1_address[7]
   tile  19    -66.2    18   828.9    3%  L16 R3         synthesis    u_feature_input.port_beat[4] -> u_feature_cache.g_lane[1].g_slot[1].g_group[0].stored[21]
   tile  20    -65.9    18   791.1    2%  L16 R3         synthesis    u_feature_input.port_beat[4] -> u_feature_cache.g_lane[0].g_slot[1].g_group[1].stored[95]
   top    1    -58.6    21   789.1    2%  L22            synthesis    u_apb_bridge.doc_count_q[1] -> u_apb_bridge.doc_count_q[29]
   top    2    -55.1    23   785.8    1%  L24            synthesis    u_apb_bridge.doc_count_q[1] -> u_apb_bridge.doc_count_q[31]
   top    3    -50.7    23   825.2    1%  L23 R1         synthesis    u_reduction.quad_sum[32] -> u_reduction.total[31]
   top    4    -47.2    22   789.5    2%  L23            synthesis    u_apb_bridge.frame_errors_q[0] -> u_apb_bridge.frame_errors_q[31]
   top    5    -38.1     6   207.1    1%  L4 R2          RTL          s_axis_tvalid -> u_stream_input.in_doc_q
   top    6    -35.4    19   787.4    2%  L18 R2         synthesis    u_score_collect.g_tile[3].u_fifo.read_pointer[0] -> u_reduction.pair_sum[63]
   top    7    -33.4    18   779.2    1%  L18 R1         synthesis    u_reduction.pair_sum[106] -> u_reduction.quad_sum[62]
   top    8    -30.6    19   782.9    3%  L17 R3         synthesis    u_score_collect.g_tile[0].u_fifo.read_pointer[1] -> u_reduction.pair_sum[31]
   top    9    -30.1    20   787.4    1%  L20 R1         synthesis    u_reduction.pair_sum[41] -> u_reduction.quad_sum[31]
   top   10    -30.1     6   185.1    1%  L5 R1          RTL          s_axis_tvalid -> u_stream_input.ready_q
   top   11    -28.2     5   182.2    1%  L2 R3          RTL          s_axis_tlast -> u_stream_input.count_q[4]
   top   12    -28.1     5   182.2    1%  L2 R3          RTL          s_axis_tlast -> u_stream_input.count_q[3]
   top   13    -27.9     5   181.9    1%  L2 R3          RTL          s_axis_tlast -> u_stream_input.count_q[2]
   top   14    -27.9     5   181.8    1%  L2 R3          RTL          s_axis_tlast -> u_stream_input.count_q[0]
   top   15    -27.6     7   192.4    2%  L5 R2          RTL          m_axis_tready -> u_stream_output.out_data[42]
   top   16    -27.6     5   181.4    1%  L2 R3          RTL          s_axis_tlast -> u_stream_input.count_q[1]
   top   17    -27.4    22   793.6    2%  L23            synthesis    u_apb_bridge.doc_count_q[1] -> u_apb_bridge.doc_count_q[30]
   top   18    -27.2    23   814.0    1%  L23 R1         synthesis    u_reduction.quad_sum[32] -> u_reduction.total[30]
   top   19    -25.6    18   769.8    2%  L17 R2         synthesis    u_score_collect.g_tile[3].u_fifo.read_pointer[0] -> u_reduction.pair_sum[62]
   top   20    -25.5     7   190.5    2%  L5 R2          RTL          m_axis_tready -> u_stream_output.out_data[45]
   flat   1    -78.2    20   841.4    1%  L18 R3         synthesis    u_tile_6/u_lane_a.tree_state[19] -> u_tile_6/u_lane_a.s1_address[9]
   flat   2    -78.2    20   841.4    1%  L18 R3         synthesis    u_tile_2/u_lane_a.tree_state[19] -> u_tile_2/u_lane_a.s1_address[9]
   flat   3    -78.2    20   841.4    1%  L18 R3         synthesis    u_tile_4/u_lane_a.tree_state[19] -> u_tile_4/u_lane_a.s1_address[9]
   flat   4    -78.2    20   841.4    1%  L18 R3         synthesis    u_tile_0/u_lane_a.tree_state[19] -> u_tile_0/u_lane_a.s1_address[9]
   flat   5    -78.2    20   841.4    1%  L18 R3         synthesis    u_tile_5/u_lane_a.tree_state[19] -> u_tile_5/u_lane_a.s1_address[9]
   flat   6    -78.2    20   841.4    1%  L18 R3         synthesis    u_tile_1/u_lane_a.tree_state[19] -> u_tile_1/u_lane_a.s1_address[9]
   flat   7    -78.2    20   841.4    1%  L18 R3         synthesis    u_tile_3/u_lane_a.tree_state[19] -> u_tile_3/u_lane_a.s1_address[9]
   flat   8    -78.2    20   841.4    1%  L18 R3         synthesis    u_tile_7/u_lane_a.tree_state[19] -> u_tile_7/u_lane_a.s1_address[9]
   flat   9    -77.5    20   840.3    1%  L18 R3         synthesis    u_tile_6/u_lane_a.tree_state[19] -> u_tile_6/u_lane_a.s1_address[5]
   flat  10    -77.5    20   840.3    1%  L18 R3         synthesis    u_tile_2/u_lane_a.tree_state[19] -> u_tile_2/u_lane_a.s1_address[5]
   flat  11    -77.5    20   840.3    1%  L18 R3         synthesis    u_tile_4/u_lane_a.tree_state[19] -> u_tile_4/u_lane_a.s1_address[5]
   flat  12    -77.5    20   840.3    1%  L18 R3         synthesis    u_tile_5/u_lane_a.tree_state[19] -> u_tile_5/u_lane_a.s1_address[5]
   flat  13    -77.5    20   840.3    1%  L18 R3         synthesis    u_tile_1/u_lane_a.tree_state[19] -> u_tile_1/u_lane_a.s1_address[5]
   flat  14    -77.5    20   840.3    1%  L18 R3         synthesis    u_tile_0/u_lane_a.tree_state[19] -> u_tile_0/u_lane_a.s1_address[5]
   flat  15    -77.5    20   840.3    1%  L18 R3         synthesis    u_tile_7/u_lane_a.tree_state[19] -> u_tile_7/u_lane_a.s1_address[5]
   flat  16    -77.5    20   840.3    1%  L18 R3         synthesis    u_tile_3/u_lane_a.tree_state[19] -> u_tile_3/u_lane_a.s1_address[5]
   flat  17    -76.5    20   843.1    1%  L18 R3         synthesis    u_tile_6/u_lane_a.tree_state[19] -> u_tile_6/u_lane_a.s1_address[8]
   flat  18    -76.5    20   843.1    1%  L18 R3         synthesis    u_tile_2/u_lane_a.tree_state[19] -> u_tile_2/u_lane_a.s1_address[8]
   flat  19    -76.5    20   843.1    1%  L18 R3         synthesis    u_tile_4/u_lane_a.tree_state[19] -> u_tile_4/u_lane_a.s1_address[8]
   flat  20    -76.5    20   843.1    1%  L18 R3         synthesis    u_tile_0/u_lane_a.tree_state[19] -> u_tile_0/u_lane_a.s1_address[8]

The same table of run T21 (section 3) follows.

.. code-block:: text

   level  #    slack depth   delay  wire  vt             class        start -> end
   tile   1     30.2    15   717.4    2%  L10 R6         synthesis    u_hot_tier.g_lane[0].g_tree[6].g_node[2].g_feature.stored_feature[4] -> u_feature_cache.g_lane[0].g_slot[1].g_group[2].stored[18]
   tile   2     30.4    15   713.9    2%  L13 R3         synthesis    u_hot_tier.g_lane[0].g_tree[6].g_node[2].g_feature.stored_feature[4] -> u_feature_cache.g_lane[0].g_slot[1].g_group[0].stored[6]
   tile   3     31.1    15   717.1    2%  L10 R6         synthesis    u_hot_tier.g_lane[0].g_tree[6].g_node[2].g_feature.stored_feature[4] -> u_feature_cache.g_lane[0].g_slot[0].g_group[2].stored[18]
   tile   4     31.1    17   725.8    1%  L12 R6         synthesis    u_lane_b.tree_state[40] -> u_lane_b.tree_state[28]
   tile   5     31.3    15   713.9    2%  L13 R3         synthesis    u_hot_tier.g_lane[0].g_tree[6].g_node[2].g_feature.stored_feature[4] -> u_feature_cache.g_lane[0].g_slot[0].g_group[0].stored[6]
   tile   6     31.7    14   714.4    2%  L10 R5         synthesis    u_hot_tier.g_lane[0].g_tree[12].g_node[1].g_feature.stored_feature[4] -> u_feature_cache.g_lane[0].g_slot[1].g_group[2].stored[22]
   tile   7     32.3    17   711.1    2%  L13 R5         synthesis    u_hot_tier.g_lane[0].g_tree[3].g_node[0].g_feature.stored_feature[6] -> u_feature_cache.g_lane[0].g_slot[1].g_group[0].stored[9]
   tile   8     32.4    14   714.5    2%  L10 R5         synthesis    u_hot_tier.g_lane[0].g_tree[12].g_node[1].g_feature.stored_feature[4] -> u_feature_cache.g_lane[0].g_slot[0].g_group[2].stored[22]
   tile   9     32.5    14   715.7    2%  L10 R5         synthesis    u_hot_tier.g_lane[0].g_tree[12].g_node[1].g_feature.stored_feature[4] -> u_feature_cache.g_lane[1].g_slot[0].g_group[2].stored[22]
   tile  10     32.5    17   710.6    2%  L13 R5         synthesis    u_hot_tier.g_lane[0].g_tree[3].g_node[0].g_feature.stored_feature[6] -> u_feature_cache.g_lane[0].g_slot[0].g_group[0].stored[9]
   tile  11     32.7    17   714.5    1%  L13 R5         synthesis    u_lane_b.s5_threshold[7] -> u_lane_b.accumulator[56]
   tile  12     32.8    14   712.2    2%  L11 R4         synthesis    u_hot_tier.g_lane[0].g_tree[6].g_node[2].g_feature.stored_feature[4] -> u_feature_cache.g_lane[1].g_slot[0].g_group[1].stored[79]
   tile  13     32.8    14   712.5    3%  L12 R3         synthesis    u_hot_tier.g_lane[0].g_tree[6].g_node[2].g_feature.stored_feature[4] -> u_feature_cache.g_lane[0].g_slot[1].g_group[1].stored[85]
   tile  14     32.9    14   711.3    3%  L12 R3         synthesis    u_hot_tier.g_lane[0].g_tree[6].g_node[2].g_feature.stored_feature[4] -> u_feature_cache.g_lane[1].g_slot[0].g_group[1].stored[85]
   tile  15     33.0    17   712.6    1%  L13 R5         synthesis    u_lane_b.s5_threshold[7] -> u_lane_b.accumulator[24]
   tile  16     33.0    16   740.6    1%  L12 R5         synthesis    u_lane_b.tree_state[25] -> u_lane_b.s1_address[8]
   tile  17     33.1    18   710.1    2%  L15 R4         synthesis    u_hot_tier.g_lane[0].g_tree[3].g_node[0].g_feature.stored_feature[6] -> u_feature_cache.g_lane[0].g_slot[0].g_group[0].stored[66]
   tile  18     33.2    17   711.2    2%  L14 R4         synthesis    u_hot_tier.g_lane[0].g_tree[3].g_node[0].g_feature.stored_feature[6] -> u_feature_cache.g_lane[1].g_slot[0].g_group[1].stored[57]
   tile  19     33.3    14   713.0    3%  L12 R3         synthesis    u_hot_tier.g_lane[0].g_tree[6].g_node[2].g_feature.stored_feature[4] -> u_feature_cache.g_lane[0].g_slot[1].g_group[2].stored[19]
   tile  20     33.4    18   721.9    2%  L13 R6         synthesis    u_hot_tier.g_lane[0].g_tree[4].g_node[1].g_feature.stored_feature[6] -> u_feature_cache.g_lane[1].g_slot[0].g_group[3].stored[11]
   top    1    -27.1     6   180.1    2%  L5 R1          RTL          s_axis_tvalid -> u_stream_input.ready_q
   top    2    -24.5     5   191.8    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[34]
   top    3    -23.2     5   166.3    3%  L4 R1          RTL          m_axis_tready -> u_stream_output.skid_valid
   top    4    -23.0     5   190.0    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[2]
   top    5    -22.2     5   189.1    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[3]
   top    6    -21.9     5   188.7    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[29]
   top    7    -21.8     5   188.6    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[11]
   top    8    -21.5     5   188.3    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[24]
   top    9    -21.4     5   188.7    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[1]
   top   10    -21.2     5   188.5    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[6]
   top   11    -21.1     5   188.3    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[31]
   top   12    -21.1     5   188.5    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[0]
   top   13    -21.1     5   188.4    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[4]
   top   14    -21.0     5   188.2    1%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[7]
   top   15    -21.0     5   188.4    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[9]
   top   16    -21.0     5   188.4    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[5]
   top   17    -18.5     5   182.5    2%  L4 R1          RTL          m_axis_tready -> u_stream_output.out_data[15]
   top   18    -18.4     5   172.4    2%  L4 R1          RTL          s_axis_tlast -> u_stream_input.count_q[3]
   top   19    -17.5     5   160.0    3%  L4 R1          RTL          s_axis_tvalid -> u_stream_input.count_q[4]
   top   20    -17.2     6   171.4    2%  L5 R1          RTL          s_axis_tlast -> u_stream_input.in_doc_q
   flat   1    -27.1     6   180.1    2%  L5 R1          RTL          s_axis_tvalid -> u_stream_input.ready_q
   flat   2    -24.5     5   191.8    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[34]
   flat   3    -23.2     5   166.3    3%  L4 R1          RTL          m_axis_tready -> u_stream_output.skid_valid
   flat   4    -23.0     5   190.0    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[2]
   flat   5    -22.2     5   189.1    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[3]
   flat   6    -21.9     5   188.7    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[29]
   flat   7    -21.8     5   188.6    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[11]
   flat   8    -21.5     5   188.3    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[24]
   flat   9    -21.4     5   188.7    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[1]
   flat  10    -21.2     5   188.5    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[6]
   flat  11    -21.1     5   188.3    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[31]
   flat  12    -21.1     5   188.5    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[0]
   flat  13    -21.1     5   188.4    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[4]
   flat  14    -21.0     5   188.2    1%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[7]
   flat  15    -21.0     5   188.4    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[9]
   flat  16    -21.0     5   188.4    2%  L3 R2          RTL          m_axis_tready -> u_stream_output.out_data[5]
   flat  17    -18.5     5   182.5    2%  L4 R1          RTL          m_axis_tready -> u_stream_output.out_data[15]
   flat  18    -18.4     5   172.4    2%  L4 R1          RTL          s_axis_tlast -> u_stream_input.count_q[3]
   flat  19    -17.5     5   160.0    3%  L4 R1          RTL          s_axis_tvalid -> u_stream_input.count_q[4]
   flat  20    -17.2     6   171.4    2%  L5 R1          RTL          s_axis_tlast -> u_stream_input.in_doc_q

3 Release 1.5's RTL at 833 ps (runs T21, S18 and F5)
====================================================

Release 1.5's RTL was synthesized and laid out with the flow at
``SPEED_GRADE`` 1200, with LVT and RVT cells only, as an experiment that
tells the synthesis class from the rest. The tile's synthesis met 833 ps by
its estimate with 21,457 cells, against 21,545 at 943 ps, in the same area.

.. table::

   =============================  ===========  ===========  ===========
   Figure (ps)                    F4           T21, S18     Change
   =============================  ===========  ===========  ===========
   tile setup, flat, SS           -78.2        +26.9        +105.1
   top setup, flat, SS            -58.6        -27.1        +31.5
   hold, flat, FF                 +20.8        +1.9
   tile skew (limit 50)           47.5         42.5
   tile offset (limit 60)                      46.2
   insertion at SS (limit 700)                 576.5
   =============================  ===========  ===========  ===========

Every tile path and every top path but the fabric ports now meets 833 ps.
The top's 58 failing endpoints are all fabric inputs (``s_axis_tvalid`` and
``s_axis_tlast`` to the stream input's ready and count registers, and
``m_axis_tready`` to the result register slice), at -17 to -27 ps, as the
RTL class predicts. The cold-tier step from a node bank to the lanes keeps
+219 ps at 833 ps, since the bank's read data is registered before the
bank mux since release 1.0, and is not among the 20 worst paths.

4 Plan
======

4.1 RTL
-------

The RTL changes only at the top's fabric port. The tile's RTL does not
change, because synthesis at 833 ps closes every tile path in the table.

* Stream input. ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tdata`` and
  ``s_axis_tuser`` load the port register alone, with no logic in front of
  it. ``ready_q`` and the document state that decides it (``in_doc_q``,
  ``fill_q``, ``count_q``) are computed from the port register, one cycle
  later than today. Up to two beats can then arrive after the decision to
  stop (the beat in the port register and the beat taken in the cycle in
  which ``s_axis_tready`` is still high), so a skid buffer of two entries
  behind the port register holds them, and the framing reads the skid
  buffer before the port register. ``s_axis_tready`` stays ``ready_q`` and
  the reset release, as today. A beat that finds the skid buffer empty
  reaches the fabric input register in the same cycle as today, so the
  broadcast latency stays five edges at every tile.
* Stream output. ``m_axis_tready`` must act in the cycle in which it is
  seen, so it cannot be registered. It reaches only the valid flags
  (``out_valid``, ``skid_valid``, ``result_taken``), one gate each:
  ``out_data`` loads only while ``out_valid`` is clear, so a result waits
  one cycle after the one before it was taken. Results leave at one in two
  cycles at most, against one in 40 on the sustained stream.
* ``REVISION`` reads 2.0.0 (0x00020000), and ``params.hex`` carries the new
  word.

4.2 Layout
----------

* Both levels are synthesized and laid out at 833 ps from the 2.0 RTL. The
  floorplans, outlines, pins, spares, decap and the SRAM clock gates' rules
  are release 1.5's.
* Cells stay LVT and RVT. SLVT is used only if an attempt leaves paths of
  the table failing, only on those, and at most 25% of the cells.
* The fabric window then holds one wire and one register at each input.
  Hold repair adds delay cells there, stepped down after routing as today.
* Skew in the tile was 42.5 ps in T21, between a hot-tier register and
  lane B's tree level, not in the cache's gated branches. The clock tree
  is not changed unless an attempt shows skew above 45 ps.
* The tile's port budgets at 1200 MHz start at 333 ps and are revised once
  from the first flat run of the 2.0 layouts at 833 ps, by the rule of
  release 1.0 (outside delay seen plus 40 ps, rounded up to 10 ps).

4.3 Verification
----------------

* The locked testbench runs on the new RTL at both levels, and its
  sustained rate, worst bank placement, scan shift and reset runs are
  measured again. Broadcast latency is measured on both netlists.
* New bench runs, in a new file, drive the fabric input against the skid
  buffer: a stop at every beat of a document, ``tlast`` early and late with
  a beat right behind it, and ``s_axis_tvalid`` low in the cycle after
  ``s_axis_tready`` falls.
* The proofs whose harnesses read the stream input (``slot_stream`` and
  ``slot_admission``) are brought to the new RTL. Every task of ``make
  proof`` runs.
* Mutants are drawn anew with unchanged settings.

4.4 Attempts and bars
---------------------

Each attempt is judged at global route and in the routed ECO stage. If
1200 MHz is missed after three attempts, the 1200 MHz configurations keep
pending rows with the shortest period met. The 943 ps grade must pass
sign-off on every layout that is released, power at 943 ps included (40.0
mW a tile, 330 mW at the top).

4.5 Review
----------

The path table and this plan were read by a reviewer who had no part in
them, before the RTL changed. The eleven findings are rows N1 to N11 of the
design review record (*Rotala-GBDT scorer: design review record*). Three
changed the plan:

* The stream input keeps no skid buffer (N1 to N3). Decided a cycle late,
  ready takes beat 0 of the next document after a ``tlast`` while its slot
  is busy, and the interface forbids stalling that document's beat 1, so no
  skid of two entries can serve. ``s_axis_tvalid`` and ``s_axis_tlast``
  stay the only late selects of ready's next state, whose other inputs are
  register terms, and the document state moves behind the port register.
* ``STATUS.empty`` reads the whole output slice (N4), since a result can
  wait in the skid entry while ``m_axis_tvalid`` is low, and the slice's
  flags follow the equations of N5. ``m_axis_tready`` gets a plain port
  register for the taken count (N6).
* The tile's port budgets at 1200 MHz are checked against the tile alone
  before the revision is taken (N7).

5 RTL of release 2.0
====================

5.1 Changes
-----------

Only the top's fabric port and ``REVISION`` change. The tile's RTL is
release 1.5's.

* Stream input. The document state behind the ready decision (``in_doc_q``,
  ``fill_q``, ``count_q``, and a new ``fill_done_q``) is kept one beat
  behind, loaded from the port register, and brought up to date with the
  beat that the port register holds. The values of the cycle itself (``in_doc``,
  ``fill``, ``count``) feed ``at_end``, ``window`` and ``idle``, so ready's
  next state is a mux of two register terms, ``at_end & window`` and
  ``in_doc | window``, selected by ``s_axis_tvalid`` and ``s_axis_tlast``.
  The ports behave cycle for cycle as in release 1.5.
* Stream output. ``out_data`` loads only while ``out_valid`` is clear, from
  the skid entry first. ``out_valid`` alone reads ``m_axis_tready``, whose
  port register and a copy of ``out_valid`` give the taken count a cycle
  later, as the register of release 1.5 did. ``m_axis_tvalid`` is low for
  one cycle after each word is taken.
* ``STATUS.empty`` reads a result held anywhere in the output slice.
* ``REVISION`` reads 0x00020000, and ``params.hex`` carries the new word
  (``tests/gen_cases.py``); no other case file changes.

5.2 Testbench, mutants and coverage (runs B12 and C5)
-----------------------------------------------------

The locked testbench passes all nine runs on the new RTL at both levels,
with 36.99 cycles a document on the sustained workload, as in release 1.5
(run B12). A new bench of the fabric ports, ``tb/gbdt_fabric_tb.sv``, was
written from the interface by a writer who had not read the RTL, and runs
as ``make check-fabric`` in ``make ci`` and ``make checks`` (run C5). Its
six runs stall the source at every beat and as ready falls, send 128
documents back to back, send every short length and a spread of long ones
with the next beat 0 at once, and drive ``m_axis_tready`` high, toggling,
in pulses and stalled, checking every result once and in order and the
AXI4-Stream rules at both ports. They pass on release 1.5's RTL and on
release 2.0's in two and four states (20 s), and ``make
check-fabric-faults``, in ``make signoff``, runs them on eight copies of
the top with one port fault each, every one of which fails.

The mutant draws on the new RTL, with unchanged settings, left the tile's
survivors of release 1.5 (13, 25, 27 and 31, the tile's draw being
unchanged) and at the top survivor 0, proved in release 1.5, and survivor
98, which sets ``second_index == COUNT_W'(index)`` to 1 in the miss
queue's second push, beside release 1.5's survivor 99 on the same line.

6 Layout attempts
=================

Each attempt rebuilt the level from the first stage whose inputs changed
and was judged in the routed ECO stage and in flat timing at 833 ps. The
figures below are setup at SS and hold at FF in func, in ps, the top alone
from its ECO stage's report and flat from ``make flat-timing``, with the
skew in a tile from ``make check-clock``.

.. table::

   =====  ==========================================  ===========  ===========  ===========  ======
   Run    Change                                      Top alone    Flat setup   Flat hold    Skew
                                                      setup, hold
   =====  ==========================================  ===========  ===========  ===========  ======
   S18    release 1.5's RTL synthesized at 833 ps     -30.2, +1.9  -27.1        +1.9         42.5
   S19    2.0 RTL (section 5.1)                       -12.5, -5.9  -24.3        +2.4         \-
   S20    LVT port buffers and hold cells             +1.7, -5.0   -2.7         +0.7         \-
   S21    LVT fabric registers, hold repair without   +11.4, +6.3  +22.7        +1.4         42.5
          RVT buffers, finer delay cell step-down
   T22,   tile port budgets revised (section 7)       +1.4, +5.2   +4.5         +0.1         52.2
   S22
   T23    register clock gates moved up the tree      -0.2, +5.3   +5.0         +2.5         63.0
          (not kept)
   T24,   tile tree held to 35 ps of skew             +0.3, -2.6   +0.6         +1.0         47.8
   S23
   S24    ECO repairs hold only where missed, pads    +0.9, +0.2   \-           \-           47.8
          a register left short
   S25    LVT clock tree at the top                   +12.0, +7.6  +19.9        +6.4         47.8
   =====  ==========================================  ===========  ===========  ===========  ======

6.1 The fabric window
---------------------

In S19 the fabric inputs kept only wires, delay cells and a register or two
gates, yet missed by 24 ps. The paths show why. The input delay counts from
the late arrival of the reference register, 563.8 ps at SS, and the
register behind the port captures at its early arrival, 487.6 ps, so the
5% derates on some 520 ps of clock insertion take 76 ps of the 263 ps at
SS. At FF the same derates ask for 42 ps of data delay before hold is met,
which delay cells give at about twice the cost at SS. The timer credits no
common clock path between a port's reference register and the register
behind the port, and moving the port registers' clock arrival either way
trades setup against hold at the delay cells' rate, so the window can only
be widened by faster cells on the path and by a shorter clock tree.

* LVT port buffers and LVT delay cells for hold (S20): an LVT delay cell
  costs 1.77 ps at SS for each ps at FF, an RVT one 1.95 ps. Flat setup
  went from -24.3 to -2.7 ps.
* LVT cells for the 83 registers that a fabric input reaches (S21), whose
  setup time at SS is about 10 ps shorter at the same hold time, and hold
  repair without RVT buffers. Flat setup went to +22.7 ps.
* After the budget revision the top's window shrank again to +0.6 ps setup
  and +1.0 ps hold flat (T24, S23), and the sign-off command's slack check
  on that layout found ``m_axis_tready`` to ``u_stream_output.ready_q``
  0.7 ps short of hold at FF, which hold repair had left (RSZ-0064). The
  ECO stage now repairs hold only where it is missed, so that a margin does
  not take setup from the other fabric inputs, pads a register that repair
  leaves short with one LVT delay cell, and steps the delay cells down again
  after routing (S24).
* The top's clock tree is built of LVT buffers (S25), which cut the
  insertion delay of the top's registers from 580 to 486 ps and so the
  derates' share of the window. Flat timing went to +19.9 ps setup and +6.4
  ps hold.

6.2 Skew in the tile
--------------------

After the budget revision the tile's registers spread over 52.2 ps flat at
SS (T22), against the 50 ps allowed. The miss queue's gated entries arrived
about 50 ps after lane B's stage registers: in flat timing their branch
passed a leaf buffer of 61 ps and the gate and its buffer. Moving the
register clock gates up the tree by the placement estimate (T23) overshot
and spread the registers over 63 ps, so it was not kept. The tree builder
spends skew on timing unless a bound is given; held to 35 ps (T24), it
reports 26 ps of its own, and the flat spread is 47.8 ps. The cache's gated
branches were not among the latest or earliest registers in any attempt.

7 Tile port budgets at 1200 MHz (runs F6 and F7)
================================================

The budgets at 1200 MHz started at 333 ps, 40% of the period, as those at
1060 MHz did before run F1. They were revised once, from the first flat
run of layouts laid out with the 2.0 RTL at 833 ps (run F6, tile T21 and
top S21), by release 1.0's rule: each interface takes the worst outside
delay of its ports in any placement plus 40 ps, rounded up to 10 ps. Taken
whole, the load inputs' budget of 440 ps would have left ``load_valid`` 25.3
ps short with the tile alone, and the load outputs' 510 ps ``load_rdata[3]``
3.4 ps in hand (design review finding N7). The load ports are therefore
budgeted apart as control and data, whose paths inside the tile differ by
up to 160 ps. The revision script now fails where a budget would break the
tile alone, and was seen to fail on the undivided load inputs.

The revision is listed below with the worst flat setup and hold of each
interface before it (F6) and after the tile and top were rebuilt with it
(F7, on T24 and S25). Each port's figures are in
``runs/budget_revision_ports_1200.txt``, written by
``scripts/budget_revision.py``.

.. table::

   ===================  ======  ========  ======  =================  ===============
   Interface            Before  Outside   After   Flat setup (ps)    Flat hold (ps)
                        (ps)    seen      (ps)    F6 / F7            F6 / F7
   ===================  ======  ========  ======  =================  ===============
   feature inputs       333     427       470     159.9 / 169.6      75.1 / 98.3
   load control inputs  333     310       350     154.7 / 157.6      95.8 / 86.6
   load data inputs     333     392       440     194.5 / 162.5      81.6 / 83.7
   reset                333     308       350     295.2 / 217.2      91.6 / 127.0
   scan input           333     510       550     75.5 / 115.3       57.7 / 53.1
   load valid output    333     465       510     115.1 / 149.7      68.4 / 68.2
   load data outputs    333     197       240     336.3 / 293.8      59.9 / 61.4
   score outputs        333     354       400     152.8 / 97.4       66.5 / 75.4
   scan output          333     465       510     93.9 / 90.3        85.8 / 67.5
   ===================  ======  ========  ======  =================  ===============

The 1060 MHz budgets stay those of run F1.

8 Release runs (R15 and R16)
============================

8.1 Run R15
-----------

Run R15 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 0fcff55 on 15 cores. It exited 0 in 91.9 minutes, and wrote the
figures of all four configurations to ``runs/signoff.csv``, which commit
7a7f94d carries. The two grades of a level ran side by side, so the top's
DRC, the longest check, took 56 minutes in each. Its netlists and DEFs are
those of the attempts T24 and S25 by SHA-256, so the attempts' flat and
path figures are R15's.

.. code-block:: text

   SIGNOFF PASS gbdt_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gbdt_tile_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gbdt_scorer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS gbdt_scorer_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   broadcast latency pass: 5 edges from the fabric input register to the feature stores, equal at all 8 tiles, limit 6
   SLVT share pass: gbdt_tile 0.00%, gbdt_scorer 0.00%, limit 25% at each level
   VDD           0.340%        1.010%    1.349%    2.5%  pass      (1060 MHz)
   VDD           0.364%        1.069%    1.433%    2.5%  pass      (1200 MHz)
   flat timing PASS                                               (each grade)
   flat clock PASS                                                (each grade)

Every project check passed: the broadcast latency, outline, SLVT share,
reset and scan simulations, spare groups and revision pairs, the IR sums of
both grades, decap, the SRAM clock check, the monitored runs and the fabric
bench, with the fault copies of both benches failing as they must.

8.2 Figures beside release 1.5
------------------------------

The figures of release 2.0 (run R15) are listed below beside release 1.5's
(runs R13 and R14). Setup is at SS and hold at FF, in func, from the
sign-off command unless flat.

.. table::

   ==============================  ==================  ==================  ==================
   Figure                          Release 1.5         2.0 at 943 ps       2.0 at 833 ps
   ==============================  ==================  ==================  ==================
   tile cells, synthesis / placed  21,538 / 25,779     21,274 / 25,413     same layout
   top cells, synthesis / placed   9,785 / 14,573      9,802 / 17,384      same layout
   cells in all as placed          220,805             220,688             same layout
   SLVT share, tile / top          0% / 0%             0% / 0%             same layout
   tile setup / hold               +45.7 / +8.0 ps     +61.0 / +2.4 ps     +38.3 / +2.4 ps
   top setup / hold                +4.4 / +4.1 ps      +61.3 / +6.2 ps     +22.3 / +6.2 ps
   flat setup / hold               +0.9 / +4.4 ps      +58.9 / +6.4 ps     +19.9 / +6.4 ps
   tile power                      39.48 mW            39.56 mW            41.89 mW
   top power                       321.0 mW            322.3 mW            341.7 mW
   top's own power                 5.13 mW             5.81 mW             6.58 mW
   energy a document, top          11.20 nJ            11.24 nJ            10.53 nJ
   skew in a tile (limit 50)       47.5 ps             47.8 ps             same tree
   tile offset (limit 60)          18.1 ps             35.9 ps             same tree
   insertion at SS (limit 700)     590 ps              488 ps              same tree
   fabric inputs, flat setup       +0.9 ps             +58.9 ps            +19.9 ps
   bench time, tile / top          26.8 / 24.4 s       23.0 / 23.2 s       23.7 / 22.9 s
   mutants, top                    29/30, 19/20        29/30, 19/20        same RTL
   mutants, tile                   26/30, 20/20        26/30, 20/20        same RTL
   coverage, top lines / branches  99.5% / 97.5%       99.5% / 97.6%       same RTL
   coverage, tile                  98.9% / 96.0%       98.9% / 96.0%       same RTL
   ==============================  ==================  ==================  ==================

The top holds 2,811 more cells than in release 1.5. Synthesis adds 17 of
them, and the layout's repair stages the rest, 842 of which are hold
buffers (2,303 against 1,461). The tile's hold of +2.4 ps is the shift path from ``scan_en`` into
the leaf bank and node bank 1 at FF; in func it keeps +9.6 ps. The shortest
period signed off is 833 ps. By their slack at 833 ps, the tile's own paths
would reach about 795 ps and the flat design about 813 ps, where the
fabric window, 35% of the period less 28 ps, and the top's own paths
would have to be met again.

The worst setup paths of the final layouts at each grade, written by
``make path-table`` with ``SPEED_GRADE`` 1200 and 1060, are listed below,
five of each level.

.. code-block:: text

   1200 MHz, 833 ps
   level  #    slack depth   delay  wire  vt             start -> end
   tile   1     30.1    19   730.6    2%  L18 R2        u_lane_a.s5_value[3] -> u_lane_a.accumulator[31]
   tile   2     30.3    19   731.3    2%  L18 R2        u_lane_a.s5_value[3] -> u_lane_a.accumulator[63]
   tile   3     30.8    12   727.8    2%  L7 R6         u_load_port.port_address[0] -> u_load_port.read_hot[1]
   tile   4     31.2    20   709.4    2%  L21           u_lane_b.s5_threshold[5] -> u_lane_b.accumulator[23]
   tile   5     31.8    14   740.8    3%  L13 R2        u_lane_a.tree_state[20] -> u_lane_a.s1_address[4]
   top    1     19.9     4   155.2    2%  L4            m_axis_tready -> u_stream_output.out_valid
   top    2     33.8     4   141.4    1%  L4            s_axis_tdata[57] -> u_stream_input.port_data[57]
   top    3     33.8     3   138.7    1%  L3            s_axis_tvalid -> u_stream_input.port_valid
   top    4     34.6     4   139.5    0%  L4            s_axis_tdata[15] -> u_stream_input.port_data[15]
   top    5     34.6     4   139.1    0%  L4            s_axis_tdata[35] -> u_stream_input.port_data[35]
   flat   1     19.9     4   155.2    2%  L4            m_axis_tready -> u_stream_output.out_valid
   flat   2     23.4    19   738.7    2%  L19 R1        u_tile_1/u_lane_a.s5_value[3] -> u_tile_1/u_lane_a.accumulator[54]
   flat   3     23.4    19   738.7    2%  L19 R1        u_tile_0/u_lane_a.s5_value[3] -> u_tile_0/u_lane_a.accumulator[54]
   flat   4     23.9    19   737.4    2%  L19 R1        u_tile_1/u_lane_a.s5_value[3] -> u_tile_1/u_lane_a.accumulator[22]
   flat   5     23.9    19   737.4    2%  L19 R1        u_tile_0/u_lane_a.s5_value[3] -> u_tile_0/u_lane_a.accumulator[22]

   1060 MHz, 943 ps
   level  #    slack depth   delay  wire  vt             start -> end
   tile   1     57.0     5   299.0    1%  L3 R2         load_valid -> u_load_port.port_data[45]
   tile   2     73.1     5   265.1    3%  L3 R2         load_valid -> u_load_port.port_data[17]
   tile   3     74.3     5   263.8    3%  L3 R2         load_valid -> u_load_port.port_data[24]
   tile   4     75.8     5   262.5    3%  L3 R2         load_valid -> u_load_port.port_data[19]
   tile   5     76.0     5   262.1    3%  L2 R3         load_valid -> u_load_port.port_data[0]
   top    1     58.9     4   155.2    2%  L4            m_axis_tready -> u_stream_output.out_valid
   top    2     72.8     4   141.4    1%  L4            s_axis_tdata[57] -> u_stream_input.port_data[57]
   top    3     72.8     3   138.7    1%  L3            s_axis_tvalid -> u_stream_input.port_valid
   top    4     73.6     4   139.5    0%  L4            s_axis_tdata[15] -> u_stream_input.port_data[15]
   top    5     73.6     4   139.1    0%  L4            s_axis_tdata[35] -> u_stream_input.port_data[35]
   flat   1     58.9     4   155.2    2%  L4            m_axis_tready -> u_stream_output.out_valid
   flat   2     72.8     4   141.4    1%  L4            s_axis_tdata[57] -> u_stream_input.port_data[57]
   flat   3     72.8     3   138.7    1%  L3            s_axis_tvalid -> u_stream_input.port_valid
   flat   4     73.6     4   139.5    0%  L4            s_axis_tdata[15] -> u_stream_input.port_data[15]
   flat   5     73.6     4   139.1    0%  L4            s_axis_tdata[35] -> u_stream_input.port_data[35]

8.3 Run R16
-----------

Run R16 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of
the release commit 7a7f94d, which adds R15's record to 0fcff55's design and
flow. It exited 0 in 94.7 minutes, with SIGNOFF PASS in all four
configurations under the release bars (tile 29 checks, top 30, the record
matching) and every project check passing as in R15. Its netlists and DEFs
equal R15's by SHA-256, and its GDS too once the stream writer's time
stamps are cleared (``scripts/gds_digest.py``: tile 0c83c6f0, top
297e9fac). ``make handoff`` on R16's build exited 0, as on R15's (5.0
minutes): the delivered constraints time within 0.000 ps of the committed
ones in all 24 sessions, 12 at each grade, the scorer's views within 4.1 ps
of its netlist, no supply pin lies under an obstruction, and both
abstracts keep release 1.2's pins and sizes. ``make proof`` from another
clean clone of 7a7f94d exited 0 in 21.0 minutes beside R16, with all 47
tasks as expected (8 minutes alone, run Q3).

.. code-block:: text

   SIGNOFF PASS gbdt_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gbdt_tile_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gbdt_scorer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gbdt_scorer_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   proof: all proofs ended as expected

CI (``.ci/run`` with an empty ``HOME``) passed on commit 1912b5a in 15.7
minutes and on the release commit in 26.0 minutes beside R16 and the proof
run. Both include the early checks of the 1200 MHz configurations.

9 Open and weak
===============

Nothing stands in ``signoff/pending``. The weaknesses below are listed.

* The tile's shift hold from ``scan_en`` into the leaf bank and node bank 1
  keeps +2.4 ps at FF (+8.0 ps in release 1.5). It is met, but thin.
* Skew in a tile is 47.8 ps against 50, with the tree builder bounded to 35
  ps of its own. Moving the register clock gates up the tree by placement
  estimates (T23) made it worse and was not kept.
* The fabric inputs keep +19.9 ps of setup flat at 833 ps, all of it won
  by faster cells and a shorter tree. The derates on the whole clock
  insertion, with the port registers' skew, still take 69 ps of the 263 ps
  window at SS (465.9 ps late at the reference register against 396.8 ps
  early at ``port_data[57]``), since the timer credits no common path to a
  port's reference register.
* The project's own path timing reads up to 14 ps worse than the sign-off
  command on the same tile paths, so its tables order paths a little
  differently near the top.
* The 1200 MHz configurations include no locked limits file, so the
  sign-off command notes that their limits are their own; they are copies
  of the locked ones with the changes of section 1 alone.
* Carried, not moved by this job: tile survivor 27's proof rests on the
  rule that the split features stay stable during a document; tile survivor
  13 and top survivor 98 are proved for functional operation only; the
  ``queues`` run makes double pushes only; the fix-in-metal stages stay out
  of the tree. Bench time is now under the 25 s asked in every measurement
  of R15 (23.0 and 23.7 s at the tile, 23.2 and 22.9 s at the top).
