include = "signoff/bpp_port.limits.toml"
design = "designs/bpp_port.json"

[files]
synth = "build/port/synth/1_synth.v"
odb = "build/port/eco/6_eco.odb"
gds = "build/port/eco/6_eco.gds"

[[mode]]
name = "func"
sdc = ["flow/bpp_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bpp_port/shift.sdc"]

# sample ports, timed at the pins against the forwarded clock
[[timing.port]]
name = ["sample_data", "sample_window"]
input_ns = [0.34, 0.90]
against = "pin"

# core side and scan pins, 700 ps outside the partition from the mean clock arrival
[[timing.port]]
name = ["seq_*", "tmpl_data", "buf_*", "res_*", "stat_*", "cfg_clear", "core_rst", "scan_in", "scan_out"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# scan flops replace the plain ones after synthesis and are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and after placement they are stitched into a clk_core chain from scan_in[0] to scan_out[0] and a clk_port chain from scan_in[1] to scan_out[1], which replace the RTL's tie of scan_out"

# crossings between clk_port and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray*", "u_fifo.read_gray*", "u_fifo.overflow_toggle*", "u_port_ack.stages*"]
reason = "Gray-coded fifo pointers, the overflow toggle and the port-side reset acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_binary[3]", "u_fifo.write_binary[3]"]
reason = "the top bit of each Gray pointer equals that of its binary count, and synthesis keeps one register for both under the binary name"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*"]
reason = "fifo words are read only once the synchronized write pointer shows them written"

# asynchronous port reset
[[crossing]]
scheme = "reset"
from = ["port_rst_n"]
modes = ["func"]
reason = "port_rst_n clears the port-side and core-side reset synchronizers at once and is released through them"

[[crossing]]
scheme = "other"
from = ["port_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the resets"

# test_mode selects the reset pins only in shift mode, which the scan shift simulation covers on the netlists
[[coverage.exclude]]
module = "bpp_reset_sync"
text = ["assign reset_n = test_mode ? async_reset_n"]
reason = "the functional bench holds test_mode low; the bypass to the reset pin is used in shift mode only"
