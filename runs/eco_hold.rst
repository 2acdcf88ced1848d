..
   ==========================================================================
   eco_hold.rst  Hold repair on the routed block by an ECO stage
   ==========================================================================

============================================
Run record: hold repair after detailed route
============================================

Run full 2 signed off with hold at FF of +2.8 ps, on the probe registers'
paths to the SRAM address pins and on scan paths. The flow repaired hold
with a 10 ps margin after the clock tree and after global routing, on
estimated parasitics, and the extracted wires took about 7 ps of that
margin. The ECO stage (``make eco``, ``flow/eco.tcl``) now repairs hold on
the routed database with extracted parasitics, before the final report
and the GDS. Its goal was hold of at least +10 ps at every corner in both
modes, with setup at SS of at least +20 ps.

The stage runs in two ORFS sessions. The first reads ``5_route.odb``,
extracts it with the platform's OpenRCX rules and reads the SPEF at the
slow and fast corners. It repairs slew and capacitance with a 15% margin,
then hold with a 15 ps margin while keeping 20 ps of setup, legalizes the
new and resized cells with every other cell locked, and gives the touched
nets new global routes. The second places filler and decap, routes, and
writes ``5_4_eco.odb``, which the final stage takes in place of the fill
step's copy of ``5_route.odb``.

1. Trials on the database of run full 2
=======================================

Four trials ran the stage on run full 2's routed database (commit
6aad14b's flow up to routing, ``NUM_CORES`` = 8 unless stated).

Trial 1 destroyed the wires of the touched nets only and kept the rest.
The repair found 2,212 endpoints under 15 ps at FF and none at SS, and
added 2,139 BUFx2 cells (its summary line counts 1,519 hold buffers).
Legalization moved only those cells, by 9.8 um at most. Detailed routing
then diverged in its first pass:

::

   Completing 20% with 0 violations.
   Completing 30% with 502127 violations.
   Completing 60% with 789931 violations.
   Completing 80% with 1080612 violations.

It was stopped there. Trial 2 destroyed every signal wire and routed all
nets on their guides, of which only the touched nets' were new. It
converged like the route stage (12,032 violations after the first pass, 0
after the eighth) in 42.5 minutes. The stage's own figures were hold
+10.2 ps at FF and setup +13.2 ps at SS, on ``flush_ready`` against the
flow's stale reference register. Sign-off of that layout read setup
+20.6 ps and hold +10.2 ps, but failed four checks:

::

   FAIL  routing      5 of 18 items passed
           Min Area/M2 ... 20,821 router violations in all
   FAIL  drc          2 of 7 items passed
           fail rule/V1.M2.EN.2: 14958 of 'enclosure of V1 by M2 on one side : 5nm'
   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS
   FAIL  electrical   9 of 13 items passed
           fail slew/func/FF: 10 pins over; worst g_bank[3].u_bank_probe.last_key[59]$_DFFE_PP_/SE 0.3279 ns (at most 0.32)

The routing, DRC and LVS misses had one cause. The stage wrote its
database after extracting it for its report, and ``extract_parasitics``
orders the wires again and drops the router's min-area patches. A check
on ``5_route.odb`` counted 72,490 patch rectangles before extraction and
none after. Without them M2 broke the minimum area and V1 lost its
enclosure, and three reordered wires ended in stubs of 3 nm that the GDS
writer does not draw. The stage now writes the database before it
extracts. The slew miss was on the ``scan_en`` branch of bank 3's probe
registers, which read 294.6 ps in run full 2 and 327.9 ps after the new
route, against 320 ps. The stage now repairs slew and capacitance with a
15% margin before hold.

Trial 1's divergence may have had the same cause, since its kept wires
had also been through extraction. Trial 3 tried that with the stage as
it now stands, except that the extraction ran in a session of its own, so
the routed wires stayed as the route stage wrote them, and only the
touched nets' wires were destroyed (2,237 cells added, 4,407 nets). The
router now converged from 2,560 violations after its first pass to 409 in
the third, at 4 threads, and then stopped:

::

   [ERROR DRT-1231] Pin g_bank\[3\].u_bank_probe.last_key\[26\]$_DFFE_PP_/SE does not have access point

That pin is on the ``scan_en`` branch of bank 3, next to the slew repair.
Trial 4 repeated trial 3 at 8 threads after ``pin_access``, and also
destroyed the wires of every net with a pin that had no preferred access
point. All 1,574 such nets end at macro pins, which keep no access point
in the database, so the check did not find the failing pin. The router
went from 4,841 violations to 528 and stopped on the same
``DRT-1231`` at the same pin. A retry that destroys the wires of the net
named in the error and routes again was not written, so the stage still
routes every net.

2. Release 1.0
==============

The stage as committed in f06c5ca ran in the clean build of release 1.0
(``runs/release.rst``). It took 3,089 s at 8 threads, of which the route
took about 40 minutes and went from 11,990 violations after the first
pass to 0 after the eighth.

The stage's report (``5_4_eco.rpt`` in the flow's reports) lists the endpoints
that it found under 15 ps at FF, worst first. Of the 1,000 that it
prints, 858 are scan inputs (``SI``) that the flow times with
``scan_en`` free, and 60 are SRAM address, data or enable pins:

::

   before  fast: 1000 hold endpoints below 15 ps
        2.8  g_bank[2].u_bank_probe.final_index[2]$_DFFE_PP_/QN -> g_bank[2].u_fingerprint_ram.u_macro/addr_in[2]
        3.8  u_lookup_sequencer.lookup_key[35]$_DFFE_PP_/QN -> u_run_former.g_slot[3].payload[53]$_DFF_P_/SI
        3.9  g_level[1].u_summary_probe.last_fence[51]$_DFFE_PP_/QN -> u_run_former.g_slot[2].key[16]$_DFF_P_/SI
        4.2  u_request_port.request_fields[47]$_DFFE_PP_/QN -> u_run_former.g_slot[3].key[22]$_DFF_P_/SI

The cells that it added are 2,227 BUFx2 hold buffers and 10 buffers of
the slew repair (six BUFx24, two SLVT BUFx2, a BUFx6f and a BUFx12). No
cell was resized.

.. table:: Slack before and after the ECO stage, sign-off figures

   ======================== ====================== ======================
   Figure                   Run full 2 (no ECO)    Release 1.0
   ======================== ====================== ======================
   hold, func SS/TT/FF      +23.2 / +10.9 / +2.8   +29.1 / +17.5 / +10.4
   hold, shift SS/TT/FF     +23.2 / +10.9 / +2.8   +29.1 / +20.0 / +12.1
   setup, func SS           +25.5                  +19.9
   max slew, FF             294.6 ps               255.3 ps
   cells, cell area         45,605, 5,859.0 um2    47,842, 6,024.5 um2
   router, DRC violations   0, 0                   0, 0
   ======================== ====================== ======================

Hold has at least +10 ps at every corner in both modes, and every check
of sign-off passes. Setup at SS is 0.1 ps short of the +20 ps aimed at,
on a merge lane's gate-enable path whose new wires cost 5.6 ps. The
outline, the chains (791 or 792 flops) and the pin sides are unchanged,
and ``check_floorplan`` and ``scan_shift`` passed on the final database.

3. Trials toward a stage that keeps the wires
=============================================

These trials ran on a copy of release 1.0's ``5_route.odb``, so the
repair found the same endpoints as trials 3 and 4 and the release.

Trials S1 and S2 tried to hold the untouched nets as they are, with 200
hold buffers' output nets unrouted and every other routed net set special
(``dbNet setSpecial``) with its guides cleared, at 6 threads. In S1 the
router routed the 200 nets in 1 minute 50 with no violation and a peak
of 7.3 GB, then crashed while it wrote the access points back:

::

   2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
   3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The small memory suggests that it never read the special nets' wires as
obstacles, so its clean result is not to be trusted. S2 ran ``pin_access``
before the nets were set special and routed with ``-no_pin_access``. It
read them (17 GB) and had 331 violations at 90% of its first pass after
12 minutes, and was stopped. Holding nets as special is therefore not
used.

Trial 5 ran the extract and repair sessions as now committed, then a
route session that kept the untouched wires, at 6 threads. The extract session wrote the wire
data of 46,070 nets and the SPEF in 124 s, and the repair session took
249 s, changed 2,237 cells and gave 4,407 touched nets new guides, as in
trial 3. The route kept the other wires and stopped in its third pass
after 38.5 minutes:

::

   [INFO DRT-0199]   Number of violations = 2560.    (pass 1, 14 min 52 s)
   [INFO DRT-0199]   Number of violations = 455.     (pass 2, 14 min 4 s)
   [ERROR DRT-1231] Pin g_bank\[3\].u_bank_probe.last_key\[26\]$_DFFE_PP_/SE does not have access point

That version tried to find the pin in a log written by ``log_begin``
around ``detailed_route``, to route its net again. The log stayed empty,
so the retry never ran, and it was taken out.

The failing pin was looked at in release 1.0's ``5_route.odb`` and
``5_4_eco_placed.odb``. The flop did not move and its ``SE`` net
(``net7115``, 21 pins, driven by ``place7116``) was not touched. Its
neighbour on the west changed from a ``DECAPx1`` to a ``FILLERxp5``,
since the stage removes every filler and places them again, and a new
hold buffer (``hold14234``) stands 0.7 um further west in the same row.
A standalone ``pin_access`` gave the pin a preferred access point in
trial 4, so the loss arises inside the router's repair of a kept net,
and its exact cause there was not found. Without the cause, the stage
does not rip up that net. A route with kept wires that fails is followed
by a fresh session (``ECO_PART`` reroute) that routes every net again,
as release 1.0 did.

A route that keeps the wires is also slow here. Each of its passes took
about 15 minutes at 6 threads, against about 5 minutes for a pass of
release 1.0's full reroute at 8, so a change of this size gains no time
by it.

4. Kept wires on run 1.1's database
===================================

Three sessions ran on run 1.1 route's database at 6 threads, with the ECO
stage's hold margin at 12 ps (commit 921d7a5's settings), which left 8
endpoints to repair, 23 changed cells and 44 touched nets.

Trial F kept every filler and decap cell where it stood unless a changed
cell now covered it (66,605 of 66,642 cells put back, a scratch version of
the repair session), since the stage had filled the rows afresh and the
decap cells carry M1 obstructions. The route still read 387 violations
after its first pass (run 1.1: 464), took 2,426 s and changed 127
untouched nets (run 1.1: 126). The filler was not the cause, and the
change was not kept.

The control session read ``5_route.odb`` and ran ``detailed_route`` with
nothing changed. Its first pass took 14 minutes and found 191 violations,
all M1 and M2 metal spacing, and every one between a clock net and a
rail:

::

   violation type: Metal Spacing
       srcs: net:clknet_1_0_0_clk_regs net:VSS
       bbox = (47.7540, 103.6890) - (47.7900, 103.7070) on Layer M1

   [INFO DRT-0199]   Number of violations = 191.
   Viol/Layer          M1     M2     M3
   Metal Spacing       75    115      1

The clock nets carry the tree's double-spacing rule. Read back from the
database, their wires' access shapes beside the rails break that rule,
although the router that drew them passed them. The router then reroutes
those nets and their neighbours: 70 of trial F's 127 changed nets were
clock nets. In commit e8d99f3 the route session takes the rule off every
clock net whose wires are kept (the rerouted ones keep it). Sign-off's
rule deck does not know the rule, and the wires keep the spacing that
they were drawn with.

.. table:: ECO route on run 1.1's database, 44 touched nets, 6 threads

   ========================== ============ ============
   Figure                     Trial F      Trial N
   ========================== ============ ============
   rule on kept clock nets    kept         taken off
   violations after pass 1    387          223
   first pass                 15 min 26 s  7 min 35 s
   passes                     4            4
   detailed route             2,426 s      1,147 s
   untouched nets changed     127          71
   ========================== ============ ============

The M1 violations are gone and the first pass takes half the time. The
rest of trial N's first-pass violations are shorts and end-of-line
spacing where the 44 rerouted nets meet kept wires.

The release 1.1 build ran the ECO stage with and without the change, on
the same routed database and the same repair (96 changed cells, 192
touched nets), at 8 threads. Without the rule, the router rerouted all
67 freed clock nets, the clock root and the gated trunks among them, and
the extracted hold at FF fell by 2.4 ps on the run former's payload
registers, below the 10 ps goal. Commit c8c36d3 therefore keeps the rule,
and the release is the build without the change.

.. table:: ECO stage of the release 1.1 build, 8 threads

   ========================== ================= =================
   Figure                     Rule kept         Rule taken off
                              (921d7a5)         (e8d99f3)
   ========================== ================= =================
   passes, violations         570, 194, 175,    408, 42, 20, 0
                              2, 0
   detailed route             1,774 s           923 s
   untouched nets changed     144 (71 clock)    80 (67 clock)
   hold FF after, ps          +11.6             +9.2
   setup SS after, ps         +23.4             +23.0
   ========================== ================= =================

Trial 7 ran trial 5 again on release 1.0's database with the rule taken
off (commit e8d99f3, 2,237 changed cells, 6 threads). It stopped on the
same pin after 1,365 s, in its third pass (2,430 and 285 violations after
the first two), so the clock rule does not cause ``DRT-1231`` there. The
filler kept in place (trial F) was not tried on that database:

::

   [ERROR DRT-1231] Pin g_bank\[3\].u_bank_probe.last_key\[26\]$_DFFE_PP_/SE does not have access point

5. Open
=======

- The kept-wire ECO route of release 1.1 takes 29.6 minutes at 8 threads
  against the 10 minutes aimed at, and changes 144 untouched nets, 71 of
  them clock nets. Its first two passes visit the whole block whatever
  was touched, and the reloaded clock wires break their spacing rule
  against the rails. Taking the rule off halves the route but reroutes
  the clock nets without it and costs hold.
- On release 1.0's database the kept-wire route stopped on ``DRT-1231``
  at the same pin four times (trials 3, 4, 5 and 7). Its cause inside the
  router was not found. The fall-back session has not run.
