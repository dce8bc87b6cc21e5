# Toccoa-PRC

Toccoa-PRC is the base-delta page recompressor of a CXL memory-expansion
controller, one instance per DDR5 channel. It takes a 4 KB page on a 256-bit
ingress, merges concurrent 64-byte host writes into it, scores every line
against up to 64 candidate bases with eight lanes, picks four page bases
greedily, and streams the page out recompressed on a 256-bit egress. It is
built flat in ASAP7 for 1.1 GHz at SS, 0.63 V, 100 C with the ten-year aging
derate, with 19 kit SRAM macros on an L-shaped outline.

![Routed layout, run R24: lanes blue, selection orange, page buffer green, host write purple, encoder brown, egress pink, candidates cyan, ingress olive, macros grey](runs/prc_routed.png)

The design is **not signed off**. Run R24 lays out the current RTL, whose
host-write unit was changed at commit 1ef691a so that `ing_ready` is low
for a commit only when a merged commit is due at the next edge. Its
`make signoff SIGNOFF_ARGS=--record` ended in SIGNOFF FAIL: setup and hold
are met at every corner, but `electrical` finds data slew over 90 ps on 3
pins at SS (100.0 ps) and 16 pins at FF (96.4 ps), and `design` stands open
because the bench has 14 runs where sign-off allows twelve. Two of the
project's own reports fail as well: the clock-tree report (67.5 ps of clock
slew at SS against 60 ps, at `clkmacro_tap_10/A`) and the clock-trunk
report (95.8% of the trunk wire on M6 and M7). All four stand in
`signoff/pending`. Timing through the macros, power and drop rest on the
macros' typical-only Liberty and are estimates.

R24 was built at commit 05f7514 from R23's tree stage database (a clean
build of commit 1ef691a, the same RTL and flow to that stage), and its
figures, own checks and picture come from that build
(`runs/r10_rtl_repair.rst`, `runs/signoff.csv`). `make` at the current
commit runs R24's flow; the commits after 05f7514 revert a trial (R25) and
change documents only.

## Targets and results

The targets of the specification are listed below against the results of
R24.

| Target | Specification | Result | Source, run and commit |
|---|---|---|---|
| Clock at SS, aged | 909 ps | met: +15.2 ps (`u_ingress/written[1]` to page macro 7's write mask, an estimate through the macro's typical-only view); +136.8 ps at TT, +188.7 ps at FF | signoff `slack`, R24 |
| Hold, every corner | no violation | met: +19.8 ps at SS, +12.0 ps at TT, +6.9 ps at FF | signoff `slack`, R24 |
| Page cycles, 8 lanes | at most 1,300 | 1,157 (`+test=workload +seed=1`) | signoff `bench`, R24 |
| Cells | about 50,000 planned | 58,166 synthesized; 78,300 placed, without fill and taps | signoff `size`, `placement`, R24 |
| Outline | die at most 29,860 um2, L with the notch at the northeast | 172.8 x 172.8 um, 29,860 um2, notch from (103.68, 95.04) | signoff `goals`, R24 |
| SLVT share | at most 35% of cells | 22.0% (17,203 of 78,300 cells) | `make check-vt-mix`, R24 |
| Scan | full scan, 16 chains | 11,031 SDFH flops, chains of 689 and 690, restitched in tree order | `make scan-shift-final`, R24 |
| Clock slew | 60 ps | 55.3 ps at most at TT over 11,031 register pins; **missed** in the project's report on the extraction: 67.5 ps at SS and 61.3 ps at FF at `clkmacro_tap_10/A` | signoff `clocks`, `make clock-tree-report`, R24 |
| Register skew | as small as the tree allows | 61.3 ps at SS, 44.7 ps at FF on the extraction; port registers 23.7 ps at SS (limit 45.5) | `make clock-tree-report`, signoff `clocks`, R24 |
| Page macro clocks | `rclk` and `wclk` within 10 ps | 0.7 ps at most at SS, 0.6 ps at FF | `make check-macro-clock-gap`, R24 |
| Clock trunk on M6/M7 | all trunk wire | **missed**: 95.8% of 4,488 um of runs; 190 um below M6 in pieces of at most 4.1 um, and 267 um of via stacks to the pins | `make clock-trunk-report`, R24 |
| Max transition | 90 ps data | **missed**: 3 pins at SS (100.0 ps at `u_host_write/wire47574/A`), 16 pins at FF (96.4 ps at `u_page_buffer/_3070_/A1`), 89.8 ps at most at TT; 5.8 fF against 23.0 fF of capacitance | signoff `electrical`, R24 |
| Static drop | 2.5% per rail | 1.72% on VDD, 1.50% on VSS | signoff `ir`, R24 |
| Power | at the workload | 63.0 mW, of which 43.1 mW in the macros | signoff `power`, R24 |
| Detailed route | no violation | 1 marker after 10 passes (on the notch edge), 0 after the ECO router routed its net again with 28 others | signoff `routing`, R24 |
| DRC | no marker | none in the deck's 65 windows | signoff `drc`, R24 |
| LVS, equivalence, RTL | pass | pass | signoff, R24 |
| Bench runs | twelve at most (sign-off's bar) | **open**: 14 runs, both random seeds and `held_beat_wait` kept | signoff `design`, R24 |
| Gate-level bench | every run on both netlists | 14 runs on each, 28 of 28 | signoff `gatesim`, R24 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | signoff `mutants`, R24 |
| Coverage | 90% lines and branches | 100% of 837 lines and 354 branches | signoff `coverage`, R24 |
| Views | readable, matching flat timing | 4,004 arcs within 0.34 ps (SS) and 0.27 ps (FF) of flat timing; pins in the buffer order | `make views-check`, R24 |

## Closed and open

Closed: the specification and interface (`doc/`), the design review
(DR1 to DR50, with the reviews of the macro clock gates, the macro taps
and the tap placement off macro blocks), the Murphi model of host writes, the RTL, frozen at commit 513d8e8 and
changed since for the macro clock gates and for the host-write ready
(1ef691a), the reference model and the self-checking testbench with its
bound checks of the early-write table, of the host-write commit prediction
and of the 27 macro clock gates, constraints for the `func` and `shift`
modes, the floorplan with placement regions for the selection unit and the
encoder, the designed clock tree with its macro taps, the power grid and its
feed, repair rounds at global route, detailed routing, the post-route ECO
(resizing and rerouting, then flavour swaps), GDS from `make`, the hand-off
views and the integration notes (`doc/integration.rst`).

Open, in `signoff/pending`:

* data slew (`prc:electrical:slew/*`): at SS, three pins on the net of
  `u_host_write/port_data[328]`, a register that the net ECO takes only to
  a flavour of its own outline, since a larger one moves and its clock net
  would be routed again (run R25 tried it and read 128.6 ps after the new
  route); at FF, 16 loads of one BUFx24 on `u_page_buffer/net25605`, 52
  loads over 23 um, where the repairs before routing and the ECO read the
  slow corner only, and the net needs splitting.
* the bench's 14 runs against sign-off's twelve (`prc:design:bench/runs`):
  no run is dropped from sign-off's bench, gate-level runs, mutants and
  coverage to meet that bar.
* the clock-tree report (`own:clock-tree-report:slew`): 67.5 ps at SS at
  macro tap 10's input, with tap 13's and branch 14_3's inputs and one
  register clock pin also over 60 ps, on the tree built for the repaired
  RTL's placement (R22, on the earlier RTL, read 55.9 ps). The tree stage
  has not been run again.
* the clock-trunk report (`own:clock-trunk-report:below-M6`): 95.8% of the
  trunk runs on M6 and M7 (95.8% in R21 and R22, 95.5% in R17, 93.4% in
  R19). The 190 um below M6 lie near the pins of branch buffers, macro taps
  and clock gates, made by the detailed router: after global route no trunk
  net has a wire guide off M6 and M7, and 188.8 of the 190.4 um lie outside
  every guide of their net on their layer. `detailed_route` has no option
  that raises its cost for leaving the guides. Pins under the M5 to M7
  power straps are hardly likelier to be nearest to such a run (18.4%) than
  other pins (15.6%). Routing the trunk nets first in a detailed route of
  their own was not tried.

Also open or thin: R24 was not rebuilt from an empty build folder at
05f7514 (its stages to the tree come from R23, a clean build of the same
RTL and flow to that stage). The worst setup path at SS ends at a macro
pin, where timing is an estimate. The net ECO's stops for a missing
detailed route report and for a marker net that is not in the block have
not been seen to fire. The clock nets routed alone for the trunk nets'
guides do not see the signal wire on M6 and M7. The macro tap stands beside
its tap rather than toward its loads (DR36). The routing ECO takes pins
within 3% of the slew limit, so a larger move would not be seen until
sign-off. The macro gate check and the commit-prediction check run in
`make -f tb/tb.mk bench` only, since sign-off's bench builds the package and
the bench without the bound checks. The ECO's marker list is written by
hand from a sign-off run's DRC markers, and sign-off's deck reads 65 of 324
windows, so markers elsewhere in the layout would not be seen. The ECO's
stops are seen to refuse bad inputs made in memory from the ECO's output
(`make check-eco-stops-bad`, on R17 to R19, R21, R22 and R24).

## Building and testing

The test command, which CI runs, is

    bash .ci/run

It calls `make ci`, which runs `signoff run --only lock,design,bench,mutants,coverage`
beside synthesis and placement, then `signoff run --early` on the placed
database and the floorplan and scan check with its failing case. The
`design` check stands open there on the bench's 14 runs (SIGNOFF PARTIAL,
exit 0). From a fresh clone with an empty HOME it passed in 12.2 minutes
at commit 29020cd with the 8 flow threads and 7 sign-off jobs that
`.ci/run` sets, with nothing beside it, and in 11.8 minutes at commit
d527505 with 4 and 3 beside an 8-thread flow run (24.0 minutes at c61f9c1
on an earlier session's machine). The commits after 29020cd change
documents only.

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
incremental global and detailed route, with the nets at the markers that
detailed routing left; a register takes only a flavour of its own outline
and stays in place, so that its clock net is not routed again
(`flow/scripts/route_net_eco.tcl`);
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
