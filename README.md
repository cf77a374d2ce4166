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

The design is not signed off. The RTL of both levels is frozen at commit `3608f4e`, which replaced the
eight result buses to the west end by one shared westbound bus after the first routed top
(specification, RTL freeze). The outline is unchanged: 1,062.936 x 136.89 um, 145,505 um2, within the goal
of 145,506 um2.

Both levels were built again from an empty build folder (`runs/antalya_bpp_closure.rst`). The partition
`bpp_port`, with the stages of `b8ea156`, ends its whole sign-off run **SIGNOFF PASS** (setup +4.4 ps, hold
+5.1 ps, recorded in `runs/signoff.csv` at `10d5580`). Its mutants now run with the `counters` bench run, and
only the three survivors argued in `runs/bench.rst` are left.

The top `antalya_bpp` is built on those views with only the divider's clock gate on the clock root. Its
fourth build (`runs/antalya_bpp_fourth_build.rst`, in `build/top2`) runs from the tree stage on the third
build's placement. Below the spine's taps its trees now use the partition's own clock cells, ICGx4 and
BUFx12f and BUFx16f in SLVT, so that the top's registers follow the partition's registers from SS to FF. Built
from the RTL's ICGx1 and small buffers in RVT, the third build's registers led the partition's by 26 ps at FF,
which moved every port budget between the top's sign-off and flat timing over both levels. The memories are
clocked about 37 ps ahead of the registers at SS, since a memory holds its inputs 50 ps after its clock. The
global route has no overflow and no detoured net. The ECO stage, which besides its repair sizes the buffers on
the core-side scan inputs for both corners, moves the cfg tree's leaf buffers to their sinks and adjusts the
delay above leaves that launch or capture failing paths, needed two rounds; a third found nothing to repair.
Flat timing then still read -2.7 ps of setup at SS on `port3_scan_in[0]`, because flat the budget counts from a
partition register and takes in the partition's own derates, together 26 to 31 ps of setup at SS that the top's
view does not see. A fourth round holds that much in hand at the scan inputs.

The whole sign-off run on the fourth round's database (`build/signoff_top2_r4`, configuration of `3138269`,
recorded in `runs/signoff.csv`) ends SIGNOFF OPEN, with every group passed but the `tool:` wells item of
`lvs`. Setup passes with +24.5 ps and hold with +5.4 ps in every mode and corner, and routing, DRC (300 of
1,498 windows), electrical limits, clock-pin slew, constraints and IR drop (1.50%) pass. The project's own
checks on that run pass flat timing in both modes at SS and FF (functional setup +10.4 ps at SS, hold
+5.1 ps at FF), the capture band and forwarded-clock insertion of every port, `clk_core` skew (90.8 ps),
`clk_cfg` insertion (387.7 ps) and the SLVT share. The top's hand-off views were written from a copy of that
database in `build/top2/final`, byte for byte the one that the run read. `make checks-handoff` fails on the top,
because it ties the views to the database that the sign-off configuration names, `build/top/final`, which still
holds the third build; moving the fourth build there needs another whole run, which did not fit the session.

The `clk_core` insertion limit of 600 ps has been missed by every tree: the LVT inverter trunk (839.5 ps
estimated, 1,782.3 ps routed with detours), the LVT trunk under the wide rule (686.9 ps, spine alone), the
SLVT spine (712.8 ps flat on the third build) and the SLVT spine with the partition's cells below the taps
(702.2 ps flat on the fourth build). The spine reaches the partition pins at 422.0 to 440.7 ps at SS, so the
partition's latest register would have to be at most about 130 ps behind its pin with a 30 ps reserve,
against 199.8 ps on its SLVT tree.

Open: `clk_core` insertion; the partition's utilization and clock insertion; and the `tool:` wells item. Each
has its row in `signoff/pending`. The top is therefore not signed off. The release run of `make signoff`
from an empty build folder has not been completed (section Release).

Figures come from these commits: the partition's rebuild and sign-off from `695584c`; the top's fourth build
from `e36637c` (tree stage to the first ECO round's repair, with the ECO stage of `4f92d47`), `5d1a378`
(second and third rounds) and `3138269` (fourth round), on the third build's placement from `2ff6247`; its
recorded sign-off run and own checks from `3138269`; the bench, mutants and coverage of the top from `74e296f`
and `bdd850b` (RTL `3608f4e`, `runs/bench.rst`, `runs/coverage.rst`); the spine measurements from `8dcd764`;
the constraint runs from `7ab0d30`; the power and IR run from `6335409`.

Known weaknesses, each written down where it was found: the `tool:` item above; the hold repair of the tree
and global-route stages, whose own view reads about 60 ps better than the report that follows it in the same
session (`runs/antalya_bpp_closure.rst`), so their last misses reach the ECO stage; each ECO round routes the
clock tree's nets again, which moves hold by up to 15 ps between the round's repair and its routed database;
the fourth build's rounds 2 to 4 were started by hand, each on the round before's database with the `eco.tcl`
of its time, so a build from an empty folder, which runs every round with the last script, gives other figures;
the ECO session loads both corners, so the divided clock takes the slow corner's latency at the fast one too and
`cfg_phase` reads a setup miss there (-38.4 ps against +21.2 ps with SS alone), which the round now leaves to
sign-off; the setup held in hand at the scan inputs is a measured figure, not derived in the session; the
partition's ECO stage checks only that every net is routed, so its first round passed with 310 routing
violations that the second round cleared; three partition mutant survivors and one top survivor that no legal
input shows (argued in `runs/bench.rst`); the worst-pointer latency of the shared bus (63 cycles of result path)
is counted from the grant rules, not simulated; the top's GDS holds every kit shape twice, once from the kit's
GDS and once from the partition's, which leaves the geometry unchanged; and `grt.tcl` catches the placement
check, which fails only where the spine's wire lands on each partition's clock pin.

![Top, fourth build, after its fourth ECO round](runs/antalya_bpp_fourth_final.png)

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
| scan shift through every chain | every chain shifts | 19 of 19 chains on the rebuilt partition's ECO database and the top's fourth build, with the reset and sample pins held | `runs/antalya_bpp_fourth_build.rst`, `make verify-shift` |
| partition setup and hold, routed | met at SS and FF | setup +4.4 ps, hold +5.1 ps (SIGNOFF PASS) | sign-off `slack`, `build/signoff_port_full`, `runs/antalya_bpp_closure.rst` |
| partition DRC, LVS, IR drop, electrical | clean, within 1% | pass (DRC on the 36 of 84 windows that the run drew) | sign-off `drc`, `lvs`, `ir`, `electrical` |
| partition utilization | 58% | 58.00% placed, 65.96% routed (missed: hold cells 5.08 points, clock cells 2.19) | `runs/bpp_port_route.rst` |
| partition clk_core insertion | 150 ps within 25 ps | 180.0 ps mean, 199.8 ps latest at SS in its slow view (missed) | `runs/antalya_bpp_closure.rst` |
| capture band per port | at most 80 ps | 28.9 ps at SS and 16.4 ps at FF at the top's pins (worst port, fourth build), 27.9 ps partition alone | `make checks` on `build/signoff_top2_r4` |
| forwarded-clock insertion | at most 300 ps | 168.4 ps at SS at the top's pins, 164.6 ps partition alone | `make checks` on `build/signoff_top2_r4` |
| channels | at most 12 um | 10.152 um | `doc/specification.rst`, Outline |
| outline | strip about 8:1 | 1,062.936 x 136.89 um, 7.8:1 | `doc/specification.rst`, Outline |
| top setup at placement, SS | within 5% of each period | clk_core +2.9 ps, clk_cfg +193.3 ps, clk_port7 -2.1 ps | `runs/antalya_bpp_place.rst` |
| top setup and hold, routed | met | fourth build, fourth ECO round: setup +24.5 ps, hold +5.4 ps in every mode and corner; its third round +9.5 ps and +5.3 ps; third build's seventh round +7.1 ps and +7.2 ps, its first build before any ECO -36.6 ps and -93.2 ps | sign-off `slack`, `build/signoff_top2_r4`, `runs/antalya_bpp_fourth_build.rst` |
| clk_core insertion and skew, both levels | 600 ps and 100 ps | 702.2 ps (missed) and 90.8 ps at SS, flat on the fourth build | `make checks-clock`, `runs/antalya_bpp_fourth_build.rst` |
| clk_cfg insertion | at most 420 ps | 387.7 ps at SS, flat on the fourth build | `make checks-clock` |
| top global route | no overflow | 0 overflow and 0 detoured nets on the third and fourth builds and all their ECO rounds (724 and 520 on the first routed top) | `runs/antalya_bpp_closure.rst`, `runs/antalya_bpp_fourth_build.rst` |
| SLVT share | at most 25% of instances | 1.78% of both levels (partition 1.61%, top 3.73%) | `make checks-slvt` |
| static IR drop, top | at most 2% | 1.50% with the specified memory powers (fourth build, fourth ECO round; 1.03% on the third build) | sign-off `ir`, `build/signoff_top2_r4` |
| top DRC | no class beyond a stock block's | none in three draws of 300 of 1,498 windows on the second ECO round (default seed, 2 and 3; overlap not counted) and in three draws on the seventh (default seed, 4 and 5; about 550 distinct windows, an estimate) of the third build; none on the fourth build's third and fourth rounds (default seed); 9 markers at the spine's cells before the keep-outs | sign-off `drc`, `build/signoff_top2_r4`, `runs/antalya_bpp_closure.rst` |
| flat timing across the hierarchy | met in every mode and corner | fourth build, fourth ECO round: func setup +10.4 ps at SS and hold +5.1 ps at FF, shift setup +235.5 ps and hold +5.1 ps (third build: func setup -15.3 ps at SS) | `make checks-flat`, `runs/antalya_bpp_fourth_build.rst` |

## Tools

The project needs the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 with numpy and pytest, and
Debian's `xvfb` for the layout pictures.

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
`build/signoff_top_full`. The partition's whole run goes beside the top's build, with its output in
`build/signoff_port_full.log`. The project's own scripts follow: `make checks` and `make checks-selftest`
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
| partition, tree to detailed route | 6 | about 50 minutes, 40 of them in detailed route |
| partition, ECO stage | 6 | about 80 minutes in two rounds, 47 of them in the first round's detailed route |
| partition, whole sign-off run | 4 | 56 minutes |
| top, synthesis to the tree | 5 | about 15 minutes |
| top, spine, tree repair and global route | 8 | about 25 minutes |
| top, detailed route | 8 | 22 minutes |
| top, fill stage | 8 | 2 minutes |
| top, ECO stage | 8 | about 25 to 35 minutes a round that repairs, 16 to 19 minutes of it in detailed route, and about 4 minutes for a round that finds nothing; three repairing rounds on the fourth build |
| top, whole sign-off run | 8 | 69 to 89 minutes on the ECO database, DRC included (84 minutes on the fourth build) |

These times were taken on one machine, the top's rows at 8 threads in its third and fourth builds (`runs/antalya_bpp_closure.rst`, `runs/antalya_bpp_fourth_build.rst`).

## Release

Release 1.0 will be the commit on which one `make signoff` from a clean checkout, with `build/` linked to an
empty folder, gives the figures of this README, and it will carry the tag `v1.0`. That run has not been
completed. A clean clone of `73dd067` with `build/` linked to an empty folder built the partition to GDS and
views in 85 minutes and signed it off in 56 minutes: SIGNOFF PASS with setup +8.3 ps and hold +5.0 ps, where the
stage-by-stage build gave +4.4 and +5.1 ps. That clone had no lock beside it, so its `lock` item was not
compared. The top's flow changed after that commit (fourth build), so `make signoff` was started again in the
same clone at `02c7465`, whose partition stages are unchanged and were taken as built. It signed the partition
off again with the lock compared and reached the top's third ECO round, where it was stopped at the end of the
session (`runs/antalya_bpp_fourth_build.rst`). With the partition's whole run beside the top's build, and ECO
rounds that pass the database through in about 4 minutes once one finds nothing to repair, the recipe should
take about 5.5 hours at the thread counts above. No commit is tagged, and the figures above come from the
stage-by-stage builds of the commits named under Status.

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
