# Shift constraints of release 1.0.1, with scan enable held at the port

source constraints/canopus_ats.sdc

# hold scan enable at the port, as release 1.0.1 did
if {$SIGNOFF_MODE eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}
