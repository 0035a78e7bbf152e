PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 4

.PHONY: ci function function-channel function-top refmodel model flow early check-floorplan equiv clean

# CONTINUOUS INTEGRATION
ci: refmodel function flow early check-floorplan equiv

# LAYOUT AT FULL SIZE, AS FAR AS IT GOES
flow: channel-place channel-views top-place

check-floorplan: channel-check top-check

equiv: channel-eqcheck channel-eqcheck-place top-eqcheck

# FUNCTION
function: function-top function-channel

function-top:
	$(SIGNOFF) run signoff/msrx_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/function-top

function-channel:
	$(SIGNOFF) run signoff/msrx_channel.toml -j $(JOBS) --only lock,design --out build/signoff/function-channel

refmodel:
	$(PYTHON) model/test_msrx_model.py

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -f formal/Makefile.model model

# EARLY CONSTRAINT CHECKS ON THE PLACED DESIGNS
early:
	$(SIGNOFF) run signoff/msrx_channel.toml -j $(JOBS) --early build/msrx_channel/place.def --out build/signoff/early-channel
	$(SIGNOFF) run signoff/msrx_top.toml -j $(JOBS) --early build/msrx_top/place.def --out build/signoff/early-top

clean:
	rm -rf build/*

include tools/tools.mk
include tools/top.mk
