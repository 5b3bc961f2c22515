# ---------------------------------------------------------------
# pictures.mk   Pictures of the release 3.0 layouts
# ---------------------------------------------------------------

R3_PICTURES      := $(R3_DIR)/pictures
R3_PICTURE_WIDTH := 800
R3_TOP_LEFS      := --lef $(R3_TOP)/macros/$(SRAM_NAME).lef --lef $(R3_TOP)/macros/xtc_quad.lef

# ===============================================================
# Partition
# ===============================================================

$(R3_PICTURES)/xtc_quad_place.png: $(R3_QUAD)/5_place.def flow/top/picture.py
	@echo "picture        r3 xtc_quad"
	@mkdir -p $(dir $@)
	@python3 flow/top/picture.py --def $< --lef $(SC_LEF) --width $(R3_PICTURE_WIDTH) $@

$(R3_PICTURES)/xtc_quad_final.png: $(R3_QUAD)/6_final.gds flow/top/layout_picture.py
	@echo "picture        r3 xtc_quad routed"
	@mkdir -p $(dir $@)
	@$(KLAYOUT_PYTHON) flow/top/layout_picture.py --gds $< --top xtc_quad --width $(R3_PICTURE_WIDTH) $@

# ===============================================================
# Top
# ===============================================================

$(R3_PICTURES)/xtc_top_place.png: $(R3_TOP)/5_place.def flow/top/picture.py
	@echo "picture        r3 xtc_top"
	@mkdir -p $(dir $@)
	@python3 flow/top/picture.py --def $< --lef $(SC_LEF) $(R3_TOP_LEFS) --width $(R3_PICTURE_WIDTH) $@

$(R3_PICTURES)/xtc_top_final.png: $(R3_TOP)/6_final.gds flow/top/layout_picture.py
	@echo "picture        r3 xtc_top routed"
	@mkdir -p $(dir $@)
	@$(KLAYOUT_PYTHON) flow/top/layout_picture.py --gds $< --top xtc_top --width $(R3_PICTURE_WIDTH) $@

# The layouts come from r3-final, which this target does not run.
.PHONY: r3-pictures
r3-pictures: $(addprefix $(R3_PICTURES)/,xtc_quad_place.png xtc_quad_final.png xtc_top_place.png xtc_top_final.png)
