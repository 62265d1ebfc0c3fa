# four-state simulation with the kit's cell models, whose specify blocks are left out
# $(call simulate_cells,file list,bench top,log)
define simulate_cells
poppy sim --threads $(SIM_THREADS) -nospecify -f $(1) --top $(2) --seed 1 > $(3) 2>&1 || { tail -n 20 $(3); false; }
endef
