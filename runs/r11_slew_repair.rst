.. ============================================================================
.. r11_slew_repair.rst          Slew misses of R24 mended in the flow
.. ============================================================================

##################################################################
R26 to R28: Clock and data slew of the repaired RTL, in the flow
##################################################################

Run R24, the layout of the host-write ready repair (commit 1ef691a), missed
three targets that run R22 had met on the RTL before it: data slew at SS
behind a register, data slew at FF on a page-buffer net of 52 loads, and
clock slew at the taps. R26 rebuilds R24's flow from an empty build folder
to find the causes on its databases. Trial T1 tries the fixes from R26's
placement. R27 is a clean build of the first fix set, stopped at global
route when T1 showed one more miss, and R28 is the clean build of the
flow as committed, which is the run delivered.

R26: R24 rebuilt
================

R26 is a fresh clone of commit 990d701 (R24's RTL and flow) built by
``make`` at 8 threads from an empty build folder. Its tree stage and global
route repeat R24's figures exactly::

    GRT repair new route repaired setup    12.73 ps (0 endpoints)  hold     9.99 ps (0 endpoints)  slew misses 15  cap misses 0

It was stopped in detailed routing, once its databases had given the
causes below.

Clock slew. The tree stage's own estimate (the clock-tree report on
``4_cts.odb``) already read 57.3 ps at SS at ``clock_tap_9_0/A`` and 55.8
ps at ``clkmacro_tap_10/A``, the loads of trunk nets 2 and 3, each of which
drives four taps and three or four macro taps over a quarter of the block.
R24's routed extraction read those pins 1.21 times higher (67.5 ps), and
``clock_branch_14_3/A`` 1.37 times higher (48.8 to 67.0 ps). The tree has
no step that looks at its own slew once the macro taps hang on it.

Data slew at FF. On the global-route estimate the farthest load of
``u_page_buffer/net25605`` (52 AO21x2 inputs, driven by a BUFx24) read
54.0 ps at SS and 63.0 ps at FF, against 96.4 ps at FF at sign-off. The FF
Liberty gives these inputs 20% more capacitance than SS, and the routed
wire carries it. 116 data nets of R26's placement have more than 24 loads,
34 more than 32.

Data slew at SS. The net of ``u_host_write/port_data[328]`` read 98.2 ps
at SS on the global-route estimate after the last repair round, so the
miss was there before routing. ``repair_design`` cannot size a register,
since the scan flops are on the dont-use list, and it did not buffer the
net. Its estimate also left 15 pins over 90 ps, three of them at hold
buffers that the round's hold repair added after its slew repair.

Trial T1
========

T1 copies R26's placement and runs the tree stage and global route with
the fixes.

The tree nets over a target are split: the driver gets a twin of the same
cell on the same input nets, the loads are cut in two by location, and the
net above is read again. Read in the tree stage's own session after the
edits, the slews did not change at all: ``clock_tap_9_0/A`` kept 57.3 ps
with its driver beside it, even with the delays invalidated and the slew
annotations removed, while a fresh session on the same database read 11.6
ps. The slews are therefore read in a session of their own on a written
database (``cts_slew_read.tcl``). One pass of splits took the worst tree
pin from 57.3 to 49.4 ps on the report's estimate, and the register skew at
SS from 45.6 to 34.8 ps. With the fresh reading the split converges in
three passes::

    Tree split pass 1: 7 clock nets over 43.0 ps
    Tree split pass 2: 2 clock nets over 43.0 ps
    Tree split pass 3: 0 clock nets over 43.0 ps
    Tree split: 9 twins, worst clock net load 41.8 ps on clock_leaf_97_net

Data nets are held to 24 loads at the tree stage's repair. It found 126
fanout violations and left 5, the largest of 53 loads; ``net25605`` was
split, and its farthest load read 23.5 ps on the tree stage's estimate.

The first global route then stopped in round 1's ``repair_design``::

    [WARNING GRT-0704] Try reduce the layer adjustment from 5% to 0%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The resizer routes its changes incrementally under the congestion rule of
the last ``global_route`` call, and ORFS's repair had left it strict. The
rounds now allow congestion, as the new route after them does. Run so, T1's
global route read::

    GRT repair start     setup    -2.32 ps (8 endpoints)  hold    10.01 ps (0 endpoints)  slew misses 96  cap misses 0
    GRT repair round 2   setup   -43.25 ps (37 endpoints)  hold    10.01 ps (0 endpoints)  slew misses 146  cap misses 0
    GRT repair new route setup   -18.20 ps (12 endpoints)  hold     4.57 ps (0 endpoints)  slew misses 200  cap misses 0
    GRT register nets: 25 over 72.0 ps, each buffered
    GRT repair new route repaired setup     1.10 ps (0 endpoints)  hold     8.01 ps (0 endpoints)  slew misses 24  cap misses 0

A fresh session on T1's global-route database found
``u_host_write/check_data[333]`` at 236.9 ps at SS (111.8 ps at FF) at its
loads: after the register pass, the round's slew repair had sized up the
buffer that the register drives. The registers over the target are now
buffered once more after the round, and only their nets are routed again.
On T1's database that pass buffered 15 registers, took the worst of them to
20.9 ps and the pins over 90 ps from 24 to 19.

R27 is the clean build of commit 3a738e8 (the fixes before that last
pass). Its tree stage and global route repeated T1's figures line for line,
and it was stopped in global route.

R28: the delivered run
======================

R28 is a fresh clone of commit c6bec9d built by ``make`` at 8 threads from
an empty build folder.
Its tree stage and global route repeat T1's, with the second register pass
after the last round::

    Tree split: 9 twins, worst clock net load 41.8 ps on clock_leaf_97_net
    GRT register nets, last_round: 15 over 72.0 ps, each buffered
    GRT repair registers buffered setup     1.10 ps (0 endpoints)  hold     8.46 ps (0 endpoints)  slew misses 25  cap misses 0

Detailed routing left one marker after ten passes, on
``u_page_buffer/net30268`` at the notch edge as in R24, and the net ECO
routed it again with no marker left::

    ECO net start    setup    -2.96 ps (2 endpoints)  hold     3.04 ps (0 endpoints)  slew misses 45  cap misses 0
    ECO router markers: 0
    ECO end          setup    15.20 ps (0 endpoints)  hold     3.04 ps (0 endpoints)  slew misses 4  cap misses 0

Sign-off (``signoff run signoff/prc.toml -j 6 --record``, what ``make
signoff`` runs) ended in SIGNOFF FAIL::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 86.692 ps (at most 60), u_page_buffer/macro_line[347]$_DFF_P_/CLK; 11 of 11031 pins over
    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 2 pins over; worst u_page_buffer/macro_line[347]$_DFF_P_/CLK 0.09571 ns (at most 0.09)
            fail slew/func/FF: 2 pins over; worst u_encoder/place25936/A 0.09234 ns (at most 0.09)

The clock-tree report fails on the same pins, and its tap and trunk pins,
R24's misses, are no longer among its worst ten::

    Worst clock slew:  95.7 ps at u_page_buffer/macro_line\[347\]$_DFF_P_/CLK (12808 pins, limit 60 ps)
    Worst clock slew:  83.1 ps at u_page_buffer/macro_line\[347\]$_DFF_P_/CLK (12808 pins, limit 60 ps)

The pins over 60 ps lie on leaf nets of page-buffer clock gate clones
(``u_page_buffer/macro_clk_clone_26``, 21 loads, driven by an ICGx8DC). The
placement estimate gives leaf nets (nets with a register clock pin) the
signal wire values already, as OpenROAD's estimate takes the clock values
only for clock nets without one. On R28's tree (rebuilt at 8 threads from
a clean clone of 93cc46c to the tree stage) it read this net at 30.8 ps, a
first global route of the same tree (grt_layers.tcl, no repair) at 50.2
ps, and T1's estimate after the repair rounds at 94.1 ps. The growth comes
at global route and in its repair rounds, so no setting of the tree
stage's read can see it.

Scratch check S1 (outside make, on that global route) ran
``grt_clock_split.tcl`` with a target of 45 ps: 7 leaf nets over it (57.0
ps at ``u_host_write/port_clk_clone_19`` at worst), 7 twins, none over 45
ps in the second pass; ``macro_clk_clone_26`` then read 16.9 ps in the
same session and 16.8 ps in a fresh session on a new global route of the
written database, so the in-session reading after these odb edits is not
stale. A first version that read trunk nets too split the root net and
left the clk port net at 136.5 ps, so only leaf nets are split. The flow
now runs the split after the last global-route repair at 48 ps (the 60 ps
limit less the 20% slew margin). Runs R29 and R30 (record r12) are
the builds with it.

Figures
=======

Sign-off's figures of R28 are listed below against R24's.

=====================================  ==================  ==================
Figure                                 R24                 R28
=====================================  ==================  ==================
setup at SS, TT, FF (ps)               +15.2, +136.8,      +15.2, +163.6,
                                       +188.7              +225.9
hold at SS, TT, FF (ps)                +19.8, +12.0, +6.9  +30.4, +17.2, +8.4
data slew over 90 ps (pins)            3 at SS, 16 at FF   2 at SS, 2 at FF
worst data slew at SS, FF (ps)         100.0, 96.4         95.7 (a clock pin),
                                                           92.3
clock slew at register pins, TT        55.3 ps             86.7 ps
clock-tree report, SS and FF           67.5, 61.3 ps       95.7, 83.1 ps
port register skew, SS                 23.7 ps             21.8 ps
static drop, worst rail                1.72%               1.75%
power at the workload                  63.04 mW            63.14 mW
placed cells                           78,300              78,304
bench runs                             14                  12
gate-level bench                       28 of 28            24 of 24
=====================================  ==================  ==================

Own checks on R28 at commit c6bec9d: the macro clock gap, the Vt mix, the
power sources, the floorplan, the derates on sign-off's effective SDCs, the
four-state and scan-shift simulations of the final netlist, the views and
every failing case passed, and the ECO's
stops and the trunk step's stops refused their bad inputs. The clock-tree
report and the clock-trunk report (95.3% of 4,579 um on M6 and M7) fail.
