/^current_design /i\
source /opt/signoff/sdc.tcl
