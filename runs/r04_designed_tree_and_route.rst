.. ============================================================================
.. r04_designed_tree_and_route.rst  Designed clock tree, routing and GDS
.. ============================================================================

##################################################
R7 to R11: Designed clock tree, routing and GDS
##################################################

These runs take the RTL of commit 513d8e8, frozen since, from the placement of
R4 to GDS. R7 and R8 keep the stock tree of R5 and were stopped in detailed
routing. C4 builds the designed tree, and R9 routes it to GDS. R10 and R11
try the repairs after the tree stage that R9 lacks.

R7: stock tree, global route of R6
==================================

Detailed routing at 8 threads spent 50 minutes on its first iteration and
ended it with 27,372 violations, 60% of them on M2 and 26% on M3, at a peak of
24.7 GB. Global route had left M2 at 41% and M3 at 40% of their capacity,
and M7 at 4%::

    Viol/Layer          M1     M2     V2     M3     V3     M4
    Short                0   3088    137   1064     25    374
    eolKeepOut           0   7929      0   1650      0    972

The second iteration had reached 30% after 18 minutes when the run was
stopped to free the machine for the designed tree. The global-route
reductions were raised from 0.15 on every layer to 0.40 on M2 and 0.30 on
M3 (``grt_layers.tcl``).

R8: stock tree, new layer reductions
====================================

Global route from R5's tree with the new reductions ended with no overflow,
M2 at 48% and M3 at 43% of their smaller capacity, and 20% less demand on M2
(195,429 against 244,550 tracks). Detailed routing was stopped in its pin
access once C4 was ready, so R8 has no routed result.

C4: designed clock tree
=======================

The tree is built by script (``cts_tree.tcl``) ahead of the tree builder: a
BUFx24 root at the clk pin, centre, halves, 4 trunk and 16 tap buffers, 144
branch buffers and 166 leaf buffers, with the 44 clock gates cloned into 493
ICGx8DC gates at the leaf level (``cts_gate_clones.tcl``) and the 16 chains
stitched again in tree order (``cts_scan_restitch.tcl``). The figures come
from ``make clock-tree-report`` on ``4_cts.odb`` and the tree stage's log::

    Clock tree: root, centre, 2 half, 4 trunk, 16 tap, 144 branch, 166 leaf buffers, 493 clock gates
    Port register skew: 22.9 ps over 1380 registers                     (SS)
    Worst clock slew:  46.1 ps at u_page_buffer/u_macro_gate/u_cell/CLK (SS)
    Clock tree check (slow): PASS
    Clock tree check (fast): PASS

=========================================  ===============  ==================
Figure                                     R5, stock tree   C4, designed tree
=========================================  ===============  ==================
register skew at SS                        287 ps (gates)   38 ps
register skew at FF                        n/r              23 ps
insertion at SS                            n/r              279 to 317 ps
worst clock slew at SS                     84 to 87 ps      46 ps
hold violators before repair               11,049           2,629
hold buffers                               4,084            3,949
setup / hold after repair at the tree      -48 / -70 ps     +0.46 / +0.49 ps
tree stage run time                        22 min           11 min
=========================================  ===============  ==================

Most of the hold buffers sit on the page and cost macros' data inputs, which
need 57.75 ps of hold at FF with the derate (section 2.1 of the
specification) plus the 10 ps uncertainty. Global route with the new
reductions ended with no overflow, and setup there read -57.5 ps on 93
endpoints in the encoder's data register.

Three tree-stage scripts were edited after C4, in comments only. The stage
was not run again, and its stamp was renewed by hand to save 36 minutes, so
C4's database stands for the committed scripts.

R9: detailed route, fill and GDS
================================

Detailed routing of C4's global route at 12 threads took 50 minutes, 13.9 GB
at its peak, and ended its five iterations with 3 violations (metal spacing
on M2 and M3), against R7's 27,372 after one::

    [INFO DRT-0199]   Number of violations = 20785.     (iteration 0, 13 min)
    [INFO DRT-0199]   Number of violations = 3356.
    [INFO DRT-0199]   Number of violations = 2835.
    [INFO DRT-0199]   Number of violations = 55.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO ANT-0002] Found 0 net violations.

The route has 558,925 um of wire and 810,860 vias. On the extracted route the
flow read setup -59.3 ps at SS on 93 endpoints of the encoder's data register.

The post-route repair (``route_eco.tcl``) repaired setup on the global-route
estimate from -59 ps to -2 ps with 8 buffers and hold with 418 buffers, then
took off the wires of the 5,305 nets whose pins had changed or moved. Its
detailed route did not treat the rest as routed: it assigned tracks to every
net again and stood at 2.2 million violations after 10 minutes of its first
iteration, so it was stopped. The stage is now off by default
(``PRC_ECO_REPAIR``), and R9 went to fill, the final report and GDS without
it. A copy with every signal wire taken off and the guides kept is R10 below.

The final report first stopped on ODB-1111, because it deletes every routing
obstruction and those of the polygon die are reserved. ``final_obstructions.tcl``
now skips them. The GDS was written with the fakeram and fakeregfile cells
allowed empty.

R10: post-route repair with every wire taken off
================================================

R10 ran ``route_eco.tcl`` as now committed on R9's routed database, at 6
threads on a loaded machine, outside ``make`` (``PRC_ECO_REPAIR`` is off, and
R9 is the design of record). Setup was repaired on the global-route estimate
with 8 buffers and hold with 418, then all 72,093 signal wires were taken off
and the design was routed again along the updated guides. The router went
from 24,999 violations after its first iteration to 2 after its sixth, and
the whole stage took 110 minutes. The flow's figures on the extracted route,
both corners loaded in one session::

    ECO start: extracted            ECO end: extracted
    worst slack max -59.27          worst slack max -20.16
    worst slack min -10.88          worst slack min -0.13
    tns max -1677.52                tns max -647.78

Setup repaired on the estimate to zero came out 20 ps short after routing,
so the repair needs a margin or a second round on extracted parasitics. R10
was not taken to GDS or judged by sign-off.

R11: repair at global route
===========================

R11 started global route again from C4 with ORFS's repair at that stage
switched on (``SKIP_INCREMENTAL_REPAIR = 0``), at 4 threads. On the global-route
estimate, ``repair_design`` found 89 slew violations and inserted 166 buffers
in 88 nets in 97 s, and ``repair_timing`` took setup from 146 failing
endpoints to +0.9 ps with 10 buffers and inserted 427 hold buffers in 310 s.
The run had not finished global route when this record was written, and
sign-off found 644 slew violations on R9's extracted route against the 89 of
this estimate, so the estimate alone will not close slew.

Sign-off of R9
==============

The whole ``signoff run signoff/prc.toml --record`` of R9's GDS took 40
minutes at 10 jobs and ended::

    SIGNOFF FAIL prc (not signed off): 20 passed; failed: gatesim, rtl, power, ir,
      slack, clocks, electrical; open: routing; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

The checks and their causes are as follows.

=============  =======  ========================================================
Check          Verdict  Figure and cause
=============  =======  ========================================================
slack          fail     setup at SS -59.3 ps on 178 of 24,074 endpoints, TNS
                        -1.68 ns, from the encoder's select register through 5
                        wire buffers (160 ps) to its data register; hold met at
                        every corner, worst +2.7 ps at FF; the list still held
                        a stale hold row
electrical     fail     data slew over 90 ps on 644 pins at SS, worst 228 ps at
                        the SE pin of an original clock gate; no design repair
                        ran after the tree stage
ir             error    the workload was named without its seed; run again
                        alone: 16.4% on VDD and 13.3% on VSS against 2.5%
power          error    as for ir; run again alone: passed, 121 mW, of which
                        102 mW in the macros
gatesim        fail     every run from random starts stopped at cycle 2, where
                        the bench judged the egress hold before the reset had
                        acted; the bench now waits for it
rtl            fail     166 registers of u_select differ and 84 have no
                        partner, all in unpacked arrays whose words synthesis
                        joined, so that they pair with the wrong words by name
clocks         fail     only the stale pending row; the tree passes
routing        open     3 metal-spacing markers, as the router left them
drc, lvs       pass     the deck ran on 65 of 324 windows; LVS traced metal and
                        vias to the cells' pins (no deck for ASAP7)
equiv, sdc     pass     the final netlist, gate clones included, equals the
                        synthesized one with scan_en at 0
=============  =======  ========================================================

Sign-off reads the die and the core as their bounding boxes (29,860 and
29,118 um2) and so gives 47.7% utilization. On the L-shaped core of
23,743 um2 the 10,728 um2 of cells and 3,059 um2 of macros fill 58.1%.

The project's own checks on R9 gave the following.

==========================  =======  ==================================================
Check                       Verdict  Figure
==========================  =======  ==================================================
``check-derates``           pass     6 scenarios match the specification
``check-vt-mix``            pass     SLVT 19.4% of 75,309 cells
``check-power-sources``     pass     8 points a rail, each on its own M9 strap
``scan-shift-final``        pass     16 chains of 689 or 690 flops on the final netlist
``xprop-final``             pass     no control output unknown after reset, final netlist
``clock-trunk-report``      fail     89.0% of 4,467 um on M6/M7; root to taps 97.2%,
                                     branch nets 81.5%, 11 short branch nets on M3 only
==========================  =======  ==================================================

An excerpt of the trunk report::

    clock_root_net        0.00  0.00  0.04  0.10  0.06   71.22   15.68  ...   87.11   99.8
    clock_trunk_2_net     0.00  0.00  0.25  0.49  0.50    5.91  116.80  ...  123.96   99.0
    clock_branch_6_3_net  0.00  0.18  5.02  0.00  0.00    0.00    0.00  ...    5.20    0.0
    all trunk nets        0.00 55.01 260.88 91.77 81.84 1905.24 2071.81 ... 4466.54   89.0
    Clock trunk check: FAIL (608 trunk wires off M6/M7)

The wire off M6 and M7 on the upper nets is the drop from M6 to the buffers'
pins. The branch nets are short, and the router took M3 and M4 where their
guides allowed it. Keeping them on M6 and M7 needs a layer rule in the
detailed route as well as in the global route.

Not run on R9: the clock-tree check on the routed database (C4's figures
come from the tree stage).
