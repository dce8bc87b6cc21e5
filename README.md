# Toccoa-PRC

Toccoa-PRC is the base-delta page recompressor of a CXL memory-expansion
controller, one instance per DDR5 channel. It takes a 4 KB page on a 256-bit
ingress, merges concurrent 64-byte host writes into it, scores every line
against up to 64 candidate bases with eight lanes, picks four page bases
greedily, and streams the page out recompressed on a 256-bit egress. It is
built flat in ASAP7 for 1.1 GHz at SS, 0.63 V, 100 C with the ten-year aging
derate, with 19 kit SRAM macros on an L-shaped outline.

![Routed layout, run R30: lanes blue, selection orange, page buffer green, host write purple, encoder brown, egress pink, candidates cyan, ingress olive, macros grey](runs/prc_routed.png)

The design is **not signed off**: the project's sign-off command passes
run R30, but two of the project's own reports fail, and R30 is not one
clean build. `signoff run signoff/prc.toml --record` (what `make signoff`
runs) on R30 ended in SIGNOFF PASS, 27 checks passed, none pending.
R30 is R29's routed database taken through the post-route ECO, the final
stage and the views at commit 13d09c8; R29 is one clean build of commit 8ecfc94 from an empty build folder
(`make` at 8 threads), with the RTL of commit 1ef691a, whose sign-off DRC
found one V1.S.2 marker at (99.03, 148.87). The stages before the ECO have
the same inputs at 13d09c8 as at 8ecfc94 (content stamps), so `make` at
13d09c8 builds R30. The lock was compared in the checkout (`signoff lock`:
LOCK PASS), since the run's clone had no lock beside it. The project's
own reports that fail, stricter than sign-off, stand in `signoff/pending`: the clock-tree report (68.9 ps at SS at one branch net's
loads, against 60 ps) and the clock-trunk report (95.4% of the trunk wire on
M6 and M7). Timing through the macros, power and drop rest on the macros'
typical-only Liberty and are estimates.

Every figure below comes from R30 (`runs/r12_v1_corners.rst`,
`runs/signoff.csv`) unless a row names another run. The commits after
13d09c8 change documents, `signoff/pending` and comments in
`flow/eco_markers.txt`, which is an input of the ECO stage: run again at
commit fcd497a from R29's routed database, the ECO and final stages wrote
databases byte for byte R30's (`5_2_net.odb` to `6_final.odb`).

## Targets and results

The targets of the specification are listed below against the results of
R30.

| Target | Specification | Result | Source, run and commit |
|---|---|---|---|
| Clock at SS, aged | 909 ps | met: +16.2 ps (register to register); +179.7 ps at TT, +235.1 ps at FF | signoff `slack`, R30 |
| Hold, every corner | no violation | met: +24.4 ps at SS, +13.3 ps at TT, +5.6 ps at FF | signoff `slack`, R30 |
| Page cycles, 8 lanes | at most 1,300 | 1,157 (`+test=workload +seed=1`) | signoff `bench`, R30 |
| Cells | about 50,000 planned | 58,166 synthesized; 78,311 placed, without fill and taps | signoff `size`, `placement`, R30 |
| Outline | die at most 29,860 um2, L with the notch at the northeast | 172.8 x 172.8 um, 29,860 um2 | signoff `goals`, R30 |
| SLVT share | at most 35% of cells | 21.7% (17,024 of 78,311 cells) | `make check-vt-mix`, R30 |
| Scan | full scan, 16 chains | 11,031 SDFH flops, chains of 689 and 690 | `make scan-shift-final`, R30 |
| Clock slew | 60 ps | met at the register clock pins: 38.6 ps at TT, none over 60 ps; **missed** in the project's report on the extraction at two tree pins on one branch net, 68.9 ps at SS at `clock_leaf_144/A` (57.5 ps at FF) | signoff `clocks`, `make clock-tree-report`, R30 |
| Register skew | as small as the tree allows | 50.7 ps at SS, 35.0 ps at FF on the extraction; port registers 21.8 ps at SS | `make clock-tree-report`, signoff `clocks`, R30 |
| Page macro clocks | `rclk` and `wclk` within 10 ps | 0.7 ps at most at SS, 0.6 ps at FF | `make check-macro-clock-gap`, R30 |
| Clock trunk on M6/M7 | all trunk wire | **missed**: 95.4% of 4,626 um of runs, 211 um below M6 | `make clock-trunk-report`, R30 |
| Max transition | 90 ps data | met: 87.3 ps at SS, 80.0 ps at TT and FF at worst | signoff `electrical`, R30 |
| Static drop | 2.5% per rail | 1.83% at worst (12.8 mV) | signoff `ir`, R30 |
| Power | at the workload | 63.2 mW, of which 43.1 mW in the macros | signoff `power`, R30 |
| Detailed route | no violation | 0 markers after the ECO's route | signoff `routing`, R30 |
| DRC | no marker | none in sign-off's 65 drawn windows of 324; none in four more draws (`--only drc --seed` 1 to 4, 65 windows each, overlapping); V1 cut pairs under 23 nm over the whole database: 0 after the ECO (4 before) | signoff `drc`, ECO log, R30 |
| LVS, equivalence, RTL | pass | pass | signoff, R30 |
| Bench runs | twelve at most | 12 runs holding all 14 test and seed pairs | signoff `design`, R30 |
| Gate-level bench | every run on both netlists | 24 of 24 | signoff `gatesim`, R30 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff `mutants`, R30 |
| Coverage | 90% lines and branches | 100% of lines and branches | signoff `coverage`, R30 |
| Views | readable, matching flat timing | 4,004 arcs within 0.34 ps (SS) and 0.28 ps (FF) of flat timing | `make views-check`, R30 |

## Closed and open

Closed: the specification and interface (`doc/`), the design review
(DR1 to DR50), the Murphi model of host writes, the RTL, frozen at commit
513d8e8 and changed since for the macro clock gates and for the host-write
ready (1ef691a), the reference model and the self-checking testbench in
twelve runs (a run may hold several parts, each after a reset), with its
bound checks, constraints for the `func` and `shift` modes, the floorplan,
the designed clock tree with its macro taps, the split of tree nets over
the slew target at the tree stage and of leaf clock nets at global route,
the power grid and its feed, repair rounds at global route with buffers
behind registers over the repair target, detailed routing, the post-route
ECO with its V1 corner repair, GDS from `make`, the hand-off views and the
integration notes (`doc/integration.rst`). Clock slew at the register pins
and data slew, which R28 missed, are met in R30, and the V1.S.2 marker of
R29 (a clean build of 8ecfc94) is mended by the ECO.

Open, in `signoff/pending`, under the project's own keys:

* the clock-tree report (`own:clock-tree-report:slew`): 68.9 ps at SS at
  `clock_leaf_144/A` and 68.7 ps at `u_host_write/u_write_gate/u_cell_clone_23/CLK`,
  both loads of the branch net `clock_branch_14_7_net`, against 60 ps; 57.5
  ps at worst at FF. The global-route split takes leaf nets only. R29's
  final database, before the new ECO, reads the same.
* the clock-trunk report (`own:clock-trunk-report:below-M6`): 95.4% of the
  trunk runs on M6 and M7, the rest made by the detailed router near pins
  and outside the nets' guides.

Also open or thin: sign-off's DRC reads a drawn fifth of the die's 10 um
windows. The V1 corner finder covers the whole database for the V1 rules
that the router does not model, and no other rule; five draws of sign-off's
DRC (seeds 0 to 4) found nothing in R30. The finder skips a pair whose
router via is not on a cell's pin (none was seen) and only logs a pair left
after the ECO's route. The split reads its slews in a session of its own,
because slews read in the tree stage's session after the netlist edits kept
their first values, for a reason not found. The global-route repair rounds
allow congestion (GRT-0232 stopped a round otherwise) and leave overflow to
detailed routing. The net ECO's stops for a missing detailed route report
and an unknown marker net have not been seen to fire. The ECO's marker
list holds one marker from run R16, at which R30 has no router via, so it
changes nothing there. Hold at FF is met by 5.6 ps. The macro gate check
and the commit-prediction check run in `make -f tb/tb.mk bench` only. In a
run of several parts, each part after the first starts from the memories
that the part before left.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It calls `make ci`, which runs `signoff run --only lock,design,bench,mutants,coverage`
beside synthesis and placement, then `signoff run --early` on the placed
database, the floorplan and scan check with its failing case, and the V1
corner finder's probes (SIGNOFF PARTIAL, exit 0). From a fresh clone with
an empty HOME it passed in 10.1 minutes at commit fcd497a with 4 flow
threads and 3 sign-off jobs beside an 8-thread flow run, and in 12.2
minutes at commit 29020cd with the 8 and 7 that `.ci/run` sets and nothing
beside it. The commits after fcd497a change documents only.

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
`flow/eco_markers.txt` and at each router via of a pair of V1 cuts under
23 nm corner to corner (the kit's V1.S.2 to V1.S.4, which the router's
18 nm rule for V1 does not model; `flow/scripts/eco_cut_corners.tcl` finds
them over the whole database and lists those left after the route), then
routes only those cells' nets again by
incremental global and detailed route, with the nets at the markers that
detailed routing left; a register takes only a flavour of its own outline
and stays in place, so that its clock net is not routed again
(`flow/scripts/route_net_eco.tcl`);
the second swaps cells between their L, R and SL flavours, which moves no
cell and no wire (`flow/scripts/route_vt_eco.tcl`). `PRC_ECO_REPAIR=0` skips
both. `make check-eco-markers-bad` shows the marker list refused on a
rule that the stage does not repair, `make check-v1-corners-bad` runs the
V1 corner finder on probes in an empty block (four pairs under 23 nm must
be listed, and neither the routing grid's diagonal nor two vias in line),
and `make check-eco-stops-bad` feeds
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
