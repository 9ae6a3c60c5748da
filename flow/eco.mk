# ----------------------------------------------------------------------------
# eco.mk  Patched copy of the RTL and bench
# ----------------------------------------------------------------------------
# rtl/ stays as released in 1.0. The top is built from a copy of rtl/ and
# tb/ with the patches of later releases applied in order.
ECO_PATCHES := eco/idcode.patch eco/status.patch
ECO_COPY    := $(BUILD)/eco/release

.PHONY: eco-copy

eco-copy: $(ECO_COPY)/rtl.sha256 $(ECO_COPY)/tb.sha256

# The copy is made again on every run and replaced only where its content
# differs. Each part has its own key file, so that a change of the bench
# alone never starts synthesis.
$(ECO_COPY)/rtl.sha256 $(ECO_COPY)/tb.sha256 &: $(ECO_PATCHES) $(wildcard rtl/*.sv) tb/mcr_tb.sv FORCE
	@rm -rf $(ECO_COPY).new && mkdir -p $(ECO_COPY).new $(ECO_COPY)
	@cp -r rtl tb $(ECO_COPY).new/
	@for patch_file in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_COPY).new < $$patch_file || { echo "eco: $$patch_file does not apply"; exit 1; }; done
	@for part in rtl tb; do \
	  (cd $(ECO_COPY).new && sha256sum $$part/*.sv) > $(ECO_COPY).new/$$part.sha256; \
	  if ! cmp -s $(ECO_COPY).new/$$part.sha256 $(ECO_COPY)/$$part.sha256; then \
	    rm -rf $(ECO_COPY)/$$part && mv $(ECO_COPY).new/$$part $(ECO_COPY)/$$part && \
	    mv $(ECO_COPY).new/$$part.sha256 $(ECO_COPY)/$$part.sha256 && \
	    touch $(ECO_COPY)/$$part/*.sv && \
	    echo "eco: patched $$part copied to $(ECO_COPY)/$$part"; fi; done
	@rm -rf $(ECO_COPY).new

# Every file of the copy is made by the rule above
$(ECO_COPY)/rtl/%.sv: $(ECO_COPY)/rtl.sha256 ;
$(ECO_COPY)/tb/%.sv: $(ECO_COPY)/tb.sha256 ;
