# Functional ECO 2 (release 1.3) as a metal-only change on release 1.2
#
# The patches of eco/eco1 and then eco/eco2 are applied to a copy of the
# sources. The lane is changed on release 1.2's routed database with no
# base-layer shape touched; the top keeps release 1.2's database and takes
# the new lane's GDS and views.

ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_LANE_DIR := $(ECO2_DIR)/lane
ECO2_TOP_DIR := $(ECO2_DIR)/top

.PHONY: eco2-source

# Patched copy
$(ECO2_SRC)/applied: $(call stamp,$(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO1_COPIED))
	@test -n "$(strip $(ECO1_COPIED))" || { echo "eco2: no tracked files to copy"; exit 1; }
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp --parents $(ECO1_COPIED) $(ECO2_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do \
	    patch -p1 -s -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO2_SRC) && find . -type f ! -name applied | sort | xargs sha256sum > applied

eco2-source: $(ECO2_SRC)/applied

# The layer plan. New wire runs on Metal1 to Metal3, Metal1 for the ways
# into pins. Released wire changes on Via3 and Metal4 too, where a branch
# to a pin that leaves its net came down from Metal4 and where the router
# moves a released wire there to make way. Metal5, TopMetal1, TopMetal2
# and their vias stay.
ECO2_ROUTE_LAYERS := Metal1-Metal3
ECO2_LAYERS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4
ECO2_LANE_SPEFS := $(foreach corner,$(CORNERS),$(ECO2_LANE_DIR)/final_$(corner).spef)
ECO2_TOP_SPEFS := $(foreach corner,$(CORNERS),$(ECO2_TOP_DIR)/final_$(corner).spef)
ECO2_LANE_LIBS := $(foreach corner,$(CORNERS),$(ECO2_LANE_DIR)/sdt_lane_$(corner).lib)
ECO2_TOP_LIBS := $(foreach corner,$(CORNERS),$(ECO2_TOP_DIR)/sdt_top_$(corner).lib)

.PHONY: eco2-lane eco2-top eco2 eco2-pictures

# The change's cone: release 1.2's routed netlist against the synthesis of
# the patched RTL
ECO2_CHANGED = $(PYTHON) flow/eco/changed_registers.py --top sdt_lane \
	--cells $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	--liberty $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(LANE_MACROS),--macro $(KIT_LIBS)/sg13g2_sram/verilog/$(macro).v)

$(ECO2_LANE_DIR)/changed.json: $(call stamp,$(SPARES_LANE_DIR)/final.v $(ECO2_LANE_NETLIST) flow/eco/changed_registers.py)
	mkdir -p $(ECO2_LANE_DIR)/logs $(ECO2_LANE_DIR)/reports
	$(ECO2_CHANGED) --released $(SPARES_LANE_DIR)/final.v --patched $(ECO2_LANE_NETLIST) --out $@ \
	    > $(ECO2_LANE_DIR)/logs/changed_registers.log 2>&1 || \
	    { cat $(ECO2_LANE_DIR)/logs/changed_registers.log; rm -f $@; exit 1; }
	grep '^changed registers' $(ECO2_LANE_DIR)/logs/changed_registers.log

# The changed registers alone, from release 1.2's synthesis (release 1.1's
# RTL) and release 1.3's. ECO 2 moves the CAN quiet threshold from
# {6'd10, 24'd0} to {6'd9, 24'h540000}, so exactly the flip-flops of the bits
# that differ must change.
QUIET_THRESHOLD_BITS := 18 20 22 24 25

.PHONY: eco2-changed-registers
eco2-changed-registers: $(call stamp,$(ECO1_LANE_NETLIST) $(ECO2_LANE_NETLIST) flow/eco/changed_registers.py)
	mkdir -p $(ECO2_DIR)
	$(ECO2_CHANGED) --released $(ECO1_LANE_NETLIST) --patched $(ECO2_LANE_NETLIST) \
	    $(foreach bit,$(QUIET_THRESHOLD_BITS),--expect u_decode.u_dpll.quiet_threshold[$(bit)]) \
	    --out $(ECO2_DIR)/changed_registers.json

# Spares for the changed pins, and what the released nets keep
$(ECO2_LANE_DIR)/plan.tcl: $(call stamp,$(ECO2_LANE_DIR)/changed.json $(ECO2_LANE_NETLIST) $(SPARES_LANE_DIR)/final.def \
	flow/eco/metal_plan.py flow/eco/changed_registers.py)
	$(PYTHON) flow/eco/metal_plan.py --changed $(ECO2_LANE_DIR)/changed.json --patched $(ECO2_LANE_NETLIST) \
	    --released $(SPARES_LANE_DIR)/final.v \
	    --top sdt_lane --def $(SPARES_LANE_DIR)/final.def --lef $(TECH_LEF) --lef $(CELL_LEF) \
	    --cells $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	    $(foreach macro,$(LANE_MACROS),--macro $(KIT_LIBS)/sg13g2_sram/verilog/$(macro).v) \
	    --liberty $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib --layers $(ECO2_LAYERS) \
	    --out $@ --report $(ECO2_LANE_DIR)/reports/plan.rpt

# Lane: the metal change on release 1.2's routed database, then the GDS,
# parasitics and views as in the flow
ECO2_LANE_ENV = $(LANE_ENV) RESULTS_DIR=$(ECO2_LANE_DIR) REPORTS_DIR=$(ECO2_LANE_DIR)/reports \
	NETLIST=$(ECO2_LANE_NETLIST)

$(ECO2_LANE_DIR)/final.odb: $(call stamp,$(SPARES_LANE_DIR)/final.odb $(SPARES_LANE_DIR)/final.def $(ECO2_LANE_DIR)/plan.tcl flow/eco/metal.tcl)
	$(ECO2_LANE_ENV) ECO_START=$(SPARES_LANE_DIR)/final.odb ECO_START_DEF=$(SPARES_LANE_DIR)/final.def METAL_PLAN=$(ECO2_LANE_DIR)/plan.tcl \
	    METAL_LAYERS=$(ECO2_LAYERS) METAL_ROUTE_LAYERS=$(ECO2_ROUTE_LAYERS) METAL_PREFIX=eco2_ $(PNR) flow/eco/metal.tcl > $(ECO2_LANE_DIR)/logs/6_metal_eco.log 2>&1 || \
	    { tail -n 20 $(ECO2_LANE_DIR)/logs/6_metal_eco.log; exit 1; }

$(ECO2_LANE_DIR)/final.def $(ECO2_LANE_DIR)/final.v: $(ECO2_LANE_DIR)/final.odb

$(ECO2_LANE_DIR)/final.gds: $(call stamp,$(ECO2_LANE_DIR)/final.def flow/merge_gds.py)
	$(ECO2_LANE_ENV) FINAL_DEF=$(ECO2_LANE_DIR)/final.def GDS=$@ CELL_GDS=$(CELL_GDS) \
	    MACRO_GDS="$(call sram,gds,256x32,.gds) $(call sram,gds,256x64,.gds)" \
	    $(KLAYOUT) -zz -r flow/merge_gds.py > $(ECO2_LANE_DIR)/logs/6_gds.log 2>&1 || \
	    { tail -n 20 $(ECO2_LANE_DIR)/logs/6_gds.log; exit 1; }

$(ECO2_LANE_SPEFS) &: $(call stamp,$(ECO2_LANE_DIR)/final.odb flow/spef.tcl)
	$(ECO2_LANE_ENV) $(PNR) flow/spef.tcl > $(ECO2_LANE_DIR)/logs/7_spef.log 2>&1 || \
	    { tail -n 20 $(ECO2_LANE_DIR)/logs/7_spef.log; exit 1; }

$(ECO2_LANE_DIR)/sdt_lane.lef: $(call stamp,$(ECO2_LANE_DIR)/final.odb $(ECO2_LANE_SPEFS) flow/abstract.tcl)
	for corner in $(CORNERS); do \
	    $(ECO2_LANE_ENV) CORNER=$$corner $(PNR) flow/abstract.tcl > $(ECO2_LANE_DIR)/logs/8_abstract_$$corner.log 2>&1 || exit 1; \
	done

$(ECO2_LANE_LIBS): $(ECO2_LANE_DIR)/sdt_lane.lef

eco2-lane: $(ECO2_LANE_DIR)/final.gds $(ECO2_LANE_DIR)/sdt_lane.lef $(ECO2_LANE_SPEFS)

# Top: release 1.2's database, wires and parasitics, with the new lane's
# GDS merged in and views read on the new lane's views
ECO2_TOP_ENV = $(TOP_ENV) RESULTS_DIR=$(ECO2_TOP_DIR) REPORTS_DIR=$(ECO2_TOP_DIR)/reports \
	MACRO_LEFS="$(call sram,lef,512x64,.lef) $(ECO2_LANE_DIR)/sdt_lane.lef" \
	MACRO_LIBS_SLOW="$(call sram,lib,512x64,_slow_1p08V_125C.lib) $(ECO2_LANE_DIR)/sdt_lane_slow_1p08V_125C.lib" \
	MACRO_LIBS_TYP="$(call sram,lib,512x64,_typ_1p20V_25C.lib) $(ECO2_LANE_DIR)/sdt_lane_typ_1p20V_25C.lib" \
	MACRO_LIBS_FAST="$(call sram,lib,512x64,_fast_1p32V_m55C.lib) $(ECO2_LANE_DIR)/sdt_lane_fast_1p32V_m40C.lib"

$(ECO2_TOP_DIR)/final.odb $(ECO2_TOP_DIR)/final.def $(ECO2_TOP_DIR)/final.v $(ECO2_TOP_SPEFS): $(ECO2_TOP_DIR)/%: $(SPARES_TOP_DIR)/%
	@mkdir -p $(ECO2_TOP_DIR)/logs $(ECO2_TOP_DIR)/reports
	cp $< $@

$(ECO2_TOP_DIR)/final.gds: $(call stamp,$(ECO2_TOP_DIR)/final.def $(ECO2_LANE_DIR)/final.gds flow/merge_gds.py)
	$(ECO2_TOP_ENV) FINAL_DEF=$(ECO2_TOP_DIR)/final.def GDS=$@ CELL_GDS=$(CELL_GDS) \
	    MACRO_GDS="$(call sram,gds,512x64,.gds) $(ECO2_LANE_DIR)/final.gds" \
	    $(KLAYOUT) -zz -r flow/merge_gds.py > $(ECO2_TOP_DIR)/logs/6_gds.log 2>&1 || \
	    { tail -n 20 $(ECO2_TOP_DIR)/logs/6_gds.log; exit 1; }

$(ECO2_TOP_DIR)/sdt_top.lef: $(call stamp,$(ECO2_TOP_DIR)/final.odb $(ECO2_TOP_SPEFS) $(ECO2_LANE_LIBS) flow/abstract.tcl)
	for corner in $(CORNERS); do \
	    $(ECO2_TOP_ENV) CORNER=$$corner $(PNR) flow/abstract.tcl > $(ECO2_TOP_DIR)/logs/8_abstract_$$corner.log 2>&1 || \
	        { tail -n 20 $(ECO2_TOP_DIR)/logs/8_abstract_$$corner.log; exit 1; }; \
	done

$(ECO2_TOP_LIBS): $(ECO2_TOP_DIR)/sdt_top.lef

eco2-top: $(ECO2_TOP_DIR)/final.gds $(ECO2_TOP_DIR)/final.v $(ECO2_TOP_SPEFS)
eco2: eco2-lane eco2-top

# Picture of the change, drawn from the two DEFs
$(ECO2_LANE_DIR)/sdt_lane_eco2.svg: $(call stamp,$(ECO2_LANE_DIR)/final.def flow/eco/metal_picture.py)
	$(PYTHON) flow/eco/metal_picture.py --before $(SPARES_LANE_DIR)/final.def --after $(ECO2_LANE_DIR)/final.def \
	    --report $(ECO2_LANE_DIR)/reports/6_metal_eco.rpt --lef $(TECH_LEF) --lef $(CELL_LEF) \
	    --title "sdt_lane, release 1.3 against 1.2:" -o $@

eco2-pictures: $(ECO2_LANE_DIR)/sdt_lane_eco2.svg
