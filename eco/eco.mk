# Late metal-only fixes (ECO): the copy of the frozen tree with the patches
# of eco/, the search for free spare cells, and the ECO's sign-off.
# doc/plan.rst ("Late fixes (ECO)") gives the method, eco/README.rst the
# patch format.  Included by the Makefile, after tools/tools.mk and
# flow/flow.mk, whose variables it reads.
#
#   make eco-copy            copy the frozen tree's RTL and scripts to
#                            build/eco/src and apply eco/*.patch in name order
#   make eco-copy-check      the copy is the frozen revision plus the patches
#   make eco-copy-fails      the copy and its check refuse faulty inputs
#   make eco-frozen-check    the checkout's own RTL and scripts are the frozen ones
#   make eco-spares ECO_KIND=nand2 ECO_AT="45 45"
#                            free spares of a kind nearest to a point
#   make eco-spares-test     the spare search on spares of its own making
#   make eco-config-check    the ECO sign-off configurations against the base ones
#   make eco-config-fails    that check refuses faulty configurations
#   make eco-signoff         sign-off of the ECO layouts, tile first

PYTHON ?= python3
SIGNOFF ?= signoff
BUILD ?= build

# Folders
ECO_DIR ?= $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH_DIR ?= eco
ECO_PATCHES = $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
# The frozen revision: in an ECO checkout, the release commit (HEAD there
# holds only the eco/ files on top of it)
ECO_FROZEN_REV ?= HEAD
# What the copy holds: the RTL, benches, constraints, design descriptions,
# flow and sign-off scripts and the make files that run them
ECO_SRC_PATHS := Makefile designs rtl tb constraints flow scripts tools tests model signoff
ECO_DESIGNS := irc_tile irc_top
ECO_COPY = $(PYTHON) scripts/eco_copy.py

.PHONY: eco-copy eco-copy-check eco-copy-fails eco-frozen-check eco-spares eco-spares-test \
	eco-config-check eco-config-fails eco-signoff eco-signoff-tile eco-signoff-top

# The copy is made beside the old one and takes its place only once every
# patch has applied; a patch that does not apply exactly (no fuzz, no
# reversed or already applied hunk) stops the target and leaves the old copy.
eco-copy:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new $(ECO_DIR)/designs
	@git archive --format=tar -o $(ECO_DIR)/frozen.tar $(ECO_FROZEN_REV) -- $(ECO_SRC_PATHS) \
		|| { echo "eco-copy: FAIL: git archive of $(ECO_FROZEN_REV) failed"; rm -rf $(ECO_SRC).new; exit 1; }
	@tar -xf $(ECO_DIR)/frozen.tar -C $(ECO_SRC).new && rm -f $(ECO_DIR)/frozen.tar
	@echo "eco-copy: $(ECO_SRC) from $(ECO_FROZEN_REV) ($$(git rev-parse --short $(ECO_FROZEN_REV))): $(ECO_SRC_PATHS)"
	@if [ -z "$(ECO_PATCHES)" ]; then \
		echo "eco-copy: no patch in $(ECO_PATCH_DIR)/ (*.patch): the copy is the frozen tree, unchanged"; fi
	@for patch in $(ECO_PATCHES); do \
		case $$patch in /*) file=$$patch ;; *) file=$(CURDIR)/$$patch ;; esac; \
		echo "eco-copy: applying $$patch"; \
		patch -d $(ECO_SRC).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -i $$file \
			> $(ECO_DIR)/patch.log 2>&1; result=$$?; sed 's/^/  /' $(ECO_DIR)/patch.log; \
		if [ $$result -ne 0 ]; then \
			echo "eco-copy: FAIL: $$patch does not apply to $(ECO_FROZEN_REV) after the patches before it; $(ECO_SRC) is left as it was"; \
			rm -rf $(ECO_SRC).new; exit 1; \
		fi; \
	done
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)
	@{ echo "frozen revision $$(git rev-parse $(ECO_FROZEN_REV))"; \
	  for patch in $(ECO_PATCHES); do echo "patch $$patch $$(sha256sum < $$patch | cut -d' ' -f1)"; done; } > $(ECO_DIR)/src.txt
	@rm -f $(addprefix $(ECO_DIR)/designs/,$(addsuffix .json,$(ECO_DESIGNS)))
	@for design in $(ECO_DESIGNS); do \
		$(ECO_COPY) design $(ECO_SRC)/designs/$$design.json $(ECO_DIR)/designs/$$design.json --root $(ECO_SRC) || exit 1; \
	done
	@$(ECO_COPY) check --rev $(ECO_FROZEN_REV) --copy $(ECO_SRC) --paths $(ECO_SRC_PATHS) --patches $(ECO_PATCHES)

eco-copy-check:
	@$(ECO_COPY) check --rev $(ECO_FROZEN_REV) --copy $(ECO_SRC) --paths $(ECO_SRC_PATHS) --patches $(ECO_PATCHES)

eco-frozen-check:
	@$(ECO_COPY) frozen --rev $(ECO_FROZEN_REV) --paths $(ECO_SRC_PATHS)

# Faulty inputs, each in a folder of its own under build/eco/test: a patch
# whose context is not in the file (after one that applies), and a copy with
# a file changed that no patch names; and, as the case that must pass, a
# patch made as eco/README.rst says (diff -ruN of an edited copy), which
# changes one file and adds another.
ECO_TEST := $(ECO_DIR)/test
ECO_TEST_FILE := rtl/irc_pkg.sv
ECO_TEST_NEW := rtl/eco_copy_test.sv
eco-copy-fails:
	@rm -rf $(ECO_TEST)/copy && mkdir -p $(ECO_TEST)/copy/none $(ECO_TEST)/copy/good $(ECO_TEST)/copy/bad
	@status=0; test=$(ECO_TEST)/copy; \
	refused() { if [ $$1 -eq 0 ]; then echo "eco-copy-fails: $$2: passed a faulty input"; status=1; \
		elif ! grep -qE "$$4" $$3; then echo "eco-copy-fails: $$2: refused, but not for the fault made ($$3)"; status=1; \
		else echo "eco-copy-fails: $$2: refused, as it must"; grep -E "$$4" $$3 | head -2 | sed 's/^/  /'; fi; }; \
	$(MAKE) --no-print-directory eco-copy ECO_DIR=$$test/base ECO_PATCH_DIR=$$test/none > $$test/base.log 2>&1 \
		|| { echo "eco-copy-fails: the copy without patches failed ($$test/base.log)"; exit 1; }; \
	grep -q "no patch in $$test/none/" $$test/base.log && grep -q "is identical to" $$test/base.log \
		&& echo "eco-copy-fails: no patch: said so, and the copy is identical, as it must" \
		|| { echo "eco-copy-fails: no patch: FAIL ($$test/base.log)"; status=1; }; \
	cp -a $$test/base/src $$test/base/edit; \
	{ echo "// eco-copy-fails: a line added by a test patch"; cat $$test/base/src/$(ECO_TEST_FILE); } > $$test/base/edit/$(ECO_TEST_FILE); \
	echo "// eco-copy-fails: a file added by a test patch" > $$test/base/edit/$(ECO_TEST_NEW); \
	(cd $$test/base && diff -ruN src edit) > $$test/good/001_test.patch; \
	[ -s $$test/good/001_test.patch ] || { echo "eco-copy-fails: the test patch was not written"; exit 1; }; \
	$(MAKE) --no-print-directory eco-copy ECO_DIR=$$test/good/out ECO_PATCH_DIR=$$test/good > $$test/good.log 2>&1; \
	if [ $$? -eq 0 ] && grep -q "changed \['$(ECO_TEST_FILE)'\], added \['$(ECO_TEST_NEW)'\], deleted none" $$test/good.log; then \
		echo "eco-copy-fails: a patch that applies: applied, and the check names $(ECO_TEST_FILE) changed and $(ECO_TEST_NEW) added, as it must"; \
	else echo "eco-copy-fails: a patch that applies: FAIL ($$test/good.log)"; status=1; fi; \
	cp $$test/good/001_test.patch $$test/bad/001_test.patch; \
	{ echo "--- a/$(ECO_TEST_FILE)"; echo "+++ b/$(ECO_TEST_FILE)"; echo "@@ -1,2 +1,3 @@"; \
	  echo " // eco-copy-fails: a context line that the file does not hold"; echo "+// a second test line"; echo " "; } \
		> $$test/bad/002_context.patch; \
	$(MAKE) --no-print-directory eco-copy ECO_DIR=$$test/base ECO_PATCH_DIR=$$test/bad > $$test/bad.log 2>&1; \
	refused $$? "a patch whose context is not in the file" $$test/bad.log "002_context.patch does not apply"; \
	$(ECO_COPY) check --rev $(ECO_FROZEN_REV) --copy $$test/base/src --paths $(ECO_SRC_PATHS) > $$test/bad_left.log 2>&1 \
		&& echo "eco-copy-fails: the copy before the failed run is left unchanged, as it must" \
		|| { echo "eco-copy-fails: the failed run changed the old copy ($$test/bad_left.log)"; status=1; }; \
	echo "// a change that no patch names" >> $$test/base/src/$(ECO_TEST_FILE); \
	$(ECO_COPY) check --rev $(ECO_FROZEN_REV) --copy $$test/base/src --paths $(ECO_SRC_PATHS) > $$test/changed.log 2>&1; \
	refused $$? "a copy with a file changed that no patch names" $$test/changed.log "$(ECO_TEST_FILE) is changed in the copy"; \
	rm -rf $$test/base $$test/good/out; exit $$status

# Free spares of one kind nearest to a point, on a routed database
ECO_LEVEL ?= irc_tile
ECO_DB ?= $(BUILD)/pnr/$(ECO_LEVEL)/final.odb
ECO_KIND ?=
ECO_AT ?=
ECO_NEAR ?=
ECO_COUNT ?= 5
ECO_EXCLUDE ?=
eco-spares:
	@mkdir -p $(ECO_DIR)
	@ECO_DB=$(ECO_DB) ECO_KIND=$(ECO_KIND) ECO_AT="$(ECO_AT)" ECO_NEAR="$(ECO_NEAR)" ECO_COUNT=$(ECO_COUNT) \
		ECO_EXCLUDE="$(ECO_EXCLUDE)" $(PNR) -exit flow/eco/spares.tcl > $(ECO_DIR)/spares.log 2>&1; status=$$?; \
	grep "^eco_spares" $(ECO_DIR)/spares.log || { echo "eco-spares: no result ($(ECO_DIR)/spares.log)"; status=1; }; \
	exit $$status

# The search's own cases on a spare group made in memory, then the search
# on the database as it is (no spares: it must refuse) and on a missing one
ECO_TEST_DB ?= $(TILE_PNR)/floorplan.odb
eco-spares-test:
	@mkdir -p $(ECO_TEST)/spares
	@status=0; test=$(ECO_TEST)/spares; \
	ECO_TEST_DB=$(ECO_TEST_DB) $(PNR) -exit flow/eco/spares_test.tcl > $$test/cases.log 2>&1 || status=1; \
	grep -E "^eco_spares" $$test/cases.log || { echo "eco-spares-test: no result ($$test/cases.log)"; status=1; }; \
	refused() { if [ $$1 -eq 0 ]; then echo "eco-spares-test: $$2: passed a faulty input"; status=1; \
		elif ! grep -qE "$$4" $$3; then echo "eco-spares-test: $$2: refused, but not for the fault made ($$3)"; status=1; \
		else echo "eco-spares-test: $$2: refused, as it must"; grep -E "$$4" $$3 | sed 's/^/  /'; fi; }; \
	$(MAKE) --no-print-directory eco-spares ECO_DIR=$$test ECO_DB=$(ECO_TEST_DB) ECO_KIND=nand2 ECO_AT="0 0" > $$test/none.log 2>&1; \
	refused $$? "eco-spares on $(ECO_TEST_DB), which has no spare" $$test/none.log "FAIL: the database has no spare"; \
	$(MAKE) --no-print-directory eco-spares ECO_DIR=$$test ECO_DB=$$test/missing.odb ECO_KIND=nand2 ECO_AT="0 0" > $$test/missing.log 2>&1; \
	refused $$? "eco-spares on a missing database" $$test/missing.log "FAIL: database .* is missing"; \
	$(MAKE) --no-print-directory eco-spares ECO_DIR=$$test ECO_DB=$(ECO_TEST_DB) ECO_KIND=nand3 ECO_AT="0 0" > $$test/kind.log 2>&1; \
	refused $$? "eco-spares with a kind outside the naming" $$test/kind.log "FAIL: unknown kind"; \
	exit $$status

# The ECO sign-off configurations: each validated by signoff, and held to
# its base configuration by the project's own check
ECO_CONFIGS := irc_tile irc_top
ECO_CONFIG_CHECK = $(PYTHON) scripts/eco_config_check.py
eco-config-check:
	@mkdir -p $(ECO_DIR); status=0; for name in $(ECO_CONFIGS); do \
		echo "eco-config-check: signoff validate signoff/$${name}_eco.toml"; \
		$(SIGNOFF) validate signoff/$${name}_eco.toml > $(ECO_DIR)/validate_$$name.log 2>&1 || status=1; \
		sed 's/^/  /' $(ECO_DIR)/validate_$$name.log; \
		$(ECO_CONFIG_CHECK) --base signoff/$$name.toml --eco signoff/$${name}_eco.toml || status=1; \
	done; exit $$status

eco-config-fails:
	@mkdir -p $(ECO_TEST)/config
	@status=0; test=$(ECO_TEST)/config; \
	refused() { if [ $$1 -eq 0 ]; then echo "eco-config-fails: $$2: passed a faulty configuration"; status=1; \
		elif ! grep -qE "$$4" $$3; then echo "eco-config-fails: $$2: refused, but not for the fault made ($$3)"; status=1; \
		else echo "eco-config-fails: $$2: refused, as it must"; grep -E "$$4" $$3 | head -2 | sed 's/^/  /'; fi; }; \
	try() { $(ECO_CONFIG_CHECK) --base signoff/irc_tile.toml --eco $$test/$$1.toml > $$test/$$1.log 2>&1; }; \
	sed 's/^keep = /kept = /' signoff/irc_tile_eco.toml > $$test/kept.toml; \
	$(SIGNOFF) validate $$test/kept.toml > $$test/kept.log 2>&1; \
	refused $$? "signoff validate on a key the tool does not know (frozen.kept)" $$test/kept.log "unknown setting frozen.kept"; \
	sed 's/^keep = .*/keep = ["pins", "outline"]/' signoff/irc_tile_eco.toml > $$test/no_base_layers.toml; \
	try no_base_layers; refused $$? "keep without base_layers" $$test/no_base_layers.log "keep lacks base_layers"; \
	sed 's/"base_layers"/"base-layers"/' signoff/irc_tile_eco.toml > $$test/misspelt.toml; \
	$(SIGNOFF) validate $$test/misspelt.toml > $$test/misspelt_validate.log 2>&1 \
		&& echo "eco-config-fails: keep with base-layers: signoff validate accepts it ($$(cat $$test/misspelt_validate.log))"; \
	try misspelt; refused $$? "keep with base-layers, which the tool does not define" $$test/misspelt.log "not a kind of the tool"; \
	sed 's/^include = .*/include = "signoff\/irc_top.limits.toml"/' signoff/irc_tile_eco.toml > $$test/other_limits.toml; \
	try other_limits; refused $$? "another limits file" $$test/other_limits.log "include differs"; \
	sed '0,/^load_ff = 4/s//load_ff = 3/' signoff/irc_tile_eco.toml > $$test/port_load.toml; \
	try port_load; refused $$? "a port load changed" $$test/port_load.log "timing differs"; \
	sed 's|^start = .*|start = "build/eco/pnr/irc_tile/final.def"|' signoff/irc_tile_eco.toml > $$test/start_eco.toml; \
	try start_eco; refused $$? "start on the ECO layout" $$test/start_eco.log "frozen.start"; \
	exit $$status

# Sign-off of the ECO layouts (build/eco/pnr/LEVEL), tile first, since the
# top reads its views.  There is no ECO layout in this release.
eco-signoff: eco-signoff-tile eco-signoff-top
eco-signoff-tile:
	$(SIGNOFF) run signoff/irc_tile_eco.toml $(SIGNOFF_RUN_ARGS)
eco-signoff-top: eco-signoff-tile
	$(SIGNOFF) run signoff/irc_top_eco.toml $(SIGNOFF_RUN_ARGS)
