# layout through placement, a saved database per stage under build/LEVEL/REV
# A stage runs again when the stamp of its inputs changes, never for a file date alone.
FLOW_COMMON := flow/setup.tcl flow/checks.tcl flow/timing.tcl flow/report.tcl tools/pnr.mk
CORNERS := slow typical fast

BANK_NETLIST ?= $(BANK_DIR)/synth/lsq_bank.v
TOP_NETLIST ?= $(TOP_DIR)/synth/lsq_top.v
BANK_ABSTRACT := $(BANK_DIR)/abstract
BANK_ABSTRACT_FILES := $(BANK_ABSTRACT)/lsq_bank.lef $(foreach corner,$(CORNERS),$(BANK_ABSTRACT)/lsq_bank_$(corner).lib)

# the partition's flow costs seconds after global placement, so CI takes it through detailed placement
BANK_PLACED_DEF := $(BANK_DIR)/6_place_detail.def
BANK_PLACED_NETLIST := $(BANK_DIR)/6_place_detail.v
BANK_SLOW_LIB := $(BANK_ABSTRACT)/lsq_bank_slow.lib
TOP_PLACED_DEF := $(TOP_DIR)/6_place_detail.def
TOP_OTHER_REV := $(if $(filter a,$(REV)),b,a)

lsq_bank_REV := $(BANK_REV)
lsq_top_REV := $(REV)
lsq_bank_NETLIST = $(BANK_NETLIST)
lsq_top_NETLIST = $(TOP_NETLIST)
lsq_bank_LEVEL := $(BANK_LEVEL)
lsq_top_LEVEL := $(TOP_LEVEL)
lsq_bank_SDC := $(BANK_SDC)
lsq_top_SDC := $(TOP_SDC)
# the grade's settings are the 900 MHz level's, with its own file of changes
lsq_bank_INPUTS = $(BANK_SDC) flow/lsq_bank.cfg.tcl $(if $(GRADE),flow/$(BANK_LEVEL).cfg.tcl)
lsq_top_INPUTS = $(TOP_SDC) flow/lsq_top.cfg.tcl $(if $(GRADE),flow/$(TOP_LEVEL).cfg.tcl) $(BANK_ABSTRACT_FILES)
lsq_bank_CONFIG := $(BANK_CONFIG)
lsq_top_CONFIG := $(TOP_CONFIG)
lsq_bank_LIMITS := signoff/$(BANK_LEVEL).limits.toml
lsq_top_LIMITS := signoff/$(TOP_LEVEL).limits.toml

.PHONY: place-bank abstract-bank place-top floorplan-check floorplan-check-bank floorplan-check-fault \
	floorplan-check-top images

place-bank: $(BANK_PLACED_DEF) $(BANK_PLACED_NETLIST)
abstract-bank: $(BANK_ABSTRACT_FILES)
place-top: $(TOP_PLACED_DEF)

# $(call flow_stage,level,folder,stage,script,previous stage,further inputs)
define flow_stage
$(2)/$(3).sha256: FORCE $(if $(5),$(2)/$(5).sha256,$$($(1)_NETLIST) $(if $(filter lsq_top,$(1)),$(BANK_ABSTRACT_FILES)))
	$$(call stamp,$(FLOW_COMMON) $(6) flow/$(4).tcl $$($(1)_INPUTS) $(if $(5),$(2)/$(5).sha256,$$($(1)_NETLIST)),$($(1)_REV))

$(2)/$(3).odb: $(2)/$(3).sha256 | $(if $(5),$(2)/$(5).odb,$$($(1)_NETLIST))
	@rm -f $$@
	LEVEL=$($(1)_LEVEL) REV=$($(1)_REV) RESULTS=$(2) NETLIST=$$($(1)_NETLIST) SDC=$($(1)_SDC) STAGE=$(3) \
	ABSTRACT_DIR=$(BANK_ABSTRACT) $$(call pnr,flow/$(4).tcl,$(2)/$(3).log) > /dev/null \
	|| { grep -E '^(\[ERROR|Error)' -A 20 $(2)/$(3).log | head -n 40; exit 1; }

$(2)/$(3).def: $(2)/$(3).odb
endef

# $(call flow_level,level,folder)
define flow_level
$(call flow_stage,$(1),$(2),1_floorplan,floorplan,)
$(call flow_stage,$(1),$(2),2_pdn,pdn,1_floorplan)
$(call flow_stage,$(1),$(2),3_scan_swap,scan_swap,2_pdn)
$(call flow_stage,$(1),$(2),4_place_global,place_global,3_scan_swap)
$(call flow_stage,$(1),$(2),5_scan_stitch,scan_stitch,4_place_global,flow/scan_chains.tcl)
$(call flow_stage,$(1),$(2),6_place_detail,place_detail,5_scan_stitch,flow/spares.tcl)
$(2)/5_scan_stitch.v $(2)/6_place_detail.v: $(2)/%.v: $(2)/%.odb
endef

$(eval $(call flow_level,lsq_bank,$(BANK_DIR)))
$(eval $(call flow_level,lsq_top,$(TOP_DIR)))

# clock tree, routing and the ECO on the routed database
ROUTE_COMMON := flow/timing_tree.tcl flow/corners.tcl flow/routing.tcl flow/scan_chains.tcl flow/scan_order.tcl $(FLOW_HOOKS)
lsq_bank_DESIGN := $(if $(GRADE),$(GRADE_BANK_DESIGN),designs/lsq_bank.json)
lsq_top_DESIGN := $(if $(GRADE),$(GRADE_TOP_DESIGN),design.json)
# ECO rounds: the top's later rounds mend, by the flow's own extraction, the
# limits that wires routed again in the round before can break
ECO_ROUND_NAMES := 10_eco 10_eco_2 10_eco_3 10_eco_4
ECO_PREVIOUS_10_eco_2 := 10_eco
ECO_PREVIOUS_10_eco_3 := 10_eco_2
ECO_PREVIOUS_10_eco_4 := 10_eco_3
lsq_bank_ECO_ROUNDS := 1
lsq_top_ECO_ROUNDS := 3
lsq_bank_ECO_LAST := $(word $(lsq_bank_ECO_ROUNDS),$(ECO_ROUND_NAMES))
lsq_top_ECO_LAST := $(word $(lsq_top_ECO_ROUNDS),$(ECO_ROUND_NAMES))

# $(call route_level,level,folder)
define route_level
$(call flow_stage,$(1),$(2),7_cts,cts,6_place_detail,$(ROUTE_COMMON))
$(call flow_stage,$(1),$(2),8_route_global,route_global,7_cts,$(ROUTE_COMMON))
$(call flow_stage,$(1),$(2),9_route_detail,route_detail,8_route_global,$(ROUTE_COMMON))
$(call flow_stage,$(1),$(2),10_eco,eco,9_route_detail,$(ROUTE_COMMON) $(2)/eco/parasitics.sha256)
$(2)/9_route_detail.v $(2)/10_eco.v: $(2)/%.v: $(2)/%.odb
$(foreach round,$(wordlist 2,$($(1)_ECO_ROUNDS),$(ECO_ROUND_NAMES)),$(call flow_stage,$(1),$(2),$(round),eco,$(ECO_PREVIOUS_$(round)),$(ROUTE_COMMON))
)

# sign-off's own extraction of the routed layout, which the ECO reads
$(2)/eco/parasitics.sha256: FORCE $(2)/9_route_detail.sha256 $($(1)_DESIGN)
	$$(call stamp,$(2)/9_route_detail.sha256 $(firstword $($(1)_CONFIG)) $($(1)_LIMITS) $$($(1)_DESIGN),$($(1)_REV))

# Every corner's item must pass. The verdict alone is not read, because a
# pending row of the check fails the run even where the extraction is sound.
$(2)/eco/parasitics.done: $(2)/eco/parasitics.sha256 | $(2)/9_route_detail.odb $(2)/synth/$(1).v
	rm -rf $(2)/eco/signoff
	signoff run $($(1)_CONFIG) -D layout=9_route_detail -j $(SIGNOFF_JOBS) \
		--only parasitics --out $(2)/eco/signoff > $(2)/eco/signoff.log 2>&1 || true
	python3 -c 'import json, sys; items = json.load(open(sys.argv[1]))["checks"]["parasitics"]["items"]; \
		corners = [i for i in items if not i["name"].startswith("pending")]; \
		sys.exit(0 if corners and all(i["status"] == "pass" for i in corners) else "extraction failed: " + "; ".join(i["text"] for i in corners))' \
		$(2)/eco/signoff/report.json || { tail -n 20 $(2)/eco/signoff.log; exit 1; }
	ls $(2)/eco/signoff/parasitics/*.spef
	touch $$@

$(2)/10_eco.sha256: $(2)/eco/parasitics.sha256
$(2)/10_eco.odb: | $(2)/eco/parasitics.done

# the final views: database, DEF, netlist, parasitics, constraints and GDS
$(2)/final.sha256: FORCE $(2)/$($(1)_ECO_LAST).sha256
	$$(call stamp,$(FLOW_COMMON) $(ROUTE_COMMON) flow/finish.tcl flow/gds.py $$($(1)_INPUTS) $(2)/$($(1)_ECO_LAST).sha256,$($(1)_REV))

$(2)/final/$(1).def: $(2)/final.sha256 | $(2)/$($(1)_ECO_LAST).odb
	@rm -f $$@
	LEVEL=$($(1)_LEVEL) REV=$($(1)_REV) RESULTS=$(2) SDC=$($(1)_SDC) ABSTRACT_DIR=$(BANK_ABSTRACT) ECO_LAST=$($(1)_ECO_LAST) \
	$$(call pnr,flow/finish.tcl,$(2)/11_finish.log) > /dev/null \
	|| { grep -E '^(\[ERROR|Error)' -A 20 $(2)/11_finish.log | head -n 40; exit 1; }

$(2)/final/$(1).v $(2)/final/$(1).spef $(2)/final/$(1).sdc: $(2)/final/$(1).def

$(2)/final/$(1).gds: $(2)/final/$(1).def $(if $(filter lsq_top,$(1)),$(BANK_DIR)/final/lsq_bank.gds)
	@rm -f $$@
	klayout -zz -r flow/gds.py -rd def=$$< -rd out=$$@ -rd level=$(1) -rd macro_gds='$$(filter %.gds,$$(wordlist 2,9,$$^))' \
		-rd abstract_dir=$(BANK_ABSTRACT) > $(2)/final/gds.log 2>&1 || { tail -n 20 $(2)/final/gds.log; exit 1; }
endef

$(eval $(call route_level,lsq_bank,$(BANK_DIR)))
$(eval $(call route_level,lsq_top,$(TOP_DIR)))

.PHONY: route-bank route-top final-bank final-top
route-bank: $(BANK_DIR)/9_route_detail.def
route-top: $(TOP_DIR)/9_route_detail.def
final-bank: $(BANK_DIR)/final/lsq_bank.def $(BANK_DIR)/final/lsq_bank.gds
final-top: $(TOP_DIR)/final/lsq_top.def $(TOP_DIR)/final/lsq_top.gds

# the routed partition's abstract, each corner in a session of its own, from the SDC without driving cells
$(BANK_ABSTRACT)/views.sha256: FORCE $(BANK_DIR)/final.sha256
	$(call stamp,$(FLOW_COMMON) flow/timing_tree.tcl flow/abstract.tcl $(lsq_bank_INPUTS) $(BANK_DIR)/final.sha256,$(BANK_REV))

$(BANK_ABSTRACT)/lsq_bank_%.lib: $(BANK_ABSTRACT)/views.sha256 | $(BANK_DIR)/final/lsq_bank.def
	@rm -f $@
	LEVEL=$(BANK_LEVEL) REV=$(BANK_REV) RESULTS=$(BANK_DIR) SDC=$(BANK_SDC) CORNER=$* VIEW_SDC=1 \
	VIEW_DIR=$(BANK_ABSTRACT) $(call pnr,flow/abstract.tcl,$(BANK_ABSTRACT)/$*.log) > /dev/null \
	|| { grep -E '^(\[ERROR|Error)' -A 20 $(BANK_ABSTRACT)/$*.log | head -n 40; exit 1; }

$(BANK_ABSTRACT)/lsq_bank.lef: $(BANK_ABSTRACT)/lsq_bank_slow.lib

# the project's own check of the floorplan and scan targets, and proof that it fails on a turned macro
floorplan-check: floorplan-check-bank floorplan-check-fault

floorplan-check-bank: $(BANK_DIR)/3_scan_swap.def $(BANK_PLACED_DEF)
	python3 scripts/check_floorplan.py --level lsq_bank --start $(BANK_DIR)/3_scan_swap.def \
		--placed $(BANK_PLACED_DEF) --config flow/lsq_bank.cfg.tcl

floorplan-check-fault: $(BANK_DIR)/3_scan_swap.def $(BANK_PLACED_DEF)
	@mkdir -p $(BANK_DIR)/fault
	sed -E '/^ *- u_load_tags\.u_macro /s/ FN ;$$/ N ;/' $(BANK_PLACED_DEF) > $(BANK_DIR)/fault/turned.def
	! python3 scripts/check_floorplan.py --level lsq_bank --start $(BANK_DIR)/3_scan_swap.def \
		--placed $(BANK_DIR)/fault/turned.def --config flow/lsq_bank.cfg.tcl > $(BANK_DIR)/fault/check.log
	grep 'FAIL u_load_tags.u_macro is N and its pins face west' $(BANK_DIR)/fault/check.log

floorplan-check-top: $(TOP_DIR)/3_scan_swap.def $(TOP_PLACED_DEF)
	$(MAKE) --no-print-directory place-top REV=$(TOP_OTHER_REV)
	python3 scripts/check_floorplan.py --level lsq_top --revision $(REV) --start $(TOP_DIR)/3_scan_swap.def \
		--placed $(TOP_PLACED_DEF) --other build/lsq_top/$(TOP_OTHER_REV)/6_place_detail.def \
		--config flow/lsq_top.cfg.tcl --lef $(BANK_ABSTRACT)/lsq_bank.lef

# small pictures of each level, from the final layout
images: $(BANK_DIR)/lsq_bank.png $(TOP_DIR)/lsq_top.png $(BANK_DIR)/lsq_bank_spares.png $(TOP_DIR)/lsq_top_spares.png \
	$(TOP_DIR)/lsq_top_units.png

# $(call draw,level,def)
define draw
LEVEL=$($(1)_LEVEL) REV=$(REV) RESULTS=$(@D) DEF=$(2) IMAGE=$@ ABSTRACT_DIR=$(BANK_ABSTRACT) QT_QPA_PLATFORM=offscreen \
openroad -no_splash -threads 4 -exit flow/image.tcl > $(@D)/image.log 2>&1 || { tail -n 20 $(@D)/image.log; exit 1; }
endef

$(BANK_DIR)/lsq_bank.png: $(BANK_DIR)/final/lsq_bank.def flow/image.tcl
	$(call draw,lsq_bank,$<)

TOP_PICTURE_DEF := $(TOP_DIR)/final/lsq_top.def

$(TOP_DIR)/lsq_top.png: $(TOP_PICTURE_DEF) flow/image.tcl $(BANK_ABSTRACT)/lsq_bank.lef
	$(call draw,lsq_top,$<)

# the final placement with its spare groups marked
$(BANK_DIR)/lsq_bank_spares.png: $(BANK_DIR)/final/lsq_bank.def scripts/spare_map.py
	python3 scripts/spare_map.py $< $@

$(TOP_DIR)/lsq_top_spares.png: $(TOP_DIR)/final/lsq_top.def scripts/spare_map.py $(BANK_ABSTRACT)/lsq_bank.lef
	python3 scripts/spare_map.py $< $@ --lef $(BANK_ABSTRACT)/lsq_bank.lef

# the final layout with the APB unit and the resolver's output registers in green
$(TOP_DIR)/lsq_top_units.png: $(TOP_PICTURE_DEF) scripts/spare_map.py $(BANK_ABSTRACT)/lsq_bank.lef
	python3 scripts/spare_map.py $< $@ --lef $(BANK_ABSTRACT)/lsq_bank.lef --mark u_apb. --mark u_csr. \
		--mark u_apb_reset_sync. --mark u_core_reset_apb_sync. --mark u_resolver.viol
