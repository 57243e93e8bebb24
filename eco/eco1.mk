# ECO 1 build

ECO1_DIR := $(CURDIR)/build/eco1
ECO1_SOURCE := $(ECO1_DIR)/source
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_model.patch eco/eco1_tb.patch
ECO1_FROZEN := $(wildcard rtl/*.sv model/*.sv tb/*.sv)

.PHONY: eco1-source eco1-synth eco1-block

# Copy the frozen RTL, model and testbench, and patch the copy. The patches take no fuzz and
# leave no reject files, so a hunk that has drifted stops the build.
$(ECO1_SOURCE)/patched: $(ECO1_PATCHES) $(ECO1_FROZEN)
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -rp rtl model tb $(ECO1_SOURCE)/
	@for patch_file in $(ECO1_PATCHES); do \
	  echo "eco1-source: applying $$patch_file"; \
	  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO1_SOURCE) \
	    < $$patch_file || { echo "eco1-source: $$patch_file does not apply"; exit 1; }; \
	done
	touch $@

eco1-source: $(ECO1_SOURCE)/patched

# Synthesize the patched RTL with the base flow's settings into its own build folder
eco1-synth: eco1-source
	$(MAKE) --no-print-directory synth BUILD=$(ECO1_DIR)/synth DESIGN_FILE=$(CURDIR)/eco/eco1_design.json

# Build the 1.0 GHz block from the patched RTL with the base flow's settings, from synthesis to GDS
eco1-block: eco1-source
	$(MAKE) --no-print-directory finish BUILD=$(ECO1_DIR)/flow DESIGN_FILE=$(CURDIR)/eco/eco1_design.json
