# Perentie-PSA scan shift mode: every clock at 10 ns and scan_en held high
set sdc_mode shift
source [file join [file dirname [info script]] perentie_psa_func.sdc]
unset sdc_mode
