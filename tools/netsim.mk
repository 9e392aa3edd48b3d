# =============================================================================
# netsim.mk  Scan shift and reset simulations of the netlists
# =============================================================================

NETSIM_DIR      ?= $(BUILD)/netsim
NETSIM_PART     ?= $(BUILD)/gpb_part/place.v
NETSIM_TILE     ?= $(BUILD)/gpb_tile/place.v
NETSIM_THREADS  ?= 4
NETSIM_TIMEOUT  ?= 600
NETSIM_SEED     ?= 1

NETSIM_SIM       = timeout $(NETSIM_TIMEOUT) poppy sim -f $(1) --top $(2) --seed $(NETSIM_SEED) \
                   --threads $(NETSIM_THREADS) -nospecify --timescale 1ns/1ps
NETSIM_MACROS   := $(sort $(wildcard rtl/macros/*.sv))
NETSIM_TB       := tb/netlist
NETSIM_TRACE    := python3 flow/checks/scan_chains.py
NETSIM_BREAK    := python3 $(NETSIM_TB)/break_netlist.py

# The netlists are read as they stand and are never prerequisites, so that a
# check never starts a layout stage; a missing netlist fails the check.
define netsim_need
	@for netlist in $(1); do \
	  test -f $$netlist || { echo "$(2): FAIL, no netlist $$netlist"; exit 1; }; \
	done
endef

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# The platform has behavioral models of its RVT cells only. The LVT and SLVT
# cells have the same logic, so their models are run-time copies under their
# own names.
NETSIM_KIT := $(PLATFORM_DIR)/verilog/stdcell

$(NETSIM_DIR)/cells.v: $(wildcard $(NETSIM_KIT)/asap7sc7p5t_*_RVT_TT_*.v) $(NETSIM_KIT)/empty.v
	@mkdir -p $(@D)
	@test -n "$^" || { echo "netsim: no cell models in $(NETSIM_KIT)"; exit 1; }
	@for vt in R L SL; do \
	  for model in $^; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model; done; \
	done > $@.new
	@mv -f $@.new $@

# -----------------------------------------------------------------------------
# File lists and runs
# -----------------------------------------------------------------------------
# Arguments: list, netlists, testbench files
define netsim_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(abspath $(NETSIM_MACROS)) $(abspath $(2)) > $(1)
	@echo "-v $(abspath $(NETSIM_DIR)/cells.v)" >> $(1)
	@printf '%s\n' $(abspath $(3)) >> $(1)
endef

# Arguments: list, top, log, line of a pass, more arguments. A run passes on
# exit 0 with its pass line and no error; a crash, a time-out or a missing
# tool fails it.
netsim_passes = { status=0; $(call NETSIM_SIM,$(1),$(2)) $(5) > $(3) 2>&1 || status=$$?; \
                  [ $$status -eq 0 ] && grep -qx '$(4)' $(3) && ! grep -q '^ERROR' $(3); }

# Arguments: name, netlists, then those of netsim_passes
define netsim_run
	@start=$$(date +%s%N); \
	if $(call netsim_passes,$(3),$(4),$(5),$(6),$(7)); then verdict=PASS; else verdict=FAIL; fi; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	seconds=$$(printf '%d.%d' $$((milliseconds / 1000)) $$((milliseconds % 1000 / 100))); \
	summary=$$(grep -h '^SCAN: \|^RESET: ' $(5) | tail -n 1 | cut -d ' ' -f 2-); \
	if [ $$verdict = FAIL ]; then grep -h '^ERROR\|^RESET: X\|^SCAN chain.*FAIL' $(5) | head -n 20; fi; \
	echo "$(1): $$verdict in $$seconds s, $(2): $$summary"; \
	test $$verdict = PASS
endef

# Arguments: name, command that must fail, its log, the line of its verdict.
# A refusal counts only where the check itself gave its verdict, so that a
# crash or a missing file is not taken for one.
define netsim_refuse
	@if $(2); then echo "$(1): the check passed a faulty netlist"; exit 1; fi
	@grep -h '$(4)' $(3) | head -n 4
	@grep -q '$(4)' $(3) || { echo "$(1): the check failed without its verdict, log $(3)"; exit 1; }
	@echo "$(1): refused, as it must"
endef

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
# Arguments: level, top, netlists with the top's first
define netsim_scan
	$(call netsim_need,$(3),scan-shift-$(1))
	@mkdir -p $(NETSIM_DIR)/$(1)
	@$(NETSIM_TRACE) --top $(2) $(3) --plusargs $(NETSIM_DIR)/$(1)/chains.f \
	    --list $(NETSIM_DIR)/$(1)/chains.txt > $(NETSIM_DIR)/$(1)/chains.log \
	  || { cat $(NETSIM_DIR)/$(1)/chains.log; echo "scan-shift-$(1): FAIL, the chains do not trace"; exit 1; }
	@cat $(NETSIM_DIR)/$(1)/chains.log
	$(call netsim_list,$(NETSIM_DIR)/$(1)/scan.f,$(3),$(NETSIM_TB)/gpb_scan_check.sv $(NETSIM_TB)/$(2)_scan_tb.sv)
	$(call netsim_run,scan-shift-$(1),$(firstword $(3)),$(NETSIM_DIR)/$(1)/scan.f,$(2)_scan_tb,$(NETSIM_DIR)/$(1)/scan.log,SCAN SHIFT PASS,-f $(NETSIM_DIR)/$(1)/chains.f)
endef

.PHONY: netsim scan-shift-part scan-shift-tile reset-sim-part reset-sim-tile

scan-shift-part: $(NETSIM_DIR)/cells.v
	$(call netsim_scan,part,gpb_part,$(NETSIM_PART))

scan-shift-tile: $(NETSIM_DIR)/cells.v
	$(call netsim_scan,tile,gpb_tile,$(NETSIM_TILE) $(NETSIM_PART))

# -----------------------------------------------------------------------------
# Reset from X
# -----------------------------------------------------------------------------
# Arguments: level, top, netlists with the top's first
define netsim_reset
	$(call netsim_need,$(3),reset-sim-$(1))
	$(call netsim_list,$(NETSIM_DIR)/$(1)/reset.f,$(3),$(NETSIM_TB)/gpb_x_judge.sv $(NETSIM_TB)/$(2)_reset_tb.sv)
	$(call netsim_run,reset-sim-$(1),$(firstword $(3)),$(NETSIM_DIR)/$(1)/reset.f,$(2)_reset_tb,$(NETSIM_DIR)/$(1)/reset.log,RESET X PASS)
endef

reset-sim-part: $(NETSIM_DIR)/cells.v
	$(call netsim_reset,part,gpb_part,$(NETSIM_PART))

reset-sim-tile: $(NETSIM_DIR)/cells.v
	$(call netsim_reset,tile,gpb_tile,$(NETSIM_TILE) $(NETSIM_PART))

netsim: scan-shift-part scan-shift-tile reset-sim-part reset-sim-tile

# -----------------------------------------------------------------------------
# Refusals
# -----------------------------------------------------------------------------
# Each check must refuse a faulty copy of the netlist: the trace and the
# shift a chain with one scan input tied low, judged against the lengths of
# the sound netlist, the trace also a copy with chains 0 and 1 joined into
# one past its bar of 2,000 flops, and the reset run a control output whose
# flop takes X.
NETSIM_X_PORT_part := cell_valid
NETSIM_X_PORT_tile := egr_req_ready[2]

# Arguments: level, top, netlists with the top's first
define netsim_fails
	$(call netsim_need,$(3),netsim-fails-$(1))
	@mkdir -p $(NETSIM_DIR)/$(1)/fails
	@$(NETSIM_TRACE) --top $(2) $(3) --plusargs $(NETSIM_DIR)/$(1)/fails/chains.f > $(NETSIM_DIR)/$(1)/fails/sound.log \
	  || { echo "netsim-fails-$(1): the sound netlist does not trace"; exit 1; }
	@$(NETSIM_BREAK) $(3) --top $(2) --tie-scan-input --output $(NETSIM_DIR)/$(1)/fails/broken_chain.v
	@$(NETSIM_BREAK) $(3) --top $(2) --join-chains --output $(NETSIM_DIR)/$(1)/fails/joined_chains.v
	@$(NETSIM_BREAK) $(3) --top $(2) --unknown-output '$(NETSIM_X_PORT_$(1))' --output $(NETSIM_DIR)/$(1)/fails/unknown.v
	$(call netsim_refuse,trace of a broken chain ($(1)),$(NETSIM_TRACE) --top $(2) $(NETSIM_DIR)/$(1)/fails/broken_chain.v $(wordlist 2,9,$(3)) > $(NETSIM_DIR)/$(1)/fails/trace.log,$(NETSIM_DIR)/$(1)/fails/trace.log,^scan_chains: FAIL)
	$(call netsim_refuse,trace of two joined chains ($(1)),$(NETSIM_TRACE) --top $(2) $(NETSIM_DIR)/$(1)/fails/joined_chains.v $(wordlist 2,9,$(3)) > $(NETSIM_DIR)/$(1)/fails/joined.log,$(NETSIM_DIR)/$(1)/fails/joined.log,^scan_chains: FAIL: chain 0 holds [0-9]* flops. more than 2000)
	$(call netsim_list,$(NETSIM_DIR)/$(1)/fails/scan.f,$(NETSIM_DIR)/$(1)/fails/broken_chain.v $(wordlist 2,9,$(3)),$(NETSIM_TB)/gpb_scan_check.sv $(NETSIM_TB)/$(2)_scan_tb.sv)
	$(call netsim_refuse,scan shift of a broken chain ($(1)),$(call netsim_passes,$(NETSIM_DIR)/$(1)/fails/scan.f,$(2)_scan_tb,$(NETSIM_DIR)/$(1)/fails/scan.log,SCAN SHIFT PASS,-f $(NETSIM_DIR)/$(1)/fails/chains.f),$(NETSIM_DIR)/$(1)/fails/scan.log,^SCAN chain.*FAIL)
	$(call netsim_list,$(NETSIM_DIR)/$(1)/fails/reset.f,$(NETSIM_DIR)/$(1)/fails/unknown.v $(wordlist 2,9,$(3)),$(NETSIM_TB)/gpb_x_judge.sv $(NETSIM_TB)/$(2)_reset_tb.sv)
	$(call netsim_refuse,reset from X with an unknown flop ($(1)),$(call netsim_passes,$(NETSIM_DIR)/$(1)/fails/reset.f,$(2)_reset_tb,$(NETSIM_DIR)/$(1)/fails/reset.log,RESET X PASS),$(NETSIM_DIR)/$(1)/fails/reset.log,^RESET: X on)
endef

.PHONY: netsim-fails netsim-fails-part netsim-fails-tile

netsim-fails-part: $(NETSIM_DIR)/cells.v
	$(call netsim_fails,part,gpb_part,$(NETSIM_PART))

netsim-fails-tile: $(NETSIM_DIR)/cells.v
	$(call netsim_fails,tile,gpb_tile,$(NETSIM_TILE) $(NETSIM_PART))

netsim-fails: netsim-fails-part netsim-fails-tile
