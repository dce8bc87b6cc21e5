.. ============================================================================
.. design_review.rst            Design review findings and their fixes
.. ============================================================================

#######################################
Toccoa-PRC Design Review of the Plan
#######################################

==========
1. Review
==========

The plan was reviewed before design work, against the requirements and the
plan alone. Concrete cases were worked through it for ordinary operation, for
limits, errors and mode changes, and against the budgets, which were
recomputed. Only faults that could be shown with a failing case were
reported. The plan was then fixed, and the
specification (``doc/plan.rst``) and the interface specification
(``doc/interface.rst``) carry the fixes.

Every later change to the architecture gets the same review, and its findings
are added to the table below. DR10 to DR13 came from a second reading of the
plan after the RTL existed. Each was turned into a run or a check on the
design as it stood. DR10, DR11 and DR12 were already handled there, and DR13
changed the interface.

============
2. Findings
============

Each finding is listed below with its failing case, its severity, the fix now
in the plan and the test or run that covers it. Section numbers refer to the
specification unless the interface specification is named.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - DR1
     - Page n closes near cycle 944, and a write to page n, line 5 arrives at
       cycle 945. It waits through ENCODE, is taken when page n+1 opens and
       lands in page n+1, line 5. Page n loses the write, page n+1 takes
       foreign bytes, and the acknowledge is about 200 cycles late.
     - serious
     - ``hw_page`` names the page by its sequence number modulo 4, and
       ``hw_ack_merged`` tells whether the write is in it. A write to a closed
       or older page is acknowledged unmerged without delay. A write to the
       next page waits for its first data beat (4.2, interface 7.2).
     - ``+test=phase_writes`` with writes to page n after its close, to older
       pages and to page n+1 before its first beat. ``make model`` with two
       pages in sequence and with five pages.
   * - DR2
     - A write accepted in the last open cycle s is checked at s+1 and written
       at s+3, after SELECT has decided that no restart is needed. ENCODE can
       read the line at s+1 and miss an acknowledged write.
     - serious
     - At the end of each SELECT run ``hw_ready`` falls and the 3-stage write
       pipeline drains before the restart decision. ENCODE reads only after
       the close (4.6).
     - ``+test=restarts`` with writes taken in the last cycle before a drain,
       one and two restarts and forced raw lines. ``make model`` with the
       pipeline stages.
   * - DR3
     - A write to line 20 is accepted at edge t and checked at t+1, while a
       pass reads line 20 at t+1 and gets the old data. The line is never
       marked dirty, so its costs describe the old data.
     - serious
     - Dirtiness is decided at the commit edge. A line is marked when any
       pass read it at or before that edge (4.4, interface 9.2).
     - ``+test=dirty_sweep`` with a write to line 20 swept across the first
       scoring read of the line, checking the restart count and the egress
       page. ``make model`` with a commit at the edge of a read of its line.
   * - DR4
     - The first data beat comes at cycle 0 and a write to line 63 at cycle
       1. The write is held until line 63 fills, about 128 cycles, and a write
       to line 0 behind it waits as long.
     - serious
     - The write commits at once. Its byte enables are kept in a 4-entry
       early-write table, and the ingress writes the line under the inverse
       mask. A fifth distinct unfilled line waits for an entry, which the
       specification states as contention (4.3, interface 9.1).
     - ``+test=fill_writes`` with writes to 1, 4 and 5 distinct unfilled
       lines, with partial and full byte enables, checking the acknowledge
       latency and the merged data.
   * - DR5
     - An all-zero page after a page with 64 candidates has C = 1. SCORE
       writes cost macro 0 only, macros 1 to 7 keep the earlier page's codes,
       and rounds 1 to 3 pick indices 1 to 3 of that page. The header then
       carries another page's data, or X after reset.
     - serious
     - Totals and picks use only candidates below C, lanes without a
       candidate write raw, and SELECT makes min(4, C) picks (3.4).
     - ``+test=patterns`` with pages of C = 1, 2, 3 and 4 after a page with
       C = 64, the first page after reset, and a page after a reset that left
       the costs of 64 candidates in the cost store, all checked bit for bit
       against the model.
   * - DR6
     - Page n's trailer is paced by 64 slot-map reads. Page n+1's first data
       beat can come before the last trailer beat and activate its pending
       tag, so page n is filed under page n+1's tag. Under a long egress stall
       the restart and raw-line counts are replaced too.
     - serious
     - The page status is latched beside each slot-map bank (3.6).
     - ``+test=config`` with a configuration packet between pages and egress
       stalls over the trailer, checking the tag and counts of every trailer.
   * - DR7
     - The plan derated the macros by 1.10 x 1.08 = 1.188. With the 5% OCV it
       is 1.10 x 1.05 x 1.08 = 1.247, so a macro read costs 272 ps and not
       259 ps, and every path through the 19 macros was 13 ps optimistic.
     - serious
     - Macros take 1.247 late at SS, their setup and hold checks included,
       1.155 late at the other corners and 0.855 early (2.1).
     - The project's derate check on the constraints, and the SS timing
       report of a macro read path.
   * - DR8
     - The page macros have ``rclk`` and ``wclk``, so there are 27 macro clock
       pins and not 19. About 1,560 macro inputs need about 60 ps of hold at
       FF, which takes 1,500 to 3,000 buffers missing from the size estimate.
     - minor
     - The clock plan takes 27 macro clock pins, and the size estimate carries
       2,000 hold buffers (6.1, 9.5, 10).
     - The FF hold report of the routed design, and the count of hold
       buffers.
   * - DR9
     - Four 28 um page macros stacked with 6 um channels need 130 um against a
       67.5 um notch edge. A column of eight cost macros needs 90 um against
       an 82.5 um leg.
     - minor
     - The page macros form two 2 x 2 blocks at the inner corner, and the
       cost macros form two columns of 4 (7.4, 9.4).
     - The floorplan check in CI (macro orientation, channels, keep-outs),
       and the layout picture.
   * - DR10
     - A write to line 10 is checked one cycle before its commit and finds the
       line unfilled. The ingress writes the second half of line 10 at the
       edge between, the write then takes an entry, and the entry outlives
       the fill. The next page's line 10 is written under the old mask and
       keeps bytes of this page.
     - serious
     - Already excluded by the RTL, and now stated. The filled check and the
       entry are decided for the commit edge itself, in the cycle that ends
       there, and the ingress never writes at a commit edge. The table is
       empty once the page is filled (4.3).
     - ``+test=fill_race``, offsets -5 to +5 around the write of the second
       half, with the next page checked byte for byte. The table check bound
       into the RTL. ``bench-design-faults`` with a filled check one cycle
       stale, which both catch.
   * - DR11
     - A design that clears the dirty marks but never rewrites the cost rows
       keeps the old picks, and the page still decompresses. If only
       decompression were checked under host writes, no run would see it.
     - serious
     - Already in the bench: with fewer than 2 restarts the page is compared
       bit for bit with the model on the final content and the candidates as
       they arrived (11.1). A run that forces the picks to change was
       missing and is added.
     - ``+test=rescore_picks``, where one restart moves the picks from
       candidates 0, 15, 30, 45 to sets led by candidate 60.
       ``bench-design-faults`` with the rescore's cost writes removed.
   * - DR12
     - OpenSTA scales hold requirements by the early check derate. With the
       macros' early derate of 0.855 applied to checks too, a 50 ps hold
       requirement at FF would shrink to 43 ps, 15 ps short of the intended
       58 ps, on about 1,560 macro inputs with typical-only views.
     - serious
     - Already in the constraints: the macros' early check derate equals the
       late one, 1.155 at FF and TT and 1.247 at SS, and 0.855 applies to
       their delays only (2.1). Hold at a macro input is budgeted at about
       68 ps at FF, with the 10 ps uncertainty.
     - The derate check on sign-off's constraints, with
       ``check-derates-macro-hold-bad`` (0.855 on the page macros) refused.
       An FF hold report on the placed database of R4 shows a library hold
       time of 57.75 ps at a page-macro data input.
   * - DR13
     - A write for page 1 is accepted at cycle 200, in SCORE of page 0. It
       waits in the port register until page 1's first data beat near cycle
       1,080, so its acknowledge comes about 880 cycles after acceptance,
       against the 4 cycles that the requirements give, and ``hw_ready``
       stays low, shutting out writes to page 0.
     - serious
     - The channel presents a write for page n only from the edge that
       accepts page n's first data beat. Within that rule every write is
       acknowledged at s+3, or at the edge after an early-write entry frees
       when it had to wait for one. An early write for the next page is still
       handled safely but has no bound (4.2, interface 7.2 and 7.3).
     - Every bench run classifies writes against the rule and checks the
       latency of those within it; the bench fault ``contract_filter`` shows
       an early write failing the bound.
