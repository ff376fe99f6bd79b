# The spare gates' enables sit on their tie nets until the tree is built, so that the tree
# builder reads the gates shut (flow/spares_gate_enable.tcl). The placed DEF, which the early
# sign-off and the floorplan check read, gives them the scan enable net that they take then
# and keep in every later database. The placed database itself is left as it is.
read_db $::env(LAYOUT_ODB)
source [file join [file dirname [info script]] spares_gate_enable.tcl]
write_def $::env(LAYOUT_DEF)
