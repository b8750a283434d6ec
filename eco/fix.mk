# Metal-only functional fix (release 1.5) on the routed database of the spare cells (release 1.4),
# included by the top Makefile
#
# The RTL change is eco/inject_double.patch, applied after eco/output_resets.patch to a copy of rtl/
# of its own, so that releases 1.0 to 1.4 build and are judged as before.

FIX_VARIANT ?= $(FLOW_VARIANT)-fix
FIX_RESULTS = $(FLOW_WORK)/results/asap7/tamarack_sac/$(FIX_VARIANT)
FIX_RTL_VARIANT = $(FIX_VARIANT)-rtl
FIX_RTL_RESULTS = $(FLOW_WORK)/results/asap7/tamarack_sac/$(FIX_RTL_VARIANT)
FIX_DIR = build/eco15
FIX_DESIGN_JSON = $(FIX_DIR)/design.json
# Block version in ID that release 1.5's bench expects, and its directed test of the refused write
FIX_VERSION = 2
FIX_RUNS = +test=inject_double
FIX_RTL_MAKE = $(subst FLOW_VARIANT=$(FLOW_VARIANT) ,FLOW_VARIANT=$(FIX_RTL_VARIANT) ,$(subst \
	DESIGN_JSON=$(DESIGN_JSON) ,DESIGN_JSON=$(FIX_DESIGN_JSON) ,$(FLOW_MAKE)))

.PHONY: fix-rtl fix-synth

# The patched RTL and its design.json
fix-rtl:
	rm -rf $(FIX_DIR)/rtl && mkdir -p $(FIX_DIR) && cp -r rtl $(FIX_DIR)/rtl
	patch -s -d $(FIX_DIR) -p1 < eco/output_resets.patch
	patch -s -d $(FIX_DIR) -p1 < eco/inject_double.patch
	$(PYTHON_EXE) eco/patched_design.py design.json $(FIX_DIR)/rtl | \
		$(PYTHON_EXE) eco/bench_version.py --version $(FIX_VERSION) $(addprefix --run ,$(FIX_RUNS)) > $(FIX_DESIGN_JSON)

# Fresh synthesis of the patched RTL, the reference of sign-off's equivalence check
fix-synth: fix-rtl flow-platform
	@stamp=$$(cat $$($(PYTHON_EXE) flow/design_json.py $(FIX_DESIGN_JSON) files) flow/config.mk \
		flow/synth_canonicalize.tcl flow/flow.sdc | sha256sum | cut -c1-64); \
	if [ "$$(cat $(FIX_RTL_RESULTS)/synth.stamp 2>/dev/null)" = "$$stamp" ] && [ -f $(FIX_RTL_RESULTS)/1_2_yosys.v ]; then \
		echo "stage fix-synth: unchanged, kept"; exit 0; \
	fi; \
	rm -rf $(FIX_RTL_RESULTS) && \
	$(FIX_RTL_MAKE) do-yosys-canonicalize do-yosys && \
	echo $$stamp > $(FIX_RTL_RESULTS)/synth.stamp
