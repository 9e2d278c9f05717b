# Floorplan pictures of the routed revisions

PICTURE_A0_GDS ?= $(BUILD)/flow/results/ihp-sg13g2/lpc/eco/6_final.gds
PICTURE_B0_GDS ?= $(BUILD)/b0/flow/results/ihp-sg13g2/lpc/eco/6_final.gds
PICTURE_C0_GDS ?= $(BUILD)/c0/flow/results/ihp-sg13g2/lpc/eco/6_final.gds

.PHONY: picture-a0 picture-b0 picture-c0

picture: picture-a0 picture-b0 picture-c0

picture-a0: PICTURE_GDS = $(PICTURE_A0_GDS)
picture-b0: PICTURE_GDS = $(PICTURE_B0_GDS)
picture-c0: PICTURE_GDS = $(PICTURE_C0_GDS)

# The GDS is not a prerequisite, since a missing one would start the revision's whole flow.
picture-a0 picture-b0 picture-c0: picture-%: scripts/layout_picture.py
	@test -f $(PICTURE_GDS) || { echo "picture: no routed GDS of $* at $(PICTURE_GDS)" >&2; exit 1; }
	klayout -zz -r scripts/layout_picture.py -rd gds=$(PICTURE_GDS) -rd png=doc/images/lpc_$*.png
