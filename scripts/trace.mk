# trace comparison
# Every port of the top at every rising edge of every bench run, the RTL of TRACE_REFERENCE_COMMIT against the
# sources that TRACE_DESIGN_FILES names, equal but for the differences that TRACE_DIFFERENCES lists. The reference
# takes its RTL, macro models and file list from that commit, and both sides take the bench and the probe from the
# tree, so the stimulus is the same.
.PHONY: trace-compare trace-compare-bad-case
TRACE_REFERENCE_COMMIT ?= 09f0736
TRACE_WORK ?= $(BUILD_DIR)/trace
TRACE_DESIGN_FILES ?= $(RTL_FILES)
TRACE_DIFFERENCES = tests/cases/trace_differences.txt
TRACE_BENCH = tb/cells/ICGx1_ASAP7_75t_R.sv $(BENCH_FILES) tests/trace/nvc_port_trace.sv
trace_runs = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); period = design["clocks"][0]["period_ns"]; \
  print("\n".join("%s +period_ns=%g" % (run, period) for run in design["bench"]["plusargs"]))' $(DESIGN_JSON)
trace_reference_files = python3 -c 'import json, sys; folder = sys.argv[1]; design = json.load(open(folder + "/design.json")); \
  print("\n".join(["%s/%s" % (folder, path) for path in design["files"]] + ["%s/macros/%s.v" % (folder, macro) for macro in design["macros"]]))'

trace-compare:
	@rm -rf $(TRACE_WORK)
	@mkdir -p $(TRACE_WORK)/source $(TRACE_WORK)/reference $(TRACE_WORK)/design

# reference sources
	@commit=$$(git rev-parse --verify --quiet "$(TRACE_REFERENCE_COMMIT)^{commit}") && \
	  git archive -o $(TRACE_WORK)/source.tar $$commit design.json rtl macros && \
	  tar -xf $(TRACE_WORK)/source.tar -C $(TRACE_WORK)/source || \
	  { echo "FAIL trace comparison: the reference RTL at $(TRACE_REFERENCE_COMMIT) cannot be read from git (a shallow clone?)"; exit 1; }
	@echo "reference: $(TRACE_REFERENCE_COMMIT), $$(git rev-parse --short "$(TRACE_REFERENCE_COMMIT)^{commit}")"

# file lists and runs
	@$(trace_reference_files) $(TRACE_WORK)/source > $(TRACE_WORK)/reference/files.f
	@printf '%s\n' $(TRACE_BENCH) >> $(TRACE_WORK)/reference/files.f
	@printf '%s\n' $(TRACE_DESIGN_FILES) $(MACRO_MODELS) $(TRACE_BENCH) > $(TRACE_WORK)/design/files.f
	@$(trace_runs) > $(TRACE_WORK)/runs.txt

# The runs go one at a time, because one simulation already keeps about four cores busy.
	@index=0; \
	while read -r run; do \
	  index=$$((index + 1)); \
	  for side in reference design; do \
	    folder=$(TRACE_WORK)/$$side; \
	    timeout $(CHECK_SECONDS) $(call simulate,$$folder/files.f,nvc_tb,$$run +trace=$$folder/run$$index.trace) \
	      < /dev/null > $$folder/run$$index.log 2>&1; \
	    echo $$? > $$folder/run$$index.code; \
	  done; \
	done < $(TRACE_WORK)/runs.txt

	@python3 scripts/trace_compare.py $(TRACE_WORK)/runs.txt $(TRACE_WORK)/reference $(TRACE_WORK)/design \
	  --expected $(TRACE_DIFFERENCES)

# The comparison must fail on a copy of the RTL whose PCM port is a cycle late.
trace-compare-bad-case:
	@rm -rf $(TRACE_WORK)/bad_case
	@mkdir -p $(TRACE_WORK)/bad_case
	@cp -r $(RTL_DIR) $(TRACE_WORK)/bad_case/
	@patch -s -p1 -d $(TRACE_WORK)/bad_case < tests/cases/trace_pcm_valid_delay.patch
	@$(call expect_failure,$(MAKE) --no-print-directory trace-compare TRACE_WORK=$(TRACE_WORK)/bad_case/check \
	  TRACE_DESIGN_FILES="$(patsubst $(RTL_DIR)/%,$(TRACE_WORK)/bad_case/rtl/%,$(RTL_FILES))",$(TRACE_WORK)/bad_case/check.log,^FAIL trace comparison: run .*$(comma) cycle [0-9]*$(comma) port pcm_valid: reference 1$(comma) design 0)
