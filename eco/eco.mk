# ----------------------------------------------------------------
# eco.mk
# Release 1.1 source copy and its bench
# ----------------------------------------------------------------

# Release 1.0's RTL and bench stay as they are. The change of release
# 1.1 is a set of patches that make applies to a copy in build/eco/src,
# which is what the ECO's synthesis, bench and sign-off read.
ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS  := $(wildcard rtl/*.sv rtl/*.f rtl/sram_models/*.sv tb/*.sv tb/*.txt)

$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(ECO_INPUTS) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	    echo "$$patch"; \
	done > $@.tmp
	sed -i 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f $(ECO_SRC)/rtl/models.f
	mv $@.tmp $@

eco-source: $(ECO_SRC)/applied.txt

# Every run of the copy's runs.txt, as make bench does for release 1.0
bench-eco: $(ECO_SRC)/applied.txt
	$(MAKE) --no-print-directory bench TB_DIR=$(ECO)/tb TB_RUNS=$(ECO_SRC)/tb/runs.txt \
	    TB_LISTS="$(ECO_SRC)/rtl/files.f $(ECO_SRC)/rtl/models.f" \
	    TB_FILES="$(ECO_SRC)/tb/rct_ref_model.sv $(ECO_SRC)/tb/amarante_rct_tb.sv"

.PHONY: eco-source bench-eco
