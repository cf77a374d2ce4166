# Antalya-BPP

Antalya-BPP is the eight-port burst preamble processor of a coherent PON line terminal, built in
ASAP7 for a 0.96 ns core clock. Each port delivers dual-polarization QPSK samples at 12.5 GBd on its
own forwarded clock. In every slot, each port that holds a captured window of 128 symbols correlates
it against 16 chromatic-dispersion hypotheses at 32 offsets, and the block reports the hypothesis and
offset with the largest summed correlation power, together with the 2x2 channel estimate, on a
256-bit AXI4-Stream. Templates, control and counters are reached over AXI4-Lite. The design has two
levels: eight hardened port partitions (`bpp_port`, `u_port0` to `u_port7`) under the top
(`antalya_bpp`), with eight 64x256 burst buffers and two 128x64 template memories.

![Placed top level, placement density](runs/antalya_bpp_place.png)

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`,
the review table is `doc/design_review.rst`, and the integration notes are `doc/integration.rst`.

## Status

Both levels are synthesized at full size and placed on the designed floorplan. The partition meets
setup at placement. The top does not yet: its clk_core has -788.9 ps of slack at SS, on the result
hop from the far columns to the top's result entries, which crosses the whole strip in one cycle. The
other causes found at its first placement are fixed in the RTL (`runs/antalya_bpp_place.rst`).
Nothing is routed and no whole sign-off run has been made, so the design is not signed off. The
figures below come from runs on commit `d407b58`. The run records are in `runs/`, and the open items in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| partition size | 25,000 cells planned | 26,530 cells at synthesis, `LANES` = 16 | `runs/lanes.rst` |
| top size | 14,000 cells planned | 8,083 cells at first synthesis | `runs/antalya_bpp_synth_cells.txt` |
| slot, scaled to 32 lanes | at most 4,160 cycles | 8,320 x 16 / 32 = 4,160 | bench `workload` |
| latency, scaled to 32 lanes | at most 8,400 cycles | 16,579 x 16 / 32 = 8,289.5 | bench `latency` |
| bench on the RTL | every run passes | 10 of 10 runs pass | `make bench` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (3 survivors, `runs/bench.rst`) | `make mutants-top` |
| partition utilization | 58% | 58.00% placed | `runs/bpp_port_place.rst` |
| channels | at most 12 um | 10.152 um | `runs/antalya_bpp_place.rst` |
| outline | strip about 8:1 | 1012.8 x 136.9 um | `runs/antalya_bpp_place.rst` |
| partition setup at placement, SS | within 5% of each period | clk_core +32.3 ps, clk_port +248.5 ps | `runs/bpp_port_place.rst` |
| top setup at placement, SS | within 5% of each period | clk_core -788.9 ps, TNS -21.3 ns (missed), clk_cfg +173.7 ps, port clocks +20.4 ps or more | `runs/antalya_bpp_place.rst` |
| SLVT share | at most 25% of instances | 0% (the flow uses LVT and RVT only) | flow settings |
| capture band per port | at most 80 ps | not measured (no clock tree yet) | none |
| clk_core insertion and skew | 600 ps and 100 ps | not measured (no clock tree yet) | none |
| clk_cfg insertion | at most 420 ps | not measured (no clock tree yet) | none |
| static IR drop | 1% partition, 2% top | not measured | none |
| coverage | 90% of lines and branches | not measured | none |

Not run yet: clock trees, routing, GDS, hold at either corner, the shift mode's timing in the flow,
scan stitching and the scan shift simulation, gate-level simulation, equivalence, crossings,
coverage, flat timing and the own scripts for capture band, insertion, skew and SLVT. The bench's
ten runs take about 23 s together (`runs/bench.rst`).

## Tools

The project needs the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, GNU make, and Python 3 with numpy and pytest.

## Test

    make -j6 test

This runs the reference model's tests and checks that the committed cases are what the generator
writes, `signoff run --only lock,design,bench` on both levels, the mutants on the top's bench, the
partition's flow through placement with its checks (unmatched constraint, unconstrained endpoint,
illegal placement, open supply pin), `signoff run --early` on the placed partition, the floorplan
and scan check and its self-test, and the same for the placed top. `.ci/run` installs what it needs
and calls it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bpp_pkg` holds `LANES` |
| `tb/` | the top-level testbench and the models of the two memory macros |
| `model/` | the bit-exact reference model, its tests and the case generator |
| `tests/cases/` | cases written by `model/gen_cases.py` |
| `flow/` | constraints by level and mode, ORFS settings and the own Tcl stages |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | run table, run records, cell counts and layout pictures |

`make` builds both levels through placement into `build/`; each stage is redone when the content of
its inputs changes.
