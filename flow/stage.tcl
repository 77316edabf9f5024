# OpenROAD reads its command file a line at a time while it runs, so a stage script edited during
# a run would be read half old and half new. Stages are sourced from here, which reads them whole.
source $::env(FLOW_DIR)/$::env(FLOW_STAGE).tcl
