.. ============================================================================
.. r12_v1_corners.rst           V1 corner spacing mended in the post-route ECO
.. ============================================================================

###########################################################
R29 and R30: V1 corner spacing, mended in the net ECO
###########################################################

Run R29 is a clean build of commit 8ecfc94, the first with the global-route
split of leaf clock nets. Its sign-off DRC found a V1.S.2 marker that the
pending list did not cover. R30 takes R29's routed database through the
post-route ECO of commit 13d09c8, which finds such cut pairs over the whole
database, and through the final stage, the views and sign-off. R30 is the
run delivered.

R29: clean build of 8ecfc94
===========================

A fresh clone of commit 8ecfc94 was built by ``make`` at 8 threads from an
empty build folder. The stages ended, from the start at 10:34, at 10:36
(synthesis), 10:37 (floorplan), 10:41 (placement), 10:45 (tree), 11:08
(global route) and 11:39 (detailed route), then the ECO, the final stage
and the views.

The global-route split of leaf clock nets ran once, as the log shows::

    GRT clock split pass 1: 7 clock nets over 48.0 ps
    GRT clock split u_page_buffer/macro_clk_clone_26              94.1 ps, 10 loads kept, 10 to grt_clock_split_1_0 (twin of u_page_buffer/u_macro_gate/u_cell_clone_26)
    ...
    GRT clock split pass 2: 0 clock nets over 48.0 ps
    GRT clock split: 7 twins, 0 clock nets over 48.0 ps after them

``signoff run signoff/prc.toml --only drc`` on R29's GDS failed::

    fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (99.03, 148.87) in prc; stock blocks have none
    note: the deck ran on 65 of the die's 324 windows; --seed draws others

Cause
-----

The only rule that the detailed router has for V1 is the technology LEF's
``SPACING 0.018``, 18 nm edge to edge. The kit's deck asks 23 nm corner to
corner between two V1 cuts with M2 end caps (V1.S.2), 27 nm where one has
none (V1.S.4) and 30 nm where neither has (V1.S.3). Cuts on the routing
grid stand at least 25.5 nm apart corner to corner, but a via that the
router puts on a cell's pin follows the pin's access point, off the grid.

The finder of ``flow/scripts/eco_cut_corners.tcl`` lists every V1 cut of a
database (router vias, the power grid's vias and the cells' own cuts, from
their LEF pins and obstructions) and every pair that stands corner to
corner under 23 nm. On R29's routed database (``5_2_drt.odb``) it read
2,466,151 cuts (223,341 router vias, 2,066,694 grid vias, 176,116 cell
cuts) in 33 s, and listed four pairs, the same four at a limit of 25 nm::

    18.4 nm: route clock_branch_6_5_net at (70.209, 75.249) cell g_lane\[0\].u_lane/u_active_gate/u_cell_clone_6 at (70.187, 75.213)
    18.0 nm: route clock_branch_10_2_net at (134.469, 23.949) cell u_select/u_row_gate/u_cell_clone_2 at (134.487, 23.913)
    18.0 nm: route clock_branch_14_6_net at (98.433, 109.431) cell u_host_write/u_check_gate/u_cell_clone_20 at (98.415, 109.467)
    18.4 nm: route clock_branch_15_3_net at (99.045, 148.851) cell u_host_write/u_port_gate/u_cell_clone_26 at (99.023, 148.887)

Each is a clock branch net's via on the clock pin of an ICGx8DC clock gate
clone, beside a V1 cut of that cell's own layout. The last pair has its
middle at (99.034, 148.869), the sign-off marker. The other three lie in
windows that sign-off's draw did not take. Run R16's marker (on the
marker list) was the same kind of pair, on another ICGx8DC.

R30: the ECO at 13d09c8
=======================

R29's build folder was copied and ``make`` run at commit 13d09c8. The
content stamps showed the inputs of the ECO and final stages changed and
no other, so the stages from the ECO on ran again from R29's routed
database. ``make`` at 13d09c8 from an empty build folder runs the same
stages before the ECO on the same inputs.

The net ECO takes each finder pair with a router via as a marker at that
via, and shifts the cell under the nearest router via by an odd number of
sites, so that the router chooses its access point again, or mirrors it
in place where its row has no room. A first attempt at commit fa1077b, with
shifts of up to 7 sites, stopped at ``g_lane[0].u_lane/u_active_gate/u_cell_clone_6``
(no free place), which commit 13d09c8 mirrors instead::

    ECO marker V1.S.2 at (70.2090, 75.2490): router via of clock_branch_6_5_net at (70.209, 75.249) on g_lane\[0\].u_lane/u_active_gate/u_cell_clone_6 (ICGx8DC_ASAP7_75t_L), no free place within 15 sites, mirrored R0 -> MY in place
    ECO marker V1.S.2 at (134.4690, 23.9490): ... on u_select/u_row_gate/u_cell_clone_2 (ICGx8DC_ASAP7_75t_L), shifted by 1 sites
    ECO marker V1.S.2 at (98.4330, 109.4310): ... on u_host_write/u_check_gate/u_cell_clone_20 (ICGx8DC_ASAP7_75t_L), shifted by -1 sites
    ECO marker V1.S.2 at (99.0450, 148.8510): ... on u_host_write/u_port_gate/u_cell_clone_26 (ICGx8DC_ASAP7_75t_L), shifted by 1 sites
    ECO V1 corner pairs under 23 nm after the route: 0

The ECO routed 61 nets again (the eight clock nets of the four gates among
them) and the router left no marker. Run again at commit fcd497a, whose
only change to the stage's inputs is the comments of
``flow/eco_markers.txt``, the ECO and final stages wrote the same
databases byte for byte (``5_2_net.odb``, ``5_2_route.odb``,
``5_route.odb``, ``6_final.odb``); the GDS streamed from them differs in
its bytes and was not compared shape by shape. The listed marker of R16 had no router
via within 50 nm and changed nothing. The net ECO took 16.5 minutes.

Sign-off
--------

``signoff run signoff/prc.toml -j 6 --record`` on R30 passed 25 checks
and failed two, ``clocks`` and ``electrical``, each only on its pending row
(``prc:clocks:slew/*``, ``prc:electrical:slew/*``), under which nothing
failed any more. Those rows were taken out of ``signoff/pending`` and the
run repeated (``-j 8 --record``): SIGNOFF PASS, 27 checks passed, with
``lock`` not applicable in the run's clone, which has no lock beside it;
``signoff lock`` in the checkout gave LOCK PASS. ``drc`` passed: no marker
outside the rules that stock blocks break (47,397 markers in 16 such
rules), on seed 0's 65 of the die's 324 windows. Runs of ``--only drc``
with ``--seed`` 1, 2, 3 and 4, each on 65 drawn windows (the draws
overlap), passed too.

================================  ====================================================
Figure                            R30
================================  ====================================================
setup at SS (aged)                +16.2 ps, ``u_page_buffer/line[365]`` to
                                  ``g_lane[1].u_lane/scheme_q[2]``
setup at TT, FF                   +179.7 ps, +235.1 ps
hold at SS, TT, FF                +24.4 ps, +13.3 ps, +5.6 ps
clock slew at TT (sign-off)       38.6 ps, no pin over 60 ps
port register skew (sign-off)     21.8 ps at SS
data slew, worst                  87.3 ps at SS, 80.0 ps at TT and FF; none over 90
static drop                       1.83% (12.8 mV, VDD)
power at the workload             63.2 mW, 43.1 mW in the macros
placed cells                      78,311
router and DRC markers            0 and 0
clock-tree report, SS             68.9 ps at ``clock_leaf_144/A`` (fails, 60 ps)
clock-tree report, FF             57.5 ps at ``clock_leaf_144/A``
clock-trunk report                95.4% of 4,625.7 um on M6/M7, 211.3 um below (fails)
================================  ====================================================

The clock-tree report reads the same 68.9 ps at SS on R29's final
database, before the new ECO, and neither pin over 60 ps (``clock_leaf_144/A``
and ``u_host_write/u_write_gate/u_cell_clone_23/CLK``, 68.7 ps) is on a net
that R30's ECO routed again: both are loads of ``clock_branch_14_7_net``, a
branch net, which the global-route split of leaf nets does not take.
Sign-off's ``clocks`` judges the register clock pins at TT, where the worst
is 38.6 ps.
