set sdc_mode func
set sdc_grade 58g
source [file join [file dirname [info script]] common.sdc]
