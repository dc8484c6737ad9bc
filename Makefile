# ----------------------------------------------------------------------
# Makefile: implementation flow of the expander
# ----------------------------------------------------------------------

DESIGN    := expander
BUILD     := build/$(DESIGN)
LOGS      := $(BUILD)/logs
PLATFORM  := $(FLOW_HOME)/platforms/asap7
OPENROAD  := openroad -no_init -no_splash -exit
RTL       := $(wildcard rtl/*.sv) $(wildcard design.json)

.PHONY: all libs synth floorplan pdn scan place
all: place

# ======================================================================
# Run-time copies of the kit's Liberty files
# ======================================================================

LIB_GROUPS  := AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120
LIB_NAMES   := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,\
                 $(foreach group,$(LIB_GROUPS),\
                   asap7sc7p5t_$(subst %,$(vt)_$(corner)_nldm,$(group)).lib)))
SEQ_NAMES   := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,\
                 asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
LIBS        := $(addprefix $(BUILD)/lib/,$(LIB_NAMES) $(SEQ_NAMES))

libs: $(LIBS)

$(BUILD)/lib/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

$(BUILD)/lib/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# ======================================================================
# Synthesis
# ======================================================================

synth: $(BUILD)/synth.v

$(BUILD)/synth.v: flow/synth.tcl flow/config.tcl flow/libraries.tcl $(RTL) | $(LIBS)
	@mkdir -p $(LOGS)
	yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl

# Operator trials: make synth-trial TOP=fp_mul
synth-trial: | $(LIBS)
	@mkdir -p $(LOGS)
	SYNTH_TOP=$(TOP) yosys -q -l $(LOGS)/synth_$(TOP).log -c flow/synth.tcl

# ======================================================================
# Floorplan, power grid, scan and placement
# ======================================================================

floorplan: $(BUILD)/floorplan.odb
pdn:       $(BUILD)/pdn.odb
scan:      $(BUILD)/scan.odb
place:     $(BUILD)/place.odb

STAGE_DEPS := flow/common.tcl flow/config.tcl flow/libraries.tcl \
              constraints/expander_func.sdc constraints/expander_common.sdc

$(BUILD)/floorplan.odb: flow/floorplan.tcl $(BUILD)/synth.v $(STAGE_DEPS)
	@mkdir -p $(LOGS) $(BUILD)/reports
	$(OPENROAD) -log $(LOGS)/floorplan.log flow/floorplan.tcl

$(BUILD)/pdn.odb: flow/pdn.tcl $(BUILD)/floorplan.odb $(STAGE_DEPS)
	$(OPENROAD) -log $(LOGS)/pdn.log flow/pdn.tcl

$(BUILD)/scan.odb: flow/scan_replace.tcl $(BUILD)/pdn.odb $(STAGE_DEPS)
	$(OPENROAD) -log $(LOGS)/scan.log flow/scan_replace.tcl

$(BUILD)/place.odb: flow/place.tcl $(BUILD)/scan.odb $(STAGE_DEPS)
	$(OPENROAD) -log $(LOGS)/place.log flow/place.tcl
