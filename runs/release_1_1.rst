..
   ==========================================================================
   release_1_1.rst  Clean build and sign-off of release 1.1
   ==========================================================================

=====================================
Run record: release 1.1, clean build
=====================================

Release 1.1 was built from a clean clone of commit 921d7a5, with the
locked limits beside it and an empty build folder, by ``make views`` at
``NUM_CORES`` = 8. The LEF and Liberty views of that build were committed
(98bdf6a), ``make signoff SIGNOFF_FLAGS=--record`` ran on the same build
and wrote ``runs/signoff.csv`` (73e4033), and ``make signoff
SIGNOFF_FLAGS=--release`` ran on 73e4033. Commits after 921d7a5 changed no
stage input, so every stage was up to date in the last two runs. Before
them the build folder was copied, the ECO stage ran again in the original
with commit e8d99f3 (section 2), and the copy was put back after that
commit was reverted. Its stamps matched 73e4033's inputs, so nothing was
rebuilt in it.

1. Stages
=========

The stages took the times below at 8 threads, 101 minutes in all with
the views.

.. table:: Stage times of release 1.1

   =========== ======= ==========================================
   Stage       Time s  Note
   =========== ======= ==========================================
   synthesis   52
   floorplan   41
   placement   204
   clock tree  318     936 hold buffers, scan reorder
   route       3,155   796 hold buffers, 8 detailed-route passes
   ECO         2,111   77 hold buffers, kept-wire route 1,774 s
   final       154
   =========== ======= ==========================================

The figures of each stage report are listed below, in ps, on estimated
parasitics.

.. table:: Stage figures of release 1.1

   ================ ============ ============ =========== =========== ================
   Stage            Setup slow   Setup fast   Hold slow   Hold fast   Cells, area um2
   ================ ============ ============ =========== =========== ================
   clock tree       +5.2         +174.4       +23.3       +8.4        40,883, 5,513.9
   global route     -19.8        +150.0       +25.5       +11.3       41,690, 5,573.4
   ================ ============ ============ =========== =========== ================

The global route's worst setup paths start at ``scan_en``, which the flow
leaves free at 1 GHz and sign-off does not time at that clock
(``runs/hold_margin.rst``). On extracted parasitics the ECO stage's setup
repair found 22 endpoints under its 22 ps margin.

2. ECO stage
============

The ECO stage read, in ps at the flow's SDC:

::

   before  slow  setup     11.5 ps   hold     24.0 ps
   before  fast  setup    185.1 ps   hold      5.7 ps
   before  fast: 79 hold endpoints below 12 ps
   setup   slow  setup     23.8 ps   hold     24.0 ps
   changed cells: 96
   touched nets: 192
   detailed route: 1774 s
   router violations: 0
   other nets: 41909 with the wires of 5_route.odb, 144 changed by the router's repair
   after   slow  setup     23.4 ps   hold     26.7 ps
   after   fast  setup    187.5 ps   hold     11.6 ps

The setup repair resized six cells (five by threshold voltage) for 22
endpoints under 22 ps, the hold repair inserted 77 buffers, and the slew
repair 13. The route kept the wires of 41,909 nets. Its passes read 570,
194, 175, 2 and 0 violations, and 71 of the 144 untouched nets that it
changed are clock nets (``runs/eco_hold.rst``, section 4).

The same build was also run with commit e8d99f3, which took the clock
nets' spacing rule off before the ECO route. It routed in 923 s, but the
clock nets were rerouted without the rule and hold at FF fell to +9.2 ps,
so that commit was reverted (c8c36d3) and the build of 921d7a5's flow is
the release.

3. Hold buffers
===============

``make hold_cells`` counted the hold buffers of ``6_final.odb``:

::

   stage          si     sram     data     port      all
   cts           206       76      654        0      936
   route         103       10      683        0      796
   eco            67        0       10        0       77
   all           376       86     1347        0     1809

4. Sign-off
===========

The release run on 73e4033 ended ``SIGNOFF PASS abelia_fim: 30 passed;
not applicable: frozen, antenna, levels, faults`` in 13 minutes, with the
lock and the record included and every project check passed again.

The record run ended ``SIGNOFF PASS abelia_fim: 29 passed; not
applicable: frozen, antenna, levels, faults, record`` in 13 minutes, after
every project check had passed (check_withdrawn, check_floorplan,
check_vt, check_ir_sources, scan_shift on all eight chains, check_views,
hold_cells, xcheck). Its figures are listed below with release 1.0's.

.. table:: Sign-off figures, release 1.0 against release 1.1

   ============================ ======================== ========================
   Figure                       Release 1.0              Release 1.1
   ============================ ======================== ========================
   setup func SS / TT / FF ps   +19.9 / +142.2 / +200.7  +26.5 / +151.8 / +214.2
   hold func SS / TT / FF ps    +29.1 / +17.5 / +10.4    +26.7 / +18.1 / +11.5
   hold shift SS / TT / FF ps   n/a / n/a / +12.1        +26.7 / +18.1 / +11.6
   hold buffers (hold_cells)    7,891                    1,809
   placed cells, cell area um2  47,842, 6,024.5          41,780, 5,581.9
   SLVT cells                   203 (0.42%)              212 (0.51%)
   clock skew, port skew ps     56, 14.5                 59.9, 19.1
   IR drop, power               1.82%, 83.6 mW           1.81%, 83.4 mW
   wire length um               310,747                  310,056
   DRC, router violations       0, 0                     0, 0
   ============================ ======================== ========================

5. Not checked or missed
========================

- The ECO route took 29.6 minutes against the 10 minutes aimed at and
  changed 144 untouched nets against none aimed at.
- The final netlist holds 1,809 hold buffers against at most 1,100.
- The Makefile's fall-back reroute session did not run.
- The release 1.1 build was not timed flat with other slices.
