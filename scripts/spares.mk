# SPARE REACH
# The check reads the placed DEF alone. Its bad input leaves the fitter's spares out, and the fitter
# must then fall short of reach.
SPARE_REACH = python3 scripts/spare_reach.py $(PNR_RESULTS)/3_place.def $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEF))
SPARE_ABSENT := tests/cases/spare_fit_absent/absent.txt

.PHONY: spare-check spare-check-bad

spare-check: $(PNR_RESULTS)/3_place.odb scripts/spare_reach.py
	@$(SPARE_REACH)

spare-check-bad: $(PNR_RESULTS)/3_place.odb scripts/spare_reach.py $(SPARE_ABSENT)
	@mkdir -p $(PNR_RESULTS)/logs
	@$(SPARE_REACH) --absent $(SPARE_ABSENT) > $(PNR_RESULTS)/logs/spare_check_bad.log 2>&1; status=$$?; \
	  grep -h "FAIL\|^CHECK" $(PNR_RESULTS)/logs/spare_check_bad.log; \
	  if [ $$status -ne 0 ] && grep -q "^spare reach: u_fit: .*FAIL$$" $(PNR_RESULTS)/logs/spare_check_bad.log; then \
	    echo "spare reach: the check failed on the bad input, as it must"; \
	  else echo "spare reach: the bad input was not caught as expected, log $(PNR_RESULTS)/logs/spare_check_bad.log"; \
	    exit 1; fi
