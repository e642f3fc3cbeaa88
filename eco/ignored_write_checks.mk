# release 1.3: checks against release 1.2's final database, and release 1.2's references

IW_HELD_WIRES = python3 scripts/check_held_wires.py --changed $(IW_CHANGED_NETS) $(IW_START_DEF)

.PHONY: ignored-write-held-wires ignored-write-held-wires-test check-frozen-build-1.2 check-frozen-build-1.2-test \
    release-1.2-reference

# Every net off the changed list keeps release 1.2's wiring, and so do the clock and port nets where
# listed. A tie net, listed or not, may only lose branches, and a clock, port or scan_en net may only
# gain them.
ignored-write-held-wires: $(IW_START_DEF) $(IW_FINAL_DEF) $(IW_CHANGED_NETS)
	$(IW_HELD_WIRES) $(IW_FINAL_DEF)

# one M3 wire of the first plain signal net off the list moved by one track (36 database units), and
# a new M2 wire on the first tie net; each must fail on that net alone
ignored-write-held-wires-test: $(IW_START_DEF) $(IW_FINAL_DEF) $(IW_CHANGED_NETS)
	@mkdir -p $(IW_TEST)
	awk -v named=$(IW_TEST)/moved_net.txt 'FILENAME == ARGV[1] { listed[$$1] = 1; next } \
	    /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	    nets && $$1 == "-" { name = $$2; plain = !(name in listed) } \
	    nets && (/\( PIN |\( [^ ]+ [LH] \)/ || (/\+ USE / && !/\+ USE SIGNAL/)) { plain = 0 } \
	    nets && plain && !done && $$2 == "ROUTED" && $$3 == "M3" && $$9 == "*" { \
	        $$5 += 36; done = 1; print name > named } \
	    { print }' $(IW_CHANGED_NETS) $(IW_FINAL_DEF) > $(IW_TEST)/neighbour_moved.def
	test -s $(IW_TEST)/moved_net.txt
	! $(IW_HELD_WIRES) $(IW_TEST)/neighbour_moved.def > $(IW_TEST)/neighbour_moved.log
	grep "^FAIL check_held_wires: held net $$(cat $(IW_TEST)/moved_net.txt) was rerouted" $(IW_TEST)/neighbour_moved.log
	test $$(grep -c '^FAIL' $(IW_TEST)/neighbour_moved.log) -eq 1
	awk -v named=$(IW_TEST)/tie_net.txt '$$1 == "-" && $$3 ~ /^TIELO/ { tie[$$2] = "L" } \
	    $$1 == "-" && $$3 ~ /^TIEHI/ { tie[$$2] = "H" } \
	    /^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	    nets && $$1 == "-" { name = $$2; driven = 0 } \
	    nets { for (i = 1; i + 3 <= NF; i++) if ($$i == "(" && $$(i + 3) == ")" && tie[$$(i + 1)] == $$(i + 2)) driven = 1 } \
	    { print } \
	    nets && driven && !done && $$2 == "ROUTED" && $$5 ~ /^[0-9]+$$/ && $$6 ~ /^[0-9]+$$/ && $$NF != ";" { \
	        printf "      NEW M2 ( %d %d ) ( %d * )\n", $$5, $$6, $$5 + 144; done = 1; print name > named }' \
	    $(IW_FINAL_DEF) > $(IW_TEST)/tie_wire_added.def
	test -s $(IW_TEST)/tie_net.txt
	! $(IW_HELD_WIRES) $(IW_TEST)/tie_wire_added.def > $(IW_TEST)/tie_wire_added.log
	grep -E "^FAIL check_held_wires: tie net $$(cat $(IW_TEST)/tie_net.txt) has [0-9]+ new or moved shapes" \
	    $(IW_TEST)/tie_wire_added.log
	test $$(grep -c '^FAIL' $(IW_TEST)/tie_wire_added.log) -eq 1

# Release 1.3 starts from release 1.2's filled DEF, which make rebuilds byte for byte from the frozen
# sources. The digest is that of release 1.2's DEF (views/release-1.2).
check-frozen-build-1.2 check-frozen-build-1.2-test: FROZEN_DIGEST := views/release-1.2/fill.def.sha256

check-frozen-build-1.2: $(IW_START_DEF) views/release-1.2/fill.def.sha256
	@if $(call frozen_matches,$<); then echo "PASS check-frozen-build-1.2: $< is release 1.2's"; \
	else echo "FAIL check-frozen-build-1.2: $< differs from release 1.2's ($(FROZEN_DIGEST))"; exit 1; fi

# the same DEF with its first placed cell one site (54 database units) further east must fail
check-frozen-build-1.2-test: $(IW_START_DEF) views/release-1.2/fill.def.sha256
	@mkdir -p $(IW_TEST)
	$(call frozen_matches,$<)
	awk -v named=$(IW_TEST)/moved_cell.txt '!done && $$1 == "-" && $$4 == "+" && $$5 == "PLACED" && $$6 == "(" { \
	    $$7 += 54; done = 1; print $$2 > named } { print }' $< > $(IW_TEST)/cell_moved.def
	! cmp -s $< $(IW_TEST)/cell_moved.def
	! $(call frozen_matches,$(IW_TEST)/cell_moved.def)
	@echo "PASS check-frozen-build-1.2-test: a DEF with $$(cat $(IW_TEST)/moved_cell.txt) moved one site is refused"

# Release 1.2's LEF and Liberty views, as make mask-cost-views wrote them, and its insertion tables,
# kept as the reference of release 1.3. The views are taken as made, since the reference must be the
# release's own files and not views written again by later scripts.
release-1.2-reference: $(ECO_BUILD)/stamps/views
	$(ECO_MAKE) $(foreach view,$(REFERENCE_VIEWS),-o $(ECO_BUILD)/views/$(view)) release-reference \
	    RELEASE_OUT=views/release-1.2 RELEASE_TEXT="release 1.2 (commit 1c2c8d6, run release-1.2)"
