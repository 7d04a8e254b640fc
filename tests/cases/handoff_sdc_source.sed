# the mean-arrival procedures sourced from the sign-off installation again
3a source /opt/signoff/sdc.tcl
