..
   ==========================================================================
   specification.rst  Abelia-FIM slice specification
   ==========================================================================

===========================
Abelia-FIM specification
===========================

Abelia-FIM is one slice of the deduplication fingerprint index merger of a
scale-out storage controller. Each of the four slices owns a quarter of the
fingerprint space. The slice sorts inserted entries into runs of 256, one
4 KiB DRAM page each, flushes every run east as a page record, and answers
lookups from the frozen run and from summaries of up to four DRAM index
levels. It is one flat hard block, ``abelia_fim``, closed in ASAP7 at
the slow corner (SS, 0.63 V, 100 C) on the memory release in which every
memory is ``fakeram_256x64``, in two grades on one layout: 1,000 MHz and
1,050 MHz (section 8). The base layout is release 1.3, which carries spare
cells for changes on metal alone. The reload-guard revision (release 1.4)
adds one configuration register to it on metal alone (section 12.3).

The ports, packets, results and page records, and everything that can be
seen at the ports, are specified in the Abelia-FIM interface document. This
document specifies the implementation behind them.

1. Function
===========

Requests arrive on a 256-bit valid/ready stream at the west edge. An insert
carries a 128-bit entry (64-bit fingerprint, 48-bit block address, 16-bit
reference count). A lookup carries a 16-bit tag and a fingerprint.
Configuration requests set the level enable mask, set the page address
register, load fence keys into the summaries and seal a partial run. In
the reload-guard revision (release 1.4), ``SET_LEVELS`` also sets a reload
guard (section 12.3).

Inserts are sorted in groups of four by the run former and written to the
fill bank. A full or sealed run is merged into one sorted run of 256 by a
four-way merge tree in three passes. The sorted run waits as the sealed run
until the frozen run has been flushed, and then becomes the frozen run. The
frozen run is sent east as a page record of 128 beats and is searched by
every lookup. Each lookup also searches the fence keys of every enabled
level and returns either the hit entry or the segment of each level to
fetch.

2. Parameters and sizes
=======================

The block has one parameter. The values used are given below.

.. table:: Parameters

   ============ ======= ===== ==============================================
   Name         Range   Used  Meaning
   ============ ======= ===== ==============================================
   ``LEVELS``   2 to 4  4     summarized DRAM index levels, one macro each
   ============ ======= ===== ==============================================

The memories are listed below. All are ``fakeram_256x64`` (16.72 um by
42.0 um, single port, one access a cycle, read data registered in the
macro).

.. table:: Memories

   ===================== ======= ===============================================
   Role                  Count   Accesses
   ===================== ======= ===============================================
   bank fingerprint      4       fill write, merge read and write, probe, flush read
   bank payload          4       fill write, merge read and write, lookup read, flush read
   level summary         4       fence write, probe
   ===================== ======= ===============================================

A bank is a fingerprint macro and a payload macro at the same address.
Entry i of a bank is at address i of both. The fingerprint macro holds
entry bits [127:64] and the payload macro bits [63:0]. Fill writes and
merge reads and writes take both slices of an entry in the same cycle, as
one 256x128 memory would. Lookups and the flush read each slice in its own
slots, and section 5.6 compares the latencies with those of a bank of one
256x128 macro.

The requirements plan about 50,000 cells. Synthesis of the frozen RTL at
each allowed ``LEVELS`` gives the corrected estimate below (run cell
counts in the runs table, ``make cell_counts`` at the slow corner). The
cells exclude the macros, and the cell area is Yosys's Liberty area
without them. Scan flops, the clock tree and repair buffers come on top,
and the routed block of release 1.1 has 41,780 cells.

.. table:: Synthesized size by LEVELS

   ========== ======== ========== ===============
   ``LEVELS`` Macros   Cells      Cell area
   ========== ======== ========== ===============
   2          10       36,945     4,485.1 um2
   3          11       37,558     4,589.8 um2
   4          12       38,663     4,705.4 um2
   ========== ======== ========== ===============

A summary level costs about 600 to 1,100 cells, which is its probe unit,
its fence copy and its share of the lookup sequencer. No logic is added
to reach the planned size.

3. Units
========

The units are listed from west to east. Each is one module.

.. table:: Units

   ====================== =========================================================
   Unit                   Function
   ====================== =========================================================
   reset tree             three registered stages from ``rst_n`` to the units
   request port           west input register, opcode decode, ``req_ready``
   configuration          level enables, page address register, fence write
                          staging, and the reload guard in the reload-guard
                          revision (release 1.4)
   run former             collects four inserts, sorts them, writes the group
   bank controller        bank roles and rotation, per-bank page address and
                          entry count, port select of every bank macro
   bank probe unit (x4)   key copy, 64-bit compare and probe address at one
                          fingerprint macro, copy of entry 255
   summary probe (x4)     the same loop over fence keys, copy of fence 255
   merge key lane         leaf buffers, three compare nodes, source read, target write
   merge payload lane     payload buffers steered by the key lane's selects
   lookup sequencer       issue, fixed-latency control pipe, result assembly
   flush engine           key and payload reads in free slots, join, page beats
   result port            east result register
   flush port             east flush registers with valid/ready
   ====================== =========================================================

Every memory, clock gate and cell instance stands behind a wrapper
(``fim_sram_256x64`` and ``fim_clock_gate``).

4. Lookup pipeline
==================

4.1 Stages
----------

A lookup passes the stages below, counted from the edge A at which it is
taken. The probe units of all banks and levels work in parallel. Only the
frozen bank's probe reads its macro, and only one-bit compare results are
selected by bank.

.. table:: Lookup stages

   ============ ===============================================================
   Edge         Stage
   ============ ===============================================================
   A            request in the west input register
   A + 1        decode and issue, frozen bank and level mask captured
   A + 2        key in every probe unit, first probe address at the macros
   A + 2 to 9   probes 1 to 8, one a cycle
   A + 10       final index, equal flag and segments registered
   A + 11       payload address at the frozen bank's payload macro
   A + 12       payload registered
   A + 13       result assembled
   A + 14       ``result_valid`` high at the east output register
   ============ ===============================================================

The latency is therefore L = 14 for every lookup. It does not depend on
traffic, because a lookup is taken only when its probe and payload slots
are free, and nothing on its path can stall once it has been taken.

4.2 Bank search
---------------

The bank search is a lower bound, the first entry whose key is not below
the lookup key. The index starts at zero. At step b, from 7 down to 0, the
probe reads address ``{index[7:b+1], 0, b ones}``. If the word read is
below the key, bit b of the index is set. The next address is formed from
that compare in the same cycle, so the loop runs from the macro's read data
through a 64-bit compare and the address select back to the macro's address
pins.

A search over 256 entries has 257 outcomes, and eight probes reach only 256
of them, because address 255 is never read. Each bank probe unit therefore
holds a copy of entry 255's key, written whenever address 255 of its macro
is written, and compares it in parallel with the probes. The equal flag is
recorded at each probe whose word is not below the key. The last such probe
sets the answer. If every probe advanced, the copy of entry 255 decides.

A lookup hits when the equal flag is set and the index is below the run's
entry count, so fillers never hit. Because the search is a lower bound, it
returns the first, and therefore the oldest, of equal keys.

4.3 Summary search
------------------

The summary search is an upper bound, the first fence key above the lookup
key, minus one. It uses the same loop, advancing while the fence key is not
above the lookup key, with its own copy of fence 255. An upper bound of
zero means that the key lies below fence 0, and the level's valid bit is
then clear.

4.4 Probe-loop timing
---------------------

The probe loop is the block's limiting path. Its budget at the slow corner
is derived below from the macro's Liberty view and typical gate delays. The
macro has only a typical view, so its arcs carry a 10% derate.

.. table:: Probe loop budget at SS

   ============================================ =========
   Item                                         ps
   ============================================ =========
   macro clock to read data (218 ps + 10%)      240
   wire from read pins to comparator            20
   64-bit magnitude compare                     220
   address bit and port select                  50
   wire to address pins, with hold buffers      115
   macro address setup (50 ps + 10%)            55
   setup uncertainty                            30
   **total**                                    **730**
   ============================================ =========

The total leaves 270 ps of the 1,000 ps period for the 5% derate of the
cell and wire delays and for clock skew between the macro and itself (none)
or the index register. The placed result is recorded in the runs table.

5. Memory slots
===============

5.1 Frozen bank
---------------

The frozen bank's fingerprint macro serves lookup probes and flush reads.
A lookup taken at edge A holds it at edges A + 2 to A + 9, and the next
lookup can be taken at A + 8 at the earliest, so probes never overlap.
Probes take priority, and the flush reads fingerprints in the remaining
slots. The payload macro serves one lookup read at A + 11 and the flush's
payload reads. The flush reads each slice in that macro's own free slots
and joins the two halves of each entry in a small buffer, because the
lookup's payload read would otherwise take one of the four free key slots.

5.2 Other banks
---------------

The fill bank takes one write a cycle from the run former. A merge source
takes one read a cycle and a merge target one write a cycle. A bank has one
role at a time, so these never meet on one macro.

5.3 Summaries
-------------

A fence write uses the summary macro at edge A + 2, the slot that a lookup
taken at the same edge would use for its first probe. A lookup taken at
A - 8 or earlier has finished its probes at A + 1, and one taken at A + 1
starts at A + 3, so fence writes never meet probes.

5.4 Slot budget
---------------

The budget for one run of 256 entries is derived below.

.. table:: Slot budget per run

   ============================================= ============ ===========
   Activity                                      Cycles       Bound
   ============================================= ============ ===========
   fill at one insert every 4 cycles             1,024        run period
   merge, three passes 4 to 16 to 64 to 256      at most 900  1,024
   flush, 256 key reads in 4 free slots of 12    768 + drain  1,024
   ============================================= ============ ===========

Lookups at one in 12 use 8 of every 12 key slots of the frozen bank, which
leaves 4 for the flush. Two lookups taken 8 edges apart leave no key slot
between their probes, and lookups at one in 8 would use every slot and stop
the flush for the length of the burst. The request port therefore holds the
lookup after such a pair back by one edge while the flush waits for a key
read (section 5.5). Lookups offered every cycle are then taken 8 and 9
edges apart in turn, and the flush gets one key slot in every 17 cycles. A
page record takes about 4,400 cycles in such a burst, so inserts slow down
once every bank is in use, but the rotation never stops.

5.5 Request acceptance
----------------------

``req_ready`` is a register. Its next value is decoded from ``req_valid``
and the opcode at the pins in the accepting cycle, because a ready formed
from the decode stage would take a second lookup at the next edge and let
two lookups collide on the frozen macro. About 500 ps remain for that
decode after the 400 ps input delay. Ready is low for the 7 edges after a
lookup is taken and while no insert can be taken. That leaves 5 open edges
in 12, which carry one lookup and three inserts of the sustained workload.

Ready is also low at edge A + 8 after a lookup taken at edge A when the
flush was waiting for a key read at edge A + 1 and had been granted none
since the second edge after the previous lookup. Only a lookup taken 8
edges after a lookup on the same frozen bank can meet that condition,
because a later one leaves the key slot at A + 1 free. The sustained
workload therefore never meets it. The flush's request and grant are
registered at the port and judged at edge A + 2, where they stop the hold
counter for one edge, so they never enter the decode from the pins. The
flush waits for a key read from the freeze until it has read entry 255,
except while four entries are buffered.

5.6 Latency against a 256x128 bank
-----------------------------------

No lookup, merge or flush latency may grow over that of a bank of one
256x128 macro, the shape that the memory release withdraws. The table below
gives each latency in cycles between two port events. The two-macro values
are measured by the workload run of the testbench, which prints them as the
figures named. The one-macro values are derived from the same pipeline and
slot schedule.

.. table:: Latencies of a bank of two 256x64 macros and of one 256x128 macro

   ========== ==================================================== ======== ======== ======================
   Latency    From, to                                             Two      One      Figure
                                                                   256x64   256x128
   ========== ==================================================== ======== ======== ======================
   lookup     lookup taken, ``result_valid`` driven high           14       14       ``lookup_latency_max``
   merge      256th insert taken, first ``flush_valid`` sampled    823      823      ``merge_latency_max``
              for its record
   flush      first ``flush_valid`` of a record sampled, last      766      1,019    ``flush_latency_max``
              beat taken
   ========== ==================================================== ======== ======== ======================

The merge is counted on a run closed after the workload's last lookup, and
the flush on the records sent while lookups arrive one in 12 cycles with
``flush_ready`` high. The merge count ends at the record's first beat,
from which lookups search the new run (interface document, section 8.1).
It holds the three merge passes, the swap and the first two reads of the
record. The passes make it between 805 and 825 edges with the keys of
the run, 823 for the workload's keys, alike in both banks. The flush
figure is the longest of those
records.

The lookup and the merge take the same edges in both banks. A probe reads
the fingerprint, which one macro would return as half of a 128-bit word,
and the payload read at A + 11 would read that macro at the same edge.
Every merge read and write takes both slices in one cycle, as one 128-bit
access would, and with no lookup in flight the first two reads of a record
come one a cycle in either bank.

The flush differs. Each beat waits for two fingerprint reads in the slots
that the probes leave (section 5.1). A record is longest when its first
beat follows the reads of entries 0 and 1 at once and the remaining 254
reads find only those slots. With two macros the flush has 4 of every 12
slots, so those reads take 63 periods of 12 cycles and then two reads that
may wait out one lookup's probes, 766 cycles at most. With one macro the
lookup's payload read at A + 11 takes one of those slots and leaves 3, so
the same reads take 84 periods and then two reads that may wait out the
probes and the payload read, 1,019 cycles at most. A record whose swap
falls while lookups still probe the old frozen run gets more slots at its
start and is shorter in either bank.

6. Bank rotation
================

Each bank is in one of the roles below.

.. table:: Bank roles

   ============== ======================================================
   Role           Meaning
   ============== ======================================================
   free           holds nothing
   fill           takes the groups of the run that is filling
   merge source   read by the merge tree, written by the next pass
   merge target   written by the merge tree, read by the next pass
   sealed         holds a sorted run that waits for the frozen run
   frozen         searched by lookups and read by the flush
   ============== ======================================================

A run closes when its 256th insert is taken or a ``SEAL`` is taken. At that
moment the page address register is bound to the run and then incremented.
The bank keeps the address and the run's entry count, and both move with
the run to the merge target. The three passes ping-pong between two banks,
and the result lands in the target of pass 1. When the merge ends, the
source bank returns to free and the target becomes sealed.

A free bank goes first to the oldest closed run as its merge target, and
the merge starts at the same edge. A free bank is reserved for the next run
only when no merge can start and at most one run is filling or closed and
waiting for its merge. At most two runs therefore wait for a merge, and a
bank for each of them is freed by the merge ahead of it or by the frozen
run's retirement, so the rotation cannot lock. With inserts offered every
cycle from reset, for example, three banks are full near edge 790, and the
bank that the first merge frees near edge 1,090 becomes the second merge's
target.

With ``flush_ready`` high and no lookups, an insert waits at ``req_ready``
for one merge and the swap that frees a bank at most, about 1,130 edges in
that example. With ``flush_ready`` high, no request waits at
``req_ready`` for more than three run periods (3,072 edges), with lookups
or without, and the testbench fails a run in which an insert waits
longer.

A sealed run becomes frozen only after the frozen run's last beat has been
taken on the flush port. If it is already waiting then, the swap happens at
the next edge. The swap takes effect for lookups taken after it. The old
frozen bank returns to free 11 edges after the swap, at the edge at which
the last lookup taken before the swap registers its payload (A + 12 in
section 4.1). It can be reserved for a new run at the next edge. The edge
at which ``req_ready`` then rises is given in the interface document,
section 7. When no bank is free, inserts stall at ``req_ready``.

In the steady state the four banks are filling, merge source, merge target
and frozen. A sealed run that waits for a stalled flush keeps a fifth role
in the rotation, so inserts stall once the flush has been held back for
about two run periods.

7. Floorplan
============

7.1 Outline
-----------

The outline is a rectangle 1.25 times wider (east-west) than tall, at 53%
utilization of the RTL-freeze netlist and the macros. With ``LEVELS`` = 4
the macro area is twelve macros of 16.72 um by 42.0 um, 8,427 um2. The core
follows from the synthesized cell area C as

   core area = (C + 8,427 um2) / 0.53,
   height = sqrt(core area / 1.25), width = 1.25 x height.

The plan's estimate of 7,000 um2 of cells gave a core near 186 um by
149 um. The first synthesis at ``LEVELS`` = 4 gave about 4,400 um2 of
cells, hence a core near 174 um by 139 um, which still holds a column of
three macros (126 um) with rows above and below.

The RTL is frozen at commit 2ea2ba5. Its synthesis gives the cell and
macro areas and the outline below, which are now fixed. After the freeze
an RTL change needs a reason from a report, a review or a failing test,
and its commit gives that reason.

From release 1.2 the flow no longer derives the outline from the
synthesized area. The die and core below are given to it as numbers
(``DIE_AREA`` 0 0 181.602 145.260 and ``CORE_AREA`` 2.700 2.160 178.902
143.100 um), because with the rule above any synthesis outside about
4,683 to 4,783 um2 of cells would move the die by a row pair. The
floorplan check still holds the synthesized area to 53% plus or minus 1%
of the core, so synthesized cells may reach about 4,983 um2.

.. table:: Outline at RTL freeze

   ============================ ==========================================
   Quantity                     Value
   ============================ ==========================================
   synthesized cell area        4,705.4 um2 (38,663 cells)
   macro area                   8,426.9 um2 (twelve ``fakeram_256x64``)
   core                         176.20 um x 140.94 um, 24,834 um2
   die                          181.60 um x 145.26 um, 26,379 um2
   utilization at the outline   52.9%
   ============================ ==========================================

7.2 Columns and channels
------------------------

The data flows west to east. Three macros fit one column, so the twelve
macros form five columns, each macro with its pins facing the channel where
its logic sits.

.. table:: Regions, west to east

   ============ =========================================================
   Region       Contents
   ============ =========================================================
   west logic   request port, decode, configuration, run former, reset
   column S     summaries 0 to 2 stacked, pins east
   channel S    summary probe units
   column F0    bank 0 and 1 fingerprint macros and summary 3, pins east
   channel F    bank probe units, merge key lane, fill and target staging
   column F1    bank 2 and 3 fingerprint macros, pins west
   column P0    bank 0 and 1 payload macros, pins east
   channel P    merge payload lane, flush join, payload read staging
   column P1    bank 2 and 3 payload macros, pins west
   east logic   result assembly, page beats, output registers
   ============ =========================================================

Signals may cross the macros on M5 to M7, because the macros block M1 to
M4 only. With ``LEVELS`` = 4 the fourth summary macro is placed as a third
macro on top of column F0, pins east, which keeps the outline rule.

7.3 Pins
--------

The west edge carries ``clk``, ``rst_n``, ``req_*``, ``scan_en`` and
``scan_in``. The east edge carries ``result_*``, ``flush_*`` and
``scan_out``. The north and south edges carry no pins.

Every pin stands where release 1.1 has it. ``flow/pins.csv`` holds the
layer and rectangle of each of the 697 signal pins, generated by
``scripts/pins_from_lef.py`` from release 1.1's abstract, and the
floorplan step places each pin from it, fixed, before any placement. The
pin placer therefore has no pin to place, and the abstract's pins do not
move when the netlist changes. ``make check_pins`` compares a built
abstract with the table to the nanometre.

8. Clocking
===========

One clock, ``clk``, feeds every register and macro. The block has two
grades on one layout: 1,000 MHz for the mission and 1,050 MHz (952 ps,
the quarter-rate clock of DDR5-8400). The flow closes at 952 ps, and
sign-off times the same build twice, under the limits of each grade
(configurations ``abelia_fim`` and ``abelia_fim_1050``). The functional
constraints read the period from ``CLOCK_PERIOD_PS``, which the flow sets
to 952 and each sign-off configuration sets through its mode. The modes
are listed below.

.. table:: Modes

   ======== ================= ============ =========== ===============================
   Mode     Period            Uncertainty  ``scan_en`` Port budgets
   ======== ================= ============ =========== ===============================
   func     1.0 ns or 952 ps  30 / 8 ps    held at 0   west in and out 400 ps, east
                                                       in and out 450 ps, in both grades
   shift    10 ns             30 / 8 ps    timed       40% of the period, ``scan_en``
                                                       included
   ======== ================= ============ =========== ===============================

The port budgets stay in picoseconds at 952 ps, because the neighbours
keep theirs, so a port path loses the whole 48 ps. Hold does not depend
on the period, and one hold repair serves both grades.

Budget at 952 ps. Release 1.1 closed at 1,000 ps with +26.5 ps of setup
at SS, so every path with less than 48 ps of slack there fails at 952 ps.
Timed at 952 ps, its final database fails 64 endpoints, worst the
``flush_ready`` fan-out into the flush address enables (-21.5 ps) and
the merge lanes' leaf clock-gate enables (-21.4 ps) (run record of the
1,050 MHz grade). The probe loop has 952 - 240 (clock to output of the
macro with its 10% derate) - 50 (address setup) - 30 (uncertainty) =
632 ps for the wire, the 64-bit compare and the address select, about
490 ps once the 5% derate and the hold buffers on the address pins are
counted; it keeps its one cycle, since the lookup latency must stay 14.
A clock gate's enable has the period less the gate's lead over its
registers: the merge leaf gates drive about 260 registers each over
80 by 94 um, and the tree puts each gate 140 to 160 ps ahead of them.
The latencies of both grades are those of release 1.1: lookup 14,
merge 823 and flush 766 cycles.

``scan_en`` is timed in the shift mode alone. The functional mode holds
it at 0 by case analysis, so no path starts there. The shift mode leaves
it free, since it switches there between the shift cycles and the
capture cycle, and times its paths to the SE pin of every scan flip-flop
and to every clock gate's test enable against the mode's port budget:
4,000 ps after the mean clock arrival for setup, 0 ps for hold, at
10 ns. The flow leaves ``scan_en`` free in its functional constraints,
so that these paths and every shift path get hold repair, and gives
paths from ``scan_en`` no setup check (``set_false_path -setup -from
scan_en``), since sign-off times their setup only in the shift mode.
Without the exception the flow repaired ``scan_en`` into every clock
gate's test enable against a 400 ps input delay (-19.8 ps at global
routing of release 1.1). The hand-off timing models carry ``scan_en``'s
arcs for a top's own shift mode (integration notes, section 1), and the
integration notes give its budget (section 2).

Timing is checked at SS and FF with 5% on-chip variation on cells and
wires, and with 10% on the macros, which have only a typical view. Port
delays count from the mean clock arrival at the registers.

Clock gates are the kit's ICG behind ``fim_clock_gate``, with the test
enable on ``scan_en``, for the merge lanes, the run former, the flush
buffer and the probe key registers. The macros' clock pins are balanced
with the register sinks, not on a separate macro tree, because the probe
and merge loops run between macros and registers.

The tree is one tree from ``clk``, built from LVT BUFx12f, BUFx12 and
BUFx8 with its wires estimated on M5. Its branch points may lie over a
macro and are legalized next to it, because a tree kept off the macros
reached the east port registers over an 80 um branch and clocked them 70
ps late. The macros' clock pins are taken off before the tree is built and
each is then joined to the register leaf nearest to it. The tree builder
delays the root of the ungated registers to match the clock gates'
subtrees. A clock driver with a clock pin over 60 ps at the slow corner is
upsized. The tree builder can still hang a register far from a larger
driver, beyond what the placement estimate shows (one at 75.4 ps at the
typical corner, 77 um from its BUFx12f, in run 1.2 build 2), so the ECO
stage adds a BUFx4 beside every register clock pin still over 60 ps at the
slow corner on extracted parasitics. Sign-off allows 60 ps at the typical
corner. The constraints are read again once the tree exists, so that port
delays count from the built tree's mean arrival. The scan chains, which
were stitched by location before the tree existed, are then stitched again
gate by gate and leaf by leaf, so that most links join flops on one leaf
net, and setup and hold are repaired at both corners with a setup margin
of 30 ps and a hold margin of 10 ps. The setup margin covers what detailed
routing takes against the global routes: 21 ps at 952 ps in run 1.2 build
1, where the margin was 5 ps.

Hold is repaired by endpoint class, so that the base layout keeps at least
+12 ps at every corner for a later change on metal alone (section 12). The
margins are given below.

.. table:: Hold margins by stage and endpoint class

   ==================== ============== ============== ===========================
   Stage                Scan inputs    Data, memory   Parasitics
   ==================== ============== ============== ===========================
   clock tree           10 ps          10 ps          placement estimate
   after global routing 16 ps          18 ps          global routes
   ECO                  15 ps          13 ps          extracted
   ==================== ============== ============== ===========================

The ECO's margins come from release 1.2, whose ECO repaired every endpoint
to 12 ps and whose sign-off read a scan link at +10.2 ps and data pins at
+11.9 ps. Each margin after global routing is the ECO's margin plus the
mean loss from the global routes to extraction, which was 0.8 ps at the
scan inputs and 4.9 ps at the data and memory pins on release 1.1's
databases. After detailed routing the ECO stage repairs slew, with a 15%
margin, setup to 22 ps and hold, on extracted parasitics at both corners.
It repairs every endpoint to the data margin, then the scan inputs alone to
theirs. Nets that it adds or changes are timed with the placement estimate
until they are routed. A cell that it only swaps between L and SL keeps its place and its
nets keep their wires, since the kit's two views of a cell differ only in
the implant layer. It routes the nets of the cells that it added or
resized and keeps every other wire. When that route stops on a pin without
an access point, it destroys the wires of the nets of the cells within 2
um of each such pin and routes again with the other wires kept, twice at
most, and last routes every net again.

The block is one flat level, so its sign-off timing is its flat timing.

9. Reset
========

``rst_n`` is synchronous and active low. It is registered at the west edge
and fanned out through two further registered stages. Every clock gate is
forced open while its stage is asserted, because a register behind a closed
gate would otherwise keep its state through a synchronous reset. The
request port's ready register is held low from the second stage, one edge
before the logic enters reset, and until the third stage has released.

The minimum reset is ``rst_n`` low at 4 consecutive edges, which is the
three stages and one edge at which every register is reset. The edges at
the ports are given in the interface document, section 9. Only control
state is reset. Data registers behind a valid bit, and the memories, are
not.

10. Scan
========

The block has full scan with eight chains from ``scan_in[7:0]`` on the
west edge to ``scan_out[7:0]`` on the east edge. Every flip-flop is replaced
by the kit's SDFH scan flip-flop by a project script after the floorplan,
because the flow's scan replacement fails on this kit. SDFH has only an
inverted output, so the chains invert. The chains are first stitched by
location from west to east and balanced in length. Once the clock tree is
built, each chain keeps its flops and is stitched again gate by gate and
leaf by leaf (section 8). The spare flip-flops (section 12) are on the
chains too, which hold 6,406 flops in chains of 800 and 801. In shift mode
``scan_en`` is high and ``clk`` runs at 100 MHz.

11. Power
=========

Signals route on M1 to M7, and M8 and M9 carry power. The standard-cell
rails on M1 and M2 reach a mesh on M8 and M9 through straps, and each
macro's M4 supply pins are strapped over the macro. The block's supply pins
are the M9 straps.

The power estimate is twelve macros at 3 mW (one access a cycle) and 40 to
60 mW of logic, about 0.1 W in under 0.03 mm2. The static drop limit is 3%
of the supply on each rail, all of it the block's own. Sign-off feeds the
grid at points on the M9 straps 50 um apart, which stand for the
controller's connections. A feed along the whole length of every strap
would read under 1% at any mesh pitch and could not size the grid. Drop
figures on the macros' abstract power model are estimates.

The feed points of the two rails form one pattern of columns 25 um apart,
VDD and VSS in turn, centred on the die, with rows 50 um apart. Each rail
has twelve points, each on the centre line of its nearest strap. Most of
the drop lies in the M8 and M9 straps next to each point, so the mesh has
a 1.6 um strap of each rail every 5.4 um on both layers. With a strap
every 10.8 um the two rails read 2.9% to 3.2% (run full 1 in the runs
table, and a trial with the present feed points on its layout).

12. Spare cells and changes on metal alone
==========================================

A slice that has gone to masks can be mended only on its metal and via
layers. The base layout therefore carries spare cells, and one change
routed on metal alone, the rehearsal, is built and signed off with every
release so that the path for a real fix is known to work. The reload-guard
revision (release 1.4) is the first change of function made this way
(section 12.3).

12.1 Spare clusters
-------------------

The spares stand in clusters. Each cluster is one row of cells, listed
below, with every gate input on one of the cluster's two ties, so that
every output is constant, and every output open.

.. table:: Cells of a spare cluster

   ============================ ===== ===================================
   Cell                         Count Inputs
   ============================ ===== ===================================
   ``INVx2_ASAP7_75t_SL``       2     low
   ``BUFx4_ASAP7_75t_SL``       1     low
   ``NAND2x1_ASAP7_75t_SL``     2     high
   ``NOR2x1_ASAP7_75t_SL``      2     low
   ``AOI22x1_ASAP7_75t_SL``     1     low
   ``OAI22x1_ASAP7_75t_SL``     1     high
   ``XOR2x1_ASAP7_75t_SL``      1     low
   ``SDFHx1_ASAP7_75t_L``       1     D low, SI on a chain, SE on
                                      ``scan_en``, CLK on the tree
   ``TIELOx1_ASAP7_75t_L``      1     (drives the low inputs)
   ``TIEHIx1_ASAP7_75t_L``      1     (drives the high inputs)
   ============================ ===== ===================================

The gates are x1 or larger in SLVT, because a change on metal alone can
neither resize nor swap a threshold later, and the paths that a fix is
most likely to touch keep 25 to 45 ps of slack at 952 ps. The kit's
``xp`` drives are excluded from the design. The flip-flop is LVT like
the design's, on a scan chain and on an ungated branch of the clock tree,
so a register taken from the spares is already clocked and scanned.

The clusters are placed after global placement and ahead of scan
stitching, fixed, on a grid of 18 um centred on the core. A grid point
takes the free row sites nearest to it within 9 um, and a point over a
macro or its halo with no row that near gets no cluster. Beside a macro
whose grid point is dropped the square grid leaves row sites far from
any cluster, so one more cluster is placed at the worst such site until
every row site lies within 12.75 um (the grid's own pitch over the square
root of two) of a cluster's centre. The positions follow from the fixed
outline, the rows and the taps, so every build puts the clusters on the
same sites. On this floorplan the grid gives 65 clusters and 11 more fill
the gaps, 76 in all with 836 spare cells and 152 ties. The gates and ties
are ``dont_touch``; the flip-flops are fixed only, since the tree builder
must reach their clock pins, and no repair may use them, because the
flow's don't-use list holds every scan flip-flop.

``make check_spares`` holds each cluster to the table above, to its ties
and open outputs, to its fixed place, to ``dont_touch`` and, for the
flip-flop, to its chain, ``scan_en`` and an ungated clock branch, and
measures the largest distance from a row site to a cluster. It runs on
the final database in ``make signoff``, on the placed database in CI,
and writes the cluster table of the integration notes.

12.2 Changes on metal alone
---------------------------

A change on metal alone names, in a change file in ``eco/``, the spare
cells it takes and the nets it joins to their pins. A stage of its own
(``make metal``) reads the base's final database and the change file,
removes the ties from the pins it uses, makes the connections, and routes
the changed nets with every other net's wires held. It places, resizes
and swaps nothing, and every cell, filler and decap stays where it is.
Where the route stops on a pin without an access point (``DRT-1231``),
the stage clears the wires around that pin, routes again on metal only,
and lists every net that it cleared. It writes the changed database,
parasitics and GDS as the flow variant ``metal``.

The router rewrites the wires of every net that it reads, so for the
route every held net becomes a special net, its wire shapes special
wires that the router keeps as obstacles, and its own wire is detached
and attached again after the route, unchanged. A check session then
holds the result to the base: every held net's wire signature, every
cell's master, place and orientation, every pin's net as the change file
says, every pin of a rerouted net on its wires, and no checker violation
at the rerouted nets. A check that finds a new wire too close to a held
one reroutes that held net too, lists it, and routes again, three rounds
at most.

The changed layout is signed off by ``signoff/abelia_fim_metal.toml`` at
952 ps under the 1,050 MHz grade's limits. Its ``[frozen]`` table starts
from the base's final database and keeps ``base_layers``, ``outline``,
``pins``, ``pin_order``, ``ports``, ``clock_tree`` and ``logic``.

A change on metal alone repairs no hold, and moving loads from a driver to
a spare buffer speeds the loads left on the driver. The base therefore
keeps at least +12 ps of hold at every corner in both modes (section 8),
against the +10 ps goal. A real fix that needs more registers or gates
than one or two clusters hold, or a threshold swap, needs the base layers
again.

12.3 The reload-guard revision (release 1.4)
--------------------------------------------

The host disables a level before it reloads the level's 256 fence keys. A
level reloaded while it is enabled is searched on a mix of old and new
keys, so a lookup's segment index for that level is undefined while its
valid bit is set. Release 1.3 also allows a host to replace single keys of
an enabled level in order, and the block cannot tell such an update from a
reload, so the guard is opt-in. The host sequences and the outcomes at the ports
are given in the interface document, sections 4.3 and 8.3.

The configuration unit of the reload-guard revision (release 1.4) holds
the two registers below. A ``SET_LEVELS`` taken at edge A writes both at
edge A + 1, the edge at which a lookup taken at A captures the level mask
(section 4.1), so that lookup sees the old mask and every later lookup
the new one.

.. table:: Registers written by ``SET_LEVELS`` in the reload-guard revision (release 1.4)

   ==================== ======== ====== ====================================================
   Register             Bits     Reset  Next state, in order of priority
   ==================== ======== ====== ====================================================
   ``level_enable[n]``  1        0      cleared by a guarded ``LOAD_FENCE`` to level n,
                                        else request bit n on a ``SET_LEVELS``, else held
   ``reload_guard``     1        0      request bit 4 on a ``SET_LEVELS``, else held
   ==================== ======== ====== ====================================================

A guarded ``LOAD_FENCE`` is one taken while ``reload_guard`` is set. Its
key is written as in release 1.3 (section 5.3). If it is taken at edge A
and its level n is enabled, it also clears ``level_enable[n]`` at edge
A + 1, the edge at which a ``SET_LEVELS`` taken at A would write the mask.
Lookups taken before A therefore search level n as before, and lookups
taken after A find it disabled until a ``SET_LEVELS`` enables it again. A
guarded ``LOAD_FENCE`` to a disabled level changes nothing but its key.
While ``reload_guard`` is clear, the block behaves exactly as release 1.3.

In the next-state logic of ``level_enable`` the clear takes priority over
the ``SET_LEVELS`` write. The two are never taken in one cycle, because
the port takes one request an edge. Equivalence compares each register's
next state over every input, reachable or not, however, so the RTL must
give the priority that the gates implement.

Everything else stays as in release 1.3: the ports, ``req_ready``, the
latencies of section 5.6 (lookup 14, merge 823 and flush 766 cycles), the
intervals of one insert in 4 cycles and one lookup in 12, and the page
records.

The base layout, its RTL and its scripts stay as released in release 1.3,
so ``make`` still rebuilds release 1.3 exactly. The reload-guard revision
(release 1.4) is built on metal alone from release 1.3's spare cells by
the stage of section 12.2, in a flow variant of its own, and
``reload_guard`` is a spare flip-flop, which is already on a scan chain
and an ungated branch of the clock tree. Its RTL change is a patch in
``eco/`` that ``make`` applies to a copy in the build folder, never to the
committed files. The spare cells and gates that it takes are listed in the
integration notes.

The reload-guard revision (release 1.4) is signed off in both grades. Its
``[frozen]`` table starts from release 1.3's final database and keeps
``base_layers``, ``outline``, ``pins``, ``pin_order``, ``ports`` and
``clock_tree``. It does not keep ``logic``, because the function changes,
and equivalence compares the changed layout with the patched RTL
instead.
