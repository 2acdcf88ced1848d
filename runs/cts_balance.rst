..
   ==========================================================================
   cts_balance.rst  Clock tree trials on the placed database
   ==========================================================================

=================================
Run record: clock tree balancing
=================================

The first clock tree of the full design, built with the flow's hooks of
commit 1ea2a0e but without ``-no_obstruction_aware``, clocked 310 registers
on the east edge about 70 ps after the rest. Those are the ``flush_data``
and ``result_data`` port registers, and sign-off holds port registers to
30 ps of the mean arrival on ASAP7. The trials below each built the tree
on the same placed database of commit 526f2ef in a flow variant of its own
(``NUM_CORES`` = 4), hung the macros on the register tree, and read the
arrival at every register and macro clock pin at the slow corner with the
clock wires estimated on M5.

1. Cause
========

The tree builder kept its branch points off the macros. The level-4
buffer that serves the east edge stood at x = 85 um and drove 16 leaf
buffers at x = 143 to 176 um over one net. The tool's lines for the clock
path of ``flush_data[170]`` show the wire in the leaf buffer's delay.

::

     17   44.9   42.0   24.8 1244.8 ^ clkbuf_4_11__f_clk_regs/Y (BUFx12f_ASAP7_75t_L)
     11    6.6   24.1  108.1 1352.9 ^ clkbuf_leaf_142_clk_regs/Y (BUFx12_ASAP7_75t_L)
                24.1    0.2 1353.0 ^ flush_data[170]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)

The clock gates were not the cause. Every gated branch came within the
spread of the ungated registers (316 to 362 ps), since the tree builder
delays the register tree's root to match the gates' subtrees.

2. Trials
=========

Each trial changed one argument of ``clock_tree_synthesis``. Arrivals are
in ps at the slow corner.

.. table:: Register clock arrivals by trial

   ================================= ========= ========= ======== ===================
   Arguments added                   Min       Max       Macros   Registers over 380
   ================================= ========= ========= ======== ===================
   none (stock obstruction handling) 315.2     411.4     329-359  311
   ``-balance_levels``               315.2     411.4     329-359  311 (same tree)
   ``-distance_between_buffers 30``  322.0     414.1     336-363  311
   the above and clusters of 20,     317.2     412.0     336-392  344
   30 um
   ``-num_static_layers 1``          317.1     361.9     340-367  0
   ``-no_obstruction_aware``         314.3     368.1     333-361  0
   ================================= ========= ========= ======== ===================

``-no_obstruction_aware`` was taken. It spreads every register and macro
over 54 ps, and the legalizer moves the few buffers that land on a macro.

3. Result in the flow
=====================

With it, the clock tree stage of the full run reported the figures below
after hold and setup repair at both corners.

::

   4_cts: slow     setup WNS     -5.6 ps  TNS       -5.6 ps  hold WNS     21.5 ps  TNS        0.0 ps
   4_cts: fast     setup WNS    173.4 ps  TNS        0.0 ps  hold WNS      9.2 ps  TNS        0.0 ps
   4_cts: cells    45152, SLVT 218 (0.5%), cell area 5827.4 um2, utilization 57.4% with macros

The one setup miss runs from ``scan_en`` to a clock gate's test enable.
The flow leaves ``scan_en`` free at 1 GHz so that shift paths get hold
repair, while sign-off holds it at 0 in ``func`` and times it at 10 ns in
``shift``. The tree, the macro hook-up and the repair added 1,893 cells to
the 43,259 of the placed database.
