# Hand-off views

# Keep the Makefile's default goal wherever this file is included
handoff_goal := $(.DEFAULT_GOAL)

HANDOFF_DIR ?= build/handoff
HANDOFF_VIEWS = $(addprefix $(TOP),.gds .lef .v _pg.v .spef _ss.lib _ff.lib _func.sdc _shift.sdc)
HANDOFF_COMMITTED = $(addprefix $(TOP),.lef _ss.lib _ff.lib _func.sdc _shift.sdc)
HANDOFF_OBS_LAYERS = M1 M2 M3 M4 M5 M6 M7
HANDOFF_SUPPLY_LAYER = M9
HANDOFF_MODEL_MODE = func
HANDOFF_SDC_CORNER = slow
SDC_HELPER = /opt/signoff/sdc.tcl

# Frozen database
FROZEN_DB ?= $(FLOW)/8_eco.odb
FROZEN_DEF ?= $(FLOW)/6_final.def
FROZEN_GDS ?= $(FLOW)/6_final.gds
FROZEN_SLOW_LIBS ?= $(SLOW_LIBS)
FROZEN_FAST_LIBS ?= $(FAST_LIBS)
FROZEN_MACRO_LIBS ?= $(MACRO_LIBS)
FROZEN_RC ?= $(PLATFORM_DIR)/setRC.tcl
FROZEN_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

# ECO database on the late kit release, whose Liberty files keep the kit's names uncompressed
# The SRAM views are not part of the release, so the kit's own serve both databases.
LATE_KIT ?= build/late-kit
ECO_DB ?= build/eco/eco.odb
ECO_DEF ?= build/eco/eco.def
ECO_GDS ?= build/eco/eco.gds
ECO_SLOW_LIBS ?= $(foreach lib,$(SLOW_LIBS),$(LATE_KIT)/lib/$(notdir $(lib:.gz=)))
ECO_FAST_LIBS ?= $(foreach lib,$(FAST_LIBS),$(LATE_KIT)/lib/$(notdir $(lib:.gz=)))
ECO_MACRO_LIBS ?= $(MACRO_LIBS)
ECO_RC ?= $(LATE_KIT)/setRC.tcl
ECO_RULES ?= $(LATE_KIT)/rcx_patterns.rules

# One input of a database, such as ECO_DB for $(call handoff_input,eco,DB)
handoff_input = $($(if $(filter eco,$(1)),ECO,FROZEN)_$(2))

# Stamp a view's inputs once each of them is found
define handoff_stamp
	@for file in $(1); do [ -r "$$file" ] || { echo "handoff: cannot read $$file"; exit 1; }; done
	$(call stamp,$(1),$(2))
endef

# Run a session of flow/handoff.tcl that writes the view $@ of the database $*, and tell its time
define handoff_session
	@start=$$(date +%s); \
	HANDOFF_VIEW=$(1) HANDOFF_DATABASE=$* HANDOFF_OUT=$@ HANDOFF_SPEF=$(@D)/$(TOP).spef \
	HANDOFF_DB=$(call handoff_input,$*,DB) HANDOFF_DEF=$(call handoff_input,$*,DEF) \
	HANDOFF_RC=$(call handoff_input,$*,RC) HANDOFF_RULES=$(call handoff_input,$*,RULES) \
	HANDOFF_SLOW_LIBS="$(call handoff_input,$*,SLOW_LIBS)" HANDOFF_FAST_LIBS="$(call handoff_input,$*,FAST_LIBS)" \
	HANDOFF_MACRO_LIBS="$(call handoff_input,$*,MACRO_LIBS)" $(2) \
	    $(PNR_RUN) flow/handoff.tcl > $(@D)/logs/$(@F).log 2>&1 || { rm -f $@; tail -20 $(@D)/logs/$(@F).log; exit 1; }; \
	echo "handoff $*/$(@F): $$(( $$(date +%s) - start )) s, $$(wc -c < $@) bytes"
endef

# Layout
$(HANDOFF_DIR)/%/logs/gds.sum: FORCE
	$(call handoff_stamp,$(call handoff_input,$*,GDS),)
$(HANDOFF_DIR)/%/$(TOP).gds: $(HANDOFF_DIR)/%/logs/gds.sum
	@start=$$(date +%s); cp $(call handoff_input,$*,GDS) $@; \
	echo "handoff $*/$(@F): $$(( $$(date +%s) - start )) s, $$(wc -c < $@) bytes, copied from $(call handoff_input,$*,GDS)"

# Abstract, checked against the DEF
$(HANDOFF_DIR)/%/logs/lef.sum: FORCE
	$(call handoff_stamp,$(call handoff_input,$*,DB) $(call handoff_input,$*,DEF) flow/handoff.tcl,HANDOFF_OBS_LAYERS HANDOFF_SUPPLY_LAYER)
$(HANDOFF_DIR)/%/$(TOP).lef: $(HANDOFF_DIR)/%/logs/lef.sum
	$(call handoff_session,lef)
	@grep -h "^PASS\|^FAIL" $(@D)/logs/$(@F).log

# Netlists with and without supply pins
$(HANDOFF_DIR)/%/logs/netlist.sum: FORCE
	$(call handoff_stamp,$(call handoff_input,$*,DB) flow/handoff.tcl,)
$(HANDOFF_DIR)/%/logs/netlist_pg.sum: FORCE
	$(call handoff_stamp,$(call handoff_input,$*,DB) flow/handoff.tcl,)
$(HANDOFF_DIR)/%/$(TOP).v: $(HANDOFF_DIR)/%/logs/netlist.sum
	$(call handoff_session,netlist)
$(HANDOFF_DIR)/%/$(TOP)_pg.v: $(HANDOFF_DIR)/%/logs/netlist_pg.sum
	$(call handoff_session,netlist_pg)

# Extracted wires, one file for the one model of the rules
$(HANDOFF_DIR)/%/logs/spef.sum: FORCE
	$(call handoff_stamp,$(foreach input,DB RC RULES,$(call handoff_input,$*,$(input))) flow/handoff.tcl flow/parasitics.tcl \
	    flow/extract.tcl $(EXTRACT_LEFS),EXTRACT_RUN)
$(HANDOFF_DIR)/%/$(TOP).spef: $(HANDOFF_DIR)/%/logs/spef.sum
	$(call handoff_session,spef)

# Constraints for the timing models, without the port drivers
# write_timing_model counts the clock port's driving cell into every arc (about 25 ps), so the models leave it out.
$(HANDOFF_DIR)/model.sdc: $(SDC)
	@mkdir -p $(@D)
	@grep -v '^[[:space:]]*set_driving_cell' $< > $@.new || true
	@if grep -q 'set_driving_cell' $@.new || grep -q '^[[:space:]]*set_driving_cell.*\\$$' $<; then \
	    echo "handoff: $< sets a driving cell that a line filter can't take out"; rm -f $@.new; exit 1; fi
	@mv $@.new $@
	@echo "handoff model constraints: $$(wc -l < $@) of the $$(wc -l < $<) lines of $<, without set_driving_cell"

# Timing models, one corner a session
model_inputs = $(foreach input,DB $(1) MACRO_LIBS RC,$(call handoff_input,$*,$(input))) $(HANDOFF_DIR)/$*/$(TOP).spef \
    $(HANDOFF_DIR)/model.sdc $(SDC_HELPER) flow/read_constraints.tcl flow/handoff.tcl
$(HANDOFF_DIR)/%/logs/model_ss.sum: $(HANDOFF_DIR)/%/$(TOP).spef $(HANDOFF_DIR)/model.sdc FORCE
	$(call handoff_stamp,$(call model_inputs,SLOW_LIBS),HANDOFF_MODEL_MODE)
$(HANDOFF_DIR)/%/$(TOP)_ss.lib: $(HANDOFF_DIR)/%/logs/model_ss.sum
	$(call handoff_session,liberty,HANDOFF_CORNER=slow HANDOFF_SDC=$(HANDOFF_DIR)/model.sdc SIGNOFF_MODE=$(HANDOFF_MODEL_MODE))

$(HANDOFF_DIR)/%/logs/model_ff.sum: $(HANDOFF_DIR)/%/$(TOP).spef $(HANDOFF_DIR)/model.sdc FORCE
	$(call handoff_stamp,$(call model_inputs,FAST_LIBS),HANDOFF_MODEL_MODE)
$(HANDOFF_DIR)/%/$(TOP)_ff.lib: $(HANDOFF_DIR)/%/logs/model_ff.sum
	$(call handoff_session,liberty,HANDOFF_CORNER=fast HANDOFF_SDC=$(HANDOFF_DIR)/model.sdc SIGNOFF_MODE=$(HANDOFF_MODEL_MODE))

# Constraints of each mode as sign-off reads them
sdc_inputs = $(foreach input,DB SLOW_LIBS FAST_LIBS MACRO_LIBS RC,$(call handoff_input,$*,$(input))) \
    $(HANDOFF_DIR)/$*/$(TOP).spef $(SDC) $(SDC_HELPER) flow/read_constraints.tcl flow/handoff.tcl
$(HANDOFF_DIR)/%/logs/sdc_func.sum: $(HANDOFF_DIR)/%/$(TOP).spef FORCE
	$(call handoff_stamp,$(sdc_inputs),HANDOFF_SDC_CORNER)
$(HANDOFF_DIR)/%/logs/sdc_shift.sum: $(HANDOFF_DIR)/%/$(TOP).spef FORCE
	$(call handoff_stamp,$(sdc_inputs),HANDOFF_SDC_CORNER)
$(HANDOFF_DIR)/%/$(TOP)_func.sdc: $(HANDOFF_DIR)/%/logs/sdc_func.sum
	$(call handoff_session,sdc,HANDOFF_SDC=$(SDC) SIGNOFF_MODE=func)
$(HANDOFF_DIR)/%/$(TOP)_shift.sdc: $(HANDOFF_DIR)/%/logs/sdc_shift.sum
	$(call handoff_session,sdc,HANDOFF_SDC=$(SDC) SIGNOFF_MODE=shift)

# Every view of each database
.PHONY: handoff handoff-frozen handoff-eco handoff-commit handoff-commit-frozen handoff-commit-eco
handoff-frozen: $(addprefix $(HANDOFF_DIR)/frozen/,$(HANDOFF_VIEWS))
handoff-eco: $(addprefix $(HANDOFF_DIR)/eco/,$(HANDOFF_VIEWS))
handoff: handoff-frozen handoff-eco

# Committed copies of the small text views, which the sign-off's rebuilt check compares with a fresh build
# The title line goes in at build time, because that check compares the files word for word.
views/%: $(HANDOFF_DIR)/%
	@head -1 $< | grep -q "Generated by make handoff" || { echo "handoff: $< has no title line"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@
handoff-commit-frozen: $(addprefix views/frozen/,$(HANDOFF_COMMITTED))
	@wc -c $^
handoff-commit-eco: $(addprefix views/eco/,$(HANDOFF_COMMITTED))
	@wc -c $^
handoff-commit: handoff-commit-frozen handoff-commit-eco

unexport handoff_goal handoff_input handoff_stamp handoff_session model_inputs sdc_inputs
.DEFAULT_GOAL := $(handoff_goal)
