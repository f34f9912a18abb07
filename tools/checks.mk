# simulations of the checks in tests/checks.mk; each writes its log and
# returns the simulator's exit code

# four-state run from unknown registers: $(call sim_four_state,log,top,files,plusargs)
sim_four_state = $(SIM) --top $(2) $(3) $(4) > $(1) 2>&1

# the design under test from random two-state values:
# $(call sim_random_start,log,top,files,plusargs,seed,design module)
sim_random_start = $(SIM) --top $(2) --two-state=random:$(5) --two-state-module $(6) $(3) $(4) > $(1) 2>&1

# gate netlist with zero delays: $(call sim_gates,log,top,files,plusargs,parameter=value ...)
sim_gates = $(SIM) -nospecify --top $(2) $(addprefix -G ,$(5)) $(3) $(4) > $(1) 2>&1
