include tools/tools.mk
include tools/simulate.mk

THREADS ?= 8
LANES ?= 8
RELEASED = build/prx
ECO1 = build/prx_eco1
SPEED = build/prx_1600
BASE_B = build/prx_b
BASE_B_TRIAL = build/prx_b_trial
ECO2 = build/prx_eco2
ECO3 = build/prx_eco3
BUILD ?= $(RELEASED)
RTL_DIR ?= rtl
RTL ?= $(RTL_DIR)/prx_pkg.sv $(filter-out $(RTL_DIR)/prx_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
FLOW_HOME ?= /opt/orfs/flow
GDS_MERGE = klayout -zz -r flow/gds.py
CONGESTION_PICTURE = klayout -zz -r flow/congestion.py

export THREADS LANES SDC SHIFT_SDC FLOW_HOME
export RESULTS = $(BUILD)
export NETLIST = $(BUILD)/synth/prx.v

FLOW_COMMON = flow/settings.tcl flow/load.tcl

.PHONY: signoff all synth floorplan pdn scan place cts groute shift_hold route final gds ci versions clean FORCE
all: gds

synth: $(NETLIST)
floorplan: $(BUILD)/1_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
scan: $(BUILD)/3_scan_swap.odb
place: $(BUILD)/4_place.odb $(BUILD)/4_place.png $(BUILD)/reports/scan_trace.txt
cts: $(BUILD)/5_cts.odb $(BUILD)/reports/clock_5_cts.txt
groute: $(BUILD)/6_global_route.odb $(BUILD)/congestion.png
route: $(BUILD)/7_route.odb
shift_hold: $(BUILD)/6_shift_hold.odb
final: $(BUILD)/final.def $(BUILD)/final.png $(BUILD)/reports/clock_final.txt $(BUILD)/reports/slew_final.txt
gds: $(BUILD)/final.gds

SDC_FILES = $(wildcard constraints/*.sdc)

# SPEED GRADE
# PRX-1600 runs the released stage scripts through flow/prx_1600/stage.tcl, which reads its own
# settings after the released ones and runs its own steps after a stage where it has any.
# $(call RUN_STAGE,stage) runs a stage, $(call RUN_CHECK,script) a script in the sign-off's timer.
ifeq ($(BUILD),$(SPEED))
FLOW_COMMON += flow/prx_1600/settings.tcl flow/prx_1600/stage.tcl
SDC_FILES += $(wildcard constraints/prx_1600/*.sdc)
RUN_STAGE = SCRIPT=flow/$(1).tcl $(call LAYOUT,prx_1600/stage,$(or $(2),$(1)))
RUN_CHECK = SCRIPT=$(1) $(call STA_CHECK,flow/prx_1600/stage.tcl)
speed_files = $(wildcard flow/prx_1600/after_$(1).tcl flow/prx_1600/$(1)_*.tcl) \
              $(if $(wildcard flow/prx_1600/after_$(1).tcl),flow/prx_1600/classes.tcl flow/prx_1600/slvt_swap.tcl)
PIN_SOURCE = $(RELEASED)/final.def
# Synthesis lets an SDC read only below its own folder and the design's; these SDCs read the shared ones
export DESIGN_HOME = $(CURDIR)/constraints
STAGE_WRAPPER = flow/prx_1600/stage.tcl
else ifneq ($(filter $(BUILD),$(BASE_B) $(BASE_B_TRIAL)),)
# Base B runs the released stage scripts through flow/prx_b/stage.tcl in the same way, with the
# speed grade's recipe, spare groups and the setup reserve. Its netlist is ECO 1's synthesis.
FLOW_COMMON += flow/prx_b/settings.tcl flow/prx_1600/settings.tcl flow/prx_b/stage.tcl
RUN_STAGE = SCRIPT=flow/$(1).tcl $(call LAYOUT,prx_b/stage,$(or $(2),$(1)))
RUN_CHECK = SCRIPT=$(1) $(call STA_CHECK,flow/prx_b/stage.tcl)
speed_files = $(wildcard flow/prx_b/after_$(1).tcl) \
              $(if $(wildcard flow/prx_b/after_$(1).tcl),flow/prx_1600/classes.tcl flow/prx_1600/slvt_swap.tcl) \
              $(if $(filter place,$(1)),flow/prx_b/spares.tcl flow/prx_1600/place_groups.tcl) \
              $(if $(filter floorplan finish,$(1)),flow/prx_1600/after_$(1).tcl)
PIN_SOURCE = $(RELEASED)/final.def
NETLIST = $(ECO1)/synth/prx.v
STAGE_WRAPPER = flow/prx_b/stage.tcl
ifeq ($(BUILD),$(BASE_B_TRIAL))
# The trial places with the released recipe and the spare groups only
export BASE_B_RECIPE = released
endif
else ifneq ($(filter $(BUILD),$(ECO2) $(ECO3)),)
# ECO 2 changes base B's routed database and ECO 3 ECO 2's, so their stages read base B's
# settings as base B does. Each netlist is the synthesis of its own patched RTL, which
# equivalence compares with.
FLOW_COMMON += flow/prx_b/settings.tcl flow/prx_1600/settings.tcl flow/prx_b/stage.tcl
RUN_STAGE = SCRIPT=flow/$(1).tcl $(call LAYOUT,prx_b/stage,$(or $(2),$(1)))
RUN_CHECK = SCRIPT=$(1) $(call STA_CHECK,flow/prx_b/stage.tcl)
speed_files = $(if $(filter finish,$(1)),flow/prx_b/after_finish.tcl flow/prx_1600/after_finish.tcl \
              flow/prx_1600/classes.tcl flow/prx_1600/slvt_swap.tcl)
PIN_SOURCE =
STAGE_WRAPPER = flow/prx_b/stage.tcl
else
RUN_STAGE = $(call LAYOUT,$(1),$(2))
RUN_CHECK = $(call STA_CHECK,$(1))
speed_files =
PIN_SOURCE =
endif

CLOSING = $(FLOW_COMMON) flow/closing.tcl $(SDC_FILES)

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
$(eval $(call inputs,1_floorplan,$(NETLIST) $(SDC) $(FLOW_COMMON) flow/floorplan.tcl $(PIN_SOURCE) $(call speed_files,floorplan),LANES=$(LANES) THREADS=$(THREADS)))
$(eval $(call inputs,2_pdn,$(BUILD)/1_floorplan.odb $(SDC) $(FLOW_COMMON) flow/pdn.tcl,THREADS=$(THREADS)))
$(eval $(call inputs,3_scan_swap,$(BUILD)/2_pdn.odb $(SDC) $(FLOW_COMMON) flow/scan_swap.tcl,THREADS=$(THREADS)))
$(eval $(call inputs,4_place,$(BUILD)/3_scan_swap.odb $(SDC) $(FLOW_COMMON) flow/place.tcl $(call speed_files,place),LANES=$(LANES) THREADS=$(THREADS)))
$(eval $(call inputs,trace_scan,$(BUILD)/4_place.odb $(FLOW_COMMON) flow/trace_scan.tcl,LANES=$(LANES)))
$(eval $(call inputs,picture,$(BUILD)/4_place.def flow/picture.tcl flow/settings.tcl tools/tools.mk,))
$(eval $(call inputs,5_cts,$(BUILD)/4_place.odb $(SDC) $(CLOSING) flow/cts.tcl $(call speed_files,cts),THREADS=$(THREADS)))
$(eval $(call inputs,clock_5_cts,$(BUILD)/5_cts.odb $(SDC) $(CLOSING) flow/clock_report.tcl,LANES=$(LANES)))
$(eval $(call inputs,clock_final,$(BUILD)/final.def $(SDC) $(CLOSING) flow/clock_report.tcl,LANES=$(LANES)))
$(eval $(call inputs,6_global_route,$(BUILD)/5_cts.odb $(SDC) $(CLOSING) flow/global_route.tcl $(call speed_files,global_route),THREADS=$(THREADS)))
$(eval $(call inputs,congestion,$(BUILD)/6_global_route.def flow/congestion.py,))
$(eval $(call inputs,6_shift_hold,$(BUILD)/6_global_route.odb $(SHIFT_SDC) $(CLOSING) flow/shift_hold.tcl,THREADS=$(THREADS)))
$(eval $(call inputs,7_route,$(BUILD)/6_shift_hold.odb $(SDC) $(CLOSING) flow/route.tcl $(call speed_files,route),THREADS=$(THREADS)))
$(eval $(call inputs,final,$(BUILD)/8_eco.odb $(SDC) $(CLOSING) flow/finish.tcl $(call speed_files,finish),THREADS=$(THREADS)))
$(eval $(call inputs,final_picture,$(BUILD)/final.def flow/picture.tcl flow/settings.tcl tools/tools.mk,))
$(eval $(call inputs,gds,$(BUILD)/final.def flow/gds.py flow/settings.tcl,))

# STAGES
ifneq ($(NETLIST),$(BUILD)/synth/prx.v)
# A netlist of another build is made by that build's own make call
$(NETLIST):
	@test -f $@ || { echo "no netlist $@: make it in its own build first"; exit 1; }
else
$(NETLIST): $(BUILD)/synth.inputs
	$(SYNTH) > $(BUILD)/logs/synth.log 2>&1
endif

$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.inputs
	$(call RUN_STAGE,floorplan)

$(BUILD)/2_pdn.odb: $(BUILD)/2_pdn.inputs
	$(call RUN_STAGE,pdn)

$(BUILD)/3_scan_swap.odb: $(BUILD)/3_scan_swap.inputs
	$(call RUN_STAGE,scan_swap)

$(BUILD)/4_place.odb: $(BUILD)/4_place.inputs
	$(call RUN_STAGE,place)

$(BUILD)/4_place.def: $(BUILD)/4_place.odb

$(BUILD)/reports/scan_trace.txt: $(BUILD)/trace_scan.inputs
	STAGE=4_place $(call RUN_STAGE,trace_scan)

$(BUILD)/4_place.png: $(BUILD)/picture.inputs
	DEF=$(BUILD)/4_place.def IMAGE=$@ $(PICTURE)
	$(call SHRINK,$@)

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.inputs
	$(call RUN_STAGE,cts)

$(BUILD)/reports/clock_5_cts.txt: $(BUILD)/clock_5_cts.inputs
	STAGE=5_cts $(call RUN_STAGE,clock_report)

$(BUILD)/reports/clock_final.txt: $(BUILD)/clock_final.inputs
	STAGE=final SPEF=$(BUILD)/final.spef $(call RUN_STAGE,clock_report)

$(BUILD)/6_global_route.odb: $(BUILD)/6_global_route.inputs
	$(call RUN_STAGE,global_route)

$(BUILD)/6_global_route.def: $(BUILD)/6_global_route.odb

$(BUILD)/congestion.png: $(BUILD)/congestion.inputs
	DEF=$(BUILD)/6_global_route.def REPORT=$(BUILD)/reports/congestion.rpt IMAGE=$@ \
	  $(CONGESTION_PICTURE) > $(BUILD)/logs/congestion.log 2>&1
	$(call SHRINK,$@)

$(BUILD)/6_shift_hold.odb: $(BUILD)/6_shift_hold.inputs
	$(call RUN_STAGE,shift_hold)

$(BUILD)/7_route.odb: $(BUILD)/7_route.inputs
	$(call RUN_STAGE,route)

$(BUILD)/7_route.def: $(BUILD)/7_route.odb

# SLEW AS SIGN-OFF TIMES IT
# The router's timing reads less slew on long nets than sign-off's timer, so that timer checks
# the routed design for the ECO stage and the final design for the routed check.
$(eval $(call inputs,slew_7_route,$(BUILD)/7_route.def $(SDC) flow/settings.tcl flow/slew_check.tcl,))
$(eval $(call inputs,slew_final,$(BUILD)/final.def $(SDC) flow/settings.tcl flow/slew_check.tcl,))

$(BUILD)/reports/slew_%.txt: $(BUILD)/slew_%.inputs
	DEF=$(BUILD)/$*.def OUT=$@ $(call RUN_CHECK,flow/slew_check.tcl) > $(BUILD)/logs/slew_$*.log 2>&1

# ECO
# One incremental round on the routed database where it misses on extracted wires; where
# nothing misses, the routed database goes on to finish as it is. The case is a copy with
# slower cells on its worst setup paths and faster ones on its worst hold paths, which must
# miss before the round and meet timing, without a router marker, after it.
ECO_CASE = build/checks/cases/eco_vt_damage
.PHONY: eco eco_bad_case
eco: $(BUILD)/8_eco.odb

ifeq ($(BUILD),$(ECO1))
# The first ECO's routed database is the released one changed by its own script (see ECO 1 below)
$(eval $(call inputs,8_eco,$(RELEASED)/final.odb $(SDC) $(SHIFT_SDC) $(CLOSING) flow/eco1.tcl,THREADS=$(THREADS)))

$(BUILD)/8_eco.odb: $(BUILD)/8_eco.inputs
	@mkdir -p $(BUILD)/reports
	cp $(RELEASED)/final.odb $(BUILD)/start.odb
	cp $(RELEASED)/reports/scan_chains.txt $(BUILD)/reports/
	$(call LAYOUT,eco1)
else ifeq ($(BUILD),$(ECO2))
# The second ECO's routed database is base B's changed in its metal layers (see ECO 2 below)
$(eval $(call inputs,8_eco,$(BASE_B)/final.odb $(SDC) $(SHIFT_SDC) $(CLOSING) flow/eco2.tcl,THREADS=$(THREADS)))

$(BUILD)/8_eco.odb: $(BUILD)/8_eco.inputs
	@mkdir -p $(BUILD)/reports
	cp $(BASE_B)/final.odb $(BUILD)/start.odb
	cp $(BASE_B)/reports/scan_chains.txt $(BASE_B)/reports/slvt_cells.txt $(BUILD)/reports/
	$(call RUN_STAGE,eco2)
else ifeq ($(BUILD),$(ECO3))
# The third ECO's routed database is ECO 2's changed in its metal layers (see ECO 3 below)
$(eval $(call inputs,8_eco,$(ECO2)/final.odb $(SDC) $(SHIFT_SDC) $(CLOSING) flow/eco3.tcl,THREADS=$(THREADS)))

$(BUILD)/8_eco.odb: $(BUILD)/8_eco.inputs
	@mkdir -p $(BUILD)/reports
	cp $(ECO2)/final.odb $(BUILD)/start.odb
	cp $(ECO2)/reports/scan_chains.txt $(ECO2)/reports/slvt_cells.txt $(BUILD)/reports/
	$(call RUN_STAGE,eco3)
else
$(eval $(call inputs,8_eco,$(BUILD)/7_route.odb $(BUILD)/reports/slew_7_route.txt $(SDC) $(SHIFT_SDC) $(CLOSING) flow/eco.tcl $(call speed_files,eco),THREADS=$(THREADS)))

$(BUILD)/8_eco.odb: $(BUILD)/8_eco.inputs
	$(call RUN_STAGE,eco)
endif

eco_bad_case: $(BUILD)/7_route.odb $(BUILD)/reports/slew_7_route.txt
	@rm -rf $(ECO_CASE) && mkdir -p $(ECO_CASE)/reports && cp $< $(ECO_CASE)/7_route.odb
	cp $(BUILD)/reports/slew_7_route.txt $(ECO_CASE)/reports/
	RESULTS=$(ECO_CASE) $(call LAYOUT,../tests/cases/eco_vt_damage,eco_damage)
	RESULTS=$(ECO_CASE) $(call LAYOUT,eco,eco_bad_case)
	@sed -n '1,18p' $(ECO_CASE)/reports/eco.txt
	@grep -Eq '^One ECO round on 7_route: [1-9][0-9]* ends failed' $(ECO_CASE)/reports/eco.txt
	@grep -Eq '^ends failing after +0$$' $(ECO_CASE)/reports/eco.txt
	@grep -Eq '^router markers +0$$' $(ECO_CASE)/reports/eco.txt

$(BUILD)/final.def: $(BUILD)/final.inputs
	$(call RUN_STAGE,finish)

$(BUILD)/final.spef: $(BUILD)/final.def

$(BUILD)/final.png: $(BUILD)/final_picture.inputs
	DEF=$(BUILD)/final.def IMAGE=$@ $(PICTURE)
	$(call SHRINK,$@)

$(BUILD)/final.gds: $(BUILD)/gds.inputs
	FLOW_HOME=$(FLOW_HOME) DEF=$(BUILD)/final.def GDS=$@ $(GDS_MERGE) > $(BUILD)/logs/gds.log 2>&1

# HAND-OFF VIEWS
# The routed design as chip integration takes it. Each corner's timing model is written in
# a session of its own, from the functional SDC without its driving cells.
VIEWS = $(BUILD)/views
VIEW_CORNERS = SS TT FF
VIEW_SDC = $(if $(filter $(SPEED),$(BUILD)),constraints/prx_1600/views.sdc,constraints/views.sdc)
VIEW_FILES = $(addprefix $(VIEWS)/prx,.gds .lef .v .spef .sdc $(VIEW_CORNERS:%=_%.lib))
.PHONY: views check_views check_views_bad_case

views: $(VIEW_FILES)

$(eval $(call inputs,abstract,$(BUILD)/final.def $(BUILD)/final.spef $(SDC) $(SDC_FILES) \
  $(FLOW_COMMON) flow/abstract.tcl,))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call inputs,timing_model_$(corner),$(BUILD)/final.def \
  $(BUILD)/final.spef $(SDC_FILES) $(FLOW_COMMON) flow/timing_model.tcl,VIEW_CORNER=$(corner))))

$(VIEWS)/prx.lef: $(BUILD)/abstract.inputs
	$(call RUN_STAGE,abstract)

$(VIEWS)/prx.v $(VIEWS)/prx.sdc: $(VIEWS)/prx.lef

$(VIEWS)/prx_%.lib: $(BUILD)/timing_model_%.inputs
	SDC=$(VIEW_SDC) VIEW_CORNER=$* $(call RUN_STAGE,timing_model,timing_model_$*)

$(VIEWS)/prx.gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/prx.spef: $(BUILD)/final.spef
	@mkdir -p $(VIEWS)
	cp $< $@

check_views:
	python3 scripts/check_views.py $(BUILD)

# The case is a small design whose LEF lacks one pin; its GDS is written here
VIEWS_CASE = build/checks/cases/views_pin_missing
check_views_bad_case:
	@rm -rf $(VIEWS_CASE) && mkdir -p $(dir $(VIEWS_CASE)) && cp -r tests/cases/views_pin_missing $(VIEWS_CASE)
	python3 tests/cases/views_pin_missing/outline.py $(VIEWS_CASE)
	$(call expect_miss,views,python3 scripts/check_views.py $(VIEWS_CASE),MISS lef_pins   data_out[1] is not a LEF PIN)

# CHECKS OF THE ROUTED DESIGN
# They read the files of $(BUILD) as they are and build nothing, so a missing file fails.
CHECKS = check_slvt check_gating check_clock check_scan check_x
CHECKS_OUT = build/checks/$(notdir $(BUILD))
.PHONY: checks checks_bad_cases $(CHECKS)

checks:
	@status=0; for check in $(CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

check_slvt:
	python3 scripts/check_slvt.py $(BUILD)/final.def

check_gating:
	python3 scripts/check_gating.py $(BUILD)/final.v

check_clock:
	@mkdir -p $(CHECKS_OUT) && rm -f $(CHECKS_OUT)/clock_arrival.txt
	DEF=$(BUILD)/final.def SPEF=$(BUILD)/final.spef OUT=$(CHECKS_OUT)/clock_arrival.txt \
	  $(if $(STAGE_WRAPPER),SCRIPT=scripts/clock_arrival.tcl) openroad -no_init -exit -threads 4 \
	  $(or $(STAGE_WRAPPER),scripts/clock_arrival.tcl) > $(CHECKS_OUT)/clock_arrival.log 2>&1
	python3 scripts/check_clock.py $(BUILD) --arrival $(CHECKS_OUT)/clock_arrival.txt

SCAN_BENCH ?= tb/prx_scan_tb.sv
# A layout with spare flops lists those on no chain (SCAN_SPARES), and every other flop must be on one
SCAN_SPARES ?=
check_scan:
	SIMULATE="$(SIMULATE)" python3 scripts/check_scan.py $(BUILD)/final.v $(BUILD)/reports/scan_chains.txt \
	  --bench $(SCAN_BENCH) --out $(CHECKS_OUT)/scan $(if $(SCAN_SPARES),--spares $(SCAN_SPARES))

X_DESIGN ?=
check_x:
	SIMULATE="$(SIMULATE)" python3 scripts/check_x.py --out $(CHECKS_OUT)/x $(if $(X_DESIGN),--design $(X_DESIGN))

# Each case must fail its check with exit 1 (a miss, not a check that cannot run) and print the text given
define expect_miss
	@mkdir -p build/checks/cases
	@$(2) > build/checks/cases/$(1).out 2>&1; status=$$?; cat build/checks/cases/$(1).out; \
	  [ $$status -eq 1 ] && grep -qF '$(3)' build/checks/cases/$(1).out
endef

checks_bad_cases:
	$(call expect_miss,slvt,python3 scripts/check_slvt.py tests/cases/slvt_over.def,FAIL slvt: 4 of 10 cells are SLVT)
	$(call expect_miss,gating,python3 scripts/check_gating.py tests/cases/gating_ungated.v,FAIL gating: 25.0% of flops)
	$(call expect_miss,clock,python3 scripts/check_clock.py tests/cases/clock_late,FAIL clock: insertion 391.2 ps in 3)
	$(call expect_miss,scan,SIMULATE="$(SIMULATE)" python3 scripts/check_scan.py $(BUILD)/final.v \
	  tests/cases/scan_chain5_long.txt --out build/checks/cases/scan,chain  5  length 1262  known after 1261 shifts)
	$(call expect_miss,x,SIMULATE="$(SIMULATE)" python3 scripts/check_x.py --out build/checks/cases/x \
	  --design tests/cases/x_pready_unreset.sv,x_unknown_cycles 400)

# BUMP MAP
# Sign-off's feed points are generated from the placed DEF and committed; this remakes them and compares.
.PHONY: bumps_check bumps_bad_case
bumps_check:
	python3 scripts/bump_sources.py $(BUILD)/4_place.def > $(BUILD)/bumps.toml
	cmp $(BUILD)/bumps.toml signoff/prx.bumps.toml

bumps_bad_case:
	$(call expect_miss,bumps,python3 scripts/bump_sources.py tests/cases/bumps_vdd_uncovered.def,has no VDD M9 strap within its footprint)

# POWER OF THE ROUTED DESIGN
# The idle, partial and full bench runs on the routed netlist, and power at TT from their activity
POWER_OUT = build/power/$(notdir $(BUILD))
POWER_THREADS ?= 4
.PHONY: power power_bad_cases

power:
	python3 scripts/power_ratio.py run --design $(BUILD) --out $(POWER_OUT) --threads $(POWER_THREADS)

power_bad_cases:
	$(call expect_miss,power_idle,python3 scripts/power_ratio.py check tests/cases/power_idle_high.rpt,MISS power_idle  17% of full)
	$(call expect_miss,power_sram,python3 scripts/power_ratio.py check tests/cases/power_sram_idle.rpt,MISS sram_idle  lane_3_bank_B 2)
	$(call expect_miss,power_clock,python3 scripts/power_ratio.py check tests/cases/power_clock_partial.rpt,MISS clock_partial  lane_5 3994 transitions)
	@# A configuration without the bank figure cannot be measured, which is exit 2 and not a miss
	@mkdir -p build/checks/cases
	@python3 scripts/power_ratio.py run --design build/prx_eco1 --config tests/cases/power_no_macro_mw.toml \
	  --out build/checks/cases/power_config > build/checks/cases/power_config.out 2>&1; status=$$?; \
	  cat build/checks/cases/power_config.out; [ $$status -eq 2 ] && grep -qF 'give no positive [power] macro_mw' build/checks/cases/power_config.out

# LEAKAGE OF THE ROUTED DESIGN
# Leakage at SS (0.63 V, 100 C) and TT from the libraries that the build's settings choose: standard
# cells by threshold flavour, the macros apart (one TT view). A hand-off figure with no target.
.PHONY: leakage eco1_leakage prx_1600_leakage prx_b_leakage
leakage:
	python3 scripts/power_ratio.py leakage --design $(BUILD) --out $(POWER_OUT)/leakage --threads $(POWER_THREADS)

eco1_leakage: eco1
	$(ECO1_MAKE) leakage

prx_1600_leakage: prx_1600
	$(SPEED_MAKE) leakage

prx_b_leakage: prx_b
	$(BASE_B_MAKE) leakage

ci:
	bash scripts/ci.sh

# ECO 1
# No bank enable in scan shift, as a change to the released layout. The released RTL, scan
# bench and scripts stay as they are. make copies the RTL and the scan bench into
# $(ECO1)/src and patches the copies, synthesizes the patched RTL (the netlist that
# equivalence compares with), then copies the released database and changes the copy with
# flow/eco1.tcl. Fill, extraction, GDS, picture, views and checks are those of the release,
# run on $(ECO1).
ECO1_PATCHES = eco/rtl.patch eco/scan_tb.patch
ECO1_DESIGN = eco/prx_eco1.json
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1) RTL_DIR=$(ECO1)/src/rtl \
            SCAN_BENCH=$(ECO1)/src/tb/prx_scan_tb.sv \
            X_DESIGN="$$(python3 -c 'import json; print(*json.load(open("$(ECO1_DESIGN)"))["files"])')"
.PHONY: eco1 eco1_src eco1_views eco1_checks eco1_power eco1_scan_released eco1_equivalence

eco1_src: $(ECO1)/src/patched

$(ECO1)/src.inputs: FORCE
	@mkdir -p $(ECO1)
	@sha256sum rtl/*.sv tb/prx_scan_tb.sv $(ECO1_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1)/src/patched: $(ECO1)/src.inputs
	rm -rf $(ECO1)/src && mkdir -p $(ECO1)/src/rtl $(ECO1)/src/tb
	cp rtl/*.sv $(ECO1)/src/rtl/
	cp tb/prx_scan_tb.sv $(ECO1)/src/tb/
	cd $(ECO1)/src && for file in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$file || exit 1; done
	touch $@

eco1: eco1_src gds final
	$(ECO1_MAKE) synth gds final

eco1_views: eco1
	$(ECO1_MAKE) views
	$(ECO1_MAKE) check_views

eco1_checks: eco1
	$(ECO1_MAKE) checks

eco1_power: eco1
	$(ECO1_MAKE) power

eco1_equivalence: eco1
	DESIGN=$(ECO1_DESIGN) bash tools/equivalence.sh $(ECO1)/final.v $(ECO1)/synth/stages $(ECO1)/equivalence

# The patched scan bench on the released netlist, which must fail on its bank enables
eco1_scan_released: eco1_src final
	$(call expect_miss,scan_released,SIMULATE="$(SIMULATE)" python3 scripts/check_scan.py $(RELEASED)/final.v \
	  $(RELEASED)/reports/scan_chains.txt --bench $(ECO1)/src/tb/prx_scan_tb.sv --out build/checks/cases/scan_released,SCAN CHECK FAIL)

# BENCH AT ANOTHER PERIOD
# The bench's twelve runs with the core clock at BENCH_PERIOD, judged by sign-off's bench check on a copy of
# BENCH_CONFIG's design description that states that period, then the power top's windows held to whole
# cycles at that period. The default is the 1.1 RTL at 625 ps. BENCH_CHECKS=bench,gatesim also runs the
# bench on the netlists of BENCH_CONFIG's layout, which must be built first (make eco1 for the default).
BENCH_PERIOD ?= 0.625
BENCH_CONFIG ?= signoff/prx_eco1.toml
BENCH_CHECKS ?= bench
BENCH_OUT = build/bench/$(basename $(notdir $(BENCH_CONFIG)))_$(BENCH_PERIOD)
.PHONY: bench_period

bench_period: eco1_src
	python3 scripts/bench_period.py --config $(BENCH_CONFIG) --period $(BENCH_PERIOD) --out $(BENCH_OUT)
	signoff run $(BENCH_OUT)/bench.toml -v -j 4 --only $(BENCH_CHECKS) --out $(BENCH_OUT)/signoff
	@grep -H "^CLOCK\|^LINE\|^FIGURE" $(BENCH_OUT)/signoff/bench/run.*.log | sed 's|^$(BENCH_OUT)/signoff/bench/run\.||; s|\.log:| |'
	python3 scripts/check_windows.py --period $(BENCH_PERIOD) --out $(BENCH_OUT)/windows \
	  --design $$(python3 -c 'import tomllib; print(tomllib.load(open("$(BENCH_CONFIG)", "rb"))["design"])')

# DRAIN TIME
# The twelve bench runs under tests/drain_probe.sv, which times each lane gate's last edge after the lane's
# last word against DRAIN_LIMIT cycles. The default is the 1.1 RTL at its own period.
DRAIN_PERIOD ?= 0.714
DRAIN_LIMIT ?= 12
DRAIN_OUT = build/checks/drain_$(DRAIN_PERIOD)
DRAIN_CASE = build/checks/cases/drain_gate_held
.PHONY: drain drain_bad_case

drain: eco1_src
	SIMULATE="$(SIMULATE_ZERO)" python3 scripts/check_drain.py --design $(ECO1_DESIGN) --period $(DRAIN_PERIOD) \
	  --limit $(DRAIN_LIMIT) --out $(DRAIN_OUT)

# The case is a copy of the 1.1 RTL whose lane gates never close
drain_bad_case: eco1_src
	@rm -rf $(DRAIN_CASE) && mkdir -p $(DRAIN_CASE) && cp -r $(ECO1)/src/rtl $(DRAIN_CASE)/rtl
	patch -d $(DRAIN_CASE) -p1 --no-backup-if-mismatch < tests/cases/drain_gate_held.patch
	$(call expect_miss,drain,SIMULATE="$(SIMULATE_ZERO)" python3 scripts/check_drain.py --rtl $(DRAIN_CASE)/rtl \
	  --out $(DRAIN_CASE)/runs,FAIL drain: 12 of 12 runs)

# SIGN-OFF
# Every stage to GDS, the hand-off views, the project's own checks, then the whole sign-off run on that layout.
# Four jobs keep the whole run within the machine's memory at this size.
# SIGNOFF_ARGS takes --record or --release. make signoff judges the current release, the layout of ECO 1;
# make signoff_released judges release 1.0 with its own configuration.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
signoff: eco1 eco1_views eco1_checks eco1_power
	signoff run signoff/prx_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ECO1)/signoff

signoff_released: gds final views checks check_views bumps_check power
	signoff run signoff/prx.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(RELEASED)/signoff

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

FORCE:

# SPEED GRADE PRX-1600
# The 1.1 block (the RTL with ECO 1's patch, as make eco1_src writes it) with the core clock at
# 625 ps, laid out anew in the released outline with the released pins and grid. Its stages are
# the released ones, run with its own constraints and settings (see SPEED GRADE above).
SPEED_DESIGN = prx_1600/design.json
SPEED_MAKE = $(MAKE) --no-print-directory BUILD=$(SPEED) RTL_DIR=$(ECO1)/src/rtl SDC=constraints/prx_1600/func.sdc \
             SCAN_BENCH=$(ECO1)/src/tb/prx_scan_tb.sv \
             X_DESIGN="$$(python3 -c 'import json; print(*json.load(open("$(SPEED_DESIGN)"))["files"])')"
.PHONY: prx_1600 prx_1600_place prx_1600_baseline prx_1600_views prx_1600_checks prx_1600_power prx_1600_equivalence \
        prx_1600_bumps_check prx_1600_floorplan signoff_1600

prx_1600_place: eco1_src gds final
	$(SPEED_MAKE) place

prx_1600: eco1_src gds final
	$(SPEED_MAKE) gds final

prx_1600_views: prx_1600
	$(SPEED_MAKE) views
	$(SPEED_MAKE) check_views

prx_1600_checks: prx_1600
	$(SPEED_MAKE) checks

prx_1600_power: prx_1600
	$(SPEED_MAKE) power

prx_1600_bumps_check: prx_1600
	$(SPEED_MAKE) bumps_check

# The floorplan check of the placed design, with the speed grade's settings after the released ones
prx_1600_floorplan: prx_1600
	openroad -python -exit scripts/check_floorplan.py $(SPEED)/4_place.def \
	  --settings flow/settings.tcl --settings flow/prx_1600/settings.tcl

prx_1600_equivalence: prx_1600
	DESIGN=$(SPEED_DESIGN) SETTINGS=flow/prx_1600/settings.tcl bash tools/equivalence.sh $(SPEED)/final.v \
	  $(SPEED)/synth/stages $(SPEED)/equivalence

# The 1.1 layout timed at 625 ps: failing ends by class, the start of the speed grade's closure
prx_1600_baseline: eco1
	@mkdir -p build/prx_1600_baseline/reports
	RESULTS=build/prx_1600_baseline BASELINE_DB=$(ECO1)/final.odb BASELINE_SPEF=$(ECO1)/final.spef \
	  SDC=constraints/prx_1600/func.sdc SCRIPT=flow/prx_1600/baseline.tcl \
	  $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log build/prx_1600_baseline/baseline.log \
	  flow/prx_1600/stage.tcl > /dev/null
	cat build/prx_1600_baseline/reports/baseline_timing.txt build/prx_1600_baseline/reports/baseline_classes.txt

signoff_1600: prx_1600 prx_1600_views prx_1600_checks prx_1600_power prx_1600_bumps_check
	signoff run signoff/prx_1600.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SPEED)/signoff

# BASE B
# Release 1.1's function (ECO 1's patched RTL, as synthesized for ECO 1 at 714 ps) laid out anew
# in the released outline with the released pins and grid, with spare groups across the die and
# 60 ps of setup reserve. Its stages are the released ones (see SPEED GRADE above).
BASE_B_DESIGN = eco/prx_eco1.json
BASE_B_MAKE = $(MAKE) --no-print-directory BUILD=$(BASE_B) RTL_DIR=$(ECO1)/src/rtl \
              SCAN_BENCH=$(ECO1)/src/tb/prx_scan_tb.sv SCAN_SPARES=$(BASE_B)/reports/spare_flops.txt \
              X_DESIGN="$$(python3 -c 'import json; print(*json.load(open("$(BASE_B_DESIGN)"))["files"])')"
.PHONY: prx_b_synth prx_b_trial prx_b_place prx_b prx_b_views prx_b_checks prx_b_power prx_b_bumps_check \
        prx_b_floorplan prx_b_equivalence prx_b_spares prx_b_spares_bad_cases prx_b_spare_tracks \
        prx_b_scan_bad_case prx_b_reserve signoff_b

prx_b_synth: eco1_src
	$(ECO1_MAKE) synth

# The released recipe with the spare groups, placed: ends under the reserve by class
prx_b_trial: prx_b_synth gds final
	$(MAKE) --no-print-directory BUILD=$(BASE_B_TRIAL) RTL_DIR=$(ECO1)/src/rtl place
	cat $(BASE_B_TRIAL)/reports/place_classes_before.txt

prx_b_place: prx_b_synth gds final
	$(BASE_B_MAKE) place

prx_b: prx_b_synth gds final
	$(BASE_B_MAKE) gds final

# The spare map goes with the hand-off views
prx_b_views: prx_b
	$(BASE_B_MAKE) views
	$(BASE_B_MAKE) check_views
	python3 scripts/check_spares.py $(BASE_B)/final.def --map $(BASE_B)/views/prx_spares.txt

prx_b_checks: prx_b
	$(BASE_B_MAKE) checks

prx_b_power: prx_b
	$(BASE_B_MAKE) power

prx_b_bumps_check: prx_b
	$(BASE_B_MAKE) bumps_check

prx_b_floorplan: prx_b
	openroad -python -exit scripts/check_floorplan.py $(BASE_B)/4_place.def \
	  --settings flow/settings.tcl --settings flow/prx_1600/settings.tcl --settings flow/prx_b/settings.tcl \
	  --spares $(BASE_B)/reports/spare_flops.txt

prx_b_equivalence: prx_b
	DESIGN=$(BASE_B_DESIGN) SETTINGS=flow/prx_b/settings.tcl bash tools/equivalence.sh $(BASE_B)/final.v \
	  $(ECO1)/synth/stages $(BASE_B)/equivalence

# SPARE GROUPS OF BASE B
# Make-up, reach, ties and open outputs on the placed and the final database, and three cases
# that must fail: the released layout without spares, one spare input moved to a signal net,
# and one group removed from a lane channel.
SPARE_CASES = build/checks/cases/spares
prx_b_spares: prx_b
	python3 scripts/check_spares.py $(BASE_B)/4_place.def
	python3 scripts/check_spares.py $(BASE_B)/final.def

prx_b_spares_bad_cases: prx_b
	$(call expect_miss,spares_none,python3 scripts/check_spares.py $(RELEASED)/4_place.def,FAIL spare_groups: no spare groups)
	@mkdir -p $(SPARE_CASES)
	python3 tests/cases/spares_damage.py input_on_signal $(BASE_B)/final.def $(SPARE_CASES)/input_on_signal.def
	$(call expect_miss,spares_input,python3 scripts/check_spares.py $(SPARE_CASES)/input_on_signal.def,spare_0_NAND2x1_0 A is on net _000001_)
	python3 tests/cases/spares_damage.py group_removed $(BASE_B)/final.def $(SPARE_CASES)/group_removed.def
	$(call expect_miss,spares_reach,python3 scripts/check_spares.py $(SPARE_CASES)/group_removed.def,FAIL spare_reach: worst)
	rm -f $(SPARE_CASES)/input_on_signal.def $(SPARE_CASES)/group_removed.def

# Routing tracks on M2 to M5 within 5 um of each group, from the global route
prx_b_spare_tracks: prx_b
	python3 scripts/spare_tracks.py $(BASE_B)/6_global_route.guide $(BASE_B)/6_global_route.def \
	  --out $(BASE_B)/reports/spare_tracks.txt

# Setup reserve by class at SS on the final wires, in func and bist
prx_b_reserve: prx_b
	@mkdir -p build/checks/prx_b
	for mode in func bist; do \
	  DEF=$(BASE_B)/final.def SPEF=$(BASE_B)/final.spef SDC=constraints/$$mode.sdc OUT=build/checks/prx_b/reserve_$$mode.txt \
	    SCRIPT=flow/prx_b/reserve.tcl openroad -no_init -exit -threads 4 flow/prx_b/stage.tcl \
	    > build/checks/prx_b/reserve_$$mode.log 2>&1 || exit 1; \
	  cat build/checks/prx_b/reserve_$$mode.txt; \
	done

# The spare list with one unused flop left off, which the scan check must name
SPARE_LEFT_OFF = spare_57_SDFHx1_1
prx_b_scan_bad_case: prx_b
	@mkdir -p $(SPARE_CASES)
	@grep -qx '$(SPARE_LEFT_OFF)' $(BASE_B)/reports/spare_flops.txt || { echo "no $(SPARE_LEFT_OFF) in the spare list"; exit 1; }
	grep -vx '$(SPARE_LEFT_OFF)' $(BASE_B)/reports/spare_flops.txt > $(SPARE_CASES)/spare_flops.txt
	$(call expect_miss,prx_b_scan,SIMULATE="$(SIMULATE)" python3 scripts/check_scan.py $(BASE_B)/final.v \
	  $(BASE_B)/reports/scan_chains.txt --bench $(ECO1)/src/tb/prx_scan_tb.sv --spares $(SPARE_CASES)/spare_flops.txt \
	  --out $(SPARE_CASES)/scan,not in the spare list (1 named as spares): $(SPARE_LEFT_OFF))

signoff_b: prx_b prx_b_views prx_b_checks prx_b_power prx_b_bumps_check prx_b_spares
	signoff run signoff/prx_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BASE_B)/signoff

# ECO 2
# Three mends of the control side as a change of base B (release 1.3) in its metal layers. The
# released RTL, benches and scripts stay as they are. make copies the RTL and the benches into
# $(ECO2)/src and patches the copies with ECO 1's patches and then its own, synthesizes the
# patched RTL (the netlist that equivalence compares with), then copies base B's routed database
# and changes the copy with flow/eco2.tcl, which uses spare cells and wires alone. Fill,
# extraction, GDS, picture, views and checks are base B's, run on $(ECO2).
ECO2_PATCHES = $(ECO1_PATCHES) eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_DESIGN = eco/prx_eco2.json
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2) RTL_DIR=$(ECO2)/src/rtl \
            SCAN_BENCH=$(ECO2)/src/tb/prx_scan_tb.sv SCAN_SPARES=$(ECO2)/reports/spare_flops.txt \
            X_DESIGN="$$(python3 -c 'import json; print(*json.load(open("$(ECO2_DESIGN)"))["files"])')"
.PHONY: eco2 eco2_src eco2_views eco2_checks eco2_power eco2_equivalence eco2_bench_released signoff_eco2

eco2_src: $(ECO2)/src/patched

$(ECO2)/src.inputs: FORCE
	@mkdir -p $(ECO2)
	@sha256sum rtl/*.sv tb/prx_scan_tb.sv tb/prx_tb.sv $(ECO2_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2)/src/patched: $(ECO2)/src.inputs
	rm -rf $(ECO2)/src && mkdir -p $(ECO2)/src/rtl $(ECO2)/src/tb
	cp rtl/*.sv $(ECO2)/src/rtl/
	cp tb/prx_scan_tb.sv tb/prx_tb.sv $(ECO2)/src/tb/
	cd $(ECO2)/src && for file in $(ECO2_PATCHES); do patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$file || exit 1; done
	touch $@

eco2: eco2_src prx_b
	$(ECO2_MAKE) synth gds final

eco2_views: eco2
	$(ECO2_MAKE) views
	$(ECO2_MAKE) check_views

eco2_checks: eco2
	$(ECO2_MAKE) checks

eco2_power: eco2
	$(ECO2_MAKE) power

eco2_equivalence: eco2
	DESIGN=$(ECO2_DESIGN) SETTINGS=flow/prx_b/settings.tcl bash tools/equivalence.sh $(ECO2)/final.v \
	  $(ECO2)/synth/stages $(ECO2)/equivalence

# The patched bench's reset and BIST runs on release 1.3's RTL, where each of the three new
# tests must fail with its own message
ECO2_CASE = build/checks/cases/eco2_released
ECO2_RELEASED_RUN = $(SIMULATE_ZERO) prx_tb \
  $$(python3 -c 'import json; print(*json.load(open("$(ECO1_DESIGN)"))["files"])') \
  tb/fakeram_256x128.sv tb/icg_model.sv tb/and_model.sv tb/prx_model.sv $(ECO2)/src/tb/prx_tb.sv +period_ns=0.714
eco2_bench_released: eco1_src eco2_src
	@rm -rf $(ECO2_CASE) && mkdir -p $(ECO2_CASE)
	-$(ECO2_RELEASED_RUN) +test=resets > $(ECO2_CASE)/resets.out 2>&1
	-$(ECO2_RELEASED_RUN) +test=bist '+sram_fault=gen_lane[5].u_lane.u_mem.u_bank_b' > $(ECO2_CASE)/bist.out 2>&1
	grep -h "^ERROR" $(ECO2_CASE)/resets.out $(ECO2_CASE)/bist.out | head -n 40
	grep -qx "BENCH FAIL" $(ECO2_CASE)/resets.out
	grep -qF "CMD_OP just after the rise: RESULT0 77, error 0, expected 1600" $(ECO2_CASE)/resets.out
	grep -qF "then a write: CMD_TARGET 000, CMD_WDATA 00000000" $(ECO2_CASE)/resets.out
	grep -qx "BENCH FAIL" $(ECO2_CASE)/bist.out
	grep -qF "STATUS 10 with bist_done" $(ECO2_CASE)/bist.out

signoff_eco2: eco2 eco2_views eco2_checks eco2_power
	signoff run signoff/prx_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ECO2)/signoff

# ECO 3
# A mend of the TAG stage as a change of ECO 2 (release 1.4) in its metal layers. make copies the
# RTL and the benches into $(ECO3)/src and patches the copies with ECO 2's patches and then its
# own, synthesizes the patched RTL (the netlist that equivalence compares with), then copies ECO
# 2's routed database and changes the copy with flow/eco3.tcl, which moves one pin a lane. Fill,
# extraction, GDS, picture, views and checks are base B's, run on $(ECO3).
ECO3_PATCHES = $(ECO2_PATCHES) eco/eco3_rtl.patch eco/eco3_tb.patch
ECO3_DESIGN = eco/prx_eco3.json
ECO3_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO3) RTL_DIR=$(ECO3)/src/rtl \
            SCAN_BENCH=$(ECO3)/src/tb/prx_scan_tb.sv SCAN_SPARES=$(ECO3)/reports/spare_flops.txt \
            X_DESIGN="$$(python3 -c 'import json; print(*json.load(open("$(ECO3_DESIGN)"))["files"])')"
.PHONY: eco3 eco3_src eco3_views eco3_checks eco3_power eco3_equivalence eco3_bench_released signoff_eco3

eco3_src: $(ECO3)/src/patched

$(ECO3)/src.inputs: FORCE
	@mkdir -p $(ECO3)
	@sha256sum rtl/*.sv tb/prx_scan_tb.sv tb/prx_tb.sv $(ECO3_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3)/src/patched: $(ECO3)/src.inputs
	rm -rf $(ECO3)/src && mkdir -p $(ECO3)/src/rtl $(ECO3)/src/tb
	cp rtl/*.sv $(ECO3)/src/rtl/
	cp tb/prx_scan_tb.sv tb/prx_tb.sv $(ECO3)/src/tb/
	cd $(ECO3)/src && for file in $(ECO3_PATCHES); do patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$file || exit 1; done
	touch $@

eco3: eco3_src eco2
	$(ECO3_MAKE) synth gds final

eco3_views: eco3
	$(ECO3_MAKE) views
	$(ECO3_MAKE) check_views

eco3_checks: eco3
	$(ECO3_MAKE) checks

eco3_power: eco3
	$(ECO3_MAKE) power

eco3_equivalence: eco3
	DESIGN=$(ECO3_DESIGN) SETTINGS=flow/prx_b/settings.tcl bash tools/equivalence.sh $(ECO3)/final.v \
	  $(ECO3)/synth/stages $(ECO3)/equivalence

# The patched bench's bist run on release 1.4's RTL, where each kind of case of the new test must
# fail with its own message. The error limit is raised so that the run reaches every case.
ECO3_CASE = build/checks/cases/eco3_released
ECO3_RELEASED_RUN = $(SIMULATE_ZERO) prx_tb \
  $$(python3 -c 'import json; print(*json.load(open("$(ECO2_DESIGN)"))["files"])') \
  tb/fakeram_256x128.sv tb/icg_model.sv tb/and_model.sv tb/prx_model.sv $(ECO3)/src/tb/prx_tb.sv +period_ns=0.714
eco3_bench_released: eco2_src eco3_src
	@rm -rf $(ECO3_CASE) && mkdir -p $(ECO3_CASE)
	-$(ECO3_RELEASED_RUN) +test=bist '+sram_fault=gen_lane[5].u_lane.u_mem.u_bank_b' +max_errors=100000 \
	  > $(ECO3_CASE)/bist.out 2>&1
	grep -h "^ERROR.*BIST pulse" $(ECO3_CASE)/bist.out | head -n 40
	grep -qx "BENCH FAIL" $(ECO3_CASE)/bist.out
	grep -qF "BIST pulse at word + 2, lane 0 path 5: 0 words out, expected 2" $(ECO3_CASE)/bist.out
	grep -qF "BIST pulse length 1 start 2, lane 1 path 51 context" $(ECO3_CASE)/bist.out
	grep -qF "BIST pulse length 2 start 1 after a configuration write, lane 1 path 111 context" $(ECO3_CASE)/bist.out
	grep -qF "BIST pulse length 1 start 2 after a context read, lane 6 path 237 context" $(ECO3_CASE)/bist.out
	grep -q "^BIST pulses: 1 fixed case, 56 word cases, 4 configuration writes, 3 context reads" $(ECO3_CASE)/bist.out

signoff_eco3: eco3 eco3_views eco3_checks eco3_power
	signoff run signoff/prx_eco3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ECO3)/signoff
