# typical corner, for the idle power
TYPICAL_CELL_LIBS = $(foreach flavor,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(family)_$(flavor)_TT_nldm_*.lib*)))

# simulation of a netlist with the kit's cell models, without their timing: $(1) file list, $(2) top, $(3) further options
simulate_netlist = $(POPPY) sim -f $(1) --top $(2) -nospecify --threads $(THREADS) $(3)

# The active and idle windows run side by side.
WINDOW_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))

# A run of a netlist that counts the activity of the nets below $(4) from $(5) ps and is cut at $(6) ps. It writes
# $(3).saif and $(3).log, and $(3).end, which gives the time of the last event before the cut, or says that the
# run ended early. The status file names that time after the word timeout.
# $(1) file list, $(2) top, $(3) output prefix, $(4) scope, $(5) start, $(6) end, $(7) further options
simulate_window = $(POPPY) sim -f $(1) --top $(2) -nospecify --threads $(WINDOW_THREADS) $(7) --activity $(3).saif --activity-scope $(4) \
  --activity-from $(5) -timeout $(6) --status $(3).status --status-ended > $(3).log 2>&1; \
  if grep -q "^timeout [0-9]*$$" $(3).status; then sed -n 's/^timeout /reached /p' $(3).status > $(3).end; \
  else echo "ended early" > $(3).end; fi


# a bench run whose design starts from a random state in two states: $(1) file list, $(2) seed of the state, $(3) plusargs
simulate_random_start = $(POPPY) sim -f $(1) --top nvc_tb --two-state=random:$(2) --two-state-module nvc $(3)
