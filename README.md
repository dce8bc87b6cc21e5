# Toccoa-PRC

Toccoa-PRC is the base-delta page recompressor of a CXL memory-expansion
controller, one instance per DDR5 channel. It takes a 4 KB page on a 256-bit
ingress, merges concurrent 64-byte host writes into it, scores every line
against up to 64 candidate bases with eight lanes, picks four page bases
greedily, and streams the page out recompressed on a 256-bit egress. It is
built flat in ASAP7 for 1.1 GHz at SS, 0.63 V, 100 C with the ten-year aging
derate, with 19 kit SRAM macros on an L-shaped outline.

![Routed layout, run R16: lanes blue, selection orange, page buffer green, host write purple, encoder brown, egress pink, candidates cyan, ingress olive, macros grey](runs/prc_routed.png)

The design is **not signed off**. Run R16 is the flow of commit f64766c from
a clean checkout with an empty `build/`, to the routed database in 97
minutes at 9 threads. Its post-route ECO and finishing stages were redone on
the same build at commit 35385b1, after two faults of the new ECO stage were
found and fixed (`runs/r06_closure.rst`). `make signoff SIGNOFF_ARGS=--record`
at that commit ended in SIGNOFF FAIL with 25 checks passed: one DRC marker
that sign-off's deck found in the router's wiring (V1 corner spacing at
(46.76, 54.71) um) was not yet listed, and data slew was open. With the DRC
row added to `signoff/pending` (commit 6fe540d), `signoff run --only
drc,electrical` on the same build read both as OPEN, so every miss of the
recorded run is on that list. Two misses remain: the 90 ps data slew on 3 pins at SS and 1 at TT (worst 103.9 ps),
and that DRC marker. Setup at SS (+5.8 ps), hold at every corner, clock
slew at TT (33.3 ps at most), static drop (2.42% and 2.00%), power, LVS,
equivalence, the RTL check, crossings, the SDC checks, the gate-level bench,
mutants and coverage pass. The project's own clock-trunk and clock-tree
reports are also open. Figures below come from R16 unless a row names
another run. Timing
through the macros, power and drop rest on the macros' typical-only Liberty
and are estimates.

## Targets and results

The targets of the specification are listed below against the results of
R16 (`runs/r06_closure.rst`, `runs/signoff.csv`), whose flow ran at commit
f64766c to routing and at 35385b1 for the ECO and finishing stages.

| Target | Specification | Result | Source, run and commit |
|---|---|---|---|
| Clock at SS, aged | 909 ps | met: +5.8 ps (`egr_ready` to the egress data register); +160.2 ps at TT, +221.1 ps at FF | signoff `slack`, R16 at 35385b1 |
| Hold, every corner | no violation | met: +27.5 ps at SS, +18.1 ps at TT, +9.2 ps at FF | signoff `slack`, R16 at 35385b1 |
| Page cycles, 8 lanes | at most 1,300 | 1,157 (`+test=workload +seed=1`) | signoff `bench`, R16 at 35385b1 |
| Cells | about 50,000 planned | 58,678 synthesized; 78,144 placed, without fill and taps | signoff `size`, `placement`, R16 at 35385b1 |
| Outline | die at most 29,860 um2, L with the notch at the northeast | 172.8 x 172.8 um, 29,860 um2, notch from (103.68, 95.04) | signoff `goals`, R16 at 35385b1 |
| Utilization | 50% at the outline | 59.5% of the L core (sign-off reads the bounding box: 48.6%) | signoff `placement`, R16 at 35385b1 |
| SLVT share | at most 35% of cells | 21.7% (16,992 of 78,144 cells) | `make check-vt-mix`, R16 at 35385b1 |
| Scan | full scan, 16 chains | 11,031 SDFH flops, chains of 689 and 690, restitched in tree order | `make scan-shift-final`, R16 at 35385b1 |
| Clock slew | 60 ps | 33.3 ps at most at TT over 11,031 register pins; 67.9 ps at SS and 65.1 ps at FF at tap 14's branch buffers (80.2 ps at SS in R15) in the project's report on the extraction | signoff `clocks`, `make clock-tree-report`, R16 at 35385b1 |
| Register skew | as small as the tree allows | 61.9 ps at SS, 51.6 ps at FF on the extraction; port registers 31.3 ps at SS (limit 45.5) | `make clock-tree-report`, signoff `clocks`, R16 at 35385b1 |
| Page macro clocks | `rclk` and `wclk` within 10 ps | 1.0 ps at most at SS and FF | `make check-macro-clock-gap`, R16 at 35385b1 |
| Clock trunk on M6/M7 | all trunk wire | 95.5% of 4,558 um of runs; 205 um below M6, and 261 um of via stacks to the pins | `make clock-trunk-report`, R16 at 35385b1 |
| Max transition | 90 ps data | 3 pins over at SS, 1 at TT, none at FF, worst 103.9 ps | signoff `electrical`, R16 at 35385b1 |
| Static drop | 2.5% per rail | 2.42% on VDD, 2.00% on VSS | signoff `ir`, R16 at 35385b1 |
| Power | at the workload | 62.9 mW, of which 43.1 mW in the macros | signoff `power`, R16 at 35385b1 |
| Detailed route | no violation | 0 after 8 of 10 router iterations | signoff `routing`, R16 at 35385b1 |
| DRC | no marker | 1 marker (V1.S.2) in the deck's 65 windows | signoff `drc`, R16 at 35385b1 |
| LVS, equivalence, RTL | pass | pass | signoff, R16 at 35385b1 |
| Gate-level bench | every run on both netlists | 24 of 24 | signoff `gatesim`, R16 at 35385b1 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff `mutants`, R16 at 35385b1 |
| Coverage | 90% lines and branches | 100% of 833 lines and 354 branches | signoff `coverage`, R16 at 35385b1 |

## Closed and open

Closed: the specification and interface (`doc/`), the design review
(DR1 to DR39, with the reviews of the macro clock gates and of the macro
taps), the Murphi model of host writes, the RTL, frozen at commit 513d8e8 and
changed once since for the macro clock gates, the reference model and the
self-checking testbench, constraints for the `func` and `shift` modes, the
floorplan with placement regions for the selection unit and the encoder, the
designed clock tree with its macro taps, the power grid and its feed, repair
rounds at global route, detailed routing, the post-route ECO by cell-flavour
swaps, GDS from `make`, the hand-off views, the integration notes
(`doc/integration.rst`) and a recorded whole `signoff run`. Setup and clock
slew, open after R15, are met in R16.

Open, as listed in `signoff/pending`:

* data slew, 3 pins at SS and 1 at TT, on single nets in the band under the
  notch whose routes detour round M2, M4 and M6 at about 90% of their
  capacity. The ECO changes only a driver's flavour, and a larger driver or
  a buffer needs a second detailed route in this flow;
* one DRC marker, two V1 cuts corner to corner at 23 nm with M2 end caps,
  which the router's own rules do not model and which a second detailed
  route would be needed to move;
* the project's clock-trunk report, with 95.5% of the trunk runs on M6 and M7 (205 um below M6, mostly jogs of a few um beside branch buffers and macro taps), and the project's clock-tree report, which reads 67.9 ps at SS and 65.1 ps at FF at tap 14's branch buffers against its 60 ps at every tree pin, where sign-off judges register pins at TT. Both are listed under their own keys.

Also open: VDD drop has 0.08 points of margin, with its peak at the macro tap
beside tap 14 (DR38); the macro tap stands beside its tap rather than toward
its loads (DR36); no bench check sees the macro clock gates themselves
(DR26).

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It calls `make ci`, which runs `signoff run --only lock,design,bench,mutants,coverage`
beside synthesis and placement, then `signoff run --early` on the placed
database and the floorplan and scan check with its failing case. From a fresh
clone with an empty HOME it took 15.9 minutes at commit 6fe540d with the 8
flow threads and 7 sign-off jobs that `.ci/run` sets (15.3 at 22293a2), and 16.9 minutes at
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
draws sign-off's static drop as a picture. The post-route repair stage swaps
cells between their L, R and SL flavours on the routed database and routes
nothing (`flow/scripts/route_vt_eco.tcl`); `PRC_ECO_REPAIR=0` skips it.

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
