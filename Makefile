# Katydidon-ABR build and test entry points
SHELL := /bin/bash
BUILD_DIR ?= build
CONFIG := signoff/katydidon.toml
THREADS ?= 8
export TMPDIR := /tmp

.PHONY: ci test model unit four-state lock bench early scan-check checks signoff final-checks

# CI
ci: model unit four-state lock bench-random eco3-ci g110-ci flow-ci early scan-check

test: model unit four-state bench

# MODEL
model:
	python3 -m unittest discover -s model

# RATE PIPELINE UNIT TEST
unit:
	mkdir -p $(BUILD_DIR)/unit
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module rate_pipeline_tb -Mdir $(BUILD_DIR)/unit -Itb \
	    tb/cells/sg13g2_slgcp_1.v rtl/clock_gate.sv rtl/rate_reciprocal_rom.sv rtl/rate_reciprocal.sv \
	    rtl/rate_pipeline.sv tb/katydidon_tb_pkg.sv tb/rate_pipeline_tb.sv > $(BUILD_DIR)/unit/build.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/unit/build.log; exit 1; }
	timeout 120 $(BUILD_DIR)/unit/Vrate_pipeline_tb +verilator+quiet | tee $(BUILD_DIR)/unit/run.log | tail -3
	test "$$(tail -1 $(BUILD_DIR)/unit/run.log)" = "BENCH PASS"

# FOUR-STATE RESET CHECK
four-state:
	TB_BUILD=$(abspath $(BUILD_DIR))/tb tb/four_state/run.sh
	TB_BUILD=$(abspath $(BUILD_DIR))/tb tb/four_state/run.sh --break tests/cases/four_state_bad/miso_no_reset.patch

# LOCKED FILES
lock:
	signoff run $(CONFIG) --only lock --out $(BUILD_DIR)/signoff/lock

# BENCH, MUTANTS AND COVERAGE THROUGH SIGNOFF
# CI runs them on the current release (make eco2-ci), and release 1.0's bench from random starts.
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD_DIR)/signoff/front

# BENCH FROM RANDOM STARTS
# Every run from three random starts, then on the bench whose rst_n has no asserting edge, where every run must fail.
.PHONY: bench-random
bench-random:
	TB_BUILD=$(abspath $(BUILD_DIR))/tb TB_JOBS=$(THREADS) tb/run.sh --random-start
	TB_BUILD=$(abspath $(BUILD_DIR))/tb TB_JOBS=$(THREADS) tb/run.sh --random-start \
	    --break tests/cases/random_start_bad/reset_at_time_zero.patch

# CONSTRAINTS ON THE PLACED DATABASE
early: $(BUILD_DIR)/flow/3_place.odb
	signoff run $(CONFIG) --early $(BUILD_DIR)/flow/3_place.odb -j $(THREADS) --out $(BUILD_DIR)/signoff/early

# SCAN CHAINS ON THE PLACED DATABASE
scan-check: $(BUILD_DIR)/flow/3_place.odb
	SCAN_CHAINS=$(BUILD_DIR)/flow/scan_chains.tsv ODB=$(BUILD_DIR)/flow/3_place.odb \
	    openroad -no_init -exit flow/scripts/scan_report.tcl
	! SCAN_CHAINS=tests/cases/scan_bad/chains.tsv openroad -no_init -exit flow/scripts/scan_report.tcl \
	    > $(BUILD_DIR)/flow/logs/scan_bad.log 2>&1
	@echo "scan-check: the report fails on its bad case"

# FULL SIGN-OFF
# The 103 MHz grade's layout chain (release 1.0, then each ECO on the one before, to ECO 3) and the
# 110 MHz grade's layout are built side by side at 8 and $(G110_THREADS) threads. The two grades are then
# signed off side by side, with the long bench and the grade's power measurement beside them, and our
# own checks run on both. Every check runs even when an earlier one fails, and the target fails if
# any did. Releases 1.0 to 1.2 are built as ECO 3's start but no longer signed off here.
.PHONY: layouts
layouts:
	$(MAKE) -j 2 $(ECO3_FLOW)/final.gds $(G110_FLOW)/final.gds NUM_CORES=8

signoff: layouts
	status=0; \
	( $(MAKE) long-bench > $(BUILD_DIR)/long_bench.log 2>&1; echo $$? > $(BUILD_DIR)/long_bench.status ) & \
	( $(MAKE) eco3-signoff THREADS=6 > $(BUILD_DIR)/signoff_eco3.log 2>&1; echo $$? > $(BUILD_DIR)/signoff_eco3.status ) & \
	( $(MAKE) g110-power > $(BUILD_DIR)/g110_power.log 2>&1; echo $$? > $(BUILD_DIR)/g110_power.status ) & \
	$(MAKE) g110-signoff THREADS=6 || status=1; \
	wait; \
	cat $(BUILD_DIR)/signoff_eco3.log; \
	test "$$(cat $(BUILD_DIR)/signoff_eco3.status)" = 0 || status=1; \
	$(MAKE) eco3-final-checks || status=1; \
	$(MAKE) g110-final-checks || status=1; \
	cat $(BUILD_DIR)/g110_power.log; \
	test "$$(cat $(BUILD_DIR)/g110_power.status)" = 0 || status=1; \
	cat $(BUILD_DIR)/long_bench.log; \
	test "$$(cat $(BUILD_DIR)/long_bench.status)" = 0 || status=1; \
	exit $$status

# PROJECT CHECKS ON THE FINAL LAYOUT
final-checks: $(BUILD_DIR)/flow/final.odb
	status=0; \
	ODB=$(abspath $(BUILD_DIR))/flow/final.odb MIN_UTILIZATION=0.52 \
	    FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(abspath $(BUILD_DIR))/flow \
	    openroad -no_init -exit flow/scripts/check_floorplan.tcl || status=1; \
	python3 flow/scripts/check_routing.py $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    $(BUILD_DIR)/flow/final.def || status=1; \
	ODB=$(abspath $(BUILD_DIR))/flow/final.odb FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(abspath $(BUILD_DIR))/flow \
	    openroad -no_init -exit flow/scripts/capture_distance.tcl || status=1; \
	SCAN_CHAINS=$(BUILD_DIR)/flow/scan_chains.tsv ODB=$(BUILD_DIR)/flow/final.odb \
	    openroad -no_init -exit flow/scripts/scan_report.tcl || status=1; \
	NETLIST=$(BUILD_DIR)/flow/final.v SCAN_CHAINS=$(BUILD_DIR)/flow/scan_chains.tsv \
	    SCAN_BUILD=$(abspath $(BUILD_DIR))/scan_shift tests/scan/run.sh || status=1; \
	TB_BUILD=$(abspath $(BUILD_DIR))/tb tb/four_state/run.sh || status=1; \
	python3 flow/scripts/macro_table.py $(BUILD_DIR)/flow/reports/macro_table.rst --signoff $(BUILD_DIR)/signoff/katydidon \
	    --netlist $(BUILD_DIR)/flow/final.v --odb $(BUILD_DIR)/flow/final.odb || status=1; \
	exit $$status

# BENCH RUNS OUTSIDE SIGN-OFF
# The 12 ms grant-credit stall is too long for the sign-off bench, and the MBIST fault runs force macro
# pins, which a sign-off bench may not reach. Each check is also run on its broken copy.
MBIST_FAULTS := "+test=mbist_fault +mbist_fault=u_param_ram:A:63:1:700" \
    "+test=mbist_fault +mbist_fault=u_link_ram:A:5:0" "+test=mbist_fault +mbist_fault=u_rate_ram:A:31:1" \
    "+test=mbist_fault +mbist_fault=u_spacing_ram:A:12:1:1" "+test=mbist_fault +mbist_fault=u_arrival_ram:A:24:0:512" \
    "+test=mbist_fault +mbist_fault=u_slot_ram:A:0:0:1023"

.PHONY: long-bench
long-bench:
	LONG_BUILD=$(abspath $(BUILD_DIR))/long_bench/stall tb/long_run.sh +test=credit_stall_long
	LONG_BUILD=$(abspath $(BUILD_DIR))/long_bench/stall tb/long_run.sh \
	    --break tests/cases/long_stall_bad/wheel_time_runs_on.patch +test=credit_stall_long
	LONG_BUILD=$(abspath $(BUILD_DIR))/long_bench/fault tb/long_run.sh --top katydidon_fault_tb $(MBIST_FAULTS)
	LONG_BUILD=$(abspath $(BUILD_DIR))/long_bench/fault tb/long_run.sh --top katydidon_fault_tb \
	    --break tests/cases/mbist_fault_bad/link_compare_dropped.patch "+test=mbist_fault +mbist_fault=u_link_ram:A:5:0"

# PARAMETER TABLE UNDER RESET
# param-reset drops rst_n between clk edges during parameter writes, on this tree's RTL or on NETLIST,
# and fails when the table macro's port changes between edges or a word is lost. table-port finds, in
# NETLIST, every register that drives that port and fails when rst_n can clear one between edges.
PARAM_RESET_BUILD ?= $(abspath $(BUILD_DIR))/param_reset
TABLE_PORT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $(foreach sram,RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist, \
        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

.PHONY: param-reset param-reset-netlist table-port
param-reset:
	PARAM_RESET_BUILD=$(PARAM_RESET_BUILD) PARAM_RESET_BREAK=$(PARAM_RESET_BREAK) tests/param_reset/run.sh

param-reset-netlist:
	test -n "$(NETLIST)"
	NETLIST=$(abspath $(NETLIST)) PARAM_RESET_BUILD=$(PARAM_RESET_BUILD)_netlist tests/param_reset/run.sh

table-port:
	test -n "$(NETLIST)"
	mkdir -p $(BUILD_DIR)/flow/reports
	python3 flow/scripts/check_table_port.py $(NETLIST) --liberty $(TABLE_PORT_LIBS) \
	    --report $(BUILD_DIR)/flow/reports/table_port.txt

# WHEEL TIME OVER ITS WHOLE RANGE
# wheel-wrap keeps 21 circuits on the wheel while the wheel time passes 2^18 and 2^19 ticks, on this
# tree's RTL, and fails on a lag above 256 ticks, a lag interrupt, or a grant early, late or missing.
# Release 1.0's RTL has no lag interrupt, so it runs with WHEEL_WRAP_LAG_IRQ=0.
WHEEL_WRAP_BUILD     ?= $(abspath $(BUILD_DIR))/wheel_wrap
WHEEL_WRAP_CLK_NS    ?= 9.708
WHEEL_WRAP_UNIT_RATE ?= 824000000
WHEEL_WRAP_LAG_IRQ   ?= 1

.PHONY: wheel-wrap
wheel-wrap:
	WHEEL_WRAP_BUILD=$(WHEEL_WRAP_BUILD) WHEEL_WRAP_BREAK=$(WHEEL_WRAP_BREAK) WHEEL_WRAP_CLK_NS=$(WHEEL_WRAP_CLK_NS) \
	    WHEEL_WRAP_UNIT_RATE=$(WHEEL_WRAP_UNIT_RATE) WHEEL_WRAP_LAG_IRQ=$(WHEEL_WRAP_LAG_IRQ) tests/wheel_wrap/run.sh

-include Makefile.flow
-include Makefile.backend
-include Makefile.views
-include Makefile.doc
-include Makefile.eco
-include Makefile.eco2
-include Makefile.eco3
-include Makefile.g110
-include Makefile.g110power
