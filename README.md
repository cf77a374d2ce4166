# Antalya-BPP

Antalya-BPP is the eight-port burst preamble processor of a coherent PON line terminal, built in
ASAP7 for a 0.96 ns core clock. Each port delivers dual-polarization QPSK samples at 12.5 GBd on its
own forwarded clock. In every slot, each port that holds a captured window of 128 symbols correlates
it against 16 chromatic-dispersion hypotheses at 32 offsets, and the block reports the hypothesis and
offset with the largest summed correlation power, together with the 2x2 channel estimate, on a
256-bit AXI4-Stream. Templates, control and counters are reached over AXI4-Lite. The design has two
levels: eight hardened port partitions (`bpp_port`, `u_port0` to `u_port7`) under the top
(`antalya_bpp`), with eight 64x256 burst buffers and two 128x64 template memories.

![Routed bpp_port partition, from its build before the SLVT tree](runs/bpp_port_route.png)

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`,
the review table is `doc/design_review.rst`, and the integration notes are `doc/integration.rst`.

## Status

The design is not signed off. The RTL of both levels is frozen again at commit `3608f4e`, which
replaced the eight result buses to the west end by one shared westbound bus after the first routed
top (specification, RTL freeze). The outline is unchanged: 1,062.936 x 136.89 um, 145,505 um2,
within the goal of 145,506 um2.

The partition `bpp_port` was rebuilt from its signed-off placement on an SLVT clock tree with the
cache-row gates one level up, routed, repaired by two ECO rounds and streamed to GDS with per-corner
views. Its whole sign-off run ends **SIGNOFF PASS** (setup +6.4 ps, hold +4.9 ps; `clk_core` mean
insertion 180.2 ps against 214.1 ps before; `runs/bpp_port_route.rst`), made by the stages of
`b8ea156` (`37ab575` after it changes comments of `cts.tcl` only, which make takes as a change).

The top `antalya_bpp` was rebuilt on the shared result bus with the core clock as a spine (SLVT
inverters under a three-track, double-spacing rule on M6 and M7, routed ahead of every signal net
and held as special wiring; `runs/antalya_bpp_spine.rst`). Its global route ends with no overflow and
no detoured net (724 overflow and 520 detoured nets before), the detailed route is clean, and the
routed `clk_core` insertion over both levels is 701.5 ps with 104.5 ps of skew, against 1,782.3 ps
and 602.4 ps on the first routed top (`runs/antalya_bpp_bus_route.rst`, from the stage's own clock
report and SPEF). It was built on the partition's views from before the rebuild, so it must be built
once more on the new views.
A sign-off run of every check but DRC on it (`build/signoff_top_nodrc`) was stopped after 57 minutes:
size, structure, design, equivalence, bench, coverage, gate-level simulation, placement, RTL,
crossings, mutants, corners, parasitics and macros pass, `lvs` is open only on the `tool:` wells item,
and timing misses by a few paths (func setup -36.6 ps at SS on 3 endpoints, hold -67.4 ps at FF, shift
hold -142.2 ps). Its `grid` check failed on 3,647,712 open supply pins, because reading the routed DEF
back to restore the spine lost the supply connections; the flow sets them again since `4aece59`,
which a final stage run outside the flow's folders confirmed (no open pin), but the sign-off run was
not repeated. Clocks, sdc, electrical, routing, power, IR drop and DRC have no result on this top.

The first routed top's whole sign-off run (`build/signoff_top_full`, RTL `b8d1eb0`) ended SIGNOFF
FAIL with 22 checks passing; its records stay in `runs/antalya_bpp_route.rst`. Later runs of single
checks on that database: `lvs` alone with signoff 1.6d gives the same wells count (a `tool:` item, with
the partition's own wells check standing in and `make checks-gds` showing that the top's GDS holds
exactly the signed-off partition cell); power and IR drop on the specified memory powers give
106.4 mW and 0.95% / 1.02% (`build/signoff_top_ir`, `runs/antalya_bpp_power.rst`); the constraint
fixes for `cfg_phase` and the reset pins in shift were judged by a timing run
(`build/signoff_top_sdc`, `runs/antalya_bpp_constraints.rst`). The open items are in
`signoff/pending`, the runs in `runs/runs.rst` with a record for each.

The `clk_core` insertion limit of 600 ps has now been missed by three different trees: the LVT
inverter trunk (839.5 ps estimated, 1,782.3 ps routed with detours), the LVT trunk under the wide rule
(686.9 ps, spine alone), and the SLVT spine (701.5 ps routed). The spine costs about 0.40 ps/um over
the 1,050 um from the corner pin to the far taps, so about 435 ps reach the partition pins and the
partition's latest register may be at most 134.7 ps behind its pin, against 200.6 ps on its SLVT tree.

Figures come from these commits: the bench, mutants and coverage of the top from `74e296f` and
`bdd850b` (RTL `3608f4e`, `runs/bench.rst`, `runs/coverage.rst`); the partition's counter run and
mutants from `b104f45`; the partition's rebuild and sign-off from `b8ea156`; the spine measurements
from `8dcd764`, the top rebuilt on the shared bus from `c173ca3` and `4aa8408`; the constraint runs
from `7ab0d30`; the power and IR run from `6335409`; the checks on the first routed top from `e29fba4`
and `4f5aed5` (`runs/figures.rst`, specification, Design rules and Exit figures).

Known weaknesses, each written down where it was found: the `tool:` item above; the partition's
ECO stage checks only that every net is routed, so its first round passed with 275 routing
violations that the second round cleared; three partition mutant survivors and one top survivor that
no legal input shows (argued in `runs/bench.rst`), and the partition's whole run drew its mutants
before the `counters` run joined its bench, so it still lists seven; the worst-pointer latency of the
shared bus (63 cycles of result path) is counted from the grant rules, not simulated; the top's GDS
holds every kit shape twice, once from the kit's GDS and once from the partition's, which leaves the
geometry unchanged; and the shift reference of the sample pins, which the locked limits give for the
functional mode only (the `sdc` item in `signoff/pending`). At the top, `grt.tcl` catches the
placement check, which fails only where the spine's wire lands on each partition's clock pin, and the
hold repair's own last figure (+0.4 ps) disagrees with the report that follows it (-72 to -81 ps),
cause not found. The hand-off in `build/handoff` predates its manifests and both rebuilds, so `make
checks-handoff` fails until `make handoff` writes it again, and the second DRC seed draw on the top
was started and stopped, so its windows are not recorded.

![Top rebuilt on the shared result bus](runs/antalya_bpp_bus_final.png)

| target | specification | measured | run |
|---|---|---|---|
| partition size | 25,000 cells planned | 26,513 cells at synthesis, `LANES` = 16 | `runs/lanes.rst`, sign-off `size` |
| top size | 14,000 cells planned | 13,339 cells of its own logic at synthesis of the shared-bus RTL (16,513 before) | `runs/antalya_bpp_synth_cells.txt`, `runs/antalya_bpp_bus_route.rst` |
| slot, scaled to 32 lanes | at most 4,160 cycles | 8,320 x 16 / 32 = 4,160 | bench `workload` |
| latency, scaled to 32 lanes | at most 8,400 cycles | 16,607 x 16 / 32 = 8,303.5; 8,351 in a build with `LANES` = 32 | bench `latency`, `runs/bench.rst` |
| bench on the RTL | every run passes | 12 of 12 top runs and the partition's 2 pass | `make bench` |
| mutants | 26 of 30, 14 of 20 in control | top 29 of 30, 19 of 20; partition 29 of 30, 18 of 20 with `counters` (survivors in `runs/bench.rst`) | `make mutants-top`, partition `--only mutants` |
| coverage | 90% of lines and branches | top 99.2% and 98.8%, partition 99.4% and 98.9% | `runs/coverage.rst`, `runs/bench.rst`, `make test` |
| four-state reset simulation | no unknown control output | none unknown | `make verify-fourstate` |
| scan shift through every chain | every chain shifts | 19 of 19 chains on both levels' final netlists | `runs/scan_shift.rst`, `make verify-shift` |
| partition setup and hold, routed | met at SS and FF | setup +6.4 ps, hold +4.9 ps (SIGNOFF PASS) | sign-off `slack`, `build/signoff_port_full`, `runs/bpp_port_route.rst` |
| partition DRC, LVS, IR drop, electrical | clean, within 1% | pass (DRC on the 36 of 84 windows that the run drew) | sign-off `drc`, `lvs`, `ir`, `electrical` |
| partition utilization | 58% | 58.00% placed, 65.96% routed (missed: hold cells 5.08 points, clock cells 2.19) | `runs/bpp_port_route.rst` |
| partition clk_core insertion | 150 ps within 25 ps | 180.2 ps mean, 200.6 ps latest at SS (missed) | `runs/bpp_port_route.rst` |
| capture band per port | at most 80 ps | 35.7 ps at SS and 19.1 ps at FF at the top's pins (worst port), 34.8 ps partition alone | `make checks` on the routed top, `runs/figures.rst` |
| forwarded-clock insertion | at most 300 ps | 194.8 ps at SS at the top's pins, 189.2 ps partition alone | `make checks`, `runs/figures.rst` |
| channels | at most 12 um | 10.152 um | `doc/specification.rst`, Outline |
| outline | strip about 8:1 | 1,062.936 x 136.89 um, 7.8:1 | `doc/specification.rst`, Outline |
| top setup at placement, SS | within 5% of each period | clk_core +2.9 ps, clk_cfg +193.3 ps, clk_port7 -2.1 ps | `runs/antalya_bpp_place.rst` |
| top setup and hold, routed | met | rebuilt top: func setup -36.6 ps at SS, hold -28.3 ps at SS and -67.4 ps at FF, shift hold -142.2 ps (missed); first routed top -1,232.5 and -720.1 ps | sign-off `slack`, `build/signoff_top_nodrc`, `runs/antalya_bpp_bus_route.rst` |
| clk_core insertion and skew, both levels | 600 ps and 100 ps | 701.5 ps and 104.5 ps at SS on the rebuilt top, from its clock report (missed); 1,782.3 ps and 602.4 ps flat on the first routed top | `runs/antalya_bpp_bus_route.rst`, `runs/figures.rst` |
| clk_cfg insertion | at most 420 ps | 343.2 ps at SS on the rebuilt top; 379.1 ps flat on the first | `runs/antalya_bpp_bus_route.rst`, `runs/figures.rst` |
| top global route | no overflow | 0 overflow and 0 detoured nets on the shared bus (724 and 520 on the first routed top) | `runs/antalya_bpp_bus_route.rst` |
| SLVT share | at most 25% of instances | partition 1.61% (its clock cells); 0% on the first routed top | `runs/bpp_port_route.rst`, `make checks` |
| static IR drop, top | at most 2% | 0.95% on VDD, 1.02% on VSS with the specified memory powers (first routed top) | sign-off `ir`, `build/signoff_top_ir`, `runs/antalya_bpp_power.rst` |
| flat timing across the hierarchy | met in every mode and corner | first routed top: func setup -1,232.5 / -720.9 ps and hold -720.1 / -638.7 ps at SS / FF; shift hold -479.6 / -638.7 ps with the reset pins held (missed) | `checks/flat_timing.tcl`, `runs/antalya_bpp_constraints.rst` |

## Tools

The project needs the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, GNU make, and Python 3 with numpy and pytest.

## Test

    make -j6 test

This runs the reference model's tests and checks that the committed cases are what the generator
writes, the four-state reset simulation and its self-test, `signoff run --only lock,design,bench`
on both levels, the mutants on the top's bench, coverage at both levels, the partition's flow
through placement with its checks (unmatched constraint, unconstrained endpoint, illegal
placement, open supply pin), `signoff run --early` on the placed partition, the floorplan and scan
check and its self-test, and the same for the placed top. `.ci/run` installs what it needs and
calls it.

Outside CI, `make verify` runs the scan shift simulation through every chain, and `make checks`
the project's own figure scripts (flat timing, capture band, clock insertion and skew, utilization,
channels, SLVT share, the partition cell in the top's GDS against the signed-off partition GDS, the
hand-off views against the databases that signed off, and the design rules of the specification)
once both levels have a whole sign-off run and a hand-off. `make verify-selftest` and `make
checks-selftest` plant a fault into an input that otherwise passes, for each check.

## Sign-off and hand-off

`make signoff` takes both levels from a clean checkout to GDS and judges them. It builds the
partition through its ECO stage to GDS and views, then the top on those views and that GDS, and
runs `signoff run` whole on each level with `--record`, into `build/signoff_port_full` and
`build/signoff_top_full`. The project's own scripts follow: `make checks` and `make checks-selftest`
on those two runs, the scan shift simulation on the partition after its ECO and on the final top,
and the four-state reset simulation, each with its self-test. Every part runs in a make of its own,
even when an earlier part failed. The command ends with one line a part, and its exit status is
non-zero if any part failed. A sign-off run that ends SIGNOFF OPEN exits 0, which is why its line
also shows the run's verdict.

`make handoff`, which a plain `make` runs as well, writes what chip integration takes into
`build/handoff/bpp_port` and `build/handoff/antalya_bpp`: the GDS, the LEF abstract, the netlist,
a Liberty view and a SPEF for each of the slow, typical and fast corners, and an SDC for each mode and
corner, written from the routed database with the budgets as numbers.
Each timing view is written in a session with only its corner loaded, from constraints without
the driving cell. The kit's extraction rules hold one process corner, so the three SPEF files of a
level carry the same parasitics. A copy stops the build when its source is missing. Each level's folder holds `manifest.sha256`, the checksums of its source database, its GDS and every view, which `make checks-handoff` compares with the files that the sign-off configuration names.

| part | threads | time |
|---|---|---|
| partition, synthesis to placement | 6 | 5 minutes |
| partition, tree to detailed route | 6 | about 1 h 20 min, 1 h 10 min of it in detailed route |
| partition, ECO stage | 6 | about 40 minutes, most of it in detailed route |
| partition, whole sign-off run | 4 | about 40 minutes |
| top, synthesis to the repaired tree | 4 | about 25 minutes |
| top, global route | 6 | 22 minutes |
| top, detailed route | 8 | 51 minutes |
| top, final stage and GDS | 6 | 2 minutes |
| top, whole sign-off run | 8 | 1 h 35 min, 72 minutes of it in DRC |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bpp_pkg` holds `LANES` |
| `tb/` | the top-level testbench and the models of the two memory macros |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | cases written by `model/gen_cases.py` |
| `flow/` | constraints by level and mode, ORFS settings and the own Tcl stages |
| `verify/` | four-state reset simulation and scan shift simulation |
| `checks/` | own figure scripts for what sign-off does not measure |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | run table, run records, cell counts and layout pictures |

`make` builds both levels to GDS and their hand-off views into `build/`; each stage is redone when
the content of its inputs changes.
