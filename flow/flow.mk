DESIGN := salatiga_rse
MERGE_ENTRIES ?= 12
BUILD ?= build/$(DESIGN)
RTL := $(sort $(wildcard rtl/*.sv))
SDC_FUNC := sdc/$(DESIGN)_func.sdc
SDC_ALL := $(wildcard sdc/*.sdc)

include tools/tools.mk

STAGE_ENV = RESULTS_DIR=$(abspath $(BUILD)) NETLIST=$(abspath $(BUILD)/synth.v) SDC_FILE=$(abspath $(SDC_FUNC)) \
    SHIFT_SDC_FILE=$(abspath sdc/$(DESIGN)_shift.sdc)

.PHONY: synth floorplan pdn place cts route eco final gds views timing images run-images flow-clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/7_eco.odb
final: $(BUILD)/final.def
gds: $(BUILD)/final.gds

# INPUT HASHES
# A stage reruns when the content of its inputs changes, not their time stamps
define hash_inputs
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "MERGE_ENTRIES=$(MERGE_ENTRIES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.inputs: $(RTL) $(SDC_ALL) tools/synth.tcl tools/tools.mk FORCE
	$(hash_inputs)

$(BUILD)/floorplan.inputs: $(BUILD)/synth.v $(SDC_ALL) flow/setup.tcl flow/floorplan.tcl flow/pins.tcl FORCE
	$(hash_inputs)

$(BUILD)/pdn.inputs: $(BUILD)/2_floorplan.odb flow/setup.tcl flow/pdn.tcl FORCE
	$(hash_inputs)

$(BUILD)/place.inputs: $(BUILD)/3_pdn.odb $(SDC_ALL) flow/setup.tcl flow/scan.tcl flow/pins.tcl flow/place.tcl FORCE
	$(hash_inputs)

$(BUILD)/cts.inputs: $(BUILD)/4_place.odb $(SDC_ALL) flow/setup.tcl flow/closure.tcl flow/scan.tcl flow/cts.tcl FORCE
	$(hash_inputs)

$(BUILD)/route.inputs: $(BUILD)/5_cts.odb $(SDC_ALL) flow/setup.tcl flow/closure.tcl flow/route.tcl FORCE
	$(hash_inputs)

$(BUILD)/eco.inputs: $(BUILD)/6_route.odb $(BUILD)/6_route.spef $(BUILD)/6_route_references.txt $(SDC_ALL) flow/setup.tcl \
    flow/closure.tcl flow/eco.tcl FORCE
	$(hash_inputs)

$(BUILD)/final.inputs: $(BUILD)/7_eco.odb $(BUILD)/7_eco.spef $(BUILD)/7_eco_references.txt $(SDC_ALL) flow/setup.tcl \
    flow/closure.tcl flow/final.tcl FORCE
	$(hash_inputs)

$(BUILD)/gds.inputs: $(BUILD)/final.def FORCE
	$(hash_inputs)

# STAGES
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(SYNTH) $(BUILD) $(MERGE_ENTRIES) $(SDC_FUNC) $(RTL) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)
	grep -h "FLOW-040" $(BUILD)/synth.log

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.inputs
	$(STAGE_ENV) $(PNR) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; exit 1)

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.inputs
	$(STAGE_ENV) $(PNR) flow/pdn.tcl > $(BUILD)/pdn.log 2>&1 || (tail -20 $(BUILD)/pdn.log; exit 1)

$(BUILD)/4_place.odb: $(BUILD)/place.inputs
	$(STAGE_ENV) $(PNR) flow/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; exit 1)

$(BUILD)/5_cts.odb: $(BUILD)/cts.inputs
	$(STAGE_ENV) $(PNR) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || (tail -20 $(BUILD)/cts.log; exit 1)

$(BUILD)/6_route.odb: $(BUILD)/route.inputs
	$(STAGE_ENV) $(PNR) flow/route.tcl > $(BUILD)/route.log 2>&1 || (tail -20 $(BUILD)/route.log; exit 1)

$(BUILD)/7_eco.odb: $(BUILD)/eco.inputs
	$(STAGE_ENV) PORT_REFERENCES=$(abspath $(BUILD)/6_route_references.txt) $(PNR) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || (tail -20 $(BUILD)/eco.log; exit 1)

$(BUILD)/final.def: $(BUILD)/final.inputs
	$(STAGE_ENV) PORT_REFERENCES=$(abspath $(BUILD)/7_eco_references.txt) $(PNR) flow/final.tcl > $(BUILD)/final.log 2>&1 || (tail -20 $(BUILD)/final.log; exit 1)
	for corner in SS FF; do cp $(BUILD)/7_eco.spef $(BUILD)/final_$$corner.spef; done

# CLOCK-PIN SLEW AT TT
# The specification's limit on the slew at register clock pins holds at the typical corner, which
# the stages do not time. The check reads the final layout with the typical libraries.
CLOCK_PIN_SLEW_LIMIT := 60

$(BUILD)/final_clock_pin_slew.txt: $(BUILD)/final.def scripts/clock_pin_slew.tcl scripts/read_layout.tcl $(SDC_ALL)
	DEF=$(abspath $<) SPEF=$(abspath $(BUILD)/final_SS.spef) SDC=$(abspath $(SDC_FUNC)) OUT=$(abspath $@) \
	    LIMIT_PS=$(CLOCK_PIN_SLEW_LIMIT) $(PNR) scripts/clock_pin_slew.tcl > $(BUILD)/clock_pin_slew.log 2>&1 \
	    || (tail -20 $(BUILD)/clock_pin_slew.log; exit 1)

# EXTRACTION
$(BUILD)/6_route.def: $(BUILD)/6_route.odb
$(BUILD)/7_eco.def: $(BUILD)/7_eco.odb

# Timing after routing reads the parasitics of OpenROAD's extractor with the platform's rules and
# via resistances, as sign-off extracts them. The router's own extraction read clock paths up to
# 4 ps faster than sign-off on the layout of r24. The date of the extraction is cleared, so that the
# hand-off SPEF repeats from build to build.
$(BUILD)/%.spef: $(BUILD)/%.def flow/extract.tcl
	DEF=$(abspath $<) SPEF=$(abspath $@.new) taskset -c $(CPUS) openroad -threads $(THREADS) -no_splash -exit flow/extract.tcl \
	    > $(BUILD)/extract_$*.log 2>&1 || (tail -20 $(BUILD)/extract_$*.log; exit 1)
	sed '1,10s/^\*DATE ".*"$$/*DATE ""/' $@.new > $@
	rm $@.new

# REGISTER LIBRARIES WITHOUT CLOCK GATE CONDITIONS
# The clock gates' arc from CLK to GCLK holds only when ENA or SE is 1. OpenROAD's timer then passes
# no edge where scan_en is held at 1, as in the shift mode, and drops the registers behind the gates
# from the clock, which sign-off times. The copies lack that condition.
SEQ_LIB_DIR := $(BUILD)/lib
SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF,$(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(SEQ_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/' $< > $@

# PORT REFERENCES
# Sign-off times one corner a session and counts each port delay from the register that its timer
# finds nearest the mean clock arrival. The router's timer reads the clock arrivals 0.5 to 2.3 ps
# off sign-off's, unevenly from register to register, while the registers nearest the mean lie
# within a femtosecond of each other, so it cannot find the same one. Once the layout is extracted,
# OpenROAD's timer therefore picks them in one session for each mode and corner, as sign-off does,
# and the ECO and final stages read the picks. Arguments: DEF, SS and FF SPEF, list to write.
# The four sessions run side by side, two threads each.
define port_references
	@mkdir -p $(dir $(4))
	rm -f $(4).new $(abspath $(4)).*.*
	for mode in func shift; do for pair in SS:$(abspath $(2)) FF:$(abspath $(3)); do \
	    corner=$${pair%%:*}; piece=$(abspath $(4)).$$mode.$$corner; \
	    ( DEF=$(abspath $(1)) SPEF=$${pair#*:} CORNER=$$corner SDC=$(abspath sdc/$(DESIGN)_$$mode.sdc) OUT=$$piece \
	        SEQ_LIB_DIR=$(abspath $(SEQ_LIB_DIR)) \
	        taskset -c $(CPUS) openroad -threads 2 -no_splash -exit scripts/port_references.tcl > $$piece.log 2>&1; \
	      echo $$? > $$piece.status ) & \
	done; done; wait; \
	for mode in func shift; do for corner in SS FF; do piece=$(abspath $(4)).$$mode.$$corner; \
	    test "$$(cat $$piece.status 2>/dev/null)" = 0 && test -s $$piece || { tail -20 $$piece.log; exit 1; }; \
	    sed "s/^/$$mode /" $$piece >> $(4).new; rm $$piece $$piece.status; done; done
	mv $(4).new $(4)
endef

$(BUILD)/%_references.txt: $(BUILD)/%.def $(BUILD)/%.spef $(SEQ_LIBS) scripts/port_references.tcl scripts/read_layout.tcl \
    $(SDC_ALL)
	$(call port_references,$<,$(BUILD)/$*.spef,$(BUILD)/$*.spef,$@)

# GDS
# The layouts of the cells are merged into the final DEF by the platform's merge script. Its
# technology file names the LEF files relative to the DEF, so a copy with the build's own paths is
# made at run time. The SRAMs have abstracts only and stay empty in the GDS.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeregfile_64x64 fakeram7_256x32 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
EMPTY_CELLS := (fakeram|fakeregfile).*

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	sed 's,<lef-files>.*</lef-files>,$(foreach file,$(CELL_LEFS),<lef-files>$(file)</lef-files>),' $< > $@

$(BUILD)/final.gds: $(BUILD)/gds.inputs $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='$(EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(abspath $(BUILD)/final.def) \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" -rd tech_file=$(abspath $(BUILD)/klayout.lyt) \
	    -rd out_file=$(abspath $@) -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/gds.log 2>&1 || (tail -20 $(BUILD)/gds.log; exit 1)

# TIMING OF BOTH MODES
timing: $(BUILD)/4_place_func_slack.txt $(BUILD)/4_place_shift_slack.txt

$(BUILD)/4_place_%_slack.txt: $(BUILD)/4_place.odb sdc/$(DESIGN)_%.sdc flow/timing.tcl
	RESULTS_DIR=$(abspath $(BUILD)) STAGE=4_place MODE=$* SDC_FILE=$(abspath sdc/$(DESIGN)_$*.sdc) \
	    $(PNR) flow/timing.tcl > $(BUILD)/timing_$*.log 2>&1 || (tail -20 $(BUILD)/timing_$*.log; exit 1)

# PICTURES
# Placement, routed block, one clock tree per domain and global-route congestion, from the layout
# of $(BUILD). RUN names the committed copies in runs/, written as eight-bit PNG.
IMAGE_DIR := $(BUILD)/images
FINAL_IMAGES := $(foreach name,routed clock_clk_dfi clock_clk_host clock_clk_reg congestion,$(IMAGE_DIR)/$(name).png)
IMAGE_RUN = QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(abspath $(BUILD)) IMAGE_DIR=$(abspath $(IMAGE_DIR)) \
    SDC_FILE=$(abspath $(SDC_FUNC)) taskset -c $(CPUS) openroad -threads $(THREADS) -no_splash -gui -exit flow/image.tcl
RUN ?= r09

images: $(IMAGE_DIR)/place.png $(FINAL_IMAGES)

$(IMAGE_DIR)/place.png: $(BUILD)/4_place.def flow/image.tcl scripts/read_layout.tcl
	IMAGE_STAGE=place $(IMAGE_RUN) > $(BUILD)/image_place.log 2>&1 || (tail -20 $(BUILD)/image_place.log; exit 1)

$(FINAL_IMAGES) &: $(BUILD)/final.def flow/image.tcl scripts/read_layout.tcl
	IMAGE_STAGE=final $(IMAGE_RUN) > $(BUILD)/image_final.log 2>&1 || (tail -20 $(BUILD)/image_final.log; exit 1)

run-images: images
	for name in place routed clock_clk_dfi clock_clk_host clock_clk_reg congestion; do \
	    taskset -c $(CPUS) klayout -zz -rd source=$(IMAGE_DIR)/$$name.png -rd target=runs/$(RUN)_$$name.png -r scripts/palette_png.py || exit 1; done

flow-clean:
	rm -rf $(BUILD)

# HAND-OFF VIEWS
# Every view is built from the final layout. The text views are committed in views/ by 'make
# update-views', and the sign-off run compares them with these. The netlist, SPEF and GDS stay build
# products, listed with their sizes and hashes in the manifest.
VIEWS_DIR := $(BUILD)/views
TEXT_VIEWS := $(addprefix $(DESIGN),.lef _SS.lib _FF.lib _func.sdc _shift.sdc _crossings.rpt)
BUILT_VIEWS := $(addprefix $(DESIGN),.v _SS.spef _FF.spef .gds)
VIEW_ENV = RESULTS_DIR=$(abspath $(BUILD)) VIEWS_DIR=$(abspath $(VIEWS_DIR))

.PHONY: update-views

views: $(addprefix $(VIEWS_DIR)/,$(TEXT_VIEWS) manifest.txt)

update-views: views
	cp $(addprefix $(VIEWS_DIR)/,$(TEXT_VIEWS) manifest.txt) views/

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(BUILD)/final.def flow/views.tcl $(SDC_ALL)
	@mkdir -p $(VIEWS_DIR)
	$(VIEW_ENV) VIEW=timing CORNER=$* SDC_FILE=$(abspath $(SDC_FUNC)) \
	    $(PNR) flow/views.tcl > $(BUILD)/views_$*.log 2>&1 || (tail -20 $(BUILD)/views_$*.log; exit 1)

$(VIEWS_DIR)/$(DESIGN).lef: $(BUILD)/final.def flow/views.tcl scripts/check_abstract.tcl
	@mkdir -p $(VIEWS_DIR)
	$(VIEW_ENV) VIEW=abstract CORNER=SS $(PNR) flow/views.tcl > $(BUILD)/views_abstract.log 2>&1 || (tail -20 $(BUILD)/views_abstract.log; exit 1)
	LEF=$(abspath $@) DEF=$(abspath $(BUILD)/final.def) \
	    taskset -c $(CPUS) openroad -threads $(THREADS) -no_splash -exit scripts/check_abstract.tcl > $(BUILD)/check_abstract.log 2>&1 \
	    || (tail -20 $(BUILD)/check_abstract.log; rm $@; exit 1)
	grep '^check_abstract' $(BUILD)/check_abstract.log

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(BUILD)/final.def flow/views.tcl $(SDC_ALL)
	@mkdir -p $(VIEWS_DIR)
	$(VIEW_ENV) VIEW=sdc CORNER=SS MODE=$* SDC_FILE=$(abspath sdc/$(DESIGN)_$*.sdc) \
	    $(PNR) flow/views.tcl > $(BUILD)/views_sdc_$*.log 2>&1 || (tail -20 $(BUILD)/views_sdc_$*.log; exit 1)

# Crossings of the functional mode at each corner, with the extracted parasitics
$(VIEWS_DIR)/crossings_%.txt: $(BUILD)/final.def scripts/crossing_report.tcl scripts/read_layout.tcl $(SDC_ALL)
	@mkdir -p $(VIEWS_DIR)
	DEF=$(BUILD)/final.def CORNER=$* SDC=$(SDC_FUNC) SPEF=$(BUILD)/final_$*.spef REPORT=$(abspath $@.new) \
	    taskset -c $(CPUS) openroad -threads $(THREADS) -no_splash -exit scripts/crossing_report.tcl > $(VIEWS_DIR)/crossings_$*.log 2>&1 \
	    || (tail -20 $(VIEWS_DIR)/crossings_$*.log; exit 1)
	mv $@.new $@

$(VIEWS_DIR)/$(DESIGN)_crossings.rpt: $(VIEWS_DIR)/crossings_SS.txt $(VIEWS_DIR)/crossings_FF.txt
	(echo "# Generated by 'make views' from the final layout"; cat $^) > $@

$(VIEWS_DIR)/$(DESIGN).v: $(BUILD)/final.def
	@mkdir -p $(VIEWS_DIR)
	cp $(BUILD)/final.v $@

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(BUILD)/final.def
	@mkdir -p $(VIEWS_DIR)
	cp $(BUILD)/final_$*.spef $@

# The GDS writer stamps the time into the stream, which is cleared so that the hash repeats
$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD)/final.gds scripts/gds_dates.py
	@mkdir -p $(VIEWS_DIR)
	python3 scripts/gds_dates.py $< $@

# The kit's extraction rules hold a single RC corner, so the final stage writes one extraction as both
# SPEF files. The manifest says so whenever the two are the same file.
$(VIEWS_DIR)/manifest.txt: $(addprefix $(VIEWS_DIR)/,$(BUILT_VIEWS))
	(echo "# Generated by 'make views' from the final layout: bytes, SHA-256 and name of each view that is not committed"; \
	    if cmp -s $(VIEWS_DIR)/$(DESIGN)_SS.spef $(VIEWS_DIR)/$(DESIGN)_FF.spef; then \
	        echo "# The SS and FF SPEF are one extraction written twice, because the kit's extraction rules have one RC corner"; fi; \
	    cd $(VIEWS_DIR) && for view in $(BUILT_VIEWS); do echo "$$(stat -c %s $$view) $$(sha256sum $$view)"; done) > $@.new
	mv $@.new $@
