..
   ==========================================================================
   design_review.rst  Faults found in the plan and their cover
   ==========================================================================

=========================
Abelia-FIM design review
=========================

The plan was reviewed before design work by reviewers who had no part in
it and had only the requirements and the plan. Each fault below was shown
with a failing case. The plan was fixed as the table says, and the
specification and the interface document carry the fixes. A second review
of the plan, made while the layout was closed, added R9 to R11, and the
work on the layout's second release added R12 to R16. The review of the
plan's faster grade added G1 to G3, the review of its spare cells and
changes on metal alone added S1 to S5, and the review of the reload-guard
revision (release 1.4) added E1 to E3, and the review of the sign-off
modes added T1. The bench runs are named by their
``+test`` argument.

1. Findings
===========

The findings, their fixes and their cover are listed below.

.. table:: Review findings

   ==== ======== ============================================ ============================================ ==========================================
   Id   Severity Failing case                                 Fix                                          Covered by
   ==== ======== ============================================ ============================================ ==========================================
   R1   high     Eight one-bit probes reach 256 of the 257    Each probe unit keeps a copy of the word at  ``probe_ends``: entries 0, 1, 254, 255 of a
                 outcomes over 256 entries. A lookup for      address 255, written with it, and compares   full run and of an all-equal run; fence
                 entry 255 reads 127, 191, ... 254, never     it beside the probes. No ninth read.         lookups at indices 0 and 255
                 255, and misses. The summary has the same
                 blind end.
   R2   medium   A lower-bound summary search returns         The summary search is an upper bound minus   ``fence_search``: keys equal to, between,
                 segment 6 for 0x550 with fences 0x500 and    one, and below fence 0 the valid bit is      below and above fence keys at every level
                 0x600, and marks a key below fence 0 valid.  clear.
   R3   high     One register held the next flushed run's     The page address is bound to a run when it   ``flush_stall``: flush held back for
                 page address. With the flush held back,      closes, kept in its bank and moved with it;  thousands of cycles over three runs with
                 run 2's address overwrote sealed run 1's.    ``flush_address`` comes from the frozen      their own addresses, every page checked
                                                              bank's copy.
   R4   medium   A ready formed at the decode stage takes     ``req_ready``'s next value is decoded from   ``lookup_spacing``: lookups offered every
                 lookups at edges 0 and 1, and their probes   ``req_valid`` and the opcode at the pins.    cycle, taken exactly 8 apart; an RTL
                 collide on the single-port macro.                                                         assertion of one access per macro a cycle
                                                                                                           in every run
   R5   medium   A synchronous reset misses registers behind  Every clock gate is forced open while its    ``reset_points``: reset in mid-group,
                 a closed clock gate, so two stale inserts    reset stage is asserted.                     mid-merge and mid-flush, then a full run
                 join the first run after reset.                                                           checked entry by entry; the four-state
                                                                                                           simulation
   R6   medium   With ``LEVELS`` = 4 four summary macros      The fourth summary macro goes on top of      the trial floorplan at ``LEVELS`` = 3 and
                 need 168 um in a core about 153 um tall.     column F0 as a third macro, pins east.       the floorplan script's ``LEVELS`` = 4 case
   R7   medium   A feed along every M9 strap reads under 1%   Sign-off feeds points on the M9 straps       the sign-off drop check with the stated
                 at any mesh pitch and cannot size the grid.  50 um apart, and the grid is sized to 3%.    sources
   R8   low      Lookups every 8 cycles take every key slot   First left as is, since results stay exact.  ``lookup_burst``: a burst offered every
                 of the frozen macro, so flush, swap and      R11 showed the stop can be endless, and its  cycle for 2,000 cycles, every result and
                 inserts stop for the burst.                  fix replaces this entry.                     page checked, inserts resuming
   R9   medium   A ``SET_PAGE`` taken the edge after a run's  None needed. The address is bound at the     ``config``: ``SET_PAGE`` at the edge after
                 256th insert or ``SEAL`` goes to that run    edge that takes the closing request, and a   the closing insert and after ``SEAL``,
                 if the address is bound when the bank        later ``SET_PAGE`` applies to the next run.  with two closed runs waiting and with the
                 leaves fill, four groups later. Its own      The specification states it.                 flush held back, every record's address
                 page is never written and the next run                                                    checked
                 overwrites it.
   R10  high     Inserts every cycle from reset fill three    None needed in the RTL. A free bank goes     ``flush_stall``: inserts offered every
                 banks while bank 0 merges. If the bank that  first to a closed run that waits for a       cycle from reset for 14 runs, with the
                 merge frees opens for fill, no merge target  merge target. The rule was missing from the  flush open and held back, each wait at
                 is left and ``req_ready`` stays low until    specification and is now stated.             ``req_ready`` bounded
                 reset.
   R11  high     A host that polls with a lookup every cycle  After two lookups 8 edges apart,             ``lookup_burst``: a polling phase that
                 takes every key slot of the frozen bank.     ``req_ready`` stays low one more edge while  must hit and see the record complete;
                 The flush stops, the next run never          the flush waits for a key read. Lookups are  ``lookup_spacing``: 8 and 9 edges apart
                 freezes, and the poll misses for ever.       then taken 8 and 9 apart, and the flush      in turn while a record is read, 8 apart
                                                              gets one slot in 17 cycles.                  otherwise
   R12  medium   The chains are stitched by location before   Each chain is stitched again by clock gate   run scan order C: 936 hold buffers in the
                 the clock tree exists. Most links then join  and leaf once the tree is built, ahead of    tree stage; ``scan_shift`` on its database
                 flops on different leaves and gates, and     repair, with its flops and ports kept.
                 4,635 of the tree stage's 5,319 hold buffers
                 sat on them (release 1.0).
   R13  medium   Hold after global routing was repaired with  The route stage repairs hold with a 17 ps    run hold correlation; run 1.1 route: 68
                 a 10 ps margin on estimated parasitics.      margin, derived from that spread.            endpoints under 15 ps after extraction
                 Extraction read the worst 200 endpoints at
                 FF 3.5 ps worse on average and 6.2 ps worse
                 at the 5th percentile.
   R14  low      The closure counted only the ECO stage's     Hold buffers are counted in the final        ``make hold_cells`` on release 1.0's
                 2,227 hold buffers. The final netlist of     database by endpoint class and by the stage  database
                 release 1.0 held 7,891, of which 6,953 feed  that added them.
                 scan inputs.
   R15  medium   One hold margin after global routing for     The stage's own repair takes scan inputs to  run margin trial: 796 buffers; release
                 every endpoint. After the reorder, scan      12 ps, and a second pass with their checks   1.1: 1,809 hold buffers in all, hold
                 links on one leaf lose under 2 ps to         disabled takes the other endpoints to        +11.5 ps at FF
                 extraction (P5) and data pins 10 ps, and     17 ps.
                 17 ps buffered 2,193 scan links (run 1.1).
   R16  low      The ECO route keeps the clock wires, but     None kept. Taking the rule off halved the    reload control: 191 violations on an
                 read back from the database they break the   route and rerouted the clock nets without    unchanged block; release 1.1: 144
                 tree's double-spacing rule at the rails, so  it, which cost 2.4 ps of hold. Listed open.  untouched nets changed, 29.6 min
                 the router reroutes them and their
                 neighbours.
   G1   high     The flow derived the die from the            The die and core of release 1.1 are given to run 1.2 build 1: check_floorplan (die
                 synthesized area (divided by 0.53, rounded   the flow as numbers, and every pin is placed 181.60 x 145.26, 52.9% at the floorplan);
                 to row pairs), and the pin placer chose the  from release 1.1's pin placement             ``make check_pins``: 697 pins of the built
                 pins after each placement. Below about 4,683 (``flow/pins.csv``, placed fixed in the      abstract equal release 1.1's; ``make
                 or above about 4,783 um2 of cells the die    floorplan step). The floorplan check still   check_pins_case`` fails on a pin moved by
                 moves by a row pair and fails the locked     holds the synthesized area to 53% plus or    0.192 um; outline goals at sign-off of
                 outline goal, and the pins moved with every  minus 1% of the core.                        both grades
                 netlist.
   G2   medium   The flow timed ``scan_en`` as a functional   The flow's constraints give paths from       the 952 ps path classes of run 1.2 build
                 input (400 ps after the clock) into every    ``scan_en`` no setup check; hold from        1's global route: the same with the flow's
                 clock gate's test enable: -19.8 ps at 1,000  ``scan_en`` and every shift path stay timed. and with sign-off's constraints, no
                 ps, near -68 ps at 952 ps, the flow's worst, Sign-off holds ``scan_en`` at 0 in ``func``  ``scan_en`` class; shift hold at sign-off
                 drawing repair onto paths that sign-off      and times it in ``shift`` alone (T1).        +10.2 ps at FF (run 1.2 build 3)
                 never times at the functional clock.
   G3   medium   The merge latency has no cycle to spare      The grade's locked limits hold lookup        the grade's goals at sign-off: 14, 823 and
                 (823). A fix for the merge enables that adds latency to 14, merge to 823 and flush to 766 766 cycles in run 1.2 build 3, goals
                 a register to each pass gives 826 and would  cycles. No RTL change was made: the flow     passed in both configurations
                 pass the bench and the 1,000 MHz limits,     closes 952 ps without one.
                 which bound only the lookup latency, at 22.
   S1   high     The spare flip-flop was off the chains with  The spare flip-flops are created ahead of    CI on the placed database with the spares:
                 SE tied. Created before the stitch it joins  the stitch with SE on ``scan_en`` and only D ``check_floorplan`` (6,406 scan flops on
                 a chain with SE low and cuts it in shift     tied low, so the stitch puts them on the     chains, all on ``scan_en``),
                 mode; created after, the floorplan check     chains (800 and 801 flops, full scan kept).  ``scan_shift`` (8 chains pass),
                 reads 48 scan flops off the chains and off                                                ``check_spares``; the same on run 1.3
                 ``scan_en``.                                                                              build 1's final database
   S2   high     A change on metal alone repairs no hold, and Hold is repaired by endpoint class to keep   run 1.3 build 1 at sign-off: hold +12.9 ps
                 the router moves neighbouring wires. Release +12 ps at every corner in the base, and the  at FF in ``func``, +13.0 ps in ``shift``;
                 1.2 kept +10.2 ps at FF, and moving loads to change's route holds every other net's wires the rehearsal: +12.9 ps at FF, hold of the
                 a spare buffer speeds the loads left on the  (held nets turned into special wires for the loads left on ``net7122`` down by up to
                 driver.                                      route).                                      8.0 ps at FF, 43,332 held nets unchanged,
                                                                                                           8 nets rerouted, all of them changed nets
   S3   high     Every kept-wire route of release 1.2 stopped The stage clears the wires near a pin        the rehearsal's route: no ``DRT-1231``, 63
                 on ``DRT-1231`` at a pin of an untouched     without access and routes again on metal     s at 8 threads, no net cleared. On the
                 net, and the planned stage had no fall-back. only (``repin1``, ``repin2``), listing every rehearsal's database after a route log
                                                              net it cleared.                              naming one pin (run record for release
                                                                                                           1.3, section 9), ``repin1`` cleared 24
                                                                                                           nets and routed clean; the next round left
                                                                                                           2 checker markers with one cleared net as
                                                                                                           their only source, so the stage stopped:
                                                                                                           listed open
   S4   medium   The spares move legalization and add ungated The spare base is a new release: full        ``make signoff`` on run 1.3 build 1 with
                 sinks, so the tree, routes, insertion delay  rebuild, both grades signed off, views and   the release bars in both grades and for
                 and views all change.                        integration notes reissued.                  the rehearsal; ``make check_views`` on the
                                                                                                           renewed views
   S5   medium   Five of the eight spare kinds were ``xp``    Spare gates at x1 or larger in SLVT (SLVT    the rehearsal at SS: the spare ``BUFx4``
                 drives, which the design excludes; a         2.51% of cells against 28%).                 adds 31.6 to 34.0 ps to the loads it
                 ``NOR2xp33`` 12 um from its net costs 60 to                                               takes, the ``INVx2`` pair 80 um apart adds
                 90 ps at SS.                                                                              36.7 ps (integration notes, section 7)
   E1   high     Release 1.3 allows an ordered update of one  The guard is opt-in: bit 4 of ``SET_LEVELS`` the patched bench, inside ``config`` and
                 key in an enabled level. With a guard that   sets a reload-guard register, zero after     the random runs: every base case with the
                 always acted, updating fence 255 of level 0  reset. While it is clear every request is as guard clear, the ordered update with the
                 to K+0x100 made a lookup of K+0x80 report    in release 1.3.                              guard clear (valid, segment 254) and set
                 valid 0 until a ``SET_LEVELS`` that such a                                                (level disabled), a guarded reload of 256
                 host never sends.                                                                         keys with lookups 8 edges before, at the
                                                                                                           next edge after and long after the first
                                                                                                           ``LOAD_FENCE``, the re-enable; both
                                                                                                           sign-off configurations of the revision
   E2   medium   The metal stage had one results folder and   One flow variant per change file             ``make signoff`` on a clean clone builds
                 stamp, so building the guard deleted the     (``metal_rehearsal`` and                     base, rehearsal and reload guard and signs
                 rehearsal, and synthesis read the RTL of the ``metal_reload_guard``), each with its own   off the five configurations (run 1.4
                 checkout, so equivalence of the guard failed results, logs and stamp. A source root for   clean, run record for release 1.4)
                 at ``level_enable``.                         synthesis, and the patched copy synthesized
                                                              as the flow variant ``reload_guard``.
   E3   low      The design description holds 12 runs, the    The guard's cases go inside ``config`` and   the design and bench checks of both
                 most that sign-off allows, and a total time  the random runs. The 12 runs take 1.08 s of  revision configurations
                 bound, so a new run fails the design check.  the 40 s bound.
   T1   high     The shift mode held ``scan_en`` at 1 by case The shift mode leaves ``scan_en`` free and   ``make check_scan_en``: all 6,434 enable
                 analysis, and the functional mode at 0, so   times it against its 40% budget; the         pins timed from ``scan_en`` and met at SS
                 sign-off timed no path from it in any mode:  functional mode still holds it at 0. The     and FF (``check_scan_en_case`` fails with
                 the net to 6,406 SE pins and 28 clock gates' models are written with ``scan_en`` free, so ``scan_en`` held); the five sign-off
                 test enables had no delay bound, and the     they carry its arcs.                         configurations; ``make check_views``
                 timing models had no ``scan_en`` arc.
   ==== ======== ============================================ ============================================ ==========================================

The budget review also put the one-cycle probe loop at about 780 ps at the
slow corner, and about 900 ps with hold buffers on the macro's address
pins. That is no fault, but it makes the loop the first path to close. The
two-cycle fallback with L = 22 stays available.
