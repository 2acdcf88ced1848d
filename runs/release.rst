..
   ==========================================================================
   release.rst  Clean build and sign-off of release 1.0
   ==========================================================================

=====================================
Run record: release 1.0
=====================================

Release 1.0 was built from an empty build folder on a clean clone of the
repository, with the locked limits beside it, at ``NUM_CORES`` = 8. The
flow is that of commit f06c5ca, the first with the ECO stage as it now
stands, and the views of commit 82b7e38. The later commits up to the
release change documents, ``views/``, ``runs/`` and the sign-off
configuration's ``[[rebuilt]]`` entries, so ``make`` found every stage
current on them by the hash of its inputs.

1. Build
========

``make views`` was started on commit ca447fc. The ECO stage of that
commit was stopped once the trials in ``runs/eco_hold.rst`` had shown its
faults, the fixed stage was pulled in, and ``make views`` went on from the
ECO stage, since every earlier stage was current. The stages took the
times below, 121 minutes in all, and the routed database of the route
stage was bit for bit that of run full 2.

.. table:: Stage times of release 1.0

   ============ ========= ==================================================
   Stage        Time      Result
   ============ ========= ==================================================
   synth        44 s      38,663 cells
   floorplan    44 s      outline as locked, 6,330 scan flops
   place        275 s     chains of 791 or 792 flops
   cts          523 s     as run full 2
   route        3,046 s   0 violations after the seventh pass
   eco          3,089 s   2,237 cells added, 0 violations after the eighth
                          pass
   final        237 s     final report and GDS
   ============ ========= ==================================================

The ECO stage read hold at FF of +2.8 ps and found 2,212 endpoints under
15 ps, all at FF. It added 2,237 cells, mostly BUFx2 hold buffers, and
gave 4,407 nets new guides. Its own figures after the new route were
setup +17.7 ps at SS, against the flow's reference register, and hold
+12.1 ps at FF.

2. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` then ran the project's checks and
the sign-off command. Every project check passed: ``check_withdrawn``,
``check_floorplan``, ``check_vt`` (203 SLVT cells of 47,842),
``check_ir_sources``, ``scan_shift`` (8 chains, 128 bits each),
``check_views`` (LEF and both Liberty views within 0.0006 ps of the block)
and ``xcheck.sh``. Sign-off wrote ``runs/signoff.csv`` and ended as below
in 764 s.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 124 s
   PASS  slack        36 of 36 items passed, 124 s
   PASS  lvs          7 of 7 items passed, 143 s
   PASS  routing      6 of 6 items passed, 464 s
   PASS  ir           2 of 2 items passed, 477 s
   PASS  drc          3 of 3 items passed, 545 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS abelia_fim: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make signoff SIGNOFF_FLAGS=--release`` on the commit that recorded
``runs/signoff.csv`` (df71378) found every stage current, ran the checks
again and ended in 801 s:

::

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS abelia_fim: 30 passed; not applicable: frozen, antenna, levels, faults

DRC runs on 57 of the die's 285 windows, as sign-off draws them. Two more
draws on the release GDS, ``signoff run --only drc --seed 2`` and
``--seed 3``, passed in 449 s and 447 s.

The figures are compared with run full 2 below.

.. table:: Figures of run full 2 and release 1.0

   ============================== ========================= =========================
   Figure                         Full 2                    Release 1.0
   ============================== ========================= =========================
   setup slack, func SS/TT/FF     +25.5 / +150.5 / +208.5   +19.9 / +142.2 / +200.7
   hold slack, func SS/TT/FF      +23.2 / +10.9 / +2.8      +29.1 / +17.5 / +10.4
   setup slack, shift SS          +5,444.6                  +5,442.1
   hold slack, shift SS/TT/FF     +23.2 / +10.9 / +2.8      +29.1 / +20.0 / +12.1
   clock latency SS, FF           288 ps, 175 ps            289 ps, 176 ps
   clock skew, port skew          56 ps, 13.6 ps            56 ps, 14.5 ps
   clock pin slew TT              45.0 ps                   48.0 ps
   IR drop VDD / VSS              1.63% / 1.82%             1.64% / 1.82%
   power (func, TT)               83.5 mW                   83.6 mW
   cells, SLVT                    45,605, 201               47,842, 203
   cell area, utilization         5,859.0 um2, 58.1%        6,024.5 um2, 58.7%
   wire length, vias              309,410 um, 440,979       310,747 um, 452,673
   router violations, DRC         0, 0                      0, 0
   die area, aspect ratio         26,379.5 um2, 1.2502      26,379.5 um2, 1.2502
   ============================== ========================= =========================

Hold now has at least +10 ps at every corner in both modes. Setup at SS
reads +19.9 ps, 0.1 ps short of the +20 ps that the closure aimed at,
although the sign-off bar (no negative slack) is met. The ECO stage routes
every net again, and the new wires of a merge lane's gate-enable path
cost it 5.6 ps (section 3).

3. Worst paths
==============

The five worst setup paths at SS and hold paths at FF in ``func``, from
sign-off's ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``,
are listed below. Times are in ps.

.. table:: Worst setup paths, func, SS

   ====== ============================================ ========================================= =================
   Slack  Start                                        End                                       Class
   ====== ============================================ ========================================= =================
   +19.9  ``u_merge_key_lane.g_leaf[1].slot_key[0]``   ``u_merge_key_lane.g_leaf[0]`` clock      merge node select
          ``[53]``                                     gate enable
   +24.7  ``flush_ready``                              ``u_flush_port.flush_address[23]``        port budget
   +25.2  ``flush_ready``                              ``u_flush_port.flush_address[30]``        port budget
   +26.8  ``flush_ready``                              ``u_flush_port.flush_address[4]``         port budget
   +27.0  ``flush_ready``                              ``u_flush_port.flush_address[0]``         port budget
   ====== ============================================ ========================================= =================

The merge path starts at a leaf's key register behind its own clock gate
and ends at the next leaf's gate enable. The launch clock passes the
gate and three buffer levels, while the capture gate sits near the root,
so the path loses about 175 ps to the clock before any logic:

::

   0.3148 ^ u_merge_key_lane.g_leaf[1].slot_key[0][53]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   0.4096 v u_merge_key_lane.g_leaf[1].slot_key[0][53]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   0.7998 ^ _59124_/Y (NAND2x2_ASAP7_75t_SL)        key compare, 11 levels
   0.9293 v place5191/Y (BUFx5_ASAP7_75t_L)         fanout 42
   1.0500 v _57526_/Y (OR3x2_ASAP7_75t_SL)
   1.0615 v u_merge_key_lane.g_leaf[0].u_leaf_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
   1.1391 ^ u_merge_key_lane.g_leaf[0].u_leaf_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
   -0.0488  library setup time

The four port paths run from ``flush_ready``, which the controller drives
450 ps after the mean clock arrival, to the flush address registers. The
registers are clocked 41 ps before the reference register that the
constraints take for the mean arrival, and the ready's enable fans out to
75 loads ahead of a slow OR3x1:

::

   0.7624 ^ input external delay
   0.9509 v _58431_/Y (INVx4_ASAP7_75t_L)
   1.0030 v place5988/Y (BUFx10_ASAP7_75t_L)        fanout 75, 64.5 fF
   1.1483 v _58523_/Y (OR3x1_ASAP7_75t_SL)          145.3 ps
   1.1964 v u_flush_port.flush_address[23]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
   1.2710 ^ u_flush_port.flush_address[23]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)

.. table:: Worst hold paths, func, FF

   ====== ===================== ================================================ ============
   Slack  Start                 End                                              Class
   ====== ===================== ================================================ ============
   +10.4  ``scan_in[1]``        ``g_level[0].u_summary_probe.key[36]`` SI        port budget
   +10.7  ``scan_in[6]``        ``u_request_port.load_fence_valid`` SI           port budget
   +11.6  ``req_data[140]``     ``u_request_port.request_fields[140]``           port budget
   +12.0  ``req_data[72]``      ``u_request_port.request_fields[72]``            port budget
   +12.1  ``req_data[139]``     ``u_request_port.request_fields[139]``           port budget
   ====== ===================== ================================================ ============

Every one is an input with no delay outside the block (``-min 0`` at the
mean arrival) into a register clocked 24 to 28 ps after the reference
register. The ECO stage's buffers carry them:

::

   0.1627 v input external delay
   0.1663 v scan_in[1] (in)
   0.2099 v hold10880/Y (BUFx2_ASAP7_75t_L)         four hold buffers
   0.2101 v g_level[0].u_summary_probe.key[36]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   0.1870 ^ g_level[0].u_summary_probe.key[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.0047  library hold time

The probe-register paths to the SRAM address pins, the smallest hold
margin of run full 2, are no longer among the five.

At a clock 5% faster (952 ps) every path above +48 ps stays met. The
first change would be the merge lanes' gate enables: computing the enable
from registered compare results one cycle earlier, or hanging each leaf's
gate lower in the tree, recovers most of the 175 ps that the launch clock
spends behind the gate. The second would be the ``flush_ready`` fan-out,
by duplicating its first stage so that no branch drives 75 loads into an
OR3x1, which also lets the east port registers be balanced to the mean.
