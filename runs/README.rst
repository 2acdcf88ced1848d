..
   ==========================================================================
   README.rst  Table of implementation runs
   ==========================================================================

====
Runs
====

Each run that decided something has a row here and a record of its own.
Figures are at the slow corner unless a column says otherwise.

.. table:: Runs

   ============ ========== ============ ======= ========= ======== ========= ===== ============== ===========================
   Run          Commit     Stage        WNS ps  TNS ps    Hold ps  Overflow  DRC   Area um2       Record
   ============ ========== ============ ======= ========= ======== ========= ===== ============== ===========================
   levels trial 2a28939    synthesis    n/a     n/a       n/a      n/a       n/a   4,381 (cells)  levels_trial.rst
   place L4     9678f94    placement    +20.7   0         -12.3    n/a       n/a   4,679 (cells)  place_levels4.rst
   ============ ========== ============ ======= ========= ======== ========= ===== ============== ===========================
