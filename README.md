# Antalya-BPP

Antalya-BPP is the eight-port burst preamble processor of a coherent PON line terminal, built in
ASAP7 for a 0.96 ns core clock. Each port delivers dual-polarization QPSK samples at 12.5 GBd on its
own forwarded clock. In every slot, each port that holds a captured window of 128 symbols correlates
it against 16 chromatic-dispersion hypotheses at 32 offsets, and the block reports the hypothesis and
offset with the largest summed correlation power, together with the 2x2 channel estimate, on a
256-bit AXI4-Stream. Templates, control and counters are reached over AXI4-Lite. The design has two
levels: eight hardened port partitions (`bpp_port`, `u_port0` to `u_port7`) under the top
(`antalya_bpp`), with eight 64x256 burst buffers and two 128x64 template memories.

![Routed bpp_port partition](runs/bpp_port_route.png)

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`,
the review table is `doc/design_review.rst`, and the integration notes are `doc/integration.rst`.

## Status

The design is not signed off. The RTL of both levels is frozen at commit `b8d1eb0` (specification,
RTL freeze), and the outline at the freeze is 1,062.936 x 136.89 um, 145,505 um2.

The partition `bpp_port` is routed, filled, repaired for hold by two ECO rounds on the routed database
and streamed to GDS, with per-corner views. Its whole sign-off run on the second round ends
**SIGNOFF PASS** (`build/signoff_port_full`, setup +5.2 ps, hold +5.1 ps, `runs/bpp_port_route.rst`).

The top `antalya_bpp` is routed (0 detailed-route violations), filled and streamed to GDS with the
partition's cells, and has had a whole sign-off run in both modes (`build/signoff_top_full`), which ends SIGNOFF FAIL:
22 checks pass, among them DRC, IR drop, routing, power, gate-level simulation, equivalence and levels;
`crossings` failed on the reset pins into the partitions and passes since with their crossing listed
(a run of that check alone), `lvs` fails on a wells count that the tool takes inside the partitions
(a `tool:` item), `macros` on the top being built with the partition's abstract from before its ECO,
and slack, clocks, electrical and sdc are open. Its timing misses
by about a nanosecond: sign-off reads setup -1,232.5 ps and hold -720.1 ps at SS in the functional mode,
clk_core reaches the band's registers at 1.28 ns on average, and 1,528 pins miss the slew limit. The
cause is the route around the west end: 520 nets, and several stages of the clock trunk, run two to six
times their pins' spread around partitions 0 and 1, where the global route left 724 overflow
(`runs/antalya_bpp_route.rst`, `runs/antalya_bpp_detours.png`). The open items are in
`signoff/pending`, the runs in `runs/runs.rst` with a record for each.

Figures come from these commits: the bench, mutants and coverage from `b8d1eb0`; the partition's
routed, ECO and sign-off figures from the stages of `9fd4a99` (`runs/bpp_port_route.rst`); the top's
placement and tree from `03b627c`'s scripts and its route, final stage, sign-off runs and the own
checks from `9fd4a99`'s stages with `aafb135`'s constraints and checks (the crossings run alone with
`474aa93`'s crossing list), all on `b8d1eb0`'s RTL
(`runs/antalya_bpp_place.rst`, `runs/antalya_bpp_route.rst`, `runs/figures.rst`). The top was built on
the partition's views of its routed database before the ECO and is signed off against those of the
second ECO round: the two abstracts have the same pins, and the ECO's obstructions start 0.072 um
further east.

Known weaknesses, each written down where it was found: the `tool:` item above, where the
partition's own wells check (0 untapped n-wells on the same GDS) stands in for the top's; seven
mutant survivors in the partition's draw and one in the top's (`runs/bpp_port_route.rst`,
`runs/bench.rst`), which still want tests that catch them; the self-tests of `make checks-selftest`
still fail each check on its planted fault, but with the routed top's real figures failing too, the
utilization, clock and flat-timing faults no longer stand apart from them; `hold.tcl`'s input-hold
margin acts as 0 ps and `final.tcl` reports timing without reading its parasitics back, both left for
the next rebuild; and the shift-mode budgets of the port pins, which sign-off reads 1.278 ns off
(cause not found, in `signoff/pending`).

![Routed antalya_bpp top](runs/antalya_bpp_final.png)

| target | specification | measured | run |
|---|---|---|---|
| partition size | 25,000 cells planned | 26,513 cells at synthesis, `LANES` = 16 | `runs/lanes.rst`, sign-off `size` |
| top size | 14,000 cells planned | 16,513 cells of its own logic | `runs/antalya_bpp_place.rst` |
| slot, scaled to 32 lanes | at most 4,160 cycles | 8,320 x 16 / 32 = 4,160 | bench `workload` |
| latency, scaled to 32 lanes | at most 8,400 cycles | 16,585 x 16 / 32 = 8,292.5 | bench `latency` |
| bench on the RTL | every run passes | 10 of 10 runs pass | `make bench` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (survivor in `runs/bench.rst`) | `make mutants-top` |
| coverage | 90% of lines and branches | top 99.2% and 98.7%, partition 97.7% and 95.4% | `runs/coverage.rst`, `make test` |
| four-state reset simulation | no unknown control output | none unknown | `make verify-fourstate` |
| scan shift through every chain | every chain shifts | 19 of 19 chains on both levels' final netlists | `runs/scan_shift.rst`, `make verify-shift` |
| partition setup and hold, routed | met at SS and FF | setup +5.2 ps, hold +5.1 ps (SIGNOFF PASS) | sign-off `slack`, `build/signoff_port_full`, `runs/bpp_port_route.rst` |
| partition DRC, LVS, IR drop, electrical | clean, within 1% | pass (DRC on the 36 of 84 windows that the run drew) | sign-off `drc`, `lvs`, `ir`, `electrical` |
| partition utilization | 58% | 58.00% placed, 66.5% routed (missed) | `make checks` (`checks/utilization.tcl`), `runs/bpp_port_route.rst` |
| partition clk_core insertion | 150 ps within 25 ps | 214.1 ps mean at SS (missed) | `runs/bpp_port_route.rst` |
| capture band per port | at most 80 ps | 35.7 ps at SS and 19.1 ps at FF at the top's pins (worst port), 34.8 ps partition alone | `make checks` on the routed top, `runs/figures.rst` |
| forwarded-clock insertion | at most 300 ps | 194.8 ps at SS at the top's pins, 189.2 ps partition alone | `make checks`, `runs/figures.rst` |
| channels | at most 12 um | 10.152 um | `doc/specification.rst`, Outline |
| outline | strip about 8:1 | 1,062.936 x 136.89 um, 7.8:1 | `doc/specification.rst`, Outline |
| top setup at placement, SS | within 5% of each period | clk_core +2.9 ps, clk_cfg +193.3 ps, clk_port7 -2.1 ps | `runs/antalya_bpp_place.rst` |
| top setup and hold, routed | met | func: setup -1,232.5 ps, hold -720.1 ps at SS; shift: setup met, hold -479.6 ps at SS (missed) | sign-off `slack`, `build/signoff_top_full`, `runs/antalya_bpp_route.rst` |
| clk_core insertion and skew, both levels | 600 ps and 100 ps | 1,782.3 ps and 602.4 ps at SS, flat (missed) | `make checks` (`checks/core_clock.tcl`), `runs/figures.rst` |
| clk_cfg insertion | at most 420 ps | 379.1 ps at SS, flat | `make checks`, `runs/figures.rst` |
| top global route | no overflow | 724 after 30 congestion iterations (missed); 520 nets detoured in the detailed route | `runs/antalya_bpp_route.rst`, `runs/runs.rst` |
| SLVT share | at most 25% of instances | 0% at both levels | `make checks` (`checks/slvt_share.tcl`) |
| static IR drop, top | at most 2% | 1.31% on VDD, 1.61% on VSS | sign-off `ir`, `build/signoff_top_full` |
| flat timing across the hierarchy | met in every mode and corner | func setup -1,232.5 / -720.9 ps and hold -720.1 / -638.7 ps at SS / FF; shift setup +237.3 / +605.9 ps, hold -1,239.0 / -1,018.5 ps (missed) | `make checks` (`checks/flat_timing.tcl`), `runs/figures.rst` |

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
channels, SLVT share) once both levels have a whole sign-off run.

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
level carry the same parasitics. A copy stops the build when its source is missing.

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
