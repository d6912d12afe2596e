# Synthesis, layout and early checks of the partition and the top
#
# Every stage runs in a session of its own and saves its database. A stage is redone only when the
# content of its inputs changes: each has a stamp holding the hash of its inputs, and the stamp is
# rewritten only when that hash differs, so a rebuilt but equal netlist stops the chain there.

FLOW_THREADS ?= $(THREADS)
RTL ?= rtl/lzs_pkg.sv $(filter-out rtl/lzs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
KIT_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
CORNERS = slow typ fast
BUILD ?= build
PART ?= $(BUILD)/lzs_part
TOP ?= $(BUILD)/lzs_top
PART_VIEWS = $(PART)/views
TOP_VIEWS = $(PART_VIEWS)/lzs_part.lef $(foreach corner,$(CORNERS),$(PART_VIEWS)/lzs_part_$(corner).lib)
TOP_LAYOUT_VIEWS = $(patsubst $(PART_VIEWS)/%,$(TOP)/views/%,$(TOP_VIEWS))
PART_SDC = $(foreach mode,func shift capture mbist,constraints/lzs_part.$(mode).sdc)
TOP_SDC = $(foreach mode,func shift capture mbist,constraints/lzs_top.$(mode).sdc)

FLOW_COMMON = flow/common.tcl flow/die_plan.tcl
PLACE_SCRIPTS = $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl flow/grid.tcl flow/place.tcl flow/fanout_tree.tcl \
  scripts/scan_swap.tcl scripts/scan_stitch.tcl
ROUTE_SCRIPTS = $(FLOW_COMMON) flow/cts.tcl flow/early_branch.tcl flow/tree_balance.tcl flow/test_clocks.tcl flow/cts_shift.tcl flow/route.tcl $(PNR_HOOKS)
PART_SETTINGS = flow/lzs_part/floorplan.tcl flow/lzs_part/grid.tcl flow/lzs_part/settings.tcl
TOP_SETTINGS = flow/lzs_top/floorplan.tcl flow/lzs_top/grid.tcl flow/lzs_top/settings.tcl
ECO_SCRIPTS = $(FLOW_COMMON) flow/eco_shift.tcl flow/eco.tcl flow/block_outputs.tcl flow/eco_hold.tcl $(PNR_HOOKS)
FINAL_SCRIPTS = $(FLOW_COMMON) flow/final.tcl flow/taps.tcl flow/gds.py

.PHONY: synth-part place-part cts-part route-part eco-part final-part views-part
.PHONY: synth-top place-top cts-top route-top eco-top final-top
.PHONY: check-floorplan-part check-floorplan-top early-part early-top pictures run-pictures
.PHONY: FORCE
FORCE:

# A stamp that changes only with the content of its inputs
# $(1) stamp, $(2) input files, $(3) words that also count (variables of the recipe)
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.next
	@if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi
endef

# Layout stages of one level, each in a session of its own
# $(1) level, $(2) folder, $(3) stages, $(4) netlist
define run_stages
	mkdir -p $(2)/reports
	for stage in $(3); do \
	  FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_THREADS=$(FLOW_THREADS) FLOW_NETLIST=$(4) FLOW_PART_VIEWS=$(BLOCK_VIEWS_$(1)) FLOW_HOOKS=$(PNR_HOOKS) \
	    $(PNR) -exit flow/$$stage.tcl > $(2)/$$stage.log 2>&1 || { tail -20 $(2)/$$stage.log; exit 1; }; \
	done
endef

# Hold at the fast corner, one mode to a session, each on the database of the one before
# $(1) level, $(2) folder
HOLD_MODES = shift capture mbist func
define run_hold
	cp $(2)/eco.odb $(2)/hold.odb
	for mode in $(HOLD_MODES); do \
	  FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_THREADS=$(FLOW_THREADS) FLOW_MODE=$$mode FLOW_PART_VIEWS=$(BLOCK_VIEWS_$(1)) FLOW_HOOKS=$(PNR_HOOKS) \
	    $(PNR) -exit flow/eco_hold.tcl > $(2)/eco_hold_$$mode.log 2>&1 || { tail -20 $(2)/eco_hold_$$mode.log; exit 1; }; \
	done
endef

# GDS of a routed level: the DEF with the cells' and SRAMs' layouts, and the blocks' own
# $(1) level, $(2) folder, $(3) blocks' GDS files, $(4) their LEF views
define merge_gds
	FLOW_LEVEL=$(1) GDS_DEF=$(2)/$(1).def GDS_OUT=$(2)/$(1).gds GDS_EXTRA="$(3)" GDS_LEFS="$(4)" \
	  klayout -b -r flow/gds.py > $(2)/gds.log 2>&1 || { tail -20 $(2)/gds.log; exit 1; }
	test -s $(2)/$(1).gds || { echo "gds: no file $(2)/$(1).gds"; exit 1; }
endef

# Picture of a level
# $(1) DEF, $(2) PNG, $(3) macro views, $(4) partition DEF drawn into its instances, $(5) title
define picture
	mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_LEFS="$(strip $(3))" \
	  PICTURE_BLOCK_DEF="$(4)" PICTURE_TITLE="$(5)" \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/pictures/$(notdir $(basename $(2))).log 2>&1 \
	  || { tail -5 $(BUILD)/pictures/$(notdir $(basename $(2))).log; exit 1; }
endef
comma := ,

PART_MACRO_LEFS = $(wildcard $(KIT_LEF)/RM_IHPSG13_2P_256x32*.lef $(KIT_LEF)/RM_IHPSG13_2P_512x16*.lef)
TOP_MACRO_LEFS = $(wildcard $(KIT_LEF)/RM_IHPSG13_1P_*64*.lef $(KIT_LEF)/RM_IHPSG13_2P_512x32*.lef) $(PART_VIEWS)/lzs_part.lef

# Partition
synth-part: $(PART)/synth/lzs_part.v
$(eval $(call stamp,$(PART)/synth/inputs.sha,tools/synth_part.tcl $(PART_SDC) $(RTL),$(RTL)))
$(PART)/synth/lzs_part.v: $(PART)/synth/inputs.sha
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(SYNTH) tools/synth_part.tcl netlist $@ sdc constraints/lzs_part.func.sdc reports $(@D)/reports \
	  threads $(FLOW_THREADS) stages $(@D)/stages sources "$(RTL)" > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

place-part: $(PART)/place/lzs_part.def
$(eval $(call stamp,$(PART)/place/inputs.sha,$(PART)/synth/lzs_part.v $(PLACE_SCRIPTS) $(PART_SETTINGS) constraints/lzs_part.func.sdc))
$(PART)/place/lzs_part.def $(PART)/place/lzs_part.odb $(PART)/place/lzs_part.v &: $(PART)/place/inputs.sha
	$(call run_stages,lzs_part,$(@D),floorplan scan grid place,$(PART)/synth/lzs_part.v)
	grep -h "worst slack\|tns" $(@D)/reports/place_wns.txt

# The scan stage writes the chain definitions beside its database
$(PART)/scan/chains.txt: $(PART)/place/lzs_part.def ;

cts-part: $(PART)/route/cts_shift.odb
$(eval $(call stamp,$(PART)/route/cts.sha,$(PART)/place/lzs_part.odb $(ROUTE_SCRIPTS) $(PART_SETTINGS) constraints/lzs_part.func.sdc constraints/lzs_part.shift.sdc))
$(PART)/route/cts.odb $(PART)/route/cts_shift.odb &: $(PART)/route/cts.sha
	$(call run_stages,lzs_part,$(@D),cts cts_shift)
	grep -h "worst slack\|tns" $(@D)/reports/cts_wns.txt

route-part: $(PART)/route/route.odb
$(eval $(call stamp,$(PART)/route/route.sha,$(PART)/route/cts_shift.odb $(ROUTE_SCRIPTS) $(PART_SETTINGS)))
$(PART)/route/route.odb: $(PART)/route/route.sha
	$(call run_stages,lzs_part,$(@D),route)
	grep -h "worst slack\|tns" $(@D)/reports/route_wns.txt

# Repairs on the routed database, shift mode first: the router's own work is kept
eco-part: $(PART)/route/hold.odb
$(eval $(call stamp,$(PART)/route/eco.sha,$(PART)/route/route.odb $(ECO_SCRIPTS) $(PART_SETTINGS) flow/lzs_part/eco.tcl $(PART_SDC)))
$(PART)/route/eco_shift.odb $(PART)/route/eco.odb $(PART)/route/hold.odb &: $(PART)/route/eco.sha
	$(call run_stages,lzs_part,$(@D),eco_shift eco)
	$(call run_hold,lzs_part,$(@D))
	grep -h "worst slack\|tns" $(@D)/reports/eco_wns.txt $(@D)/reports/eco_hold_func.txt

final-part: $(PART)/final/lzs_part.gds
$(eval $(call stamp,$(PART)/final/inputs.sha,$(PART)/route/hold.odb $(FINAL_SCRIPTS) $(PART_SETTINGS)))
$(PART)/final/lzs_part.gds $(PART)/final/lzs_part.odb $(PART)/final/lzs_part.def $(PART)/final/lzs_part.v &: $(PART)/final/inputs.sha
	$(call run_stages,lzs_part,$(@D),final)
	$(call merge_gds,lzs_part,$(@D),,)

# Views of the routed partition for the top: abstract LEF and one Liberty file per corner, each
# corner in a session of its own. VIEWS_STAGE=place gives a top that starts before the partition
# is routed, for a quick look only: its clock pin then carries the whole unbuilt tree's load, and
# the top's tree has no insertion delay to go by.
VIEWS_STAGE ?= final
views-part: $(PART_VIEWS)/lzs_part.lef
$(eval $(call stamp,$(PART_VIEWS)/inputs.sha,$(PART)/$(VIEWS_STAGE)/lzs_part.odb flow/views.tcl flow/views_scan_en.tcl flow/handoff_extract.tcl $(FLOW_COMMON) $(PART_SDC),$(VIEWS_STAGE)))
$(TOP_VIEWS) &: $(PART_VIEWS)/inputs.sha
	mkdir -p $(@D)
	rm -f $(@D)/lzs_part_nominal.spef
	if [ $(VIEWS_STAGE) = final ]; then \
	  FLOW_LEVEL=lzs_part FLOW_BUILD=$(PART)/final FLOW_THREADS=$(FLOW_THREADS) FLOW_SPEF=$(@D)/lzs_part_nominal.spef \
	    openroad -no_init -exit flow/handoff_extract.tcl > $(@D)/extract.log 2>&1 \
	    || { tail -20 $(@D)/extract.log; exit 1; }; \
	  test -s $(@D)/lzs_part_nominal.spef || { echo "views: no extraction of the partition"; exit 1; }; \
	fi
	for corner in $(CORNERS); do \
	  FLOW_LEVEL=lzs_part FLOW_BUILD=$(PART)/$(VIEWS_STAGE) FLOW_THREADS=$(FLOW_THREADS) FLOW_CORNER=$$corner FLOW_VIEWS=$(@D) \
	    FLOW_SPEF=$(@D)/lzs_part_nominal.spef \
	    $(PNR) -exit flow/views.tcl > $(@D)/$$corner.log 2>&1 || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	  FLOW_LEVEL=lzs_part FLOW_BUILD=$(PART)/$(VIEWS_STAGE) FLOW_THREADS=$(FLOW_THREADS) FLOW_CORNER=$$corner FLOW_VIEWS=$(@D) \
	    $(PNR) -exit flow/views_scan_en.tcl > $(@D)/$${corner}_scan_en.log 2>&1 || { tail -20 $(@D)/$${corner}_scan_en.log; exit 1; }; \
	done

# Top, with the partition as a black box on its views
#
# The top's layout stages read a copy of the views in which each input's gate area has no layer.
# The abstract states it at the layer through which the partition's own wires reach the gate, such
# as Metal5 for some pins on Metal4. The router then leaves the top's wires below that layer out of
# the pin's antenna ratio, while sign-off counts them all, so two nets into Metal4 pins passed the
# router's check and failed sign-off's at 320 and 377 (limit 200). Synthesis, the GDS and sign-off
# keep the views as written.
BLOCK_VIEWS_lzs_part = $(PART_VIEWS)
BLOCK_VIEWS_lzs_top = $(TOP)/views
$(TOP_LAYOUT_VIEWS) &: $(TOP_VIEWS)
	mkdir -p $(TOP)/views
	sed -E 's/^( *ANTENNAGATEAREA [0-9.]+) LAYER [^ ]+ ;/\1 ;/' $(PART_VIEWS)/lzs_part.lef > $(TOP)/views/lzs_part.lef
	grep -q "ANTENNAGATEAREA" $(TOP)/views/lzs_part.lef
	! grep -q "ANTENNAGATEAREA.*LAYER" $(TOP)/views/lzs_part.lef
	cp $(filter %.lib,$(TOP_VIEWS)) $(TOP)/views/

synth-top: $(TOP)/synth/lzs_top.v
$(eval $(call stamp,$(TOP)/synth/inputs.sha,tools/synth_top.tcl $(TOP_SDC) $(RTL) $(PART_VIEWS)/lzs_part.lef $(PART_VIEWS)/lzs_part_slow.lib,$(RTL)))
$(TOP)/synth/lzs_top.v: $(TOP)/synth/inputs.sha
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	$(SYNTH) tools/synth_top.tcl netlist $@ sdc constraints/lzs_top.func.sdc reports $(@D)/reports \
	  threads $(FLOW_THREADS) stages $(@D)/stages views $(PART_VIEWS) sources "$(RTL)" > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

place-top: $(TOP)/place/lzs_top.def
$(eval $(call stamp,$(TOP)/place/inputs.sha,$(TOP)/synth/lzs_top.v $(PLACE_SCRIPTS) $(TOP_SETTINGS) constraints/lzs_top.func.sdc $(TOP_LAYOUT_VIEWS)))
$(TOP)/place/lzs_top.def $(TOP)/place/lzs_top.odb $(TOP)/place/lzs_top.v &: $(TOP)/place/inputs.sha
	$(call run_stages,lzs_top,$(@D),floorplan scan grid place,$(TOP)/synth/lzs_top.v)
	grep -h "worst slack\|tns" $(@D)/reports/place_wns.txt

# The scan stage writes the chain definitions beside its database
$(TOP)/scan/chains.txt: $(TOP)/place/lzs_top.def ;

cts-top: $(TOP)/route/cts_shift.odb
$(eval $(call stamp,$(TOP)/route/cts.sha,$(TOP)/place/lzs_top.odb $(ROUTE_SCRIPTS) flow/block_clocks.tcl $(TOP_SETTINGS) constraints/lzs_top.func.sdc constraints/lzs_top.shift.sdc $(TOP_LAYOUT_VIEWS)))
$(TOP)/route/cts.odb $(TOP)/route/cts_shift.odb &: $(TOP)/route/cts.sha
	$(call run_stages,lzs_top,$(@D),cts cts_shift)
	grep -h "worst slack\|tns" $(@D)/reports/cts_wns.txt

route-top: $(TOP)/route/route.odb
$(eval $(call stamp,$(TOP)/route/route.sha,$(TOP)/route/cts_shift.odb $(ROUTE_SCRIPTS) $(TOP_SETTINGS)))
$(TOP)/route/route.odb: $(TOP)/route/route.sha
	$(call run_stages,lzs_top,$(@D),route)
	grep -h "worst slack\|tns" $(@D)/reports/route_wns.txt

# Repairs on the routed database, shift mode first: the router's own work is kept
eco-top: $(TOP)/route/hold.odb
$(eval $(call stamp,$(TOP)/route/eco.sha,$(TOP)/route/route.odb $(ECO_SCRIPTS) $(TOP_SETTINGS) flow/lzs_top/eco.tcl $(TOP_SDC) $(TOP_LAYOUT_VIEWS)))
$(TOP)/route/eco_shift.odb $(TOP)/route/eco.odb $(TOP)/route/hold.odb &: $(TOP)/route/eco.sha
	$(call run_stages,lzs_top,$(@D),eco_shift eco)
	$(call run_hold,lzs_top,$(@D))
	grep -h "worst slack\|tns" $(@D)/reports/eco_wns.txt $(@D)/reports/eco_hold_func.txt

final-top: $(TOP)/final/lzs_top.gds
$(eval $(call stamp,$(TOP)/final/inputs.sha,$(TOP)/route/hold.odb $(FINAL_SCRIPTS) $(TOP_SETTINGS) $(PART)/final/lzs_part.gds))
$(TOP)/final/lzs_top.gds $(TOP)/final/lzs_top.odb $(TOP)/final/lzs_top.def $(TOP)/final/lzs_top.v &: $(TOP)/final/inputs.sha
	$(call run_stages,lzs_top,$(@D),final)
	$(call merge_gds,lzs_top,$(@D),$(PART)/final/lzs_part.gds,$(abspath $(PART_VIEWS)/lzs_part.lef))

# Floorplan and scan targets of each placed level
check-floorplan-part: $(PART)/place/lzs_part.def
	FLOW_LEVEL=lzs_part FLOW_BUILD=$(PART)/place FLOW_THREADS=1 $(PNR) -exit scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/place/lzs_top.def
	FLOW_LEVEL=lzs_top FLOW_BUILD=$(TOP)/place FLOW_THREADS=1 FLOW_PART_CHAINS=$(PART)/scan/chains.txt \
	  $(PNR) -exit scripts/check_floorplan.tcl

# Constraints and taps of the placed levels
early-part: $(PART)/place/lzs_part.def
	signoff run signoff/lzs_part.toml --early $< --out $(PART)/early

early-top: $(TOP)/place/lzs_top.def
	signoff run signoff/lzs_top.toml --early $< --out $(TOP)/early

# Pictures of the placed levels
pictures: $(PART)/place/lzs_part.png $(TOP)/place/lzs_top.png
$(PART)/place/lzs_part.png: $(PART)/place/lzs_part.def flow/picture.tcl
	$(call picture,$<,$@,$(PART_MACRO_LEFS))

$(TOP)/place/lzs_top.png: $(TOP)/place/lzs_top.def flow/picture.tcl $(PART_VIEWS)/lzs_part.lef
	$(call picture,$<,$@,$(TOP_MACRO_LEFS))

# Pictures of both routed levels for a run's record, from the final databases already built:
# make run-pictures RUN=R07
run-pictures:
	test -n "$(RUN)" || { echo "run-pictures: name the run, as in RUN=R07"; exit 1; }
	test -s $(PART)/final/lzs_part.def && test -s $(TOP)/final/lzs_top.def && test -s $(PART_VIEWS)/lzs_part.lef
	$(call picture,$(PART)/final/lzs_part.def,runs/pictures/$(RUN)-lzs_part-layout.png,$(PART_MACRO_LEFS),,lzs_part$(comma) run $(RUN))
	$(call picture,$(TOP)/final/lzs_top.def,runs/pictures/$(RUN)-lzs_top-layout.png,$(TOP_MACRO_LEFS) $(PART_MACRO_LEFS),$(PART)/final/lzs_part.def,lzs_top$(comma) run $(RUN))
