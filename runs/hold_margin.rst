..
   ==========================================================================
   hold_margin.rst  Route-stage hold margins by endpoint class
   ==========================================================================

=====================================================
Run record: hold margins after global route, by class
=====================================================

The route stage of run 1.1 repaired hold to 17 ps on global-route
parasitics and added 2,779 buffers, 2,193 of them on scan inputs. The
17 ps came from release 1.0's databases, whose scan links mostly crossed
clock branches (``runs/hold_correlation.rst``). This record measures the
same difference on run 1.1's databases, where the scan reorder has put
most links on one leaf net, and sets a margin for each class of endpoint.
The databases of run 1.1 were only read.

1. What was run
===============

``scripts/hold_correlation.tcl`` ran as in the earlier record, with the
extracted view's table taken to the 2,000 worst endpoints at FF instead of
200 (a scratch copy with that one count changed). The estimated view is
again ``5_1_grt.odb`` routed again by ``global_route``. Each mode and view
ran in its own ORFS session at 4 threads.

2. Difference by class
======================

The table gives extracted minus estimated hold slack at FF, in ps, over
the 2,000 worst endpoints of each mode after extraction.

.. table:: Hold slack at FF, extracted minus estimated, run 1.1

   ======= ======= ===== ====== ===== ======= ======= ======
   Mode    Class   Count Mean   SD    Min     P5      P95
   ======= ======= ===== ====== ===== ======= ======= ======
   func    SI      1,774 -0.75  1.01  -13.89  -1.65   +0.19
   func    SRAM    74    -3.52  3.37  -12.40  -9.60   +1.29
   func    other   152   -4.86  3.50  -13.90  -10.13  -0.19
   shift   SI      1,782 -0.82  0.97  -11.39  -1.96   +0.33
   shift   SRAM    146   -2.43  3.70  -12.71  -9.28   +3.19
   shift   other   72    -1.27  3.97  -11.60  -9.47   +2.94
   ======= ======= ===== ====== ===== ======= ======= ======

The scan inputs now lose under 2 ps for 95% of them, against 5.8 ps in
release 1.0, because launch and capture share the leaf's clock path and
its estimate error cancels. The data and memory pins still lose up to
10 ps at the 5th percentile, since their paths cross clock branches.

After the route stage's 17 ps, the extracted hold of these endpoints was
as counted below (``func``). The scan inputs pile up between 15 and 20 ps,
which is the margin that they did not need.

.. table:: Extracted endpoints under a slack, run 1.1, func

   ========== ===== ===== ======
   Under ps   SI    SRAM  other
   ========== ===== ===== ======
   10         3     0     1
   12         3     1     3
   15         15    15    37
   17         582   39    78
   20         1,774 74    152
   ========== ===== ===== ======

3. Margins
==========

Global routing of run 1.1's clock-tree database, timed before any repair
with the stage's SDC, gave the counts below, each endpoint at the lower
of its SS and FF slacks (a scratch script). The
scan inputs fall off a step between 15 and 17 ps, which is the slack of a
link between neighbours on one leaf.

.. table:: Endpoints under a slack before the route stage's repair

   ========== ===== ===== ======
   Under ps   SI    SRAM  other
   ========== ===== ===== ======
   10         28    89    71
   12         105   173   116
   15         336   288   182
   17         2,178 372   267
   ========== ===== ===== ======

To keep 10 ps after extraction for 95% of each class, the scan inputs need
10 + 1.7, so 12 ps, and the data and memory pins 10 + 10.1. The second
would buffer the data and memory pins well beyond what most of them need,
so they keep 17 ps and the ECO stage repairs the tail on extracted
parasitics. ``flow/global_route.tcl`` sets 12 ps for the stage's own
repair, and ``flow/route_hold.tcl`` then repairs every endpoint but the
scan inputs to 17 ps, with the scan flops' ``CLK`` to ``SI`` checks
disabled for that pass. The ECO stage repairs hold to 12 ps: sign-off read
run 1.1's ECO extraction to the picosecond, and the rerouted nets cost the
repaired endpoints 1.0 ps.

4. Trial
========

The route stage's global routing and repair of commit 921d7a5 ran from
run 1.1's clock-tree database at 8 threads (6 min 11 s, no detailed
route).

::

   repair_timing -setup_margin 5 -hold_margin 12 -repair_tns 100 -verbose
   [INFO RSZ-0046] Found 388 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 390 hold buffers.
   (route_hold.tcl, scan inputs disabled)
   [INFO RSZ-0046] Found 388 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 406 hold buffers.

.. table:: Route stage before and after, estimated parasitics

   ======================== ============== ==============
   Figure                   Run 1.1 route  Trial
   ======================== ============== ==============
   hold buffers added       2,779          796
   hold FF ps               +16.3          +11.3
   setup SS ps              +5.1           -19.8
   cells                    43,673         41,690
   cell area um2            5,717.9        5,573.4
   ======================== ============== ==============

The trial's worst setup paths run from the ``scan_en`` port, which the
flow's SDC leaves free at the 1 GHz clock and sign-off holds at 0 in
``func`` and times at 100 MHz in ``shift``. Its buffer ``place7178`` read
141.9 ps where run 1.1's stage read 112.0 ps, after the incremental
global routes around the second pass. These paths were not worked on.

5. Not checked
==============

- The trial stopped after global routing. Extraction, the ECO stage and
  sign-off of this flow come from the release 1.1 build.
- The 17 ps of the data and memory pins was kept from the earlier
  record, not derived again; only its effect on the count was weighed.
- Both views are again one database, the fast corner, and a fresh global
  route as the estimate.
