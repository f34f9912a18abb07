THREADS ?= 4

SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_SCRIPT ?= tools/synth.tcl

# synthesis: $(call synthesize,top,out,sdc,sources,parameters,blackboxes)
synthesize = @echo "synthesis: $(1) in $(2)"; \
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_SOURCES='$(4)' \
	SYNTH_PARAMETERS='$(5)' SYNTH_BLACKBOXES='$(6)' \
	SYNTH_LIBERTY='$(LIBERTY_SLOW) $(SRAM_LIBERTY)' SYNTH_LEF='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)' \
	SYNTH_WIRE_RC='$(WIRE_RC)' SYNTH_DONT_USE='$(DONT_USE)' SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_THREADS='$(THREADS)' \
	gatesyn $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 \
	|| { tail -n 30 $(2)/synth.log; exit 1; }; \
	grep -h 'FLOW-04[0-6]' $(2)/synth.log >> $(2)/summary.txt || true

# equivalence of a netlist with the RTL:
# $(call prove,top,work,netlist,stages,sources,clocks,blackboxes,parameters)
prove = @echo "equivalence: $(3)"; \
	python3 tools/equiv.py --top '$(1)' --work '$(2)' --netlist '$(3)' --stages '$(4)' \
	--sources '$(5)' --clocks '$(6)' --blackboxes '$(7)' --parameters '$(8)' \
	--liberty '$(LIBERTY_SLOW) $(SRAM_LIBERTY)' --threads $(THREADS)

PNR = laypnr -threads $(THREADS) -no_splash -exit
SIM = poppy sim --threads $(THREADS)
