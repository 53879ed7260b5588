# Patched sources of the design

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_CONFIG := signoff/kirksville_reg_eco.toml

.PHONY: eco-source test-model-eco check-function-eco check-formal-eco

eco-source: $(ECO_BUILD)/src.log

# Locked sources and the patches, in the order they are applied
ECO_SOURCE_DIRS := rtl model tb tests/cases
ECO_SOURCES := $(sort $(shell find $(ECO_SOURCE_DIRS) -type f ! -path '*/__pycache__/*' ! -name '*.pyc'))
ECO_PATCHES := eco/rtl.patch eco/rtl_repairs.patch eco/model.patch eco/tb.patch eco/tb_repairs.patch eco/cases.patch

# Stop on a missing patch, which would otherwise leave its part unpatched
$(ECO_PATCHES):
	@echo "eco: $@ does not exist, so the ECO sources cannot be made" >&2
	@exit 1

$(ECO_BUILD)/src.stamp: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ECO_SOURCE_DIRS))

# Copy the sources and patch them. Fuzz is off because every patch is written
# against the files as the patches before it leave them, so a hunk that only
# fits with fuzz means that the patch and its base disagree. Git's binary
# patches need git apply.
$(ECO_BUILD)/src.log: $(ECO_BUILD)/src.stamp
	@echo "eco: copying $(words $(ECO_SOURCES)) files of $(ECO_SOURCE_DIRS) to $(ECO_SRC)"
	@rm -rf $@ $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -p --parents $(ECO_SOURCES) $(ECO_SRC)
	@: > $@.new
	@set -o pipefail; \
	for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    if grep -q '^GIT binary patch' $$patch; then \
	        (cd $(ECO_SRC) && GIT_CEILING_DIRECTORIES=$$(cd .. && pwd -P) git apply --verbose $(CURDIR)/$$patch); \
	    else \
	        patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -i $(CURDIR)/$$patch; \
	    fi 2>&1 | tee -a $@.new || { echo "eco: $$patch does not apply" >&2; exit 1; }; \
	done
	@mv $@.new $@

# Make the patched RTL files, which the design's synthesis reads
$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv))): $(ECO_BUILD)/src.log ;

# Model unit tests and case files of the patched copy
test-model-eco: $(ECO_BUILD)/src.log
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model/tests

# Testbench, coverage and mutants of the patched RTL
check-function-eco: $(ECO_BUILD)/src.log
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants

# Proofs that the mutants which the bench cannot catch change no port, on the patched RTL
check-formal-eco: $(ECO_BUILD)/src.log
	python3 formal/run.py --rtl $(ECO_SRC)/rtl --out $(ECO_BUILD)/formal
