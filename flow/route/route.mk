# ROUTING, FILL AND GDS
# The same three OpenROAD sessions serve both levels. A level's session file reads its libraries
# and names its constraints, folder and routing layers.
ROUTE_SCRIPTS := flow/route/global_route.tcl flow/route/detail_route.tcl flow/route/eco.tcl flow/route/finish.tcl

# $(call route_stage,SCRIPT,SESSION,INPUT,OUTPUT,LOG DIR,EXTRA SETTINGS)
define route_stage
	mkdir -p $(5)
	$(6) ROUTE_SESSION=$(2) ROUTE_INPUT=$(3) ROUTE_OUTPUT=$(4) \
		/usr/bin/time -f '$(1) %e s' -o $(5)/$(1).time \
		openroad -no_init -threads $(NUM_CORES) -exit flow/route/$(1).tcl 2>&1 | tee $(5)/$(1).log
	cat $(5)/$(1).time
endef

# $(call stream_gds,DESIGN,DEF,GDS,LEF FILES,GDS FILES,LOG DIR)
# The layer file is written next to the DEF, because its LEF paths count from the DEF's folder and
# a GDS streamed with them wrong loses its vias. The SRAM macros have no drawn view.
define stream_gds
	mkdir -p $(6)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(dir $(2))klayout.lyt --lef-files $(4) --reference-dir $(dir $(2))
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2) -rd in_files="$(5)" \
		-rd seal_file="" -rd out_file=$(3) -rd tech_file=$(dir $(2))klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(6)/gds.log
	! grep -q '^\[ERROR\]' $(6)/gds.log
endef

STD_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
STD_CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
