# the mean-arrival helper read from the sign-off installation again
3a source /opt/signoff/sdc.tcl
