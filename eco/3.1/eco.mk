# ----------------------------------------------------------------
# eco.mk
# Release 3.1 source copy and its make includes
# ----------------------------------------------------------------

# Release 3.0's RTL, testbench and models stay as they are. The change
# of release 3.1 is a set of patches that make applies to a copy in
# build/eco/src, which the change's synthesis, testbench, models and
# sign-off read.
ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS  := $(wildcard rtl/*.sv rtl/*.f rtl/sram_models/*.sv rtl/cell_models/*.sv tb/*.sv tb/*.txt model/*.m)

$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(ECO_INPUTS) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	    echo "$$patch"; \
	done > $@.tmp
	sed -i 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f $(ECO_SRC)/rtl/models.f $(ECO_SRC)/rtl/cell_models.f
	mv $@.tmp $@

eco-source: $(ECO_SRC)/applied.txt

.PHONY: eco-source

-include eco/model.mk
-include eco/bench.mk
-include eco/flow.mk
