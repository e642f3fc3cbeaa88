# release 1.3: the ignored-write flag as a metal-only ECO on release 1.2's final database
#
# Release 1.2's patches and then this ECO's apply to a copy of rtl/, tb/, tests/ and model/ under
# build/ignored_write/src, so that the frozen sources still build releases 1.1 and 1.2.

IW := ignored_write
IW_BUILD := build/$(IW)
IW_SRC := $(IW_BUILD)/src
IW_LOGS := $(IW_BUILD)/logs
IW_PATCHES := $(sort $(wildcard eco/mask_cost/*.patch)) $(sort $(wildcard eco/$(IW)/*.patch))

.PHONY: ignored-write-source

ignored-write-source: $(IW_SRC)/design.json

$(IW_BUILD)/stamps/src: $(IW_PATCHES) $(ECO_SOURCES) design.json scripts/eco_design.py eco/$(IW).mk FORCE
	$(call stamp)

# the cases are written again by the patched generator; release 1.1's files come out unchanged
$(IW_SRC)/design.json: $(IW_BUILD)/stamps/src
	rm -rf $(IW_SRC) && mkdir -p $(IW_SRC)
	cp -r rtl tb tests model $(IW_SRC)/
	for patch in $(IW_PATCHES); do patch -s -d $(IW_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	cd $(IW_SRC) && python3 model/gen_cases.py > ../gen_cases.log
	@$(call same_cases,tests/cases,$(IW_SRC)/tests/cases)
	python3 scripts/eco_design.py design.json $(IW_SRC) $@
