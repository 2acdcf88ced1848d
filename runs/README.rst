..
   ==========================================================================
   README.rst  Table of implementation runs
   ==========================================================================

====
Runs
====

Each run that decided something has a row here and a record of its own.
Figures are at the slow corner unless a column says otherwise; hold is at
the fast corner, except where a note says otherwise. ``signoff.csv``
holds the figures that sign-off's ``--record`` wrote: those of the base
and the rehearsal in release 1.3's run, those of the reload-guard
revision in run 1.4 revision, and those of all five configurations again
in run 1.4 scan enable, where the shift mode began to time ``scan_en``. A commit with a star marks a run made with
an earlier version of that commit's files. The notes under the table say
what each marked run read or ran.

.. table:: Runs

   ================ ========== ============ ======= ========= ======== ========= ===== ============== =========================== ======
   Run              Commit     Stage        WNS ps  TNS ps    Hold ps  Overflow  DRC   Area um2       Record                      Notes
   ================ ========== ============ ======= ========= ======== ========= ===== ============== =========================== ======
   levels trial     2a28939    synthesis    n/a     n/a       n/a      n/a       n/a   4,381 (cells)  levels_trial.rst
   place L4         9678f94    placement    +20.7   0         -12.3    n/a       n/a   4,679 (cells)  place_levels4.rst           1
   cts trials       526f2ef    clock tree   n/a     n/a       n/a      n/a       n/a   n/a            cts_balance.rst
   full 1           1ea2a0e    sign-off     +16.8   0         +4.2     0         0     5,849 (cells)  full_pass.rst
   full 2           6099f3e    sign-off     +25.5   0         +2.8     0         0     5,859 (cells)  full_pass.rst
   cell counts      6aad14b    synthesis    n/a     n/a       n/a      n/a       n/a   4,705 (cells)  levels_trial.rst
   eco trial 1      ca447fc    ECO route    n/a     n/a       n/a      n/a       n/a   n/a            eco_hold.rst                5
   eco trial 2      263727c    sign-off     +20.6   0         +10.2    0         16042 6,015 (cells)  eco_hold.rst                5
   eco trial 3      f06c5ca    ECO route    n/a     n/a       n/a      n/a       409   n/a            eco_hold.rst                5,6
   eco trial 4      f06c5ca    ECO route    n/a     n/a       n/a      n/a       528   n/a            eco_hold.rst                5,6
   release 1.0      f06c5ca    sign-off     +19.9   0         +10.4    0         0     6,025 (cells)  release.rst
   scan order A     5a63ccb    clock tree   +5.2    0         +7.2     n/a       n/a   5,833.0        scan_order.rst              2
   scan order B     660870c*   clock tree   +5.2    0         +9.1     n/a       n/a   5,566.9        scan_order.rst              2,3
   scan order C     660870c    clock tree   +5.2    0         +8.4     n/a       n/a   5,513.9        scan_order.rst              2
   hold corr.       9980d3e    analysis     +22.3   n/a       +2.8     n/a       n/a   n/a            hold_correlation.rst        4
   eco trial S1     n/a        ECO route    n/a     n/a       n/a      n/a       0     n/a            eco_hold.rst                7
   eco trial S2     n/a        ECO route    n/a     n/a       n/a      n/a       331   n/a            eco_hold.rst                7
   eco trial 5      8e0428b*   ECO route    n/a     n/a       n/a      n/a       409   n/a            eco_hold.rst                3,4,6
   1.1 route        811cf88    ECO repair   +18.1   0         +5.6     0         0     5,717.9        build_1_1.rst               8
   1.1 sign-off     811cf88    sign-off     +17.7   0         +14.0    0         0     5,725.3        build_1_1.rst               9
   hold corr. 2     811cf88    analysis     +12.8   n/a       +5.6     n/a       n/a   n/a            hold_margin.rst             10
   margin trial     921d7a5    global route -19.8   -255.4    +11.3    0         n/a   5,573.4        hold_margin.rst             11
   eco trial F      921d7a5*   ECO route    n/a     n/a       n/a      n/a       0     n/a            eco_hold.rst                12
   reload ctrl.     n/a        route pass 1 n/a     n/a       n/a      n/a       191   n/a            eco_hold.rst                12
   eco trial N      e8d99f3*   ECO route    n/a     n/a       n/a      n/a       0     n/a            eco_hold.rst                12
   eco trial 7      e8d99f3    ECO route    n/a     n/a       n/a      n/a       285   n/a            eco_hold.rst                4,6
   1.1 rule off     e8d99f3    ECO          +23.0   0         +9.2     0         0     n/a            release_1_1.rst             13
   release 1.1      921d7a5    sign-off     +26.5   0         +11.5    0         0     5,581.9        release_1_1.rst             14
   1.1 at 952       71b4533    analysis     -21.5   -490.8    n/a      n/a       n/a   n/a            grade_1050.rst              15
   952 cts          d22d8bd*   clock tree   +7.3    0         +9.7     n/a       n/a   5,550.6        grade_1050.rst              16
   952 grt          d22d8bd*   global route +5.2    0         +11.2    0         n/a   5,590.7        grade_1050.rst              16
   952 unrep.       d22d8bd*   clock tree   -66.5   -404.0    n/a      n/a       n/a   n/a            grade_1050.rst              17
   split 1          d22d8bd*   clock tree   +5.3    0         +7.9     n/a       n/a   5,603.6        grade_1050.rst              18
   split 2          d22d8bd*   clock tree   +6.6    0         +8.5     n/a       n/a   5,612.8        grade_1050.rst              18
   1.2 build 1      d22d8bd    ECO          +4.3    0         +10.6    0         0     5,597.3        grade_1050.rst              19
   1.2 build 2      977655d    sign-off     +5.3    0         +10.7    0         0     5,597.3        grade_1050.rst              20
   estimate tr.     977655d*   ECO          -6.3    n/a       +9.0     0         0     n/a            grade_1050.rst              21
   margin cts       529fe47*   clock tree   +34.0   0         +7.9     n/a       n/a   5,546.6        grade_1050.rst              22
   1.2 build 3      3c1a421    sign-off     +24.6   0         +10.2    0         0     5,599.4        grade_1050.rst              23
   swap tr.         3c1a421    ECO          -12.3   n/a       +9.0     0         0     n/a            grade_1050.rst              24
   scale tr.        3c1a421*   ECO          +12.0   n/a       +9.1     0         0     n/a            grade_1050.rst              25
   release 1.2      cc39366    sign-off     +24.6   0         +10.2    0         0     5,599.4        grade_1050.rst              26
   spare grids      1425df7*   placement    n/a     n/a       n/a      n/a       n/a   n/a            release_1_3.rst             27
   eco classes      1425df7*   ECO repair   +30.1   n/a       +13.0    n/a       n/a   n/a            release_1_3.rst             28
   1.3 build 1      1425df7    sign-off     +18.6   0         +12.9    0         0     5,770.8        release_1_3.rst             29
   rehearsal        511b30d    sign-off     +18.6   0         +12.9    0         0     5,770.8        release_1_3.rst             30
   release 1.3      75e6167    sign-off     +18.6   0         +12.9    0         0     5,770.8        release_1_3.rst             31
   1.3 clean        20379b3    global route +30.0   0         +15.2    0         n/a   5,762.7        release_1_3.rst             32
   1.3 clean 2      22bd0d8    sign-off     +18.6   0         +12.9    0         0     5,770.8        release_1_3.rst             34
   1.3 rebuild      6f6b541    sign-off     +18.6   0         +12.9    0         0     5,770.8        release_1_3.rst             35
   repin trial      6f6b541*   metal route  n/a     n/a       n/a      n/a       2     n/a            release_1_3.rst             7,36
   eco held 1       n/a        ECO route    n/a     n/a       n/a      n/a       4     n/a            release_1_3.rst             7,33
   eco held 2       n/a        ECO route    n/a     n/a       n/a      n/a       410   n/a            release_1_3.rst             7,33
   1.4 probe        7c69ec9    final        +583.6  n/a       n/a      n/a       n/a   n/a            release_1_4.rst             37
   1.4 revision     4215df2    sign-off     +18.6   0         +12.9    0         0     5,770.8        release_1_4.rst             38
   1.4 clean        f69d49a    sign-off     +18.6   0         +12.9    0         0     5,770.8        release_1_4.rst             39
   1.4 clean 2      ce316f8    sign-off     +18.6   0         +12.9    0         0     5,770.8        release_1_4.rst             40
   1.4 release      68607a5    sign-off     +18.6   0         +12.9    0         0     5,770.8        release_1_4.rst             41
   1.4 scan enable  5d28c21    sign-off     +18.6   0         +12.9    0         0     5,770.8        release_1_4.rst             42
   1.4 final        3960fd9    sign-off     +18.6   0         +12.9    0         0     5,770.8        release_1_4.rst             43
   ================ ========== ============ ======= ========= ======== ========= ===== ============== =========================== ======

Notes:

1. Hold before the clock tree, at the slow corner.
2. The clock-tree stage on release 1.0's placed database.
3. B ran the first reorder, by leaf alone; trial 5 an earlier route
   session.
4. Read release 1.0's routed database.
5. The ECO stage of the commit named, on the routed database of run
   full 2.
6. DRC is the router's count when it stopped; trials 3 and 4 ran the
   kept-wire variant that their record describes.
7. Scratch scripts that the record describes.
8. The ECO stage's extracted figures before its repair.
9. The same build after the ECO stage and the final stage, run by hand.
10. Read run 1.1's routed database; figures are that session's own
    extraction in ``func``.
11. The route stage's global routing and repair from run 1.1's clock-tree
    database.
12. On run 1.1 route's routed database: F with a scratch repair session
    that put the filler back, N with that session's database.
13. The ECO stage of the release 1.1 build run with commit e8d99f3;
    figures are the stage's extracted ones after its route.
14. The build with 921d7a5's flow; its sign-off ran on commits 98bdf6a
    (record) and 73e4033 (release).
15. Release 1.1's final database and SPEF timed at 952 ps by
    ``make path_classes``, slow corner only, no hold.
16. Trial g952: the flow of d22d8bd with an earlier ``flow/pins.tcl``
    (203 M6 pins 1 nm wider); detailed routing stopped by hand.
17. Trial g952n: g952's placed database, the clock-tree stage with a
    scratch copy of ``flow/cts_repair.tcl`` that wrote the database before
    repair; figures before the stage's repair.
18. Clock gates split by a scratch script (1: at most 24 registers, on
    g952's placed database; 2: at most 64, after global placement, from
    synthesis).
19. The clean build of d22d8bd: the kept-wire ECO route stopped on
    DRT-1231 and the fall-back routed every net again; figures are the
    ECO stage's extracted ones after its route. Sign-off's timing group
    failed on slew (15 pins over 0.32 ns at SS) and on one clock pin; not
    signed off.
20. Build 1's folder copied and ``make views`` run with 977655d, so that
    the ECO and final stages ran again. Sign-off at 952 ps
    (``abelia_fim_1050``); at 1,000 ps setup reads +53.3 ps. Both failed
    ``electrical`` and ``clocks``; not signed off.
21. Build 2's folder with a scratch ``flow/eco.tcl`` (placement estimate
    before the SPEF, clock pin buffers); the ECO stage's extracted figures
    after its route; sign-off not run.
22. Build 2's placed database, the clock-tree stage of 529fe47 with a
    clock pin buffer step that buffered no pin (left out of the commit).
23. A clean clone of 529fe47, moved to 3c1a421 before its ECO stage
    began (no earlier stage's input differs); sign-off at 952 ps
    (``abelia_fim_1050``), at 1,000 ps setup reads +72.6 ps. Failed only
    on stale pending rows, removed in 71af461.
24. Build 2's routed database with 3c1a421's ECO stage at 6 threads; the
    stage's extracted figures after its route; sign-off not run.
25. As 24, with the repair's estimate wire RC scaled by 1.4 (scratch).
26. ``make signoff SIGNOFF_FLAGS=--release`` on build 3's layout at
    cc39366: both grades SIGNOFF PASS; at 1,000 ps setup reads +72.6 ps.
27. ``flow/spares.tcl`` on the placed-with-I/O database of the commit's
    flow with several grids (record, section 1); no stage ran.
28. Release 1.2 build 3's routed database with the commit's ECO repair
    session (scratch folder, 4 threads); the repair's own figures before
    its route.
29. The commit's flow in the working folder, synthesis and floorplan up
    to date by hash; sign-off at 952 ps (``abelia_fim_1050``), at
    1,000 ps setup reads +66.6 ps; both grades SIGNOFF PASS with
    ``--record``.
30. ``make metal`` on build 1 with the rehearsal change, run with an
    earlier version of ``flow/metal_eco.tcl`` (route 79 s) and again with
    511b30d's (route 64 s); ``abelia_fim_metal`` SIGNOFF PASS with
    ``--record`` on each, 8 nets rerouted.
31. ``make signoff SIGNOFF_FLAGS=--release`` at 75e6167 in build 1's
    folder (every stage up to date by hash, 23 minutes): the three
    configurations SIGNOFF PASS; at 1,000 ps setup reads +66.6 ps. The
    clean clone of run 1.3 clean 2 repeats it from an empty folder.
32. A clean clone with an empty build folder, ``make route`` stopped in
    detailed routing; the stage reports equal build 1's (record,
    section 6).
33. Build 1's ECO placed database routed with every other net held as
    special wires, at 7 threads; DRC is the router's count at the end
    (held 1) and the checker's at the rerouted nets (held 2).
34. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` on a clean clone
    with an empty build folder (115 minutes): the three configurations
    SIGNOFF PASS, figures and final DEFs equal to build 1's.
35. ``make signoff SIGNOFF_FLAGS=--release`` in build 1's folder from the
    ECO stage on, started at 19a0f71; the metal stage and sign-off read
    6f6b541's files. Final DEFs equal build 1's.
36. The metal stage's ``repin1`` and a second round on the rehearsal's
    database after a route log naming one pin, with 19a0f71's stage and
    with 6f6b541's (scratch copy, 6 threads); DRC is the checker's markers
    at the rerouted nets after the second round with 6f6b541's.
37. Slack at SS and 952 ps on the pins that the reload guard touches,
    read from release 1.3's final database and flow SPEF; WNS is the
    worst of them (``level_enable[3]`` D).
38. The revision's metal stage on build 1's folder with b5f6e9a's flow,
    then ``signoff run --record`` of both revision configurations at
    4215df2's bench (7 threads each); WNS and hold at 952 ps. Cells
    added, removed, moved and resized 0, 27 nets rerouted.
39. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` on a clean clone
    with an empty build folder (7,304 s): base, rehearsal and reload guard
    built, final DEFs of base and rehearsal equal release 1.3's; four
    configurations SIGNOFF PASS, and the rehearsal's routing check failed
    when the kernel killed its router for want of memory (five sign-off
    runs at once).
40. The same command in that folder on ce316f8, which runs three sign-off
    configurations at a time (1,870 s, every stage up to date by hash):
    the five configurations SIGNOFF PASS, lock and record included.
41. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` on a clean clone
    of 68607a5 with an empty build folder (8,715 s, on a machine without
    the earlier runs' folders): base, rehearsal and reload guard built,
    every project check passed, the five configurations SIGNOFF PASS,
    lock and record included; figures equal run 1.4 clean 2's.
42. 5d28c21 in run 1.4 release's folder: ``make views
    views_reload_guard`` (every stage up to date by hash), then
    ``signoff run --record`` of the five configurations one after the
    other at 8 threads (2,402 s); all SIGNOFF PASS. The shift mode's
    worst setup, now from ``scan_en``, is +3,345.6 ps at SS.
43. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` on 3960fd9 in
    that folder, every stage up to date by hash (2,334 s): every project
    check passed, the five configurations SIGNOFF PASS, lock and record
    included.
