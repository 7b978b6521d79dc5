# Port comparison of two RTL versions

COMPARE_DIR := build/compare
COMPARE_TOP := batfish_pra_compare_tb
COMPARE_SHARED = $(sort $(wildcard macros/*.sv)) tests/unit/ICGx1_ASAP7_75t_R.sv tests/compare/batfish_pra_compare_tb.sv
COMPARE_SEEDS ?= 1 2 3 4
COMPARE_CYCLES ?= 500000
COMPARE_PROGRESS ?= 100000
COMPARE_BAD_CYCLES ?= 50000

# Mode of release 1.4 against rtl/, strict or stream
# Strict compares every port in every cycle. Stream compares the egress packet
# stream in order, leaves the egress timing free, bounds the cycles in which
# in_ready differs, and still compares the market-data bus and scan_out in
# every cycle. rtl/ has half release 1.4's packet ring, so it runs in stream mode.
COMPARE_RELEASE13_MODE := stream

# Old versions, each from a generated patch on a copy of rtl/, release 1.1 on release 1.2's copy
COMPARE_PATCH := sh tests/compare/rtl_patch.sh
COMPARE_COMMIT_release16 := f9b3f34
COMPARE_COMMIT_release15 := eb4128b
COMPARE_COMMIT_release13 := c7e1e8d
COMPARE_COMMIT_release12 := 17d66ce
COMPARE_COMMIT_release11 := 4eb9f7c
COMPARE_RELEASE16 := $(COMPARE_DIR)/release16
COMPARE_RELEASE15 := $(COMPARE_DIR)/release15
COMPARE_RELEASE13 := $(COMPARE_DIR)/release13
COMPARE_RELEASE12 := $(COMPARE_DIR)/release12
COMPARE_RELEASE11 := $(COMPARE_DIR)/release11

# Options of each pair
COMPARE_RELEASE11_OPTIONS := +window_data_undefined +idle_data_undefined +old=release_1.1 +new=release_1.2
COMPARE_RELEASE12_OPTIONS := +allow_zero_aggressor +old=release_1.2 +new=release_1.3
# Entries of the ring of rtl/, which bound where in_ready may differ in stream mode
COMPARE_RING_OPTIONS := +ring_limit=8
COMPARE_RELEASE13_OPTIONS := +old=release_1.4 +new=rtl $(COMPARE_RING_OPTIONS)
COMPARE_MODE_strict :=
COMPARE_MODE_stream := +stream

# Planted faults, each a replacement in the new side
# The first three go into release 1.3's ingress, the others into rtl/. The
# ring and product faults first show as in_ready differing while the versions
# are still in step.
COMPARE_PLANT_tag := pra_ingress.sv 'push_word[95:64] = header_tag;' \
  'push_word[95:64] = header_tag ^ (header_aggressor == 0);'
COMPARE_PLANT_rejected := pra_ingress.sv 'push_word[3:2] = STATUS_REJECTED;' \
  'push_word[3:2] = (header_aggressor == 0) ? STATUS_ZERO_AGGRESSOR : STATUS_REJECTED;'
COMPARE_PLANT_missing := pra_ingress.sv 'push_word[3:2] = STATUS_ZERO_AGGRESSOR;' 'push_word[3:2] = STATUS_OK;'
COMPARE_PLANT_record := pra_egress.sv 'fb_read_data[return_bank*BEAT_W +: BEAT_W] : beat;' \
  'fb_read_data[return_bank*BEAT_W +: BEAT_W] ^ (return_bank << 32) : beat;'
COMPARE_PLANT_md_late := batfish_pra.sv 'pra_md_pipe u_md_pipe (' \
  'logic md_valid_late = 0; logic [MD_W-1:0] md_data_late = 0; always_ff @(posedge clk) md_valid_late <= md_in_valid; always_ff @(posedge clk) md_data_late <= md_in_data; pra_md_pipe u_md_pipe (' \
  --plant batfish_pra.sv '.in_valid  (md_in_valid),' '.in_valid  (md_valid_late),' \
  --plant batfish_pra.sv '.in_data   (md_in_data),' '.in_data   (md_data_late),'
COMPARE_PLANT_drop := pra_egress.sv 'assign fifo_write = beat_go || bank_return;' \
  'assign fifo_write = (beat_go && !(state == EGRESS_ANSWER && packet_word[64])) || bank_return;'
COMPARE_PLANT_product := pra_lane.sv '.b       (remaining4),' '.b       (remaining3),'
COMPARE_PLANT_open := pra_lane.sv 'open <= remains[STAGES-1] && !fill_all_local;' 'open <= remains[STAGES-2] && !fill_all_local;'
COMPARE_PLANT_ring := pra_ingress.sv "< RING_POINTER_W'(RING_DEPTH);" "< RING_POINTER_W'(RING_DEPTH - 1);"
COMPARE_PLANT_latency := pra_egress.sv 'assign level_ready = levels_done != levels_released;' \
  'logic [3:0] levels_done_late; always_ff @(posedge clk) levels_done_late <= levels_done; assign level_ready = levels_done_late != levels_released;'

# Report line that each planted fault must give
COMPARE_CAUGHT_tag := out_data differs. zero-aggressor header outside bits 3:2
COMPARE_CAUGHT_rejected := out_data differs. header beat
COMPARE_CAUGHT_missing := out_data differs. zero-aggressor header gives status 0 and 0
COMPARE_CAUGHT_record_strict := out_data differs. record beat
COMPARE_CAUGHT_record_stream := out_data differs in egress beat [0-9]*. record beat
COMPARE_CAUGHT_md_late_strict := md_out_valid differs
COMPARE_CAUGHT_md_late_stream := md_out_valid differs
COMPARE_CAUGHT_drop_stream := out_data differs in egress beat [0-9]*. header beat
COMPARE_CAUGHT_latency_strict := out_valid differs
COMPARE_CAUGHT_product_stream := in_ready differs before release_1.4 took a header with 8 packets in its ring
COMPARE_CAUGHT_open_stream := out_data differs in egress beat [0-9]*. header beat
COMPARE_CAUGHT_ring_stream := in_ready differs before release_1.4 took a header with 8 packets in its ring

# The bound run plants nothing and sets the bound on differing in_ready cycles to 0
COMPARE_PLANT_bound :=
COMPARE_CAUGHT_bound_stream := in_ready differs in [0-9]* cycles. more than the bound of 0

# Four-lane derivative, release 1.5 against rtl/, both built from the design file's defines
# Each side gets its own prefixed copy of the defines, such as old_PRA_LANES.
# The lane-pair define turns on the bench's cases of the derivative.
COMPARE_L4_DESIGN := design_l4.json
COMPARE_L4_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(COMPARE_L4_DESIGN)"))["files"] if f.startswith("rtl/")))')
COMPARE_L4_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPARE_L4_DESIGN)")).get("defines", [])))')
COMPARE_L4_BENCH_DEFINES := COMPARE_LANE_PAIR
COMPARE_L4_SEEDS ?= 1 2 3 4 5 6 7 8
COMPARE_L4_CYCLES ?= 2000000
COMPARE_L4_OPTIONS := +stream +old=release_1.5_l4 +new=rtl_l4 $(COMPARE_RING_OPTIONS)

# Planted faults in the derivative's lane pair and row issue
COMPARE_L4_PLANT_swap := pra_lane_pair.sv 'odd_record[lane*32 +: 32] <= row_data[(2*lane + 1)*32 +: 32];' \
  'odd_record[lane*32 +: 32] <= row_data[2*lane*32 +: 32];' \
  --plant pra_lane_pair.sv ': row_data[2*lane*32 +: 32];' ': row_data[(2*lane + 1)*32 +: 32];'
COMPARE_L4_PLANT_lost := pra_lane_pair.sv 'even_fill <= lane_fill;' "even_fill <= '0;"
COMPARE_L4_PLANT_early := pra_lane_pair.sv 'fill_valid[lane] = lane_out_valid[lane] && out_second;' \
  'fill_valid[lane] = lane_out_valid[lane] && !out_second;'
COMPARE_L4_PLANT_top := pra_lane_pair.sv 'odd_top[lane] <= row_top[2*lane + 1];' 'odd_top[lane] <= row_top[2*lane];'
COMPARE_L4_PLANT_cadence := pra_sequencer.sv 'issue_gap <= issue_read && allocating;' 'issue_gap <= issue_read;'

# Report line that each planted fault of the derivative must give
COMPARE_L4_CAUGHT_swap := out_data differs in egress beat [0-9]*. record beat
COMPARE_L4_CAUGHT_lost := out_data differs in egress beat [0-9]*. header beat
COMPARE_L4_CAUGHT_early := no drain in [0-9]* cycles
COMPARE_L4_CAUGHT_top := out_data differs in egress beat [0-9]*. header beat
COMPARE_L4_CAUGHT_cadence := rtl_l4 does not read a row in this cycle of a leftover pass

# Wide-bank derivative, release 1.6 at four lanes against rtl/ with 64-bit level banks, in strict mode
# The old side takes the files and defines of release 1.6's four-lane design
# file from the header of its patch, and the new side those of its own design
# file, so no define list is shared. The bench stops before the first cycle
# unless the old side has eight 256x32 level banks and the new side four 256x64.
COMPARE_WIDE_DESIGN := design_l4_wide.json
COMPARE_WIDE_FILES := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(COMPARE_WIDE_DESIGN)"))["files"] if f.startswith("rtl/")))')
COMPARE_WIDE_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPARE_WIDE_DESIGN)")).get("defines", [])))')
COMPARE_WIDE_OLD_DESIGN := design_l4.json
COMPARE_WIDE_OLD_FILES = $(addprefix $(COMPARE_RELEASE16)/,$(shell $(COMPARE_PATCH) field tests/compare/release16.patch 'Design files'))
COMPARE_WIDE_OLD_DEFINES = $(shell $(COMPARE_PATCH) field tests/compare/release16.patch 'Design defines')
COMPARE_WIDE_BENCH_DEFINES := COMPARE_LANE_PAIR COMPARE_LEVEL_BANKS
COMPARE_WIDE_BANKS := +old_level_banks=8 +old_bank_width=32 +new_level_banks=4 +new_bank_width=64
COMPARE_WIDE_SEEDS ?= 1 2 3 4
COMPARE_WIDE_CYCLES ?= 2000000
COMPARE_WIDE_BAD_CYCLES ?= 5000
COMPARE_WIDE_OPTIONS := +old=release_1.6_l4 +new=rtl_l4_wide $(COMPARE_WIDE_BANKS)

# Planted faults in the wide banks' write data
COMPARE_WIDE_PLANT_swap := batfish_pra.sv '.wdata (lb_write_data[lane*64 +: 64]),' \
  '.wdata ({lb_write_data[lane*64 +: 32], lb_write_data[lane*64 + 32 +: 32]}),'
COMPARE_WIDE_PLANT_half := pra_lb_bank_wide.sv '.wd_in   (wdata),' ".wd_in   ({32'd0, wdata[31:0]}),"

# Report line that each planted fault of the wide banks must give
COMPARE_WIDE_CAUGHT_swap := out_data differs. record beat
COMPARE_WIDE_CAUGHT_half := out_data differs. header beat

# Stop message of the bank count
COMPARE_WIDE_CAUGHT_banks := elaborates [0-9]* level banks ([0-9]* of 256x32 and [0-9]* of 256x64) where [0-9]* of 256x[0-9]* are expected

.PHONY: compare compare-release11 compare-release11-strict compare-release12 compare-release13 compare-release13-latency \
  compare-l4 compare-wide compare-bad compare-l4-bad compare-wide-bad compare-wide-bad-banks compare-patch

compare: compare-release11 compare-release12 compare-release13 compare-release13-latency compare-l4 compare-wide

# Write prefixed copies of two versions and their file list
# Arguments: pair, old files, new files, plant on the new files, defines of the old side, defines of the new side
define compare_sources
	@rm -rf $(COMPARE_DIR)/$(1)
	@python3 tests/compare/prefix_rtl.py --prefix old_ --out $(COMPARE_DIR)/$(1)/old --list $(COMPARE_DIR)/$(1)/old.f \
	  $(addprefix --define ,$(5)) $(2)
	@python3 tests/compare/prefix_rtl.py --prefix new_ --out $(COMPARE_DIR)/$(1)/new --list $(COMPARE_DIR)/$(1)/new.f \
	  $(addprefix --define ,$(6)) $(if $(4),--plant $(4)) $(3)
	@cat $(COMPARE_DIR)/$(1)/old.f $(COMPARE_DIR)/$(1)/new.f > $(COMPARE_DIR)/$(1)/files.f
	@printf '%s\n' $(COMPARE_SHARED) >> $(COMPARE_DIR)/$(1)/files.f
endef

# Run a pair on every seed, each run passing on exit 0 with COMPARE PASS last
# Arguments: pair, plusargs
define compare_seeds
	@status=0; \
	for seed in $(COMPARE_SEEDS); do \
	  log=$(COMPARE_DIR)/$(1)/seed$$seed.log; \
	  echo "compare: $(1), seed $$seed, $(COMPARE_CYCLES) cycles"; \
	  $(call sim_run,$(COMPARE_DIR)/$(1)/files.f,$(COMPARE_TOP),$$seed,+cycles=$(COMPARE_CYCLES) \
	    +progress=$(COMPARE_PROGRESS) $(2),$$log,$(COMPARE_DIR)/cache) | grep --line-buffered -E '^(compare|COMPARE|ERROR)' || true; \
	  if [ "$$(cat $$log.exit)" = 0 ] && [ "$$(tail -n 1 $$log)" = "COMPARE PASS" ]; then \
	    echo "compare: $(1), seed $$seed passed"; \
	  else \
	    tail -n 5 $$log; \
	    echo "compare: $(1), seed $$seed FAILED, exit $$(cat $$log.exit), log $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
endef

# Old versions' trees
# A tree is written again whenever rtl/ or its patch changes, and its rule
# fails when the patch no longer gives the tree recorded in its header.
$(COMPARE_RELEASE16)/applied: tests/compare/release16.patch tests/compare/rtl_patch.sh rtl $(wildcard rtl/*)
	@$(COMPARE_PATCH) apply $< . $(@D)
	@touch $@

$(COMPARE_RELEASE15)/applied: tests/compare/release15.patch tests/compare/rtl_patch.sh rtl $(wildcard rtl/*)
	@$(COMPARE_PATCH) apply $< . $(@D)
	@touch $@

$(COMPARE_RELEASE13)/applied: tests/compare/release13.patch tests/compare/rtl_patch.sh rtl $(wildcard rtl/*)
	@$(COMPARE_PATCH) apply $< . $(@D)
	@touch $@

$(COMPARE_RELEASE12)/applied: tests/compare/release12.patch tests/compare/rtl_patch.sh rtl $(wildcard rtl/*)
	@$(COMPARE_PATCH) apply $< . $(@D)
	@touch $@

$(COMPARE_RELEASE11)/applied: tests/compare/release11.patch tests/compare/rtl_patch.sh $(COMPARE_RELEASE12)/applied
	@$(COMPARE_PATCH) apply $< $(COMPARE_RELEASE12) $(@D)
	@touch $@

# Release 1.1 against release 1.2
compare-release11: $(COMPARE_RELEASE11)/applied $(COMPARE_RELEASE12)/applied
	$(call compare_sources,release11_release12,$(COMPARE_RELEASE11)/rtl/*.sv,$(COMPARE_RELEASE12)/rtl/*.sv)
	$(call compare_seeds,release11_release12,$(COMPARE_RELEASE11_OPTIONS))

# Release 1.1 against release 1.2 with out_data compared while out_valid is low too
# Release 1.1 reloads out_data from the queue in idle cycles, where release 1.2
# holds it, so this run differs outside the reset window. It stays as a listed
# miss under compare-release11-strict in signoff/pending.
compare-release11-strict: $(COMPARE_RELEASE11)/applied $(COMPARE_RELEASE12)/applied
	$(call compare_sources,release11_strict,$(COMPARE_RELEASE11)/rtl/*.sv,$(COMPARE_RELEASE12)/rtl/*.sv)
	@log=$(COMPARE_DIR)/release11_strict/seed1.log; \
	echo "compare: release11_strict, seed 1, $(COMPARE_BAD_CYCLES) cycles"; \
	$(call sim_run,$(COMPARE_DIR)/release11_strict/files.f,$(COMPARE_TOP),1,+cycles=$(COMPARE_BAD_CYCLES) \
	  +progress=$(COMPARE_BAD_CYCLES) +report_limit=3 +window_data_undefined +old=release_1.1 +new=release_1.2,$$log,$(COMPARE_DIR)/cache) \
	  | grep --line-buffered -E '^(compare|COMPARE|ERROR)' || true; \
	if [ "$$(cat $$log.exit)" = 0 ] && [ "$$(tail -n 1 $$log)" = "COMPARE PASS" ]; then \
	  echo "compare: release11_strict passed"; \
	elif grep -q '^compare-release11-strict ' signoff/pending; then \
	  echo "compare: release11_strict FAILED, listed in signoff/pending, log $$log"; \
	else \
	  echo "compare: release11_strict FAILED, log $$log"; \
	  exit 1; \
	fi

# Release 1.2 against release 1.3, whose zero-aggressor status alone may differ
compare-release12: $(COMPARE_RELEASE12)/applied $(COMPARE_RELEASE13)/applied
	$(call compare_sources,release12_release13,$(COMPARE_RELEASE12)/rtl/*.sv,$(COMPARE_RELEASE13)/rtl/*.sv)
	$(call compare_seeds,release12_release13,$(COMPARE_RELEASE12_OPTIONS))

# Release 1.4 against rtl/ in the mode set above
compare-release13: $(COMPARE_RELEASE13)/applied
	@case "$(COMPARE_RELEASE13_MODE)" in \
	  strict|stream) echo "compare: release14_rtl in $(COMPARE_RELEASE13_MODE) mode" ;; \
	  *) echo "compare: FAIL, COMPARE_RELEASE13_MODE is '$(COMPARE_RELEASE13_MODE)', not strict or stream"; exit 1 ;; \
	esac
	$(call compare_sources,release14_rtl,$(COMPARE_RELEASE13)/rtl/*.sv,$(RTL_FILES))
	$(call compare_seeds,release14_rtl,$(COMPARE_MODE_$(COMPARE_RELEASE13_MODE)) $(COMPARE_RELEASE13_OPTIONS))

# Release 1.5 against rtl/, both at four lanes, in stream mode
# Arguments of compare_l4_sources: pair, plant on the new files
define compare_l4_sources
	$(call compare_sources,$(1),$(COMPARE_RELEASE15)/rtl/*.sv,$(COMPARE_L4_FILES),$(2),$(COMPARE_L4_DEFINES),$(COMPARE_L4_DEFINES))
	@{ printf '+define+%s\n' $(COMPARE_L4_BENCH_DEFINES); cat $(COMPARE_DIR)/$(1)/files.f; } > $(COMPARE_DIR)/$(1)/files.f.new
	@mv $(COMPARE_DIR)/$(1)/files.f.new $(COMPARE_DIR)/$(1)/files.f
endef

compare-l4: COMPARE_SEEDS = $(COMPARE_L4_SEEDS)
compare-l4: COMPARE_CYCLES = $(COMPARE_L4_CYCLES)
compare-l4: $(COMPARE_RELEASE15)/applied
	$(call compare_l4_sources,release15_l4)
	$(call compare_seeds,release15_l4,$(COMPARE_L4_OPTIONS))

# Release 1.6 against rtl/ with wide level banks, both at four lanes, in strict mode
# Arguments of compare_wide_sources: pair, old files, old defines, new defines, plant on the new files
define compare_wide_sources
	@[ -n "$(strip $(2))" ] && [ -n "$(strip $(3))" ] && [ -n "$(strip $(4))" ] || \
	  { echo "compare: FAIL, $(1) has no files or no defines for one of its sides"; exit 1; }
	$(call compare_sources,$(1),$(2),$(COMPARE_WIDE_FILES),$(5),$(3),$(4))
	@{ printf '+define+%s\n' $(COMPARE_WIDE_BENCH_DEFINES); cat $(COMPARE_DIR)/$(1)/files.f; \
	  echo tests/compare/batfish_pra_bank_probe.sv; } > $(COMPARE_DIR)/$(1)/files.f.new
	@mv $(COMPARE_DIR)/$(1)/files.f.new $(COMPARE_DIR)/$(1)/files.f
endef

compare-wide: COMPARE_SEEDS = $(COMPARE_WIDE_SEEDS)
compare-wide: COMPARE_CYCLES = $(COMPARE_WIDE_CYCLES)
compare-wide: $(COMPARE_RELEASE16)/applied
	$(call compare_wide_sources,release16_wide,$(COMPARE_WIDE_OLD_FILES),$(COMPARE_WIDE_OLD_DEFINES),$(COMPARE_WIDE_DEFINES))
	$(call compare_seeds,release16_wide,$(COMPARE_WIDE_OPTIONS))

# Stream mode on rtl/ with one more cycle before each fill header, which it must pass
compare-release13-latency: $(COMPARE_RELEASE13)/applied
	$(call compare_sources,release13_latency,$(COMPARE_RELEASE13)/rtl/*.sv,$(RTL_FILES),$(COMPARE_PLANT_latency))
	$(call compare_seeds,release13_latency,$(COMPARE_MODE_stream) +old=release_1.4 +new=rtl_late_header)

# Show the comparison failing on each planted fault
# The tag fault is also planted in release 1.2 against release 1.1, so the
# undefined-data rules of that pair are seen to pass a real difference on. The
# hold run puts release 1.1 on the new side, whose out_data must hold.
# Arguments: pair, plusargs, report line expected
define compare_bad_run
	@log=$(COMPARE_DIR)/$(1)/bad.log; \
	echo "compare-bad: $(1), expecting: $(3)"; \
	$(call sim_run,$(COMPARE_DIR)/$(1)/files.f,$(COMPARE_TOP),1,+cycles=$(COMPARE_BAD_CYCLES) \
	  +progress=$(COMPARE_BAD_CYCLES) +report_limit=3 $(2),$$log,$(COMPARE_DIR)/cache) \
	  | grep --line-buffered -E '^(compare|COMPARE|ERROR)' || true; \
	if [ "$$(cat $$log.exit)" != 0 ] && grep -qx 'COMPARE FAIL' $$log && grep -q '^ERROR.*compare: cycle [0-9]*, $(3)' $$log; then \
	  echo "compare-bad: $(1) failed as it should"; \
	else \
	  echo "compare-bad: FAIL, $(1) was not caught, exit $$(cat $$log.exit), log $$log"; \
	  exit 1; \
	fi
endef

# One planted fault in rtl/ against release 1.4
# Arguments: fault, mode, more plusargs
define compare_bad_release13
	$(call compare_sources,bad_$(1)_$(2),$(COMPARE_RELEASE13)/rtl/*.sv,$(RTL_FILES),$(COMPARE_PLANT_$(1)))
	$(call compare_bad_run,bad_$(1)_$(2),$(COMPARE_MODE_$(2)) $(COMPARE_RELEASE13_OPTIONS) $(3),$(COMPARE_CAUGHT_$(1)_$(2)))
endef

compare-bad: $(COMPARE_RELEASE11)/applied $(COMPARE_RELEASE12)/applied $(COMPARE_RELEASE13)/applied compare-l4-bad compare-wide-bad \
  compare-wide-bad-banks
	$(foreach plant,tag rejected missing,$(call compare_sources,bad_$(plant),$(COMPARE_RELEASE12)/rtl/*.sv,$(COMPARE_RELEASE13)/rtl/*.sv,$(COMPARE_PLANT_$(plant)))$(newline)$(call \
	  compare_bad_run,bad_$(plant),$(COMPARE_RELEASE12_OPTIONS),$(COMPARE_CAUGHT_$(plant)))$(newline))
	$(call compare_sources,bad_release11_tag,$(COMPARE_RELEASE11)/rtl/*.sv,$(COMPARE_RELEASE12)/rtl/*.sv,$(COMPARE_PLANT_tag))
	$(call compare_bad_run,bad_release11_tag,$(COMPARE_RELEASE11_OPTIONS),out_data differs. zero-aggressor header$$)
	$(call compare_sources,bad_hold,$(COMPARE_RELEASE12)/rtl/*.sv,$(COMPARE_RELEASE11)/rtl/*.sv)
	$(call compare_bad_run,bad_hold,$(COMPARE_RELEASE11_OPTIONS),out_data differs. new version does not hold)
	$(call compare_bad_release13,record,strict)
	$(call compare_bad_release13,record,stream)
	$(call compare_bad_release13,md_late,strict)
	$(call compare_bad_release13,md_late,stream)
	$(call compare_bad_release13,drop,stream)
	$(call compare_bad_release13,latency,strict)
	$(call compare_bad_release13,product,stream)
	$(call compare_bad_release13,open,stream)
	$(call compare_bad_release13,ring,stream)
	$(call compare_bad_release13,bound,stream,+in_ready_bound=0)
	@echo "compare-bad: every planted fault was caught"

# Show the derivative's comparison failing on each fault planted in its lane pair or row issue
compare-l4-bad: $(COMPARE_RELEASE15)/applied
	$(foreach plant,swap lost early top cadence,$(call compare_l4_sources,bad_l4_$(plant),$(COMPARE_L4_PLANT_$(plant)))$(newline)$(call \
	  compare_bad_run,bad_l4_$(plant),$(COMPARE_L4_OPTIONS),$(COMPARE_L4_CAUGHT_$(plant)))$(newline))
	@echo "compare-l4-bad: every fault planted in the derivative was caught"

# Show the wide pair failing on each fault planted in the wide banks
compare-wide-bad: COMPARE_BAD_CYCLES = $(COMPARE_WIDE_BAD_CYCLES)
compare-wide-bad: $(COMPARE_RELEASE16)/applied
	$(foreach plant,swap half,$(call compare_wide_sources,bad_wide_$(plant),$(COMPARE_WIDE_OLD_FILES),$(COMPARE_WIDE_OLD_DEFINES),$(COMPARE_WIDE_DEFINES),$(COMPARE_WIDE_PLANT_$(plant)))$(newline)$(call \
	  compare_bad_run,bad_wide_$(plant),$(COMPARE_WIDE_OPTIONS),$(COMPARE_WIDE_CAUGHT_$(plant)))$(newline))
	@echo "compare-wide-bad: every fault planted in the wide banks was caught"

# Show the bank count stopping the wide pair before its first cycle
# The first run builds the old side from rtl/ with the wide defines, which is
# how a define list shared by both sides goes wrong. The second builds the new
# side with release 1.6's defines, so it keeps its eight 256x32 banks.
# Arguments: pair, old files, old defines, new defines, names of the sides
define compare_wide_bank_stop
	$(call compare_wide_sources,$(1),$(2),$(3),$(4))
	@log=$(COMPARE_DIR)/$(1)/bad.log; \
	echo "compare-wide-bad-banks: $(1), expecting the bank count to stop the run"; \
	$(call sim_run,$(COMPARE_DIR)/$(1)/files.f,$(COMPARE_TOP),1,+cycles=$(COMPARE_WIDE_BAD_CYCLES) \
	  +progress=$(COMPARE_WIDE_BAD_CYCLES) $(5) $(COMPARE_WIDE_BANKS),$$log,$(COMPARE_DIR)/cache) \
	  | grep --line-buffered -E '^(compare|COMPARE|ERROR)' || true; \
	if [ "$$(cat $$log.exit)" != 0 ] && grep -qx 'COMPARE FAIL' $$log && \
	    grep -q '^ERROR.*compare: .* $(COMPARE_WIDE_CAUGHT_banks), so the run stops before its first cycle' $$log && \
	    ! grep -q '^compare: at cycle' $$log; then \
	  echo "compare-wide-bad-banks: $(1) stopped as it should"; \
	else \
	  echo "compare-wide-bad-banks: FAIL, $(1) did not stop on its bank count, exit $$(cat $$log.exit), log $$log"; \
	  exit 1; \
	fi
endef

compare-wide-bad-banks: $(COMPARE_RELEASE16)/applied
	$(call compare_wide_bank_stop,bad_banks_shared,$(COMPARE_WIDE_FILES),$(COMPARE_WIDE_DEFINES),$(COMPARE_WIDE_DEFINES),+old=rtl_l4_wide_as_old \
	  +new=rtl_l4_wide)
	$(call compare_wide_bank_stop,bad_banks_narrow,$(COMPARE_WIDE_OLD_FILES),$(COMPARE_WIDE_OLD_DEFINES),$(COMPARE_WIDE_OLD_DEFINES),+old=release_1.6_l4 \
	  +new=rtl_l4_narrow)
	@echo "compare-wide-bad-banks: the bank count stopped both runs"

# Write the version patches again, from the git history and the working tree's rtl/
compare-patch:
	@$(COMPARE_PATCH) write --design $(COMPARE_WIDE_OLD_DESIGN) tests/compare/release16.patch "release 1.6" $(COMPARE_COMMIT_release16)
	@$(COMPARE_PATCH) write tests/compare/release15.patch "release 1.5" $(COMPARE_COMMIT_release15)
	@$(COMPARE_PATCH) write tests/compare/release13.patch "release 1.3" $(COMPARE_COMMIT_release13)
	@$(COMPARE_PATCH) write tests/compare/release12.patch "release 1.2" $(COMPARE_COMMIT_release12)
	@$(COMPARE_PATCH) write tests/compare/release11.patch "release 1.1" $(COMPARE_COMMIT_release11) $(COMPARE_COMMIT_release12)

define newline


endef
