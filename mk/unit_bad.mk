# Unit benches on planted faults

UNIT_BAD_DIR = $(SIM_DIR)/unit_bad
UNIT_BAD_FAULTS := lane_open_fill_all lane_open_early lane_remains_quantity lane_remains_granted lane_product \
  lane_slot pair_open pair_slot sequencer_allocating_reset sequencer_drain_early recip_busy_held

# Planted faults, each a replacement in one file of a copy of rtl/
# The quantity fault also takes its flag from the next row's quantity, so the granted fault
# plants the same mistake in step, where only a top order granted whole shows it.
UNIT_BAD_PLANT_lane_open_fill_all := pra_lane.sv 'open <= remains[STAGES-1] && !fill_all_local;' \
  'open <= remains[STAGES-1];'
UNIT_BAD_PLANT_lane_open_early := pra_lane.sv 'open <= remains[STAGES-1] && !fill_all_local;' \
  'open <= remains[STAGES-2] && !fill_all_local;'
UNIT_BAD_PLANT_lane_remains_quantity := pra_lane.sv "remaining2 != '0};" "quantity1 != '0};"
UNIT_BAD_PLANT_lane_remains_granted := pra_lane.sv "remaining2 != '0};" \
  "remaining2 != '0 || (top_delay[2] && grant_local != '0)};"
UNIT_BAD_PLANT_lane_product := pra_lane.sv '.b       (remaining4),' '.b       (remaining3),'
UNIT_BAD_PLANT_lane_slot := pra_lane.sv 'assign slot_out = slot_delay[STAGES];' \
  'assign slot_out = slot_delay[STAGES-1];'
UNIT_BAD_PLANT_pair_open := pra_lane_pair.sv 'open_row[2*lane] = even_open[lane];' 'open_row[2*lane] = lane_open[lane];'
UNIT_BAD_PLANT_pair_slot := pra_lane_pair.sv 'slot_row[2*lane*SLOT_W +: SLOT_W] = even_slot[lane*SLOT_W +: SLOT_W];' \
  'slot_row[2*lane*SLOT_W +: SLOT_W] = lane_slot[lane*SLOT_W +: SLOT_W];'

# The sequencer's reset no longer clears the allocation flag, the allocation and leftover
# passes enter their drain one cycle after they start, and the reciprocal unit's busy
# stays high after done. The first two reach no port of the sequencer, so its bench
# reads the pass state and the flag for them.
UNIT_BAD_PLANT_sequencer_allocating_reset := pra_sequencer.sv "levels_done <= '0;" "levels_done <= '0; if (1'b0)"
UNIT_BAD_PLANT_sequencer_drain_early := pra_sequencer.sv 'PASS_ALLOC, PASS_LEFTOVER: begin' \
  'PASS_ALLOC, PASS_LEFTOVER: begin pass_state <= PASS_DRAIN;'
UNIT_BAD_PLANT_recip_busy_held := pra_recip.sv 'end else if (done) begin' \
  "end else if (done) begin busy <= 1'b1; end else if (1'b0) begin"

# Bench that must catch each fault, and the line it must print
UNIT_BAD_BENCH_lane_open_fill_all := pra_lane_tb
UNIT_BAD_BENCH_lane_open_early := pra_lane_tb
UNIT_BAD_BENCH_lane_remains_quantity := pra_lane_tb
UNIT_BAD_BENCH_lane_remains_granted := pra_lane_tb
UNIT_BAD_BENCH_lane_product := pra_lane_tb
UNIT_BAD_BENCH_lane_slot := pra_lane_tb
UNIT_BAD_BENCH_pair_open := pra_lane_pair_tb
UNIT_BAD_BENCH_pair_slot := pra_lane_pair_tb
UNIT_BAD_BENCH_sequencer_allocating_reset := pra_sequencer_tb
UNIT_BAD_BENCH_sequencer_drain_early := pra_sequencer_tb
UNIT_BAD_BENCH_recip_busy_held := pra_recip_tb
UNIT_BAD_OPEN_RECORD := .quantity [0-9]*, grant [0-9]*, remaining [0-9]*, [a-z]
UNIT_BAD_GRANTED_WHOLE := open 1 with fill [0-9]*, expected 0 .quantity [1-9][0-9]*, grant [1-9][0-9]*, \
  remaining 0, [a-z]
UNIT_BAD_CAUGHT_lane_open_fill_all := open 1 with fill [0-9]*, expected 0 .quantity [0-9]*, grant [0-9]*, \
  remaining [1-9][0-9]*, fill all.
UNIT_BAD_CAUGHT_lane_open_early := open [01] with fill [0-9]*, expected [01] $(UNIT_BAD_OPEN_RECORD)
UNIT_BAD_CAUGHT_lane_remains_quantity := $(UNIT_BAD_GRANTED_WHOLE)
UNIT_BAD_CAUGHT_lane_remains_granted := $(UNIT_BAD_GRANTED_WHOLE)
UNIT_BAD_CAUGHT_lane_product := fill [0-9]*, expected [0-9]* at cycle
UNIT_BAD_CAUGHT_lane_slot := slot [0-9a-f]*, expected [0-9a-f]*
UNIT_BAD_CAUGHT_pair_open := differs from the eight-lane reference
UNIT_BAD_CAUGHT_pair_slot := differs from the eight-lane reference
UNIT_BAD_CAUGHT_sequencer_allocating_reset := pass state 0, allocation flag 1 after reset
UNIT_BAD_CAUGHT_sequencer_drain_early := pass [0-9]* in its drain after [0-9]* of [0-9]* rows
UNIT_BAD_CAUGHT_recip_busy_held := busy high in cycle 1 after done

.PHONY: sim-unit-bad

# Run one bench on a planted copy; it passes only when the bench fails with its line
# Arguments: fault
define unit_bad_run
	@rm -rf $(UNIT_BAD_DIR)/$(1)
	@python3 tests/compare/prefix_rtl.py --prefix '' --out $(UNIT_BAD_DIR)/$(1)/rtl --list $(UNIT_BAD_DIR)/$(1)/rtl.f \
	  --plant $(UNIT_BAD_PLANT_$(1)) $(filter rtl/%,$(SIM_RTL_FILES)) | grep 'planted'
	@cat $(UNIT_BAD_DIR)/$(1)/rtl.f > $(UNIT_BAD_DIR)/$(1)/unit.f
	@printf '%s\n' $(filter-out rtl/%,$(SIM_RTL_FILES)) >> $(UNIT_BAD_DIR)/$(1)/unit.f
	@log=$(UNIT_BAD_DIR)/$(1)/$(UNIT_BAD_BENCH_$(1)).log; \
	echo "sim-unit-bad: $(1) in $(UNIT_BAD_BENCH_$(1)), expecting: $(UNIT_BAD_CAUGHT_$(1))"; \
	$(SIM) sim -f $(UNIT_BAD_DIR)/$(1)/unit.f tests/unit/$(UNIT_BAD_BENCH_$(1)).sv --top $(UNIT_BAD_BENCH_$(1)) \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(UNIT_BAD_DIR)/cache --seed 1 \
	  $(addprefix -D ,$(SYNTH_DEFINES)) > $$log 2>&1; \
	code=$$?; \
	if ! tail -n 1 $$log | grep -qw PASS && grep -q '^ERROR.*$(UNIT_BAD_CAUGHT_$(1))' $$log; then \
	  grep -m 1 '^ERROR.*$(UNIT_BAD_CAUGHT_$(1))' $$log; \
	  echo "sim-unit-bad: $(1) caught, exit $$code, $$(grep -c '^ERROR' $$log) error lines, $$(tail -n 1 $$log)"; \
	else \
	  grep -E '^ERROR|FAIL|PASS' $$log | head -n 5; \
	  echo "sim-unit-bad: FAIL, $(1) was not caught as expected, exit $$code, log $$log"; \
	  exit 1; \
	fi

endef

sim-unit-bad:
	@mkdir -p $(UNIT_BAD_DIR)
	$(foreach fault,$(UNIT_BAD_FAULTS),$(call unit_bad_run,$(fault)))
	@echo "sim-unit-bad: every planted fault was caught"
