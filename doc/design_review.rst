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
changed the interface. DR14 to DR18 are the risks of the macro clock gates,
an RTL change made after the freeze for the static drop of run R9 (6.2).
The independent review of that change is entered in section 3.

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
   * - DR14
     - The candidate store is enabled by ``take | read``, where ``take`` looks
       up the occupancy of the new bucket (a 128-to-1 choice), and each cost
       macro's enable decodes the pass. The same enable now reaches the latch
       of the macro's clock gate and must settle before the gate's clock
       rises. A gate left high in the tree gets its clock early, up to 260 ps
       for the register gates before they were cloned (6.2), and the enable
       path loses as much.
     - serious
     - Each macro gate is placed beside its macro as a leaf driver of the
       tree, so its clock arrives with the registers' and the enable path
       keeps the cycle less the gate's setup time (6.1, 6.2).
     - The setup report after the clock-tree repair, with the worst slack at
       the ``ENA`` pins of the 27 macro gates. In run C5 the write gates of
       page macros 6 and 7 were 24 and 27 ps short at SS before the repair
       and 12 and 9 ps over after it, the tightest of the 27.
   * - DR15
     - Every macro input needs about 68 ps of hold at FF (9.5, DR12). If a
       macro's clock arrives later behind its gate than it did behind its
       buffer, each of its inputs needs that much more delay, on 1,555 pins
       that already take most of the 2,000 hold buffers.
     - serious
     - The gate sits one level below a macro buffer fed from a tap net, so
       the macro pin has the registers' depth, and the macro pins' arrival
       against the registers is reported at SS and FF (6.1).
     - ``make clock-tree-report`` (macro rows at SS and FF), the FF hold
       report after the clock-tree repair, and sign-off's hold check on the
       routed design. Before the repair in run C5, 829 macro inputs were
       within the 10 ps hold margin at FF, against 1,037 on the tree of C4.
   * - DR16
     - In shift mode the enables come from flops that are being shifted. With
       the test enable tied low, as Yosys's ``clockgate`` pass leaves it, a
       macro would be clocked in random shift cycles at random addresses, and
       its clock would depend on the chain contents.
     - minor
     - ``SE`` is ``scan_en``, as on every other gate, so every macro gate is
       open in shift and the macros are clocked at every shift cycle, as they
       were before the change. No test relies on the macro contents, and in
       ``func`` ``scan_en`` is held at 0 (6.2, 6.4).
     - The scan shift bench through the 16 chains, and the ``shift`` mode
       timing at sign-off.
   * - DR17
     - A macro that changed its read data at an edge without an access, or
       logic that took read data at every edge, would see other data once
       the idle edges are gone. The candidate unit, for one, loads
       ``load_value`` from the store at every edge.
     - serious
     - Already excluded and now stated. Each macro acts only at an edge with
       its enable high and holds its read data otherwise (5.2), and each gate
       takes exactly the enable of the pin it clocks, so a macro sees an edge
       exactly when it acts. Every unit uses read data only in the cycle
       after its read, and ``load_value`` only with ``load``.
     - All 13 bench runs, bit for bit against the model, with 1,157 page
       cycles as before. Coverage and mutants in sign-off.
   * - DR18
     - A host commit can write a line at the edge where a pass reads it (DR3),
       and the page macro then returns the old data (5.2). ``rclk`` and
       ``wclk`` were one net before the change. Behind two gates they can
       arrive apart, and a write clock well ahead of the read clock could
       return new data to a read that the dirty marks count as old. The
       macro's Liberty has no check between the two clocks, so no timing
       report would show it.
     - serious
     - The read and write gates of each page macro are placed side by side
       beside the macro and always share one macro buffer (6.1), so the two
       clocks differ only by the gates' own delays.
     - ``+test=dirty_sweep`` in RTL, where both clocks rise together. The
       ``rclk`` to ``wclk`` spread of the 8 page macros on the clock-tree
       database, at most 0.1 ps at SS and FF in run C5.

====================================
3. Review of the macro clock gates
====================================

The macro clock gates (DR14 to DR18) were reviewed against the requirements
and the plan alone, apart from their design work. The review found the
gating itself correct: a macro with its enable low does nothing, so the
edges that the gates remove cannot change what is seen at its ports. Its findings are listed below, numbered on from DR18, with the
answer now in the plan or the run that covers each. Run R15 is the first
routed run with the gates.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Item
     - Finding
     - Severity
     - Answer
     - Covered by
   * - DR19
     - The latch of each macro gate now takes the macro's enable, so the
       enable path is the binding check at every macro. Some enables are long
       (the page write enable from the commit decision, the candidate store's
       ``take | read``), and the only figures came from an unrouted
       database. A missed gated edge would lose an acknowledged host write.
     - serious
     - The gate's own setup arc from its Liberty is timed like any register
       input, at every corner, by the flow and by sign-off. The tightest gate
       enables are listed in the run record with their routed slack.
     - Sign-off's setup check at SS aged on R15, which includes the ``ENA``
       pins of the 27 macro gates. None of them misses; the one setup miss
       of R15 is in the encoder.
   * - DR20
     - The clock-tree stage that first built the gates did not finish: a
       repair buffer had no legal site after hold repair (DPL-0036), and its
       figures came from a copy with that step made non-fatal.
     - serious
     - Run C5 is recorded as failed. The tree stage now retries legalisation
       with a longer reach when the first attempt fails, and R15 is the first
       run of the gates from a clean checkout.
     - R15's tree stage, which needed the second legalisation for two
       repair buffers (31 um), and sign-off on its routed design.
   * - DR21
     - The hold budget at the macro inputs (9.5) is out of date: 2.1 gives
       68 ps at FF and 72 ps at SS, and the macro pins now arrive 6 to 9 ps
       after the registers. The hold-buffer count is well over the estimate
       of section 10.
     - moderate
     - Section 9.5 is restated per corner with the macro clock lateness and
       R15's repair buffers.
     - Sign-off's hold check on R15: met at SS, TT and FF (+7.4 ps at
       FF).
   * - DR22
     - ``rclk`` and ``wclk`` of a page macro are no longer one net, and no
       check bounds their gap. A same-edge read and write of one line (a host
       commit during a scoring read) relies on them arriving together.
     - moderate
     - Both gates of a page macro share one buffer and stand side by side.
       A broken bound could only change the bases of a page with lines forced
       raw, since the dirty marks rescore the line whatever it returned.
       ``make check-macro-clock-gap`` bounds the gap on the routed design at
       10 ps, the hold uncertainty of the constraints, at SS and FF.
     - ``+test=dirty_sweep`` in RTL. On R15's routed database the gap is at
       most 1.0 ps at SS and at FF, and the failing case (a weak write gate
       on page macro 5) reads 124.7 ps.
   * - DR23
     - The plan does not state how ``scan_en`` is timed in each mode, where
       its change is checked, or a minimum input delay for the ports. Hold
       repair stalled on ``scan_in[11]``.
     - moderate
     - ``scan_en`` is held by case analysis in both modes (0 in ``func``, 1 in
       ``shift``), so its change is not timed, and it must be changed with the
       clock stopped (interface and integration notes). The port budgets of
       2.2 apply to both min and max.
     - Sign-off's SDC checks and hold check in both modes on R15.
   * - DR24
     - Clock slew and skew margins shrank with the macro buffers (worst slew
       57 ps against 60 ps before routing).
     - moderate
     - The routed clock slew and the register skew at both corners are taken
       from R15.
     - Sign-off's clock check on R15: 62.9 ps at TT on 6 register clock
       pins under tap 14, open in ``signoff/pending``. The tree stage judged
       the slew on its estimate (60.4 ps at SS), and the clock-tree report
       now reads the extraction of a routed database.
   * - DR25
     - The expected power after the change (about 21 mW of macro clock energy
       at 26% activity) is an estimate, and rests on sign-off finding the
       workload activity on the gated nets.
     - moderate
     - Sign-off's power and drop on R15 replace the estimate.
     - Sign-off's ``power`` and ``ir`` checks on R15: 62.8 mW, of which
       43.1 mW in the macros, and 2.03% and 2.08% of drop.
   * - DR26
     - The bench cannot see the gates: the macro models hold their data with
       the enable low, so a gate enable stuck at 1 changes only power. The
       netlist simulation could race a gated macro clock against the
       registers.
     - moderate
     - A check bound into the RTL in ``make -f tb/tb.mk bench`` compares
       every macro clock edge with its port's enable (plan 11.1). The
       gate-level runs on both netlists cover the race.
     - 13 of 13 runs pass with the check; the case
       ``bench_macro_gate_stuck`` (write gates held open) fails it.
       Sign-off's bench does not build it. ``gatesim`` on R15: 24 of 24.
   * - DR27
     - Room beside the page macros for two gates, a buffer and hold buffers is
       not budgeted, and the plan gives a 2 um halo in one place and 1 um in
       another.
     - moderate
     - The gates stand outside the 2 um placement halo. The 1 um figure is
       the power grid's macro halo, a different setting.
     - R15's placement and ``make check-floorplan``.
   * - DR28
     - The plan does not say whether the nets from a tap to a macro buffer
       and on to its gates are trunk nets, which the requirements put on M6
       and M7.
     - minor
     - They are trunk nets: every load of them is a buffer or a gate's clock
       pin, and the trunk report counts them.
     - ``make clock-trunk-report`` on R15.
   * - DR29
     - Timing and crossing treatment of the gated clocks is not stated.
     - minor
     - No generated clock is defined. The gates are timed through their
       Liberty clock-gating arcs, and the crossings check sees their outputs
       as ``clk``.
     - Sign-off's ``clocks`` and ``crossings`` checks on R15.
   * - DR30
     - Section 10 still gives 44 gates, 7.1 names the old freeze commit, and
       the DR14 figures read ambiguously.
     - minor
     - Section 10 and 7.1 are to be brought level with the change. DR14 gives
       slack after the repair as positive slack.
     - None.
   * - DR31
     - The macro branch idles 74% of cycles while register branches toggle,
       so they age differently.
     - note
     - The grade's 8% aging derate applies to every path alike. The
       difference is not modelled.
     - None.
   * - DR32
     - The test enable on ``scan_en`` is right: in shift every macro is
       clocked as before, and in capture the macros follow their enables.
     - note
     - Kept.
     - Scan shift on the final netlist.
   * - DR33
     - The gates hold no state, and their enables come from control state
       that is reset, so the first access after reset is the first gated
       edge.
     - note
     - Kept.
     - ``+test=reset`` and the four-state reset simulation.

==============================
4. Review of the macro taps
==============================

The macro taps of 6.1, which take the macro buffers off the tap nets, were
reviewed against the requirements and the plan alone. The review found the
depth of the macro clock path equal to the registers' (three cells below the
trunk net on either side), the read and write clocks of a page macro still on
one buffer, and the trunk nets' new load the same on all four trunks. Its
findings are listed below with the answer and the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Item
     - Finding
     - Severity
     - Answer
     - Covered by
   * - DR34
     - Registers and macros of one region now share their clock path only
       down to the trunk net, not to the tap's output. The tap and the macro
       tap are each on one side of a register-to-macro check, so OCV no longer
       cancels on that stage: about 7 ps of hold at SS at the macro inputs
       and 4 ps at FF, and the same on the macro stages' setup.
     - moderate
     - Section 9.5 states the loss. The hold repair at the tree stage and at
       global route already works on the propagated tree with OCV, so the
       loss is repaired where it lands rather than budgeted.
     - Sign-off's hold on R16: +27.5 ps at SS, +18.1 ps at TT and +9.2 ps
       at FF.
   * - DR35
     - The plan gives no slew for the macro tap nets or for tap 14's branch
       buffers after the change, while 6.1 still states 60 ps at every pin.
     - serious
     - Section 6.1 gives the new tree's slews on the extraction, and the
       clock slew limit stays open where it is missed.
     - R16: sign-off's clock slew at TT 33.3 ps at most. The project's
       report on the extraction reads 67.9 ps at SS at tap 14's branch
       buffers (80.2 ps in R15), which stays open.
   * - DR36
     - A macro tap beside its tap puts two pins of one trunk net in one
       routing cell, where the router can join them below M6 and the trunk
       report fails. The placement also breaks the rule that a level stands
       at the centre of its loads.
     - moderate
     - The trunk report lists what is below M6 by net (7.5). A set-back of
       the macro tap toward its loads, like the branch buffers' 4 um, is the
       next step and was not run.
     - ``make clock-trunk-report`` on R16: 95.5% of the runs on M6 and M7
       (95.6% in R15), 205 um below M6.
   * - DR37
     - The C4 and C5 figures in 6.1 and the macro clock lateness of 9.5
       describe the tree before the change, and no own check reports macro
       pins against registers.
     - moderate
     - Section 6.1 adds R16's tree to the table. The clock-tree report
       already lists the macro clock pins' arrival beside the registers' at
       SS and FF.
     - ``make clock-tree-report`` on R16.
   * - DR38
     - The worst drop point of 8.3 is at tap 14's buffer, and an ungated
       BUFx24 now stands beside it.
     - note
     - The drop is measured again on each release run.
     - Sign-off's drop on R16: 2.42% on VDD at ``clkmacro_tap_7``, beside
       tap 14, and 2.00% on VSS (8.3).
   * - DR39
     - Section 5.2 required the page macro clock gap at every corner, while
       the check reads SS and FF.
     - note
     - Section 5.2 now states SS and FF, between which TT lies.
     - ``make check-macro-clock-gap``.

=====================================
5. Review of the tap placement rule
=====================================

The placement of taps off macro blocks in 6.1 was reviewed against the
requirements and the plan alone, before any routed figure of the rule
existed. The review found that the plan gave no routed figure for the rule,
and that the ranking, the trunk net above the tap, the drop beside tap 14
and the geometry needed stating. Its findings are listed below with the
answer and the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Item
     - Finding
     - Severity
     - Answer
     - Covered by
   * - DR40
     - No figure shows that the rule closes tap 14's slew, which is its
       purpose.
     - serious
     - The rule is judged on the routed extraction only (runs E7, E8 and
       R18 in ``runs/r08_taps.rst``).
     - Tap 14's branch buffers at SS: 37.0 to 43.4 ps (E7), 36.2 to 40.9
       ps (E8), 36.5 to 42.7 ps (R18, routed database before the ECO),
       against 67.8 ps in R17.
   * - DR41
     - The ranking by the ways in sum serves wire, not the farthest load,
       which sets the slew.
     - moderate
     - Both rankings were run. By the farthest way (E7) tap 4 went north
       of the candidate macro with 30% more wire, and its branch buffers
       read 60.9 ps. The ranking by sum is kept.
     - Clock-tree report on E7's and R18's routed extractions.
   * - DR42
     - Slew at the tree stage does not predict the routed slew (49.0 ps
       against 67.9 ps in R16).
     - moderate
     - Agreed. 6.1 states the tree stage's figures as estimates, and the
       rule was judged after routing.
     - ``runs/r08_taps.rst``.
   * - DR43
     - The trunk net into a moved tap is not ranked, and a farther tap
       changes its region's insertion delay.
     - moderate
     - The trunk net of tap 14 is shorter from the north end, since trunk
       3 stands east of the block. Skew is read on every release run.
     - Clock-tree report on R18: trunk 3's input and register skew.
   * - DR44
     - The plan did not say whether the macro tap moves with its tap, on
       which the macro clock lateness of 9.5 rests.
     - moderate
     - 6.1 now says that the macro tap stands beside its tap wherever the
       tap is placed.
     - Sign-off's hold and ``make check-macro-clock-gap`` on R18.
   * - DR45
     - VDD drop had 0.08 points of margin at ``clkmacro_tap_7`` beside tap
       14, and the rule moves both buffers.
     - serious
     - No drop estimate per edge was made. The drop is read on the release
       run.
     - Sign-off's ``ir`` on R18.
   * - DR46
     - The halo, the offset from the edge, the tap's centre and the
       excluded places were not defined.
     - moderate
     - 6.1 now gives them: a 2 um halo, macros less than 4 um apart joined,
       the halo plus half the cell's larger side, the middle of the branch
       buffers after their set-back, and no point off the rows or on
       another block. The page macros of each 2 x 2 group abut, so each
       group is one block.
     - The tree stage's log of each moved tap.
   * - DR47
     - The north end of page macros 4 and 5 is the band under the notch,
       where the host-write pins and the buses across the elbow run.
     - moderate
     - The band's routing is judged by global route's overflow and the
       router's markers, and its clock wire by the trunk report.
     - R18: no overflow at global route, no router marker, trunk report.
   * - DR48
     - 6.1's opening, the tap 14 text and the figures of 8.3 and 9.5
       describe the tree before the rule.
     - minor
     - 6.1's opening now names the exception. The figures of 8.3 and 9.5
       are marked with the runs that made them.
     - None.
   * - DR49
     - Nothing checks the rule as built.
     - minor
     - The tree stage logs each moved tap, its edge and both lengths. No
       own check reads that log, and none is planned.
     - None.
   * - DR50
     - ``ing_ready`` fell for a cycle in which the holding register could
       take a beat, when a merged write entered W to wait for an
       early-write entry while a beat was held, because ``commit_next``
       predicted a commit from ``check_merged`` alone.
     - moderate
     - ``commit_next`` counts the stall of the write that enters W: its
       line unfilled, no entry holding it and all four entries taken after
       the edge, counting the entry that the edge's commit takes.
     - ``held_beat_wait`` and the bound commit-prediction check (11.1 of
       the specification).
