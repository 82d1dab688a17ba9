# Tool commands and rules: synthesis (gatesyn), equivalence (eqcheck), the
# router (laypnr) and the simulator (poppy), included by the Makefile

SYNTH_THREADS ?= 4
PYTHON ?= python3

# The router runs one Tcl script and exits. LAYOUT_THREADS is set by the
# flow; pnr_threads takes another count for steps that route nothing.
pnr_threads = laypnr -no_init -no_splash -exit -threads $(1)
PNR = $(call pnr_threads,$(LAYOUT_THREADS))

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_slow = $(foreach macro,$(1),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

LANE_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist

# RTL file lists, from the design descriptions unless given on the command line
json_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
ifndef LANE_FILES
LANE_FILES := $(call json_files,designs/sdt_lane.json)
endif
ifndef TOP_FILES
TOP_FILES := $(call json_files,design.json)
endif

SYNTH_DIR := build/synth
EQCHECK_DIR := build/equivalence
LANE_NETLIST := $(SYNTH_DIR)/sdt_lane/synth.v
TOP_NETLIST := $(SYNTH_DIR)/sdt_top/synth.v

# The RTL is copied into the build folder first, so that the netlist and the
# equivalence reference come from the same text while others edit rtl/.
snapshot = $(addprefix $(SYNTH_DIR)/$(1)/rtl/,$(notdir $(2)))

# Synthesis: $(1) top, $(2) files, $(3) black boxes, $(4) parameters, $(5) resets
define synthesize
	@test -n "$(strip $(2))" || { echo "no RTL files for $(1): check its design description"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	@cp $(2) $(@D)/rtl/
	SYNTH_TOP=$(1) SYNTH_FILES="$(addprefix $(@D)/rtl/,$(notdir $(2)))" SYNTH_SDC=constraints/$(1).sdc \
	SYNTH_OUT=$(@D) SYNTH_BLACKBOX="$(3)" SYNTH_PARAMS="$(4)" SYNTH_RESETS="$(5)" SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@! grep '\[SDC-' $(@D)/synth.log || { rm -f $@; echo "the constraints were not read cleanly"; exit 1; }
	@$(call synth_summary,$(@D)/synth.log) | tee $(@D)/summary.txt
endef

# Cell counts from the flat usage table: all cells, and without buffers and ties
synth_summary = awk '/^ +[0-9]+ +[0-9.]+ +(sg13g2_|RM_)/ { total += $$1; area += $$2; \
	if ($$3 ~ /^sg13g2_(buf_|tie)/) buffers += $$1; if ($$3 ~ /^RM_/) macro_area += $$2 } \
	/^(worst slack|registers) / { print } \
	END { printf "cells %d\nlogic cells %d\narea %.0f um2, %.0f um2 without macros\n", \
	total, total - buffers, area, area - macro_area }' $(1)

$(LANE_NETLIST): $(call stamp,$(LANE_FILES) constraints/sdt_lane.sdc tools/synth.tcl)
	$(call synthesize,sdt_lane,$(LANE_FILES),,,rst_sample_n)

# Sizing trials of the lane, such as build/synth/sdt_lane-c6 for COMPARATORS = 6
$(SYNTH_DIR)/sdt_lane-c%/synth.v: $(LANE_FILES) constraints/sdt_lane.sdc tools/synth.tcl
	$(call synthesize,sdt_lane,$(LANE_FILES),,COMPARATORS=$*,rst_sample_n)

# The lane of release 1.1: the copy of the RTL with the ECO's patches
ECO1_LANE_NETLIST := $(SYNTH_DIR)/sdt_lane-eco1/synth.v
$(ECO1_LANE_NETLIST): $(call stamp,$(ECO1_SRC)/applied constraints/sdt_lane.sdc tools/synth.tcl)
	$(call synthesize,sdt_lane,$(addprefix $(ECO1_SRC)/,$(LANE_FILES)),,,rst_sample_n)

# The lane of release 1.3: the copy with the patches of both ECOs
ECO2_LANE_NETLIST := $(SYNTH_DIR)/sdt_lane-eco2/synth.v
$(ECO2_LANE_NETLIST): $(call stamp,$(ECO2_SRC)/applied constraints/sdt_lane.sdc tools/synth.tcl)
	$(call synthesize,sdt_lane,$(addprefix $(ECO2_SRC)/,$(LANE_FILES)),,,rst_sample_n)

# The lane of release 1.4: the copy with the patches of all three ECOs
ECO3_LANE_NETLIST := $(SYNTH_DIR)/sdt_lane-eco3/synth.v
$(ECO3_LANE_NETLIST): $(call stamp,$(ECO3_SRC)/applied constraints/sdt_lane.sdc tools/synth.tcl)
	$(call synthesize,sdt_lane,$(addprefix $(ECO3_SRC)/,$(LANE_FILES)),,,rst_sample_n)

# The lane of release 1.5: the copy with the patches of all four ECOs
ECO4_LANE_NETLIST := $(SYNTH_DIR)/sdt_lane-eco4/synth.v
$(ECO4_LANE_NETLIST): $(call stamp,$(ECO4_SRC)/applied constraints/sdt_lane.sdc tools/synth.tcl)
	$(call synthesize,sdt_lane,$(addprefix $(ECO4_SRC)/,$(LANE_FILES)),,,rst_sample_n)

# The lane of release 1.6: the copy with the patches of all five ECOs
ECO5_LANE_NETLIST := $(SYNTH_DIR)/sdt_lane-eco5/synth.v
$(ECO5_LANE_NETLIST): $(call stamp,$(ECO5_SRC)/applied constraints/sdt_lane.sdc tools/synth.tcl)
	$(call synthesize,sdt_lane,$(addprefix $(ECO5_SRC)/,$(LANE_FILES)),,,rst_sample_n)

$(TOP_NETLIST): $(call stamp,$(TOP_FILES) constraints/sdt_top.sdc tools/synth.tcl)
	$(call synthesize,sdt_top,$(TOP_FILES),sdt_lane,,rst_sample_n rst_fabric_n)

# Equivalence of the netlist and the RTL: $(1) top, $(2) files, $(3) black
# boxes, $(4) clocks, $(5) macros, $(6) job options, $(7) the folder of the
# netlist and its stages if not the level's own, $(8) the synthesis whose
# copy of the RTL is the reference if not the level's own. eqcheck refuses
# paths through links and inputs in its own folder, so each job runs in the
# real folder on copies one level below it.
define equivalence
	@test -n "$(strip $(2))" || { echo "no RTL files for $(1): check its design description"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)/in
	gatesyn ref --top $(1) --lib $(STDCELL_SLOW) $(foreach lib,$(call sram_slow,$(5)),--lib $(lib)) \
		$(foreach box,$(3),--blackbox $(box)) --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v \
		$(call snapshot,$(or $(8),$(1)),$(2)) \
		> $(@D)/ref.log 2>&1 || { cat $(@D)/ref.log; exit 1; }
	cp $(or $(7),$(SYNTH_DIR)/$(1))/synth.v $(@D)/in/synth.v
	cp -r $(or $(7),$(SYNTH_DIR)/$(1))/stages $(@D)/in/stages
	$(PYTHON) tools/eqcheck_job.py --top $(1) $(foreach clock,$(4),--clock $(clock)) \
		--lib $(STDCELL_SLOW) $(foreach lib,$(call sram_slow,$(5)),--lib $(lib)) \
		--findings $(@D)/in/ref.findings --threads $(SYNTH_THREADS) $(6) > $(@D)/job.yaml
	cd $$(realpath $(@D)) && eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; tail -1 run.log; exit $$status
	@touch $@
endef

# The lane is proved twice: in every mode without the pulse guard, which
# cannot pair the complemented flip-flops whose clear test_mode bypasses,
# and in functional mode with it. The top has two clocks, which the guard
# refuses.
LANE_EQCHECK := $(LANE_NETLIST) tools/eqcheck_job.py
$(EQCHECK_DIR)/sdt_lane/modes/passed: $(LANE_EQCHECK)
	$(call equivalence,sdt_lane,$(LANE_FILES),,clk_sample,$(LANE_MACROS),--control-rule off)

$(EQCHECK_DIR)/sdt_lane/func/passed: $(LANE_EQCHECK)
	$(call equivalence,sdt_lane,$(LANE_FILES),,clk_sample,$(LANE_MACROS),--constant scan_en=0 --constant test_mode=0)

$(EQCHECK_DIR)/sdt_lane/passed: $(EQCHECK_DIR)/sdt_lane/modes/passed $(EQCHECK_DIR)/sdt_lane/func/passed
	@touch $@

$(EQCHECK_DIR)/sdt_top/passed: $(TOP_NETLIST) tools/eqcheck_job.py
	$(call equivalence,sdt_top,$(TOP_FILES),sdt_lane,clk_sample clk_fabric,$(TOP_MACROS),--control-rule off)

.PHONY: equivalence-lane equivalence-top
equivalence-lane: $(EQCHECK_DIR)/sdt_lane/passed
equivalence-top: $(EQCHECK_DIR)/sdt_top/passed

# Mutant proofs run on release 1.6's RTL, the copy with all five ECOs'
# patches, against its lane synthesis, and on release 1.5's, 1.4's, 1.3's
# or 1.0's with MUTANT_RELEASE=1.5, 1.4, 1.3 or 1.0. Each release keeps its
# own results.
MUTANT_RELEASE ?= 1.6
ifeq ($(MUTANT_RELEASE),1.6)
MUTANT_LANE_FILES := $(addprefix $(ECO5_SRC)/,$(LANE_FILES))
MUTANT_TOP_FILES := $(addprefix $(ECO5_SRC)/,$(TOP_FILES))
MUTANT_LANE_SOURCES := $(call stamp,$(ECO5_SRC)/applied)
MUTANT_TOP_SOURCES := $(MUTANT_LANE_SOURCES)
MUTANT_LANE_SYNTH := sdt_lane-eco5
else ifeq ($(MUTANT_RELEASE),1.5)
MUTANT_LANE_FILES := $(addprefix $(ECO4_SRC)/,$(LANE_FILES))
MUTANT_TOP_FILES := $(addprefix $(ECO4_SRC)/,$(TOP_FILES))
MUTANT_LANE_SOURCES := $(call stamp,$(ECO4_SRC)/applied)
MUTANT_TOP_SOURCES := $(MUTANT_LANE_SOURCES)
MUTANT_LANE_SYNTH := sdt_lane-eco4
else ifeq ($(MUTANT_RELEASE),1.4)
MUTANT_LANE_FILES := $(addprefix $(ECO3_SRC)/,$(LANE_FILES))
MUTANT_TOP_FILES := $(addprefix $(ECO3_SRC)/,$(TOP_FILES))
MUTANT_LANE_SOURCES := $(call stamp,$(ECO3_SRC)/applied)
MUTANT_TOP_SOURCES := $(MUTANT_LANE_SOURCES)
MUTANT_LANE_SYNTH := sdt_lane-eco3
else ifeq ($(MUTANT_RELEASE),1.3)
MUTANT_LANE_FILES := $(addprefix $(ECO2_SRC)/,$(LANE_FILES))
MUTANT_TOP_FILES := $(addprefix $(ECO2_SRC)/,$(TOP_FILES))
MUTANT_LANE_SOURCES := $(call stamp,$(ECO2_SRC)/applied)
MUTANT_TOP_SOURCES := $(MUTANT_LANE_SOURCES)
MUTANT_LANE_SYNTH := sdt_lane-eco2
else ifeq ($(MUTANT_RELEASE),1.0)
MUTANT_LANE_FILES := $(LANE_FILES)
MUTANT_TOP_FILES := $(TOP_FILES)
MUTANT_LANE_SOURCES := $(LANE_FILES)
MUTANT_TOP_SOURCES := $(TOP_FILES)
MUTANT_LANE_SYNTH := sdt_lane
else
$(error MUTANT_RELEASE must be 1.6, 1.5, 1.4, 1.3 or 1.0, not $(MUTANT_RELEASE))
endif
MUTANT_LANE_NETLIST := $(SYNTH_DIR)/$(MUTANT_LANE_SYNTH)/synth.v

# Survivors of the lane's mutant check that no port shows in functional
# mode. Each is a copy of the lane's RTL with the one-line edit of
# tests/mutants/NAME.sed, synthesized and proved equal to the design's own
# RTL twice: in functional mode, and with scan_en high, where every clock
# gate is open whatever its enable.
LANE_MUTANTS := $(basename $(notdir $(wildcard tests/mutants/*.sed)))
MUTANT_DIR := build/mutants/$(MUTANT_RELEASE)

.PRECIOUS: $(MUTANT_DIR)/%/netlist/synth.v

$(MUTANT_DIR)/%/netlist/synth.v: tests/mutants/%.sed $(MUTANT_LANE_SOURCES) constraints/sdt_lane.sdc tools/synth.tcl
	@test -n "$(strip $(MUTANT_LANE_FILES))" || { echo "no RTL files for sdt_lane: check its design description"; exit 1; }
	@rm -rf $(MUTANT_DIR)/$*/rtl && mkdir -p $(MUTANT_DIR)/$*/rtl
	cp $(MUTANT_LANE_FILES) $(MUTANT_DIR)/$*/rtl/
	sed -i -f $< $(MUTANT_DIR)/$*/rtl/*.sv
	@changed=$$(for file in $(MUTANT_LANE_FILES); do diff $$file $(MUTANT_DIR)/$*/rtl/$$(basename $$file); done | grep -c '^>'); \
		test "$$changed" = 1 || { echo "$<: the edit changes $$changed lines of the RTL, not one"; exit 1; }
	$(call synthesize,sdt_lane,$(addprefix $(MUTANT_DIR)/$*/rtl/,$(notdir $(MUTANT_LANE_FILES))),$(MUTANT_BOXES_$*),,rst_sample_n)

# A register left without its reset can power up in any state, so its
# proof starts from a reset. The reset then reaches the register's enable,
# which the pulse guard refuses. The decoder, tables and comparators are
# compared at their pins, which leaves the checker little more than the
# registers module.
MUTANT_JOB_busy_pattern_reset := --reset rst_sample_n=0 --reset-cycles 2 --control-rule off
MUTANT_BOXES_busy_pattern_reset := sdt_lane_decode sdt_qualifier sdt_class_tracker sdt_pattern_bank sdt_comparator

$(MUTANT_DIR)/%/func/passed: $(MUTANT_DIR)/%/netlist/synth.v $(MUTANT_LANE_NETLIST) tools/eqcheck_job.py
	$(call equivalence,sdt_lane,$(MUTANT_LANE_FILES),$(MUTANT_BOXES_$*),clk_sample,$(LANE_MACROS),--constant scan_en=0 --constant test_mode=0 $(MUTANT_JOB_$*),$(MUTANT_DIR)/$*/netlist,$(MUTANT_LANE_SYNTH))

$(MUTANT_DIR)/%/shift/passed: $(MUTANT_DIR)/%/netlist/synth.v $(MUTANT_LANE_NETLIST) tools/eqcheck_job.py
	$(call equivalence,sdt_lane,$(MUTANT_LANE_FILES),$(MUTANT_BOXES_$*),clk_sample,$(LANE_MACROS),--control-rule off --constant scan_en=1 $(MUTANT_JOB_$*),$(MUTANT_DIR)/$*/netlist,$(MUTANT_LANE_SYNTH))

.PHONY: prove-lane-mutants
prove-lane-mutants: $(foreach name,$(LANE_MUTANTS),$(MUTANT_DIR)/$(name)/func/passed $(MUTANT_DIR)/$(name)/shift/passed)

# Equivalence of the placed lane that CI builds: the scan flops are
# swapped in and stitched, so the chain outputs are taken off both sides and
# the scan controls are held at their functional values.
LANE_PLACED_NETLIST ?= build/lane/3_place.v
$(EQCHECK_DIR)/sdt_lane/placed/passed: $(LANE_PLACED_NETLIST) tools/eqcheck_job.py tools/drop_ports.py
	@rm -rf $(@D) && mkdir -p $(@D)/in
	gatesyn ref --top sdt_lane --lib $(STDCELL_SLOW) $(foreach lib,$(call sram_slow,$(LANE_MACROS)),--lib $(lib)) \
		--remove-port scan_out --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v \
		$(call snapshot,sdt_lane,$(LANE_FILES)) > $(@D)/ref.log 2>&1 || { cat $(@D)/ref.log; exit 1; }
	$(PYTHON) tools/drop_ports.py $(LANE_PLACED_NETLIST) $(@D)/in/synth.v scan_out
	cp -r $(SYNTH_DIR)/sdt_lane/stages $(@D)/in/stages
	$(PYTHON) tools/eqcheck_job.py --top sdt_lane --clock clk_sample \
		--lib $(STDCELL_SLOW) $(foreach lib,$(call sram_slow,$(LANE_MACROS)),--lib $(lib)) \
		--findings $(@D)/in/ref.findings --threads $(SYNTH_THREADS) \
		--constant scan_en=0 --constant test_mode=0 > $(@D)/job.yaml
	cd $$(realpath $(@D)) && eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; tail -1 run.log; exit $$status
	@touch $@

.PHONY: equivalence-lane-placed
equivalence-lane-placed: $(EQCHECK_DIR)/sdt_lane/placed/passed

# Survivors of the mutant check that no port shows are proved instead. The
# top is copied with one change in one instance, whose lane gets modules of
# its own while the other lanes stay boxes. That copy is synthesized and
# proved equal to its own reference, and then, with the inputs $(4) held, to
# the design's. $(1) instance path, $(2) text of its module, $(3) the change,
# $(4) job options of the second proof, $(5) more modules kept as boxes.
TOP_MUTANT_DIR := $(EQCHECK_DIR)/mutants/$(MUTANT_RELEASE)
MUTANT_LIBS := --lib $(STDCELL_SLOW) $(foreach lib,$(call sram_slow,$(LANE_MACROS) $(TOP_MACROS)),--lib $(lib))

define mutant_equivalence
	@rm -rf $(@D) && mkdir -p $(@D)/copy/in $(@D)/design/in
	$(PYTHON) checks/mutant_copy.py --top sdt_top --path $(1) --old "$(2)" --new "$(3)" \
		--golden $(@D)/rtl --mutant $(@D)/mutant $(MUTANT_TOP_FILES)
	gatesyn ref --top sdt_top $(MUTANT_LIBS) $(foreach box,sdt_lane $(5),--blackbox $(box)) --findings $(@D)/design/in/ref.findings \
		-o $(@D)/design/in/ref.v $(@D)/rtl/*.sv > $(@D)/design/ref.log 2>&1 || { cat $(@D)/design/ref.log; exit 1; }
	gatesyn ref --top sdt_top $(MUTANT_LIBS) $(foreach box,sdt_lane $(5),--blackbox $(box)) --findings $(@D)/copy/in/ref.findings \
		-o $(@D)/copy/in/ref.v $(@D)/mutant/*.sv > $(@D)/copy/ref.log 2>&1 || { cat $(@D)/copy/ref.log; exit 1; }
	SYNTH_TOP=sdt_top SYNTH_FILES="$$(ls $(@D)/mutant/*.sv)" SYNTH_SDC=constraints/sdt_top.sdc SYNTH_OUT=$(@D)/synth \
	SYNTH_BLACKBOX="sdt_lane $(5)" SYNTH_RESETS="rst_sample_n rst_fabric_n" SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@! grep '\[SDC-' $(@D)/synth.log || { echo "the constraints were not read cleanly"; exit 1; }
	for job in copy design; do cp $(@D)/synth/synth.v $(@D)/$$job/in/ && cp -r $(@D)/synth/stages $(@D)/$$job/in/ || exit 1; done
	$(PYTHON) tools/eqcheck_job.py --top sdt_top --clock clk_sample --clock clk_fabric $(MUTANT_LIBS) \
		--findings $(@D)/copy/in/ref.findings --threads $(SYNTH_THREADS) --control-rule off > $(@D)/copy/job.yaml
	$(PYTHON) tools/eqcheck_job.py --top sdt_top --clock clk_sample --clock clk_fabric $(MUTANT_LIBS) \
		--findings $(@D)/design/in/ref.findings --threads $(SYNTH_THREADS) --control-rule off $(4) > $(@D)/design/job.yaml
	for job in copy design; do \
		( cd $$(realpath $(@D)/$$job) && eqcheck --config job.yaml > run.log 2>&1 ); status=$$?; \
		echo "$$job: $$(tail -1 $(@D)/$$job/run.log)"; test $$status -eq 0 || exit $$status; \
	done
	@touch $@
endef

# test_mode stuck at 0 in lane 0's reset bypass. The bypass is off in
# functional mode, and in test mode the top's own synchronizer bypass holds
# the lane's reset input high, so the lane's reset stage is high one clock
# after test_mode rises.
$(TOP_MUTANT_DIR)/lane0_bypass/passed: $(MUTANT_TOP_SOURCES) checks/mutant_copy.py tools/eqcheck_job.py tools/synth.tcl
	$(call mutant_equivalence,u_lane0.u_reset,reset_stage | test_mode,reset_stage | 1'b0,--constant test_mode=0)

# The second flop of the request synchronizer without its reset, clocked
# on through the sample reset. Its first flop holds the reset value then,
# and the top's reset synchronizers keep the sample side in reset for three
# clk_sample edges or more, so both designs leave reset with the same value.
# Until that first edge the access start is held off by request_seen_low.
# The blocks around the handshake are compared at their pins, which leaves
# the checker the resets, the handshake and the lane bus.
AROUND_HANDSHAKE := sdt_timestamp sdt_merge sdt_sequencer sdt_trigger sdt_record_queue sdt_ahb_slave sdt_top_registers
REQUEST_SYNC_OLD := q <= RESET_VALUE;\n        end else begin\n            first_stage <= d;\n            q <= first_stage;\n        end\n    end
REQUEST_SYNC_NEW := // q has no reset\n        end else begin\n            first_stage <= d;\n        end\n    end\n\n    always_ff @(posedge clk) begin\n        q <= first_stage;\n    end

$(TOP_MUTANT_DIR)/request_sync_reset/passed: $(MUTANT_TOP_SOURCES) checks/mutant_copy.py tools/eqcheck_job.py tools/synth.tcl
	$(call mutant_equivalence,u_handshake.u_request_sync,$(REQUEST_SYNC_OLD),$(REQUEST_SYNC_NEW),--constant test_mode=0 \
		--reset rst_sample_n=0 --reset rst_fabric_n=0 --reset-cycles 4,$(AROUND_HANDSHAKE))

.PHONY: prove-top-mutants prove-top-mutants-open
prove-top-mutants: $(TOP_MUTANT_DIR)/lane0_bypass/passed

# Proofs that end with no answer so far, kept out of CI and listed as open
prove-top-mutants-open: $(TOP_MUTANT_DIR)/request_sync_reset/passed

# Gate-level simulation: the netlist runs from x on the kit's cell models,
# timing off. $(1) file list, $(2) testbench.
SIM = poppy sim
SIM_THREADS ?= 2
SIM_DEFINE = +define+
SIM_INCDIR = +incdir+
sim_gate = $(SIM) -nospecify --threads $(SIM_THREADS) -f $(1) --top $(2)

# Unit bench of the record queue with a time marker every 64 quiet cycles,
# one run a seed; a run exits nonzero on any miss
UNIT_DIR ?= build/unit
RECORD_QUEUE_SEEDS ?= 1 2 3
SRAM_MODELS := $(KIT_LIBS)/sg13g2_sram/verilog
RECORD_QUEUE_FILES := rtl/sdt_record_queue.sv rtl/sdt_sram_512x64.sv \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	tests/unit/record_queue/sdt_record_queue_tb.sv

.PHONY: unit-record-queue
unit-record-queue:
	@mkdir -p $(UNIT_DIR)/record_queue
	@for seed in $(RECORD_QUEUE_SEEDS); do \
		log=$(UNIT_DIR)/record_queue/seed$$seed.log; \
		poppy sim --top sdt_record_queue_tb -DFUNCTIONAL --threads 1 --seed $$seed $(RECORD_QUEUE_FILES) > $$log 2>&1 \
			|| { grep -v '^ *Time:' $$log | tail -n 25; echo "seed $$seed: FAIL"; exit 1; }; \
		echo "seed $$seed: $$(tail -n 1 $$log)"; \
	done

# Unit bench of the sequencer's window across the wrap of the 25-bit event
# time, 2^25 cycles; it exits nonzero on any miss
.PHONY: unit-sequencer
unit-sequencer:
	@mkdir -p $(UNIT_DIR)/sequencer
	@poppy sim --top sdt_sequencer_tb --threads 1 --seed 1 rtl/sdt_sequencer.sv tests/unit/sequencer/sdt_sequencer_tb.sv \
		> $(UNIT_DIR)/sequencer/run.log 2>&1 || { grep -v '^ *Time:' $(UNIT_DIR)/sequencer/run.log | tail -n 20; exit 1; }
	@tail -n 1 $(UNIT_DIR)/sequencer/run.log

# Unit bench of the lane back end, with a puppet in place of the decoder and
# a latch model of the clock gate cell, one run a seed
LANE_UNIT_SEEDS ?= 1 2 3
LANE_UNIT_FILES = $(filter-out %/sdt_lane_decode.sv,$(LANE_FILES)) \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	tests/unit/lane/sdt_lane_decode_puppet.sv tests/unit/lane/sg13g2_slgcp_1.sv \
	tests/unit/lane/sdt_lane_tb.sv

.PHONY: unit-lane
unit-lane:
	@test -n "$(strip $(LANE_FILES))" || { echo "no RTL files for sdt_lane: check its design description"; exit 1; }
	@mkdir -p $(UNIT_DIR)/lane
	@for seed in $(LANE_UNIT_SEEDS); do \
		log=$(UNIT_DIR)/lane/seed$$seed.log; \
		poppy sim --top sdt_lane_tb -DFUNCTIONAL --threads 1 --seed $$seed $(LANE_UNIT_FILES) +seed=$$seed > $$log 2>&1 \
			&& grep -q '^BENCH PASS' $$log \
			|| { grep -v '^ *Time:' $$log | tail -n 25; echo "seed $$seed: FAIL"; exit 1; }; \
		echo "seed $$seed: $$(grep '^BENCH' $$log)"; \
	done

# Unit bench of the decoder alone. The script builds the sample streams and
# predictions, and runs the simulator once a stream with the plusargs of
# that stream added to the command below.
DECODE_UNIT_FILES = $(filter %/sdt_input_register.sv %/sdt_dpll.sv %/sdt_usb_framer.sv \
	%/sdt_can_framer.sv %/sdt_lane_decode.sv,$(LANE_FILES)) tests/unit/decode/tb_lane_decode.sv
DECODE_UNIT_FLAGS ?=

.PHONY: unit-decode
unit-decode:
	@test -n "$(strip $(LANE_FILES))" || { echo "no RTL files for sdt_lane: check its design description"; exit 1; }
	@mkdir -p $(UNIT_DIR)/decode
	@$(PYTHON) tests/unit/decode/run_decode_bench.py --build $(UNIT_DIR)/decode $(DECODE_UNIT_FLAGS) \
		--simulator "poppy sim --top tb_lane_decode --threads 1 $(DECODE_UNIT_FILES)"

# The same bench and RTL of release 1.1, from the ECO's patched copy
.PHONY: unit-decode-eco1
unit-decode-eco1: $(ECO1_SRC)/applied
	@mkdir -p $(UNIT_DIR)/decode-eco1
	@$(PYTHON) $(ECO1_SRC)/tests/unit/decode/run_decode_bench.py --build $(UNIT_DIR)/decode-eco1 $(DECODE_UNIT_FLAGS) \
		--simulator "poppy sim --top tb_lane_decode --threads 1 $(addprefix $(ECO1_SRC)/,$(DECODE_UNIT_FILES))"

# The same bench and RTL of release 1.3
.PHONY: unit-decode-eco2
unit-decode-eco2: $(ECO2_SRC)/applied
	@mkdir -p $(UNIT_DIR)/decode-eco2
	@$(PYTHON) $(ECO2_SRC)/tests/unit/decode/run_decode_bench.py --build $(UNIT_DIR)/decode-eco2 $(DECODE_UNIT_FLAGS) \
		--simulator "poppy sim --top tb_lane_decode --threads 1 $(addprefix $(ECO2_SRC)/,$(DECODE_UNIT_FILES))"

# The same bench and RTL of release 1.4
.PHONY: unit-decode-eco3
unit-decode-eco3: $(ECO3_SRC)/applied
	@mkdir -p $(UNIT_DIR)/decode-eco3
	@$(PYTHON) $(ECO3_SRC)/tests/unit/decode/run_decode_bench.py --build $(UNIT_DIR)/decode-eco3 $(DECODE_UNIT_FLAGS) \
		--simulator "poppy sim --top tb_lane_decode --threads 1 $(addprefix $(ECO3_SRC)/,$(DECODE_UNIT_FILES))"

# The same bench and RTL of release 1.5
.PHONY: unit-decode-eco4
unit-decode-eco4: $(ECO4_SRC)/applied
	@mkdir -p $(UNIT_DIR)/decode-eco4
	@$(PYTHON) $(ECO4_SRC)/tests/unit/decode/run_decode_bench.py --build $(UNIT_DIR)/decode-eco4 $(DECODE_UNIT_FLAGS) \
		--simulator "poppy sim --top tb_lane_decode --threads 1 $(addprefix $(ECO4_SRC)/,$(DECODE_UNIT_FILES))"

# The same bench and RTL of release 1.6
.PHONY: unit-decode-eco5
unit-decode-eco5: $(ECO5_SRC)/applied
	@mkdir -p $(UNIT_DIR)/decode-eco5
	@$(PYTHON) $(ECO5_SRC)/tests/unit/decode/run_decode_bench.py --build $(UNIT_DIR)/decode-eco5 $(DECODE_UNIT_FLAGS) \
		--simulator "poppy sim --top tb_lane_decode --threads 1 $(addprefix $(ECO5_SRC)/,$(DECODE_UNIT_FILES))"

# Unit bench of the top with stand-in lanes: three seeds of the main run,
# and the time marker after 2^24 quiet cycles, about 20 s, in a run of its
# own. The bench reports a miss without $error, so a run passes only with
# exit 0 and BENCH PASS in its log.
TOP_UNIT_RUNS ?= seed=1 seed=2 seed=3 test=marker
TOP_UNIT_FILES = $(filter-out $(LANE_FILES),$(TOP_FILES)) \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	tests/unit/top/sdt_lane_stub.sv tests/unit/top/sdt_top_tb.sv

.PHONY: unit-top
unit-top:
	@test -n "$(strip $(TOP_FILES))" || { echo "no RTL files for sdt_top: check its design description"; exit 1; }
	@mkdir -p $(UNIT_DIR)/top
	@for run in $(TOP_UNIT_RUNS); do \
		log=$(UNIT_DIR)/top/$$(echo $$run | tr = _).log; \
		poppy sim --top sdt_top_tb -DFUNCTIONAL --threads 1 --seed 1 $(TOP_UNIT_FILES) +$$run > $$log 2>&1 \
			&& grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
			|| { grep -v '^ *Time:' $$log | tail -n 25; echo "$$run: FAIL"; exit 1; }; \
		echo "$$run: BENCH PASS"; \
	done

# The top-level bench on a case outside sign-off, by default canfd_long
# (about a million cycles of CAN FD at the edge jitter limits, under half a
# minute), with the bench and cases of release 1.1 from the ECO's patched
# copy. BENCH_RTL names the folder that holds the design's RTL files, so
# that release 1.0's RTL (BENCH_RTL=rtl) runs with the same bench and case.
# BENCH_SOURCES=build/eco2/src takes the bench and cases of release 1.3,
# can_intermission, can_overload and can_error_frame among them, and
# BENCH_SOURCES=build/eco3/src those of release 1.4, and
# BENCH_SOURCES=build/eco4/src those of release 1.5, and
# BENCH_SOURCES=build/eco5/src those of release 1.6.
BENCH_DIR ?= build/bench
BENCH_SOURCES ?= $(ECO1_SRC)
BENCH_RTL ?= $(BENCH_SOURCES)/rtl
BENCH_CASE ?= canfd_long
BENCH_PLUSARGS ?=
BENCH_FILES = $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach macro,$(LANE_MACROS) $(TOP_MACROS),$(SRAM_MODELS)/$(macro).v) \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(patsubst rtl/%,$(BENCH_RTL)/%,$(TOP_FILES)) $(BENCH_SOURCES)/tb/sdt_tb_pkg.sv $(BENCH_SOURCES)/tb/sdt_tb.sv

.PHONY: bench-case bench-canfd-long
bench-canfd-long: BENCH_CASE = canfd_long
bench-canfd-long: bench-case

bench-case: $(ECO1_SRC)/applied $(if $(filter $(ECO2_SRC)%,$(BENCH_SOURCES) $(BENCH_RTL)),$(ECO2_SRC)/applied) \
	$(if $(filter $(ECO3_SRC)%,$(BENCH_SOURCES) $(BENCH_RTL)),$(ECO3_SRC)/applied) \
	$(if $(filter $(ECO4_SRC)%,$(BENCH_SOURCES) $(BENCH_RTL)),$(ECO4_SRC)/applied) \
	$(if $(filter $(ECO5_SRC)%,$(BENCH_SOURCES) $(BENCH_RTL)),$(ECO5_SRC)/applied)
	@test -n "$(strip $(TOP_FILES))" || { echo "no RTL files for sdt_top: check its design description"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@log=$(BENCH_DIR)/$(BENCH_CASE)-$(subst /,_,$(BENCH_RTL)).log; \
	echo "$(BENCH_CASE) on $(BENCH_RTL), log in $$log"; \
	poppy sim --top sdt_tb -DFUNCTIONAL --timescale 1ns/1ps --threads 1 --build-threads 2 --seed 1 \
		$(BENCH_FILES) +test=$(BENCH_CASE) +cases=$(BENCH_SOURCES)/tests/cases $(BENCH_PLUSARGS) +period_ns=8.62 > $$log 2>&1 \
		&& tail -n 1 $$log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $$log \
		|| { grep -v '^ *Time:' $$log | tail -n 40; echo "$(BENCH_CASE): FAIL"; exit 1; }; \
	grep '^summary' $$log; echo "$(BENCH_CASE): BENCH PASS"

# Probes of the CAN start-of-frame count in release 1.1: the lane decoder's
# RTL and the model on the same sampled lines (valid gaps, reset and MODE
# writes, the restart after an error), which must give the same frames.
# PROBE_SRC names another copy of the sources.
PROBE_DIR ?= build/probes
CAN_PROBES := reset_and_mode error_restart valid_gaps later_frames

# $(1) probes, $(2) folder of their logs
define run_probes
	@mkdir -p $(2)
	@status=0; for probe in $(1); do \
		PROBE_SRC=$(PROBE_SRC) PROBE_REFERENCE=$(ECO1_SRC) PROBE_BUILD=$(2)/$$probe \
		PROBE_SIMULATOR="poppy sim --top tb_probe --threads 1" \
			$(PYTHON) tests/probes/$$probe.py 1e6 8e6 > $(2)/$$probe.log 2>&1 || status=1; \
		echo "$$probe: $$(tail -n 1 $(2)/$$probe.log)"; \
	done; exit $$status
endef

.PHONY: probe-can-quiet
probe-can-quiet: PROBE_SRC ?= $(ECO1_SRC)
probe-can-quiet: $(ECO1_SRC)/applied
	$(call run_probes,$(CAN_PROBES),$(PROBE_DIR))

# Probes of release 1.3: a start of frame in the third bit of intermission
# at the edges of its window, after flags, resets and register writes, the
# restart after an error, and USB decoding against release 1.2's RTL. Release
# 1.2 fails the first. The open probes fail until the findings they show are
# fixed, and are kept out of CI.
INTERMISSION_PROBES := intermission error_restart usb_unchanged

.PHONY: probe-can-intermission probe-can-intermission-open
probe-can-intermission: PROBE_SRC ?= $(ECO2_SRC)
probe-can-intermission: $(ECO1_SRC)/applied $(ECO2_SRC)/applied
	$(call run_probes,$(INTERMISSION_PROBES),$(PROBE_DIR)/intermission)

probe-can-intermission-open: PROBE_SRC ?= $(ECO2_SRC)
probe-can-intermission-open: $(ECO1_SRC)/applied $(ECO2_SRC)/applied
	$(call run_probes,intermission_open,$(PROBE_DIR)/intermission)

# USB HS at the edge-jitter limit on release 1.6's sources: edges drawn
# inside the limit, and every edge at the limit or 0.01 sample inside it
.PHONY: probe-usb-jitter-limit
probe-usb-jitter-limit: PROBE_SRC ?= $(ECO5_SRC)
probe-usb-jitter-limit: $(ECO1_SRC)/applied $(ECO5_SRC)/applied
	$(call run_probes,usb_jitter_limit,$(PROBE_DIR)/usb)

# The same with the signs of every edge at the limit searched for the least
# margin, outside CI (about five minutes). With PROBE_SRC=build/eco3/src,
# after make eco3-source, it runs release 1.4 at its own gains and fails.
.PHONY: probe-usb-jitter-search
probe-usb-jitter-search: PROBE_SRC ?= $(ECO5_SRC)
probe-usb-jitter-search: $(ECO1_SRC)/applied $(ECO5_SRC)/applied
	$(call run_probes,usb_jitter_search,$(PROBE_DIR)/usb)

# USB HS packets with SYNCs of 4 to 11 bits inside the edge-jitter limit on
# release 1.6's sources, through the lane decoder's RTL and the model. With
# PROBE_SRC=build/eco4/src, after make eco4-source, it runs release 1.5 and
# fails.
.PHONY: probe-usb-short-sync
probe-usb-short-sync: PROBE_SRC ?= $(ECO5_SRC)
probe-usb-short-sync: $(ECO1_SRC)/applied $(ECO5_SRC)/applied
	$(call run_probes,usb_short_sync,$(PROBE_DIR)/usb)

# Longer packets at the limit, one in ten after a SYNC of 4 to 11 bits, in
# 100 runs, outside CI
.PHONY: probe-usb-short-sync-long
probe-usb-short-sync-long: PROBE_SRC ?= $(ECO5_SRC)
probe-usb-short-sync-long: $(ECO1_SRC)/applied $(ECO5_SRC)/applied
	$(call run_probes,usb_short_sync_long,$(PROBE_DIR)/usb)
