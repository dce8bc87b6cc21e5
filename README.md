# Toccoa-PRC

Toccoa-PRC is the base-delta page recompressor of a CXL memory-expansion
controller, one instance per DDR5 channel. It takes a 4 KB page on a 256-bit
ingress, merges concurrent 64-byte host writes into it, scores every line
against up to 64 candidate bases with eight lanes, picks four page bases
greedily, and streams the page out recompressed on a 256-bit egress. It is
built flat in ASAP7 for 1.1 GHz at SS, 0.63 V, 100 C with the ten-year aging
derate, with 19 kit SRAM macros on an L-shaped outline.

![Routed layout, run R9: lanes blue, selection orange, page buffer green, host write purple, encoder brown, egress pink, candidates cyan, ingress olive, macros grey](runs/prc_routed.png)

The design is **not signed off**. Run R9 took the frozen RTL through a
designed clock tree, detailed routing, fill and GDS, and a whole `signoff
run` of that GDS was recorded (SIGNOFF FAIL, 20 checks passed). It misses
setup at SS by 59 ps, the 90 ps data slew on 644 pins at SS, and the 2.5%
static drop (16.4% on VDD); the router left 3 spacing markers, and the RTL
check pairs 166 registers of the selection unit with the wrong words. Hold
passes at every corner, and DRC, LVS, equivalence, crossings, the SDC checks
and the grid pass. The gate-level bench failed in that run because the bench
judged an output before reset had acted; with the bench fixed, `signoff run
--only gatesim` passes all 24 runs on both netlists. Power and IR drop were
run again alone after the workload's name was corrected. Every miss stands
in `signoff/pending` with its figure and cause. Figures below come from the
flow at commit 219403b unless a row names another.

## Targets and results

Figures come from the runs listed in `runs/runs.rst`. Timing figures through
the macros rest on their typical-only Liberty and are estimates, and so are
power and IR drop, which take the macros' power from their Liberty plus the
specification's macro powers.

| Target | Specification | Result | Source |
|---|---|---|---|
| Clock at SS, aged | 909 ps | WNS -59.3 ps, TNS -1.68 ns on 178 endpoints (encoder data register) | signoff `slack`, R9 |
| Hold, every corner | no violation | met, worst +2.7 ps at FF | signoff `slack`, R9 |
| Page cycles, 8 lanes | at most 1,300 | 1,157 (`+test=workload +seed=1`) | bench |
| Cells | about 50,000 planned | 57,937 synthesized; 75,309 logic cells routed, plus fill and taps | R1, R9 |
| Utilization | 50% at the outline | 58.1% of the L core after routing (sign-off reads the bounding box: 47.7%) | R9 |
| Outline | L, notch 40% W x 45% H at the northeast | 172.8 x 172.8 um, notch from (103.68, 95.04), core 23,743 um2, frozen | R4 |
| SLVT share | at most 35% of cells | 19.4% of 75,309 | `make check-vt-mix`, R9 |
| Scan | full scan, 16 chains | 11,032 SDFH flops, chains of 689 and 690, restitched in tree order | C4 |
| Clock slew | 60 ps | 46 ps at SS, 37 ps at FF | `make clock-tree-report`, C4 |
| Register skew | as small as the tree allows | 38 ps at SS, 23 ps at FF; port registers 23 ps | C4 |
| Clock trunk on M6/M7 | all trunk wire | 89.0% of 4,467 um; 97.2% on the nets from the root to the taps, 81.5% on the branch nets | `make clock-trunk-report`, R9 |
| Max transition | 90 ps data | 644 pins over at SS, worst 228 ps | signoff `electrical`, R9 |
| IR drop | 2.5% per rail | 16.4% VDD, 13.3% VSS at 121 mW (macros 102 mW) | signoff `ir`, R9 |
| Detailed route | no violation | 3 router violations after 5 iterations | R9 |
| Gate-level bench | every run on both netlists | 24 of 24 after the bench fix | signoff `gatesim` alone, R9 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20; the 3 survivors are equivalent | signoff `mutants` |
| Coverage | 90% lines and branches | passed | signoff `coverage`, in CI |

## Closed and open

Closed: the specification and interface (`doc/`), the design review table
(DR1 to DR13), the Murphi model of host writes, the RTL, frozen at commit
513d8e8 with its outline, the reference model and the self-checking
testbench (13 runs, 12 of them in sign-off), mutants and coverage in CI,
constraints for the `func` and `shift` modes, the floorplan, the designed
clock tree (slew and skew) with its check, detailed routing and GDS from `make`, and a whole
`signoff run` with its record (`runs/signoff.csv`).

Open, as listed in `signoff/pending`: setup at SS, data slew, IR drop, the
router's 3 markers and the RTL check's register pairing in the selection
unit's arrays; and the trunk-layer target of the project's own clock-trunk
report (89.0% on M6/M7, the branch nets' short hops on M3 and M4). The timing
and slew misses remain because no timing or design repair ran after the
clock-tree stage: repair at global route is off, and the post-route repair
stage (`flow/scripts/route_eco.tcl`, off by default) did not route its
changes. Its first version took off only the changed nets' wires and the
router then laid every net again over the old ones. The present version takes
off every signal wire and routes along the guides. Its trial (R10) routed
with 2 markers and brought setup to -20 ps on the flow's extraction, and was
not taken to GDS; repair at global route (R11) fixed the estimate's slew and
setup in 7 minutes. The drop misses because the grid cannot carry the
macros' Liberty clock energy (about 80 mW over 27 clock pins) on top of the
specification's macro powers from 8 feed points a rail.

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It calls `make ci`: `signoff run --only lock,design,bench,mutants,coverage`, synthesis
through global placement, `signoff run --early` on the placed database, and
the floorplan and scan check with its failing case. From a fresh clone with
an empty HOME it took 47 minutes at commit 3e30367 and 31 minutes at commit
4a1bf79 (6 threads), 41 minutes at commit 7c15816 (6 threads, on a loaded
machine) and 32 minutes at commit 85a1f37 (8 threads), over the 20 minutes
aimed at, mainly in timing-driven global placement.
Other targets:

| Target | What it does |
|---|---|
| `make` | the flow to GDS (`make final`); each stage is redone when its inputs' content changes |
| `make -f tb/tb.mk bench` | builds the testbench with Verilator and runs every case |
| `make -f tb/tb.mk bench-faults`, `bench-design-faults` | bench checks shown to fail on altered observations and on patched RTL |
| `make model`, `make model-bad` | Murphi model of host writes, and its broken-rule variants |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route` | the flow stages one by one |
| `make check-floorplan` | floorplan, pin, macro, layer and scan targets on the placed database |
| `make clock-tree-report`, `clock-trunk-report` | clock skew, insertion and slew at SS and FF; trunk wire by layer on the routed database |
| `make xprop`, `xprop-final`, `scan-shift`, `scan-shift-final` | four-state reset simulation, scan shift through every chain, on the placed and final netlists |
| `make check-derates`, `check-vt-mix`, `check-power-sources` | derates as sign-off reads them, SLVT share, M9 feed points |
| `make signoff` | the whole sign-off run (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

Each own check has a target of the same name with `-bad` appended that shows
it failing on a bad input kept under `tests/cases/`. The post-route repair
runs with `make final PRC_ECO_REPAIR=1`.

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
