# place and route
PNR_THREADS := 8

# settings of the tool itself, which the clock tree and later stages source
FLOW_HOOKS := tools/pnr_hooks.tcl

# $(call pnr,script,log)
pnr = FLOW_HOOKS=$(FLOW_HOOKS) laypnr -threads $(PNR_THREADS) -no_splash -log $(2) -exit $(1)
