Choice of LANES from the first synthesis
========================================

``bpp_pkg::LANES`` is set from the partition's cell count at synthesis, the one of 16 and 32
that brings ``bpp_port`` nearest its planned 25,000 cells. Both values were synthesized from
the same RTL with the flow's own settings (``make port-synth``: ORFS synthesis, CORNER WC,
hierarchical, ADDER_MAP_FILE empty, SYNTH_ARGS -noabc, ASAP7_USE_VT "LVT RVT", DFFHQx4 in
DONT_USE_CELLS), each from a copy of the tree with only ``LANES`` changed.

=====  ============  ============  ============  ============
LANES  cells         area (um2)    lanes+peak    FIFO+fetch
=====  ============  ============  ============  ============
16     26,530        3,930         about 14,000  10,128
32     39,886        5,672         about 26,000  10,306
=====  ============  ============  ============  ============

Report lines (``synth_stat.txt``, design hierarchy)::

    LANES=16    26530 3.93E+03 bpp_port
                 3535  513.872 bpp_peak$bpp_port.u_peak
    LANES=32    39886 5.67E+03 bpp_port
                 5385  852.682 bpp_peak$bpp_port.u_peak

A lane is 656 cells, of which 62 are flip-flops. The FIFO (2,056 storage flops behind eight
clock gates), the six-row cache and the capture registers do not scale with ``LANES``, so 32
lanes come in 60% over the plan and 16 lanes 6% over it. ``LANES`` is 16. The slot is then
8,320 core cycles and the latency bound 16,800 cycles, both scaled to 32 lanes by the
specification's goals.

An earlier synthesis of the first RTL at 32 lanes gave 40,192 cells with the platform's adder
map and 49,670 with the settings above (``bpp_port_synth_cells.txt``); the RTL was then made
smaller without a change of function (one-hot selects, one partial-product sum per lane).
The top's own logic synthesizes to 8,083 cells (``antalya_bpp_synth_cells.txt``) against a
planned 14,000; the plan's sizes are corrected in the specification.
