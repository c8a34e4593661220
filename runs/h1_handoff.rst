.. ==========================================================================
.. h1_handoff.rst  Hand-off constraint sets and the scorer's views
.. ==========================================================================

=======================================================
Run H1: hand-off constraint sets and the scorer's views
=======================================================

1 Run
=====

Run H1 is ``make handoff NUM_CORES=4`` in a fresh clone at commit 063b9bf,
with an empty ``build/``. It rebuilt both levels from the RTL to GDS, ran
the flat timing and clock checks, wrote the delivered constraint sets and
the scorer's views, checked them, and wrote ``build/handoff/`` (320 MB), in
4 minutes 22 seconds on four cores. The top's final DEF was byte for byte
that of run R2, and the tile's gave the same SPEF and TT view. Every figure
below equals the one from the signed-off build of run R2 (the layouts of
runs T8 and S5), which was checked the same way in place with ``make -k
handoff-checks``. At the top, the tiles are read by their timing views with
the SDC's 10% derate, as in sign-off. The run was made as follows.

.. code-block:: sh

   git clone REPOSITORY clone && cd clone
   taskset -c 5-8 make NUM_CORES=4 handoff
   cat build/handoff/checks/constraints.txt build/handoff/checks/views.txt \
       build/handoff/checks/lef_gbdt_tile.txt build/handoff/checks/lef_gbdt_scorer.txt

2 Constraint sets that stand alone
==================================

The committed constraints count each port budget from the mean clock
arrival through the sign-off command's helper. Each level, mode and corner
now gets a set written from the routed database in plain SDC, in which the
helper's reference register is named by ``-reference_pin``. A fresh session
reads the set on the delivered netlist and SPEF, with one corner loaded, and
its worst slacks and the setup and hold slack through every port are held to
those of the committed set to within 0.5 ps.

A set for each mode alone was tried first, written with all three corners
loaded, so that its reference register is the one nearest the mean at all
of them at once. The committed set picks a different register at each
corner (in the tile ``u_lane_a.s3_record[16]`` at SS,
``u_hot_tier.g_lane[0].g_tree[7].g_node[2].g_child.stored_pointer[5]`` at TT,
``u_lane_a.tree_level[24]`` at FF), and the budgets then differ by the
reconvergence credit between the two registers' clock paths. The tile's
functional ports moved by up to 12.5 ps at SS, and its worst shift setup
slack by 2.1 ps (5,644.956 against 5,647.068 ps). Each corner therefore
gets its own set, which names the register that the committed set picks
there.

The comparison is given below (``build/handoff/checks/constraints.txt``).
Slacks are in ps, and every port gap is 0.000 ps.

.. table::

   ===========  =====  ======  ==========  =========  ========
   Level        Mode   Corner  Setup WNS   Hold WNS   Result
   ===========  =====  ======  ==========  =========  ========
   gbdt_tile    func   SS          29.478     21.337  pass
   gbdt_tile    func   TT         188.540     18.794  pass
   gbdt_tile    func   FF         228.170     12.126  pass
   gbdt_tile    shift  SS       5,647.068     21.337  pass
   gbdt_tile    shift  TT       5,762.718     18.794  pass
   gbdt_tile    shift  FF       5,828.819     12.126  pass
   gbdt_scorer  func   SS          17.137     31.589  pass
   gbdt_scorer  func   TT         107.536     15.583  pass
   gbdt_scorer  func   FF         155.611      7.052  pass
   gbdt_scorer  shift  SS          97.903     31.589  pass
   gbdt_scorer  shift  TT         380.709     15.583  pass
   gbdt_scorer  shift  FF         536.545      7.052  pass
   ===========  =====  ======  ==========  =========  ========

Each delivered set begins with the reasons that the committed set gives for
its case analysis and exceptions, since the written commands keep no
comments. The tile's sets remain one set for all eight placements and both
orientations.

3 The scorer's views
====================

3.1 Abstract
------------

The abstract is written from the routed top with every occupied layer
blocked over the die. Its supply pins are the M9 straps. The M7 and M8
straps also end on the die edge, where the abstract writer made them pins,
and they are taken off the abstract so that the chip joins the supplies
only at the bump sites. The abstract is read with the kit's technology LEF
and held to the routed DEF, as listed below.

.. table::

   ===================  ==========================================
   Item                 Result
   ===================  ==========================================
   Outline              544.320 x 252.450 um, class BLOCK
   Signal pins          256, each with the layout's direction
   Supply pins          VDD and VSS, on M9 only
   Obstructions         M1 to M9
   Bump feed points     2,970 of ``signoff/gbdt_scorer.bumps.toml``,
                        each on a pin of its own rail
   ===================  ==========================================

The tile's abstract passes the same check, with its supply pins on M6.

3.2 Timing views
----------------

The views are written at SS, TT and FF, one corner a session, from the
functional SDC without its driving cells and with the case analysis of
``scan_en`` unset, on the delivered SPEF. They carry the ``clk`` arcs of
the fabric ports and of ``scan_in[8:0]``, ``scan_out[8:0]`` and ``rst_n``,
the ``pclk`` arcs of the APB ports, ``scan_in[9]`` and ``scan_out[9]``, and
the arcs of ``scan_en`` and ``presetn`` to both clocks.

Each view is timed in a harness that has the scorer's ports, and the routed
netlist with its SPEF is timed alongside. Both take the delivered budgets
with each reference arrival written as a number, because the reference pin
gives the netlist a reconvergence credit that no view can carry (19.9 ps on
the fabric outputs at SS, where the netlist gives 45.3 ps under the
delivered set and 25.4 ps under the numbers). The worst slack of each port
group must agree to within 9.43 ps (1% of the ``clk`` period).

The views' delay arcs carry no derate, while their check arcs carry those
of the session that wrote them: an SS view written without any derate had
the same clock-to-output tables and setup tables about 30 ps apart. The
harness therefore keeps the global 5% derate on the scorer. That left the
tiles' part of the ``scan_out[7:0]`` arcs without the tiles' own further
5%, and the view was optimistic there. The views are now written from
copies of the tile's views whose delay tables hold that further part (1.10
over 1.05 late, 0.90 over 0.95 early). Giving the whole scorer 10% instead
made the view pessimistic by up to 35.7 ps on the fabric outputs. The scan
output gap before and after the change is given below, in ps.

.. table::

   ======  =============  ==================  =================
   Mode    Corner         Before (commit      After (commit
                          6489a2d)            2e31c51)
   ======  =============  ==================  =================
   both    SS setup       +19.2, FAIL         -1.2, pass
   both    TT setup       +13.0, FAIL         -1.0, pass
   both    FF setup       +9.7, FAIL          -0.7, pass
   ======  =============  ==================  =================

The worst slack of each port group in functional mode is given below, in
ps, from the netlist and from the view (``build/handoff/checks/views.txt``).
A dash marks a group that no hold check reaches, because both resets have
no hold check.

.. table::

   ==============  =======  =======  =======  =======  =======  =======  =======  =======
   Group           SS setup          TT setup          TT hold           FF hold
   --------------  ----------------  ----------------  ----------------  ----------------
   \               netlist  view     netlist  view     netlist  view     netlist  view
   ==============  =======  =======  =======  =======  =======  =======  =======  =======
   fabric inputs      17.1     17.6    107.5    107.9     15.6     15.0      7.1      6.5
   fabric outputs     25.4     24.5    114.7    113.9     33.4     33.6     22.9     23.1
   APB inputs      5,319.8  5,319.8  5,371.0  5,371.3     21.1     20.7     12.9     12.4
   APB outputs     5,192.6  5,192.0  5,292.7  5,292.1     98.1     98.5     69.1     69.5
   scan inputs       167.0    164.6    287.1    281.0     20.8     20.4     10.7     10.2
   scan outputs      171.0    169.8    279.5    278.4     46.0     46.1     34.5     34.5
   resets            992.3    992.3    968.7    969.0       \-       \-       \-       \-
   ==============  =======  =======  =======  =======  =======  =======  =======  =======

The same for scan shift mode is given below. Hold is the same as in
functional mode.

.. table::

   ==============  =======  =======  =======  =======
   Group           SS setup          TT setup
   --------------  ----------------  ----------------
   \               netlist  view     netlist  view
   ==============  =======  =======  =======  =======
   fabric inputs   9,074.1  9,074.6  9,164.5  9,164.9
   fabric outputs  9,082.4  9,081.5  9,171.7  9,170.9
   APB inputs      5,319.8  5,319.8  5,371.0  5,371.3
   APB outputs     5,192.6  5,192.0  5,292.7  5,292.1
   scan inputs     5,601.0  5,598.6  5,721.1  5,715.0
   scan outputs    5,605.0  5,603.8  5,713.5  5,712.4
   resets            992.3    992.3    968.7    969.0
   ==============  =======  =======  =======  =======

The largest gap is 6.0 ps, on the scan inputs at TT, where the view is
pessimistic. Every group passes in both modes and at every corner.

4 Checks seen to fail
=====================

Each check was run once on a bad copy under ``build/handoff_bad/``, as
listed below.

.. table::

   =====================  ==========================================  ========================================
   Check                  Bad input                                   What the check printed
   =====================  ==========================================  ========================================
   constraints            the delivered tile set, functional, SS,     ``gbdt_tile.func.ss ... 10.000
                          with the setup budget of ``feat_beat[0]``   feat_beat[0] FAIL``
                          at 530 ps for 540
   views                  the scorer's SS view with both setup        ``func.ss fabric inputs setup 17.1
                          tables of ``s_axis_tdata[40]`` raised by    -12.4 -29.6 FAIL``
                          30 ps
   abstract               the scorer's abstract with the VDD pin on   ``supply pin VDD has shapes on M7``,
                          M7 for M9                                   every VDD bump point on no VDD pin,
                                                                      FAIL
   abstract               every M5 pin shape on an undefined M10      ``pin apb_prdata[13] has no shape``
                                                                      and more, FAIL
   comparison script      a view report cut short; a report that is   ``unparsed line``; ``missing report``;
                          missing; a slack of ``twelve``; no reset    ``unparsed line``; ``no port of group
                          port in either report; a port missing       'resets'``; ``port lists differ``, each
                          from the delivered report                   exit 1
   =====================  ==========================================  ========================================

The bad copies were made as follows, from the folder of the run.

.. code-block:: sh

   sed 's/^set_input_delay 540.0000 \(.*-max .*\[get_ports {feat_beat\[0\]}\]\)$/set_input_delay 530.0000 \1/' \
     build/handoff_work/sdc/gbdt_tile.func.ss.sdc > build/handoff_bad/gbdt_tile.func.ss.sdc
   awk '/^    pin\(/ {p = ($0 == "    pin(\"s_axis_tdata[40]\") {")}
        p && /timing_type : setup_rising;/ {t = 1} /^      }$/ {t = 0}
        t && /^ (values\(|")/ {s = ""; r = $0; while (match(r, /-?[0-9]+(\.[0-9]+)?/)) {
          s = s substr(r, 1, RSTART - 1) (substr(r, RSTART, RLENGTH) + 30); r = substr(r, RSTART + RLENGTH)} $0 = s r}
        {print}' build/gbdt_scorer/views/gbdt_scorer_ss.lib > build/handoff_bad/gbdt_scorer_ss.lib
   awk '/^  PIN VDD/ {p = 1} p && /LAYER M9/ {sub(/M9/, "M7")} /^  END VDD/ {p = 0} {print}' \
     build/gbdt_scorer/views/gbdt_scorer.lef > build/handoff_bad/gbdt_scorer.lef

Each copy was then timed or read by the command line of its make rule in
``flow/handoff.mk``, with the copy in place of the delivered file, and
compared by ``scripts/handoff_compare.py`` against the run's own report.

5 Delivered files
=================

``make handoff`` writes the files below into ``build/handoff/``, with a
SHA-256 sum of each in ``SHA256SUMS``. The committed SDCs are not
delivered.

.. table::

   ===============  ==========================================================
   Folder           Files
   ===============  ==========================================================
   ``gbdt_tile``    ``gbdt_tile.lef``, ``gbdt_tile_{ss,tt,ff}.lib``,
                    ``gbdt_tile.gds``, ``gbdt_tile.v``, ``gbdt_tile.spef``,
                    ``gbdt_tile.{func,shift}.{ss,tt,ff}.sdc``,
                    ``gbdt_tile.scan_chain.txt``
   ``gbdt_scorer``  ``gbdt_scorer.lef``, ``gbdt_scorer_{ss,tt,ff}.lib``,
                    ``gbdt_scorer.gds``, ``gbdt_scorer.v``, ``gbdt_scorer.def``,
                    ``gbdt_scorer.spef``,
                    ``gbdt_scorer.{func,shift}.{ss,tt,ff}.sdc``,
                    ``gbdt_scorer.scan_chain_{8,9}.txt``
   ``flat``         ``summary.txt``, ``ports.txt``, ``clock.txt``, and the
                    setup and hold paths of each flat session
                    (``{func,shift}_{ss,ff}_{setup,hold}.rpt``)
   ``checks``       ``constraints.txt``, ``views.txt``,
                    ``lef_gbdt_tile.txt``, ``lef_gbdt_scorer.txt``
   ===============  ==========================================================

6 Open and unchecked
====================

- In run H1 the shift sets still held ``scan_en`` at 1, so the scan inputs
  in shift were timed through ``scan_in`` alone. Run H2 (section 7) was made
  with ``scan_en`` free in shift.
- The abstract blocks M9 over the whole die, under the supply pins, as the
  tile's does. A chip flow that does not let pins override obstructions of
  their own layer would see the straps as blocked.
- An integrator must give the scorer the chip's global derate on its delay
  arcs, since the views carry none there apart from the tiles' further part.
- The views were compared at the ports only. No path inside the scorer is
  in a view, so none was compared.

7 Run H2
========

Run H2 is ``make -k NUM_CORES=4 handoff`` in place on the build of runs T9
and S6, after ``scan_en`` was left free in the shift sets and the tile's
views were written with its arcs (``s6_scan_enable.rst``). The layouts are
those of H1. Every delivered set again gave the committed set's slacks with
a gap of 0.000 ps in all 12 sessions, the tile's shift setup now being
5,635.149 ps at SS. Every port group of the scorer's views passed at every
corner in both modes, with ``scan_en`` in the scan inputs group. The largest
gap was again 6.0 ps, on the scan inputs' setup at TT (281.0 ps against the
netlist's 287.1). Both abstracts read with the kit's technology LEF, and the
2,970 bump points each lie on a pin of their rail.
