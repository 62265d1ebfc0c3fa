empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

# synthesis
SYNTH_THREADS := 8
SYNTH_SLVT_MAX_PCT := 35
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_SLOW_LIBS := $(foreach flavour,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
SYNTH_VERSION = $(shell gatesyn --version)

# $(call synthesize,top,folder,rtl files,sdc,black boxes,macro libs)
define synthesize
rm -rf $(2)
mkdir -p $(2)
SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES='$(3)' SYNTH_SDC=$(4) \
SYNTH_BLACKBOXES='$(5)' SYNTH_MACRO_LIBS='$(6)' \
SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SLVT_MAX_PCT=$(SYNTH_SLVT_MAX_PCT) \
gatesyn --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
|| { grep -E 'ERROR|FLOW-04|SLVT' $(2)/synth.log; tail -n 5 $(2)/synth.log; exit 1; }
grep -E 'FLOW-040|PROOF-001' $(2)/synth.log
endef

# equivalence
EQUIV_THREADS := 8
EQUIV_WALL_S := 3600

# $(call prove,top,folder,netlist,rtl files,black boxes,clocks,synthesis stages,macro libs)
# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with copies one level down.
define prove
rm -rf $(2)
mkdir -p $(2)/in
tools/drop_outputs.py $(3) $(2)/in/net.v $(1) scan_out
cp -r $(7) $(2)/in/stages
gatesyn ref --top $(1) --ignore-assertions --threads $(EQUIV_THREADS) \
	$(foreach lib,$(KIT_SLOW_LIBS) $(8),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
	--remove-port scan_out --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1 \
|| { tail -n 20 $(2)/ref.log; exit 1; }
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: $(call yaml_list,$(realpath $(KIT_SLOW_LIBS) $(8)))"; \
  echo "mode: replace"; \
  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/ref.findings; \
  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
  echo "coarse_cells: true"; \
  echo "clock: $(call yaml_list,$(6))"; \
  $(if $(word 2,$(6)),echo "control_rule: off";) \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "report_json: 'report.json'"; \
} > $(2)/job.yaml
cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
|| { tail -n 8 eqcheck.log; exit 1; }
grep Verdict $(2)/eqcheck.log
endef

# simulation
SIM_THREADS := 4

# $(call simulate,file list,bench top,seed,log)
define simulate
poppy sim --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }
endef

