.. ==========================================================================
.. s1_spine.rst  Spine height from global route overflow
.. ==========================================================================

===================================
Run S1: a 24 um spine for the top
===================================

The top was placed with the views of tile run T1 at the planned 20 um spine.
At the west end of the spine, beside the first spine station, about 870
nets cross a vertical cut, against about 850 usable horizontal tracks in a
20 um spine. A trial global route overflowed there.

The spine was raised to 24 um, which the outline's 2.2:1 aspect ratio allows
(532 x 246 um, 2.16:1). Merging the four columns' read-back buses before they
cross the spine would give back some of that room, and is left as an RTL
change for later.

.. table::

   ================================  ==========  ==========
   Figure                            20 um       24 um
   ================================  ==========  ==========
   Global route overflow (trial)     606         84
   Setup slack at SS, placed (ps)    \-          +67.5
   Hold slack at FF, placed (ps)     \-          -5.35
   ================================  ==========  ==========

The worst setup path is the reduction adder (``pair_sum`` to ``quad_sum``,
+71.6 ps). The longest station hop is from column 3's return station to the
score collection, 489 um with 141 ps of slack, and the longest broadcast hop,
root to spine station 1, is 373 um with 247 ps.
