include = "signoff/garut_row_lane.limits.toml"
name = "garut_row_lane-lp"
design = "designs/garut_row_lane_lp.json"

# The low-power revision of the partition at 1.0 GHz: the same function, outline, macro places,
# pins and grid as release 1.1, with every memory clock pin behind its own gate and spare cells in
# the base layers, laid out again in a folder of its own.
[files]
synth = "build/lp/garut_row_lane/synth/garut_row_lane.v"
def = "build/lp/garut_row_lane/results/asap7/garut_row_lane/base/6_final.def"
gds = "build/lp/garut_row_lane/results/asap7/garut_row_lane/base/6_final.gds"

# the revision drops in where release 1.1 stands: the top sees the same ports, pins, pin order and
# outline; placement and logic are new
[frozen]
start = "build/garut_row_lane/results/asap7/garut_row_lane/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power revision replaces release 1.1's partition in the same top, so its ports, pins, pin order and outline stay those of release 1.1; placement and logic are laid out again with gated memory clocks and spare cells"

# 65% of release 1.1's 47.71 mW on the same workload
[[goal]]
figure = "power_mw"
max = 31.0

[[mode]]
name = "func"
sdc = ["constraints/garut_row_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/garut_row_lane.shift.sdc"]

# Port budgets. Every port but clk and the scan ports goes straight to or from a flop
# of the partition, so each top path across the channel runs flop to flop in one clk
# period of 1.0 ns less 0.03 ns of setup uncertainty. The partition keeps 0.35 ns of it
# for the clock-to-output or the pin-to-flop route and setup; the top keeps 0.65 ns for
# its own flop, the channel's repeaters and the flop at the other end.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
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
