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
third build (`runs/antalya_bpp_closure.rst`) runs from the spine stage with four fixes found on the second:
the spine and fill stages now extract with the kit's via resistance, as sign-off does; the repair and
global-route stages read the constraints again once the parasitics are in, so the stream and AXI4-Lite budgets
count from the same register as in sign-off; obstructions beside the spine's drops keep the signal route clear
of them; and each ECO round routes every signal net again with the spine held as special wiring. The global
route has no overflow and no detoured net, and the detailed route and all seven ECO rounds' routes end clean.
Besides its repair, the ECO stage moves the cfg tree's leaf buffers to their sinks, takes a delay buffer off a
leaf that launches failing paths or adds one above a leaf that captures them where setup and hold allow, gives
a register on a branch net a clock buffer of its own, and holds 10 ps more hold at the memories' clock pins,
where the partition's timing model reads about 9 ps more hold than the flat netlist.

The whole sign-off run on the seventh ECO round's database (`build/signoff_top_rec`, configuration of
`2a54a5e`, recorded in `runs/signoff.csv`) ends SIGNOFF OPEN, with every group passed but the `tool:` wells item
of `lvs`. Setup passes with +7.1 ps and hold with +7.2 ps in every mode and corner, and routing, DRC (300 of 1,498
windows), electrical limits, clock-pin slew, constraints and IR drop pass. The last misses were hold at FF on the
partitions' core-chain scan inputs (`portN_scan_in[0]`, -9.4 ps on the sixth round). Their budget counts from
a top register, which at FF leads the partitions' registers by more than at SS, and small RVT buffers on the path,
2.6 times slower at SS than at FF, could not meet both corners. From round 7 the ECO stage sizes each buffer on
those paths among large LVT and SLVT buffers, whose delay varies least between corners (port 2 +9.7 ps setup and
+7.7 ps hold after the route). A 400 ps budget had closed them in two earlier rounds, and sign-off's `sdc` item
rejected it as a relaxed target.

The `clk_core` insertion limit of 600 ps has been missed by three different trees: the LVT inverter trunk
(839.5 ps estimated, 1,782.3 ps routed with detours), the LVT trunk under the wide rule (686.9 ps, spine
alone), and the SLVT spine (701.5 ps routed; 712.8 ps flat on the seventh ECO round's database, whose
extraction counts the vias' resistance). The spine reaches the partition pins at 422.0 to 440.7 ps at SS, so
the partition's latest register would have to be at most about 130 ps behind its pin with a 30 ps reserve,
against 199.8 ps on its SLVT tree.

Closed at the top on its seventh ECO round: setup and hold in every mode and corner in sign-off, routing, DRC,
electrical limits, clock-pin slew, `clk_core` skew (95.2 ps flat), `clk_cfg` insertion, capture band and
forwarded-clock insertion of every port, SLVT share, IR drop, the scan shift through all 19 chains, and the
hand-off views of both levels, which `make checks-handoff` ties to the databases that the whole runs read. Open:
flat functional setup on the same scan inputs (-15.3 ps), because flat the budget counts from the mean of both
levels' registers, which the partitions' registers put 26.3 ps later at FF than the top's; `clk_core` insertion;
the partition's utilization and clock insertion; and the `tool:` wells item. Each has its row in
`signoff/pending`. The top is therefore not signed off. The release run of `make signoff` from an empty build
folder has not been made.

Figures come from these commits: the partition's rebuild and sign-off from `695584c`; the top's third build
from `2ff6247` (spine stage to the first ECO round), `8a95939` (second round), `5b24cf7` (rounds 3 and 4),
`6c02ce2` (round 5), `3bbab88` (round 6) and `bc5a89b` (round 7); its recorded sign-off run from `2a54a5e`; the
own checks on round 7 from `2a54a5e` (`make checks`, see the table); the bench, mutants and coverage of the top from `74e296f` and `bdd850b` (RTL
`3608f4e`, `runs/bench.rst`, `runs/coverage.rst`); the spine measurements from `8dcd764`; the constraint runs
from `7ab0d30`; the power and IR run from `6335409`.

Known weaknesses, each written down where it was found: the `tool:` item above; the hold repair of the tree
and global-route stages, whose own view reads about 60 ps better than the report that follows it in the same
session (`runs/antalya_bpp_closure.rst`), so their last misses reach the ECO stage; each ECO round routes the
clock tree's nets again, which moves hold by up to 15 ps between the round's repair and its routed database;
rounds 2 to 7 were started by hand, each on the round before's database with the `eco.tcl` of its time (the
budget of rounds 3 to 5 was the relaxed one above), so a build from an empty folder runs all seven rounds with
the last script and gives other figures; the ECO session loads both corners, so the divided clock takes the slow
corner's latency at the fast one too and `cfg_phase` reads -4.1 ps there against +51.6 ps with SS alone, and no
round passes its database through; the top's tree delay is made of small RVT buffers, which do not follow the
partition's SLVT tree between corners, and only a rebuild from the tree stage removes that; the partition's ECO stage checks only that every net is routed, so its first round
passed with 310 routing violations that the second round cleared; three partition mutant survivors and one top
survivor that no legal input shows (argued in `runs/bench.rst`); the worst-pointer latency of the shared bus
(63 cycles of result path) is counted from the grant rules, not simulated; the top's GDS holds every kit shape
twice, once from the kit's GDS and once from the partition's, which leaves the geometry unchanged; and
`grt.tcl` catches the placement check, which fails only where the spine's wire lands on each partition's clock
pin.

![Top, third build, after its seventh ECO round](runs/antalya_bpp_eco_final.png)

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
| scan shift through every chain | every chain shifts | 19 of 19 chains on the rebuilt partition's ECO database and the top's seventh ECO round, with the reset and sample pins held | `runs/antalya_bpp_closure.rst`, `make verify-shift` |
| partition setup and hold, routed | met at SS and FF | setup +4.4 ps, hold +5.1 ps (SIGNOFF PASS) | sign-off `slack`, `build/signoff_port_full`, `runs/antalya_bpp_closure.rst` |
| partition DRC, LVS, IR drop, electrical | clean, within 1% | pass (DRC on the 36 of 84 windows that the run drew) | sign-off `drc`, `lvs`, `ir`, `electrical` |
| partition utilization | 58% | 58.00% placed, 65.96% routed (missed: hold cells 5.08 points, clock cells 2.19) | `runs/bpp_port_route.rst` |
| partition clk_core insertion | 150 ps within 25 ps | 180.0 ps mean, 199.8 ps latest at SS in its slow view (missed) | `runs/antalya_bpp_closure.rst` |
| capture band per port | at most 80 ps | 28.9 ps at SS and 16.4 ps at FF at the top's pins (worst port, seventh ECO round), 27.9 ps partition alone | `make checks` on `build/signoff_top_full` |
| forwarded-clock insertion | at most 300 ps | 168.4 ps at SS at the top's pins, 164.6 ps partition alone | `make checks` on `build/signoff_top_full` |
| channels | at most 12 um | 10.152 um | `doc/specification.rst`, Outline |
| outline | strip about 8:1 | 1,062.936 x 136.89 um, 7.8:1 | `doc/specification.rst`, Outline |
| top setup at placement, SS | within 5% of each period | clk_core +2.9 ps, clk_cfg +193.3 ps, clk_port7 -2.1 ps | `runs/antalya_bpp_place.rst` |
| top setup and hold, routed | met | seventh ECO round: setup +7.1 ps, hold +7.2 ps in every mode and corner; sixth round +4.4 ps and -9.4 ps, second round -19.9 ps and -17.5 ps, before any ECO -36.6 ps and -93.2 ps | sign-off `slack`, `build/signoff_top_rec`, `runs/antalya_bpp_closure.rst` |
| clk_core insertion and skew, both levels | 600 ps and 100 ps | 712.8 ps (missed) and 95.2 ps at SS, flat on the seventh ECO round | `make checks-clock`, `runs/antalya_bpp_closure.rst` |
| clk_cfg insertion | at most 420 ps | 383.7 ps at SS, flat on the seventh ECO round | `make checks-clock` |
| top global route | no overflow | 0 overflow and 0 detoured nets on the third build and its seven ECO rounds (724 and 520 on the first routed top) | `runs/antalya_bpp_closure.rst` |
| SLVT share | at most 25% of instances | 1.50% of both levels (partition 1.61%, top 0.40%) | `make checks-slvt` |
| static IR drop, top | at most 2% | 1.03% with the specified memory powers (seventh ECO round) | sign-off `ir`, `build/signoff_top_rec` |
| top DRC | no class beyond a stock block's | none in three draws of 300 of 1,498 windows on the second ECO round (default seed, 2 and 3; overlap not counted) and in three draws on the seventh (default seed, 4 and 5; about 550 distinct windows, an estimate); 9 markers at the spine's cells before the keep-outs | sign-off `drc`, `build/signoff_top_full`, `runs/antalya_bpp_closure.rst` |
| flat timing across the hierarchy | met in every mode and corner | seventh ECO round: func setup -15.3 ps at SS on the partitions' scan inputs (missed; -18.4 ps on the sixth); hold +5.1 ps at FF, shift met | `make checks-flat`, `runs/antalya_bpp_closure.rst` |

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
| top, ECO stage | 8 | about 30 to 35 minutes a round, seven rounds, 16 to 19 minutes of each in detailed route |
| top, whole sign-off run | 8 | 69 to 89 minutes on the ECO database, DRC included |

These times were taken on one machine, the top's rows at 8 threads in its third build (`runs/antalya_bpp_closure.rst`).

## Release

Release 1.0 will be the commit on which one `make signoff` from a clean checkout, with `build/` linked to an
empty folder, gives the figures of this README, and it will carry the tag `v1.0`. That run has not been made.
The recipe runs its parts one after another, which takes about 9 to 10 hours at the thread counts above
(partition about 2.3 hours, top with seven ECO rounds about 4.5, both whole sign-off runs about 2.2, hand-off
and checks about 1). No commit is tagged, and the figures above come from the stage-by-stage builds of the
commits named under Status.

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
