PORT_RTL = \
	rtl/bpp_pkg.sv \
	rtl/bpp_port.sv \
	rtl/bpp_capture.sv \
	rtl/bpp_fifo.sv \
	rtl/bpp_window.sv \
	rtl/bpp_fetch.sv \
	rtl/bpp_lanes.sv \
	rtl/bpp_lane.sv \
	rtl/bpp_peak.sv \
	rtl/bpp_port_result.sv \
	rtl/bpp_sync.sv \
	rtl/bpp_reset_sync.sv \
	rtl/bpp_clock_gate.sv

# threshold voltages, the first one for flops and buffers; RVT stays in for the
# clock gate cell that the RTL instantiates and the drivers that the SDC names
PORT_VT = LVT RVT
