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

The figures of this README come from the release run of `make signoff` at `1db7aef` in a clean clone
(`runs/antalya_bpp_release.rst`), except where a row names another run. The partition `bpp_port` ends its
whole sign-off run **SIGNOFF PASS** (setup +8.3 ps, hold +5.0 ps). The top `antalya_bpp` ends SIGNOFF OPEN,
with every group passed but the `tool:` wells item of `lvs`, which was tried again in that run and still counts
976 untapped n-wells inside the partitions. Setup passes with +20.7 ps and hold with +1.5 ps in every mode and
corner, and routing, DRC (300 of 1,498 windows), electrical limits, clock-pin slew, constraints and IR drop
(1.86%) pass. The project's own checks on that run pass flat timing over both levels in both modes at SS and FF
(functional setup +13.7 ps at SS, hold +1.5 ps at FF), the capture band and forwarded-clock insertion of every
port, `clk_core` skew (82.9 ps), `clk_cfg` insertion (393.0 ps), the SLVT share, the partition cell in the top's
GDS, the hand-off views against the databases that signed off, and the design rules.

The top is built on the partition's views with only the divider's clock gate on the clock root. A clock spine
under a double-width rule carries `clk_core` from the north-west corner along the band, and below its taps the
top's trees use the partition's own clock cells, ICGx4 and BUFx12f and BUFx16f in SLVT, so that the top's
registers follow the partition's registers from SS to FF. The memories are clocked about 40 ps ahead of the
registers, since a memory holds its inputs 50 ps after its clock. The global route has no overflow and no
detoured net. The ECO stage repairs setup, hold and slew on the extracted wires, sizes the buffers on the
core-side scan inputs for both corners with the setup that flat timing reads lower held in hand, and routes
again, until a round finds nothing to repair. In the release run that took three rounds
(`runs/antalya_bpp_fourth_build.rst` gives the causes behind each of these steps).

The `clk_core` insertion limit of 600 ps has been missed by every tree: the LVT inverter trunk (839.5 ps
estimated, 1,782.3 ps routed with detours), the LVT trunk under the wide rule (686.9 ps, spine alone), the
SLVT spine (712.8 ps flat on the third build) and the SLVT spine with the partition's cells below the taps
(702.2 ps flat on the fourth build, 698.8 ps in the release run). The spine reaches the partition pins at
421.2 to 433.3 ps at SS, so the partition's latest register would have to be at most about 135 ps behind its
pin with a 30 ps reserve, against 198.9 ps on its SLVT tree in its slow view.

Open: `clk_core` insertion; the partition's utilization (65.95%, 61.69% after 1.0) and clock insertion; the
`tool:` wells item; and, on the fifth build after 1.0, `clk_core` skew (107.2 ps). Each has its row in
`signoff/pending`. The top is therefore not signed off.

After 1.0, the partition's scan chains are ordered by clock gate (`runs/bpp_port_scan_order.rst`). Stitched by
location alone, 3,475 of the 6,588 scan links carried a hold cell, nearly all where the chain passed from one
clock gate's registers to another's, for the skew that the analysis sees between the two branches. Ordered by
gate, the partition built again from its stitch stage keeps 267 such cells and ends its whole sign-off run
SIGNOFF PASS (setup +8.1 ps, hold +4.6 ps) at 61.69% routed utilization, and its 19 chains shift.

The top was then built on that partition (fifth build, `runs/antalya_bpp_fifth_build.rst`: one `make signoff` at
`6522c94` in a clone whose build folder held that partition and the top's stages through global route, so not
a release run). The partition ends SIGNOFF PASS again, and the top ends SIGNOFF OPEN with only the `tool:` wells
item open (976, tried again): setup +19.9 ps, hold +1.1 ps at FF, IR 1.64%, power 111.2 mW, DRC clean on three
draws of 300 windows (about 549 distinct windows, an estimate). Flat timing, capture band (29.4 ps at SS),
forwarded-clock insertion (169.1 ps), `clk_cfg` insertion (400.0 ps), SLVT share (1.99%), the GDS identity, the
hand-off views and the design rules pass, and the 19 chains shift. `clk_core` insertion reads 710.9 ps and skew
107.2 ps, both missed: one `clk_core` register was given a clock buffer of its own by the ECO stage, on its leaf
net, a stage below the other registers of its leaf. Fed from the leaf buffer's input and placed beside the pin
(`618cbe0`), the buffer gave a trial ECO from the fifth build's fill stage 94.4 ps of skew and 695.1 ps of
insertion, but took `clk_cfg` to 428.4 ps against 420 ps, so since `8fb501d` that feed is kept to `clk_core`;
that combination has not been built through, so skew and `clk_cfg` are not yet shown met on one database. On the way, the global
route's one "detoured" net (`scan_en`) proved to be the detour script leaving block pins out of a net's ends
(fixed in `6522c94`), and the ECO rounds' hold figure with nothing failing was the first path group's, not the
worst (fixed in `f6b9a09`).

Figures come from these commits: both levels' builds, sign-off runs and own checks from the release run at
`1db7aef`, whose stages are those of `73dd067` for the partition and `3138269` for the top; the partition with
its chains ordered by clock gate from the commit that adds `runs/bpp_port_scan_order.rst`; the fifth build from
`6522c94`, with its stages through global route those of `dd33181`; the trial of the clock-edit fix from
`40bddb3`, on the fifth build's stages through fill (`runs/antalya_bpp_fifth_build.rst`); the bench, mutants
and coverage of the top from `74e296f` and `bdd850b` (RTL `3608f4e`, `runs/bench.rst`, `runs/coverage.rst`); the
spine measurements from `8dcd764`; the constraint runs from `7ab0d30`; the power and IR breakdown from
`6335409`.

Known weaknesses, each written down where it was found: the `tool:` item above; the release run's build folder
held the partition's stages and the top's stages through fill from the same recipe at `73dd067` and `02c7465`,
whose inputs have the same content, so it did not start from an empty folder (`runs/antalya_bpp_release.rst`);
the top's worst hold in the release run is +1.5 ps at FF and +1.1 ps in the fifth build, thinner than the
+5.4 ps of the fourth build, which reached its final database in rounds started by hand, since an ECO round
repairs only when a path fails and the new route of the clock nets then moves hold; the hold repair of the tree and global-route stages,
whose own view reads about 60 ps better than the report that follows it in the same session
(`runs/antalya_bpp_closure.rst`), so their last misses reach the ECO stage; each ECO round routes the clock
tree's nets again, which moves hold by up to 15 ps between the round's repair and its routed database; the ECO
session loads both corners, so the divided clock takes the slow corner's latency at the fast one too and
`cfg_phase` reads a setup miss there (-22.6 ps in the release run's last rounds, against +38.6 ps in sign-off),
which the round leaves to sign-off; the setup held in hand at the scan inputs is a measured figure, not derived
in the session; the partition's ECO stage checks only that every net is routed, so its first round passed with
310 routing violations that the second round cleared; three partition mutant survivors and one top survivor
that no legal input shows (argued in `runs/bench.rst`); the worst-pointer latency of the shared bus (63 cycles
of result path) is counted from the grant rules, not simulated; the top's GDS holds every kit shape twice, once
from the kit's GDS and once from the partition's, which leaves the geometry unchanged; and `grt.tcl` catches the
placement check, which fails only where the spine's wire lands on each partition's clock pin.

![Top from the release run, after its third ECO round](runs/antalya_bpp_release_final.png)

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
| scan shift through every chain | every chain shifts | 19 of 19 chains, with the reset and sample pins held, in the release run and the fifth build | `runs/antalya_bpp_release.rst`, `make verify-shift` |
| partition setup and hold, routed | met at SS and FF | setup +8.3 ps, hold +5.0 ps (SIGNOFF PASS) | sign-off `slack`, `build/signoff_port_full`, `runs/antalya_bpp_release.rst` |
| partition DRC, LVS, IR drop, electrical | clean, within 1% | pass (DRC on the 36 of 84 windows that the run drew) | sign-off `drc`, `lvs`, `ir`, `electrical`, release run |
| partition utilization | 58% | 58.00% placed, 65.95% routed (missed: hold cells about 5 points, clock cells 2.2); 61.69% with the chains ordered by clock gate, after 1.0 | `make checks-utilization`, `runs/bpp_port_route.rst`, `runs/bpp_port_scan_order.rst` |
| partition clk_core insertion | 150 ps within 25 ps | 179.1 ps mean, 198.9 ps latest at SS in its slow view (missed) | release run, `runs/antalya_bpp_closure.rst` |
| capture band per port | at most 80 ps | 33.8 ps at SS and 18.1 ps at FF at the top's pins (worst port), 32.8 ps partition alone; fifth build 29.4 ps and 17.0 ps | `make checks-capture`, release run |
| forwarded-clock insertion | at most 300 ps | 168.4 ps at SS and 109.6 ps at FF at the top's pins, 164.6 ps partition alone; fifth build 169.1 ps and 110.1 ps | `make checks-capture`, release run |
| channels | at most 12 um | 10.152 um | `doc/specification.rst`, Outline |
| outline | strip about 8:1 | 1,062.936 x 136.89 um, 7.8:1 | `doc/specification.rst`, Outline |
| top setup at placement, SS | within 5% of each period | clk_core +2.9 ps, clk_cfg +193.3 ps, clk_port7 -2.1 ps | `runs/antalya_bpp_place.rst` |
| top setup and hold, routed | met | setup +20.7 ps, hold +1.5 ps in every mode and corner; fifth build +19.9 ps and +1.1 ps; fourth build by hand +24.5 ps and +5.4 ps; first build before any ECO -36.6 ps and -93.2 ps | sign-off `slack`, `build/signoff_top_full`, `runs/antalya_bpp_release.rst` |
| clk_core insertion and skew, both levels | 600 ps and 100 ps | 698.8 ps (missed) and 82.9 ps at SS, flat; fifth build 710.9 ps and 107.2 ps (both missed) | `make checks-clock`, release run, `runs/antalya_bpp_fifth_build.rst` |
| clk_cfg insertion | at most 420 ps | 393.0 ps at SS, flat; fifth build 400.0 ps | `make checks-clock`, release run |
| top global route | no overflow | 0 overflow and 0 detoured nets, and 0 of 28,140 nets detoured in the final database (724 and 520 on the first routed top); fifth build 0 overflow, 0 of 29,889 nets detoured with block pins counted as ends | `runs/antalya_bpp_release.rst`, `runs/antalya_bpp_closure.rst` |
| SLVT share | at most 25% of instances | 1.78% of both levels (partition 1.61%, top 3.67%); fifth build 1.99% | `make checks-slvt`, release run |
| static IR drop, top | at most 2% | 1.86% on VSS and 1.49% on VDD with the specified memory powers (fifth build 1.64% on VDD, 1.50% on the fourth build, 1.03% on the third) | sign-off `ir`, release run |
| top DRC | no class beyond a stock block's | none in three draws of 300 of 1,498 windows on the second ECO round (default seed, 2 and 3; overlap not counted) and in three draws on the seventh (default seed, 4 and 5; about 550 distinct windows, an estimate) of the third build; none on the fourth build's third and fourth rounds and in the release run (default seed); none in three draws on the fifth build (default seed, 6 and 7; about 549 distinct windows, an estimate); 9 markers at the spine's cells before the keep-outs | sign-off `drc`, release run, `runs/antalya_bpp_closure.rst` |
| flat timing across the hierarchy | met in every mode and corner | func setup +13.7 ps at SS and hold +1.5 ps at FF, shift setup +257.2 ps and hold +1.5 ps; fifth build func +12.5 ps and +1.1 ps, shift +228.9 ps and +1.1 ps (third build: func setup -15.3 ps at SS) | `make checks-flat`, release run |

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
checks-selftest` plant a fault into an input that otherwise passes, for each check. `make port-scan-links`
times every scan link of the partition's ECO database at FF and sorts its hold cells by the clock relation of
the link's two flops (`runs/bpp_port_scan_order.rst`). `flow/antalya_bpp/drc_windows.py` estimates how many
distinct windows several DRC draws of sign-off on the same GDS judged together, from their clipped GDS files.

## Sign-off and hand-off

`make signoff` takes both levels from a clean checkout to GDS and judges them. It builds the
partition through its ECO stage to GDS and views, then the top on those views and that GDS, and
runs `signoff run` whole on each level with `--record`, into `build/signoff_port_full` and
`build/signoff_top_full`. The partition's whole run goes beside the top's build, with its output in
`build/signoff_port_full.log`. The project's own scripts follow: `make -k checks` and `make checks-selftest`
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
| partition, whole sign-off run | 4 | 44 to 56 minutes (44 in the release run) |
| top, synthesis to the tree | 5 | about 15 minutes |
| top, spine, tree repair and global route | 8 | about 25 minutes |
| top, detailed route | 8 | 22 minutes |
| top, fill stage | 8 | 2 minutes |
| top, ECO stage | 8 | 18 to 35 minutes a round that repairs, 16 to 19 minutes of it in detailed route, and 1 to 4 minutes for a round that finds nothing; three repairing rounds in the release run, 64 minutes for all seven |
| top, whole sign-off run | 8 | 65 to 89 minutes on the ECO database, DRC included (65 minutes in the release run) |

These times were taken on one machine, the top's rows at 8 threads in its third and fourth builds and the release run (`runs/antalya_bpp_closure.rst`, `runs/antalya_bpp_fourth_build.rst`, `runs/antalya_bpp_release.rst`).

## Release

Release 1.0 is commit `39940ff`, tagged `v1.0`. It differs from `1db7aef`, at which the release run was made, in the
documents, the recorded `runs/signoff.csv` and the `-k` with which `make signoff` now runs the own checks, and
in no stage of either level. The release run was one `make signoff` in a clean clone with `build/` linked to a
folder of its own and the lock beside it (`runs/antalya_bpp_release.rst`). That folder held the partition's
stages, built from an empty folder by the same recipe at `73dd067`, and the top's stages through fill, built at
`02c7465`; their inputs have the same content at `1db7aef`, so the run took them as built and redid the top's
ECO rounds, the GDS, both whole sign-off runs, the hand-off views and every own check. It took 3 hours 37
minutes. Its summary lines were:

    signoff: bpp_port to GDS and views passed
    signoff: antalya_bpp to GDS passed
    signoff: bpp_port sign-off run passed (SIGNOFF PASS)
    signoff: antalya_bpp sign-off run passed (SIGNOFF OPEN)
    signoff: hand-off views passed
    signoff: checks FAILED
    signoff: checks-selftest passed
    signoff: verify-shift passed
    signoff: verify-fourstate passed

The checks line fails on the missed `clk_core` insertion and, run afterwards with `-k` in the same clone,
on the partition's utilization; every other own check passes.

The figures of this README are those of that run. The design is not signed off at 1.0: the top's `lvs` keeps
its `tool:` item, and `clk_core` insertion, the partition's clock insertion and its utilization are missed, each
listed in `signoff/pending` with its cause. A run from an empty folder would take about 6 hours at the thread
counts above.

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
