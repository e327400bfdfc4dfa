MOOREA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
MOOREA_WORK ?= $(MOOREA_ROOT)/build/flow
MOOREA_RESULTS = $(MOOREA_WORK)/results/asap7/moorea_imp/base
MOOREA_PLATFORM = $(FLOW_HOME)/platforms/asap7

# DFFHQx4 has no scan twin, and the platform overwrites a DONT_USE_CELLS set in the design configuration
ORFS = nice $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(MOOREA_ROOT)/flow/config.mk WORK_HOME=$(MOOREA_WORK) \
	MOOREA_LIB_DIR=$(MOOREA_WORK)/lib NUM_CORES=8 \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

MOOREA_MACRO_LIBS = $(MOOREA_WORK)/lib/fakeram_256x128.lib $(MOOREA_WORK)/lib/fakeregfile_32x46.lib

.PHONY: synth floorplan place cts global_route route eco eco_only finish floorplan_check floorplan_check_bad

$(MOOREA_WORK)/lib/%.lib: $(MOOREA_PLATFORM)/lib/NLDM/%.lib $(MOOREA_ROOT)/flow/liberty_without_power.py
	mkdir -p $(dir $@)
	python3 $(MOOREA_ROOT)/flow/liberty_without_power.py $< $@

# ORFS does not see the hook scripts, so floorplan and placement always start afresh
# an undeclared name in a port connection becomes an undriven implicit net in synthesis,
# while the simulator may bind it to a later declaration, so such a net stops the flow
synth: $(MOOREA_MACRO_LIBS)
	$(ORFS) synth
	! grep -n "is used but has no driver" $(MOOREA_WORK)/logs/asap7/moorea_imp/base/1_2_yosys.log

floorplan: synth
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

# timing repair on the legalized placement, whose result the later stages start from
place: floorplan
	$(ORFS) clean_place
	$(ORFS) place
	$(ORFS) place_repair_timing
	cp $(MOOREA_RESULTS)/3_6_place_repair_timing.odb $(MOOREA_RESULTS)/3_place.odb

cts: place
	$(ORFS) clean_cts
	$(ORFS) cts

# global routing alone, where routing settings are judged
global_route: cts
	$(ORFS) clean_route
	$(ORFS) grt

# the first pass of the detailed route had passed 47 GB at 80% in run r8, so the stage
# stops at once where memory and swap together cannot hold about 60 GB
ROUTE_MEMORY_KB = 60000000

route: cts
	awk '/^(MemTotal|SwapTotal):/ {total += $$2} END {if (total < $(ROUTE_MEMORY_KB)) {print "route: memory and swap below $(ROUTE_MEMORY_KB) kB"; exit 1}}' /proc/meminfo
	$(ORFS) clean_route
	$(ORFS) route

# repair of the routed database against its extracted parasitics: split clock nets,
# port buffers, slew, setup and hold, then an incremental route and new fill; the stage
# starts from the detailed route each time, so it can run again on its own
define ECO_STAGE
	rm -f $(MOOREA_RESULTS)/5_4_eco.odb
	$(ORFS) run RUN_SCRIPT=$(MOOREA_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(MOOREA_RESULTS)/5_4_eco.odb $(MOOREA_RESULTS)/5_route.odb
endef

eco: route
	$(ECO_STAGE)

eco_only:
	$(ECO_STAGE)

# fill, final report with extracted parasitics, netlist and GDS
finish: eco
	$(ORFS) clean_finish
	$(ORFS) finish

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
