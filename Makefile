# Tone mapper build

REMAP_LEVELS ?= 6
THREADS ?= 8
# The default K builds in build/flow, which sign-off reads, and a K given on the command line in a folder of its own
FLOW ?= build/flow$(if $(filter file,$(origin REMAP_LEVELS)),,-k$(REMAP_LEVELS))
RTL_LIST ?= $(if $(wildcard rtl/files.f),rtl/files.f,$(FLOW)/design_files.f)

include flow/config
include tools/tools.mk

TOP = ltm
SDC = constraints/ltm.sdc
SYNTH_NETLIST = $(FLOW)/synth.v
SYNTH_STAGES = $(FLOW)/synth_stages
WITHDRAWN_LIST = $(FLOW)/withdrawn_cells.txt
SCAN_REPORT = $(FLOW)/scan_chains.txt
PLACE_REPORTS = $(FLOW)/place_func.rpt $(FLOW)/place_shift.rpt
SYNTH_LIBS = $(call cell_libs,$(SYNTH_VT),SS)
rtl_entries = $(if $(wildcard $(RTL_LIST)),$(shell sed -e 's://.*::' -e 's:\#.*::' $(RTL_LIST) | grep -v '^ *[-+]'))
RTL_FILES = $(foreach file,$(rtl_entries),$(if $(wildcard $(file)),$(file),$(dir $(RTL_LIST))$(file)))
.EXPORT_ALL_VARIABLES:
unexport stamp stage cell_libs rtl_entries
.SECONDARY:

include flow/tables.mk
include flow/handoff.mk
include flow/power.mk
include tb/mutants/mutants.mk

.PHONY: synth floorplan place cts grt route flow gds picture layout check-design check-floorplan check-final skew \
    equiv check-equiv-bad early ci ci-signoff ci-flow signoff clean FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW)/3_pdn.odb
place: $(FLOW)/4_place.odb
cts: $(FLOW)/5_cts.odb
grt: $(FLOW)/6_grt.odb
route: $(FLOW)/6_final.def
flow: $(PLACE_REPORTS)

# Stamp a step's inputs by content: the file changes only when a sum or a setting does
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(foreach name,$(2),$(name)=$($(name)))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(@F)"; fi
endef

# Run a layout stage from the database before it
define stage
	@echo "stage $(@F)"
	@PREVIOUS_DB=$(1) STAGE_DB=$@ STAGE_DEF=$(@:.odb=.def) $(PNR_RUN) flow/$(2) > $(@:.odb=.log) 2>&1 \
	    || { tail -20 $(@:.odb=.log); exit 1; }
endef

# Withdrawn cells
$(FLOW)/withdrawn.sum: FORCE
	$(call stamp,$(SLOW_LIBS) $(FAST_LIBS) $(CELL_LEFS),WITHDRAWN_CELLS)
$(WITHDRAWN_LIST): $(FLOW)/withdrawn.sum
	@{ zcat -f $(SLOW_LIBS) $(FAST_LIBS) | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\).*/\1/p'; \
	   sed -n 's/^MACRO *//p' $(CELL_LEFS); } | grep -E '$(WITHDRAWN_CELLS)' | sort -u > $@
	@echo "withdrawn cells: $$(wc -l < $@)"

# Synthesis
$(FLOW)/design_files.f: design.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

$(FLOW)/synth.sum: $(RTL_LIST) $(WITHDRAWN_LIST) FORCE
	$(call stamp,$(RTL_LIST) $(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) $(WITHDRAWN_LIST),REMAP_LEVELS SYNTH_VT SYNTH_EFFORT BARRED_CELLS)
$(SYNTH_NETLIST): $(FLOW)/synth.sum
	@echo "synthesis of $(RTL_LIST) at REMAP_LEVELS=$(REMAP_LEVELS)"
	@mkdir -p $(@D)
	@$(SYNTH_RUN) > $(@:.v=.log) 2>&1 || { tail -20 $(@:.v=.log); exit 1; }
	@grep -h "^cells\|^registers\|^area" $(@:.v=.log)
	@awk 'NF == 3 && $$1 ~ /^[0-9]+$$/ && $$2 ~ /^[0-9.]+$$/ && $$3 != "cells" { all += $$1; if ($$3 !~ /^(BUF|TIE)/) logic += $$1 } \
	    END { printf "cells by kind: %d in all, %d without buffers and ties\n", all, logic }' $(@:.v=.cells.txt)

# Floorplan, scan flops and power grid
$(FLOW)/1_floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SDC) flow/floorplan.tcl flow/read_constraints.tcl,$(FLOORPLAN_VARS))
$(FLOW)/1_floorplan.odb: $(FLOW)/1_floorplan.sum
	$(call stage,,floorplan.tcl)
	@grep "^Floorplan:" $(@:.odb=.log)

$(FLOW)/2_scan.sum: $(FLOW)/1_floorplan.odb FORCE
	$(call stamp,$< flow/scan_swap.tcl,$(SCAN_VARS))
$(FLOW)/2_scan.odb: $(FLOW)/2_scan.sum
	$(call stage,$(FLOW)/1_floorplan.odb,scan_swap.tcl)

$(FLOW)/3_pdn.sum: $(FLOW)/2_scan.odb FORCE
	$(call stamp,$< flow/pdn.tcl,$(GRID_VARS))
$(FLOW)/3_pdn.odb: $(FLOW)/3_pdn.sum
	$(call stage,$(FLOW)/2_scan.odb,pdn.tcl)

# Placement, scan stitching and repair
$(FLOW)/4_place.sum: $(FLOW)/3_pdn.odb FORCE
	$(call stamp,$< $(SDC) $(WITHDRAWN_LIST) flow/place.tcl flow/scan_stitch.tcl flow/read_constraints.tcl,$(PLACE_VARS) $(SCAN_VARS) BARRED_CELLS)
$(FLOW)/4_place.odb: $(FLOW)/4_place.sum
	$(call stage,$(FLOW)/3_pdn.odb,place.tcl)
	@cat $(SCAN_REPORT)

# Clock tree, trunk and repair at both corners
$(FLOW)/5_cts.sum: $(FLOW)/4_place.odb FORCE
	$(call stamp,$< $(SDC) $(WITHDRAWN_LIST) flow/cts.tcl flow/even_sites.tcl flow/macro_registers.tcl flow/read_constraints.tcl,$(CTS_VARS) $(PLACE_VARS) BARRED_CELLS)
$(FLOW)/5_cts.odb: $(FLOW)/5_cts.sum
	$(call stage,$(FLOW)/4_place.odb,cts.tcl)

# Global and detailed routing, with fill
$(FLOW)/6_grt.sum: $(FLOW)/5_cts.odb FORCE
	$(call stamp,$< $(SDC) $(WITHDRAWN_LIST) flow/route.tcl flow/even_sites.tcl flow/macro_registers.tcl flow/read_constraints.tcl,$(ROUTE_VARS) $(CTS_VARS) BARRED_CELLS)
$(FLOW)/6_grt.odb: ROUTE_STEP = global
$(FLOW)/6_grt.odb: $(FLOW)/6_grt.sum
	$(call stage,$(FLOW)/5_cts.odb,route.tcl)
	@grep -h "^worst slack\|^tns\|overflow" $(@:.odb=.log) | tail -6

$(FLOW)/7_route.sum: $(FLOW)/6_grt.odb FORCE
	$(call stamp,$< $(SDC) $(WITHDRAWN_LIST) flow/route.tcl flow/even_sites.tcl flow/read_constraints.tcl,$(ROUTE_VARS) BARRED_CELLS)
$(FLOW)/7_route.odb: ROUTE_STEP = detailed
$(FLOW)/7_route.odb: $(FLOW)/7_route.sum
	$(call stage,$(FLOW)/6_grt.odb,route.tcl)

# Timing ECO on the extracted wires of the routed layout
$(FLOW)/8_eco.sum: $(FLOW)/7_route.odb FORCE
	$(call stamp,$< $(SDC) $(WITHDRAWN_LIST) flow/eco.tcl flow/even_sites.tcl flow/macro_registers.tcl flow/read_constraints.tcl \
	    flow/parasitics.tcl flow/extract.tcl flow/hold_judge.tcl $(EXTRACT_LEFS) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(ECO_VARS) $(CTS_VARS) BARRED_CELLS EXTRACT_RUN JUDGE_RUN)
$(FLOW)/8_eco.odb: $(FLOW)/8_eco.sum
	$(call stage,$(FLOW)/7_route.odb,eco.tcl)
	@grep -h "^ECO\|^worst slack\|^tns" $(@:.odb=.log)

# The routed layout under the name that sign-off reads
$(FLOW)/6_final.def: $(FLOW)/8_eco.odb
	cp $(FLOW)/8_eco.def $@

# GDS with the kit's cell layouts; the SRAM abstracts have none
$(FLOW)/6_final.gds: $(FLOW)/6_final.def flow/gds.py
	python3 flow/gds.py --def $< --top $(TOP) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --empty 'fakeram_.*' --out $@ > $(@:.gds=_gds.log) 2>&1 \
	    || { tail -20 $(@:.gds=_gds.log); exit 1; }
	@tail -1 $(@:.gds=_gds.log)
gds: $(FLOW)/6_final.gds

# Late kit release views, derived from the installed kit into the build folder
LATE_KIT = build/late-kit
KIT_LIBS = $(foreach corner,SS TT FF,$(call cell_libs,R L SL,$(corner)))
late_libs = $(foreach lib,$(call cell_libs,R L SL,$(1)),$(LATE_KIT)/lib/$(notdir $(lib:.gz=)))
LATE_SLOW_LIBS = $(call late_libs,SS)
LATE_FAST_LIBS = $(call late_libs,FF)
LATE_RC = $(LATE_KIT)/setRC.tcl
LATE_RULES = $(LATE_KIT)/rcx_patterns.rules
LATE_WITHDRAWN = $(LATE_KIT)/withdrawn_cells.txt
.PHONY: late-kit check-late-kit eco eco-gds check-eco

$(LATE_KIT)/late_kit.sum: FORCE
	$(call stamp,$(KIT_LIBS) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(CELL_LEFS) flow/late_kit.py,)
$(LATE_WITHDRAWN): $(LATE_KIT)/late_kit.sum
	@python3 tests/cases/late_kit_bad.py
	@python3 flow/late_kit.py --libs $(KIT_LIBS) --rc $(PLATFORM_DIR)/setRC.tcl --rules $(PLATFORM_DIR)/rcx_patterns.rules \
	    --lefs $(CELL_LEFS) --out $(LATE_KIT) > $(LATE_KIT)/late_kit.log 2>&1 || { tail -20 $(LATE_KIT)/late_kit.log; exit 1; }
	@grep -v "cells withdrawn$$" $(LATE_KIT)/late_kit.log
late-kit: $(LATE_WITHDRAWN)

# Wire capacitance of one long net on M2 and one on M6, with the kit's rules and the late ones
check-late-kit: $(LATE_WITHDRAWN) $(FLOW)/8_eco.odb
	@CHECK_DB=$(FLOW)/8_eco.odb CHECK_LAYERS="M2 M6" CHECK_FACTORS="M2 1.12 M6 1.06" CHECK_DIR=$(LATE_KIT) \
	    KIT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules LATE_RULES=$(LATE_RULES) \
	    $(PNR_RUN) flow/late_kit_check.tcl > $(LATE_KIT)/check.log 2>&1; status=$$?; \
	    grep "^late kit\|^PASS\|^FAIL\|^Error" $(LATE_KIT)/check.log; exit $$status

# ECO for the late kit release, on a copy of the frozen routed layout in a folder of its own
ECO = build/eco
$(ECO)/eco.sum: $(FLOW)/8_eco.odb $(LATE_WITHDRAWN) FORCE
	$(call stamp,$(FLOW)/8_eco.odb $(LATE_WITHDRAWN) $(LATE_RC) $(LATE_RULES) $(LATE_SLOW_LIBS) $(LATE_FAST_LIBS) $(SDC) \
	    flow/eco_late.tcl flow/even_sites.tcl flow/read_constraints.tcl flow/parasitics.tcl flow/extract.tcl flow/hold_judge.tcl $(EXTRACT_LEFS),$(LATE_ECO_VARS) BARRED_CELLS EXTRACT_RUN JUDGE_RUN)
$(ECO)/eco.odb: $(ECO)/eco.sum
	@echo "stage $(@F)"
	@cp $(FLOW)/8_eco.odb $(ECO)/frozen.odb
	@PREVIOUS_DB=$(ECO)/frozen.odb STAGE_DB=$@ STAGE_DEF=$(ECO)/eco.def WITHDRAWN_LIST=$(LATE_WITHDRAWN) \
	    $(PNR_RUN) flow/eco_late.tcl > $(ECO)/eco.log 2>&1 || { tail -20 $(ECO)/eco.log; exit 1; }
	@grep -h "^ECO late\|^worst slack\|^tns" $(ECO)/eco.log
$(ECO)/eco.def: $(ECO)/eco.odb
	@test -s $@
$(ECO)/eco.v: $(ECO)/eco.odb flow/write_netlist.tcl
	@NETLIST_DB=$< NETLIST_FILE=$@ $(PNR_RUN) flow/write_netlist.tcl > $(@:.v=_netlist.log) 2>&1 \
	    || { tail -20 $(@:.v=_netlist.log); exit 1; }
$(ECO)/eco.gds: $(ECO)/eco.def flow/gds.py
	python3 flow/gds.py --def $< --top $(TOP) --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --empty 'fakeram_.*' --out $@ > $(@:.gds=_gds.log) 2>&1 \
	    || { tail -20 $(@:.gds=_gds.log); exit 1; }
	@tail -1 $(@:.gds=_gds.log)
eco: $(ECO)/eco.def $(ECO)/eco.v
eco-gds: $(ECO)/eco.gds

# Pictures of the layout for the documents
runs/layout.png: $(FLOW)/6_final.gds $(FLOW)/6_final.def flow/picture.py
	@mkdir -p $(@D)
	python3 flow/picture.py --gds $< --def $(FLOW)/6_final.def --macro-lef $(MACRO_LEFS) \
	    --out runs/layout.png:1600 runs/layout_small.png:600 --clock-out runs/clock_tree.png:1600
picture: runs/layout.png
layout: gds picture

# Clock skew at both corners, from a routed layout
define skew_run
	@failed=0; \
	for corner in slow fast; do \
	    SKEW_DB=$(1) SKEW_CORNER=$$corner SIGNOFF_MODE=func $(2) $(PNR_RUN) flow/skew.tcl > $(dir $(1))skew_$$corner.log 2>&1; \
	    status=$$?; grep "^PASS\|^FAIL\|^skew\|^Error" $(dir $(1))skew_$$corner.log; [ $$status -eq 0 ] || failed=1; \
	done; \
	[ $$failed -eq 0 ]
endef
.PHONY: skew-eco check-final-eco scan-shift-frozen scan-shift-eco signoff-frozen signoff-eco
skew: $(FLOW)/8_eco.odb
	$(call skew_run,$<,)
skew-eco: $(ECO)/eco.odb $(LATE_WITHDRAWN)
	$(call skew_run,$<,SLOW_LIBS="$(LATE_SLOW_LIBS)" FAST_LIBS="$(LATE_FAST_LIBS)" SKEW_RC=$(LATE_RC) SKEW_RULES=$(LATE_RULES))

# Floorplan, scan and layout targets of the routed and filled design
check-final: $(FLOW)/6_final.def
	python3 tests/cases/floorplan_bad.py
	python3 flow/check_floorplan.py --config flow/config --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --withdrawn $(WITHDRAWN_LIST) --synth $(SYNTH_NETLIST) \
	    --floorplan $(FLOW)/1_floorplan.def --placed $(FLOW)/4_place.def --final $(FLOW)/6_final.def
check-final-eco: $(ECO)/eco.def $(LATE_WITHDRAWN)
	python3 flow/check_floorplan.py --config flow/config --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --withdrawn $(LATE_WITHDRAWN) --synth $(SYNTH_NETLIST) \
	    --floorplan $(FLOW)/1_floorplan.def --placed $(FLOW)/4_place.def --final $(ECO)/eco.def

# Outline, pins, macros and power grid of the ECO as frozen, its share of changed instances, and no withdrawn cell
check-eco: $(ECO)/eco.def $(ECO)/eco.v $(ECO)/eco.gds $(FLOW)/6_final.def $(LATE_WITHDRAWN)
	python3 tests/cases/eco_bad.py
	python3 flow/check_eco.py --frozen $(FLOW)/6_final.def --eco $(ECO)/eco.def --netlist $(ECO)/eco.v --gds $(ECO)/eco.gds \
	    --withdrawn $(LATE_WITHDRAWN) --max-changed-pct $(ECO_CHANGED_MAX)
scan-shift-frozen: $(FLOW)/8_eco.odb
	@$(MAKE) --no-print-directory scan-shift SCAN_DB=$<
scan-shift-eco: $(ECO)/eco.odb
	@$(MAKE) --no-print-directory scan-shift SCAN_DB=$<

# Whole sign-off of the frozen layout and of the late kit release ECO, each followed by the project's own checks
# A whole run needs about 25 GB at three jobs, so it takes fewer cores. Give SIGNOFF_ARGS=--record to renew
# runs/signoff.csv after a change that moves the figures, and --release for a release.
SIGNOFF_JOBS = 3
SIGNOFF_ARGS =
define signoff_config
	@mkdir -p build/signoff
	@signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(1) > build/signoff/$(1).log 2>&1; \
	    cat build/signoff/$(1).log
	@failed=0; \
	for check in $(2); do $(MAKE) --no-print-directory $$check || { echo "$$check failed"; failed=$$((failed + 1)); }; done; \
	verdict=$$(tail -n 1 build/signoff/$(1).log | cut -d' ' -f1,2); \
	echo "sign-off $(1): $$verdict, $$failed of the project's own checks failed" | tee build/signoff/$(1).verdict; \
	[ $$failed -eq 0 ] && [ "$$verdict" = "SIGNOFF PASS" ]
endef
OWN_CHECKS = check-final skew xprop scan-shift-frozen
OWN_CHECKS_ECO = check-late-kit check-eco check-final-eco skew-eco scan-shift-eco
# The hand-off views are made in the recipe, since make takes up their stamps before the layouts they read
signoff-frozen: $(FLOW)/6_final.gds
	@$(MAKE) --no-print-directory handoff-frozen
	$(call signoff_config,ltm,$(OWN_CHECKS))
signoff-eco: $(ECO)/eco.gds $(ECO)/eco.v $(FLOW)/6_final.def
	@$(MAKE) --no-print-directory handoff-eco
	$(call signoff_config,ltm_eco,$(OWN_CHECKS_ECO))
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-frozen || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	cat build/signoff/ltm.verdict build/signoff/ltm_eco.verdict; \
	exit $$status

# Further draws of the sign-off DRC windows on a built layout: the sign-off command checks 148 of the die's
# 736 windows in a run (151 of 752 on the outline of release 1.0.1), and --seed draws others. Each seed runs in its own folder, and the windows of all
# draws in the build folder are then counted with those of the whole run in build/signoff/NAME and drawn over the
# floorplan of the layout in build/signoff/drc-windows-NAME.png.
# NAME is ltm (frozen) or ltm_eco (ECO); run make signoff first.
DRC_SEEDS = 1 2
DRC_JOBS = 6
DRC_DIE = 453.33 152.55
DRC_WINDOWS = 148
DRC_DEF_ltm = $(FLOW)/6_final.def
DRC_DEF_ltm_eco = $(ECO)/eco.def
drc-draws-%: FORCE
	@[ -d build/signoff/$*/drc ] || { echo "drc-draws: no whole run in build/signoff/$*"; exit 1; }
	@[ -n "$(DRC_DEF_$*)" ] && [ -f "$(DRC_DEF_$*)" ] || { echo "drc-draws: no layout DEF for $* ($(DRC_DEF_$*))"; exit 1; }
	@for seed in $(DRC_SEEDS); do \
	    out=build/signoff/drc-$*-$$seed; \
	    signoff run signoff/$*.toml -j $(DRC_JOBS) --only drc --seed $$seed --out $$out > $$out.log 2>&1; \
	    grep '^PASS\|^FAIL\|note: the deck\|note: .* markers' $$out.log; tail -n 1 $$out.log; \
	    grep -q '^PASS  drc' $$out.log || { echo "drc-draws: seed $$seed did not pass"; exit 1; }; \
	done
	python3 tests/cases/drc_windows_bad.py
	python3 flow/drc_windows.py --die $(DRC_DIE) --expect $(DRC_WINDOWS) build/signoff/$*/drc \
	    $$(ls -d build/signoff/drc-$*-*/drc | sort -t- -k3 -n)
	python3 flow/drc_windows.py --die $(DRC_DIE) --expect $(DRC_WINDOWS) --lef $(MACRO_LEFS) --def $(DRC_DEF_$*) \
	    --picture build/signoff/drc-windows-$*.png build/signoff/$*/drc $$(ls -d build/signoff/drc-$*-*/drc | sort -t- -k3 -n)

# Reports at the slow corner, one for each mode
$(PLACE_REPORTS:.rpt=.sum): $(FLOW)/place_%.sum: $(FLOW)/4_place.odb FORCE
	$(call stamp,$< $(SDC) flow/report.tcl flow/read_constraints.tcl,)
$(PLACE_REPORTS): $(FLOW)/place_%.rpt: $(FLOW)/place_%.sum
	@REPORT_DB=$(FLOW)/4_place.odb SIGNOFF_MODE=$* $(if $(filter func,$*),REPORT_PATHS=$(FLOW)/paths_for_rtl.txt) \
	    $(PNR_RUN) flow/report.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@echo "$@:"; grep "^cells\|^slvt\|^worst slack\|^tns" $@

# Cells, registers, area and scan cost of each unit and of the parts of the larger ones, after the split is seen to
# fail on bad netlists
UNIT_SIZES_NETLIST ?= $(SYNTH_NETLIST)
.PHONY: unit-sizes
unit-sizes: $(UNIT_SIZES_NETLIST)
	python3 tests/cases/unit_sizes_bad.py
	python3 flow/unit_sizes.py $< --log $(<:.v=.log) --parts --liberty $(SYNTH_LIBS) $(MACRO_LIBS)

# Constraints, macros and supplies of the placed design in each mode, after the check is seen to fail on bad ones
check-design: $(FLOW)/4_place.odb
	python3 tests/cases/design_bad.py
	@for mode in func shift; do \
	    echo "design check, mode $$mode"; \
	    CHECK_DEF=$(FLOW)/4_place.def SIGNOFF_MODE=$$mode $(PNR_RUN) flow/check_design.tcl > $(FLOW)/check_$$mode.log 2>&1; \
	    status=$$?; grep "^PASS\|^FAIL\|^Error\|items" $(FLOW)/check_$$mode.log; \
	    [ $$status -eq 0 ] || { tail -5 $(FLOW)/check_$$mode.log; exit 1; }; \
	done

# Floorplan and scan targets, after the check is seen to fail on a bad floorplan
check-floorplan: $(FLOW)/4_place.odb
	python3 tests/cases/floorplan_bad.py
	python3 flow/check_floorplan.py --config flow/config --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --withdrawn $(WITHDRAWN_LIST) --synth $(SYNTH_NETLIST) \
	    --floorplan $(FLOW)/1_floorplan.def --placed $(FLOW)/4_place.def

# Equivalence of the placed netlist with the RTL, scan held off and scan outputs taken off
$(FLOW)/equiv/placed.v: $(FLOW)/4_place.odb
	@mkdir -p $(@D)
	@NETLIST_DB=$< NETLIST_FILE=$@ NETLIST_DROP_PORTS='scan_out*' $(PNR_RUN) flow/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || { tail -20 $(@:.v=.log); exit 1; }
$(FLOW)/equiv/passed: $(FLOW)/equiv/placed.v $(SYNTH_NETLIST)
	@rm -f $@
	$(EQUIV_RUN) $< $(FLOW)/equiv
	@touch $@
equiv: $(FLOW)/equiv/passed

# Equivalence of a netlist with one gate changed, which must fail; it takes about a quarter of an hour, so CI leaves it out
check-equiv-bad: $(FLOW)/equiv/placed.v
	python3 tests/cases/equiv_bad.py

# Constraints and taps of the placed design, before the clock tree
early: $(FLOW)/4_place.odb
	$(call signoff_run,build/signoff/early,--early $(FLOW)/4_place.def,SIGNOFF PARTIAL)

# Sign-off run held to the verdict that its last line must give, with no failed check
define signoff_run
	@mkdir -p $(dir $(1))
	@echo "signoff $(2)"
	@signoff run signoff/ltm.toml -j $(THREADS) $(2) --out $(1) > $(1).log 2>&1; status=$$?; cat $(1).log; \
	    if grep -q '^FAIL' $(1).log || [ "$$(tail -n 1 $(1).log | cut -d' ' -f1,2)" != "$(3)" ]; then \
	        echo "signoff: expected $(3) with no FAIL (exit $$status)"; exit 1; fi
endef

# Scan shift and reset X checks
# Set SCAN_DB to a later stage's database, or to a copy while the flow is being rebuilt.
SCAN_DB ?= $(FLOW)/4_place.odb
SCAN_CHAIN_REPORT ?= $(SCAN_REPORT)
SCAN_NETLIST = build/scan/$(notdir $(SCAN_DB:.odb=.v))
XPROP_NETLIST ?= $(SYNTH_NETLIST)
.PHONY: scan-shift xprop

$(SCAN_NETLIST): $(SCAN_DB) flow/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DB=$< NETLIST_FILE=$@ $(PNR_RUN) flow/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || { tail -20 $(@:.v=.log); exit 1; }
scan-shift: $(SCAN_NETLIST)
	tb/scan/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAIN_REPORT) $(SCAN_NETLIST:.v=)

xprop: $(XPROP_NETLIST)
	python3 tb/xprop/reset_xprop_bad.py --rtl $(RTL_LIST) --gates $(XPROP_NETLIST) --levels $(REMAP_LEVELS) --work build/xprop/bad
	tb/xprop/reset_xprop.sh --levels $(REMAP_LEVELS) --rtl $(RTL_LIST) --gates $(XPROP_NETLIST) --work build/xprop

# Cases at REMAP_LEVELS = 10 in tests/cases/k10: the width changes take seconds, the workload about four minutes
K10_WIDTH_CASES = switch64to128 switch72to128 switch128to64 switch128to72
.PHONY: k10 k10-width
k10-width:
	tb/k10.sh $(K10_WIDTH_CASES)
k10:
	tb/k10.sh workload $(K10_WIDTH_CASES)

# Continuous integration
# Mutants joined once the bench passed. The record check compares the figures of these checks with
# runs/signoff.csv, so that a new bench figure without its row fails here rather than in a release run.
CI_SIGNOFF_CHECKS = lock,design,bench,coverage,mutants,record
CI_STEPS = ci-signoff k10-width ci-flow equiv early check-floorplan late-kit
ci-signoff:
	$(call signoff_run,build/signoff/ci-bench,--only $(CI_SIGNOFF_CHECKS),SIGNOFF PARTIAL)
ci-flow: $(PLACE_REPORTS) check-design
ci:
	@start=$$(date +%s); passed=0; \
	for step in $(CI_STEPS); do \
	    begin=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed after $$(( $$(date +%s) - begin )) s"; \
	        echo "$$passed passed, 1 failed"; exit 1; }; \
	    echo "ci: $$step passed in $$(( $$(date +%s) - begin )) s"; passed=$$((passed + 1)); \
	done; \
	echo "ci: all steps in $$(( $$(date +%s) - start )) s"; echo "$$passed passed, 0 failed"

clean:
	rm -rf $(FLOW)
