..
   ==========================================================================
   place_levels4.rst  First placement of the full design at LEVELS 4
   ==========================================================================

======================================
Run record: placement at ``LEVELS`` 4
======================================

The full design at ``LEVELS`` = 4 (twelve macros) was taken through
synthesis, floorplan and detailed placement with ``make place``
(``NUM_CORES`` = 8) from the RTL of commit 9678f94 and the flow of commit
414c03e. The stages took 101 s, 98 s and 413 s. Timing was read at the
slow corner with ideal clocks, the scan flops in place and the 5% derates
and 30 ps setup uncertainty of the functional constraints.

1. Figures
==========

The run gave the figures below.

.. table:: Placement figures

   ================================ ======================================
   Figure                           Value
   ================================ ======================================
   synthesized cells                38,303, of which 6,326 flip-flops
   cell area at floorplan           4,679 um2, macros 8,427 um2
   core, die                        175.50 x 140.40 um, 180.90 x 144.72 um
   utilization, floorplan / placed  53.2% / 55.7%
   setup WNS / TNS (slow, ideal)    +20.7 ps / 0
   hold WNS before the clock tree   -12.3 ps
   probe loop slack, bank / summary +152.0 ps / +179.2 ps
   SLVT cells                       0
   scan chains                      8, of 790 or 791 flops
   ================================ ======================================

2. Paths
========

The worst paths run from a merge leaf buffer through the node's 64-bit
compare to the node buffer's enables. The tool's lines for the worst one
follow.

::

   Startpoint: u_merge_key_lane.g_leaf[0].slot_key[0][50]$_DFFE_PP_
   Endpoint: u_merge_key_lane.g_node[0].slot_key[0][18]$_DFFE_PP_
        1    7.8  102.3   27.4  419.4 ^ _58207_/Y (OAI21x1_ASAP7_75t_L)
        2    4.3   39.0   40.9  857.4 ^ _51442_/Y (OA21x2_ASAP7_75t_L)
                                925.4   data arrival time
                                946.1   data required time
                                 20.7   slack (MET)

The compare ends near 460 ps. The node's select then fans out to about
130 multiplexer bits, and its buffer tree takes about 240 ps. Duplicating
the select register per half of the node buffer would recover most of
that, and is the first change if the clock tree takes the margin. The
probe loop, which the plan expected to be the limiting path, has 152 ps
to spare with ideal clocks.

3. Checks
=========

The early sign-off on the placed database (``signoff run --early``) gave
SIGNOFF PARTIAL with lock, placement taps, sdc, constrained and exceptions
passing. ``scripts/check_floorplan.tcl`` and
``scripts/check_withdrawn.tcl`` passed. OpenROAD's own static analysis of
the grid, with 84 mW spread by area and feeds 50 um apart on M9, read
1.72% on both rails. That figure is an estimate on the macros' abstract
power model and is not the sign-off drop check.

The first grid read 7.3% on VDD, because a 1.0 um keep-out around each
macro removed the core straps over the row below the F1 and P0 pair. The
keep-out was cut to 0.2 um.

A supply check added to ``scripts/check_floorplan.tcl`` then failed on
this database with 5,084 supply pins on no net, all on buffers that
placement repair adds after the grid's ``global_connect``.
``flow/supply_connect.tcl`` joins them before detailed placement, and the
rerun placement (320 s, commit c7bfbd3) passes the check. Its timing was
not read again.

The landing checks (``.ci/run``) passed on a clean clone of commit
5d9ec15 in 11 min 37 s: flow 603 s, early sign-off 69 s, the function
group (bench, coverage at 100% of lines and branches, mutants) alongside.

The placed block of this run is drawn in ``doc/layout_placed.png`` by
``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``: macros
green, scan flip-flops orange, other cells blue, pins red.

4. Not checked
==============

The clock tree, routing, parasitics and the fast corner were not run in
this record. Hold is repaired after the clock tree.
