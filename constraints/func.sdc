set mode func
source [file join [file dirname [info script]] towanda_lmc_common.sdc]
