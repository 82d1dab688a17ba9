# Layout stages of the lane partition and the top
#
# The router command comes from the tools include as $(PNR), which runs one
# Tcl script and exits. Pictures are drawn by OpenROAD from the DEF.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
OPENROAD ?= openroad
KLAYOUT ?= klayout
CELL_GDS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
# The layouts on record were made with 8 threads; the router can take other
# paths with another count, so the count is pinned for a rebuild.
LAYOUT_THREADS ?= 8
LANE_NETLIST ?= build/synth/lane/sdt_lane.v
TOP_NETLIST ?= build/synth/top/sdt_top.v
LANE_DIR := build/lane
TOP_DIR := build/top
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LANE_SPEFS := $(foreach corner,$(CORNERS),$(LANE_DIR)/final_$(corner).spef)
TOP_SPEFS := $(foreach corner,$(CORNERS),$(TOP_DIR)/final_$(corner).spef)
LANE_LIBS := $(foreach corner,$(CORNERS),$(LANE_DIR)/sdt_lane_$(corner).lib)
TOP_LIBS := $(foreach corner,$(CORNERS),$(TOP_DIR)/sdt_top_$(corner).lib)

sram = $(SRAM_DIR)/$(1)/RM_IHPSG13_1P_$(2)_c2_bm_bist$(3)

export PLATFORM_DIR
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export CELL_LIB_DIR := $(PLATFORM_DIR)/lib
export THREADS := $(LAYOUT_THREADS)

LANE_ENV = LEVEL=lane RESULTS_DIR=$(LANE_DIR) REPORTS_DIR=$(LANE_DIR)/reports \
	NETLIST=$(LANE_NETLIST) SDC_FILE=constraints/sdt_lane.sdc \
	MACRO_LEFS="$(call sram,lef,256x32,.lef) $(call sram,lef,256x64,.lef)" \
	MACRO_LIBS_SLOW="$(call sram,lib,256x32,_slow_1p08V_125C.lib) $(call sram,lib,256x64,_slow_1p08V_125C.lib)" \
	MACRO_LIBS_TYP="$(call sram,lib,256x32,_typ_1p20V_25C.lib) $(call sram,lib,256x64,_typ_1p20V_25C.lib)" \
	MACRO_LIBS_FAST="$(call sram,lib,256x32,_fast_1p32V_m55C.lib) $(call sram,lib,256x64,_fast_1p32V_m55C.lib)"

TOP_ENV = LEVEL=top RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports \
	NETLIST=$(TOP_NETLIST) SDC_FILE=constraints/sdt_top.sdc \
	MACRO_LEFS="$(call sram,lef,512x64,.lef) $(LANE_DIR)/sdt_lane.lef" \
	MACRO_LIBS_SLOW="$(call sram,lib,512x64,_slow_1p08V_125C.lib) $(LANE_DIR)/sdt_lane_slow_1p08V_125C.lib" \
	MACRO_LIBS_TYP="$(call sram,lib,512x64,_typ_1p20V_25C.lib) $(LANE_DIR)/sdt_lane_typ_1p20V_25C.lib" \
	MACRO_LIBS_FAST="$(call sram,lib,512x64,_fast_1p32V_m55C.lib) $(LANE_DIR)/sdt_lane_fast_1p32V_m40C.lib"

# The stages after placement depend on their own scripts alone, so that an
# edit there does not start the floorplan again.
LATE_SCRIPTS := flow/cts.tcl flow/global_route.tcl flow/route.tcl flow/eco.tcl flow/finish.tcl flow/spef.tcl flow/abstract.tcl flow/picture.tcl
LANE_SCRIPTS := $(filter-out $(LATE_SCRIPTS),$(wildcard flow/*.tcl flow/rules/*.tcl flow/scan/*.tcl flow/lane/*.tcl))
TOP_SCRIPTS := $(filter-out $(LATE_SCRIPTS),$(wildcard flow/*.tcl flow/rules/*.tcl flow/scan/*.tcl flow/top/*.tcl))

.PHONY: floorplan-lane place-lane cts-lane global-route-lane route-lane finish-lane abstract-lane spef-lane
.PHONY: floorplan-top place-top cts-top global-route-top route-top finish-top abstract-top spef-top layout-check ci-layout ci-layout-check

floorplan-lane: $(LANE_DIR)/2_grid.odb
place-lane: $(LANE_DIR)/3_place.odb $(LANE_DIR)/sdt_lane.png
cts-lane: $(LANE_DIR)/4_cts.odb
global-route-lane: $(LANE_DIR)/5_1_global_route.odb
route-lane: $(LANE_DIR)/5_2_route.odb
finish-lane: $(LANE_DIR)/final.odb $(LANE_DIR)/final.gds
abstract-lane: $(LANE_DIR)/sdt_lane.lef
spef-lane: $(LANE_SPEFS)
floorplan-top: $(TOP_DIR)/2_grid.odb
place-top: $(TOP_DIR)/3_place.odb $(TOP_DIR)/sdt_top.png
cts-top: $(TOP_DIR)/4_cts.odb
global-route-top: $(TOP_DIR)/5_1_global_route.odb
route-top: $(TOP_DIR)/5_2_route.odb
finish-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds
abstract-top: $(TOP_DIR)/sdt_top.lef
spef-top: $(TOP_SPEFS)

# Lane partition
$(LANE_DIR)/1_floorplan.odb: $(call stamp,$(LANE_NETLIST) constraints/sdt_lane.sdc $(LANE_SCRIPTS))
	mkdir -p $(LANE_DIR)/logs
	$(LANE_ENV) $(PNR) flow/lane/floorplan.tcl > $(LANE_DIR)/logs/1_floorplan.log 2>&1 || { tail -n 20 $(LANE_DIR)/logs/1_floorplan.log; exit 1; }

$(LANE_DIR)/2_grid.odb: $(call stamp,$(LANE_DIR)/1_floorplan.odb)
	$(LANE_ENV) $(PNR) flow/lane/grid.tcl > $(LANE_DIR)/logs/2_grid.log 2>&1 || { tail -n 20 $(LANE_DIR)/logs/2_grid.log; exit 1; }

$(LANE_DIR)/3_place.odb: $(call stamp,$(LANE_DIR)/2_grid.odb)
	$(LANE_ENV) $(PNR) flow/place.tcl > $(LANE_DIR)/logs/3_place.log 2>&1 || { tail -n 20 $(LANE_DIR)/logs/3_place.log; exit 1; }

$(LANE_DIR)/4_cts.odb: $(call stamp,$(LANE_DIR)/3_place.odb flow/cts.tcl)
	$(LANE_ENV) $(PNR) flow/cts.tcl > $(LANE_DIR)/logs/4_cts.log 2>&1 || { tail -n 20 $(LANE_DIR)/logs/4_cts.log; exit 1; }

$(LANE_DIR)/5_1_global_route.odb: $(call stamp,$(LANE_DIR)/4_cts.odb flow/global_route.tcl)
	$(LANE_ENV) $(PNR) flow/global_route.tcl > $(LANE_DIR)/logs/5_1_global_route.log 2>&1 || { tail -n 20 $(LANE_DIR)/logs/5_1_global_route.log; exit 1; }

$(LANE_DIR)/5_2_route.odb: $(call stamp,$(LANE_DIR)/5_1_global_route.odb flow/route.tcl)
	$(LANE_ENV) $(PNR) flow/route.tcl > $(LANE_DIR)/logs/5_2_route.log 2>&1 || { tail -n 20 $(LANE_DIR)/logs/5_2_route.log; exit 1; }

$(LANE_DIR)/5_3_eco.odb: $(call stamp,$(LANE_DIR)/5_2_route.odb flow/eco.tcl)
	$(LANE_ENV) $(PNR) flow/eco.tcl > $(LANE_DIR)/logs/5_3_eco.log 2>&1 || { tail -n 20 $(LANE_DIR)/logs/5_3_eco.log; exit 1; }

$(LANE_DIR)/final.odb: $(call stamp,$(LANE_DIR)/5_3_eco.odb flow/finish.tcl)
	$(LANE_ENV) $(PNR) flow/finish.tcl > $(LANE_DIR)/logs/6_finish.log 2>&1 || { tail -n 20 $(LANE_DIR)/logs/6_finish.log; exit 1; }

$(LANE_DIR)/final.def $(LANE_DIR)/final.v: $(LANE_DIR)/final.odb

$(LANE_DIR)/final.gds: $(call stamp,$(LANE_DIR)/final.def flow/merge_gds.py)
	$(LANE_ENV) FINAL_DEF=$(LANE_DIR)/final.def GDS=$@ CELL_GDS=$(CELL_GDS) MACRO_GDS="$(call sram,gds,256x32,.gds) $(call sram,gds,256x64,.gds)" \
	    $(KLAYOUT) -zz -r flow/merge_gds.py > $(LANE_DIR)/logs/6_gds.log 2>&1 || { tail -n 20 $(LANE_DIR)/logs/6_gds.log; exit 1; }

# Quick run for CI: the lane through global placement, with every check of
# the flow, and a DEF for the early sign-off
ci-layout: $(LANE_DIR)/3_place.odb

$(LANE_DIR)/3_place.v $(LANE_DIR)/3_place.def: $(LANE_DIR)/3_place.odb

# Parasitics of the final layout, one SPEF a corner, for the hand-off, the
# lane's timing views and flat timing

$(LANE_SPEFS) &: $(call stamp,$(LANE_DIR)/final.odb flow/spef.tcl)
	$(LANE_ENV) $(PNR) flow/spef.tcl > $(LANE_DIR)/logs/7_spef.log 2>&1 || { tail -n 20 $(LANE_DIR)/logs/7_spef.log; exit 1; }

$(TOP_SPEFS) &: $(call stamp,$(TOP_DIR)/final.odb flow/spef.tcl)
	$(TOP_ENV) $(PNR) flow/spef.tcl > $(TOP_DIR)/logs/7_spef.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/7_spef.log; exit 1; }

# Views of each level for its parent: abstract LEF and one Liberty view a
# corner, each corner in a session of its own
$(LANE_DIR)/sdt_lane.lef: $(call stamp,$(LANE_DIR)/final.odb $(LANE_SPEFS) flow/abstract.tcl)
	for corner in $(CORNERS); do \
	    $(LANE_ENV) CORNER=$$corner $(PNR) flow/abstract.tcl > $(LANE_DIR)/logs/8_abstract_$$corner.log 2>&1 || exit 1; \
	done

$(LANE_LIBS): $(LANE_DIR)/sdt_lane.lef

# The top's views for the chip are read on the lanes' own views.
$(TOP_DIR)/sdt_top.lef: $(call stamp,$(TOP_DIR)/final.odb $(TOP_SPEFS) $(LANE_LIBS) flow/abstract.tcl)
	for corner in $(CORNERS); do \
	    $(TOP_ENV) CORNER=$$corner $(PNR) flow/abstract.tcl > $(TOP_DIR)/logs/8_abstract_$$corner.log 2>&1 || \
	        { tail -n 20 $(TOP_DIR)/logs/8_abstract_$$corner.log; exit 1; }; \
	done

$(TOP_LIBS): $(TOP_DIR)/sdt_top.lef

$(LANE_DIR)/sdt_lane.png: $(call stamp,$(LANE_DIR)/3_place.odb)
	$(LANE_ENV) PICTURE_DEF=$(LANE_DIR)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init flow/picture.tcl > $(LANE_DIR)/logs/picture.log 2>&1

# Pictures of the routed levels
$(LANE_DIR)/sdt_lane_routed.png: $(call stamp,$(LANE_DIR)/final.def flow/picture.tcl)
	$(LANE_ENV) PICTURE_DEF=$(LANE_DIR)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init flow/picture.tcl > $(LANE_DIR)/logs/picture_routed.log 2>&1

$(TOP_DIR)/sdt_top_routed.png: $(call stamp,$(TOP_DIR)/final.def flow/picture.tcl)
	$(TOP_ENV) PICTURE_DEF=$(TOP_DIR)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init flow/picture.tcl > $(TOP_DIR)/logs/picture_routed.log 2>&1

.PHONY: pictures
pictures: $(LANE_DIR)/sdt_lane_routed.png $(TOP_DIR)/sdt_top_routed.png

# Top level, placed with the lane's abstract
$(TOP_DIR)/1_floorplan.odb: $(call stamp,$(TOP_NETLIST) constraints/sdt_top.sdc $(LANE_DIR)/sdt_lane.lef $(TOP_SCRIPTS))
	mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) $(PNR) flow/top/floorplan.tcl > $(TOP_DIR)/logs/1_floorplan.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/1_floorplan.log; exit 1; }

$(TOP_DIR)/2_grid.odb: $(call stamp,$(TOP_DIR)/1_floorplan.odb)
	$(TOP_ENV) $(PNR) flow/top/grid.tcl > $(TOP_DIR)/logs/2_grid.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/2_grid.log; exit 1; }

$(TOP_DIR)/3_place.odb: $(call stamp,$(TOP_DIR)/2_grid.odb)
	$(TOP_ENV) $(PNR) flow/place.tcl > $(TOP_DIR)/logs/3_place.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/3_place.log; exit 1; }

$(TOP_DIR)/4_cts.odb: $(call stamp,$(TOP_DIR)/3_place.odb flow/cts.tcl)
	$(TOP_ENV) $(PNR) flow/cts.tcl > $(TOP_DIR)/logs/4_cts.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/4_cts.log; exit 1; }

$(TOP_DIR)/5_1_global_route.odb: $(call stamp,$(TOP_DIR)/4_cts.odb flow/global_route.tcl)
	$(TOP_ENV) $(PNR) flow/global_route.tcl > $(TOP_DIR)/logs/5_1_global_route.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/5_1_global_route.log; exit 1; }

$(TOP_DIR)/5_2_route.odb: $(call stamp,$(TOP_DIR)/5_1_global_route.odb flow/route.tcl)
	$(TOP_ENV) $(PNR) flow/route.tcl > $(TOP_DIR)/logs/5_2_route.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/5_2_route.log; exit 1; }

$(TOP_DIR)/5_3_eco.odb: $(call stamp,$(TOP_DIR)/5_2_route.odb flow/eco.tcl)
	$(TOP_ENV) $(PNR) flow/eco.tcl > $(TOP_DIR)/logs/5_3_eco.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/5_3_eco.log; exit 1; }

$(TOP_DIR)/final.odb: $(call stamp,$(TOP_DIR)/5_3_eco.odb flow/finish.tcl)
	$(TOP_ENV) $(PNR) flow/finish.tcl > $(TOP_DIR)/logs/6_finish.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/6_finish.log; exit 1; }

$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb

$(TOP_DIR)/final.gds: $(call stamp,$(TOP_DIR)/final.def $(LANE_DIR)/final.gds flow/merge_gds.py)
	$(TOP_ENV) FINAL_DEF=$(TOP_DIR)/final.def GDS=$@ CELL_GDS=$(CELL_GDS) MACRO_GDS="$(call sram,gds,512x64,.gds) $(LANE_DIR)/final.gds" \
	    $(KLAYOUT) -zz -r flow/merge_gds.py > $(TOP_DIR)/logs/6_gds.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/6_gds.log; exit 1; }

$(TOP_DIR)/sdt_top.png: $(call stamp,$(TOP_DIR)/3_place.odb)
	$(TOP_ENV) PICTURE_DEF=$(TOP_DIR)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init flow/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1

# Floorplan and scan targets of both placed levels
layout-check: $(LANE_DIR)/3_place.odb $(TOP_DIR)/3_place.odb
	python3 flow/check_floorplan.py --level lane --utilization 52 --chains 0 1 2 3 --supply-layer TopMetal1 \
	    --floorplan-def $(LANE_DIR)/1_floorplan.def --placed-def $(LANE_DIR)/3_place.def \
	    --lef $(CELL_LEF) $(call sram,lef,256x32,.lef) $(call sram,lef,256x64,.lef)
	python3 flow/check_floorplan.py --level top --utilization 54 --chains 16 17 18 19 20 --supply-layer TopMetal2 \
	    --floorplan-def $(TOP_DIR)/1_floorplan.def --placed-def $(TOP_DIR)/3_place.def \
	    --lef $(CELL_LEF) $(call sram,lef,512x64,.lef) $(LANE_DIR)/sdt_lane.lef

# The floorplan check on CI's placed lane, and once on a target it
# must miss, so that a check that passes everything is noticed
ci-layout-check: $(LANE_DIR)/3_place.def
	python3 flow/check_floorplan.py --level lane --utilization 52 --chains 0 1 2 3 --supply-layer TopMetal1 \
	    --floorplan-def $(LANE_DIR)/1_floorplan.def --placed-def $(LANE_DIR)/3_place.def \
	    --lef $(CELL_LEF) $(call sram,lef,256x32,.lef) $(call sram,lef,256x64,.lef)
	! python3 flow/check_floorplan.py --level lane --utilization 60 --chains 0 1 2 3 --supply-layer TopMetal1 \
	    --floorplan-def $(LANE_DIR)/1_floorplan.def --placed-def $(LANE_DIR)/3_place.def \
	    --lef $(CELL_LEF) $(call sram,lef,256x32,.lef) $(call sram,lef,256x64,.lef) > $(LANE_DIR)/logs/check_bad_target.log 2>&1
