..
   ==========================================================================
   release_1_3.rst  Spare base and the rehearsal on metal alone
   ==========================================================================

==================================================
Run record: the spare base and the rehearsal
==================================================

Release 1.3 puts spare clusters into the base layout, closes and signs off
both grades again on it, and carries one change routed on metal alone, the
rehearsal, to sign-off (specification, section 12). This record gives the
choice of the cluster grid, the hold margins by class, the build of the
spare base and the rehearsal, the release run, two trials of held wires
in the ECO route, the release on a clean clone, a test of the metal
stage's pin-access fall-back, and a rebuild after the stages' shared
procedures moved to one file.

1. Cluster grid (trial grids)
=============================

``flow/spares.tcl`` was run on the placed-with-I/O database of commit
1425df7's flow (``3_2_place_iop.odb``) with several pitches and reaches,
and ``scripts/check_spares.tcl`` measured the largest distance from a row
site to a cluster centre. The first version offset the grid by half a
pitch from the core corner and placed no extra clusters.

.. table:: Grids on the fixed floorplan

   ============================ ====== ========= ================
   Grid                         Reach  Clusters  Largest distance
   ============================ ====== ========= ================
   18 um from the corner        6 um   54        15.07 um
   18 um from the corner        9 um   61        14.34 um
   16 um from the corner        6 um   76        11.92 um
   17 um from the corner        6 um   62        19.77 um
   18 um, centred, fill 12.75   6 um   54 + 24   12.73 um
   18 um, centred, fill 12.75   9 um   65 + 11   12.73 um
   18 um, centred, fill 13.5    9 um   65 + 3    not measured
   ============================ ====== ========= ================

The worst sites lie beside a macro whose own grid point falls on the
macro: at (23.87, 20.11) um, west of ``g_level[0]``'s summary macro, the
nearest clusters of the plain 18 um grid are 15 um away. No square grid
of about 18 um reaches every site within 12 um here. The flow keeps the
18 um grid centred on the core, lets a point move up to 9 um to the
nearest free row sites, and adds a cluster at the worst site while any
lies over 12.75 um (the 18 um grid's own pitch over the square root of
two): 76 clusters and 836 spare cells, against the plan's estimate of
about 48 and 528. A 13.5 um bound would have saved 8 clusters, but not
met the 12 um aim as closely.

On the trial placement (``make place`` of the same flow) the floorplan
check read 53.3% at the floorplan with 113.0 um2 of spares, 6,406 scan
flops in chains of 800 and 801, and the scan shift passed on all eight
chains (24 s).

2. Hold margins by class (trial eco classes)
============================================

Release 1.2's ECO repaired every endpoint to 12 ps on extracted
parasitics. Its sign-off then read, at FF, a scan link at +10.2 ps
(``g_level[0].u_summary_probe.last_fence[7]/SI``, no hold buffer on it),
two scan input ports at +11.7 ps and the first data pins at +11.9 ps.
The base of release 1.3 must keep +12 ps everywhere, and the loss from
the ECO's view to sign-off differs by class: up to 1.8 ps at the scan
inputs, 0.1 ps at the data pins.

The ECO stage now repairs every endpoint to 13 ps and then the scan
inputs alone to 15 ps, with the data, clock-gate, memory and output
checks taken out of that pass. Its repair session was run on run 1.2
build 3's routed database (``5_route.odb``, scratch folder, 4 threads) to
test it and count the work.

.. table:: ECO repair on run 1.2 build 3's route

   ===================================== =============== ==================
   Figure                                Release 1.2 ECO Classes 13 / 15 ps
   ===================================== =============== ==================
   endpoints below the data margin at FF 133 (12 ps)     225 (13 ps)
   hold buffers, data pass               73              160
   hold buffers, scan input pass         n/a             264
   changed cells                         131             482
   touched nets                          257             954
   hold at FF after repair               12.0 ps         13.0 ps
   ===================================== =============== ==================

Four times the changed cells would have lengthened the kept-wire route
well past its 24 minutes, so the margins after global routing were raised
with the ECO's, by the mean loss from the global routes to extraction:
scan inputs 12 to 16 ps, data and memory pins 17 to 18 ps. More hold
buffers then go in before detailed routing, where they cost no reroute.

3. The spare base (run 1.3 build 1)
===================================

Commit 1425df7's flow from synthesis to views at 8 threads, in the working
folder, whose synthesis and floorplan were up to date by hash (release
1.2's, unchanged inputs). The placement, clock-tree, route, ECO and final
stages ran; the whole took 71 minutes.

.. table:: Run 1.3 build 1 by stage, slow corner setup at 952 ps, fast corner hold

   ================= ======== ======== ======== ========= =====
   Stage             Setup ps Hold ps  Cells    Area um2  SLVT
   ================= ======== ======== ======== ========= =====
   clock tree        +24.4    +9.5     42,333   5,670.9   2.5%
   global route      +30.0    +15.2    43,588   5,762.7   2.5%
   ECO, extracted    +5.5     +6.9     n/a      n/a       n/a
   ECO, repaired     +22.4    +13.1    n/a      n/a       n/a
   ECO, routed       +18.6    +13.0    43,672   5,770.8   2.5%
   sign-off          +18.6    +12.9    43,672   5,770.8   2.51%
   ================= ======== ======== ======== ========= =====

Release 1.2 build 3 read +34.0, +30.2, +18.3 and +24.6 ps at the same
points. Detailed routing took 24.5 ps of setup against the global
routes (11.9 ps in release 1.2), and the ECO's setup repair won it back
to its 22 ps margin. The global routes' hold margins left 18 endpoints
under 13 ps at FF after detailed routing (release 1.2: 133 under 12 ps),
and the ECO changed 84 cells and 162 nets (release 1.2: 131 and 257).
The kept-wire route of those nets did not stop on ``DRT-1231`` this time
and took 1,329 s at 8 threads; the router changed 116 nets that the ECO
had not touched.

.. code-block:: text

   before  fast  setup    162.6 ps   hold      6.9 ps
   before  fast: 18 hold endpoints below 13 ps
   hold    fast  setup    178.5 ps   hold     13.1 ps
   changed cells: 84
   detailed route: 1329 s
   other nets: 43057 with the wires of 5_route.odb, 116 changed by the router's repair
   after   fast  setup    160.6 ps   hold     13.0 ps

Hold buffers by stage and class (``make hold_cells``), against release
1.2's 1,822 buffers and 132.8 um2:

.. code-block:: text

   stage          si     sram     data     port      all   area_um2
   cts           225      133      874        0     1232      89.81
   route         807       21      420        0     1248      90.98
   eco            37        0       35        0       72       5.25
   all          1069      154     1329        0     2552     186.04

The route stage's scan-input margin of 16 ps added 683 scan-link buffers
against release 1.2. They cost 53.2 um2 and no functional path.

``signoff run --record`` of both grades on this build (6 threads each,
one after the other) ended ``SIGNOFF PASS abelia_fim: 29 passed; not
applicable: frozen, antenna, levels, faults, record`` and the same for
``abelia_fim_1050``: setup at SS +66.6 ps at 1,000 ps and +18.6 ps at
952 ps, hold SS / TT / FF +32.6 / +19.7 / +12.9 ps in ``func`` and
+32.6 / +22.9 / +13.0 ps in ``shift``, power 83.95 and 88.09 mW, IR
drop VDD / VSS 1.68% / 2.11% and 1.76% / 2.22%, clock skew 91.8 ps,
port skew 24.7 ps, clock pin slew 46.3 ps at TT. ``make check_pins``,
``check_views``, ``check_spares``, ``scan_shift`` and ``check_cases``
passed on it.

4. The rehearsal (run 1.3 rehearsal)
====================================

The change in ``eco/rehearsal.chg`` was chosen on build 1's final
database with scratch timing scripts at SS and FF. Both nets come from
the lookup sequencer and have over 500 ps of setup slack at 952 ps.

.. table:: The rehearsal's changes

   ================ ================================ =====================
   Change           Nets and spares                  Where
   ================ ================================ =====================
   spare buffer     ``net7122`` (28 loads) gives 14  cluster 73, 2.7 um
                    loads to ``spare_73_buf0``       from the loads' centre
   inverter pair    ``net7160`` (one load, 71 um)    clusters 43 and 45,
                    through ``spare_43_inv0`` and    80 um apart
                    ``spare_45_inv0``
   ================ ================================ =====================

``make metal`` ran twice at 8 threads on build 1's final database: first
with an earlier version of ``flow/metal_eco.tcl`` (531 s in all, route
79 s), then with the committed one, which checks in a session of its own
and routes again in rounds when the checker finds a new wire too close to
a held one (476 s in all). Both wrote the same connections and passed
every check. The committed version's report:

.. code-block:: text

   new nets: 3; changed nets: 8
   route: 43330 held nets as special wires in 10 s
   route: global route 1 s, detailed route 63 s on 8 threads, 0 router violations
   checker violations at the rerouted nets: 0 in 6 boxes
   held nets: 43332 with the wire signatures of the base, 0 changed
   cells: 114388, placed as in the base
   connections: as the change file says
   rerouted nets with every pin on their wires: 8 of 8
   cleared nets: 0
   rerouted nets: 8
   route time: 64 s over 1 route sessions

The eight rerouted nets are the eight changed nets: the two nets that the
spares join, the three new nets and the three ties that lost pins. No
pin lacked an access point, so nothing was cleared.

``signoff run signoff/abelia_fim_metal.toml --record`` (8 threads) on
each run's layout ended
``SIGNOFF PASS abelia_fim_metal: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``. ``frozen`` passed all seven kept items
with no change (``cells_added`` 0, ``cells_moved`` 0, ``nets_rerouted``
8), and equivalence passed. Setup at SS +18.6 ps, hold SS / TT / FF
+32.6 / +19.7 / +12.9 ps in ``func`` and +32.6 / +22.9 / +13.0 ps in
``shift``, power 88.09 mW, IR drop 1.76% / 2.22%.

What the spare cells add was read by a scratch script from the base's
and the rehearsal's final databases and SPEF, one corner a session.

.. table:: Delay that the rehearsal's spares add, late arrival

   ========================================= ============== ==============
   Pins                                      SS             FF
   ========================================= ============== ==============
   ``_39841_/A`` behind the inverter pair    +36.7 ps       +21.9 ps
   the 14 loads behind the spare ``BUFx4``   +31.6 to +34.0 +18.2 to +21.0
   the 14 loads left on ``net7122``          -15.0 to -22.3 -6.4 to -14.6
   ========================================= ============== ==============

The loads left on ``net7122`` arrive earlier, as the design review's S2
predicts: their hold at FF fell by up to 8.0 ps, and the worst of them
kept +80.4 ps (``_46866_/A2``). Every changed path kept over 567 ps of
setup slack at SS.

5. Release run (run release 1.3)
================================

``make signoff SIGNOFF_FLAGS=--release`` on commit 75e6167, in the
working folder of build 1, where every stage and the rehearsal were up
to date by hash, took 23 minutes: the views again, the project's checks
(all passed, ``check_spares_case`` failing on its bad input as it must),
then the three sign-off runs side by side at 4 threads each.

.. code-block:: text

   SIGNOFF PASS abelia_fim: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS abelia_fim_1050: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS abelia_fim_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` and ``record`` passed in each. Build 1 took its synthesis and
floorplan from the folder (release 1.2's, whose inputs are unchanged);
section 8 gives the same command on a clean clone with an empty build
folder, which equals it.

6. Clean clone to global routing (run 1.3 clean)
================================================

To see whether an empty build folder gives the same layout, a clean
clone of commit 20379b3 (flow inputs equal to 75e6167's) ran ``make
route`` at 8 threads from an empty build folder beside the locked files.
Its synthesized netlist differs from build 1's only in the source paths
of the ``src`` attributes, the spare clusters sit on the same 76 places
(``make check_spares`` on its placed database, 12.73 um), and the
clock-tree and global-route stage reports (``4_cts_figures.rpt``,
``5_1_grt_figures.rpt``: slack, cells, area, SLVT, skew) equal build 1's
to the last digit. Detailed routing then counted 11,900 and 1,565
violations after its first two passes, as build 1's did; the run was
stopped there, 52 minutes in, for want of time. The rest of detailed
routing and the ECO, final, rehearsal and sign-off stages were not run in
this clone.

7. Held wires in the ECO route (trials eco held 1 and 2)
========================================================

The ECO stage's kept-wire route took 22.2 minutes for 162 nets in build
1 (goal 10, ``signoff/pending``). The stage for changes on metal alone
routes its nets with every other net made special, its wires copied as
special wires, and took 64 s for 8 nets. Both trials put that route on
the ECO stage: a scratch copy of ``flow/metal_eco.tcl`` (511b30d) with a
first session that reads build 1's ``5_4_eco_placed.odb`` (84 changed
cells, 162 touched nets), places the fillers as the ECO's route session
does and writes the wire, cell and pin lists; then the copy's own route
and check sessions, at 7 threads beside the clean clone of section 8
(whose run times are therefore not those of a machine to itself).

Trial eco held 1 held the 43,173 other nets. The route's passes counted
222, 17 and 10 violations, then 4 in each of the 61 passes left, and it
ended after 1,562 s with four shorts on M2, each between the output net
of a new hold buffer and a held net (``net9905`` and ``net7237``,
``net9922`` and ``_22993_``, ``net9978`` and ``net5545``, ``net9952``
and ``_22692_``). A held wire over a new cell's pin cannot move, and the
router found no other way into the pin.

Trial eco held 2 also cleared, ahead of the route, every held net with a
wire on M1 to M3 or a via up from M1 or M2 within 0.3 um of a changed
cell: 1,089 nets, 1,251 rerouted in all. Its passes counted 3,997, 417,
178, 8, 1, 1 and 0 violations, in 984 s, the first two 5 minutes 19 and
5 minutes 50 each. The check session then found the 42,086 held nets
with the wire signatures of the placed database, every cell in place and
every rerouted net joined to its pins, but 410 checker violations at the
rerouted wires (357 corner spacing, 45 end-of-line, 8 others), which the
router does not check against special wires, and it also reported nets
left unrouted, whose names were not looked into. A second round, which
would route the held nets in those violations as ordinary nets, was not
run: the first round alone had taken 19 minutes with the session that
prepares it.

Neither trial comes near the goal. With most nets special, the router's
first two passes still cover the whole block, at 2.5 to 6 minutes each
here, and the ECO's new cells stand where held wires run, which the
router can only mend by moving them. The stage keeps its kept-wire route
(22.2 minutes in build 1); ``closure:eco_kept_wires`` stays pending with
that figure. Earlier attempts are in the ECO run record (trials S1, S2,
5 and 7, and the rule trials on run 1.1's database).

8. Clean clone to sign-off (run 1.3 clean 2)
============================================

A clean clone of commit 22bd0d8 (flow, constraints and sign-off files
equal to 75e6167's; later commits change only documents and the run
record) ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` from an
empty build folder, with the locked files beside it. It built every
stage, the rehearsal included, in 115 minutes, the trials of section 7
running beside it from the ECO stage on:

.. table:: Stage times of the clean clone (8 threads)

   ============= ====== =========================================
   Stage         Time   Note
   ============= ====== =========================================
   synthesis     38 s
   floorplan     46 s
   placement     187 s  spares and scan stitch included
   clock tree    343 s
   route         2761 s
   ECO           1882 s kept-wire route 1,550 s (build 1: 1,329 s)
   final         162 s
   metal         417 s  rehearsal route 61 s (build 1: 64 s)
   ============= ====== =========================================

Every project check passed (``check_spares_case`` failed on its bad
input as it must), and the three sign-off runs ended:

.. code-block:: text

   SIGNOFF PASS abelia_fim: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS abelia_fim_1050: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS abelia_fim_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``lock`` and ``record`` passed in each and ``frozen`` 7 of 7 in the
rehearsal's. The figures equal build 1's: setup at SS +66.6 ps at
1,000 ps and +18.6 ps at 952 ps, hold at FF +12.9 ps, 83.95 and 88.09 mW,
5,770.8 um2. The final DEF of the base and of the rehearsal are byte for
byte build 1's, the SPEF equal past its date line, the ECO report equal
but for the route time, and ``views/`` and ``doc/spare_clusters.rst``
equal to the committed files, so the clone's ``git status`` stayed
clean.

9. The metal stage's pin-access fall-back (trial repin)
=======================================================

The rehearsal's route met no pin without an access point, so the stage's
``repin1`` session had run only on a test change with an earlier version
of the stage. It was run again on the clean clone's rehearsal database
(``6_0_connected.odb`` and the connect session's lists, section 8), in a
scratch folder at 6 threads, after a route log holding one line added by
hand: ``[ERROR DRT-1231] Pin _39841_/A does not have access point`` (the
pin that the rehearsal's inverter pair drives). Then, as the stage's
rounds do, a second round routed from the first round's wires with the
held nets at the checker's markers as ordinary nets.

.. table:: Fall-back on a route log naming ``_39841_/A``

   ============================ ================ ================== ==================
   Figure                       repin1           round 2, 19a0f71   round 2, 6f6b541
   ============================ ================ ================== ==================
   nets cleared at the pin      24               n/a                n/a
   nets repaired for spacing    n/a              11                 11
   rerouted nets                32               19                 43
   detailed route, 6 threads    199 s            164 s              253 s
   router violations            0                0                  0
   checker markers at them      14               5                  2
   held nets changed            0                20                 0
   ============================ ================ ================== ==================

The repin1 session ran once with each version of the stage, with equal
figures but for the route time (199 and 221 s); the 6f6b541 column ran
the file of that commit from a scratch copy, before it was committed.
With 19a0f71's stage the second round held the 24 cleared nets as special
wires with their new wires, so the check counted 20 of them as changed
held nets, and the router could not move them to mend the markers they
were in. Commit 6f6b541 keeps an earlier round's cleared nets among the
rerouted nets (their wires kept, the router free to repair them); its
second round changed no held net and left 2 markers, both
``Lef58EolKeepOut`` on M3 at (171.54, 100.535) with ``net7127``, a
cleared net, as their only source. The check fails on them, and with no
held net among their sources no further round runs, so the stage stops
there: the fall-back does not reach a database on this test. The same
checker, in the same 9 boxes, put 137 markers with one source on nets
that no round touched (97 ``Lef58EolKeepOut``, 23 metal spacing, 11
end-of-line spacing, 6 minimum width), in a layout that sign-off's DRC
passes; whether the two at ``net7127`` are of that kind was not
established.

10. Shared procedures, rebuilt (run 1.3 rebuild)
================================================

Commit 19a0f71 moved ``wire_signature`` and the ``DRT-1231`` log scan of
``flow/eco.tcl`` and ``flow/metal_eco.tcl`` into ``flow/route_common.tcl``
(an input of both stages' hashes), and the modes and power that
``abelia_fim_1050.toml`` and ``abelia_fim_metal.toml`` repeated into
``signoff/grade_1050.toml``. ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release`` then ran in build 1's folder: synthesis to
route up to date by hash, the ECO stage again (2,045 s, its route
1,727 s beside the trials of section 9), final, views, metal (480 s,
route 67 s) and sign-off. Commit 6f6b541 (section 9) was made while the
ECO stage ran, so the metal stage and the sign-off runs read that
commit's files. The final DEFs of the base and of the rehearsal are byte
for byte those of build 1, the stage reports equal but for run times,
every project check passed, and:

.. code-block:: text

   SIGNOFF PASS abelia_fim: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS abelia_fim_1050: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS abelia_fim_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``lock``, ``record`` and (rehearsal) ``frozen`` passed, setup at SS
+66.6 and +18.6 ps, hold at FF +12.9 ps, as in build 1.

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` on commit 933db65
(this record's sections 9 and 10 added) in the same folder found every
stage and the rehearsal up to date by hash and ended with the same three
passes, every project check passing.
