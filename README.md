# Toccoa-PRC

Toccoa-PRC is the base-delta page recompressor of a CXL memory-expansion
controller, one instance per DDR5 channel. It takes a 4 KB page on a 256-bit
ingress, merges concurrent 64-byte host writes into it, scores every line
against up to 64 candidate bases with eight lanes, picks four page bases
greedily, and streams the page out recompressed on a 256-bit egress. It is
built flat in ASAP7 for 1.1 GHz at SS, 0.63 V, 100 C with the ten-year aging
derate, with 19 kit SRAM macros on an L-shaped outline.

![Routed layout, run R17: lanes blue, selection orange, page buffer green, host write purple, encoder brown, egress pink, candidates cyan, ingress olive, macros grey](runs/prc_routed.png)

The design is **signed off** as run R17: `make signoff SIGNOFF_ARGS=--record`
at commit e13e985 ended in SIGNOFF PASS with 27 checks passed
(`runs/r07_eco.rst`, `runs/signoff.csv`). Its build folder has no locked
limits beside it, so the lock check was not applicable there; `signoff run
--only lock` in the development checkout at that commit passes. R17's flow
is run R16's, built from a clean checkout of commit f64766c with an empty
`build/` to the routed database in 97 minutes at 9 threads, followed by the
post-route ECO and finishing stages as committed at e13e985 on the same
build. Two of the project's own reports remain open on R17: the clock-tree
report reads 67.8 ps of slew at SS at tap 14's branch buffers against its
60 ps, and the clock-trunk report finds trunk wire below M6. Timing through
the macros, power and drop rest on the macros' typical-only Liberty and are
estimates.

**The flow as committed is not signed off.** Since R17 it places taps off
macro blocks, routes every net again at the end of global route, and maps
cells to the database by `sta::sta_to_db_inst` in the routing ECO, whose
lookup by name had missed every cell below a generate loop. Its run R18
(`runs/r08_taps.rst`, flow at commit 4d34664 from R16's placement) ended in
SIGNOFF FAIL on a single pin, `u_encoder/data[86]$_DFF_P_/D` at 90.11 ps
against 90 ps at SS, with every other check passing and setup at +15.5 ps,
static drop at 1.48%, and the clock-tree report's slew met (55.0 ps at SS,
50.8 ps at FF).
`make` at the current commit runs R18's flow, not R17's.

## Targets and results

The targets of the specification are listed below against the results of
R17 (`runs/r07_eco.rst`, `runs/signoff.csv`), whose flow ran at commit
f64766c to routing and at e13e985 for the ECO and finishing stages, and
whose sign-off, views and own checks ran at e13e985.

| Target | Specification | Result | Source, run and commit |
|---|---|---|---|
| Clock at SS, aged | 909 ps | met: +6.3 ps (`egr_ready` to the egress data register); +162.6 ps at TT, +221.3 ps at FF | signoff `slack`, R17 |
| Hold, every corner | no violation | met: +27.5 ps at SS, +18.1 ps at TT, +9.2 ps at FF | signoff `slack`, R17 |
| Page cycles, 8 lanes | at most 1,300 | 1,157 (`+test=workload +seed=1`) | signoff `bench`, R17 |
| Cells | about 50,000 planned | 58,678 synthesized; 78,144 placed, without fill and taps | signoff `size`, `placement`, R17 |
| Outline | die at most 29,860 um2, L with the notch at the northeast | 172.8 x 172.8 um, 29,860 um2, notch from (103.68, 95.04) | signoff `goals`, R17 |
| Utilization | 50% at the outline | 59.5% of the L core (sign-off reads the bounding box: 48.6%) | signoff `placement`, R16 (same placement) |
| SLVT share | at most 35% of cells | 21.7% (16,990 of 78,144 cells) | `make check-vt-mix`, R17 |
| Scan | full scan, 16 chains | 11,031 SDFH flops, chains of 689 and 690, restitched in tree order | `make scan-shift-final`, R17 |
| Clock slew | 60 ps | 33.3 ps at most at TT over 11,031 register pins; 67.8 ps at SS and 65.0 ps at FF at tap 14's branch buffers in the project's report on the extraction | signoff `clocks`, `make clock-tree-report`, R17 |
| Register skew | as small as the tree allows | 61.9 ps at SS, 51.6 ps at FF on the extraction; port registers 31.3 ps at SS (limit 45.5) | `make clock-tree-report`, signoff `clocks`, R17 |
| Page macro clocks | `rclk` and `wclk` within 10 ps | 1.0 ps at most at SS and FF | `make check-macro-clock-gap`, R17 |
| Clock trunk on M6/M7 | all trunk wire | 95.5% of 4,558 um of runs; 205 um below M6, and 262 um of via stacks to the pins | `make clock-trunk-report`, R17 |
| Max transition | 90 ps data | met: 89.0 ps at most at SS, 78.8 ps at TT, 79.7 ps at FF; 6.5 fF against 23.0 fF of capacitance | signoff `electrical`, R17 |
| Static drop | 2.5% per rail | 2.42% on VDD, 2.00% on VSS | signoff `ir`, R17 |
| Power | at the workload | 62.9 mW, of which 43.1 mW in the macros | signoff `power`, R17 |
| Detailed route | no violation | 0 after 8 of the ECO router's 10 iterations on 24 nets (R16's route: 0 after 8 of 10) | signoff `routing`, R17 |
| DRC | no marker | none in the deck's 65 windows | signoff `drc`, R17 |
| LVS, equivalence, RTL | pass | pass | signoff, R17 |
| Gate-level bench | every run on both netlists | 24 of 24 | signoff `gatesim`, R17 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff `mutants`, R17 |
| Coverage | 90% lines and branches | 100% of 833 lines and 354 branches | signoff `coverage`, R17 |
| Views | readable, matching flat timing | 4,004 arcs within 0.34 ps of flat timing at SS and FF; pins in the buffer order | `make views-check`, R17 |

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
views, the integration notes (`doc/integration.rst`) and a recorded whole
`signoff run` that ends in SIGNOFF PASS.

Open, under the project's own keys in `signoff/pending` (sign-off does not
judge them):

* the clock-tree report reads 67.8 ps at SS and 65.0 ps at FF at tap 14's
  branch buffers in R17, against its 60 ps at every tree pin. With tap 14
  placed at the north end of page macros 4 and 5 (R18), that report passes
  at SS and FF on R18's final database (55.0 and 50.8 ps at
  `clock_centre_0/A`, register skew 43.5 and 32.6 ps against R17's 61.9 and
  51.6 ps), but R18 is not signed off;
* the clock-trunk report finds 95.5% of the trunk runs on M6 and M7 in R17
  (205 um below M6, mostly jogs of a few um beside branch buffers and macro
  taps), and 93.4% in R18, where global route left tap 4's trunk net mostly
  on M4 and M5 although it is given M6 and M7. The cause is not known.

Also open or thin: R18 misses sign-off on one data pin by 0.11 ps, a pin
that the routing ECO did not touch, beside nets it routed again; a second
pass of the net ECO on its own extraction would take it, and was not run.
R17's VDD drop has 0.08 points of margin, with its peak at the macro tap
beside tap 14 (DR38); R18 reads 1.48%. The macro tap stands beside its tap
rather than toward its loads (DR36). R17's routing ECO and flavour swaps
never touched a cell below a generate loop (the name lookup above), and its
sign-off passed with that. The global route of the current flow reads
-15.7 ps of setup on its estimate after the new route (R18, +15.5 ps at
sign-off).
The macro gate check runs in `make -f tb/tb.mk bench` only, since
sign-off's bench builds the package and the bench without the bound checks.
The ECO's marker list is written by hand from a sign-off run's DRC markers,
and sign-off's deck reads 65 of 324 windows, so markers elsewhere in the
layout would not be seen. The ECO's stops are seen to refuse bad inputs
made in memory from the ECO's output (`make check-eco-stops-bad`, on R17 and
R18); of its stops, only the router marker stop has fired in a run of the
stage itself (trial E7), and its new attempt after a pin without access
point ran once, in E7.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It calls `make ci`, which runs `signoff run --only lock,design,bench,mutants,coverage`
beside synthesis and placement, then `signoff run --early` on the placed
database and the floorplan and scan check with its failing case. From a fresh
clone with an empty HOME it took 14.2 minutes at commit 7c7e893 (14.1 at e13e985) with the 8
flow threads and 7 sign-off jobs that `.ci/run` sets (15.9 at 6fe540d, 15.3 at 22293a2), and 16.9 minutes at
commit 32e3cc0 with 3 and 2 beside a 10-thread flow run (32 minutes at
commit 85a1f37, before the two halves ran side by side).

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
| `make clock-tree-report`, `clock-trunk-report` | clock skew, insertion and slew at SS and FF; trunk wire by layer on the routed database |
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
