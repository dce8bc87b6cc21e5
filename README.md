# Toccoa-PRC

Toccoa-PRC is the base-delta page recompressor of a CXL memory-expansion
controller, one instance per DDR5 channel. It takes a 4 KB page on a 256-bit
ingress, merges concurrent 64-byte host writes into it, scores every line
against up to 64 candidate bases with eight lanes, picks four page bases
greedily, and streams the page out recompressed on a 256-bit egress. It is
built flat in ASAP7 for 1.1 GHz at SS, 0.63 V, 100 C with the ten-year aging
derate, with 19 kit SRAM macros on an L-shaped outline.

![Placed layout, run R3](runs/prc_placed.png)

The design is **not signed off**. It has been placed at full size with setup
met at SS, and a first pass has taken it through the clock tree and global
route. Detailed routing, GDS, the hand-off views and a whole sign-off run are
the next work.

## Targets and results

Figures come from the runs listed in `runs/runs.rst`. Timing figures through
the macros rest on their typical-only Liberty and are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Clock at SS, aged | 909 ps | WNS +2.1 ps, TNS 0 after placement (ideal clock); -48 ps after the tree, -118 ps at global route | R3; R5, R6 (RTL 513d8e8) |
| Hold at FF | no violation | -70 ps, TNS -40.7 ns after 4,084 hold buffers | R5 |
| Page cycles, 8 lanes | at most 1,300 | 1,157 (`+test=workload +seed=1`) | bench, bc532b9 |
| Cells | about 50,000 planned, ceiling 100,000 | 57,937 synthesized, 66,148 placed | R1, R3 |
| Utilization | 50% at start | 50% sizing, 54.1% after placement | R3 |
| Outline | L, notch 40% W x 45% H at the northeast | 172.8 x 172.8 um, notch from (103.68, 95.04) | R3 |
| SLVT share | at most 35% of cells | 21.7% | R3 |
| Scan | full scan, 16 chains | 11,032 SDFH flops, chains of 689 and 690 | R3, `make scan-shift` |
| Max transition | 90 ps data, 60 ps clock | 15 pins over 90 ps before repair | R3 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | signoff `mutants`, bc532b9 |
| Coverage | 90% lines and branches | passed | signoff `coverage`, f2a1458 |
| IR drop | 2.5% per rail | not yet run | open |
| Clock trunk on M6/M7 | all trunk wire | stock tree; 99.5% of trunk guides on M6/M7, 0.5% on M5 | R6, open |
| Global route overflow | none | 0 | R6 |

## Closed and open

Closed: the specification and interface (`doc/`), the design review table,
the Murphi model of host writes (`make model`), the full RTL with its
reference model and self-checking testbench (11 runs, all passing), mutants
above both bars, constraints for the `func` and `shift` modes, and the flow
through global placement on the designed floorplan with setup met at SS.

Open, as listed in `signoff/pending` with flow figures: setup after the tree
and hold at FF (the stock tree leaves the clock gates 286 ps ahead of their
registers), the designed M6/M7 trunk and the 60 ps clock slew at the port,
detailed routing, GDS and the hand-off views, IR drop, and a whole `signoff
run`. RTL freeze is not declared yet, because the early-write mask path and
the hold at the page macros may still call for RTL changes. The four-state
reset check (`make xprop`) passes on the RTL, the synthesized and the placed
netlists of commit 513d8e8, and the scan shift simulation passes all 16
chains of the placed netlist of R3.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It calls `make ci`: `signoff run --only lock,design,bench,mutants,coverage`, synthesis
through global placement, `signoff run --early` on the placed database, and
the floorplan and scan check with its failing case. From a fresh clone with
an empty HOME at 6 threads it took 47 minutes at commit 3e30367 and 31 minutes
at commit 4a1bf79, over the 20 minutes aimed at, mainly in timing-driven
global placement. Other targets:

| Target | What it does |
|---|---|
| `make -f tb/tb.mk bench` | builds the testbench with Verilator and runs every case |
| `make model`, `make model-bad` | Murphi model of host writes, and its broken-rule variants |
| `make synth`, `make floorplan`, `make place` | the flow stages, redone when their inputs' content changes |
| `make check-floorplan` | floorplan, pin, macro, layer and scan targets on the placed database |
| `make xprop`, `make scan-shift` | four-state reset simulation, scan shift through every chain |
| `make signoff` | the whole sign-off run |

Required tools: the `signoff` command (the project's sign-off; only its
SIGNOFF PASS signs the design off), OpenROAD-flow-scripts with the ASAP7
platform, Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog,
KLayout, and rumur (Debian package) for `make model`. `build/` holds every
generated file and can be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | the project's models of the kit macros and clock-gate cell |
| `model/` | reference model, Murphi model |
| `tb/` | self-checking testbench |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table of runs and their records |
| `tests/cases/` | inputs written by the project, including the failing cases of its checks |
