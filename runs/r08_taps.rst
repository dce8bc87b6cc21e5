.. ============================================================================
.. r08_taps.rst                 Taps off macro blocks, clock layers at global route
.. ============================================================================

###############################################################
E7, E8 and R18: Taps off macro blocks, clock layers at route
###############################################################

R17 left two of the project's own reports open: 67.8 ps of clock slew at SS
at tap 14's branch buffers against 60 ps, and trunk wire below M6. Both
trials below rebuild the tree on R16's placement (clean clone at f64766c),
each in a folder of its own, at 9 threads (E7) and 5 threads (E8). R18
continues from E8's tree stage with the flow as committed.

Cause
=====

A tap buffer stands at the middle of its branch buffers. Tap 14's middle,
(118.0, 74.9), lies on page macro 4, and legalisation put the tap at the
macro's west edge. Its net then reached the four branch buffers east of the
macro round the macro's north end. In the RC tree of ``clock_tap_14_0_net``
in R17's SPEF, the four farthest branch inputs lie 0.9 to 1.3 kOhm from the
tap's output, with Elmore delays of 16 to 19 ps, and the other four 0.2 to
0.6 kOhm, with 3 to 12 ps.

The fix places such a tap just outside one of the four edges of the macro
block (macros closer than two halos taken as one box), level with its
middle, on the edge from which its ways to the branch buffers, each counted
round the block, are best. Page macros 4 to 7 abut and form one block of
16.7 x 56.1 um, with the band under the notch at its north end.

E7: edges ranked by the farthest way
====================================

E7 ranked the edges by the way to the farthest load, and applied the rule to
every level placed at the middle of its loads (taps, halves and centre).
Seven buffers moved: taps 4, 8, 10, 12 and 14 and both halves. Tap 14 went
to the north end of page macros 4 and 5, at (118.0, 88.1), and tap 4 to the
north end of the candidate macro, at (27.1, 91.4), with 30% more way in sum
than from its west edge (295.8 against 226.5 um) for a farthest way of 46.7
against 50.0 um.

On the routed database's extraction (``5_2_drt.spef``, before the routing
ECO), tap 14's branch buffers read 37.0 to 43.4 ps at SS. The worst pin
moved to tap 4's branch buffers west of the candidate macro:

==============================  =============  =============
Figure, routed extraction       R17            E7
==============================  =============  =============
tap 14's branch buffers, SS     35.5-67.8 ps   37.0-43.4 ps
worst clock slew, SS            67.8 ps        60.9 ps
worst clock slew, FF            65.0 ps        54.8 ps
register skew, SS               61.9 ps        45.2 ps
register skew, FF               51.6 ps        33.3 ps
port register skew, SS          48.9 ps        28.7 ps
==============================  =============  =============

R17's figures are on its final database after the ECO, E7's on the routed
database before it. At the tree stage, E7's estimate read 53.9 ps at tap
4's branch buffers, 43.5 ps of register skew at SS and 3,230 hold buffers
(R16: 49.0 ps worst, 34.8 ps and 3,371). Global route ended at +13.4 ps of
setup and +10.0 ps of hold on the estimate with 16 slew misses.

The detailed router ended its ten passes at 3 violations (R16: none), metal
spacing on M4 at the notch's west edge (x = 103.62 um, beside the pin of
``hw_data[1]`` and a page buffer net). The routing ECO then stopped 1.5
minutes into its router with DRT-1231, a pin without access point
(``u_encoder/data[199]$_DFF_P_/SI``, two rows above a driver that the ECO
had resized and legalisation had moved). A second ``detailed_route`` in the
same session, with that pin's net taken off too, reached 10,412 violations
at 60% of its first pass, which is a new route of most of the block, and was
stopped. The stage now lists such a net and runs again in a new session.
Run so on E7's routed database at commit 7da9eed (tree script as in E7),
the first attempt stopped at the same pin and listed its net::

    ECO access retry: pin u_encoder/data\[199\]$_DFF_P_/SI has no access point, net u_encoder/_00625_ listed for the next attempt

The second attempt routed past it, from 261 violations after the first pass
down to one after the fifth, which stayed to the tenth: a metal spacing
fault on M4 at the notch's west edge (x = 103.62 um, y = 104.26 um), of the
same kind as the main route's three. The stage stopped as it should::

    ECO router markers: 1
    FAIL: ECO: the router left 1 markers (.../5_eco_drc.rpt)

E7 ended there, without a final database or sign-off.

E8: edges ranked by the ways in sum
===================================

E8 ranked the edges by the ways in sum, then by the farthest, and applied
the rule to the taps only. Tap 4 stayed at the candidate macro's west edge
(23.1, 78.1), as legalisation had put it in R16, tap 14 went north as in E7,
tap 12 to the east corner of page macros 6 and 7, and taps 8 and 10 moved
less than 2 um. At the tree stage the estimate read 50.2 ps at worst (tap
12's branch buffers), 36.4 ps of register skew at SS and 23.2 ps at FF.
Global route ended at +12.6 ps of setup and +10.0 ps of hold with 11 slew
misses, and the detailed router at no violation after 9 passes (60 minutes
at 5 threads).

On the routed extraction tap 14's branch buffers read 36.2 to 40.9 ps at
SS, but the trunk net of tap 4 took the worst slew, 70.6 ps at SS at
``clock_tap_4_0/A`` and 70.5 ps at ``clkmacro_tap_1/A``, with 52.4 ps of
register skew and 45.4 ps of port register skew at SS. The trunk report
found that net with 120 of its 155 um on M2 to M5 (21.8% on M6 and M7),
running round the candidate macro's south end along its halo. R17 had the
same net on M6 and M7 (99.7%).

The guides show the cause. A new global route of E8's tree stage database,
with the flow's settings, gave ``clock_trunk_1_net`` its guides on M6 and M7
(20 and 7, besides the via stacks at its 7 pins). In E8's ``route.guide``,
written after the repair rounds, the same net had guides on M2 to M5 along
its whole length. The incremental routes of the repair rounds had rerouted
it without the clock layers. Global route now routes every net once more
from scratch after the rounds.

E8 was stopped during its routing ECO, which ran the stage as committed
before the change for pins without access point.

R18: new global route and name lookup in the ECO
================================================

R18 takes E8's tree stage database (its inputs hash as at commit 4d34664)
and runs global route, detailed route, the routing ECO and finishing at
commit 4d34664 at 9 threads: global route with the new route after the
repair rounds (29 minutes), the detailed router to no violation after 9
passes (39 minutes), the ECO (22 minutes, 16 in its router) and finishing
(10 minutes).

The new global route took the estimate from +12.6 ps to -15.7 ps of setup
with 37 slew misses, and left no overflow. It did not keep tap 4's trunk
net on M6 and M7 either: the routed net has 143 um, 27.8% of it on M6 and
M7, mostly on M5 along the candidate macro's east edge and the core's west
edge, on a shorter path than in E8 (155 um). On the routed extraction,
before the ECO, every tree pin was under 60 ps at SS:

=========================  ==============  ==============  ==============
Tree pin input, SS         R17 (final)     E8 (routed)     R18 (routed)
=========================  ==============  ==============  ==============
tap 14's branch buffers    35.5-67.8 ps    36.2-40.9 ps    36.5-42.7 ps
``clock_tap_4_0``          under 49.9 ps   70.6 ps         53.9 ps
``clock_centre_0``         54.9 ps         52.1 ps         55.0 ps
tap 12's branch buffers    43.3-50.6 ps    39.7-52.2 ps    up to 54.5 ps
=========================  ==============  ==============  ==============

The first ECO at commit 8c8f286 left two pins over 90 ps in the RAM
wrappers (94 and 95 ps), reported as driven by clock cells. The stage looked
the driving cell up in the database by its timing name, which drops the
escapes that the database keeps in ``g_segment\[2\]``, so every cell below
a generate loop was missed, by the resizing, by the flavour swaps and by
their hold undo. It now maps cells with ``sta::sta_to_db_inst`` and stops
on a cell that does not map. Run again at 4d34664, the ECO resized 29
drivers (the two in the RAM wrappers among them), routed 54 nets to no
router marker, and swapped 110 cells for setup::

    ECO net start    setup     0.48 ps (0 endpoints)  hold     1.13 ps (0 endpoints)  slew misses 75  cap misses 0
    ECO router markers: 0
    ECO end          setup    15.50 ps (0 endpoints)  hold     1.13 ps (0 endpoints)  slew misses 1  cap misses 0

The one miss left is a pin whose net the ECO did not touch, beside nets it
routed again. ``make signoff SIGNOFF_ARGS=--record`` at 4d34664 (25
minutes at 8 jobs) failed on that pin alone::

    FAIL  electrical   11 of 13 items passed, 641 s
            fail slew/func/SS: 1 pins over; worst u_encoder/data[86]$_DFF_P_/D 0.09011 ns (at most 0.09)
    SIGNOFF FAIL prc (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its driver, ``u_encoder/_15414_``, is an ``AO21x1_ASAP7_75t_SL``, so no
flavour swap helps and a larger cell needs a new route. Every other check
passed, with the figures below against R17's:

==============================  =========================  =========================
Sign-off figure                 R17                        R18
==============================  =========================  =========================
setup, SS                       +6.3 ps                    +15.5 ps
hold, SS / TT / FF              +27.5 / +18.1 / +9.2 ps    +25.2 / +13.4 / +6.7 ps
data slew, SS                   89.0 ps                    90.11 ps (1 pin over)
clock slew, TT                  33.3 ps                    32.8 ps
port register skew, SS          31.3 ps                    18.5 ps
static drop, VDD / VSS          2.42 / 2.00%               1.48 / 1.44%
power                           62.86 mW                   62.84 mW
wire length                     617.5 mm                   604.1 mm
DRC, routing, LVS, IR           pass                       pass
==============================  =========================  =========================

The drop's peak left tap 14's place: R18 reads it on VDD at ``clock_half_1``
(108.2, 68.9) and on VSS at ``clock_branch_12_4`` (106.9, 40.5).

A second pass of the net ECO on its own new extraction, or a selection of
pins a little under the limit on the first, would take the last pin.
Neither was run.

Own checks on R18's final database, run beside its sign-off at 4d34664: the
views and their checks, the macro clock gap, the Vt mix, the power sources,
scan shift and four-state simulation on the final netlist, the floorplan,
the derates and every failing case passed. The clock-tree report passed at
both corners, and the trunk report failed on tap 4's trunk net::

    Worst clock slew:  55.0 ps at clock_centre_0/A (12776 pins, limit 60 ps)   (SS; skew 43.5 ps)
    Worst clock slew:  50.8 ps at clock_centre_0/A (12776 pins, limit 60 ps)   (FF; skew 32.6 ps)
    Trunk runs on M6/M7: 93.4% of 4574.80 um
