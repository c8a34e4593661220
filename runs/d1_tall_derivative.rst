.. ==========================================================================
.. d1_tall_derivative.rst  The tall derivative top, from plan to release
.. ==========================================================================

==========================================
Runs D1 to R18: the tall derivative top
==========================================

1 Scope
=======

Release 2.1 adds a derivative of the scorer top for a tall slot, about 1:2
in width to height, beside the router of the accelerator's second chip. The
derivative has the RTL and the synthesized netlist of release 2.0, places
the released tile as it was signed off, in four rows of two, and is the
only part laid out anew. Its plan is *Rotala-GBDT scorer: specification*,
section 4.5, and its review rows T1 to T12 are in *Rotala-GBDT scorer:
design review record*. It is closed at 833 ps, as the released top is, and
signed off at 943 ps by ``gbdt_scorer_tall`` under its locked limits and at
833 ps by ``gbdt_scorer_tall_1200``, whose limits are the locked ones with
exactly the changes that the released top's 1200 MHz file makes. Release
2.0's four configurations and layouts stay as they are.

One set of top scripts builds both tops. The floorplan takes its rows,
columns, band, south strip, unit regions and pin rules from an outline file
(``flow/gbdt_scorer/outline_wide.tcl`` and ``outline_tall.tcl``), chosen by
the variable ``OUTLINE``. After the change the released top was rebuilt from
the same netlist: its floorplan, placed and routed DEFs and its routed
netlist equal run R16's by SHA-256. The derivative's synthesized netlist
equals the released one by SHA-256 (``make check-netlist-tall``), since the
RTL, constraints and synthesis are the same.

2 Attempts
==========

2.1 D1: the plan as written
---------------------------

The floorplan met the plan's table exactly (die 248.400 x 518.670 um, tile
origins as planned, rows 5.130, 138.240, 271.350 and 404.460). The tap cells
cut the rows within about 2 um of a tile, which left 14,108 um2 of rows
against the 15,624 um2 of the plan. At the clock tree the top missed by
103 ps at SS at 833 ps on the scan inputs of the four tiles of pair 1, and
``pclk`` had 176 ps of slew at its pin and 188 ps at its root buffer against
the limit of 75 ps:

::

   clkbuf_0_pclk/A                        75.00  188.33 -113.33 (VIOLATED)
   pclk                                   75.00  176.09 -101.09 (VIOLATED)

The scan misses rest on the placement estimate, which takes 32 ohm/um for
every signal wire where the crossings of the tile rows can only be on M7 at
12.5 ohm/um, and were judged at global route in D2. The ``pclk`` slew was
real. The pin is on the south edge, the APB slave in the band, and no row
lies within 111 um of the pin, so ``pclk`` drove 250 um of wire with the
pin's modelled BUFx2 before its first buffer.

2.2 D2: a strip of rows in the south margin
-------------------------------------------

Thirteen rows in the south edge margin (y 0.27 to 3.78, 1.08 um from the
lowest tile row) now hold the port buffers of the south pins and the root of
the ``pclk`` tree. Nothing else in the plan changed. The layout routed with
no DRC violation after an overflow of 4 tracks on 3 gcell edges at the
first global route. At 833 ps the routed top alone missed setup by 2.4 ps,
and the ECO stage mended it by resizing two cells:

::

   scene       setup_wns  setup_tns   hold_wns   hold_tns   slew    cap fanout
   ss                8.2        0.0       24.0        0.0      0      0      0
   ff              134.2        0.0        7.5        0.0      0      0      0
   shift_ss        152.6        0.0       24.0        0.0      0      0      0
   shift_ff        483.9        0.0        1.7        0.0      0      0      0

Flat timing across both levels (run F8) met setup and hold at both grades in
both modes at all eight tiles, and the clock check passed. Every tile
interface but scan keeps more setup slack flat than in release 2.0 at
833 ps. The scan ports of pair 1 keep less, since their wire crosses three
tile rows:

.. table::

   ========================  ===============  ===============  ===============  ===============
   Tile interface            2.0 setup (ps)   D2 setup (ps)    2.0 hold (ps)    D2 hold (ps)
   ========================  ===============  ===============  ===============  ===============
   feature inputs            169.6            190.1            98.3             87.3
   load control inputs       157.6            176.7            86.6             84.3
   load data inputs          162.5            253.0            83.7             80.3
   load read-back outputs    149.7            158.7            61.4             60.2
   score outputs             97.4             235.5            75.4             61.5
   reset                     217.2            283.1            127.0            102.2
   scan inputs               115.3            13.5             53.1             69.2
   scan output               90.3             37.2             67.5             79.7
   ========================  ===============  ===============  ===============  ===============

The figures are the worst over the eight tiles at 833 ps, setup at SS and
hold at FF in ``func``. At 943 ps every setup figure is 110 ps larger, and
hold is the same.

Set against the tile alone under its own budgets, the derivative's
functional ports at 833 ps take at least 32.8 ps less outside the tile than
their budgets allow. The scan ports take more: ``scan_in`` of ``u_tile_7``
53.8 ps and ``scan_out`` of ``u_tile_6`` 16.6 ps more at 833 ps, and about
58 and 61 ps more at 943 ps, where the top's port keeps a larger share. The
released top read the same way takes more than the budget at ``score_valid``
(63.3 ps), ``load_write``, ``rst_n``, ``load_rdata`` and ``load_wdata`` at
833 ps, and at ``score_valid``, ``score_data`` and ``scan_out`` at 943 ps,
while flat timing passes. Flat slack at every tile port in every place is
therefore the test of the budgets, as in release 2.0, and the outside delay
is listed as a weakness for the derivative's scan ports. The scan ports carry
nothing in ``func`` (*Rotala-GBDT scorer: integration notes*, section 4).

The clock tree met the plan. Insertion was 469.1 ps at SS (488.3 in release
2.0), the tile offset 28.3 ps (35.9) and skew in a tile the tile's own 47.8
ps. The fabric inputs kept +24.9 ps of setup flat at 833 ps against release
2.0's +19.9 ps, and their hold is no worse than the top's worst flat hold of
+7.5 ps, a reduction path.

2.3 D3: one buffer a strip on the far scan chains (not kept)
------------------------------------------------------------

To bring the scan ports of pair 1 within their budgets, each scan net of
tiles 2, 3, 6 and 7 got one LVT BUFx12f in every strip of rows that it
crosses, under the tile's scan pin, and was kept from repair, which had
buffered each strip at both of its edges (seven buffers on ``scan_in[7]``,
224 ps from port to tile pin). Flat at 833 ps the scan inputs gained 40 ps
(+53.5) and the scan output 19.5 ps (+56.7). The new cells moved the
placement and the clock tree, though, and the fabric inputs' window moved
with them: setup at the tree fell from +7.1 to -29.3 ps top alone, and flat
hold at FF from ``s_axis_tlast`` into ``u_stream_input.ready_q`` missed by
1.3 ps. The routed top alone kept +5.7 ps of hold there, so the ECO stage,
which repairs only misses, left it. D2 was kept, and the scan ports' outside
delay stays a listed weakness.

2.4 D4: margins in the routed top's repair (not kept)
-----------------------------------------------------

Sign-off of D2 at 833 ps read the far scan input 5 ps thinner than the
routed stage and the scan enable's hold in shift 1.2 ps thinner:

::

   0.0030 scan_in[7] u_tile_7                                    (setup, func, SS)
   0.0197 s_axis_tdata[52] u_stream_input.port_data[52]$_DFF_P_
   0.0005 scan_en u_broadcast.spine_load_valid[1]$_DFF_P_        (hold, shift, FF)

The ECO stage on D2's routed database was given margins of 12 ps of setup
and 5 ps of hold for the derivative alone. It added 63 cells and resized 6,
and the top alone then kept +12.8 ps of setup and +7.5 ps of hold in every
mode. Flat at 833 ps, though, the fabric inputs fell from +24.9 to +11.4 ps
of setup and the far scan input from +13.5 to +11.7 ps, because hold repair
at the 5 ps margin in ``shift`` also padded fabric input paths, whose hold
in ``shift`` counts from the shift clock's mean arrival. D2 was kept, with
its sign-off margins listed as thin.

2.5 Sign-off of D2
------------------

At 833 ps ``gbdt_scorer_tall_1200`` passed 28 checks, with power, IR, DRC
and LVS among them. It failed only ``levels``, because this work build took
the tile's reports from run R16's folder, which judged another copy of the
tile's GDS, and ``record``, which has no row before the first recorded run.
Both pass in a clean clone (run R17). The tiles' power did not count there,
for the same reason. The run at 943 ps was killed by the kernel's
out-of-memory handler 36 minutes in, while both top runs, two tile runs of
R17 and a CI run shared the machine's 47 GB. A 16 GB swap file was added
to the machine before R17 reached its top runs, which the make target then
ran four at a time, and was removed after run R18.

3 Release runs
==============

3.1 R17: the record
-------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
8abec2e on 15 cores. It rebuilt the tile and both tops from the RTL. The
tile's and the released top's netlists and DEFs equal run R16's by
SHA-256, and their GDS equal R16's once the stream writer's time stamps are
cleared (tile 0c83c6f0, top 297e9fac). The derivative's DEF and routed
netlist equal D2's. The make target then ran the four top sign-offs at
once. They took the machine's 47 GB and its 16 GB of swap, and the kernel
stopped the released top's run at 943 ps 20 minutes in:

::

   Out of memory: Killed process 5235 (python3) total-vm:9496576kB, anon-rss:3883252kB
   make[1]: *** [flow/gbdt_scorer/scorer.mk:174: signoff-top] Killed

The other three ran to the end, and the stopped one was run again alone in
the same clone (``make signoff-top SIGNOFF_FLAGS=--record``, 54 minutes).
All six configurations gave SIGNOFF PASS, the tiles with 28 checks and the
tops with 29, and the record's rows of the derivative were committed as
ea3a7e0. ``make signoff`` now runs the four top sign-offs two at a time.

::

   SIGNOFF PASS gbdt_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gbdt_tile_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gbdt_scorer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS gbdt_scorer_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS gbdt_scorer_tall: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS gbdt_scorer_tall_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The derivative's figures are listed below beside the released top's from
the same run.

.. table::

   ==========================  ==================  ==================  ==================  ==================
   Figure                      Derivative, 943 ps  Derivative, 833 ps  Released, 943 ps    Released, 833 ps
   ==========================  ==================  ==================  ==================  ==================
   Die (um2)                   128,838             128,838             137,414             137,414
   Cells as placed             15,720              15,720              17,384              17,384
   Setup, top alone (ps)       +58.7               +3.0                +61.3               +22.3
   Hold, func, top alone (ps)  +7.3                +7.3                +6.2                +6.2
   Hold, shift, top alone      +0.5                +0.5                +6.2                +6.2
   Power (mW)                  321.9               341.2               322.3               341.7
   Own power (mW)              5.44                6.16                5.81                6.58
   Energy a document (nJ)      11.23               10.51               11.24               10.53
   IR drop, top (%)            0.90                0.95                1.01                1.07
   IR drop, with tile (%)      1.24                1.31                1.35                1.43
   Bench time (s)              22.9                24.1                21.5                25.4
   ==========================  ==================  ==================  ==================  ==================

The worst setup path of the derivative at 833 ps runs from ``scan_in[7]``
into ``u_tile_7``, the far scan input of section 2.2, and at 943 ps from
the fabric inputs (+19.7 ps at 833 ps). The worst hold in ``shift`` is
``scan_en`` into the spine stations' load registers at FF.

3.2 Hand-off and proofs of the release commit
---------------------------------------------

``make handoff`` ran from a clean clone of the release commit ea3a7e0, beside
run R18, and exited 0 in 11.8 minutes. It rebuilt the tile and both tops
and wrote the released set and the derivative's. The derivative's delivered
constraints read back within 0.000 ps in all 12 sessions, its timing views
were within 1.2 ps of its routed netlist in 168 comparisons (the released
top's within 4.1 ps), none of its 222 supply shapes lies under an
obstruction, and its 258 pins have the names, directions and uses of release
1.2's abstract. The released set passed its checks as in release 2.0, and
its 68 files equal run R16's by SHA-256 apart from the two GDS files, whose
stream writer's time stamps differ.

``make proof`` ran from a third clean clone of ea3a7e0 (run Q4) and exited 0
in 8.6 minutes, with all 47 tasks ending as expected, every must-fail task
included.

3.3 R18: the release bars
-------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of the
release commit ea3a7e0, with the four top sign-offs two at a time, and every
configuration gave SIGNOFF PASS with the record matching. Its netlists and
DEFs equal R17's by SHA-256, and the GDS digests with the time stamps
cleared are those of R17 (derivative 14a75c06). Every figure of the six
reports equals R17's but the bench time, which was 25.5 and 27.2 s for the
derivative's two runs and 22.4 to 24.7 s for the others, under the limit
of 40 s and, for the derivative, over the 25 s asked.

::

   SIGNOFF PASS gbdt_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gbdt_tile_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gbdt_scorer: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gbdt_scorer_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gbdt_scorer_tall: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gbdt_scorer_tall_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks of both tops at both grades passed in the same run:
flat timing and the clock check of each top, the tile interface table, the
derivative's netlist, broadcast, outline, SLVT, reset, scan, spare, IR and
decap checks, and the fault copies of the fabric and monitored benches.
``make signoff`` exited 0 in 136 minutes on 15 cores.

4 Open items
============

- The derivative's margins at 833 ps under sign-off are thin: +3.0 ps of
  setup from ``scan_in[7]`` into ``u_tile_7`` in ``func``, and +0.5 ps of
  hold from ``scan_en`` into the spine stations' load registers in
  ``shift`` at FF. D3 and D4 improved each, but moved the fabric window.
- The far tiles' scan ports take 17 to 61 ps more outside the tile than its
  budgets allow, measured against the tile alone, while flat timing passes
  at every tile port. The scan ports carry nothing in ``func``.
- The derivative's bench time was 27.2 s at 833 ps in R18, over the 25 s
  asked.
- ``make signoff`` runs the four top sign-offs two at a time, since four at
  once ran out of memory, and takes about two and a half hours on this
  machine.
- Carried from release 2.0: the tile's shift hold of +2.4 ps and skew of
  47.8 ps, survivor 27's proof on the unproved split-feature rule, tile
  survivor 13 and top survivor 98 proved in functional mode only, the
  ``queues`` run making double pushes only, and the fix-in-metal stages out
  of the tree.
