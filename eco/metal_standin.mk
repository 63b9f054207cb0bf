# METAL-ONLY ECO, STAND-IN
# The metal-only step of the port is not part of this tree yet. These
# targets hold its names for the release's steps and fail, unless
# ECO_METAL_STANDIN=1 asks for the stand-in: release 2.0's routed port and
# its views copied unchanged into $(ECO_BUILD)/fcle_port. The stand-in lets
# the release's targets run end to end, and its sign-off must then fail equiv
# and rtl, since its layout lacks the patch.
ECO_METAL_STANDIN ?=
ECO_METAL_FILES = final.odb final.def final.v final.spef final.gds fcle_port.lef \
  fcle_port_slow.lib fcle_port_typical.lib fcle_port_fast.lib

.PHONY: eco-metal-fcle_port eco-metal-fault
eco-metal-fcle_port:
ifeq ($(ECO_METAL_STANDIN),1)
	@echo "eco-metal-fcle_port: stand-in, release 2.0's routed port copied without the patch"
	$(call copy_unchanged,$(ECO_START)/fcle_port,$(ECO_BUILD)/fcle_port,$(ECO_METAL_FILES))
else
	@echo "eco-metal-fcle_port: the metal-only step is missing; ECO_METAL_STANDIN=1 copies release 2.0's port in its place"
	@exit 1
endif

# A stand-in has no fault to find, so its check fails either way.
eco-metal-fault:
	@echo "eco-metal-fault: the metal-only step and its fault check are missing"
	@exit 1
