include = "signoff/antalya_bpp.limits.toml"
design = "design.json"
patience = 4

# the final database's folder; a run on an earlier stage's copy names its folder with -D final=...
[vars]
final = "build/top/final"

[files]
synth = "build/top/synth/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# scan pins, which the specification gives no budget
[[timing.port]]
name = ["scan_in", "scan_out", "port*_scan_in", "port*_scan_out"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

# every pin in shift, where the tester takes the first 40% of the 10 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["flow/antalya_bpp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/antalya_bpp/shift.sdc"]

# the memories by the kit's views less their own power, which flow/antalya_bpp/top.mk writes, so that
# [power] macro_mw is each memory's whole power
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
lib = { typical = "build/memories/fakeram7_64x256.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
lib = { typical = "build/memories/fakeram7_128x64.lib" }

# the partition, by the views in build/top/views, which flow/antalya_bpp/top.mk writes from the placed
# partition or copies from the routed one
# the routed partition as its own whole run signs it off
[[macro]]
name = "bpp_port"
lef = "build/port/eco_views/bpp_port.lef"
lib = { slow = "build/port/eco_views/bpp_port_slow.lib", typical = "build/port/eco_views/bpp_port_typical.lib", fast = "build/port/eco_views/bpp_port_fast.lib" }
gds = "build/port/eco/6_eco.gds"
report = "build/signoff_port_full/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out", "port*_scan_in", "port*_scan_out"]
stage = "layout"
reason = "the top's chain is stitched through its scan flops and one lockup latch after placement, where the RTL ties scan_out low; the partitions' chains pass from their pins to the partitions"

# resets
# each port's reset pin joins rst_n, by an AND gate, into the partition's port_rst_n, where the
# partition's own synchronizers take it; the partition's whole run judges those
[[crossing]]
scheme = "other"
from = ["rst_n", "port*_rst_n"]
to = ["u_port*.port_rst_n"]
modes = ["func"]
reason = "port*_rst_n, gated with rst_n, enters each partition at port_rst_n, whose reset synchronizers inside the partition are judged by the partition's own whole run"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pins; rst_n and rst_cfg_n enter the core and cfg synchronizers in the top"

[[allow]]
what = "latch"
names = ["u_scan_lockup_cfg"]
reason = "lockup latch of the top's scan chain, where it passes from the cfg registers, clocked about 300 ps ahead in shift, to the core registers"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[158]", "m_axis_tdata[159]", "m_axis_tdata[165]", "m_axis_tdata[166]",
    "m_axis_tdata[167]", "m_axis_tdata[172]", "m_axis_tdata[173]", "m_axis_tdata[174]", "m_axis_tdata[175]",
    "m_axis_tdata[179]", "m_axis_tdata[180]", "m_axis_tdata[181]", "m_axis_tdata[182]", "m_axis_tdata[183]",
    "m_axis_tdata[200]", "m_axis_tdata[201]", "m_axis_tdata[202]", "m_axis_tdata[203]", "m_axis_tdata[204]",
    "m_axis_tdata[205]", "m_axis_tdata[206]", "m_axis_tdata[207]", "m_axis_tdata[208]", "m_axis_tdata[209]",
    "m_axis_tdata[210]", "m_axis_tdata[211]", "m_axis_tdata[212]", "m_axis_tdata[213]", "m_axis_tdata[214]",
    "m_axis_tdata[215]", "m_axis_tdata[216]", "m_axis_tdata[217]", "m_axis_tdata[218]", "m_axis_tdata[219]",
    "m_axis_tdata[220]", "m_axis_tdata[221]", "m_axis_tdata[222]", "m_axis_tdata[223]", "m_axis_tdata[224]",
    "m_axis_tdata[225]", "m_axis_tdata[226]", "m_axis_tdata[227]", "m_axis_tdata[228]", "m_axis_tdata[229]",
    "m_axis_tdata[230]", "m_axis_tdata[231]", "m_axis_tdata[232]", "m_axis_tdata[233]", "m_axis_tdata[234]",
    "m_axis_tdata[235]", "m_axis_tdata[236]", "m_axis_tdata[237]", "m_axis_tdata[238]", "m_axis_tdata[239]",
    "m_axis_tdata[240]", "m_axis_tdata[241]", "m_axis_tdata[242]", "m_axis_tdata[243]", "m_axis_tdata[244]",
    "m_axis_tdata[245]", "m_axis_tdata[246]", "m_axis_tdata[247]", "m_axis_tdata[248]", "m_axis_tdata[249]",
    "m_axis_tdata[250]", "m_axis_tdata[251]", "m_axis_tdata[252]", "m_axis_tdata[253]", "m_axis_tdata[254]",
    "m_axis_tdata[255]"]
reason = "zero bits of the stream beat as the interface defines it: the zero extension of M, the offset, the hypothesis and the port number, and bits 255 to 200"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "byte offset within a 32-bit register, which the register map does not decode"

# written by flow/antalya_bpp/power_sources.tcl from the top's M7 straps
[power]
sources.VDD = [
    ["M7", 2.672, 10.0], ["M7", 2.672, 30.0], ["M7", 2.672, 50.0], ["M7", 2.672, 70.0], ["M7", 2.672, 90.0], ["M7", 2.672, 110.0],
    ["M7", 2.672, 130.0], ["M7", 24.272, 10.0], ["M7", 24.272, 30.0], ["M7", 24.272, 50.0], ["M7", 24.272, 70.0], ["M7", 24.272, 90.0],
    ["M7", 24.272, 110.0], ["M7", 24.272, 130.0], ["M7", 45.872, 10.0], ["M7", 45.872, 30.0], ["M7", 45.872, 50.0], ["M7", 45.872, 70.0],
    ["M7", 45.872, 90.0], ["M7", 45.872, 110.0], ["M7", 45.872, 130.0], ["M7", 67.472, 10.0], ["M7", 67.472, 30.0], ["M7", 67.472, 50.0],
    ["M7", 67.472, 70.0], ["M7", 67.472, 90.0], ["M7", 67.472, 110.0], ["M7", 67.472, 130.0], ["M7", 89.072, 10.0], ["M7", 89.072, 30.0],
    ["M7", 89.072, 50.0], ["M7", 89.072, 70.0], ["M7", 89.072, 90.0], ["M7", 89.072, 110.0], ["M7", 89.072, 130.0], ["M7", 110.672, 10.0],
    ["M7", 110.672, 30.0], ["M7", 110.672, 50.0], ["M7", 110.672, 70.0], ["M7", 110.672, 90.0], ["M7", 110.672, 110.0], ["M7", 110.672, 130.0],
    ["M7", 132.272, 10.0], ["M7", 132.272, 30.0], ["M7", 132.272, 50.0], ["M7", 132.272, 70.0], ["M7", 132.272, 90.0], ["M7", 132.272, 110.0],
    ["M7", 132.272, 130.0], ["M7", 153.872, 10.0], ["M7", 153.872, 30.0], ["M7", 153.872, 50.0], ["M7", 153.872, 70.0], ["M7", 153.872, 90.0],
    ["M7", 153.872, 110.0], ["M7", 153.872, 130.0], ["M7", 175.472, 10.0], ["M7", 175.472, 30.0], ["M7", 175.472, 50.0], ["M7", 175.472, 70.0],
    ["M7", 175.472, 90.0], ["M7", 175.472, 110.0], ["M7", 175.472, 130.0], ["M7", 197.072, 10.0], ["M7", 197.072, 30.0], ["M7", 197.072, 50.0],
    ["M7", 197.072, 70.0], ["M7", 197.072, 90.0], ["M7", 197.072, 110.0], ["M7", 197.072, 130.0], ["M7", 218.672, 10.0], ["M7", 218.672, 30.0],
    ["M7", 218.672, 50.0], ["M7", 218.672, 70.0], ["M7", 218.672, 90.0], ["M7", 218.672, 110.0], ["M7", 218.672, 130.0], ["M7", 240.272, 10.0],
    ["M7", 240.272, 30.0], ["M7", 240.272, 50.0], ["M7", 240.272, 70.0], ["M7", 240.272, 90.0], ["M7", 240.272, 110.0], ["M7", 240.272, 130.0],
    ["M7", 261.872, 10.0], ["M7", 261.872, 30.0], ["M7", 261.872, 50.0], ["M7", 261.872, 70.0], ["M7", 261.872, 90.0], ["M7", 261.872, 110.0],
    ["M7", 261.872, 130.0], ["M7", 283.472, 10.0], ["M7", 283.472, 30.0], ["M7", 283.472, 50.0], ["M7", 283.472, 70.0], ["M7", 283.472, 90.0],
    ["M7", 283.472, 110.0], ["M7", 283.472, 130.0], ["M7", 305.072, 10.0], ["M7", 305.072, 30.0], ["M7", 305.072, 50.0], ["M7", 305.072, 70.0],
    ["M7", 305.072, 90.0], ["M7", 305.072, 110.0], ["M7", 305.072, 130.0], ["M7", 326.672, 10.0], ["M7", 326.672, 30.0], ["M7", 326.672, 50.0],
    ["M7", 326.672, 70.0], ["M7", 326.672, 90.0], ["M7", 326.672, 110.0], ["M7", 326.672, 130.0], ["M7", 348.272, 10.0], ["M7", 348.272, 30.0],
    ["M7", 348.272, 50.0], ["M7", 348.272, 70.0], ["M7", 348.272, 90.0], ["M7", 348.272, 110.0], ["M7", 348.272, 130.0], ["M7", 369.872, 10.0],
    ["M7", 369.872, 30.0], ["M7", 369.872, 50.0], ["M7", 369.872, 70.0], ["M7", 369.872, 90.0], ["M7", 369.872, 110.0], ["M7", 369.872, 130.0],
    ["M7", 391.472, 10.0], ["M7", 391.472, 30.0], ["M7", 391.472, 50.0], ["M7", 391.472, 70.0], ["M7", 391.472, 90.0], ["M7", 391.472, 110.0],
    ["M7", 391.472, 130.0], ["M7", 413.072, 10.0], ["M7", 413.072, 30.0], ["M7", 413.072, 50.0], ["M7", 413.072, 70.0], ["M7", 413.072, 90.0],
    ["M7", 413.072, 110.0], ["M7", 413.072, 130.0], ["M7", 434.672, 10.0], ["M7", 434.672, 30.0], ["M7", 434.672, 50.0], ["M7", 434.672, 70.0],
    ["M7", 434.672, 90.0], ["M7", 434.672, 110.0], ["M7", 434.672, 130.0], ["M7", 456.272, 10.0], ["M7", 456.272, 30.0], ["M7", 456.272, 50.0],
    ["M7", 456.272, 70.0], ["M7", 456.272, 90.0], ["M7", 456.272, 110.0], ["M7", 456.272, 130.0], ["M7", 477.872, 10.0], ["M7", 477.872, 30.0],
    ["M7", 477.872, 50.0], ["M7", 477.872, 70.0], ["M7", 477.872, 90.0], ["M7", 477.872, 110.0], ["M7", 477.872, 130.0], ["M7", 499.472, 10.0],
    ["M7", 499.472, 30.0], ["M7", 499.472, 50.0], ["M7", 499.472, 70.0], ["M7", 499.472, 90.0], ["M7", 499.472, 110.0], ["M7", 499.472, 130.0],
    ["M7", 521.072, 10.0], ["M7", 521.072, 30.0], ["M7", 521.072, 50.0], ["M7", 521.072, 70.0], ["M7", 521.072, 90.0], ["M7", 521.072, 110.0],
    ["M7", 521.072, 130.0], ["M7", 542.672, 10.0], ["M7", 542.672, 30.0], ["M7", 542.672, 50.0], ["M7", 542.672, 70.0], ["M7", 542.672, 90.0],
    ["M7", 542.672, 110.0], ["M7", 542.672, 130.0], ["M7", 564.272, 10.0], ["M7", 564.272, 30.0], ["M7", 564.272, 50.0], ["M7", 564.272, 70.0],
    ["M7", 564.272, 90.0], ["M7", 564.272, 110.0], ["M7", 564.272, 130.0], ["M7", 585.872, 10.0], ["M7", 585.872, 30.0], ["M7", 585.872, 50.0],
    ["M7", 585.872, 70.0], ["M7", 585.872, 90.0], ["M7", 585.872, 110.0], ["M7", 585.872, 130.0], ["M7", 607.472, 10.0], ["M7", 607.472, 30.0],
    ["M7", 607.472, 50.0], ["M7", 607.472, 70.0], ["M7", 607.472, 90.0], ["M7", 607.472, 110.0], ["M7", 607.472, 130.0], ["M7", 629.072, 10.0],
    ["M7", 629.072, 30.0], ["M7", 629.072, 50.0], ["M7", 629.072, 70.0], ["M7", 629.072, 90.0], ["M7", 629.072, 110.0], ["M7", 629.072, 130.0],
    ["M7", 650.672, 10.0], ["M7", 650.672, 30.0], ["M7", 650.672, 50.0], ["M7", 650.672, 70.0], ["M7", 650.672, 90.0], ["M7", 650.672, 110.0],
    ["M7", 650.672, 130.0], ["M7", 672.272, 10.0], ["M7", 672.272, 30.0], ["M7", 672.272, 50.0], ["M7", 672.272, 70.0], ["M7", 672.272, 90.0],
    ["M7", 672.272, 110.0], ["M7", 672.272, 130.0], ["M7", 693.872, 10.0], ["M7", 693.872, 30.0], ["M7", 693.872, 50.0], ["M7", 693.872, 70.0],
    ["M7", 693.872, 90.0], ["M7", 693.872, 110.0], ["M7", 693.872, 130.0], ["M7", 715.472, 10.0], ["M7", 715.472, 30.0], ["M7", 715.472, 50.0],
    ["M7", 715.472, 70.0], ["M7", 715.472, 90.0], ["M7", 715.472, 110.0], ["M7", 715.472, 130.0], ["M7", 737.072, 10.0], ["M7", 737.072, 30.0],
    ["M7", 737.072, 50.0], ["M7", 737.072, 70.0], ["M7", 737.072, 90.0], ["M7", 737.072, 110.0], ["M7", 737.072, 130.0], ["M7", 758.672, 10.0],
    ["M7", 758.672, 30.0], ["M7", 758.672, 50.0], ["M7", 758.672, 70.0], ["M7", 758.672, 90.0], ["M7", 758.672, 110.0], ["M7", 758.672, 130.0],
    ["M7", 780.272, 10.0], ["M7", 780.272, 30.0], ["M7", 780.272, 50.0], ["M7", 780.272, 70.0], ["M7", 780.272, 90.0], ["M7", 780.272, 110.0],
    ["M7", 780.272, 130.0], ["M7", 801.872, 10.0], ["M7", 801.872, 30.0], ["M7", 801.872, 50.0], ["M7", 801.872, 70.0], ["M7", 801.872, 90.0],
    ["M7", 801.872, 110.0], ["M7", 801.872, 130.0], ["M7", 823.472, 10.0], ["M7", 823.472, 30.0], ["M7", 823.472, 50.0], ["M7", 823.472, 70.0],
    ["M7", 823.472, 90.0], ["M7", 823.472, 110.0], ["M7", 823.472, 130.0], ["M7", 845.072, 10.0], ["M7", 845.072, 30.0], ["M7", 845.072, 50.0],
    ["M7", 845.072, 70.0], ["M7", 845.072, 90.0], ["M7", 845.072, 110.0], ["M7", 845.072, 130.0], ["M7", 866.672, 10.0], ["M7", 866.672, 30.0],
    ["M7", 866.672, 50.0], ["M7", 866.672, 70.0], ["M7", 866.672, 90.0], ["M7", 866.672, 110.0], ["M7", 866.672, 130.0], ["M7", 888.272, 10.0],
    ["M7", 888.272, 30.0], ["M7", 888.272, 50.0], ["M7", 888.272, 70.0], ["M7", 888.272, 90.0], ["M7", 888.272, 110.0], ["M7", 888.272, 130.0],
    ["M7", 909.872, 10.0], ["M7", 909.872, 30.0], ["M7", 909.872, 50.0], ["M7", 909.872, 70.0], ["M7", 909.872, 90.0], ["M7", 909.872, 110.0],
    ["M7", 909.872, 130.0], ["M7", 931.472, 10.0], ["M7", 931.472, 30.0], ["M7", 931.472, 50.0], ["M7", 931.472, 70.0], ["M7", 931.472, 90.0],
    ["M7", 931.472, 110.0], ["M7", 931.472, 130.0], ["M7", 953.072, 10.0], ["M7", 953.072, 30.0], ["M7", 953.072, 50.0], ["M7", 953.072, 70.0],
    ["M7", 953.072, 90.0], ["M7", 953.072, 110.0], ["M7", 953.072, 130.0], ["M7", 974.672, 10.0], ["M7", 974.672, 30.0], ["M7", 974.672, 50.0],
    ["M7", 974.672, 70.0], ["M7", 974.672, 90.0], ["M7", 974.672, 110.0], ["M7", 974.672, 130.0], ["M7", 996.272, 10.0], ["M7", 996.272, 30.0],
    ["M7", 996.272, 50.0], ["M7", 996.272, 70.0], ["M7", 996.272, 90.0], ["M7", 996.272, 110.0], ["M7", 996.272, 130.0], ["M7", 1017.872, 10.0],
    ["M7", 1017.872, 30.0], ["M7", 1017.872, 50.0], ["M7", 1017.872, 70.0], ["M7", 1017.872, 90.0], ["M7", 1017.872, 110.0], ["M7", 1017.872, 130.0],
    ["M7", 1039.472, 10.0], ["M7", 1039.472, 30.0], ["M7", 1039.472, 50.0], ["M7", 1039.472, 70.0], ["M7", 1039.472, 90.0], ["M7", 1039.472, 110.0],
    ["M7", 1039.472, 130.0], ["M7", 1061.072, 10.0], ["M7", 1061.072, 30.0], ["M7", 1061.072, 50.0], ["M7", 1061.072, 70.0], ["M7", 1061.072, 90.0],
    ["M7", 1061.072, 110.0], ["M7", 1061.072, 130.0],
]
sources.VSS = [
    ["M7", 2.000, 20.0], ["M7", 2.000, 40.0], ["M7", 2.000, 60.0], ["M7", 2.000, 80.0], ["M7", 2.000, 100.0], ["M7", 2.000, 120.0],
    ["M7", 23.600, 20.0], ["M7", 23.600, 40.0], ["M7", 23.600, 60.0], ["M7", 23.600, 80.0], ["M7", 23.600, 100.0], ["M7", 23.600, 120.0],
    ["M7", 45.200, 20.0], ["M7", 45.200, 40.0], ["M7", 45.200, 60.0], ["M7", 45.200, 80.0], ["M7", 45.200, 100.0], ["M7", 45.200, 120.0],
    ["M7", 66.800, 20.0], ["M7", 66.800, 40.0], ["M7", 66.800, 60.0], ["M7", 66.800, 80.0], ["M7", 66.800, 100.0], ["M7", 66.800, 120.0],
    ["M7", 88.400, 20.0], ["M7", 88.400, 40.0], ["M7", 88.400, 60.0], ["M7", 88.400, 80.0], ["M7", 88.400, 100.0], ["M7", 88.400, 120.0],
    ["M7", 110.000, 20.0], ["M7", 110.000, 40.0], ["M7", 110.000, 60.0], ["M7", 110.000, 80.0], ["M7", 110.000, 100.0], ["M7", 110.000, 120.0],
    ["M7", 131.600, 20.0], ["M7", 131.600, 40.0], ["M7", 131.600, 60.0], ["M7", 131.600, 80.0], ["M7", 131.600, 100.0], ["M7", 131.600, 120.0],
    ["M7", 153.200, 20.0], ["M7", 153.200, 40.0], ["M7", 153.200, 60.0], ["M7", 153.200, 80.0], ["M7", 153.200, 100.0], ["M7", 153.200, 120.0],
    ["M7", 174.800, 20.0], ["M7", 174.800, 40.0], ["M7", 174.800, 60.0], ["M7", 174.800, 80.0], ["M7", 174.800, 100.0], ["M7", 174.800, 120.0],
    ["M7", 196.400, 20.0], ["M7", 196.400, 40.0], ["M7", 196.400, 60.0], ["M7", 196.400, 80.0], ["M7", 196.400, 100.0], ["M7", 196.400, 120.0],
    ["M7", 218.000, 20.0], ["M7", 218.000, 40.0], ["M7", 218.000, 60.0], ["M7", 218.000, 80.0], ["M7", 218.000, 100.0], ["M7", 218.000, 120.0],
    ["M7", 239.600, 20.0], ["M7", 239.600, 40.0], ["M7", 239.600, 60.0], ["M7", 239.600, 80.0], ["M7", 239.600, 100.0], ["M7", 239.600, 120.0],
    ["M7", 261.200, 20.0], ["M7", 261.200, 40.0], ["M7", 261.200, 60.0], ["M7", 261.200, 80.0], ["M7", 261.200, 100.0], ["M7", 261.200, 120.0],
    ["M7", 282.800, 20.0], ["M7", 282.800, 40.0], ["M7", 282.800, 60.0], ["M7", 282.800, 80.0], ["M7", 282.800, 100.0], ["M7", 282.800, 120.0],
    ["M7", 304.400, 20.0], ["M7", 304.400, 40.0], ["M7", 304.400, 60.0], ["M7", 304.400, 80.0], ["M7", 304.400, 100.0], ["M7", 304.400, 120.0],
    ["M7", 326.000, 20.0], ["M7", 326.000, 40.0], ["M7", 326.000, 60.0], ["M7", 326.000, 80.0], ["M7", 326.000, 100.0], ["M7", 326.000, 120.0],
    ["M7", 347.600, 20.0], ["M7", 347.600, 40.0], ["M7", 347.600, 60.0], ["M7", 347.600, 80.0], ["M7", 347.600, 100.0], ["M7", 347.600, 120.0],
    ["M7", 369.200, 20.0], ["M7", 369.200, 40.0], ["M7", 369.200, 60.0], ["M7", 369.200, 80.0], ["M7", 369.200, 100.0], ["M7", 369.200, 120.0],
    ["M7", 390.800, 20.0], ["M7", 390.800, 40.0], ["M7", 390.800, 60.0], ["M7", 390.800, 80.0], ["M7", 390.800, 100.0], ["M7", 390.800, 120.0],
    ["M7", 412.400, 20.0], ["M7", 412.400, 40.0], ["M7", 412.400, 60.0], ["M7", 412.400, 80.0], ["M7", 412.400, 100.0], ["M7", 412.400, 120.0],
    ["M7", 434.000, 20.0], ["M7", 434.000, 40.0], ["M7", 434.000, 60.0], ["M7", 434.000, 80.0], ["M7", 434.000, 100.0], ["M7", 434.000, 120.0],
    ["M7", 455.600, 20.0], ["M7", 455.600, 40.0], ["M7", 455.600, 60.0], ["M7", 455.600, 80.0], ["M7", 455.600, 100.0], ["M7", 455.600, 120.0],
    ["M7", 477.200, 20.0], ["M7", 477.200, 40.0], ["M7", 477.200, 60.0], ["M7", 477.200, 80.0], ["M7", 477.200, 100.0], ["M7", 477.200, 120.0],
    ["M7", 498.800, 20.0], ["M7", 498.800, 40.0], ["M7", 498.800, 60.0], ["M7", 498.800, 80.0], ["M7", 498.800, 100.0], ["M7", 498.800, 120.0],
    ["M7", 520.400, 20.0], ["M7", 520.400, 40.0], ["M7", 520.400, 60.0], ["M7", 520.400, 80.0], ["M7", 520.400, 100.0], ["M7", 520.400, 120.0],
    ["M7", 542.000, 20.0], ["M7", 542.000, 40.0], ["M7", 542.000, 60.0], ["M7", 542.000, 80.0], ["M7", 542.000, 100.0], ["M7", 542.000, 120.0],
    ["M7", 563.600, 20.0], ["M7", 563.600, 40.0], ["M7", 563.600, 60.0], ["M7", 563.600, 80.0], ["M7", 563.600, 100.0], ["M7", 563.600, 120.0],
    ["M7", 585.200, 20.0], ["M7", 585.200, 40.0], ["M7", 585.200, 60.0], ["M7", 585.200, 80.0], ["M7", 585.200, 100.0], ["M7", 585.200, 120.0],
    ["M7", 606.800, 20.0], ["M7", 606.800, 40.0], ["M7", 606.800, 60.0], ["M7", 606.800, 80.0], ["M7", 606.800, 100.0], ["M7", 606.800, 120.0],
    ["M7", 628.400, 20.0], ["M7", 628.400, 40.0], ["M7", 628.400, 60.0], ["M7", 628.400, 80.0], ["M7", 628.400, 100.0], ["M7", 628.400, 120.0],
    ["M7", 650.000, 20.0], ["M7", 650.000, 40.0], ["M7", 650.000, 60.0], ["M7", 650.000, 80.0], ["M7", 650.000, 100.0], ["M7", 650.000, 120.0],
    ["M7", 671.600, 20.0], ["M7", 671.600, 40.0], ["M7", 671.600, 60.0], ["M7", 671.600, 80.0], ["M7", 671.600, 100.0], ["M7", 671.600, 120.0],
    ["M7", 693.200, 20.0], ["M7", 693.200, 40.0], ["M7", 693.200, 60.0], ["M7", 693.200, 80.0], ["M7", 693.200, 100.0], ["M7", 693.200, 120.0],
    ["M7", 714.800, 20.0], ["M7", 714.800, 40.0], ["M7", 714.800, 60.0], ["M7", 714.800, 80.0], ["M7", 714.800, 100.0], ["M7", 714.800, 120.0],
    ["M7", 736.400, 20.0], ["M7", 736.400, 40.0], ["M7", 736.400, 60.0], ["M7", 736.400, 80.0], ["M7", 736.400, 100.0], ["M7", 736.400, 120.0],
    ["M7", 758.000, 20.0], ["M7", 758.000, 40.0], ["M7", 758.000, 60.0], ["M7", 758.000, 80.0], ["M7", 758.000, 100.0], ["M7", 758.000, 120.0],
    ["M7", 779.600, 20.0], ["M7", 779.600, 40.0], ["M7", 779.600, 60.0], ["M7", 779.600, 80.0], ["M7", 779.600, 100.0], ["M7", 779.600, 120.0],
    ["M7", 801.200, 20.0], ["M7", 801.200, 40.0], ["M7", 801.200, 60.0], ["M7", 801.200, 80.0], ["M7", 801.200, 100.0], ["M7", 801.200, 120.0],
    ["M7", 822.800, 20.0], ["M7", 822.800, 40.0], ["M7", 822.800, 60.0], ["M7", 822.800, 80.0], ["M7", 822.800, 100.0], ["M7", 822.800, 120.0],
    ["M7", 844.400, 20.0], ["M7", 844.400, 40.0], ["M7", 844.400, 60.0], ["M7", 844.400, 80.0], ["M7", 844.400, 100.0], ["M7", 844.400, 120.0],
    ["M7", 866.000, 20.0], ["M7", 866.000, 40.0], ["M7", 866.000, 60.0], ["M7", 866.000, 80.0], ["M7", 866.000, 100.0], ["M7", 866.000, 120.0],
    ["M7", 887.600, 20.0], ["M7", 887.600, 40.0], ["M7", 887.600, 60.0], ["M7", 887.600, 80.0], ["M7", 887.600, 100.0], ["M7", 887.600, 120.0],
    ["M7", 909.200, 20.0], ["M7", 909.200, 40.0], ["M7", 909.200, 60.0], ["M7", 909.200, 80.0], ["M7", 909.200, 100.0], ["M7", 909.200, 120.0],
    ["M7", 930.800, 20.0], ["M7", 930.800, 40.0], ["M7", 930.800, 60.0], ["M7", 930.800, 80.0], ["M7", 930.800, 100.0], ["M7", 930.800, 120.0],
    ["M7", 952.400, 20.0], ["M7", 952.400, 40.0], ["M7", 952.400, 60.0], ["M7", 952.400, 80.0], ["M7", 952.400, 100.0], ["M7", 952.400, 120.0],
    ["M7", 974.000, 20.0], ["M7", 974.000, 40.0], ["M7", 974.000, 60.0], ["M7", 974.000, 80.0], ["M7", 974.000, 100.0], ["M7", 974.000, 120.0],
    ["M7", 995.600, 20.0], ["M7", 995.600, 40.0], ["M7", 995.600, 60.0], ["M7", 995.600, 80.0], ["M7", 995.600, 100.0], ["M7", 995.600, 120.0],
    ["M7", 1017.200, 20.0], ["M7", 1017.200, 40.0], ["M7", 1017.200, 60.0], ["M7", 1017.200, 80.0], ["M7", 1017.200, 100.0], ["M7", 1017.200, 120.0],
    ["M7", 1038.800, 20.0], ["M7", 1038.800, 40.0], ["M7", 1038.800, 60.0], ["M7", 1038.800, 80.0], ["M7", 1038.800, 100.0], ["M7", 1038.800, 120.0],
    ["M7", 1060.400, 20.0], ["M7", 1060.400, 40.0], ["M7", 1060.400, 60.0], ["M7", 1060.400, 80.0], ["M7", 1060.400, 100.0], ["M7", 1060.400, 120.0],
]

# test_mode selects the reset pins only in shift mode, which the scan shift simulation covers on the netlists
[[coverage.exclude]]
module = "bpp_reset_sync"
text = ["assign reset_n = test_mode ? async_reset_n"]
reason = "the functional bench holds test_mode low; the bypass to the reset pin is used in shift mode only"

[[coverage.exclude]]
module = "bpp_clkrst"
text = ["assign cfg_reset_n = test_mode ? cfg_sync_n"]
reason = "the functional bench holds test_mode low; the bypass of the cfg chain's last two flops is used in shift mode only"
