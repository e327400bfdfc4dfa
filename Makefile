SHELL := /bin/bash
ROOT := $(abspath .)
SIGNOFF_CONFIG = signoff/moorea_imp.toml
SIGNOFF_CORES ?= 8

include flow/flow.mk

.PHONY: ci ci-signoff ci-placed ci-early ci-flow model four-state four-state-bad scan-shift scan-shift-bad handoff signoff clean clock-trees bench-banks-6 \
	bench-banks-6-long

# every landing: lock, design, bench, coverage and mutants, the four-state reset
# simulation and the bench at NUM_BANKS = 6 beside the flow through detailed placement,
# which is followed by the early constraint check and the floorplan check; -k runs every
# part when another has failed, and the target still fails
ci:
	$(MAKE) -k -j 4 ci-signoff ci-placed four-state bench-banks-6

ci-placed: ci-flow
	$(MAKE) -j 2 ci-early floorplan_check

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci

# global placement leaves a few cells in the notch until legalization, so the checks
# read the detailed placement, which costs about three minutes more; the placement timing
# repair is left to the flow, because its run time follows the timing of the netlist
# CI places without the routability and timing passes of global placement, which took 30
# of its 33 minutes in run r25 and change nothing that the checks read; a trial of the
# layout's placement sets MOOREA_CI_PLACE empty
MOOREA_CI_PLACE ?= GPL_ROUTABILITY_DRIVEN=0 GPL_TIMING_DRIVEN=0

ci-flow: floorplan
	$(ORFS) $(MOOREA_CI_PLACE) do-place

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(MOOREA_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

model:
	$(MAKE) -C models model

# hand-off views of the finished block in build/handoff: GDS, LEF, netlist, SPEF, the
# constraints of both modes, a Liberty model for each corner from a session of its own, and
# the Gray-bus report of the final database
HANDOFF = build/handoff
HANDOFF_VIEWS = cd $(ROOT) && export MOOREA_ROOT=$(ROOT) MOOREA_DATABASE=$(MOOREA_RESULTS)/6_final.odb \
	MOOREA_PARASITICS=$(MOOREA_RESULTS)/6_final.spef MOOREA_PLATFORM=$(MOOREA_PLATFORM) \
	MOOREA_LIB_DIR=$(MOOREA_WORK)/lib MOOREA_HANDOFF=$(HANDOFF) MOOREA_CONFIG=$(ROOT)/flow/config.mk

# a report left from an earlier database is removed first, so that only this run's report is copied
handoff: finish
	mkdir -p $(HANDOFF)
	cp $(MOOREA_RESULTS)/6_final.gds $(MOOREA_RESULTS)/6_final.spef $(HANDOFF)/
	cp constraints/func.sdc constraints/shift.sdc $(HANDOFF)/
	$(HANDOFF_VIEWS) MOOREA_CORNER=slow && $(MOOREA_OPENROAD) flow/handoff.tcl
	$(HANDOFF_VIEWS) MOOREA_CORNER=fast && $(MOOREA_OPENROAD) flow/handoff.tcl
	rm -f $(MOOREA_REPORTS)/gray_buses.txt $(HANDOFF)/gray_buses.txt
	$(MAKE) gray_report MOOREA_REPORT_DATABASE=$(MOOREA_RESULTS)/6_final.odb \
		MOOREA_REPORT_PARASITICS=$(MOOREA_RESULTS)/6_final.spef
	test -s $(MOOREA_REPORTS)/gray_buses.txt
	cp $(MOOREA_REPORTS)/gray_buses.txt $(HANDOFF)/

# the whole sign-off from a clean checkout: the design to GDS, every signoff check in
# both modes and all corners, and the project's own scripts; every part runs, and the
# target fails at the end if any part failed
signoff: handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/full || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) clock-trees || status=1; \
	$(MAKE) gray_report || status=1; \
	$(MAKE) slvt_share || status=1; \
	$(MAKE) floorplan_check || status=1; \
	exit $$status

# insertion and skew at both corners, each run whatever the other gives
clock-trees: $(MOOREA_MACRO_LIBS)
	status=0; \
	( $(MOOREA_TIMING) && MOOREA_CORNER=slow MOOREA_REPORT_FILE=$(MOOREA_REPORTS)/clock_tree_slow.txt \
		$(MOOREA_OPENROAD) tests/clock_report/clock_report.tcl ) || status=1; \
	( $(MOOREA_TIMING) && MOOREA_CORNER=fast MOOREA_REPORT_FILE=$(MOOREA_REPORTS)/clock_tree_fast.txt \
		$(MOOREA_OPENROAD) tests/clock_report/clock_report.tcl ) || status=1; \
	exit $$status

# a pattern through all 24 chains of a database, by default the finished one; the bad
# run breaks chain 17 and must report it
SCAN_DATABASE ?= $(MOOREA_RESULTS)/6_final.odb

scan-shift:
	tests/scan_shift/run.sh $(SCAN_DATABASE)

scan-shift-bad:
	tests/scan_shift/run.sh $(SCAN_DATABASE) --break-chain 17 | grep -q '^ *17 .*FAIL'

four-state:
	tests/four_state/run.sh

# the bench at NUM_BANKS = 6 on the full_load cases that scale with K, the four seeds of a
# case side by side; a run fails unless it prints BENCH PASS and no BENCH FAIL
BANKS_6 = build/bench_banks_6
BANKS_6_BENCH = $(BANKS_6)/obj/Vmoorea_imp_tb
BANKS_6_CASES = main alternate four_ports one_bank last_atoms one_bank_odd surplus_bound surplus_bound_odd \
	surplus_bound_late surplus_bound_groups cell_order cell_order_shuffled alternate_k region_k two_cells \
	large_cells port_orders two_cells_random
BENCH_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_LOG_FAILED = grep -q 'BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log

$(BANKS_6_BENCH): $(BENCH_FILES) $(wildcard rtl/models/*.sv) tests/four_state/ICGx1_ASAP7_75t_R.v
	mkdir -p $(BANKS_6)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module moorea_imp_tb -O2 \
		+define+MOOREA_NUM_BANKS=6 $(BENCH_FILES) rtl/models/*.sv tests/four_state/ICGx1_ASAP7_75t_R.v \
		--Mdir $(BANKS_6)/obj > $(BANKS_6)/build.log 2>&1 || { grep -m 5 Error $(BANKS_6)/build.log; exit 1; }

bench-banks-6: $(BANKS_6_BENCH)
	mkdir -p $(BANKS_6)/runs
	status=0; \
	for name in $(BANKS_6_CASES); do \
		for seed in 1 2 3 4; do \
			timeout 300 $(BANKS_6_BENCH) +test=full_load +case=$$name +seed=$$seed \
				> $(BANKS_6)/runs/$$name.$$seed.log 2>&1 & \
		done; \
		wait; \
		for seed in 1 2 3 4; do \
			log=$(BANKS_6)/runs/$$name.$$seed.log; \
			if $(BENCH_LOG_FAILED); then \
				echo "$$name seed $$seed: FAIL"; \
				grep -m 3 'BENCH FAIL' $$log; \
				status=1; \
			else \
				echo "$$name seed $$seed: pass"; \
			fi; \
		done; \
	done; \
	exit $$status

# long runs at NUM_BANKS = 6, outside CI: port_orders on 16 seeds, and on each of 36 seeds
# 2,000 steps of two_cells_random and 5,000 rounds of alternate, six runs at a time on the
# binary of bench-banks-6, about 21 minutes when every run passes
BANKS_6_LONG_RUNS = $(foreach seed,$(shell seq 1 16),port_orders:$(seed):) \
	$(foreach seed,$(shell seq 1 36),two_cells_random:$(seed):+steps=2000 alternate:$(seed):+rounds=5000)

bench-banks-6-long: $(BANKS_6_BENCH)
	mkdir -p $(BANKS_6)/long
	status=0; \
	for run in $(BANKS_6_LONG_RUNS); do \
		IFS=: read -r name seed options <<< "$$run"; \
		while [ $$(jobs -rp | wc -l) -ge 6 ]; do wait -n; done; \
		timeout 900 $(BANKS_6_BENCH) +test=full_load +case=$$name +seed=$$seed $$options \
			> $(BANKS_6)/long/$$name.$$seed.log 2>&1 & \
	done; \
	wait; \
	for run in $(BANKS_6_LONG_RUNS); do \
		IFS=: read -r name seed options <<< "$$run"; \
		log=$(BANKS_6)/long/$$name.$$seed.log; \
		if $(BENCH_LOG_FAILED); then \
			echo "$$name seed $$seed: FAIL"; \
			grep -m 1 'BENCH FAIL' $$log; \
			status=1; \
		else \
			echo "$$name seed $$seed: pass"; \
		fi; \
	done; \
	exit $$status

four-state-bad:
	tests/four_state/run.sh --bad

clean:
	rm -rf build/flow build/signoff build/model build/four_state build/scan_shift build/handoff
