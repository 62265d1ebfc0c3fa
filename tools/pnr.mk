# place and route
PNR_THREADS := 8

# $(call pnr,script,log)
pnr = laypnr -threads $(PNR_THREADS) -no_splash -log $(2) -exit $(1)
