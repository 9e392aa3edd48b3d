# =============================================================================
# flat.mk  Flat timing of the tile across its partitions
# =============================================================================

FLAT_BUILD        ?= $(BUILD)/flat
TILE_FLAT_NETLIST ?= $(BUILD)/gpb_tile/final.v
TILE_SPEF         ?= $(BUILD)/gpb_tile/final.spef
PART_FLAT_NETLIST ?= $(BUILD)/gpb_part/final.v
PART_SPEF         ?= $(BUILD)/gpb_part/final.spef

# Sign-off writes one SPEF a corner; each session takes its own where given.
TILE_SPEF_slow    ?= $(TILE_SPEF)
TILE_SPEF_fast    ?= $(TILE_SPEF)
PART_SPEF_slow    ?= $(PART_SPEF)
PART_SPEF_fast    ?= $(PART_SPEF)

FLAT_PARTITIONS   := 8
FLAT_SESSIONS     := slow.func fast.func slow.shift fast.shift
FLAT_RECORDS      := $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(session).record)
FLAT_SCRIPTS      := flow/checks/flat_timing.tcl flow/checks/part_budgets.tcl flow/part/settings.tcl
FLAT_JUDGE        := python3 flow/checks/flat_timing.py --partitions $(FLAT_PARTITIONS)

# One corner and mode a session, four threads, and a bound on its time, past
# which the session counts as failed.
FLAT_LAYOUT       := timeout 900 env THREADS=4 laypnr -threads 4 -no_splash -exit

# $(1) session, $(2) corner, $(3) mode, $(4) output folder, $(5) extra settings
define flat_session
	@mkdir -p $(4)
	@rm -f $(4)/$(1).record
	@echo "flat: $(1)"
	@/usr/bin/time -f "$(1): %e s wall, %M kB" -o $(4)/$(1).time \
	    env FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_OUTPUT=$(4) \
	    FLAT_TILE_NETLIST=$(TILE_FLAT_NETLIST) FLAT_TILE_SPEF=$(TILE_SPEF_$(2)) \
	    FLAT_PART_NETLIST=$(PART_FLAT_NETLIST) FLAT_PART_SPEF=$(PART_SPEF_$(2)) $(5) \
	    $(FLAT_LAYOUT) -log $(4)/$(1).log flow/checks/flat_timing.tcl > /dev/null \
	    || { tail -n 5 $(4)/$(1).log; exit 1; }
	@cat $(4)/$(1).time
endef

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
define flat_rule
$(FLAT_BUILD)/$(1).$(2).record: $(TILE_FLAT_NETLIST) $(TILE_SPEF_$(1)) $(PART_FLAT_NETLIST) $(PART_SPEF_$(1)) \
        constraints/gpb_tile.$(2).sdc constraints/gpb_part.$(2).sdc $(FLAT_SCRIPTS)
	$$(call flat_session,$(1).$(2),$(1),$(2),$(FLAT_BUILD))
endef
$(foreach corner,slow fast,$(foreach mode,func shift,$(eval $(call flat_rule,$(corner),$(mode)))))

.PHONY: flat-timing flat-timing-fails
.NOTPARALLEL: flat-timing flat-timing-fails

flat-timing: $(FLAT_RECORDS) flow/checks/flat_timing.py
	$(FLAT_JUDGE) --report $(FLAT_BUILD)/flat_timing.rpt $(FLAT_RECORDS)

# -----------------------------------------------------------------------------
# Refusals
# -----------------------------------------------------------------------------
# The slow functional session is run again with one instance read from a copy
# of the partition's SPEF cut after its first net, and with one read from a
# copy whose resistance and capacitance are tripled. The check must fail on
# each, on a fault that the session with the true inputs does not have. A SPEF
# without any net would be refused by the reader itself and test nothing.
FLAT_BAD := $(FLAT_BUILD)/refusals

$(FLAT_BAD)/cut.spef: $(PART_SPEF_slow)
	@mkdir -p $(@D)
	awk '{ print } /^\*END/ { exit }' $< > $@

$(FLAT_BAD)/scaled.spef: $(PART_SPEF_slow)
	@mkdir -p $(@D)
	sed -e 's/^\*C_UNIT 1 PF$$/*C_UNIT 3 PF/' -e 's/^\*R_UNIT 1 OHM$$/*R_UNIT 3 OHM/' $< > $@
	@test $$(grep -c '^\*C_UNIT 3 PF$$\|^\*R_UNIT 3 OHM$$' $@) -eq 2 || { echo "flat: $< has no unit lines to scale"; exit 1; }

$(FLAT_BAD)/cut/slow.func.record: $(FLAT_BAD)/cut.spef $(FLAT_BUILD)/slow.func.record
	$(call flat_session,slow.func,slow,func,$(FLAT_BAD)/cut,FLAT_PART_SPEFS=u_part5=$(FLAT_BAD)/cut.spef)

$(FLAT_BAD)/scaled/slow.func.record: $(FLAT_BAD)/scaled.spef $(FLAT_BUILD)/slow.func.record
	$(call flat_session,slow.func,slow,func,$(FLAT_BAD)/scaled,FLAT_PART_SPEFS=u_part3=$(FLAT_BAD)/scaled.spef)

# The true slow functional record is also judged with the clock at the inside
# port registers of u_part2 made 250 ps later, past both the skew and the
# insertion limit. The tripled parasitics of u_part3 slow its clock tree too,
# so that record must fail on the insertion delay as well.
$(FLAT_BAD)/shifted/slow.func.record: $(FLAT_BUILD)/slow.func.record
	@mkdir -p $(@D)
	awk '$$1 == "insertion" && $$2 == "u_part2" && $$3 == "inside" && $$4 == "clk" \
	    { for (field = 6; field <= 9; field++) $$field = sprintf("%.1f", $$field + 250); shifted++ } \
	    { print } END { exit shifted != 1 }' $< > $@ \
	    || { rm -f $@; echo "flat: $< has no clk arrival inside u_part2 to shift"; exit 1; }

# The budget reader must refuse a copy of the partition's constraints with
# one hold budget given as an option it does not know, and one without its
# value, rather than leave those budgets out.
$(FLAT_BAD)/budgets.stamp: constraints/gpb_part.func.sdc flow/checks/part_budgets.tcl
	@mkdir -p $(@D)
	tclsh flow/checks/part_budgets.tcl $< > $(FLAT_BAD)/budgets.log
	grep -q '^budget out min clk -10 ' $(FLAT_BAD)/budgets.log || { echo "flat: the results' hold budget was not read"; exit 1; }
	sed 's/-min -10 \$$results/-min -10ps $$results/' $< > $(FLAT_BAD)/option.sdc
	sed 's/-min -10 \$$results/-min $$results/' $< > $(FLAT_BAD)/novalue.sdc
	@for bad in option:'not supported' novalue:'cannot read'; do \
	    name=$${bad%%:*}; reason=$${bad#*:}; \
	    cmp -s $< $(FLAT_BAD)/$$name.sdc && { echo "flat: $$name.sdc is no changed copy"; exit 1; }; \
	    if tclsh flow/checks/part_budgets.tcl $(FLAT_BAD)/$$name.sdc > $(FLAT_BAD)/$$name.log 2>&1; then \
	        echo "flat: the budget reader passed $$name.sdc"; exit 1; fi; \
	    grep -h "$$reason" $(FLAT_BAD)/$$name.log || { echo "flat: $$name.sdc refused for another reason"; exit 1; }; \
	done
	@touch $@

flat-timing-fails: $(FLAT_BAD)/cut/slow.func.record $(FLAT_BAD)/scaled/slow.func.record \
        $(FLAT_BAD)/shifted/slow.func.record $(FLAT_BAD)/budgets.stamp flow/checks/flat_timing.py
	$(FLAT_JUDGE) --refusal 'annotation u_part5' --baseline $(FLAT_BUILD)/slow.func.record $(FLAT_BAD)/cut/slow.func.record
	$(FLAT_JUDGE) --refusal 'u_part3' --baseline $(FLAT_BUILD)/slow.func.record $(FLAT_BAD)/scaled/slow.func.record
	$(FLAT_JUDGE) --refusal 'insertion u_part3 inside clk' --baseline $(FLAT_BUILD)/slow.func.record \
	    $(FLAT_BAD)/scaled/slow.func.record
	$(FLAT_JUDGE) --refusal 'skew u_part2 clk means' --baseline $(FLAT_BUILD)/slow.func.record \
	    $(FLAT_BAD)/shifted/slow.func.record
	$(FLAT_JUDGE) --refusal 'insertion u_part2 inside clk' --baseline $(FLAT_BUILD)/slow.func.record \
	    $(FLAT_BAD)/shifted/slow.func.record
