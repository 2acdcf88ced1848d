..
   ==========================================================================
   full_pass.rst  First full passes to GDS and the whole sign-off
   ==========================================================================

==========================================
Run record: first full passes and sign-off
==========================================

The frozen RTL (commit 2ea2ba5) was taken from synthesis to GDS with
``make final`` (``NUM_CORES`` = 8), and ``signoff run`` judged the routed
database and GDS in both modes at the slow, typical and fast corners
(``-j 8``). Run full 1 used the flow of commit 1ea2a0e. Its misses were
fixed at their cause in the flow and the sign-off configuration, and run
full 2 repeated the pass from placement.

1. Run full 1
=============

Synthesis, floorplan, placement, clock tree, routing and finishing took
55 s, 47 s, 229 s, 384 s, 2,664 s and 197 s. Global route ended with no
overflow, at 31.5% use of M2 and 32.7% of M3. Detailed route started with
11,628 violations, mostly end-of-line keep-out on M2, and reached 0 after
seven iterations. The sign-off verdict was FAIL, with 24 checks passed and
four failed.

::

   FAIL  structure    6 of 7 items passed, 37 s
           fail constant_output: 11 constant outputs not listed under [[allow]] what = "constant_output": result_data[37], ...
   FAIL  electrical   12 of 13 items passed, 120 s
           fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
   FAIL  ir           1 of 2 items passed, 420 s
           fail drop/VSS: 3.2319 % (at most 3), 22.6 mV at clkbuf_4_10__f_clk_regs (165.834, 66.42)
   FAIL  clocks       8 of 10 items passed, 484 s
           fail slew/func/TT: 60.47 ps (at most 60), u_run_former.g_slot[1].payload[31]$_DFF_P_/CLK; 1 of 6330 pins over

Each class of miss had its own cause.

- ``constant_output``: ``result_data[47:37]`` is the reserved field of the
  result beat, which the interface document defines as zero. It is now
  listed under ``[[allow]]`` with that reason.
- ``port_buffers``: the RTL ties ``scan_out`` low, so synthesis gave those
  ports no buffer, and the chain stitching connected the last flop of each
  chain straight to the port. The stitching script now adds a BUFx4 inside
  each such pin.
- ``ir``: the feed points of VDD were centred on the die and those of VSS
  were set 25 um east of them, which left VSS three columns (9 points)
  against VDD's four (12). The VSS drop was 14.5 mV on average and 19 to
  23 mV in every 20 um band across the die, so the count of feed points,
  not the distance to them, set the drop. The two rails' columns now
  alternate 25 um apart and are centred as one pattern, each rail at 50 um
  pitch with 12 points. A trial of ``signoff run --only ir`` with those
  points on the layout of run full 1 passed VSS and failed VDD at 3.08%
  (21.6 mV at ``g_bank[0].u_fingerprint_ram.u_macro``). Both rails stood
  near 3% wherever they were fed, so most of the drop lies in the M8 and
  M9 straps beside each point. The mesh now has a 1.6 um strap of each
  rail every 5.4 um on both layers instead of every 10.8 um.
- ``clocks``: the last level of the run former's gated subtrees drives its
  registers straight from a BUFx8. One long such net reached 73.5 ps at
  slow and 60.47 ps at typical. The clock tree hook now upsizes to BUFx12f
  every clock driver that has a clock pin over 60 ps at slow.

The passing checks gave the figures below.

.. table:: Figures of run full 1

   ============================== ==========================================
   Figure                         Value
   ============================== ==========================================
   setup slack, func              +16.8 ps SS, +138.5 ps TT, +200.7 ps FF
   hold slack, func               +12.5 ps SS, +10.4 ps TT, +4.2 ps FF
   setup slack, shift             +5,428.7 ps SS, +5,575.0 TT, +5,650.7 FF
   hold slack, shift              +12.5 ps SS, +10.4 TT, +4.2 FF
   clock latency, skew            299 ps SS, 61 ps
   port register skew             15.1 ps
   router violations, DRC         0, 0 (57 of 285 windows)
   antenna                        no rules in the kit
   IR drop                        VSS 3.23% (22.6 mV), VDD within 3%
   power (func, TT)               83.6 mW, of which macros 70.1 mW
   cells, SLVT                    45,448, 235 (0.5%)
   cell area, utilization         5,849.1 um2, 58.0% with macros
   die, core                      181.60 x 145.26 um, 176.20 x 140.94 um
   wire length                    310,008 um, 439,824 vias
   ============================== ==========================================

The flow's own report at the end of run full 1 read setup +0.2 ps at slow,
on a path from ``scan_en`` that the flow leaves free and sign-off holds at 0
in ``func``, and hold +4.2 ps at fast.

2. Run full 2
=============

Run full 2 used the flow of commit 6099f3e, with the fixes above, and was
started by ``make signoff SIGNOFF_FLAGS=--record``. Synthesis was current;
floorplan, placement, clock tree, routing and finishing took 42 s, 207 s,
376 s, 2,750 s and 181 s. The clock tree hook upsized 3 clock drivers.
Global route ended with no overflow, and detailed route went from 11,785
violations to 0 in seven iterations. The project's checks passed:
``check_withdrawn`` (every netlist, every database and the GDS),
``check_floorplan``, ``check_vt`` (201 SLVT cells of 45,605, 0.44%),
``check_ir_sources``, ``scan_shift`` on the final database (chains of
791, 791, 791, 792, 791, 791, 791 and 792 flops) and ``xcheck.sh``. The
sign-off verdict follows.

::

   PASS  electrical   13 of 13 items passed, 107 s
   PASS  slack        36 of 36 items passed, 109 s
   PASS  ir           2 of 2 items passed, 561 s
   PASS  clocks       10 of 10 items passed, 525 s
   PASS  drc          3 of 3 items passed, 563 s
   SIGNOFF PASS abelia_fim: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of both runs are compared below.

.. table:: Figures of runs full 1 and full 2

   ============================== ========================= =========================
   Figure                         Full 1                    Full 2
   ============================== ========================= =========================
   verdict                        FAIL, 4 checks            PASS
   setup slack, func SS/TT/FF     +16.8 / +138.5 / +200.7   +25.5 / +150.5 / +208.5
   hold slack, func SS/TT/FF      +12.5 / +10.4 / +4.2      +23.2 / +10.9 / +2.8
   setup slack, shift SS/TT/FF    +5,428.7 / +5,575.0 /     +5,444.6 / +5,587.2 /
                                  +5,650.7                  +5,654.0
   hold slack, shift SS/TT/FF     +12.5 / +10.4 / +4.2      +23.2 / +10.9 / +2.8
   scan chains                    791 or 792 flops (8)      791 or 792 flops (8)
   clock latency SS, skew         299 ps, 61 ps             288 ps, 56 ps
   port register skew             15.1 ps (limit 50)        13.6 ps (limit 50)
   clock pin slew TT              60.47 ps (limit 60)       44.99 ps
   IR drop VDD / VSS              2.92% / 3.23%             1.63% / 1.82%
   power (func, TT)               83.6 mW                   83.5 mW
   cells, SLVT                    45,448, 235 (0.5%)        45,605, 201 (0.4%)
   cell area, utilization         5,849.1 um2, 58.0%        5,859.0 um2, 58.1%
   wire length, vias              310,008 um, 439,824       309,410 um, 440,979
   router violations, DRC         0, 0                      0, 0
   DRC markers of stock rules     34,323                    46,063
   ============================== ========================= =========================

Times are in ps. DRC ran on 57 of the die's 285 windows of
10 um, as sign-off draws them on a die of this size. Two further draws on
the layout of run full 2, ``signoff run --only drc --seed 2`` and
``--seed 3``, passed as well. The markers of
the 14 rules that stock ASAP7 blocks also break are counted, not judged.
Their count rose with the denser M8/M9 mesh. The kit has no antenna rules,
and its LVS is a trace of the GDS's metal and vias to the cells' pins.

3. Reproduction
===============

``make signoff`` on a clean clone of commit e227bc3, with an empty build
folder and ``NUM_CORES`` = 8, rebuilt every stage and took 4,066 s. Its
stage reports equal those of run full 2 (``6_final: slow setup WNS 24.9
ps``, ``fast hold WNS 2.8 ps``, 45,605 cells), every project check passed,
and sign-off ended ``SIGNOFF PASS abelia_fim: 28 passed``, with ``record``
24 of 24 against ``runs/signoff.csv``. The lock check was not applicable
there, since the clone had no locked limits beside it.

4. Unchecked
============

The fast-corner hold slack of +2.8 ps is the smallest margin of the block.
Power and IR drop rest on the macros' abstract model at 3 mW each and on a
workload run without cell delays, so glitch power is left out. The scan
shift simulation is zero-delay apart from 10 ps on each flop output, so it
proves the chains' connections and order, and leaves their timing to the
``shift`` mode of sign-off.
