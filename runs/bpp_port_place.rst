bpp_port placement at LANES = 16
================================

Runs of ``make port-place`` (ORFS synthesis, then ``scan_swap.tcl``, ``floorplan.tcl``,
``pdn.tcl`` and ``place.tcl``), 6 threads. Timing at SS (RVT/LVT SS Liberty, 5% derates,
uncertainties of the specification) with parasitics estimated from placement and ideal
clocks. The picture is ``bpp_port_place.png``.

First run: core_rst used in logic
---------------------------------

The partition used ``core_rst`` straight from its port in the synchronous resets and in the
FIFO read-pointer logic. With 700 ps of its budget spent outside the partition, every failing
path started there::

    clk_core: worst setup slack -144.7 ps, total -23418.3 ps over 297 failing endpoints
    Startpoint: core_rst (input port clocked by clk_core)
    Endpoint: u_fifo/read_binary[2]$_SDFFE_PP0P_

Register-to-register paths had +29.7 ps. The RTL now registers ``core_rst`` at the boundary
(``core_reset`` in ``bpp_port``), as every other core-side input already was.

Second run: the FIFO read mux
-----------------------------

WNS -49.2 ps, TNS -955 ps over 37 endpoints, all from ``u_fifo/read_binary[*]`` to
``u_window/buf_wdata[*]``. The read pointer selects one of eight entries for all 257 bits, and
``repair_design`` had built a chain of five buffers (660 ps) on it before four logic levels.
``repair_timing -setup`` after ``repair_design`` in ``place.tcl`` sized that tree.

Third run: placed
-----------------

::

    Design area 4457 um^2 58% utilization.
    clk_core: worst setup slack 32.3 ps, total 0.0 ps over 0 failing endpoints
    clk_port: worst setup slack 248.5 ps, total 0.0 ps over 0 failing endpoints

=====  ==========  =========  ==========  ===========
run    clk_core    clk_core   clk_port    area (um2)
       WNS (ps)    TNS (ps)   WNS (ps)
=====  ==========  =========  ==========  ===========
1      -144.7      -23,418    +244.9      4,461
2      -49.2       -955       +248.5      4,457
3      +32.3       0          +248.5      4,457
=====  ==========  =========  ==========  ===========

The worst clk_core path is now the FIFO read pointer's loop through the 8:1 read mux, the
entry's start marker and the window capture's pop decision (12 cells, 875 ps). A global route
outside the flow (M2 to M5, adjustment 0.25) showed no overflow. Not examined at this stage:
hold, the clock tree, the capture band of 80 ps, IR drop, and the shift mode's timing. The scan
chains are not stitched; each scan flop's SI is joined to its D until then.
