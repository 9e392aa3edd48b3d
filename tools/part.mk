# =============================================================================
# part.mk  Bank partition stages: synthesis, layout and proofs
# =============================================================================

PART         := gpb_part
PART_BUILD   := $(BUILD)/$(PART)
SYNTH_BUILD  := $(BUILD)/synth
PART_NETLIST := $(SYNTH_BUILD)/$(PART).v
PART_SDC     := constraints/$(PART).func.sdc
PART_RTL     := rtl/gpb_pkg.sv $(filter-out rtl/gpb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PART_STAGES  := floorplan macros pins pdn scan place cts route eco finish

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
$(SYNTH_BUILD)/$(PART).stamp: $(PART_RTL) tools/synth.tcl $(PART_SDC) FORCE
	$(call content_stamp,$(PART_RTL) tools/synth.tcl $(PART_SDC))

$(PART_NETLIST): $(SYNTH_BUILD)/$(PART).stamp
	$(SYNTHESIS) tools/synth.tcl $(PART) $(SYNTH_BUILD) $(PART_SDC) $(PART_RTL) 2> $(SYNTH_BUILD)/$(PART).log
	@grep -h 'FLOW-040' $(SYNTH_BUILD)/$(PART).log

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
# Each stage reads the database of the one before it and its own script.
# laypnr's own settings, which the stage scripts source with their settings
PART_TOOL_SETTINGS := tools/part_settings.tcl
export PART_TOOL_SETTINGS

PART_COMMON  := flow/part/settings.tcl $(PART_SDC) constraints/$(PART).shift.sdc $(PART_TOOL_SETTINGS)
PART_INPUT_floorplan := $(PART_NETLIST)
PART_INPUT_macros    := $(PART_BUILD)/floorplan.odb
PART_INPUT_pins      := $(PART_BUILD)/macros.odb
PART_INPUT_pdn       := $(PART_BUILD)/pins.odb
PART_INPUT_scan      := $(PART_BUILD)/pdn.odb
PART_INPUT_place     := $(PART_BUILD)/scan.odb
PART_INPUT_cts       := $(PART_BUILD)/place.odb flow/part/scan_order.tcl
PART_INPUT_route     := $(PART_BUILD)/cts.odb
PART_INPUT_eco       := $(PART_BUILD)/route.odb
PART_INPUT_finish    := $(PART_BUILD)/eco.odb

define part_stage
$(PART_BUILD)/$(1).stamp: $(PART_INPUT_$(1)) flow/part/$(1).tcl $(PART_COMMON) FORCE
	$$(call content_stamp,$(PART_INPUT_$(1)) flow/part/$(1).tcl $(PART_COMMON))

$(PART_BUILD)/$(1).odb: $(PART_BUILD)/$(1).stamp
	@echo "layout: $(1)"
	@/usr/bin/time -f "$(1): %e s wall, %M kB" -o $(PART_BUILD)/$(1).time \
	    $(LAYOUT) -log $(PART_BUILD)/$(1).log flow/part/$(1).tcl > /dev/null \
	    || { rm -f $$@; tail -n 3 $(PART_BUILD)/$(1).log; exit 1; }
	@cat $(PART_BUILD)/$(1).time
endef
$(foreach stage,$(PART_STAGES),$(eval $(call part_stage,$(stage))))

# The finish stage also writes the final DEF, netlist and parasitics.
$(PART_BUILD)/final.def $(PART_BUILD)/final.v $(PART_BUILD)/final.spef: $(PART_BUILD)/finish.odb ;

.PHONY: cts-part route-part gds-part
cts-part: $(PART_BUILD)/cts.odb

route-part: $(PART_BUILD)/finish.odb

gds-part: $(PART_BUILD)/final.gds

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
# The SRAMs have no layout in the platform and stay black boxes.
GDS_ALLOW_EMPTY := fake.*

$(PART_BUILD)/final.gds: $(PART_BUILD)/final.def flow/part/gds.py
	klayout -zz -r flow/part/gds.py -rd def=$< -rd out=$(@:.gds=.tmp.gds) -rd top=$(PART) \
	    -rd platform=$(PLATFORM_DIR) -rd "allow_empty=$(GDS_ALLOW_EMPTY)" > $(PART_BUILD)/gds.log 2>&1 \
	    || { tail -n 5 $(PART_BUILD)/gds.log; exit 1; }
	@mv -f $(@:.gds=.tmp.gds) $@
	@grep -h '^gds:' $(PART_BUILD)/gds.log

# -----------------------------------------------------------------------------
# Views for the top
# -----------------------------------------------------------------------------
# The abstract and the timing views follow the latest stage that has been run
# (place now, route once the partition is routed). Each corner's view is
# written in a session of its own, from the constraints less the driving
# cells, which the view would otherwise count into every arc.
PART_VIEW_STAGE ?= place
PART_VIEW_DB    := $(PART_BUILD)/$(PART_VIEW_STAGE).odb
PART_VIEWS      := $(PART_BUILD)/$(PART).lef $(foreach corner,slow typical fast,$(PART_BUILD)/$(PART)_$(corner).lib)
VIEW_LAYOUT     := THREADS=4 laypnr -threads 4 -no_splash -exit

$(PART_BUILD)/views.sdc: $(PART_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@if grep -q 'set_driving_cell' $@; then echo "views: $@ still sets a driving cell"; exit 1; fi

$(PART_BUILD)/$(PART).lef: $(PART_VIEW_DB) flow/part/abstract.tcl flow/part/settings.tcl
	VIEW=lef VIEW_STAGE=$(PART_VIEW_STAGE) $(VIEW_LAYOUT) -log $(PART_BUILD)/abstract_lef.log flow/part/abstract.tcl > /dev/null
	@grep -h '^abstract:' $(PART_BUILD)/abstract_lef.log

$(PART_BUILD)/$(PART)_%.lib: $(PART_VIEW_DB) $(PART_BUILD)/views.sdc flow/part/abstract.tcl flow/part/settings.tcl
	VIEW=$* VIEW_STAGE=$(PART_VIEW_STAGE) VIEW_SDC=$(PART_BUILD)/views.sdc \
	    $(VIEW_LAYOUT) -log $(PART_BUILD)/abstract_$*.log flow/part/abstract.tcl > /dev/null
	@grep -h '^abstract:\|^worst slack' $(PART_BUILD)/abstract_$*.log

.PHONY: part-views
part-views: $(PART_VIEWS)

# Parasitics of the routed partition, one session a corner
PART_SPEFS := $(foreach corner,slow typical fast,$(PART_BUILD)/$(PART)_$(corner).spef)

$(PART_BUILD)/$(PART)_%.spef: $(PART_BUILD)/finish.odb flow/part/spef.tcl flow/part/settings.tcl
	SPEF_CORNER=$* $(VIEW_LAYOUT) -log $(PART_BUILD)/spef_$*.log flow/part/spef.tcl > /dev/null \
	    || { rm -f $@; tail -n 3 $(PART_BUILD)/spef_$*.log; exit 1; }
	@grep -h '^spef:' $(PART_BUILD)/spef_$*.log

.PHONY: part-spefs
part-spefs: $(PART_SPEFS)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
$(PART_BUILD)/flow_check.log: $(PART_BUILD)/place.odb flow/checks/part_flow.tcl
	$(LAYOUT) -log $@.run flow/checks/part_flow.tcl > /dev/null
	@mv -f $@.run $@

$(PART_BUILD)/floorplan_check.log: $(PART_BUILD)/place.odb flow/checks/part_floorplan.tcl
	CHECK_DB=$(PART_BUILD)/place.odb $(LAYOUT) -log $@.run flow/checks/part_floorplan.tcl > /dev/null
	@mv -f $@.run $@

.PHONY: part-check-fails part-flow-check-fails part-equivalence

# The floorplan check must refuse a layout with one pin moved off the spine edge.
part-check-fails:
	$(LAYOUT) -log $(PART_BUILD)/moved_pin.log flow/checks/move_pin.tcl > /dev/null
	@if CHECK_DB=$(PART_BUILD)/moved_pin.odb $(LAYOUT) -log $(PART_BUILD)/moved_pin_check.log \
	        flow/checks/part_floorplan.tcl > /dev/null; then \
	    echo "floorplan check passed a layout with a moved pin"; exit 1; \
	else \
	    grep -h 'FAIL' $(PART_BUILD)/moved_pin_check.log; echo "floorplan check refused the moved pin, as it must"; \
	fi

# The flow check must refuse a constraint that matches nothing.
part-flow-check-fails:
	@sed '$$a set_false_path -from [get_ports no_such_port]' $(PART_SDC) > $(PART_BUILD)/unmatched.sdc
	@if CHECK_SDC=$(PART_BUILD)/unmatched.sdc $(LAYOUT) -log $(PART_BUILD)/unmatched_check.log \
	        flow/checks/part_flow.tcl > /dev/null; then \
	    echo "flow check passed a constraint that matches nothing"; exit 1; \
	else \
	    grep -h 'FAIL' $(PART_BUILD)/unmatched_check.log; echo "flow check refused the unmatched constraint, as it must"; \
	fi

# -----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# -----------------------------------------------------------------------------
# eqcheck refuses paths through links and inputs in its own folder, so the job
# runs in the real build folder with its inputs one folder below.
PART_EQ      := $(PART_BUILD)/eqcheck
PART_LIBS     = $(foreach vt,LVT RVT SLVT,\
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

$(PART_EQ)/ref/$(PART).ref.v: $(PART_NETLIST)
	@mkdir -p $(@D)
	$(SYNTHESIS) ref --top $(PART) $(addprefix --lib ,$(PART_LIBS)) --remove-port scan_out -o $@ $(PART_RTL) 2> $(@D)/ref.log

# The scan outputs are taken off the netlist as well: they carry the chains,
# which the RTL ties low.
$(PART_EQ)/net/$(PART).v: $(PART_BUILD)/place.odb tools/eqcheck/strip_ports.py
	@mkdir -p $(@D)
	python3 tools/eqcheck/strip_ports.py $(PART_BUILD)/place.v $@ scan_out

$(PART_EQ)/job.yaml: tools/eqcheck/$(PART).yaml $(PART_EQ)/ref/$(PART).ref.v $(PART_EQ)/net/$(PART).v
	rm -rf $(PART_EQ)/stages && cp -r $(SYNTH_BUILD)/$(PART).stages $(PART_EQ)/stages
	sed -e 's|@LIBS@|[$(subst $(eval) ,$(comma) ,$(strip $(PART_LIBS)))]|' $< > $@

comma := ,

part-equivalence: $(PART_EQ)/job.yaml
	cd $$(readlink -f $(PART_EQ)) && $(EQUIVALENCE) --config job.yaml

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
$(PART_BUILD)/%.png: $(PART_BUILD)/%.odb flow/part/picture.tcl
	STAGE=$* $(PICTURE) flow/part/picture.tcl > $(PART_BUILD)/$*.picture.log

# The picture of the documents, coarse enough to stay under 300 kB
doc/images/$(PART)_place.png: $(PART_BUILD)/place.odb flow/part/picture.tcl
	@mkdir -p $(@D)
	STAGE=place PICTURE_PNG=$@ PICTURE_RESOLUTION=0.3 $(PICTURE) flow/part/picture.tcl > $(PART_BUILD)/place.doc_picture.log

# The routed partition, for the documents
doc/images/$(PART)_route.png: $(PART_BUILD)/final.def flow/part/picture.tcl
	@mkdir -p $(@D)
	STAGE=final PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 $(PICTURE) flow/part/picture.tcl > $(PART_BUILD)/final.doc_picture.log

# Slack inside each port group of the routed partition, at SS and FF, each
# corner in a session of its own, for the budget derivation of the
# specification (section 13.6)
.PHONY: part-port-slack
part-port-slack: $(PART_BUILD)/finish.odb $(PART_BUILD)/final.spef
	@for corner in SS FF; do \
	    PORT_CORNER=$$corner $(VIEW_LAYOUT) -log $(PART_BUILD)/port_slack_$$corner.log \
	        flow/checks/part_port_slack.tcl > /dev/null || { tail -n 3 $(PART_BUILD)/port_slack_$$corner.log; exit 1; }; \
	    grep -h '^port_slack' $(PART_BUILD)/port_slack_$$corner.log; \
	done
