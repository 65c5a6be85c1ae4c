include = "signoff/garut_ecc.limits.toml"
name = "garut_ecc-r14"
design = "designs/garut_ecc_r14.json"

# Release 1.4: release 1.3's function with the interrupt cause ROW_FAILED and the mends of four
# faults at the top's ports, synthesized and laid out again against the revision's partition
[files]
synth = "build/r14/garut_ecc/synth/garut_ecc.v"
def = "build/r14/garut_ecc/results/asap7/garut_ecc/base/6_final.def"
gds = "build/r14/garut_ecc/results/asap7/garut_ecc/base/6_final.gds"

# release 1.4 drops in where release 1.3 stands: the chip sees the same ports, pins, pin order and
# outline; placement and logic are new
[frozen]
start = "build/lp/garut_ecc/results/asap7/garut_ecc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 replaces release 1.3's top in the same chip, so its ports, pins, pin order and outline stay those of release 1.3; the top is synthesized and laid out again, since the mends change logic deep in the ingress, the scheduler, the row flags and the core reset"

# the revision's goal stays: 65% of release 1.1's 232.6 mW on the same workload
[[goal]]
figure = "power_mw"
max = 151.2

[[mode]]
name = "func"
sdc = ["constraints/garut_ecc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/garut_ecc.shift.sdc"]

# Static drop at the top is fed from bumps, one for each rail every 50 um over the die, VSS
# rows halfway between VDD rows. A pad is taken as 16 um wide, and its current enters at five
# points 4 um apart along the M9 strap of its rail beneath it (flow/scripts/top_bumps.py on the
# final DEF writes these lists).
[power]
sources.VDD = [
  ["M9", 32.330, 7.210],
  ["M9", 32.330, 11.210],
  ["M9", 32.330, 15.210],
  ["M9", 32.330, 19.210],
  ["M9", 32.330, 23.210],
  ["M9", 82.330, 7.210],
  ["M9", 82.330, 11.210],
  ["M9", 82.330, 15.210],
  ["M9", 82.330, 19.210],
  ["M9", 82.330, 23.210],
  ["M9", 132.330, 7.210],
  ["M9", 132.330, 11.210],
  ["M9", 132.330, 15.210],
  ["M9", 132.330, 19.210],
  ["M9", 132.330, 23.210],
  ["M9", 182.330, 7.210],
  ["M9", 182.330, 11.210],
  ["M9", 182.330, 15.210],
  ["M9", 182.330, 19.210],
  ["M9", 182.330, 23.210],
  ["M9", 232.330, 7.210],
  ["M9", 232.330, 11.210],
  ["M9", 232.330, 15.210],
  ["M9", 232.330, 19.210],
  ["M9", 232.330, 23.210],
  ["M9", 282.330, 7.210],
  ["M9", 282.330, 11.210],
  ["M9", 282.330, 15.210],
  ["M9", 282.330, 19.210],
  ["M9", 282.330, 23.210],
  ["M9", 332.330, 7.210],
  ["M9", 332.330, 11.210],
  ["M9", 332.330, 15.210],
  ["M9", 332.330, 19.210],
  ["M9", 332.330, 23.210],
  ["M9", 32.330, 57.210],
  ["M9", 32.330, 61.210],
  ["M9", 32.330, 65.210],
  ["M9", 32.330, 69.210],
  ["M9", 32.330, 73.210],
  ["M9", 82.330, 57.210],
  ["M9", 82.330, 61.210],
  ["M9", 82.330, 65.210],
  ["M9", 82.330, 69.210],
  ["M9", 82.330, 73.210],
  ["M9", 132.330, 57.210],
  ["M9", 132.330, 61.210],
  ["M9", 132.330, 65.210],
  ["M9", 132.330, 69.210],
  ["M9", 132.330, 73.210],
  ["M9", 182.330, 57.210],
  ["M9", 182.330, 61.210],
  ["M9", 182.330, 65.210],
  ["M9", 182.330, 69.210],
  ["M9", 182.330, 73.210],
  ["M9", 232.330, 57.210],
  ["M9", 232.330, 61.210],
  ["M9", 232.330, 65.210],
  ["M9", 232.330, 69.210],
  ["M9", 232.330, 73.210],
  ["M9", 282.330, 57.210],
  ["M9", 282.330, 61.210],
  ["M9", 282.330, 65.210],
  ["M9", 282.330, 69.210],
  ["M9", 282.330, 73.210],
  ["M9", 332.330, 57.210],
  ["M9", 332.330, 61.210],
  ["M9", 332.330, 65.210],
  ["M9", 332.330, 69.210],
  ["M9", 332.330, 73.210],
  ["M9", 32.330, 107.210],
  ["M9", 32.330, 111.210],
  ["M9", 32.330, 115.210],
  ["M9", 32.330, 119.210],
  ["M9", 32.330, 123.210],
  ["M9", 82.330, 107.210],
  ["M9", 82.330, 111.210],
  ["M9", 82.330, 115.210],
  ["M9", 82.330, 119.210],
  ["M9", 82.330, 123.210],
  ["M9", 132.330, 107.210],
  ["M9", 132.330, 111.210],
  ["M9", 132.330, 115.210],
  ["M9", 132.330, 119.210],
  ["M9", 132.330, 123.210],
  ["M9", 182.330, 107.210],
  ["M9", 182.330, 111.210],
  ["M9", 182.330, 115.210],
  ["M9", 182.330, 119.210],
  ["M9", 182.330, 123.210],
  ["M9", 232.330, 107.210],
  ["M9", 232.330, 111.210],
  ["M9", 232.330, 115.210],
  ["M9", 232.330, 119.210],
  ["M9", 232.330, 123.210],
  ["M9", 282.330, 107.210],
  ["M9", 282.330, 111.210],
  ["M9", 282.330, 115.210],
  ["M9", 282.330, 119.210],
  ["M9", 282.330, 123.210],
  ["M9", 332.330, 107.210],
  ["M9", 332.330, 111.210],
  ["M9", 332.330, 115.210],
  ["M9", 332.330, 119.210],
  ["M9", 332.330, 123.210],
  ["M9", 32.330, 157.210],
  ["M9", 32.330, 161.210],
  ["M9", 32.330, 165.210],
  ["M9", 32.330, 169.210],
  ["M9", 32.330, 173.210],
  ["M9", 82.330, 157.210],
  ["M9", 82.330, 161.210],
  ["M9", 82.330, 165.210],
  ["M9", 82.330, 169.210],
  ["M9", 82.330, 173.210],
  ["M9", 132.330, 157.210],
  ["M9", 132.330, 161.210],
  ["M9", 132.330, 165.210],
  ["M9", 132.330, 169.210],
  ["M9", 132.330, 173.210],
  ["M9", 182.330, 157.210],
  ["M9", 182.330, 161.210],
  ["M9", 182.330, 165.210],
  ["M9", 182.330, 169.210],
  ["M9", 182.330, 173.210],
  ["M9", 232.330, 157.210],
  ["M9", 232.330, 161.210],
  ["M9", 232.330, 165.210],
  ["M9", 232.330, 169.210],
  ["M9", 232.330, 173.210],
  ["M9", 282.330, 157.210],
  ["M9", 282.330, 161.210],
  ["M9", 282.330, 165.210],
  ["M9", 282.330, 169.210],
  ["M9", 282.330, 173.210],
  ["M9", 332.330, 157.210],
  ["M9", 332.330, 161.210],
  ["M9", 332.330, 165.210],
  ["M9", 332.330, 169.210],
  ["M9", 332.330, 173.210],
  ["M9", 32.330, 207.210],
  ["M9", 32.330, 211.210],
  ["M9", 32.330, 215.210],
  ["M9", 32.330, 219.210],
  ["M9", 32.330, 223.210],
  ["M9", 82.330, 207.210],
  ["M9", 82.330, 211.210],
  ["M9", 82.330, 215.210],
  ["M9", 82.330, 219.210],
  ["M9", 82.330, 223.210],
  ["M9", 132.330, 207.210],
  ["M9", 132.330, 211.210],
  ["M9", 132.330, 215.210],
  ["M9", 132.330, 219.210],
  ["M9", 132.330, 223.210],
  ["M9", 182.330, 207.210],
  ["M9", 182.330, 211.210],
  ["M9", 182.330, 215.210],
  ["M9", 182.330, 219.210],
  ["M9", 182.330, 223.210],
  ["M9", 232.330, 207.210],
  ["M9", 232.330, 211.210],
  ["M9", 232.330, 215.210],
  ["M9", 232.330, 219.210],
  ["M9", 232.330, 223.210],
  ["M9", 282.330, 207.210],
  ["M9", 282.330, 211.210],
  ["M9", 282.330, 215.210],
  ["M9", 282.330, 219.210],
  ["M9", 282.330, 223.210],
  ["M9", 332.330, 207.210],
  ["M9", 332.330, 211.210],
  ["M9", 332.330, 215.210],
  ["M9", 332.330, 219.210],
  ["M9", 332.330, 223.210],
]
sources.VSS = [
  ["M9", 29.205, 32.210],
  ["M9", 29.205, 36.210],
  ["M9", 29.205, 40.210],
  ["M9", 29.205, 44.210],
  ["M9", 29.205, 48.210],
  ["M9", 79.205, 32.210],
  ["M9", 79.205, 36.210],
  ["M9", 79.205, 40.210],
  ["M9", 79.205, 44.210],
  ["M9", 79.205, 48.210],
  ["M9", 129.205, 32.210],
  ["M9", 129.205, 36.210],
  ["M9", 129.205, 40.210],
  ["M9", 129.205, 44.210],
  ["M9", 129.205, 48.210],
  ["M9", 179.205, 32.210],
  ["M9", 179.205, 36.210],
  ["M9", 179.205, 40.210],
  ["M9", 179.205, 44.210],
  ["M9", 179.205, 48.210],
  ["M9", 229.205, 32.210],
  ["M9", 229.205, 36.210],
  ["M9", 229.205, 40.210],
  ["M9", 229.205, 44.210],
  ["M9", 229.205, 48.210],
  ["M9", 279.205, 32.210],
  ["M9", 279.205, 36.210],
  ["M9", 279.205, 40.210],
  ["M9", 279.205, 44.210],
  ["M9", 279.205, 48.210],
  ["M9", 329.205, 32.210],
  ["M9", 329.205, 36.210],
  ["M9", 329.205, 40.210],
  ["M9", 329.205, 44.210],
  ["M9", 329.205, 48.210],
  ["M9", 29.205, 82.210],
  ["M9", 29.205, 86.210],
  ["M9", 29.205, 90.210],
  ["M9", 29.205, 94.210],
  ["M9", 29.205, 98.210],
  ["M9", 79.205, 82.210],
  ["M9", 79.205, 86.210],
  ["M9", 79.205, 90.210],
  ["M9", 79.205, 94.210],
  ["M9", 79.205, 98.210],
  ["M9", 129.205, 82.210],
  ["M9", 129.205, 86.210],
  ["M9", 129.205, 90.210],
  ["M9", 129.205, 94.210],
  ["M9", 129.205, 98.210],
  ["M9", 179.205, 82.210],
  ["M9", 179.205, 86.210],
  ["M9", 179.205, 90.210],
  ["M9", 179.205, 94.210],
  ["M9", 179.205, 98.210],
  ["M9", 229.205, 82.210],
  ["M9", 229.205, 86.210],
  ["M9", 229.205, 90.210],
  ["M9", 229.205, 94.210],
  ["M9", 229.205, 98.210],
  ["M9", 279.205, 82.210],
  ["M9", 279.205, 86.210],
  ["M9", 279.205, 90.210],
  ["M9", 279.205, 94.210],
  ["M9", 279.205, 98.210],
  ["M9", 329.205, 82.210],
  ["M9", 329.205, 86.210],
  ["M9", 329.205, 90.210],
  ["M9", 329.205, 94.210],
  ["M9", 329.205, 98.210],
  ["M9", 29.205, 132.210],
  ["M9", 29.205, 136.210],
  ["M9", 29.205, 140.210],
  ["M9", 29.205, 144.210],
  ["M9", 29.205, 148.210],
  ["M9", 79.205, 132.210],
  ["M9", 79.205, 136.210],
  ["M9", 79.205, 140.210],
  ["M9", 79.205, 144.210],
  ["M9", 79.205, 148.210],
  ["M9", 129.205, 132.210],
  ["M9", 129.205, 136.210],
  ["M9", 129.205, 140.210],
  ["M9", 129.205, 144.210],
  ["M9", 129.205, 148.210],
  ["M9", 179.205, 132.210],
  ["M9", 179.205, 136.210],
  ["M9", 179.205, 140.210],
  ["M9", 179.205, 144.210],
  ["M9", 179.205, 148.210],
  ["M9", 229.205, 132.210],
  ["M9", 229.205, 136.210],
  ["M9", 229.205, 140.210],
  ["M9", 229.205, 144.210],
  ["M9", 229.205, 148.210],
  ["M9", 279.205, 132.210],
  ["M9", 279.205, 136.210],
  ["M9", 279.205, 140.210],
  ["M9", 279.205, 144.210],
  ["M9", 279.205, 148.210],
  ["M9", 329.205, 132.210],
  ["M9", 329.205, 136.210],
  ["M9", 329.205, 140.210],
  ["M9", 329.205, 144.210],
  ["M9", 329.205, 148.210],
  ["M9", 29.205, 182.210],
  ["M9", 29.205, 186.210],
  ["M9", 29.205, 190.210],
  ["M9", 29.205, 194.210],
  ["M9", 29.205, 198.210],
  ["M9", 79.205, 182.210],
  ["M9", 79.205, 186.210],
  ["M9", 79.205, 190.210],
  ["M9", 79.205, 194.210],
  ["M9", 79.205, 198.210],
  ["M9", 129.205, 182.210],
  ["M9", 129.205, 186.210],
  ["M9", 129.205, 190.210],
  ["M9", 129.205, 194.210],
  ["M9", 129.205, 198.210],
  ["M9", 179.205, 182.210],
  ["M9", 179.205, 186.210],
  ["M9", 179.205, 190.210],
  ["M9", 179.205, 194.210],
  ["M9", 179.205, 198.210],
  ["M9", 229.205, 182.210],
  ["M9", 229.205, 186.210],
  ["M9", 229.205, 190.210],
  ["M9", 229.205, 194.210],
  ["M9", 229.205, 198.210],
  ["M9", 279.205, 182.210],
  ["M9", 279.205, 186.210],
  ["M9", 279.205, 190.210],
  ["M9", 279.205, 194.210],
  ["M9", 279.205, 198.210],
  ["M9", 329.205, 182.210],
  ["M9", 329.205, 186.210],
  ["M9", 329.205, 190.210],
  ["M9", 329.205, 194.210],
  ["M9", 329.205, 198.210],
  ["M9", 29.205, 232.210],
  ["M9", 29.205, 236.210],
  ["M9", 29.205, 240.210],
  ["M9", 29.205, 244.210],
  ["M9", 29.205, 248.210],
  ["M9", 79.205, 232.210],
  ["M9", 79.205, 236.210],
  ["M9", 79.205, 240.210],
  ["M9", 79.205, 244.210],
  ["M9", 79.205, 248.210],
  ["M9", 129.205, 232.210],
  ["M9", 129.205, 236.210],
  ["M9", 129.205, 240.210],
  ["M9", 129.205, 244.210],
  ["M9", 129.205, 248.210],
  ["M9", 179.205, 232.210],
  ["M9", 179.205, 236.210],
  ["M9", 179.205, 240.210],
  ["M9", 179.205, 244.210],
  ["M9", 179.205, 248.210],
  ["M9", 229.205, 232.210],
  ["M9", 229.205, 236.210],
  ["M9", 229.205, 240.210],
  ["M9", 229.205, 244.210],
  ["M9", 229.205, 248.210],
  ["M9", 279.205, 232.210],
  ["M9", 279.205, 236.210],
  ["M9", 279.205, 240.210],
  ["M9", 279.205, 244.210],
  ["M9", 279.205, 248.210],
  ["M9", 329.205, 232.210],
  ["M9", 329.205, 236.210],
  ["M9", 329.205, 240.210],
  ["M9", 329.205, 244.210],
  ["M9", 329.205, 248.210],
]

[vars]
lane_views = "build/lp/garut_ecc/lane"

# the revision's hardened partition, placed four times; the check of levels reads the revision's
# own partition run
[[macro]]
name = "garut_row_lane"
lef = "$lane_views/garut_row_lane.lef"
gds = "build/lp/garut_row_lane/results/asap7/garut_row_lane/base/6_final.gds"
report = "build/signoff/garut_row_lane-lp/report.json"
lib = { slow = "$lane_views/garut_row_lane_slow.lib", typical = "$lane_views/garut_row_lane_typ.lib", fast = "$lane_views/garut_row_lane_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace their plain twins after the floorplan and the chains are stitched after global placement; chain k runs from scan_in through chain k of every partition, as the RTL connects them, and ends in the top's own flops, which now drive scan_out in place of the last partition"

[[coverage.exclude]]
module = "garut_minsum_slice"
text = ["default: begin"]
reason = "the step register takes only the seven named states, so no input leads to its eighth code"

[[coverage.exclude]]
module = "garut_event_counter"
text = ["if (low_full) begin"]
reason = "the upper half of a counter moves after 65,536 events, which no run of a few frames reaches"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_bresp[1]"]
reason = "every write is answered OKAY, since writes to read-only or unmapped words are ignored (interface description, Register interface), so the write response is constant"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are whole 32-bit words, so the byte offset in the address is not decoded, and every writable field lies in bits 14 to 0 (CFG_RELIABILITY is the widest), so data bits 31 to 15 and the strobes of bytes 2 and 3 select nothing"
