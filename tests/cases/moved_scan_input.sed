s/ ( u_regs\.scratch\\\[18\\\]\$_DFFE_PP_ SI )//
/^ *- scan_in\[3\] ( PIN scan_in\[3\] )/s/ + USE SIGNAL/ ( u_regs.scratch\\[18\\]$_DFFE_PP_ SI ) + USE SIGNAL/
