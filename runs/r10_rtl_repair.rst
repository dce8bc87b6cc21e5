.. ============================================================================
.. r10_rtl_repair.rst           Host-write ready repair laid out again
.. ============================================================================

####################################################################
R23 to R25: The host-write ready repair laid out from the RTL
####################################################################

Commit 1ef691a changes ``commit_next`` in the host-write unit so that
``ing_ready`` is low for a commit only when a merged commit is due at the
next edge. The change is in the RTL, so the block is laid out again from
synthesis. R23 is that clean build with R22's flow. R24 continues R23 from
its tree stage with two flow changes, and is the run delivered. R25 tries
one more ECO change on R24's routed database and is set aside.

R23: the repaired RTL from an empty build folder
================================================

R23 is a fresh clone of commit 1ef691a (the ``commit_next`` repair of the
host-write unit) built by ``make`` at 8 threads from an empty build folder,
with the flow of run R22. The changed logic reaches placement with margin
(``u_ingress/ing_ready$_SDFF_PP0_/D`` at +22.8 ps on the placement
estimate), but the new netlist places differently, and the result was
worse at every stage from global route on:

==========================================  ==============  ==============
Figure at SS                                R22             R23
==========================================  ==============  ==============
global route, new route, setup              -15.73 ps       -25.53 ps
global route, new route, setup endpoints    15              60
global route, new route, slew misses        37              128
detailed route, violations left             0               3
net ECO start on the extraction, setup      -0.59 ps        -30.57 ps
net ECO start, slew misses                  60              185
==========================================  ==============  ==============

The worst path at the net ECO's start runs from the page buffer's line
register ``u_page_buffer/line[379]`` (clock at 332 ps, through tap 13) to
lane 0's ``scheme_q[2]`` (clock at 245 ps, through tap 4) over five wire
buffers, at -30.6 ps. The page macro 7 write mask follows at -24.8 ps, on
the path of R22's worst (``u_ingress/written[2]`` through the early-write
table's compare). Sixteen pins in ``u_select`` and ``u_host_write`` read 114
to 194 ps behind drivers whose own inputs are that slow, which the net ECO
cannot resize.

The net ECO stopped twice on its own rules. First it resized the register
``u_host_write/port_be[47]$_DFF_P_`` (SDFHx1 to SDFHx2) for 92.5 ps at its
load, the legalisation moved it, and the stage refused to route its clock
net ``u_host_write/port_clk_clone_8`` again. Since f9d99b1 a cell on a
clock net is resized only to a flavour of its own outline and is held in
place. Run again on the same routed database, the stage stopped on the
router's markers: the three Metal Spacing violations that detailed routing
had left on M4 along the notch edge (x = 103.62 to 103.68 um, nets
``hw_data[66]`` and ``u_page_buffer/net30268`` against the notch's
obstruction). R23 ends there, with no final database, and was not signed
off.

R24: one more repair round on the new global route
==================================================

R24 takes R23's tree stage database (the same flow and netlist to that
stage) and runs global route onward at commit 4e8a323, whose global route
repairs once more on the estimate of its new route (``grt_repair.tcl``),
and the net ECO of 05f7514, which routes again the nets at the markers that
detailed routing left. Global route read::

    GRT repair round 2   setup   -27.62 ps (16 endpoints)  hold    10.01 ps (0 endpoints)  slew misses 28  cap misses 0
    GRT repair new route setup   -25.53 ps (60 endpoints)  hold     6.71 ps (0 endpoints)  slew misses 128  cap misses 0
    GRT repair new route repaired setup    12.73 ps (0 endpoints)  hold     9.99 ps (0 endpoints)  slew misses 15  cap misses 0

Detailed routing again ended with one marker after ten passes, on
``u_page_buffer/net30268`` at the notch edge (25,966, 6,445, 5,200, 311, 9,
4, 1 and 1 violations). The net ECO routed that net again with its own 28
nets and ended with no marker::

    ECO net start    setup    -4.26 ps (21 endpoints)  hold     4.07 ps (0 endpoints)  slew misses 68  cap misses 0
    ECO route marker net u_page_buffer/net30268
    ECO router markers: 0
    ECO start        setup    -4.63 ps (21 endpoints)  hold     3.80 ps (0 endpoints)  slew misses 19  cap misses 0
    ECO end          setup    15.22 ps (0 endpoints)  hold     3.80 ps (0 endpoints)  slew misses 19  cap misses 0

Sign-off (``make signoff``) passed slack at every corner and failed
``electrical``: at SS three pins on the net of
``u_host_write/port_data[328]$_DFF_P_`` (100.0 ps at ``wire47574/A`` and
99.0 ps at the scan input of ``port_be[43]``), which the ECO of f9d99b1 held
to a flavour of its outline, and at FF 16 pins of
``u_page_buffer/net25605`` (96.4 ps at most).

The own checks ran on R24's databases at commit 05f7514 (the flow of
``make`` at the commit that records this run): the macro clock gap, the
Vt mix, the power sources, the floorplan, the four-state and scan-shift
simulations of the final netlist, the derates, the views and every failing
case passed, and the ECO's stops and the trunk step's stops refused their
bad inputs. The clock-tree report and the trunk report fail::

    Insertion delay:   287.5 to 348.9 ps, mean 314.4 ps
    Port register skew: 52.7 ps over 1380 registers
    FAIL: clock slew 67.5 ps at clkmacro_tap_10/A, limit 60 ps
    FAIL: clock slew 61.3 ps at clkmacro_tap_10/A, limit 60 ps
    Trunk runs on M6/M7: 95.8% of 4488.25 um
    Clock trunk check: FAIL (181 trunk wires off M6/M7)

R24's tree is built on the repaired RTL's placement, and its macro tap 10,
tap 13 and branch 14_3 inputs read 67.0 to 67.5 ps at SS, where R22's worst
tree pin read 55.9 ps. The tree stage was not run again.

R25: registers resized like other drivers
=========================================

R25 takes R24's routed database through the net ECO of b9c0cde, which lets
a register take a larger cell and routes the clock net of a register that
the legalisation moved. It resized ``u_host_write/port_data[328]$_DFF_P_``
to ``SDFHx2_ASAP7_75t_SL`` (115.7 to 63.3 ps on the extraction before the
new route), and the legalisation moved it. Sign-off's ``electrical`` then
read six pins over 90 ps at SS (128.6 ps at ``u_host_write/wire47574/A``)
and one at TT, against R24's three at SS. Sign-off was stopped after that
check, and 2d6b5bf reverts b9c0cde, so ``make`` builds R24.

Figures
=======

Sign-off's figures of R24 (``make signoff SIGNOFF_ARGS=--record``, at
commit 05f7514) are listed below against R22's.

=====================================  ==================  ==================
Figure                                 R22                 R24
=====================================  ==================  ==================
setup at SS, TT, FF (ps)               +15.8, +164.2,      +15.2, +136.8,
                                       +223.7              +188.7
hold at SS, TT, FF (ps)                +24.7, +13.2, +6.7  +19.8, +12.0, +6.9
data slew over 90 ps (pins)            0                   3 at SS, 16 at FF
worst data slew at SS, TT, FF (ps)     87.2, 81.2, 82.6    100.0, 89.8, 96.4
static drop VDD, VSS                   1.48%, 1.44%        1.72%, 1.50%
power at the workload                  62.84 mW            63.04 mW
clock slew at register pins, TT        33.0 ps             55.3 ps
port register skew, SS                 19.3 ps             23.7 ps
synthesized cells                      58,678              58,166
placed cells                           77,457              78,300
wire length                            604,135 um          642,334 um
router markers, DRC deck               0, pass             0, pass
gate-level bench                       24 of 24            28 of 28
=====================================  ==================  ==================

The worst setup path at SS ends at page macro 7's write mask
(``u_ingress/written[1]`` to ``wmask_in[56]``), where timing is an estimate
through the macro's typical-only view. Sign-off ends in SIGNOFF FAIL on
``electrical``, with ``design`` open on its twelve-run bar, and the
clock-tree and trunk reports fail; all four stand in ``signoff/pending``.

Not run or not checked
======================

R24 was not rebuilt from an empty build folder at 05f7514: its synthesis
to tree stage come from R23 (commit 1ef691a, the same RTL and the same
flow to that stage). The net ECO's new stops, a missing detailed route
report and a marker net that is not in the block, have not been seen to
fire. The repairs before routing do not read the fast corner, where R24's
16 slew misses lie.
