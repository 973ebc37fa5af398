# testbench runs: Poppy for the team, Verilator as sign-off runs it

SIM_BUILD := $(BUILD)/tb
SIM_RUNS := workload latency core_reset ring_reset victim walker_race grant_order tracker_full parity backpressure random1 random2 c1_stalled_poison c2_ungranted c3_evict_retry c4_hot_bank r7_port_share r8_tracker_collide c5_ack_buffer c6_exclusive_clean m2_drain_snoop d1_evict_scrub d1_evict_retried d1_evict_queued d1_evict_snooped d2_held_line d3_retry_pair d4_status_reset d5_ack_dirty_reset d6_ready_workload d7_ack_port_held d8_grant_rotation
SIM_PERIOD := 1.111
SIM_THREADS := $(if $(filter-out 1 2 3 4,$(THREADS)),4,$(THREADS))
SIM_RTL := $(if $(wildcard rtl/files.f),-f rtl/files.f,$(SIM_BUILD)/prs_slice_stub.sv)
SIM_MODELS := $(sort $(wildcard tb/models/*.sv))
SIM_SOURCES := $(wildcard rtl/*.sv) $(SIM_MODELS) $(shell cat tb/files.f)
VERILATOR_BIN := $(SIM_BUILD)/verilator/prs_tb

sim_args = $(if $(filter random%,$(1)),+test=random +seed=$(patsubst random%,%,$(1)),+test=$(1)) +period_ns=$(SIM_PERIOD)

# a run passes when its last line is BENCH PASS
define sim_check
	@tail -n 1 $(SIM_BUILD)/$(1).log | grep -qx 'BENCH PASS' \
	  || { echo "$(1): FAILED, see $(SIM_BUILD)/$(1).log"; grep -m 5 -E 'ERROR|BENCH FAIL|Error' $(SIM_BUILD)/$(1).log; exit 1; }
endef

$(SIM_BUILD):
	mkdir -p $@

bench: | $(SIM_BUILD)
	@status=0; \
	for run in $(SIM_RUNS); do \
	  $(MAKE) --no-print-directory bench-one RUN=$$run || status=1; \
	done; \
	exit $$status

bench-one: | $(SIM_BUILD)
	@test -n "$(RUN)" || { echo "bench-one needs RUN=name, one of: $(SIM_RUNS)"; exit 2; }
	@start=$$(date +%s.%N); \
	poppy sim $(SIM_RTL) $(SIM_MODELS) -f tb/files.f --top prs_tb --seed 1 \
	  --threads 1 --build-threads $(SIM_THREADS) --cache $(SIM_BUILD)/poppy \
	  $(call sim_args,$(RUN)) > $(SIM_BUILD)/$(RUN).log 2>&1; \
	end=$$(date +%s.%N); \
	printf '%-12s %6.1f s  %s\n' $(RUN) $$(awk "BEGIN { print $$end - $$start }") "$$(tail -n 1 $(SIM_BUILD)/$(RUN).log)"
	$(call sim_check,$(RUN))

$(VERILATOR_BIN): $(SIM_SOURCES) tb/files.f | $(SIM_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
	  --top-module prs_tb -Mdir $(SIM_BUILD)/verilator -o prs_tb \
	  $(SIM_RTL) $(SIM_MODELS) -f tb/files.f > $(SIM_BUILD)/verilator.log 2>&1 \
	  || { tail -n 20 $(SIM_BUILD)/verilator.log; exit 1; }

bench-verilator: $(VERILATOR_BIN)
	@status=0; total_start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	  start=$$(date +%s.%N); \
	  case $$run in random*) args="+test=random +seed=$${run#random}";; *) args="+test=$$run";; esac; \
	  $(VERILATOR_BIN) $$args +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/$$run.verilator.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last="$$(grep -v '^- ' $(SIM_BUILD)/$$run.verilator.log | tail -n 1)"; \
	  printf '%-12s %6.1f s  %s\n' $$run $$(awk "BEGIN { print $$end - $$start }") "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	total_end=$$(date +%s.%N); \
	printf 'all runs     %6.1f s\n' $$(awk "BEGIN { print $$total_end - $$total_start }"); \
	exit $$status

.PHONY: bench bench-one bench-verilator
