# Karlo-TFM memory BIST mode

set sdc_mode mbist
source [file join [file dirname [info script]] common.sdc]
