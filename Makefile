include tools/tools.mk

THREADS ?= 8
LANES ?= 8
BUILD ?= build/prx
RTL ?= rtl/prx_pkg.sv $(filter-out rtl/prx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC ?= constraints/func.sdc
FLOW_HOME ?= /opt/orfs/flow

export THREADS LANES SDC FLOW_HOME
export RESULTS = $(BUILD)
export NETLIST = $(BUILD)/synth/prx.v

FLOW_COMMON = flow/settings.tcl flow/load.tcl

.PHONY: all synth floorplan pdn scan place ci versions clean FORCE
all: place

synth: $(NETLIST)
floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
scan: $(BUILD)/3_scan_swap.odb
place: $(BUILD)/4_place.odb $(BUILD)/4_place.png $(BUILD)/reports/scan_trace.txt

# INPUT HASHES
# A stage's .inputs file holds the hashes of its inputs and settings, and is
# rewritten only when they change, so a stage reruns on content, not on dates.
define inputs
$(BUILD)/$(1).inputs: $(2) FORCE
	@mkdir -p $(BUILD)/logs
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call inputs,synth,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk flow/settings.tcl,LANES=$(LANES) THREADS=$(THREADS) EFFORT=$(SYNTH_EFFORT)))
$(eval $(call inputs,1_floorplan,$(NETLIST) $(SDC) $(FLOW_COMMON) flow/floorplan.tcl,LANES=$(LANES) THREADS=$(THREADS)))
$(eval $(call inputs,2_pdn,$(BUILD)/1_floorplan.odb $(SDC) $(FLOW_COMMON) flow/pdn.tcl,THREADS=$(THREADS)))
$(eval $(call inputs,3_scan_swap,$(BUILD)/2_pdn.odb $(SDC) $(FLOW_COMMON) flow/scan_swap.tcl,THREADS=$(THREADS)))
$(eval $(call inputs,4_place,$(BUILD)/3_scan_swap.odb $(SDC) $(FLOW_COMMON) flow/place.tcl,LANES=$(LANES) THREADS=$(THREADS)))
$(eval $(call inputs,trace_scan,$(BUILD)/4_place.odb $(FLOW_COMMON) flow/trace_scan.tcl,LANES=$(LANES)))
$(eval $(call inputs,picture,$(BUILD)/4_place.def flow/picture.tcl flow/settings.tcl tools/tools.mk,))

# STAGES
$(NETLIST): $(BUILD)/synth.inputs
	$(SYNTH) > $(BUILD)/logs/synth.log 2>&1

$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.inputs
	$(call LAYOUT,floorplan)

$(BUILD)/2_pdn.odb: $(BUILD)/2_pdn.inputs
	$(call LAYOUT,pdn)

$(BUILD)/3_scan_swap.odb: $(BUILD)/3_scan_swap.inputs
	$(call LAYOUT,scan_swap)

$(BUILD)/4_place.odb: $(BUILD)/4_place.inputs
	$(call LAYOUT,place)

$(BUILD)/4_place.def: $(BUILD)/4_place.odb

$(BUILD)/reports/scan_trace.txt: $(BUILD)/trace_scan.inputs
	STAGE=4_place $(call LAYOUT,trace_scan)

$(BUILD)/4_place.png: $(BUILD)/picture.inputs
	DEF=$(BUILD)/4_place.def IMAGE=$@ $(PICTURE)
	$(call SHRINK,$@)

ci:
	bash scripts/ci.sh

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:
