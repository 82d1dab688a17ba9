# Release 1.2: spare cells on release 1.1's routed levels
#
# The lane after functional ECO 1 and the top as released take groups of
# spare cells in their fill gaps (flow/spares/spares.tcl), with no released
# cell moved or resized. Then the flow's own marker, fill, GDS, parasitics
# and view stages. The top takes the new lane's GDS and views.

SPARES_DIR := build/spares
SPARES_LANE_DIR := $(SPARES_DIR)/lane
SPARES_TOP_DIR := $(SPARES_DIR)/top
SPARE_GROUP := flow/spares/group.txt
SPARES_LANE_SPEFS := $(foreach corner,$(CORNERS),$(SPARES_LANE_DIR)/final_$(corner).spef)
SPARES_TOP_SPEFS := $(foreach corner,$(CORNERS),$(SPARES_TOP_DIR)/final_$(corner).spef)
SPARES_LANE_LIBS := $(foreach corner,$(CORNERS),$(SPARES_LANE_DIR)/sdt_lane_$(corner).lib)
SPARES_TOP_LIBS := $(foreach corner,$(CORNERS),$(SPARES_TOP_DIR)/sdt_top_$(corner).lib)

.PHONY: spares-lane spares-top spares spares-pictures

# Spare groups placed on a level's released DEF: $(1) DEF, $(2) plan file
SPARE_PLAN = $(PYTHON) flow/spares/plan.py --def $(1) --lef $(CELL_LEF) \
	--liberty $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib --group $(SPARE_GROUP) --out $(2)

# Lane
SPARES_LANE_ENV = $(LANE_ENV) RESULTS_DIR=$(SPARES_LANE_DIR) REPORTS_DIR=$(SPARES_LANE_DIR)/reports \
	NETLIST=$(ECO1_LANE_NETLIST)

$(SPARES_LANE_DIR)/plan.tcl: $(call stamp,$(ECO1_LANE_DIR)/final.def flow/spares/plan.py $(SPARE_GROUP))
	mkdir -p $(SPARES_LANE_DIR)/logs $(SPARES_LANE_DIR)/reports
	$(call SPARE_PLAN,$(ECO1_LANE_DIR)/final.def,$@) > $(SPARES_LANE_DIR)/logs/5_2_plan.log 2>&1 || \
	    { cat $(SPARES_LANE_DIR)/logs/5_2_plan.log; rm -f $@; exit 1; }
	cat $(SPARES_LANE_DIR)/logs/5_2_plan.log

$(SPARES_LANE_DIR)/5_2_route.odb: $(call stamp,$(ECO1_LANE_DIR)/final.odb $(SPARES_LANE_DIR)/plan.tcl flow/spares/spares.tcl)
	$(SPARES_LANE_ENV) SPARE_START=$(ECO1_LANE_DIR)/final.odb SPARE_PLAN=$(SPARES_LANE_DIR)/plan.tcl \
	    $(PNR) flow/spares/spares.tcl > $(SPARES_LANE_DIR)/logs/5_2_spares.log 2>&1 || \
	    { tail -n 20 $(SPARES_LANE_DIR)/logs/5_2_spares.log; exit 1; }

$(SPARES_LANE_DIR)/5_3_eco.odb: $(call stamp,$(SPARES_LANE_DIR)/5_2_route.odb flow/eco.tcl)
	$(SPARES_LANE_ENV) $(PNR) flow/eco.tcl > $(SPARES_LANE_DIR)/logs/5_3_eco.log 2>&1 || \
	    { tail -n 20 $(SPARES_LANE_DIR)/logs/5_3_eco.log; exit 1; }

$(SPARES_LANE_DIR)/final.odb: $(call stamp,$(SPARES_LANE_DIR)/5_3_eco.odb flow/finish.tcl)
	$(SPARES_LANE_ENV) $(PNR) flow/finish.tcl > $(SPARES_LANE_DIR)/logs/6_finish.log 2>&1 || \
	    { tail -n 20 $(SPARES_LANE_DIR)/logs/6_finish.log; exit 1; }

$(SPARES_LANE_DIR)/final.def $(SPARES_LANE_DIR)/final.v: $(SPARES_LANE_DIR)/final.odb

$(SPARES_LANE_DIR)/final.gds: $(call stamp,$(SPARES_LANE_DIR)/final.def flow/merge_gds.py)
	$(SPARES_LANE_ENV) FINAL_DEF=$(SPARES_LANE_DIR)/final.def GDS=$@ CELL_GDS=$(CELL_GDS) \
	    MACRO_GDS="$(call sram,gds,256x32,.gds) $(call sram,gds,256x64,.gds)" \
	    $(KLAYOUT) -zz -r flow/merge_gds.py > $(SPARES_LANE_DIR)/logs/6_gds.log 2>&1 || \
	    { tail -n 20 $(SPARES_LANE_DIR)/logs/6_gds.log; exit 1; }

$(SPARES_LANE_SPEFS) &: $(call stamp,$(SPARES_LANE_DIR)/final.odb flow/spef.tcl)
	$(SPARES_LANE_ENV) $(PNR) flow/spef.tcl > $(SPARES_LANE_DIR)/logs/7_spef.log 2>&1 || \
	    { tail -n 20 $(SPARES_LANE_DIR)/logs/7_spef.log; exit 1; }

$(SPARES_LANE_DIR)/sdt_lane.lef: $(call stamp,$(SPARES_LANE_DIR)/final.odb $(SPARES_LANE_SPEFS) flow/abstract.tcl)
	for corner in $(CORNERS); do \
	    $(SPARES_LANE_ENV) CORNER=$$corner $(PNR) flow/abstract.tcl > $(SPARES_LANE_DIR)/logs/8_abstract_$$corner.log 2>&1 || exit 1; \
	done

$(SPARES_LANE_LIBS): $(SPARES_LANE_DIR)/sdt_lane.lef

spares-lane: $(SPARES_LANE_DIR)/final.gds $(SPARES_LANE_DIR)/sdt_lane.lef $(SPARES_LANE_SPEFS)

# Top: release 1.1's database, which is release 1.0's, read on the new
# lane's views
SPARES_TOP_ENV = $(TOP_ENV) RESULTS_DIR=$(SPARES_TOP_DIR) REPORTS_DIR=$(SPARES_TOP_DIR)/reports \
	MACRO_LEFS="$(call sram,lef,512x64,.lef) $(SPARES_LANE_DIR)/sdt_lane.lef" \
	MACRO_LIBS_SLOW="$(call sram,lib,512x64,_slow_1p08V_125C.lib) $(SPARES_LANE_DIR)/sdt_lane_slow_1p08V_125C.lib" \
	MACRO_LIBS_TYP="$(call sram,lib,512x64,_typ_1p20V_25C.lib) $(SPARES_LANE_DIR)/sdt_lane_typ_1p20V_25C.lib" \
	MACRO_LIBS_FAST="$(call sram,lib,512x64,_fast_1p32V_m55C.lib) $(SPARES_LANE_DIR)/sdt_lane_fast_1p32V_m40C.lib"

$(SPARES_TOP_DIR)/plan.tcl: $(call stamp,$(ECO1_TOP_DIR)/final.def flow/spares/plan.py $(SPARE_GROUP))
	mkdir -p $(SPARES_TOP_DIR)/logs $(SPARES_TOP_DIR)/reports
	$(call SPARE_PLAN,$(ECO1_TOP_DIR)/final.def,$@) > $(SPARES_TOP_DIR)/logs/5_2_plan.log 2>&1 || \
	    { cat $(SPARES_TOP_DIR)/logs/5_2_plan.log; rm -f $@; exit 1; }
	cat $(SPARES_TOP_DIR)/logs/5_2_plan.log

$(SPARES_TOP_DIR)/5_2_route.odb: $(call stamp,$(ECO1_TOP_DIR)/final.odb $(SPARES_TOP_DIR)/plan.tcl $(SPARES_LANE_DIR)/sdt_lane.lef flow/spares/spares.tcl)
	$(SPARES_TOP_ENV) SPARE_START=$(ECO1_TOP_DIR)/final.odb SPARE_PLAN=$(SPARES_TOP_DIR)/plan.tcl \
	    $(PNR) flow/spares/spares.tcl > $(SPARES_TOP_DIR)/logs/5_2_spares.log 2>&1 || \
	    { tail -n 20 $(SPARES_TOP_DIR)/logs/5_2_spares.log; exit 1; }

$(SPARES_TOP_DIR)/5_3_eco.odb: $(call stamp,$(SPARES_TOP_DIR)/5_2_route.odb flow/eco.tcl)
	$(SPARES_TOP_ENV) $(PNR) flow/eco.tcl > $(SPARES_TOP_DIR)/logs/5_3_eco.log 2>&1 || \
	    { tail -n 20 $(SPARES_TOP_DIR)/logs/5_3_eco.log; exit 1; }

$(SPARES_TOP_DIR)/final.odb: $(call stamp,$(SPARES_TOP_DIR)/5_3_eco.odb flow/finish.tcl)
	$(SPARES_TOP_ENV) $(PNR) flow/finish.tcl > $(SPARES_TOP_DIR)/logs/6_finish.log 2>&1 || \
	    { tail -n 20 $(SPARES_TOP_DIR)/logs/6_finish.log; exit 1; }

$(SPARES_TOP_DIR)/final.def $(SPARES_TOP_DIR)/final.v: $(SPARES_TOP_DIR)/final.odb

$(SPARES_TOP_DIR)/final.gds: $(call stamp,$(SPARES_TOP_DIR)/final.def $(SPARES_LANE_DIR)/final.gds flow/merge_gds.py)
	$(SPARES_TOP_ENV) FINAL_DEF=$(SPARES_TOP_DIR)/final.def GDS=$@ CELL_GDS=$(CELL_GDS) \
	    MACRO_GDS="$(call sram,gds,512x64,.gds) $(SPARES_LANE_DIR)/final.gds" \
	    $(KLAYOUT) -zz -r flow/merge_gds.py > $(SPARES_TOP_DIR)/logs/6_gds.log 2>&1 || \
	    { tail -n 20 $(SPARES_TOP_DIR)/logs/6_gds.log; exit 1; }

$(SPARES_TOP_SPEFS) &: $(call stamp,$(SPARES_TOP_DIR)/final.odb flow/spef.tcl)
	$(SPARES_TOP_ENV) $(PNR) flow/spef.tcl > $(SPARES_TOP_DIR)/logs/7_spef.log 2>&1 || \
	    { tail -n 20 $(SPARES_TOP_DIR)/logs/7_spef.log; exit 1; }

$(SPARES_TOP_DIR)/sdt_top.lef: $(call stamp,$(SPARES_TOP_DIR)/final.odb $(SPARES_TOP_SPEFS) $(SPARES_LANE_LIBS) flow/abstract.tcl)
	for corner in $(CORNERS); do \
	    $(SPARES_TOP_ENV) CORNER=$$corner $(PNR) flow/abstract.tcl > $(SPARES_TOP_DIR)/logs/8_abstract_$$corner.log 2>&1 || \
	        { tail -n 20 $(SPARES_TOP_DIR)/logs/8_abstract_$$corner.log; exit 1; }; \
	done

$(SPARES_TOP_LIBS): $(SPARES_TOP_DIR)/sdt_top.lef

spares-top: $(SPARES_TOP_DIR)/final.gds $(SPARES_TOP_DIR)/sdt_top.lef $(SPARES_TOP_SPEFS)
spares: spares-lane spares-top

# Pictures of each level's spares, drawn from its routed DEF
SPARE_PICTURE = $(PYTHON) flow/spares/spare_picture.py --lef $(CELL_LEF) \
	--liberty $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib

$(SPARES_LANE_DIR)/sdt_lane_spares.svg: $(call stamp,$(SPARES_LANE_DIR)/final.def flow/spares/spare_picture.py)
	$(SPARE_PICTURE) --def $(SPARES_LANE_DIR)/final.def --lef $(call sram,lef,256x32,.lef) --lef $(call sram,lef,256x64,.lef) \
	    --title "sdt_lane, release 1.2:" -o $@

$(SPARES_TOP_DIR)/sdt_top_spares.svg: $(call stamp,$(SPARES_TOP_DIR)/final.def flow/spares/spare_picture.py)
	$(SPARE_PICTURE) --def $(SPARES_TOP_DIR)/final.def --lef $(call sram,lef,512x64,.lef) --lef $(SPARES_LANE_DIR)/sdt_lane.lef \
	    --height 400 --title "sdt_top, release 1.2:" -o $@

spares-pictures: $(SPARES_LANE_DIR)/sdt_lane_spares.svg $(SPARES_TOP_DIR)/sdt_top_spares.svg
