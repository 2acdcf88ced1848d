..
   ==========================================================================
   hold_correlation.rst  Hold after global route against extraction
   ==========================================================================

=========================================================
Run record: hold at global route against extracted timing
=========================================================

The route stage repairs hold with a 10 ps margin on parasitics estimated
from the global routes, and release 1.0 still read +2.8 ps at FF once
``5_route.odb`` was extracted, so the ECO stage added 2,227 hold buffers
(``runs/eco_hold.rst``). This record measures where that margin went, on
the databases of release 1.0 only, which were read and never written.
``scripts/hold_correlation.tcl`` ran each view and mode in its own ORFS
session, and ``scripts/hold_correlation.py`` compared the tables.

1. What was run
===============

The extracted view is ``5_route.odb`` with the platform's OpenRCX rules,
read at the slow and fast corners as the ECO stage reads it. The estimated
view is ``5_1_grt.odb`` routed again by ``global_route`` with the flow's
layer adjustments, then ``estimate_parasitics -global_routing``.
``read_guides`` on the stage's ``route.guide`` was tried first and gives no
parasitics (``GRT-0008``). Both views read the mode's SDC before any
parasitics, with ``::clock_tree_built`` set, so that both pick the same
reference register for the port budgets. The 45,617 cells other than
fill, decap and taps have the same names, masters, orientations and
places in both databases.

The modes are ``func`` (``scan_en`` held at 0), ``shift``, and ``flow``
(``func.sdc`` with ``SCAN_ENABLE_FREE``, as the repair saw it). For each
mode the 200 worst hold endpoints at FF by extracted slack were taken,
and the worst path to each was found again in the estimated view (the
same startpoint for 197 to 199 of them).

The worst slacks of each session are listed below, in ps.

.. table:: Worst slacks, release 1.0 databases

   ============================== ============ =========== ============
   View                           setup SS     hold SS     hold FF
   ============================== ============ =========== ============
   stage report, 5_1_grt          +5.9         +21.9       +10.0
   estimated, global route again  -19.9        +20.7       +0.4
   extracted, 5_route.odb         +22.3        +23.2       +2.8
   ============================== ============ =========== ============

The extracted view equals the ECO stage's own "before" line. The
estimated view does not reproduce the stage's report: a fresh global
route of the repaired netlist is not the route that the stage built
incrementally around its repairs, and running ``pin_access`` first changed
nothing. Its worst FF endpoint is ``u_run_former.g_slot[1].payload[57]``
``/SI``, but the 200 compared endpoints read +11.5 ps on average (at
least +9.2 for 95% of them), close to the stage's margin. The figures
below therefore measure the estimate's method, not the stage's exact
routes.

2. Spread of the difference
===========================

The table gives extracted minus estimated hold slack at FF, in ps, for the
200 worst endpoints of each mode. ``func`` and ``flow`` gave the same 200
endpoints and the same figures. The SDFH hold checks on ``SI`` carry
Liberty ``when`` conditions on ``SE``, and holding ``scan_en`` at 0 did not
remove them in OpenSTA, so ``flow`` is not listed apart.

.. table:: Hold slack at FF, extracted minus estimated, release 1.0

   ======= ======= ===== ====== ===== ======= ====== ======
   Mode    Class   Count Mean   SD    Min     P5     P95
   ======= ======= ===== ====== ===== ======= ====== ======
   func    all     200   -3.51  1.93  -9.99   -6.23  -0.96
   func    SI      158   -3.29  1.87  -9.99   -5.84  -0.85
   func    SRAM    21    -5.16  2.22  -9.79   -9.75  -2.44
   func    other   21    -3.47  1.12  -5.99   -5.32  -2.17
   shift   all     200   -1.76  2.30  -16.23  -6.15  +0.39
   shift   SI      146   -0.78  1.00  -6.24   -2.37  +0.53
   shift   SRAM    54    -4.41  2.71  -16.23  -8.81  -1.22
   ======= ======= ===== ====== ===== ======= ====== ======

The maximum was +4.59 ps in ``func`` and +1.88 ps in ``shift``. The
difference splits into its parts below (mean and SD in ps). CRPR is
taken together with the uncertainty, which is the same in both views.

.. table:: Parts of the difference, mean / SD, release 1.0

   ======= ======= ============== ============== ============= ============== ============
   Mode    Class   Launch clock   Capture clock  Launch minus  Data path      CRPR
                                                 capture
   ======= ======= ============== ============== ============= ============== ============
   func    SI      -17.49 / 1.80  -15.33 / 1.74  -2.17 / 1.92  -0.41 / 0.36   +0.84 / 0.32
   func    SRAM    -17.72 / 1.08  -16.96 / 0.82  -0.77 / 1.26  -3.53 / 2.73   +0.86 / 2.44
   func    other   -17.09 / 0.34  -14.83 / 0.94  -2.26 / 0.90  -0.78 / 0.31   +0.55 / 0.00
   shift   SI      -17.37 / 1.23  -18.06 / 1.36  +0.69 / 0.92  -0.07 / 0.15   +1.52 / 0.18
   shift   SRAM    -17.94 / 2.10  -17.05 / 1.05  -0.88 / 2.23  -1.96 / 3.50   +1.56 / 0.94
   ======= ======= ============== ============== ============= ============== ============

A positive CRPR part raises the required time, so it costs slack. Of the
data path change of the ``SI`` paths, the wire part is -0.06 ps and the
rest is the launching flop's clock-to-output, since these paths are a
flop's ``QN`` straight into its neighbour's ``SI`` (about 13 ps of cell
and 0.3 ps of wire).

3. Cause
========

The clock is 17 ps earlier at FF after extraction on every branch of the
tree (6,342 register clock pins: mean -16.9 ps, SD 2.0 ps, from -25.2 to
-7.0). At SS the mean latency is 288.3 ps extracted against 317.1 ps
estimated. The leaf wires account for only -0.3 ps of it, so nearly all
of the difference is in the buffers and wires above the leaf drivers. A
common shift cancels between launch and capture, but its spread from
branch to branch (SD 1.8 to 1.9 ps in launch minus capture) does not.
The 200 worst endpoints after extraction are those on which it fell
against hold, which is why their mean moved by -3.5 ps while the mean
over every sink is no worse. The ``SI`` paths carry no wire to speak of,
so their hold slack is their skew, and every picosecond of skew error
reaches the slack.

The estimate's excess comes from the global routes, which are longer than
the detailed wires, most of all on the lower layers. Summed over 43,779
nets of the two SPEF files of these databases, the lengths are as below,
with C and R given as the extracted total over the estimated total, and
the last column taken net by net over the nets above 0.5 fF.

.. table:: Wire length and RC, estimate against extraction, release 1.0

   ====== ====== ========== ========== ====== ====== =============================
   Nets   Count  Global um  Routed um  C      R      C per net, ext/est, mean SD
   ====== ====== ========== ========== ====== ====== =============================
   clock  309    9,297      6,717      0.793  0.799  0.78 / 0.11
   signal 43,470 314,387    250,832    0.846  0.810  0.81 / 0.20
   ====== ====== ========== ========== ====== ====== =============================

By layer, the routed length of the signal nets is 0.54 of the global
length on M2, 0.75 on M3, 1.08 on M4, 0.95 on M5, 0.98 on M6 and 0.90 on
M7. Extraction gives a clock net 22% less capacitance than the estimate
on average, but anywhere from 5% to 38% less (5th to 95th percentile)
from one net to the next. That spread, not the mean, sets the skew error.

4. Trial fix
============

The route stage's estimate was given the platform's layer RC scaled by
the routed over global length of the signal nets on each layer, as
``scripts/hold_correlation.py`` writes it. The trial used the ratios
rounded to three digits, and the script's values differ from those below
by under 0.1%. The lines below were sourced after the
platform's ``setRC.tcl`` and before the estimate, as they would be from
``PRE_GLOBAL_ROUTE_TCL`` (``flow/global_route.tcl``):

::

   set_layer_rc -layer M2 -resistance 2.51497E-02 -capacitance 1.00391E-01
   set_layer_rc -layer M3 -resistance 2.73891E-02 -capacitance 1.16082E-01
   set_layer_rc -layer M4 -resistance 2.19533E-02 -capacitance 2.04778E-01
   set_layer_rc -layer M5 -resistance 1.83741E-02 -capacitance 1.63357E-01
   set_layer_rc -layer M6 -resistance 1.15891E-02 -capacitance 1.72095E-01
   set_layer_rc -layer M7 -resistance 1.12404E-02 -capacitance 1.31886E-01

A least-squares fit of each net's extracted C and R against its global
length by layer was also tried. Its M7 and per-pin terms came out
negative, and with it the estimate moved the clock 4 ps the wrong way
(launch -21.4 ps) and widened the spread to an SD of 2.95 ps, so it was
dropped.

The table gives the spread of the extracted minus estimated hold slack at
FF before and after the length-scaled layer RC, on the same 200 endpoints
of each mode.

.. table:: Spread before and after the trial layer RC, release 1.0

   ======= ======= ================================ ================================
   Mode    Class   Before: mean, SD, min, P5        After: mean, SD, min, P5
   ======= ======= ================================ ================================
   func    all     -3.51, 1.93, -9.99, -6.23        -1.60, 2.15, -11.57, -4.80
   func    SI      -3.29, 1.87, -9.99, -5.84        -1.81, 2.06, -11.57, -4.91
   func    SRAM    -5.16, 2.22, -9.79, -9.75        -0.30, 2.55, -6.23, -3.77
   shift   all     -1.76, 2.30, -16.23, -6.15       +0.00, 1.90, -8.07, -3.31
   shift   SRAM    -4.41, 2.71, -16.23, -8.81       -0.07, 3.19, -8.07, -4.50
   ======= ======= ================================ ================================

The clock of these endpoints still reads 14 ps late in the estimate
(launch -14.3 ps, capture -13.5 ps in ``func``), and launch minus capture
keeps an SD of 2.35 ps. The layer RC corrects the mean of the per-net
error and cannot correct its spread, which comes from how each clock net's
global route falls on the grid. Setup at SS read +33.1 ps on the corrected
estimate against +22.3 ps extracted, so the correction makes setup
optimistic by about 11 ps where the uncorrected estimate was pessimistic.

5. Margin
=========

To leave +10 ps after extraction on 95% of the worst endpoints, the route
stage's hold margin must cover the 5th percentile of the difference. With
the platform's layer RC that is 10 + 6.2 = 16.2 ps in ``func`` (the shift
mode's 6.15 is the same), so ``HOLD_SLACK_MARGIN`` of 17 ps. With the
trial layer RC it is 10 + 4.8 = 14.8 ps, so 15 ps. In both cases the
worst few endpoints (-11.6 ps after the fix, on SRAM and ``SI`` pins) are
left to the ECO stage.

6. Decision
===========

The route stage keeps the platform's layer RC. The trial layer RC moves
the mean but leaves the spread, and it makes the estimated setup about
11 ps optimistic, which the route stage's setup repair would then trust.
``flow/global_route.tcl`` sets the repair's hold margin after global
routing to 17 ps (10 ps plus the 6.2 ps of the 5th percentile above),
and the clock-tree stage keeps 10 ps. The cause in the clock tree's
global routes is not removed by this, and the worst few endpoints stay
with the ECO stage. These figures were measured with release 1.0's chain
order, before the scan reorder (``runs/scan_order.rst``) took most ``SI``
links onto one leaf net, where launch and capture share the clock path
and its estimate error cancels. Run 1.1 route, the first with both
(``runs/build_1_1.rst``), left 68 endpoints under 15 ps after extraction
against over 1,000 in release 1.0, but its route stage added 2,779 hold
buffers, 2,193 of them on scan inputs, so the margin must be derived
again on the reordered block.

7. Not checked
==============

- The estimated view is a fresh global route, which reads +0.4 ps at FF
  where the stage reported +10.0 ps, so the absolute estimates differ from
  the stage's own.
- No repair, detailed route or sign-off was run with the trial layer RC or
  a larger margin, so the number of ECO buffers it would save is not
  known.
- Only the 200 worst endpoints of each mode and the fast corner were
  compared, on one database.
- Coupling capacitance was not separated. The SPEF was read as the ECO
  stage reads it, with coupling taken to ground.
- The trial lines would also be sourced by ``flow/eco.tcl``, which times
  from extraction. That was not tried.
