..
   ==========================================================================
   grade_1050.rst  Closing the 1,050 MHz grade at 952 ps
   ==========================================================================

==================================
Run record: the 1,050 MHz grade
==================================

The block gets a second grade at 952 ps on the layout that the flow now
closes at that period (specification, section 8). This record gives the
failing path classes at 952 ps before any fix, the trials on the clock
gates' enables, and the build of release 1.2. Every table of path
classes was written by ``make path_classes`` (``scripts/path_classes.tcl``):
the slow corner only, the functional constraints as sign-off reads them
(``scan_en`` held at 0) unless a table says the flow's, clocks as built,
one line a class of failing endpoints, the class being the capturing
register group and pin and the launching group, with indices and bit
numbers folded.

1. Release 1.1 at 952 ps
========================

Release 1.1's final database and SPEF (commit 73e4033's build) timed at
952 ps. It is the grade as release 1.1 left it: 64 endpoints fail, WNS
-21.5 ps and TNS -490.8 ps, which is sign-off's +26.5 ps at 1,000 ps less
the 48 ps.

.. code-block:: text

   # endpoints  worst_ps  capture (pin) <- launch
       29     -21.5  u_flush_port.flush_address[*] D <- port
        2     -21.4  u_merge_payload_lane.g_leaf[*].u_leaf_gate.u_icg ENA <- u_merge_key_lane.g_leaf[*].slot_key[*][*]
        2     -18.3  u_merge_key_lane.g_leaf[*].u_leaf_gate.u_icg ENA <- u_merge_key_lane.g_leaf[*].slot_key[*][*]
       11     -13.3  u_merge_payload_lane.g_leaf[*].slot_payload[*][*] D <- u_merge_key_lane.g_leaf[*].slot_key[*][*]
       18     -11.1  flush_data[*] D <- port
        1      -6.6  u_merge_key_lane.leaf_count[*][*] D <- u_merge_key_lane.g_leaf[*].slot_key[*][*]
        1      -0.4  u_request_port.req_ready D <- port

The port classes start at ``flush_ready`` (east, 450 ps outside) and
``req_valid`` (west, 400 ps outside), whose budgets stay in picoseconds
and so lose the whole 48 ps. ``flush_ready`` fans out to the enables of
the 32 flush address and 256 flush data registers. The other classes are
the merge lanes' compare of the key slots: into the leaf clock gates'
enables, into the payload slots and into the leaf counts.

2. The flow at 952 ps, to the clock tree (run 952 cts)
======================================================

Commit d22d8bd's flow, with an earlier ``flow/pins.tcl`` that placed the
pins with ``place_pin`` (203 M6 pins came out 1 nm wider than release
1.1's; the committed version writes each rectangle exactly), synthesis
to global routing at 8 threads as variant ``g952``. Synthesis at 952 ps
gave the same area as at 1,000 ps, 12,961.1 um2 with the macros, so the
outline would not have moved in this release.

.. table:: Trial g952 by stage, slow corner setup, fast corner hold

   ============== ======== ======== ======== ========= ======
   Stage          Setup ps Hold ps  Cells    Area um2  SLVT
   ============== ======== ======== ======== ========= ======
   clock tree     +7.3     +9.7     41,273   5,550.6   194
   global route   +5.2     +11.2    41,821   5,590.7   203
   ============== ======== ======== ======== ========= ======

The global-route figure is the flow's, with ``scan_en`` free and its
paths without a setup check; release 1.1's flow read -19.8 ps there at
1,000 ps, all of it on ``scan_en``. The route stage added 255 and 283
hold buffers (release 1.1: 796). Detailed routing was stopped, since the
release build below started from the same flow.

Before any fix. The clock-tree stage writes its database before its
timing repair only in a scratch copy of ``flow/cts_repair.tcl``, so the
table below comes from trial ``g952n``: the same placed database, the
clock-tree stage of that copy, and the split script of section 3 with no
gate split (it legalized once more). 34 endpoints fail, WNS -66.5 ps and
TNS -404.0 ps; the stage's repair then resized 19 cells and added 3
buffers, and the stage ended at +7.9 ps with none failing.

.. code-block:: text

   # endpoints  worst_ps  capture (pin) <- launch
        3     -66.5  u_merge_key_lane.g_leaf[*].u_leaf_gate.u_icg ENA <- u_merge_key_lane.g_leaf[*].slot_key[*][*]
        2     -48.6  u_merge_payload_lane.g_leaf[*].u_leaf_gate.u_icg ENA <- u_merge_key_lane.g_leaf[*].slot_key[*][*]
        1     -19.8  u_merge_key_lane.node_count[*][*] D <- u_merge_key_lane.g_node[*].slot_key[*][*]
       14     -14.3  u_merge_key_lane.g_node[*].slot_key[*][*] D <- u_merge_key_lane.g_node[*].slot_key[*][*]
        1     -12.9  u_merge_key_lane.g_node[*].slot_last[*] D <- u_merge_key_lane.g_node[*].slot_key[*][*]
        1      -8.9  u_merge_key_lane.g_node[*].u_node_gate.u_icg ENA <- u_merge_key_lane.g_node[*].slot_key[*][*]
        6      -8.3  u_merge_payload_lane.g_leaf[*].slot_payload[*][*] D <- u_merge_key_lane.g_leaf[*].slot_key[*][*]
        6      -4.2  u_merge_key_lane.g_leaf[*].slot_key[*][*] D <- u_merge_key_lane.g_leaf[*].slot_key[*][*]

The port classes of section 1 are gone at this point: synthesis and the
floorplan's and placement's repair, now at 952 ps, close them. What is
left is the merge key compare, and above all the leaf clock gates'
enables.

3. The clock gates' lead
========================

A clock gate's enable is launched by the slot registers behind the gate
and captured at the gate's clock pin, which the tree reaches earlier than
those registers by the depth of the gated subtree. In trial g952 after
the clock tree each merge leaf gate drives 257 to 263 registers spread
over about 80 by 94 um (key lane) or 45 by 120 um (payload lane). The
gate's clock pin is at 167 to 192 ps at SS and its registers' mean at 321
to 341 ps: the gate leads by 142 to 160 ps, three buffer levels under the
gate. The node gates (128 to 131 registers) lead by 125 to 131 ps. The
enable path therefore has the period less that lead, and the gate sits
where the tree must put it.

The cause is the size and spread of each gated group. Two trials split
each large gate into copies that share its clock, enable and test enable,
each driving one compact group of its registers by recursive bisection
across the longer side, placed at the group's centre (scratch script
``gate_split.tcl``, not kept).

.. table:: Gate split trials, clock-tree stage, slow corner

   ================= ======= ====== ============ ============= ======== ========= =====
   Trial             Split   Copies Merge lead   Before repair After    Area um2  SLVT
   ================= ======= ====== ============ ============= ======== ========= =====
   g952 (no split)   none    0      125-160 ps   -66.5 ps      +7.3     5,550.6   194
   split 1           24 regs 160    74-83 ps     -246.2 ps     +5.3     5,603.6   212
   split 2           64 regs 48     86-98 ps     -127.8 ps     +6.6     5,612.8   220
   ================= ======= ====== ============ ============= ======== ========= =====

Split 1 split every gate over 24 registers before the tree, on trial
g952's placed database (variant ``g952s``). Split 2 split every gate over 64 registers after
global placement, so that repair_design and detailed placement saw the
copies; it ran on a scratch clone from synthesis. Both cut the lead by
about half, but the enable now has to reach copies spread over the whole
group, and its wire and buffers cost as much as the lead gave: before
repair the worst enable was 180 and 61 ps worse than without a split,
after repair the stage ended 2.0 and 0.7 ps worse, and area, SLVT and hold
were worse too (split 1 fast hold +7.9 ps, split 2 +8.5 ps, against
+9.7). Neither was kept. The lead stays, and the clock-tree stage's
repair closes these paths by sizing at 952 ps (section 2).

A third kind of fix, deciding the enable a cycle earlier in the RTL, would
change the merge lanes' microarchitecture; the merge latency has no cycle
to spare (plan review, G3), and it was not needed, since the flow closes
952 ps without it.

4. Release 1.2 build
====================

Two builds of the release's flow, both at 8 threads.

Build 1 (run 1.2 build 1). A clean clone of d22d8bd with the locked files
beside it and an empty build folder, ``make views``: synthesis 59 s,
floorplan 62, placement 238, clock tree 333, route 2,844, ECO 4,120,
final 160. The stage figures at SS (setup) and FF (hold):

.. table:: Build 1 by stage

   ============== ======== ======== ======== ========= ======
   Stage          Setup ps Hold ps  Cells    Area um2  SLVT
   ============== ======== ======== ======== ========= ======
   clock tree     +5.4     +7.8     41,171   5,543.7   230
   global route   +5.3     +12.0    41,794   5,589.4   246
   ECO, extracted -15.7    +4.5     n/a      n/a       n/a
   ECO, repaired  +23.9    +4.5     n/a      n/a       n/a
   final          +4.3     +10.6    41,882   5,597.3   301
   ============== ======== ======== ======== ========= ======

The route stage's global routing added 331 and 291 hold buffers. The
path classes of its global-route database at 952 ps are the same with the
flow's constraints (``scan_en`` free, no setup check from it) and with
sign-off's: 4 endpoints in 2 classes, WNS -4.8 ps, on a fresh global
route of that database, none from ``scan_en`` (plan review, G2).

The ECO stage changed 140 cells (resized for setup, and new slew and hold
buffers) and destroyed the wires of the 301 nets on them. Its
kept-wire route stopped in the second optimization pass on ``DRT-1231``
at ``g_bank[1].u_bank_probe.key[30]$_DFF_P_/SI``, a net the ECO had not
touched, and the fall-back routed every net again in 2,410 s. Setup fell
from the repair's +23.9 ps to +4.3 ps. Sign-off's timing group on this
build (``--only timing``) passed slack but failed ``electrical`` (slew
over 0.32 ns on 15 pins at SS, 27 at FF) and ``clocks`` (one clock pin at
76.9 ps at TT); the build was not signed off. Commit 977655d then added
the ``repin`` fall-back to the ECO stage.

Build 2 (run 1.2 build 2). Build 1's folder copied, and ``make views`` in
a clone of 977655d: every stage up to route was up to date by its hash,
so the ECO stage and the final stage ran again (ECO 3,640 s, final 160).
The kept-wire route stopped on the same pin in the same pass; ``repin1``
destroyed the wires of 220 nets of the cells within 2 um of it and routed
521 nets clean in 1,720 s, keeping the wires of 41,682 nets (108 others
changed by the router). Figures after the route: setup +5.3 ps at SS,
hold +12.0 ps at FF. The worst path runs from the merge key slots
through ``net9126``, a 58-load net driven by a BUFx24 that the ECO
stage's slew repair added: its wire adds 148 ps (section 5). ``make clock_figures``: mean clock arrival 292.8 ps at SS (267.7
to 333.0) and 178.5 ps at FF (162.8 to 206.2); a derated early arrival at
an output lies up to 70.6 ps (SS) and 45.6 ps (FF) before the late one
without derates (release 1.1 at SS: 292.0 ps, 59.9 ps). ``make
hold_cells``: 1,813 hold buffers (clock tree 1,115, route 622, ECO 76;
scan inputs 405, memories 107, data 1,301).

Sign-off on build 2 with both configurations (views copied into the
working tree, not committed):

.. table:: Build 2 at sign-off

   =============================== ==================== ====================
   Figure                          abelia_fim (1,000)   abelia_fim_1050
   =============================== ==================== ====================
   setup func SS / TT / FF, ps     +53.3 / +177.2 /     +5.3 / +129.2 /
                                   +222.9               +174.9
   hold func SS / TT / FF, ps      +30.3 / +19.4 /      the same
                                   +10.7
   hold shift FF, ps               +12.0                the same
   power, IR drop                  83.6 mW, 1.82%       not run (workload at
                                                        1 ns, see below)
   DRC, cell area, SLVT            0, 5,597.3 um2,      the same
                                   0.72%
   clock skew, port skew, ps       56.7, 20.5           the same
   failed                          electrical, clocks,  electrical, clocks,
                                   record               power, ir, record
   =============================== ==================== ====================

``electrical`` failed on slew at TT and FF on the loads of ``net9126``
(up to 0.353 ns against 0.32), and ``clocks`` on the clock pin of
``u_run_former.g_slot[0].payload[23]`` at 75.4 ps at TT against 60: the
tree builder hung it 77 um from a BUFx12f, and the clock-tree stage's
slew repair upsizes only BUFx8 drivers. Both are the flow's: the first
comes from the ECO stage's repair (section 5), the second from the clock
tree. ``record`` has no row for
the new layout. The 1,050 MHz configuration's power check needs the
workload at 952 ps; its configuration now passes
``+period_ns=0.952`` ahead of the period that sign-off appends, and
``signoff run --only power,ir`` of that configuration on build 2 then
passed: 87.7 mW (macros 73.6 mW) and 1.91% of IR drop at 1,050 MHz.

5. Cause of the slew misses and the setup loss
==============================================

``net9126`` is driven by ``wire9127``, a BUFx24 that the ECO stage's own
slew repair (``repair_design``) inserted: 12 buffers in 7 nets. The ECO's
repair session reads the extracted SPEF but never sets up a parasitics
estimate, so the resizer timed every net that it added or changed with
wire-load models, which ASAP7 does not have (``EST-0027 no estimated
parasitics. Using wire load models``, three times in build 2's repair log
and twice in release 1.1's). The new 58-load net was thus timed with no
wire: the repair read +23.9 ps, and the routed net adds 148 ps on the
worst path and slews up to 0.353 ns. The kept-wire route is not the
cause; build 1's full reroute and build 2's repin gave the same +4.3 and
+5.3 ps. The fix is to call ``estimate_parasitics -placement`` before
the SPEF is read in the repair session, so that added and changed nets
get the placement estimate and routed nets keep their extracted values.

The clock pin at 75.4 ps is the tree builder's: in the clock-tree
database already, ``u_run_former.g_slot[0].payload[23]`` hangs on a
level-4 net of 6 loads whose BUFx12f sits 77 um away. The clock-tree
stage upsizes only BUFx8 drivers of pins over 60 ps at SS, so it left
this one.

Trial of that fix (run estimate trial). Build 2's folder copied, and a
scratch ``flow/eco.tcl`` with ``estimate_parasitics -placement`` before
the SPEF and a BUFx4 beside each register clock pin over 60 ps at SS (one
was buffered); only the ECO and final stages ran. The repair session gave
no ``EST-0027``, read +22.5 ps after its setup repair and changed 118
cells (250 nets). The kept-wire route stopped on the same pin, and
``repin1`` routed clean in 1,807 s. After the route the stage's
extraction read setup -6.3 ps at SS and hold +9.0 ps at FF, worse than
build 2. The estimate alone therefore does not close the grade, and
sign-off was not run on this trial. Not kept; the patch is not committed.

6. Why the repair's slack did not hold after routing
=====================================================

Two losses, not one. Detailed routing took 21 ps of setup slack against
the global routes in build 1 (+5.3 ps at global routing, -15.7 ps
extracted before the ECO stage), while the flow's setup repair aimed only
5 ps above the period. And the ECO repair's own gains did not survive its
route: +23.9 to +4.3 ps in build 1, +22.5 to -6.3 ps in the estimate
trial.

The second loss comes from the placement estimate. A scratch script
timed build 2's routed database twice, with the placement estimate and
with its extracted SPEF, and compared each net's largest wire delay from
driver to load (every net with 19 or more loads and one in seven of
those with 2 to 18, 3,027 nets):

.. table:: Extracted wire delay against the placement estimate, build 2

   ============ ====== ============== ========================================
   Loads        Nets   Sum, ratio     Nets over 5 ps: median ratio
   ============ ====== ============== ========================================
   2 to 3       1,797  0.95           0.90 (88 nets)
   4 to 8       438    0.89           0.94 (120 nets)
   9 to 18      145    1.13           1.27 (64 nets)
   19 to 38     423    1.39           1.57 (375 nets)
   39 to 78     220    1.90           1.85 (110 nets)
   79 and more  4      2.11           1.84 (4 nets)
   ============ ====== ============== ========================================

A net of 19 or more loads routes 1.4 to 2.1 times slower than the
estimate says. When the ECO repair changes any cell on such a net, the
timer drops the net's extracted parasitics and estimates it again, so
the repair sees a gain that the route takes back. In the estimate trial
and in trial swap below, the repair resized ``place6194``, a load of the
72-load net of ``place6195`` on the ``flush_ready`` fan-out; routed,
that net took 64 ps to reach it with a 197 ps slew, and the flush
address paths read -6.4 and -12.4 ps.

7. Release 1.2 build 3
======================

Commit 529fe47 sets the flow's setup margin to 30 ps before routing, and
gives the ECO repair the placement estimate before the SPEF (no
``EST-0027``) and a BUFx4 beside each register clock pin over 60 ps at SS
on extracted parasitics. Commit 3c1a421 then keeps the place and wires of
every cell that the ECO repair only swaps between L and SL, since the
kit's two views of a cell differ only in the implant layer (all 212 cells
compared).

Trial margin (run margin cts). Build 2's placed database, the clock-tree
stage with the 30 ps margin (and a clock pin buffer at the clock-tree
stage, which found no pin over 60 ps on the placement estimate and was
left out of the commit): +34.0 ps at SS and +7.9 ps hold at FF, 41,206
cells, 5,546.6 um2, SLVT 338 (build 2's stage: +5.4 ps, 5,543.7 um2). Its
global route at 6 threads read +30.2 ps; detailed routing was stopped.

Build 3 (run 1.2 build 3). A clean clone of 529fe47 with the locked files
beside it and an empty build folder, ``make signoff`` at 8 threads. The
clone was moved to 3c1a421 while it routed, before its ECO stage began;
no input of an earlier stage differs between the two commits, so its
stages are those of a clean build of 3c1a421. Synthesis 44 s, floorplan
41, placement 178, clock tree 293, route 2,742, ECO 2,146, final 140.

.. table:: Build 3 by stage

   ============== ======== ======== ======== ========= ======
   Stage          Setup ps Hold ps  Cells    Area um2  SLVT
   ============== ======== ======== ======== ========= ======
   clock tree     +34.0    +7.9     41,206   5,546.6   338
   global route   +30.2    +12.0    41,769   5,589.0   386
   ECO, extracted +18.3    +5.2     n/a      n/a       n/a
   ECO, repaired  +30.1    +12.0    n/a      n/a       n/a
   final          +24.6    +10.2    41,899   5,599.4   387
   ============== ======== ======== ======== ========= ======

Detailed routing took 11.9 ps this time. The ECO stage buffered the one
clock pin over 60 ps (``u_run_former.g_slot[0].payload[23]``, 61.5 ps at
SS), inserted 11 buffers in 6 nets for slew, resized one cell for setup,
and added 118 hold buffers; it swapped no threshold. The kept-wire route
stopped on ``DRT-1231`` at
``u_merge_payload_lane.g_node[1].slot_payload[0][31]$_DFFE_PP_/SE``, a
net it had not touched, and ``repin1`` cleared 201 nets around it and
routed 458 nets clean in 1,456 s, keeping 41,738 nets' wires (132 others
changed by the router). Setup fell 5.5 ps from the repair's figure, not
20 to 29 ps as before.

.. table:: Build 3 at sign-off

   =============================== ==================== ====================
   Figure                          abelia_fim (1,000)   abelia_fim_1050
   =============================== ==================== ====================
   setup func SS / TT / FF, ps     +72.6 / +188.8 /     +24.6 / +140.8 /
                                   +231.3               +183.3
   hold func SS / TT / FF, ps      +29.6 / +19.3 /      the same
                                   +10.2
   hold shift SS / TT / FF, ps     +29.6 / +19.5 /      the same
                                   +10.2
   power (TT), macros              83.6 mW, 70.1 mW     87.7 mW, 73.6 mW
   IR drop VDD / VSS               1.80% / 1.84%        1.89% / 1.93%
   clock pin slew at TT, max       46.0 ps              the same
   port registers from the mean    19.6 ps (limit 50)   19.6 ps (limit 47.6)
   DRC, cell area, SLVT            0, 5,599.4 um2,      the same
                                   0.92%
   failed                          stale pending rows   the same
                                   (electrical, clocks,
                                   rebuilt)
   =============================== ==================== ====================

Every other check passed in both configurations, the goals included
(latencies 14, 823 and 766 cycles, intervals 3.9996 and 11.999). The
pending rows for slew, the clock pin, the views and the setup goals were
then removed (commit 71af461), and the views of build 3 committed. The
project's checks in the same run: ``check_floorplan`` (die 181.60 x
145.26 um, chains of 791 and 792 flops), ``check_vt`` (387 SLVT cells,
0.92%), ``check_pins`` (697 pins equal), ``check_views``, ``scan_shift``,
``hold_cells``: 1,822 hold buffers (clock tree 1,144, route 560, ECO 118;
scan inputs 401, memories 112, data 1,309), against release 1.1's 1,809.
``make clock_figures``: mean clock arrival 285.7 ps at SS (260.6 to
334.3) and 176.3 ps at FF (161.2 to 210.8); a derated early arrival at an
output lies up to 70.8 ps (SS) and 45.3 ps (FF) before the late one
without derates.

Path classes after (``make path_classes`` on build 3's final database
and SPEF, sign-off's constraints, 952 ps, SS): no failing endpoint, WNS
+24.6 ps. The worst paths are the merge key compare into
``u_merge_key_lane.g_leaf[2].slot_key[3][*]`` (+24.6 ps and up), then the
leaf clock-gate enable (+40.5 ps) and the ``flush_ready`` fan-out into
the flush data and address enables (+43.5 ps and up).

Trial swap (run swap tr.). Build 2's routed database and SPEF with
3c1a421's ECO stage at 6 threads: the repair kept 22 swaps' wires and
rerouted 185 nets, read +22.5 ps, and after its ``repin1`` route -12.3 ps
at SS and +9.0 ps hold at FF, on the ``flush_ready`` paths through the
resized ``place6194`` (section 6). Keeping the swaps' wires does not
address the estimate, and build 2's routed slack (-15.7 ps) left the
repair too much to do.

Trial scale (run scale tr.). Build 2's routed database and SPEF with
3c1a421's ECO stage at 6 threads and one scratch change: the repair
session's wire resistance and capacitance per um for the placement
estimate at 1.4 times the platform's, from the table of section 6. The
repair read +18.6 ps (it stops short of its 22 ps margin, since what it
changes is now timed slower), swapped 207 cells' thresholds with their
wires kept and rerouted 292 nets; ``repin1`` routed clean in 2,009 s
(532 untouched nets changed by the router). After the route setup read
+12.0 ps at SS and hold +9.1 ps at FF: 24.3 ps better than trial swap
and 18.3 ps better than the estimate trial on the same routed database,
and 6.6 ps below the repair's figure. It is not in the flow: build 3
closed without it, and it has run on one layout only (README, open
items).

8. Release 1.2
==============

Commit cc39366 holds build 3's views and records. ``make signoff
SIGNOFF_FLAGS=--release`` in build 3's clone moved to cc39366 (every
stage up to date by its hash; views, project checks and both sign-off
runs again, 1,007 s) ended ``SIGNOFF PASS abelia_fim: 30 passed; not
applicable: frozen, antenna, levels, faults`` and ``SIGNOFF PASS
abelia_fim_1050: 30 passed`` with the same four not applicable, lock
included. Two more DRC draws on build 3's GDS (``signoff run --only drc
--seed 2`` and ``--seed 3``) passed.
