# Bonito-HCF reference model and test cases

ROOT := ..
BUILD := $(ROOT)/build/model
CASES := $(ROOT)/tests/cases
MODEL := $(BUILD)/bonito_model
LANES := $(shell sed -n 's/.*int LANES = \([0-9]*\);.*/\1/p' $(ROOT)/rtl/bonito_pkg.sv)
NAMES := reference random limits dense directed config vertex crowd

.PHONY: model cases expected

# build the model
model: $(MODEL)

$(MODEL): bonito_model.c
	mkdir -p $(BUILD)
	gcc -O2 -std=c99 -Wall -o $@ $<

# regenerate every case for the lane count of the RTL
cases: $(MODEL)
	test -n "$(LANES)"
	mkdir -p $(CASES) $(BUILD)/scratch
	python3 bonito_gen.py --model $(MODEL) --lanes $(LANES) --out $(CASES) --work $(BUILD)/scratch $(NAMES)

# rewrite only the expected records, for example after a change of LANES
expected: $(MODEL)
	test -n "$(LANES)"
	for name in $(NAMES); do \
		$(MODEL) --lanes $(LANES) --trk $(CASES)/$$name.trk --cfg $(CASES)/$$name.cfg --exp $(CASES)/$$name.exp || exit 1; \
	done
