..
   ==========================================================================
   integration.rst  Placing the Abelia-FIM slice in the controller
   ==========================================================================

=============================
Abelia-FIM integration notes
=============================

The Abelia-FIM slice is a routed hard block of 181.60 um by 145.26 um in
ASAP7 at SS (0.63 V, 100 C), in two grades on one layout: 1,000 MHz and
1,050 MHz (952 ps). The layout is closed at 952 ps and signed off under
each grade's limits. The controller places four of them, each owning a
quarter of the fingerprint space, and times them flat or from the views
below. Figures name their run in the runs table of the repository.
Unless a sentence says otherwise they come from run 1.3 build 1, the
layout of release 1.3, which carries spare cells for changes on metal
alone (section 7). Outline, pins, supplies, function and latencies are
those of release 1.1.

1. Views
========

``make views`` writes the hand-off views into ``build/views`` from the
final database. The LEF and the two Liberty views are also kept in the
repository under ``views/``, and sign-off holds them equal to the ones
just built.

.. table:: Views

   ========================= ===================================================
   File                      Contents
   ========================= ===================================================
   ``abelia_fim.gds``        layout, with the macros' and cells' layouts merged
   ``abelia_fim.lef``        abstract, pins on M4 and M6, supplies on M9
   ``abelia_fim_slow.lib``   timing model at SS, 0.63 V, 100 C
   ``abelia_fim_fast.lib``   timing model at FF, 0.77 V, 0 C
   ``abelia_fim.v``          netlist without tap, filler and decap cells
   ``abelia_fim.spef``       parasitics of the final layout
   ``abelia_fim.sdc``        constraints of the final database
   ========================= ===================================================

Each timing model is written by OpenSTA's ``write_timing_model`` in a
session that holds its corner alone, because with both corners loaded the
fast model takes the slow clock-to-output and hides hold misses at the
top. The session reads the final database and SPEF and the functional
constraints with propagated clocks, but without the SDC's driving cells
and loads, since a driving cell on ``clk`` would be counted into every
arc and an output load into every clock-to-output delay. The top brings
its own drivers and loads. The constraints are the flow's, at 952 ps; the
models' arcs (setup, hold, clock-to-output and the clock tree's) do not
depend on the period, so one pair serves both grades. ``scan_en`` is
released from the functional case analysis while the models are
written, so that they carry its setup and hold arcs (at SS setup
2,182 ps rising and 2,052 ps falling, hold 179 and 186 ps, from the
``clk`` pin): a top times them in its shift mode and holds ``scan_en``
low in its functional mode. Every other arc is the same with
``scan_en`` held or free.

The models leave three things to the top, which times the slices flat or
adds margin for them.

- ``write_timing_model`` takes the derates off, so the arcs carry no
  on-chip variation. Against the block's derated timing the slow model's
  setup and hold arcs are 18 to 36 ps optimistic and the fast model's 11
  to 22 ps (run full 2).
- Each output has one clock-to-output arc, the late one. The block's
  early arrival is up to 42.3 ps earlier at SS and 27.7 ps at FF
  (``make check_views`` on run 1.3 build 1; release 1.2: 45.8 and
  30.7 ps), so hold at the receiving register must be checked flat or
  with that margin.
- The supplies ``VDD`` and ``VSS`` appear in the Liberty views as plain
  input pins.

``make check_views`` reads the views back. It holds the LEF's size to the
die and its pins (names, layers and edges) to the routed database and to
the netlist's ports. It reads each Liberty view with its corner alone and
holds its pins to the ports and each port's setup, hold and
clock-to-output arcs to the routed block's own timing at that corner,
under the same constraints, within 0.01 ps. The tolerance is that small
because ``write_timing_model`` takes every arc from that same timing: a
setup or hold arc is the block's figure printed to five decimals, and a
clock-to-output table is read at the pin's own capacitance, where it
gives the block's delay. What remains is OpenSTA's single-precision time
(about 1e-4 ps) and the printed pin capacitance times the table's slope
(under 1e-3 ps). The check therefore assumes the views and the check run
on the same OpenSTA. It fails on a view that is missing, empty or
unparsed, and ``make check_cases`` shows it failing on a slow view with
one arc moved by 20 ps.

The views need the kit's ``fakeram_256x64`` only. The flow reads a
run-time copy of the ASAP7 platform that ``flow/setup_memory.sh`` writes
into ``build/platform``. The script copies the platform, deletes the
views of the withdrawn ``fakeram_256x128`` and every line that names it in
the platform's lists, and leaves everything else as installed. It stops
with an error when the copy differs from the kit in anything else, or when
the withdrawn name is still found in it, and it rebuilds the copy when the
kit's or its own contents change.

2. Pins
=======

Every signal pin is on the west or east edge, on M4 or M6. The table
gives each pin group with the budget that it was closed against. Budgets
are the time left to the controller in the cycle, counted from the mean
clock arrival at the block's registers (section 3). They are the same
number of picoseconds in both grades, so at 1,050 MHz the block's share
of each port path is 48 ps shorter than at 1,000 MHz.

.. table:: Pins

   ==================== ===== ====== ========= ====================== =====================
   Pins                 Dir   Edge   Layers    Position (um)          Budget
   ==================== ===== ====== ========= ====================== =====================
   ``clk``              in    west   M4        y 125.18               clock, section 3
   ``rst_n``            in    west   M4        y 81.98                input, 400 ps outside
   ``scan_en``          in    west   M4        y 82.08                4,000 ps in ``shift``
   ``req_valid``        in    west   M4        y 69.02                input, 400 ps outside
   ``req_data[255:0]``  in    west   M4        y 67.68 to 144.41      input, 400 ps outside
   ``req_ready``        out   west   M4        y 81.89                output, 400 ps outside
   ``scan_in[7:0]``     in    west   M4        y 10.85 to 137.98      input, 400 ps outside
   ``result_valid``     out   east   M4        y 77.76                output, 450 ps outside
   ``result_data``      out   east   M4, M6    y 63.87 to 79.51       output, 450 ps outside
   ``flush_valid``      out   east   M6        y 63.74                output, 450 ps outside
   ``flush_ready``      in    east   M6        y 63.62                input, 450 ps outside
   ``flush_last``       out   east   M6        y 63.49                output, 450 ps outside
   ``flush_data``       out   east   M4, M6    y 52.22 to 77.50       output, 450 ps outside
   ``flush_address``    out   east   M4        y 58.37 to 61.37       output, 450 ps outside
   ``scan_out[7:0]``    out   east   M4, M6    y 10.85 to 134.43      output, 450 ps outside
   ``VDD``, ``VSS``     inout top    M9        straps, section 5      supply
   ==================== ===== ====== ========= ====================== =====================

An input budget of 400 ps means that the controller's register and wire
may take 400 ps after the mean arrival, and the block closes the rest of
the cycle. An output budget is the time left to the controller after the
block's output is stable. Every output comes straight from a register
through a buffer at the pin, and every input is buffered at the pin. The
loads at sign-off were 4 fF on the west edge and 8 fF on the east edge,
and every input was driven by a BUFx4. In shift mode (10 ns) every port
has 4,000 ps outside the block, and 0 ps for hold, with 8 fF on every
port.

``scan_en`` is timed in shift mode alone. It is held low in the
functional mode, where sign-off sets it by case analysis and no path
starts at it, so it has no functional budget. In shift mode it is an
input like any other: it switches between the shift cycles and the
capture cycle, and its paths to the SE pin of each of the 6,406 scan
flip-flops and to the test enable of each of the 28 clock gates are
timed against the 4,000 ps budget. ``make check_scan_en`` times every
one of those 6,434 pins from ``scan_en`` at both corners (run 1.4
release): setup +3,342.8 ps at SS and +4,408.4 ps at FF, hold +50.2 ps
at SS and +32.2 ps at FF. Inside the block ``scan_en`` runs through a
chain of placement buffers, so its last SE pin is reached about 2.5 ns
after the pin at SS. A controller that switches ``scan_en`` for
at-speed capture must allow for that; the block was not closed for it.

3. Clocking
===========

``clk`` enters on the west edge and drives one tree of LVT buffers to
every register and macro. The tree's insertion delay at the registers,
as the mean arrival from the pin, is given below.

.. table:: Clock insertion delay

   ======== ============= ======================== ======== ===============
   Corner   Mean arrival  Registers and macros     Skew     Run
   ======== ============= ======================== ======== ===============
   SS       281 ps        227 to 324 ps            92 ps    run 1.3 build 1
   FF       173 ps        141 to 198 ps            n/a      run 1.3 build 1
   ======== ============= ======================== ======== ===============

The constraints count the port budgets from that mean arrival. They
assume that the controller's registers on each port are clocked at the
same time as the block's registers, so the controller's tree must reach
the block's ``clk`` pin the insertion delay earlier than those registers,
281 ps at SS and 173 ps at FF (release 1.2: 286 and 176 ps). A tree balanced to the pin instead clocks
the block's registers that much late, which takes the same time from
every output budget and gives it to the inputs. The port registers may
sit up to 50 ps from the mean at 1,000 MHz and 47.6 ps at 1,050 MHz
(24.7 ps in run 1.3 build 1, 19.6 ps in release 1.2). One register,
``u_run_former.g_slot[0].payload[23]``, has a BUFx4 of its own beside its
clock pin, which the tree builder had hung far from its driver (65.0 ps
at SS before the buffer). The 76 spare flip-flops are sinks of the tree
like any register.

The Liberty views carry the insertion delay in two ways. Each input's
setup and hold arc and each clock-to-output arc is timed from the
``clk`` pin through the block's own tree, so a top that times with the
views sees the ports as they are whatever its tree does. The ``clk`` pin
also has ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (202
and 311 ps at SS, 130 and 194 ps at FF, rising, without derating), from
which a tree builder that reads them can balance the block's registers
with the controller's. The views are written without a driving cell on
``clk``, so the controller's own clock buffer adds its delay once, at the
top.

4. Reset and scan
=================

``rst_n`` is synchronous and active low. It must be sampled low at 4
consecutive edges. The edges at which the outputs fall during reset are
given in the interface document, section 9. After ``rst_n`` is first
sampled high at edge f, ``req_ready`` stays low through edge f + 3, so the
first request is taken at f + 4 at the earliest. The memories keep their
contents but are not used after reset (interface document, section 9).

The block has full scan in eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``. Chains 0 and 4 hold 800 flops and the others 801,
the 76 spare flip-flops included (run 1.3 build 1; release 1.2: 791 and
792). The kit's SDFH scan flop has only an inverted output, so the chains
of 801 flops invert and those of 800 do not. ``scan_en`` must be held low in functional operation, where sign-off
sets it by case analysis. In shift mode ``scan_en`` is high during the
shift cycles and ``clk`` runs at 100 MHz; ``scan_en`` is timed there
(section 2). The memories are not on the chains.

5. Power
========

The supply pins are the M9 straps of the block's mesh: VDD and VSS
straps 1.6 um wide alternate every 2.7 um across the core, each rail
every 5.4 um, and M8 straps of the same pitch run under them. The grid
was signed off with feed points on the M9 straps 50 um apart, twelve per
rail, which stand for the controller's connections. The points are listed
under ``[power]`` in the sign-off configuration, and a controller grid
that reaches the straps at that density or closer feeds the block as it
was checked.

The static drop limit of 3% of the supply on each rail is the block's own
share, from the feed points to the cells. The drop in the controller's
grid up to those points adds to it. The block read 1.68% on VDD and
2.11% on VSS at 1,000 MHz, and 1.76% and 2.22% at 1,050 MHz, worst at
the clock tree's root buffers in the middle of the die. Power at the
activity of the bench's workload run is 84.0 mW at TT at 1,000 MHz, of
which 70.1 mW is the twelve macros, and 88.1 mW (macros 73.6 mW) at
1,050 MHz, with 1.61 mW of leakage (release 1.2: 83.6, 87.7 and
1.60 mW). The macro figure rests on the kit's abstract model at 3 mW
each at 1,000 MHz and 3.15 mW at 1,050 MHz (3 pJ an access), one access
a cycle, and is an estimate, as is the drop that it causes.

6. Routing and placement
========================

Signals are routed on M1 to M7 inside the block. M8 and M9 hold the
block's own mesh, which covers the whole die, so nothing of the
controller may route over the block. The north and south edges carry no
pins. The core is inset from the die edge by 2.70 um on the west and east
and 2.16 um on the south and north. The south inset is 8 rows and 45 M4
tracks, so that the rows and the macros' M4 pins inside the block lie on
the kit's grid counted from the block's origin.

The block may be placed in R0, MX, MY or R180. MY and R180 put the west
pins on the east edge, which suits a slice on the other side of the
controller's data path. The rotated orientations are not allowed, because
M4 and M6 pins and the M8 and M9 straps would then lie across their
layers' direction. With its origin on the controller's M4 and M6 track
grid, the block's pins lie on the controller's tracks.

7. Spare cells
==============

The base layout holds 76 spare clusters, one row of cells each, for a
later change on metal alone (specification, section 12). The cells of a
cluster are given below.

.. table:: Spare cells

   ============================ ========= ===== ============================
   Cell                         Flavour   Count Per cluster
   ============================ ========= ===== ============================
   ``INVx2``                    SLVT      152   2
   ``BUFx4``                    SLVT      76    1
   ``NAND2x1``                  SLVT      152   2
   ``NOR2x1``                   SLVT      152   2
   ``AOI22x1``                  SLVT      76    1
   ``OAI22x1``                  SLVT      76    1
   ``XOR2x1``                   SLVT      76    1
   ``SDFHx1``                   LVT       76    1, on a scan chain
   ``TIELOx1``, ``TIEHIx1``     LVT       152   1 each, for the inputs
   ============================ ========= ===== ============================

Every gate input is tied and every output is open. The spare flip-flops
are on the scan chains and the clock tree, with D tied low, so in
functional operation they hold 0 and draw clock power. The clusters'
centres are listed below, generated from the final database by ``make
check_spares``, with the clock net of each spare flip-flop.

.. include:: spare_clusters.rst

A change on metal alone takes its gates from the clusters near the nets
it mends (specification, section 12). The rehearsal that every release
builds and signs off measures what a spare costs. At SS a spare ``BUFx4``
that takes 14 of a net's 28 loads, 2.7 um from their centre, adds 31.6 to
34.0 ps to those loads and speeds the 14 left on the driver by 15.0 to
22.3 ps, which takes up to 8.0 ps of their hold at FF. A pair of spare
``INVx2`` in clusters 80 um apart, on a net that already ran 71 um, adds
36.7 ps at SS and 21.9 ps at FF (run 1.3 rehearsal). The base keeps at
least +12.9 ps of hold at FF so that such a change needs no hold repair.

8. The reload-guard revision (release 1.4)
==========================================

The reload-guard revision adds one register to the configuration unit,
made on the metal and via layers of release 1.3's layout with its spare
cells (specification, section 12.3; interface, sections 4.3 and 8.3).
Die, pins, supplies, cells and their places, the clock tree and every
base mask are release 1.3's. Ports, latencies and intervals are
unchanged. The revision has views of its own, written by ``make
views_reload_guard`` into ``build/views_reload_guard``. Its two Liberty
views are kept in ``views/reload_guard/``, and sign-off holds its
abstract equal to the base's ``views/abelia_fim.lef``. Its timing models
differ from the base's by up to 4.2 ps on the setup and hold arcs of
``req_data[20]`` and by under 0.7 ps on every other arc. The path of
``req_data[20]`` to its register holds no changed net, and its wires are
the base's, but its buffered net ``net6691`` now runs beside the new net
``level_enable_keep_3``: the flow's SPEF gives them 2.67 fF of coupling,
which the timer counts to ground, and ``net6691`` goes from 22.15 to
23.98 fF, 4.19 ps later at SS (read from both final databases and flow
SPEFs of run 1.4 release with OpenSTA, derates off, as the models are
written).

The change (``eco/reload_guard.chg``) takes nine spare cells from four
clusters next to the configuration registers, listed below. The spare
flip-flop keeps its place on scan chain 7 and its ungated clock branch
(``clknet_leaf_64_clk_regs``), and its output drives the new loads beside
its chain link. Each level enable's next state already came from an
``OA211x2`` whose C input was the unit's reset term, and that input now
takes an ``AOI22x1`` that also clears the enable while the guard is set
and the level's decoded ``LOAD_FENCE`` (the D input of its
``fence_write`` flip-flop) is high.

.. table:: Spare cells taken by the reload guard

   ======= ================== ==================================================
   Cluster Cells              Function
   ======= ================== ==================================================
   57      ``flop0``          the guard register
   57      ``inv0``, ``inv1`` ``SET_LEVELS`` taken, and the guard, true
   57      ``oai0``, ``nor0`` the guard's next state: bit 4 on ``SET_LEVELS``,
                              else held, cleared by reset
   57      ``aoi0``           level 0 enable cleared
   48      ``aoi0``           level 1 enable cleared
   58      ``aoi0``           level 2 enable cleared
   56      ``aoi0``           level 3 enable cleared
   ======= ================== ==================================================

The other 827 spare cells stay tied and fixed, and ``make check_spares``
on the revision's database holds them as in the base and the nine used
ones to the change file. The change was routed in 118 s at 8 threads
over two rounds: the first left two corner-spacing markers against the
held nets ``_00978_`` and ``_04994_``, which the second repaired. 27 nets
were rerouted, the 25 changed nets and those two, and the wires of the
other 43,316 nets are release 1.3's. The nearest new wire lies 4.1 um
from a clock wire with the tree's double-spacing rule (``make
check_clock_spacing``).

The change adds delay only on the configuration unit's own paths. At SS
and 952 ps the level enables' D inputs arrive 81 to 114 ps later than in
release 1.3 and keep 467 to 506 ps of setup slack, and the four
``fence_write`` D inputs arrive 16 to 32 ps later for the added load. The
guard's own D input has 594 ps of setup slack at SS and 53 ps of hold
at FF. These figures come from a timing session on the flow's parasitics
of each final database (run 1.4 revision); the block's sign-off figures
are those of the runs table.

9. What was not checked
=======================

- The views have not been placed or timed in a real controller floorplan.
  ``make check_views`` holds them to the block's own layout and timing
  only.
- Macro power, and the drop and power figures that include it, rest on
  the abstract 3 mW model of ``fakeram_256x64``, which has a typical view
  only. Macro timing is taken from that view with 10% derating at SS and
  FF.
- No flat timing of four slices in the controller has been run, so how
  much hold the block keeps there is not known. The block's own hold
  figures are those of sign-off on the block alone.
- DRC is sampled on the windows that sign-off draws, not on the whole die.
- ``scan_en`` is timed at the shift mode's 10 ns only. Its paths were not
  closed for a ``scan_en`` that switches at the functional clock, as
  at-speed capture would need; they take about 2.5 ns inside the block
  at SS (section 2).
- The stage for changes on metal alone has carried the rehearsal and the
  reload guard to sign-off. Neither route met a pin without an access
  point, so the fall-back that clears wires around such a pin has run
  only after route logs with such a pin added by hand; on the rehearsal's
  database it cleared 24 nets and routed them clean, and its next round
  stopped on two checker markers. The views in ``views/`` are the base
  layout's and, in ``views/reload_guard/``, the revision's; none have
  been written for the rehearsal's layout.
- Two changes of the guard's RTL cannot be told apart at the ports, and
  no bench run catches them: the guard without its reset (reset clears
  the mask, and only a ``SET_LEVELS``, which also writes the guard, can
  enable a level again), and the ``SET_LEVELS`` write taking priority
  over the clear (the two never come in one cycle). Equivalence with the
  patched RTL covers the gates; the bench does not.
