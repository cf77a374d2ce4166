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

The figures of this README come from the release 1.1 run, one `make signoff` at `856bd08` in a clean clone whose
build folder was empty at the start (`runs/antalya_bpp_release_1_1.rst`), except where a row names another run.
The partition `bpp_port` ends its whole sign-off run **SIGNOFF PASS** (setup +5.8 ps, hold +5.3 ps). The top
`antalya_bpp` ends SIGNOFF OPEN, with every group passed but the `tool:` wells item of `lvs`, which was tried
again in that run and still counts 976 untapped n-wells inside the partitions. Setup passes with +12.4 ps and
hold with +4.7 ps in every mode and corner, and routing, DRC (300 of 1,498 windows), electrical limits,
clock-pin slew, constraints and IR drop (1.52%) pass. The project's own checks on that run pass flat timing
over both levels in both modes at SS and FF (functional setup +5.9 ps at SS, hold +4.7 ps at FF), the capture
band and forwarded-clock insertion of every port, `clk_core` skew (81.8 ps), `clk_cfg` insertion (404.9 ps), the
SLVT share, the partition cell in the top's GDS, the hand-off views against the databases that signed off, and
the design rules. The 19 scan chains shift, and no control output is unknown after reset.

The top is built on the partition's views with only the divider's clock gate on the clock root. A clock spine
under a double-width rule carries `clk_core` from the north-west corner along the band, and below its taps the
top's trees use the partition's own clock cells, ICGx4 and BUFx12f and BUFx16f in SLVT, so that the top's
registers follow the partition's registers from SS to FF. The memories are clocked about 40 ps ahead of the
registers, since a memory holds its inputs 50 ps after its clock. The partition's scan chains are ordered by
clock gate, which left 267 hold cells on its scan links where 3,476 had been (`runs/bpp_port_scan_order.rst`).
The global route has no overflow and no detoured net. The ECO stage repairs setup, hold and slew on the extracted
wires, sizes the buffers on the core-side scan inputs for both corners with the setup that flat timing reads
lower held in hand, gives a register with a slow clock pin a buffer of its own beside the pin, and routes again,
until a round finds nothing to repair. In the release 1.1 run that took three rounds
(`runs/antalya_bpp_fourth_build.rst` and `runs/antalya_bpp_fifth_build.rst` give the causes behind these steps).

The `clk_core` insertion limit of 600 ps has been missed by every tree: the LVT inverter trunk (839.5 ps
estimated, 1,782.3 ps routed with detours), the LVT trunk under the wide rule (686.9 ps, spine alone), the
SLVT spine (712.8 ps flat on the third build) and the SLVT spine with the partition's cells below the taps
(702.2 ps flat on the fourth build, 698.8 ps in the release 1.0 run, 703.5 ps in the release 1.1 run). The spine
reaches the partition pins at 424.7 to 434.8 ps at SS, so the partition's latest register would have to be at
most about 135 ps behind its pin with a 30 ps reserve, against 199.6 ps on its SLVT tree in its slow view.

Open: `clk_core` insertion; the partition's utilization (61.69% routed, placed at 58.00%) and clock insertion
(179.7 ps mean); and the `tool:` wells item. Each has its row in `signoff/pending`. The top is therefore not
signed off.

Figures come from these commits: both levels' builds, sign-off runs and own checks from the release 1.1 run at
`856bd08`; the trials of the clock-edit fix from `40bddb3` and `8fb501d`, and the round that sized
`m_axis_tready`'s path from `956c660`, on the fifth build's stages through fill (`runs/antalya_bpp_fifth_build.rst`);
the fifth build from `6522c94`; the release 1.0 run from `1db7aef` (`runs/antalya_bpp_release.rst`); the bench,
mutants and coverage of the top from `74e296f` and `bdd850b` (RTL `3608f4e`, `runs/bench.rst`,
`runs/coverage.rst`); the spine measurements from `8dcd764`; the constraint runs from `7ab0d30`; the power and IR
breakdown from `6335409`; the specification's Design rules figures and the partition's IR drop in the integration
notes from a rebuild of `3309c52` on 2026-12-26 (`runs/antalya_bpp_rebuild_1_1.rst`).

Known weaknesses, each written down where it was found: the `tool:` item above; flat timing reads the stream
budget of `m_axis_tready` from a reference register 3.6 to 6.5 ps later than sign-off and the ECO stage do, which
left a trial at -0.7 ps flat with +2.8 ps in sign-off, and sizing that path in the ECO stage did not converge from
the release 1.1 run's fill stage, so it was reverted (`runs/antalya_bpp_fifth_build.rst`); the top's worst hold
is +4.7 ps at FF, since an ECO round repairs only when a path fails and the new route of the clock nets then
moves hold; the hold repair of the tree and global-route stages, whose own view reads about 60 ps better than
the report that follows it in the same session (`runs/antalya_bpp_closure.rst`), so their last misses reach the
ECO stage; the ECO session loads both corners, so the divided clock takes the slow corner's latency at the fast
one too and `cfg_phase` reads a setup miss there (-30.5 ps in the release 1.1 run's last round, against
+24.9 ps in sign-off), which the round leaves to sign-off; the setup held in hand at the scan inputs is a
measured figure, not derived in the session; the partition's ECO stage checks only that every net is routed;
three partition mutant survivors and one top survivor that no legal input shows (argued in `runs/bench.rst`);
the worst-pointer latency of the shared bus (63 cycles of result path) is counted from the grant rules, not
simulated; the top's GDS holds every kit shape twice, once from the kit's GDS and once from the partition's,
which leaves the geometry unchanged; and `grt.tcl` catches the placement check, which fails only where the
spine's wire lands on each partition's clock pin.

![Top from the release 1.1 run, after its third ECO round](runs/antalya_bpp_release_1_1.png)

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
| scan shift through every chain | every chain shifts | 19 of 19 chains, with the reset and sample pins held, in the release 1.1 run | `runs/antalya_bpp_release_1_1.rst`, `make verify-shift` |
| partition setup and hold, routed | met at SS and FF | setup +5.8 ps, hold +5.3 ps (SIGNOFF PASS) | sign-off `slack`, `build/signoff_port_full`, `runs/antalya_bpp_release_1_1.rst` |
| partition DRC, LVS, IR drop, electrical | clean, within 1% | pass (DRC on the windows that the run drew) | sign-off `drc`, `lvs`, `ir`, `electrical`, release 1.1 run |
| partition utilization | 58% | 58.00% placed, 61.69% routed (missed: clock cells 2.2 points, scan-enable buffers 0.6, hold cells 0.8); 65.95% in the release 1.0 run, before the chains were ordered by clock gate | `make checks-utilization`, `runs/bpp_port_scan_order.rst`, `runs/bpp_port_route.rst` |
| partition clk_core insertion | 150 ps within 25 ps | 179.7 ps mean, 199.6 ps latest at SS in its slow view (missed) | release 1.1 run, `runs/antalya_bpp_closure.rst` |
| capture band per port | at most 80 ps | 33.2 ps at SS and 18.3 ps at FF at the top's pins (worst port), 32.6 ps partition alone | `make checks-capture`, release 1.1 run |
| forwarded-clock insertion | at most 300 ps | 168.2 ps at SS and 108.4 ps at FF at the top's pins, 164.4 ps partition alone | `make checks-capture`, release 1.1 run |
| channels | at most 12 um | 10.152 um, 10.15 um measured on the release 1.1 run | `doc/specification.rst`, Outline, `make checks-utilization` |
| outline | strip about 8:1 | 1,062.936 x 136.89 um, 7.8:1 | `doc/specification.rst`, Outline |
| top setup at placement, SS | within 5% of each period | clk_core +2.9 ps, clk_cfg +193.3 ps, clk_port7 -2.1 ps | `runs/antalya_bpp_place.rst` |
| top setup and hold, routed | met | setup +12.4 ps, hold +4.7 ps in every mode and corner; release 1.0 run +20.7 ps and +1.5 ps; first build before any ECO -36.6 ps and -93.2 ps | sign-off `slack`, `build/signoff_top_full`, `runs/antalya_bpp_release_1_1.rst` |
| clk_core insertion and skew, both levels | 600 ps and 100 ps | 703.5 ps (missed) and 81.8 ps at SS, flat; release 1.0 run 698.8 ps and 82.9 ps; fifth build 710.9 ps and 107.2 ps | `make checks-clock`, release 1.1 run, `runs/antalya_bpp_fifth_build.rst` |
| clk_cfg insertion | at most 420 ps | 404.9 ps at SS, flat | `make checks-clock`, release 1.1 run |
| top global route | no overflow | 0 overflow, and 0 of 29,700 nets detoured with block pins counted as ends; every ECO round's global route 0 overflow (724 and 520 detoured nets on the first routed top) | `runs/antalya_bpp_release_1_1.rst`, `runs/antalya_bpp_closure.rst` |
| SLVT share | at most 25% of instances | 1.96% of both levels (partition 1.79%, top 3.69%) | `make checks-slvt`, release 1.1 run |
| static IR drop, top | at most 2% | 1.52% on VDD and 1.48% on VSS with the specified memory powers | sign-off `ir`, release 1.1 run |
| top DRC | no class beyond a stock block's | none on 300 of 1,498 windows in the release 1.1 run (default seed); none in three draws of 300 windows on the fifth build (default seed, 6 and 7; about 549 distinct windows, an estimate) and on the third build's seventh ECO round (about 550); 9 markers at the spine's cells before the keep-outs | sign-off `drc`, release 1.1 run, `runs/antalya_bpp_fifth_build.rst`, `runs/antalya_bpp_closure.rst` |
| flat timing across the hierarchy | met in every mode and corner | func setup +5.9 ps at SS and hold +4.7 ps at FF, shift setup +228.5 ps and hold +4.7 ps (third build: func setup -15.3 ps at SS) | `make checks-flat`, release 1.1 run |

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
`build/signoff_port_full.log`. The scan shift simulation on the partition after its ECO and on the final
top, with its self-tests, goes beside the top's whole run, with its output in `build/signoff_verify_shift.log`.
The project's own scripts follow: `make -k checks` and `make checks-selftest` on those two runs, and the
four-state reset simulation with its self-test. Every part runs in a make of its own,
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
| partition, synthesis to the tree | 6 | 3 minutes |
| partition, global and detailed route | 6 | 38 minutes |
| partition, ECO stage and views | 6 | 45 minutes in two rounds, 21 and 20 minutes of them in detailed route |
| partition, whole sign-off run | 4 | 37 minutes, beside the top's build |
| top, synthesis to the tree | 8 | 7 minutes |
| top, spine, global and detailed route | 8 | 22 minutes |
| top, fill stage | 8 | 1 minute |
| top, ECO stage | 8 | 17 to 19 minutes a round that repairs and 1 to 2 minutes for a round that finds nothing, 59 minutes for all seven |
| top, whole sign-off run | 8 | 64 minutes on the ECO database, DRC included, beside the scan shift simulations |
| own checks and their self-tests | 2 | 50 minutes after the top's whole run |

These times are those of the release 1.1 run, on one machine (`runs/antalya_bpp_release_1_1.rst`).

## Release

Release 1.1 is commit `3309c52`, tagged `v1.1`, which adds the records of the release 1.1 run to `856bd08`, at
which that run was made, and differs from it in no stage or check of either level. The run was one `make signoff` in a clean
clone with `build/` linked to a new, empty folder and the lock beside it, so every stage of both levels was built
in it, from synthesis. It started at 03:11 UTC on 2026-12-26 and took 4 hours 51 minutes. Its summary lines were:

    signoff: bpp_port to GDS and views passed
    signoff: antalya_bpp to GDS passed
    signoff: bpp_port sign-off run passed (SIGNOFF PASS)
    signoff: antalya_bpp sign-off run passed (SIGNOFF OPEN)
    signoff: hand-off views passed
    signoff: checks FAILED
    signoff: checks-selftest passed
    signoff: verify-shift passed
    signoff: verify-fourstate passed

The checks line fails on the missed `clk_core` insertion (703.5 ps) and the partition's utilization (61.69%),
and on no other figure. Every self-test caught its planted fault.

The figures of this README are those of that run. The design is not signed off at 1.1: the top's `lvs` keeps its
`tool:` item, and `clk_core` insertion, the partition's clock insertion and its utilization are missed, each listed
in `signoff/pending` with its cause.

Release 1.0 is commit `39940ff`, tagged `v1.0`, from a run at `1db7aef` whose build folder held the partition's
stages and the top's stages through fill from earlier runs of the same recipe, so it did not start from an empty
folder (`runs/antalya_bpp_release.rst`). Since 1.0 the partition's scan chains are ordered by clock gate, the ECO
stage places a register's own clock buffer beside its pin, the detour script counts block pins as net ends, and the
scan shift simulations run beside the top's whole run.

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
