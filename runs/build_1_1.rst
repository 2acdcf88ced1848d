..
   ==========================================================================
   build_1_1.rst  Release 1.1 flow run up to routing
   ==========================================================================

==================================================
Run record: release 1.1 flow up to detailed routing
==================================================

Run 1.1 route built commit 811cf88's flow from synthesis to detailed
routing at ``NUM_CORES`` = 8, in a build folder that held an older flow's
results, so every stage ran again by its hash. It is the first run of the
scan reorder and of the route stage's 17 ps hold margin on the block's
own placement. The ECO stage's sessions and the final stage then ran by
hand on its databases, and sign-off ran on the result.

1. Stages
=========

Synthesis, floorplan and placement took 53, 50 and 190 s. The placed
database gave the clock-tree stage the same figures as run scan order C,
which started from release 1.0's placement, so the guard on port drive
and load in ``func.sdc`` did not change the flow. The clock-tree stage took
264 s and the route stage 3,171 s.

The figures of each stage report are listed below, in ps, on estimated
parasitics.

.. table:: Stage figures of run 1.1 route

   ================ ============ ============ =========== =========== ================
   Stage            Setup slow   Setup fast   Hold slow   Hold fast   Cells, area um2
   ================ ============ ============ =========== =========== ================
   clock tree       +5.2         +174.4       +23.3       +8.4        40,883, 5,513.9
   global route     +5.1         +173.7       +37.5       +16.3       43,673, 5,717.9
   ================ ============ ============ =========== =========== ================

Detailed routing went from 11,857 violations after its first pass to 0
after its eighth, with 310,572 um of wire.

2. Hold buffers
===============

``scripts/hold_cells.tcl`` counted the hold buffers of ``5_route.odb`` by
the stage that added them and by what they feed.

::

   stage          si     sram     data     port      all
   cts           206       76      654        0      936
   route        2193       21      565        0     2779
   all          2399       97     1219        0     3715

The clock-tree stage now adds 936 buffers against release 1.0's 5,319.
The route stage added 2,779 against release 1.0's 345, 2,193 of them on
scan inputs:

::

   [INFO RSZ-0046] Found 2803 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2779 hold buffers.
   Took 519 seconds: repair_timing -setup_margin 5 -hold_margin 17 -repair_tns 100 -verbose

The 17 ps margin was derived from the worst endpoints of release 1.0,
whose scan links mostly crossed clock branches, so the estimate's clock
error reached their slack. After the reorder most links share a leaf
net, where that error cancels, and the margin buffers links whose slack
lay between 10 and 17 ps on the estimate. The correlation must be
measured again on this run's databases and the margin derived from it,
probably apart for scan inputs.

3. ECO stage, extraction and repair
===================================

The ECO stage's extract and repair sessions of commit 811cf88 then ran
on this build, outside ``make`` (106 s and 58 s). Extracted, the routed
block read:

::

   before  slow  setup     18.1 ps   hold     25.4 ps
   before  fast  setup    193.5 ps   hold      5.6 ps
   before  fast: 68 hold endpoints below 15 ps

Release 1.0's routed block read +24.9 ps of setup at SS, +2.8 ps of hold
at FF and over 1,000 endpoints below 15 ps. Of the 68, 37 end at data
pins, 16 at scan inputs and 15 at SRAM pins. The repair changed 83 cells
and gave 156 touched nets new guides, against 2,237 cells and 4,407 nets
in release 1.0. Setup at SS before the ECO stage is 1.9 ps short of the
+20 ps aimed at, and the stage repairs hold without touching setup.

4. ECO route with kept wires
============================

The ECO stage's route session (commit 811cf88, 8 threads) then ran on
this build, outside ``make``. It kept the wires of every net but the 156
touched ones and routed them without the ``DRT-1231`` stop of trials 3 to 5. Its passes
went from 464 violations to 172, 166 and 0, and the detailed route took
1,865 s. The stage's report:

::

   detailed route: 1865 s
   router violations: 0
   other nets: 43939 with the wires of 5_route.odb, 126 changed by the router's repair
   after   slow  setup     17.7 ps   hold     32.7 ps
   after   fast  setup    196.3 ps   hold     14.0 ps

So the stage rerouted 156 touched nets, the router's repair changed 126
more, and 43,939 nets kept their wires exactly. The route took 31
minutes against the 10 aimed at, since each of the first two passes
visits the whole block (11 minutes each).

5. Final stage and sign-off
===========================

The ORFS targets of the final stage then ran on ``5_4_eco.odb`` as the
``final`` target runs them, and ``signoff run`` ran on the result without
``--record``. Every check of the layout passed, and two failed for the
reasons below:

::

   FAIL  rebuilt      0 of 3 items passed
   FAIL  record       26 of 27 items passed
           fail cell_area_um2: 5725.3, recorded as 6024.5 (within 120)
   SIGNOFF FAIL abelia_fim (not signed off): 28 passed; failed: rebuilt, record

The views in ``views/`` and ``runs/signoff.csv`` are release 1.0's, and
neither was written again for this layout, so both checks compare a new
layout with the old release's files. The table compares the sign-off
figures with release 1.0's.

.. table:: Sign-off figures, release 1.0 against run 1.1 route

   ============================ ======================== ========================
   Figure                       Release 1.0              Run 1.1 route
   ============================ ======================== ========================
   setup, func SS / TT / FF ps  +19.9 / +142.2 / +200.7  +17.7 / +146.9 / +212.4
   hold, func SS / TT / FF ps   +29.1 / +17.5 / +10.4    +32.7 / +23.4 / +14.0
   hold, shift SS / TT / FF ps  +29.1 / +20.0 / +12.1    +32.7 / +23.4 / +14.0
   hold buffers (hold_cells)    7,891                    3,785
   cells, cell area um2         47,842, 6,024.5          43,756, 5,725.3
   SLVT cells                   203 (0.42%)              210 (0.48%)
   clock skew, port skew ps     56, 14.5                 57.8, 18.9
   IR drop, power               1.82%, 83.6 mW           1.82%, 83.5 mW
   DRC, router violations       0, 0                     0, 0
   ============================ ======================== ========================

``make hold_cells``, ``make scan_shift`` (all eight chains) and ``make
check_vt`` passed on the final database. Hold is at least +14.0 ps at
every corner in both modes, and setup at SS is 2.3 ps short of the
+20 ps aimed at. The worst setup path at SS is the same class as in
release 1.0, a merge lane's key register into a clock gate's enable,
and the next four are ``flush_ready`` port paths:

::

   0.0177 u_merge_key_lane.g_leaf[3].slot_key[0][52]$_DFFE_PP_ -> u_merge_payload_lane.g_leaf[2].u_leaf_gate.u_icg
   0.0224 flush_ready -> u_flush_port.flush_address[3]$_SDFFE_PP0P_
   0.0242 flush_ready -> u_flush_port.flush_address[18]$_SDFFE_PP0P_

6. Not run
==========

The build was not one ``make`` run from an empty folder, the views were
not rebuilt and the record was not written, so release 1.1 is not signed
off.
