# register-port commands against the interface, Commands and Requests that meet
.PHONY: command-tests command-tests-bad-case
COMMAND_WORK ?= build/command_tests
COMMAND_BENCH = tests/commands/nvc_command_tb.sv

# $(1) sources, $(2) folder
command_tests = rm -rf $(2) && mkdir -p $(2) && \
  printf '%s\n' $(1) $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv $(COMMAND_BENCH) > $(2)/files.f && \
  { timeout $(CHECK_SECONDS) $(call simulate,$(2)/files.f,nvc_command_tb,) < /dev/null > $(2)/simulation.log 2>&1; \
    code=$$?; grep "^PASS case\|^FAIL case\|^case " $(2)/simulation.log; \
    if [ $$code -eq 0 ] && grep -qx "command tests: [1-9][0-9]* checks, 0 failed" $(2)/simulation.log; then \
      echo "PASS $$(grep -m1 '^command tests:' $(2)/simulation.log)"; \
    else \
      echo "FAIL $$(grep -m1 '^command tests:' $(2)/simulation.log || echo 'command tests: no summary'), exit $$code"; exit 1; \
    fi; }

command-tests:
	@start=$$(date +%s); \
	$(call command_tests,$(RTL_FILES),$(COMMAND_WORK)/design); \
	echo "command tests took $$(( $$(date +%s) - start )) s"

# The bench must fail on each bad case, in the two cases that its fault breaks. $(1) bad case, $(2) and $(3) cases
command_bad_case = rm -rf $(COMMAND_WORK)/bad_cases/$(1) && mkdir -p $(COMMAND_WORK)/bad_cases/$(1) && \
  cp -r $(RTL_DIR) $(COMMAND_WORK)/bad_cases/$(1)/ && \
  patch -s -p1 -d $(COMMAND_WORK)/bad_cases/$(1) < tests/cases/$(1).patch || exit 1; \
  $(call expect_failure,$(call command_tests,$(patsubst $(RTL_DIR)/%,$(COMMAND_WORK)/bad_cases/$(1)/rtl/%,$(RTL_FILES)),$(COMMAND_WORK)/bad_cases/$(1)/run),$(COMMAND_WORK)/bad_cases/$(1)/check.log,^FAIL case $(2)); \
  grep -q "^FAIL case $(3)" $(COMMAND_WORK)/bad_cases/$(1)/check.log || \
    { echo "the bench failed on $(1) without a failure in case $(3)" >&2; exit 1; }

command-tests-bad-case:
	@$(call command_bad_case,stop_two_edges_late,A,B)
	@$(call command_bad_case,start_beginning_held,C,D)
