LAYPNR        ?= laypnr
OPENROAD      ?= openroad
PYTHON_EXE    ?= python3
SIGNOFF       ?= signoff
THREADS       ?= 4
B             ?= build

PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
LATE_LIB_DIR   = $(PLATFORM_DIR)/lib/NLDM
LATE_VTS      ?= L SL

# LIBRARIES BY CORNER
# The RVT buffers are read for the SDC's driving cell alone and are never used.
late_cells = $(foreach vt,$(LATE_VTS),\
  $(LATE_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LATE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LATE_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LATE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LATE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
  $(LATE_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
LATE_MACRO_LIBS ?= $(LATE_LIB_DIR)/fakeram7_256x32.lib $(LATE_LIB_DIR)/fakeregfile_64x64.lib
LATE_LEFS      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(LATE_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
LATE_CELL_GDS  = $(foreach vt,$(LATE_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# FOLDERS
PART_PLACED   ?= $(B)/slp_part/pnr/3_place.odb
TOP_PLACED    ?= $(B)/slp_top/pnr/3_place.odb
PART_SDC      ?= constraints/slp_part.sdc
TOP_SDC       ?= constraints/slp_top.sdc
PART_VIEW_SDC ?= constraints/slp_part_views.sdc
PART_MODES    ?= func shift capture mbist
TOP_MODES     ?= func shift capture mbist
ROUTE_PART    ?= $(B)/route/slp_part
ROUTE_TOP     ?= $(B)/route/slp_top
HANDOFF       ?= $(B)/handoff
PART_STAGE    ?= final
TOP_STAGE     ?= final

# INPUTS BY LEVEL
LATE_PART_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SDC_FILE=$(PART_SDC) \
  LIBS_SS="$(call late_cells,SS) $(LATE_MACRO_LIBS)" LIBS_FF="$(call late_cells,FF) $(LATE_MACRO_LIBS)"
LATE_TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SDC_FILE=$(TOP_SDC) \
  LIBS_SS="$(call late_cells,SS) $(LATE_MACRO_LIBS) $(HANDOFF)/slp_part_SS.lib" \
  LIBS_FF="$(call late_cells,FF) $(LATE_MACRO_LIBS) $(HANDOFF)/slp_part_FF.lib"

.PHONY: cts-part route-part gds-part views-part eco-part cts-top route-top gds-top views-top eco-top \
  handoff handoff-final signoff-part signoff-top signoff-part-only signoff-top-only metal-eco-part metal-eco-top \
  metal-eco-cases

# PARTITION
cts-part: $(ROUTE_PART)/4_cts.odb
route-part: $(ROUTE_PART)/final.def
gds-part: $(ROUTE_PART)/slp_part.gds $(ROUTE_PART)/slp_part.png
views-part: $(ROUTE_PART)/views/slp_part.lef

$(ROUTE_PART)/4_cts.odb: $(PART_PLACED) flow/part/cts.tcl flow/settings/part_cts.tcl $(call grade_files,part_cts)
	mkdir -p $(@D)/logs $(@D)/reports
	env $(LATE_PART_ENV) DB_IN=$< DB_OUT=$@ $(LAYPNR) -exit flow/part/cts.tcl > $(@D)/logs/4_cts.log 2>&1

$(ROUTE_PART)/5_route.odb: $(ROUTE_PART)/4_cts.odb flow/part/route.tcl flow/settings/part_route.tcl $(call grade_files,part_route)
	env $(LATE_PART_ENV) DB_IN=$< DB_GLOBAL=$(@D)/5_1_grt.odb DB_OUT=$@ REPORTS=$(@D)/reports \
	  $(LAYPNR) -exit flow/part/route.tcl > $(@D)/logs/5_route.log 2>&1

$(ROUTE_PART)/final.def: $(ROUTE_PART)/5_route.odb flow/part/finish.tcl flow/common/clock_slew.tcl
	env $(LATE_PART_ENV) DB_IN=$< RESULTS=$(@D) REPORTS=$(@D)/reports \
	  $(LAYPNR) -exit flow/part/finish.tcl > $(@D)/logs/6_finish.log 2>&1
	$(foreach step,find swap,env $(LATE_PART_ENV) LIBS="$(call late_cells,TT) $(LATE_MACRO_LIBS)" LEVEL=part \
	  DB_IN=$(@D)/final.odb RESULTS=$(@D) SWAP_LIST=$(@D)/reports/clock_slew_swaps.txt CLOCK_SLEW_STEP=$(step) \
	  $(LAYPNR) -exit flow/common/clock_slew.tcl > $(@D)/logs/6_clock_slew_$(step).log 2>&1 || exit 1;)

$(ROUTE_PART)/slp_part.gds: $(ROUTE_PART)/$(PART_STAGE).def flow/common/stream_gds.py
	$(PYTHON_EXE) flow/common/stream_gds.py --def $< --top slp_part --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LATE_LEFS)) $(addprefix --gds ,$(LATE_CELL_GDS)) --empty 'fake(ram|regfile).*' -o $@

$(ROUTE_PART)/slp_part.png: $(ROUTE_PART)/$(PART_STAGE).def flow/common/picture.tcl
	env QT_QPA_PLATFORM=offscreen LEFS="$(LATE_LEFS)" DEF_FILE=$< PICTURE=$@ \
	  $(OPENROAD) -exit flow/common/picture.tcl > $(ROUTE_PART)/logs/picture.log 2>&1

# One session for each corner, and the abstract from the typical one. The cuts on
# which the top can land at a pin (M3 and M5) come from the GDS, by GDS layer.
PART_EDGE_CUTS = V2=25 V3=35 V4=45 V5=55

$(ROUTE_PART)/views/slp_part.lef: $(ROUTE_PART)/$(PART_STAGE).odb $(ROUTE_PART)/slp_part.gds flow/common/views.tcl \
  flow/common/merge_abstract.py $(PART_VIEW_SDC)
	mkdir -p $(@D)
	$(foreach corner,SS TT FF,env $(LATE_PART_ENV) VIEW_CORNER=$(corner) DESIGN_NAME=slp_part \
	  LIBS="$(call late_cells,$(corner)) $(LATE_MACRO_LIBS)" DB_IN=$< VIEW_SDC=$(PART_VIEW_SDC) VIEWS=$(@D) \
	  WRITE_LEF=$(if $(filter TT,$(corner)),1,0) \
	  $(LAYPNR) -exit flow/common/views.tcl > $(ROUTE_PART)/logs/views_$(corner).log 2>&1 || exit 1;)
	$(PYTHON_EXE) flow/common/merge_abstract.py --base $(@D)/slp_part_edges.lef --exact $(@D)/slp_part_exact.lef \
	  --layer M6 --gds $(ROUTE_PART)/slp_part.gds $(foreach cut,$(PART_EDGE_CUTS),--cut $(cut)) -o $@

eco-part: $(ROUTE_PART)/final.odb flow/common/eco.tcl
	env $(LATE_PART_ENV) DB_IN=$< RESULTS=$(ROUTE_PART) REPORTS=$(ROUTE_PART)/reports DESIGN_NAME=slp_part \
	  SPEF_SS=build/signoff/slp_part/parasitics/SS.spef SPEF_FF=build/signoff/slp_part/parasitics/FF.spef \
	  $(LAYPNR) -exit flow/common/eco.tcl > $(ROUTE_PART)/logs/7_eco.log 2>&1

# TOP
cts-top: $(ROUTE_TOP)/4_cts.odb
route-top: $(ROUTE_TOP)/final.def
gds-top: $(ROUTE_TOP)/slp_top.gds $(ROUTE_TOP)/slp_top.png

$(ROUTE_TOP)/4_cts.odb: $(TOP_PLACED) flow/top/cts.tcl flow/settings/top_cts.tcl $(call grade_files,top_cts) $(HANDOFF)/slp_part_SS.lib $(HANDOFF)/slp_part_FF.lib \
  $(HANDOFF)/slp_part_SS_clock.tcl
	mkdir -p $(@D)/logs $(@D)/reports
	env $(LATE_TOP_ENV) DB_IN=$< DB_OUT=$@ PART_CLOCK=$(HANDOFF)/slp_part_SS_clock.tcl \
	  $(LAYPNR) -exit flow/top/cts.tcl > $(@D)/logs/4_cts.log 2>&1

$(ROUTE_TOP)/5_route.odb: $(ROUTE_TOP)/4_cts.odb flow/top/route.tcl flow/settings/top_route.tcl $(call grade_files,top_route)
	env $(LATE_TOP_ENV) DB_IN=$< DB_GLOBAL=$(@D)/5_1_grt.odb DB_OUT=$@ REPORTS=$(@D)/reports \
	  $(LAYPNR) -exit flow/top/route.tcl > $(@D)/logs/5_route.log 2>&1

$(ROUTE_TOP)/final.def: $(ROUTE_TOP)/5_route.odb flow/top/finish.tcl flow/common/vt_recover.tcl
	env $(LATE_TOP_ENV) DB_IN=$< RESULTS=$(@D) REPORTS=$(@D)/reports \
	  $(LAYPNR) -exit flow/top/finish.tcl > $(@D)/logs/6_finish.log 2>&1
	$(foreach step,find swap,env $(LATE_TOP_ENV) LIBS="$(call late_cells,SS) $(LATE_MACRO_LIBS) $(HANDOFF)/slp_part_SS.lib" \
	  LEVEL=top DB_IN=$(@D)/final.odb RESULTS=$(@D) SWAP_LIST=$(@D)/reports/vt_swaps.txt VT_STEP=$(step) \
	  $(LAYPNR) -exit flow/common/vt_recover.tcl > $(@D)/logs/6_vt_$(step).log 2>&1 || exit 1;)

$(ROUTE_TOP)/slp_top.gds: $(ROUTE_TOP)/$(TOP_STAGE).def flow/common/stream_gds.py $(HANDOFF)/slp_part.gds
	$(PYTHON_EXE) flow/common/stream_gds.py --def $< --top slp_top --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LATE_LEFS) $(HANDOFF)/slp_part.lef) $(addprefix --gds ,$(LATE_CELL_GDS)) \
	  --block slp_part=$(HANDOFF)/slp_part.gds --empty 'fake(ram|regfile).*' -o $@

$(ROUTE_TOP)/slp_top.png: $(ROUTE_TOP)/$(TOP_STAGE).def flow/common/picture.tcl
	env QT_QPA_PLATFORM=offscreen LEFS="$(LATE_LEFS) $(HANDOFF)/slp_part.lef" DEF_FILE=$< PICTURE=$@ \
	  $(OPENROAD) -exit flow/common/picture.tcl > $(ROUTE_TOP)/logs/picture.log 2>&1

# The top's parasitics for the hand-off, one session for each corner.
views-top: $(foreach corner,SS TT FF,$(ROUTE_TOP)/views/slp_top_$(corner).spef)
$(ROUTE_TOP)/views/slp_top_%.spef: $(ROUTE_TOP)/$(TOP_STAGE).odb flow/common/spef.tcl
	mkdir -p $(@D)
	env $(LATE_TOP_ENV) LIBS="$(call late_cells,$*) $(LATE_MACRO_LIBS) $(HANDOFF)/slp_part_$*.lib" DB_IN=$< \
	  SPEF_OUT=$@ $(LAYPNR) -exit flow/common/spef.tcl > $(ROUTE_TOP)/logs/spef_$*.log 2>&1

eco-top: $(ROUTE_TOP)/final.odb flow/common/eco.tcl
	env $(LATE_TOP_ENV) DB_IN=$< RESULTS=$(ROUTE_TOP) REPORTS=$(ROUTE_TOP)/reports DESIGN_NAME=slp_top \
	  SPEF_SS=build/signoff/slp_top/parasitics/SS.spef SPEF_FF=build/signoff/slp_top/parasitics/FF.spef \
	  $(LAYPNR) -exit flow/common/eco.tcl > $(ROUTE_TOP)/logs/7_eco.log 2>&1

# METAL-ONLY ECO
# A change list on a routed level, with its spare cells and no cell added, moved or
# resized. The slack of the start is taken in a session of its own, because
# extraction leaves the router's patches out of the database.
ECO_CHANGES ?=
ECO_PART    ?= build/eco/slp_part
ECO_TOP     ?= build/eco/slp_top

eco_stage = test -n "$(ECO_CHANGES)" || { echo "ECO_CHANGES is not set"; exit 1; }; \
  mkdir -p $(2)/logs $(2)/reports && rm -f $(2)/final.* && \
  env $(1) DB_IN=$(3) SLACK_OUT=$(2)/reports/slack_start.txt \
    $(LAYPNR) -exit flow/common/extracted_slack.tcl > $(2)/logs/8_slack_start.log 2>&1 \
    || { tail -20 $(2)/logs/8_slack_start.log; exit 1; }; \
  env $(1) DB_IN=$(3) ECO_CHANGES=$(ECO_CHANGES) ECO_SETTINGS=$(4) RESULTS=$(2) REPORTS=$(2)/reports \
    SLACK_START=$(2)/reports/slack_start.txt \
    $(LAYPNR) -exit flow/common/metal_eco.tcl > $(2)/logs/8_metal_eco.log 2>&1 \
    || { tail -20 $(2)/logs/8_metal_eco.log; exit 1; }; \
  sed -n '/^ECO cells used/,$$p' $(2)/logs/8_metal_eco.log

# Parasitics at each corner: env, folder, a block's Liberty without its corner, level.
eco_spef = $(foreach corner,SS TT FF,env $(1) LIBS="$(call late_cells,$(corner)) $(LATE_MACRO_LIBS) $(if $(3),$(3)$(corner).lib)" \
  DB_IN=$(2)/final.odb SPEF_OUT=$(2)/$(4)_$(corner).spef $(LAYPNR) -exit flow/common/spef.tcl \
  > $(2)/logs/spef_$(corner).log 2>&1 || exit 1;)

metal-eco-part: ECO_START ?= $(ROUTE_PART)/final.odb
metal-eco-part:
	$(call eco_stage,$(LATE_PART_ENV),$(ECO_PART),$(ECO_START),flow/settings/part_eco.tcl)
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(ECO_PART)/final.def --top slp_part \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(LATE_LEFS)) $(addprefix --gds ,$(LATE_CELL_GDS)) \
	  --empty 'fake(ram|regfile).*' -o $(ECO_PART)/slp_part.gds
	$(call eco_spef,$(LATE_PART_ENV),$(ECO_PART),,slp_part)
	mkdir -p $(ECO_PART)/views
	$(foreach corner,SS TT FF,env $(LATE_PART_ENV) VIEW_CORNER=$(corner) DESIGN_NAME=slp_part \
	  LIBS="$(call late_cells,$(corner)) $(LATE_MACRO_LIBS)" DB_IN=$(ECO_PART)/final.odb VIEW_SDC=$(PART_VIEW_SDC) \
	  VIEWS=$(ECO_PART)/views WRITE_LEF=$(if $(filter TT,$(corner)),1,0) \
	  $(LAYPNR) -exit flow/common/views.tcl > $(ECO_PART)/logs/views_$(corner).log 2>&1 || exit 1;)
	$(PYTHON_EXE) flow/common/merge_abstract.py --base $(ECO_PART)/views/slp_part_edges.lef \
	  --exact $(ECO_PART)/views/slp_part_exact.lef --layer M6 --gds $(ECO_PART)/slp_part.gds \
	  $(foreach cut,$(PART_EDGE_CUTS),--cut $(cut)) -o $(ECO_PART)/views/slp_part.lef

# The top's ECO takes the partition ECO's views and GDS, so that the two ECOs make
# one chip.
ECO_BLOCK = $(ECO_PART)/views/slp_part
ECO_TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SDC_FILE=$(TOP_SDC) \
  LIBS_SS="$(call late_cells,SS) $(LATE_MACRO_LIBS) $(ECO_BLOCK)_SS.lib" \
  LIBS_FF="$(call late_cells,FF) $(LATE_MACRO_LIBS) $(ECO_BLOCK)_FF.lib"

metal-eco-top: ECO_START ?= $(ROUTE_TOP)/final.odb
metal-eco-top:
	for view in $(ECO_BLOCK)_SS.lib $(ECO_BLOCK)_TT.lib $(ECO_BLOCK)_FF.lib $(ECO_BLOCK).lef $(ECO_PART)/slp_part.gds; do \
	  test -s $$view || { echo "the partition's ECO has no $$view"; exit 1; }; done
	$(call eco_stage,$(ECO_TOP_ENV),$(ECO_TOP),$(ECO_START),flow/settings/top_eco.tcl)
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(ECO_TOP)/final.def --top slp_top \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(LATE_LEFS) $(ECO_BLOCK).lef) \
	  $(addprefix --gds ,$(LATE_CELL_GDS)) --block slp_part=$(ECO_PART)/slp_part.gds \
	  --empty 'fake(ram|regfile).*' -o $(ECO_TOP)/slp_top.gds
	$(call eco_spef,$(ECO_TOP_ENV),$(ECO_TOP),$(ECO_BLOCK)_,slp_top)

# Each bad change list must stop the stage with the refusal named in its first
# line, before anything is written.
ECO_CASES ?= $(wildcard tests/cases/eco/refused_*.eco)

metal-eco-cases: ECO_START ?= $(ROUTE_PART)/final.odb
metal-eco-cases:
	@mkdir -p $(ECO_PART)/cases
	@failed=0; for case in $(ECO_CASES); do \
	  name=$$(basename $$case .eco); expected=$$(sed -n '1s/^# refused: //p' $$case); \
	  env $(LATE_PART_ENV) DB_IN=$(ECO_START) ECO_CHANGES=$$case ECO_SETTINGS=flow/settings/part_eco.tcl \
	    RESULTS=$(ECO_PART)/cases/$$name REPORTS=$(ECO_PART)/cases/$$name SLACK_START=/dev/null \
	    $(LAYPNR) -exit flow/common/metal_eco.tcl > $(ECO_PART)/cases/$$name.log 2>&1; status=$$?; \
	  if [ -z "$$expected" ]; then echo "$$name: no expected refusal in its first line"; failed=1; \
	  elif [ $$status -ne 0 ] && grep -qxF "ECO refused: $$expected" $(ECO_PART)/cases/$$name.log \
	    && [ ! -e $(ECO_PART)/cases/$$name/final.odb ]; then echo "$$name: refused as expected"; \
	  else echo "$$name: FAILED (exit $$status), expected: $$expected"; grep 'ECO refused' $(ECO_PART)/cases/$$name.log; failed=1; fi; \
	done; \
	[ -n "$(ECO_CASES)" ] || { echo "no cases"; failed=1; }; exit $$failed

# HAND-OFF
# The partition's views are taken by the top's stages, and every level's GDS,
# netlist, parasitics and constraints are kept together for integration.
handoff: views-part gds-part
	mkdir -p $(HANDOFF)
	cp $(ROUTE_PART)/slp_part.gds $(ROUTE_PART)/views/slp_part.lef $(HANDOFF)/
	for corner in SS TT FF; do \
	  cp $(ROUTE_PART)/views/slp_part_$$corner.lib $(ROUTE_PART)/views/slp_part_$$corner.spef \
	    $(ROUTE_PART)/views/slp_part_$${corner}_clock.tcl $(HANDOFF)/; \
	done
	cp $(ROUTE_PART)/$(PART_STAGE).v $(HANDOFF)/slp_part.v
	$(foreach mode,$(PART_MODES),$(call late_sdc,$(LATE_PART_ENV),$(ROUTE_PART)/$(PART_STAGE).odb,slp_part,$(mode)))
	if [ -f $(ROUTE_TOP)/slp_top.gds ]; then $(MAKE) views-top && \
	  cp $(ROUTE_TOP)/slp_top.gds $(HANDOFF)/ && cp $(ROUTE_TOP)/$(TOP_STAGE).v $(HANDOFF)/slp_top.v && \
	  for corner in SS TT FF; do cp $(ROUTE_TOP)/views/slp_top_$$corner.spef $(HANDOFF)/; done; \
	fi
	if [ -f $(ROUTE_TOP)/slp_top.gds ]; then \
	  $(foreach mode,$(TOP_MODES),$(call late_sdc,$(LATE_TOP_ENV),$(ROUTE_TOP)/$(TOP_STAGE).odb,slp_top,$(mode))) true; \
	fi

# Each mode's constraints as the timer read them, sources and helpers resolved, on
# the routed database: env, database, design, mode.
late_sdc = printf '%s\n' 'foreach lib $$::env(LIBS_SS) { read_liberty $$lib }' 'read_db $(2)' \
  'set ::clock_tree_built 1' 'read_sdc constraints/$(3)_$(4).sdc' 'write_sdc -no_timestamp $(HANDOFF)/$(3)_$(4).sdc' \
  > $(HANDOFF)/$(3)_$(4).tcl && env $(1) $(LAYPNR) -exit $(HANDOFF)/$(3)_$(4).tcl > $(HANDOFF)/$(3)_$(4).log 2>&1 \
  && rm $(HANDOFF)/$(3)_$(4).tcl $(HANDOFF)/$(3)_$(4).log || exit 1;

$(HANDOFF)/slp_part_SS.lib $(HANDOFF)/slp_part_FF.lib $(HANDOFF)/slp_part.gds $(HANDOFF)/slp_part.lef:
	$(MAKE) handoff

# HAND-OFF AFTER SIGN-OFF
# Views for the chip top from the last whole sign-off run of each level, whose DEF,
# netlist and parasitics they read: the top's timing model at each corner, its
# abstract, both levels' physical netlists, and the netlists and parasitics that
# sign-off timed. Each GDS and partition view is handed off only if it is the file
# that sign-off read.
SIGNOFF_OUT  ?= build/signoff
TOP_VIEW_SDC ?= constraints/slp_top_views.sdc
handoff_views = env $(1) LEFS="$(2)" DEF_IN=$(SIGNOFF_OUT)/$(3)$(GRADE_SUFFIX)/layout/final.def DESIGN_NAME=$(3) VIEWS=$(HANDOFF) \
  VIEW_CORNER=$(4) $(5) $(LAYPNR) -exit flow/common/handoff_views.tcl > $(HANDOFF)/$(3)_$(4).log 2>&1 \
  && rm $(HANDOFF)/$(3)_$(4).log || { tail -20 $(HANDOFF)/$(3)_$(4).log; exit 1; };

handoff-final:
	mkdir -p $(HANDOFF)
	$(PYTHON_EXE) scripts/signed_off.py $(SIGNOFF_OUT)/slp_part$(GRADE_SUFFIX)/report.json $(ROUTE_PART)/slp_part.gds
	$(PYTHON_EXE) scripts/signed_off.py $(SIGNOFF_OUT)/slp_top$(GRADE_SUFFIX)/report.json $(ROUTE_TOP)/slp_top.gds \
	  $(HANDOFF)/slp_part.lef $(foreach corner,SS TT FF,$(HANDOFF)/slp_part_$(corner).lib)
	cp $(ROUTE_PART)/slp_part.gds $(ROUTE_TOP)/slp_top.gds $(HANDOFF)/
	for level in slp_part slp_top; do \
	  cp $(SIGNOFF_OUT)/$${level}$(GRADE_SUFFIX)/layout/final.v $(HANDOFF)/$$level.v && \
	  for corner in SS TT FF; do cp $(SIGNOFF_OUT)/$${level}$(GRADE_SUFFIX)/parasitics/$$corner.spef $(HANDOFF)/$${level}_$$corner.spef || exit 1; done; \
	done
	$(call handoff_views,$(LATE_PART_ENV),$(LATE_LEFS),slp_part,TT,\
	  LIBS="$(call late_cells,TT) $(LATE_MACRO_LIBS)" WRITE_MODEL=0 WRITE_ABSTRACT=0 WRITE_PHYSICAL=1)
	$(foreach corner,SS TT FF,$(call handoff_views,$(LATE_TOP_ENV),$(LATE_LEFS) $(HANDOFF)/slp_part.lef,slp_top,$(corner),\
	  LIBS="$(call late_cells,$(corner)) $(LATE_MACRO_LIBS) $(HANDOFF)/slp_part_$(corner).lib" VIEW_SDC=$(TOP_VIEW_SDC) \
	  SPEF_IN=$(SIGNOFF_OUT)/slp_top$(GRADE_SUFFIX)/parasitics/$(corner).spef WRITE_MODEL=1 \
	  WRITE_ABSTRACT=$(if $(filter TT,$(corner)),1,0) WRITE_PHYSICAL=$(if $(filter TT,$(corner)),1,0)))

# PATH CLASSES
# $(call path_classes,ENV,LIBS,DB,SDC,CLOCKS_BUILT,PARASITICS,CLASSES,REPORT)
path_classes = env $(1) LIBS="$(2)" DB_IN=$(3) SDC_FILE=$(4) CLOCKS_BUILT=$(5) PARASITICS=$(6) CLASSES="$(7)" \
  SLACK_MAX=$(CLASS_SLACK_PS) REPORT=$(8) $(LAYPNR) -exit scripts/path_classes.tcl > $(8).log 2>&1 \
  || { tail -5 $(8).log; exit 1; }; cat $(8)

.PHONY: path-classes-part path-classes-top
path-classes-part:
	mkdir -p $(ROUTE_PART)/classes
	$(call path_classes,$(LATE_PART_ENV),$(call late_cells,SS) $(LATE_MACRO_LIBS),$(PART_PLACED),$(PART_SDC),0,placement,$(PART_CLASSES),$(ROUTE_PART)/classes/3_place.txt)
	$(call path_classes,$(LATE_PART_ENV),$(call late_cells,SS) $(LATE_MACRO_LIBS),$(ROUTE_PART)/4_cts.odb,$(PART_SDC),1,placement,$(PART_CLASSES),$(ROUTE_PART)/classes/4_cts.txt)
	$(call path_classes,$(LATE_PART_ENV),$(call late_cells,SS) $(LATE_MACRO_LIBS),$(ROUTE_PART)/5_1_grt.odb,$(PART_SDC),1,global,$(PART_CLASSES),$(ROUTE_PART)/classes/5_1_grt.txt)

path-classes-top:
	mkdir -p $(ROUTE_TOP)/classes
	$(call path_classes,$(LATE_TOP_ENV),$(call late_cells,SS) $(LATE_MACRO_LIBS) $(HANDOFF)/slp_part_SS.lib,$(TOP_PLACED),$(TOP_SDC),0,placement,$(TOP_CLASSES),$(ROUTE_TOP)/classes/3_place.txt)
	$(call path_classes,$(LATE_TOP_ENV),$(call late_cells,SS) $(LATE_MACRO_LIBS) $(HANDOFF)/slp_part_SS.lib,$(ROUTE_TOP)/4_cts.odb,$(TOP_SDC),1,placement,$(TOP_CLASSES),$(ROUTE_TOP)/classes/4_cts.txt)
	$(call path_classes,$(LATE_TOP_ENV),$(call late_cells,SS) $(LATE_MACRO_LIBS) $(HANDOFF)/slp_part_SS.lib,$(ROUTE_TOP)/5_1_grt.odb,$(TOP_SDC),1,global,$(TOP_CLASSES),$(ROUTE_TOP)/classes/5_1_grt.txt)

# SIGN-OFF
# A whole run at a time: each takes much of the machine's memory. Runs with ONLY go
# to a folder of their own, so that the last whole run stays where the top's level
# check looks for it.
ONLY ?= timing

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the whole runs.
signoff-part:
	$(SIGNOFF) run signoff/slp_part$(GRADE_SUFFIX).toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top:
	$(SIGNOFF) run signoff/slp_top$(GRADE_SUFFIX).toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-part-only:
	$(SIGNOFF) run signoff/slp_part$(GRADE_SUFFIX).toml -j $(THREADS) --only $(ONLY) --out $(B)/route/signoff/slp_part$(GRADE_SUFFIX)

signoff-top-only:
	$(SIGNOFF) run signoff/slp_top$(GRADE_SUFFIX).toml -j $(THREADS) --only $(ONLY) --out $(B)/route/signoff/slp_top$(GRADE_SUFFIX)
