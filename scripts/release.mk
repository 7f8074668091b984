# release run

# The make rule of each configuration in signoff/, as NAME=TARGET with commas between the target's arguments. A
# configuration in signoff/ that has no rule here fails the release run, so that none can be left out of it.
RELEASE_RULES := kookaburra=signoff kookaburra_1200mhz=signoff-1200mhz kookaburra_eco=signoff-eco \
  kookaburra_eco_1200mhz=signoff-eco-1200mhz kookaburra_compact=signoff-compact,DERIVATIVE=compact \
  kookaburra_compact_rf=signoff-compact,DERIVATIVE=compact_rf
RELEASE_CONFIGS := $(sort $(wildcard signoff/*.toml))
RELEASE_RULE_CONFIGS := $(foreach rule,$(RELEASE_RULES),signoff/$(firstword $(subst =, ,$(rule))).toml)
RELEASE_FLAGS ?= --release
RELEASE_COMMAND = $(MAKE) --no-print-directory BUILD=$(BUILD) SIGNOFF_FLAGS="$(RELEASE_FLAGS)" {target}
release_record = python3 scripts/signoff_release.py $(foreach rule,$(RELEASE_RULES),--rule $(rule))

.PHONY: signoff-release signoff-release-fault

# Every configuration runs to its end, one at a time, even after a failed one, and the record then fails unless each
# verdict line is SIGNOFF PASS of its own configuration.
signoff-release:
	@mkdir -p $(BUILD)/signoff/release
	$(release_record) --record $(BUILD)/signoff/release.txt --logs $(BUILD)/signoff/release \
	  --command '$(RELEASE_COMMAND)' $(RELEASE_CONFIGS)

# Prepared logs in tests/cases stand in for the sign-off runs: a pass, the verdict of another configuration, a fail,
# a missing log, a build that stopped before sign-off and an unreadable configuration. One more configuration has no
# make rule.
RELEASE_FAULT := $(BUILD)/checks/release_fault
RELEASE_FAULT_RECORD := $(RELEASE_FAULT)/release.txt
signoff-release-fault:
	@mkdir -p $(RELEASE_FAULT)
	if $(release_record) --record $(RELEASE_FAULT_RECORD) --logs $(RELEASE_FAULT)/logs \
	  --command 'cat tests/cases/release_{name}.log' $(RELEASE_RULE_CONFIGS) \
	  signoff/kookaburra.limits.toml signoff/kookaburra_spare.toml > $(RELEASE_FAULT)/run.log; then \
	  echo "the release record passed failed and missing verdicts"; exit 1; fi
	awk -F '\t' '$$1 == "kookaburra" && $$3 == 0 && $$6 ~ /^SIGNOFF PASS kookaburra:/ { print; found = 1 } \
	  END { exit !found }' $(RELEASE_FAULT_RECORD)
	! grep '^MISS kookaburra:' $(RELEASE_FAULT_RECORD)
	grep '^MISS kookaburra_1200mhz: the verdict line names kookaburra, not kookaburra_1200mhz$$' $(RELEASE_FAULT_RECORD)
	grep '^MISS kookaburra_eco: SIGNOFF FAIL$$' $(RELEASE_FAULT_RECORD)
	grep '^MISS kookaburra_eco_1200mhz: no verdict line' $(RELEASE_FAULT_RECORD)
	grep '^MISS kookaburra_eco_1200mhz: make signoff-eco-1200mhz ended with exit 1$$' $(RELEASE_FAULT_RECORD)
	grep '^MISS kookaburra_compact: no verdict line' $(RELEASE_FAULT_RECORD)
	grep '^MISS kookaburra_compact_rf: SIGNOFF ERROR$$' $(RELEASE_FAULT_RECORD)
	grep '^MISS kookaburra_spare: no make rule' $(RELEASE_FAULT_RECORD)
	! grep 'limits' $(RELEASE_FAULT_RECORD)
	grep '^RELEASE FAIL: 1 of 7 configurations SIGNOFF PASS$$' $(RELEASE_FAULT_RECORD)
	$(release_record) --record $(RELEASE_FAULT)/pass.txt --logs $(RELEASE_FAULT)/pass_logs \
	  --command 'cat tests/cases/release_{name}.log' signoff/kookaburra.toml signoff/kookaburra.limits.toml \
	  > $(RELEASE_FAULT)/pass.log
	grep '^RELEASE PASS: 1 of 1 configurations SIGNOFF PASS$$' $(RELEASE_FAULT)/pass.txt

# README size
# The README must stay under 10 kB with one more column in its targets table. The fault pads a copy to the bound.
README_BOUND := 10240
readme_size = test $$(wc -c < $(1)) -lt $(README_BOUND) \
  || { echo "$(1) has $$(wc -c < $(1)) bytes, not under $(README_BOUND)"; false; }

.PHONY: check-readme check-readme-fault
check-readme:
	$(call readme_size,README.md)
	@echo "README.md has $$(wc -c < README.md) bytes, under $(README_BOUND)"

README_FAULT := $(BUILD)/checks/readme_fault
check-readme-fault:
	@mkdir -p $(README_FAULT)
	cp README.md $(README_FAULT)/README.md
	truncate -s $(README_BOUND) $(README_FAULT)/README.md
	if $(call readme_size,$(README_FAULT)/README.md) > $(README_FAULT)/check.log; then \
	  echo "the README check passed $(README_BOUND) bytes"; exit 1; fi
	grep 'has $(README_BOUND) bytes, not under' $(README_FAULT)/check.log
