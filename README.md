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

The design is not signed off. The partition `bpp_port` is routed, filled and streamed to GDS with
its per-corner views. Its whole sign-off run passes 25 checks and fails two: electrical (the
`scan_en` net is unbuffered in the routed database, 6,636 scan-enable pins over the slew limit) and
record (no recorded run yet). An ECO stage (`flow/bpp_port/eco.tcl`) buffers `scan_en` on the
routed database, and the partition's sign-off configuration names its outputs, but its first run had
not finished when these figures were taken, so no figure here comes from it. The top is placed and meets setup at SS at placement, but it is not
routed. Its clock tree misses the insertion limit, and its global route still overflows, now mostly
at the west end. The RTL is not frozen, because the top's routing may still call for a change. The
open items are in `signoff/pending`, the runs in `runs/runs.rst` with a record for each.

Figures come from these commits: the bench, mutants, coverage and the top's placement from `b8d1eb0`;
the partition's routed database and sign-off run from the partition RTL as
it has stood since `d407b58`, placed and routed by the first version of the stages committed in
`dded66c` (the committed stitch and tree stages add the `scan_en` buffering and were run through
global route only, `runs/bpp_port_route.rst`); the top's clock tree from `6c304b2`'s RTL with
estimated parasitics.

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
| scan shift through every chain | every chain shifts | 19 of 19 chains (partition routed, top before routing) | `runs/scan_shift.rst` |
| partition setup and hold, routed | met at SS and FF | setup +7.5 ps, hold +1.1 ps | sign-off `slack`, `build/signoff_port_full` |
| partition DRC, LVS, IR drop | clean, within 1% | pass | sign-off `drc`, `lvs`, `ir` |
| partition utilization | 58% | 58.00% placed, 65.6% routed (missed) | `runs/bpp_port_place.rst`, `runs/figures.rst` |
| partition clk_core insertion | 150 ps within 25 ps | 212.9 ps mean at SS (missed) | `runs/bpp_port_route.rst` |
| capture band per port | at most 80 ps | 34.6 ps at SS, 19.2 ps at FF, partition alone | `runs/figures.rst` |
| forwarded-clock insertion | at most 300 ps | 188.4 ps at SS, partition alone | `runs/figures.rst` |
| channels | at most 12 um | 10.15 um | `runs/figures.rst` |
| outline | strip about 8:1 | 1,012.824 x 136.89 um, 7.4:1 | `doc/specification.rst`, Outline |
| top setup at placement, SS | within 5% of each period | clk_core +0.4 ps, clk_cfg +66.7 ps, port clocks +2.2 ps or more | `runs/antalya_bpp_place.rst` |
| clk_core insertion and skew, both levels | 600 ps and 100 ps | 910.8 ps and 111.7 ps (missed; estimated parasitics) | `runs/antalya_bpp_route.rst` |
| clk_cfg insertion | at most 420 ps | 402.0 ps (estimated parasitics) | `runs/antalya_bpp_route.rst` |
| top global route | no overflow | 338,621 after one pass (missed) | `runs/antalya_bpp_place.rst` |
| SLVT share | at most 25% of instances | 0% | `runs/figures.rst` |
| static IR drop, top | at most 2% | not measured (no routed top) | none |
| flat timing across the hierarchy | met in every mode and corner | not measured on final netlists (no routed top) | none |

Not run yet: routing, fill and GDS of the top, the top's whole sign-off run, flat timing on final
netlists, the capture band measured at the top's pins on a routed top, and the scan shift
simulation on a final top netlist (it passes on the routed partition and on the top's stitched
tree database, `runs/scan_shift.rst`).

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

Outside CI, `make port-signoff` takes the partition from synthesis to GDS, views and its whole
sign-off run (about three hours, most of it in detailed routing), `make verify` runs the scan
shift simulation through every chain, and `make checks` the project's own figure scripts
(flat timing, capture band, clock insertion and skew, utilization, channels, SLVT share) once both
levels have a whole sign-off run.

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

`make` builds both levels through placement into `build/`; each stage is redone when the content of
its inputs changes.
