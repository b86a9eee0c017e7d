SYNTHESIZER  ?= gatesyn
SIMULATOR    ?= poppy
EQUIVALENCE  ?= eqcheck
SYNTH_SCRIPT  = tools/synth.tcl
EQ_SCRIPT     = tools/eqcheck/run.sh
EQ_FILES      = $(EQ_SCRIPT) tools/eqcheck/job.yaml.in tools/eqcheck/strip_ports.py

# Printed into the hash stamps, so that a new version of a tool rebuilds.
tool_versions = $(SYNTHESIZER) --version; $(EQUIVALENCE) --version; $(SIMULATOR) --version

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,UNITS,BORDERS,RTL_FILES): BORDERS is - for a
# release build, or the release build's borders.txt for an ECO build.
synthesize = mkdir -p $(2) && $(SYNTHESIZER) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5) $(6) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }; grep -E 'FLOW-040|PROOF-001' $(2)/synth.log

# EQUIVALENCE
# $(call prove,TOP,NETLIST,STAGES,WORK,RTL_FILES)
prove = $(EQ_SCRIPT) $(1) $(2) $(3) $(4) $(5)

# TESTBENCH
# $(call simulate,TOP,FILES,PLUSARGS,LOG): one run, which passes only if its
# last line is BENCH PASS.
simulate = $(SIMULATOR) sim --top $(1) --threads 4 --seed 1 $(2) $(3) > $(4) 2>&1; \
  status=$$?; last=$$(tail -n 1 $(4)); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS $(3)"; \
  else echo "FAIL $(3) (exit $$status): $$last"; false; fi

# CELL COUNTS
# $(call slvt_share,CELLS_TXT,LIMIT_PCT): the share of SLVT among the kit's
# cells, which fails above the limit and when no cell is counted.
slvt_share = awk -v limit=$(2) '/_ASAP7_75t_[A-Z]+$$/ { total += $$1; if ($$3 ~ /_SL$$/) slvt += $$1 } \
  END { if (!total) { print "no cells counted in $(1)"; exit 1 } \
        share = 100 * slvt / total; printf "%d cells, %d SLVT (%.1f%%, limit %d%%)\n", total, slvt, share, limit; \
        exit share > limit }' $(1)
