# Port comparison of two RTL versions

COMPARE_DIR := build/compare
COMPARE_TOP := batfish_pra_compare_tb
COMPARE_SHARED = $(sort $(wildcard macros/*.sv)) tests/unit/ICGx1_ASAP7_75t_R.sv tests/compare/batfish_pra_compare_tb.sv
COMPARE_SEEDS ?= 1 2 3 4
COMPARE_CYCLES ?= 500000
COMPARE_PROGRESS ?= 100000
COMPARE_BAD_CYCLES ?= 50000

# Versions under comparison
COMPARE_ECO_SRC := build/$(DESIGN)_eco2/src
COMPARE_RELEASE11 := $(COMPARE_DIR)/release11
COMPARE_ECO_OPTIONS := +allow_zero_aggressor +old=release_1.2 +new=eco2
COMPARE_RELEASE11_OPTIONS := +window_data_undefined +idle_data_undefined +old=release_1.1 +new=release_1.2

# Planted faults, each a replacement in the ingress of the new side
COMPARE_PLANT_tag := pra_ingress.sv 'push_word[95:64] = header_tag;' \
  'push_word[95:64] = header_tag ^ (header_aggressor == 0);'
COMPARE_PLANT_rejected := pra_ingress.sv 'push_word[3:2] = STATUS_REJECTED;' \
  'push_word[3:2] = (header_aggressor == 0) ? STATUS_ZERO_AGGRESSOR : STATUS_REJECTED;'
COMPARE_PLANT_missing := pra_ingress.sv 'push_word[3:2] = STATUS_ZERO_AGGRESSOR;' 'push_word[3:2] = STATUS_OK;'

# Report line that each planted fault must give
COMPARE_CAUGHT_tag := out_data differs. zero-aggressor header outside bits 3:2
COMPARE_CAUGHT_rejected := out_data differs. header beat
COMPARE_CAUGHT_missing := out_data differs. zero-aggressor header gives status 0 and 0

.PHONY: compare compare-eco2 compare-release11 compare-release11-strict compare-bad compare-patch

compare: compare-eco2 compare-release11

# Write prefixed copies of two versions and their file list
# Arguments: pair, old files, new files, plant on the new files
define compare_sources
	@rm -rf $(COMPARE_DIR)/$(1)
	@python3 tests/compare/prefix_rtl.py --prefix old_ --out $(COMPARE_DIR)/$(1)/old --list $(COMPARE_DIR)/$(1)/old.f $(2)
	@python3 tests/compare/prefix_rtl.py --prefix new_ --out $(COMPARE_DIR)/$(1)/new --list $(COMPARE_DIR)/$(1)/new.f \
	  $(if $(4),--plant $(4)) $(3)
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

# Release 1.2 against the ECO 2 patched RTL
compare-eco2: $(COMPARE_ECO_SRC)/applied
	$(call compare_sources,eco2,$(RTL_FILES),$(addprefix $(COMPARE_ECO_SRC)/,$(RTL_FILES)))
	$(call compare_seeds,eco2,$(COMPARE_ECO_OPTIONS))

# Release 1.1 against release 1.2, from the committed patch on a copy of rtl/
$(COMPARE_RELEASE11)/applied: tests/compare/release11.patch $(wildcard rtl/*.sv)
	@rm -rf $(COMPARE_RELEASE11)
	@mkdir -p $(COMPARE_RELEASE11)
	@cp -r rtl $(COMPARE_RELEASE11)/
	@patch -p1 -s -d $(COMPARE_RELEASE11) --no-backup-if-mismatch -i $(abspath tests/compare/release11.patch)
	@if find $(COMPARE_RELEASE11) -name '*.rej' | grep -q .; then echo "compare: FAIL, release11.patch left rejects"; exit 1; fi
	@echo "compare: release 1.1 RTL in $(COMPARE_RELEASE11)/rtl"
	@touch $@

compare-release11: $(COMPARE_RELEASE11)/applied
	$(call compare_sources,release11_release12,$(addprefix $(COMPARE_RELEASE11)/,$(RTL_FILES)),$(RTL_FILES))
	$(call compare_seeds,release11_release12,$(COMPARE_RELEASE11_OPTIONS))

# Release 1.1 against release 1.2 with out_data compared while out_valid is low too
# Release 1.1 reloads out_data from the queue in idle cycles, where release 1.2
# holds it, so this run differs outside the reset window. It stays as a listed
# miss under compare-release11-strict in signoff/pending.
compare-release11-strict: $(COMPARE_RELEASE11)/applied
	$(call compare_sources,release11_strict,$(addprefix $(COMPARE_RELEASE11)/,$(RTL_FILES)),$(RTL_FILES))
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

# Show the comparison failing on each planted fault
# The tag fault is also planted in release 1.2 against release 1.1, so the
# undefined-data rules of that pair are seen to pass a real difference on. The
# last run puts release 1.1 on the new side, whose out_data must hold.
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

compare-bad: $(COMPARE_ECO_SRC)/applied $(COMPARE_RELEASE11)/applied
	$(foreach plant,tag rejected missing,$(call compare_sources,bad_$(plant),$(RTL_FILES),$(addprefix \
	  $(COMPARE_ECO_SRC)/,$(RTL_FILES)),$(COMPARE_PLANT_$(plant)))$(newline)$(call \
	  compare_bad_run,bad_$(plant),$(COMPARE_ECO_OPTIONS),$(COMPARE_CAUGHT_$(plant)))$(newline))
	$(call compare_sources,bad_release11_tag,$(addprefix $(COMPARE_RELEASE11)/,$(RTL_FILES)),$(RTL_FILES),$(COMPARE_PLANT_tag))
	$(call compare_bad_run,bad_release11_tag,$(COMPARE_RELEASE11_OPTIONS),out_data differs. zero-aggressor header$$)
	$(call compare_sources,bad_hold,$(RTL_FILES),$(addprefix $(COMPARE_RELEASE11)/,$(RTL_FILES)))
	$(call compare_bad_run,bad_hold,$(COMPARE_RELEASE11_OPTIONS),out_data differs. new version does not hold)
	@echo "compare-bad: every planted fault was caught"

# Regenerate the release 1.1 patch, which needs the git history
compare-patch:
	@sh tests/compare/release11_patch.sh tests/compare/release11.patch

define newline


endef
