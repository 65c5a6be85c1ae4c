ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_slice
JOBS ?= 4
WIDTHS := 16 32 64

RTL_SLICE := $(ROOT)/rtl/garut_pkg.sv \
             $(ROOT)/sim/macros/fakeregfile_64x64.sv \
             $(ROOT)/rtl/lane/garut_posterior_ram.sv \
             $(ROOT)/rtl/lane/garut_edge_sign_ram.sv \
             $(ROOT)/rtl/lane/garut_minsum_slice.sv
RTL_MERGE := $(ROOT)/rtl/garut_pkg.sv \
             $(ROOT)/sim/macros/fakeregfile_64x64.sv \
             $(ROOT)/rtl/top/garut_check_state_ram.sv \
             $(ROOT)/rtl/top/garut_merge.sv
WAIVERS := $(CURDIR)/lint.vlt

BENCH_FLAGS := --binary --timing --assert --timescale 1ns/1ps -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style

.PHONY: all lint outer merge negative clean
.DELETE_ON_ERROR:
.SECONDARY:

all: lint outer merge negative

# lint
lint: $(addprefix lint-,$(WIDTHS)) lint-merge

lint-%:
	verilator --lint-only -Wall +define+GARUT_LANES=$* $(WAIVERS) $(RTL_SLICE) --top-module garut_minsum_slice

lint-merge:
	verilator --lint-only -Wall $(WAIVERS) $(RTL_MERGE) --top-module garut_merge

# expected values
$(BUILD)/vectors/posterior.hex: outer_reference.py
	python3 outer_reference.py $(BUILD)/vectors

$(BUILD)/vectors_corrupt/posterior.hex: outer_reference.py
	python3 outer_reference.py $(BUILD)/vectors_corrupt --corrupt

# four slices, the merge and the partition port registers at every width
outer: $(addprefix outer-,$(WIDTHS))

$(BUILD)/outer_%/tb: $(RTL_SLICE) $(RTL_MERGE) tb_outer_decode.sv
	mkdir -p $(BUILD)
	verilator $(BENCH_FLAGS) +define+GARUT_LANES=$* -Mdir $(BUILD)/outer_$* -o tb --top-module tb_outer_decode \
	  $(WAIVERS) $(sort $(RTL_SLICE) $(RTL_MERGE)) tb_outer_decode.sv > $(BUILD)/outer_$*.build.log 2>&1

outer-%: $(BUILD)/outer_%/tb $(BUILD)/vectors/posterior.hex
	$(BUILD)/outer_$*/tb +vectors=$(BUILD)/vectors > $(BUILD)/outer_$*.log 2>&1 || { tail -20 $(BUILD)/outer_$*.log; exit 1; }
	grep -E "^(frame|LANES|PASS)" $(BUILD)/outer_$*.log

# merge against the in-order fold
$(BUILD)/merge/tb: $(RTL_MERGE) tb_merge.sv
	mkdir -p $(BUILD)
	verilator $(BENCH_FLAGS) -Mdir $(BUILD)/merge -o tb --top-module tb_merge \
	  $(WAIVERS) $(RTL_MERGE) tb_merge.sv > $(BUILD)/merge.build.log 2>&1

merge: $(BUILD)/merge/tb
	$(BUILD)/merge/tb > $(BUILD)/merge.log 2>&1 || { tail -20 $(BUILD)/merge.log; exit 1; }
	grep -E "^([0-9]+ broadcast|PASS)" $(BUILD)/merge.log

# both benches must fail on a wrong expectation and on a staging overrun
negative: $(BUILD)/outer_16/tb $(BUILD)/vectors/posterior.hex $(BUILD)/vectors_corrupt/posterior.hex
	! $(BUILD)/outer_16/tb +vectors=$(BUILD)/vectors_corrupt > $(BUILD)/negative_corrupt.log 2>&1
	grep -m1 "ERROR" $(BUILD)/negative_corrupt.log
	! $(BUILD)/outer_16/tb +vectors=$(BUILD)/vectors +frames=1 +overrun > $(BUILD)/negative_overrun.log 2>&1
	grep -m1 "staging_refill" $(BUILD)/negative_overrun.log

clean:
	rm -rf $(BUILD)
