.. ============================================================================
.. r09_release.rst              Slew selection in the ECO, trunk guides, release
.. ============================================================================

########################################################################
R19 to R22: Slew selection margin in the ECO, trunk guides, signed off
########################################################################

R18 failed sign-off on one pin, ``u_encoder/data[86]$_DFF_P_/D`` at
90.11 ps against 90 ps at SS, with every other check passing. R19 runs the
routing ECO and finishing again on R18's routed database with the change
below, and is signed off.

Cause
=====

The net ECO takes the data pins over their slew limit on the routed
database's extraction. R18's extraction (``5_2_drt.spef``) listed 75 pins
over 90 ps; ``u_encoder/data[86]$_DFF_P_/D`` read 89.4 ps there and was not
among them. After the ECO had routed its 54 nets again, the fresh
extraction read 90.11 ps at that pin, with its own net and its driver
``u_encoder/_15414_`` (``AO21x1_ASAP7_75t_SL``) untouched. The flavour
swaps that follow have no faster flavour of an SL cell to give, and a
larger cell needs a new route, which only the net ECO makes.

On the same extraction, the number of pins at or over a lower limit is:

=====================  ======
Limit at SS            Pins
=====================  ======
90 ps                  75
88 ps                  97
87 ps                  109
86 ps                  126
85 ps                  151
=====================  ======

Change
======

The net ECO now lists the pins within ``PRC_ECO_SLEW_SELECT`` percent of
their slew limit (3%, in ``flow/backend.mk``): it reads the design's limit
from the SDC's one ``set_max_transition LIMIT [current_design]`` line (a
file without exactly one such line stops the stage), sets the lower limit
for the listing and puts the SDC's limit back before any figure is read.
The resize target, 20% under the listed limit, then counts from the lower
limit (69.8 ps in place of 72 ps). Commit a3de9cd.

R19
===

R19 copies R18's build folder (E8's tree stage, global route and detailed
route at commit 4d34664) into a folder of its own and runs ``make final``
at commit a3de9cd at 7 threads. Only the ECO and finishing stages ran
again, since their inputs' hashes changed (36 minutes: the net ECO 23, of
which 12 in the router's pin access, the flavour swaps 3, finishing 7).

The net ECO listed 104 pins at or over 87.3 ps, resized 34 drivers (R18:
29), of which 25 moved in legalisation, and routed 64 nets again (R18: 54)
to no router marker. The missed pin's driver was among them::

    ECO resize u_encoder/_15414_ AO21x1_ASAP7_75t_SL -> AO21x2_ASAP7_75t_SL for slew at u_encoder/_15414_/Y: 89.4 -> 50.2 ps on this extraction

The flavour swaps then started on the fresh extraction with one pin over
90 ps, which one swap took (``u_encoder/place26327``, ``BUFx5`` from L to
SL), and swapped 110 cells for setup::

    ECO start        setup     0.52 ps (0 endpoints)  hold     1.13 ps (0 endpoints)  slew misses 1  cap misses 0
    ECO end          setup    15.76 ps (0 endpoints)  hold     1.13 ps (0 endpoints)  slew misses 0  cap misses 0

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` at a3de9cd (36
minutes)::

    SIGNOFF PASS prc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not applicable in the build's clone, which has no locked
limits beside it; ``signoff run --only lock`` in the development checkout
passes. Sign-off's figures against R17 (the design signed off before) and
R18:

==============================  =======================  =======================  =======================
Sign-off figure                 R17                      R18                      R19
==============================  =======================  =======================  =======================
setup, SS                       +6.3 ps                  +15.5 ps                 +15.8 ps
setup, TT / FF                  +162.6 / +221.3 ps       n/r                      +165.4 / +224.6 ps
hold, SS / TT / FF              +27.5 / +18.1 / +9.2 ps  +25.2 / +13.4 / +6.7 ps  +25.2 / +13.4 / +6.7 ps
data slew, SS / TT / FF         89.0 / 78.8 / 79.7 ps    90.11 ps (1 pin over)    87.0 / 83.7 / 87.7 ps
capacitance, SS                 6.5 fF                   n/r                      6.4 fF (limit 23.0)
clock slew, TT                  33.3 ps                  32.8 ps                  32.8 ps
port register skew, SS          31.3 ps                  18.5 ps                  18.5 ps
static drop, VDD / VSS          2.42 / 2.00%             1.48 / 1.44%             1.48 / 1.44%
power, TT, workload             62.86 mW                 62.84 mW                 62.85 mW
placed cells                    78,144                   77,457                   77,457
wire length                     617.5 mm                 604.1 mm                 604.1 mm
DRC, routing, LVS, IR           pass                     pass                     pass
==============================  =======================  =======================  =======================

The worst data slews are at ``egr_data[47]`` (SS), ``u_encoder/_15321_/A1``
(TT) and ``u_encoder/_11209_/A2`` (FF). The worst setup path runs from
``u_egress/data_phase`` to ``u_encoder/data[59]``; hold at FF is worst from
``u_page_buffer/macro_line[470]`` to ``line[470]``. The drop peaks at
``clock_half_1`` (VDD) and ``clock_branch_12_4`` (VSS), as in R18. Timing
through the macros, power and drop rest on the macros' typical-only
Liberty and are estimates.

Own checks on R19's final database at a3de9cd, run beside its sign-off:

==========================================  ========================================================
Check                                       R19
==========================================  ========================================================
``make views``, ``views-check``             4,004 arcs within 0.34 ps (SS) and 0.27 ps (FF) of flat timing; pins in the buffer order
``make clock-tree-report``                  pass: 55.0 ps at SS, 50.8 ps at FF at ``clock_centre_0/A``; skew 43.4 and 32.6 ps
``make clock-trunk-report``                 fail: 93.4% of 4,574.8 um of runs on M6/M7 (below)
``make check-macro-clock-gap``              pass: 0.9 ps at most at FF, bound 10 ps
``make check-vt-mix``                       pass: SLVT 21.92% of 77,457 cells
``make check-power-sources``                pass
``make scan-shift-final``                   pass: 16 chains, 11,031 flops
``make xprop-final``                        pass
``make check-floorplan``                    pass
``make check-derates``                      pass: 6 scenarios
every ``-bad`` case of these checks         refused its bad input
``make check-eco-markers-bad``              refused the metal rule
``make check-eco-stops-bad``                every stop refused its bad input
==========================================  ========================================================

R20: clean rebuild
==================

R20 is ``make final`` in a fresh clone of commit a3de9cd with an empty
``build/`` at the flow's 8 threads, then ``make signoff SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record``: 130 minutes to GDS (synthesis to global route in
about 54, detailed route 43, the ECO and finishing 33), beside other runs,
and 31 minutes of sign-off::

    SIGNOFF PASS prc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its global route read the same figures as R18's at every round, its final
netlist (``6_final.v``) and DEF (``6_final.def``) are byte for byte R19's,
and its ``runs/signoff.csv`` and every figure of sign-off's
``report.json`` equal R19's but the bench's run time. R19's stages, run
at other thread counts (the tree at 5, the routes at 9, the ECO at 7) and
from R16's placement, thus give what a clean ``make`` at a3de9cd gives.
The own checks were not run again on R20.

Trunk net of tap 4 at global route
==================================

R19 keeps R18's global and detailed routes, and with them
``clock_trunk_1_net`` (tap 4's trunk net) at 39.8 of its 143.4 um on M6 and
M7, the rest on M4 and M5 along the candidate macro's east edge. The
global router is given M6 and M7 for clock nets with no register clock pin
(``set_routing_layers -clock M6-M7``), and the net's seven pins are all
``BUFx24`` pins.

Scratch global routes with the flow's settings (``grt_layers.tcl``, the
flow's ``global_route`` arguments), each in a session of its own at 2 to 4
threads, guides written and counted by layer for that net (guide boxes,
the seven pins' via stacks included):

==============================================  ====  ====  ====  ====  ====  ====  ====
Database, session                               M1    M2    M3    M4    M5    M6    M7
==============================================  ====  ====  ====  ====  ====  ====  ====
R18's global route (``route.guide``)            7     7     7     13    12    3     0
A: ``5_1_grt.odb``, ``pin_access``              7     7     7     13    12    3     0
B: ``4_cts.odb``, ``pin_access``                7     10    17    14    9     5     1
C: ``4_cts.odb``, no ``pin_access``             7     7     7     7     7     20    7
E: ``5_1_grt.odb``, no ``pin_access``           same guides as A
F: as E, clock nets alone                       wire guides: 5 on M4, 4 on M5, 2 on M6
G: as F, signal layers M6 and M7                7     7     7     7     7     16    6
==============================================  ====  ====  ====  ====  ====  ====  ====

In F every signal net was typed as ground in the scratch session, so that
the router routed the 860 clock nets alone (it types the timer's clock nets
as clock again); the net still took M4 and M5 on an otherwise empty grid,
so congestion is not the cause. Only with the signal layers set to M6 and
M7 as well (G) did it stay on them. The router therefore gives this net the
signal layers, not the clock layers, although its seven pins are all
``BUFx24`` inputs and outputs, as on the other trunk nets, which keep the
clock layers (``clock_trunk_0_net``: 13 M6 and 5 M7 guides in A, B and C).
C, the only route that kept it up, is the trial of run E8, which ran no
``pin_access``; with the post-repair database (E) pin access makes no
difference. Why the clock layer range does not reach this net was not
found. An incremental route of the trunk nets with the signal layers set
to M6 and M7 (a scratch session on A's database, with an iterm of each net
disconnected and connected again) left the database's guides as they
were.

Change after R19
================

Global route now routes the clock nets alone on M6 and M7, as in G, in a
session of its own after its new route (``grt_trunk_guides.tcl``, run
from ``grt_repair.tcl``), and gives the trunk nets whose wire guides leave
M6 and M7 (the trunk report's rule, now shared in
``clock_trunk_nets.tcl``) those guides where they have less wire off M6 and
M7; every other net's guides stay. Tried in a scratch session on R18's
global route database (``5_1_grt.odb``)::

    GRT trunk: 188 trunk nets, 1 with wire guides off M6 and M7
    GRT trunk clock_trunk_1_net            wire guides off M6/M7  101.46 um, routed alone    0.00 um: taken

The trunk report reads the same on R19's final database with the shared
selection as before it (93.4% of 4,574.8 um, 172 runs off M6 and M7).

R21: trunk nets from the clock nets routed alone, signed off
=============================================================

R21 copies R19's build folder and runs ``make final`` at commit 767e435 at
7 threads. Its tree stage database (``4_cts.odb``) is byte for byte the one
of the clean rebuild R20, so that only global route and what follows ran
again: global route 29 minutes, detailed route 47, the ECO 27 and
finishing 7 (109 minutes, beside R20's sign-off and CI).

Global route's rounds and new route read as in R18 to R20, and the new step
then took the clock nets' route for one trunk net::

    GRT repair new route setup   -15.73 ps (15 endpoints)  hold     4.82 ps (0 endpoints)  slew misses 37  cap misses 0
    GRT trunk: 188 trunk nets, 1 with wire guides off M6 and M7
    GRT trunk clock_trunk_1_net            wire guides off M6/M7  101.46 um, routed alone    0.00 um: taken

The detailed router ended at no violation after 7 passes (R18 to R20: 9).
The net ECO listed 82 pins at or over 87.3 ps (60 over 90 ps), resized 32
drivers and routed 60 nets again to no router marker; the flavour swaps
found no pin over the limit and swapped 155 cells for setup::

    ECO net start    setup    -0.59 ps (2 endpoints)  hold     0.79 ps (0 endpoints)  slew misses 60  cap misses 0
    ECO end          setup    15.60 ps (0 endpoints)  hold     0.79 ps (0 endpoints)  slew misses 0  cap misses 0

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` at 767e435 (22
minutes)::

    SIGNOFF PASS prc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

==============================  =======================  =======================
Sign-off figure                 R19 (= R20)              R21
==============================  =======================  =======================
setup, SS                       +15.8 ps                 +15.8 ps
setup, TT / FF                  +165.4 / +224.6 ps       +164.2 / +223.7 ps
hold, SS / TT / FF              +25.2 / +13.4 / +6.7 ps  +24.7 / +13.2 / +6.7 ps
data slew, SS / TT / FF         87.0 / 83.7 / 87.7 ps    87.2 / 81.2 / 82.6 ps
capacitance, SS                 6.4 fF                   6.4 fF (limit 23.0)
clock slew, TT                  32.8 ps                  33.0 ps
port register skew, SS          18.5 ps                  19.3 ps
static drop, VDD / VSS          1.48 / 1.44%             1.48 / 1.44%
power, TT, workload             62.85 mW                 62.84 mW
placed cells                    77,457                   77,457
wire length                     604.1 mm                 604.1 mm
DRC, routing, LVS, IR           pass                     pass
==============================  =======================  =======================

R21's worst setup path at SS ends at a page macro's write mask pin
(``u_ingress/written[4]`` to ``g_segment[7]``'s ``wmask_in[16]``), so its
slack rests on the macros' typical-only Liberty and is an estimate; at TT
and FF the worst path is ``egr_ready`` to the egress data register. Hold
at FF is worst from ``u_page_buffer/macro_line[470]`` to ``line[470]``, as
in R19.

Own checks on R21's final database at 767e435, run beside its sign-off: the
views (4,004 arcs within 0.34 ps at SS and 0.27 ps at FF of flat timing,
pins in the buffer order), the macro clock gap (0.9 ps), the Vt mix (SLVT
21.97% of 77,457 cells), the power sources, scan shift (16 chains of 689
and 690 flops) and four-state simulation on the final netlist, the
floorplan, the derates, the clock-tree report (55.9 ps at SS and 51.8 ps at
FF at ``clock_centre_0/A``, register skew 43.5 and 32.6 ps) and every
failing case passed, and the ECO's stops refused their bad inputs. The
trunk report still fails::

    Trunk runs on M6/M7: 95.8% of 4554.38 um
    Via stacks below M6 within 0.5 um of a pin: 278.44 um
    Clock trunk check: FAIL (166 trunk wires off M6/M7)

Tap 4's trunk net now runs 98.6% of its 130.9 um on M6 and M7. The 192.9
um off M6 and M7 (16.3 um on M2, 122.8 on M3, 25.6 on M4, 28.2 on M5) are
166 runs of at most 7.5 um, 136 of them on branch nets, near the pins of
branch buffers, macro taps and clock gates but more than 0.5 um (the
report's halo for a via stack) from any pin of their net. They are the
detailed router's: after global route no trunk net had a wire guide off M6
and M7.

R22: clean rebuild of the trunk-guide flow, signed off
======================================================

R22 is a fresh clone of commit 0e0c131 (the flow of 767e435, with only
README and plan text after it) built by ``make`` from an empty build folder
at 8 threads, then ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``.
It reached GDS in 198 minutes and the views in 26 more: synthesis 5,
floorplan 3, placement 15, tree 9, global route 44, detailed route 70, the
ECO 40 and finishing 9. A CI run at 4 threads ran beside it for its first
28 minutes, and the global route checks below for 4 minutes of detailed
routing; R20's 130 minutes to GDS had nothing beside it.

Global route, the trunk step, detailed route and the ECO logged the same
figures as R21::

    GRT repair new route setup   -15.73 ps (15 endpoints)  hold     4.82 ps (0 endpoints)  slew misses 37  cap misses 0
    GRT trunk: 188 trunk nets, 1 with wire guides off M6 and M7
    GRT trunk clock_trunk_1_net            wire guides off M6/M7  101.46 um, routed alone    0.00 um: taken
    ECO net start    setup    -0.59 ps (2 endpoints)  hold     0.79 ps (0 endpoints)  slew misses 60  cap misses 0
    ECO end          setup    15.60 ps (0 endpoints)  hold     0.79 ps (0 endpoints)  slew misses 0  cap misses 0

Sign-off took 40 minutes, beside the own checks::

    SIGNOFF PASS prc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its ``runs/signoff.csv`` is byte for byte R21's, and so is the routed
picture that ``make routed-picture`` draws; every figure of the table
above (setup +15.8 ps at SS, hold +24.7, +13.2 and +6.7 ps, drop 1.48%,
power 62.84 mW, clock slew 33.0 ps at TT, port register skew 19.3 ps)
reads the same. R21's build folder was not kept, so its netlist and DEF
were not compared with R22's.

Own checks on R22's databases, at commit 0e0c131 unless named: the views
(4,004 arcs within 0.34 ps at SS and 0.27 ps at FF of flat timing; the FF
model's clock-to-output of ``egr_data[0]`` is 226 ps against 464 ps at SS,
each written in a session of its own corner), the macro clock gap (0.9
ps at SS and FF), the Vt mix (SLVT 21.97% of 77,457 cells), the power
sources, scan shift (16 chains, 11,031 flops) and four-state simulation on
the final netlist, the floorplan, the derates, the clock-tree report on
the final database with its extraction (``PRC_TREE_ODB`` set to
``6_final.odb``: 55.9 ps at SS and 51.8 ps at FF at ``clock_centre_0/A``,
register skew 43.5 and 32.6 ps) and every failing case passed, the ECO's
stops refused their bad inputs, and ``make check-trunk-guides-bad``
(commit 85f3d18, on R22's global route database) saw the trunk step give
tap 4's trunk net the same guides as the flow did and refuse a signal net
and a missing net. The trunk report fails as on R21::

    Trunk runs on M6/M7: 95.8% of 4554.38 um
    Via stacks below M6 within 0.5 um of a pin: 278.44 um
    Clock trunk check: FAIL (166 trunk wires off M6/M7)

The report of commit c61f9c1, on R22's final database, adds where those
runs lie against the global route's guides and the power straps::

    Trunk nets with guides in the database: 188 of 188
    Runs below M6 outside every guide of their net on their layer: 189.46 of 192.94 um
    Trunk net pins under an M5-M7 strap   210, nearest to a run below M6   37 (17.6%)
    Trunk net pins under no strap         836, nearest to a run below M6  131 (15.7%)

So 98% of the wire below M6 lies where global route gave the net no guide
on that layer: the detailed router leaves its guides there, at an
out-of-guide cost that none of ``detailed_route``'s options sets (OpenROAD
issue 5407, open, asks for a higher one). Pins under the M5 to M7 straps, over which
a via stack up to M6 can't stand, are hardly likelier to be nearest to
such a run than other pins, so the straps are not the cause. The
runs are short (a median segment of 0.7 um, at most 4.5 um on R22's
detailed route database), 166 in all. A change that would keep them on M6
and M7 (routing the trunk nets first in a detailed route of their own, or
a per-net layer range in the detailed router, which it does not have) was
not tried.

