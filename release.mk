# earlier releases, rebuilt from their own commits in clones under build/releases

SHELL := /bin/bash
THREADS ?= 8

RELEASES_DIR := build/releases
RELEASE_NAMES := 1.0 1.1 1.2 1.3 2.0 3.0 4.0 5.0 4.1 5.1

# each release's commit, its release target, the filled DEF that the target builds with its digest,
# and the target's steps that failed in the release run (its open items)
RELEASE_1.0_COMMIT := 3d56aa19b436c86a90cb937885dff7b44717348e
RELEASE_1.0_TARGET := signoff
RELEASE_1.0_DEF := build/ningaui_sfe/fill.def
RELEASE_1.0_OPEN :=

# release 1.0's run compared its DEF with signoff-05's byte for byte and recorded no digest, so the
# rebuild prints the digest instead of checking it
RELEASE_1.0_DIGEST :=

RELEASE_1.1_COMMIT := 3d8fc795b78d3a189d7e1798c3aa87e41997eaee
RELEASE_1.1_TARGET := signoff
RELEASE_1.1_DEF := build/ningaui_sfe/fill.def
RELEASE_1.1_DIGEST := c2a81e622fa486bdca0e7e29e62e4e1bc5d1a92c08db3c90e20e9da4fa1d0d98
RELEASE_1.1_OPEN := compare-liberty

RELEASE_1.2_COMMIT := 1c2c8d6bce6e6f941cd361d6dbda768a82962e1c
RELEASE_1.2_TARGET := mask-cost-signoff
RELEASE_1.2_DEF := build/mask_cost/fill.def
RELEASE_1.2_DIGEST := 4cc3edec6519e297ce434ae5219e0b4571568b92ecc9294a9dea5c23d0b4fccd
RELEASE_1.2_OPEN := mask-cost-compare

RELEASE_1.3_COMMIT := cc63c327776c3b46ca5c0097950d9cfc7356466e
RELEASE_1.3_TARGET := ignored-write-signoff
RELEASE_1.3_DEF := build/ignored_write/fill.def
RELEASE_1.3_DIGEST := 40d78bc132b182e8810311f35e852e56e4121d6892dc7a1753c64065357fe0a4
RELEASE_1.3_OPEN :=

# release 2.0, the 900 MHz grade: make signoff runs the sign-off command on the grade's and the 800 MHz
# configurations with the project's checks (16 steps)
RELEASE_2.0_COMMIT := d094a9214c2a69321c0ff4179d910fe74ae956db
RELEASE_2.0_TARGET := signoff
RELEASE_2.0_DEF := build/ningaui_sfe/fill.def
RELEASE_2.0_DIGEST := 0a1769afd8a7339a88da8a9fe73f0a7fccdc87e0bbe7c9ce93a318eaee959385
RELEASE_2.0_OPEN :=

# the derivatives and the 1 GHz grade, each with its own release command
RELEASE_3.0_COMMIT := 965e6ca799a8b3daba34185a90b2175433edd945
RELEASE_3.0_TARGET := rect-signoff
RELEASE_3.0_DEF := build/ningaui_sfe_rect/fill.def
RELEASE_3.0_DIGEST := e224b669054492c9c327afe4d0ade287d7c72e124524ff068a8fda0d351281ff
RELEASE_3.0_OPEN :=

RELEASE_4.0_COMMIT := d2bce8b3d97f2e55d8c8b49bb0d85bd5ee05fb6c
RELEASE_4.0_TARGET := ram64-signoff
RELEASE_4.0_DEF := build/ningaui_sfe_ram64/fill.def
RELEASE_4.0_DIGEST := 805d6dcd8b7bbdaacba3aec7c0c2d66d6e930c6f3776a8d4d52219879d797740
RELEASE_4.0_OPEN :=

RELEASE_5.0_COMMIT := 8fbbe9719d5b2b34305614ae232218011a6dad45
RELEASE_5.0_TARGET := g1000-signoff
RELEASE_5.0_DEF := build/ningaui_sfe_1000/fill.def
RELEASE_5.0_DIGEST := b36760321a181c0c13dadd5a8381876212bd47bb002b7ebf23a681b71614fc13
RELEASE_5.0_OPEN :=

# releases 4.1 and 5.1, from the commit of releases 2.1 to 5.1; 4.1's views missed the SS agreement
RELEASE_4.1_COMMIT := bc276c46847d133866caab72932b44dd9ffeb59e
RELEASE_4.1_TARGET := ram64-signoff
RELEASE_4.1_DEF := build/ningaui_sfe_ram64/fill.def
RELEASE_4.1_DIGEST := 2b9470989845d1636c409aea2244f0f75beef0140d09747993523286a170fc93
RELEASE_4.1_OPEN := ram64-views

RELEASE_5.1_COMMIT := bc276c46847d133866caab72932b44dd9ffeb59e
RELEASE_5.1_TARGET := g1000-signoff
RELEASE_5.1_DEF := build/ningaui_sfe_1000/fill.def
RELEASE_5.1_DIGEST := f50bfb5816f73749d5dabb4796ec8f7249a8620193d6ccb0970d507638100ff7
RELEASE_5.1_OPEN :=

# The first steps of releases 1.2 and 1.3 check the previous release's filled DEF against its digest,
# but no rule of theirs names that DEF, which the fill stage writes beside fill.odb. The release runs
# had built it with the previous release's target, so the rebuild makes that layout first.
RELEASE_1.2_BEFORE := gds
RELEASE_1.3_BEFORE := mask-cost-gds

RELEASE ?=
RELEASE_COMMIT = $(RELEASE_$(RELEASE)_COMMIT)
RELEASE_TARGET ?= $(RELEASE_$(RELEASE)_TARGET)
RELEASE_BEFORE ?= $(if $(filter $(RELEASE_TARGET),$(RELEASE_$(RELEASE)_TARGET)),$(RELEASE_$(RELEASE)_BEFORE))
RELEASE_DIR = $(RELEASES_DIR)/$(RELEASE)
RELEASE_DEF ?= $(RELEASE_DIR)/$(RELEASE_$(RELEASE)_DEF)
RELEASE_DIGEST ?= $(RELEASE_$(RELEASE)_DIGEST)
RELEASE_OPEN = $(RELEASE_$(RELEASE)_OPEN)
RELEASE_LOG = $(RELEASES_DIR)/$(RELEASE).log
RELEASE_HOME = $(RELEASES_DIR)/$(RELEASE).home
RELEASE_TEST = $(RELEASES_DIR)/test

release_known = test -n "$(filter $(RELEASE),$(RELEASE_NAMES))" -a "$(words $(RELEASE))" = 1 \
    || { echo "FAIL $@: RELEASE must be one of $(RELEASE_NAMES), not '$(RELEASE)'"; exit 1; }

# the DEF against a digest; with no digest recorded, the DEF's own is printed
define release_digest_check
test -f $(1) || { echo "FAIL release-digest: no filled DEF at $(1)"; exit 1; }; \
digest=$$(sha256sum < $(1) | cut -c1-64); \
[ $${#digest} -eq 64 ] || { echo "FAIL release-digest: no digest of $(1)"; exit 1; }; \
if [ -z "$(2)" ]; then echo "release $(RELEASE) records no digest of its filled DEF; $(1) is $$digest"; \
elif [ "$$digest" = "$(2)" ]; then echo "PASS release-digest: $(1) is release $(RELEASE)'s ($$digest)"; \
else echo "FAIL release-digest: $(1) is $$digest, release $(RELEASE)'s is $(2)"; exit 1; fi
endef

# The release target's log against its release run: the steps that failed must be exactly those that
# failed in the release run, and the exit status must agree with them.
define release_outcome_check
summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -n 1); \
failed=$$(sed -n 's/^failed: //p' $(1) | tail -n 1); \
expected="$(RELEASE_OPEN)"; \
if [ -z "$$summary" ]; then echo "FAIL release-outcome: no step summary in $(1) (exit status $(2))"; exit 1; \
elif [ "$$failed" != "$$expected" ] || { [ $(2) -eq 0 ] && [ -n "$$expected" ]; } || { [ $(2) -ne 0 ] && [ -z "$$expected" ]; }; then \
    echo "FAIL release-outcome: make $(RELEASE_$(RELEASE)_TARGET) gave $$summary, failed '$$failed' (exit status $(2)), release $(RELEASE)'s run failed '$$expected'"; exit 1; \
else echo "PASS release-outcome: make $(RELEASE_$(RELEASE)_TARGET) gave $$summary$${failed:+ ($$failed)}, as in release $(RELEASE)'s run"; fi
endef

.PHONY: release-clone release-rebuild release-digest release-rebuild-test

# A clone that stands already is taken only at the release's commit with no file changed, so that a
# second call goes on with the stages that the first one built. Sign-off's lock check compares a
# project with the lock folder that stands beside it, so none may stand beside the clone, or the old
# release would be judged against files that were locked later.
release-clone:
	@$(release_known)
	@if [ -e $(RELEASES_DIR)/shared ]; then echo "FAIL release-clone: a lock folder, $(RELEASES_DIR)/shared, stands beside the clone"; exit 1; fi
	@if [ -e $(RELEASE_DIR) ]; then \
	    top=$$(git -C $(RELEASE_DIR) rev-parse --show-toplevel 2>/dev/null); \
	    [ "$$top" = "$$(cd $(RELEASE_DIR) && pwd -P)" ] \
	        || { echo "FAIL release-clone: $(RELEASE_DIR) is not a clone of its own; remove it"; exit 1; }; \
	    head=$$(git -C $(RELEASE_DIR) rev-parse HEAD); \
	    [ "$$head" = "$(RELEASE_COMMIT)" ] \
	        || { echo "FAIL release-clone: $(RELEASE_DIR) is at $$head, not at release $(RELEASE)'s commit $(RELEASE_COMMIT); remove it"; exit 1; }; \
	    changed=$$(git -C $(RELEASE_DIR) status --porcelain --untracked-files=no); \
	    [ -z "$$changed" ] || { echo "FAIL release-clone: $(RELEASE_DIR) has changed files:"; echo "$$changed"; exit 1; }; \
	    echo "release-clone: $(RELEASE_DIR) is at $(RELEASE_COMMIT), taken as it stands"; \
	else \
	    mkdir -p $(RELEASES_DIR) && rm -rf $(RELEASE_DIR).new && \
	    git clone --quiet --no-checkout "$$(git rev-parse --show-toplevel)" $(RELEASE_DIR).new && \
	    git -C $(RELEASE_DIR).new checkout --quiet --detach $(RELEASE_COMMIT) && \
	    mv $(RELEASE_DIR).new $(RELEASE_DIR) && \
	    echo "release-clone: $(RELEASE_DIR) cloned at $(RELEASE_COMMIT)"; \
	fi
	cd $(RELEASE_DIR) && signoff lock

# The release's targets run as in the release run: a top-level make with an empty HOME and none of
# this make's flags, exports or command-line variables, which make passes on in the environment, but
# THREADS. It is called as plain make, so that make -n only prints it.
RELEASE_UNSET = MAKEFLAGS MFLAGS GNUMAKEFLAGS MAKELEVEL CLK_PERIOD_PS \
    $(foreach definition,$(MAKEOVERRIDES),$(firstword $(subst :, ,$(subst =, ,$(definition)))))
RELEASE_MAKE = cd $(RELEASE_DIR) && env $(addprefix -u ,$(sort $(RELEASE_UNSET))) HOME=$(abspath $(RELEASE_HOME)) \
    make THREADS=$(THREADS)

release-rebuild: release-clone
	@mkdir -p $(RELEASE_HOME)
	@if [ -n "$(RELEASE_BEFORE)" ]; then \
	    echo "release-rebuild: make THREADS=$(THREADS) $(RELEASE_BEFORE) in $(RELEASE_DIR), the layout that its first step checks"; \
	    ( $(RELEASE_MAKE) $(RELEASE_BEFORE) ) > $(RELEASES_DIR)/$(RELEASE).before.log 2>&1 \
	        || { tail -n 25 $(RELEASES_DIR)/$(RELEASE).before.log; echo "FAIL release-rebuild: make $(RELEASE_BEFORE) failed in $(RELEASE_DIR)"; exit 1; }; \
	fi
	@echo "release-rebuild: make THREADS=$(THREADS) $(RELEASE_TARGET) in $(RELEASE_DIR)"
	@set -o pipefail; status=0; \
	( $(RELEASE_MAKE) $(RELEASE_TARGET) ) 2>&1 | tee $(RELEASE_LOG) || status=$$?; \
	if [ "$(RELEASE_TARGET)" = "$(RELEASE_$(RELEASE)_TARGET)" ]; then \
	    $(call release_outcome_check,$(RELEASE_LOG),$$status); \
	elif [ $$status -ne 0 ]; then echo "FAIL release-rebuild: make $(RELEASE_TARGET) failed in $(RELEASE_DIR)"; exit 1; fi
	@$(call release_digest_check,$(RELEASE_DEF),$(RELEASE_DIGEST))

release-digest:
	@$(release_known)
	@$(call release_digest_check,$(RELEASE_DEF),$(RELEASE_DIGEST))

# The rebuilt DEF must pass against its own digest and fail against one with every digit changed,
# and made-up logs of the release target with other failed steps or no summary must fail the
# outcome check. Nothing is rebuilt.
release-rebuild-test:
	@$(release_known)
	@test -f $(RELEASE_DEF) || { echo "FAIL release-rebuild-test: no filled DEF at $(RELEASE_DEF); rebuild release $(RELEASE) first"; exit 1; }
	@mkdir -p $(RELEASE_TEST)
	@sha256sum < $(RELEASE_DEF) | cut -c1-64 > $(RELEASE_TEST)/digest
	@tr 0-9a-f 1-9a-f0 < $(RELEASE_TEST)/digest > $(RELEASE_TEST)/digest_wrong
	@$(call release_digest_check,$(RELEASE_DEF),$$(cat $(RELEASE_TEST)/digest))
	@! ( $(call release_digest_check,$(RELEASE_DEF),$$(cat $(RELEASE_TEST)/digest_wrong)) ) > $(RELEASE_TEST)/digest_wrong.log
	@grep "^FAIL release-digest: .*, release $(RELEASE)'s is $$(cat $(RELEASE_TEST)/digest_wrong)$$" $(RELEASE_TEST)/digest_wrong.log

	@if [ -n "$(RELEASE_OPEN)" ]; then printf 'failed: %s\n' "$(RELEASE_OPEN)"; fi > $(RELEASE_TEST)/outcome_same.txt
	@echo "$$(( 12 - $(words $(RELEASE_OPEN)) )) passed, $(words $(RELEASE_OPEN)) failed" >> $(RELEASE_TEST)/outcome_same.txt
	@$(call release_outcome_check,$(RELEASE_TEST)/outcome_same.txt,$(if $(RELEASE_OPEN),1,0))
	@if [ -n "$(RELEASE_OPEN)" ]; then echo "12 passed, 0 failed"; else printf 'failed: gds\n11 passed, 1 failed\n'; fi \
	    > $(RELEASE_TEST)/outcome_other.txt
	@! ( $(call release_outcome_check,$(RELEASE_TEST)/outcome_other.txt,$(if $(RELEASE_OPEN),0,1)) ) > $(RELEASE_TEST)/outcome_other.log
	@grep '^FAIL release-outcome: ' $(RELEASE_TEST)/outcome_other.log
	@echo "make: *** [Makefile:268: signoff] Error 2" > $(RELEASE_TEST)/outcome_cut.txt
	@! ( $(call release_outcome_check,$(RELEASE_TEST)/outcome_cut.txt,2) ) > $(RELEASE_TEST)/outcome_cut.log
	@grep '^FAIL release-outcome: no step summary' $(RELEASE_TEST)/outcome_cut.log
	@echo "PASS release-rebuild-test: a wrong digest, other failed steps and a log without a summary are refused"

# The four parts built from the present sources must give their releases' filled DEFs (2.1, 3.1, 4.2
# and 5.2) byte for byte, by the releases' digest check against the digest that each release's views
# keep.
DIGEST_PART_l := $(DESIGN)
DIGEST_PART_rect := $(DESIGN)_rect
DIGEST_PART_ram64 := $(DESIGN)_ram64
DIGEST_PART_g1000 := $(DESIGN)_1000
DIGEST_FILE_l := views/release-2.1/fill.def.sha256
DIGEST_FILE_rect := views/release-3.1/fill.def.sha256
DIGEST_FILE_ram64 := views/release-4.2/fill.def.sha256
DIGEST_FILE_g1000 := views/release-5.2/fill.def.sha256
digest_def = build/$(DIGEST_PART_$(1))/fill.def
define digest_expected
expected=$$(awk '$$2 == "fill.def" {print $$1}' $(DIGEST_FILE_$(1))); \
[ $${#expected} -eq 64 ] || { echo "FAIL $(1)-digest: no digest of fill.def in $(DIGEST_FILE_$(1))"; exit 1; }
endef

.PHONY: l-digest l-digest-test rect-digest rect-digest-test ram64-digest ram64-digest-test g1000-digest g1000-digest-test

l-digest l-digest-test: override RELEASE := 2.1
rect-digest rect-digest-test: override RELEASE := 3.1
ram64-digest ram64-digest-test: override RELEASE := 4.2
g1000-digest g1000-digest-test: override RELEASE := 5.2

l-digest rect-digest ram64-digest g1000-digest: %-digest:
	$(MAKE) --no-print-directory PART=$(DIGEST_PART_$*) THREADS=$(THREADS) build/$(DIGEST_PART_$*)/fill.odb
	@$(call digest_expected,$*); $(call release_digest_check,$(call digest_def,$*),$$expected)

# one component moved by one database unit
l-digest-test rect-digest-test ram64-digest-test g1000-digest-test: %-digest-test:
	@test -f $(call digest_def,$*) || { echo "FAIL $*-digest-test: no filled DEF at $(call digest_def,$*); run make $*-digest first"; exit 1; }
	@mkdir -p $(RELEASE_TEST)
	@awk '!done && match($$0, /\+ PLACED \( [0-9]+ /) { x = substr($$0, RSTART + 11, RLENGTH - 12); \
	    $$0 = substr($$0, 1, RSTART + 10) (x + 1) " " substr($$0, RSTART + RLENGTH); done = 1 } { print }' \
	    $(call digest_def,$*) > $(RELEASE_TEST)/$*_moved.def
	@! cmp -s $(call digest_def,$*) $(RELEASE_TEST)/$*_moved.def
	@! ( $(call digest_expected,$*); $(call release_digest_check,$(RELEASE_TEST)/$*_moved.def,$$expected) ) \
	    > $(RELEASE_TEST)/$*_moved.log
	@grep "^FAIL release-digest: .*$*_moved.def is [0-9a-f]*, release $(RELEASE)'s is [0-9a-f]\{64\}$$" $(RELEASE_TEST)/$*_moved.log
	@echo "PASS $*-digest-test: a DEF with one component moved is refused"
