.. ============================================================================
.. r06_closure.rst              Closure runs E0 to E2 and R16
.. ============================================================================

######################################################
E0 to E2 and R16: Repair rounds, macro taps and swaps
######################################################

R15 left three sign-off rows open: setup at SS on one encoder path, data
slew on 140 pins at SS, and clock slew on 6 register clock pins at TT under
tap 14. The trials below each start from a database of R15 or of the trial
before, in a folder of their own, and R16 takes every change from a clean
checkout.

Cause
=====

R15's global-route log shows where the misses come from. ORFS's setup repair
ended at +15.0 ps against its 15 ps margin, and the estimate after the
legalisation and incremental route that follow read -4.9 ps::

    final |  4 |  275 |  54 |  0 |  14 |  +0.0% |  15.020 |  -777.0 |  0.0 |  0 | scan_out[1]
    [INFO FLW-0009] Clock clk slack -4.926

Read on R15's ``5_1_grt.odb``, the same estimate still had 117 pins over the
90 ps slew limit, and 140 of the pins that sign-off later found over it were
already over on the estimate (up to 190 ps). The repair at global route had
fixed 675 slew misses, and the legalisation and incremental route after the
setup repair made new ones, which nothing repaired. The flow's extraction of
R15's routed database read what sign-off read: -5.97 ps and 140 slew misses
at SS.

Tap 14's net drove its 8 branch buffers and the buffers of four page-macro
clock gates, with their wire to the macros, which gave 80 ps at its branch
buffer inputs at SS on the extraction.

E0: repair rounds and swaps on R15's databases
==============================================

``grt_repair.tcl`` repeats slew, setup and hold repair, legalisation and
incremental route on the rerouted estimate. On R15's ``5_1_grt.odb``, at 4
threads in 6 minutes:

=========  ==========  ==========  ============
Round      Setup (ps)  Hold (ps)   Slew misses
=========  ==========  ==========  ============
start      -4.93       -0.63       117
1          +9.56       +7.90       8
2          +12.80      +10.00      8
3          +14.18      +10.00      8
=========  ==========  ==========  ============

The 8 that stayed were the tap 14 branch and macro buffer inputs and two
output ports. ``route_vt_eco.tcl`` swaps cells between their L, R and SL
flavours, which share outline and pin shapes in the kit's LEF, so the routed
wires stay valid. On R15's ``5_2_drt.odb`` it swapped 50 slew drivers and 12
cells on the setup path in 3 minutes: setup -5.97 to +10.49 ps, slew misses
140 to 81, hold +1.38 ps unchanged. ``repair_timing`` with the Vt swap as its
only move stopped with a segmentation fault on this database, so the script
makes the swaps itself.

E1: macro taps and rounds, to GDS
=================================

E1 took R15's placement through the tree stage with the macro taps, global
route with three rounds, detailed route and the finish, at 10 threads. The
tree stage put 8 macro taps on the 4 trunk nets. Global route:

=========  ==========  ============
Round      Setup (ps)  Slew misses
=========  ==========  ============
start      +11.86      156
1          -30.50      124
2          -3.97       58
3          -33.25      42
=========  ==========  ============

The worst path after round 3 was ``hw_be[48]`` to its port register, through
hold buffers and six wire buffers, and the slew misses were single nets in
the band under the notch whose global routes were three times their bounding
box (``net46341``: 117 um of route for 35 um). The congestion map of the
global route (usage of derated capacity) showed M2, M4 and M6 at about 90%
in that band, and M5 to M7 at 5 to 40% over most of the core.

The router needed 8 iterations (26,404 violations after the first, 0 after
the eighth) in 37 minutes. The ECO then ran on E1's routed database in a
copy (``e1eco``) with the flow's ECO stage:

=====================  ==============  ==============
Figure                 before the ECO  after the ECO
=====================  ==============  ==============
setup at SS (flow)     -16.14 ps       +3.53 ps
slew misses (flow)     61              22
hold (flow)            +2.74 ps        +2.74 ps
cells swapped                          22 slew, 9 setup
=====================  ==============  ==============

Sign-off on that database (``--only slack,clocks,electrical``) read setup
-5.2 ps on ``hw_be[48]`` to ``u_host_write/port_be[48]``, which the flow had
read as +3.5 ps, and 22 slew misses at SS, 3 at TT and none at FF (worst 134
ps at ``u_page_buffer/_2453_/A``). The flow times the port budgets with both
corners in one session and sign-off with one, so the ECO's setup margin is
now 15 ps. The project's clock-tree report on the extraction read 63.6 ps
at tap 14's branch buffers at SS (80.2 ps in R15), and a new worst of 72.3 ps
at SS and 61.8 ps at FF at ``u_page_buffer/line[292]``, on a clock-gate
clone's net of 98 um for 5 registers in the same band under the notch.

E2: upper-layer capacity
========================

E2 took E1's tree and ran global route with the reduction on M5 to M7 at
0.05 in place of 0.15, at 4 threads:

=========  ==========  ============
Round      Setup (ps)  Slew misses
=========  ==========  ============
start      -6.56       77
1          +1.09       44
2          +15.32      13
3          -21.70      13
=========  ==========  ============

The third round gained nothing on slew in either trial and lost 29 and 37 ps
of setup, so the flow runs two. E2 went on to detailed route at 6 threads (8
iterations, 26,438 violations after the first and 0 after the eighth, 65
minutes), and the ECO stage, still with the setup margin that ``find_timing_paths``
read as zero (R16 below), swapped 13 slew drivers: -0.26 ps and 36 slew misses
before, +9.96 ps and 10 after on the flow's extraction. Sign-off on E2
(``--only slack,clocks,electrical``) met setup (+3.5 ps) and hold (+7.9 ps),
found no clock pin over 60 ps at TT, and left 10 slew misses at SS, 4 at TT
and 7 at FF, worst 134 ps at ``u_page_buffer/_3248_/A2``. The FF misses are
2 to 4 ps over, on the pins of the encoder's select fanout buffers.

R16: release run
================

R16 is commit f64766c from a clean clone with an empty ``build/`` at 9
threads, beside trial E2's detailed route at 6. Synthesis, floorplan and
placement came out byte for byte as R15's, and the tree stage as E1's (8
macro taps, 3,371 hold buffers). Global route, with the reduction of 0.05 on
M5 to M7 and two rounds, repeated E2's first two rounds: -6.56 ps and 77
slew misses after ORFS's repair, then +1.09 ps and 44, then +15.32 ps and
13. The router needed 8 of its 10 iterations (25,811 violations after the
first, then 6,293, 5,410, 327, 58, 12, 12 and 0) in 46 minutes and 14.6 GB,
and the run reached the routed database in 97 minutes.

The first post-route ECO read +4.73 ps and 33 slew misses on the flow's
extraction and swapped 9 slew drivers, but no cell for setup: the script gave
``find_timing_paths`` its 15 ps margin in seconds, which the command reads in
the Liberty's ps, so only negative paths counted. The run was stopped in the
finishing stage, the script was corrected (commit d128fef), and ``make
final`` on the same build redid only the ECO and the finishing stages, whose
inputs had changed:

=====================  ==============  ==============
Figure (flow)          before the ECO  after the ECO
=====================  ==============  ==============
setup at SS            +4.73 ps        +17.12 ps
slew misses            33              3
hold                   +2.07 ps        +2.07 ps
cells swapped                          9 slew, 54 setup
=====================  ==============  ==============

The checkout was then moved to commit 178ec7b, which changes
``signoff/pending`` and no stage input, and ``make signoff
SIGNOFF_ARGS=--record`` was started. Its ``lvs`` check failed::

    FAIL  lvs          6 of 7 items passed, 319 s
        fail gds/wires: 6 wires, vias or pins of the database are missing from
        the GDS: on M2 at 74.676 3.897 um, on M2 at 56.994 14.463 um, ...

The ECO session had extracted the routed database and then saved it. OpenRCX
rewrites the wires of the database that it extracts, and the router's patch
shapes were lost: the routed database wrote 139,764 ``RECT`` patches to DEF,
and the same database after ``extract_parasitics`` wrote none (1,147 ``RECT``
lines are left, all in the via definitions). E1 and E2's ECO copies had the
same fault, which their partial sign-off runs did not look at. The run was
stopped, the extraction moved to a session of its own that writes only the
SPEF (``route_extract.tcl``, commit 35385b1), and ``make final`` redid the
ECO and the finishing stages once more on the same build.

Sign-off's recorded run at commit 35385b1::

    FAIL  drc          3 of 4 items passed, 948 s
        fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1
        instances—both with a 5 nm M2 end-cap : 23nm' at (46.76, 54.71) in prc
    OPEN  electrical   9 of 13 items passed, 210 s
        fail slew/func/SS: 3 pins over; worst u_host_write/_3875_/A 0.1039 ns
    SIGNOFF FAIL prc (not signed off): 25 passed; failed: drc; open:
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

The DRC marker is in the router's wiring, which its own rules do not see
(0 violations after the eighth iteration). The deck ran on 65 of the die's
324 windows, as in R15, whose windows had none. The row is now in
``signoff/pending`` (commit 6fe540d), and ``signoff run --only
drc,electrical`` on the same build then gave::

    SIGNOFF PARTIAL prc (not signed off): 0 passed; open: drc, electrical

so every miss of the recorded run is on the list. The figures against R15
are listed below.

=============================  ======================  ======================
Figure (sign-off)              R15                     R16
=============================  ======================  ======================
setup at SS, aged              -6.0 ps, 1 end          +5.8 ps
hold at SS, TT, FF             +31.8, +17.4, +7.4 ps   +27.5, +18.1, +9.2 ps
data slew over 90 ps           140 SS, 24 TT, 5 FF     3 SS, 1 TT, 0 FF
worst data slew                168 ps                  103.9 ps
clock slew at TT               62.9 ps, 6 pins over    33.3 ps
port register skew at SS       27.1 ps                 31.3 ps
static drop VDD, VSS           2.03%, 2.08%            2.42%, 2.00%
power at the workload          62.8 mW                 62.9 mW
router violations              0                       0
DRC markers                    0                       1 (V1.S.2)
LVS, equivalence, rtl          pass                    pass
placed cells                   78,046                  78,144
SLVT share                     21.6%                   21.7%
=============================  ======================  ======================

The VDD drop peaks at the macro tap beside tap 14 (``clkmacro_tap_7``), an
ungated BUFx24 that the change put next to the old peak, and leaves 0.08
points of the limit. The three slew misses are single nets in the band under
the notch, driven by cells that are already SL or have no faster flavour.

Own checks on R16
-----------------

=================================  ===========================================
Check                              R16
=================================  ===========================================
``check-vt-mix``                   SLVT 21.74% of 78,144 cells
``check-power-sources``            passes
``check-macro-clock-gap``          1.0 ps at most at SS and FF, bound 10 ps
``clock-tree-report``              fails: 67.9 ps at SS and 65.1 ps at FF at
                                   ``clock_branch_14_2/A``, skew 61.9 ps at SS
                                   and 51.6 ps at FF on the extraction
``clock-trunk-report``             fails: 95.5% of 4,558 um of runs on M6/M7
``check-derates``                  every scenario as the specification gives it
``check-floorplan``                pins, layers and 16 chains as planned
``scan-shift-final``               16 chains of 689 and 690 flops shift
``xprop-final``                    no control output unknown after reset
``views-check``                    read-back, pins and 4,004 model arcs within
                                   0.33 ps of flat timing
=================================  ===========================================

Each failing case (``-bad``) run on the same build refused its bad input
(``check-vt-mix-bad``, ``check-power-sources-bad``,
``check-macro-clock-gap-bad``, ``check-clock-trunk-bad``,
``check-clock-tree-bad``, ``check-floorplan-bad``, the three derate cases
and ``check-views-bad``). The trunk report's totals, in um::

    net                              M2      M3      M4      M5       M6       M7    total  M6/M7%
    all trunk nets, runs          17.97  129.13   28.44   29.51  1966.02  2386.88  4557.95    95.5
    all trunk nets, via stacks    34.72  103.14   74.40   48.70     0.00     0.00   260.96       -
    Trunk nets: 188, leaf nets: 672
    Clock trunk check: FAIL (170 trunk wires off M6/M7)

What remains open
-----------------

Data slew on 3 pins at SS and 1 at TT, the DRC marker, the clock-tree
report's slew at tap 14's branch buffers and the trunk's runs below M6 stay
open. The slew misses and the DRC marker need a larger driver, a buffer or a
moved cut on the routed database, which needs a second detailed route in
this flow. Tap 14's net still spans its region over about 90 um of wire: a
split of that region, or a macro tap set back toward its loads, is the next
step for the tree, and was not run.
