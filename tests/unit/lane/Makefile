ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_lane
VECTORS := $(BUILD)/vectors
THREADS ?= 4
SEED ?= 1

RTL := \
  $(ROOT)/rtl/garut_pkg.sv \
  $(ROOT)/rtl/lane/garut_gf_pkg.sv \
  $(ROOT)/rtl/lane/garut_syndrome.sv \
  $(ROOT)/rtl/lane/garut_locator_t3.sv \
  $(ROOT)/rtl/lane/garut_locator_t4.sv \
  $(ROOT)/rtl/lane/garut_chien.sv \
  $(ROOT)/rtl/lane/garut_row_decoder.sv

LANE_RTL := $(RTL) \
  $(ROOT)/sim/macros/fakeram7_64x256.sv \
  $(ROOT)/rtl/lane/garut_row_buffer_ram.sv \
  $(ROOT)/rtl/lane/garut_row_buffer.sv \
  $(ROOT)/rtl/lane/garut_row_lane.sv \
  minsum_slice_stub.sv

CHECKS := $(ROOT)/tb/garut_locator_hold_check.sv

VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(THREADS)

.PHONY: all lint vectors decoder lane clean

all: lint decoder lane

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module garut_row_lane $(LANE_RTL)

$(VECTORS)/decoder_vectors.hex: row_reference.py
	python3 row_reference.py $(VECTORS) --seed $(SEED)

vectors: $(VECTORS)/decoder_vectors.hex

$(BUILD)/decoder/Vtb_row_decoder: $(RTL) $(CHECKS) tb_row_decoder.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_row_decoder -Mdir $(BUILD)/decoder $(RTL) $(CHECKS) tb_row_decoder.sv > $(BUILD)/decoder.build.log 2>&1

$(BUILD)/lane/Vtb_row_lane: $(LANE_RTL) $(CHECKS) tb_row_lane.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_row_lane -Mdir $(BUILD)/lane $(LANE_RTL) $(CHECKS) tb_row_lane.sv > $(BUILD)/lane.build.log 2>&1

decoder: vectors $(BUILD)/decoder/Vtb_row_decoder
	$(BUILD)/decoder/Vtb_row_decoder +verilator+quiet +vectors=$(VECTORS) | tee $(BUILD)/decoder.log | tail -n 3
	grep -qx "BENCH PASS" $(BUILD)/decoder.log
	! grep -qE "BENCH FAIL|%Error|Assertion failed" $(BUILD)/decoder.log

lane: vectors $(BUILD)/lane/Vtb_row_lane
	$(BUILD)/lane/Vtb_row_lane +verilator+quiet +vectors=$(VECTORS) | tee $(BUILD)/lane.log | tail -n 3
	grep -qx "BENCH PASS" $(BUILD)/lane.log
	! grep -qE "BENCH FAIL|%Error|Assertion failed" $(BUILD)/lane.log

clean:
	rm -rf $(BUILD)
