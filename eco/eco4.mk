# ECO 4 (release 1.5): the lane laid out again from release 1.5's RTL
#
# The patches of eco/eco1 to eco/eco4 are applied to a copy of the sources.
# The USB loop's mend changes the cone of the loop's phase register, and
# taken into release 1.4's routed lane as a functional ECO it missed setup
# by 1.6 ns (make eco4-functional-attempt runs that stage). So the lane is
# run again through the flow on the patched synthesis, in release 1.4's
# floorplan and with its pins, and takes spare groups as release 1.2 did.
# The top keeps release 1.4's database and takes the new lane's GDS and
# views.

ECO4_PATCHES := $(sort $(wildcard eco/eco4/*.patch))
ECO4_RUN_DIR := $(ECO4_DIR)/run
ECO4_LANE_DIR := $(ECO4_DIR)/lane
ECO4_ATTEMPT_DIR := $(ECO4_DIR)/attempt
ECO4_TOP_DIR := $(ECO4_DIR)/top
ECO4_LANE_SPEFS := $(foreach corner,$(CORNERS),$(ECO4_LANE_DIR)/final_$(corner).spef)
ECO4_TOP_SPEFS := $(foreach corner,$(CORNERS),$(ECO4_TOP_DIR)/final_$(corner).spef)
ECO4_LANE_LIBS := $(foreach corner,$(CORNERS),$(ECO4_LANE_DIR)/sdt_lane_$(corner).lib)
ECO4_TOP_LIBS := $(foreach corner,$(CORNERS),$(ECO4_TOP_DIR)/sdt_top_$(corner).lib)

.PHONY: eco4-source eco4-changed-registers eco4-lane eco4-top eco4 eco4-pictures eco4-functional-attempt

# Patched copy
$(ECO4_SRC)/applied: $(call stamp,$(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO1_COPIED))
	@test -n "$(strip $(ECO1_COPIED))" || { echo "eco4: no tracked files to copy"; exit 1; }
	rm -rf $(ECO4_SRC) && mkdir -p $(ECO4_SRC)
	cp --parents $(ECO1_COPIED) $(ECO4_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES); do \
	    patch -p1 -s -d $(ECO4_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO4_SRC) && find . -type f ! -name applied | sort | xargs sha256sum > applied

eco4-source: $(ECO4_SRC)/applied

# Changed registers and their new cones: release 1.4's synthesis against
# release 1.5's, with release 1.4's routed netlist as the layout whose nets
# the new cones may read
ECO4_CHANGED = $(PYTHON) flow/eco/changed_registers.py --top sdt_lane --released $(ECO3_LANE_NETLIST) \
	--patched $(ECO4_LANE_NETLIST) --cells $(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	--liberty $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib --prefix eco4_ \
	$(foreach macro,$(LANE_MACROS),--macro $(KIT_LIBS)/sg13g2_sram/verilog/$(macro).v)

eco4-changed-registers: $(call stamp,$(ECO3_LANE_NETLIST) $(ECO4_LANE_NETLIST) flow/eco/changed_registers.py)
	mkdir -p $(ECO4_DIR)
	$(ECO4_CHANGED) --out $(ECO4_DIR)/changed_registers.json

# The functional ECO that was tried first: the changed registers' cones
# copied into release 1.4's routed lane, to the stage's own timing report
$(ECO4_ATTEMPT_DIR)/patch.tcl: $(call stamp,$(ECO3_LANE_NETLIST) $(ECO4_LANE_NETLIST) $(ECO3_LANE_DIR)/final.v \
	flow/eco/changed_registers.py)
	mkdir -p $(ECO4_ATTEMPT_DIR)/logs $(ECO4_ATTEMPT_DIR)/reports
	$(ECO4_CHANGED) --layout $(ECO3_LANE_DIR)/final.v --out $(ECO4_ATTEMPT_DIR)/changed.json --patch $@ \
	    > $(ECO4_ATTEMPT_DIR)/logs/changed_registers.log 2>&1 || \
	    { cat $(ECO4_ATTEMPT_DIR)/logs/changed_registers.log; rm -f $@; exit 1; }
	grep -v '^  ' $(ECO4_ATTEMPT_DIR)/logs/changed_registers.log

eco4-functional-attempt: $(call stamp,$(ECO3_LANE_DIR)/final.odb $(ECO4_ATTEMPT_DIR)/patch.tcl flow/eco/functional.tcl)
	$(LANE_ENV) RESULTS_DIR=$(ECO4_ATTEMPT_DIR) REPORTS_DIR=$(ECO4_ATTEMPT_DIR)/reports NETLIST=$(ECO4_LANE_NETLIST) \
	    ECO_START=$(ECO3_LANE_DIR)/final.odb ECO_PATCH=$(ECO4_ATTEMPT_DIR)/patch.tcl \
	    $(PNR) flow/eco/functional.tcl > $(ECO4_ATTEMPT_DIR)/logs/5_2_functional_eco.log 2>&1; \
	grep -v '^eco: new register' $(ECO4_ATTEMPT_DIR)/logs/5_2_functional_eco.log | grep '^eco:\|DPL-9537\|^ *final\|RSZ-0062\|5_2 eco route'

# Lane: the flow's stages on release 1.5's synthesis, as for release 1.0
ECO4_RUN_ENV = $(LANE_ENV) RESULTS_DIR=$(ECO4_RUN_DIR) REPORTS_DIR=$(ECO4_RUN_DIR)/reports \
	NETLIST=$(ECO4_LANE_NETLIST)

# Release 1.4's pins, so that the lane's boundary stays as released
$(ECO4_RUN_DIR)/released_pins.tcl: $(call stamp,$(ECO3_LANE_DIR)/final.def flow/lane/released_pins.py)
	mkdir -p $(ECO4_RUN_DIR)/logs $(ECO4_RUN_DIR)/reports
	$(PYTHON) flow/lane/released_pins.py --def $(ECO3_LANE_DIR)/final.def --out $@

$(ECO4_RUN_DIR)/1_floorplan.odb: $(call stamp,$(ECO4_LANE_NETLIST) constraints/sdt_lane.sdc $(LANE_SCRIPTS) \
	$(ECO4_RUN_DIR)/released_pins.tcl)
	mkdir -p $(ECO4_RUN_DIR)/logs $(ECO4_RUN_DIR)/reports
	$(ECO4_RUN_ENV) RELEASED_PINS=$(ECO4_RUN_DIR)/released_pins.tcl $(PNR) flow/lane/floorplan.tcl > $(ECO4_RUN_DIR)/logs/1_floorplan.log 2>&1 || \
	    { tail -n 20 $(ECO4_RUN_DIR)/logs/1_floorplan.log; exit 1; }

$(ECO4_RUN_DIR)/2_grid.odb: $(call stamp,$(ECO4_RUN_DIR)/1_floorplan.odb)
	$(ECO4_RUN_ENV) $(PNR) flow/lane/grid.tcl > $(ECO4_RUN_DIR)/logs/2_grid.log 2>&1 || \
	    { tail -n 20 $(ECO4_RUN_DIR)/logs/2_grid.log; exit 1; }

$(ECO4_RUN_DIR)/3_place.odb: $(call stamp,$(ECO4_RUN_DIR)/2_grid.odb)
	$(ECO4_RUN_ENV) $(PNR) flow/place.tcl > $(ECO4_RUN_DIR)/logs/3_place.log 2>&1 || \
	    { tail -n 20 $(ECO4_RUN_DIR)/logs/3_place.log; exit 1; }

$(ECO4_RUN_DIR)/4_cts.odb: $(call stamp,$(ECO4_RUN_DIR)/3_place.odb flow/cts.tcl)
	$(ECO4_RUN_ENV) $(PNR) flow/cts.tcl > $(ECO4_RUN_DIR)/logs/4_cts.log 2>&1 || \
	    { tail -n 20 $(ECO4_RUN_DIR)/logs/4_cts.log; exit 1; }

$(ECO4_RUN_DIR)/5_1_global_route.odb: $(call stamp,$(ECO4_RUN_DIR)/4_cts.odb flow/global_route.tcl)
	$(ECO4_RUN_ENV) $(PNR) flow/global_route.tcl > $(ECO4_RUN_DIR)/logs/5_1_global_route.log 2>&1 || \
	    { tail -n 20 $(ECO4_RUN_DIR)/logs/5_1_global_route.log; exit 1; }

$(ECO4_RUN_DIR)/5_2_route.odb: $(call stamp,$(ECO4_RUN_DIR)/5_1_global_route.odb flow/route.tcl)
	$(ECO4_RUN_ENV) $(PNR) flow/route.tcl > $(ECO4_RUN_DIR)/logs/5_2_route.log 2>&1 || \
	    { tail -n 20 $(ECO4_RUN_DIR)/logs/5_2_route.log; exit 1; }

$(ECO4_RUN_DIR)/5_3_eco.odb: $(call stamp,$(ECO4_RUN_DIR)/5_2_route.odb flow/eco.tcl)
	$(ECO4_RUN_ENV) $(PNR) flow/eco.tcl > $(ECO4_RUN_DIR)/logs/5_3_eco.log 2>&1 || \
	    { tail -n 20 $(ECO4_RUN_DIR)/logs/5_3_eco.log; exit 1; }

$(ECO4_RUN_DIR)/final.odb: $(call stamp,$(ECO4_RUN_DIR)/5_3_eco.odb flow/finish.tcl)
	$(ECO4_RUN_ENV) $(PNR) flow/finish.tcl > $(ECO4_RUN_DIR)/logs/6_finish.log 2>&1 || \
	    { tail -n 20 $(ECO4_RUN_DIR)/logs/6_finish.log; exit 1; }

$(ECO4_RUN_DIR)/final.def $(ECO4_RUN_DIR)/final.v: $(ECO4_RUN_DIR)/final.odb

# Spare groups in the new run's fill gaps, as release 1.2 placed them, and
# then the markers, fill, GDS, parasitics and views as in the flow
ECO4_LANE_ENV = $(LANE_ENV) RESULTS_DIR=$(ECO4_LANE_DIR) REPORTS_DIR=$(ECO4_LANE_DIR)/reports \
	NETLIST=$(ECO4_LANE_NETLIST)

$(ECO4_LANE_DIR)/plan.tcl: $(call stamp,$(ECO4_RUN_DIR)/final.def flow/spares/plan.py $(SPARE_GROUP))
	mkdir -p $(ECO4_LANE_DIR)/logs $(ECO4_LANE_DIR)/reports
	$(call SPARE_PLAN,$(ECO4_RUN_DIR)/final.def,$@) > $(ECO4_LANE_DIR)/logs/5_2_plan.log 2>&1 || \
	    { cat $(ECO4_LANE_DIR)/logs/5_2_plan.log; rm -f $@; exit 1; }
	cat $(ECO4_LANE_DIR)/logs/5_2_plan.log

$(ECO4_LANE_DIR)/5_2_route.odb: $(call stamp,$(ECO4_RUN_DIR)/final.odb $(ECO4_LANE_DIR)/plan.tcl flow/spares/spares.tcl)
	$(ECO4_LANE_ENV) SPARE_START=$(ECO4_RUN_DIR)/final.odb SPARE_PLAN=$(ECO4_LANE_DIR)/plan.tcl \
	    $(PNR) flow/spares/spares.tcl > $(ECO4_LANE_DIR)/logs/5_2_spares.log 2>&1 || \
	    { tail -n 20 $(ECO4_LANE_DIR)/logs/5_2_spares.log; exit 1; }

$(ECO4_LANE_DIR)/5_3_eco.odb: $(call stamp,$(ECO4_LANE_DIR)/5_2_route.odb flow/eco.tcl)
	$(ECO4_LANE_ENV) $(PNR) flow/eco.tcl > $(ECO4_LANE_DIR)/logs/5_3_eco.log 2>&1 || \
	    { tail -n 20 $(ECO4_LANE_DIR)/logs/5_3_eco.log; exit 1; }

$(ECO4_LANE_DIR)/final.odb: $(call stamp,$(ECO4_LANE_DIR)/5_3_eco.odb flow/finish.tcl)
	$(ECO4_LANE_ENV) $(PNR) flow/finish.tcl > $(ECO4_LANE_DIR)/logs/6_finish.log 2>&1 || \
	    { tail -n 20 $(ECO4_LANE_DIR)/logs/6_finish.log; exit 1; }

$(ECO4_LANE_DIR)/final.def $(ECO4_LANE_DIR)/final.v: $(ECO4_LANE_DIR)/final.odb

$(ECO4_LANE_DIR)/final.gds: $(call stamp,$(ECO4_LANE_DIR)/final.def flow/merge_gds.py)
	$(ECO4_LANE_ENV) FINAL_DEF=$(ECO4_LANE_DIR)/final.def GDS=$@ CELL_GDS=$(CELL_GDS) \
	    MACRO_GDS="$(call sram,gds,256x32,.gds) $(call sram,gds,256x64,.gds)" \
	    $(KLAYOUT) -zz -r flow/merge_gds.py > $(ECO4_LANE_DIR)/logs/6_gds.log 2>&1 || \
	    { tail -n 20 $(ECO4_LANE_DIR)/logs/6_gds.log; exit 1; }

$(ECO4_LANE_SPEFS) &: $(call stamp,$(ECO4_LANE_DIR)/final.odb flow/spef.tcl)
	$(ECO4_LANE_ENV) $(PNR) flow/spef.tcl > $(ECO4_LANE_DIR)/logs/7_spef.log 2>&1 || \
	    { tail -n 20 $(ECO4_LANE_DIR)/logs/7_spef.log; exit 1; }

# One session a corner, so that each view holds its own corner's delays
$(ECO4_LANE_DIR)/sdt_lane.lef: $(call stamp,$(ECO4_LANE_DIR)/final.odb $(ECO4_LANE_SPEFS) flow/abstract.tcl)
	for corner in $(CORNERS); do \
	    $(ECO4_LANE_ENV) CORNER=$$corner $(PNR) flow/abstract.tcl > $(ECO4_LANE_DIR)/logs/8_abstract_$$corner.log 2>&1 || \
	        { tail -n 20 $(ECO4_LANE_DIR)/logs/8_abstract_$$corner.log; exit 1; }; \
	done

$(ECO4_LANE_LIBS): $(ECO4_LANE_DIR)/sdt_lane.lef

eco4-lane: $(ECO4_LANE_DIR)/final.gds $(ECO4_LANE_DIR)/sdt_lane.lef $(ECO4_LANE_SPEFS)

# Top: release 1.4's database, wires and parasitics, with the new lane's
# GDS merged in and views read on the new lane's views
ECO4_TOP_ENV = $(TOP_ENV) RESULTS_DIR=$(ECO4_TOP_DIR) REPORTS_DIR=$(ECO4_TOP_DIR)/reports \
	MACRO_LEFS="$(call sram,lef,512x64,.lef) $(ECO4_LANE_DIR)/sdt_lane.lef" \
	MACRO_LIBS_SLOW="$(call sram,lib,512x64,_slow_1p08V_125C.lib) $(ECO4_LANE_DIR)/sdt_lane_slow_1p08V_125C.lib" \
	MACRO_LIBS_TYP="$(call sram,lib,512x64,_typ_1p20V_25C.lib) $(ECO4_LANE_DIR)/sdt_lane_typ_1p20V_25C.lib" \
	MACRO_LIBS_FAST="$(call sram,lib,512x64,_fast_1p32V_m55C.lib) $(ECO4_LANE_DIR)/sdt_lane_fast_1p32V_m40C.lib"

$(ECO4_TOP_DIR)/final.odb $(ECO4_TOP_DIR)/final.def $(ECO4_TOP_DIR)/final.v $(ECO4_TOP_SPEFS): $(ECO4_TOP_DIR)/%: $(ECO3_TOP_DIR)/%
	@mkdir -p $(ECO4_TOP_DIR)/logs $(ECO4_TOP_DIR)/reports
	cp $< $@

$(ECO4_TOP_DIR)/final.gds: $(call stamp,$(ECO4_TOP_DIR)/final.def $(ECO4_LANE_DIR)/final.gds flow/merge_gds.py)
	$(ECO4_TOP_ENV) FINAL_DEF=$(ECO4_TOP_DIR)/final.def GDS=$@ CELL_GDS=$(CELL_GDS) \
	    MACRO_GDS="$(call sram,gds,512x64,.gds) $(ECO4_LANE_DIR)/final.gds" \
	    $(KLAYOUT) -zz -r flow/merge_gds.py > $(ECO4_TOP_DIR)/logs/6_gds.log 2>&1 || \
	    { tail -n 20 $(ECO4_TOP_DIR)/logs/6_gds.log; exit 1; }

$(ECO4_TOP_DIR)/sdt_top.lef: $(call stamp,$(ECO4_TOP_DIR)/final.odb $(ECO4_TOP_SPEFS) $(ECO4_LANE_LIBS) flow/abstract.tcl)
	for corner in $(CORNERS); do \
	    $(ECO4_TOP_ENV) CORNER=$$corner $(PNR) flow/abstract.tcl > $(ECO4_TOP_DIR)/logs/8_abstract_$$corner.log 2>&1 || \
	        { tail -n 20 $(ECO4_TOP_DIR)/logs/8_abstract_$$corner.log; exit 1; }; \
	done

$(ECO4_TOP_LIBS): $(ECO4_TOP_DIR)/sdt_top.lef

eco4-top: $(ECO4_TOP_DIR)/final.gds $(ECO4_TOP_DIR)/final.v $(ECO4_TOP_SPEFS)
eco4: eco4-lane eco4-top

# Picture of the new lane's routed layout, with the supply layers hidden
$(ECO4_LANE_DIR)/sdt_lane_routed.png: $(call stamp,$(ECO4_LANE_DIR)/final.def flow/picture.tcl)
	$(ECO4_LANE_ENV) PICTURE_DEF=$(ECO4_LANE_DIR)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init flow/picture.tcl > $(ECO4_LANE_DIR)/logs/picture_routed.log 2>&1

eco4-pictures: $(ECO4_LANE_DIR)/sdt_lane_routed.png
