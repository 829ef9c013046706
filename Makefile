# Tone mapper build

REMAP_LEVELS ?= 8
THREADS ?= 8
RTL_LIST ?= $(if $(wildcard rtl/files.f),rtl/files.f,build/flow/design_files.f)

include flow/config
include tools/tools.mk

SDC = constraints/ltm.sdc
SYNTH_NETLIST = build/synth/synth.v
FLOW = build/flow
WITHDRAWN_LIST = $(FLOW)/withdrawn_cells.txt
SCAN_REPORT = $(FLOW)/scan_chains.txt
SYNTH_LIBS = $(call cell_libs,$(SYNTH_VT),SS)
rtl_entries = $(if $(wildcard $(RTL_LIST)),$(shell sed -e 's://.*::' -e 's:\#.*::' $(RTL_LIST) | grep -v '^ *[-+]'))
RTL_FILES = $(foreach file,$(rtl_entries),$(if $(wildcard $(file)),$(file),$(dir $(RTL_LIST))$(file)))
.EXPORT_ALL_VARIABLES:
unexport stamp stage cell_libs rtl_entries
.SECONDARY:

.PHONY: synth floorplan place cts grt route flow check-floorplan clean FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOW)/3_pdn.odb
place: $(FLOW)/4_place.odb
cts: $(FLOW)/5_cts.odb
grt: $(FLOW)/6_grt.odb
route: $(FLOW)/6_final.def
flow: $(FLOW)/place_func.rpt $(FLOW)/place_shift.rpt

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

# Floorplan, scan flops and power grid
$(FLOW)/1_floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SDC) flow/floorplan.tcl,$(FLOORPLAN_VARS))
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
	$(call stamp,$< $(SDC) $(WITHDRAWN_LIST) flow/place.tcl flow/scan_stitch.tcl,$(PLACE_VARS) $(SCAN_VARS) BARRED_CELLS)
$(FLOW)/4_place.odb: $(FLOW)/4_place.sum
	$(call stage,$(FLOW)/3_pdn.odb,place.tcl)
	@cat $(SCAN_REPORT)

# Clock tree, trunk and repair at both corners
$(FLOW)/5_cts.sum: $(FLOW)/4_place.odb FORCE
	$(call stamp,$< $(SDC) $(WITHDRAWN_LIST) flow/cts.tcl flow/even_sites.tcl,$(CTS_VARS) $(PLACE_VARS) BARRED_CELLS)
$(FLOW)/5_cts.odb: $(FLOW)/5_cts.sum
	$(call stage,$(FLOW)/4_place.odb,cts.tcl)

# Global and detailed routing, with fill
$(FLOW)/6_grt.sum: $(FLOW)/5_cts.odb FORCE
	$(call stamp,$< $(SDC) $(WITHDRAWN_LIST) flow/route.tcl flow/even_sites.tcl,$(ROUTE_VARS) BARRED_CELLS)
$(FLOW)/6_grt.odb: ROUTE_STEP = global
$(FLOW)/6_grt.odb: $(FLOW)/6_grt.sum
	$(call stage,$(FLOW)/5_cts.odb,route.tcl)
	@grep -h "^worst slack\|^tns\|overflow" $(@:.odb=.log) | tail -6

$(FLOW)/7_route.sum: $(FLOW)/6_grt.odb FORCE
	$(call stamp,$< $(SDC) flow/route.tcl,$(ROUTE_VARS))
$(FLOW)/7_route.odb: ROUTE_STEP = detailed
$(FLOW)/7_route.odb: $(FLOW)/7_route.sum
	$(call stage,$(FLOW)/6_grt.odb,route.tcl)

# The routed layout under the name that sign-off reads
$(FLOW)/6_final.def: $(FLOW)/7_route.odb
	cp $(FLOW)/7_route.def $@

# Reports at the slow corner, one for each mode
$(FLOW)/place_%.sum: $(FLOW)/4_place.odb FORCE
	$(call stamp,$< $(SDC) flow/report.tcl,)
$(FLOW)/place_%.rpt: $(FLOW)/place_%.sum
	@REPORT_DB=$(FLOW)/4_place.odb SIGNOFF_MODE=$* $(PNR_RUN) flow/report.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@echo "$@:"; grep "^cells\|^slvt\|^worst slack\|^tns" $@

# Floorplan and scan targets, after the check is seen to fail on a bad floorplan
check-floorplan: $(FLOW)/4_place.odb
	python3 tests/cases/floorplan_bad.py
	python3 flow/check_floorplan.py --config flow/config --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --withdrawn $(WITHDRAWN_LIST) --synth $(SYNTH_NETLIST) \
	    --floorplan $(FLOW)/1_floorplan.def --placed $(FLOW)/4_place.def

clean:
	rm -rf build/synth $(FLOW)
