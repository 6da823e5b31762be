set mode scan_shift
source [file join [file dirname [info script]] towanda_lmc_common.sdc]
