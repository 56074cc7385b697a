include = "signoff/kohatu_psu.limits.toml"
design = "designs/kohatu_psu.json"

[files]
synth = "build/kohatu_psu/1_synth.v"
odb = "build/kohatu_psu/6_final.odb"
gds = "build/kohatu_psu/6_final.gds"

[[macro]]
name = "psu_slice"
lef = "build/psu_slice/psu_slice.lef"
gds = "build/psu_slice/6_final.gds"
lib = { slow = "build/psu_slice/psu_slice_slow.lib", typical = "build/psu_slice/psu_slice_typical.lib", fast = "build/psu_slice/psu_slice_fast.lib" }

[[macro]]
name = "psu_tracker"
lef = "build/psu_tracker/psu_tracker.lef"
gds = "build/psu_tracker/6_final.gds"
lib = { slow = "build/psu_tracker/psu_tracker_slow.lib", typical = "build/psu_tracker/psu_tracker_typical.lib", fast = "build/psu_tracker/psu_tracker_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/kohatu_psu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kohatu_psu.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops after synthesis and stitched by location behind the partitions' chains after placement, so each scan_out port is rewired and the partitions' scan inputs keep the RTL's connections"

# core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the raw core reset is asynchronous and enters only the two-stage psu_reset_sync, whose output feeds the reset stations"

# fixed header fields, constants inside the partitions
[[crossing]]
scheme = "other"
from = [
  "u_slice*.out_header[71]", "u_slice*.out_header[70]", "u_slice*.out_header[16]", "u_slice*.out_header[15]",
  "u_slice*.out_header[14]", "u_slice*.out_header[13]", "u_slice*.out_header[12]", "u_slice*.out_header[11]",
  "u_tracker.sig_header[71]", "u_tracker.sig_header[70]", "u_tracker.sig_header[13]", "u_tracker.sig_header[12]",
  "u_tracker.sig_header[11]", "u_tracker.sig_header[10]", "u_tracker.sig_header[9]", "u_tracker.sig_header[8]",
  "u_tracker.sig_header[7]", "u_tracker.sig_header[6]", "u_tracker.sig_header[5]", "u_tracker.sig_header[4]"]
to = ["u_egress.tx_header"]
reason = "the fixed fields of the put header (kind and the six alignment bits of the byte address) and of the signal-write header (kind, the three alignment bits and the seven zero bits of the tag) are constants inside the partitions, so their timing views give those output pins no arc and no clock; the egress captures a constant"

# register block to core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.copy_request*", "u_regs.clear_request*"]
to = ["u_config_copy.u_request_sync.first_stage*"]
reason = "the copy toggle and the clear request are levels held in hclk registers, each on its own psu_sync bit"

[[crossing]]
scheme = "qualified"
from = ["u_regs.copy_data*"]
to = ["u_config_copy.idle_cycles*"]
reason = "copy_data is held from the copy toggle until its acknowledge returns, and is loaded only when the synchronized toggle differs from copy_ack"

# core to register block
[[crossing]]
scheme = "synchroniser"
from = ["u_config_copy.*"]
to = ["u_regs.u_status_sync.first_stage*", "u_regs.u_ack_sync.first_stage*"]
reason = "status levels and handshake acknowledges come from single core registers, each on its own psu_sync bit"

[[crossing]]
scheme = "qualified"
from = ["u_tracker*"]
to = ["u_regs.underflow_id_held*"]
reason = "the tracker holds the underflow signal ID while its sticky flag is set, and the register side captures it once the synchronized flag is seen"

# register block outputs that the register map fixes
[[allow]]
what = "constant_output"
names = [
  "hrdata[11]", "hrdata[13]", "hrdata[15]", "hrdata[18]", "hrdata[19]", "hrdata[21]",
  "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[29]",
  "hrdata[31]", "hresp"]
reason = "every mapped register reads 0 above bit 10 except ID (0x5053_5501), so the bits that are 0 in ID read 0 at every address, and every transfer is answered OKAY (Kohatu-PSU interface, Registers)"

# register block inputs that the register map does not decode
[[allow]]
what = "unread_input"
names = [
  "haddr[0]", "haddr[1]", "haddr[8]", "haddr[9]", "haddr[10]", "haddr[11]", "haddr[12]",
  "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]",
  "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]",
  "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]",
  "haddr[31]", "htrans[0]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]",
  "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]",
  "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]",
  "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]",
  "hwdata[30]", "hwdata[31]"]
reason = "the register block decodes haddr[7:2] only, starts a transfer on htrans[1] alone, and its widest writable field is IDLE_CYCLES[7:0] (Kohatu-PSU interface, Registers)"

# top ports that the specification's budgets leave open in func
[[timing.port]]
name = ["clk", "rst_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[coverage.exclude]]
module = "psu_slice_crossbar"
text = ["if (match_first || match_hit[w])"]
reason = "with LANES_PER_CYCLE at 16 every beat takes a single pass, so match_first is loaded with 1 by each beat and the else arm, which keeps a word across passes, cannot be reached"

[[coverage.exclude]]
module = "psu_tracker_bank"
text = ["assign room = free[2] ? 2'd0"]
reason = "the combining stage accepts no more groups for a bank than the room given in the cycle before, so the three-entry queue never overfills and free stays between 0 and 3"

[[coverage.exclude]]
module = "psu_tracker_port"
text = ["default: begin"]
reason = "the arm state takes only the five named codes, from reset and from every transition, so the three unused codes of its 3-bit encoding are never reached"

[[coverage.exclude]]
module = "psu_tracker_token"
text = ["allow[b] = both[b]"]
reason = "a bank asks for both halves only if one group needs both, but each accepted group is a single signal and needs the token of its own half, so both is never set"
