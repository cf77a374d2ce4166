include = "signoff/antalya_bpp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/synth/1_2_yosys.v"
odb = "build/top/final/6_final.odb"
gds = "build/top/final/6_final.gds"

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

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# the partition, by the views that flow/antalya_bpp/abstract.tcl writes from its placed database
[[macro]]
name = "bpp_port"
lef = "build/top/views/bpp_port.lef"
lib = { slow = "build/top/views/bpp_port_slow.lib", typical = "build/top/views/bpp_port_typical.lib", fast = "build/top/views/bpp_port_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out", "port*_scan_in", "port*_scan_out"]
stage = "layout"
reason = "the chains are stitched through the scan flops after placement; the RTL ties scan_out low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_cfg_n", "port*_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins; rst_n and rst_cfg_n enter the core and cfg synchronizers in the top, and each port reset, gated with rst_n, enters its partition's own synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_cfg_n", "port*_rst_n"]
modes = ["shift"]
reason = "test mode takes the reset pins past their synchronizers, so that the tester drives the resets directly"

[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "the top's chain is not stitched yet, so scan_out is still tied low as in the RTL"

# written by flow/antalya_bpp/power_sources.tcl from the top's M7 straps
[power]
sources.VDD = [
    ["M7", 2.672, 20.0], ["M7", 2.672, 60.0], ["M7", 2.672, 100.0], ["M7", 13.472, 20.0], ["M7", 13.472, 60.0], ["M7", 13.472, 100.0],
    ["M7", 24.272, 20.0], ["M7", 24.272, 60.0], ["M7", 24.272, 100.0], ["M7", 35.072, 20.0], ["M7", 35.072, 60.0], ["M7", 35.072, 100.0],
    ["M7", 45.872, 20.0], ["M7", 45.872, 60.0], ["M7", 45.872, 100.0], ["M7", 56.672, 20.0], ["M7", 56.672, 60.0], ["M7", 56.672, 100.0],
    ["M7", 67.472, 20.0], ["M7", 67.472, 60.0], ["M7", 67.472, 100.0], ["M7", 78.272, 20.0], ["M7", 78.272, 60.0], ["M7", 78.272, 100.0],
    ["M7", 89.072, 20.0], ["M7", 89.072, 60.0], ["M7", 89.072, 100.0], ["M7", 99.872, 20.0], ["M7", 99.872, 60.0], ["M7", 99.872, 100.0],
    ["M7", 110.672, 20.0], ["M7", 110.672, 60.0], ["M7", 110.672, 100.0], ["M7", 121.472, 20.0], ["M7", 121.472, 60.0], ["M7", 121.472, 100.0],
    ["M7", 132.272, 20.0], ["M7", 132.272, 60.0], ["M7", 132.272, 100.0], ["M7", 143.072, 20.0], ["M7", 143.072, 60.0], ["M7", 143.072, 100.0],
    ["M7", 153.872, 20.0], ["M7", 153.872, 60.0], ["M7", 153.872, 100.0], ["M7", 164.672, 20.0], ["M7", 164.672, 60.0], ["M7", 164.672, 100.0],
    ["M7", 175.472, 20.0], ["M7", 175.472, 60.0], ["M7", 175.472, 100.0], ["M7", 186.272, 20.0], ["M7", 186.272, 60.0], ["M7", 186.272, 100.0],
    ["M7", 197.072, 20.0], ["M7", 197.072, 60.0], ["M7", 197.072, 100.0], ["M7", 207.872, 20.0], ["M7", 207.872, 60.0], ["M7", 207.872, 100.0],
    ["M7", 218.672, 20.0], ["M7", 218.672, 60.0], ["M7", 218.672, 100.0], ["M7", 229.472, 20.0], ["M7", 229.472, 60.0], ["M7", 229.472, 100.0],
    ["M7", 240.272, 20.0], ["M7", 240.272, 60.0], ["M7", 240.272, 100.0], ["M7", 251.072, 20.0], ["M7", 251.072, 60.0], ["M7", 251.072, 100.0],
    ["M7", 261.872, 20.0], ["M7", 261.872, 60.0], ["M7", 261.872, 100.0], ["M7", 272.672, 20.0], ["M7", 272.672, 60.0], ["M7", 272.672, 100.0],
    ["M7", 283.472, 20.0], ["M7", 283.472, 60.0], ["M7", 283.472, 100.0], ["M7", 294.272, 20.0], ["M7", 294.272, 60.0], ["M7", 294.272, 100.0],
    ["M7", 305.072, 20.0], ["M7", 305.072, 60.0], ["M7", 305.072, 100.0], ["M7", 315.872, 20.0], ["M7", 315.872, 60.0], ["M7", 315.872, 100.0],
    ["M7", 326.672, 20.0], ["M7", 326.672, 60.0], ["M7", 326.672, 100.0], ["M7", 337.472, 20.0], ["M7", 337.472, 60.0], ["M7", 337.472, 100.0],
    ["M7", 348.272, 20.0], ["M7", 348.272, 60.0], ["M7", 348.272, 100.0], ["M7", 359.072, 20.0], ["M7", 359.072, 60.0], ["M7", 359.072, 100.0],
    ["M7", 369.872, 20.0], ["M7", 369.872, 60.0], ["M7", 369.872, 100.0], ["M7", 380.672, 20.0], ["M7", 380.672, 60.0], ["M7", 380.672, 100.0],
    ["M7", 391.472, 20.0], ["M7", 391.472, 60.0], ["M7", 391.472, 100.0], ["M7", 402.272, 20.0], ["M7", 402.272, 60.0], ["M7", 402.272, 100.0],
    ["M7", 413.072, 20.0], ["M7", 413.072, 60.0], ["M7", 413.072, 100.0], ["M7", 423.872, 20.0], ["M7", 423.872, 60.0], ["M7", 423.872, 100.0],
    ["M7", 434.672, 20.0], ["M7", 434.672, 60.0], ["M7", 434.672, 100.0], ["M7", 445.472, 20.0], ["M7", 445.472, 60.0], ["M7", 445.472, 100.0],
    ["M7", 456.272, 20.0], ["M7", 456.272, 60.0], ["M7", 456.272, 100.0], ["M7", 467.072, 20.0], ["M7", 467.072, 60.0], ["M7", 467.072, 100.0],
    ["M7", 477.872, 20.0], ["M7", 477.872, 60.0], ["M7", 477.872, 100.0], ["M7", 488.672, 20.0], ["M7", 488.672, 60.0], ["M7", 488.672, 100.0],
    ["M7", 499.472, 20.0], ["M7", 499.472, 60.0], ["M7", 499.472, 100.0], ["M7", 510.272, 20.0], ["M7", 510.272, 60.0], ["M7", 510.272, 100.0],
    ["M7", 521.072, 20.0], ["M7", 521.072, 60.0], ["M7", 521.072, 100.0], ["M7", 531.872, 20.0], ["M7", 531.872, 60.0], ["M7", 531.872, 100.0],
    ["M7", 542.672, 20.0], ["M7", 542.672, 60.0], ["M7", 542.672, 100.0], ["M7", 553.472, 20.0], ["M7", 553.472, 60.0], ["M7", 553.472, 100.0],
    ["M7", 564.272, 20.0], ["M7", 564.272, 60.0], ["M7", 564.272, 100.0], ["M7", 575.072, 20.0], ["M7", 575.072, 60.0], ["M7", 575.072, 100.0],
    ["M7", 585.872, 20.0], ["M7", 585.872, 60.0], ["M7", 585.872, 100.0], ["M7", 596.672, 20.0], ["M7", 596.672, 60.0], ["M7", 596.672, 100.0],
    ["M7", 607.472, 20.0], ["M7", 607.472, 60.0], ["M7", 607.472, 100.0], ["M7", 618.272, 20.0], ["M7", 618.272, 60.0], ["M7", 618.272, 100.0],
    ["M7", 629.072, 20.0], ["M7", 629.072, 60.0], ["M7", 629.072, 100.0], ["M7", 639.872, 20.0], ["M7", 639.872, 60.0], ["M7", 639.872, 100.0],
    ["M7", 650.672, 20.0], ["M7", 650.672, 60.0], ["M7", 650.672, 100.0], ["M7", 661.472, 20.0], ["M7", 661.472, 60.0], ["M7", 661.472, 100.0],
    ["M7", 672.272, 20.0], ["M7", 672.272, 60.0], ["M7", 672.272, 100.0], ["M7", 683.072, 20.0], ["M7", 683.072, 60.0], ["M7", 683.072, 100.0],
    ["M7", 693.872, 20.0], ["M7", 693.872, 60.0], ["M7", 693.872, 100.0], ["M7", 704.672, 20.0], ["M7", 704.672, 60.0], ["M7", 704.672, 100.0],
    ["M7", 715.472, 20.0], ["M7", 715.472, 60.0], ["M7", 715.472, 100.0], ["M7", 726.272, 20.0], ["M7", 726.272, 60.0], ["M7", 726.272, 100.0],
    ["M7", 737.072, 20.0], ["M7", 737.072, 60.0], ["M7", 737.072, 100.0], ["M7", 747.872, 20.0], ["M7", 747.872, 60.0], ["M7", 747.872, 100.0],
    ["M7", 758.672, 20.0], ["M7", 758.672, 60.0], ["M7", 758.672, 100.0], ["M7", 769.472, 20.0], ["M7", 769.472, 60.0], ["M7", 769.472, 100.0],
    ["M7", 780.272, 20.0], ["M7", 780.272, 60.0], ["M7", 780.272, 100.0], ["M7", 791.072, 20.0], ["M7", 791.072, 60.0], ["M7", 791.072, 100.0],
    ["M7", 801.872, 20.0], ["M7", 801.872, 60.0], ["M7", 801.872, 100.0], ["M7", 812.672, 20.0], ["M7", 812.672, 60.0], ["M7", 812.672, 100.0],
    ["M7", 823.472, 20.0], ["M7", 823.472, 60.0], ["M7", 823.472, 100.0], ["M7", 834.272, 20.0], ["M7", 834.272, 60.0], ["M7", 834.272, 100.0],
    ["M7", 845.072, 20.0], ["M7", 845.072, 60.0], ["M7", 845.072, 100.0], ["M7", 855.872, 20.0], ["M7", 855.872, 60.0], ["M7", 855.872, 100.0],
    ["M7", 866.672, 20.0], ["M7", 866.672, 60.0], ["M7", 866.672, 100.0], ["M7", 877.472, 20.0], ["M7", 877.472, 60.0], ["M7", 877.472, 100.0],
    ["M7", 888.272, 20.0], ["M7", 888.272, 60.0], ["M7", 888.272, 100.0], ["M7", 899.072, 20.0], ["M7", 899.072, 60.0], ["M7", 899.072, 100.0],
    ["M7", 909.872, 20.0], ["M7", 909.872, 60.0], ["M7", 909.872, 100.0], ["M7", 920.672, 20.0], ["M7", 920.672, 60.0], ["M7", 920.672, 100.0],
    ["M7", 931.472, 20.0], ["M7", 931.472, 60.0], ["M7", 931.472, 100.0], ["M7", 942.272, 20.0], ["M7", 942.272, 60.0], ["M7", 942.272, 100.0],
    ["M7", 953.072, 20.0], ["M7", 953.072, 60.0], ["M7", 953.072, 100.0], ["M7", 963.872, 20.0], ["M7", 963.872, 60.0], ["M7", 963.872, 100.0],
    ["M7", 974.672, 20.0], ["M7", 974.672, 60.0], ["M7", 974.672, 100.0], ["M7", 985.472, 20.0], ["M7", 985.472, 60.0], ["M7", 985.472, 100.0],
    ["M7", 996.272, 20.0], ["M7", 996.272, 60.0], ["M7", 996.272, 100.0], ["M7", 1007.072, 20.0], ["M7", 1007.072, 60.0], ["M7", 1007.072, 100.0],
]
sources.VSS = [
    ["M7", 2.000, 40.0], ["M7", 2.000, 80.0], ["M7", 2.000, 120.0], ["M7", 12.800, 40.0], ["M7", 12.800, 80.0], ["M7", 12.800, 120.0],
    ["M7", 23.600, 40.0], ["M7", 23.600, 80.0], ["M7", 23.600, 120.0], ["M7", 34.400, 40.0], ["M7", 34.400, 80.0], ["M7", 34.400, 120.0],
    ["M7", 45.200, 40.0], ["M7", 45.200, 80.0], ["M7", 45.200, 120.0], ["M7", 56.000, 40.0], ["M7", 56.000, 80.0], ["M7", 56.000, 120.0],
    ["M7", 66.800, 40.0], ["M7", 66.800, 80.0], ["M7", 66.800, 120.0], ["M7", 77.600, 40.0], ["M7", 77.600, 80.0], ["M7", 77.600, 120.0],
    ["M7", 88.400, 40.0], ["M7", 88.400, 80.0], ["M7", 88.400, 120.0], ["M7", 99.200, 40.0], ["M7", 99.200, 80.0], ["M7", 99.200, 120.0],
    ["M7", 110.000, 40.0], ["M7", 110.000, 80.0], ["M7", 110.000, 120.0], ["M7", 120.800, 40.0], ["M7", 120.800, 80.0], ["M7", 120.800, 120.0],
    ["M7", 131.600, 40.0], ["M7", 131.600, 80.0], ["M7", 131.600, 120.0], ["M7", 142.400, 40.0], ["M7", 142.400, 80.0], ["M7", 142.400, 120.0],
    ["M7", 153.200, 40.0], ["M7", 153.200, 80.0], ["M7", 153.200, 120.0], ["M7", 164.000, 40.0], ["M7", 164.000, 80.0], ["M7", 164.000, 120.0],
    ["M7", 174.800, 40.0], ["M7", 174.800, 80.0], ["M7", 174.800, 120.0], ["M7", 185.600, 40.0], ["M7", 185.600, 80.0], ["M7", 185.600, 120.0],
    ["M7", 196.400, 40.0], ["M7", 196.400, 80.0], ["M7", 196.400, 120.0], ["M7", 207.200, 40.0], ["M7", 207.200, 80.0], ["M7", 207.200, 120.0],
    ["M7", 218.000, 40.0], ["M7", 218.000, 80.0], ["M7", 218.000, 120.0], ["M7", 228.800, 40.0], ["M7", 228.800, 80.0], ["M7", 228.800, 120.0],
    ["M7", 239.600, 40.0], ["M7", 239.600, 80.0], ["M7", 239.600, 120.0], ["M7", 250.400, 40.0], ["M7", 250.400, 80.0], ["M7", 250.400, 120.0],
    ["M7", 261.200, 40.0], ["M7", 261.200, 80.0], ["M7", 261.200, 120.0], ["M7", 272.000, 40.0], ["M7", 272.000, 80.0], ["M7", 272.000, 120.0],
    ["M7", 282.800, 40.0], ["M7", 282.800, 80.0], ["M7", 282.800, 120.0], ["M7", 293.600, 40.0], ["M7", 293.600, 80.0], ["M7", 293.600, 120.0],
    ["M7", 304.400, 40.0], ["M7", 304.400, 80.0], ["M7", 304.400, 120.0], ["M7", 315.200, 40.0], ["M7", 315.200, 80.0], ["M7", 315.200, 120.0],
    ["M7", 326.000, 40.0], ["M7", 326.000, 80.0], ["M7", 326.000, 120.0], ["M7", 336.800, 40.0], ["M7", 336.800, 80.0], ["M7", 336.800, 120.0],
    ["M7", 347.600, 40.0], ["M7", 347.600, 80.0], ["M7", 347.600, 120.0], ["M7", 358.400, 40.0], ["M7", 358.400, 80.0], ["M7", 358.400, 120.0],
    ["M7", 369.200, 40.0], ["M7", 369.200, 80.0], ["M7", 369.200, 120.0], ["M7", 380.000, 40.0], ["M7", 380.000, 80.0], ["M7", 380.000, 120.0],
    ["M7", 390.800, 40.0], ["M7", 390.800, 80.0], ["M7", 390.800, 120.0], ["M7", 401.600, 40.0], ["M7", 401.600, 80.0], ["M7", 401.600, 120.0],
    ["M7", 412.400, 40.0], ["M7", 412.400, 80.0], ["M7", 412.400, 120.0], ["M7", 423.200, 40.0], ["M7", 423.200, 80.0], ["M7", 423.200, 120.0],
    ["M7", 434.000, 40.0], ["M7", 434.000, 80.0], ["M7", 434.000, 120.0], ["M7", 444.800, 40.0], ["M7", 444.800, 80.0], ["M7", 444.800, 120.0],
    ["M7", 455.600, 40.0], ["M7", 455.600, 80.0], ["M7", 455.600, 120.0], ["M7", 466.400, 40.0], ["M7", 466.400, 80.0], ["M7", 466.400, 120.0],
    ["M7", 477.200, 40.0], ["M7", 477.200, 80.0], ["M7", 477.200, 120.0], ["M7", 488.000, 40.0], ["M7", 488.000, 80.0], ["M7", 488.000, 120.0],
    ["M7", 498.800, 40.0], ["M7", 498.800, 80.0], ["M7", 498.800, 120.0], ["M7", 509.600, 40.0], ["M7", 509.600, 80.0], ["M7", 509.600, 120.0],
    ["M7", 520.400, 40.0], ["M7", 520.400, 80.0], ["M7", 520.400, 120.0], ["M7", 531.200, 40.0], ["M7", 531.200, 80.0], ["M7", 531.200, 120.0],
    ["M7", 542.000, 40.0], ["M7", 542.000, 80.0], ["M7", 542.000, 120.0], ["M7", 552.800, 40.0], ["M7", 552.800, 80.0], ["M7", 552.800, 120.0],
    ["M7", 563.600, 40.0], ["M7", 563.600, 80.0], ["M7", 563.600, 120.0], ["M7", 574.400, 40.0], ["M7", 574.400, 80.0], ["M7", 574.400, 120.0],
    ["M7", 585.200, 40.0], ["M7", 585.200, 80.0], ["M7", 585.200, 120.0], ["M7", 596.000, 40.0], ["M7", 596.000, 80.0], ["M7", 596.000, 120.0],
    ["M7", 606.800, 40.0], ["M7", 606.800, 80.0], ["M7", 606.800, 120.0], ["M7", 617.600, 40.0], ["M7", 617.600, 80.0], ["M7", 617.600, 120.0],
    ["M7", 628.400, 40.0], ["M7", 628.400, 80.0], ["M7", 628.400, 120.0], ["M7", 639.200, 40.0], ["M7", 639.200, 80.0], ["M7", 639.200, 120.0],
    ["M7", 650.000, 40.0], ["M7", 650.000, 80.0], ["M7", 650.000, 120.0], ["M7", 660.800, 40.0], ["M7", 660.800, 80.0], ["M7", 660.800, 120.0],
    ["M7", 671.600, 40.0], ["M7", 671.600, 80.0], ["M7", 671.600, 120.0], ["M7", 682.400, 40.0], ["M7", 682.400, 80.0], ["M7", 682.400, 120.0],
    ["M7", 693.200, 40.0], ["M7", 693.200, 80.0], ["M7", 693.200, 120.0], ["M7", 704.000, 40.0], ["M7", 704.000, 80.0], ["M7", 704.000, 120.0],
    ["M7", 714.800, 40.0], ["M7", 714.800, 80.0], ["M7", 714.800, 120.0], ["M7", 725.600, 40.0], ["M7", 725.600, 80.0], ["M7", 725.600, 120.0],
    ["M7", 736.400, 40.0], ["M7", 736.400, 80.0], ["M7", 736.400, 120.0], ["M7", 747.200, 40.0], ["M7", 747.200, 80.0], ["M7", 747.200, 120.0],
    ["M7", 758.000, 40.0], ["M7", 758.000, 80.0], ["M7", 758.000, 120.0], ["M7", 768.800, 40.0], ["M7", 768.800, 80.0], ["M7", 768.800, 120.0],
    ["M7", 779.600, 40.0], ["M7", 779.600, 80.0], ["M7", 779.600, 120.0], ["M7", 790.400, 40.0], ["M7", 790.400, 80.0], ["M7", 790.400, 120.0],
    ["M7", 801.200, 40.0], ["M7", 801.200, 80.0], ["M7", 801.200, 120.0], ["M7", 812.000, 40.0], ["M7", 812.000, 80.0], ["M7", 812.000, 120.0],
    ["M7", 822.800, 40.0], ["M7", 822.800, 80.0], ["M7", 822.800, 120.0], ["M7", 833.600, 40.0], ["M7", 833.600, 80.0], ["M7", 833.600, 120.0],
    ["M7", 844.400, 40.0], ["M7", 844.400, 80.0], ["M7", 844.400, 120.0], ["M7", 855.200, 40.0], ["M7", 855.200, 80.0], ["M7", 855.200, 120.0],
    ["M7", 866.000, 40.0], ["M7", 866.000, 80.0], ["M7", 866.000, 120.0], ["M7", 876.800, 40.0], ["M7", 876.800, 80.0], ["M7", 876.800, 120.0],
    ["M7", 887.600, 40.0], ["M7", 887.600, 80.0], ["M7", 887.600, 120.0], ["M7", 898.400, 40.0], ["M7", 898.400, 80.0], ["M7", 898.400, 120.0],
    ["M7", 909.200, 40.0], ["M7", 909.200, 80.0], ["M7", 909.200, 120.0], ["M7", 920.000, 40.0], ["M7", 920.000, 80.0], ["M7", 920.000, 120.0],
    ["M7", 930.800, 40.0], ["M7", 930.800, 80.0], ["M7", 930.800, 120.0], ["M7", 941.600, 40.0], ["M7", 941.600, 80.0], ["M7", 941.600, 120.0],
    ["M7", 952.400, 40.0], ["M7", 952.400, 80.0], ["M7", 952.400, 120.0], ["M7", 963.200, 40.0], ["M7", 963.200, 80.0], ["M7", 963.200, 120.0],
    ["M7", 974.000, 40.0], ["M7", 974.000, 80.0], ["M7", 974.000, 120.0], ["M7", 984.800, 40.0], ["M7", 984.800, 80.0], ["M7", 984.800, 120.0],
    ["M7", 995.600, 40.0], ["M7", 995.600, 80.0], ["M7", 995.600, 120.0], ["M7", 1006.400, 40.0], ["M7", 1006.400, 80.0], ["M7", 1006.400, 120.0],
]
