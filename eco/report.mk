# ECO RECORD
# The new paths and wires of the ECO at each corner, and the masks of its GDS that differ from the 1.3 GDS.
ECO_REPORT_CORNERS := SS FF
ECO_MASKS_LOG := $(ECO_PNR)/reports/masks.log

.PHONY: eco-report eco-masks
eco-report: $(ECO_PNR)/7_final.odb
	@$(foreach corner,$(ECO_REPORT_CORNERS),RESULTS=$(ECO_PNR) SDC=$(SDC) CORNER=$(corner) $(PNR) eco/report.tcl \
	  > $(ECO_PNR)/logs/eco_report_$(corner).log 2>&1 \
	  || { tail -20 $(ECO_PNR)/logs/eco_report_$(corner).log; echo "eco: report at $(corner) failed"; exit 1; }; \
	  grep -h "^eco:" $(ECO_PNR)/logs/eco_report_$(corner).log;)
	@grep -h "^eco:" $(ECO_PNR)/logs/6_eco.log

eco-masks: $(ECO_PNR)/7_final.gds $(PNR_RESULTS)/7_final.gds
	@python3 eco/mask_diff.py $(PNR_RESULTS)/7_final.gds $(ECO_PNR)/7_final.gds \
	  $(PLATFORM_DIR)/KLayout/asap7.lyp > $(ECO_MASKS_LOG) 2>&1 \
	  || { tail -20 $(ECO_MASKS_LOG); echo "eco: mask comparison failed"; exit 1; }
	@grep -v " equal, " $(ECO_MASKS_LOG)
