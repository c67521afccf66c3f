# SYNTHESIS AFTER AN EARLIER RUN
# $(call synthesize_like,TOP,SDC,FOLDER,FILES,CHOICES OUT,CHOICES IN)
define synthesize_like
@rm -rf $(3)/stages
@mkdir -p $(3)
@echo "synthesis: $(1)$(if $(6), with the operators of $(6))"
@SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_OUT=$(3) SYNTH_FILES="$(4)" SYNTH_BLACKBOXES="" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) \
	SYNTH_CHOICES_OUT="$(5)" SYNTH_LIKE="$(6)" \
	$(SYNTH) tools/synth_like.tcl > $(3)/synth.log 2>&1 || { grep -h "ERROR" $(3)/synth.log; exit 1; }
@grep -h "FLOW-040\|FLOW-063" $(3)/synth.log
endef
