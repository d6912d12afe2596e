# Synthesis, layout and early checks of the partition and the top

FLOW_THREADS ?= $(THREADS)
RTL ?= rtl/lzs_pkg.sv $(filter-out rtl/lzs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
KIT_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
STAGES = floorplan scan grid place
CORNERS = slow typ fast
FLOW_COMMON = flow/common.tcl $(addprefix flow/,$(addsuffix .tcl,$(STAGES))) scripts/scan_swap.tcl

PART = build/lzs_part
TOP = build/lzs_top
PART_VIEWS = $(PART)/views
PART_SDC = $(foreach mode,func shift capture mbist,constraints/lzs_part.$(mode).sdc)
TOP_SDC = $(foreach mode,func shift capture mbist,constraints/lzs_top.$(mode).sdc)

.PHONY: synth-part place-part views-part synth-top place-top
.PHONY: check-floorplan-part check-floorplan-top early-part early-top pictures

# Layout stages of one level, each in a session of its own
# $(1) level, $(2) netlist, $(3) folder
define run_stages
	mkdir -p $(3)
	for stage in $(STAGES); do \
	  FLOW_LEVEL=$(1) FLOW_BUILD=$(3) FLOW_THREADS=$(FLOW_THREADS) FLOW_NETLIST=$(2) \
	    $(PNR) -exit flow/$$stage.tcl > $(3)/$$stage.log 2>&1 || { tail -20 $(3)/$$stage.log; exit 1; }; \
	done
	grep -h "worst slack\|tns" $(3)/reports/place_wns.txt
endef

# Partition
synth-part: $(PART)/synth/lzs_part.v
$(PART)/synth/lzs_part.v: tools/synth_part.tcl $(PART_SDC) $(RTL)
	mkdir -p $(@D)
	$(SYNTH) tools/synth_part.tcl netlist $@ sdc constraints/lzs_part.func.sdc reports $(@D)/reports \
	  threads $(FLOW_THREADS) sources "$(RTL)" > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

place-part: $(PART)/place/lzs_part.def
$(PART)/place/lzs_part.def: $(PART)/synth/lzs_part.v $(FLOW_COMMON) $(wildcard flow/lzs_part/*.tcl)
	$(call run_stages,lzs_part,$<,$(@D))

views-part: $(PART_VIEWS)/lzs_part.lef
$(PART_VIEWS)/lzs_part.lef: $(PART)/place/lzs_part.def flow/views.tcl
	mkdir -p $(@D)
	for corner in $(CORNERS); do \
	  FLOW_LEVEL=lzs_part FLOW_BUILD=$(PART)/place FLOW_THREADS=$(FLOW_THREADS) FLOW_CORNER=$$corner FLOW_VIEWS=$(@D) \
	    $(PNR) -exit flow/views.tcl > $(@D)/$$corner.log 2>&1 || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done

# Top, with the partition as a black box on its views
synth-top: $(TOP)/synth/lzs_top.v
$(TOP)/synth/lzs_top.v: tools/synth_top.tcl $(TOP_SDC) $(RTL) $(PART_VIEWS)/lzs_part.lef
	mkdir -p $(@D)
	$(SYNTH) tools/synth_top.tcl netlist $@ sdc constraints/lzs_top.func.sdc reports $(@D)/reports \
	  threads $(FLOW_THREADS) views $(PART_VIEWS) sources "$(RTL)" > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

place-top: $(TOP)/place/lzs_top.def
$(TOP)/place/lzs_top.def: $(TOP)/synth/lzs_top.v $(FLOW_COMMON) $(wildcard flow/lzs_top/*.tcl) $(PART_VIEWS)/lzs_part.lef
	$(call run_stages,lzs_top,$<,$(@D))

# Floorplan and scan targets of each placed level
check-floorplan-part: $(PART)/place/lzs_part.def
	FLOW_LEVEL=lzs_part FLOW_BUILD=$(PART)/place FLOW_THREADS=1 $(PNR) -exit scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/place/lzs_top.def
	FLOW_LEVEL=lzs_top FLOW_BUILD=$(TOP)/place FLOW_THREADS=1 $(PNR) -exit scripts/check_floorplan.tcl

# Constraints and taps of the placed levels
early-part: $(PART)/place/lzs_part.def
	signoff run signoff/lzs_part.toml --early $< --out $(PART)/early

early-top: $(TOP)/place/lzs_top.def
	signoff run signoff/lzs_top.toml --early $< --out $(TOP)/early

# Pictures of the placed levels
pictures: $(PART)/place/lzs_part.png $(TOP)/place/lzs_top.png
$(PART)/place/lzs_part.png: $(PART)/place/lzs_part.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(wildcard $(KIT_LEF)/RM_IHPSG13_2P_*.lef)" \
	  openroad -no_init -exit flow/picture.tcl > $(@D)/picture.log 2>&1

$(TOP)/place/lzs_top.png: $(TOP)/place/lzs_top.def flow/picture.tcl $(PART_VIEWS)/lzs_part.lef
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_LEFS="$(wildcard $(KIT_LEF)/RM_IHPSG13_1P_*64*.lef $(KIT_LEF)/RM_IHPSG13_2P_512x32*.lef) $(PART_VIEWS)/lzs_part.lef" \
	  openroad -no_init -exit flow/picture.tcl > $(@D)/picture.log 2>&1
