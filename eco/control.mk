# Release 1.1: block-aligned CONTROL as a functional ECO on the 1.0 routed
# database. Included by the top Makefile after eco.mk.

CONTROL_SRC = build/eco/src
CONTROL_PATCH = eco/control.patch
CONTROL_CONFIG = signoff/rxeq_slice_control.toml

.PHONY: control-src

# Patched copy of the frozen RTL and bench
control-src: $(CONTROL_SRC)/.patched

$(CONTROL_SRC)/.patched: $(CONTROL_PATCH) $(wildcard rtl/*.sv tb/*.sv tb/models/*.v)
	rm -rf $(CONTROL_SRC)
	mkdir -p $(CONTROL_SRC)
	cp -r rtl tb $(CONTROL_SRC)/
	patch -p1 -s -d $(CONTROL_SRC) --no-backup-if-mismatch < $(CONTROL_PATCH)
	touch $@
