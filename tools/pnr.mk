# Floorplan, power grid, scan and placement of both levels with laypnr. Each stage
# saves a database; a stage reruns when the content of one of its inputs changes.
LAYPNR        ?= laypnr
OPENROAD      ?= openroad
PYTHON_EXE    ?= python3
THREADS       ?= 4
B             ?= build

PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
PNR_LIB_DIR    = $(PLATFORM_DIR)/lib/NLDM
PNR_VTS       ?= L SL

# LIBRARIES
# The RVT buffer library is read only for the SDC's driving cell, and stays unused.
pnr_cells = $(foreach vt,$(PNR_VTS),\
  $(PNR_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PNR_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(PNR_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PNR_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PNR_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
  $(PNR_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
PNR_MACRO_LIBS = $(PNR_LIB_DIR)/fakeram7_256x32.lib $(PNR_LIB_DIR)/fakeregfile_64x64.lib
PNR_LEFS       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(PNR_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
PNR_DONT_USE  ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# FOLDERS AND INPUTS
PART_PNR      ?= $(B)/slp_part/pnr
TOP_PNR       ?= $(B)/slp_top/pnr
PART_NETLIST  ?= $(B)/slp_part/synth.v
TOP_NETLIST   ?= $(B)/slp_top/synth.v
PART_SDC      ?= constraints/slp_part.sdc
TOP_SDC       ?= constraints/slp_top.sdc
PART_VIEW_SDC ?= constraints/slp_part_views.sdc
PART_VIEWS     = $(PART_PNR)/views
# The top is laid out against the routed partition's hand-off views, whose abstract
# carries the partition's wiring as obstructions; the placed views have none, and a
# top routed over them shorts into the partitions.
HANDOFF       ?= $(B)/handoff
TOP_PART_VIEWS ?= $(HANDOFF)

# A run ends with an error where an SDC line matches nothing, an endpoint is left
# untimed, or the checks at its end fail. Pulse widths and slews of the clocks wait
# for the clock tree, so the placement stages leave those checks out. ORD-2056 is
# the RVT buffer library, which has no LEF here and is meant to stay unused.
# STA-3793 is the top tying the symbol word's unused bits at the partitions' pins,
# which the specification sets to 0.
PNR_GUARD     ?= --no-guess --allow ORD-2056,STA-3793
PNR_RUN        = $(LAYPNR) $(PNR_GUARD) -exit tools/pnr_stage.tcl

# Content sums: a stage's inputs are these files, rewritten only when the content
# changes, so that a touched but unchanged script reruns nothing.
sums = $(foreach file,$(2),$(1)/sums/$(file).sum)
.PHONY: pnr-sums-force
$(PART_PNR)/sums/%.sum: pnr-sums-force
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@
$(TOP_PNR)/sums/%.sum: pnr-sums-force
	@mkdir -p $(@D)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

PART_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DONT_USE_CELLS="$(PNR_DONT_USE)" \
  LEFS="$(PNR_LEFS)" LIBS="$(call pnr_cells,SS) $(PNR_MACRO_LIBS)" \
  NETLIST=$(PART_NETLIST) SDC_FILE=$(PART_SDC) REPORTS=$(PART_PNR)/reports
part_stage = mkdir -p $(PART_PNR)/logs $(PART_PNR)/reports && \
  env $(PART_ENV) STAGE_SCRIPT=$(1) STAGE_CHECKS="$(3)" DB_IN=$< DB_OUT=$@ $(4) \
  $(PNR_RUN) > $(PART_PNR)/logs/$(2).log 2>&1 || { tail -20 $(PART_PNR)/logs/$(2).log; rm -f $@; exit 1; }

.PHONY: floorplan-part global-part place-part placed-views-part picture-part early-part check-floorplan \
  check-floorplan-part check-floorplan-top check-floorplan-cases \
  floorplan-top global-top place-top picture-top

# PARTITION
floorplan-part: $(PART_PNR)/2_pdn.odb
global-part: $(PART_PNR)/3_2_scan.odb
place-part: $(PART_PNR)/3_place.odb
placed-views-part: $(PART_VIEWS)/slp_part.lef
picture-part: $(PART_PNR)/3_place.png

$(PART_PNR)/1_1_floorplan.odb: $(call sums,$(PART_PNR),$(PART_NETLIST) $(PART_SDC) \
    flow/part/floorplan.tcl flow/settings/part_floorplan.tcl flow/common/released_pins.tcl doc/pins/slp_part_pins.csv)
	$(call part_stage,flow/part/floorplan.tcl,1_1_floorplan,)

$(PART_PNR)/1_2_scan.odb: $(PART_PNR)/1_1_floorplan.odb $(call sums,$(PART_PNR),flow/common/scan_swap.tcl)
	$(call part_stage,flow/common/scan_swap.tcl,1_2_scan,)

$(PART_PNR)/2_pdn.odb: $(PART_PNR)/1_2_scan.odb $(call sums,$(PART_PNR),flow/part/pdn.tcl \
    flow/settings/part_pdn.tcl)
	$(call part_stage,flow/part/pdn.tcl,2_pdn,power_grid)

$(PART_PNR)/2_2_spares.odb: $(PART_PNR)/2_pdn.odb $(call sums,$(PART_PNR),flow/common/spares.tcl \
    flow/settings/part_spares.tcl)
	$(call part_stage,flow/common/spares.tcl,2_2_spares,power_grid,SETTINGS=flow/settings/part_spares.tcl)

$(PART_PNR)/3_1_global.odb: $(PART_PNR)/2_2_spares.odb $(call sums,$(PART_PNR),$(PART_SDC) \
    flow/part/global_place.tcl flow/settings/part_place.tcl $(call grade_files,part_place))
	$(call part_stage,flow/part/global_place.tcl,3_1_global,)

$(PART_PNR)/3_2_scan.odb: $(PART_PNR)/3_1_global.odb $(call sums,$(PART_PNR),$(PART_SDC) \
    flow/common/scan_stitch.tcl flow/settings/part_scan.tcl)
	$(call part_stage,flow/common/scan_stitch.tcl,3_2_scan,clocked timed,\
	  SETTINGS=flow/settings/part_scan.tcl)

$(PART_PNR)/3_place.odb: $(PART_PNR)/3_2_scan.odb $(call sums,$(PART_PNR),$(PART_SDC) \
    flow/part/place.tcl flow/settings/part_place.tcl $(call grade_files,part_place))
	$(call part_stage,flow/part/place.tcl,3_place,placement power_grid clocked timed)

$(PART_PNR)/3_place.png: $(PART_PNR)/3_place.odb flow/common/picture.tcl
	env QT_QPA_PLATFORM=offscreen LEFS="$(PNR_LEFS)" DEF_FILE=$(PART_PNR)/3_place.def PICTURE=$@ \
	  PICTURE_RESOLUTION=0.1 $(OPENROAD) -exit flow/common/picture.tcl > $(PART_PNR)/logs/picture.log 2>&1

# One session for each corner: with several loaded, every view takes the slow
# clock-to-output.
$(PART_VIEWS)/slp_part.lef: $(PART_PNR)/3_place.odb $(call sums,$(PART_PNR),$(PART_VIEW_SDC) \
    flow/common/abstract.tcl)
	mkdir -p $(@D)
	$(foreach corner,SS TT FF,env $(PART_ENV) LIBS="$(call pnr_cells,$(corner)) $(PNR_MACRO_LIBS)" \
	  SDC_FILE=$(PART_VIEW_SDC) VIEW_CORNER=$(corner) DESIGN_NAME=slp_part DB_IN=$< VIEWS=$(@D) \
	  WRITE_LEF=$(if $(filter TT,$(corner)),1,0) STAGE_SCRIPT=flow/common/abstract.tcl STAGE_CHECKS= \
	  $(PNR_RUN) > $(PART_PNR)/logs/views_$(corner).log 2>&1 || exit 1;)

# signoff reads a DEF, not the router's database.
early-part: $(PART_PNR)/3_place.odb
	signoff run signoff/slp_part$(GRADE_SUFFIX).toml --early $(PART_PNR)/3_place.def

# TOP
TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) DONT_USE_CELLS="$(PNR_DONT_USE)" \
  LEFS="$(PNR_LEFS) $(TOP_PART_VIEWS)/slp_part.lef" \
  LIBS="$(call pnr_cells,SS) $(PNR_MACRO_LIBS) $(TOP_PART_VIEWS)/slp_part_SS.lib" \
  NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) REPORTS=$(TOP_PNR)/reports
top_stage = mkdir -p $(TOP_PNR)/logs $(TOP_PNR)/reports && \
  env $(TOP_ENV) STAGE_SCRIPT=$(1) STAGE_CHECKS="$(3)" DB_IN=$< DB_OUT=$@ $(4) \
  $(PNR_RUN) > $(TOP_PNR)/logs/$(2).log 2>&1 || { tail -20 $(TOP_PNR)/logs/$(2).log; rm -f $@; exit 1; }

floorplan-top: $(TOP_PNR)/2_pdn.odb
global-top: $(TOP_PNR)/3_2_scan.odb
place-top: $(TOP_PNR)/3_place.odb
picture-top: $(TOP_PNR)/3_place.png

$(TOP_PNR)/1_1_floorplan.odb: $(TOP_PART_VIEWS)/slp_part.lef $(call sums,$(TOP_PNR),$(TOP_NETLIST) $(TOP_SDC) \
    flow/top/floorplan.tcl flow/settings/top_floorplan.tcl flow/common/released_pins.tcl doc/pins/slp_top_pins.csv)
	$(call top_stage,flow/top/floorplan.tcl,1_1_floorplan,)

$(TOP_PNR)/1_2_scan.odb: $(TOP_PNR)/1_1_floorplan.odb $(call sums,$(TOP_PNR),flow/common/scan_swap.tcl)
	$(call top_stage,flow/common/scan_swap.tcl,1_2_scan,)

$(TOP_PNR)/2_pdn.odb: $(TOP_PNR)/1_2_scan.odb $(call sums,$(TOP_PNR),flow/top/pdn.tcl \
    flow/settings/top_pdn.tcl)
	$(call top_stage,flow/top/pdn.tcl,2_pdn,power_grid)

$(TOP_PNR)/2_2_spares.odb: $(TOP_PNR)/2_pdn.odb $(call sums,$(TOP_PNR),flow/common/spares.tcl \
    flow/settings/top_spares.tcl)
	$(call top_stage,flow/common/spares.tcl,2_2_spares,power_grid,SETTINGS=flow/settings/top_spares.tcl)

$(TOP_PNR)/3_1_global.odb: $(TOP_PNR)/2_2_spares.odb $(call sums,$(TOP_PNR),$(TOP_SDC) \
    flow/top/global_place.tcl flow/settings/top_place.tcl $(call grade_files,top_place))
	$(call top_stage,flow/top/global_place.tcl,3_1_global,)

$(TOP_PNR)/3_2_scan.odb: $(TOP_PNR)/3_1_global.odb $(PART_PNR)/3_2_scan.odb \
    $(call sums,$(TOP_PNR),$(TOP_SDC) flow/common/scan_stitch.tcl flow/settings/top_scan.tcl)
	$(call top_stage,flow/common/scan_stitch.tcl,3_2_scan,clocked timed,\
	  SETTINGS=flow/settings/top_scan.tcl PART_CHAINS=$(PART_PNR)/3_2_scan_chains.tsv)

$(TOP_PNR)/3_place.odb: $(TOP_PNR)/3_2_scan.odb $(call sums,$(TOP_PNR),$(TOP_SDC) \
    flow/top/place.tcl flow/settings/top_place.tcl $(call grade_files,top_place))
	$(call top_stage,flow/top/place.tcl,3_place,placement power_grid clocked timed)

$(TOP_PNR)/3_place.png: $(TOP_PNR)/3_place.odb flow/common/picture.tcl
	env QT_QPA_PLATFORM=offscreen LEFS="$(PNR_LEFS) $(TOP_PART_VIEWS)/slp_part.lef" \
	  DEF_FILE=$(TOP_PNR)/3_place.def PICTURE=$@ PICTURE_RESOLUTION=0.3 \
	  $(OPENROAD) -exit flow/common/picture.tcl > $(TOP_PNR)/logs/picture.log 2>&1

# CHECKS
# The partition is checked as stitched after global placement, which is where CI
# stops; the bad cases must each fail the check.
CHECK_LEFS = $(PNR_LEFS) $(TOP_PART_VIEWS)/slp_part.lef
check-floorplan: check-floorplan-cases check-floorplan-part

check-floorplan-part: $(PART_PNR)/3_2_scan.odb
	$(PYTHON_EXE) scripts/check_floorplan.py --level part --settings flow/settings \
	  --floorplan $(PART_PNR)/1_1_floorplan.def --def $(PART_PNR)/3_2_scan.def $(addprefix --lef ,$(PNR_LEFS))

check-floorplan-top: $(TOP_PNR)/3_place.odb $(PART_PNR)/3_place.odb
	$(PYTHON_EXE) scripts/check_floorplan.py --level top --settings flow/settings \
	  --floorplan $(TOP_PNR)/1_1_floorplan.def --def $(TOP_PNR)/3_place.def \
	  --part-def $(PART_PNR)/3_place.def $(addprefix --lef ,$(CHECK_LEFS))

check-floorplan-cases:
	$(PYTHON_EXE) tests/cases/floorplan/run_cases.py
