..
   ==========================================================================
   interface.rst  Abelia-FIM ports, packets and observable behaviour
   ==========================================================================

=============================
Abelia-FIM interface
=============================

Abelia-FIM takes insert, lookup and configuration requests as 256-bit beats
on its west edge and returns lookup results and flushed page records on its
east edge. Every port is synchronous to the rising edge of ``clk``. This
document states what is seen at the ports, exactly enough to build a
self-checking testbench from it. It covers release 1.3 and the
reload-guard revision (release 1.4), which differ only in the reload guard
of section 4.3.

1. Conventions
==============

Edges are counted as rising edges of ``clk``. A transfer on a valid/ready
port happens at an edge at which both valid and ready are sampled high.
A testbench that samples the ports just before each rising edge sees every
value that the block drove after the previous edge.

Fingerprints are compared as unsigned 64-bit numbers.

2. Ports
========

The block has the following ports. ``LEVELS`` is the number of summarized
DRAM index levels, a parameter of 2 to 4 (4 in this implementation).

.. table:: Ports

   =================== ===== ====== ====== ===========================================
   Port                Dir   Width  Edge   Function
   =================== ===== ====== ====== ===========================================
   ``clk``             in    1      west   core clock, 1.0 GHz; 100 MHz in scan shift
   ``rst_n``           in    1      west   synchronous reset, active low
   ``req_valid``       in    1      west   request beat valid
   ``req_ready``       out   1      west   block takes the beat at this edge
   ``req_data``        in    256    west   request beat
   ``result_valid``    out   1      east   lookup result valid, one cycle a result
   ``result_data``     out   128    east   lookup result
   ``flush_valid``     out   1      east   page record beat valid
   ``flush_ready``     in    1      east   DRAM side takes the beat at this edge
   ``flush_data``      out   256    east   two entries of the page record
   ``flush_last``      out   1      east   final beat of the page record
   ``flush_address``   out   32     east   DRAM page address of the record
   ``scan_en``         in    1      west   scan shift enable
   ``scan_in``         in    8      west   scan chain inputs
   ``scan_out``        out   8      east   scan chain outputs
   =================== ===== ====== ====== ===========================================

Every output is driven by a register. ``result_valid`` has no ready, so the
receiver must take every result. ``scan_en`` must be low in functional
operation.

3. Entry format
===============

An entry is 128 bits. The same layout is used in requests, in the memories
and in page records.

.. table:: Entry fields

   ========== ======== ====================================
   Bits       Field    Meaning
   ========== ======== ====================================
   [127:64]   key      64-bit fingerprint
   [63:16]    address  48-bit block address
   [15:0]     count    16-bit reference count
   ========== ======== ====================================

A filler entry has key ``64'hFFFF_FFFF_FFFF_FFFF``, address
``48'hFFFF_FFFF_FFFF`` and count zero. Fillers pad a sealed partial run to
256 entries. A lookup never reports a filler as a hit, even when its key
equals the filler key.

4. Requests
===========

The opcode is held in ``req_data[255:252]``. The other fields of each
request are listed below. Bits not listed are ignored.

.. table:: Request opcodes

   ====== ============== ======================================================
   Code   Name           Fields
   ====== ============== ======================================================
   0      ``NOP``        none
   1      ``INSERT``     entry in [127:0]
   2      ``LOOKUP``     tag in [143:128], key in [127:64]
   3      ``SET_LEVELS`` level enable mask in [3:0], bit n for level n, and
                         reload guard in [4] in the reload-guard revision
                         (release 1.4), a bit that release 1.3 ignores
   4      ``SET_PAGE``   page address in [31:0]
   5      ``LOAD_FENCE`` level in [137:136], index in [135:128], key in [127:64]
   6      ``SEAL``       none
   7-15   reserved       none, taken and ignored like ``NOP``
   ====== ============== ======================================================

Mask bits and ``LOAD_FENCE`` levels at or above ``LEVELS`` are ignored.

4.1 Insert
----------

Inserts are collected into runs of 256 entries in arrival order. A run is
closed when its 256th insert is taken, or by ``SEAL``. The block sorts each
closed run by key. Entries with equal keys keep their arrival order, so the
oldest comes first. The run then waits until it can replace the frozen run,
becomes frozen, and is flushed as one page record.

4.2 Lookup
----------

A lookup searches the frozen run for the first entry whose key equals the
lookup key (the oldest of equal keys) and, for every enabled level, searches
that level's 256 fence keys for the greatest fence key that is not above the
lookup key. Inserts that are not yet in the frozen run are not visible to
lookups. Before the first run is frozen after reset, every lookup misses.

4.3 Configuration
-----------------

``SET_LEVELS`` replaces the level enable mask. After reset every level is
disabled, because the summary memories hold undefined keys until they are
loaded.

``LOAD_FENCE`` writes one fence key into a level's summary. The host must
load all 256 keys of a level before it enables the level, with the keys
ascending by index, equal neighbours allowed (the load order itself is
free), and should disable the level while it reloads it. A level whose
keys are not ascending gives an undefined segment index and valid bit for
that level, with a zero byte whenever the valid bit is clear, in a valid
result beat.

``SET_PAGE`` replaces the page address register. The register's value is
bound to a run at the moment the run is closed (its 256th insert or a
``SEAL`` is taken), and the register is then incremented by one. A
``SET_PAGE`` therefore sets the address of the run that is filling, or of
the next run to open when none is. Each run keeps its bound address until
its page record has been sent. The register is zero after reset.

``SEAL`` closes the run that is filling, with the entries taken so far,
and pads it with fillers. Fillers count as younger than every real entry
of the run, so a real entry whose key is all ones sorts ahead of them and
is the one a lookup finds. A ``SEAL`` with no entries in the filling run
does nothing, and in particular binds no address.

Every request takes effect in the order in which it was taken. A lookup
sees every ``SET_LEVELS`` and ``LOAD_FENCE`` taken before it and none taken
after it.

A level is reloaded by the following sequence, which is valid in both
releases.

1. ``SET_LEVELS`` with bit n clear disables level n.
2. 256 ``LOAD_FENCE`` requests write the level's new keys.
3. ``SET_LEVELS`` with bit n set enables the level again.

A single key of an enabled level may also be replaced in place, as long as
the keys stay ascending by index.

The reload-guard revision (release 1.4) adds a reload guard, so that a
level reloaded while it is enabled is never searched half loaded. Its
register is written by ``SET_LEVELS`` together with the mask, as listed
below.

.. table:: Registers written by ``SET_LEVELS``

   =================== ========== =========== ==================================
   Register            Width      After reset Written from
   =================== ========== =========== ==================================
   level enable mask   ``LEVELS`` zero        ``req_data[LEVELS-1:0]``
   reload guard        1          zero        ``req_data[4]``, in the
                                              reload-guard revision (release
                                              1.4) only
   =================== ========== =========== ==================================

While the guard is set, a ``LOAD_FENCE`` to an enabled level n writes its
key as before and also disables level n. The level is disabled at the edge
at which a ``SET_LEVELS`` taken at the same edge as the ``LOAD_FENCE`` would
write the mask, so lookups see the change as they would see that
``SET_LEVELS`` (section 8.3). The level stays disabled until a
``SET_LEVELS`` enables it again. A ``LOAD_FENCE`` to a disabled level is
not changed by the guard. While the guard is clear, every request behaves
as in release 1.3. A host written for release 1.3 must therefore send bit
4 of ``SET_LEVELS`` low, because the reload-guard revision (release 1.4)
no longer ignores it.

With the guard, a level is reloaded by the following sequence.

1. ``SET_LEVELS`` with bit 4 set and the mask unchanged sets the guard. It
   is needed once after reset, and every later ``SET_LEVELS`` keeps bit 4
   set.
2. 256 ``LOAD_FENCE`` requests write the level's new keys. The first one
   disables level n.
3. ``SET_LEVELS`` with bits 4 and n set enables the level again with its
   new keys.

A ``SET_LEVELS`` sent during step 2 must keep bit n clear. The first
sequence stays valid with the guard set. A host that replaces single keys
of an enabled level in place keeps the guard clear, because with it set
each such ``LOAD_FENCE`` disables the level.

5. Lookup results
=================

Every lookup produces exactly one result beat. The beat has the following
layout.

.. table:: Result fields (``result_data``)

   ========== =========== ===================================================
   Bits       Field       Meaning
   ========== =========== ===================================================
   [127:112]  tag         the lookup's tag
   [111:64]   address     hit entry's block address, zero on a miss
   [63:48]    count       hit entry's reference count, zero on a miss
   [47:37]    reserved    zero
   [36]       hit         the frozen run holds an entry with this key
   [35:32]    valid       bit n set when level n is enabled and its first
                          fence key is not above the key
   [31:0]     segments    byte n is level n's segment index when its valid
                          bit is set, zero otherwise
   ========== =========== ===================================================

The segment index of level n is the largest index i whose fence key is not
above the lookup key. Bits of levels at or above ``LEVELS`` are zero.

5.1 Latency
-----------

Every lookup has the same latency L = 14 cycles. If a lookup is taken at
edge A, ``result_valid`` is driven high after edge A + 14 and is therefore
first sampled high at edge A + 15. Results leave in the order in which the
lookups were taken. Nothing delays a result, because nothing is shared on
the lookup path once a lookup has been taken.

6. Page records
===============

A frozen run leaves as one page record of 128 beats on the flush port. Beat
k carries entry 2k in ``flush_data[127:0]`` and entry 2k + 1 in
``flush_data[255:128]``, so the entries leave in index order, sorted by
key. ``flush_last`` is high on beat 127 only. ``flush_address`` holds the
run's bound page address on every beat. Page records leave in the order in
which their runs were closed, and every record has all 256 entries, fillers
included.

The flush port follows the usual valid/ready rules. Once ``flush_valid``
is high, it stays high, and ``flush_data``, ``flush_last`` and
``flush_address`` stay unchanged, until the beat is taken.
``flush_ready`` may be held low for any time. Page records are then held
back, and once every bank is in use ``req_ready`` falls (section 7), so
every request waits, lookups too, until a record has been taken.

7. Request acceptance
=====================

``req_ready`` is a register. Its next value depends on the state of the
block and on ``req_valid`` and the opcode at the pins in the same cycle.
The host may lower ``req_valid`` or change the request at any edge before
it is taken.

- After a lookup is taken at edge A, ``req_ready`` is low at edges A + 1
  to A + 7. A second lookup is therefore taken at A + 8 at the earliest,
  which keeps the probes of two lookups apart.
- ``req_ready`` is also low at A + 8 when the lookup taken at A follows a
  lookup on the same frozen run by exactly 8 edges and the block is still
  reading that run's page record. The two lookups
  leave the frozen run's fingerprint memory no free slot, and the extra
  edge gives the flush one. Lookups offered every cycle are then taken 8
  and 9 edges apart in turn. The rule ends when the record's last entry has
  been read, a few edges before its last beat is shown. While
  ``flush_ready`` is low, the block stops reading once four entries are
  buffered, and A + 8 then stays open.
- ``req_ready`` is also low while the block cannot take an insert: the
  filling run is full and no bank may open a new one, or a sealed run is
  being padded, which keeps ``req_ready`` low for at most 261 - n edges
  after a ``SEAL`` that closes a run of n entries. A free bank goes first
  to a closed run that waits for a merge target. It is held for a new run
  only when no merge can start and at most one run is filling or waits for
  its merge, so that the rotation cannot lock. With the flush held back, a
  closed run may wait for its merge target until the frozen run's record
  has been sent. Because the port takes requests in order, every request
  waits in that time, lookups too.
- Nothing else lowers ``req_ready``.

A bank is freed by the end of a merge, which the ports do not show, or by
the freeze swap (section 8.1), which follows the frozen run's last beat
when a closed and sorted run is waiting to replace it. Suppose that
``req_ready`` is low because no bank may open a new run, that a sorted run
waits, and that the frozen run's last beat is taken at edge T. If no closed
run waits for a merge target and no merge ends first, ``req_ready`` stays
low through edge T + 14 and is high at edge T + 15, where a request held
valid is taken.

The block sustains one insert every 4 cycles together with one lookup
every 12 cycles. Lookups offered faster than one in 12 are taken 8 and 9
edges apart in turn while a page record is read, and 8 apart otherwise.
The flush then gets one memory slot in 17 cycles, so a page record takes
about 4,400 cycles and inserts slow down once every bank is in use. Results
stay correct.

8. Meeting on one address or resource
=====================================

The following table gives the outcome where requests can meet.

.. table:: Outcomes where requests meet

   ======================================= ====================================================
   Case                                    Outcome
   ======================================= ====================================================
   Equal keys in one run                   kept in arrival order; a lookup returns the oldest
   Equal keys in different runs            each run holds its own copy; only the frozen one
                                           is searched
   Lookup for an insert not yet frozen     misses, or finds an older copy in the frozen run
   ``SET_LEVELS`` or ``LOAD_FENCE`` and    a lookup taken before the request is not affected;
   lookups in flight                       a lookup taken after it sees it
   Guarded ``LOAD_FENCE`` and lookups in   see 8.3
   flight (release 1.4)
   ``SET_LEVELS`` during a guarded reload  see 8.3
   (release 1.4)
   ``SET_PAGE`` and a closing run          the run closed before the ``SET_PAGE`` was taken
                                           keeps its bound address
   Freeze swap                             see 8.1
   Flush backpressure                      see section 6; no entry is lost or reordered
   Lookups faster than one in 12           see section 7
   Reset in mid-traffic                    see section 9
   ======================================= ====================================================

8.1 Freeze swap
---------------

A closed and sorted run replaces the frozen run only after the frozen run's
last beat has been taken on the flush port. Lookups are matched to runs as
follows, where run k's record is the k-th page record since reset.

- A lookup taken at or after the edge at which ``flush_valid`` is first
  sampled high for run k's record, and at or before the edge at which run
  k's last beat is taken, searches run k.
- A lookup taken between run k's last beat and the first sampled
  ``flush_valid`` of run k + 1's record searches run k or run k + 1. The
  order is free, and each such lookup may take either run on its own.
- A lookup taken before the first sampled ``flush_valid`` of run 0's record
  misses or searches run 0. The order is free.

8.2 Bursts
----------

A lookup burst offered faster than one in 12 slows the flush to one
fingerprint read in 17 cycles and, once every bank is in use, slows
inserts. It stops neither, so a run closed during the burst is frozen and
searched by the burst's later lookups. Every result stays exact and the
latency stays L.

8.3 Reload guard
----------------

In the reload-guard revision (release 1.4), requests to a level meet as
listed below. A guarded reload is a reload of level n with the guard set,
from its first ``LOAD_FENCE`` up to the ``SET_LEVELS`` that enables the
level again.

.. table:: Outcomes in the reload-guard revision (release 1.4)

   ======================================= ====================================================
   Case                                    Outcome
   ======================================= ====================================================
   Guard set, ``LOAD_FENCE`` to enabled    the key is written, and level n is disabled
   level n, in a reload or a single-key    (section 4.3)
   update
   Lookup taken before that ``LOAD_FENCE`` searches level n as before, on the keys written
                                           before it
   Lookup taken after that ``LOAD_FENCE``  valid bit n clear and segment byte n zero, until a
                                           ``SET_LEVELS`` enables level n again
   Guard set, ``LOAD_FENCE`` to a          as in release 1.3
   disabled level
   Guard clear                             every request as in release 1.3
   ``SET_LEVELS`` with bit n set during a  level n is enabled on the keys written up to then,
   guarded reload of level n               old and new mixed, so lookups taken after it get
                                           an undefined segment byte n and valid bit n.
                                           The reload's next ``LOAD_FENCE`` disables level n
                                           again.
   Ports, ``req_ready``, latency,          as in release 1.3
   throughput and page records
   ======================================= ====================================================

9. Reset
========

``rst_n`` is sampled at every rising edge and passes through a registered
tree three registers deep before it reaches the logic. Every control
register of the block (valid bits, counters, bank roles, pointers) and every
output register is reset at each edge at which the last stage of the tree
is asserted. Data registers behind a valid bit are not reset. Every clock gate is open while that stage is asserted.

The minimum reset is ``rst_n`` sampled low at 4 consecutive edges. That
fills the tree and gives every register at least one reset edge, from any
start state of the tree.

If ``rst_n`` is first sampled low at edge e:

- ``req_ready`` is low after edge e + 2 at the latest, and no request is
  taken at any edge at which the logic behind the port is in reset.
- ``result_valid`` and ``flush_valid`` are low after edge e + 3 at the
  latest, and stay low until the logic leaves reset.

If ``rst_n`` is then first sampled high at edge f, ``req_ready`` stays low
through edge f + 3 and can first be high after it, so the first request is
taken at edge f + 4 at the earliest. A request held valid from the cycle
after f is taken at edge f + 4.

A reset drops every request that has been taken, every result not yet sent
and every page record not yet fully sent. A page record that was cut off
by reset is not sent again. After reset the block holds no run, no level is
enabled, the page address register is zero and every lookup misses until a
run is frozen. The contents of the memories are kept but are not used.
A level's 256 fence keys must be loaded again after a reset before the
level is enabled.
