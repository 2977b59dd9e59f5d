# Burin-GRAKE four-delay derivative grake4, mode shift
# The shift constraints name ports and clocks alone, so grake's hold here unchanged.
source [file join [file dirname [file normalize [info script]]] .. shift.sdc]
