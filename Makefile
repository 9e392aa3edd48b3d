# =============================================================================
# Makefile  Galeras-PB build targets
# =============================================================================

.DEFAULT_GOAL := place-part

include tools/common.mk
include $(filter-out tools/common.mk,$(sort $(wildcard tools/*.mk)))

# -----------------------------------------------------------------------------
# Bank partition
# -----------------------------------------------------------------------------
.PHONY: synth-part floorplan-part place-part ci-flow part-pictures

synth-part: $(PART_NETLIST)

floorplan-part: $(PART_BUILD)/pdn.odb

place-part: $(PART_BUILD)/place.odb

part-pictures: $(PART_BUILD)/macros.png $(PART_BUILD)/place.png

.PHONY: doc-pictures
doc-pictures: doc/images/$(PART)_place.png doc/images/$(TILE)_place.png

.PHONY: route-pictures merged-picture
route-pictures: doc/images/$(PART)_route.png doc/images/$(TILE)_route.png merged-picture

merged-picture: doc/images/$(TILE)_merged.png

# The partition through placement, its checks and the proof of its netlist.
ci-flow: $(PART_BUILD)/flow_check.log $(PART_BUILD)/floorplan_check.log part-check-fails part-flow-check-fails part-equivalence

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
.PHONY: ci ci-bench ci-part-design ci-part-flow ci-part-early ci-tile-early ci-part-floorplan

SIGNOFF := signoff
# The steps of CI and of make signoff run side by side, but each step's own
# make runs one job at a time, since not every check names all it reads.
SERIAL_MAKE := $(MAKE) --no-print-directory -j 1
CI_LOG  := $(BUILD)/ci

# A step passes on exit 0 with PASS, OPEN or PARTIAL on its last line, so
# that a crash which still exits 0 fails it too.
define ci_step
	@mkdir -p $(CI_LOG)
	@start=$$(date +%s); status=0; \
	$(2) > $(CI_LOG)/$(1).log 2>&1 || status=$$?; \
	verdict=$$(tail -n 1 $(CI_LOG)/$(1).log); \
	echo "ci: $(1): exit $$status in $$(($$(date +%s) - start)) s: $$verdict" | tee -a $(CI_LOG)/times.txt; \
	test $$status -eq 0 || exit 1; \
	case "$(3)" in signoff) echo "$$verdict" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)( |$$)' || exit 1;; esac
endef

# Two chains side by side: the tile's bench, mutants and coverage, and the
# partition's flow with the early and own checks of both levels.
ci:
	@mkdir -p $(CI_LOG) && rm -f $(CI_LOG)/times.txt
	$(MAKE) --no-print-directory -j 2 ci-bench ci-static-ids

ci-bench:
	$(call ci_step,bench,$(SIGNOFF) run signoff/$(TILE).toml --only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage,signoff)

ci-part-design:
	$(call ci_step,part_design,$(SIGNOFF) run signoff/$(PART).toml --only lock$(comma)design$(comma)coverage,signoff)

ci-part-flow: ci-part-design
	$(call ci_step,part_flow,$(SERIAL_MAKE) ci-flow,make)

ci-part-early: ci-part-flow
	$(call ci_step,part_early,$(SIGNOFF) run signoff/$(PART).toml --early $(PART_BUILD)/place.def,signoff)

# The top is placed, so that the early run also judges its taps.
ci-tile-early: ci-part-early
	$(call ci_step,tile_placement,$(SERIAL_MAKE) place-tile part-views,make)
	$(call ci_step,tile_early,$(SIGNOFF) run signoff/$(TILE).toml --early $(TILE_BUILD)/place.def,signoff)

# The floorplan check of the placed partition, run afresh
ci-part-floorplan: ci-tile-early
	@rm -f $(PART_BUILD)/floorplan_check.log
	$(call ci_step,part_floorplan,$(SERIAL_MAKE) $(PART_BUILD)/floorplan_check.log,make)

# SLVT share of both placed levels; a limit of zero must fail on the same DEF
.PHONY: ci-vt-share vt-share
vt-share: $(PART_BUILD)/place.def $(TILE_BUILD)/place.def
	python3 flow/checks/vt_share.py $(PART_BUILD)/place.def
	python3 flow/checks/vt_share.py $(TILE_BUILD)/place.def
	! python3 flow/checks/vt_share.py $(PART_BUILD)/place.def --limit 0
	@echo "SLVT check refused a limit of 0%, as it must"

ci-vt-share: ci-part-floorplan
	$(call ci_step,vt_share,$(SERIAL_MAKE) vt-share,make)

# Placed cells of the routed levels by class. A copy of the placed tile with
# one cell renamed to no known class, and one cut inside its components, must
# each be refused.
.PHONY: cell-classes cell-classes-fails
CELL_CLASSES_BAD := $(BUILD)/cell_classes

cell-classes: $(PART_BUILD)/final.def $(TILE_BUILD)/final.def
	python3 flow/checks/cell_classes.py $(PART_BUILD)/final.def $(TILE_BUILD)/final.def

cell-classes-fails: $(TILE_BUILD)/place.odb
	@mkdir -p $(CELL_CLASSES_BAD)
	sed '0,/^    - _[0-9]*_ /s//    - stray_cell /' $(TILE_BUILD)/place.def > $(CELL_CLASSES_BAD)/stray.def
	sed '/^END COMPONENTS/,$$d' $(TILE_BUILD)/place.def > $(CELL_CLASSES_BAD)/cut.def
	@for bad in stray:'of no class' cut:'no complete COMPONENTS'; do \
	    name=$${bad%%:*}; reason=$${bad#*:}; \
	    if python3 flow/checks/cell_classes.py $(CELL_CLASSES_BAD)/$$name.def > $(CELL_CLASSES_BAD)/$$name.log; then \
	        echo "cell_classes passed $(CELL_CLASSES_BAD)/$$name.def"; exit 1; fi; \
	    grep -h "$$reason" $(CELL_CLASSES_BAD)/$$name.log || { echo "cell_classes refused $$name.def for another reason"; exit 1; }; \
	done
	@echo "cell_classes refused the stray cell and the cut DEF, as it must"

# Signal nets across the spine below the north pair row, and the top's
# synthesized cells by block. A DEF and a netlist cut off before their ends
# must each be refused.
.PHONY: spine-cut spine-cut-fails tile-blocks tile-blocks-fails
SPINE_CUT    := python3 flow/checks/spine_cut.py --part-lef $(PART_LEF)
TILE_BLOCKS  := python3 flow/checks/tile_blocks.py --cells $(SYNTH_BUILD)/$(TILE).cells.txt
BLOCK_CHECKS := $(BUILD)/spine_cut

spine-cut: $(TILE_BUILD)/final.def $(PART_LEF)
	$(SPINE_CUT) $(TILE_BUILD)/final.def

tile-blocks: $(TILE_NETLIST)
	$(TILE_BLOCKS) $(TILE_NETLIST)

spine-cut-fails: $(TILE_BUILD)/final.def $(PART_LEF)
	@mkdir -p $(BLOCK_CHECKS)
	sed '/^END NETS/,$$d' $(TILE_BUILD)/final.def > $(BLOCK_CHECKS)/cut.def
	@if $(SPINE_CUT) $(BLOCK_CHECKS)/cut.def > $(BLOCK_CHECKS)/cut.log; then \
	    echo "spine_cut passed a DEF cut inside its nets"; exit 1; fi
	@grep -h 'no complete NETS' $(BLOCK_CHECKS)/cut.log
	@echo "spine_cut refused the cut DEF, as it must"

tile-blocks-fails: $(TILE_NETLIST)
	@mkdir -p $(BLOCK_CHECKS)
	sed '/^endmodule/,$$d' $(TILE_NETLIST) > $(BLOCK_CHECKS)/cut.v
	@if $(TILE_BLOCKS) $(BLOCK_CHECKS)/cut.v > $(BLOCK_CHECKS)/cut_netlist.log; then \
	    echo "tile_blocks passed a netlist cut before its end"; exit 1; fi
	@grep -h 'no complete module' $(BLOCK_CHECKS)/cut_netlist.log
	@echo "tile_blocks refused the cut netlist, as it must"

# Power of both signed-off levels by class and block, with the gated flops,
# the SRAMs' access rates, the hold buffers by endpoint and the top's repair
# buffers by net. POWER_BUILD may name another build, such as a release's;
# nothing is written there. The timer reads each routed layout at FF in a
# session of its own.
.PHONY: power-breakdown power-breakdown-fails
POWER_BUILD   ?= $(BUILD)
POWER_OUT     := $(BUILD)/power
POWER_SESSION := openroad -no_init -no_splash -threads 4 -exit
POWER_JUDGE    = python3 flow/checks/power_breakdown.py $(POWER_BUILD) \
                 --records $(POWER_OUT)/$(PART).record $(POWER_OUT)/$(TILE).record
POWER_PART_LIB = $(if $(filter $(TILE),$*),$(POWER_BUILD)/$(PART)/$(PART)_fast.lib)

$(POWER_OUT)/%.record: $(POWER_BUILD)/signoff/%/layout/final.odb $(POWER_BUILD)/signoff/%/parasitics/FF.spef \
                       constraints/%.func.sdc flow/checks/power_breakdown.tcl
	@mkdir -p $(@D)
	@echo "power: $* at FF"
	@/usr/bin/time -f "$*: %e s wall, %M kB" -o $(POWER_OUT)/$*.time \
	    env POWER_LEVEL=$* POWER_SIGNOFF=$(POWER_BUILD)/signoff/$* POWER_SDC=constraints/$*.func.sdc \
	    POWER_PART_LIB=$(POWER_PART_LIB) POWER_RECORD=$@ \
	    $(POWER_SESSION) -log $(POWER_OUT)/$*.log flow/checks/power_breakdown.tcl > /dev/null \
	    || { rm -f $@; tail -n 3 $(POWER_OUT)/$*.log; exit 1; }
	@cat $(POWER_OUT)/$*.time

power-breakdown: $(POWER_OUT)/$(PART).record $(POWER_OUT)/$(TILE).record flow/checks/power_breakdown.py
	$(POWER_JUDGE) > $(POWER_OUT)/power_breakdown.txt || { tail -n 1 $(POWER_OUT)/power_breakdown.txt; exit 1; }
	@cat $(POWER_OUT)/power_breakdown.txt

# A missing instance table, one cut short and one with a line of no power
# must each be refused.
power-breakdown-fails: $(POWER_OUT)/$(PART).record $(POWER_OUT)/$(TILE).record
	@mkdir -p $(POWER_OUT)/refusals
	head -n -1000 $(POWER_BUILD)/signoff/$(PART)/power/instances.tsv > $(POWER_OUT)/refusals/cut.tsv
	sed '2s/\t[^\t]*$$/\tnone/' $(POWER_BUILD)/signoff/$(PART)/power/instances.tsv > $(POWER_OUT)/refusals/unparsed.tsv
	@for bad in missing:'does not exist' cut:'adds up to' unparsed:'no number'; do \
	    name=$${bad%%:*}; reason=$${bad#*:}; \
	    if $(POWER_JUDGE) --instances $(PART)=$(POWER_OUT)/refusals/$$name.tsv > $(POWER_OUT)/refusals/$$name.log; then \
	        echo "power_breakdown passed the $$name instance table"; exit 1; fi; \
	    grep -h "$$reason" $(POWER_OUT)/refusals/$$name.log || { echo "power_breakdown refused $$name.tsv for another reason"; exit 1; }; \
	done
	@echo "power_breakdown refused the missing, cut and unparsed instance tables, as it must"

# Floorplan and scan targets of the placed tile, and the check's refusal of a
# turned partition
.PHONY: ci-tile-check
ci-tile-check: ci-vt-share
	$(call ci_step,tile_check,$(SERIAL_MAKE) tile-check tile-check-fails,make)

# Scan shift and reset from X on the placed netlists of both levels, and the
# refusal of a broken chain and of an unknown flop
.PHONY: ci-netsim
ci-netsim: ci-tile-check
	$(call ci_step,netsim,$(SERIAL_MAKE) netsim netsim-fails,make)

# The partitions' part_id pins tied to their numbers, on which the multicycle
# paths of the partition's constraints rest; a netlist whose low ties are
# turned high must be refused.
.PHONY: static-ids static-ids-fails ci-static-ids
STATIC_IDS_NETLIST ?= $(TILE_BUILD)/place.v

static-ids:
	python3 flow/checks/static_ids.py $(STATIC_IDS_NETLIST)

static-ids-fails:
	@mkdir -p $(BUILD)/static_ids
	sed 's/TIELOx1_ASAP7_75t_R \([^ ]*\) (\.L(/TIEHIx1_ASAP7_75t_R \1 (.H(/' $(STATIC_IDS_NETLIST) > $(BUILD)/static_ids/turned.v
	@if python3 flow/checks/static_ids.py $(BUILD)/static_ids/turned.v > $(BUILD)/static_ids/turned.log; then \
	    echo "static_ids passed a netlist with its low ties turned high"; exit 1; fi
	@grep -h 'FAIL' $(BUILD)/static_ids/turned.log | head -n 3
	@echo "static_ids refused the turned ties, as it must"

ci-static-ids: ci-netsim
	$(call ci_step,static_ids,$(SERIAL_MAKE) static-ids static-ids-fails,make)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Every level from its RTL to GDS, the partition's views from its routed
# layout, sign-off of both levels, and the project's own checks. The tile's
# layout, its sign-off and the own checks run beside the partition's
# sign-off, so that the tile's sign-off, the longest step, starts as soon as
# the tile is built. The tile's sign-off run held up to about 23 GB and the
# partition's about 5 GB, within the machine's 48 GB.
# A failed layout step stops the steps that need it; a failed sign-off or
# own check stops none, and the target fails at the end if any step failed
# or did not run. build/signoff_steps.txt lists each verdict and duration.
.PHONY: signoff signoff-steps signoff-part signoff-tile own-checks
.PHONY: step-part-layout step-part-signoff step-tile-layout step-tile-signoff step-own-checks
SIGNOFF_STEPS := $(BUILD)/signoff_steps.txt
SIGNOFF_NAMES := part_layout part_signoff tile_layout tile_signoff own_checks
ROUTED        := PART_VIEW_STAGE=finish
# Cores of each level's sign-off run, which share the machine.
# SIGNOFF_FLAGS=--record writes the figures of both runs to runs/signoff.csv.
PART_SIGNOFF_CORES ?= 4
TILE_SIGNOFF_CORES ?= 11
SIGNOFF_FLAGS      ?=

# $(1) step name, $(2) command, $(3) "stop" if a failure stops later steps
define signoff_step
	@start=$$(date +%s); status=0; \
	$(2) > $(BUILD)/signoff_$(1).log 2>&1 || status=$$?; \
	echo "$(1): exit $$status in $$(($$(date +%s) - start)) s: $$(tail -n 1 $(BUILD)/signoff_$(1).log)" | tee -a $(SIGNOFF_STEPS); \
	test $$status -eq 0 || test "$(3)" != stop
endef

signoff:
	@mkdir -p $(BUILD) && rm -f $(SIGNOFF_STEPS)
	-$(MAKE) --no-print-directory -k -j 3 signoff-steps
	@cat $(SIGNOFF_STEPS)
	@for step in $(SIGNOFF_NAMES); do \
	    grep -q "^$$step: " $(SIGNOFF_STEPS) || { echo "signoff: step $$step did not run"; exit 1; }; \
	done
	@! grep -qv ': exit 0 ' $(SIGNOFF_STEPS)

signoff-steps: step-part-signoff step-tile-signoff step-own-checks

step-part-layout:
	$(call signoff_step,part_layout,$(SERIAL_MAKE) $(ROUTED) gds-part part-views,stop)

step-part-signoff: step-part-layout
	$(call signoff_step,part_signoff,$(SIGNOFF) run signoff/$(PART).toml -j $(PART_SIGNOFF_CORES) $(SIGNOFF_FLAGS))

step-tile-layout: step-part-layout
	$(call signoff_step,tile_layout,$(SERIAL_MAKE) $(ROUTED) gds-tile,stop)

step-tile-signoff: step-tile-layout
	$(call signoff_step,tile_signoff,$(SIGNOFF) run signoff/$(TILE).toml -j $(TILE_SIGNOFF_CORES) $(SIGNOFF_FLAGS))

step-own-checks: step-tile-layout
	$(call signoff_step,own_checks,$(SERIAL_MAKE) $(ROUTED) own-checks-routed)

# Each level alone, and the own checks alone
signoff-part:
	@mkdir -p $(BUILD)
	$(call signoff_step,part_layout,$(SERIAL_MAKE) $(ROUTED) gds-part part-views,stop)
	$(call signoff_step,part_signoff,$(SIGNOFF) run signoff/$(PART).toml -j $(PART_SIGNOFF_CORES) $(SIGNOFF_FLAGS),stop)

signoff-tile:
	@mkdir -p $(BUILD)
	$(call signoff_step,tile_layout,$(SERIAL_MAKE) $(ROUTED) gds-tile,stop)
	$(call signoff_step,tile_signoff,$(SIGNOFF) run signoff/$(TILE).toml -j $(TILE_SIGNOFF_CORES) $(SIGNOFF_FLAGS),stop)

own-checks:
	@mkdir -p $(BUILD)
	$(call signoff_step,own_checks,$(SERIAL_MAKE) $(ROUTED) own-checks-routed,stop)

# The project's own checks on the routed layouts of both levels
ROUTED_NETLISTS := NETSIM_PART=$(PART_BUILD)/final.v NETSIM_TILE=$(TILE_BUILD)/final.v

.PHONY: own-checks-routed
own-checks-routed: $(PART_BUILD)/floorplan_check.log $(TILE_BUILD)/floorplan_check.log
	$(MAKE) --no-print-directory $(ROUTED_NETLISTS) netsim netsim-fails
	$(MAKE) --no-print-directory flat-timing flat-timing-fails
	$(MAKE) --no-print-directory STATIC_IDS_NETLIST=$(TILE_BUILD)/final.v static-ids static-ids-fails
	python3 flow/checks/vt_share.py $(PART_BUILD)/final.def
	python3 flow/checks/vt_share.py $(TILE_BUILD)/final.def
	@echo "own checks: PASS"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# GDS, abstract, timing views, netlist, parasitics and constraints of both
# levels, from the routed layouts, in one folder for chip integration. Each
# file takes the name of its level, so that the views of both levels can lie
# side by side in the chip's library.
.PHONY: handoff handoff-folder
HANDOFF := $(BUILD)/handoff
CORNERS := slow typical fast

handoff:
	$(MAKE) --no-print-directory $(ROUTED) handoff-folder

# The views of one level, given its name and build folder
define handoff_level
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/final.v   $(HANDOFF)/$(1)/$(1).v
	cp $(2)/$(1).lef $(foreach corner,$(CORNERS),$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).spef) \
	    constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF)/$(1)/
endef

handoff-folder: gds-part gds-tile part-views tile-views part-spefs tile-spefs
	rm -rf $(HANDOFF)
	$(call handoff_level,$(PART),$(PART_BUILD))
	$(call handoff_level,$(TILE),$(TILE_BUILD))
	@cd $(HANDOFF) && sha256sum */* > SHA256SUMS && cat SHA256SUMS

# -----------------------------------------------------------------------------
# Documents
# -----------------------------------------------------------------------------
# The pin order tables, from the routed DEFs of both levels. The document
# names the runs of TILE_RUN and PART_RUN, which must follow the layouts.
.PHONY: pin-tables pin-tables-fails
TILE_RUN   ?= tile-route-10
PART_RUN   ?= part-route-7
PIN_TABLES := python3 flow/checks/pin_tables.py --tile-run $(TILE_RUN) --part-run $(PART_RUN)
PIN_CHECKS := $(BUILD)/pin_tables

pin-tables: doc/pins.rst

doc/pins.rst: $(TILE_BUILD)/final.def $(PART_BUILD)/final.def flow/checks/pin_tables.py
	$(PIN_TABLES) $(TILE_BUILD)/final.def $(PART_BUILD)/final.def $@

# The tables must refuse a missing DEF, a DEF cut off inside its pins and a
# partition pin moved off the spine edge.
pin-tables-fails: $(TILE_BUILD)/final.def $(PART_BUILD)/final.def
	@mkdir -p $(PIN_CHECKS)
	sed '/^END PINS/,$$d' $(PART_BUILD)/final.def > $(PIN_CHECKS)/cut.def
	awk '/^PINS/ { pins = 1 } pins && /USE SIGNAL/ && !moved { signal = 1 } \
	     signal && /[+] (PLACED|FIXED) [(]/ { sub(/[(] -?[0-9]+ /, "( 90000 "); signal = 0; moved = 1 } \
	     { print } /^END PINS/ { exit }' $(PART_BUILD)/final.def > $(PIN_CHECKS)/moved.def
	@for case in "missing:$(PIN_CHECKS)/no_such.def:$(PART_BUILD)/final.def" \
	             "cut:$(TILE_BUILD)/final.def:$(PIN_CHECKS)/cut.def" \
	             "moved:$(TILE_BUILD)/final.def:$(PIN_CHECKS)/moved.def"; do \
	    name=$${case%%:*}; defs=$${case#*:}; \
	    if $(PIN_TABLES) $${defs%%:*} $${defs#*:} $(PIN_CHECKS)/$$name.rst > $(PIN_CHECKS)/$$name.log 2>&1; then \
	        echo "pin tables passed the $$name DEF"; exit 1; fi; \
	    tail -n 1 $(PIN_CHECKS)/$$name.log; \
	done
	@echo "pin tables refused the missing, cut and moved DEFs, as they must"

# -----------------------------------------------------------------------------
# Testbench and models
# -----------------------------------------------------------------------------
include tb/run.mk
include tb/formal/formal.mk
include model/Makefile
