# Own checks in the simulator

# Run a testbench of checks/ in four states and judge it under its pending key:
# $(call simulate_check,KEY,FOLDER,TOPS,SOURCES AND ARGUMENTS)
simulate_check = tclsh tools/simulate_check.tcl $(1) $(2) $(THREADS) "$(3)" $(4)
