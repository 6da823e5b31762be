set mode scan_capture
source [file join [file dirname [info script]] towanda_lmc_common.sdc]
