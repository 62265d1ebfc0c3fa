include tools/sim.mk

CHECK_DIR := build/checks/$(HANDOFF_NAME)
CELL_MODELS := build/checks/cells.v
SRAM_MODELS := rtl/macros/fakeregfile_64x64.v rtl/macros/fakeregfile_128x64.v
CASES := tests/cases

# checks of each revision, and checks of the RTL, of both outlines and of the checks themselves
OWN_CHECK_REVISIONS ?= a b
REVISION_CHECKS := floorplan-check-bank check-scan-bank check-scan-top check-slvt check-ir check-flat-timing check-spares
BLOCK_CHECKS := check-reset check-reset-domains check-outline check-faults
REVISION_CHECKS += $(HANDOFF_REVISION_CHECKS) check-exceptions check-exception-counts
# these faults need the final layouts of a full build, which CI has not
EXCEPTION_FAULT_CHECKS := fault-exceptions fault-exception-counts
BLOCK_CHECKS += check-kept-edges $(EXCEPTION_FAULT_CHECKS)
# revision b's own floorplan and the flow's timing of it, and the counter gate proof
BLOCK_CHECKS += check-apb-place check-flow-paths fault-flow-paths formal-checks
# the checks that need no layout beyond the partition's placement and the top's synthesis
CI_CHECKS := check-scan-bank check-reset check-reset-domains check-faults

.PHONY: own-checks own-checks-ci $(REVISION_CHECKS) $(BLOCK_CHECKS)

# $(call run_all,revisions,checks of each revision,other checks)
define run_all
@failed=; \
for rev in $(1); do \
  for check in $(2); do \
    echo "== $$check, revision $$rev"; \
    $(MAKE) --no-print-directory $$check REV=$$rev || failed="$$failed $$check/$$rev"; \
  done; \
done; \
for check in $(3); do \
  echo "== $$check"; \
  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
done; \
if [ -n "$$failed" ]; then echo "FAIL $@:$$failed"; exit 1; fi; \
echo "PASS $@"
endef

own-checks:
	$(call run_all,$(OWN_CHECK_REVISIONS),$(REVISION_CHECKS),$(BLOCK_CHECKS))

# CI lays the partition out only to placement, so its scan check reads the placed netlist
own-checks-ci: export SCAN_BANK_NETLIST := $(BANK_PLACED_NETLIST)
own-checks-ci:
	$(call run_all,,,$(CI_CHECKS))

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py $@

# scan shift through every chain
# $(call scan_shift,folder,top,hardened blocks,extra arguments)
define scan_shift
@rm -rf $(1)
python3 scripts/scan_shift.py prepare --top $(2) $(foreach block,$(3),--block $(block)) --revision $(REV) \
	--model $(CELL_MODELS) $(foreach model,$(SRAM_MODELS),--model $(model)) --out $(1) $(4)
$(call simulate_cells,$(1)/files.f,scan_shift_tb,$(1)/sim.log) || { echo "FAIL scan shift of $(2): the simulator stopped"; exit 1; }
python3 scripts/scan_shift.py judge --out $(1) --log $(1)/sim.log
endef

# The final netlists, where every flop must be on a chain but for those of the
# settings' unscanned_pattern, which must have an asynchronous clear.
SCAN_BANK_NETLIST ?= $(BANK_DIR)/final/lsq_bank.v
SCAN_BANK_ARGS = --netlist $(SCAN_BANK_NETLIST) --settings flow/$(BANK_LEVEL).cfg.tcl
SCAN_TOP_ARGS := --netlist $(TOP_DIR)/final/lsq_top.v --netlist $(BANK_DIR)/final/lsq_bank.v \
	--settings flow/$(TOP_LEVEL).cfg.tcl

check-scan-bank: $(CELL_MODELS)
	$(call scan_shift,$(CHECK_DIR)/scan-lsq_bank,lsq_bank,,$(SCAN_BANK_ARGS))

check-scan-top: $(CELL_MODELS)
	$(call scan_shift,$(CHECK_DIR)/scan-lsq_top,lsq_top,lsq_bank,$(SCAN_TOP_ARGS))

# no control output unknown after the resets, from an unknown start
# $(call reset_x,folder,rtl files)
define reset_x
@mkdir -p $(1)
printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(2) scripts/reset_x_tb.sv > $(1)/files.f
$(call simulate_cells,$(1)/files.f,reset_x_tb,$(1)/sim.log) || { echo "FAIL four-state reset: the simulator stopped"; exit 1; }
grep '^PASS four-state reset' $(1)/sim.log || { echo "FAIL four-state reset: no verdict in $(1)/sim.log"; exit 1; }
endef

check-reset: $(CELL_MODELS)
	$(call reset_x,build/checks/reset,$(TOP_FILES))

# each asynchronous reset only in the domain that it resets, in the top's synthesis
check-reset-domains:
	python3 scripts/check_reset_domains.py $(TOP_DIR)/synth/lsq_top.v

# targets that sign-off does not measure
# The checks read the final layouts and their sign-off runs, the grade's its own.
PARTITION_SIGNOFF := $(if $(GRADE),$(BANK_SIGNOFF),build/signoff/lsq_bank-$(REV))
SLVT_DEFS := --bank-def $(BANK_DIR)/final/lsq_bank.def --top-def $(TOP_DIR)/final/lsq_top.def
# both revisions' outlines, or the grade's against its limits
OUTLINE_ARGS := $(if $(GRADE),--def $(TOP_DIR)/final/lsq_top.def --lef $(BANK_ABSTRACT)/lsq_bank.lef \
	--limits signoff/$(TOP_LEVEL).limits.toml,$(foreach rev,a b,--def-$(rev) build/lsq_top/$(rev)/final/lsq_top.def \
	--lef-$(rev) $(BANK_ABSTRACT)/lsq_bank.lef))
IR_GRADE := $(if $(GRADE), --partition-limits signoff/$(BANK_LEVEL).limits.toml --top-limits signoff/$(TOP_LEVEL).limits.toml)
FLAT_TIMING_GRADE := $(if $(GRADE), --partition-signoff $(BANK_SIGNOFF) --top-signoff $(TOP_SIGNOFF) --sdc $(TOP_SDC))

check-slvt:
	python3 scripts/check_slvt.py --revision $(REV) $(SLVT_DEFS)

check-outline:
	python3 scripts/check_outline.py $(OUTLINE_ARGS)

check-ir:
	python3 scripts/check_ir.py --partition $(PARTITION_SIGNOFF)/report.json \
		--top $(TOP_SIGNOFF)/report.json$(IR_GRADE)

check-flat-timing:
	python3 scripts/flat_timing.py --revision $(REV) --out $(CHECK_DIR)/flat-timing$(FLAT_TIMING_GRADE)

# crossing entries and exceptions by the instances they take in the final layout
check-exceptions:
	python3 scripts/check_exceptions.py --config signoff/$(TOP_LEVEL).toml --revision $(REV)

check-exceptions-bank:
	python3 scripts/check_exceptions.py --config signoff/$(BANK_LEVEL).toml --revision $(BANK_REV)

# The timing exceptions table, derived again from the final layout in timer
# sessions of its own. Rerun with REV=b once revision b's layout changes.
EXCEPTION_DIR := build/exceptions
check-exception-counts:
	python3 scripts/exception_counts.py --revision $(REV) --out $(EXCEPTION_DIR)/$(REV)

.PHONY: check-exceptions check-exceptions-bank check-exception-counts $(EXCEPTION_FAULT_CHECKS)

# $(call exception_fault,name,command,expected line)
define exception_fault
@mkdir -p $(EXCEPTION_DIR)/faults
status=0; $(2) > $(EXCEPTION_DIR)/faults/$(1).log 2>&1 || status=$$?; echo $$status > $(EXCEPTION_DIR)/faults/$(1).log.status
$(call must_fail,$(EXCEPTION_DIR)/faults/$(1).log,$(3))
endef

fault-exceptions:
	$(call exception_fault,exceptions,python3 scripts/check_exceptions.py --config $(CASES)/exceptions_spare_flop.toml \
		--revision a,from: spare_*_flop_0 takes)

fault-exception-counts:
	$(call exception_fault,exception-counts,python3 scripts/exception_counts.py --revision a \
		--sdc $(CASES)/exception_counts_extra.sdc --out $(EXCEPTION_DIR)/faults/exception-counts,\
		FAIL exception endpoints of revision a: lsq_top func set_max_delay -from apb_rst_n: 4 endpoints$(comma) the table gives 3)

# revision b's APB unit in the west column, in its final layout and in the grade's
APB_PLACE_REV := b
APB_PLACE_DEF := $(if $(GRADE),$(TOP_DIR),build/lsq_top/$(APB_PLACE_REV))/final/lsq_top.def
check-apb-place:
	python3 scripts/check_apb_place.py $(APB_PLACE_DEF) --revision $(APB_PLACE_REV)

# The flow's timing of the worst paths from the partitions' pins, by
# sign-off's extraction of the final layout, against sign-off's own. Only
# revision b times inputs that share a net as sign-off does.
PATHS_REV := b
PATHS_DIR := build/checks/flow-paths
PATHS_SIGNOFF := build/signoff/lsq_top-$(PATHS_REV)
# $(call flow_paths,tag,extra environment)
define flow_paths
@mkdir -p $(PATHS_DIR)
$(2) LEVEL=lsq_top REV=$(PATHS_REV) RESULTS=$(PATHS_DIR) SDC=constraints/lsq_top.sdc ABSTRACT_DIR=$(BANK_ABSTRACT) \
	PATHS_DB=build/lsq_top/$(PATHS_REV)/final/lsq_top.odb PATHS_PARASITICS=$(PATHS_SIGNOFF)/parasitics \
	PATHS_OUT=$(PATHS_DIR)/$(1).tsv $(call pnr,scripts/flow_paths.tcl,$(PATHS_DIR)/$(1).log) > /dev/null
endef

check-flow-paths:
	$(call flow_paths,flow,)
	python3 scripts/compare_paths.py $(PATHS_SIGNOFF) $(PATHS_DIR)/flow.tsv > $(PATHS_DIR)/compare.txt \
		|| { cat $(PATHS_DIR)/compare.txt; exit 1; }
	cat $(PATHS_DIR)/compare.txt

# with inputs on one net timed together, as revision a's layout was made
fault-flow-paths:
	$(call flow_paths,together,PATHS_INPUTS_TOGETHER=1)
	$(call fault_command,flow-paths,python3 scripts/compare_paths.py $(PATHS_SIGNOFF) $(PATHS_DIR)/together.tsv,\
		FAIL the flow differs from sign-off by)

.PHONY: check-apb-place check-flow-paths fault-flow-paths fault-apb-place

# spare groups within reach of every standard cell, in the final layout of each level
# The grade's settings files source the 900 MHz ones, which read the revision.
check-spares:
	python3 scripts/check_spares.py $(BANK_DIR)/final/lsq_bank.def --config flow/$(BANK_LEVEL).cfg.tcl$(if $(GRADE), --revision $(BANK_REV))
	python3 scripts/check_spares.py $(TOP_DIR)/final/lsq_top.def --config flow/$(TOP_LEVEL).cfg.tcl \
		--lef $(BANK_ABSTRACT)/lsq_bank.lef$(if $(GRADE), --revision $(REV))

# each check on a bad input, where it must fail with the expected message
SCAN_FAULT_CHECKS := fault-scan-unscanned fault-scan-kept fault-scan-chain-end
FAULT_CHECKS := fault-apb-place fault-scan fault-reset fault-reset-domains fault-slvt fault-outline-channel \
	fault-outline-width fault-ir-sum fault-ir-missing fault-flat-timing fault-count-cells fault-spares \
	$(SCAN_FAULT_CHECKS) $(HANDOFF_FAULT_CHECKS)
FAULT_DIR := build/checks/faults

# $(call must_fail,log,expected line)
define must_fail
@if [ "$$(cat $(1).status)" = 0 ]; then echo "FAIL the check passed a bad input, see $(1)"; exit 1; fi
@grep -F -- '$(strip $(2))' $(1) > /dev/null || { echo "FAIL the check failed without '$(strip $(2))', see $(1)"; tail -n 5 $(1); exit 1; }
@echo "PASS fault caught: $(strip $(2))"
endef

.PHONY: $(FAULT_CHECKS) scan-case reset-case

check-faults:
	$(call run_all,,,$(FAULT_CHECKS))

fault-scan: $(CELL_MODELS)
	@mkdir -p $(FAULT_DIR)
	status=0; $(MAKE) --no-print-directory scan-case > $(FAULT_DIR)/scan.log 2>&1 || status=$$?; \
	echo $$status > $(FAULT_DIR)/scan.log.status
	$(call must_fail,$(FAULT_DIR)/scan.log,FAIL scan shift of scan_case: 1 of 2 chains shift exactly)

scan-case:
	$(call scan_shift,$(FAULT_DIR)/scan,scan_case,,--netlist $(CASES)/scan_enable_stuck.v)

fault-reset: $(CELL_MODELS)
	@rm -rf $(FAULT_DIR)/reset && mkdir -p $(FAULT_DIR)/reset/rtl
	cp rtl/lsq_top_apb.sv $(FAULT_DIR)/reset/rtl/
	patch -s -d $(FAULT_DIR)/reset/rtl < $(CASES)/reset_busy_unreset.patch
	status=0; $(MAKE) --no-print-directory reset-case > $(FAULT_DIR)/reset.log 2>&1 || status=$$?; \
	echo $$status > $(FAULT_DIR)/reset.log.status
	$(call must_fail,$(FAULT_DIR)/reset.log,FAIL four-state reset)

reset-case:
	$(call reset_x,$(FAULT_DIR)/reset,$(patsubst rtl/lsq_top_apb.sv,$(FAULT_DIR)/reset/rtl/lsq_top_apb.sv,$(TOP_FILES)))

# the core reset's old synchronizer on apb_clk, synthesized as the top is
RESET_DOMAINS_CASE := $(FAULT_DIR)/reset-domains
RESET_DOMAINS_FILES := $(patsubst rtl/lsq_top.sv,$(RESET_DOMAINS_CASE)/rtl/lsq_top.sv,$(TOP_FILES))
fault-reset-domains:
	@rm -rf $(RESET_DOMAINS_CASE) && mkdir -p $(RESET_DOMAINS_CASE)/rtl
	cp rtl/lsq_top.sv $(RESET_DOMAINS_CASE)/rtl/
	patch -s -d $(RESET_DOMAINS_CASE)/rtl < $(CASES)/reset_apb_async.patch
	$(call synthesize,lsq_top,$(RESET_DOMAINS_CASE)/synth,$(RESET_DOMAINS_FILES),$(TOP_SDC),lsq_bank,$(TOP_BOX_LIBS))
	$(call fault_command,reset-domains,python3 scripts/check_reset_domains.py $(RESET_DOMAINS_CASE)/synth/lsq_top.v,\
		FAIL reset domains: u_core_reset_apb_sync.stage1_q is cleared by core_rst_n and clocked by apb_clk$(comma) not core_clk)

# $(call fault_command,name,command,expected line)
define fault_command
@mkdir -p $(FAULT_DIR)
status=0; $(2) > $(FAULT_DIR)/$(1).log 2>&1 || status=$$?; echo $$status > $(FAULT_DIR)/$(1).log.status
$(call must_fail,$(FAULT_DIR)/$(1).log,$(3))
endef

fault-slvt:
	$(call fault_command,slvt,python3 scripts/check_slvt.py --bank-def $(CASES)/slvt_bank.def \
		--top-def $(CASES)/slvt_top.def,FAIL SLVT share: lsq_bank 40.0%)

fault-outline-channel:
	$(call fault_command,outline-channel,python3 scripts/check_outline.py --def-a $(CASES)/outline_wide_channel.def \
		--def-b $(CASES)/outline_b.def --lef-a $(CASES)/outline_bank.lef --lef-b $(CASES)/outline_bank.lef,\
		FAIL revision a: channel of 14.000 um between u_bank1 and u_bank2)

fault-outline-width:
	$(call fault_command,outline-width,python3 scripts/check_outline.py --def-a $(CASES)/outline_a.def \
		--def-b $(CASES)/outline_narrow_b.def --lef-a $(CASES)/outline_bank.lef --lef-b $(CASES)/outline_bank.lef,\
		FAIL the east edge lies at)

fault-ir-sum:
	$(call fault_command,ir-sum,python3 scripts/check_ir.py --partition $(CASES)/ir_partition_high.json \
		--top $(CASES)/ir_top.json,FAIL IR drop across levels: VDD 2.60% + 0.90% = 3.50%)

fault-ir-missing:
	$(call fault_command,ir-missing,python3 scripts/check_ir.py --partition $(CASES)/ir_partition.json \
		--top $(CASES)/ir_top_error.json,FAIL IR drop across levels: $(CASES)/ir_top_error.json: drop/VSS has no figure)

fault-flat-timing:
	$(call fault_command,flat-timing,python3 scripts/flat_timing.py --build $(CASES)/flat_timing --revision a \
		--modes func --corners slow --sdc $(CASES)/flat_timing/tight.sdc --out $(FAULT_DIR)/flat-timing,\
		FAIL func slow: setup slack)

fault-count-cells:
	$(call fault_command,count-cells,python3 scripts/count_cells.py $(CASES)/count_cells_unparsed.def,\
		FAIL cell count: $(CASES)/count_cells_unparsed.def line 8: unparsed component)

fault-apb-place:
	$(call fault_command,apb-place,python3 scripts/check_apb_place.py $(CASES)/apb_place_channel.def --revision b,\
		FAIL 1 of 3 registers of the APB unit lie outside the west column)

fault-spares:
	$(call fault_command,spares,python3 scripts/check_spares.py $(CASES)/spares_incomplete.def \
		--config flow/lsq_bank.cfg.tcl,FAIL spare group 1 is incomplete: xor2 0 of 1)

# placed cells, hold cells and the pins their chains end on, clock buffers
COUNT_CELLS_DEF ?= build/lsq_bank/a/final/lsq_bank.def
.PHONY: count-cells-bank
count-cells-bank:
	python3 scripts/count_cells.py $(COUNT_CELLS_DEF)

# power by group and the clock network's share, on sign-off's activity of the partition
POWER_GROUPS_DIR := build/checks/power-groups
.PHONY: power-groups-bank
power-groups-bank:
	@mkdir -p $(POWER_GROUPS_DIR)
	LEVEL=lsq_bank REV=a RESULTS=$(BANK_DIR) CORNER=typical MODE=func SDC=constraints/lsq_bank.sdc \
	ACTIVITY=build/signoff/lsq_bank-a/activity/activity.tcl OUT=$(POWER_GROUPS_DIR)/gates.tsv \
	SIGNOFF_INSTANCES=build/signoff/lsq_bank-a/power/instances.tsv \
	$(call pnr,scripts/power_groups.tcl,$(POWER_GROUPS_DIR)/power_groups.log) > /dev/null
	sed -n '/^power by group/,/^power groups done/p' $(POWER_GROUPS_DIR)/power_groups.log

# the 950 MHz grade's own checks
# One partition layout serves all eight places, so the top must tie every
# partition's bank_id to the partition's own number.
GRADE_CHECKS := floorplan-check-bank check-scan-bank check-scan-top check-slvt check-ir check-flat-timing check-spares \
	check-outline check-kept-edges check-apb-place check-exceptions check-exceptions-bank check-bank-ids \
	check-reset-domains
GRADE_FAULT_CHECKS := fault-bank-ids $(SCAN_FAULT_CHECKS) fault-outline-grade fault-kept-edges-grade

.PHONY: own-checks-950 check-bank-ids $(GRADE_FAULT_CHECKS)

own-checks-950:
ifeq ($(GRADE),)
	@$(MAKE) --no-print-directory $@ GRADE=950
else
	$(call run_all,,,$(GRADE_CHECKS) $(GRADE_FAULT_CHECKS))
endif

check-bank-ids:
	python3 scripts/check_bank_ids.py $(TOP_LAYOUT)/lsq_top.v --lef $(BANK_ABSTRACT)/lsq_bank.lef

fault-bank-ids:
	$(call fault_command,bank-ids,python3 scripts/check_bank_ids.py $(CASES)/bank_ids_swapped.v,\
		FAIL bank IDs: u_bank6 has bank_id 111 (7)$(comma) not 110 (6))

fault-scan-unscanned:
	$(call fault_command,scan-unscanned,python3 scripts/scan_shift.py prepare --top scan_case \
		--netlist $(CASES)/scan_unscanned_flop.v --settings flow/$(BANK_LEVEL).cfg.tcl --out $(FAULT_DIR)/scan-unscanned,\
		FAIL scan_case: 1 flops without a scan input$(comma) first count_freeze)

fault-scan-kept:
	$(call fault_command,scan-kept,python3 scripts/scan_shift.py prepare --top scan_case \
		--netlist $(CASES)/scan_kept_plain_flop.v --settings $(CASES)/scan_kept_settings.tcl --out $(FAULT_DIR)/scan-kept,\
		FAIL scan_case: 2 flops kept off the chains have no asynchronous clear or set$(comma) first u_core_reset_apb_sync.stage1_q)

fault-scan-chain-end:
	$(call fault_command,scan-chain-end,python3 scripts/scan_shift.py prepare --top scan_case \
		--netlist $(CASES)/scan_chain_end_sync.v --out $(FAULT_DIR)/scan-chain-end,\
		FAIL chain 0 ends on the synchronizer first stage u_core_reset_apb_sync.stage1_q)

fault-outline-grade:
	$(call fault_command,outline-grade,python3 scripts/check_outline.py --def $(CASES)/outline_a.def \
		--lef $(CASES)/outline_bank.lef --limits signoff/lsq_top_950.limits.toml,\
		FAIL the die is 646.272 by 293.760 um$(comma) above 646.272 by 259.200 um)

fault-kept-edges-grade:
	$(call handoff_fault,kept-edges-grade,python3 scripts/check_kept_edges.py --def-a $(HANDOFF_CASES)/kept_a.def \
		--def-b $(HANDOFF_CASES)/kept_a.def --label lsq_top_950 --south-def $(HANDOFF_CASES)/kept_b.def,\
		FAIL kept edges: south pin s0: M5 at (5.988$(comma) 2.160) in the south layout$(comma) M5 at (5.988$(comma) 0.000) in lsq_top_950)
