MOOREA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
MOOREA_WORK ?= $(MOOREA_ROOT)/build/flow
MOOREA_RESULTS = $(MOOREA_WORK)/results/asap7/moorea_imp/base
MOOREA_PLATFORM = $(FLOW_HOME)/platforms/asap7

# DFFHQx4 has no scan twin, and the platform overwrites a DONT_USE_CELLS set in the design configuration
MOOREA_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = nice $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(MOOREA_ROOT)/flow/config.mk WORK_HOME=$(MOOREA_WORK) \
	MOOREA_LIB_DIR=$(MOOREA_WORK)/lib NUM_CORES=8 \
	DONT_USE_CELLS="$(MOOREA_DONT_USE)"

# the repairs after the tree may also use the HB delay cells, which the platform's *xp*
# pattern bars, because hold repair with plain buffers needed several per endpoint and
# took over 45 minutes at global route in run r12
MOOREA_DONT_USE_HOLD = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
	AOI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* OAI31xp67_ASAP7* SDF* ICG* DFFHQx4*
ORFS_AFTER_TREE = $(ORFS) DONT_USE_CELLS="$(MOOREA_DONT_USE_HOLD)"

MOOREA_MACRO_LIBS = $(MOOREA_WORK)/lib/fakeram_256x128.lib $(MOOREA_WORK)/lib/fakeregfile_32x46.lib

.PHONY: synth floorplan place cts global_route route eco finish floorplan_check floorplan_check_bad

$(MOOREA_WORK)/lib/%.lib: $(MOOREA_PLATFORM)/lib/NLDM/%.lib $(MOOREA_ROOT)/flow/liberty_without_power.py
	mkdir -p $(dir $@)
	python3 $(MOOREA_ROOT)/flow/liberty_without_power.py $< $@

# stages
# a stage runs again only when the content of its inputs or of the stage before it
# changed, so that a run can resume on a new checkout of the same commit; the key of
# each stage is the hash of those inputs, kept beside its results, and ORFS's do-
# targets run a stage's steps without its own date checks
MOOREA_KEYS = $(MOOREA_WORK)/keys
MOOREA_SOURCES = $(sort $(wildcard $(MOOREA_ROOT)/rtl/*.sv $(MOOREA_ROOT)/rtl/cells/*.sv))

# $(1) stage, $(2) stage before it, $(3) input files, $(4) commands, each ending in ' &&'
define MOOREA_STAGE
	@mkdir -p $(MOOREA_KEYS)
	@key=$$( { $(if $(2),cat $(MOOREA_KEYS)/$(2);) cat $(3); } | sha256sum | cut -c1-64 ) || exit 1; \
	if [ -f $(MOOREA_KEYS)/$(1) ] && [ "$$(cat $(MOOREA_KEYS)/$(1))" = "$$key" ]; then \
		echo "$(1): inputs unchanged since key $$key, results kept"; \
	else \
		rm -f $(MOOREA_KEYS)/$(1) && \
		$(4) \
		echo $$key > $(MOOREA_KEYS)/$(1) || exit 1; \
	fi
endef

# the tool versions join the first key
MOOREA_TOOLS = $(MOOREA_WORK)/tools.txt

# an undeclared name in a port connection becomes an undriven implicit net in synthesis,
# while the simulator may bind it to a later declaration, so such a net stops the flow
synth: $(MOOREA_MACRO_LIBS)
	mkdir -p $(MOOREA_WORK)
	{ openroad -version; yosys -V; git -C $(FLOW_HOME) rev-parse HEAD 2>/dev/null || true; } > $(MOOREA_TOOLS)
	$(call MOOREA_STAGE,synth,,$(MOOREA_TOOLS) $(MOOREA_SOURCES) $(MOOREA_ROOT)/flow/config.mk \
		$(MOOREA_ROOT)/flow/synthesis.tcl $(MOOREA_ROOT)/flow/liberty_without_power.py $(MOOREA_ROOT)/constraints/func.sdc, \
		$(ORFS) clean_synth && $(ORFS) synth && \
		! grep -n "is used but has no driver" $(MOOREA_WORK)/logs/asap7/moorea_imp/base/1_2_yosys.log &&)

floorplan: synth
	$(call MOOREA_STAGE,floorplan,synth,$(addprefix $(MOOREA_ROOT)/flow/,floorplan.tcl pdn.tcl setup.tcl), \
		$(ORFS) do-floorplan &&)

# timing repair on the legalized placement, whose result the later stages start from
place: floorplan
	$(call MOOREA_STAGE,place,floorplan,$(addprefix $(MOOREA_ROOT)/flow/,place.tcl scan.tcl setup.tcl), \
		$(ORFS) do-place && $(ORFS) do-3_6_place_repair_timing && \
		cp $(MOOREA_RESULTS)/3_6_place_repair_timing.odb $(MOOREA_RESULTS)/3_place.odb &&)

cts: place
	$(call MOOREA_STAGE,cts,place,$(addprefix $(MOOREA_ROOT)/flow/,cts.tcl scan.tcl setup.tcl repair.tcl flow.mk) \
		$(MOOREA_ROOT)/constraints/func.sdc, \
		$(ORFS_AFTER_TREE) do-cts &&)

# global route, with the stock repair of slew, setup and hold in the same session, since an
# incremental route started from a database reroutes every net
global_route: cts
	$(call MOOREA_STAGE,global_route,cts,$(MOOREA_ROOT)/flow/global_route.tcl $(MOOREA_ROOT)/flow/global_route_post.tcl \
		$(MOOREA_ROOT)/constraints/func.sdc, \
		$(ORFS_AFTER_TREE) do-grt &&)

# the first pass of the detailed route had passed 47 GB at 80% in run r8, so the stage
# stops at once where memory and swap together cannot hold about 60 GB
ROUTE_MEMORY_KB = 60000000
MOOREA_ROUTE_MEMORY = awk '/^(MemTotal|SwapTotal):/ {total += $$2} END {if (total < $(ROUTE_MEMORY_KB)) \
	{print "route: memory and swap below $(ROUTE_MEMORY_KB) kB"; exit 1}}' /proc/meminfo

# the detailed route runs alone and takes 12 of the 15 cores
route: global_route
	$(MOOREA_ROUTE_MEMORY)
	$(call MOOREA_STAGE,route,global_route,/dev/null, \
		$(ORFS) NUM_CORES=12 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc &&)

# ECO on the routed database: repair against extracted parasitics, a new global route
# with every signal wire removed, and a detailed route in a process of its own, whose
# result replaces the route stage's; in run r18 the repair took setup at SS from -46.2 ps
# to +10.1 ps against the extracted parasitics of the first route
eco: route
	$(MOOREA_ROUTE_MEMORY)
	$(call MOOREA_STAGE,eco,route,$(addprefix $(MOOREA_ROOT)/flow/,eco.tcl eco_route.tcl repair.tcl setup.tcl global_route.tcl) \
		$(MOOREA_ROOT)/constraints/func.sdc, \
		rm -f $(MOOREA_RESULTS)/5_4_eco_grt.odb $(MOOREA_RESULTS)/5_4_eco.odb && \
		$(ORFS_AFTER_TREE) run RUN_SCRIPT=$(MOOREA_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
		test -s $(MOOREA_RESULTS)/5_4_eco_grt.odb && \
		$(ORFS_AFTER_TREE) NUM_CORES=12 run RUN_SCRIPT=$(MOOREA_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route && \
		test -s $(MOOREA_RESULTS)/5_4_eco.odb && \
		cp $(MOOREA_RESULTS)/5_4_eco.odb $(MOOREA_RESULTS)/5_route.odb &&)

# fill, final report with extracted parasitics, netlist and GDS
finish: eco
	$(call MOOREA_STAGE,finish,eco,/dev/null, \
		$(ORFS) do-finish && $(ORFS) do-gds && test -s $(MOOREA_RESULTS)/6_final.gds &&)

# placed database against the floorplan and scan targets
MOOREA_CHECK = cd $(MOOREA_ROOT) && export MOOREA_CONFIG=$(MOOREA_ROOT)/flow/config.mk
MOOREA_OPENROAD = nice openroad -exit -no_splash -threads 8

floorplan_check:
	$(MOOREA_CHECK) && MOOREA_DATABASE=$(MOOREA_RESULTS)/3_place.odb $(MOOREA_OPENROAD) tests/floorplan_check/check.tcl

# the same check on a copy spoiled on purpose, which must fail
floorplan_check_bad:
	$(MOOREA_CHECK) && MOOREA_DATABASE=$(MOOREA_RESULTS)/3_place.odb MOOREA_SPOILED=$(MOOREA_WORK)/spoiled.odb \
		$(MOOREA_OPENROAD) tests/floorplan_check/spoil.tcl
	$(MOOREA_CHECK) && ! MOOREA_DATABASE=$(MOOREA_WORK)/spoiled.odb $(MOOREA_OPENROAD) tests/floorplan_check/check.tcl

# clock trees, Gray pointer buses and SLVT share of a database, by default the finished one
MOOREA_REPORT_DATABASE ?= $(MOOREA_RESULTS)/6_final.odb
MOOREA_REPORT_PARASITICS ?= $(MOOREA_RESULTS)/6_final.spef
MOOREA_REPORTS = $(MOOREA_WORK)/reports/asap7/moorea_imp/base
MOOREA_TIMING = $(MOOREA_CHECK) && mkdir -p $(MOOREA_REPORTS) && export MOOREA_DATABASE=$(MOOREA_REPORT_DATABASE) \
	MOOREA_PARASITICS=$(MOOREA_REPORT_PARASITICS) MOOREA_PLATFORM=$(MOOREA_PLATFORM) MOOREA_LIB_DIR=$(MOOREA_WORK)/lib \
	MOOREA_SDC=$(MOOREA_ROOT)/constraints/func.sdc

.PHONY: clock_report gray_report slvt_share clock_report_bad gray_report_bad slvt_share_bad

clock_report: $(MOOREA_MACRO_LIBS)
	$(MOOREA_TIMING) && MOOREA_CORNER=slow MOOREA_REPORT_FILE=$(MOOREA_REPORTS)/clock_tree_slow.txt \
		$(MOOREA_OPENROAD) tests/clock_report/clock_report.tcl
	$(MOOREA_TIMING) && MOOREA_CORNER=fast MOOREA_REPORT_FILE=$(MOOREA_REPORTS)/clock_tree_fast.txt \
		$(MOOREA_OPENROAD) tests/clock_report/clock_report.tcl

gray_report: $(MOOREA_MACRO_LIBS)
	$(MOOREA_TIMING) && MOOREA_CORNER=slow MOOREA_REPORT_FILE=$(MOOREA_REPORTS)/gray_buses.txt \
		$(MOOREA_OPENROAD) tests/gray_report/gray_report.tcl

slvt_share:
	$(MOOREA_CHECK) && MOOREA_DATABASE=$(MOOREA_REPORT_DATABASE) $(MOOREA_OPENROAD) tests/slvt_share/slvt_share.tcl

# the same reports against limits that no layout meets, which must fail
clock_report_bad: $(MOOREA_MACRO_LIBS)
	$(MOOREA_TIMING) && ! MOOREA_CORNER=slow MOOREA_SKEW_LIMIT=1 $(MOOREA_OPENROAD) tests/clock_report/clock_report.tcl

gray_report_bad: $(MOOREA_MACRO_LIBS)
	$(MOOREA_TIMING) && ! MOOREA_CORNER=slow MOOREA_SPREAD_LIMIT=0.1 $(MOOREA_OPENROAD) tests/gray_report/gray_report.tcl

slvt_share_bad:
	$(MOOREA_CHECK) && ! MOOREA_DATABASE=$(MOOREA_REPORT_DATABASE) MOOREA_SLVT_LIMIT=0.1 $(MOOREA_OPENROAD) tests/slvt_share/slvt_share.tcl
