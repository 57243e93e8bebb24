# 1.2 GHz grade source

GRADE_SOURCE := $(CURDIR)/build/1200/source
GRADE_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard grade/*.patch))

.PHONY: grade-source

# Copy the frozen RTL, model and testbench, and patch the copy with ECO 1's patches and then the
# grade's own, with no fuzz, as ECO 1's copy is made
$(GRADE_SOURCE)/patched: $(GRADE_PATCHES) $(ECO1_FROZEN)
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -rp rtl model tb $(GRADE_SOURCE)/
	@for patch_file in $(GRADE_PATCHES); do \
	  echo "grade-source: applying $$patch_file"; \
	  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(GRADE_SOURCE) \
	    < $$patch_file || { echo "grade-source: $$patch_file does not apply"; exit 1; }; \
	done
	touch $@

grade-source: $(GRADE_SOURCE)/patched
