# Toccoa-PRC

Toccoa-PRC is the base-delta page recompressor of a CXL memory-expansion
controller, one instance per DDR5 channel. It takes a 4 KB page on a 256-bit
ingress, merges concurrent 64-byte host writes into it, scores every line
against up to 64 candidate bases with eight lanes, picks four page bases
greedily, and streams the page out recompressed on a 256-bit egress. It is
built flat in ASAP7 for 1.1 GHz at SS, 0.63 V, 100 C with the ten-year aging
derate, with 19 kit SRAM macros on an L-shaped outline.

![Routed layout, runs R21 and R22 (the same picture): lanes blue, selection orange, page buffer green, host write purple, encoder brown, egress pink, candidates cyan, ingress olive, macros grey](runs/prc_routed.png)

The design is **signed off** as run R22: a fresh clone of commit 0e0c131
built by `make` from an empty `build/`, then `make signoff
SIGNOFF_ARGS=--record`, which ended in SIGNOFF PASS with 27 checks passed
(`runs/r09_release.rst`, `runs/signoff.csv`). Its build folder has no
locked limits beside it, so the lock check was not applicable there;
`signoff run --only lock` in the development checkout passes. R22 rebuilt
the flow of run R21 (commit 767e435, whose global route takes the trunk
nets' guides from the clock nets routed alone; R21 ran it from an earlier
tree stage database) and read the same sign-off figures and routed
picture. One of the project's own reports remains open on R22: the
clock-trunk report finds trunk wire below M6. Timing through the macros,
power and drop rest on the macros' typical-only Liberty and are estimates.

`make` at the current commit runs R22's flow; the commits after 0e0c131 add
the global route stamp's two missing inputs, a check and report lines, and
leave every stage's result as it was.

## Targets and results

The targets of the specification are listed below against the results of
R22 (`runs/r09_release.rst`, `runs/signoff.csv`), whose flow, sign-off,
views and own checks ran at commit 0e0c131; R21 read the same.

| Target | Specification | Result | Source, run and commit |
|---|---|---|---|
| Clock at SS, aged | 909 ps | met: +15.8 ps (`u_ingress/written[4]` to page macro 7's write mask, an estimate through the macro's typical-only view); +164.2 ps at TT, +223.7 ps at FF | signoff `slack`, R22 |
| Hold, every corner | no violation | met: +24.7 ps at SS, +13.2 ps at TT, +6.7 ps at FF | signoff `slack`, R22 |
| Page cycles, 8 lanes | at most 1,300 | 1,157 (`+test=workload +seed=1`) | signoff `bench`, R22 |
| Cells | about 50,000 planned | 58,678 synthesized; 77,457 placed, without fill and taps | signoff `size`, `placement`, R22 |
| Outline | die at most 29,860 um2, L with the notch at the northeast | 172.8 x 172.8 um, 29,860 um2, notch from (103.68, 95.04) | signoff `goals`, R22 |
| Utilization | 50% at the outline | 59.5% of the L core (sign-off reads the bounding box: 48.6%) | signoff `placement`, R16 (same placement) |
| SLVT share | at most 35% of cells | 22.0% (17,020 of 77,457 cells) | `make check-vt-mix`, R22 |
| Scan | full scan, 16 chains | 11,031 SDFH flops, chains of 689 and 690, restitched in tree order | `make scan-shift-final`, R22 |
| Clock slew | 60 ps | 33.0 ps at most at TT over 11,031 register pins; 55.9 ps at SS and 51.8 ps at FF at `clock_centre_0/A`, the worst tree pin, in the project's report on the extraction | signoff `clocks`, `make clock-tree-report`, R22 |
| Register skew | as small as the tree allows | 43.5 ps at SS, 32.6 ps at FF on the extraction; port registers 19.3 ps at SS (limit 45.5) | `make clock-tree-report`, signoff `clocks`, R22 |
| Page macro clocks | `rclk` and `wclk` within 10 ps | 0.9 ps at most at SS and FF | `make check-macro-clock-gap`, R22 |
| Clock trunk on M6/M7 | all trunk wire | 95.8% of 4,554 um of runs; 193 um below M6 in 166 runs of at most 7.5 um, and 278 um of via stacks to the pins | `make clock-trunk-report`, R22 |
| Max transition | 90 ps data | met: 87.2 ps at most at SS, 81.2 ps at TT, 82.6 ps at FF; 6.4 fF against 23.0 fF of capacitance | signoff `electrical`, R22 |
| Static drop | 2.5% per rail | 1.48% on VDD, 1.44% on VSS | signoff `ir`, R22 |
| Power | at the workload | 62.8 mW, of which 43.1 mW in the macros | signoff `power`, R22 |
| Detailed route | no violation | 0 after 7 of 10 passes; the ECO router 0 after 6 iterations on 60 nets | signoff `routing`, R22 |
| DRC | no marker | none in the deck's 65 windows | signoff `drc`, R22 |
| LVS, equivalence, RTL | pass | pass | signoff, R22 |
| Gate-level bench | every run on both netlists | 24 of 24 | signoff `gatesim`, R22 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff `mutants`, R22 |
| Coverage | 90% lines and branches | 100% of 833 lines and 354 branches | signoff `coverage`, R22 |
| Views | readable, matching flat timing | 4,004 arcs within 0.34 ps (SS) and 0.27 ps (FF) of flat timing; pins in the buffer order | `make views-check`, R22 |

## Closed and open

Closed: the specification and interface (`doc/`), the design review
(DR1 to DR49, with the reviews of the macro clock gates, the macro taps
and the tap placement off macro blocks), the Murphi model of host writes, the RTL, frozen at commit 513d8e8 and
changed once since for the macro clock gates, the reference model and the
self-checking testbench with its bound checks of the early-write table and
of the 27 macro clock gates, constraints for the `func` and `shift` modes,
the floorplan with placement regions for the selection unit and the
encoder, the designed clock tree with its macro taps, the power grid and its
feed, repair rounds at global route, detailed routing, the post-route ECO
(resizing and rerouting, then flavour swaps), GDS from `make`, the hand-off
views, the integration notes (`doc/integration.rst`), a recorded whole
`signoff run` that ends in SIGNOFF PASS, and the project's clock-tree report
(55.9 ps at SS on R21 and R22, against 67.8 ps on the run R17 signed off
before).

Open, under the project's own key in `signoff/pending` (sign-off does not
judge it):

* the clock-trunk report finds 95.8% of the trunk runs on M6 and M7 in R21
  and R22 (95.5% in R17, 93.4% in R19). The 193 um below M6 are 166 runs of
  at most 7.5 um near the pins of branch buffers, macro taps and clock
  gates, made by the detailed router: after global route no trunk net has a
  wire guide off M6 and M7, and on R22 189.5 of the 192.9 um lie outside
  every guide of their net on their layer. `detailed_route` has no option
  that raises its cost for leaving the guides. Pins under the M5 to M7
  power straps are hardly likelier to be nearest to such a run (17.6%) than
  other pins (15.7%), so the straps are not the cause. Routing the trunk
  nets first in a detailed route of their own was not tried. In R18 and R19, tap 4's trunk net ran 104 of its 143 um on
  M4 and M5, since the global router gave it the signal layers rather than
  the clock layers, for a reason not found; global route now takes the
  guides of such nets from the clock nets routed alone on M6 and M7 (R21:
  98.6% of that net on M6 and M7).

Also open or thin: R22's netlist and DEF were not compared with R21's,
whose build folder was not kept (their sign-off figures, `runs/signoff.csv`
and routed picture are the same). R22's worst setup path at SS ends at a macro pin,
where timing is an estimate. The clock nets routed alone for the trunk
nets' guides do not see the signal wire on M6 and M7 (21% and 4% of their
capacity). The step's stops are seen to refuse a signal net listed as a
trunk net and a net that does not exist (`make check-trunk-guides-bad`, on
the global route database of R22, a clean `make` of commit 0e0c131). The macro tap stands beside its tap rather than toward its loads
(DR36). The global route of the current flow reads -15.7 ps of setup on
its estimate after the new route (R18 to R22; +15.8 ps at sign-off in
R21 and R22). The
routing ECO takes pins within 3% of the slew limit because new routes of
nearby nets moved one pin from 89.4 to 90.11 ps in R18; a larger move than
3% would not be seen until sign-off.
The macro gate check runs in `make -f tb/tb.mk bench` only, since
sign-off's bench builds the package and the bench without the bound checks.
The ECO's marker list is written by hand from a sign-off run's DRC markers,
and sign-off's deck reads 65 of 324 windows, so markers elsewhere in the
layout would not be seen. The ECO's stops are seen to refuse bad inputs
made in memory from the ECO's output (`make check-eco-stops-bad`, on R17 to R19,
R21 and R22); of its stops, only the router marker stop has fired in a run of the
stage itself (trial E7), and its new attempt after a pin without access
point ran once, in E7.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It calls `make ci`, which runs `signoff run --only lock,design,bench,mutants,coverage`
beside synthesis and placement, then `signoff run --early` on the placed
database and the floorplan and scan check with its failing case. From a fresh
clone with an empty HOME it took 24.0 minutes at commit c61f9c1 with the 8
flow threads and 7 sign-off jobs that `.ci/run` sets, on this session's
machine with nothing beside it (14.8 at 767e435, 14.2 at 7c7e893 and 14.1
at e13e985 on earlier sessions' machines; 15.9 at 6fe540d, 15.3 at
22293a2), 27.9 minutes at 0e0c131 with 4 and 3 beside run R22's 8-thread
flow, and 16.9 minutes at commit 32e3cc0 with 3 and 2 beside a 10-thread
flow run (32 minutes at commit 85a1f37, before the two halves ran side by
side). Why c61f9c1 took longer than 767e435 was not looked into.

The main targets are listed below.

| Target | What it does |
|---|---|
| `make` | the flow to GDS and the hand-off views (`make final views`); each stage is redone when its inputs' content changes |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow stages one by one |
| `make views` | GDS, scan netlist, SPEF at SS and FF, SDC by mode, LEF abstract and Liberty models at SS aged and FF, in `build/flow/views` |
| `make views-check`, `check-views-bad` | the views read back in OpenROAD and Yosys, pins against the buffer order, models against flat timing; and the failing case |
| `make signoff` | the whole sign-off run (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make -f tb/tb.mk bench` | builds the testbench with Verilator and runs every case |
| `make -f tb/tb.mk bench-faults`, `bench-design-faults` | bench checks shown to fail on altered observations and on patched RTL |
| `make model`, `make model-bad` | Murphi model of host writes, and its broken-rule variants |
| `make check-floorplan` | floorplan, pin, macro, layer and scan targets on the placed database |
| `make clock-tree-report`, `clock-trunk-report` | clock skew, insertion and slew at SS and FF, on the tree stage database or, with `PRC_TREE_ODB` set to `6_final.odb`, on the final one with its extraction; trunk wire by layer on the routed database, with the runs below M6 against the guides and the power straps |
| `make check-trunk-guides-bad` | the global route's trunk step on the global route database: tap 4's trunk net alone gives wire guides on M6 and M7 only; a signal net and a missing net are refused |
| `make check-macro-clock-gap` | read and write clock arrival of each page macro within 10 ps at SS and FF on the routed database |
| `make xprop`, `xprop-final`, `scan-shift`, `scan-shift-final` | four-state reset simulation, scan shift through every chain, on the placed and final netlists |
| `make check-derates`, `check-vt-mix`, `check-power-sources` | derates as sign-off reads them, SLVT share, bump feed points |

Each own check has a target of the same name with `-bad` appended that shows
it failing on a bad input kept under `tests/cases/`. `scripts/drop_map.py`
draws sign-off's static drop as a picture. The post-route repair has two
stages on the routed database, each on a fresh extraction: the first
resizes the drivers of data pins over the slew limit and shifts the cell
under the router's via at each sign-off cut marker listed in
`flow/eco_markers.txt`, then routes only those cells' nets again by
incremental global and detailed route (`flow/scripts/route_net_eco.tcl`);
the second swaps cells between their L, R and SL flavours, which moves no
cell and no wire (`flow/scripts/route_vt_eco.tcl`). `PRC_ECO_REPAIR=0` skips
both. `make check-eco-markers-bad` shows the marker list refused on a
rule that the stage does not repair, and `make check-eco-stops-bad` feeds
the stages' other stops (a cell moved, added or removed, a clock net to
route again, a net left unrouted, a router marker or no router report, a
swap that is not a flavour) bad copies of the ECO's output database in
memory, each of which must be refused.

Required tools: the `signoff` command (the project's sign-off; only its
SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the ASAP7
platform, Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus
Verilog, KLayout, Python 3, and rumur (Debian package) for `make model`.
`build/` holds every generated file and can be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | the project's models of the kit macros and clock-gate cell |
| `model/` | reference model, Murphi model |
| `tb/` | self-checking testbench |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | the project's own checks and view scripts |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table of runs and their records |
| `tests/cases/` | inputs written by the project, including the failing cases of its checks |
