PYTHON  ?= python3
SIGNOFF ?= signoff

# SPEED GRADES
# The base grade, 1.0625 GHz, builds into build/. Another grade (make GRADE=1125)
# takes its core period and its settings folder from flow/grades/GRADE.mk and builds
# into build/gGRADE/, so that both grades live in one checkout. Its sign-off
# configurations are the level's name with _GRADE appended.
GRADE ?=
ifeq ($(GRADE),)
B            := build
GRADE_SUFFIX :=
unexport CORE_PERIOD_PS GRADE_SETTINGS
else
include flow/grades/$(GRADE).mk
B            := build/g$(GRADE)
GRADE_SUFFIX := _$(GRADE)
export CORE_PERIOD_PS GRADE_SETTINGS
endif
GRADE_MK      = $(if $(GRADE),flow/grades/$(GRADE).mk)
grade_files   = $(if $(GRADE),$(GRADE_MK) $(GRADE_SETTINGS)/$(1).tcl)

include tools/tools.mk
-include tools/pnr.mk
-include tools/pnr_late.mk

json_list = $(shell $(PYTHON) -c 'import json, sys; data = json.load(open(sys.argv[1])); print(" ".join($(2)))' $(1))
TOP_FILES   := $(call json_list,design.json,data["files"])
PART_FILES  := $(call json_list,designs/slp_part.json,data["files"])
BENCH_TOP   := $(call json_list,design.json,[data["bench"]["top"]])
BENCH_FILES := $(call json_list,design.json,data["bench"]["files"])
BENCH_RUNS  := $(call json_list,design.json,[arg.replace(" ", ",") for arg in data["bench"]["plusargs"]])
BENCH_CLOCK := $(call json_list,design.json,[str(data["clocks"][0]["period_ns"])])
MODEL_FILES := $(wildcard models/*.v)
PART_BENCH_TOP   := $(call json_list,designs/slp_part.json,[data["bench"]["top"]])
PART_BENCH_FILES := $(call json_list,designs/slp_part.json,data["bench"]["files"])
PART_BENCH_RUNS  := $(call json_list,designs/slp_part.json,[arg.replace(" ", ",") for arg in data["bench"]["plusargs"]])
PART_BENCH_CLOCK := $(call json_list,designs/slp_part.json,[str(data["clocks"][0]["period_ns"])])

OPENROAD            ?= openroad
PART_PNR            ?= $(B)/slp_part/pnr
PART_PLACED_NETLIST ?= $(PART_PNR)/3_place.v
SIGNOFF_FUNCTION    ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS        ?= 4
SLVT_LIMIT_PCT       = 32

.PHONY: tree-report all model-test bench bench-part synth-part synth-top equivalence-part early early-top \
  lock-design-bench ci signoff check-power-sources pins check-pins spares-report clock-trees FORCE

all: synth-part synth-top

# HASH STAMPS
# A stamp is rewritten only when the content of its inputs or a tool's version
# changes, so that stages rebuild on content and not on file dates.
define stamp
@mkdir -p $(@D)
@{ $(tool_versions); sha256sum $(1); } > $@.new 2>&1
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# MODEL
model-test:
	cd model && $(PYTHON) -m pytest -q

# TESTBENCH
# Every run of the bench on the RTL in the local simulator, with the first
# clock's period last, as sign-off runs it.
bench:
	@mkdir -p build/con/bench
	@failed=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); log=build/con/bench/$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
	  { $(call simulate,$(BENCH_TOP),$(TOP_FILES) $(MODEL_FILES) $(BENCH_FILES),$$args +period_ns=$(BENCH_CLOCK),$$log); } || failed=1; \
	done; exit $$failed

# The partition's own bench, run for run in the same way.
bench-part:
	@mkdir -p build/con/bench_part
	@failed=0; for run in $(PART_BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); log=build/con/bench_part/$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
	  { $(call simulate,$(PART_BENCH_TOP),$(PART_FILES) $(MODEL_FILES) $(PART_BENCH_FILES),$$args +period_ns=$(PART_BENCH_CLOCK),$$log); } || failed=1; \
	done; exit $$failed

# SYNTHESIS
$(B)/slp_part/synth.stamp: FORCE
	$(call stamp,$(PART_FILES) $(GRADE_MK) constraints/slp_part.sdc designs/slp_part.units tools/synth.tcl tools/tools.mk)

$(B)/slp_part/synth.v: $(B)/slp_part/synth.stamp
	$(call synthesize,slp_part,$(B)/slp_part,constraints/slp_part.sdc,designs/slp_part.units,-,$(PART_FILES))

$(B)/slp_top/synth.stamp: FORCE
	$(call stamp,$(TOP_FILES) $(GRADE_MK) constraints/slp_top.sdc designs/slp_top.units tools/synth.tcl tools/tools.mk)

$(B)/slp_top/synth.v: $(B)/slp_top/synth.stamp
	$(call synthesize,slp_top,$(B)/slp_top,constraints/slp_top.sdc,designs/slp_top.units,-,$(TOP_FILES))

synth-part: $(B)/slp_part/synth.v
	$(call slvt_share,$(B)/slp_part/cells.txt,$(SLVT_LIMIT_PCT))

synth-top: $(B)/slp_top/synth.v
	$(call slvt_share,$(B)/slp_top/cells.txt,$(SLVT_LIMIT_PCT))

# EQUIVALENCE
# The placed partition, with scan inserted, against its RTL. Its netlist is
# written from the placed DEF, without taps and fillers, which have no logic.
$(PART_PLACED_NETLIST): $(PART_PNR)/3_place.odb
	printf '%s\n' 'foreach lef {$(PNR_LEFS)} { read_lef $$lef }' 'read_def $(PART_PNR)/3_place.def' \
	  'write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@' > $(@D)/netlist.tcl
	$(OPENROAD) -no_init -exit $(@D)/netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

$(B)/slp_part/equivalence.stamp: $(PART_PLACED_NETLIST) FORCE
	$(call stamp,$(PART_PLACED_NETLIST) $(PART_FILES) $(EQ_FILES))

$(B)/slp_part/equivalence.pass: $(B)/slp_part/equivalence.stamp $(PART_PLACED_NETLIST) $(B)/slp_part/synth.v
	$(call prove,slp_part,$(PART_PLACED_NETLIST),$(B)/slp_part/stages,$(B)/slp_part/equivalence,$(PART_FILES))
	touch $@

equivalence-part: $(B)/slp_part/equivalence.pass

# EARLY SIGN-OFF
# Constraints and taps of the placed partition (early-part, with the layout
# stages) and of the top's netlist.
early: early-part early-top

early-top: $(B)/slp_top/synth.v
	$(SIGNOFF) run signoff/slp_top.toml -j $(SIGNOFF_JOBS) --early $(B)/slp_top/synth.v

# FUNCTION
# The two levels run side by side, each into a log that is printed after both
# have ended, and the step fails if either fails.
lock-design-bench:
	@mkdir -p build/con
	@$(SIGNOFF) run signoff/slp_part.toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_FUNCTION) \
	  > build/con/function_part.log 2>&1 & part=$$!; \
	$(SIGNOFF) run signoff/slp_top.toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_FUNCTION) \
	  > build/con/function_top.log 2>&1 & top=$$!; \
	status=0; wait $$part || status=1; wait $$top || status=1; \
	cat build/con/function_part.log build/con/function_top.log; exit $$status

# CONTINUOUS INTEGRATION
# Every step runs, also after a failure, and the summary is the last line.
CI_STEPS = model-test lock-design-bench synth-part synth-top place-part equivalence-part early check-floorplan \
  check-pins

ci:
	@mkdir -p build/con
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; result=FAILED; fi; \
	  echo "=== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed" | tee build/con/ci_summary.txt; \
	[ $$failed -eq 0 ]

# PIN ORDER
# Every pin of each level from its final DEF, and the top's scan chains with their
# ports from its final netlist, into doc/pins/.
pins:
	$(PYTHON) scripts/pin_order.py
	$(PYTHON) scripts/scan_chains.py

# The partition's placed pins against the released pin list, and two copies with a
# pin moved, which must fail. The final pins of both levels are compared in signoff.
check-pins: $(B)/slp_part/pnr/3_2_scan.odb
	$(PYTHON) tests/cases/pins/run_cases.py

# SPARE CELLS
# Spares by type, clusters, area and reach of each level's routed layout.
# The top's clock tree, its hold buffers by start and end group and its worst
# scaler paths, from the routed top and the hand-off views, with a picture; it fails
# above 1.2's 2,669 hold buffers.
tree-report:
	$(PYTHON_EXE) scripts/top_tree.py --build base=build $(if $(GRADE),--build $(GRADE)=$(B)) --max-hold 2669 \
	  --out doc/reports/top_tree$(GRADE_SUFFIX).txt --picture doc/images/top_tree$(GRADE_SUFFIX).png

spares-report:
	$(PYTHON) checks/spares.py --level slp_part --def $(B)/route/slp_part/final.def \
	  --report $(B)/route/slp_part/reports/spares.rpt
	$(PYTHON) checks/spares.py --level slp_top --def $(B)/route/slp_top/final.def \
	  --report $(B)/route/slp_top/reports/spares.rpt

# PATH CLASSES
# Worst setup slack and endpoint counts by class at each layout stage, for the run
# records. A path takes the first class whose start and end patterns it matches.
PART_CLASSES = ports rst_sync * ports spine_* * ports seq_* * ports sym_* * ports chan_* * ports bist_* * \
  ports * spine_* ports * bist_* channel_read u_chan* * queue_read u_queue* * macro_write * u_chan* \
  macro_write * u_queue* projection * u_projection* mac_lanes * u_mac_array* update * u_update* \
  target * u_target* context * u_context* control * u_control* collar * u_collar*
TOP_CLASSES = ports_in s_axis_* * ports_in m_axis_* * ports_in cfg_* * ports_in rst_n * ports_out * s_axis_* \
  ports_out * m_axis_* part_out u_part* * part_in * u_part* scaler * u_scaler* spine * u_spine* \
  mapper * u_mapper* out_fifo * u_out_fifo* sequencer * u_sequencer* config * u_config* test * u_mbist* \
  test * u_tap*
CLASS_SLACK_PS = 60

# CLOCK TREES
# Insertion delay and skew of every tree at SS, TT and FF on the final netlists and
# parasitics, the top timed flat, into doc/reports/.
clock-trees:
	env CHECKS_INPUTS=checks/inputs$(GRADE_SUFFIX).toml CHECKS_WORK=$(B)/checks \
	  $(PYTHON) scripts/clock_trees.py --out doc/reports/clock_trees$(GRADE_SUFFIX).txt

# GRADE DESIGNS
# A grade's sign-off reads the base design JSON of each level with the grade's core
# period, since the bench and power run at that clock.
.PHONY: grade-designs
grade-designs: $(B)/design.json $(B)/designs/slp_part.json

$(B)/design.json: design.json scripts/grade_design.py $(GRADE_MK)
	$(PYTHON) scripts/grade_design.py --design $< --period-ps $(CORE_PERIOD_PS) --out $@

$(B)/designs/slp_part.json: designs/slp_part.json scripts/grade_design.py $(GRADE_MK)
	$(PYTHON) scripts/grade_design.py --design $< --period-ps $(CORE_PERIOD_PS) --out $@

# SIGN-OFF
# Every level from the sources to GDS, then the sign-off command on the
# partition, the top and the partition's metal-only ECO, one whole run at a time,
# the views for the chip top from the release's runs, the pin and scan chain
# tables against doc/pins/, the project's own checks, and the top's tree report,
# which fails above 1.2's 2,669 hold buffers.
ifeq ($(GRADE),)
signoff:
	$(MAKE) synth-part synth-top
	$(MAKE) place-part
	$(MAKE) route-part gds-part views-part handoff
	$(MAKE) place-top
	$(MAKE) route-top gds-top handoff
	$(MAKE) spares-report
	$(MAKE) check-power-sources
	$(MAKE) signoff-part
	$(MAKE) signoff-top
	$(MAKE) signoff-eco-part
	$(MAKE) handoff-final
	$(PYTHON) scripts/pin_order.py --compare doc/pins
	$(PYTHON) scripts/scan_chains.py --compare
	$(PYTHON) checks/run_all.py
	$(MAKE) tree-report
else
# A grade runs the same stages but the metal-only ECOs, which belong to the base
# grade's release. Its tree report sets the grade beside the base grade's build.
signoff:
	$(MAKE) synth-part synth-top grade-designs
	$(MAKE) place-part
	$(MAKE) route-part gds-part views-part handoff
	$(MAKE) place-top
	$(MAKE) route-top gds-top handoff
	$(MAKE) spares-report
	$(MAKE) check-power-sources
	$(MAKE) signoff-part
	$(MAKE) signoff-top
	$(MAKE) handoff-final
	env CHECKS_INPUTS=checks/inputs$(GRADE_SUFFIX).toml $(PYTHON) scripts/pin_order.py --compare doc/pins
	env CHECKS_INPUTS=checks/inputs$(GRADE_SUFFIX).toml CHECKS_WORK=$(B)/checks $(PYTHON) checks/run_all.py
	$(MAKE) tree-report
endif

# METAL-ONLY ECOS
# Each level's ECO is a set of patches in eco/ and a change list. make applies the
# patches to a copy under build/eco, synthesizes the copy with the release's unit
# borders, checks that only the patched units changed, runs the metal-only stage on
# the release's routed database and signs the result off against the release's
# slack. The top's ECO holds the partition's patch and is laid out on the partition
# ECO's views, so that the two make one chip. The top's RTL now holds the top
# ECO's change, so its patch no longer applies and make signoff leaves it out:
# change-top and signoff-eco-top run at commit 892ad18, on release 1.4's layout.
ECO_PART_PATCHES = eco/slp_part.rtl.patch eco/slp_part.test.patch
ECO_TOP_PATCHES  = eco/slp_part.rtl.patch eco/slp_top.rtl.patch eco/slp_top.test.patch
ECO_PART_UNITS   = u_collar
ECO_TOP_UNITS    = u_sequencer
ECO_SLACK_PS     = 2

.PHONY: change-part change-top signoff-eco-part signoff-eco-top
.PRECIOUS: build/eco/%/design.json build/eco/%/synth/synth.v

build/eco/slp_part/src.stamp: FORCE
	$(call stamp,$(ECO_PART_PATCHES) $(PART_FILES) $(PART_BENCH_FILES) designs/slp_part.json scripts/eco_copy.py)

build/eco/slp_top/src.stamp: FORCE
	$(call stamp,$(ECO_TOP_PATCHES) $(TOP_FILES) $(BENCH_FILES) design.json scripts/eco_copy.py)

build/eco/%/design.json: build/eco/%/src.stamp
	$(PYTHON) scripts/eco_copy.py --design $(if $(filter slp_top,$*),design.json,designs/$*.json) --out $(@D) \
	  $(addprefix --patch ,$(if $(filter slp_top,$*),$(ECO_TOP_PATCHES),$(ECO_PART_PATCHES)))

build/eco/%/synth/synth.v: build/eco/%/design.json build/%/synth.v constraints/%.sdc designs/%.units $(SYNTH_SCRIPT)
	$(call synthesize,$*,$(@D),constraints/$*.sdc,designs/$*.units,build/$*/borders.txt,$$(cat build/eco/$*/files.txt))

build/eco/%/units.txt: build/eco/%/synth/synth.v scripts/eco_units.py
	$(PYTHON) scripts/eco_units.py --base build/$*/synth.v --eco $< \
	  --changed $(if $(filter slp_top,$*),$(ECO_TOP_UNITS),$(ECO_PART_UNITS)) --report $@.new && mv $@.new $@

# The goals need the release's whole run of the level.
build/eco/%/base_slack.toml: build/signoff/%/report.json scripts/eco_goals.py
	$(PYTHON) scripts/eco_goals.py --base $< --tolerance-ps $(ECO_SLACK_PS) --out $@

change-part: build/eco/slp_part/units.txt
	$(MAKE) metal-eco-part ECO_CHANGES=eco/slp_part.eco

change-top: build/eco/slp_top/units.txt
	$(MAKE) metal-eco-top ECO_CHANGES=eco/slp_top.eco

signoff-eco-part: change-part build/eco/slp_part/base_slack.toml
	$(SIGNOFF) run signoff/slp_part_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/slp_part_eco

signoff-eco-top: change-top build/eco/slp_top/base_slack.toml
	$(SIGNOFF) run signoff/slp_top_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/slp_top_eco

# The bump feeds that sign-off reads are a committed copy of the grid stage's
# report, so a grid that moves them stops the run until the copy follows.
check-power-sources:
	@grep -v '^#' signoff/slp_top_power.toml | cmp -s - $(B)/slp_top/pnr/reports/power_sources.toml \
	  || { echo "signoff/slp_top_power.toml differs from $(B)/slp_top/pnr/reports/power_sources.toml"; exit 1; }
	@echo "power sources match the grid stage's report"
