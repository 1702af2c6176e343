# Flow rules

THREADS ?= 4
BLOCK ?= ctb_port
FLOW_BUILD = build/$(BLOCK)
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_OPENROAD = openroad -exit -no_init -threads $(THREADS)
FLOW_ENV = BLOCK=$(BLOCK) BUILD=$(FLOW_BUILD) THREADS=$(THREADS) \
  $(if $(ASAP7_USE_VT),ASAP7_USE_VT="$(ASAP7_USE_VT)") $(if $(CORNERS),CORNERS="$(CORNERS)")
FLOW_LIB = flow/lib/common.tcl flow/lib/stage.tcl flow/$(BLOCK)/setup.tcl
ECO_BUILD = $(FLOW_BUILD)/eco

# Read the block's file lists from its settings
flow_setting = $(shell printf 'source flow/$(BLOCK)/setup.tcl\nputs [set $(1)]\n' | tclsh)
FLOW_DESIGN_JSON = $(wildcard designs/$(BLOCK).json)
ifeq ($(FLOW_DESIGN_JSON),)
FLOW_RTL = $(call flow_setting,rtl_files)
else
FLOW_RTL = $(FLOW_DESIGN_JSON) $(shell printf 'package require json\nset channel [open $(FLOW_DESIGN_JSON)]\nputs [dict get [json::json2dict [read $$channel]] files]\n' | tclsh)
endif
FLOW_SDC = $(call flow_setting,sdc_func) $(call flow_setting,sdc_shift)
FLOW_BLOCK_TCL = $(wildcard flow/$(BLOCK)/*.tcl)
FLOW_PLACE_TCL = $(filter-out flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/root_gates.tcl,$(FLOW_BLOCK_TCL))
# The top's tree script also sources the balance procedures, and only the top's ECO balances by cell flavor
FLOW_CTS_TCL = $(if $(filter ctb_top,$(BLOCK)),flow/lib/clock_balance.tcl)
FLOW_ECO_TCL = $(if $(filter ctb_top,$(BLOCK)),flow/lib/clock_flavors.tcl)

# Rewrite a stamp only when the hash of its inputs changes, so that make follows content, not dates
define flow_stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ sha256sum $(1); echo "$(BLOCK) $(ASAP7_USE_VT) $(CORNERS) $(RTL_FILES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $@ changed"; fi
endef

.PHONY: synth floorplan place cts route finish views ci-place FORCE
FORCE:

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
finish: $(FLOW_BUILD)/6_final.odb
views: $(FLOW_BUILD)/$(BLOCK)_SS.lib $(FLOW_BUILD)/$(BLOCK)_TT.lib $(FLOW_BUILD)/$(BLOCK)_FF.lib $(FLOW_BUILD)/$(BLOCK).lef

# Synthesis
$(FLOW_STAMPS)/synth.sha: FORCE
	$(call flow_stamp,$(FLOW_RTL) flow/lib/synth.tcl flow/lib/cells_map.v flow/$(BLOCK)/setup.tcl)

$(FLOW_BUILD)/1_synth.v: $(FLOW_STAMPS)/synth.sha
	@mkdir -p $(FLOW_LOGS)
	@echo "synthesizing $(BLOCK)"
	$(FLOW_ENV) TMPDIR=/tmp yosys -q -l $(FLOW_LOGS)/1_synth.log -c flow/lib/synth.tcl

# Physical stages, each from the previous one's output
flow_run = @mkdir -p $(FLOW_LOGS) && echo "running $(1) of $(BLOCK)" && \
	$(FLOW_ENV) STAGE=$(1) $(FLOW_OPENROAD) -log $(FLOW_LOGS)/$(2).log flow/lib/stage.tcl

$(FLOW_STAMPS)/floorplan.sha: $(FLOW_BUILD)/1_synth.v FORCE
	$(call flow_stamp,$< $(FLOW_LIB) flow/lib/floorplan.tcl flow/lib/scan_swap.tcl $(FLOW_PLACE_TCL) $(FLOW_SDC))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	$(call flow_run,floorplan,2_floorplan)

$(FLOW_STAMPS)/place.sha: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call flow_stamp,$< $(FLOW_LIB) flow/lib/place.tcl flow/lib/scan.tcl flow/lib/spares.tcl $(FLOW_PLACE_TCL) $(FLOW_SDC))

$(FLOW_BUILD)/3_place.odb: $(FLOW_STAMPS)/place.sha
	$(call flow_run,place,3_place)

$(FLOW_STAMPS)/cts.sha: $(FLOW_BUILD)/3_place.odb FORCE
	$(call flow_stamp,$< $(FLOW_LIB) flow/lib/cts.tcl flow/lib/clock_procs.tcl $(FLOW_CTS_TCL) $(FLOW_BLOCK_TCL) $(FLOW_SDC))

$(FLOW_BUILD)/4_cts.odb: $(FLOW_STAMPS)/cts.sha
	$(call flow_run,cts,4_cts)

$(FLOW_STAMPS)/route.sha: $(FLOW_BUILD)/4_cts.odb FORCE
	$(call flow_stamp,$< $(FLOW_LIB) flow/lib/route.tcl $(FLOW_BLOCK_TCL) $(FLOW_SDC))

$(FLOW_BUILD)/5_route.odb: $(FLOW_STAMPS)/route.sha
	$(call flow_run,route,5_route)

$(FLOW_STAMPS)/finish.sha: $(FLOW_BUILD)/5_route.odb FORCE
	$(call flow_stamp,$< $(FLOW_LIB) flow/lib/finish.tcl $(FLOW_BLOCK_TCL) $(FLOW_SDC))

$(FLOW_BUILD)/6_final.odb: $(FLOW_STAMPS)/finish.sha
	$(call flow_run,finish,6_final)

# Timing views, one corner per session, and the abstract with the slow one, after the ECO
$(FLOW_STAMPS)/views.sha: $(ECO_BUILD)/6_final.odb FORCE
	$(call flow_stamp,$< $(FLOW_BUILD)/6_final.spef $(FLOW_LIB) flow/lib/views.tcl flow/lib/view_procs.tcl $(FLOW_SDC))

$(FLOW_BUILD)/$(BLOCK)_%.lib: $(FLOW_STAMPS)/views.sha
	@mkdir -p $(FLOW_LOGS) && echo "writing the $* view of $(BLOCK)"
	$(FLOW_ENV) STAGE=views CORNERS=$* $(FLOW_OPENROAD) -log $(FLOW_LOGS)/views_$*.log flow/lib/stage.tcl

$(FLOW_BUILD)/$(BLOCK).lef: $(FLOW_BUILD)/$(BLOCK)_SS.lib
$(FLOW_BUILD)/$(BLOCK)_%_early.lib: $(FLOW_BUILD)/$(BLOCK)_%.lib ;

# Partition views for the top, from the partition's latest database
# A routed partition gets its ECO and views stages; a placed one or one with a tree is abstracted for the top.
ifeq ($(BLOCK),ctb_top)
PARTITION_BUILD = build/ctb_port
PARTITION_DB = $(firstword $(wildcard $(PARTITION_BUILD)/6_final.odb $(PARTITION_BUILD)/4_cts.odb $(PARTITION_BUILD)/3_place.odb))
PARTITION_VIEWS = $(PARTITION_BUILD)/ctb_port.lef \
  $(foreach corner,SS TT FF,$(PARTITION_BUILD)/ctb_port_$(corner).lib $(PARTITION_BUILD)/ctb_port_$(corner)_early.lib)
FLOW_LIB += $(PARTITION_VIEWS)
FLOW_ENV += PARTITION_BUILD=$(PARTITION_BUILD)
$(FLOW_STAMPS)/floorplan.sha: $(PARTITION_VIEWS)

.PHONY: partition-views
partition-views: $(PARTITION_VIEWS)

# A snapshot of the partition in another folder is taken as it is, views included
ifneq ($(PARTITION_BUILD),build/ctb_port)
$(PARTITION_VIEWS):
	@test -f $@ || { echo "$@ is missing from the partition snapshot $(PARTITION_BUILD)"; exit 1; }
else ifeq ($(notdir $(PARTITION_DB)),6_final.odb)
# One recipe for the four files, so that make -j writes them once
.PHONY: partition-final
$(PARTITION_VIEWS): partition-final ;
partition-final:
	$(MAKE) -f flow/flow.mk BLOCK=ctb_port THREADS=$(THREADS) views
else
$(FLOW_STAMPS)/partition_views.sha: FORCE
	@test -n "$(PARTITION_DB)" || { echo "no placed ctb_port in $(PARTITION_BUILD): run place for BLOCK=ctb_port first"; exit 1; }
	$(call flow_stamp,$(PARTITION_DB) flow/ctb_top/abstract.tcl flow/lib/view_procs.tcl flow/lib/common.tcl flow/ctb_port/setup.tcl $(wildcard constraints/ctb_port.*.sdc))

$(PARTITION_BUILD)/ctb_port_%.lib: $(FLOW_STAMPS)/partition_views.sha
	@mkdir -p $(FLOW_LOGS) && echo "abstracting $(PARTITION_DB) at $*"
	BLOCK=ctb_port BUILD=$(PARTITION_BUILD) STAGE=abstract CORNERS=$* ABSTRACT_DB=$(PARTITION_DB) \
	  $(FLOW_OPENROAD) -log $(FLOW_LOGS)/partition_views_$*.log flow/ctb_top/abstract.tcl

$(PARTITION_BUILD)/ctb_port.lef: $(PARTITION_BUILD)/ctb_port_SS.lib
$(PARTITION_BUILD)/ctb_port_%_early.lib: $(PARTITION_BUILD)/ctb_port_%.lib ;
endif
endif

# Placement checks for CI on the partition
ci-place:
	$(MAKE) -f flow/flow.mk BLOCK=ctb_port THREADS=$(THREADS) place
	@echo "checking the placed partition"
	for mode in func shift; do \
	  BLOCK=ctb_port BUILD=build/ctb_port STAGE=checks CHECK_MODE=$$mode THREADS=$(THREADS) \
	    $(FLOW_OPENROAD) -log build/ctb_port/logs/checks_$$mode.log flow/lib/stage.tcl || exit 1; \
	done

# Repair on the extracted layout in two rounds, then the level's final files in place of the finish stage's
# At the top the rounds also delay the tester clock and buffer the chain-start latch clocks; the partition's rounds route
# only the nets that they change (runs/, Partition ECO). Where the second round cannot be routed clean, it keeps the first
# round's database with the balanced flavors, and runs once more with hold repaired to no margin (runs/, Release 1.5 second build).
# The top then repairs slew once more on the second round's own extraction (runs/, Release 1.5 fourth build).
# The repair starts from the routed database and its own extraction in a folder of its own, so that a repeated run never starts from its own result.
ECO_FILES = 6_final.odb 6_final.def 6_final.v 6_final_pg.v 6_final.spef 6_final.gds klayout.lyt
.PHONY: eco
eco: $(ECO_BUILD)/6_final.odb

$(FLOW_STAMPS)/eco.sha: $(FLOW_BUILD)/6_final.odb FORCE
	$(call flow_stamp,$(FLOW_BUILD)/5_route.odb $(FLOW_LIB) flow/lib/eco.tcl flow/lib/clock_procs.tcl flow/lib/clock_balance.tcl $(FLOW_ECO_TCL) flow/lib/finish.tcl $(FLOW_BLOCK_TCL) $(FLOW_SDC))

$(ECO_BUILD)/6_final.odb: $(FLOW_STAMPS)/eco.sha
	@mkdir -p $(ECO_BUILD) && echo "delaying the tester clock and repairing hold on the routed $(BLOCK)"
	$(FLOW_ENV) STAGE=eco ECO_STEP=extract $(FLOW_OPENROAD) -log $(FLOW_LOGS)/7_eco_extract.log flow/lib/stage.tcl
	$(FLOW_ENV) STAGE=eco ECO_STEP=repair CORNERS="SS FF" $(FLOW_OPENROAD) -log $(FLOW_LOGS)/7_eco.log flow/lib/stage.tcl
	$(FLOW_ENV) STAGE=eco ECO_STEP=extract_repaired $(FLOW_OPENROAD) -log $(FLOW_LOGS)/7_eco_extract_repaired.log flow/lib/stage.tcl
	$(FLOW_ENV) STAGE=eco ECO_STEP=refine CORNERS="SS FF" $(FLOW_OPENROAD) -log $(FLOW_LOGS)/7_eco_refine.log flow/lib/stage.tcl
	if [ -f $(ECO_BUILD)/refine_fell_back ]; then \
	  echo "retrying the second round of $(BLOCK) with hold repaired to no margin"; \
	  $(FLOW_ENV) STAGE=eco ECO_STEP=refine ECO_HOLD_MARGIN=0 CORNERS="SS FF" $(FLOW_OPENROAD) -log $(FLOW_LOGS)/7_eco_refine_retry.log flow/lib/stage.tcl; \
	fi
	$(if $(filter ctb_top,$(BLOCK)),$(FLOW_ENV) STAGE=eco ECO_STEP=extract_refined $(FLOW_OPENROAD) -log $(FLOW_LOGS)/7_eco_extract_refined.log flow/lib/stage.tcl)
	$(if $(filter ctb_top,$(BLOCK)),$(FLOW_ENV) STAGE=eco ECO_STEP=slew CORNERS="SS FF" $(FLOW_OPENROAD) -log $(FLOW_LOGS)/7_eco_slew.log flow/lib/stage.tcl)
	$(FLOW_ENV) BUILD=$(ECO_BUILD) STAGE=finish $(FLOW_OPENROAD) -log $(FLOW_LOGS)/7_eco_finish.log flow/lib/stage.tcl
	cd $(ECO_BUILD) && cp $(ECO_FILES) $(CURDIR)/$(FLOW_BUILD)/
	cp $(ECO_BUILD)/reports/6_final.png $(ECO_BUILD)/reports/6_final_timing.rpt $(FLOW_BUILD)/reports/
