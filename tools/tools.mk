# COMMANDS
SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr
PICTURE_TOOL = openroad
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

SYNTH_EFFORT ?= medium

# synthesis reads its settings from the environment
SYNTH = SYNTH_TOP=prx SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC) SYNTH_OUT=$(BUILD)/synth \
        SYNTH_PARAMETERS="LANES $(LANES)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
        $(SYNTH_TOOL) tools/synth.tcl

# $(call LAYOUT,stage) runs flow/stage.tcl; $(call LAYOUT,stage,log) names the log, for a stage run once a corner
LAYOUT = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) -log $(BUILD)/logs/$(or $(2),$(1)).log flow/$(1).tcl \
         > /dev/null

PICTURE = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -exit flow/picture.tcl > /dev/null 2>&1

# $(call STA_CHECK,script) runs a timing script in OpenROAD's own timer, which sign-off uses
STA_CHECK = $(PICTURE_TOOL) -no_init -exit -threads $(THREADS) $(1)

# $(call SHRINK,file) cuts a picture to a size that can be kept in the repository
SHRINK = convert $(1) -resize 60% -colors 32 PNG8:$(1)

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version; \
                $(PICTURE_TOOL) -version; klayout -v; verilator --version; convert -version | head -1

# $(SIMULATE) TOP FILES... +ARGS runs a testbench in four states, from X, on at most four threads
SIMULATE = $(SIM_TOOL) sim --threads 4 --seed 1 -nospecify --top
