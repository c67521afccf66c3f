# FUNCTION SEARCH
# The proof of each tap must reject a net that matches its function on random states alone.
ECO_TAPS_LIBS := $(foreach lib,$(SYNTH_LIBS),--lib $(lib))

.PHONY: eco-taps-bad
eco-taps-bad: $(PNR_RESULTS)/3_place.odb
	@read function net < tests/cases/eco_tap_false_reset/check.txt; \
	if python3 eco/taps.py $(PNR_RESULTS)/3_place.v $(ECO_TAPS_LIBS) --taps eco/stray_taps.txt --check $$function $$net; \
	then echo "taps: the false candidate $$net was proved, the proof is broken"; exit 1; \
	else echo "taps: the false candidate $$net was rejected, as it must"; fi
