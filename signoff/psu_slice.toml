include = "signoff/psu_slice.limits.toml"
design = "designs/psu_slice.json"

[files]
synth = "build/psu_slice/1_synth.v"
odb = "build/psu_slice/6_final.odb"
gds = "build/psu_slice/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# the tracker's memories, for the top bench that tests the slice where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/psu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psu_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after synthesis and stitched into four chains after placement"

# port budgets, shares of one core cycle between this slice, the top and the
# next slice in the two-by-two floorplan
[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.7239]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.6639]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["ft_in*", "ft_out*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.2039]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["ft_ret_*"]
modes = ["func"]
input_ns = [0.0, 0.160]
output_ns = [0.0, 0.4639]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["upd_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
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

[[coverage.exclude]]
module = "psu_slice_crossbar"
text = ["if (match_first || match_hit[w])"]
reason = "with LANES_PER_CYCLE at 16 every beat takes a single pass, so match_first is loaded with 1 by each beat and the else arm, which keeps a word across passes, cannot be reached"

# fixed fields of the put header in the transmit format
[[allow]]
what = "constant_output"
names = ["out_header[71]", "out_header[70]", "out_header[16]", "out_header[15]", "out_header[14]",
  "out_header[13]", "out_header[12]", "out_header[11]"]
reason = "a put has kind 2'b01 and a line-aligned byte address ({line_address, 6'b0})"
