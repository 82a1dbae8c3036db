set sdc_mode flow
set sdc_grade 58g
source [file join [file dirname [info script]] common.sdc]
