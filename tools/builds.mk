# sessions in a build folder other than the flow's, such as the views and the stages of a later ECO

# one layout stage in another folder: folder, script, settings for its environment, threads
place_and_route_in = STAGE_DIR=$(1) SDC_FILE=$(SDC_FUNC) $(3) $(PNR) -exit -no_splash -threads $(or $(4),$(THREADS)) $(2)

# synthesis of other sources with the frozen script: output folder, sources
synthesize_sources = CLK_PERIOD_PS=$(SYNTH_PERIOD_PS) $(SYNTH) tools/synth.tcl $(1) $(K) $(THREADS) $(SLVT) $(SDC_FUNC) $(2) $(SRAM_MODELS)
