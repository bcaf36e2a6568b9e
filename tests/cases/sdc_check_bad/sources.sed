# The sign-off command's procedures sourced again, as the SDC of release 1.0 did
/^current_design /a source /opt/signoff/sdc.tcl
