# sessions in a build folder other than the flow's, such as the views and the stages of a later ECO

# one layout stage in another folder: folder, script, settings for its environment, threads
place_and_route_in = STAGE_DIR=$(1) SDC_FILE=$(SDC_FUNC) $(3) $(PNR) -exit -no_splash -threads $(or $(4),$(THREADS)) $(2)
