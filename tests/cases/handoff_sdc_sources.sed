1i source /opt/signoff/sdc.tcl
