include = "signoff/garut_row_lane.limits.toml"
name = "garut_row_lane-g1100"
design = "designs/garut_row_lane_g1100.json"

# The 1.1 GHz grade of the partition: the same RTL, outline, macro places, pins and grid as
# release 1.1, synthesized and laid out again with clk at 909 ps, in a folder of its own.
[files]
synth = "build/g1100/garut_row_lane/synth/garut_row_lane.v"
def = "build/g1100/garut_row_lane/results/asap7/garut_row_lane/base/6_final.def"
gds = "build/g1100/garut_row_lane/results/asap7/garut_row_lane/base/6_final.gds"

# the grade drops in where release 1.1 stands: the top sees the same ports, pins, pin order and
# outline; placement and logic are new
[frozen]
start = "build/garut_row_lane/results/asap7/garut_row_lane/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.1 GHz grade replaces release 1.1's partition in the same top, so its ports, pins, pin order and outline stay those of release 1.1; placement and logic are laid out again at 909 ps"

[[goal]]
figure = "period_ns"
max = 0.9091

[[mode]]
name = "func"
sdc = ["constraints/garut_row_lane.func.sdc"]
vars = { CLK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/garut_row_lane.shift.sdc"]

# Port budgets. Every port but clk and the scan ports goes straight to or from a flop
# of the partition, so each top path across the channel runs flop to flop in one clk
# period of 0.909 ns less 0.03 ns of setup uncertainty. The top gets at least 0.58 ns of it
# for its own flop, the channel's repeaters and the flop at the other end, and the partition
# keeps the rest; the groups that use more of the top's share are given more, as the
# functional constraints set them (port budgets of the row-lane partition).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "row_in_*"
modes = ["func"]
input_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "row_read_*"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "row_out_*"
modes = ["func"]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "report_*"
modes = ["func"]
output_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "partial_*"
modes = ["func"]
output_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "merged_*"
modes = ["func"]
input_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

# only the top's row flags use it, in the bench around the partition
[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace their plain twins after the floorplan, clock gates take scan_en as test enable, and the 8 chains are stitched after global placement; the RTL ties scan_out low"

[[coverage.exclude]]
module = "garut_minsum_slice"
text = ["default: begin"]
reason = "the step register takes only the seven named states, so no input leads to its eighth code"

[[allow]]
what = "constant_output"
names = ["report_record[21]", "report_record[22]", "report_record[23]", "report_record[24]", "report_record[25]", "report_record[26]", "report_record[27]", "report_record[28]", "report_record[29]", "report_record[30]", "report_record[31]"]
reason = "the row flags keep record bits 20 to 0; bits 31 to 21 of the flag word (frame number, frame failed) are added at the top, so the partition drives them low"
