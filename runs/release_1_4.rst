..
   ==========================================================================
   release_1_4.rst  Reload-guard revision on metal alone
   ==========================================================================

==================================================
Run record: the reload-guard revision
==================================================

Release 1.4 adds the reload guard to the configuration unit on the metal
of release 1.3's layout (specification, section 12.3). The base layout,
its RTL and its scripts stay as released. This record gives the choice
of the gates, the build of the patched copy and of one flow variant per
change file, the route of the change, the bench of the revision, its
sign-off in both grades, the release runs on clean clones, and the
timing of ``scan_en`` in the shift mode.

1. Gates and spares (run 1.4 probe)
===================================

The configuration unit's registers sit at about (48.5, 128.5) um. In the
base's final netlist each ``level_enable[n]`` flip-flop takes its next
state from an ``OA211x2``, (A1 | A2) & B & C, with A1 the inverted
``set_levels_valid`` (``_01062_``), A2 request bit n, B the hold term and
C the unit's inverted reset (``_06293_``). The D input of each
``fence_write[n]`` flip-flop is the level's decoded ``LOAD_FENCE``,
already gated by reset (``_06886_``, ``_06885_``, ``_06884_``,
``_09855_``). Request bit 4 is ``request_fields[4]``, and the unit's
reset, true, is ``_27104_``. The change therefore moves each ``OA211x2``'s
C input to an ``AOI22x1`` that gives !(reset | guard & decode), with B2 on
its cluster's high tie, and builds the guard's next state,
!reset & (``SET_LEVELS`` ? bit 4 : guard), from two ``INVx2``, one
``OAI22x1`` and one ``NOR2x1``. The spare flip-flop stores the guard as
the RTL does, so that equivalence matches it as it stands; it keeps its
name.

The 952 ps slack on the touched paths was read from the base's final
database and flow SPEF at SS before the change file was written. Every
touched pin had far more than the spares' detour (32 to 37 ps on the
rehearsal) needs.

.. table:: Setup slack at SS, 952 ps, in release 1.3's layout

   ================================== ==============
   Pin                                Setup slack
   ================================== ==============
   ``level_enable[0..3]`` D           +583.6 to +613.1 ps
   ``fence_write[0..3]`` D            +598.7 to +611.1 ps
   ``OA211x2`` C (reset term)         +662.5 to +663.5 ps
   ``set_levels_valid`` QN            +721.1 ps
   ``request_fields[4]`` QN           +706.0 ps
   ================================== ==============

The nearest clusters to the unit are 57 (7 um), 48 (11 um), 58 (16 um)
and 56 (20 um). Each holds one ``AOI22x1``, so the four level clears take
one cluster each, and cluster 57 also gives the guard and its logic: nine
spare cells in all.

2. Patched copy and flow variants
=================================

``make reload_guard_source`` copies ``rtl/``, ``model/`` and ``tb/`` into
``build/reload_guard/src``, applies ``eco/reload_guard.patch`` there and
writes a design description whose paths name the copy. ``make
synth_reload_guard`` synthesizes it as the flow variant ``reload_guard``
with the base's script. The synthesis stage takes its RTL from
``SOURCE_ROOT`` (the checkout unless set) and hashes the files' contents,
so the base's synthesis stayed up to date after the change (``make
synth``: "synth is up to date"). The patched netlist holds 6,331
registers, one more than the base's, among them
``u_config.reload_guard$_SDFFE_PP0P_`` (37.6 s at 4 threads).

``make metal`` builds each change file of ``eco/`` as the flow variant
``metal_NAME`` with its own results, logs and stamp: ``metal_rehearsal``
and ``metal_reload_guard``. The rehearsal, rebuilt under its new variant,
routed its 8 nets in 65 s.

3. Route of the change (run 1.4 revision)
=========================================

``make metal_variant METAL_CHANGES=eco/reload_guard.chg`` on run 1.3
build 1's final database, 8 threads, took 632 s in all. The stage's
report, first round:

::

   new nets: 8; changed nets: 25
   route: 43318 held nets as special wires in 9 s
   route: global route 2 s, detailed route 68 s on 8 threads, 0 router violations
   checker violations at the rerouted nets: 2 in 7 boxes
     Corner Spacing: net:_00978_ net:_27104_, M3 at (45.1620, 123.6290)
     Corner Spacing: net:_04994_ net:spare_48_hi, M2 at (44.5550, 117.5400)
   held nets: 43320 with the wire signatures of the base, 0 changed

The two held nets went to the spaced list, and the second round let the
router repair them with the changed nets' wires kept:

::

   route: global route 0 s, detailed route 48 s on 8 threads, 0 router violations
   cells: 114388, placed as in the base
   connections: as the change file says
   rerouted nets with every pin on their wires: 27 of 27
   rerouted nets: 27
   route time: 118 s over 2 route sessions
   PASS

No route met a pin without access, so the fall-back ran no repin
session. ``make check_clock_spacing METAL_CHANGES=eco/reload_guard.chg``
put the nearest new wire 4.112 um from a clock wire with the tree's rule
(M3, rule 0.036 um). On the rehearsal it read 0.054 um on M3; its bad
case, an M4 wire of ``net7122`` one track from ``clknet_0_clk_regs``,
failed at 0.024 um against 0.048 um.

The added delay, read with the flow's SPEF of both final databases at
952 ps:

.. table:: Touched pins, release 1.3 against the revision

   ============================== ================== ================== ==========
   Pin                            Arrival at SS      Setup slack at SS  Hold at FF
   ============================== ================== ================== ==========
   ``level_enable[0..3]`` D       +81.5 to +114.3 ps +467.4 to +505.8   +43.8 ps
   ``fence_write[0..3]`` D        +15.9 to +32.1 ps  +555.7 to +577.0   +38.8 ps
   ``spare_57_flop0`` D (guard)   new                +593.9             +53.0 ps
   ============================== ================== ================== ==========

4. Bench of the revision
========================

The patch makes bit 4 of ``SET_LEVELS`` an argument of the model's
request builder; the base bench filled it with noise, which with the
patched RTL set the guard at random and failed ``config`` and both random
runs. Guard choices in the random runs come from a generator of their
own, so every base run, both random seeds included, gives release 1.3's
edges, results and beats. The guard's cases are a phase at the end of
``config`` (ordered updates with the guard clear and set, a guarded
reload of 256 keys with a lookup in 12 requests, lookups 8 edges before
and at the next edge after the first ``LOAD_FENCE`` and long after, the
re-enable, a fence to a disabled level, a ``SET_LEVELS`` during a
reload, the guard cleared again, a reset in mid-reload), and the random
runs set the guard at random.

On the unpatched RTL the patched bench fails in ``config`` and both
random runs, on the guard's cases alone, and passes the other nine runs.
On the patched copy: design and bench pass, the 12 runs take 1.08 s of
the 40 s bound (``config`` grows from 21,893 to 25,602 edges), lines and
branches 100%, mutants 30 of 30 and 20 of 20.

Eight mutants of the guard were also made by hand, since the draw put
none there. Six are caught (guard stuck at 0 or 1, taken from bit 3,
fence-valid term dropped, wrong level cleared, clear one edge late). Two
are not, and no port test can catch them: the guard without its reset,
and the ``SET_LEVELS`` write ahead of the clear. Equivalence covers the
gates for both.

5. Sign-off of the revision (run 1.4 revision)
==============================================

``signoff run`` of both configurations with ``--record``, 7 threads each,
one after the other, on the build folder of run 1.3 build 1 with the
revision's stages added:

::

   SIGNOFF PASS abelia_fim_reload_guard: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS abelia_fim_reload_guard_1050: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` passed its six kept items, with cells added, removed, moved
and resized all 0 and 27 nets rerouted. Equivalence and the RTL
comparison passed on the patched RTL without renaming the spare
flip-flop.

.. table:: The revision at sign-off against release 1.3

   ============================== ================= =================
   Figure                         Revision          Release 1.3
   ============================== ================= =================
   setup at SS, 1,000 ps          +66.6 ps          +66.6 ps
   setup at SS, 952 ps            +18.6 ps          +18.6 ps
   hold SS / TT / FF, ``func``    +32.6 / +19.7 /   the same
                                  +12.9 ps
   hold SS / TT / FF, ``shift``   +32.6 / +22.9 /   the same
                                  +13.0 ps
   power at TT, 1,000 / 952 ps    83.95 / 88.09 mW  83.95 / 88.09 mW
   IR drop, 1,000 / 952 ps        2.11% / 2.22%     2.11% / 2.22%
   latency, lookup/merge/flush    14, 823, 766      the same
   synthesized cells              38,538            38,663
   wire length                    314,005 um        313,597 um
   ============================== ================= =================

The worst setup and hold paths are the base's, so the figures equal
release 1.3's to the picosecond. The workload never sets the guard, and
the nine spares' activity does not move power at the printed precision.

6. Release run on a clean clone (runs 1.4 clean and 1.4 clean 2)
=================================================================

A clean clone of commit f69d49a, with the locked files beside it and an
empty build folder, ran ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release`` in 7,304 s. Every stage was built from
nothing:

.. table:: Stage times of run 1.4 clean

   ============================ ========== ===============================
   Stage                        Time       Note
   ============================ ========== ===============================
   synth, floorplan, place      37, 38,
                                181 s
   cts                          287 s
   route                        2,378 s
   eco                          1,725 s
   final                        136 s
   ``metal_rehearsal``          384 s      route 54 s, one round
   ``metal_reload_guard``       567 s      route 97 s, two rounds
   ``reload_guard`` synthesis   35 s
   ============================ ========== ===============================

The final DEFs of the base and of the rehearsal are byte for byte those
of run 1.3 clean 2 (release 1.3), and the reload guard's is byte for byte
that of run 1.4 revision. Every project check passed, the revision's
included. Four configurations signed off:

::

   SIGNOFF PASS abelia_fim: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS abelia_fim_1050: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL abelia_fim_metal (not signed off): 29 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS abelia_fim_reload_guard: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS abelia_fim_reload_guard_1050: 31 passed; not applicable: antenna, levels, faults

The rehearsal's routing check did not fail on the layout: its router
was killed (``openroad exited with -9``), and the kernel log reads "Out
of memory: Killed process 14155 (openroad.bin) ... anon-rss:6847428kB".
``make signoff`` ran the five configurations at once at three threads
each, and together they passed the machine's 48 GB. Commit ce316f8 runs
them three at a time at four threads, as the three of release 1.3 ran.
A second build from an empty folder takes two hours, so the same folder,
every stage up to date by hash, ran ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release`` again on ce316f8 (run 1.4 clean 2).

Run 1.4 clean 2 ended in 1,870 s with every stage and both metal variants
up to date, the views written again, every project check passed and the
five configurations signed off, lock and record included:

::

   SIGNOFF PASS abelia_fim: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS abelia_fim_1050: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS abelia_fim_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS abelia_fim_reload_guard: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS abelia_fim_reload_guard_1050: 31 passed; not applicable: antenna, levels, faults

Its figures equal run 1.4 revision's and release 1.3's: setup at SS
+66.6 ps at 1,000 ps and +18.6 ps at 952 ps, hold at FF +12.9 ps, power
83.95 and 88.09 mW, IR drop 2.11% and 2.22%, in the base and in the
revision alike.

7. Release run from an empty folder (run 1.4 release)
=====================================================

A clean clone of commit 68607a5, with the locked files beside it and an
empty build folder, ran ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release`` in 8,715 s on a machine whose build folders of
the earlier runs were gone. Every stage was built from nothing, and the
five sign-off configurations ran three at a time at four threads:

.. table:: Stage times of run 1.4 release

   ============================ ========== ===============================
   Stage                        Time       Note
   ============================ ========== ===============================
   synth, floorplan, place      43, 40,
                                174 s
   cts                          299 s
   route                        2,950 s
   eco                          1,794 s
   final                        142 s
   ``metal_rehearsal``          370 s      route 49 s, one round
   ``metal_reload_guard``       584 s      route 102 s, two rounds
   ``reload_guard`` synthesis   39 s
   ============================ ========== ===============================

Every project check passed, the revision's included, and the five
configurations signed off, lock and record included:

::

   SIGNOFF PASS abelia_fim: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS abelia_fim_1050: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS abelia_fim_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS abelia_fim_reload_guard: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS abelia_fim_reload_guard_1050: 31 passed; not applicable: antenna, levels, faults

Its figures equal run 1.4 clean 2's to the printed precision in every
configuration: setup at SS +66.6 ps at 1,000 ps and +18.6 ps at 952 ps,
hold at FF +12.9 ps in ``func`` and +13.0 ps in ``shift``, power 83.95
and 88.09 mW, IR drop 2.11% and 2.22%, cell area 5,770.8 um2, wire
length 313,597 um (base) and 314,005 um (revision). The build folders of
runs 1.4 clean and 1.4 clean 2 were not on this machine, so the final
DEFs were not compared byte for byte with theirs. The route stage took
2,950 s against 2,378 s in run 1.4 clean, on another machine of the
same kind. Both metal variants routed with the rounds and rerouted nets
of run 1.4 clean: 8 nets in one round, and 25 changed plus 2 cleared
nets in two.

8. ``scan_en`` timed in the shift mode (run 1.4 scan enable)
============================================================

The shift mode held ``scan_en`` at 1 by case analysis for the whole
mode, and the functional mode holds it at 0, so sign-off timed no path
from ``scan_en`` in any mode, and the timing models had no arc for it.
Commit 5d28c21 takes the case analysis out of ``constraints/shift.sdc``,
so the shift mode times ``scan_en`` as an input against the 40% budget
(4,000 ps for setup, 0 ps for hold, at 10 ns), and writes the timing
models with ``scan_en`` released from the functional mode's case
analysis. The flow's constraints are unchanged, so no stage reran.

``make check_scan_en`` (``scripts/check_scan_en.tcl``) reads the flow's
final netlist and SPEF at each corner under the shift constraints and
holds that the SE pin of every scan flip-flop and of every clock gate is
the end of a timed path from ``scan_en``, for setup and for hold, that
no other pin is, and that each path is met. On run 1.4 release's base
database:

.. table:: Paths from ``scan_en`` in the shift mode (run 1.4 release)

   ======== =========== ========================= ==========================
   Corner   Endpoints   Setup, worst              Hold, worst
   ======== =========== ========================= ==========================
   SS       6,434       +3,342.8 ps, a merge      +50.2 ps, a spare
                        payload register's SE     flip-flop's SE
   FF       6,434       +4,408.4 ps, a merge leaf +32.2 ps, a spare
                        clock gate's SE           flip-flop's SE
   ======== =========== ========================= ==========================

The 6,434 endpoints are the 6,406 scan flip-flops and the 28 clock
gates. With the old case analysis added back
(``tests/cases/shift_held.sdc``), the check fails with all 6,434 pins
untimed (``make check_scan_en_case``, in ``make check_cases``, which ran
its eleven cases on run 1.4 release's databases). Inside the block
the worst setup path from ``scan_en`` passes 23 buffers, 19 of them a
chain that placement's repair built, and at SS its last SE pin sees
``scan_en`` 2.50 ns after the pin (sign-off's path report of run 1.4
scan enable).

The models written with ``scan_en`` free differ from the committed ones
only by ``scan_en``'s setup and hold arcs, for the base and for the
revision: at SS setup 2,182.5 / 2,051.9 ps and hold 179.2 / 185.9 ps
(rise / fall), at FF setup 1,219.4 / 1,293.0 ps and hold 111.8 /
118.8 ps. ``make check_views`` holds them to the block with 320 setup
and 320 hold arcs (318 before).

Sign-off of commit 5d28c21 in run 1.4 release's folder (run 1.4 scan
enable): ``make views views_reload_guard``, every stage up to date by
hash, then ``signoff run --record`` of the five configurations one after
the other at 8 threads (2,402 s in all), since the record's endpoint and
exception counts move:

::

   SIGNOFF PASS abelia_fim: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS abelia_fim_1050: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS abelia_fim_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS abelia_fim_reload_guard: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS abelia_fim_reload_guard_1050: 30 passed; not applicable: antenna, levels, faults, record

.. table:: The shift mode at sign-off, base (run 1.4 scan enable)

   ================================ ===================== =====================
   Figure                           ``scan_en`` timed     ``scan_en`` held
                                                          (run 1.4 release)
   ================================ ===================== =====================
   setup at SS / TT / FF, ``shift`` +3,345.6 / +4,089.9   +5,508.4 ps at SS
                                    / +4,415.5 ps
   hold at SS / TT / FF, ``shift``  +32.6 / +22.9 /       the same
                                    +13.0 ps
   timed endpoints                  34,572                28,138
   exceptions                       1                     2
   ================================ ===================== =====================

The worst setup path in the shift mode is now one from ``scan_en``; the
worst hold paths are the base's scan links, as before. Every functional
figure, power and IR drop equal run 1.4 release's, and only the
endpoint and exception counts changed in ``runs/signoff.csv``. The
revision has two timed endpoints more than the base in every
configuration, as before, and its shift figures are within 3 ps of the
base's.

Then ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` on commit
3960fd9 (these records and the documents; the same flow, constraints and
sign-off files as 5d28c21) in that folder, every stage up to date by
hash (run 1.4 final, 2,334 s): the views were written again and equal
the committed ones, every project check passed (``check_scan_en`` on the
base and on the revision, whose worst hold at SS reads +50.3 ps, and
``check_scan_en_case``), and the five configurations signed off, lock
and record included, with run 1.4 scan enable's figures:

::

   SIGNOFF PASS abelia_fim: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS abelia_fim_1050: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS abelia_fim_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS abelia_fim_reload_guard: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS abelia_fim_reload_guard_1050: 31 passed; not applicable: antenna, levels, faults

No run from an empty folder has been made on 5d28c21 or later. Its flow
inputs are 68607a5's, which run 1.4 release built from nothing.

9. What was not done
====================

- Run 1.4 clean, from an empty folder, did not sign off the rehearsal,
  for want of memory (section 6); run 1.4 release, from an empty folder
  on 68607a5, signed off all five (section 7).
- The router was not given the clock nets' double-spacing rule for a
  change; ``make check_clock_spacing`` measures the result instead.
- The two guard mutants that the ports cannot show (section 4) rest on
  equivalence alone.
