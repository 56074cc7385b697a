include = "signoff/psu_tracker.limits.toml"
design = "designs/psu_tracker.json"

[files]
synth = "build/psu_tracker/1_synth.v"
odb = "build/psu_tracker/6_final.odb"
gds = "build/psu_tracker/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/psu_tracker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psu_tracker.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after synthesis and stitched into four chains after placement"

# port budgets, shares of one core cycle between the tracker, the top and the
# slices
[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.6639]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["ack_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["sig_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.6639]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["cfg_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scan shift at 100 MHz, as at the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# fixed fields of the signal-write header in the transmit format
[[allow]]
what = "constant_output"
names = ["sig_header[71]", "sig_header[70]", "sig_header[13]", "sig_header[12]", "sig_header[11]",
  "sig_header[10]", "sig_header[9]", "sig_header[8]", "sig_header[7]", "sig_header[6]", "sig_header[5]",
  "sig_header[4]"]
reason = "a signal write has kind 2'b10, a byte address of 8-byte words ({signal_address, 3'b0}) and a tag of {7'b0, operation}"
