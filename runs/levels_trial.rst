..
   ==========================================================================
   levels_trial.rst  Trial synthesis at LEVELS 2, 3 and 4
   ==========================================================================

=====================================
Run record: trial synthesis of LEVELS
=====================================

The first full synthesis of the RTL was run at each allowed value of
``LEVELS`` to choose the number of summarized levels. The command was
``make cell_counts``, which runs ``make synth LEVELS=n`` for n = 2, 3 and
4 at the slow corner. The RTL was the working copy that became commit
2a28939. The counts below are Yosys's cell counts, and the areas include
the macros (702.24 um2 each).

.. table:: Trial synthesis

   ======== ======== ======== ================ =============
   LEVELS   Macros   Cells    Area with macros Cell area
   ======== ======== ======== ================ =============
   2        10       34,780   11,187 um2       4,164 um2
   3        11       36,608   12,082 um2       4,357 um2
   4        12       36,740   12,808 um2       4,381 um2
   ======== ======== ======== ================ =============

The requirements plan about 50,000 cells. Every value falls short of it,
and 4 comes nearest, so ``LEVELS`` is 4. A summary level costs few cells,
because synthesis shares the lookup key register across the summary probe
units and each level adds only its comparator, index and fence-255 copy.
The shortfall of about 13,000 cells is not padded. The plan's estimate of
7,000 um2 of cells was high by the same proportion.

With ``LEVELS`` = 4 the fourth summary macro goes on top of column F0, as
the plan's floorplan section provides.

Trial synthesis of the frozen RTL
=================================

``make cell_counts`` was run again on commit 6aad14b, whose RTL is the
frozen RTL of commit 2ea2ba5 (run cell counts in the runs table). Cells
exclude the macros, and the cell area is Yosys's Liberty area less the
macros' 688.0 um2 each.

.. table:: Trial synthesis of the frozen RTL

   ======== ======== ======== ================ =============
   LEVELS   Macros   Cells    Area with macros Cell area
   ======== ======== ======== ================ =============
   2        10       36,945   11,364.8 um2     4,485.1 um2
   3        11       37,558   12,157.5 um2     4,589.8 um2
   4        12       38,663   12,961.1 um2     4,705.4 um2
   ======== ======== ======== ================ =============

The specification states these counts as the corrected size estimate.
