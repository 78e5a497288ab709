# Awka-AME pictures by unit

UNIT_PICTURE_DEF ?= $(AME_BUILD)/placed.def
UNIT_PICTURE ?= $(UNIT_PICTURE_DEF:.def=_units.png)

.PHONY: unit-picture

unit-picture: $(UNIT_PICTURE)

# Cells coloured by the unit whose registers they feed, with the memories and the pins
$(UNIT_PICTURE): $(UNIT_PICTURE_DEF) flow/unit_picture.py
	$(PYTHON) flow/unit_picture.py $< $@ --lef $(SC_LEF) $(ADDITIONAL_LEFS) > $(@:.png=.log) 2>&1 \
	    || (tail -20 $(@:.png=.log); false)
	@cat $(@:.png=.log)
