..
   ==========================================================================
   scan_order.rst  Scan chains reordered by clock gate and leaf after the tree
   ==========================================================================

===============================
Run record: scan order and hold
===============================

In release 1.0, 858 of the 1,000 worst hold endpoints at FF that the ECO
stage listed were scan inputs (``SI``), and the flow added 5,319 hold
buffers in the clock-tree stage and about 2,200 more in the ECO stage.
The chains are stitched by location after global placement, before the
clock tree exists, so a link often joins two flops that the tree later
puts on different leaf nets and often under different clock gates. A
link is a flop's ``QN`` straight into its neighbour's ``SI``, a few um of
wire behind about 30 ps of clock-to-output at FF, so a few ps of clock
skew and the 5% derate on the part of the clock paths that the two flops
do not share are enough to need a buffer.

1. Cause
========

Every link of the eight chains (6,322 in all) was traced from ``QN`` to
the next ``SI`` in release 1.0's ``4_cts.odb`` and classed by the clock
nets of the two flops. A link's clock domain is the clock gate, or the
clock port, from which its leaf net hangs. Timing is at FF in a session
of the fast corner alone, with placement parasitics and the clock wires
on M5 as in the stage. The skew is the difference of the two flops' late
clock arrivals, and the hold skew is the capture clock's late arrival
less the launch clock's early arrival, less the reconvergence credit.
Length is the distance from ``QN`` to ``SI`` (the link's HPWL).

.. table:: Chain links of release 1.0's 4_cts.odb, by clock branch

   =========================== ====== =========== ============ ======== ============ ========== ===============
   Link                        Links  Skew, mean  Hold skew,   Length,  SI under     Hold       ECO endpoints
                                      of abs (ps) mean (ps)    sum (um) 15 ps at FF  buffers    among the 1,000
   =========================== ====== =========== ============ ======== ============ ========== ===============
   same leaf net               1,347  0.1         0.1          2,701    5            0          0
   other leaf, same gate       1,504  1.7         4.8          5,280    759          138        302
   across a clock gate         3,471  5.8         18.0         12,876   1,517        4,497      554
   all                         6,322  3.6         11.1         20,857   2,281        4,635      856
   =========================== ====== =========== ============ ======== ============ ========== ===============

The ECO column classes 856 of the 858 ``SI`` endpoints of the ECO stage's
report (``5_4_eco.rpt``) by the links of ``4_cts.odb``. The other two are the
first flops of chains 2 and 3, launched from the ``scan_in`` ports. No
link on one leaf net needed a buffer, and 4,635 of the stage's 5,319 hold
buffers sit on links between different leaves. The worst cross-gate link
had 30.7 ps of skew at FF.

2. Fix
======

``flow/scan_reorder.tcl`` is sourced by ``flow/cts_repair.tcl`` after the
memory clock pins are hung on the register tree and the constraints are
read, and before the clock pin upsizing and ``repair_timing_helper``. It
traces each chain from the net past the ``scan_in`` port buffer to the
input of the ``scan_out`` port buffer, through buffers and inverters, and
stops with an error on a fork, an open, a chain that ends at another port,
an odd count of inverters on the links (which would flip the parity that
the shift bench reads) or chains more than one flop apart. It then groups
each chain's flops by the clock gate from which their leaf net hangs
through clock buffers, the ungated tree from the clock port counting as
one group, and inside a gate by the net on their clock pins. Gates, and
the leaves under each gate, are visited along a snake through 10 um
columns by the centre of their flops, from west to east as the chain was
stitched, and the flops of a leaf are ordered by nearest neighbour from
the previous flop. Only the ``SI`` pins and the ``scan_out``
buffer's input change nets, so every ``QN`` keeps its functional loads.
Buffers left driving nothing on the old links are removed, and the chains
are traced again and must hold the same flops in the new order.

The line below is added to ``flow/cts_repair.tcl``, after the
``estimate_parasitics -placement`` that follows ``source
$::env(FUNCTIONAL_SDC)``, under a ruled title of its own.

::

   source [file join [file dirname [info script]] scan_reorder.tcl]

3. Runs
=======

All three runs took release 1.0's ``3_place.odb`` and ``3_place.sdc`` and
ran ``do-cts`` with ``NUM_CORES`` = 3 and the release's don't-use list,
each with a copy of ``cts_repair.tcl`` as ``POST_CTS_TCL``. Run scan order
A used the file as released, and its ``4_cts.odb`` came out bit for bit
equal to release 1.0's. Run scan order B added the line above, with a
first version of the reorder that grouped the flops by leaf net alone.
Run scan order C added the same line with the reorder described in
section 2. The reorder found no cell on the links of ``3_place.odb``, and
its lines in the log of run B were these (chains 0 and 7 shown):

::

   scan_reorder: chain 0, 791 flops on 114 leaves, 677 of 790 links within a leaf, links 2260.0 um
   scan_reorder: chain 7, 792 flops on 107 leaves, 685 of 791 links within a leaf, links 2005.1 um
   scan_reorder: 0 link cells removed

Its lines in the log of run C were these:

::

   scan_reorder: chain 0, 791 flops on 114 leaves of 12 branches, 677 of 790 links within a leaf, 11 across a gate, links 2883.2 um
   scan_reorder: chain 7, 792 flops on 107 leaves of 14 branches, 685 of 791 links within a leaf, 13 across a gate, links 2192.3 um
   scan_reorder: 0 link cells removed

The repair's own lines were these, runs A, B and C in turn:

::

   [INFO RSZ-0046] Found 3498 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5319 hold buffers.
   Took 512 seconds: repair_timing -setup_margin 5 -hold_margin 10 -repair_tns 100 -verbose

   [INFO RSZ-0046] Found 1134 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1668 hold buffers.
   Took 186 seconds: repair_timing -setup_margin 5 -hold_margin 10 -repair_tns 100 -verbose

   [INFO RSZ-0046] Found 678 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 936 hold buffers.
   Took 79 seconds: repair_timing -setup_margin 5 -hold_margin 10 -repair_tns 100 -verbose

The figures of the three ``4_cts.odb`` databases are compared below. Slack
and cells are from the stage's ``4_cts_figures.rpt``, and the link figures
from the trace of section 1.

.. table:: Clock-tree stage on release 1.0's placed database

   ====================================== ================= ================= =================
   Figure                                 Run scan order A  Run scan order B  Run scan order C
                                          (as released)     (by leaf)         (by gate, leaf)
   ====================================== ================= ================= =================
   hold endpoints found by the repair     3,498             1,134             678
   hold buffers (cells named ``hold*``)   5,319             1,668             936
   hold buffers on chain links            4,635             896               173
   setup WNS, slow and fast (ps)          +5.2, +174.4      +5.2, +174.4      +5.2, +174.4
   hold WNS, slow and fast (ps)           +22.1, +7.2       +22.5, +9.1       +23.3, +8.4
   ``SI`` under 15 ps at FF               2,281             444               383
   links on one leaf net                  1,347             5,331             5,331
   links across a clock gate              3,471             734               151
   chain link length, sum of HPWL (um)    20,857            18,444            22,319
   longest link (um)                      43.1              52.4              112.0
   links longer than 20 um                25                39                127
   chain lengths (flops)                  791 or 792        791 or 792        791 or 792
   cells, cell area (um2)                 45,261, 5,833.0   41,610, 5,566.9   40,883, 5,513.9
   legalized HPWL after repair (um)       267,458.5         263,234.5         266,653.6
   repair_timing time (s)                 512               186               79
   ====================================== ================= ================= =================

Grouping by gate cut the links across a gate from 734 to 151, about one
for each change of gate along a chain, and the hold buffers on links from
896 to 173, so run C has 732 fewer hold buffers than run B. The price is
length: the links grow by 3,875 um in sum, mostly between leaves of one
gate, and the longest link is 112.0 um. The hold WNS at FF is 0.7 ps below
run B's and still positive.

``scripts/scan_shift.sh`` on a copy of run B's ``4_cts.odb`` traced all
eight chains (six inverting with 791 flops, two non-inverting with 792)
and ended ``SCAN PASS: 8 chains``, and so did it on a copy of run C's.

4. Open
=======

- Routing, the ECO stage and sign-off were not run on the reordered
  databases, so the ECO stage's hold buffers and the final slack are not
  known. In run C, 127 links are longer than 20 um against 25 before the
  reorder, and their wire may matter in routing.
- The ungated tree is one group spread over the whole block, and each
  gate's group is visited by the centre of its flops, so a chain can cross
  the block inside one group. Splitting large groups by region was not
  tried.
- Shift-mode timing was not checked after the stage, and the shift
  simulation runs on zero-delay models, so it shows the connections but
  not hold.
