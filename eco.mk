# Release 2.1: restart counts by cause, an ECO on release 2.0's routed partition. Release 2.0's RTL,
# testbench and flow stay as they are; the change is the patches in eco/restart_counts, applied to a
# copy of the sources in $(ECO1_SRC), and the ECO's own stages below.
ECO1 = $(BUILD)/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = $(sort $(wildcard eco/restart_counts/*.patch))

# the patched copy of rtl/, tb/ and tests/cases/, written anew each time; a patch that does not apply
# stops the build
.PHONY: eco1-src
eco1-src:
	@rm -rf $(ECO1_SRC).new && mkdir -p $(ECO1_SRC).new/tests
	@cp -r rtl tb $(ECO1_SRC).new/ && cp -r tests/cases $(ECO1_SRC).new/tests/cases
	@for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1_SRC).new -p1 --no-backup-if-mismatch < $$patch || \
	    { echo "ECO PATCH FAIL: $$patch"; exit 1; }; done
	@rm -rf $(ECO1_SRC) && mv $(ECO1_SRC).new $(ECO1_SRC)
	@echo "eco1-src: $(ECO1_PATCHES) applied in $(ECO1_SRC)"
